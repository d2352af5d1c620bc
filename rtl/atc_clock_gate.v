// Integrated clock gate wrapper around the library ICG cell.
module atc_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    ICGx1_ASAP7_75t_R icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
