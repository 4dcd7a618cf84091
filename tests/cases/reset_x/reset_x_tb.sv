// =============================================================================
// reset_x_tb.sv    Four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_HALF = 0.56;
    localparam real LINE_HALF = 0.64;
    localparam real AHB_HALF  = 2.0;
    localparam real TEST_HALF = 5.0;

    // Each OCC passes its fast clock from the third rising edge after power-up,
    // and the minimum reset lengths count from there
    localparam integer OCC_START = 3;

    // Minimum reset lengths in cycles of each clock
    localparam integer CORE_RESET_CORE = 16;
    localparam integer CORE_RESET_LINE = 8;
    localparam integer CORE_RESET_AHB  = 4;
    localparam integer LINE_RESET_LINE = 16;
    localparam integer LINE_RESET_CORE = 16;
    localparam integer AHB_RESET_AHB   = 4;
    localparam integer AHB_RESET_CORE  = 8;

    // desc_ready must rise within twice the 256-cycle table clear
    localparam integer READY_LIMIT = 512;
    localparam integer AFTER_READY = 64;

    // =========================================================================
    // Clocks
    // =========================================================================

    reg clk_core = 1'b0;
    reg clk_line = 1'b0;
    reg hclk     = 1'b0;
    reg tclk     = 1'b0;

    // Offsets keep the edges of different clocks apart
    initial begin
        #0.10;
        forever #(CORE_HALF) clk_core = ~clk_core;
    end

    initial begin
        #0.35;
        forever #(LINE_HALF) clk_line = ~clk_line;
    end

    initial begin
        #0.80;
        forever #(AHB_HALF) hclk = ~hclk;
    end

    initial begin
        #1.30;
        forever #(TEST_HALF) tclk = ~tclk;
    end

    integer core_edges = 0;
    integer line_edges = 0;
    integer ahb_edges  = 0;

    always @(posedge clk_core) core_edges = core_edges + 1;
    always @(posedge clk_line) line_edges = line_edges + 1;
    always @(posedge hclk)     ahb_edges  = ahb_edges + 1;

    // =========================================================================
    // Design under test
    // =========================================================================

    reg          rst_core_n = 1'b0;
    reg          rst_line_n = 1'b0;
    reg          hresetn    = 1'b0;

    // Idle inputs
    reg          desc_valid      = 1'b0;
    reg  [127:0] desc_data       = 128'd0;
    reg          resp_ready      = 1'b1;
    reg          m_axis_tready   = 1'b1;
    reg          hsel            = 1'b0;
    reg  [11:0]  haddr           = 12'd0;
    reg  [1:0]   htrans          = 2'b00;
    reg          hwrite          = 1'b0;
    reg  [2:0]   hsize           = 3'b010;
    reg  [31:0]  hwdata          = 32'd0;
    reg          hready          = 1'b1;
    reg          test_mode       = 1'b0;
    reg          scan_en         = 1'b0;
    reg  [15:0]  scan_in         = 16'd0;
    reg          test_occ_core   = 1'b0;
    reg          test_occ_line   = 1'b0;
    reg          test_occ_double = 1'b0;

    wire         desc_ready;
    wire         resp_valid;
    wire [47:0]  resp_data;
    wire         m_axis_tvalid;
    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [1:0]   m_axis_tdest;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire [15:0]  scan_out;

    joliet_cix dut (
        .clk_core        (clk_core),
        .clk_line        (clk_line),
        .hclk            (hclk),
        .tclk            (tclk),
        .rst_core_n      (rst_core_n),
        .rst_line_n      (rst_line_n),
        .hresetn         (hresetn),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_ready      (desc_ready),
        .resp_valid      (resp_valid),
        .resp_data       (resp_data),
        .resp_ready      (resp_ready),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tdest    (m_axis_tdest),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .test_occ_core   (test_occ_core),
        .test_occ_line   (test_occ_line),
        .test_occ_double (test_occ_double)
    );

    // =========================================================================
    // Resets
    // =========================================================================

    // rst_core_n and rst_line_n are released 50 ps after the edge that
    // completes their count, so every clock has seen the full length
    real core_release;
    real line_release;
    real ahb_release;
    reg  resets_done = 1'b0;

    initial begin
        wait (core_edges >= OCC_START + CORE_RESET_CORE
              && line_edges >= OCC_START + CORE_RESET_LINE
              && ahb_edges >= CORE_RESET_AHB);
        #0.05;
        rst_core_n   = 1'b1;
        core_release = $realtime;
    end

    initial begin
        wait (line_edges >= OCC_START + LINE_RESET_LINE
              && core_edges >= OCC_START + LINE_RESET_CORE);
        #0.05;
        rst_line_n   = 1'b1;
        line_release = $realtime;
    end

    // The fabric releases hresetn from a flop on hclk, 200 ps after the edge
    // that completes the count
    initial begin
        do begin
            @(posedge hclk);
            #0.2;
        end while (ahb_edges < AHB_RESET_AHB || core_edges < OCC_START + AHB_RESET_CORE);
        hresetn     = 1'b1;
        ahb_release = $realtime;
    end

    initial begin
        wait (rst_core_n && rst_line_n && hresetn);
        resets_done = 1'b1;
        $display("resets released: rst_core_n %0.2f ns, rst_line_n %0.2f ns, hresetn %0.2f ns",
                 core_release, line_release, ahb_release);
    end

    // =========================================================================
    // Output checks
    // =========================================================================

    // Outputs are sampled at each rising edge of their own clock, before the
    // edge updates them
    integer unknown_count [0:7];
    real    first_unknown [0:7];
    integer wrong_count   [0:7];
    real    first_wrong   [0:7];
    integer samples       [0:7];

    integer index;

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            unknown_count[index] = 0;
            wrong_count[index]   = 0;
            samples[index]       = 0;
        end
    end

    task automatic sample(input integer slot, input logic known, input logic idle);
        samples[slot] = samples[slot] + 1;
        if (!known) begin
            if (unknown_count[slot] == 0)
                first_unknown[slot] = $realtime;
            unknown_count[slot] = unknown_count[slot] + 1;
        end else if (!idle) begin
            if (wrong_count[slot] == 0)
                first_wrong[slot] = $realtime;
            wrong_count[slot] = wrong_count[slot] + 1;
        end
    endtask

    // Idle values: no response, no beat and an OKAY bus after reset
    always @(posedge clk_line) begin
        if (resets_done) begin
            sample(0, !$isunknown(desc_ready), 1'b1);
            sample(1, !$isunknown(resp_valid), resp_valid === 1'b0);
        end
    end

    always @(posedge clk_core) begin
        if (resets_done) begin
            sample(2, !$isunknown(m_axis_tvalid), m_axis_tvalid === 1'b0);
            sample(3, !$isunknown(m_axis_tlast), 1'b1);
            sample(4, !$isunknown(m_axis_tdest), 1'b1);
            sample(5, !$isunknown(m_axis_tkeep), 1'b1);
        end
    end

    always @(posedge hclk) begin
        if (resets_done) begin
            sample(6, !$isunknown(hreadyout), hreadyout === 1'b1);
            sample(7, !$isunknown(hresp), hresp === 1'b0);
        end
    end

    // =========================================================================
    // Table clear and verdict
    // =========================================================================

    integer failures = 0;
    integer checks   = 0;
    integer ready_cycles;
    real    ready_time;
    reg     ready_seen = 1'b0;

    function automatic string output_name(input integer slot);
        case (slot)
            0: return "desc_ready";
            1: return "resp_valid";
            2: return "m_axis_tvalid";
            3: return "m_axis_tlast";
            4: return "m_axis_tdest";
            5: return "m_axis_tkeep";
            6: return "hreadyout";
            default: return "hresp";
        endcase
    endfunction

    task automatic verdict(input integer slot);
        checks = checks + 1;
        if (samples[slot] == 0) begin
            failures = failures + 1;
            $display("RESET-X FAIL %-14s never sampled", output_name(slot));
        end else if (unknown_count[slot] != 0) begin
            failures = failures + 1;
            $display("RESET-X FAIL %-14s unknown in %0d of %0d samples, first at %0.2f ns",
                     output_name(slot), unknown_count[slot], samples[slot], first_unknown[slot]);
        end else if (wrong_count[slot] != 0) begin
            failures = failures + 1;
            $display("RESET-X FAIL %-14s not idle in %0d of %0d samples, first at %0.2f ns",
                     output_name(slot), wrong_count[slot], samples[slot], first_wrong[slot]);
        end else begin
            $display("RESET-X PASS %-14s known in %0d samples", output_name(slot), samples[slot]);
        end
    endtask

    initial begin
        wait (resets_done);

        ready_cycles = 0;
        while (!ready_seen && ready_cycles < READY_LIMIT) begin
            @(posedge clk_core);
            ready_cycles = ready_cycles + 1;
            if (desc_ready === 1'b1) begin
                ready_seen = 1'b1;
                ready_time = $realtime;
            end
        end

        repeat (AFTER_READY) @(posedge clk_core);

        for (index = 0; index < 8; index = index + 1)
            verdict(index);

        checks = checks + 1;
        if (ready_seen) begin
            $display("RESET-X PASS %-14s rose at %0.2f ns, %0d clk_core cycles after the last reset",
                     "table clear", ready_time, ready_cycles);
        end else begin
            failures = failures + 1;
            $display("RESET-X FAIL %-14s desc_ready still low %0d clk_core cycles after the last reset",
                     "table clear", READY_LIMIT);
        end

        if (failures == 0)
            $display("RESET-X PASS: %0d of %0d checks", checks, checks);
        else
            $display("RESET-X FAIL: %0d of %0d checks failed", failures, checks);
        $finish;
    end

    // Watchdog
    initial begin
        #5000;
        $display("RESET-X FAIL: watchdog at %0.2f ns", $realtime);
        $finish;
    end

endmodule
