======================================================================
cts-15: trunk taps at their band centers, leaf centring at the tree
======================================================================

The tree was built again from signoff-08's placed block (RTL eab8107) in two scratch clones, with
``do-4_1_cts`` of the flow's makefile after the placed databases were copied in, and with
``CTS_REPAIR=none``, so that only the tree and its post-processing ran (3 minutes 40 seconds
each). What differs from signoff-08's tree:

- taps: each trunk tap buffer sits at the center of its band of registers, where signoff-08 put
  both taps of a pair at the boundary between their bands (``flow/clock_trunk.tcl``);
- second clone only: leaf centring at the tree (``CTS_LEAF_CENTRING=1``), which moved 106 clock
  cells, among them the fb leaves 4_8, 4_9 and 4_10 by 85 to 91 um, the leaves that signoff-08's
  first ECO round moved after its hold repair.

The project's clock report on each tree (``make clock-report-cts``, placement parasitics, SS),
against signoff-08's tree database (which had had its setup and hold repair as well; the repair
leaves clock nets as they are):

.. list-table::
   :header-rows: 1

   * - Figure at SS (func)
     - signoff-08
     - taps at centers
     - taps and leaf centring
   * - core insertion max, mean
     - 324.5, 310.3 ps
     - 323.0, 309.6 ps
     - 323.0, 309.6 ps
   * - core skew
     - 59.4 ps
     - 53.4 ps
     - 53.4 ps
   * - core trunk max, local max
     - 193.9, 89.8 ps
     - 200.0, 86.8 ps
     - 200.0, 86.8 ps
   * - core local mean
     - 73.0 ps
     - 66.2 ps
     - 66.1 ps
   * - fb insertion max, mean
     - 328.2, 302.9 ps
     - 328.2, 302.9 ps
     - 328.2, 302.1 ps
   * - fb skew, local max
     - 77.7, 120.7 ps
     - 77.7, 120.7 ps
     - 76.6, 112.0 ps
   * - skew across both trees in shift
     - 77.7 ps
     - 77.7 ps
     - 76.6 ps

With the taps at the band centers the trunk is 6 ps longer, and the local trees are 7 ps shorter
on average: the tap nets' wires to their first tree buffers had taken up to 25.7 ps at SS in
signoff-08's routed block (``clkbuf_3_0__f_core_trunk_1_0_0_net``, 73 um from its tap at the band
edge, 84.9 ps of slew at its input). Core skew falls by 6 ps. Leaf centring changes the fb tree's
local part by 8.7 ps in the estimate; in signoff-08 the same moves, made by the ECO's first round
after its hold repair, were followed by a 14.2 ps hold miss at the capture SRAM and an fb local
maximum of 124.6 ps on the routed block.

On signoff-08's routed block (sign-off's SPEF, SS, shift mode, scratch session), the trees' means
were 29.7 ps apart (core 328.9, fb 299.2 ps), against 7.8 ps in the tree's placement estimate:
routing made the core tree later and the fb tree earlier. The ECO's first round therefore
balances the shift trees again on the extracted block (``atc_shift_balance``, shared with the
tree step in ``flow/clock_balance.tcl``). On signoff-08's block it added one BUFx2 at the fb
controller's scan_clk input and took the gap from 31.1 to 9.3 ps (same session).

Both changes, with the shift balance on the extracted block and the useful-skew step of the ECO
rounds (``flow/eco_skew.tcl``), go into signoff-09. Neither clone was routed.
