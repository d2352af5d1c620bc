===========================
Cootehill-ATC specification
===========================

Cootehill-ATC closes the antenna-tuner loop and adapts the DPD coefficients of the four transmit
branches of a 4T4R radio unit. The common feedback receiver serves one branch per capture. For
that branch the block records 1,024 samples of the TX reference and of the forward and reverse
couplers, measures the load reflection coefficient, steps the branch's tuner down the return-loss
gradient and refits the branch's DPD coefficients for the tuner region that was in force during
the capture. The refitted set goes to the DPD actuator.

The block is one flat ASAP7 level, ``cootehill_atc``, of about 125,000 cells and nine SRAMs at
1.0 GHz. It is placed as a tall 1:5 strip in the die's transmit column, with the TX front end to
the south and the radio control cluster to the north. We keep it flat because a partition
boundary would cut the sample FIFO and both clock trees, which the shift-mode skew target ties
together.

Everything seen at the ports and registers, and the outcome wherever requests meet, is given
in the Cootehill-ATC interface document.

Function
========

A capture for branch *b* runs in two passes over the same recorded samples.

- The **tuning pass** streams all 1,024 sample triples at full rate through the correlator. At
  the last sample the divider forms the reflection coefficient Γ, and the tuner search steps the
  branch's tuner and writes the measurement back into the branch's table.
- The **refit pass** streams samples 0 to 514 again, at the rate of the QR engine. The basis-row
  generator forms one row for each of samples 3 to 514 (512 rows, so that every row has its four
  taps), the QR engine triangularizes them, and back substitution solves the 12 complex
  coefficients of set {*b*, region in force when the capture was accepted}.

A new capture is refused until the refit has written or refused its set. The capture SRAMs
therefore hold one capture from the arm until the end of its refit.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Format
     - Notes
   * - Samples (ref, fwd, rev)
     - Q1.15 I and Q
     - two's complement
   * - Correlator accumulators
     - 44 bits
     - worst case 1,024 x 2 x 2^30 = 2^41, so one spare bit
   * - Γ
     - Q1.15 I and Q
     - rounded, saturated
   * - Inverse gain 1/G
     - Q2.14 I and Q
     - one per branch
   * - Basis elements, R entries
     - Q9.22 I and Q in one 64-bit word
     - 9 integer bits cover the growth of R over 512 rows
   * - Coefficients
     - Q2.14 I and Q
     - 12 per set, 384 bits

Reflection coefficient
----------------------

The correlator accumulates, over the 1,024 samples of the tuning pass,

- rf_i = Σ (rev_i fwd_i + rev_q fwd_q),
- rf_q = Σ (rev_q fwd_i − rev_i fwd_q),
- ff = Σ (fwd_i² + fwd_q²),

one sample per cycle. The accumulate is a single-cycle loop by design. Each component of Γ is
sign(rf) · floor(\|rf\| · 2^15 / ff + 1/2), which rounds half away from zero, clamped to
[−32768, 32767]. When ff is 0, Γ is 0.

When ff is below FWD_FLOOR the capture ends as LOW_SIGNAL. No tuner command, table write-back or
refit follows, so a muted branch never overwrites a good set. The capture counter and the stale
scrub still advance.

Tuner search
------------

Each branch has 128 tuner states in a 16 x 8 grid of series index by shunt index, with
state = {series_index[3:0], shunt_index[2:0]}. The region of a state is its series index. A
table entry holds the state's two capacitor codes, the last Γ measured there, a capture stamp and
the valid and stale flags.

The search works on the branch's current state and its neighbours in the order series − 1,
series + 1, shunt − 1, shunt + 1, skipping those outside the grid. These five entries and the
scrub entry are read while the capture is armed or recording, so the decision waits on no SRAM
read. Then:

- The score of a neighbour is \|Γ\|² = Γ_i² + Γ_q² of its stored Γ if the entry is valid and not
  stale, and 0 otherwise, so an unmeasured or stale neighbour is explored before a measured one.
- The lowest score wins, the first in the order above on a tie. The search steps to it if its
  score is below \|Γ\|² of the new measurement, and otherwise stays.
- The measured Γ is written back to the current entry with valid set, stale cleared and the new
  stamp. The codes of the command come from the chosen entry.

Every capture that is neither LOW_SIGNAL nor aborted sends exactly one tuner command, even when
the state stays.

Table age and the stale scrub
-----------------------------

The capture counter (16 bits) advances at the end of every tuning pass, LOW_SIGNAL included, and
not on an aborted capture. The age of an entry is the counter minus its stamp. At the end of a
tuning pass the block decides, writes the measurement back with the counter as its stamp, scrubs
one entry and only then advances the counter, so an entry measured in the last capture reads
age 1.

Because the stamp wraps after 65,536 captures (about 3 s at the fastest capture rate), every
tuning pass scrubs one entry. A 9-bit pointer walks all 512 entries. It starts at entry 0 after a
core reset and moves to the next entry at the end of every tuning pass. An entry whose age has
reached 32,768 gets the stale flag, unless it is the entry just written back. A stale entry reads
with saturated age and is cleared by a new measurement or a table load. Every entry is visited
once in 512 captures, so an old entry is stale by an age of 33,279 at the latest, long before its
stamp wraps at 65,536.

After each core reset a sweep sets the stale flag in all 512 entries before any capture or table
access is served. A core reset clears the counter, so without the sweep old entries would read
fresh and fresh ones old. The sweep takes 512 cycles, both table macros in parallel.

Branch state and region
-----------------------

The block keeps each branch's current state and the region in force. Both change only when a
tuner command is accepted on ``tc_``, from the search or from SET_STATE. A branch's state is
known once a SET_STATE has supplied it and its command was accepted. After a core reset no state
is known. A capture for a branch whose state is not known is refused, because the search would
otherwise write a measurement into the wrong entry.

A branch's state is also not known while a tuner command for it is waiting. That is from the
decision or the SET_STATE request until the edge after the command's transfer on ``tc_``, on which
the branch state takes the new value. It covers a command in the output register, in the spare
register and in the cycle after the transfer. An ARM for the branch is refused with STATE_UNKNOWN
in that time, even when ``tc_ready`` holds a search command back through the whole refit, because
the capture would otherwise prefetch the old state's neighbours and record across a tuner step.
The wait is marked by ``command_pending``, a flop, so ``tc_ready`` reaches no further logic.

A search command decided while the ``tc_`` spare register is full waits in ``search_valid`` and
its data registers, which hold one command. ``search_busy`` stays high through that wait, so the
sequencer answers CAPTURE with BUSY and no later decision can reload the register before the
command has entered the buffer.

Refit
-----

The basis-row generator multiplies each forward sample by the branch's inverse gain (INV_GAIN,
taken when the refit stream starts) and forms x, x\|x\|² and x\|x\|⁴ in Q1.15, each rounded and
saturated. A row holds these three orders at taps 0 to 3 (columns 0 to 11) and the reference
sample as right-hand side (column 12). The generator borrows the correlator's six 16 x 16
multipliers, which are idle in the refit pass.

The QR engine applies Givens rotations, one issued per cycle per rotation unit. Row *i* of R holds
13 − *i* complex entries, so a row costs 12 + 11 + ... + 1 rotations on the basis columns plus
12 on the right-hand side, 90 in all. Rows are interleaved so that the unit's pipeline latency is
hidden and the schedule never stalls in steady state. R starts from zero in each refit and its
diagonal stays real and non-negative.

Back substitution solves c_i = (y_i − Σ_{j>i} R_ij c_j) / R_ii from i = 11 down to 0, one complex
product per cycle on the multipliers of rotation unit 0 while the engine is idle, reusing the
rotation unit's reciprocal, and rounds and saturates each coefficient to Q2.14. The set is
written only if every diagonal element is at least DIAG_FLOOR (Q9.22, compared unsigned).
Otherwise the capture ends as DIAG_FLOOR and the stored set is kept.

Back substitution holds the solved set, and the sequencer writes it on the edge after it ends
the capture as DONE. The write, the refit export and REFIT_COUNT thus come from the same decision
as the result. A peer reset that reaches the sequencer first ends the capture as ABORTED_RESET,
and the store, which the peer reset does not reach, keeps the old set.

A written set c is accurate to 1.5 Q1.15 steps rms against the exact least-squares solution
c_ls of its 512 rows while every \|x\| stays below 0.32, and to 3 steps while every \|x\| stays
below 1, as long as c_ls lies inside the Q2.14 range. Above 1, up to the 16-bit corner at 1.41,
the orders 3 and 5 saturate in Q1.15 and the error reaches 6 steps. That is, with A the rows' 12
basis columns, the rms of A(c − c_ls) over the rows is at most these figures. The error grows with
the level because the Q2.14 format itself costs more there: c_ls rounded to Q2.14 alone gives up
to 2.43 steps while \|x\| stays below 1 and 5.13 steps above it. We measured it with
model/refit_accuracy.py, which runs the model and a double-precision solution of the same rows
for 512 sets in each range, half of them with INV_GAIN at 1.0. Above \|fwd\| 1 the memory
polynomial's tap-0 linear coefficient is 0.4 and each part of the others is at most 0.02, so that
its reference stays mostly inside 16 bits. One PA set and one set at \|fwd\| 0.90 to 1.40 whose
c_ls left the Q2.14 range are not counted.

.. list-table::
   :header-rows: 1

   * - Samples
     - Sets
     - Worst
     - Mean
     - Over 1.5
     - Over 3
     - c_ls rounded, worst
   * - Memory polynomial, \|fwd\| 0.12 to 0.32
     - 512
     - 0.69
     - 0.47
     - 0
     - 0
     - 0.48
   * - Memory polynomial, \|fwd\| 0.25 to 0.90
     - 512
     - 1.92
     - 1.18
     - 38
     - 0
     - 1.64
   * - Memory polynomial, \|fwd\| 0.50 to 0.95
     - 512
     - 2.65
     - 1.52
     - 271
     - 0
     - 2.43
   * - Memory polynomial, \|fwd\| 0.90 to 1.40
     - 511
     - 5.84
     - 3.02
     - 506
     - 238
     - 5.13
   * - Testbench PA model, level 0.12 to 0.32
     - 510
     - 1.69
     - 0.51
     - 3
     - 0
     - 2.50

The PA model's level is that of its reference. At INV_GAIN 1.0 with a gain up to 1.7 its x comes
close to full scale, and in 39 of the 512 sets drawn some samples pass \|x\| = 1 (up to 1.41).
Its three sets over 1.5 peak at \|x\| 0.99 to 1.14, and the set with the worst rounded c_ls
(2.50) at 1.41.

The Python model in model/atc_model computes every step above bit for bit. The RTL and the
testbench are checked against it.

Coefficient store and export
----------------------------

The store holds 64 sets, {branch[1:0], region[3:0]}. Coefficients 0 to 5 of a set are one word of
``coef_lo`` and 6 to 11 one word of ``coef_hi``, so a set is written or read in one SRAM cycle and
is never torn.

The actuator must always run the set of the region that the tuner is in. We therefore export:

- on every accepted tuner command whose region differs from the region in force, and on the
  first accepted command of a branch after a core reset, the stored set {branch, new region},
- after a refit, the refitted set, but only while its region is still in force for its branch,
- on an EXPORT packet, the named set.

Every export carries its branch and region in a header beat and ends with ``cx_swap``. A refitted
set whose region has left force stays in the store and goes out when the tuner returns to that
region.

A refitted set waits for the export engine in a slot of its branch, and the slots go out in the
order of their writes. The oldest slot is chosen one cycle ahead (``refit_head``), so the export
address comes from flops and the region compare reaches only the issue.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Unit
     - Instance
     - Clock
     - Function
   * - ``atc_capture``
     - ``u_capture``
     - fb
     - Input registers, arm, recording from the marker sample, four samples per word into
       ``cap_ref``, ``cap_fwd`` and ``cap_rev``, read-back of both passes under FIFO back-pressure
   * - ``atc_sample_fifo``
     - ``u_fifo``
     - fb to core
     - 8 entries of 97 bits (sample triple and last flag), Gray pointers
   * - ``atc_correlator``
     - ``u_correlator``
     - core
     - FIFO output register, six 16 x 16 multipliers, the three accumulators
   * - ``atc_divider``
     - ``u_divider``
     - core
     - Normalize, radix-4 divide, round and saturate to Γ
   * - ``atc_tuner_search``
     - ``u_tuner``
     - core
     - Tables ``tbl_lo`` and ``tbl_hi``, prefetch, decision, write-back, scrub, sweep, SET_STATE,
       ``tc_`` output buffer, latency counter, region-change export requests
   * - ``atc_basis_gen``
     - ``u_basis``
     - core
     - Gain normalization and basis rows on the correlator's multipliers
   * - ``atc_qr_engine``
     - ``u_qr``
     - core
     - Givens QR, ``ROTATION_UNITS`` rotation units, R in ``rmat_even`` and ``rmat_odd``
   * - ``atc_back_subst``
     - ``u_back_subst``
     - core
     - Back substitution and the diagonal floor
   * - ``atc_coef_store``
     - ``u_coef_store``
     - core
     - ``coef_lo``, ``coef_hi``, packet access, export engine and ``cx_`` output buffer
   * - ``atc_packet_if``
     - ``u_packet_if``
     - core
     - Request parser, registers, response generator and ``m_axis_`` output buffer
   * - ``atc_sequencer``
     - ``u_sequencer``
     - core
     - Capture and refit control, core end of both handshakes to the fb side
   * - ``atc_occ``
     - ``u_occ_core``, ``u_occ_fb``
     - both
     - Clock controller, pulse gate in every mode, scan clock mux
   * - ``atc_reset_sync``
     - ``u_rst_core``, ``u_rst_fb``
     - both
     - Reset synchronizers

SRAMs, clock gates, clock muxes, synchronizers and register slices sit behind the wrappers
``atc_sram_*``, ``atc_clock_gate``, ``atc_clock_gate_slvt``, ``atc_clock_mux``, ``atc_sync`` and
``atc_pipe``. The macro inside every SRAM wrapper is named
``macro``, so flat names end in, for example, ``u_capture.cap_ref.macro``.

Size
----

The planned size is about 125,000 cells. ``ROTATION_UNITS`` accepts 1 or 2, and we use 1, the
smallest value. One rotation per cycle still needs eleven 28 x 18 multipliers (about 35,000
cells), and the QR engine with back substitution is about 65,000 cells, so the block
synthesizes to about 128,000 cells and places about 125,000. The requirement's 48,000 cells is
an estimate. Nothing is padded or cut to move the count toward it. The locked ``cells`` stays at
96,000, which puts the sign-off size bar at 144,000 synthesized cells.

The table below gives the cells of each top-level unit in the netlist of run synth-02. It is
generated by ``scripts/unit_cells.py`` from that run's synthesized netlist. The five units kept
as their own hierarchy are counted whole. Elsewhere synthesis numbers the logic cells, so the
script counts each one with the nearest named register, macro or unit that it feeds. Logic
between two units therefore counts with the unit that registers its result, and the table
attributes more cells to the QR engine and back substitution together than the 65,000 above.

.. list-table:: Cells by unit (synth-02)
   :header-rows: 1
   :widths: 30 15 15 10 10

   * - Unit
     - Cells
     - Flip-flops
     - SRAMs
     - Share
   * - ``u_qr``
     - 68,687
     - 9,103
     - 2
     - 53.9%
   * - ``u_correlator``
     - 14,776
     - 1,190
     - 
     - 11.6%
   * - ``u_back_subst``
     - 9,637
     - 1,449
     - 
     - 7.6%
   * - ``u_tuner``
     - 7,779
     - 960
     - 2
     - 6.1%
   * - ``u_packet_if``
     - 6,292
     - 987
     - 
     - 4.9%
   * - ``u_divider``
     - 5,952
     - 263
     - 
     - 4.7%
   * - ``u_basis``
     - 5,129
     - 887
     - 
     - 4.0%
   * - ``u_coef_store``
     - 4,954
     - 1,070
     - 2
     - 3.9%
   * - ``u_capture``
     - 1,662
     - 842
     - 3
     - 1.3%
   * - ``u_fifo``
     - 1,567
     - 818
     - 
     - 1.2%
   * - ``u_sequencer``
     - 409
     - 91
     - 
     - 0.3%
   * - ``u_pipe_cfg_corr``
     - 286
     - 76
     - 
     - 0.2%
   * - ``u_pipe_gamma2``
     - 73
     - 35
     - 
     - 0.1%
   * - ``u_pipe_gamma1``
     - 38
     - 34
     - 
     - 0.0%
   * - ``u_pipe_cfg_qr``
     - 34
     - 33
     - 
     - 0.0%
   * - ``u_occ_core``
     - 14
     - 6
     - 
     - 0.0%
   * - ``u_occ_fb``
     - 14
     - 6
     - 
     - 0.0%
   * - ``(top level)``
     - 10
     - 0
     - 
     - 0.0%
   * - ``u_rst_core``
     - 6
     - 3
     - 
     - 0.0%
   * - ``u_rst_fb``
     - 6
     - 3
     - 
     - 0.0%
   * - ``u_sync_peer_core``
     - 4
     - 2
     - 
     - 0.0%
   * - ``u_sync_peer_fb``
     - 4
     - 2
     - 
     - 0.0%
   * - Total
     - 127,333
     - 17,860
     - 9
     - 100%

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 8 36

   * - Instances
     - Macro
     - Words x bits
     - Ports
     - Contents
   * - ``cap_ref``, ``cap_fwd``, ``cap_rev``
     - fakeram_256x128
     - 256 x 128
     - 1RW
     - One stream each, four samples per word (lane *l* of word *w* is sample 4\ *w* + *l*)
   * - ``tbl_lo``, ``tbl_hi``
     - fakeram_256x64
     - 256 x 64
     - 1RW
     - Tables of branches 0 and 1, and of 2 and 3
   * - ``rmat_even``, ``rmat_odd``
     - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - Rows of R with even and odd index, right-hand side included (48 and 42 entries)
   * - ``coef_lo``, ``coef_hi``
     - fakeram7_64x256
     - 64 x 256
     - 1RW
     - Coefficients 0 to 5 and 6 to 11 of each set

The macros have typical-only Liberty views. They carry a 10% derate instead of 5%, and every
figure that rests on them is an estimate. SRAM contents survive both resets and are undefined
after power-up.

Output buffers
--------------

Every data input enters one register with nothing but hold padding ahead of it, and every output
leaves one register through its BUFx2 port buffer alone. A ready input can't be registered ahead of its
use, because the output register must hold or advance on the edge that ends the cycle in which
ready is sampled. Each of the three links that the block drives therefore ends in a two-entry
buffer at its pins: the output register, which drives the pins, and a spare register beside it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Link
     - Ready
     - Output register
     - Spare register
   * - ``m_axis_``
     - ``m_axis_tready``
     - ``u_packet_if.out_valid``, ``out_last``, ``out_data``
     - ``u_packet_if.spare_valid``, ``spare_last``, ``spare_data``
   * - ``cx_``
     - ``cx_ready``
     - ``u_coef_store.cx_valid_q``, ``cx_swap_q``, ``cx_data_q``
     - ``u_coef_store.spare_valid``, ``spare_swap``, ``spare_data``
   * - ``tc_``
     - ``tc_ready``
     - ``u_tuner.tc_valid_q``, ``tc_data_q``, ``tc_state``, ``tc_search``, ``tc_sequence``
     - ``u_tuner.spare_valid``, ``spare_data``, ``spare_state``, ``spare_search``

The buffer works as follows:

- The logic behind pushes a word only while ``spare_valid`` and ``rst_port`` are low. Both come
  from flops, so no ready input reaches the logic behind.
- The output register loads on every edge at which it is empty or ready is high. It takes the
  spare word if there is one, else the pushed word, and goes empty if there is neither.
- A word pushed while the output register is full and ready is low goes to the spare register.
  Its data flops are loaded on every push, so ready only sets or clears ``spare_valid``.
- The ready input thus drives the load enables of the output register and ``spare_valid``, and
  nothing else: 67 register inputs for ``m_axis_tready`` and ``cx_ready``, 27 for ``tc_ready``.

The output register changes only on an edge that completes a transfer or while it is empty, so
valid never falls without a transfer and no beat is lost or sent twice. With ready held high the
spare register stays empty and each link carries one word per cycle. When ready falls while a
word is pushed, that word waits in the spare register and the logic behind stalls until the spare
empties. Every cycle in which ready is high and words are waiting still carries one.

A pushed word passes the spare register by whenever it is empty, so the buffers add no cycle to
the tuner latency or the refit time. The figures below are those of the plain output register.

The ``s_axis_`` data inputs enter the request slice ``u_packet_if.u_pipe_request``, and each bit
loads only the slice's input register ``in_data_q``. When a beat arrives while the one in the
input register can't leave, the older beat moves into the skid register ``skid_data``, which is
loaded from the input register and never from the pins. The slice's output is the skid register
while it is full and the input register otherwise. Every register slice (``atc_pipe``) is built
this way. Its ports behave exactly as those of the earlier slice, which loaded both registers
from its inputs, and a PDR proof in ``tests/formal`` shows this for a 3-bit slice.

The branch state follows an accepted tuner command one cycle after the transfer, and the block
sees the transfer in registered state alone. ``tc_sequence`` flips on every load of the output
register, and copies taken one edge later show whether the word left: it did if the output
register has gone empty or holds a word of another sequence. TUNE_LATENCY stops on the same
evidence, when a search command has entered the output register.

Note that ``rst_port`` clears the output register one edge before ``rst`` arrives, so the
evidence also shows a transfer at reset entry when none took place. Every register that acts on
it (the branch state, ``known``, ``command_pending``, the region in force, the export requests and
TUNE_LATENCY) must therefore be cleared by ``rst`` with priority over the update, and none may be
kept over reset or reset by the peer reset. ``tc_sequence`` and ``sent_valid`` are cleared by
``rst``. The copies ``sent_sequence``, ``accept_branch`` and ``accept_state`` have no reset and are
taken on every edge, so they are defined one edge after the output register, while ``rst`` is
still asserted.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source and reach
   * - ``core_clk``
     - 1.000 ns
     - Chip PLL. Drives everything but the capture unit and the FIFO write side.
   * - ``fb_clk``
     - 1.01725 ns
     - Feedback receiver sample clock (983.04 MHz), asynchronous to ``core_clk``.
   * - ``scan_clk``
     - 10 ns
     - Test controller, shift only, through both clock controllers.

Both functional clocks enter at mid-south. Each drives its tree through its own ``atc_occ``,
placed beside the clock pins. ``scan_clk`` enters at the south end of the west edge, and one
SLVT buffer beside its pin drives the 52 um net to both controllers. There are no generated or
divided clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Case analysis
     - Clocks at the registers
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` and ``fb_clk``, asynchronous to each other
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` on both trees
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - Each domain's own clock through its pulse gate, at its functional period

Clock controller
----------------

Each controller passes its functional clock through the pulse gate and then through a clock mux,
which selects ``scan_clk`` instead while ``test_mode`` and ``scan_en`` are both high. The gate is
enabled whenever ``test_mode`` is low, so the functional clock and the capture pulses leave the
same gate output and reach the tree through the same cells. Capture-mode insertion therefore
equals functional insertion, and only ``scan_clk`` takes a leg of its own.

In capture mode the gate passes exactly one launch and one capture pulse after ``scan_en`` falls,
if the controller's ``test_cap_core`` or ``test_cap_fb`` is high. One domain is enabled per
pattern. ``scan_en`` and ``test_cap_*`` reach the pulse logic through two-flop synchronizers on the
functional clock, so they are asynchronous inputs and never port registers. ``test_cap_*`` must
change only while ``scan_en`` is high, at least three ``fb_clk`` periods before ``scan_en`` falls,
so that its synchronizer has settled when the counter looks at it. The counter samples it once,
on the first edge after the synchronized ``scan_en`` falls, and a later rise gives no pulse at
all rather than a single one. The controller's own
flops run from power-up without a reset and clear themselves within four functional cycles. The
functional clock does not wait for them, because ``test_mode`` low holds the gate open alone.

Both cells on the clock path are SLVT library cells behind the wrappers. The kit has no two-input
mux, so the mux is an AO22 fed with the select and its complement.

The pulse gate's test enable (SE) is tied low in the RTL, unlike that of ``atc_clock_gate``, which
takes ``scan_en``. With SE on ``scan_en`` the gate would be open in shift, and a fall of
``scan_en`` in a high phase of the functional clock would pass a truncated pulse through the mux
before the launch pulse. Scan insertion must leave this pin tied low.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Instance in ``u_occ_core`` and ``u_occ_fb``
     - Cell
     - Function
   * - ``u_pulse_gate.icg``
     - ICGx1_ASAP7_75t_SL
     - Pulse gate, enabled by ``test_mode`` low or by the pulse counter, SE tied low
   * - ``u_clock_mux.select_inverter``
     - INVx2_ASAP7_75t_SL
     - Complement of the select
   * - ``u_clock_mux.mux``
     - AO22x2_ASAP7_75t_SL
     - Gate output, or ``scan_clk`` while ``test_mode`` and ``scan_en`` are high

Outside a change of ``test_mode`` neither cell can cut a pulse. The gate latches its enable while
the functional clock is low, so its output is a whole functional pulse or none. The mux select
changes only with ``scan_en``, because ``test_mode`` changes only while ``scan_en`` is low.
``scan_en`` changes only while ``scan_clk`` is low, and the gate output is low then as well: the
pulse counter keeps the gate shut in shift and after the capture pulse, and the tester keeps
``scan_en`` low for at least eight functional periods of the slower domain in each capture
window. Entering test mode, ``test_mode`` rises first and the gate stops after a whole pulse,
then ``scan_en`` rises. Leaving it, ``scan_en`` falls first, then ``test_mode`` falls and the gate
opens during a low phase of the functional clock.

``test_mode`` reaches the gate enable without a synchronizer. If it changes close to a rising edge
of the functional clock, the gate's latch can go metastable and put a runt pulse on the tree. We
contain this by a rule and not by a synchronizer:

- ``test_mode`` changes only while both reset pins (``core_rst_n`` and ``fb_rst_n``) are asserted.
- Both resets stay asserted for at least the minimum reset length (32 ``fb_clk`` cycles) after
  ``test_mode`` has settled, at power-up as well.

A cut or runt pulse at the change can then reach only registers that the reset clears again
before it is released. The controllers' own flops are clocked ahead of the gate and settle from
their inputs within four functional cycles. SRAM contents are not kept across a change of
``test_mode``.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Crossing
     - Direction
     - Scheme
   * - FIFO write and read pointers
     - both
     - Gray code, two-flop synchronizers
   * - FIFO words
     - fb to core
     - Read behind the synchronized write pointer
   * - Capture requests (ARM, REPLAY, CANCEL) and their data
     - core to fb
     - Four-phase level handshake with data held while the request is high
   * - Capture status (CAPTURED, TIMEOUT, CANCELLED, REPLAY_DONE)
     - fb to core
     - The same scheme
   * - Each domain's reset as the other's peer reset
     - both
     - Two-flop synchronizer, set on the own reset
   * - ``scan_en``, ``test_cap_*``
     - port to each controller
     - Two-flop synchronizer on the functional clock

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` of one destination
period, so the bits of a pointer or a held word arrive within one cycle of each other, and by
``set_false_path -hold``. We use a level handshake and not a toggle for the capture request
because a toggle fires again when one side alone is reset.

Reset scheme
------------

Every functional register has a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. Each domain's ``atc_reset_sync`` passes both edges of its reset input through
two synchronizer flops and one distribution flop (``rst``), so the reset net is an ordinary timed
path and no register sees it change between edges. The port handshake registers
(``s_axis_tready``, ``m_axis_tvalid``, ``cx_valid``, ``tc_valid`` and the valid flags of the spare
registers) use ``rst_port``, which asserts one cycle ahead of ``rst`` and releases with it. No port can therefore take a beat on the
edge on which the logic behind it enters reset.

Each domain also synchronizes the other domain's ``rst`` into its peer reset. The FIFO, both
handshakes and every unit on the capture path (correlator, divider, basis generator, QR engine,
back substitution) are reset by ``rst`` or the peer reset. A reset of one domain alone thus empties
the FIFO on both sides and aborts a capture or refit in progress, while the core's configuration
survives a reset of the fb domain. The FIFO holds each pointer for six cycles of its own reset
before clearing it, so that the other side is already in reset and never sees the jump, which is
not a Gray step. The resulting behaviour at the ports, and the minimum reset length, are given in
the interface document.

The reset synchronizers, every two-flop synchronizer and the controllers' pulse logic are
non-scan.

Scan
----

There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 and 1 hold fb-domain
flops and chains 2 to 7 core-domain flops, so no chain crosses a domain. Flops are swapped to
SDFH by our own script after floorplan and stitched by placement after global placement. SDFH has
only a QN output, so the chains carry inverted data. In the RTL ``scan_out`` is tied to 0.

Register slices, the FIFO storage, the capture staging and the read buffer use ICGs behind
``atc_clock_gate``, whose test enable is ``scan_en``.

Floorplan
=========

Outline
-------

Utilization is counted as standard cells, taps and macros over the core area on the placed
design before the clock tree, with a target of 53%.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Count
     - Area (um²)
   * - fakeram_256x128 (16.72 x 84.0)
     - 3
     - 4,213
   * - fakeram7_64x256 (33.25 x 46.8)
     - 2
     - 3,112
   * - fakeram_256x64 (16.72 x 42.0)
     - 2
     - 1,404
   * - fakeregfile_128x64 (8.36 x 33.6)
     - 2
     - 562
   * - All macros
     - 9
     - 9,292

With about 6,500 um² of standard cells for 48,000 cells, the core needs
(9,292 + 6,500) / 0.53 = 29,800 um². At the 1:5 aspect ratio that is
sqrt(29,800 / 5) = 77.2 um wide, which we round to a core of 78 x 390 um (30,420 um², 52% on
the estimate). The die adds a 1.08 um margin on every side, 80.16 x 392.16 um. The outline is
fixed at RTL freeze from the placed area of the full design. Every 1,000 um² of cells beyond the
estimate adds about 1,900 um² of core, or 24 um of height at 78 um width.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1731bcd. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. One change has followed: 049db76 splits
the QR solver product and the x-operand sum so that one carry chain remains per cycle, because
setup repair after the clock tree stopped at -70 ps on them (run cts-03). It keeps every latency
and the outline. The outline follows from the placed area
of that RTL (runs place-03 and place-04) at 53% utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells, taps and macros as placed
     - 27,430 um²
   * - Core at 53%, 1:5
     - 101.736 x 508.68 um (51,751 um²)
   * - Die, 1.08 um margin
     - 103.896 x 510.84 um
   * - Placed utilization (place-04)
     - 52.89%

The placed design has 127,210 cells against the estimate of 48,000, mostly in the QR engine and
back substitution (about 65,000 cells), so the frozen outline is about 1.7 times the estimate's
area.

Macro placement
---------------

Three 256x128 macros side by side would need 3 x 16.72 = 50.2 um plus a logic channel in front
of each, and two 64x256 macros side by side leave only 78 − 2 x 33.25 = 11.5 um. We therefore
stand the macros in two columns along the long edges, flush with the core edge, ordered south to
north by the data flow. Every pin edge faces the middle of the strip. The kit's macros have their
pins on the west edge on M4, so the west column is mirrored (MY) and the east column is R0.
Every macro has a 2 um halo. Positions are snapped to rows.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Macro
     - Column
     - y (um)
     - Channel to the opposite column
   * - ``cap_ref``
     - west
     - 10 to 94
     - 78 − 2 x 16.72 = 44.6 um to ``cap_fwd``
   * - ``cap_fwd``
     - east
     - 10 to 94
     - as above
   * - ``cap_rev``
     - west
     - 100 to 184
     - east side free for the FIFO and correlator
   * - ``rmat_even``
     - west
     - 192 to 226
     - 78 − 2 x 8.36 = 61.3 um to ``rmat_odd``
   * - ``rmat_odd``
     - east
     - 192 to 226
     - as above
   * - ``coef_lo``
     - east
     - 236 to 283
     - west side free for back substitution
   * - ``coef_hi``
     - west
     - 290 to 337
     - 78 − 33.25 − 16.72 = 28.0 um to ``tbl_hi``
   * - ``tbl_hi``
     - east
     - 290 to 332
     - as above
   * - ``tbl_lo``
     - west
     - 343 to 385
     - east side free for the packet interface

Where opposite macros overlap in height the channel is at least 25 um, and the two 64x256 macros
never overlap in height (``coef_lo`` ends 7 um below ``coef_hi``).

Logic regions
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - y (um)
     - Contents
   * - 0 to 10
     - Sample input registers, both clock controllers and the clock roots, the ``cx_`` output
       buffer
   * - 10 to 100
     - Capture unit in the channel between ``cap_ref`` and ``cap_fwd``, FIFO write side at its
       north end
   * - 100 to 188
     - FIFO beside ``cap_rev``, then the FIFO output register, correlator, divider and basis
       generator east of it
   * - 188 to 290
     - QR engine with the rotation unit between the two matrix banks, scheduler and back
       substitution north of them beside ``coef_lo``. This is the largest region, because the
       QR engine is about half of the cells.
   * - 290 to 390
     - Coefficient store interface and the export skid slice, tuner search between ``tbl_hi``
       and ``tbl_lo``, packet interface and registers, and the ``tc_`` and ``m_axis_``
       output buffers and the ``s_axis_tready`` register in the top rows

The spare registers add 157 flops (66 each for ``m_axis_`` and ``cx_``, 25 for ``tc_``), which are
placed beside their output registers.

Pins, layers and power
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Ports
   * - south, west half
     - M5
     - ``smp_data``, ``smp_valid``, ``smp_marker``
   * - south, middle
     - M5
     - ``fb_rst_n``, ``fb_clk``, ``core_clk``, ``core_rst_n``
   * - south, east half
     - M5
     - ``cx_data``, ``cx_valid``, ``cx_swap``, ``cx_ready``
   * - north
     - M5
     - ``s_axis_*``, ``m_axis_*``, ``tc_*``
   * - west, south end
     - M4
     - ``scan_clk`` first, then ``test_mode``, ``test_cap_*``, ``scan_en``, ``scan_in``,
       ``scan_out``

Signals route on M1 to M7. M2, M4 and M6 run east-west, so the long north-south wires use M3,
M5 and M7. M8 and M9 carry power only.

The grid has M1 and M2 rails, M5 and M6 straps over the standard cells and the macros (whose
supply pins are M4 stripes), M7 straps at a 10.8 um pitch, and M8 and M9 straps at a 10 um
pitch with the block's supply pins on M9 (20 um until signoff-05, whose drop peaked at 3.08% at
the R-matrix macros on the core edges). Static IR drop is limited to 3% per rail and is analysed with feed points on the M9 straps at a
40 um pitch and the SRAM powers below. The whole 3% belongs to this block (see the integration
notes for the chip top's share).

.. list-table::
   :header-rows: 1

   * - Macro
     - Power for IR analysis
   * - fakeram_256x128
     - 3.0 mW
   * - fakeram7_64x256
     - 2.5 mW
   * - fakeram_256x64
     - 2.0 mW
   * - fakeregfile_128x64
     - 1.5 mW

Cells use LVT for flops and clock buffers and RVT where slack allows. SLVT goes only on paths
that need it and on the core clock tree's buffers, held to 25% of cells at first closure against
the 32% limit set by the enclosure's leakage budget.

Budgets
=======

All figures are at SS, 0.63 V, 100 C unless noted.

Long-wire stages
----------------

We budget the strip's long buses with the clocked-flop throughput model of *Energy and
Performance Models for Clocked and Asynchronous Communication* (Section 5.4, Table 4):

   T_cycle ≥ T_cq + T_logic + T_wire (1 + V_c / 2) + T_su + T_skj + T_cad

The SS library already carries the process, voltage and temperature terms of the paper's logic
delay, and the 5% OCV derate stands in for the CAD margin. The paper's pulse-width bound
(twice the minimum pulse) is far below 1 ns and does not limit us.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Term
     - Value
     - Basis
   * - T_cq
     - 70 ps
     - LVT flop at SS
   * - T_su
     - 25 ps
     - SDFH
   * - T_skj
     - 70 ps
     - 30 ps setup uncertainty and 40 ps of local skew
   * - T_cad
     - 50 ps
     - 5% OCV on the cycle
   * - V_c
     - 0.3
     - coupling variation, from the paper

This leaves T_logic + 1.15 T_wire ≤ 1,000 − 70 − 25 − 70 − 50 = 785 ps per stage. Repeated wire
from the platform's layer RC with LVT buffers costs about 50 ps per 100 um on M5 and 37 ps per
100 um on M7. Crossing the whole 390 um strip on M5 costs 390 x 0.50 x 1.15 = 224 ps. We take two
rules from this:

- A signal that travels more than 100 um leaves a register and enters a register, with at most
  300 ps of logic on the way. 300 + 224 = 524 ps leaves 261 ps for detours and placement.
- An SRAM output (240 ps with the 10% derate) is registered beside its macro.

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 42

   * - Long bus
     - Route
     - Width
     - Register slices
   * - FIFO read data
     - FIFO beside ``cap_rev`` to the correlator
     - 97
     - FIFO output register beside the correlator (``u_fifo_reg``)
   * - Γ to the tuner
     - correlator region to the tuner search, about 200 um
     - 33
     - two (``u_pipe_gamma1``, ``u_pipe_gamma2``)
   * - Basis elements
     - correlator region to the QR engine
     - 64 + 6
     - output register of the basis generator (``u_elem_reg``) only
   * - Coefficient set write
     - back substitution to the coefficient store, write enable from the sequencer
     - 384 + 7
     - none (under 100 um)
   * - Export
     - coefficient store to the south edge, about 280 um
     - 66
     - skid slice ``u_pipe_export``, then the ``cx_`` output buffer
   * - Configuration
     - packet interface to the correlator and QR regions
     - 76, 32
     - one per region (``u_pipe_cfg_corr``, ``u_pipe_cfg_qr``)

The export's longest stage is the 280 um between the skid slice and the output buffer,
280 x 0.50 x 1.15 = 161 ps of wire.

Tuner latency
-------------

The requirement allows 24 core cycles from the last sample leaving the FIFO to the tuner command,
so that the tuner step lands inside the radio's transmit gap. The tuner entries that the decision
needs are prefetched during the capture.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Register stages
   * - FIFO output (operand) register, loaded by the pop
     - 1
   * - Multiply
     - 2
   * - Accumulate
     - 2
   * - Normalize
     - 1
   * - Divide (18-bit quotient for a rounded, saturated Q1.15 result)
     - 9
   * - Round
     - 1
   * - Transport (``u_pipe_gamma1``, ``u_pipe_gamma2``)
     - 2
   * - \|Γ\|²
     - 1
   * - Decision
     - 1
   * - Code select
     - 1
   * - ``tc_`` output register
     - 1
   * - Total
     - 22

The first stage is loaded by the pop edge itself, so ``tc_valid`` rises 21 edges after it and
TUNE_LATENCY reads 21 when ``tc_`` is free. That leaves 3 cycles of margin. The ``tc_`` output
register is the first entry of the output buffer, and the search command passes the empty spare
register by.

Refit time
----------

With one rotation unit the rows cost 512 x 90 = 46,080 cycles. Two units work one matrix bank each,
so the frame is set by the even levels' 13 + 11 + 9 + 7 + 5 + 3 = 48 rotations and the rows cost
512 x 48 = 24,576 cycles. We planned 340 to 550 cycles on top for pipeline fill, the last row's
drain, the basis generator's start-up and back substitution. In its unit simulation the QR engine
signals done 46,439 cycles after the first element (359 beyond the rows, and 24,952 in all with two
units), and back substitution takes 184 cycles. That leaves 47,000 − 46,439 − 184 = 377 cycles of
the goal for the delay of the first element after ``tc_valid`` and for the export's SRAM read and
two slices, which take under 100 cycles. The workload run measures 46,708 cycles with the output
buffers in place. The margin is less than one cycle per row, so the rotation schedule may never
stall in steady state. With two units the same parts come to at most 24,952 + 184 + 100 = 25,236
cycles, which sets the two-unit bound of the interface document.

Clock insertion
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the core tree at SS
     - Delay
   * - Controller (SLVT pulse gate and mux, in every mode)
     - 50 to 90 ps
   * - M7 trunk, triple width, mid-south to the far end
     - 110 to 125 ps
   * - Local tree
     - about 90 ps
   * - Total
     - 250 to 305 ps

Even the top of the range meets the 350 ps limit that matches the neighbours' trees. The core
tree is built to 260 ps or less with SLVT clock buffers (a few hundred cells, well inside the SLVT
share), because the ``tc_`` output budget below needs it. The fb tree reaches only to about
y = 190 um and is naturally shorter.

Skew is planned at 60 ps within each domain against the 80 ps target. In shift both trees carry
``scan_clk``, so they are balanced to within 80 ps by a delay on the fb controller's ``scan_clk``
input. That delay leaves the functional fb tree untouched. It is set on the tree's placement
estimate and set again on the extracted block in the first ECO round, because routing moved the
two trees' means by 22 ps against each other in signoff-08. The ECO rounds also delay the clock
of a register that still misses setup by one buffer, where its inputs' hold and its outputs'
setup leave room for it and its insertion stays under 342 ps at SS in func and shift (useful
skew). The insertion and skew scripts count
the tree's sinks and report the controllers' synchronizer and pulse flops apart, because those
are clocked ahead of the gate.

Output budgets
--------------

Outputs are timed from the clock at the pin, behind the 25 ps of the port's BUFx2 driver. The
output stage is the SDFH (QN only), an inverter and the BUFx2 port buffer, 95 to 120 ps. The north port
registers may take up to 40 ps of early clock, inside the 50 ps that sign-off allows a port
register from its domain's mean.

.. list-table::
   :header-rows: 1
   :widths: 20 45 20 15

   * - Port group
     - Arrival, (25 + tree − early tap + stage) x 1.05
     - Allowed, 1,000 − delay − 30
     - Margin
   * - ``tc_``
     - (25 + 260 − 40 + 120) x 1.05 = 383 ps
     - 420 ps
     - 37 ps
   * - ``m_axis_``, ``s_axis_tready``
     - 383 ps
     - 470 ps
     - 87 ps
   * - ``cx_``
     - (25 + 260 + 120) x 1.05 = 425 ps
     - 570 ps
     - 145 ps

Input hold padding
------------------

Inputs have a minimum delay of 0 ps at the pin. At FF the tree is about 180 ps, so an input needs
about 1.05 x 180 + hold + 8 ps of uncertainty, about 215 ps of delay, before its first register.
The same padding costs about 320 ps at SS, where hold must also hold. The 500 ps inputs keep
about 1,000 + 0.95 x 260 − 500 − 320 − 30 − 25 = 372 ps less their routing, about 300 ps of
setup slack.

The ready inputs reach only the load enables of their output buffers, after the same padding.
The north output registers take the 40 ps early tap, so the edge that captures ``m_axis_tready``
and ``tc_ready`` comes 0.95 x 40 = 38 ps sooner. ``m_axis_tready`` keeps about 207 ps for its 67
enables and ``tc_ready`` (550 ps) about 157 ps for its 27. ``cx_ready`` (400 ps) reaches the south
``cx_`` buffer without an early tap and keeps 1,000 + 0.95 x 260 − 400 − 320 − 30 − 25 = 472 ps
before routing and the fan-out to its 67 enables.

Verification
============

The self-checking testbench ``tb_cootehill_atc`` is written from this specification and the
interface document by someone other than the RTL's author, and compares the ports with the
bit-accurate model. Its runs, all with every reset checked against the port windows of the
interface document, are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - Sustained captures on all branches with traffic during each refit, both figures, and the
       activity for power
   * - ``packets``
     - Registers, table and coefficient access, bad opcodes and lengths, state commands, capture
       refusal, export, tag order under back-pressure, and table reads taken in each of the 8
       cycles around the last pop of the tuning pass
   * - ``reset_traffic``
     - Each reset alone in mid-capture, mid-stream and mid-refit, and a core reset in
       mid-request, mid-response and mid-export
   * - ``reset_min``
     - Resets at the minimum length, alone and together, from random start states and in each
       cycle of the arm and status transfers, with no capture started without a request
   * - ``low_signal``
     - Zero and near-floor forward power against FWD_FLOOR
   * - ``stale_scrub``
     - Ages loaded by TBL_WRITE, entries going stale under the scrub, and the search exploring
       stale neighbours
   * - ``second_review``
     - Region-change export, and a refitted set withheld when its region has left force
   * - ``arm``
     - Arm timeout, CANCEL before the marker, and CANCEL after recording has started
   * - ``after_reset``
     - BUSY during the sweep, every entry stale after it, and STATE_UNKNOWN until the SET_STATE
       command is accepted
   * - ``ready``
     - ``m_axis_tready``, ``tc_ready`` and ``cx_ready`` high in every even cycle, then in every
       odd cycle, then at random, through four captures with refits, exports and SET_STATE
       commands, and both figures
   * - ``buffers``
     - Each link alone with its ready held low for 100 cycles while the source keeps pushing,
       then in every even and every odd cycle after a pile-up, then at random at 50% and 10%
   * - ``arm_held``
     - A search command held in the ``tc_`` output register through its refit, then one held in
       the spare register behind a SET_STATE command, with each ARM refused and the next capture
       searching from the new state
   * - ``reset_held``
     - A core reset with both entries of one link full, on each link in turn, with ready low
       through the reset and with ready high on the ``rst_port`` edge. On ``tc_`` the held words
       are SET_STATE commands, then a search command.
   * - ``tc_room``
     - ``tc_ready`` low with two SET_STATE commands, then with two search commands, ahead of a
       search command that waits for room. The next CAPTURE is refused although its samples are
       sent, every command leaves in order once ready rises, every branch is known again,
       TUNE_LATENCY reads 255, and a SET_STATE for the waiting command's branch is served.
   * - ``refit_end_reset``
     - A minimum fb reset swept from 16 to 4 core cycles ahead of a refit's export, with the
       region in force and a known old set. Each capture must end either DONE with the new set
       written, exported and counted, or ABORTED_RESET with the old set kept and nothing exported.
   * - ``refit_held``
     - ``cx_ready`` held low behind a started EXPORT and a waiting one while branches 3, 0 and 2
       are refitted in their regions and a SET_STATE moves branch 0. Then the new region's set,
       the refitted sets of branches 3 and 2 in that order, and the waiting EXPORT.

The sign-off bench takes at most twelve runs, so the last six are in the extra bench of the
sign-off configuration, with two more runs. The extra bench counts for coverage and mutants but
not at a release, and is not simulated on the netlists:

- ``ready`` with seed 2, for another random draw of the three readys.
- ``shift``, which holds ``test_mode`` and ``scan_en`` high from reset on and clocks only
  ``scan_clk``, with the ``core_clk`` pin at a different period. ``s_axis_tready`` must leave
  the core reset within 8 ``scan_clk`` edges. On a stitched netlist the flops shift their chains
  in this mode, so the run has no meaning there.
- ``buffers``, ``arm_held``, ``reset_held``, ``tc_room``, ``refit_end_reset`` and ``refit_held``.

The bench builds the block with one rotation unit. ``BENCH_ROTATION_UNITS=2 sh tb/run_bench.sh``
builds it with two, from a copy of the top with the other default, because the bench may not
override the block's parameters.

Ready inputs
------------

Every link is compared beat by beat with the stream that the model expects: responses by tag,
status, length and masked data, tuner commands word by word, and exports beat by beat with
``cx_swap`` on the seventh beat only. A lost beat leaves the stream short or shifted, and a
repeated one lengthens it, so either fails the run. On all three links a beat that is offered
and not taken must stay, with its data, until it is taken. In the ``ready`` run the bench also
requires that every link took at least one beat that had waited on its ready, once after the two
toggle phases and once after the two random ones, so a pattern that never stalls fails. The
figures printed by ``workload`` and ``ready`` must hold their goals in the bench too.

In every run ``m_axis_tvalid``, ``cx_valid`` and ``tc_valid`` must be low from the 4th rising
edge after ``core_rst_n`` falls through the 4th after it rises. The far ends raise their readys
as soon as a core reset starts, except in ``reset_held``, which holds them low through the whole
reset, or only up to edge 3 so that the first beat taken is the one on the pins at the
``rst_port`` edge. The bench prints a note for every beat taken at edges 1 to 3 of a reset.

Once a response or an export has started, the logic behind has its next beat ready in every
cycle. In every run a cycle between the first and the last beat of one with ready high and
valid low therefore fails, which holds ``m_axis_`` and ``cx_`` to one word per cycle with ready
held high and one every two cycles with ready toggling.

Each of these checks was seen to fail on a bad input. The sign-off configuration plants the six
patches below from tests/cases in a copy of the project, and each must fail its run. The patches
of the output buffers follow further down.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Patch
     - Bad input
     - Failure seen
   * - ``fault_response_late_ready``
     - The response monitor takes a beat on the previous cycle's ``m_axis_tready``
     - Response out of order
   * - ``fault_command_drop``
     - The tuner far end drops every command that waited on ``tc_ready``
     - Traffic not drained
   * - ``fault_export_repeat``
     - The actuator far end stores twice every beat that waited on ``cx_ready``
     - ``cx_swap`` on export beat 14
   * - ``fault_ready_no_toggle``
     - The toggle settings keep every ready high
     - No ``m_axis`` beat waited on ready
   * - ``fault_refit_late``
     - The refit time is counted 1,000 cycles long
     - ``refit_cycles`` 47,278 over the goal
   * - ``fault_shift_no_clock``
     - The shift run never clocks ``scan_clk``
     - The shift run never saw the core reset end

We ran each patch by hand against the ``ready`` or ``shift`` run and saw the failure in the last
column. ``signoff run --only faults`` then passed all six: every patch turned ``test=ready`` from
pass to fail, and the shift patch failed ``tb/run_bench.sh``. Most patches also fail other runs.
The shift check also catches the clock controller mutant below.

The ``workload`` run prints ``FIGURE tune_latency_cycles N`` (the TUNE_LATENCY register read by
packet) and ``FIGURE refit_cycles N`` (core cycles from ``tc_valid`` to the first ``cx_valid`` of
the new set). Their goals are 24 and 47,000. Every run also fails a TUNE_LATENCY above 24 when
the search command found ``tc_`` empty.

The runs ``buffers``, ``arm_held`` and ``reset_held`` fill the spare registers on all three
links. A full spare register does not show at the pins, so we ran each of them on RTL patches,
applied one at a time to a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Patch
     - ``buffers``
     - ``arm_held``
     - ``reset_held``
   * - The ``m_axis_`` output register takes the pushed word while the spare register is full
     - fails
     - passes
     - fails
   * - The same on ``cx_``
     - fails
     - passes
     - fails
   * - The same on ``tc_``
     - fails
     - fails
     - passes
   * - ``spare_valid`` kept through a core reset, on each link
     - passes
     - passes
     - fails
   * - ``spare_valid`` cleared by ``rst`` instead of ``rst_port``, on each link
     - passes
     - passes
     - passes
   * - ``command_pending`` left out of ``state_known``
     - passes
     - fails
     - passes
   * - ``region_q`` and ``region_valid`` kept over reset and loaded on every acceptance
     - passes
     - passes
     - fails
   * - ``out_valid``, ``cx_valid_q`` or ``tc_valid_q`` cleared by ``rst`` instead of ``rst_port``
     - passes
     - passes
     - fails
   * - A word is pushed on ``m_axis_`` or ``cx_`` only into an empty output register
     - fails
     - fails
     - fails

The pushed-word patches repeat one beat and lose another, so ``buffers`` fails the model
comparison of their link. The kept spare flags offer a stale word after the reset, which
``reset_held`` takes for a beat of the next response, export or command. Without
``command_pending`` the block reports the branch known while its command waits. The region patch
takes the command dropped by the first reset as accepted, so branch 0 exports nothing after that
reset. The valid patches fail the check of the reset window, and the last patch, which halves
the rate, fails the rate check in every run but ``shift``, which carries no packet. With the
bench as it was before these runs, every run passed the half-rate patch on both links.

The patch that clears ``spare_valid`` with ``rst`` changes no port, and no run can fail it.
``rst_port`` is the OR of the second synchronizer flop and ``rst``, so it is high in every cycle
of ``rst`` and in one cycle before. In that cycle ``rst_port`` already holds the output register
empty and stops the logic behind from pushing, so a spare flag that clears one edge later has no
effect. The earlier runs already fail the pushed-word patch on every link (``ready`` and
``packets`` on ``m_axis_``, ``ready``, ``packets`` and ``reset_traffic`` on ``cx_``, ``arm`` on
``tc_``), but all of them pass the kept spare flags.

Ten of the patches are kept in tests/cases as faults of the sign-off configuration: the pushed
word and the kept spare flag on each link, the region patch, the ``command_pending`` patch and
the half rate on ``m_axis_`` and ``cx_``. The half-rate faults must fail the ``ready`` run.
Because the buffer runs are in the extra bench, each of the others runs its buffer run
through tb/run_bench.sh and must print a failure. We applied each patch by hand to a copy of the
project and saw its run fail. The sign-off faults check was not run with them.

The fault ``search_overwritten`` takes ``search_valid`` out of ``search_busy``, so a CAPTURE behind
a search command that waits for room is accepted and its decision replaces the waiting command.
``tc_room`` must fail with it. Its first failure is the CAPTURE answered OK instead of BUSY,
followed by the later command sent in place of the lost one, and the SET_STATE for the lost
command's branch never answered. We saw this with one and with two rotation units.

``fault_refit_overwrite`` lets every refit write drop the refitted sets still waiting for the
export engine, so the store behaves as if it had one pending refit. ``refit_held`` then receives
branch 2's set where branch 3's is due (export beat 0 is ``c000000000000021``, expected
``c000000000000036``), at both values of ``ROTATION_UNITS``. The fault runs ``refit_held``
through tb/run_bench.sh.

These cases are still not covered:

- The rate of ``tc_`` is not checked, because its commands are single words.
- A push in the first cycle after a reset ends cannot be made from the pins, because the first
  request beat is taken at edge 5 after the rise and every push follows a request or a capture.
- ``arm_held`` sends its ARMs while the command waits, hundreds of cycles before the transfer.
  The tuner's unit test (``tests/unit/tuner/run.sh``) also arms in the cycle right after the
  transfer, which the bench does not time.

Our own scripts cover what the sign-off command does not measure: the clock controller
simulation, a scan shift through every chain, a four-state reset
simulation in which no control output is unknown after reset, utilization, skew, insertion
delay, SLVT share, and the floorplan and scan targets in CI.

The controller simulation (``tests/occ/run_occ.sh``) has two parts:

- The tester sequence checks one launch-capture pair per pattern and no truncated pulse at either
  handover, from power-up in functional mode or in shift and through the entry to and exit from
  test mode. ``scan_en`` falls and rises at random phases, with at least eight ``fb_clk``
  periods between, and ``test_cap_*`` changes at a random time up to three ``fb_clk`` periods
  before the fall.
- The ``test_mode`` case steps ``test_mode`` in 10 ps steps through one ``fb_clk`` period, 102
  entries and 102 exits, under the reset rule above. Its clock gate model gives a runt of random
  width when its enable changes within 40 ps of a rising edge. Every runt must start and end
  while both resets are asserted, and once they are released the output must follow the
  functional clock or stay shut.

Mutants that survive
--------------------

The last mutant run, with the extra bench, caught 26 of 30 mutants over all modules (86.7% by
the design's own bench alone, one more proved equivalent by the tool) and 17 of 20 in control
logic (85% alone). The shift run catches the clock controller mutant that held the core tree off
``scan_clk`` in shift mode. Seven mutants survive in that run. None of them changes a port in any run that keeps to the interface document, and we
give the reasoning for each below. We have not changed the design for any of them.

``u_pipe_cfg_qr``, skid gate clocked on the inverted clock
   This slice has ``in_valid`` and ``out_ready`` tied high. ``skid_load`` needs ``out_ready``
   low, so it is always 0 and ``skid_valid`` never leaves its reset value of 0. The output is then
   always the input register and never ``skid_data``. Whatever the gate's clock does,
   ``skid_data`` is never read, so the mutant is equivalent. This reasoning was written for the
   slice with its input register and has not yet been confirmed by a mutant run of it.

``output_row[1]`` stuck at 0 where ``u_back_subst`` picks coefficient 0
   Yosys turns the compare with index 0 into a test of ``output_row`` for zero, and the mutant
   lets row 2 write coefficient 0 too. Back substitution solves the rows from 11 down to 0, so
   row 0 writes coefficient 0 after row 2 has, and the set is complete before the store takes it
   at the DONE result. The mutant is equivalent.

``fetch_live`` in ``u_capture`` without its reset
   Without the reset term ``fetch_live`` takes ``sram_read & ~load`` in reset as well.
   ``sram_read`` needs the state STREAM, which the first reset edge clears, so ``fetch_live`` is
   0 from the second reset edge on and both versions agree. In the one cycle between, ``load``
   may reload the read buffer, but ``buffer_valid`` is held at 0, and the buffer is loaded again
   before it is next read. The capture unit's reset is the fb reset or the peer reset of a core
   reset, and both last far longer than two fb cycles at the minimum reset length. The mutant is
   equivalent for every reset that the interface document allows.

``gamma_pending`` stuck at 0
   The flag holds Γ when it reaches the search before the neighbour scores are done. Γ arrives
   17 core cycles after the last pop, by the fixed pipeline of the tuner latency table. The score
   pass starts one cycle after the last pop and is done 8 cycles after it starts. Only a table
   request that the port took before ``search_lock`` rose can hold it off, and a read taken in
   the cycle of the last pop delays the start by 3 cycles, so the scores are done by cycle 12 at
   the latest. The ``packets`` run takes table reads in each of the 8 cycles around the last pop
   and saw exactly this, with TUNE_LATENCY at 21 in every capture. The flag is never set, so the
   mutant is equivalent.

``~cancel`` in ``request_waits`` stuck at 0
   A CANCEL then never waits on the fb side. It waited only when it met a full status slot or an
   arm timeout in the same fb cycle. The status slot is free by then, because the core acks a
   status one cycle after it sees it, and it can send CANCEL only after the ARM's four-phase
   handshake has ended, at least 8 fb cycles after the ARM arrived. In the timeout tie both
   versions end as TIMEOUT and the CANCEL changes nothing, and the mutant acks the CANCEL one fb
   cycle earlier. The CANCEL response does not wait for that ack. The only effect is that the
   next request can start one fb cycle earlier, which is inside the synchronizer's own
   uncertainty, so no test written from the interface document can see it.

``stream_done`` never set in ``u_qr``
   ``stream_done`` only closes ``elem_ready`` after the last element of a refit. The sequencer
   shuts the stream into the basis-row generator at the end of the refit pass, so the generator
   offers no element after the last one, and the next refit's stream opens only after back
   substitution has written or refused the set, by which time the QR engine is idle and
   ``elem_ready`` is 0 in both versions. A core or peer reset clears the engine and the generator
   together. The mutant is equivalent.

``test_cap_sync`` ignored by the pulse counter of ``u_occ_fb``
   This survivor came up in the mutant run of the controller with the gated functional clock,
   where the clock select is a library cell and no longer mutated. Only capture mode shows it,
   and no bench run enters capture mode. The clock controller simulation rejects it, with pulses
   in capture windows of the other domain. It stays a survivor of the bench.
