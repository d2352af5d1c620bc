// Behavioural model of the fakeram_256x64 macro with a plain write.
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [63:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [63:0] mem [0:255];

    integer word;

    // An unknown address or write enable with the macro enabled spoils the whole array, as in the
    // kit model, so that a bad access is seen at once.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {64{1'bx}};
                $display("%m: unknown we_in %b or addr_in %h at %0t", we_in, addr_in, $time);
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
