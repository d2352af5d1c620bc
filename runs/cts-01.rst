=================================================
cts-01: first clock tree on the placed block
=================================================

The placed database of place-01 (RTL of ce0ad8e, 185,982 cells, core 112.05 x 560.25 um) was
copied into a variant of its own (``shakeout``) and taken through the clock tree stage, so that
the base variant stays free for the new RTL. The stage ran three times before the scripts held.
Timing repair after the tree was limited to hold in one attempt and left out in the run that
wrote ``4_cts.odb``, because setup at SS was still about -650 ps from the RTL.

What the stage does
-------------------

- Both clock controllers are placed beside their clock pins at mid-south and held FIRM through
  the tree builder.
- The 24 clock gates below the controllers are upsized from ICGx1 to ICGx4 in their own Vt.
- The 11 SRAM clock pins are taken off the root nets before the tree and joined afterwards to
  the leaf net of the nearest register below the same root.
- Chains of delay buffers from the tree builder's latency balancing are removed.
- The 84 ``tc_``, ``m_axis_`` and ``s_axis_tready`` output registers take their clock from the
  net ahead of their leaf buffer.
- Buffers on the fb controller's scan clock input balance the two trees in shift.
- The constraints are read again with ``clock_tree_built`` set, and hold is repaired at both
  corners with a 15 ps margin.

Diagnosis
---------

The first attempt gave a core insertion of about 830 ps at SS. The tree builder had moved the
core controller's output mux (``_292447_``, OA21) from y = 2 um to the middle of its sinks at
y = 292 um, so the clock ran from the pin up the strip and back. With the controller held FIRM,
the mux stayed at the pin, but insertion was still about 790 ps::

  43.17  107.09 ^ _292447_/Y (OA21x2_ASAP7_75t_SL)
  ...
  24.15  249.64 ^ delaybuf_35_core_clk/Y (BUFx16f_ASAP7_75t_SL)
  ...
  17.76  524.07 ^ delaybuf_85_core_clk/Y (BUFx16f_ASAP7_75t_SL)
  17.43  541.50 ^ clkbuf_regs_1_core_clk/Y (BUFx16f_ASAP7_75t_SL)

  [INFO CTS-0036]  inserted 127 delay buffers
  [INFO CTS-0037] Total number of delay buffers: 177

The tree builder's latency balancer put 16 to 20 delay buffers (about 300 ps) ahead of the
register tree and of every gated branch alike. ``-delay_buffer_derate 0`` did not change this.
The chains are now removed after the tree. That took the core mean from 762 to 497 ps and the
skew from 237 to 186 ps, but it leaves the gated branches unbalanced against the free tree.

Without the chains, the core tree still costs about 500 ps at SS (with the 5% derate):

- 106 ps from the pin through two buffers and the mux
- 117 ps of three repeaters from the mux up to the root of the register tree at the middle of
  the strip
- 263 ps in nine levels of the tree over the 280 um to the far end
- 40 ps in the leaf buffer

The core is 560 um tall, against the 390 um that the 260 ps plan assumed, so the 350 ps limit is
out of reach with the stock tree on this outline.

Hold repair with the tree at this insertion did not converge. The inputs have a 0 ps minimum
against the clock at the pin, and the clock reaches the first register of each chain, or an input
register, 600 to 650 ps late (through the pulse gate path, which the flow's constraints leave
open)::

  Startpoint: scan_in[5] (input port clocked by core_clk)
  Endpoint: u_basis.taps_x[113]$_DFFE_PP_
   70.59   data arrival time
  657.78   data required time
  -587.19  slack (VIOLATED)

  [INFO RSZ-0046] Found 6305 endpoints with hold violations.
     0 |  0 |    0 | 0 | +0.0% | -618.255 | -273043.469 | u_packet_if.u_pipe_request.skid_data[40]$_DFF_P_/D
  4940 |  3 | 7675 | 0 | +1.7% | -527.663 | -129909.734 | u_basis.taps_x[113]$_DFFE_PP_/SI

Figures
-------

Clock tree from ``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement parasitics, no derate):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Core SS
     - Core FF
     - fb SS
     - fb FF
     - Limit
   * - Insertion, func, max
     - 624
     - 440
     - 460
     - 333
     - 350
   * - Insertion, func, mean
     - 497
     - 342
     - 339
     - 218
     -
   * - Skew within the tree
     - 186
     - 144
     - 159
     - 148
     - 80
   * - Insertion, shift, max
     - 765
     - 507
     - 771
     - 478
     - 350

Across both trees in shift the skew is 193 ps at SS and 177 ps at FF (limit 80). The two means
in shift are 638 and 650 ps at SS: six BUFx2 buffers on the fb controller's scan clock input
closed a gap of 168 ps to -10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (place-01)
     - First tree
     - Delay chains removed (4_cts.odb)
   * - Core insertion mean / max at SS (ps)
     - 260 (ideal)
     - 762 / 845
     - 497 / 624
   * - Core skew at SS (ps)
     -
     - 237
     - 186
   * - Setup WNS / TNS at SS, flow constraints
     - -650 ps / -1,299 ns
     -
     - -688 ps / -1,480 ns
   * - Hold WNS, both corners
     - -12 ps (ideal)
     - -618 ps
     - -618 ps (not repaired)
   * - Cells / utilization
     - 185,982 / 52.87%
     -
     - 187,791 / 53.58%
   * - SLVT share
     - 4.95%
     -
     - 5.69%

Fix
---

These are open and need a decision before the tree is built on the new RTL:

- Build the core tree from a trunk of our own (wide wire on M7 from the mux up the strip, with
  taps that feed local trees) and give the tree builder only the tap nets. This removes the
  repeaters to the middle and the balancing chains, and lets gated branches hang below taps.
- Balance the gated branches by hand after the tree (leaf buffers on the free branches near each
  gate), since the stock balancer cannot be used.
- Keep the outline as small as the new RTL allows. Every 100 um of strip costs about 50 ps of
  insertion.

Not checked
-----------

Setup repair after the tree, timing in the sign-off modes with propagated clocks, and the
capture mode of the clock report.
