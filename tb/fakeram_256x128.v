// =============================================================================
// fakeram_256x128.v    Simulation model of the kit 256x128 SRAM
// =============================================================================

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] memory [0:255];

    integer index;

    initial begin
        for (index = 0; index < 256; index = index + 1)
            memory[index] = {128{1'bx}};
    end

    // Unknown controls corrupt the whole array, as the kit model does,
    // so that a netlist with an unknown enable cannot pass by luck.
    always @(posedge clk) begin
        if (ce_in === 1'bx || (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx))) begin
            for (index = 0; index < 256; index = index + 1)
                memory[index] <= {128{1'bx}};
            rd_out <= {128{1'bx}};
        end else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {128{1'bx}};
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
