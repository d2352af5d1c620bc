Constraints
===========

The block is timed in three modes, each with its own entry file in ``constraints/``. The
entry file creates nothing itself. It names the mode, sources the clocks, sets the case
analysis of the mode, and then sources the port budgets and the crossing bounds.

.. list-table::
   :header-rows: 1

   * - Mode
     - Entry file
     - Case analysis
     - Clock at the registers
   * - func
     - ``func.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` and ``fb_clk``, asynchronous
   * - shift
     - ``shift.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` on both trees
   * - capture
     - ``capture.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - each functional clock through its pulse gate

The shared files are ``clocks.tcl`` (clocks, uncertainty, derates, drive and load),
``interfaces.tcl`` (port budgets by edge), ``crossings.tcl`` (bounds between the domains and
on the asynchronous inputs) and ``multicycle.tcl`` (multicycle paths inside ``core_clk``). The flow reads ``func.sdc``. All times are in ps and loads in fF,
the units of the ASAP7 Liberty files.

Clocks
------

All three clocks are created on their ports in every mode, so each mode carries the same
clock names.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Uncertainty, setup / hold (ps)
   * - ``core_clk``
     - 1000
     - 30 / 8
   * - ``fb_clk``
     - 1017.25
     - 30 / 8
   * - ``scan_clk``
     - 10000
     - 30 / 8

Cells and nets carry a 5% derate early and late. The four SRAM macros have only a typical
view, so their cell delays carry 10%.

The files are read before and after the clock tree. Once the flow has set
``::clock_tree_built`` to 1, every clock is propagated. Before that, the clocks are ideal with
260 ps of latency, which is the insertion that the core tree is built to at SS. Placement then
already sees port paths timed from the clock at the pin.

Port budgets
------------

Every budget counts from the clock at the block pin. Every input is driven by
``BUFx2_ASAP7_75t_R``, the clock ports included, and every output drives 5 fF, so the clock
reaches the pin 9.7 ps after its ideal edge at SS (sign-off's reading of signoff-08). Input
setup and output hold therefore count from 10 ps after the ideal edge: each input's maximum is
its budget plus 10 ps, and each output's minimum is -10 ps. Input hold and output setup count
from the ideal edge, which is stricter than the pin by the same amount and is the edge that
sign-off reads the budgets against. Input minimums are 0 and output maximums are the budgets.
No reference pin is used. OpenSTA reads a clock port given as the reference ahead of its driving
cell, and a reference on the port's first cell would ease input hold and output setup by the
driver's delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock (func, capture)
     - Input (ps)
     - Output (ps)
   * - ``smp_*``
     - ``fb_clk``
     - 450
     -
   * - ``cx_*``
     - ``core_clk``
     - 400
     - 400
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 500
     - 500
   * - ``tc_*``
     - ``core_clk``
     - 550
     - 550
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``fb_clk``
     - 305.2
     - 305.2
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - ``core_clk``
     - 300
     - 300
   * - ``scan_en``, ``test_mode``
     - ``scan_clk``
     - 3000
     -

In shift every register runs on ``scan_clk``, so every functional and scan port is timed
against it at 30% of its period (3000 ps).

Outside shift the chains hold functional registers, so a scan pin is timed against the
domain of its chain (chains 0 and 1 in the fb domain). Timing ``scan_out`` against
``scan_clk`` in func mode would make a 1 GHz path end on a 10 ns clock, which no period
relation can meet. Note that ``scan_out`` then needs its last chain flop near the west edge.

The clock ports, both resets and ``test_cap_core`` and ``test_cap_fb`` have no port delay.
They are asynchronous and are bounded as crossings instead.

Crossings
---------

There are no clock groups. Each path between ``core_clk`` and ``fb_clk`` gets
``set_max_delay -ignore_clock_latency`` of one destination period (1000 ps into the core
domain, 1017.25 ps into the fb domain) and ``set_false_path -hold``. The bound keeps the
settling time of each synchronizer and the spread between the bits of a pointer or a held word
under one cycle. Each bound is named from the launching registers.

A Gray pointer can step on successive edges of its own clock. Its bits then spread by the path
bound plus the launch skew, and two steps must never be in flight on different bits at once,
so the pointer bound is also held to the launching period less the 80 ps skew limit within a
domain. That gives 937.25 ps for the write pointer (launched on ``fb_clk``) and 920 ps for the
read pointer (launched on ``core_clk``).

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Why it is safe
   * - FIFO write pointer
     - ``u_fifo.wr_gray``, ``u_fifo.wr_ptr``
     - ``u_fifo.u_wr_gray_sync.sync_ff1``
     - Gray code, one bit changes per write
   * - FIFO read pointer
     - ``u_fifo.rd_gray``, ``u_fifo.rd_ptr``
     - ``u_fifo.u_rd_gray_sync.sync_ff1``
     - Gray code, one bit changes per read
   * - FIFO words
     - ``u_fifo.storage_entry*.word``
     - core registers
     - read only after the synchronized write pointer has passed them
   * - Capture request
     - ``u_sequencer.req``
     - ``u_capture.u_req_sync.sync_ff1``
     - four-phase level
   * - Request data
     - ``u_sequencer.req_data``
     - fb registers
     - held while the request is high
   * - Acknowledge
     - ``u_capture.ack_q``
     - ``u_sequencer.u_sync_ack.sync_ff1``
     - four-phase level
   * - Status request, acknowledge
     - ``u_capture.st_req_q``, ``u_sequencer.st_ack``
     - their ``sync_ff1``
     - four-phase levels
   * - Status code
     - ``u_capture.status_code``
     - core registers
     - held while the status request is high
   * - Peer resets
     - ``u_rst_fb.rst_q``, ``u_rst_core.rst_q``
     - ``u_sync_peer_core.sync_ff1``, ``u_sync_peer_fb.sync_ff1``
     - two-flop synchronizer

The top Gray bit of each pointer may be merged with the binary pointer by synthesis, so the
pointer bounds start from both register groups.

``core_rst_n`` and ``fb_rst_n`` are bounded to the first stage of their reset synchronizer, and
``test_cap_core`` and ``test_cap_fb`` to the first stage of the synchronizer inside each clock
controller. All four have no port delay, so the bound is the whole on-chip delay.

In shift both trees run on ``scan_clk`` and these bounds then lie inside one clock. They are
kept, because every one ends on a non-scan synchronizer or on a scan flop with its D input
deselected, whose captured value is never shifted out.

Crossings in shift mode
~~~~~~~~~~~~~~~~~~~~~~~

A false path inside one clock needs a proof or a testbench assertion, and in shift every
``set_false_path -hold`` of the crossings is one. We prove them on the layout. Every register
that one of them ends on must be of one of the first two kinds below.

.. list-table::
   :header-rows: 1

   * - Reached element
     - Condition in shift
   * - Scan flop (``SDFH``)
     - SE is traced back to ``scan_en`` through buffers and inverters only, with an even number
       of inversions, so the flop samples SI and its D value is never captured.
   * - Non-scan flop (synchronizer stage)
     - Its fan-out, through logic and further non-scan flops, ends only on D pins of scan flops
       that meet the row above.
   * - Clock gate enable on that fan-out
     - The gate's SE is traced to ``scan_en`` in the same way, or case analysis stops the gated
       clock before any register.

The fan-out of a non-scan flop must never reach an SI or SE pin, a clock or asynchronous pin, a
macro or an output port. The value that such a flop captures in shift then never reaches a chain
or a port, so a hold race on it cannot be observed. A gate whose SE comes from ``scan_en`` passes
its clock whatever the enable. The pulse gates of the clock controllers have SE tied low, and
they meet the second condition because the clock select drops their output in shift. The fan-out
is traced in the timing graph under the case analysis of ``shift.sdc``, so arcs that
``test_mode`` and ``scan_en`` hold are not followed.

``shift.sdc`` has one false path of its own: from ``smp_data`` to the 96 capture registers
``u_capture.sample``. Each is a scan flop that ``smp_data`` reaches at D alone, so in shift its D
input is deselected, and the timing of the sample bus matters only in the functional and capture
modes, where it is met. The path is cut for setup as well as hold, because sign-off's
``constrained`` check rejects a port that is timed for setup with its hold cut (seen in the
early run of CI on 38f1a47). The sample bus is padded against the fb tree's functional
arrival, and in shift the tree's ``scan_clk`` leg clocks these registers about 17 ps later at FF,
which left 46 of the 47 hold misses in shift on eco-03's block (the other, at ``scan_in[1]``, is
padded). Its endpoints go through the same proof.

``scripts/shift_exceptions.tcl`` makes the check. It reads ``shift.sdc`` as it stands and
records every hold false path with the objects that the patterns of the mode file return, so
the proof covers the same registers as timing. A ``-to`` clock stands for the registers of that
clock's domain that the launching registers reach. The script lists the endpoints of each false
path, prints a count for each class and ends with ``SHIFT EXCEPTIONS PASS`` or
``SHIFT EXCEPTIONS FAIL``. It fails on any unproven endpoint, on a pattern that matches nothing,
on a false path without endpoints, and when the database or a Liberty file is missing. It runs on
a placed or routed database, by default ``3_place.odb`` of the base variant::

    make check-shift-exceptions
    SHIFT_ODB=<database> openroad -exit -no_init -no_splash -threads 1 scripts/shift_exceptions.tcl

``make test-check-shift-exceptions`` breaks the argument twice in a copy of the placed database.
The output of the capture request synchronizer is moved onto the SI pin of a capture flop, and
the SE pin of one sequencer flop that the status code reaches is tied low. The check must fail on
both.

Multicycle paths
----------------

One group of paths inside ``core_clk`` has two cycles, in every mode. In the back substitution
the shift field of the reciprocal (``u_back_subst.recip``) sets how far each scale product is
shifted before it is rounded and stored in ``internal_i`` and ``internal_q``. The reciprocal is
loaded with the diagonal in phase 1 of a 15-cycle read step, and the scale product of that row
is stored near the end of the step, so the reciprocal has been stable for 12 edges whenever a
scale result is stored. The path gets ``set_multicycle_path -setup 2`` and ``-hold 1``, which
keeps the hold check on the launching edge. At global route of signoff-04 these were 396 of the
605 core endpoints more than 20 ps short at SS.

``tests/formal/back_subst_recip.sby`` proves the property on ``atc_back_subst`` with its outputs
left open. A checker bound into the module asserts that no scale result is stored within one
edge of a reciprocal load. ``make formal`` runs three tasks. The proof (PDR) must pass, a cover
must reach a stored scale result, and the same assertion over 13 edges must fail, since the
schedule gives 12.

In capture mode the pair of pulses is one functional period apart, so an at-speed pattern that
loads a new reciprocal and stores a scale result on the capture pulse would fail on silicon. The
pattern generator must read ``capture.sdc`` with this exception and mask such captures, as the
integration notes say.

Scan enable
-----------

``scan_en`` is held by case analysis in every mode, at 1 in shift and at 0 otherwise. Its own
transition is therefore not timed. The tester changes ``scan_en`` only while ``scan_clk`` is
low, and the capture pair comes three to five functional cycles after it falls, which the clock
controller simulation covers.

Note that OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1. In shift
this leaves the registers behind every ``atc_clock_gate`` untimed in a plain OpenSTA session.
The sign-off timing does time them. The controllers' own pulse gates have SE tied low, so the
case analysis acts only on the clock select of each controller.

Checks
------

The mode files were read on a synthesized netlist with ``check_setup -verbose`` and
``report_checks -unconstrained`` in OpenSTA, and with the early sign-off run. Every path
between ``core_clk`` and ``fb_clk`` ends under a bound in func and capture (73 endpoints into
the fb domain, 249 into the core domain), and shift has no path between the clocks.
