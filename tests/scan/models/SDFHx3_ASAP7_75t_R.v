`timescale 1ps / 1ps

// Scan flop model for the shift simulation, with a clock-to-output delay.
module SDFHx3_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    // The kit's model has no clock-to-output delay, so in Icarus a flop late in the clock tree
    // would take its neighbour's new value. 10 ps keeps every capture ahead of the change.
    always @(posedge CLK)
        QN <= #10 ~(SE ? SI : D);

endmodule
