=====================================
place-01: first placement of the block
=====================================

The RTL of commit ce0ad8e (QR datapath narrowed once, in the tree from 23:18) was synthesized flat and placed in a core of
112.05 x 560.25 um, sized for 53% utilization from this run. It reached detailed placement with the
scan chains stitched.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (taps excluded)
     - 185,982
   * - Standard-cell area
     - 23,897 um2
   * - Utilization (cells, taps and macros over the core)
     - 52.87%
   * - Setup WNS / TNS at SS, func
     - -650 ps / -1,299 ns
   * - SLVT share
     - 4.95%
   * - Global-placement routing overflow
     - 167.5 (784 tiles, 0.40%)
   * - Scan chains
     - 2 x 815 flops (fb), 6 x 2,662 or 2,663 flops (core)

Diagnosis
---------

The block is over three times the 48,000 cells that the requirements estimate. Per-unit counts
from a hierarchical synthesis of the same RTL put 104k cells in the QR engine and 29k in back
substitution, so ``ROTATION_UNITS`` stays at 1. The rest of the block is about 50k cells.

Failing endpoints at SS (placement parasitics, ideal clocks): QR rotation unit 4,006, back
substitution about 1,050, correlator 118, tuner search 121, divider 113, basis generator 35. The
worst path is about 1.55 ns of adder logic inside one multiplier stage of back substitution::

  Startpoint: u_back_subst.entry_sum[9]$_DFF_P_
  Endpoint: u_back_subst.u_known_entry_sum.part_high[44]$_DFF_P_
  ...
                            1817.2   data arrival time
                            1207.2   data required time
                            -610.0   slack (VIOLATED)

The correlator's accumulate path (product registers, the sum of two products and the 44-bit
accumulator) is about 40 gates deep, and the divider, tuner and basis generator each carry one
stage of 1.1 to 1.3 ns.

Fix
---

Pipeline the multiplier stages of the QR engine and back substitution, make back substitution
serial, and register the sum of products ahead of the one-cycle accumulate. These are RTL changes;
the clock tree and routing wait for them.

Not checked
-----------

Hold, clock tree, routing and the sign-off timing of the shift and capture modes were not run.
