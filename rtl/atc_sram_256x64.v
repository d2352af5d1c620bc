// Single-port 256 x 64 SRAM wrapper with one-cycle read latency.
module atc_sram_256x64 (
    input          clk,
    input          enable,
    input          write_enable,
    input  [7:0]   address,
    input  [63:0]  write_data,
    output [63:0]  read_data
);

    fakeram_256x64 macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
