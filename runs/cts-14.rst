============================================================================
cts-14: leaf centring and input padding at the tree (signoff-06's placement)
============================================================================

The tree and global route were run again from signoff-06's placed block (RTL 1ea2a0d) with the
flow of 0f8c0d4 on four threads, in a clone of its own: ``do-cts`` and ``do-grt`` of the flow's
makefile, after the placed databases were copied in. What differs from signoff-06's tree:

- leaf centring (``atc_center_leaves`` after the leaf split): 96 clock cells moved, that is the
  leaf buffers lying more than 15 um from the median of their registers, and their dummy loads;
- the input hold padding after the tree's hold repair (``flow/input_hold.tcl``, 344 delay cells
  in four rounds), which had run only in a scratch session before;
- the shift balance's first step of 26 ps (66620ca), which here added no buffer (core mean minus
  fb mean 12.4 ps; signoff-06 added one and ended at -15.7 ps).

The project's clock report on the tree database (``make clock-report-cts``, placement
parasitics), against signoff-06's tree:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - signoff-06
     - cts-14
   * - core insertion max, mean (func)
     - 339.0, 311.2 ps
     - 339.0, 311.1 ps
   * - fb insertion max, mean (func)
     - 328.3, 301.1 ps
     - 322.3, 299.4 ps
   * - fb local tree max (func)
     - 142.9 ps
     - 110.4 ps
   * - fb insertion max in shift
     - 357.6 ps (miss)
     - 326.4 ps
   * - skew across both trees in shift
     - 89.0 ps (miss)
     - 88.7 ps (miss)

The core tree is the same: none of its leaves was moved, so its insertion stays at 339 ps in the
estimate, which read about 18 ps short of extraction before. The fb tree's local part fell by
32 ps. The shift skew across the trees is unchanged and still misses.

The flow's stage figures (``figures_*.txt``, flow constraints, both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-06 setup, hold
     - cts-14 setup, hold
   * - after the tree
     - +1.0 ps, -104.3 ps
     - -27.4 ps, -41.9 ps
   * - global route
     - -29.4 ps, -113.3 ps
     - -46.7 ps, -58.6 ps

The padding at the tree halves the hold miss on the ready inputs as estimated, but setup after the
tree is 28 ps worse. Which paths lost it was not read. The run was not routed, because the
routed block of signoff-06 and its ECO (eco-02) held the router and the machine's memory in this
session; its databases are kept outside the repository for the next run.

The three changes of this run (leaf centring, input padding at the tree, and a first balance step
of 26 ps) are now behind ``CTS_LEAF_CENTRING``, ``CTS_INPUT_HOLD_PAD`` and
``CTS_BALANCE_STEP_PS`` in ``flow/config.mk``, off and 20 ps by default, so that the flow
is set to rebuild signoff-06's tree, on which the ECO rounds eco-02 and eco-03 were made (no
rebuild has been run). This run used 1, 1 and 26.
