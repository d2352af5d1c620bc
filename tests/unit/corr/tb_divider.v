// Unit bench of the divider alone: results, low-signal flag, latency and requests while busy.
`timescale 1ns/1ps
module tb_divider;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst = 1'b1;
    reg         flush = 1'b0;
    reg         in_valid = 1'b0;
    reg  [43:0] rf_i = 44'b0;
    reg  [43:0] rf_q = 44'b0;
    reg  [43:0] ff = 44'b0;
    reg  [43:0] fwd_floor = 44'b0;

    wire        out_valid;
    wire [15:0] gamma_i;
    wire [15:0] gamma_q;
    wire        low_signal;

    atc_divider dut (
        .clk        (clk),
        .rst        (rst),
        .flush      (flush),
        .in_valid   (in_valid),
        .rf_i       (rf_i),
        .rf_q       (rf_q),
        .ff         (ff),
        .fwd_floor  (fwd_floor),
        .out_valid  (out_valid),
        .gamma_i    (gamma_i),
        .gamma_q    (gamma_q),
        .low_signal (low_signal)
    );

    // EVENT LOG
    integer log;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (in_valid)
            $fdisplay(log, "IN %0d", cycle);
        if (out_valid)
            $fdisplay(log, "OUT %0d %h %h %0d", cycle, gamma_i, gamma_q, low_signal);
    end

    // SCENARIO
    // Each record is: gap, rf_i, rf_q, ff, floor, and a second request 1..10 cycles later
    // (0 for none), which must be ignored because the divider is busy. A negative value
    // instead flushes the division that many cycles after the request.
    integer stim;
    integer status;
    integer gap;
    integer busy_gap;
    reg [43:0] word_i;
    reg [43:0] word_q;
    reg [43:0] word_ff;
    reg [43:0] word_floor;
    reg [1023:0] stim_name;
    reg [1023:0] log_name;

    initial begin
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
            $display("FAIL missing +stim or +log");
            $finish;
        end
        stim = $fopen(stim_name, "r");
        log = $fopen(log_name, "w");
        if (stim == 0 || log == 0) begin
            $display("FAIL cannot open files");
            $finish;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        while ($fscanf(stim, "%d %h %h %h %h %d", gap, word_i, word_q, word_ff, word_floor, busy_gap) == 6) begin
            repeat (gap) @(negedge clk);
            in_valid = 1'b1;
            rf_i = word_i;
            rf_q = word_q;
            ff = word_ff;
            fwd_floor = word_floor;
            @(negedge clk);
            in_valid = 1'b0;
            rf_i = ~word_i;
            rf_q = ~word_q;
            ff = ~word_ff;
            fwd_floor = ~word_floor;
            if (busy_gap > 0) begin
                repeat (busy_gap - 1) @(negedge clk);
                in_valid = 1'b1;
                @(negedge clk);
                in_valid = 1'b0;
                repeat (11 - busy_gap) @(negedge clk);
            end else if (busy_gap < 0) begin
                repeat (-busy_gap - 1) @(negedge clk);
                flush = 1'b1;
                @(negedge clk);
                flush = 1'b0;
                repeat (11 + busy_gap) @(negedge clk);
            end else begin
                repeat (10) @(negedge clk);
            end
        end
        repeat (3) @(negedge clk);
        $fdisplay(log, "END %0d", cycle);
        $fclose(log);
        $finish;
    end

endmodule
