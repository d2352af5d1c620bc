=================================================================
eco-04: third ECO round, Vt swaps and scan-input hold
=================================================================

eco-04 is the third ECO round (``ECO_MODE = vt``, ``make eco3``) on eco-03's block, the routed
block of signoff-06 (RTL 1ea2a0d) after the first two rounds. It was run in the clone of that run
on ten threads, with the ORFS command line that ``make eco3`` gives, at the commits named below,
and reads the flow's SPEF of eco-03's block for both corners.

Cause
-----

The full sign-off run on eco-03's block (``runs/eco-03.rst``) failed on slack alone. Its
``sta.tsv`` for each mode and corner lists every endpoint:

::

  func SS     setup  46 endpoints, worst -9.3 ps   (u_qr.units[0].u_unit.diag_file[2][20] and others)
  capture SS  setup  46 endpoints, worst -9.3 ps   (the same)
  shift FF    hold   47 endpoints, worst -13.0 ps  (46 from smp_data to u_capture.sample/D,
                                                    1 from scan_in[1] to u_capture.sample[92]/SI)

- The setup misses are internal QR paths: a chain of SLVT OR3 cells launched 28 ps after its
  capture clock, with three LVT cells on it (two BUFx6f and an AND2x4 of 71 ps at SS). The second
  round's setup repair had reached +0.1 ps before every wire was routed again.
- The shift misses come from the fb tree's ``scan_clk`` leg, which clocks the fb registers about
  18 ps later at FF than ``fb_clk`` does (a BUFx2 of RVT balances that leg to the core tree).
  The flow's constraints time the data and scan inputs against the functional clocks only, so
  the padding of the first two rounds did not see it. In a scratch timing session on eco-03's
  block (one corner at a time, the flow's SPEF), ``scan_in[1]`` had 9.3 ps of hold at FF in
  capture and -8.6 ps in shift, and ``scan_in[0]`` 28.3 and 10.4 ps.

Fix
---

- The sample bus: ``smp_data`` reaches only the D pins of the 96 scan flops ``u_capture.sample``,
  which ``scan_en`` deselects in shift. ``shift.sdc`` now has a hold false path from
  ``smp_data`` to those registers, with its reason beside it, and
  ``scripts/shift_exceptions.tcl`` proves every endpoint (on eco-03's routed database: 455
  endpoints of 16 hold false paths, 96 of them from ``smp_data``, each reached at D alone, SE from
  ``scan_en`` at even polarity).
- ``flow/eco_vt.tcl``, sourced by ``flow/eco.tcl`` with ``ECO_MODE = vt``: every LVT and RVT cell
  on the worst path to each endpoint with under 15 ps of setup slack (``ECO_VT_SETUP_MARGIN``),
  flops included and clock-network cells left out, gets its SLVT twin, in up to four passes. A
  swapped cell whose pins then show less than the 5 ps hold margin at FF is swapped back. Twins
  have the same footprint and pins, so they keep their place and wires.
- The scan inputs' paths are padded with RVT delay cells to 28 ps of hold at FF in the session
  (``ECO_SCAN_HOLD_MARGIN``), which covers the 18 ps of the shift leg and the hold margin. Only
  the new cells are legalized, and only the nets of new and rewired cells are routed
  (``ECO_REROUTE_ALL = 0``). A stop on a pin without access point (DRT-1231) is retried with the
  neighbours' wires destroyed, up to three attempts in all (``ECO_ROUTE_ATTEMPTS``). This part
  did not finish (below), so it is off by default (``ECO_SCAN_HOLD_MARGIN = 0``), and the block
  that this record judges has the swaps alone.

From ``6_0_eco.log`` of the run with padding (``ECO_SCAN_HOLD_MARGIN = 28``):

::

  [INFO FLW-0990] Vt swaps: 913 clock-network cells are left as they are.
  [INFO FLW-0992] Vt swaps, pass 1: 487 endpoints under the setup margin, 413 cells swapped, 0 swapped back for hold; setup 0.0 ps, hold 4.0 ps.
  [INFO FLW-0992] Vt swaps, pass 2: 112 endpoints under the setup margin, 15 cells swapped, 0 swapped back for hold; setup 0.0 ps, hold 4.0 ps.
  [INFO FLW-0992] Vt swaps, pass 3: 100 endpoints under the setup margin, 3 cells swapped, 0 swapped back for hold; setup 0.0 ps, hold 4.0 ps.
  [INFO FLW-0992] Vt swaps, pass 4: 25 endpoints under the setup margin, 3 cells swapped, 0 swapped back for hold; setup 0.0 ps, hold 4.0 ps.
  [INFO FLW-0993] Vt swaps: 434 cells to SLVT.
  [INFO FLW-0994] Scan-input hold: 2 delay cells; setup 0.0 ps, hold 4.0 ps (new nets without wire).
  scan_in[1] -> u_capture.sample[92]/SI        hold +42.2 ps at FF (the session's constraints)
  scan_in[6] -> u_coef_store.cx_data_q[37]/SI  hold +49.2 ps
  [INFO FLW-0951] ECO changed 4 cells and touched 12 nets.

The setup figure of 0.0 ps is ``tc_data[6]`` at SS, an output path whose cells were SLVT
already. The 25 endpoints still under the margin after the fourth pass are output and
SLVT-only paths.

A first start of the round swapped the same cells, and after the swaps the session's worst
setup slack read -8,900 ps while every path that ``report_checks`` gave was met, and a fresh
timing session on the written database read 0.0 ps. The incremental update had left the worst
slack stale. The round now finds delays and arrivals again in full after each pass's swaps
(``sta::delays_invalid``). That start also routed every wire again, because the flow's
default ``ECO_REROUTE_ALL = 1`` applied to it, and was stopped before its detailed route.

Incremental route of the padding (stopped)
------------------------------------------

The two delay cells and the two rewired registers touched 12 nets. The router's pin access took
10 minutes, and its passes over the block, on ten threads beside a CI run, went as follows:

::

  attempt 1: pass 0  2,815 violations, 27.6 min (peak 47.7 GB, 5 GB of swap)
             pass 1    383 violations, 23.5 min
             pass 2  [ERROR DRT-1231] Pin u_qr.units[0].u_unit.write_data[48]$_SDFF_PP0_/SI
                     does not have access point
  attempt 2: the register moved two sites and legalized alone, 25 neighbour nets' wires destroyed
             pass 0  3,218 violations, 28.1 min
             pass 1    767 violations, 26.2 min
             pass 2  [ERROR DRT-1231] Pin u_basis/next_x[20]$_DFFE_PP_/SE does not have access point
  attempt 3: the register moved, 33 neighbour nets' wires destroyed; stopped by hand in its
             first pass, since both attempts had stopped alike

Every incremental route on this block has now stopped this way: eight stops, each on a D, SE or
SI pin of a kept scan flop whose net the ECO had not touched, in the second or third pass after
a pass had ripped up nearby wires. That the first pass over twelve nets leaves thousands of
violations shows that it reroutes far more than those nets; why it then finds no access point
on a kept pin was not traced. A full reroute (``ECO_REROUTE_ALL = 1``) has always finished clean,
in about two hours, and would have ended too late in this session for the sign-off run after
it. The swaps alone were therefore written as the round's block, and ``scan_in[1]`` stays open.

Swap-only block
---------------

The round was run again with ``ECO_SCAN_HOLD_MARGIN = 0`` at c42d70e: the same 434 swaps (the
log's pass lines are those above), no new cell, and the database written with every wire and the
fill as they were. The flow's final report then extracted it again, and the GDS was written. The
ECO session took 10 minutes, the final report and GDS 15.

A scratch timing session on the new block with its own SPEF, one corner at a time, read setup
+0.1 ps at SS in capture (``tc_data[6]``) and hold -8.6 ps at FF in shift, on
``scan_in[1]`` alone, before the sign-off run.

Sign-off
--------

``signoff run signoff/cootehill_atc.toml -D final=base_eco3 -j 10 --record`` at 183cfdd, in the
clone of the run, beside a CI run. Worst slack by mode and corner, from its ``sta.tsv``:

::

  mode     corner  setup (internal)  setup (outputs)  hold (internal)  hold (outputs)
  func     SS         +13.6 ps          +0.1 ps          +19.2 ps        +338.0 ps
  func     FF        +233.2            +123.9             +4.0           +229.2
  func     TT        +157.2             +82.2            +12.9           +267.4
  capture  SS         +13.6              +0.1            +19.2           +338.0
  capture  FF        +233.2            +123.9             +4.0           +229.2
  shift    SS        +602.0           +6391.8            +19.2           +343.8
  shift    FF        +787.4           +6577.3             -8.6           +234.1
  shift    TT        +722.2           +6512.9            +12.9           +272.5

  fail hold/shift/FF: -0.008616 ns, scan_in[1] to u_capture.sample[92]$_DFF_P_/SI;
       1 of 36641 endpoints miss

The one miss is the scan input that the padding was for. The verdict:

::

  SIGNOFF OPEN cootehill_atc (not signed off): 28 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them drc, lvs, electrical, clocks (clock-pin slew 48.6 ps at TT,
port skew 43.0 ps), ir (2.11% on VDD and 1.68% on VSS, both at the R-matrix macro
``u_qr.banks[0].even.rmat_even``), power (109.1 mW at TT for the workload), constrained,
exceptions, rtl, gatesim, mutants (90% and 85%), faults and goals (tuner latency 21 cycles, refit
46,706). ``--record`` rewrote ``runs/signoff.csv``, so record is not compared in this run.

Constraints
-----------

The first form of the sample-bus exception cut hold alone. CI on 38f1a47 failed in its early
sign-off run on it:

::

  FAIL  constrained  25 of 26 items passed
        fail port_hold: 96 ports are timed against a clock for setup, with hold cut (give an
        asynchronous one a set_max_delay): smp_data[0], smp_data[10], ... and 91 more

Setup at a deselected D input is as moot in shift as hold, so the path is now cut whole
(183cfdd). The early run then passed constrained, exceptions and sdc, the shift-exception proof
passed on eco-04's routed database (455 endpoints of 16 false paths, 96 of them from
``smp_data``), and CI on a clean clone of 183cfdd passed in 50 minutes.

Not run on this block
---------------------

The hand-off views (``make views``, ``make views-check``), ``make port-margins`` and
``make occ-routed`` were not run again on eco-04's block; the integration notes keep eco-03's
figures and say so. The block differs from eco-03's in the threshold voltage of 434 cells alone.

Next
----

``scan_in[1]`` needs one delay cell and its wires. Either a full reroute of the round with the
padding (``ECO_SCAN_HOLD_MARGIN = 28``, ``ECO_REROUTE_ALL = 1``, about two hours), or a cause
for the DRT-1231 stops, so that an incremental route of a few nets can finish. A whole
``make signoff`` from a clean checkout takes about nine hours with two full reroutes, so the flow
must also get shorter before one session can run it.

Own checks on the block (``make clock-report`` and ``make slvt-share`` with
``FINAL_STAGE = eco3``):

::

  core_func_ss_insertion_max_ps  350.0   (eco-03: 349.9)
  core_shift_ss_insertion_max_ps 354.3   MISS, above 350 (eco-03: 354.2)
  fb_shift_ss_insertion_max_ps   339.5
  trees_shift_ss_skew_ps          76.4   trees_shift_ff_skew_ps 72.5
  slvt_share_pct                  12.54  (eco-03: 12.21)

The swapped flops' clock pins load the leaves slightly differently, which moved core insertion
by 0.1 ps.
