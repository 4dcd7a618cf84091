// =============================================================================
// occ_tb.sv    Testbench of both OCCs across modes and phases
// =============================================================================

`timescale 1ns/1ps

module occ_tb;

    localparam integer CORE_PERIOD_PS = 1120;
    localparam integer LINE_PERIOD_PS = 1280;
    localparam integer TCLK_PERIOD_PS = 10000;

    // Tester protocol: tclk stays low, and scan_en stays low in capture, for
    // 8 clk_line cycles after test_mode or scan_en changes
    localparam integer PROTOCOL_PS    = 8 * LINE_PERIOD_PS;

    localparam integer ROUNDS         = 4;
    localparam integer CAPTURES       = 8;
    localparam integer PHASE_BINS     = 16;
    localparam integer WATCHDOG_NS    = 100000;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    reg clk_core;
    reg clk_line;
    reg tclk;
    reg test_mode;
    reg scan_en;
    reg test_occ_core;
    reg test_occ_line;
    reg test_occ_double;

    wire clk_core_out;
    wire clk_line_out;

    cix_occ u_occ_core (
        .clk_fast   (clk_core),
        .tclk       (tclk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .occ_enable (test_occ_core),
        .occ_double (test_occ_double),
        .clk_out    (clk_core_out)
    );

    cix_occ u_occ_line (
        .clk_fast   (clk_line),
        .tclk       (tclk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .occ_enable (test_occ_line),
        .occ_double (test_occ_double),
        .clk_out    (clk_line_out)
    );

    occ_monitor #(
        .NAME      ("clk_core"),
        .HALF_FAST (CORE_PERIOD_PS / 2000.0),
        .HALF_TCLK (TCLK_PERIOD_PS / 2000.0)
    ) monitor_core (
        .clk_fast (clk_core),
        .clk_out  (clk_core_out)
    );

    occ_monitor #(
        .NAME      ("clk_line"),
        .HALF_FAST (LINE_PERIOD_PS / 2000.0),
        .HALF_TCLK (TCLK_PERIOD_PS / 2000.0)
    ) monitor_line (
        .clk_fast (clk_line),
        .clk_out  (clk_line_out)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    integer seed;
    integer run_seed;
    integer core_offset_ps;
    integer line_offset_ps;
    bit     setup_done;

    initial begin
        clk_core = 1'b0;
        wait (setup_done);
        #(core_offset_ps / 1000.0);
        forever begin
            clk_core = 1'b1;
            #(CORE_PERIOD_PS / 2000.0);
            clk_core = 1'b0;
            #(CORE_PERIOD_PS / 2000.0);
        end
    end

    initial begin
        clk_line = 1'b0;
        wait (setup_done);
        #(line_offset_ps / 1000.0);
        forever begin
            clk_line = 1'b1;
            #(LINE_PERIOD_PS / 2000.0);
            clk_line = 1'b0;
            #(LINE_PERIOD_PS / 2000.0);
        end
    end

    initial begin
        #(WATCHDOG_NS);
        $display("OCC TEST FAIL  seed %0d  watchdog expired", run_seed);
        $fatal(1, "watchdog");
    end

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------

    integer errors;
    integer captures;
    integer pulses_core;
    integer pulses_line;
    integer first_edge_count [0:7];
    bit     core_bin_hit [0:PHASE_BINS-1];
    bit     line_bin_hit [0:PHASE_BINS-1];

    function automatic integer now_ps;
        now_ps = $rtoi($realtime * 1000.0 + 0.5);
    endfunction

    function automatic integer random_below(input integer limit);
        random_below = $unsigned($random(seed)) % limit;
    endfunction

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("ERROR %0.3f ns: %0s", $realtime, message);
    endtask

    // -------------------------------------------------------------------------
    // Functional-mode enable
    // -------------------------------------------------------------------------

    // The func and flow SDCs hold u_fast_enable/QN at 1 by case analysis.
    // This asserts it: once test_mode has been low for five rising edges of
    // an OCC's fast clock, the enable reads 1 at every later rising edge.
    localparam integer FUNC_SETTLE_EDGES = 5;
    integer core_func_edges = 0;
    integer line_func_edges = 0;
    integer func_enable_checks = 0;

    always @(posedge clk_core) begin
        if (test_mode !== 1'b0)
            core_func_edges = 0;
        else if (core_func_edges < FUNC_SETTLE_EDGES)
            core_func_edges = core_func_edges + 1;
        else begin
            func_enable_checks = func_enable_checks + 1;
            if (u_occ_core.fast_enable !== 1'b1)
                fail("u_occ_core.u_fast_enable/QN is not 1 in func");
        end
    end

    always @(posedge clk_line) begin
        if (test_mode !== 1'b0)
            line_func_edges = 0;
        else if (line_func_edges < FUNC_SETTLE_EDGES)
            line_func_edges = line_func_edges + 1;
        else begin
            func_enable_checks = func_enable_checks + 1;
            if (u_occ_line.fast_enable !== 1'b1)
                fail("u_occ_line.u_fast_enable/QN is not 1 in func");
        end
    end

    task automatic wait_ps(input integer delay);
        #(delay / 1000.0);
    endtask

    // Wait until the clock with the given period and offset is at a phase
    task automatic wait_phase(input integer period, input integer offset, input integer target);
        integer current;
        current = (now_ps() - offset) % period;
        wait_ps((target - current + 2 * period) % period);
    endtask

    // Rising edges of a clock in [start, finish], where finish is an edge
    function automatic integer edges_between(input integer start, input integer finish,
                                             input integer period, input integer offset);
        integer first;
        integer last;
        first = (start - offset + period - 1) / period;
        last  = (finish - offset) / period;
        edges_between = last - first + 1;
    endfunction

    task automatic tclk_cycles(input integer count);
        integer i;
        for (i = 0; i < count; i = i + 1) begin
            tclk = 1'b1;
            wait_ps(TCLK_PERIOD_PS / 2);
            tclk = 1'b0;
            wait_ps(TCLK_PERIOD_PS / 2);
        end
    endtask

    // Shift cycles pass tclk on both outputs, one pulse each
    task automatic shift_and_check(input integer count);
        monitor_core.clear_window();
        monitor_line.clear_window();
        tclk_cycles(count);
        if (monitor_core.rises != count)
            fail($sformatf("clk_core gave %0d pulses for %0d shift cycles", monitor_core.rises, count));
        if (monitor_line.rises != count)
            fail($sformatf("clk_line gave %0d pulses for %0d shift cycles", monitor_line.rises, count));
    endtask

    task automatic raise_test_mode;
        monitor_core.clear_window();
        monitor_line.clear_window();
        test_mode = 1'b1;
    endtask

    task automatic enter_shift;
        if (tclk !== 1'b0) begin
            tclk = 1'b0;
            wait_ps(PROTOCOL_PS);
        end
        wait_ps(random_below(2 * LINE_PERIOD_PS));

        monitor_core.stop_following();
        monitor_line.stop_following();

        case (random_below(3))
            0: begin
                raise_test_mode();
                scan_en = 1'b1;
            end
            1: begin
                scan_en = 1'b1;
                wait_ps(random_below(LINE_PERIOD_PS));
                raise_test_mode();
            end
            default: begin
                raise_test_mode();
                wait_ps(random_below(LINE_PERIOD_PS));
                scan_en = 1'b1;
            end
        endcase
        wait_ps(PROTOCOL_PS + random_below(TCLK_PERIOD_PS / 4));

        // The fast side stops within two pulses, three if stage 0 resolves late
        if (monitor_core.rises > 3)
            fail($sformatf("clk_core gave %0d pulses after test_mode rose", monitor_core.rises));
        if (monitor_line.rises > 3)
            fail($sformatf("clk_line gave %0d pulses after test_mode rose", monitor_line.rises));
    endtask

    task automatic drop_test_mode;
        test_mode = 1'b0;
        monitor_core.follow_from(4);
        monitor_line.follow_from(4);
    endtask

    task automatic enter_func;
        wait_ps(random_below(2 * LINE_PERIOD_PS));

        // scan_en falling first starts a capture, which must merge cleanly
        case (random_below(3))
            0: begin
                drop_test_mode();
                scan_en = 1'b0;
            end
            1: begin
                scan_en = 1'b0;
                wait_ps(random_below(LINE_PERIOD_PS));
                drop_test_mode();
            end
            default: begin
                drop_test_mode();
                wait_ps(random_below(LINE_PERIOD_PS));
                scan_en = 1'b0;
            end
        endcase

        // tclk may run or stop at either level in func
        case (random_below(3))
            0: begin
                wait_ps(20000 + random_below(20000));
                tclk = 1'b1;
            end
            1: begin
                wait_ps(5000);
                tclk_cycles(3 + random_below(3));
            end
            default: begin
                wait_ps(20000 + random_below(20000));
            end
        endcase
        wait_ps(10000);

        if (monitor_core.follow_countdown != 0 || !monitor_core.following)
            fail("clk_core did not resume in func");
        if (monitor_line.follow_countdown != 0 || !monitor_line.following)
            fail("clk_line did not resume in func");
    endtask

    // Exactly the programmed full-width pulses on one output, none elsewhere
    task automatic check_capture(input string name, input integer expected, input integer rises,
                                 input integer falls, input realtime rise_first, input realtime fall_first,
                                 input realtime rise_second, input real half, input integer fall_ps,
                                 input integer period, input integer offset);
        integer edge_count;
        if (rises != expected || falls != expected) begin
            fail($sformatf("%0s gave %0d pulses in capture, %0d programmed", name, rises, expected));
        end else if (expected > 0) begin
            if ((fall_first - rise_first) < half - 0.0005 || (fall_first - rise_first) > half + 0.0005)
                fail($sformatf("%0s first capture pulse is %0.3f ns high", name, fall_first - rise_first));
            if (expected == 2 && ((rise_second - fall_first) < half - 0.0005 || (rise_second - fall_first) > half + 0.0005))
                fail($sformatf("%0s gap between capture pulses is %0.3f ns", name, rise_second - fall_first));

            edge_count = edges_between(fall_ps, $rtoi(rise_first * 1000.0 + 0.5), period, offset);
            if (edge_count < 4 || edge_count > 5)
                fail($sformatf("%0s first capture pulse on fast edge %0d after scan_en fell", name, edge_count));
            else
                first_edge_count[edge_count] = first_edge_count[edge_count] + 1;
        end
    endtask

    task automatic capture(input integer index);
        integer combination;
        integer core_expected;
        integer line_expected;
        integer bin;
        integer fall_ps;
        integer exact;

        // OCC programming changes in shift only
        combination     = index % 5;
        test_occ_core   = (combination == 0 || combination == 1);
        test_occ_line   = (combination == 2 || combination == 3);
        test_occ_double = (combination == 1 || combination == 3);
        shift_and_check(1 + random_below(2));

        // scan_en falls at a swept phase of one fast clock, sometimes on an edge
        bin   = (index / 2) % PHASE_BINS;
        exact = (bin == 0 || bin == PHASE_BINS / 2) && random_below(2) == 0;
        wait_ps(random_below(TCLK_PERIOD_PS / 4));
        if (index % 2 == 0)
            wait_phase(CORE_PERIOD_PS, core_offset_ps,
                       bin * CORE_PERIOD_PS / PHASE_BINS + (exact ? 0 : random_below(CORE_PERIOD_PS / PHASE_BINS)));
        else
            wait_phase(LINE_PERIOD_PS, line_offset_ps,
                       bin * LINE_PERIOD_PS / PHASE_BINS + (exact ? 0 : random_below(LINE_PERIOD_PS / PHASE_BINS)));

        fall_ps = now_ps();
        core_bin_hit[((fall_ps - core_offset_ps) % CORE_PERIOD_PS) * PHASE_BINS / CORE_PERIOD_PS] = 1'b1;
        line_bin_hit[((fall_ps - line_offset_ps) % LINE_PERIOD_PS) * PHASE_BINS / LINE_PERIOD_PS] = 1'b1;

        monitor_core.clear_window();
        monitor_line.clear_window();
        scan_en = 1'b0;

        // Capture window with tclk held low, then scan_en rises at a random phase
        wait_ps(PROTOCOL_PS + random_below(LINE_PERIOD_PS * 2));
        scan_en = 1'b1;
        wait_ps(PROTOCOL_PS + random_below(LINE_PERIOD_PS));

        core_expected = test_occ_core ? (test_occ_double ? 2 : 1) : 0;
        line_expected = test_occ_line ? (test_occ_double ? 2 : 1) : 0;
        check_capture("clk_core", core_expected, monitor_core.rises, monitor_core.falls,
                      monitor_core.rise_time[0], monitor_core.fall_time[0], monitor_core.rise_time[1],
                      CORE_PERIOD_PS / 2000.0, fall_ps, CORE_PERIOD_PS, core_offset_ps);
        check_capture("clk_line", line_expected, monitor_line.rises, monitor_line.falls,
                      monitor_line.rise_time[0], monitor_line.fall_time[0], monitor_line.rise_time[1],
                      LINE_PERIOD_PS / 2000.0, fall_ps, LINE_PERIOD_PS, line_offset_ps);
        captures    = captures + 1;
        pulses_core = pulses_core + monitor_core.rises;
        pulses_line = pulses_line + monitor_line.rises;

        shift_and_check(1 + random_below(3));
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer round;
    integer index;
    integer core_bins;
    integer line_bins;
    integer tclk_level;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        run_seed = seed;
        errors      = 0;
        captures    = 0;
        pulses_core = 0;
        pulses_line = 0;
        for (index = 0; index < 8; index = index + 1)
            first_edge_count[index] = 0;
        for (index = 0; index < PHASE_BINS; index = index + 1) begin
            core_bin_hit[index] = 1'b0;
            line_bin_hit[index] = 1'b0;
        end

        core_offset_ps = 1 + random_below(CORE_PERIOD_PS);
        line_offset_ps = 1 + random_below(LINE_PERIOD_PS);

        // Power-up in func with tclk stopped at 0, 1 or X and random registers
        tclk_level = random_below(3);
        tclk       = (tclk_level == 0) ? 1'b0 : (tclk_level == 1) ? 1'b1 : 1'bx;
        test_mode       = 1'b0;
        scan_en         = random_below(2);
        test_occ_core   = random_below(2);
        test_occ_line   = random_below(2);
        test_occ_double = random_below(2);

        u_occ_core.u_control_sync.stages = random_below(256);
        u_occ_core.shift_seen            = random_below(2);
        u_occ_core.pulses_left           = random_below(4);
        u_occ_line.u_control_sync.stages = random_below(256);
        u_occ_line.shift_seen            = random_below(2);
        u_occ_line.pulses_left           = random_below(4);

        monitor_core.follow_from(3);
        monitor_line.follow_from(3);
        setup_done = 1'b1;

        wait_ps(50000);
        if (!monitor_core.following)
            fail("clk_core did not start in func after power-up");
        if (!monitor_line.following)
            fail("clk_line did not start in func after power-up");

        // Func, shift and capture rounds
        for (round = 0; round < ROUNDS; round = round + 1) begin
            enter_shift();
            shift_and_check(2 + random_below(3));
            for (index = 0; index < CAPTURES; index = index + 1)
                capture(round * CAPTURES + index);
            enter_func();
        end

        // Summary
        core_bins = 0;
        line_bins = 0;
        for (index = 0; index < PHASE_BINS; index = index + 1) begin
            core_bins = core_bins + core_bin_hit[index];
            line_bins = line_bins + line_bin_hit[index];
        end
        if (core_bins != PHASE_BINS || line_bins != PHASE_BINS)
            fail($sformatf("scan_en fell in %0d clk_core and %0d clk_line phase bins of %0d",
                           core_bins, line_bins, PHASE_BINS));

        errors = errors + monitor_core.errors + monitor_line.errors;
        $display("captures %0d  pulses clk_core %0d clk_line %0d  first pulse on fast edge 4: %0d, 5: %0d",
                 captures, pulses_core, pulses_line, first_edge_count[4], first_edge_count[5]);
        $display("scan_en fall phase bins hit: clk_core %0d/%0d, clk_line %0d/%0d  tclk at power-up: %0s",
                 core_bins, PHASE_BINS, line_bins, PHASE_BINS,
                 (tclk_level == 0) ? "0" : (tclk_level == 1) ? "1" : "x");
        $display("functional enable checked at %0d fast edges", func_enable_checks);
        if (func_enable_checks == 0)
            fail("the functional enable was never checked");
        if (errors == 0) begin
            $display("OCC TEST PASS  seed %0d", run_seed);
            $finish;
        end else begin
            $display("OCC TEST FAIL  seed %0d  errors %0d", run_seed, errors);
            $fatal(1, "OCC test failed");
        end
    end

endmodule
