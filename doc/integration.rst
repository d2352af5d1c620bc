===============================
Cootehill-ATC integration notes
===============================

Cootehill-ATC sits in the die's transmit column as a strip of 103.896 x 510.84 um, between the TX
front end to the south and the radio control cluster to the north. These notes give what the
chip top must provide and may rely on. The port behaviour itself is specified in the
Cootehill-ATC interface document.

Placement and routing
=====================

The south edge carries the sample bus in its west half, the coefficient export in its east half,
and the clocks and resets between them at mid-south. The north edge carries both packet ports
and the tuner command port. The scan ports and ``scan_clk`` sit at the south end of the west
edge, ``scan_clk`` southernmost. Signal pins are on M5 on the north and south edges and on M4 on
the west edge.

The block routes its signals on M1 to M7 and uses M8 and M9 for its power grid, with its supply
pins on the M9 straps. The chip top routes no signal over the block, because M8 and M9 there
carry the block's grid.

Clocks
======

``core_clk`` (chip PLL, 1.000 ns) and ``fb_clk`` (feedback receiver, 1.01725 ns) enter at
mid-south. Each drives its tree through the block's own clock controller beside the pins. The
port budgets of the interface document count from the clock at these pins.

- Insertion delay is at most 350 ps at SS, controller included, to match the neighbours' trees.
- Skew is at most 80 ps within each domain, and at most 80 ps across both trees in shift.
- There are no generated or divided clocks, and no clock leaves the block.

The routed block of signoff-11 after its three ECO rounds has these trees, from the project's
clock report on the extracted block. Insertion runs from the clock pin to the register clock
pins, controller included, without derates.

.. list-table::
   :header-rows: 1

   * - Mode, domain
     - SS max / mean, ps
     - SS skew, ps
     - FF max / mean, ps
     - FF skew, ps
   * - func, ``core_clk``
     - 341.3 / 323.5
     - 54.0
     - 243.0 / 227.2
     - 38.3
   * - func, ``fb_clk``
     - 311.3 / 294.1
     - 64.8
     - 226.4 / 203.7
     - 59.4
   * - shift, core tree
     - 343.3 / 325.5
     - 54.0
     - 244.9 / 229.1
     - 38.3
   * - shift, fb tree
     - 338.8 / 321.6
     - 64.8
     - 241.9 / 219.2
     - 59.4

Across both trees in shift the skew is 69.2 ps at SS and 62.5 ps at FF. The ECO delays the
clocks of a few registers by one buffer to meet setup (useful skew), and only while their
insertion stays under 342 ps as its own session reads it.
Capture mode clocks the trees as func does.

``scan_clk`` (10 ns) is used for shift only.

Port timing
===========

The budgets count from the clock at the block pin, and every input may change right at that
edge (0 ps minimum). The table gives the worst slack of each port group on the routed block of
signoff-11, from ``make port-margins`` with the present constraints: flat timing with the 5%
derates, in func mode, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget, ps
     - Setup at SS, ps
     - Hold at FF, ps
   * - ``smp_*`` in (``fb_clk``)
     - 450
     - 10.9
     - 12.2
   * - ``cx_ready`` in
     - 400
     - 116.2
     - 12.8
   * - ``cx_*`` out
     - 400
     - 25.4
     - 245.7
   * - ``s_axis_t*`` in
     - 500
     - 46.9
     - 18.1
   * - ``s_axis_tready`` out
     - 500
     - 65.1
     - 218.5
   * - ``m_axis_t*`` out
     - 500
     - 16.0
     - 214.7
   * - ``m_axis_tready`` in
     - 500
     - 25.8
     - 18.6
   * - ``tc_*`` out
     - 550
     - 14.8
     - 216.2
   * - ``tc_ready`` in
     - 550
     - 2.3
     - 18.3
   * - ``scan_in`` in
     - 30% of the period
     - 39.8
     - 37.4

These figures come from the models' constraints (each input driven by a slew in place of its
driving cell, ``test_mode`` free), which also leave out the clock ports' driving cell, as the
timing models do, so both the data and the clock are timed from the pin. Sign-off keeps the
drivers and meets every port in every mode. The ``scan_in`` setup figure is the functional mode's
with ``test_mode`` free. ``tc_ready`` has the least room among the inputs, 2.3 ps here. With
the sign-off constraints of capture mode, which keep the drivers, it has 12.6 ps. Its paths must
take between about 270 ps at FF and 680 ps at SS, so the top must never let it change before the
clock edge at the pin.

The test inputs are not in the table. With ``test_mode`` free in func, its path to the enable of
each controller's pulse gate is timed from ``scan_clk`` (3,010 ps of input delay, 30% of the scan
period) against ``core_clk`` and ``fb_clk``, and reads -3,189.7 ps of setup at SS. The func
timing model carries the same check. No such path exists in operation, because ``test_mode``
changes only while both resets are asserted (see Test below). In func the top must therefore hold
``test_mode`` at 0 by case analysis, which also disables the model's arc. The func model of
signoff-10 at SS, read into a one-instance top, then reports no path from ``test_mode``.

Resets and the far ends
=======================

Both resets are asynchronous, active low, and must be held for at least 32.552 ns (32 cycles of
``fb_clk``) with both clocks running. At power-up both are asserted together.

``core_rst_n`` is also the reset of the far ends of the packet, export and tuner command links.
A core reset can drop ``m_axis_tvalid``, ``cx_valid`` or ``tc_valid`` before the beat is taken,
and requests accepted before it are never answered. The neighbours must therefore act on the same
reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Far end
     - On ``core_rst_n``
   * - Radio control cluster, request side
     - Drops a request packet that is partly sent and sends the next request from its header
       beat after the release
   * - Radio control cluster, response side
     - Drops a partly received response, and stops waiting for every outstanding tag
   * - DPD actuator
     - Drops a partly received coefficient set and keeps running the set it had swapped to last.
       The next set starts with a header beat (0xC0 in [63:56]).
   * - Front-end control master
     - Drops a tuner command that was offered but not accepted

After a core reset the configuration registers hold their reset values, no branch state is
known, and the table is swept for 512 cycles (STATUS.state 4). The control cluster restarts the
block as at power-up, except that the table and the coefficient sets are kept.

``fb_rst_n`` alone resets only the capture path. It aborts a capture in progress with
ABORTED_RESET and leaves the configuration, the table and every port on ``core_clk`` working.

Start-up
========

The SRAM contents are undefined after power-up. The control cluster must:

#. Release both resets and wait until STATUS.state reads 0.
#. Write FWD_FLOOR, DIAG_FLOOR, ARM_TIMEOUT and INV_GAIN0 to INV_GAIN3 where the defaults do not
   fit.
#. Load all 512 table entries with TBL_WRITE.
#. Write every coefficient set that can be exported with COEF_WRITE.
#. Send SET_STATE for every branch. Each accepted command exports the set of its region, and
   captures of the branch are accepted from then on.

Feedback samples
================

The feedback receiver must carry the branch named in the CAPTURE before it raises
``smp_marker`` with ``smp_valid``. The block records 1,024 valid samples starting with the marker
sample, so the branch must stay selected until the last of them.

A CANCEL answered OK can still lose to a marker that reaches the block first, and the samples
that follow are then recorded for the branch named in the CAPTURE. After a CANCEL the receiver
must therefore keep that branch, or send no marker, until STATUS.state reads 0. The capture was
cancelled only if the last result then reads CANCELLED.

Test
====

``test_mode`` changes only while both reset pins are asserted, and both must stay asserted for at
least the minimum reset length after it has settled, at power-up as well. A change of
``test_mode`` can give a runt pulse on either tree, and the reset clears what it reaches. After a
scan or at-speed capture session both resets must be asserted again before functional use.
``test_cap_core`` and ``test_cap_fb`` change only while ``scan_en`` is high, at least three
``fb_clk`` periods before ``scan_en`` falls.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Inputs
     - Clocks
   * - Functional
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` and ``fb_clk``
   * - Shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` on both trees
   * - Capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - One launch and one capture pulse of the enabled domain's functional clock

Scan shift
----------

There are eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 and 1 hold the fb
domain's flops and chains 2 to 7 the core domain's. The scan flops (SDFH) have only a QN output,
so the chains carry inverted data. Chains are stitched after placement, so the pattern generator
takes each chain's order and polarity from the scan-inserted netlist.

``scan_en`` changes only while ``scan_clk`` is low, because each controller switches its tree
between ``scan_clk`` and the pulse gate on ``scan_en``.

At-speed capture
----------------

Both functional clocks run throughout. For each pattern:

- ``test_cap_core`` or ``test_cap_fb`` selects one domain. It is stable from at least 3 periods
  of that domain's clock before ``scan_en`` falls until ``scan_en`` rises again.
- ``scan_clk`` stays low from the fall of ``scan_en`` until ``scan_en`` has risen.
- ``scan_en`` stays low for at least 8 periods of the domain's clock. The controller passes the
  launch and capture pulses on the 4th and 5th rising edges of the functional clock after the
  fall, one edge later if its synchronizer resolves late.
- ``scan_en`` stays high for at least 3 periods of the functional clock between capture windows,
  so that the controller arms again.

``scan_en`` and ``test_cap_*`` pass through synchronizers inside the controllers, so the tester
needs no timing relation between them and the functional clocks.

The pattern generator must read ``capture.sdc`` with its exceptions. The path from the back
substitution's reciprocal to its stored scale results has two cycles, and a pattern that launches
on it and captures one period later must mask the capture.

Power
=====

The supply pins are ``VDD`` and ``VSS`` on the M9 straps, each rail's straps 10 um apart. The block's static
IR drop is limited to 3% per rail. We analyse it with feed points on the M9 straps at a 40 um
pitch and take the whole 3% at those points, so the chip top's own drop to them comes on top and
is budgeted at the chip level. On the routed block of signoff-08 the drop is 2.11% on VDD (14.8 mV,
at the R-matrix macro of the first QR bank) and 1.86% on VSS (13 mV).

The workload run of the testbench draws 109.5 mW at TT in func mode on that block. On
signoff-07's block its 109 mW split into 51.7 mW in the
SRAM macros, 24.0 mW in registers, 18.7 mW in logic and 14.6 mW in the clock trees, with
1.5 mW of leakage. The SRAM share rests on their typical-only views and is an estimate.

Hand-off views
==============

Every view is built by make from a clean checkout and the installed tools, from the final routed
database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of ``cootehill_atc``. The fakeregfile and fakeram7 macros have no layout in the kit
       and appear as empty cells.
   * - LEF
     - Abstract with the outline, pins, and obstructions on M1 to M8, and the supply pins on M9
   * - Liberty
     - Timing model at SS and FF, with arcs relative to the clock at the pin
   * - Netlist
     - Scan-inserted Verilog netlist with the chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for ``func``, ``shift`` and ``capture``
   * - Clock controller simulation
     - The check that each controller gives exactly one launch-capture pair at the functional
       period and no truncated pulse at either handover

The SRAM macros have typical-only timing views, so every figure that rests on them, the Liberty
view included, is an estimate.

Views
=====

``make views`` builds the views from the database that ``FINAL_STAGE`` selects and writes them to
``build/views/``. ``VIEWS_SOURCE`` and ``VIEWS_ODB`` on the command line take them from another
run's results. ``make views-check`` reads each view back in the tool that consumes it, and
``make test-views`` shows that each read-back rejects a damaged view. Nothing under
``build/views/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Contents
     - Check
   * - ``gds/cootehill_atc.gds``
     - Copy of the final GDS
     - Signed off by the DRC and LVS checks of the sign-off command
   * - ``lef/cootehill_atc.lef``
     - OpenROAD abstract with the outline, the signal pins on their edges (M4 west, M5 north and
       south), VDD and VSS on the M9 straps, and obstructions over the whole outline on M1 to M8
     - Read by OpenROAD and compared with the database: size, every pin's layer, shape and
       edge, one supply shape per M9 strap, and full obstructions on M1 to M8 with none on M9
   * - ``lib/cootehill_atc_MODE_CORNER.lib``
     - Timing models for ``func``, ``shift`` and ``capture`` at SS and FF, each written in its own
       session with only that corner's libraries, from the SPEF, and from constraints without a
       driving cell on the clock ports. Every other input has the slew of its driving cell in
       place of the cell, so the arcs start at the pin
     - Read by OpenSTA in a one-instance top and timed under the mode's port constraints, driving
       cells included. The worst setup and hold slack of each port group is compared with flat
       timing of the block at the same mode and corner, taken in a session of its own.
       ``set_max_delay`` bounds from the test inputs to the controllers' synchronizers have no
       arc in a model and are compared in neither
   * - ``netlist/cootehill_atc.v``
     - Scan-inserted netlist of the routed block
     - Traced by the scan check below
   * - ``scan/cootehill_atc.stil``
     - STIL ScanStructures for the eight chains: scan-in and scan-out ports, length, domain (as an
       annotation), cell order from ``scan_in`` to ``scan_out``, and the inversion of each cell
     - Parsed and walked through the netlist from each ``scan_in``: every cell in order, its
       inversion mark and domain, each length, and no scan cell left out
   * - ``spef/cootehill_atc.spef``
     - Parasitics extracted by OpenRCX with the platform's rules. On a routed block it equals the
       flow's ``6_final.spef``
     - Read by ``read_spef``, and every driver with a load must be annotated
   * - ``sdc/cootehill_atc_MODE.sdc``
     - The sign-off constraints of each mode as written by OpenSTA after the tree is built, with
       propagated clocks
     - Read back by ``read_sdc`` in every timing model session, whose constraints differ from
       these only in the input drivers and, in ``func``, in leaving ``test_mode`` free

The kit has one set of extraction rules, so one SPEF serves both corners. A cell marked ``!`` in
the STIL file holds the complement of the bit shifted in at ``scan_in``. SDFH drives the next
stage from QN, so the marks alternate along a chain unless an inverter sits between two cells,
and ``ScanInversion`` gives the polarity at ``scan_out``.

The timing models carry no OCV derate, because ``write_timing_model`` leaves the constraints'
derates out of its arcs. The top level must derate the block's arcs itself. With the 5% derates
in both, flat slack at the port groups was 25 to 90 ps worse than the models gave, so the
comparison is made without derates, within 5 ps.

The views of signoff-11's routed block after its three ECO rounds were built and read back
(``make views`` and ``make views-check``, views-07). The LEF, SPEF and STIL read-backs pass, with
17,811 scan cells on the eight chains. The models agree with flat timing within 2.8 ps at every
input group and at every output's setup except ``tc_``, in every mode and corner, but the
comparison still fails in two places:

- Hold at every output group is 8.5 to 23.4 ps better in the models than in flat timing, because
  ``write_timing_model`` writes one clock-to-output arc per port from the latest arrival, and a
  top level times hold with it as well.
- Setup at ``tc_`` is 5.9 ps better in the models at SS and 9.5 ps at FF. The output buffer of
  ``tc_data[15]`` stands 60 um below its pin on the north edge, and its net's wire adds 15.5 ps
  at SS in flat timing without derates (384.8 ps at the pin, slew 54.1 ps, on signoff-10's block,
  whose placement signoff-11 shares). The model gives 378.8 ps with the buffer's slew (23.7 ps),
  so it leaves out part of that wire. ``tc_data[1]``, whose buffer stands 35 um from its pin,
  differs by 2.3 ps.

A top level must therefore take hold at the block's outputs and setup at ``tc_`` from flat
timing, not from the models.

The clock controller check also runs on the routed netlist (``make occ-routed``). Both controllers
are cut out of the routed block together with the tree to one register behind each, and are
simulated in Icarus with SDF delays written from the block at SS (late delays) and at FF (early
delays). The tester sequence and the checks are those of the RTL simulation. Icarus reads no
conditional SDF arc, so each arc takes its unconditional delay or, where the library has only
conditional ones, the first of them. Icarus does no timing checks, so setup and hold inside the
controllers are left to static timing. Each output edge is judged by the mode at its
``func_clk`` edge, because an edge launched before a change of ``test_mode`` still crosses the
tree afterwards. ``test_mode`` takes up to 110 ps at SS to reach the pulse gates, so an edge that
starts within 200 ps of a change may pass or be held, whole. On signoff-11's routed block it
passed at SS and at FF, with 10 seeds of 40 patterns each, 208 core and 222 fb launch-capture
pairs, as on every routed block since signoff-05. The latency at the observed registers was 287.2
and 296.5 ps at SS, 194.6 and 203.7 ps at FF (core, fb). ``make test-occ-routed`` replaces both clock gates by AND gates, which
failed at both corners as it must.

What is still open
==================

signoff-11's ``make signoff`` passed: SIGNOFF PASS from the sign-off command, with setup met by
0.017 ps at SS and hold by 4.09 ps at FF in shift (5.00 ps in func), and every own check that it
runs, the clock report included (core insertion in shift 343.3 ps at SS). The setup margin is on
one output, ``tc_data[15]``, whose path is all SLVT. Detailed routing is not bit-exact between
runs, so a rebuild can read it slightly either side of zero.

The timing models' output hold and ``tc_`` setup stay open, as above.

The hold margins inside the block are small, and hold inside a block can read a few ps worse in
flat timing at a top than in the block alone, so the top should time the block flat, with its
SPEF, before it relies on these margins.

Every figure that rests on the SRAMs' timing, the Liberty models and the port margins included,
is an estimate, because the SRAMs have typical-only views, derated by 10% at both corners.
