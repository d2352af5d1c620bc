=====================================
drt-01: first detailed route, stopped
=====================================

The globally routed database of grt-01 (187,791 cells, no repair after the tree) went into
detailed routing on eight threads. The kernel stopped the router for lack of memory 20 minutes
in, during the first optimization iteration::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:00:59, memory = 16346.55 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:02:51, memory = 33845.08 (MB).
      ...
      Completing 70% with 12694 violations.
      elapsed time = 00:11:53, memory = 43114.26 (MB).
  Command terminated by signal 9
  Out of memory: Killed process 14942 (openroad.bin) total-vm:49740740kB, anon-rss:49011308kB

Diagnosis
---------

Pin access took 8 minutes and 1.7 GB, so the memory went into the routing workers. Over 40 GB
at 70% of the first iteration is about twice what a flat block of 59,000 cells needs, which
matches the cell count, and leaves nothing for the rest of the machine.

Fix
---

- Route the new RTL (150,308 cells placed) instead of this netlist, on four threads, where each
  worker holds less. Watch the memory at 20% of the first iteration and stop the run above 30 GB.
- Repair hold first. The 7,700 or more hold buffers that the tree needs today would add to the
  pin count.

Not checked
-----------

Detailed-route violations after the first iteration, antennas, fill, the final report and the
GDS of the block. No database was written.
