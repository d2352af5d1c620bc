============================================================================================
signoff-08: the three repairs, port delays from the clock at the pin, hold in the trim round
============================================================================================

signoff-08 builds the block at RTL eab8107 from a clean clone in an empty build folder. The RTL
carries three repairs: no CAPTURE is accepted while a search command waits for room on ``tc_``,
the coefficient store keeps one waiting refit export per branch, and the set is written, exported
and counted only on the DONE result. The constraints counted every port delay from the clock at
the pin through a reference pin behind the clock port's driver, and the Gray pointer bounds allow
for the launch skew (355e7f8).

``make signoff`` ran from the clean clone at eab8107 through the first ECO round. The trim round
was stopped in its detailed route and started again at 1eaba58 (``make -o eco signoff`` in the
same clone, everything before the trim kept), with the two flow changes below. The run is
therefore not one uninterrupted ``make signoff``.

Synthesis to the routed block
-----------------------------

Synthesis took 8 minutes, floorplan and placement 12, the tree 12, global routing 7 (no
overflow, 980,297 um) and the two detailed routing passes 27 minutes on fourteen threads
(3,939 violations left after the second, as set; peak 46.5 GB). The block has 127,625 cells
placed against 125,415 in signoff-07 (synthesis: 90,292 cells in the top against 89,867).

First ECO round
---------------

::

  [INFO FLW-0971] Leaf centring moved 14 clock cells.
  [INFO FLW-0964] Input hold padding: 309 delay cells.
  [INFO FLW-0982] Port windows: 1300 cells on tight data-input paths swapped to SLVT.
  [INFO FLW-0983] Port windows: 674 SLVT delay cells.
  [INFO FLW-0951] ECO changed 1971 cells and touched 3093 nets.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:02:26, elapsed time = 00:39:48, memory = 39849.04 (MB), peak = 47758.56 (MB)

The routed block read -36.3 ps of setup at SS on the ``tc_ready`` paths into ``u_tuner/tc_data_q``
(the reference pin adds the clock port's driver to the data) and -14.2 ps of hold at FF on the
write data of ``u_capture.cap_rev.macro`` (scratch timing sessions, capture mode, with the
round's SPEF).

The hold miss comes from the leaf centring. It moved four leaf buffers of the branch
``clkbuf_1_1_0_fb_clk_tree_regs`` (leaves 4_8, 4_9, 4_10 and 4_15 of the fb tree), which also
drives ``macro_clock_buffer_2`` of the macro. After
the reroute that buffer's input had 50.9 ps of wire at FF with 156 ps of slew, so the macro's
clock arrived late. The round's hold repair had timed the moved clocks on their old wires. The
cells on those paths are RVT already, so the Vt round could not mend it.

Trim round with hold repair (1eaba58)
-------------------------------------

Two changes: the trim round now repairs hold after the trim, on the first round's extracted
block (dff8597), and its hold floor is 10 ps at FF instead of 20 (1eaba58).

::

  [INFO FLW-1003] Trim, pass 3: 6 data-input endpoints under the setup target, 6 delay cells taken out or made smaller; setup -25.3 ps, hold -14.2 ps.
  [INFO FLW-1002] Trim, pass 4: 0 data-input endpoints under the setup target, no cell to take out.
  [INFO FLW-1004] Trim: 49 delay cells taken out, 33 made smaller.
  [INFO RSZ-0046] Found 102 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5 hold buffers.
  [INFO FLW-1006] Trim round, after the hold repair: setup -25.3 ps, hold 5.0 ps.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:51:40, elapsed time = 00:38:34, memory = 41963.30 (MB), peak = 47780.85 (MB)

The first trim at the 20 ps floor had stopped with six data-input endpoints it could not help.
After the reroute the block read -26.4 ps of setup at SS and +3.5 ps of hold at FF, and
``tc_ready`` had +14.9 ps of setup at SS.

Vt round
--------

::

  [INFO FLW-0993] Vt swaps: 603 cells to SLVT.
  [INFO FLW-0997] Hold swaps, pass 1: 6 endpoints under the hold margin, 3 cells slowed, 0 swapped back for setup; setup -17.5 ps, hold 5.3 ps.

The -17.5 ps path is internal: ``u_qr.units[0].u_unit.u_s_i_r_q.part_high[7]`` to ``sum[43]``,
a carry chain whose cells are all SLVT, launched from ``clkbuf_leaf_5_core_trunk_1_0_0_net`` at
356.4 ps at SS. That is the branch that set the core insertion miss of signoff-07. The first
round read -1.8 ps on it before its reroute.

Sign-off
--------

The sign-off command ran on the Vt round's block at 1eaba58, with the own checks beside it::

  FAIL  slack        52 of 54 items passed, 762 s
        fail setup/func/SS: -0.017487 ns (at least 0), u_qr.units[0].u_unit.u_s_i_r_q.part_high[7]$_DFF_P_/QN to u_qr.units[0].u_unit.u_s_i_r_q.sum[43]$_DFF_P_/D; 5 of 36811 endpoints miss, by 0.04226 ns in all
  FAIL  sdc          24 of 30 items passed, 1366 s
        fail input_delay/func: cx_ready: [0.009678, 0.4097] ns against the pin edge at SS (min at most 0, max at least 0.4); ...
        fail output_delay/func: cx_data[0], cx_data[10], cx_data[11] and 63 more: [-0.009678, 0.3903] ns against the pin edge at SS (min at most 0, max at least 0.4); ...
  ERROR faults       18 of 19 items passed, 263 s
        error pending_ignored: patch exited with 1: 1 out of 1 hunk FAILED
  FAIL  record       15 of 18 items passed, 0 s
  SIGNOFF FAIL cootehill_atc (not signed off): 25 passed; failed: slack, sdc, faults, record

Hold is met in every mode and corner (+5.3 ps at FF), and DRC, LVS, routing, IR (2.11% VDD,
1.86% VSS), power (109.5 mW at TT), clocks (slew 46.2 ps, port skew 47.7 ps at SS), the bench,
coverage (98.3% lines, 98.0% branches), mutants (86.7%, 85%), equivalence and gate simulation
pass.

The sdc check reads the budgets against the ideal clock edge. The reference pin had moved every
delay 9.7 ps later, which tightened input setup and output hold as intended but eased input hold
and output setup by the same amount. The constraints now use plain delays (c08718c): inputs
[0, budget + 10 ps], outputs [-10 ps, budget]. The three fault patches that had drifted from the
RTL and bench were written again (f35644a).

With the present constraints on the same block (``signoff run --only sdc,slack`` at c08718c) the
sdc check passes (30 of 30 items), and slack fails at -17.5 ps (the carry chain) and at -6.0 ps of
output setup at ``cx_data[63]`` (10 of 158 outputs; ``tc_valid`` -3.9 ps), since the block was
routed against the eased output setup. In a scratch session with the present constraints
``tc_ready`` has +16.5 ps of setup at SS. ``signoff run --only faults`` at f35644a passes (19 of
19 items).

Own checks: the clock report misses the skew across both trees in shift (98.0 ps at SS, 83.6 ps
at FF, against 80). Core insertion now meets 350 ps (343.6 ps at SS in func, 347.1 ps in shift).
SLVT share, utilization, the four-state reset simulation (RTL and netlist) and the scan flush
through all 8 chains pass. The views built with the reference-pin constraints could not be
compared with their models, because the references name internal pins. Built again at f35644a
with the present constraints (``make views views-check``), the LEF, SPEF and STIL read-backs
pass (17,811 scan cells on 8 chains), and the models differ from flat timing only at output hold,
by 10.1 to 24.4 ps at every output group, mode and corner, as on every earlier block.

.. list-table:: signoff-07 and signoff-08
   :header-rows: 1

   * - Figure
     - signoff-07
     - signoff-08
   * - Setup at SS (sign-off)
     - +3.0 ps
     - -17.5 ps (internal)
   * - Hold at FF (sign-off)
     - +1.6 ps (shift)
     - +5.3 ps
   * - ``tc_ready`` setup at SS, from the clock at the pin
     - -4.6 ps (port margins)
     - +16.5 ps (scratch session)
   * - Core insertion max at SS (func, shift)
     - 351.1, 355.4 ps
     - 343.6, 347.1 ps
   * - Skew across both trees in shift (SS)
     - 77.7 ps
     - 98.0 ps
   * - Cells placed
     - 125,415
     - 127,625

The controller simulation on the routed netlist (``make occ-routed`` at f35644a) passes at SS and
FF, 10 seeds of 40 patterns, 208 core and 222 fb pairs.
