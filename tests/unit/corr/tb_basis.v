// Unit bench of the basis generator on the correlator's multipliers in the refit pass.
`timescale 1ns/1ps
module tb_basis;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst = 1'b1;
    reg         flush = 1'b0;
    reg         in_valid = 1'b0;
    reg  [96:0] in_data = 97'b0;
    reg  [31:0] inv_gain = 32'b0;
    reg         elem_ready = 1'b0;

    wire        in_ready;
    wire        bas_valid;
    wire [96:0] bas_data;
    wire        bas_ready;
    wire [95:0] mul_a;
    wire [95:0] mul_b;
    wire [191:0] mul_p;
    wire        elem_valid;
    wire [63:0] elem_data;
    wire [3:0]  elem_col;
    wire        elem_last;

    atc_correlator dut_corr (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .pass         (1'b1),
        .discard      (1'b0),
        .flush        (flush),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_ready     (in_ready),
        .last_pop     (),
        .acc_valid    (),
        .acc_rf_i     (),
        .acc_rf_q     (),
        .acc_ff       (),
        .discard_last (),
        .bas_valid    (bas_valid),
        .bas_data     (bas_data),
        .bas_ready    (bas_ready),
        .mul_a        (mul_a),
        .mul_b        (mul_b),
        .mul_p        (mul_p)
    );

    atc_basis_gen dut_basis (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .flush      (flush),
        .inv_gain   (inv_gain),
        .in_valid   (bas_valid),
        .in_data    (bas_data),
        .in_ready   (bas_ready),
        .mul_a      (mul_a),
        .mul_b      (mul_b),
        .mul_p      (mul_p),
        .elem_valid (elem_valid),
        .elem_data  (elem_data),
        .elem_col   (elem_col),
        .elem_last  (elem_last),
        .elem_ready (elem_ready)
    );

    // STREAM TABLE
    integer stream_count;
    integer stream_length [0:15];
    integer stream_mode [0:15];
    integer stream_abort [0:15];
    reg [31:0] stream_gain [0:15];
    reg [96:0] samples [0:16383];
    integer gaps [0:16383];
    integer total_samples;

    // INVERSE GAIN
    // The gain of a stream is on the port only until its sample 0 is taken, and junk after
    // it, to show that the generator holds the value it took.
    integer taken = 0;
    integer take_stream = 0;
    integer take_index = 0;

    always @(posedge clk) begin
        if (flush) begin
            take_index = 0;
            take_stream = take_stream + 1;
        end else if (bas_valid & bas_ready) begin
            take_index = take_index + 1;
            if (take_index == stream_length[take_stream]) begin
                take_index = 0;
                take_stream = take_stream + 1;
            end
        end
    end

    always @(negedge clk)
        inv_gain = (take_index == 0 && take_stream < stream_count) ? stream_gain[take_stream] : $random;

    // ELEMENT CONSUMER
    // Mode 0 always ready, 1 random ready, 2 and 3 a QR engine that takes one row of 13
    // elements every 90 or 45 cycles, counted from the first element of the stream.
    integer log;
    integer cycle = 0;
    integer consume_stream = 0;
    integer consumed = 0;
    integer row_start = 0;
    integer row_taken = 0;
    integer period;
    integer mode;
    integer observed_mode;

    always @(posedge clk) begin
        cycle = cycle + 1;
        observed_mode = stream_mode[consume_stream];
        if (flush) begin
            $fdisplay(log, "FLUSH %0d", cycle);
            consume_stream = consume_stream + 1;
            consumed = 0;
            row_taken = 0;
        end else if (elem_valid & elem_ready) begin
            $fdisplay(log, "E %0d %0d %0d %h", cycle, elem_col, elem_last, elem_data);
            if (consumed == 0)
                row_start = cycle;
            consumed = consumed + 1;
            row_taken = row_taken + 1;
            if (elem_last) begin
                consume_stream = consume_stream + 1;
                consumed = 0;
                row_taken = 0;
            end
        end else if (elem_ready && (observed_mode == 2 || observed_mode == 3) && consumed > 0) begin
            $fdisplay(log, "STALL %0d %0d", cycle, consumed);
        end
    end

    always @(negedge clk) begin
        mode = stream_mode[consume_stream];
        period = (mode == 2) ? 90 : 45;
        case (mode)
            0: elem_ready = 1'b1;
            1: elem_ready = $random;
            default: begin
                if (row_taken == 13) begin
                    if (cycle + 1 >= row_start + period) begin
                        row_start = row_start + period;
                        row_taken = 0;
                    end
                end
                elem_ready = consumed == 0 || row_taken < 13;
            end
        endcase
    end

    // STREAM DRIVER
    integer index;

    initial begin : driver
        reg [1023:0] stim_name;
        reg [1023:0] log_name;
        integer stim;
        integer status;
        integer length;
        integer stream;
        integer sample;
        integer kind;
        integer abort_at;
        reg [31:0] gain_word;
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
        status = $fscanf(stim, "%d", stream_count);
        total_samples = 0;
        for (stream = 0; stream < stream_count; stream = stream + 1) begin
            status = $fscanf(stim, "%h %d %d %d", gain_word, length, kind, abort_at);
            stream_abort[stream] = abort_at;
            stream_gain[stream] = gain_word;
            stream_length[stream] = length;
            stream_mode[stream] = kind;
            for (sample = 0; sample < length; sample = sample + 1) begin
                status = $fscanf(stim, "%d %h", gaps[total_samples], samples[total_samples]);
                total_samples = total_samples + 1;
            end
        end
        stream_mode[stream_count] = 0;

        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        stream = 0;
        sample = 0;
        for (index = 0; index < total_samples; index = index + 1) begin
            if (sample == stream_abort[stream]) begin
                // cut the stream while its rows are still being emitted
                repeat (60) @(negedge clk);
                flush = 1'b1;
                @(negedge clk);
                flush = 1'b0;
            end
            if (stream_abort[stream] < 0 || sample < stream_abort[stream])
                send_sample(gaps[index], samples[index]);
            sample = sample + 1;
            if (sample == stream_length[stream]) begin
                sample = 0;
                stream = stream + 1;
            end
        end

        wait (consume_stream == stream_count);
        repeat (5) @(negedge clk);
        $fdisplay(log, "END %0d", cycle);
        $fclose(log);
        $finish;
    end

    task send_sample(input integer gap, input [96:0] word);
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

    initial begin
        #20000000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
