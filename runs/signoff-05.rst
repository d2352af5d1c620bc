=====================================================
signoff-05: signoff-04 routed, signed off and repaired
=====================================================

signoff-04 had reached its third detailed-routing iteration when its session closed. signoff-05
resumed it in the same clone, from the global-route database that signoff-04 had written
(synthesis, placement, tree and global route of 316d5cd and 10fe8c3), with ``make signoff`` at
c3d964d and later commits of this run's day. Those commits change only what comes after global
routing: the ECO script, the two-cycle path of the back substitution in the constraints, and the
clock calibration script. The tree changes of b7e7f08 are not in this block, which was built
before them.

Detailed routing
----------------

::

  [INFO DRT-0199]   Number of violations = 31899.
  [INFO DRT-0267] cpu time = 05:03:31, elapsed time = 00:52:53, memory = 39085.52 (MB), peak = 39884.64 (MB)
  [INFO DRT-0199]   Number of violations = 3705.
  [INFO DRT-0199]   Number of violations = 2377.
  [INFO DRT-0199]   Number of violations = 64.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 17:10:09, elapsed time = 03:10:05, memory = 37125.89 (MB), peak = 40459.70 (MB)
  Total wire length = 762243 um.
  [INFO ANT-0002] Found 0 net violations.

Routing took 3 hours 10 minutes on six threads, with a peak of 40.5 GB. Each iteration took about
twice the CPU time of drt-02 for the same number of violations, so the router's work per
violation has doubled since then and is not slowed by other jobs. The cause was not traced.

Sign-off on the routed block
----------------------------

``signoff run`` on the routed variant (``-D final=base``, four jobs, its own output folder) ran
beside the ECO.

::

  PASS  lvs          7 of 7 items passed, 891 s
  PASS  power        4 of 4 items passed, 2552 s
  OPEN  ir           1 of 2 items passed, 3207 s
          fail drop/VDD: 3.0836 % (at most 3), 21.6 mV at u_qr.banks[1].odd.rmat_odd.macro (98.636, 268.608)
  FAIL  electrical   18 of 19 items passed, 1442 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
  OPEN  slack        44 of 54 items passed, 1453 s
          fail setup/func/SS: -0.029235 ns (at least 0), u_correlator/acc_ff[2]$_SDFFE_PP0P_/QN to u_divider/u_channel_q.overflow$_DFFE_PP_/D; 285 of 36737 endpoints miss
          fail output_setup/func/SS: -0.015469 ns (at least 0), u_tuner/tc_valid_q$_SDFFE_PP0P_/QN to tc_valid; 14 of 158 endpoints miss
          fail hold/func/FF: -0.06821 ns (at least 0), s_axis_tdata[4] to u_packet_if/u_pipe_request.skid_data[4]$_DFF_P_/D; 281 of 36733 endpoints miss
          fail hold/shift/FF: -0.066248 ns (at least 0), s_axis_tdata[4] to u_packet_if/u_pipe_request.skid_data[4]$_DFF_P_/D; 334 of 36735 endpoints miss
  OPEN  clocks       18 of 21 items passed, 3730 s
          fail slew/func/TT: 179.91 ps (at most 60), u_fifo.u_rd_gray_sync.sync_ff2[2]$_SDFF_PP0_/CLK; 93 of 17820 pins over
  PASS  routing      6 of 6 items passed, 5099 s
  PASS  gatesim      24 of 24 items passed, 5939 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - signoff-05 (before the ECO)
   * - Setup at SS in func
     - -156 ps, 739 endpoints
     - -29.2 ps, 285 endpoints
   * - Outputs at SS in func
     - -113 ps
     - -15.5 ps (``tc_valid``)
   * - Capture setup / outputs at SS
     - -92 / -190 ps
     - -29.2 / -15.5 ps (equal to func)
   * - Hold at FF in func / shift
     - -110 / -179 ps
     - -68.2 / -66.2 ps
   * - Hold at TT in func
     - -60 ps
     - -31.6 ps
   * - Clock-pin slew at TT
     - 204 ps, 184 pins
     - 180 ps, 93 pins
   * - Port skew
     - 51 ps at FF (fail)
     - pass
   * - IR drop on VDD
     - 3.09%
     - 3.08%
   * - Power of the workload
     - 108.5 mW
     - 108 mW

Lock, size, placement, structure, design, grid, equiv, crossings, LVS, coverage, bench, power,
parasitics, corners, constrained, exceptions, sdc, macros, routing, gatesim and mutants passed.
electrical and drc failed on new items (below), and goals passed. The rtl check, which passed 7 of
7 on signoff-04's placed netlist, is open on the final netlist:

::

  OPEN  rtl          4 of 6 items passed, 8174 s
          fail registers: 2781 of 18218 registers' next states differ from the RTL: u_tuner.export_pending, u_capture.buffer[0], ...
          fail macros: 162 of 1389 macro inputs differ from the RTL: u_tuner.tbl_lo.macro/addr_in[0], ...
          note: 138 registers of the RTL have no partner: u_qr.units[0].u_unit.sum_x_q[48], u_qr.units[0].u_unit.sum_x_i[48], u_basis.u_elem_reg.skid_data[62], ...
          note: 21 registers of the final netlist have no partner: u_coef_store.export_set[0], ...

Which step after placement loses or renames those registers was not traced in this session.

The verdict was ``SIGNOFF FAIL``: 22 checks passed; drc, electrical, faults and record failed;
rtl, ir, slack and clocks stayed open. faults failed because ``fault_response_late_ready.patch``
no longer applied to the testbench after the output buffer runs changed it (its 15 other faults
passed); the patch is rewritten for the current testbench, and ``signoff run --only faults`` at a848d58
then passed 16 of 16 items in 745 s. record failed on the moved slack figures and on the
new exception (``multicycles``, 38 exceptions against 36, 5,240 excepted endpoints against
1,760); ``signoff run --only slack --record`` was not run again.

Setup and hold read the same in the flow's own timing of the routed block, with its extracted
parasitics, as in sign-off: -29.2 ps of setup and -68.2 ps of hold in both.

Clock estimate against extraction
---------------------------------

``make clock-calibration`` on the routed block compares the clock arrival at every register with
the flow's estimate of the same tree (SS, no derate):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean arrival
     - Mean error
     - Largest error
     - Error on the 50 latest sinks (arrival, slew)
   * - Extracted (reference)
     - 328.3 ps
     -
     -
     -
   * - Flow's estimate (non-leaf nets at M7's RC at double width)
     - 310.7 ps
     - -17.7 ps
     - 40.5 ps
     - -18.1 ps, -1.8 ps
   * - M5's RC for every clock net
     - 387.6 ps
     - +59.2 ps
     - 90.9 ps
     - +76.2 ps, -1.2 ps

The estimate reads the tree about 18 ps short, where M5's RC read it 59 ps long. Every clock
driver is annotated in the SPEF (877 drivers). So repairs after the tree see clock arrivals
about 18 ps early, which leaves hold at the inputs short by about that much at FF.

Clock report (extracted)
------------------------

``make clock-report`` on the routed block, with its SPEF, one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Controller
     - Trunk
     - Local
     - Mean / max
     - Skew
   * - core, func and capture
     - 48.4 ps
     - 198.4 ps
     - 83.4 ps
     - 330.2 / 360.6 ps
     - 74.4 ps
   * - fb, func and capture
     - 64.5 ps
     - 175.5 ps
     - 72.4 ps
     - 312.3 / 331.4 ps
     - 84.7 ps
   * - core, shift
     - 49.8 ps
     - 198.4 ps
     - 83.4 ps
     - 331.6 / 362.0 ps
     - 74.4 ps
   * - Plan
     - 50 ps
     - 170 ps
     - 70 ps
     - about 290 ps
     - 60 ps

At FF the core tree has a mean of 237.5 ps and a skew of 50.7 ps, the fb tree 209.3 ps and
66.8 ps. The report misses the core insertion (360.6 ps in func and capture, 362.0 ps in shift,
against 350), the fb skew (84.7 ps against 80) and the skew across both trees in shift (113.8 ps
at SS, 93.7 ps at FF, against 80). Against signoff-03's routed tree (418/358/116 ps core, 134 ps
across) every figure improved, but the trunk is 28 ps and the local trees 13 ps longer than
planned. The estimate on the tree read 342 ps of core maximum and 357 ps in shift; extraction
reads the func tree 18 ps longer, while shift is only 1.4 ps longer than func, so scan_clk's
own leg costs less than the estimate said.

ECO
---

``make eco`` reads the routed block with the extracted SPEF of each corner and the flow's
constraints (test inputs free, the new two-cycle path included). Its timing before the repair
equals sign-off's: setup -29.2 ps (TNS -2.75 ns), hold -68.2 ps.

::

  [INFO RSZ-0094] Found 285 endpoints with setup violations.
  [INFO RSZ-0051] Resized 162 instances: 15 up, 0 up match, 0 down, 147 VT
  [INFO RSZ-0043] Swapped pins on 20 instances.
      final | ... |    0.118 |        0.0 |        0.0 |      0 | u_qr.units\[0\].u_unit.u_vectoring.element_0\[17\]$_SDFF_PN0_/D
  [INFO RSZ-0094] Found 15 endpoints with setup violations.
  [INFO RSZ-0051] Resized 23 instances: 21 up, 0 up match, 0 down, 2 VT
      final | ... |   -4.476 |       -6.6 |       -6.6 |      5 | tc_valid
  [INFO RSZ-0046] Found 2422 endpoints with hold violations.
      final |      56 |       5 |            0 |    +0.8% | -53.536 | -5245.350 | u_packet_if/u_pipe_request.skid_data[41]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Sizing and Vt swap alone (147 of the 162 moves were Vt swaps) closed every internal setup path,
and the outputs came to -4.5 ps at ``tc_valid``. Hold repair added about 2,000 delay cells
(0.8% of the cell area) and took the hold TNS from -8.1 to -5.2 ns with its 15 ps margin, but
not the worst input paths, which stay at -53.5 ps (see the diagnosis).

The first attempt stopped after the repair:

::

  [INFO FLW-0951] ECO changed 4963 cells and touched 10659 nets; 20061 neighbour nets are rerouted with them.
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The rerouted set was too large for the incremental global route. The ECO now reroutes only the
touched nets at first, lets the global route end congested for the detailed router to resolve,
and reroutes the neighbour nets only if the detailed router stops (6bf13f5). The second attempt passed the global route with congestion allowed, but its detailed routing
was no incremental patch:

::

  [INFO DRT-0199]   Number of violations = 17506.
  [INFO DRT-0267] cpu time = 04:50:46, elapsed time = 00:57:45, memory = 39158.43 (MB), peak = 40716.46 (MB)

The first iteration took 58 minutes and 39 GB, as long as the full route's, because the delay
cells of the hold repair sit at inputs along the whole strip and their nets touch most of the
router's tiles. It was stopped in its second iteration, since it could not end with a sign-off
run inside the session. So the ECO stage has still not run to its end on the full block. Its
setup repair is small (191 changed cells) and its hold repair is not, so the hold misses must
be fixed at their cause (the request slice's inputs and the early clock estimate) before an ECO
can carry the rest.

A setup-only variant (``ECO_HOLD=0``, 191 changed cells, 557 touched nets) ran beside it on four
threads. Its detailed router reported
``[ERROR DRT-1231] Pin u_correlator/u_fifo_reg.out_data_q\[35\]$_DFF_P_/SE does not have access
point`` in its first iteration and went on. With both ECOs, the sign-off run and CI on the
machine, memory and swap were nearly full (45 of 47 GB of swap), so the setup-only variant was
stopped before it ended.

Diagnosis
---------

- Setup. The two-cycle path from the back substitution's reciprocal (c3d964d, proven in
  ``tests/formal``) took 396 of the 605 worst core endpoints off the list at global route.
  After routing, the 285 endpoints that still missed (worst -29.2 ps, from the correlator's
  accumulator into the divider) were closed in the flow's extracted timing by sizing and Vt swap
  alone. The outputs (``tc_valid``, -15.5 ps in sign-off) came to -4.5 ps. Both trees' insertion
  sets them, and the paths between taps pay the 5% derate on the part of the trunk that they do
  not share, about 30 ps on a 330 ps tree.
- Hold at the inputs (-68.2 ps at FF, 281 endpoints in func and 334 in shift) is on
  ``s_axis_tdata`` into ``u_packet_if/u_pipe_request.skid_data`` and ``smp_data`` into
  ``u_capture.sample``. In ``atc_pipe`` each data input loads both the skid register and, through
  the mux, the output register, so the padding on the shared net is bounded by the output
  register's setup. That breaks the port rule that every data input enters one register with
  only hold padding ahead of it. The hold repair after the tree also saw the clocks 18 ps early
  (calibration above).
- Clock-pin slew at TT (180 ps on 93 pins, limit 60 ps) is on three fb nets
  (``clknet_4_8``, ``4_10`` and ``4_11`` of ``fb_clk_tree_regs``), whose drivers are the tree
  builder's fan-out buffers and not the leaf buffers that the leaf split looks at. Port skew now
  passes (it failed in signoff-03).
- IR drop: 3.08% on VDD at the odd R-matrix macro and 3.06% at the even one, both at the macro's
  middle pin, while the cells beside them read 2.3%. Sign-off's current file shows each feed
  point driving about 5.4 mA along 7.5 um of M9 to the nearest M8 strap, and both macros lie on
  the core edges, 8 to 12 um from an M9 strap of their rail. The grid's M8 and M9 now stand at a
  10 um pitch (b9dbe5c), which halves both distances. That grid has not been through the flow.
- drc fails on M6.W.3 (18 markers, the deck run on 115 of 572 windows), at x = 51.5 um under the
  core trunk: double-width vertical M6 jogs of the trunk's rule, an even multiple of the minimum
  width on the wrong-way direction, as M4.W.3 was in signoff-02. The trunk's rule is now triple
  width (an odd multiple) on M6 and M7, not yet through the flow.
- electrical fails on ``scan_clk``, which reaches the two controllers' muxes with no buffer. The
  tree step now puts a buffer beside the pin (b7e7f08), which also takes about 11 ps off the
  scan_clk leg in the estimate.

Not done in this run: the views and the routed controller simulation on an ECO'd block, the own
checks other than the clock report and the calibration on the routed block, and a sign-off run of
the ECO variant, unless a section above says otherwise.

rtl alone on the same netlist
-----------------------------

The rtl check was run once more, alone (``signoff run --only rtl -D final=base``), on the same
final netlist and with the same configuration, while the machine carried one flow run in
synthesis and one CI run. It took 2,114 s and passed every item, with 95 of 55,746 compare
points resting on random simulation, as on the placed netlist of signoff-04::

  FAIL  rtl          7 of 8 items passed, 2114 s
        fail pending/*: nothing fails under the pending row cootehill_atc:rtl: remove the row

In the full run it took 8,174 s beside two ECOs and a CI run, and the points that did not finish
inside their time-outs were listed as unmatched or differing. The netlist's register names are
the same at placement, after the tree, after global routing and in the final netlist (17,829
sequential instances each). The pending row is removed and ``patience`` goes from 2 to 4.
