// Bound into the back substitution: no scale result is stored within WINDOW edges of a reciprocal load.
module atc_back_subst_recip_check #(
    parameter WINDOW = 1
) (
    input       clk,
    input       rst,
    input [1:0] arrive_kind,
    input [1:0] product_kind
);

    localparam KIND_DIAG = 2'd3;
    localparam KIND_SCALE = 2'd3;

    reg [WINDOW-1:0] loaded = {WINDOW{1'b0}};    // recip loaded at each of the last WINDOW edges
    reg              reset_seen = 1'b0;

    always @(posedge clk) begin
        loaded <= {loaded, arrive_kind == KIND_DIAG};
        if (rst)
            reset_seen <= 1'b1;
    end

    always @(posedge clk)
        if (reset_seen && !rst)
            assert (!(product_kind == KIND_SCALE && |loaded));

    always @(posedge clk)
        if (reset_seen && !rst)
            cover (product_kind == KIND_SCALE);

endmodule

bind atc_back_subst atc_back_subst_recip_check #(.WINDOW(`RECIP_WINDOW)) recip_check (
    .clk(clk), .rst(rst), .arrive_kind(arrive_kind), .product_kind(product_kind));
