// Two-stage pipelined multiplier: carry-save tree to two rows, then one carry-propagate add.
module atc_qr_mult #(
    parameter A_WIDTH = 32,
    parameter B_WIDTH = 18,
    parameter A_SIGNED = 1,
    parameter B_SIGNED = 1,
    parameter SQUARE = 0        // product = a * a, b unused, each cross product formed once
) (
    input                          clk,
    input  [A_WIDTH-1:0]           a,
    input  [B_WIDTH-1:0]           b,
    output [A_WIDTH+B_WIDTH-1:0]   product
);

    // The product is formed modulo 2^WIDE, which holds every result of these operand types.
    // A partial product bit of negative weight (a sign bit times a plain bit) is inverted, and
    // the -2^column that the inversion leaves is collected in one constant row.
    localparam WIDE = A_WIDTH + B_WIDTH;
    localparam TERMS = (SQUARE != 0) ? A_WIDTH / 2 + 1 : B_WIDTH;
    localparam ROWS = TERMS + ((A_SIGNED != 0 || B_SIGNED != 0) ? 1 : 0);
    localparam LEVELS = tree_depth(ROWS);

    function integer tree_depth;
        input integer rows;
        integer count;
        integer step;
        begin
            count = rows;
            tree_depth = 0;
            for (step = 0; step < 32; step = step + 1)
                if (count > 2) begin
                    count = count - count / 3;
                    tree_depth = tree_depth + 1;
                end
        end
    endfunction

    function integer rows_at;
        input integer rows;
        input integer level;
        integer step;
        begin
            rows_at = rows;
            for (step = 0; step < level; step = step + 1)
                if (rows_at > 2)
                    rows_at = rows_at - rows_at / 3;
        end
    endfunction

    // Squarer rows: row 0 holds a_i at column 2i, row k > 0 holds the cross products a_i a_j
    // with j - i = 2k - 1 or 2k, which fall on alternate columns and so share one row.
    function integer first_index;
        input integer row;
        input integer column;
        integer distance;
        begin
            first_index = -1;
            if (SQUARE != 0) begin
                if (row == 0) begin
                    if (column % 2 == 0 && column / 2 < A_WIDTH)
                        first_index = column / 2;
                end else begin
                    distance = 2 * row - 1 + column % 2;
                    if (column >= distance + 1 && (column - distance - 1) / 2 + distance < A_WIDTH)
                        first_index = (column - distance - 1) / 2;
                end
            end else if (column >= row && column - row < A_WIDTH) begin
                first_index = column - row;
            end
        end
    endfunction

    function integer second_index;
        input integer row;
        input integer column;
        begin
            if (SQUARE != 0)
                second_index = (row == 0) ? column / 2 : first_index(row, column) + 2 * row - 1 + column % 2;
            else
                second_index = row;
        end
    endfunction

    function negative;
        input integer row;
        input integer column;
        integer i;
        integer j;
        begin
            i = first_index(row, column);
            j = second_index(row, column);
            if (SQUARE != 0)
                negative = (A_SIGNED != 0) && (i != j) && (j == A_WIDTH - 1);
            else
                negative = ((A_SIGNED != 0) && (i == A_WIDTH - 1)) != ((B_SIGNED != 0) && (j == B_WIDTH - 1));
        end
    endfunction

    function [WIDE-1:0] offset;
        input integer unused;
        integer row;
        integer column;
        reg [WIDE-1:0] one;
        begin
            offset = {WIDE{1'b0}};
            one = {{(WIDE-1){1'b0}}, 1'b1};
            for (row = 0; row < TERMS; row = row + 1)
                for (column = 0; column < WIDE; column = column + 1)
                    if (first_index(row, column) >= 0 && negative(row, column))
                        offset = offset - (one << column);
        end
    endfunction

    localparam [WIDE-1:0] OFFSET = offset(0);

    // PARTIAL PRODUCTS
    wire [WIDE-1:0] tree [0:ROWS*(LEVELS+1)-1];   // row r of level l at ROWS l + r

    genvar row;
    genvar column;
    genvar level;
    genvar group;

    generate
        for (row = 0; row < TERMS; row = row + 1) begin : term
            wire [WIDE-1:0] value;

            for (column = 0; column < WIDE; column = column + 1) begin : bits
                localparam integer I = first_index(row, column);
                localparam integer J = second_index(row, column);
                localparam INVERT = negative(row, column);

                if (I < 0)
                    assign value[column] = 1'b0;
                else if (SQUARE != 0 && I == J)
                    assign value[column] = a[I];
                else if (SQUARE != 0)
                    assign value[column] = (a[I] & a[J]) ^ INVERT;
                else
                    assign value[column] = (a[I] & b[J]) ^ INVERT;
            end

            assign tree[row] = value;
        end

        if (ROWS > TERMS) begin : offset_row
            assign tree[TERMS] = OFFSET;
        end

        // CARRY-SAVE TREE
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam INPUTS = rows_at(ROWS, level);
            localparam OUTPUTS = rows_at(ROWS, level + 1);
            localparam GROUPS = INPUTS / 3;
            localparam IN_BASE = ROWS * level;
            localparam OUT_BASE = ROWS * (level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDE-1:0] x = tree[IN_BASE + 3*group];
                wire [WIDE-1:0] y = tree[IN_BASE + 3*group + 1];
                wire [WIDE-1:0] z = tree[IN_BASE + 3*group + 2];
                wire [WIDE-1:0] majority = (x & y) | (x & z) | (y & z);

                assign tree[OUT_BASE + 2*group] = x ^ y ^ z;
                assign tree[OUT_BASE + 2*group + 1] = {majority[WIDE-2:0], 1'b0};
            end

            for (row = 3 * GROUPS; row < INPUTS; row = row + 1) begin : pass
                assign tree[OUT_BASE + row - GROUPS] = tree[IN_BASE + row];
            end

            for (row = OUTPUTS; row < ROWS; row = row + 1) begin : idle
                assign tree[OUT_BASE + row] = {WIDE{1'b0}};
            end
        end
    endgenerate

    // CARRY-SAVE ROWS
    localparam FINAL = ROWS * LEVELS;

    reg [WIDE-1:0] part_low;
    reg [WIDE-1:0] part_high;

    always @(posedge clk) begin
        part_low <= tree[FINAL];
        part_high <= tree[FINAL + 1];
    end

    // SUM
    reg [WIDE-1:0] sum;

    always @(posedge clk)
        sum <= part_low + part_high;

    assign product = sum;

endmodule
