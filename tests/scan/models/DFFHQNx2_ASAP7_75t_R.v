`timescale 1ps / 1ps

// Flop model for the shift simulation, with the same clock-to-output delay as the scan flops.
module DFFHQNx2_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      CLK
);

    always @(posedge CLK)
        QN <= #10 ~D;

endmodule
