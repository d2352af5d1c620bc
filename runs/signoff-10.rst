=====================================================================
signoff-10: useful skew under an insertion cap, SIGNOFF PASS in one run
=====================================================================

signoff-10 builds the block at RTL eab8107 with the flow of 4a7f60c, in one uninterrupted
``make signoff`` from a clean clone in an empty build folder. It started at 08:22 and ended after
4 hours 21 minutes. The only change from signoff-09 is the useful-skew step of the first and trim
ECO rounds (``flow/eco_skew.tcl``). A buffer is now kept only while each of its registers reads
under 346 ps of clock insertion at SS in func and shift in the ECO session (arrivals divided by
the 5% late derate). The cap is read after the buffers go in, and a buffer over it is taken out
again in the database. The mode changes that this needs also retime the block, and the trim
round no longer printed the -1203.9 ps setup figure of signoff-09.

Flow
----

Synthesis to the routed block gave the same figures as signoff-09 up to placement (127,563 cells,
52.96%), with the tree step's log equal to signoff-09's. Detailed routing ended at 767,478 um
against 767,564 um in signoff-09, so the routed blocks differ slightly.

::

  [INFO FLW-0945] Shift balance: 1 buffers on u_occ_fb.u_clock_mux.mux/B1, core mean minus fb mean -5.1 ps, 16.8 ps before.
  [INFO FLW-1013] Useful skew, pass first_1: 8 buffers, 13 registers refused, 0 leaves over 346 ps of insertion; setup 0.4 ps, hold -121.6 ps.
  [INFO FLW-0964] Input hold padding: 189 delay cells.
  [INFO FLW-0951] ECO changed 1624 cells and touched 2484 nets.
  [INFO FLW-1004] Trim: 39 delay cells taken out, 10 made smaller.
  [INFO FLW-1013] Useful skew, pass trim_1: 6 buffers, 54 registers refused, 3 leaves over 346 ps of insertion; setup -18.9 ps, hold 2.9 ps.
  [INFO FLW-1006] Trim round, after the hold repair: setup -18.9 ps, hold 5.3 ps.
  [INFO FLW-0993] Vt swaps: 658 cells to SLVT.
  [INFO FLW-0998] Hold swaps: 3 cells slowed.

The first round found the routed block at -38.4 ps of setup (signoff-09: -42.0 ps). The Vt round
left +1.2 ps of setup and +5.2 ps of hold in its session. The first round's reroute took 43
minutes on fourteen threads (peak 46.8 GB).

Sign-off
--------

The sign-off command inside ``make signoff``::

  PASS  slack        54 of 54 items passed, 688 s
  PASS  faults       19 of 19 items passed, 276 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cootehill_atc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Setup is met by +1.26 ps at SS (func and capture) and hold by +2.56 ps at FF in shift (+5.17 ps
in func). ``make signoff`` still exited with an error, because one own check missed.

Own checks
----------

The clock report misses core insertion in shift again::

  FIGURE core_func_ss_insertion_max_ps 346.5
  FIGURE core_shift_ss_insertion_max_ps 351.2
  MISS core_shift_ss_insertion_max_ps 351.2 above 350
  FIGURE trees_shift_ss_skew_ps 75.5

The latest core sinks are the first round's useful-skew registers (``sum_x_q[39]``,
``sum_r_q[46]``, ``x_i_2[24]`` of the QR unit and others), which the session read at or under
346 ps. Inserting the same buffers into the routed block before the ECO in a scratch session,
on its own SPEF, read them at 337.2 to 345.6 ps, while the first round's routed block read them
at 343.7 to 351.3 ps, 4.0 to 6.5 ps later. The new nets have no wire in the session, and every
wire is routed again after it. The cap therefore needs about 8 ps of room below 350, not 4.
Shift also reads 4.7 ps more than func on the core tree, because ``scan_clk`` passes its port
buffer (BUFx12f, 18.1 ps) where ``core_clk`` passes the pulse gate (13.7 ps).

SLVT share 11.92%, utilization 52.96%, the reset simulation on the RTL and the netlist, and the
scan flush through all eight chains (5,460 shift cycles) pass.

.. list-table:: signoff-09 and signoff-10
   :header-rows: 1

   * - Figure
     - signoff-09
     - signoff-10
   * - Verdict inside ``make signoff``
     - SIGNOFF FAIL (two stale pending rows)
     - SIGNOFF PASS
   * - Setup at SS, hold at FF (sign-off)
     - +0.05 ps, +2.5 ps
     - +1.26 ps, +2.56 ps
   * - Core insertion max at SS (func, shift)
     - 346.7, 351.4 ps
     - 346.5, 351.2 ps
   * - Skew across both trees in shift (SS, FF)
     - 75.7, 63.4 ps
     - 75.5, 62.6 ps
   * - Core skew, fb skew at SS
     - 58.4, 64.5 ps
     - 59.5, 64.8 ps
   * - Cells routed, wire
     - 136,114, 764,445 um
     - 136,135, 764,567 um
   * - Clock slew at TT, port skew
     - 49.0 ps, 34.6 ps
     - 48.2 ps, 35.5 ps
   * - Power at TT, IR drop
     - 109.3 mW, 2.12%
     - 109.3 mW, 2.12%
   * - ``tc_ready`` setup at SS (capture, scratch session)
     - +14.3 ps
     - +18.3 ps

Fix for the next run
--------------------

Two changes follow from the figures above (c0df34d, not yet run in full):

- the ``scan_clk`` port buffer becomes a BUFx6f, which reached the core mux 2.7 ps sooner on the
  first round's extracted block (50.2 against 52.9 ps at SS) and 1.3 ps sooner on the tree's
  placement estimate, with the functional trees unchanged;
- the useful-skew cap goes to 342 ps, 8 ps below the report's limit, and each kept buffer's
  insertion is printed.

A scratch run of the first round up to its useful skew at this flow, on signoff-10's routed
block before the ECO (still with the BUFx12f), kept two buffers (insertion read at 338.0 and
336.6 ps) and refused six leaves over 342 ps. It ended its session at -1.6 ps of setup
(``u_qr.units[0].u_unit.x_i_2[24]``, three more endpoints between -0.7 and -0.1 ps), against
+0.4 ps with the 346 ps cap. The later rounds' Vt swaps must then recover those paths, which the
next run will show.

Not run, and weaknesses seen
----------------------------

- ``runs/signoff.csv`` still holds signoff-09's figures. The record check passed against them
  (within 2%), so it was not written again.
- The sign-off figures come from one run; no second extraction or seed was tried.
