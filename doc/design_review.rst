============================
Cootehill-ATC design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it by hand (area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock, reset and
power plans, and the design's own hazards) and reported only faults they could show with a
failing case. DR-01 to DR-11 are their faults. SR-1 to SR-4 came from a second review of the
changes made after the plan. CR-1 to CR-5 came from the review of the corrections after the first
full pass. OB-1 to OB-7 came from a review of the output buffers and of the
pulse gate in the functional path. Every fix is in the specification except DR-08.

A fault counts as covered only once the test or run in the last column passes. Entries marked
planned name a run of the flow or a test that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - The capture request was a toggle. After one capture the core side holds 1. ``fb_rst_n``
       alone clears the fb side's copy to 0, so on release the fb side sees a change and arms a
       capture of the old branch. A core reset alone after an odd number of requests does the
       same from the other side.
     - high
     - Capture requests and capture status use a four-phase level handshake with held data.
       Both levels and their synchronizers are cleared by the reset of either domain.
     - Bench run ``reset_min`` (each reset alone and both together at the minimum length, in
       every cycle of the arm and status transfers, after odd and even capture counts, with
       markers offered while idle), and ``reset_traffic``
   * - DR-02
     - ``core_rst_n`` falls with beat 1 of a 3-beat response pending and ``m_axis_tvalid``
       drops, so the control cluster takes the next header as beat 1. An export cut after 3 of
       its beats leaves the actuator counting from 3.
     - high
     - ``core_rst_n`` is also the reset of the far ends of the packet, export and tuner command
       links. The integration notes require them to drop an open packet, a partial set or an
       offered command, and a request accepted before a core reset gets no response.
     - Bench run ``reset_traffic`` (core reset in mid-request, mid-response and mid-export, with
       far-end models that follow the integration notes, then checks that the next packet and
       set are whole and correct)
   * - DR-03
     - ``core_rst_n`` falls at 10.30 ns. An internal reset asserted asynchronously reaches the
       synchronous-reset ``s_axis_tready`` only at the 11.00 ns edge, where a beat is taken and
       lost. The same net reaches thousands of flops between edges, so a set write can tear
       between ``coef_lo`` and ``coef_hi``.
     - high
     - Each internal reset changes only on a clock edge (two synchronizer flops, then a
       distribution flop), so it is a timed path. Port handshake registers take ``rst_port``,
       which asserts one cycle earlier and releases with the logic behind them.
     - Bench check in every run that no handshake completes in the reset window of the
       interface document. The reset runs pass on the synthesized and the routed netlist, and
       the reset net is timed as an ordinary path with no unconstrained endpoint (signoff-01,
       gatesim and constrained).
   * - DR-04
     - In func, ``scan_en`` at a 3 ns input delay on ``scan_clk`` reached every SE pin on
       ``core_clk`` (about −2.1 ns). ``scan_en`` and ``test_cap_*`` feed the controllers' pulse
       flops, which are clocked about 220 ps ahead of the core tree's mean and fail the 50 ps
       port-skew rule. A chain stitched through a synchronizer's first stage breaks the crossing.
     - medium
     - ``scan_en`` is 0 by case analysis in func and capture. ``scan_en`` and ``test_cap_*``
       pass through two-flop synchronizers in each controller and are bounded as asynchronous
       inputs. Every synchronizer flop is non-scan. The skew and insertion scripts count the
       tree's sinks and report the controller flops apart.
     - Clock controller simulation with ``scan_en`` falling at random phases, the early sign-off
       run in CI, and the crossings check on the routed netlist, which passes with 2,852
       crossings (signoff-01, and again in signoff-03). The controller flops are reported apart
       by the clock report.
   * - DR-05
     - Branch 2 is muted and every forward sample is 0. Both accumulators are 0, the divider
       gives an arbitrary Γ, the tuner steps and writes it back, 512 zero rows leave R at zero,
       and back substitution overwrites set (2, region) with garbage that is then exported.
     - high
     - Below FWD_FLOOR the capture ends as LOW_SIGNAL with no step, write-back or refit. Back
       substitution writes a set only if every diagonal element clears DIAG_FLOOR.
     - Bench run ``low_signal`` (zero and near-floor power on both sides of the floor: status,
       no ``tc_valid``, unchanged table entry and stored set). QR unit simulation against the
       model with a set floor. Planned: a bench capture that ends as DIAG_FLOOR.
   * - DR-06
     - An entry stamped at capture 1,000 reads age 0 again at capture 66,536, about 3 s at the
       fastest capture rate, so the search takes a stale reflection for a fresh one.
     - high
     - Every capture scrubs one entry, walking all 512, and sets the stale flag at an age of
       32,768 or more. A measurement or a table load clears it. TBL_WRITE loads the age, so the
       case can be set up from the ports.
     - Bench run ``stale_scrub`` (entries loaded with old ages go stale as the scrub visits them,
       read back with saturated age, and are explored, not trusted, by the search)
   * - DR-07
     - The 24-cycle latency starts inside the block at the last FIFO pop, which the testbench
       cannot probe. From the last ``smp_`` sample the port-to-port time is about 1,068 cycles.
     - medium
     - TUNE_LATENCY counts the latency of every capture and is read by packet. The bench also
       checks the bound from the last recorded sample that the interface document derives.
       ``refit_cycles`` runs from ``tc_valid`` to the first ``cx_valid`` of the new set.
     - Bench run ``workload`` (``FIGURE tune_latency_cycles`` and ``FIGURE refit_cycles``
       against the goals of 24 and 47,000), and in every run the port bound and the limit of 24
       on TUNE_LATENCY for every capture whose command found ``tc_`` empty
   * - DR-08
     - The locked cell limit of 96,000 lets a netlist of up to 144,000 cells pass, where the
       requirement says about 48,000.
     - medium
     - Not changed. The locked value is a ceiling, not the target, because synthesis settings
       alone move the count by about half and the lock cannot be mended later. The size is
       tracked against 48,000, and ``ROTATION_UNITS`` is set to come nearest to it.
     - Planned: the README's size row from each placed run
   * - DR-09
     - SDFH has only QN, so the output stage is flop, inverter and port buffer (95 to 120 ps),
       and the port driver adds about 25 ps. With a 290 ps tree, ``tc_`` arrives at
       (25 + 290 + 95) x 1.05 = 430 ps against 420 ps.
     - medium
     - The core tree is built to 260 ps or less at SS with SLVT clock buffers, and the north
       port registers take up to 40 ps of early clock inside the 50 ps port-skew allowance,
       giving 383 ps.
     - Setup at SS on the outputs in every routed run and the insertion script per domain. Not
       met in signoff-01: the core tree is 398 ps at its mean, not 260, and ``tc_valid`` misses
       by 165 ps in func and 245 ps in capture, with 150 of 158 outputs failing at SS. Not met
       in signoff-03 either: with a second setup pass on the outputs after the tree, the core
       mean is 346 ps and the worst output (``m_axis_tdata[60]``) misses by 113 ps in func and
       190 ps in capture, 84 of 158 failing at SS in func.
   * - DR-10
     - Three 16.72 um capture macros and two channels need 79.2 um of a 78 um strip, leaving
       ``cap_rev`` 3.8 um of rows. Two 64x256 macros staggered in an 80 um band overlap by
       13.6 um, with 256 read pins facing a 7.5 um channel.
     - medium
     - Macros stand in two columns along the long edges in data-flow order (``cap_rev`` moves
       north of ``cap_ref``). Opposite macros leave a channel of at least 25 um, and the two
       64x256 macros never overlap in height.
     - The CI floorplan check (pin sides, orientations, channel widths) with its failing case,
       no global-route overflow in grt-02 to grt-04, and the routed layout picture of
       signoff-03 in the README
   * - DR-11
     - The fast-corner tree is about 180 ps, so an input with a 0 ps minimum delay timed from
       the pin needs about 215 ps of delay at FF, not 150 ps. That padding is about 320 ps at
       SS, where hold must also hold.
     - medium
     - We budget 215 ps at FF and 320 ps at SS. The 500 ps inputs keep about 300 ps of setup
       slack.
     - Hold at FF and SS, and setup at SS, on every input in every routed run. Not met in
       signoff-01: with the larger tree, hold repair padded the inputs for FF, and the same
       padding then costs ``tc_ready`` 288 ps of setup at SS, while hold still misses by
       115 ps at FF in func and 177 ps in shift on ``s_axis_tdata`` and ``smp_data``. Not met
       in signoff-03: setup at SS misses by 156 ps on ``m_axis_tready``, and hold by 110 ps at
       FF in func and 179 ps at FF in shift on the same input.
   * - SR-1
     - A refit for branch 1 in region 3 finishes after the tuner has moved the branch to region
       4. Exporting it with a swap makes the actuator run region 3's coefficients on a tuner in
       region 4, and nothing exported the stored set of region 4 when the tuner moved.
     - high
     - On every region change the stored set of the new region is exported with a swap. A
       refitted set is exported only while its region is still in force. Every export starts
       with a header beat holding branch and region.
     - Bench run ``second_review``
   * - SR-2
     - After a core reset the block's copy of each branch's tuner state is lost while the tuner
       keeps its setting. The next capture measures the real state but writes Γ into the entry
       of state 0 and steps from there, corrupting good entries.
     - high
     - Captures of a branch are refused with STATE_UNKNOWN until a SET_STATE has supplied its
       state and the tuner command has been accepted on ``tc_``.
     - Bench run ``after_reset``
   * - SR-3
     - An armed capture waits for a marker forever and cannot be withdrawn, so the block stays
       busy. If the feedback receiver moves to another branch before the marker, the capture
       records that branch's samples under the armed branch.
     - high
     - ARM_TIMEOUT ends an armed capture after a set number of fb cycles, and CANCEL disarms it.
       Both disarm the feedback side through the request handshake and report TIMEOUT or
       CANCELLED. A CANCEL after recording has started is ignored.
     - Bench run ``arm``
   * - SR-4
     - A core reset restarts the capture counter at 0. An entry stamped at 60,000 then reads
       age 5,536 after the reset, and one stamped at 10 reads a huge age, so old entries look
       fresh and fresh ones stale.
     - high
     - After every core reset a sweep sets the stale flag in all 512 entries before any capture
       or table access is served, which answer BUSY meanwhile.
     - Bench run ``after_reset``
   * - CR-1
     - Beat k is on the ``m_axis_`` pins and ``m_axis_tready`` is high, so the receiver takes k
       at the edge that ends the cycle. If ready only enters a register, the output register
       cannot use it at that edge. Keeping k sends it twice, advancing loses it when ready was
       low, and dropping ``m_axis_tvalid`` breaks the handshake rule. ``cx_`` (where a repeated
       beat shifts a coefficient set) and ``tc_`` fail the same way.
     - high
     - Each ready input drives only the load enables of its link's output register and of one
       spare register beside it. The logic behind them sees the spare register's state.
     - Bench run ``ready`` (each ready high in every even cycle, then every odd cycle, then at
       random, with every beat of the three links checked against the model, the stream rules,
       a wait on each ready required, and both figures held to their goals), and the extra run
       ``ready`` with seed 2. Setup at SS and hold at FF on the three ready inputs in every
       routed run.
   * - CR-2
     - In signoff-03 one input path holds at -110 ps in func and -179 ps in shift at FF, so the
       shift clock reaches that register 69 ps later. Padding sized to the functional tree leaves
       the shift case short, and the shift-only delay on the fb leg makes the ``smp_`` registers
       later still.
     - medium-high
     - Hold is repaired with the test inputs free, so the padding of each input is sized against
       the later of its functional and shift arrivals. A shift path may instead be excepted only
       where a proof shows that it ends on a D pin that ``scan_en`` deselects.
     - Hold at FF in func, shift and capture and setup at SS on every input, in every routed run
       (sign-off ``slack``); the shift exception proof (``make check-shift-exceptions``), seen to
       fail on a bad input (``make test-check-shift-exceptions``). Planned for the next routed run.
   * - CR-3
     - The ``tc_`` budget took a 95 ps output stage, where signoff-03 measured 112 ps or more,
       which leaves 3 ps at a 260 ps register clock. The pulse gate that now enters the functional
       path cost 64 to 73 ps at the ports in capture.
     - medium-high
     - Budget with the measured stage, so the north port registers need their clock at 263 ps or
       less. Every cell from an output's register to its pin is SLVT, the north port registers
       take their clock from as high up the tree as the port-skew allowance lets, and the clock
       report splits the insertion into controller, trunk and local tree.
     - The clock report's split against the plan (cts-12) and ``tc_`` output slack at SS in func
       and capture in every routed run. Planned for the next routed run.
   * - CR-4
     - With one trunk-layer RC for every clock net, a 60 um leaf to 20 clock pins estimates at
       7 ps, but routed on M3 or M2 it is 21 to 29 ps with twice the slew, so the repairs after
       the tree miss 14 to 22 ps and split too few leaves.
     - medium
     - The global router puts every non-leaf clock net on M6 and M7, and the estimate gives those
       nets M7's RC at double width. Leaf nets keep the signal RC, since the estimate gives the
       clock RC to non-leaf nets only.
     - ``make clock-calibration`` on the routed block of signoff-05, every register clock pin
       and its SPEF (every clock driver annotated): the estimate reads the mean arrival 17.7 ps
       short and the 50 latest sinks 18.1 ps short, slew 1.8 ps low, against 59 ps long with
       M5's RC for every clock net. The estimate is within 20 ps but early, so hold repair after
       the tree sees the clocks too early by about that much.
   * - CR-5
     - The project's copy of the limits still named the old latency goal and had no outline goal,
       so the lock check failed and the outline was not held by the runs.
     - low
     - The locked file is copied unchanged.
     - ``signoff run --only lock`` in CI (``make ci-signoff``), passed.

The reviewers also checked and agreed the capture and FIFO widths, the 44-bit accumulators, 90
rotations per row, the growth of R within Q9.22, the bank capacities, the coefficient set layout,
the tuner latency (22 of 24 cycles), the refit tail, the macro area of 9,292 um², the pin counts
per edge, the repeated-wire delays, the SRAM clock-to-output with derate, the drift of the
shift-mode balance, the FIFO's sustained rate at 983.04 MHz, and the locked periods,
uncertainties, port budgets, modes, layers, IR limit, SRAM powers and goals. They did not check
the cell areas per unit, IR drop beyond a scaled estimate, or whether each one-cycle datapath
stage closes.

Output buffers and pulse gate
=============================

The change that ends the ``m_axis_``, ``cx_`` and ``tc_`` links in two-entry output buffers and
passes the functional clock through the controllers' pulse gate was reviewed against the
requirements and the changed specification. The reviewer worked every case by hand and found no
high fault. The buffer's next-state rules, the ready patterns, the handshake and reset rules, the
fan-out counts, the tuner latency, the refit arithmetic, the output budgets and both handovers
with SE tied low were checked and agreed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - OB-1
     - ``tc_ready`` holds the search command of capture N (state Y to Z) in ``tc_`` through
       refit N, and an ARM for the same branch then finds the state still at Y. The capture
       prefetches Y's neighbours, the tuner steps to Z in mid-recording, and the write-back
       lands in the wrong entry. The same holds for a waiting SET_STATE and for the cycle
       between the transfer and the branch-state update.
     - medium
     - The RTL already drops the branch from ``state_known`` through the flop
       ``command_pending`` from the decision or SET_STATE until the edge after the transfer, so
       the ARM is refused with STATE_UNKNOWN. The specification now states the rule.
     - Tuner unit test, which holds the command, arms with it in the output register and in the
       cycle after the transfer, then searches from the new state. Passed, and a copy without
       ``command_pending`` fails it. Bench run ``arm_held`` (the search command held in the
       output register through its refit, then in the spare register behind a SET_STATE, every
       ARM for the branch refused with STATE_UNKNOWN, and the next capture searching from the new
       state). Passed. It fails with ``command_pending`` left out of ``state_known`` and with the
       ``tc_`` output register taking the pushed word instead of the spare word.
   * - OB-2
     - ``test_mode`` reaches the pulse gate's enable unsynchronized. A change within the latch's
       window at a rising edge can leave it metastable and put a runt of any width on the tree,
       which no timing check sees because case analysis holds ``test_mode``.
     - medium
     - A rule and not a synchronizer, so the functional clock still needs no wait at power-up.
       ``test_mode`` changes only while both reset pins are asserted, and both stay asserted for
       the minimum reset length after it settles, so a runt reaches only registers that the
       reset clears again.
     - ``test_mode`` case of the controller simulation, 10 ps steps through one fb period with a
       gate model that gives runts near an edge. Passed, all 33 runts inside the reset window,
       and its self-test with the resets released fails.
   * - OB-3
     - The pulse gate's SE pin was not specified. Tied to ``scan_en`` like ``atc_clock_gate``, the
       gate is open in shift, and a fall of ``scan_en`` in a high phase passes a truncated pulse
       through the mux ahead of the launch pulse.
     - medium
     - SE is tied low in the RTL, and the specification says so and that scan insertion must
       keep it tied.
     - The controller simulation, on the wrapper with cell models and ``scan_en`` falling at
       random phases. Passed. The floorplan and scan check requires a tie-low cell on the SE pin
       of both pulse gates of the placed netlist and ``scan_en`` on every other gate's SE. It
       passes on the placed database of signoff-04 and fails when the core pulse gate's SE is
       moved to ``scan_en`` (``make test-check-floorplan``). A ``dont_touch`` on the wrapper is
       not done.
   * - OB-4
     - No listed run fills a spare register. Loading the output register from the pushed word
       instead of the spare word, or resetting the spare register with ``rst``, passes every run.
     - medium
     - The specification lists the ready patterns, the reset cases with both entries full and
       the port and tuner-side checks that the bench needs on all three links.
     - Bench runs ``buffers`` (each link with ready held low for 100 cycles while the source
       pushes, toggling after a pile-up, random at 50% and 10%) and ``reset_held`` (a core reset
       with both entries of each link full, with ready low through the reset and high on the
       ``rst_port`` edge). Passed. The output register taking the pushed word fails ``buffers``
       on all three links, and a spare flag kept through the reset fails ``reset_held`` on all
       three. Clearing the spare flag with ``rst`` instead of ``rst_port`` changes no port, as
       the specification shows, and passes every run. Note that ``ready``, ``packets`` and
       ``arm`` already fail the pushed-word patch. Every run also fails a cycle lost inside a
       response or an export, so a buffer that halves the rate of ``m_axis_`` or ``cx_``, which
       passed every run before, now fails every run but ``shift``. The rate of ``tc_`` and a push in the
       first cycle after a reset are not checked.
   * - OB-5
     - No rule said when ``test_cap_*`` may change. If it rises as ``scan_en`` falls, the counter
       sees it too late. The controller simulation randomized only the fall of ``scan_en``.
     - low
     - ``test_cap_*`` changes only while ``scan_en`` is high, at least three ``fb_clk`` periods
       before ``scan_en`` falls, and the counter samples it once.
     - Controller simulation with ``scan_en`` rising and the ``test_cap`` change randomized
       within the rule. Passed, and its self-test with a late ``test_cap`` fails. The
       ``scan_en`` margin against the fb controller's delayed ``scan_clk`` and a gating check
       on both AO22 cells are planned.
   * - OB-6
     - ``rst_port`` empties the ``tc_`` output register one edge before ``rst``, and the sequence
       copies read that as a transfer. Only the priority of ``rst`` drops the branch-state,
       region and export updates, and a register kept over reset would take a false
       acceptance.
     - low
     - Every register acting on the evidence takes ``rst`` with priority, as the RTL does, and
       the specification now requires it and gives the reset of ``tc_sequence`` and its copies.
     - Four-state reset simulation, which holds the ready inputs high and so carries no
       waiting ``tc_`` command. Passed. Bench run ``reset_held``, which resets the core with
       SET_STATE commands and then a search command held in ``tc_`` by ``tc_ready``, and expects
       ``tc_valid`` low in the reset window, no state known, no export, and an export for every
       branch's first command after the reset. Passed. It fails when the region in force is kept
       over reset and loaded on every acceptance, which takes the dropped command as accepted.
   * - OB-7
     - The ready budgets left out the 40 ps early tap of the north output registers (38 ps less
       at SS), ``cx_ready`` had no budget, "port buffer" named both the two-entry buffer and the
       BUFx2 driver, the floorplan table still named pin registers, and the refit figure was
       not tied to the changed RTL.
     - low
     - ``m_axis_tready`` keeps about 207 ps, ``tc_ready`` 157 ps and ``cx_ready`` 472 ps before
       routing. The two-entry buffers are now output buffers, and the floorplan table names them.
       The loads of ``tc_valid_q`` behind the pin should take an inverter of their own, which
       is not done yet.
     - Bench ``workload`` run, 46,706 refit cycles with the buffers in place. Passed. STA on the
       three ready inputs with the early tap is planned for the next routed run.
