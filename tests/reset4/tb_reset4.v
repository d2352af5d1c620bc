`timescale 1ns / 1ps

// Four-state reset check of the top, in which no control output may be unknown once both resets have acted.
module tb_reset4;

    localparam real    CORE_PERIOD = 1.0;
    localparam real    FB_PERIOD = 1.01725;
    localparam integer RESET_CYCLES = 32;       // minimum reset length, cycles of fb_clk
    localparam integer RUN_CYCLES = 100;
    localparam integer FIRST_CHECKED_EDGE = 4;
    localparam integer WATCHDOG_NS = 1000;
    localparam real    FB_PHASE = 0.37;         // fb_clk starts this late, in ns

    // CLOCKS
    reg  core_clk = 1'b0;
    reg  fb_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        #(FB_PHASE);
        forever #(FB_PERIOD / 2.0) fb_clk = ~fb_clk;
    end

    // STIMULUS
    // Every input is idle and known from time zero. Only the design's own state starts unknown.
    reg core_rst_n;
    reg fb_rst_n;

    wire [63:0] cx_data;
    wire        cx_valid;
    wire        cx_swap;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [15:0] tc_data;
    wire        tc_valid;
    wire [7:0]  scan_out;

    cootehill_atc dut (
        .core_clk      (core_clk),
        .fb_clk        (fb_clk),
        .core_rst_n    (core_rst_n),
        .fb_rst_n      (fb_rst_n),
        .smp_data      (96'd0),
        .smp_valid     (1'b0),
        .smp_marker    (1'b0),
        .cx_data       (cx_data),
        .cx_valid      (cx_valid),
        .cx_swap       (cx_swap),
        .cx_ready      (1'b1),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1),
        .tc_data       (tc_data),
        .tc_valid      (tc_valid),
        .tc_ready      (1'b1),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .test_cap_core (1'b0),
        .test_cap_fb   (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // RESET SEQUENCE
    // Both resets fall at time zero, which is power-up, and rise together after the minimum length.
    reg     released = 1'b0;
    integer edges_since_fall = 0;
    integer edges_since_rise = 0;

    initial begin
        core_rst_n = 1'b0;
        fb_rst_n = 1'b0;
        #(RESET_CYCLES * FB_PERIOD);
        core_rst_n = 1'b1;
        fb_rst_n = 1'b1;
        released = 1'b1;
    end

    always @(posedge core_clk) begin
        edges_since_fall <= edges_since_fall + 1;
        if (released)
            edges_since_rise <= edges_since_rise + 1;
    end

    // CHECKS
    // Outputs change only on rising edges, so the value at a falling edge is what the far end
    // samples at the next rising edge.
    integer errors = 0;
    integer checked = 0;
    integer sampled_edge;
    reg     in_reset_window;

    task check_known(input value, input [8*16-1:0] name);
        if (value !== 1'b0 && value !== 1'b1) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("RESET4 ERROR %0s is %b at core edge %0d (%0t)", name, value, sampled_edge, $time);
        end
    endtask

    task check_low(input value, input [8*16-1:0] name);
        if (value !== 1'b0) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("RESET4 ERROR %0s is %b in reset at core edge %0d (%0t)", name, value, sampled_edge, $time);
        end
    endtask

    integer bit_index;

    always @(negedge core_clk) begin
        sampled_edge = edges_since_fall + 1;
        in_reset_window = !released || edges_since_rise + 1 <= FIRST_CHECKED_EDGE;
        if (sampled_edge >= FIRST_CHECKED_EDGE) begin
            checked = checked + 1;
            check_known(s_axis_tready, "s_axis_tready");
            check_known(m_axis_tvalid, "m_axis_tvalid");
            check_known(m_axis_tlast, "m_axis_tlast");
            check_known(cx_valid, "cx_valid");
            check_known(cx_swap, "cx_swap");
            check_known(tc_valid, "tc_valid");
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                check_known(scan_out[bit_index], "scan_out");
            if (in_reset_window) begin
                check_low(s_axis_tready, "s_axis_tready");
                check_low(m_axis_tvalid, "m_axis_tvalid");
                check_low(cx_valid, "cx_valid");
                check_low(tc_valid, "tc_valid");
            end
        end
    end

    // VERDICT
    initial begin
        wait (released);
        wait (edges_since_rise == RUN_CYCLES);
        @(negedge core_clk);
        if (checked == 0)
            $display("RESET4 FAIL no edge was checked");
        else if (errors > 0)
            $display("RESET4 FAIL %0d errors over %0d edges", errors, checked);
        else
            $display("RESET4 PASS %0d edges checked from core edge %0d", checked, FIRST_CHECKED_EDGE);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("RESET4 FAIL watchdog at %0t", $time);
        $finish;
    end

endmodule
