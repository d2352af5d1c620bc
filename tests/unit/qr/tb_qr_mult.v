// Random check of the QR multiplier against a plain product.
module tb_qr_mult;

    parameter A_WIDTH = 28;
    parameter B_WIDTH = 18;
    parameter A_SIGNED = 1;
    parameter B_SIGNED = 1;
    parameter SQUARE = 0;
    parameter VECTORS = 100000;
    parameter SEED = 1;

    localparam WIDE = A_WIDTH + B_WIDTH;

    reg              clk = 1'b0;
    reg  [A_WIDTH-1:0] a;
    reg  [B_WIDTH-1:0] b;
    wire [WIDE-1:0]  product;

    atc_qr_mult #(
        .A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .A_SIGNED(A_SIGNED), .B_SIGNED(B_SIGNED), .SQUARE(SQUARE)
    ) dut (.clk(clk), .a(a), .b(b), .product(product));

    always #5 clk = ~clk;

    // OPERANDS
    integer seed = SEED;

    function [63:0] operand;
        input integer width;
        reg [63:0] value;
        reg [2:0]  pick;
        begin
            value = {$random(seed), $random(seed)};
            pick = $random(seed);
            case (pick)
            3'd0: value = 64'd0;
            3'd1: value = ~64'd0;
            3'd2: value = 64'd1 << (width - 1);
            3'd3: value = (64'd1 << (width - 1)) - 64'd1;
            default: value = value;
            endcase
            operand = value & ((64'd1 << width) - 64'd1);
        end
    endfunction

    function [WIDE-1:0] expected;
        input [A_WIDTH-1:0] x;
        input [B_WIDTH-1:0] y;
        reg   [WIDE-1:0] x_wide;
        reg   [WIDE-1:0] y_wide;
        begin
            x_wide = A_SIGNED ? {{B_WIDTH{x[A_WIDTH-1]}}, x} : {{B_WIDTH{1'b0}}, x};
            y_wide = B_SIGNED ? {{A_WIDTH{y[B_WIDTH-1]}}, y} : {{A_WIDTH{1'b0}}, y};
            expected = SQUARE ? x_wide * x_wide : x_wide * y_wide;
        end
    endfunction

    // CHECK
    reg [WIDE-1:0] want_1;
    reg [WIDE-1:0] want_2;
    integer vector;
    integer errors;

    initial begin
        errors = 0;
        a = 0;
        b = 0;
        want_1 = 0;
        want_2 = 0;
        for (vector = 0; vector < VECTORS + 2; vector = vector + 1) begin
            @(negedge clk);
            if (vector >= 2 && product !== want_2) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("MISMATCH vector %0d: got %h, want %h", vector - 2, product, want_2);
            end
            a = operand(A_WIDTH);
            b = operand(B_WIDTH);
            want_2 = want_1;
            want_1 = expected(a, b);
            @(posedge clk);
            #1;
        end
        if (errors == 0)
            $display("PASS %0d vectors", VECTORS);
        else
            $display("FAIL %0d of %0d vectors", errors, VECTORS);
        $finish;
    end

endmodule
