// Testbench of the register slice under random valid and ready.
`timescale 1ps/1fs
module tb_pipe;

    localparam WIDTH = 12;

    reg              clk = 1'b0;
    reg              rst = 1'b1;
    reg              in_valid = 1'b0;
    reg  [WIDTH-1:0] in_data = 0;
    wire             in_ready;
    wire             out_valid;
    wire [WIDTH-1:0] out_data;
    reg              out_ready = 1'b0;

    integer seed = 1;
    integer random_state;
    integer errors = 0;
    integer sent = 0;
    integer taken = 0;
    integer run = 0;
    integer longest_run = 0;
    integer cycle;
    integer valid_percent;
    integer ready_percent;

    always #500 clk = ~clk;

    atc_pipe #(.WIDTH(WIDTH)) u_pipe (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready)
    );

    // CHECKS
    // Words leave in order, in_ready never depends on out_ready in the same cycle, and an
    // always-ready sink sees one word per cycle.
    always @(posedge clk) begin
        if (!rst) begin
            if (out_valid && out_ready) begin
                if (out_data !== taken[WIDTH-1:0]) begin
                    errors = errors + 1;
                    $display("PIPE ERROR word %0d is %0d", taken, out_data);
                end
                taken = taken + 1;
                run = run + 1;
                if (run > longest_run)
                    longest_run = run;
            end else begin
                run = 0;
            end
            if (in_valid && in_ready)
                sent = sent + 1;
        end
    end

    reg ready_before;

    always @(out_ready) begin
        ready_before = in_ready;
        #1;
        if (!rst && in_ready !== ready_before) begin
            errors = errors + 1;
            $display("PIPE ERROR in_ready follows out_ready");
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = seed;
        in_data = $urandom(random_state);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            valid_percent = (cycle < 10000) ? 60 : 100;
            ready_percent = (cycle < 10000) ? 50 : 100;
            @(posedge clk);
            #100;
            if (!in_valid || in_ready) begin
                in_valid = ($urandom % 100) < valid_percent;
                in_data = sent[WIDTH-1:0];
            end
            out_ready = ($urandom % 100) < ready_percent;
        end
        if (errors == 0 && taken > 12000 && longest_run > 9000)
            $display("PIPE PASS seed %0d: %0d words, longest run %0d", seed, taken, longest_run);
        else
            $display("PIPE FAIL seed %0d: %0d errors, %0d words, longest run %0d", seed, errors, taken, longest_run);
        $finish;
    end

endmodule
