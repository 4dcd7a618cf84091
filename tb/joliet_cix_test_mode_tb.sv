// =============================================================================
// joliet_cix_test_mode_tb.sv    Shift and capture clocking of Joliet-CIX
// =============================================================================

`timescale 1ns/1ps

module joliet_cix_test_mode_tb;

    // =========================================================================
    // Clocks
    // =========================================================================

    localparam real TCLK_HALF = 5.0;

    real core_period = 1.12;
    int  failures    = 0;

    logic clk_core = 1'b0;
    logic clk_line = 1'b0;
    logic hclk     = 1'b0;
    logic tclk     = 1'b0;
    bit   tclk_run = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial forever #(0.64) clk_line = ~clk_line;

    // hclk keeps running in test mode, so that a wrong select of the hclk
    // root shows as extra AHB edges.
    initial forever #(2.0) hclk = ~hclk;

    // Stopped low for a capture
    initial forever begin
        #(TCLK_HALF);
        if (tclk_run)
            tclk = 1'b1;
        #(TCLK_HALF);
        tclk = 1'b0;
    end

    // =========================================================================
    // Design under test
    // =========================================================================

    logic         rst_core_n = 1'b0;
    logic         rst_line_n = 1'b0;
    logic         hresetn    = 1'b0;

    logic         desc_valid = 1'b0;
    logic [127:0] desc_data  = '0;
    wire          desc_ready;
    wire          resp_valid;
    wire  [47:0]  resp_data;
    logic         resp_ready = 1'b0;

    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    wire  [255:0] m_axis_tdata;
    wire  [31:0]  m_axis_tkeep;
    wire          m_axis_tlast;
    wire  [1:0]   m_axis_tdest;

    logic         hsel   = 1'b0;
    logic [11:0]  haddr  = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [31:0]  hwdata = '0;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;

    logic         test_mode       = 1'b1;
    logic         scan_en         = 1'b1;
    wire  [15:0]  scan_out;
    logic         test_occ_core   = 1'b0;
    logic         test_occ_line   = 1'b0;
    logic         test_occ_double = 1'b0;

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
        .hsize           (3'b010),
        .hwdata          (hwdata),
        .hready          (hreadyout),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .test_occ_core   (test_occ_core),
        .test_occ_line   (test_occ_line),
        .test_occ_double (test_occ_double)
    );

    // =========================================================================
    // Checks and shift-mode handshakes
    // =========================================================================

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    // Every domain runs on tclk in shift, so the bench samples there.
    int beats_in_shift = 0;

    always @(posedge tclk) begin
        if (desc_valid && desc_ready)
            desc_valid <= #1 1'b0;
        if (m_axis_tvalid && m_axis_tready)
            beats_in_shift++;
    end

    task shift_cycles(input int count);
        repeat (count) @(posedge tclk);
        #1;
    endtask

    task send(input logic [31:0] digest);
        desc_data  = {56'(digest) + 56'd100, 40'(digest) * 40'd64, digest};
        desc_valid = 1'b1;
        for (int k = 0; k < 50 && desc_valid; k++)
            shift_cycles(1);
        if (desc_valid)
            fail("descriptor not accepted in shift mode");
    endtask

    // One transfer with its address phase in one tclk cycle
    int waits;

    task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                      output logic [31:0] data);
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr  = address;
        shift_cycles(1);
        hsel   = 1'b0;
        htrans = 2'b00;

        // Write data late in the data phase, so that an hclk edge leaking
        // into the hclk root in test mode takes the old value.
        #(2.0 * TCLK_HALF - 2.0);
        hwdata = value;

        waits = 0;
        while (!hreadyout && waits < 40) begin
            shift_cycles(1);
            waits++;
        end
        data = hrdata;
        if (!hreadyout || hresp)
            fail($sformatf("AHB transfer to %h (write %b) ended with hreadyout %b hresp %b after %0d waits",
                           address, write, hreadyout, hresp, waits));
        shift_cycles(1);
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;

        ahb_transfer(0, address, '0, value);
        if (value !== expected)
            fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    endtask

    // =========================================================================
    // Capture
    // =========================================================================

    // The tester protocol: test_occ_* set in shift, scan_en falls with tclk
    // low, and tclk stays low for at least 10.24 ns until scan_en rises.
    task capture(input bit core, input bit double_pulse);
        test_occ_core   = core;
        test_occ_line   = !core;
        test_occ_double = double_pulse;
        shift_cycles(2);

        tclk_run = 0;
        @(negedge tclk);
        #(TCLK_HALF);
        resp_ready    = 1'b1;
        m_axis_tready = 1'b1;
        #(1.0);
        scan_en = 1'b0;
        #(40.0);
        resp_ready    = 1'b0;
        m_axis_tready = 1'b0;
        #(1.0);
        scan_en = 1'b1;
        #(20.0);
        tclk_run = 1;
        shift_cycles(2);
    endtask

    // =========================================================================
    // Test
    // =========================================================================

    logic [255:0] head_before;
    logic [31:0]  ignored;
    logic [31:0]  status;
    int           sequence_seen;
    int           beats_left;

    initial begin
        $display("%0.3f ns: run test_mode, clk_core %0.3f ns", $realtime, core_period);

        // Reset ports act directly in test mode
        #(50.0);
        tclk_run = 1;
        shift_cycles(20);
        rst_core_n = 1'b1;
        rst_line_n = 1'b1;
        hresetn    = 1'b1;

        // Table clear on tclk
        for (int k = 0; k < 400 && !desc_ready; k++)
            shift_cycles(1);
        if (!desc_ready)
            fail("desc_ready low 400 tclk cycles after reset in shift mode");

        expect_register(12'h000, 32'h4349_5801);
        expect_register(12'h020, 32'd0);
        // A configuration write with none open takes no wait state. A second
        // edge on the hclk root would take the transfer twice.
        for (int k = 0; k < 2; k++) begin
            ahb_transfer(1, 12'h008, k == 0 ? 32'h0000_96E1 : 32'h0000_FFFF, ignored);
            if (waits != 0)
                fail($sformatf("SEGMENT_PAGES write with no transfer open took %0d wait states", waits));
            expect_register(12'h008, k == 0 ? 32'h0000_96E1 : 32'h0000_FFFF);
            do
                ahb_transfer(0, 12'h010, '0, status);
            while (status[2] && failures == 0);
        end

        // Five inserts, responses held
        for (int k = 1; k <= 5; k++)
            send(32'h1000_0000 * k + 32'h0000_1357 * k);
        shift_cycles(40);
        expect_register(12'h020, 32'd5);
        if (!resp_valid || resp_data[47:42] !== 6'd0 || resp_data[41:40] !== 2'b00)
            fail($sformatf("first response in shift: valid %b data %h", resp_valid, resp_data));

        // One and then two line pulses each take as many responses
        capture(0, 0);
        sequence_seen = int'(resp_data[47:42]);
        if (!resp_valid || sequence_seen != 1)
            fail($sformatf("after one line pulse: valid %b sequence %0d, expected 1", resp_valid, sequence_seen));
        capture(0, 1);
        sequence_seen = int'(resp_data[47:42]);
        if (!resp_valid || sequence_seen != 3)
            fail($sformatf("after two line pulses: valid %b sequence %0d, expected 3", resp_valid, sequence_seen));

        // Segment end: three leaf beats, one level-1 beat, one level-2 beat
        ahb_transfer(1, 12'h004, 32'h1, ignored);
        shift_cycles(60);
        if (!m_axis_tvalid)
            fail("no egress beat after the roll-over in shift mode");
        head_before = m_axis_tdata;

        // One and then two core pulses each take as many beats
        capture(1, 0);
        if (!m_axis_tvalid || m_axis_tdata === head_before)
            fail("egress head unchanged after one core pulse");
        capture(1, 1);

        beats_in_shift = 0;
        m_axis_tready  = 1'b1;
        shift_cycles(40);
        m_axis_tready  = 1'b0;
        beats_left     = beats_in_shift;
        if (beats_left != 2)
            fail($sformatf("%0d beats left after three core pulses, expected 2", beats_left));
        expect_register(12'h034, 32'd1);

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

    initial begin
        #(100000.0);
        $display("BENCH FAIL watchdog: test_mode run still going at 100 us");
        $finish;
    end

endmodule
