=====================================
grt-01: first global route
=====================================

The clock-tree database of cts-01 was routed globally on M2 to M7 with the platform's layer
adjustment of 0.25 on every layer. The repair steps of the stage were skipped
(``SKIP_INCREMENTAL_REPAIR = 1``), because setup was still about -700 ps from the RTL and hold
had not been repaired after the tree.

Result
------

The router found no overflow after its first extra iteration::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1399571        416020           29.72%             0 /  0 /  0
  M3             1900965        762017           40.09%             0 /  0 /  0
  M4             1448901        131298            9.06%             0 /  0 /  0
  M5             1502500        301917           20.09%             0 /  0 /  0
  M6             1040957          4955            0.48%             0 /  0 /  0
  M7             1046221         32981            3.15%             0 /  0 /  0
  Total          8339115       1649188           19.78%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1227330 um

Demand sits on M2 and M3 next to the pins, and the upper layers are nearly empty, so the layer
adjustments stay as the platform sets them. Pin access took 8 of the stage's 10 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (cts-01)
     - Global route
   * - Setup WNS / TNS at SS, flow constraints
     - -688 ps / -1,480 ns
     - -738 ps / -1,666 ns
   * - Hold WNS, both corners
     - -618 ps
     - -638 ps
   * - Overflow
     - 167.5 at placement
     - 0
   * - Wire length
     -
     - 1,227,330 um

Not checked
-----------

Repair at global route, antennas (the ASAP7 technology LEF has no antenna rules), and congestion
with the hold buffers that a converged repair would add (about 7,700 were added in 10 minutes
of the cts-01 attempt).
