==============================================
cts-16: a BUFx6f as the scan_clk port buffer
==============================================

The tree was built again from signoff-10's placed block (RTL eab8107) in a scratch clone, with
``do-4_1_cts`` of the flow's makefile after the placed databases were copied in, and with
``CTS_REPAIR=none``, so that only the tree and its post-processing ran. The one change is the
``scan_clk`` port buffer in ``flow/cts.tcl``, a BUFx6f in place of the BUFx12f.

Before that, a scratch timing session on signoff-10's first-round routed block (shift, SS, its
SPEF, no derates) swapped the buffer's master in place and read the arrival at the core
controller's mux output:

::

  MASTER BUFx12f_ASAP7_75t_SL 27.4 52.9 77.8
  MASTER BUFx6f_ASAP7_75t_SL 24.2 50.2 76.2
  MASTER BUFx10_ASAP7_75t_SL 26.6 52.5 77.9
  MASTER BUFx4f_ASAP7_75t_SL 26.4 52.9 80.5

(buffer output, core mux output, fb mux output, in ps). The BUFx6f was the fastest of the ten
buffers tried.

The project's clock report on the new tree (``make clock-report-cts``, placement parasitics, SS)
against signoff-10's tree (which had had its setup and hold repair as well; the repair leaves
clock nets as they are):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - signoff-10 (BUFx12f)
     - BUFx6f
   * - core insertion max in func
     - 320.1 ps
     - 320.1 ps
   * - core insertion max, mean in shift
     - 324.4, 313.6 ps
     - 323.1, 312.2 ps
   * - fb insertion max in shift
     - 324.0 ps
     - 322.7 ps
   * - skew across both trees in shift
     - 68.6 ps
     - 68.6 ps

The functional trees are unchanged, and shift insertion falls by 1.3 ps on the placement
estimate, against 2.7 ps on the extracted block. The change is in the flow from c0df34d and has
not been routed.
