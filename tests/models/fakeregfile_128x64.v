// Behavioural model of the fakeregfile_128x64 macro, one read and one masked write port.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    integer word;

    // WRITE PORT
    always @(posedge wclk) begin
        if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
            for (word = 0; word < 128; word = word + 1)
                mem[word] <= {64{1'bx}};
            $display("%m: unknown wen_in %b or waddr_in %h at %0t", wen_in, waddr_in, $time);
        end else if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    // A read of the word being written in the same cycle returns the old word.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
