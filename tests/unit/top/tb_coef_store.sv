// Ordering of the coefficient store where packet access, refit writes and exports meet.
`timescale 1ns/1ps

module tb_coef_store;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          rst = 1'b1;
    reg          rst_port = 1'b1;
    reg          bs_valid = 1'b0;
    reg  [5:0]   bs_set = 6'd0;
    reg  [383:0] bs_coef = 384'd0;
    reg          pk_req = 1'b0;
    reg          pk_write = 1'b0;
    reg  [5:0]   pk_set = 6'd0;
    reg  [383:0] pk_wdata = 384'd0;
    wire         pk_ack;
    wire [383:0] pk_rdata;
    reg          tuner_req = 1'b0;
    reg  [5:0]   tuner_set = 6'd0;
    wire         tuner_ack;
    reg          packet_valid = 1'b0;
    reg  [5:0]   packet_set = 6'd0;
    wire         packet_pending;
    reg  [15:0]  region_in_force = 16'd0;
    wire [63:0]  cx_data;
    wire         cx_valid;
    wire         cx_swap;
    reg          cx_ready = 1'b1;

    atc_coef_store dut (
        .clk                   (clk),
        .rst                   (rst),
        .rst_port              (rst_port),
        .scan_en               (1'b0),
        .bs_valid              (bs_valid),
        .bs_set                (bs_set),
        .bs_coef               (bs_coef),
        .pk_req                (pk_req),
        .pk_write              (pk_write),
        .pk_set                (pk_set),
        .pk_wdata              (pk_wdata),
        .pk_ack                (pk_ack),
        .pk_rdata              (pk_rdata),
        .tuner_export_req      (tuner_req),
        .tuner_export_set      (tuner_set),
        .tuner_export_ack      (tuner_ack),
        .packet_export_valid   (packet_valid),
        .packet_export_set     (packet_set),
        .packet_export_pending (packet_pending),
        .region_in_force       (region_in_force),
        .cx_data               (cx_data),
        .cx_valid              (cx_valid),
        .cx_swap               (cx_swap),
        .cx_ready              (cx_ready)
    );

    // EXPORT MONITOR
    integer    errors = 0;
    integer    beats = 0;
    reg [63:0] beat [0:127];

    always @(posedge clk) begin
        if (cx_valid && cx_ready) begin
            beat[beats] <= cx_data;
            beats <= beats + 1;
            if (cx_swap != ((beats % 7) == 6)) begin
                $display("ERROR: cx_swap %0d on beat %0d of a set", cx_swap, beats % 7);
                errors = errors + 1;
            end
        end
        if (tuner_req && tuner_ack)
            tuner_req <= 1'b0;
    end

    function [383:0] pattern(input [7:0] seed);
        integer k;
        begin
            for (k = 0; k < 48; k = k + 1)
                pattern[8 * k +: 8] = seed + k;
        end
    endfunction

    task check(input condition, input [8*48-1:0] message);
        begin
            if (!condition) begin
                $display("ERROR: %0s", message);
                errors = errors + 1;
            end
        end
    endtask

    task packet(input write, input [5:0] set, input [383:0] data, output [383:0] read);
        begin
            @(negedge clk);
            pk_req = 1'b1;
            pk_write = write;
            pk_set = set;
            pk_wdata = data;
            while (!pk_ack)
                @(negedge clk);
            read = pk_rdata;
            @(negedge clk);
            pk_req = 1'b0;
        end
    endtask

    // SEQUENCE
    reg [383:0] read;
    reg [383:0] expected;
    integer     index;
    reg [31:0]  seed;

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        rst_port = 1'b0;

        // Load and read back
        for (index = 0; index < 4; index = index + 1)
            packet(1'b1, index, pattern(16 * index), read);
        packet(1'b0, 6'd2, 384'd0, read);
        check(read === pattern(32), "read back");

        // Packet read meets the refit write of the same set: the read returns the new set
        @(negedge clk);
        pk_req = 1'b1;
        pk_write = 1'b0;
        pk_set = 6'd3;
        bs_valid = 1'b1;
        bs_set = 6'd3;
        bs_coef = pattern(8'hA0);
        region_in_force = 16'h0003;
        @(negedge clk);
        bs_valid = 1'b0;
        while (!pk_ack)
            @(negedge clk);
        check(pk_rdata === pattern(8'hA0), "read in the refit write cycle");
        @(negedge clk);
        pk_req = 1'b0;

        // Refit of a set in force is exported
        repeat (20) @(negedge clk);
        expected = pattern(8'hA0);
        check(beats == 7, "one set after the refit");
        check(beat[0] === 64'hC000_0000_0000_0003, "refit header");
        check(beat[1] === expected[63:0] && beat[6] === expected[383:320], "refit data");

        // Packet write meets the refit write of the same set: the packet data stays
        @(negedge clk);
        pk_req = 1'b1;
        pk_write = 1'b1;
        pk_set = 6'd1;
        pk_wdata = pattern(8'h55);
        bs_valid = 1'b1;
        bs_set = 6'd1;
        bs_coef = pattern(8'h77);
        region_in_force = 16'h0000;
        @(negedge clk);
        bs_valid = 1'b0;
        while (!pk_ack)
            @(negedge clk);
        @(negedge clk);
        pk_req = 1'b0;
        packet(1'b0, 6'd1, 384'd0, read);
        check(read === pattern(8'h55), "packet write after the refit write");
        repeat (20) @(negedge clk);
        check(beats == 7, "refit out of force not exported");

        // Three sources at once under back-pressure: tuner, refit, packet
        @(negedge clk);
        tuner_req = 1'b1;
        tuner_set = 6'h00;
        packet_valid = 1'b1;
        packet_set = 6'h02;
        bs_valid = 1'b1;
        bs_set = 6'h13;
        bs_coef = pattern(8'h13);
        region_in_force = 16'h0030;
        @(negedge clk);
        packet_valid = 1'b0;
        bs_valid = 1'b0;
        check(packet_pending, "packet export pending");
        seed = 32'd5;
        for (index = 0; index < 200; index = index + 1) begin
            @(negedge clk);
            seed = seed * 32'd1103515245 + 32'd12345;
            cx_ready = seed[16];
        end
        cx_ready = 1'b1;
        repeat (10) @(negedge clk);
        check(beats == 28, "three sets exported");
        check(beat[7] === 64'hC000_0000_0000_0000, "tuner set first");
        check(beat[14] === 64'hC000_0000_0000_0013, "refit set second");
        check(beat[21] === 64'hC000_0000_0000_0002, "packet set third");
        expected = pattern(8'h13);
        check(beat[15] === expected[63:0], "refit set data");
        expected = pattern(32);
        check(beat[22] === expected[63:0] && beat[27] === expected[383:320], "packet set data");

        // rst_port drops cx_valid a cycle ahead of rst, and the cut set is not resumed
        @(negedge clk);
        packet_valid = 1'b1;
        packet_set = 6'd2;
        cx_ready = 1'b0;
        @(negedge clk);
        packet_valid = 1'b0;
        repeat (8) @(negedge clk);
        check(cx_valid, "export waiting");
        rst_port = 1'b1;
        @(negedge clk);
        check(!cx_valid, "cx_valid low after rst_port");
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        rst_port = 1'b0;
        cx_ready = 1'b1;
        repeat (20) @(negedge clk);
        check(beats == 28, "nothing after the reset");

        if (errors == 0)
            $display("COEF STORE PASS");
        else
            $display("COEF STORE FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
