// =============================================================================
// fakeregfile_64x64.v    Simulation model of the kit 64x64 register file
// =============================================================================

module fakeregfile_64x64 (
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    integer index;

    initial begin
        for (index = 0; index < 64; index = index + 1)
            memory[index] = {64{1'bx}};
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && (^waddr_in === 1'bx))) begin
            for (index = 0; index < 64; index = index + 1)
                memory[index] <= {64{1'bx}};
        end else if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // Read port
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && (^raddr_in !== 1'bx))
            rdata_out <= memory[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
