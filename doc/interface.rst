=======================
Cootehill-ATC interface
=======================

Cootehill-ATC is reached through three links on ``core_clk`` and one input bus on ``fb_clk``.
The radio control cluster sends request packets and receives response packets on two AXI4-Stream
ports at the north edge. The block sends tuner commands north to the front-end control master,
takes feedback samples from the TX front end at the south edge, and exports coefficient sets
south to the DPD actuator. This document gives everything that can be observed at these ports,
fully enough to verify the block from.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.000 ns
   * - ``fb_clk``
     - in
     - 1
     -
     - Feedback sample clock, 1.01725 ns (983.04 MHz), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``fb_rst_n``
     - in
     - 1
     - async
     - Feedback domain reset, active low
   * - ``smp_data``
     - in
     - 96
     - fb
     - Sample triple: [15:0] ref_i, [31:16] ref_q, [47:32] fwd_i, [63:48] fwd_q, [79:64] rev_i,
       [95:80] rev_q, each Q1.15
   * - ``smp_valid``
     - in
     - 1
     - fb
     - Sample strobe
   * - ``smp_marker``
     - in
     - 1
     - fb
     - Capture alignment marker, meaningful only with ``smp_valid``
   * - ``cx_data``
     - out
     - 64
     - core
     - Export beat
   * - ``cx_valid``
     - out
     - 1
     - core
     -
   * - ``cx_swap``
     - out
     - 1
     - core
     - High on the last beat of a set
   * - ``cx_ready``
     - in
     - 1
     - core
     -
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - Request beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a request
   * - ``s_axis_tready``
     - out
     - 1
     - core
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - Response beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - Last beat of a response
   * - ``m_axis_tready``
     - in
     - 1
     - core
     -
   * - ``tc_data``
     - out
     - 16
     - core
     - Tuner command {branch[1:0], series_code[6:0], shunt_code[6:0]}
   * - ``tc_valid``
     - out
     - 1
     - core
     -
   * - ``tc_ready``
     - in
     - 1
     - core
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 10 ns
   * - ``scan_en``
     - in
     - 1
     - async
     - Scan enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode
   * - ``test_cap_core``
     - in
     - 1
     - async
     - Enables the core controller's capture pulse pair
   * - ``test_cap_fb``
     - in
     - 1
     - async
     - Enables the fb controller's capture pulse pair
   * - ``scan_in``
     - in
     - 8
     - scan
     - Chains 0 and 1 fb domain, 2 to 7 core domain
   * - ``scan_out``
     - out
     - 8
     - scan
     - Chain outputs

The top module is ``cootehill_atc`` with the parameter ``ROTATION_UNITS`` (1 or 2), which changes
no port and no behaviour at the ports other than the refit time.

Every functional input goes straight into the port register that takes it, and every output,
``s_axis_tready`` included, comes straight from a flop. The ready inputs (``m_axis_tready``,
``cx_ready``, ``tc_ready``) are the load enables of their output registers, so no output depends
combinationally on an input.

Port timing
-----------

Delays are relative to the clock at the block pin, with a minimum of 0 ps. Every input is
driven by a BUFx2_ASAP7_75t_R and every output is loaded with 5 fF. The resets and
``test_cap_*`` are asynchronous and have no port delay.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Clock
     - Input max
     - Output max
     - Modes
   * - ``smp_*``
     - ``fb_clk``
     - 450 ps
     -
     - func, capture
   * - ``cx_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - func, capture
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 500 ps
     - 500 ps
     - func, capture
   * - ``tc_*``
     - ``core_clk``
     - 550 ps
     - 550 ps
     - func, capture
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``fb_clk``
     - 30%
     - 30%
     - func, capture
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - ``core_clk``
     - 30%
     - 30%
     - func, capture
   * - ``scan_en``, ``test_mode``
     - ``scan_clk``
     - 30%
     -
     - all
   * - Every port but the clocks, resets and ``test_cap_*``
     - ``scan_clk``
     - 30%
     - 30%
     - shift

Handshakes
----------

``s_axis_``, ``m_axis_``, ``tc_`` and ``cx_`` follow the AXI4-Stream rules. A beat is transferred
at a rising edge of ``core_clk`` at which valid and ready are both high. Once the block raises a
valid it holds it, with its data, until the transfer, except when ``core_rst_n`` is asserted (see
`Resets`_). The block may hold a ready low for any number of cycles.

Request packets
===============

A request is one or more 64-bit beats on ``s_axis_``, with ``s_axis_tlast`` on the last.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [63:56]
     - Opcode
   * - [55:48]
     - Tag, echoed in the response
   * - [47:0]
     - Argument. Bits above those named below are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 10 10 38

   * - Opcode
     - Name
     - Argument
     - Request beats
     - Response data beats
     - Action
   * - 0x01
     - REG_WRITE
     - [7:0] register
     - 2
     - 0
     - Write beat 1 into the register
   * - 0x02
     - REG_READ
     - [7:0] register
     - 1
     - 1
     - Read the register
   * - 0x03
     - TBL_WRITE
     - [8:0] entry
     - 2
     - 0
     - Write the table word in beat 1
   * - 0x04
     - TBL_READ
     - [8:0] entry
     - 1
     - 1
     - Read the table word
   * - 0x05
     - COEF_WRITE
     - [5:0] set
     - 7
     - 0
     - Store the set in beats 1 to 6
   * - 0x06
     - COEF_READ
     - [5:0] set
     - 1
     - 6
     - Read the set
   * - 0x07
     - CAPTURE
     - [1:0] branch
     - 1
     - 0
     - Arm a capture of the branch
   * - 0x08
     - CANCEL
     - none
     - 1
     - 0
     - Disarm an armed capture
   * - 0x09
     - SET_STATE
     - [8:0] entry
     - 1
     - 0
     - Put the branch into the state and send its tuner command
   * - 0x0A
     - EXPORT
     - [5:0] set
     - 1
     - 0
     - Export the stored set on ``cx_``

A table entry is addressed as {branch[1:0], state[6:0]} with state = {series_index[3:0],
shunt_index[2:0]}, and a coefficient set as {branch[1:0], region[3:0]}, where the region is the
series index.

Responses
---------

Every request gets exactly one response, and responses leave in request order. The only
exception is a request cut off by a core reset (see `Resets`_). The block serves one request at a
time. A response is a header beat, followed by the data beats of the table above
only when the status is OK. ``m_axis_tlast`` marks the last beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [63:56]
     - Opcode of the request, also when unknown
   * - [55:48]
     - Tag of the request
   * - [47:40]
     - Status
   * - [39:0]
     - 0

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Status
     - Name
     - Cause
   * - 0x00
     - OK
     -
   * - 0x01
     - BAD_OPCODE
     - Opcode not in the table, whatever the length
   * - 0x02
     - BAD_LENGTH
     - Known opcode, but the number of beats up to ``s_axis_tlast`` differs from the table
   * - 0x03
     - BUSY
     - The resource is in use (see `Requests that meet`_ and `Resets`_)
   * - 0x04
     - STATE_UNKNOWN
     - CAPTURE for a branch whose state is not known
   * - 0x05
     - BAD_ARGUMENT
     - REG_READ of an undefined address, REG_WRITE to an undefined or read-only address

With several faults the first of BAD_OPCODE, BAD_LENGTH, BAD_ARGUMENT, BUSY and STATE_UNKNOWN is
answered.

A request is answered after its last beat, so a short packet is answered when its
``s_axis_tlast`` arrives and the surplus beats of a long one are taken and dropped. A request
answered with a status other than OK has no other effect.

The request input holds two beats beyond the one being parsed. After that ``s_axis_tready`` stays
low until the response has been handed to the output register.

Registers
=========

Registers are 64 bits wide at 8-bit addresses. Writes keep only the defined bits, and undefined
bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 26 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x0000_0000_A7C0_0001
     - Constant
   * - 0x01
     - FWD_FLOOR
     - RW
     - 0x0000_0000_0010_0000
     - [43:0] forward-energy floor, compared with the 44-bit Σ\|fwd\|²
   * - 0x02
     - DIAG_FLOOR
     - RW
     - 0x0000_0000_0000_0100
     - [31:0] floor on every diagonal element of R, Q9.22, compared unsigned. With 0 the set is
       also written when a diagonal element is 0. Its coefficient is then 0, and those of a lower
       index are solved with that 0, so INV_GAIN 0, or no forward signal with FWD_FLOOR 0, gives
       a set of zeros.
   * - 0x03
     - ARM_TIMEOUT
     - RW
     - 0x0000_0000_0010_0000
     - [23:0] fb cycles from the arm to the timeout, 0 disables
   * - 0x04 to 0x07
     - INV_GAIN0 to INV_GAIN3
     - RW
     - 0x0000_0000_0000_4000
     - [15:0] I, [31:16] Q of the branch's 1/G, Q2.14
   * - 0x10
     - STATUS
     - RO
     - see below
     - See the field table
   * - 0x11
     - TUNE_LATENCY
     - RO
     - 0
     - [7:0] tuning latency of the last capture whose count has stopped (see `Latency
       figures`_), saturating at 255
   * - 0x12
     - LAST_GAMMA
     - RO
     - 0
     - [15:0] I, [31:16] Q of the last Γ that was not LOW_SIGNAL
   * - 0x13
     - REFIT_COUNT
     - RO
     - 0
     - [15:0] refits that wrote a set, [31:16] refits refused by DIAG_FLOOR, both wrapping

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - STATUS bits
     - Field
     - Values
   * - [2:0]
     - state
     - 0 idle, 1 armed, 2 capture and tuning pass, 3 refit, 4 sweeping after a core reset
   * - [7:4]
     - last result
     - Result code of the last capture, 0 after reset
   * - [9:8]
     - last branch
     - Branch of the last capture
   * - [15:12]
     - state known
     - Bit *b* is 1 when branch *b*'s state is known (see `Tuner commands`_)
   * - [31:16]
     - capture counter
     - Advances at the end of every tuning pass

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Result
     - Name
     - Meaning
   * - 1
     - DONE
     - The refit wrote its set
   * - 2
     - LOW_SIGNAL
     - Forward energy below FWD_FLOOR, no command, write-back or refit
   * - 3
     - TIMEOUT
     - No marker within ARM_TIMEOUT
   * - 4
     - CANCELLED
     - Disarmed by CANCEL
   * - 5
     - DIAG_FLOOR
     - The refit solved the set but a diagonal element was below DIAG_FLOOR, nothing written
   * - 6
     - ABORTED_RESET
     - A reset of the fb domain ended the capture or refit

STATUS.state is 2 from the end of the recording until Γ is known, and through the drain of a
LOW_SIGNAL capture. It is 3 from a Γ that is not LOW_SIGNAL until back substitution has finished.
The block returns to idle only when the feedback side has also finished the refit stream. Last
result, last branch and REFIT_COUNT change when the block returns to idle.

The configuration registers are used at fixed points of a capture: ARM_TIMEOUT when the arm is
sent to the feedback side, FWD_FLOOR at the end of the tuning pass, INV_GAIN of the capture's
branch when the refit stream starts, and DIAG_FLOOR during back substitution. A write while
STATUS.state is 0 always takes effect for the next capture.

Table word
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63]
     - stale
   * - [62]
     - valid (measured or loaded)
   * - [61:55]
     - series code
   * - [54:48]
     - shunt code
   * - [47:32]
     - Γ_q, Q1.15
   * - [31:16]
     - Γ_i, Q1.15
   * - [15:0]
     - age in captures

The table stores a capture stamp and the packets carry the age, which is the capture counter
minus the stamp (16 bits, wrapping).

- TBL_READ returns the word with the age in [15:0], or 0xFFFF when the entry is stale.
- TBL_WRITE stores codes, Γ and valid from the word, clears stale whatever bit 63 holds, and
  stores the stamp so that the entry's age is word[15:0]. A plain load writes age 0. An entry
  goes stale when the scrub visits it with an age of 32,768 or more.

After power-up the table is undefined, so every entry must be loaded before captures give
meaningful results.

Coefficient set
---------------

A set is six 64-bit beats. Beat *k* (0 to 5) holds coefficient 2\ *k* in [31:0] and coefficient
2\ *k* + 1 in [63:32]. Each coefficient is I in its low 16 bits and Q in its high 16 bits, both
Q2.14. Coefficient 4\ *j* + *t* (*j* 0 to 2, *t* 0 to 3) multiplies x\|x\|\ :sup:`2j` of the
sample *t* before the row's own, where x is the forward sample times the branch's INV_GAIN.
COEF_WRITE, COEF_READ and the export use the same layout. After power-up the store is undefined,
so every set that can be exported must be written first.

Captures
========

A capture is started by CAPTURE for branch *b*. The response is OK when the block arms. It is
BUSY when STATUS.state is not 0, while the fb domain is in reset, or while a search command waits
for room on ``tc_`` (see `Tuner commands`_), whatever the branch. Otherwise it is STATE_UNKNOWN
when *b*'s state is not known. The state is also not known while a tuner command for *b* waits to
be accepted on ``tc_``, up to the cycle after its transfer, so a CAPTURE sent while ``tc_ready``
holds a command for *b* back is answered STATE_UNKNOWN when it is not BUSY. The source of the
samples on ``smp_`` is chosen outside the block, so the feedback receiver must carry branch *b*
before the marker.

Once armed, the block records 1,024 samples with ``smp_valid`` high, starting with the first
sample that has ``smp_valid`` and ``smp_marker`` both high (sample 0). Cycles with ``smp_valid``
low are skipped, and markers are ignored at any other time. A marker counts if it is taken on the
3rd rising edge of ``fb_clk`` after the edge that puts the CAPTURE's response header on
``m_axis_tdata``, or later. After a capture that ended as TIMEOUT or CANCELLED the arm may first
wait for that capture's last request handshake, and a marker then counts from the 11th edge. Each
synchronizer that resolves late in silicon adds one edge.

- If no marker arrives within ARM_TIMEOUT fb cycles of the arm, the capture ends as TIMEOUT.
- CANCEL disarms an armed capture, which ends as CANCELLED.
- In one fb cycle a marker wins over the timeout, and the timeout over CANCEL.
- CANCEL always answers OK. It has no effect once recording has started or when nothing is
  armed.
- A CANCEL answered OK can still lose to a marker that reaches the feedback side first, and the
  capture then goes on. The cancel is certain only when STATUS.state reads 0 with last result
  CANCELLED, and until STATUS.state reads 0 the feedback receiver must keep the branch or send no
  marker.

After the recording the tuning pass ends in one of two ways. Below FWD_FLOOR the capture ends as
LOW_SIGNAL. Otherwise LAST_GAMMA is updated, the tuner command is sent, the measurement is
written back, and the refit follows. The refit ends as DONE or DIAG_FLOOR. Only DONE writes set
{*b*, region in force when the CAPTURE was accepted}, on the edge after the block returns to idle,
and the set's export and REFIT_COUNT follow the same decision.

The outcome of every capture is read from STATUS when STATUS.state has returned to 0.

Latency figures
---------------

TUNE_LATENCY counts the core cycles from the edge that pops the last tuning-pass sample from the
FIFO to the edge on which the search command enters the ``tc_`` output register, which raises
``tc_valid`` when ``tc_`` was free. It must not exceed 24. The count grows while ``tc_`` is still
occupied by an earlier command that has not been accepted, so the limit applies with ``tc_``
free. The register keeps the previous figure until the count stops.

The count saturates at 255. It is started by the last pop only when no count is running, and it
stops on the edge after a search command enters the output register, which is an earlier
capture's command if that one enters while the count runs.

At the ports, ``tc_valid`` rises at most 1,028 fb periods plus 27 core periods after the
``fb_clk`` edge that registers the last recorded sample, 1,072.73 ns, again with ``tc_`` free.
After that edge the feedback side spends four edges on writing the last word, closing the
recording, issuing the first read and loading the read buffer. It writes sample 0 into the FIFO
on the fifth edge and one sample per edge after it, so sample 1023 is written on the 1,028th. The
FIFO crossing takes two synchronizer edges and the pop on the third core edge, and TUNE_LATENCY
adds at most 24. In silicon a synchronizer may resolve one core cycle later.

``refit_cycles`` is the number of core cycles from the rise of ``tc_valid`` for a capture's search
command to the first ``cx_valid`` of the refitted set's export, in a capture whose region stays
in force. Its goal is 47,000 with one rotation unit. With two units the block takes 25,219
cycles in the testbench's workload run, against a bound of 25,300.

Tuner commands
==============

A tuner command is one ``tc_`` transfer: {branch[1:0], series_code[6:0], shunt_code[6:0]}, with the
codes taken from the table entry of the commanded state.

- Every capture that is not LOW_SIGNAL and not aborted before Γ sends exactly one command, even
  when the state stays.
- SET_STATE reads the entry and queues its command. The response is OK when the command is
  queued, not when it is accepted.
- When a search command and a SET_STATE command both wait, the search command goes first.

The block holds two commands at ``tc_``, the one offered on the pins and one behind it. A command
queued while both places are taken waits for room inside the block, where one search command and
one SET_STATE command can wait. No CAPTURE is accepted while a search command waits for room,
because the next capture's search command would need its place (see `Requests that meet`_).

The branch's state and region in force change when its command is accepted. A branch's state is
known (STATUS bit 12 + *b*) once a SET_STATE has supplied it and its command has been accepted.
It is unknown again after a core reset, and while any command for the branch waits on ``tc_``.

Coefficient export
==================

An export is a set of seven beats on ``cx_``, and sets are never interleaved.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents
   * - 0
     - Header: [63:56] = 0xC0, [5:4] branch, [3:0] region, other bits 0
   * - 1 to 6
     - Beats 0 to 5 of the set, in the coefficient set layout
   * - 6 only
     - ``cx_swap`` high. The actuator switches to the new set after this beat.

Exports have three sources:

#. A tuner command accepted for a branch whose region differs from the region in force, or the
   branch's first accepted command after a core reset. The set is {branch, new region}, and its
   export starts only after the command has been accepted. Each branch has at most one request
   waiting, which takes the region in force when it is passed on to the export engine. Changes
   in quick succession may therefore merge, but the set of the branch's last region always goes
   out last. The order between branches is free.
#. A refit that wrote its set. One set per branch can wait, because a branch has one region in
   force, and a later refit of the branch replaces it. Waiting sets go out in the order of their
   writes. A set goes out only if its region is in force for its branch in every cycle from the
   write until the export starts. Otherwise it is dropped and stays in the store.
#. An EXPORT packet. One set can wait, and EXPORT answers BUSY while the set of the previous
   EXPORT has not started.

When several sources wait, they go out in the order above. The export reads the whole set in one
SRAM cycle when it starts, so it carries the set as stored at that moment.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Meeting
     - Outcome
   * - TBL_WRITE to an entry that the capture in progress has already read (current state, a
       neighbour or the scrub entry), before the tuning pass ends
     - The search decides on the written word. For the current entry the write-back keeps the
       written codes and replaces Γ, flags and stamp.
   * - TBL_READ, TBL_WRITE or SET_STATE arriving after the tuning pass has ended (last sample
       popped or Γ known), before the capture's write-back and scrub write are done and its
       command is decided
     - The request waits until then and is served, even while the command still waits on
       ``tc_`` (SET_STATE as in the rows below). TBL_READ returns the written-back word (age 1,
       valid, not stale). TBL_WRITE overwrites it.
   * - A table request in progress when the tuning pass ends
     - It completes first and the search sees it
   * - SET_STATE for the branch of an open capture
     - BUSY from the CAPTURE's acceptance until the capture's command is queued or the capture
       ends without one
   * - SET_STATE for a branch whose command still waits on ``tc_``
     - The request waits until that command is accepted
   * - CAPTURE while STATUS.state is not 0, including the refit pass that reads the capture SRAMs
     - BUSY
   * - CAPTURE for a branch whose command waits on ``tc_``
     - STATE_UNKNOWN
   * - CAPTURE while a search command waits for room on ``tc_``
     - BUSY for every branch, that of the waiting command included, until the command has taken
       its place at ``tc_``
   * - TBL_READ, TBL_WRITE or SET_STATE while a search command waits for room on ``tc_``
     - TBL_READ and TBL_WRITE are served. SET_STATE follows the rows above, and the command that
       it queues waits behind the search command. A further SET_STATE then waits until that
       command has taken its place at ``tc_``.
   * - CANCEL before the arm has been sent to the feedback side
     - The arm is withdrawn and the capture ends as CANCELLED
   * - COEF_READ and the refit's write of the same set
     - The write goes first in the same cycle. The read returns the set as stored in the cycle
       it is issued, so the old set only if issued earlier. A set is never mixed.
   * - COEF_WRITE and the refit's write of the same set in one cycle
     - The refit writes first and the packet's set stays. Otherwise the later write stays.
   * - An export and the refit's write of the same set
     - The write goes first in the same cycle. An export started before the write carries the old
       set, and the refit's own export follows if its region is in force.
   * - Refit export pending when the region changes
     - Dropped, and the region change's export goes out
   * - Register write meeting the use of that register by a capture in progress
     - The order is free, so the capture uses either the old or the new value
   * - SRAM cycle of the coefficient store wanted by several users
     - Refit write, then packet write, then packet read, then export read

Resets
======

Both reset inputs are asynchronous and active low. They may be asserted at any time and are
released synchronously inside the block. Both clocks must run while either reset is asserted,
because each reset is also carried to the other domain.

Minimum length
--------------

Each reset input must stay low for at least 32 cycles of the slower clock, ``fb_clk``
(32.552 ns). The length is set by the longest internal need:

- The domain's reset follows the input after three edges and lasts as many edges as the input
  was low.
- The peer reset reaches the other domain two to three of its edges later.
- The FIFO holds each pointer for six cycles of its side's reset and then clears it. Each side
  needs at least 10 cycles of reset, so that its peer is in reset before the pointer jumps.
- Every pipeline register and both handshake levels clear in one edge.

This gives 10 cycles. We specify 32, which leaves a margin of three, and the testbench resets at
exactly 32.552 ns. A shorter pulse may reset one side of the crossing without the other and is
not allowed.

Port windows
------------

Edge *n* below is the *n*-th rising edge of the domain's clock after the reset input changes,
counted so that the first synchronizer flop takes the new level at edge 1. Every count moves one
edge later if that flop resolves late.

- After ``core_rst_n`` falls, a handshake on ``s_axis_``, ``m_axis_``, ``cx_`` or ``tc_`` can
  still complete at edges 1 to 3. ``s_axis_tready``, ``m_axis_tvalid``, ``cx_valid`` and
  ``tc_valid`` are low from edge 3.
- After ``core_rst_n`` rises, ``s_axis_tready`` is high after edge 4 and the first request beat
  can be taken at edge 5.

No core port handshake completes from the 4th rising edge after the fall through the 4th rising
edge after the rise. For ``fb_rst_n`` the same counts hold on ``fb_clk``, and ``smp_`` is ignored
in that window. Each domain's peer reset is high from 2 to 3 of its edges after the other
domain's internal reset rises until 2 to 3 edges after it falls.

Core reset alone
----------------

- Every core register returns to its reset value, including the configuration registers,
  STATUS, TUNE_LATENCY, LAST_GAMMA, REFIT_COUNT and the capture counter.
- Requests accepted before the reset get no response. A request, response, tuner command or
  export in progress is cut off.
- A capture or refit in progress is lost without a result. The feedback side is reset through
  its peer reset, so its capture ends and the FIFO is emptied on both sides.
- No branch state is known and no region is in force. The first accepted command of each branch
  exports its region's set.
- The coefficient sets and the table contents are kept. For 512 cycles from the fall of the
  internal reset (edge 3 after the input rises) the block sweeps the table and sets the stale
  flag in every entry. STATUS.state reads 4 meanwhile,
  and CAPTURE, TBL_READ, TBL_WRITE and SET_STATE answer BUSY. REG_READ, REG_WRITE, COEF_READ,
  COEF_WRITE, EXPORT and CANCEL are served from the first cycle after the release.

``core_rst_n`` is also the reset of the far ends of the packet and export links. The control
cluster must drop an open request or response packet, the actuator must drop a partial
coefficient set, and the front-end control master must drop a tuner command that was offered but
not accepted.

Feedback reset alone
--------------------

- The capture unit and the FIFO write side are reset, and through the peer reset the FIFO read
  side and every core unit on the capture path.
- A capture in state 1, 2 or 3 ends as ABORTED_RESET. If Γ was already known, its tuner command
  and table write-back still complete, but no set is written or exported and REFIT_COUNT stays.
  This holds up to the edge on which the refit would end as DONE. A peer reset seen after that
  edge leaves the DONE capture, its write, count and export as they are.
- The core ports keep working and the configuration is kept. CAPTURE answers BUSY while the
  peer reset is high, which ends 2 to 3 core edges after the fb domain's internal reset falls.
- Samples on ``smp_`` are ignored while the fb domain is in reset.

Both resets
-----------

Both resets together act as a core reset, and the feedback side is reset as well. At power-up
both resets must be asserted together for the minimum length with both clocks running. The
valids, ``m_axis_tlast``, ``cx_swap`` and ``s_axis_tready`` are defined from the reset on, while
``m_axis_tdata``, ``cx_data`` and ``tc_data`` are undefined until their first transfer.
