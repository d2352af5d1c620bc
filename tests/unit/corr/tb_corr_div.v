// Unit bench of the correlator and divider in the tuning pass, the discard drain and the multiplier loan.
`timescale 1ns/1ps
module tb_corr_div;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst = 1'b1;
    reg         pass = 1'b0;
    reg         discard = 1'b0;
    reg         flush = 1'b0;
    reg         in_valid = 1'b0;
    reg  [96:0] in_data = 97'b0;
    reg  [95:0] mul_a = 96'b0;
    reg  [95:0] mul_b = 96'b0;
    reg  [43:0] fwd_floor = 44'b0;
    reg         bas_ready = 1'b1;

    wire        in_ready;
    wire        last_pop;
    wire        acc_valid;
    wire [43:0] acc_rf_i;
    wire [43:0] acc_rf_q;
    wire [43:0] acc_ff;
    wire        discard_last;
    wire        bas_valid;
    wire [96:0] bas_data;
    wire [191:0] mul_p;
    wire        out_valid;
    wire [15:0] gamma_i;
    wire [15:0] gamma_q;
    wire        low_signal;

    atc_correlator dut_corr (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .pass         (pass),
        .discard      (discard),
        .flush        (flush),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_ready     (in_ready),
        .last_pop     (last_pop),
        .acc_valid    (acc_valid),
        .acc_rf_i     (acc_rf_i),
        .acc_rf_q     (acc_rf_q),
        .acc_ff       (acc_ff),
        .discard_last (discard_last),
        .bas_valid    (bas_valid),
        .bas_data     (bas_data),
        .bas_ready    (bas_ready),
        .mul_a        (mul_a),
        .mul_b        (mul_b),
        .mul_p        (mul_p)
    );

    atc_divider dut_div (
        .clk        (clk),
        .rst        (rst),
        .flush      (flush),
        .in_valid   (acc_valid),
        .rf_i       (acc_rf_i),
        .rf_q       (acc_rf_q),
        .ff         (acc_ff),
        .fwd_floor  (fwd_floor),
        .out_valid  (out_valid),
        .gamma_i    (gamma_i),
        .gamma_q    (gamma_q),
        .low_signal (low_signal)
    );

    // EVENT LOG
    integer log;
    integer cycle = 0;
    reg     lending = 1'b0;
    integer lend_index = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (in_valid & in_ready & in_data[96] & ~pass)
            $fdisplay(log, "POPEDGE %0d", cycle);
        if (last_pop)
            $fdisplay(log, "LASTPOP %0d", cycle);
        if (acc_valid)
            $fdisplay(log, "ACC %0d %h %h %h", cycle, acc_rf_i, acc_rf_q, acc_ff);
        if (out_valid)
            $fdisplay(log, "DIV %0d %h %h %0d", cycle, gamma_i, gamma_q, low_signal);
        if (discard_last)
            $fdisplay(log, "DLAST %0d", cycle);
        if (bas_valid & discard)
            $fdisplay(log, "BASVALID %0d", cycle);
        if (!rst && !flush && !pass && in_valid && !in_ready)
            $fdisplay(log, "NOTREADY %0d", cycle);
        if (lending) begin
            $fdisplay(log, "MUL %0d %h", lend_index, mul_p);
            lend_index = lend_index + 1;
        end
    end

    // STREAM DRIVER
    task send(input integer gap, input [96:0] word);
        begin
            repeat (gap) @(negedge clk);
            in_valid = 1'b1;
            in_data = word;
            @(posedge clk);
            while (!in_ready)
                @(posedge clk);
            @(negedge clk);
            in_valid = 1'b0;
            in_data = {97{1'bx}};
        end
    endtask

    // SCENARIO
    integer stim;
    integer status;
    integer count;
    integer abort_at;
    integer gap;
    integer index;
    reg [8*8-1:0] kind;
    reg [96:0]  word;
    reg [95:0]  a_word;
    reg [95:0]  b_word;
    reg [43:0]  floor_word;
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
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        while ($fscanf(stim, "%s", kind) == 1) begin
            if (kind == "C") begin
                // tuning capture, optionally cut by a flush after abort_at samples
                status = $fscanf(stim, "%d %h %d", count, floor_word, abort_at);
                fwd_floor = floor_word;
                pass = 1'b0;
                discard = 1'b0;
                @(negedge clk);
                for (index = 0; index < count; index = index + 1) begin
                    status = $fscanf(stim, "%d %h", gap, word);
                    if (index == abort_at) begin
                        repeat (2) @(negedge clk);
                        flush = 1'b1;
                        repeat (3) @(negedge clk);
                        flush = 1'b0;
                        @(negedge clk);
                        $fdisplay(log, "FLUSHED");
                    end
                    if (abort_at < 0 || index < abort_at)
                        send(gap, word);
                end
                repeat (20) @(negedge clk);
            end else if (kind == "D") begin
                // refit stream drained with discard
                status = $fscanf(stim, "%d", count);
                pass = 1'b1;
                discard = 1'b1;
                repeat (2) @(negedge clk);
                for (index = 0; index < count; index = index + 1) begin
                    status = $fscanf(stim, "%d %h", gap, word);
                    send(gap, word);
                end
                repeat (6) @(negedge clk);
                pass = 1'b0;
                discard = 1'b0;
                repeat (2) @(negedge clk);
            end else if (kind == "M") begin
                // multiplier loan in the refit pass
                status = $fscanf(stim, "%d", count);
                pass = 1'b1;
                repeat (2) @(negedge clk);
                lend_index = 0;
                for (index = 0; index < count; index = index + 1) begin
                    status = $fscanf(stim, "%h %h", a_word, b_word);
                    mul_a = a_word;
                    mul_b = b_word;
                    lending = 1'b1;
                    @(negedge clk);
                end
                repeat (4) @(negedge clk);
                lending = 1'b0;
                pass = 1'b0;
                repeat (2) @(negedge clk);
            end else begin
                $display("FAIL unknown stimulus record %0s", kind);
                $finish;
            end
        end
        $fdisplay(log, "END %0d", cycle);
        $fclose(log);
        $finish;
    end

endmodule
