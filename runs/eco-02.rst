========================================================
eco-02: the timing ECO on the routed block of signoff-06
========================================================

``make eco NUM_CORES=10`` ran on the routed block of signoff-06 (RTL 1ea2a0d, flow 7185031, in the
clone of that run) with ``flow/eco.tcl`` as changed since signoff-06's own ECO attempts. It reads
the flow's SPEF of the routed block for both corners. Two runs were made; the figures of the
repair are the same in both, because the second differs only ahead of the legalization.

What the ECO does now
---------------------

Compared with the ECO of signoff-06 (1df989b):

- Leaf centring. A clock leaf whose registers see more than 50 ps of clock slew at either corner
  (``ECO_LEAF_SLEW_PS``) and whose buffer lies more than 15 um from their median has its buffer,
  and the dummy loads that balance it, moved to that median. signoff-06's sign-off read clock-pin
  slew up to 215 ps at TT on 98 pins against 60 ps; those pins hang on seven fb leaves whose
  buffers stood 44 to 125 um from their registers (clknet_4_8, 4_9 and 4_10 of
  ``fb_clk_tree_regs`` at y = 267 um, their registers at y = 140 to 163 um). The moved nets keep
  their extracted parasitics until they are routed again, so the repairs below time those
  registers with the long wire still on the leaf.
- Data slew. ``repair_design`` works 10% under the library's 320 ps (``ECO_SLEW_MARGIN``).
  Sign-off read 336 ps at FF on the loads of ``net19378``, a BUFx10 driving 99 pins.
- The setup repair may size scan flops up to SDFHx2 to x4 (same pins and function).
- New, resized and moved cells are legalized with a site of padding on each side, with every
  kept cell locked, and the database is written after the legalization
  (``6_0_eco_placed.odb``).
- Pin access. A kept cell named in ``ECO_ACCESS_MOVES`` is moved two sites east before the
  legalization, and a cell whose pin the router finds without access (DRT-1231) is read from the
  stage's log, moved two sites and legalized alone before the routing is run again.

Repair (both runs)
------------------

From ``logs/.../base_eco/6_0_eco.log``:

::

  [INFO FLW-0971] Leaf centring moved 14 clock cells.          (8 leaf buffers, 6 dummy loads)
  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
  first setup pass (outputs left out): 92 endpoints, -18.8 ps -> +0.8 ps; 52 resized (7 up, 45 Vt), 2 pin swaps
  second setup pass (outputs in): tc_valid -9.465 ps -> +0.774 ps; 3 resized (2 up, 1 Vt)
  hold: 392 endpoints at -103.9 ps; 5 hold buffers, 4 resized; -55.0 ps left (u_tuner/spare_valid)
  [INFO FLW-0964] Input hold padding: 122 delay cells.

The hold repair stalls on the ready inputs as in signoff-06 (RSZ-0064), and the input padding
takes over there; what it leaves was not read before routing.

First run (stopped)
-------------------

With the padding but without the pin-access move, 548 cells were legalized (280 um of
displacement in all, 12.6 um at most), and the ECO changed 1,177 cells and touched 2,172 nets.
The incremental detailed route ran its first pass over the whole block in about 30 minutes (2,659
violations left in signoff-06's attempt, 3,033 here) and stopped in the second pass, at 50%:

::

  [ERROR DRT-1231] Pin u_qr.units\[0\].u_unit.store\[20\]\[17\]$_DFF_P_/D does not have access point

It is the same pin as in both of signoff-06's ECO attempts. In the legalized database no new or
moved cell lies within 2 um of that register; its D net runs to the inverter that abuts it on the
west, as in the routed block, whose full route had reached the pin. So neither the new cells nor
the wires of the neighbourhood explain it (signoff-06's second attempt had destroyed 4,179
neighbour nets). The run was stopped at the start of its neighbourhood retry, which had failed the
same way before.

Second run (stopped)
--------------------

``ECO_ACCESS_MOVES`` named that register, so it was moved two sites east before the
legalization and its nets were routed again (1,178 cells changed, 2,177 nets touched). The first
pass ended with 3,054 violations in 30 minutes, and the second pass passed the register and
ended with 385 in 27 minutes (peak 47.8 GB, no swap in use):

::

  [INFO DRT-0199]   Number of violations = 385.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_basis/taps_order3\[72\]$_DFFE_PP_/SE does not have access point

The retry moved that register two sites (FLW-0976) and destroyed the wires of 4,131 neighbour
nets, which meant another full first pass. The run was stopped there. Each stop has come on a
pin of a kept net that a later pass rips up, in a different place each time, so moving cells one
by one does not converge within the time that a pass takes.

Third run
---------

With ``ECO_REROUTE_ALL = 1`` (now the default) the ECO destroys every wire after the repair and
the router lays the whole block again on the stored guides, as the flow's own route did.

::

  [INFO FLW-0975] Pin access: u_qr.units\[0\].u_unit.store\[20\]\[17\]$_DFF_P_ moved two sites east.
  [INFO FLW-0951] ECO changed 1178 cells and touched 2177 nets.
  [INFO FLW-0977] Every wire is routed again: 134693 nets.
  passes: 32,682 / 3,870 / 2,730 / 134 / 1 / 0 violations
  [INFO DRT-0267] cpu time = 16:19:47, elapsed time = 01:47:04, memory = 38626.85 (MB), peak = 43528.23 (MB)
  Total wire length = 755473 um.
  [INFO ANT-0001] Found 0 pin violations.

The route ended clean in 1 hour 47 minutes on ten threads (the flow's own route of the block took
1 hour 49), with 43.5 GB at its peak, on the same wire length as before (755,285 um). The
repair took about 25 minutes ahead of it, on a machine that also ran CI. The ECO's closing
figures (``figures_eco.txt``) come from global-route estimates and are not used; the flow's
final report extracts the block.

Sign-off classes on the ECO'd block
-----------------------------------

``signoff run -D final=base_eco --only slack,electrical,clocks,drc,lvs,routing,antenna,ir -j 12``
on the ECO'd block, at 091d40a's configuration, own output folder. No full sign-off run was made
on this block in this session, so there is no verdict. Results as they stood when this record
was written:

::

  PASS  lvs          7 of 7 items passed, 556 s
  FAIL  electrical   19 of 20 items passed, 1053 s
          fail pending/*: nothing fails under the pending row cootehill_atc:electrical: remove the row
  OPEN  slack        49 of 54 items passed, 1060 s
          fail setup/func/SS: -0.12476 ns (at least 0), cx_ready to u_coef_store.cx_data_q[37]$_DFFE_PP_/D; 276 of 36739 endpoints miss
          fail hold/func/FF: -0.032055 ns (at least 0), tc_ready to u_tuner/spare_valid$_SDFFE_PP0P_/D; 46 of 36735 endpoints miss
          fail hold/shift/FF: -0.0361 ns (at least 0), tc_ready to u_tuner/spare_valid$_SDFFE_PP0P_/D; 94 of 36737 endpoints miss
          fail setup/capture/SS: -0.12476 ns, the same path; 276 endpoints
          fail hold/capture/FF: -0.032055 ns, the same path; 46 endpoints

Electrical now passes: the data slew on ``net19378``'s loads is repaired, and the pending row is
removed. The internal setup paths of signoff-06 (-18.8 ps) and ``tc_valid`` (-9.4 ps) are gone
from the misses, and hold at FF fell from -103.9 to -32.1 ps.

The new setup miss is the ECO's own. The worst path runs from ``cx_ready`` through
``hold27534``, an HB4xp67 that the ECO's hold repair put on a net of seven loads: 196 ps there, for
a cell that the repair had costed without wire, because new nets have no parasitics in the ECO
session until they are routed (EST-0027, wire-load models). The hold repair needs a setup check
with parasitics for its new nets, or the HB cells only at single loads, as the input padding
does. The hold that is left is on ``tc_ready`` into ``u_tuner/spare_valid``, where the padding
stops at the port's own setup slack (about 9 ps at SS).

The project's clock report on the ECO'd block (``make clock-report``, extracted):

::

  core_func_ss_insertion_max_ps 353.3   (mean 327.2, skew 72.2)   MISS above 350
  fb_func_ss_insertion_max_ps   328.0   (mean 304.8, skew 79.4)
  core_shift_ss_insertion_max_ps 357.6                             MISS above 350
  fb_shift_ss_insertion_max_ps   356.8                             MISS above 350
  trees_shift_ss_skew_ps          80.2                             MISS above 80
  core_func_ff_insertion_max_ps 255.2 (skew 57.6), fb 222.5 (skew 53.8)

Core insertion at SS is 353.3 ps against 360.6 ps in signoff-05 and 339.0 ps in this tree's
estimate (14 ps short, against 18 ps before). The fb skew (79.4 ps) now meets 80 ps, 84.7 ps in
signoff-05.

Later results of the same sign-off run::

  PASS  drc          3 of 3 items passed, 1796 s

and of the project's scripts on the ECO'd block: ``make slvt-share`` 10.82% (pass), the clock
report's last figures ``trees_shift_ff_skew_ps 73.3`` and ``core_capture_ss_insertion_max_ps
353.3`` (miss), ``CLOCK FAIL: 5 misses or errors``.

::

  FAIL  clocks       21 of 22 items passed, 2238 s
          fail pending/*: nothing fails under the pending row cootehill_atc:clocks: remove the row

Every clock item passes on the ECO'd block, clock-pin slew at TT included (215 ps before the leaf
centring), so the pending row is removed.

::

  PASS  ir           2 of 2 items passed, 3408 s      (VDD 2.11%, VSS 1.68%)
  PASS  routing      6 of 6 items passed, 3747 s
  SIGNOFF FAIL cootehill_atc (not signed off): 4 passed; failed: clocks, electrical; open: slack; not applicable: antenna; not run: ...

clocks and electrical fail there only on their pending rows, which had nothing left under them and
are removed. slack stays open. The classes not run here (lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, corners,
parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record) have not been
judged on this block.
