==========================================================================
signoff-07: the block rebuilt from synthesis, with a shorter flow and ECO
==========================================================================

The build folder of the earlier runs was gone, so signoff-07 rebuilt the block from synthesis in
an empty build folder at RTL 1ea2a0d. It also brings a shorter flow, so that one
``make signoff`` from a clean checkout fits in a working session:

- The routing stages run on fourteen pinned threads (``ROUTE_CORES``); synthesis to the clock
  tree stay on ten (``NUM_CORES``), as in signoff-06.
- The flow's own detailed route stops after iterations 0 and 1 (``DETAILED_ROUTE_END_ITERATION
  = 1``), because the ECO routes every wire again and only needs wires to extract.
- The first ECO round now also runs the data-input windows (formerly their own round, with a
  full reroute) and pads the scan inputs' hold for shift (formerly attempted in the Vt round,
  whose incremental route stopped on DRT-1231). One full reroute serves all of it.

Synthesis to the clock tree ran at cc9eb38's flow on ten threads; ``make final`` was stopped as
global routing began and started again at 6435076, which changed only the routing stages. The
ECO rounds ran at the commits named below.

Synthesis to the routed block
-----------------------------

Synthesis, floorplan, placement and the tree repeat signoff-06 exactly. The tree step printed
the same lines (84 of 84 north port registers clocked early at 277.4 to 294.9 ps against a core
mean of 326.6 ps; shift balance -15.7 ps after one buffer) and the same count of 133,076 cells.
Global routing on fourteen threads ended with no overflow and 973,913 um. Detailed routing laid
every net in its first two passes::

  [INFO DRT-0199]   Number of violations = 32595.      (iteration 0)
  [INFO DRT-0199]   Number of violations = 3909.       (iteration 1)
  [INFO DRT-0267] cpu time = 07:05:20, elapsed time = 00:36:19, memory = 40022.30 (MB), peak = 44842.85 (MB)

The extracted block read -18.3 ps of setup at SS before the ECO, against -18.8 ps on
signoff-06's fully routed block.

.. list-table:: Elapsed time of each stage (logs of this run)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 9 min 53 s
   * - Floorplan, placement
     - 15 min
   * - Clock tree and its repair
     - 11 min 21 s
   * - Global route (14 threads)
     - 10 min 55 s
   * - Detailed route, two passes (14 threads)
     - 41 min 44 s
   * - Fill, final report, GDS
     - 7 min 35 s

First ECO round (eco-05)
------------------------

Ahead of it, the first and Vt rounds were tried on the global-routed block, with parasitics
estimated from the global routes, and stopped before detailed routing. The trial showed the
scan-input padding as a setup miss of 8 ps at ``u_capture.sample[92]/SI``, because the flow's
constraints time the scan inputs against the functional clocks, where sign-off times their setup
in shift at 10 ns. The Vt round would have made the padding faster, so the ECO session now cuts
setup from the scan inputs (9494703).

``make eco`` at 095c2bc, on fourteen threads. The session took 18 minutes::

  [INFO FLW-0971] Leaf centring moved 14 clock cells.
  [INFO FLW-0964] Input hold padding: 129 delay cells.
  [INFO FLW-0987] Clock gates swapped to SLVT: 24.
  [INFO FLW-0982] Port windows: 1100 cells on tight data-input paths swapped to SLVT.
  [INFO FLW-0983] Port windows: 764 SLVT delay cells.
  [INFO FLW-0984] Port windows: setup 0.3 ps, hold 5.0 ps after the repair (new nets without wire).
  [INFO FLW-0994] Scan-input hold: 2 delay cells; setup 0.3 ps, hold 5.0 ps (new nets without wire).
  [INFO FLW-0951] ECO changed 2181 cells and touched 3389 nets.
  [INFO FLW-0977] Every wire is routed again: 135493 nets.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:39:12, elapsed time = 00:47:29, memory = 42017.71 (MB), peak = 47737.58 (MB)

The scan inputs read 28.6 ps (``scan_in[0]``) and 39.6 ps (``scan_in[1]``) of hold at FF in the
session. The extracted block then read -32.9 ps of setup at SS and -0.3 ps of hold at FF.

Vt round on it, and a partial sign-off run
------------------------------------------

The Vt round (``make eco2`` at 095c2bc) swapped 635 cells to SLVT and slowed 63 for hold,
without a wire change, and left setup at -22.0 ps on the ``tc_ready`` paths alone, all of whose
cells were SLVT already. ``make signoff`` then started the sign-off command on that block, which
was stopped after 20 minutes, once slack had been judged, to make room for the next round. The
checks that had ended:

::

  PASS  lvs          7 of 7 items passed, 504 s
  PASS  electrical   19 of 19 items passed, 876 s
  OPEN  slack        52 of 54 items passed, 885 s
        fail setup/func/SS: -0.022041 ns (at least 0), tc_ready to u_tuner/tc_state[6]$_DFFE_PP_/D; 22 of 36739 endpoints miss, by 0.227 ns in all
        fail setup/capture/SS: -0.022041 ns (at least 0), tc_ready to u_tuner/tc_state[6]$_DFFE_PP_/D; 22 of 36741 endpoints miss, by 0.227 ns in all

and size, placement, structure, design, grid, bench, equiv, crossings, coverage, parasitics,
corners, power and macros passed. Hold in shift now passes: the padding closed ``scan_in[1]``,
the last open endpoint of eco-04. Sign-off's figure equals the flow's to 0.1 ps.

Cause
~~~~~

The path from ``tc_ready`` into ``u_tuner/tc_state[6]`` had 48.0 ps of hold at FF next to its
22.0 ps setup miss at SS. In the round's session it read +30.9 ps of setup, and its branch's
worst hold 7.9 ps. The reroute and the wires of the padding's new nets, which the session timed
without parasitics, added 53 ps at SS and about 19 ps at FF. The round had padded the ready
inputs in seven passes, and this branch carried nine delay cells.

Trim round
----------

``flow/eco_trim.tcl`` (``ECO_MODE = trim``, the new second round, at b617451) works on the first
round's extracted block. For each data-input endpoint under 20 ps of setup at SS it takes a delay
cell out, nearest the endpoint first, where every path through the cell keeps 20 ps of hold at
FF after it, or else makes it the smallest HB cell that does. The cells' delays come from the
paths at each corner. remove_buffers refuses HB cells (RSZ-0097), so a cell is taken out in the
database. Every wire is then routed again.

::

  [INFO FLW-1003] Trim, pass 1: 66 data-input endpoints under the setup target, 64 delay cells taken out or made smaller; setup -24.8 ps, hold -0.3 ps.
  [INFO FLW-1003] Trim, pass 2: 29 data-input endpoints under the setup target, 23 delay cells taken out or made smaller; setup -24.8 ps, hold -0.3 ps.
  [INFO FLW-1003] Trim, pass 3: 13 data-input endpoints under the setup target, 2 delay cells taken out or made smaller; setup -24.8 ps, hold -0.3 ps.
  [INFO FLW-1004] Trim: 52 delay cells taken out, 37 made smaller.

After it the worst ``tc_ready`` path had 6.8 ps of setup at SS and 19.0 ps of hold at FF,
``cx_ready`` 21.5 and 16.3 ps, ``m_axis_tready`` 20.1 and 5.0 ps (the worst setup of -24.8 ps is
internal and left to the Vt round). A first trim run, which could only take cells out, left the
``tc_data_q`` paths 10 to 12 ps short and was stopped in its detailed route.

The trim round routed clean in 45 minutes (peak 47.3 GB)::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:14:25, elapsed time = 00:45:28, memory = 41533.81 (MB), peak = 47284.95 (MB)

Its extracted block read -27.1 ps of setup at SS, now on internal paths, and -2.4 ps of hold at
FF.

Vt round (eco-06)
-----------------

The Vt round on the trim round's block (``ECO_MODE = vt``, at b617451), with no wire change::

  [INFO FLW-0992] Vt swaps, pass 1: 571 endpoints under the setup margin, 571 cells swapped, 6 swapped back for hold; setup 2.3 ps, hold -2.4 ps.
  [INFO FLW-0992] Vt swaps, pass 4: 29 endpoints under the setup margin, 1 cells swapped, 0 swapped back for hold; setup 2.9 ps, hold -2.4 ps.
  [INFO FLW-0993] Vt swaps: 600 cells to SLVT.
  [INFO FLW-0997] Hold swaps, pass 1: 126 endpoints under the hold margin, 84 cells slowed, 2 swapped back for setup; setup 2.9 ps, hold 3.0 ps.
  [INFO FLW-0998] Hold swaps: 88 cells slowed.

The flow's constraints then read +2.9 ps of setup at SS and +3.0 ps of hold at FF on the
extracted block.

Sign-off
--------

A first full run on this block (without ``--record``) was stopped once slack had been judged:
every timing item passed, and slack failed only because the pending row for it had nothing left
under it (``fail pending/*: nothing fails under the pending row cootehill_atc:slack``). The row
was removed (1412104) and the run started again with ``--record``, ``-D final=base_eco3 -j 8``::

  PASS  slack        54 of 54 items passed, 894 s
  PASS  clocks       21 of 21 items passed, 1574 s
  PASS  drc          3 of 3 items passed, 1813 s
  PASS  ir           2 of 2 items passed, 1988 s
  PASS  rtl          7 of 7 items passed, 2092 s
  PASS  routing      6 of 6 items passed, 2278 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cootehill_atc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Main figures against eco-04's block
   :header-rows: 1

   * - Figure
     - eco-04
     - signoff-07
   * - Setup at SS, worst (func and capture)
     - +0.1 ps
     - +3.0 ps
   * - Hold at FF, worst
     - -8.6 ps (shift, ``scan_in[1]``)
     - +1.6 ps (shift), +3.0 ps (func, capture)
   * - Clock pin slew at TT
     - 48.6 ps
     - 46.8 ps
   * - Port skew (core, SS)
     - 43.0 ps
     - 43.1 ps
   * - IR drop, VDD / VSS
     - 2.11% / 1.68%
     - 2.11% / 1.68%
   * - Power of the workload at TT
     - 109.06 mW
     - 109.08 mW
   * - Signal wire
     - 756,276 um
     - 756,414 um

The project's own checks ran beside the sign-off command (``make own-checks``, at 6535629's
targets): the SLVT share is 12.57%, utilization before the tree 52.65%, the four-state reset
simulation passes on the RTL and the synthesized netlist, and the scan flush passes through all
eight chains (17,775 flops, 5,448 shift cycles). The clock report misses one limit::

  MISS core_func_ss_insertion_max_ps 351.1 above 350
  MISS core_shift_ss_insertion_max_ps 355.4 above 350
  MISS core_capture_ss_insertion_max_ps 351.1 above 350

eco-04's block read 350.0 and 354.3 ps; where the 1.1 ps more comes from was not traced.
Every cell of both trees is SLVT, so the Vt round cannot shorten it. Skew within each
domain (69.4 and 61.6 ps) and across both trees in shift (77.7 ps at SS, 73.4 ps at FF) meet
their limits. The views of this block are recorded in ``runs/views-05.rst``.

Not run, and weaknesses seen
----------------------------

- This was not one ``make signoff`` from a clean checkout (see the top of this record). From
  its stage times a clean run takes about six hours: 1 hour 37 minutes to the routed block,
  1 hour 15 minutes for the first round, 1 hour 10 minutes for the trim round, 16 minutes for the
  Vt round, and 1 hour 10 minutes for the sign-off command with the own checks beside it.
- Hold at FF in shift has 1.6 ps, below the 5 ps margin that the ECO keeps in func, because the
  ECO times shift only through the scan inputs' padding margin.
- The first round's padding is still timed on nets without wires. The trim round corrects the
  data-input windows after the reroute, at the cost of a second full reroute.
