===================================================================
signoff-06: request slice with an input register, input hold at the tree
===================================================================

signoff-06 is a full run from synthesis in a clean clone of 7185031, with ``make final`` on ten
threads (``NUM_CORES=10``), and then the ECO and the sign-off command at later commits named
below. Against signoff-05 it brings:

- the request slice (``atc_pipe``) with an input register, so that each data input loads one
  register (1ea2a0d, proven equal at its ports to the earlier slice),
- 50 ps of hold margin on the inputs and 20 ps of setup margin in the repair after the tree, and
  the leaf split past clock inverters (7185031),
- the commits made after signoff-05's block and first built here: the ``scan_clk`` buffer at its
  pin, the fb root buffer beside its mux, the M8 and M9 grid at a 10 um pitch and the
  triple-width trunk rule.

Synthesis to global route
-------------------------

Placement gave 125,415 cells at 52.65% utilization (setup -8.0 ps, estimated). The tree step
reported::

  [INFO FLW-0961] Buffered scan_clk to 2 controller inputs with scan_clk_buffer19995.
  [INFO FLW-0962] Root buffer beside the fb mux, whose nearest load was 80.8 um away.
  [INFO FLW-0954] Leaf split: 20 leaf nets over 40.0 um or 30 sinks, 30 buffers added.
  [INFO FLW-0943] North port registers: 84 of 84 clocked early, arrival 277.4 to 294.9 ps against a core mean of 326.6 ps.
  [INFO FLW-0945] Shift balance: 1 buffers on u_occ_fb.u_clock_mux.mux/B1, core mean minus fb mean -15.7 ps, 10.5 ps before.

The leaf split now takes 20 leaves (3 in signoff-05), the fb leaves with a clock inverter among
them. The shift balance overshot: one buffer of about 26 ps against a step estimate of 20 ps.

.. list-table:: Tree estimate at SS and FF (``make clock-report-cts``, placement parasitics)
   :header-rows: 1

   * - Figure
     - core SS
     - fb SS
     - core FF
     - fb FF
   * - Insertion max / mean, ps
     - 339.0 / 311.2
     - 328.3 / 301.1
     - 220.0 / 202.7
     - 234.9 / 191.5
   * - Skew, ps
     - 74.7
     - 71.0
     - 48.1
     - 73.2
   * - Controller / trunk / local (mean), ps
     - 50.0 / 187.8 / 73.4
     - 50.1 / 180.9 / 70.1
     - 28.6 / 124.0 / 50.2
     - 28.6 / 115.2 / 47.7

The estimate read 18 ps short of extraction on signoff-05's tree, so the core maximum at SS is
expected near 357 ps against the 350 ps limit.

Setup after the tree was +1.0 ps (20 ps margin). Hold repair found 5,940 endpoints and stopped
at -104.2 ps against the margined inputs (RSZ-0064), on ``m_axis_tready`` into
``u_packet_if/spare_valid``, with the ``tc_ready`` paths next (-79 ps) and ``smp_data`` into
``u_capture.sample`` at -41 ps. In a scratch session on this database the path from
``m_axis_tready`` ran through three HB cells and then into ``spare_valid``'s logic, whose other
inputs had 134 ps of setup slack at SS. The input hold padding of
ee840e5 (one HB cell a round at the last load pin whose setup slack covers it) was written and
tried there: 357 cells in four rounds, worst input hold -104 to -53 ps against the 50 ps margin,
the rest on ``tc_ready``, whose own setup slack at SS is 9 ps. It is not in this block's tree;
the ECO runs it on the routed block.

Global routing ended without overflow (M2 30.5%, M3 40.4%, M4 10.3%, M5 16.5%, M6 1.6%, M7 3.7%
of resources), setup -29.4 ps and hold -113.3 ps, both in the flow's margined constraints.

Detailed routing
----------------

A first start of detailed routing was stopped in pin access to try the padding above, and
restarted from the same global route.

Detailed routing ran on ten threads in 1 hour 49 minutes, against 3 hours 10 minutes on six in
signoff-05, with a peak of 44.9 GB and no swap used::

  [INFO DRT-0199]   Number of violations = 32939.
  [INFO DRT-0267] cpu time = 05:37:40, elapsed time = 00:36:19, memory = 40120.45 (MB), peak = 41165.52 (MB)
  [INFO DRT-0199]   Number of violations = 2400.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 16:37:12, elapsed time = 01:49:29, memory = 38882.86 (MB), peak = 44941.62 (MB)
  Total wire length = 755285 um.

The CPU time per iteration is the same as in signoff-05, so the doubling against drt-02 noted
there is in the router's work and not in the machine's load. It was not traced further.

ECO
---

The ECO ran with ``make eco NUM_CORES=10`` at 1df989b, which adds the input hold padding, the
ECO's own margins (0 ps setup, 5 ps hold) and the inputs at their 0 ps minimum. On the routed
block's extracted parasitics, before any change::

  stage eco_before
  setup_wns_ps -18.8
  setup_tns_ps -398.4
  hold_wns_ps -103.9

Setup repair by sizing and Vt swap (56 cells, 52 of them Vt) closed the 92 internal endpoints and
left ``tc_valid`` at -9.5 ps. Hold repair found 392 endpoints, placed 9 cells and stopped at
-55.0 ps (RSZ-0064) on ``u_tuner/spare_valid``. The input hold padding then placed 138 cells in
three rounds. With legalization the ECO changed 1,200 cells and touched 2,238 nets, whose
incremental routing grew to 38 GB in its first fifth, as a full route does. Its first iteration
took 27 minutes and left 2,659 violations, and the second stopped on a pin that it could not
reach::

  [ERROR DRT-1231] Pin u_qr.units\[0\].u_unit.store\[20\]\[17\]$_DFF_P_/D does not have access point
  [WARNING FLW-0957] Detailed routing of the ECO stopped (DRT-1231); rerouting the neighbourhood.
  [INFO FLW-0958] 4179 neighbour nets are rerouted.

The retry's first iteration took 30 minutes and left 7,325 violations, and its second stopped
on the same pin::

  [INFO DRT-0199]   Number of violations = 7325.
  [ERROR DRT-1231] Pin u_qr.units\[0\].u_unit.store\[20\]\[17\]$_DFF_P_/D does not have access point
  Error: eco.tcl, 218 DRT-1231

So the ECO has again not reached its end, no ECO database was written, and the ECO'd block was
not signed off. Rerouting the neighbours' nets does not give that pin its access back, which
points at the placement around it (a legalized cell over its access points, or the register
itself moved) rather than at wires; the ECO's placement was not saved, so this was not checked. Most of the 1,200 changed cells were moved by legalization around the 147 new delay
cells, and every one of their nets lost its wires. Legalizing the new cells into free sites
alone, or padding at the tree so that the ECO has few cells to add, would keep that set small.

The hold miss on ``m_axis_tready`` into ``u_packet_if/spare_valid`` read -104 ps on extracted
parasitics at a 0 ps input minimum, where the tree's estimate had read -104 ps against a 50 ps
minimum. So the estimate at the tree was about 50 ps optimistic on these paths, not the 18 ps
that the clock calibration gives for the clock alone. The cause was not traced.

Sign-off on the routed block before the ECO
-------------------------------------------

``signoff run -D final=base -j 4`` was started beside the ECO and stopped after 30 minutes,
when the ECO's routing and the sign-off run together filled the memory and 11 GB of swap. By
then lock, size, placement, structure, design, grid, crossings, equiv, lvs and coverage had
passed (lines 98.1%, branches 97.8%). It gave no verdict.

Not done in this run
--------------------

- The ECO's routing, its final report and GDS, and the sign-off run of the ECO'd block.
- The clock report, the calibration, the SLVT share and utilization on the routed block; the
  project's own figures of this block are those of the tree (above).
- The views on this block (views-01 ran on signoff-05's routed block).
- The input hold padding at the tree (ee840e5) has run only in a scratch session on this
  block's tree database, and the shift balance's first step (66620ca) not at all.

Sign-off classes on the routed block before the ECO
---------------------------------------------------

With the ECO stopped, ``signoff run -D final=base --only electrical,ir,drc,clocks,slack -j 8`` was
run on the routed block alone (own output folder), at 8ce473e's configuration::

  OPEN  electrical   10 of 19 items passed, 1034 s
          fail slew/func/SS: 24 pins over; worst _091258_/A1 0.3274 ns (at most 0.32), _091116_/A1 0.3274 ns (at most 0.32)
          fail slew/func/FF: 28 pins over; worst _091258_/A1 0.3362 ns (at most 0.32)
  OPEN  slack        41 of 54 items passed, 1040 s
          fail setup/func/SS: -0.018813 ns (at least 0), u_back_subst.u_product_kind.stage[4][1]$_SDFF_PP0_/QN to u_back_subst.acc_i[57]$_DFFE_PP_/D; 92 of 36739 endpoints miss
          fail output_setup/func/SS: -0.009375 ns (at least 0), u_tuner/tc_valid_q$_SDFFE_PP0P_/QN to tc_valid; 1 of 158 endpoints miss
          fail hold/func/SS: -0.029761 ns (at least 0), m_axis_tready to u_packet_if/spare_valid$_SDFFE_PP0P_/D; 1 of 36735 endpoints miss
          fail hold/func/FF: -0.10387 ns (at least 0), m_axis_tready to u_packet_if/spare_valid$_SDFFE_PP0P_/D; 277 of 36735 endpoints miss
          fail hold/shift/FF: -0.10792 ns (at least 0), m_axis_tready to u_packet_if/spare_valid$_SDFFE_PP0P_/D; 342 of 36737 endpoints miss

Sign-off's slack equals the flow's extracted figures (setup -18.8 ps, hold -103.9 ps at FF). The
scan_clk port now has its buffer, and electrical fails instead on data slew: 24 pins at SS, 8 at
TT and 28 at FF reach up to 336 ps against 320 ps, on the same two pins in every mode. They were
not traced in this session. The s_axis_tdata inputs, which missed by 68 ps in signoff-05, are
not among the five worst core-clock hold paths at FF, which are all on the ready inputs
(-73 to -104 ps); ``smp_data`` into ``u_capture.sample`` misses by up to 19 ps, and
``m_axis_tready`` into ``spare_valid`` misses hold at SS as well (-29.8 ps), so that path needs
padding at every corner.

The other classes of that run::

  OPEN  clocks       18 of 21 items passed, 2084 s
          fail slew/func/TT: 215.37 ps (at most 60), u_fifo.wr_gray[2]$_SDFFCE_PP0P_/CLK; 98 of 17821 pins over
  FAIL  drc          3 of 4 items passed, 2202 s
          fail pending/*: nothing fails under the pending row cootehill_atc:drc: remove the row

drc now passes: the triple-width trunk rule cleared signoff-05's M6.W.3 markers, and the row is
removed. Clock-pin slew at TT is worse than in signoff-05 (215 ps on 98 pins against 180 ps on
93), although the leaf split took 20 leaves; which nets carry it was not traced in this session.
Port skew and the other clock items pass. ir had not finished when the session ended.
