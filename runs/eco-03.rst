========================================================
eco-03: second ECO round on the ready inputs' windows
========================================================

eco-03 is the second ECO round (``ECO_MODE = ports``, ``make eco2``) on eco-02's block, the
routed and ECO'd block of signoff-06 (RTL 1ea2a0d). It was run in the clone of that run at
3e83800, on ten threads, with the ORFS command line that ``make eco2`` gives. It reads the flow's
SPEF of eco-02's block for both corners.

Cause
-----

eco-02's block missed setup by 124.8 ps on ``cx_ready`` and hold by 32.1 ps at FF on
``tc_ready``. Both paths were read at SS and FF on eco-02's block with the flow's SPEF:

::

  tc_ready -> u_tuner/spare_valid, hold at FF                 -32.1 ps (arrival 242.1, required 274.2)
  tc_ready -> u_tuner/spare_valid, setup at SS                -15.1 ps
  tc_ready -> u_tuner/tc_search, setup at SS                  -54.0 ps
  cx_ready -> hold27534 (HB4xp67_R, 7 loads, 190.7 ps) -> u_coef_store.cx_data_q[37], setup   -124.8 ps

``tc_ready`` may change at the clock edge at the pin and arrive 550 ps after it, while its
registers are clocked 300 ps late at SS and 260 ps at FF (both derated). The path from the pin
must therefore take at least 267 ps at FF and at most 681 ps at SS, a ratio of 2.55. The hold
cells on it were RVT HB4 cells, whose delay at SS was 2.7 to 3.1 times that at FF on these light
loads, and the gates between them 2.7 to 3.9 times. No amount of RVT padding fits that window,
and the window is narrow because the clock tree's delay scales much less between the corners
(about 1.3) than the cells do. In the first round the input padding stopped at the port's setup
slack for that reason. The ``cx_ready`` miss is the first round's own: its hold repair put an
RVT HB4 on a net of seven loads, costed without wire because new nets have no parasitics in the
ECO session.

Swapping the four RVT HB4 cells of the ``spare_valid`` path to SLVT, in a scratch timing session
on eco-02's block, took 221 ps off the path at SS and 48 ps at FF. SLVT HB4 cells took 2.5 times
longer at SS than at FF there.

Fix
---

``flow/eco_ports.tcl``, sourced by ``flow/eco.tcl`` with ``ECO_MODE = ports``:

- The 24 functional clock gates (ICGx4, RVT) become SLVT. The core maximum at SS was on the
  registers behind the FIFO register's input gate (47 ps at SS in RVT), and every other cell of
  both trees was already SLVT.
- Every cell on a tight path from a data input gets its SLVT twin. A path is tight when its setup
  slack is under 20 ps, or when it misses the 5 ps hold margin and its branch has under 150 ps
  of setup slack. A Vt twin has the same footprint and pins, so these cells keep their place and
  wires.
- Hold on the input paths is padded again, at the load pins, with SLVT delay cells only.
- The first round's bounded setup passes (sizing, Vt swap, pin swap) run next, and a hold repair
  with SLVT delay cells and 20 ps of setup margin takes what is still under the hold margin.
- The new cells are legalized with a site of padding, the touched nets are routed
  incrementally (``ECO_REROUTE_ALL = 0``), and the block is filled.

From ``6_0_eco.log``:

::

  [INFO FLW-0987] Clock gates swapped to SLVT: 24.
  [INFO FLW-0981] Data-input paths: 47 under the hold margin, 271 under the setup margin.
  [INFO FLW-0982] Port windows: 1226 cells on tight data-input paths swapped to SLVT.
  [INFO FLW-0983] Port windows: 707 SLVT delay cells.
  [INFO FLW-0986] Port windows: setup -12.1 ps, hold -2.4 ps before the setup repair.
  setup repair: 49 endpoints, -12.1 -> +0.1 ps; 9 resized (7 up, 2 Vt), 4 pin swaps
  [INFO RSZ-0032] Inserted 62 hold buffers.
  [INFO FLW-0984] Port windows: setup 0.1 ps, hold 5.0 ps after the round (new nets without wire).
  tc_ready:      setup +33.2 ps (u_tuner/tc_search), hold +5.3 ps
  cx_ready:      setup +117.4 ps, hold +5.1 ps
  m_axis_tready: setup +43.3 ps, hold +6.0 ps
  [INFO FLW-0972] 776 new, resized or moved cells are legalized with a site of padding.
  [INFO FLW-0951] ECO changed 1210 cells and touched 2046 nets.

The setup misses before the setup repair (-12.1 ps, on ``u_correlator/u_fifo_reg.in_data_q``
among others) come from the clock gates: the FIFO register's gated registers are now clocked
about 14 ps earlier than the ungated read pointer that launches into them.

Two earlier starts of this round were stopped: the first crashed in ``get_property`` on paths
that a second path search had freed, and the second still ran the first round's RVT hold repair
after the swaps, because a wrapping error had left it in.

Incremental route (stopped)
---------------------------

The first full start routed the 2,046 touched nets incrementally (``ECO_REROUTE_ALL = 0``), as
the help for ECOs on small changes suggests. The first pass over the block left 2,259 violations
after 24 minutes and the second 313 after 22 minutes, with 42.9 GB at the peak. The third pass
stopped a minute in:

::

  [ERROR DRT-1231] Pin u_correlator/acc_rf_q\[16\]$_SDFFE_PP0P_/SI does not have access point
  [INFO FLW-0976] Pin access: u_correlator/acc_rf_q\[16\]$_SDFFE_PP0P_ moved to 48438 188730.
  [INFO FLW-0958] 3376 neighbour nets are rerouted.

The retry (the register moved and legalized alone, its neighbours' wires destroyed) left 3,519
violations after its first pass and 592 after its second, and stopped in its third pass at
another kept scan pin:

::

  [ERROR DRT-1231] Pin u_qr.units\[0\].u_unit.store\[11\]\[16\]$_DFF_P_/SI does not have access point

This is the sixth such stop on this block, each on a pin of a net that the ECO did not touch
(D, SE and SI pins of kept registers), in the second or third pass, after a pass had ripped up
nearby wires. We did not trace why the router then has no access point for the pin; a full
route of the block has never stopped this way. The round was run again with
``ECO_REROUTE_ALL = 1`` (every wire destroyed and routed again on the stored guides), which is
now the default of ``make eco2``. The repair is deterministic at a fixed thread count, so the
second run made the same cells.

Full reroute
------------

With ``ECO_REROUTE_ALL = 1`` the repair made the same cells, and the router laid the whole block
again on the stored guides:

::

  [INFO FLW-0977] Every wire is routed again: 135462 nets.
  passes: 32,671 / 4,019 / 2,578 / 92 / 3 / 3 / 0 violations
  [INFO DRT-0267] cpu time = 17:14:32, elapsed time = 01:54:15, memory = 38904.19 (MB), peak = 44406.72 (MB)
  Total wire length = 756275 um.
  [INFO ANT-0001] Found 0 pin violations.

The route took 1 hour 54 minutes on ten threads (eco-02: 1 hour 47), beside a CI run, with
44.4 GB at its peak. The ECO's closing estimate on global-route parasitics read setup -67.6 ps
and hold -24.8 ps (eco-02's read -167.3 and -37.2 ps against sign-off's -124.8 and -32.1), and
is not used.

.. list-table:: Figures of the ECO session (``figures_eco_before.txt`` and ``figures_eco.txt``)
   :header-rows: 1

   * - Figure
     - eco-02's block
     - after eco-03
   * - Cells (without fill and taps)
     - 133,582
     - 134,351
   * - Cell area, um2
     - 19,009.3
     - 19,082.4
   * - Utilization of the core
     - 54.69%
     - 54.83%
   * - SLVT share
     - 10.82%
     - 12.21%
   * - Wire length, um
     - 755,473
     - 756,275

Sign-off on the block
---------------------

``signoff run signoff/cootehill_atc.toml -D final=base_eco2 -j 12 --record`` (every check, own
output folder) ran on the block in the clone of signoff-06 at 423a7c1, beside ``make views``:

::

  FAIL  slack        51 of 54 items passed, 1638 s
          fail setup/func/SS: -0.009254 ns (at least 0), u_qr.units[0].u_unit.sum_r_i[12]$_DFF_P_/QN to u_qr.units[0].u_unit.diag_file[2][20]$_DFFE_PP_/D; 46 of 36739 endpoints miss, by 0.1184 ns in all
          fail hold/shift/FF: -0.012977 ns (at least 0), smp_data[58] to u_capture.sample[58]$_DFF_P_/D; 47 of 36737 endpoints miss, by 0.2541 ns in all
          fail setup/capture/SS: -0.009254 ns, the same path; 46 endpoints
  PASS  ir           2 of 2 items passed, 3101 s      (VDD 2.11%, VSS 1.68%)
  PASS  power        4 of 4 items passed, 2707 s      (109 mW on the workload at TT)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL cootehill_atc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: lock, size, placement, design, structure, bench, coverage, grid, equiv,
lvs, crossings, electrical, parasitics, corners, macros, gatesim, constrained, exceptions,
clocks, sdc, drc, mutants, ir, rtl, routing, goals and faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-02's block
     - eco-03's block
   * - Setup at SS, func and capture
     - -124.8 ps, 276 endpoints (``cx_ready``)
     - -9.3 ps, 46 endpoints (internal QR)
   * - Hold at FF, func and capture
     - -32.1 ps, 46 endpoints (``tc_ready``)
     - +4.0 ps
   * - Hold at FF, shift
     - -36.1 ps, 94 endpoints (``tc_ready``)
     - -13.0 ps, 47 endpoints (``smp_data``)
   * - Output setup at SS (``tc_data``)
     - +1.1 ps
     - +0.1 ps
   * - Core insertion at SS, func / shift (clock report)
     - 353.3 / 357.6 ps
     - 349.9 / 354.2 ps
   * - Across both trees in shift at SS
     - 80.2 ps
     - 76.3 ps

The ready inputs are closed. What is left has two causes:

- Setup. The worst path is a chain of 15 SLVT OR3 gates from ``sum_r_i[12]`` into
  ``diag_file[2][20]``, launched 28 ps later than it is captured (raw arrivals 324.7 and
  296.6 ps at SS). The round's setup repair had the block at +0.1 ps on eco-02's parasitics;
  every wire was then routed again, and this path came out 9.3 ps short. Whether the new wires
  alone moved it was not read. Three cells on it are still LVT (two BUFx6f and an AND2x4 of
  71 ps), so a Vt swap, which needs no new wire, is the next step, with setup margin in the
  round for the reroute.
- Hold in shift. The round padded against the functional clocks only (the flow's constraints),
  and in shift the fb tree is later (mean 218.9 ps at FF against 201.8 ps in func). The
  padding must be sized against the later of the two arrivals, as the port rules ask, or the
  shift paths into D pins that ``scan_en`` deselects must get a proven exception.

The project's own checks on the block: ``make clock-report`` misses only
``core_shift_ss_insertion_max_ps`` (354.2 ps against 350), ``make slvt-share`` 12.21% (pass),
``make utilization`` 52.65% (pass).
