// Reset synchronizer giving the domain reset and an early reset for port handshakes.
module atc_reset_sync (
    input  clk,
    input  rst_n,
    output rst,
    output rst_port
);

    reg sync_ff1;
    reg sync_ff2;
    reg rst_q;      // distribution flop

    // Both edges of rst_n pass through the synchronizer, so the internal reset is an ordinary
    // timed path and every register sees it change on a clock edge.
    always @(posedge clk) begin
        sync_ff1 <= ~rst_n;
        sync_ff2 <= sync_ff1;
        rst_q <= sync_ff2;
    end

    assign rst = rst_q;
    assign rst_port = sync_ff2 | rst_q;

endmodule
