// Checker for one clock controller output against its inputs.
`timescale 1ps/1fs
module occ_check #(
    parameter NAME = "core",
    parameter real FUNC_PERIOD = 1000.0,
    parameter real SCAN_PERIOD = 10000.0,
    parameter real SLOW_PERIOD = 1017.25,  // fb_clk, the slower domain
    parameter real DELAY = 0.0,     // latest clk_out edge after its source edge, 0 for the RTL
    parameter real MODE_SETTLE = 0.0 // test_mode to the pulse gate, 0 for the RTL
) (
    input clk_out,
    input func_clk,
    input scan_clk,
    input test_mode,
    input scan_en,
    input test_cap,
    input enable            // checking on
);

    integer errors = 0;
    integer pairs = 0;
    integer empty_windows = 0;
    integer shift_edges = 0;
    integer func_edges = 0;
    integer mode_changes = 0;
    real    latency = 0.0;          // latest functional clk_out edge after func_clk

    real last_rise = -1.0;
    real last_fall = -1.0;
    real rise_period = 0.0;
    real fall_period = 0.0;
    reg  rise_scan = 1'b0;
    reg  rise_checked = 1'b0;
    real scan_rise_time = -1.0;
    real func_rise_time = -1.0;

    reg  in_window = 1'b0;
    reg  window_cap = 1'b0;
    integer window_edges = 0;
    real first_edge = 0.0;
    real second_edge = 0.0;

    // TOLERANCE
    // Edges are compared to 1 fs, the simulation precision.
    localparam real EXACT = 0.001;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("OCC ERROR %0s at %0.3f ps: %0s", NAME, $realtime, message);
        end
    endtask

    function real period_now(input dummy);
        period_now = (test_mode && scan_en) ? SCAN_PERIOD : FUNC_PERIOD;
    endfunction

    function real min_real(input real a, input real b);
        min_real = (a < b) ? a : b;
    endfunction

    // A netlist with delays changes source DELAY after its select, so the source is judged
    // from a copy of the select delayed as much.
    reg scan_mode_seen = 1'b0;
    always @(test_mode or scan_en)
        scan_mode_seen <= #(DELAY) test_mode && scan_en;

    function scan_source(input dummy);
        scan_source = (DELAY > 0.0) ? scan_mode_seen : (test_mode && scan_en);
    endfunction

    // SOURCE EDGES
    always @(posedge scan_clk) scan_rise_time = $realtime;
    always @(posedge func_clk) func_rise_time = $realtime;

    // PHASE WIDTHS
    always @(posedge clk_out) begin
        rise_period = period_now(0);
        rise_scan = scan_source(0);
        rise_checked = enable;
        if (enable) begin
            if (last_fall >= 0.0 && ($realtime - last_fall) < 0.4 * min_real(fall_period, rise_period))
                fail("low phase shorter than 40% of the period");
        end
        last_rise = $realtime;
    end

    always @(negedge clk_out) begin
        if (enable && rise_checked) begin
            fall_period = period_now(0);
            if (($realtime - last_rise) < 0.4 * min_real(fall_period, rise_period))
                fail("high phase shorter than 40% of the period");
            if (rise_scan != scan_source(0))
                fail("clock source changed while clk_out was high");
        end
        last_fall = $realtime;
    end

    // SHIFT AND FUNCTIONAL EDGES
    // Both clocks and clk_out change in the same time step, so compare after the step.
    always @(posedge clk_out) begin
        #0;
        if (enable && test_mode && scan_en) begin
            shift_edges = shift_edges + 1;
            if (($realtime - scan_rise_time) > DELAY + EXACT)
                fail("shift edge without a scan_clk edge");
        end
        if (enable && test_mode && !scan_en && ($realtime - func_rise_time) > DELAY + EXACT)
            fail("capture edge without a func_clk edge");
        if (enable && !test_mode) begin
            func_edges = func_edges + 1;
            if (($realtime - func_rise_time) > latency)
                latency = $realtime - func_rise_time;
            if (($realtime - func_rise_time) > DELAY + EXACT)
                fail("functional edge without a func_clk edge");
        end
    end

    always @(posedge scan_clk) begin
        #(1.0 + DELAY);
        if (enable && test_mode && scan_en && (clk_out !== 1'b1 || (scan_rise_time - last_rise) > EXACT))
            fail("scan_clk edge missing at clk_out");
    end

    // After test_mode falls, the gate opens in the next low phase of func_clk, so clk_out
    // follows func_clk from the rising edge after it. In a netlist test_mode reaches the gate
    // up to MODE_SETTLE later, and a func_clk edge that starts sooner may still be held whole.
    reg func_settled = 1'b1;
    reg low_seen = 1'b1;
    real mode_change = -1.0e9;

    always @(test_mode)
        mode_change = $realtime;

    always @(negedge test_mode) begin
        func_settled = 1'b0;
        low_seen = (func_clk === 1'b0);
    end

    always @(negedge func_clk) begin
        if (!test_mode)
            low_seen = 1'b1;
    end

    always @(posedge func_clk) begin
        if (!test_mode && low_seen && ($realtime - mode_change) >= MODE_SETTLE)
            func_settled = 1'b1;
    end

    // The level is taken at the edge, because with a delay near half a period func_clk may
    // have changed again by the time clk_out is compared.
    reg func_level;

    always @(func_clk) begin
        func_level = func_clk;
        #(1.0 + DELAY);
        if (enable && !test_mode && func_settled && clk_out !== func_level)
            fail("clk_out differs from func_clk in functional mode");
    end

    // MODE CHANGES
    // test_mode changes only while scan_en is low, so each change is a handover between the
    // functional clock and a gate that is shut.
    always @(test_mode) begin
        if (enable && $realtime > 0.0) begin
            mode_changes = mode_changes + 1;
            if (scan_en !== 1'b0)
                fail("bench: test_mode changed while scan_en was high");
        end
    end

    // An edge is judged by the mode at its func_clk edge, because an edge launched before
    // test_mode rose still crosses the tree afterwards. The insertion is below one period,
    // so the source is the last func_clk edge.
    reg source_idle = 1'b0;

    always @(posedge func_clk)
        source_idle = test_mode && !scan_en && !in_window && ($realtime - mode_change) >= MODE_SETTLE;

    always @(posedge clk_out) begin
        #0;
        if (enable && test_mode && !scan_en && !in_window && source_idle)
            fail("edge in capture mode outside a capture window");
    end

    // TEST_CAP RULE
    real cap_change = -1.0e9;

    always @(test_cap) begin
        cap_change = $realtime;
        if (enable && test_mode && scan_en !== 1'b1)
            fail("bench: test_cap changed while scan_en was low");
    end

    // CAPTURE WINDOWS
    always @(negedge scan_en) begin
        if (enable && test_mode) begin
            if (scan_clk !== 1'b0)
                fail("bench: scan_en fell while scan_clk was high");
            if (($realtime - cap_change) < 3.0 * SLOW_PERIOD)
                fail("bench: test_cap changed less than three periods before scan_en fell");
            in_window = 1'b1;
            window_cap = test_cap;
            window_edges = 0;
        end
    end

    always @(posedge clk_out) begin
        if (in_window) begin
            window_edges = window_edges + 1;
            if (window_edges == 1)
                first_edge = $realtime;
            if (window_edges == 2)
                second_edge = $realtime;
        end
    end

    task close_window;
        begin
            in_window = 1'b0;
            if (window_cap) begin
                if (window_edges != 2)
                    fail("capture window without exactly two edges");
                else if ((second_edge - first_edge - FUNC_PERIOD) > EXACT || (FUNC_PERIOD - second_edge + first_edge) > EXACT)
                    fail("launch and capture edges not one functional period apart");
                else
                    pairs = pairs + 1;
            end else begin
                if (window_edges != 0)
                    fail("edges in a capture window of the other domain");
                else
                    empty_windows = empty_windows + 1;
            end
        end
    endtask

    always @(posedge scan_en) begin
        if (in_window) begin
            if (scan_clk !== 1'b0)
                fail("bench: scan_en rose while scan_clk was high");
            close_window;
        end
    end

    // Leaving test mode ends the last window.
    always @(negedge test_mode) begin
        if (in_window)
            close_window;
    end

endmodule
