// Unit testbench of the QR engine and back substitution, driven from a row file.
`timescale 1ns/1ps
module tb_qr;

    parameter ROTATION_UNITS = 1;
    parameter ROWS = 512;
    parameter GAPS = 0;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg  [63:0] rows [0:ROWS*13-1];
    reg  [31:0] diag_floor;

    reg         start = 1'b0;
    wire        busy;
    wire        done;
    reg         elem_valid = 1'b0;
    reg  [63:0] elem_data;
    reg  [3:0]  elem_col;
    reg         elem_last;
    wire        elem_ready;

    wire        rd_enable;
    wire [3:0]  rd_row;
    wire [3:0]  rd_col;
    wire [63:0] rd_data;
    wire [30:0] rd_recip;
    wire [27:0] mul_a_i;
    wire [27:0] mul_a_q;
    wire [34:0] mul_b_i;
    wire [34:0] mul_b_q;
    wire [57:0] mul_p_i;
    wire [57:0] mul_p_q;

    wire        bs_start;
    wire        bs_busy;
    wire        set_valid;
    wire [5:0]  set_index;
    wire [383:0] coef;
    wire        refused;
    wire        bs_done;

    reg         feeding = 1'b0;
    reg         dump_enable = 1'b0;
    reg  [3:0]  dump_row;
    reg  [3:0]  dump_col;

    atc_qr_engine #(.ROTATION_UNITS(ROTATION_UNITS)) dut (
        .clk(clk), .rst(rst), .start(start), .busy(busy), .done(done),
        .elem_valid(elem_valid), .elem_data(elem_data), .elem_col(elem_col), .elem_last(elem_last),
        .elem_ready(elem_ready),
        .rd_enable(rd_enable | dump_enable), .rd_row(dump_enable ? dump_row : rd_row),
        .rd_col(dump_enable ? dump_col : rd_col), .rd_data(rd_data), .rd_recip(rd_recip),
        .mul_a_i(mul_a_i), .mul_a_q(mul_a_q), .mul_b_i(mul_b_i), .mul_b_q(mul_b_q),
        .mul_p_i(mul_p_i), .mul_p_q(mul_p_q));

    atc_back_subst bs (
        .clk(clk), .rst(rst), .start(bs_start), .start_set(6'd37), .diag_floor(diag_floor),
        .busy(bs_busy), .rd_enable(rd_enable), .rd_row(rd_row), .rd_col(rd_col),
        .rd_data(rd_data), .rd_recip(rd_recip), .mul_a_i(mul_a_i), .mul_a_q(mul_a_q),
        .mul_b_i(mul_b_i), .mul_b_q(mul_b_q), .mul_p_i(mul_p_i), .mul_p_q(mul_p_q),
        .set_valid(set_valid), .set_index(set_index),
        .coef(coef), .refused(refused), .done(bs_done));

    // STIMULUS
    integer index;
    integer cycle;
    integer first_cycle;
    integer done_cycle;
    integer seed;
    integer row;
    integer column;

    always @(posedge clk)
        cycle <= rst ? 0 : cycle + 1;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("floor=%h", diag_floor))
            diag_floor = 32'h100;
        $readmemh("rows.hex", rows);
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        feeding <= 1'b1;
    end

    initial begin
        index = 0;
        first_cycle = -1;
    end

    always @(posedge clk) begin
        if (elem_valid && elem_ready && first_cycle < 0)
            first_cycle = cycle;
        if (feeding && (!elem_valid || elem_ready)) begin
            if (index < ROWS * 13 && !(GAPS != 0 && ($random(seed) & 7) == 0)) begin
                elem_valid <= 1'b1;
                elem_data <= rows[index];
                elem_col <= index % 13;
                elem_last <= (index == ROWS * 13 - 1);
                index = index + 1;
            end else begin
                elem_valid <= 1'b0;
            end
        end
    end

    // RESULTS
    // Back substitution starts on done, as in the block, so that it reads the reciprocals at the
    // earliest cycle the engine allows. R is dumped after it has finished.
    assign bs_start = done;

    initial begin
        @(negedge rst);
        @(posedge done);
        @(posedge clk);
        done_cycle = cycle;
        $display("CYCLES qr %0d", done_cycle - first_cycle);
        @(posedge bs_done);
        #0.1;
        $display("CYCLES bs %0d", cycle - done_cycle);
        $display("SET %0d %0d %0d", set_valid, refused, set_index);
        for (index = 0; index < 12; index = index + 1)
            $display("COEF %0d %h", index, coef[32*index +: 32]);
        for (row = 0; row < 12; row = row + 1)
            for (column = row; column < 13; column = column + 1) begin
                dump_enable <= 1'b1;
                dump_row <= row;
                dump_col <= column;
                @(posedge clk);
                dump_enable <= 1'b0;
                @(posedge clk);
                @(posedge clk);
                #0.1;
                $display("R %0d %0d %h", row, column, rd_data);
                if (column == row)
                    $display("RECIP %0d %h", row, rd_recip);
            end
        $finish;
    end

    initial begin
        #5000000;
        $display("TIMEOUT");
        $finish;
    end

endmodule
