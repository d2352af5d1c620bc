// On-chip clock controller: functional clock, scan clock or one at-speed pulse pair.
module atc_occ (
    input  func_clk,
    input  scan_clk,
    input  test_mode,
    input  scan_en,
    input  test_cap,
    output clk_out
);

    // TEST INPUT SYNCHRONIZERS
    // No reset reaches the controller. The synchronizers and the pulse counter settle from
    // their own inputs within four func_clk cycles of power-up.
    wire scan_en_sync;
    wire test_cap_sync;

    atc_sync u_scan_en_sync (
        .clk (func_clk),
        .rst (1'b0),
        .d   (scan_en),
        .q   (scan_en_sync)
    );

    atc_sync u_test_cap_sync (
        .clk (func_clk),
        .rst (1'b0),
        .d   (test_cap),
        .q   (test_cap_sync)
    );

    // PULSE COUNTER
    // 3 armed, 2 and 1 give the launch and capture enables, 0 spent. The counter reloads only
    // while scan_en is high, so a capture window gives at most one pair.
    reg [1:0] pulse_count;

    always @(posedge func_clk) begin
        if (scan_en_sync)
            pulse_count <= 2'd3;
        else if (pulse_count == 2'd3 && test_cap_sync)
            pulse_count <= 2'd2;
        else if (pulse_count == 2'd2)
            pulse_count <= 2'd1;
        else
            pulse_count <= 2'd0;
    end

    wire pulse_en = pulse_count[1] ^ pulse_count[0];

    // PULSE GATE
    wire pulse_gclk;

    atc_clock_gate u_pulse_gate (
        .clk         (func_clk),
        .enable      (pulse_en),
        .test_enable (1'b0),
        .gclk        (pulse_gclk)
    );

    // CLOCK SELECT
    // Plain mux on the raw test inputs, so that case analysis on test_mode and scan_en fixes the
    // path for timing. scan_en may change only while scan_clk is low, and pulse_gclk is then
    // low as well, so the select never cuts a pulse.
    assign clk_out = test_mode ? (scan_en ? scan_clk : pulse_gclk) : func_clk;

endmodule
