// =============================================================================
// occ_monitor.sv    Phase and edge monitor for one OCC output
// =============================================================================

`timescale 1ns/1ps

module occ_monitor #(
    parameter      NAME      = "occ",
    parameter real HALF_FAST = 0.56,
    parameter real HALF_TCLK = 5.0
) (
    input wire clk_fast,
    input wire clk_out
);

    localparam real TOLERANCE = 0.0005;

    // Controls from the bench
    bit     checking;
    bit     following;
    integer follow_countdown;

    // Results
    integer  errors;
    integer  rises;
    integer  falls;
    realtime rise_time [0:15];
    realtime fall_time [0:15];

    realtime last_rise;
    realtime last_fall;
    bit      have_rise;
    bit      have_fall;
    realtime phase;

    initial begin
        checking         = 1'b0;
        following        = 1'b0;
        follow_countdown = 0;
        errors           = 0;
        rises            = 0;
        falls            = 0;
        have_rise        = 1'b0;
        have_fall        = 1'b0;
    end

    function automatic bit near(input realtime value, input real target);
        near = (value > target - TOLERANCE) && (value < target + TOLERANCE);
    endfunction

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("ERROR %0.3f ns %0s: %0s", $realtime, NAME, message);
    endtask

    task automatic clear_window;
        rises = 0;
        falls = 0;
    endtask

    // Width checks start on the next full phase
    task automatic start_checking;
        checking  = 1'b1;
        have_rise = 1'b0;
        have_fall = 1'b0;
    endtask

    // clk_out must equal clk_fast from the given rising edge of clk_fast on
    task automatic follow_from(input integer edge_number);
        following        = 1'b0;
        follow_countdown = edge_number;
    endtask

    task automatic stop_following;
        following        = 1'b0;
        follow_countdown = 0;
    endtask

    // Every phase of clk_out
    always @(clk_out) begin
        if (clk_out === 1'b1) begin
            phase = $realtime - last_fall;
            if (checking && have_fall && phase < HALF_FAST - TOLERANCE)
                fail($sformatf("low phase of %0.3f ns is shorter than half a fast period", phase));
            if (rises < 16)
                rise_time[rises] = $realtime;
            rises     = rises + 1;
            last_rise = $realtime;
            have_rise = 1'b1;
        end else if (clk_out === 1'b0) begin
            phase = $realtime - last_rise;
            if (checking && have_rise && !near(phase, HALF_FAST) && !near(phase, HALF_TCLK))
                fail($sformatf("high phase of %0.3f ns is neither a fast nor a tclk half period", phase));
            if (falls < 16)
                fall_time[falls] = $realtime;
            falls     = falls + 1;
            last_fall = $realtime;
            have_fall = 1'b1;
        end else if (checking) begin
            fail($sformatf("clk_out is %b", clk_out));
        end
    end

    // Func following, sampled in the middle of each fast phase
    always @(clk_fast) begin
        if (clk_fast === 1'b1 && follow_countdown > 0) begin
            follow_countdown = follow_countdown - 1;
            if (follow_countdown == 0) begin
                following = 1'b1;
                if (!checking)
                    start_checking();
            end
        end

        if (following) begin
            #(HALF_FAST / 2.0);
            if (following && clk_out !== clk_fast)
                fail($sformatf("clk_out is %b while clk_fast is %b in func", clk_out, clk_fast));
        end
    end

endmodule
