=====================================================
place-02 and place-03: placement after the RTL fixes
=====================================================

Two RTL rounds followed place-01. Both were judged at placement, with ideal clocks at SS in func.

- place-02 (commit 5bdabc0): back substitution moved onto the rotation unit's multipliers, the
  angle pipeline shared, and the correlator, divider, tuner and basis generator pipelined and kept
  as their own hierarchy in synthesis. The netlist fell from 185,982 to 150,308 cells and WNS from
  -650 to -431 ps. The old outline left utilization at 46.6%.
- place-03 (commit 1731bcd): every QR multiplier reduces its partial products by a carry-save tree
  ahead of one carry-propagate adder, in the same two stages. The core was shrunk to
  104.00 x 520.02 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
     - place-03
   * - Cells
     - 185,982
     - 150,308
     - 127,663
   * - Standard-cell area (um2)
     - 23,897
     - 19,960
     - 18,133
   * - Utilization
     - 52.87%
     - 46.60%
     - 50.71%
   * - WNS / TNS at SS, func
     - -650 ps / -1,299 ns
     - -431 ps / -335 ns
     - -107 ps / -9.6 ns
   * - SLVT share
     - 4.95%
     - 9.95%
     - 7.61%

In place-02 the worst paths were all inside the QR pair: a multiplier part in a rotation unit
(-431 ps, ``u_qr.units[0].u_unit.u_c_x_q.multiply.part_low[35]``) and the accumulator of back
substitution (-316 ps). Every other unit met timing. place-03 leaves -107 ps, so placed timing is
not yet within 5% of the period, and 50.71% is below the floorplan check's band of 51 to 55%.
The outline was shrunk again for 53% (core 101.74 x 508.68 um) in the run that follows.

Not checked: the failing paths of place-03 were not read path by path, and neither was hold.

place-04
--------

The same netlist in the shrunk core (101.74 x 508.68 um) placed at 52.89% utilization, 127,210
cells, WNS -94 ps and TNS -7.8 ns at SS in func, 7.64% SLVT. The floorplan and scan check passes on
it (eight chains, 2 x about 800 fb flops and 6 x 2,690 or 2,691 core flops), and so does the check
of the IR feed points against the grid's M9 straps. This outline is the current one, not yet frozen.
