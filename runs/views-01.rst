====================================================================
views-01: hand-off views and controller simulation on a routed block
====================================================================

The hand-off views and the controller simulation on the routed netlist ran for the first time on a
routed block. It is signoff-05's routed block before the ECO, whose synthesis, placement, tree and
global route come from 316d5cd and 10fe8c3, and whose detailed routing and finishing ran under
``make signoff`` from c3d964d on. That run wrote no ECO variant, so every target ran with ``FINAL_STAGE=final`` and with
``VIEWS_SOURCE`` and ``VIEWS_ODB`` set on the command line to that run's ``base`` results
(``6_final.odb``, ``6_final.gds``, ``6_final.v``). Each target ran with ``-j1`` and the thread
counts of the Makefile (three at most). The scripts are those of a22d5aa and 17fde9d.

.. list-table::
   :header-rows: 1

   * - Target
     - First run
     - After the fixes
   * - ``make views``
     - pass, 23 min
     - pass, 30 min
   * - ``make views-check``: LEF, SPEF, STIL
     - pass
     - pass
   * - ``make views-check``: models against flat timing
     - fail at every mode and corner, 56 misses (inputs, outputs, test inputs)
     - fail at every mode and corner, 39 misses, all at outputs
   * - ``make test-views``
     - not run
     - pass
   * - ``make occ-routed``
     - fail at SS (6 of 10 seeds), FF not reached
     - pass at SS and FF
   * - ``make test-occ-routed``
     - not run
     - pass, the gateless controllers fail at both corners

Views
-----

Every view was built. The SPEF that ``views-spef`` extracts equals the flow's ``6_final.spef``
except for its date line. The read-backs of LEF, SPEF and STIL passed on their first run:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  unannotated drivers: 352, of them open outputs: 352
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  chain2: 2691 cells walked, 2691 described
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17774 cells on 8 chains

The chains hold 813 and 814 cells on ``fb_clk`` (chains 0 and 1) and 2,691 or 2,692 on
``core_clk`` (chains 2 to 7). The damaged LEF and STIL were rejected for the expected reasons, and
the FF model compared with SS flat timing missed at all 24 port group checks, the input groups
included, which agree in the proper comparison.

Timing models against flat timing
---------------------------------

The first comparison missed at inputs, outputs and the test inputs. Three causes were found in
the scripts.

- The driving cell of every data input was counted twice. ``write_timing_model`` keeps the
  input's driving cell in the arrivals behind its setup and hold arcs, and the top level adds its
  own driver again. ``tc_ready`` shows it best, with 16.1 ps of driver in the model top:

  ::

       5.3   33.5   16.1  566.1 v tc_ready (in)
                             58.7   slack (MET)        (model, flat 74.7)

  The model session now gives each data input the slew of its driving cell and no cell, so the
  arcs start at the pin. OpenSTA has no command that removes a driving cell, so a null cell is
  set through the command behind ``set_driving_cell``.
- Flat timing was taken in the same session after ``write_timing_model``, which leaves stale
  arrivals at the outputs that were found without the port loads. Flat setup at ``cx`` read
  97.1 ps there against 82.7 ps in a fresh session, and ``tc`` 31.9 against 19.3 ps. Taking the
  flat timing first does not help, because the model then reuses arrivals with the port loads
  and adds the loads again (outputs 11 ps pessimistic). Flat timing now runs in its own session
  (``scripts/views/flat_ports.tcl``).
- In shift and capture, flat timing timed the ``set_max_delay`` bounds from ``scan_en`` and
  ``test_cap_*`` into the controllers' synchronizers (935.9 ps at SS), which end inside the
  block and have no arc in a model. Neither view counts such bounds now.

Difference of the model from flat timing after the fixes (model minus flat slack, ps, no
derates). A star marks a miss of the 5 ps tolerance.

==================  =======  =======  ========  ========  ==========  ==========
Port group          func SS  func FF  shift SS  shift FF  capture SS  capture FF
==================  =======  =======  ========  ========  ==========  ==========
smp setup           -0.1     0.0      -0.1      0.0       -0.1        0.0
smp hold            1.2      0.6      1.2       0.6       1.2         0.6
cx_ready setup      -0.1     0.0      -0.1      0.0       -0.1        0.0
cx_ready hold       1.0      0.5      1.0       0.5       1.0         0.5
cx setup            3.7      5.9 *    3.7       5.9 *     3.7         5.9 *
cx hold             19.9 *   11.2 *   18.9 *    10.4 *    19.9 *      11.2 *
s_axis setup        -0.1     0.0      -0.1      0.0       -0.1        0.0
s_axis hold         1.2      0.6      1.0       0.5       1.2         0.6
s_axis_ready setup  0.4      0.4      0.4       0.4       0.4         0.4
s_axis_ready hold   23.5 *   15.5 *   22.5 *    14.8 *    23.5 *      15.5 *
m_axis setup        0.3      0.3      0.3       0.3       0.3         0.3
m_axis hold         22.6 *   14.5 *   21.6 *    13.8 *    22.6 *      14.5 *
m_axis_ready setup  -0.1     -0.1     -0.1      -0.1      -0.1        -0.1
m_axis_ready hold   1.1      0.5      1.1       0.5       1.1         0.5
tc setup            5.9 *    7.7 *    5.9 *     7.7 *     5.9 *       7.7 *
tc hold             15.0 *   6.4 *    14.0 *    5.7 *     15.0 *      6.4 *
tc_ready setup      -2.6     -2.5     -2.6      -2.5      -2.6        -2.5
tc_ready hold       3.6      2.6      3.6       2.6       3.6         2.6
scan_in setup       -0.1     0.0      -0.1      0.0       -0.1        0.0
scan_in hold        1.1      0.5      1.1       0.5       1.1         0.5
scan_out setup      0.2      0.2      0.2       0.2       0.2         0.2
scan_out hold       19.6 *   14.4 *   18.6 *    13.7 *    19.6 *      14.4 *
test setup          -0.1     -0.1     none      none      none        none
test hold           0.5      0.3      none      none      none        none
==================  =======  =======  ========  ========  ==========  ==========

.. list-table::
   :header-rows: 1

   * - Model minus flat (ps)
     - First run
     - After the fixes
   * - Input setup
     - -16.1 to -1.4
     - -2.6 to 0.0
   * - Input hold
     - +1.4 to +18.9
     - +0.5 to +3.6
   * - Output setup
     - -10.8 to -0.1 (against stale flat timing)
     - +0.2 to +7.7
   * - Output hold
     - +14.1 to +30.9 (against stale flat timing)
     - +5.7 to +23.5
   * - Test inputs in shift and capture
     - flat only, 4 misses
     - timed in neither

What still misses lies in ``write_timing_model`` itself and is not fixed:

- Hold at every output group is 6 to 24 ps better in the model. The tool writes one
  clock-to-output arc per port and edge from the latest arrival, so hold at the top uses the
  latest clock-to-output where flat timing uses the earliest (``tc_valid`` at SS: 400.7 ps rise
  and 378.2 ps fall in flat timing). A separate early model would be needed.
- Setup at ``tc`` (5.9 ps at SS, 7.7 ps at FF) and at ``cx`` at FF (5.9 ps) is better in the
  model. The tool times the outputs without the port load and adds back only the port buffer's
  share of it, not the load on the wire from the buffer to the pin. That wire is long at
  ``tc_valid``, where flat timing gives it 28.8 ps:

  ::

      16.9   51.3   26.1  371.9 ^ output615/Y (BUFx4f_ASAP7_75t_SL)
            100.3   28.8  400.7 ^ tc_valid (out)

Controller simulation
---------------------

``make occ-routed`` cut both controllers out with the tree to one register each (31 cells per
domain). The core is observed at ``u_packet_if/out_data[21]``, the fb domain at the first stage
of ``u_capture.u_st_ack_sync``. The first run failed at SS in 6 of 10 seeds, and the old checker
fails 4 of 10 at FF on the same cut:

::

  OCC ERROR fb at 302937.984 ps: edge in capture mode outside a capture window
  OCC ERROR core at 1781792.200 ps: clk_out differs from func_clk in functional mode

In the first, ``fb_clk`` rose at 302,682 ps and ``test_mode`` rose 114 ps later. In the second,
``test_mode`` fell 72 ps before the ``core_clk`` edge at 1,781,191 ps, and that edge was held.
Both come from the checker, which the RTL, with no delays, had never exposed. It judged an edge
by the mode at the time that the edge reached the register, so an edge launched before
``test_mode`` rose and arriving about 300 ps later counted as an edge in capture mode. It also
assumed that ``test_mode`` reaches the pulse gate at once. In the routed block that takes up to
94 ps (core) and 109 ps (fb) at SS, so an edge that starts up to about 110 ps after a change of
``test_mode`` may still be passed or held, whole. The checker now takes the mode at each edge's
``func_clk`` edge and allows ``test_mode`` 200 ps to reach the gate in the routed simulation
(none in the RTL). The phase width checks, which find a truncated pulse, are unchanged, and the
RTL check still passes and still rejects its four bad controllers and two bad tester sequences.

::

  run_occ_routed: ss PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 297.3 ps fb 255.6 ps
  run_occ_routed: ff PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 205.3 ps fb 163.1 ps
  run_occ_routed selftest: PASS, the gateless controllers failed at both corners

Every capture window of the enabled domain gave exactly one launch-capture pair one functional
period apart, the other domain's windows gave no edge, and no high or low phase was shorter than
40% of its period at either shift-capture handover. The gateless controllers fail on a high
phase shorter than 40% of the period.

Not done or not checked
-----------------------

- The model comparison fails at every mode and corner (above). A top level must not take hold
  at the block's outputs from the models, and must allow 8 ps of setup at ``tc_`` and ``cx_``.
- There is no ECO variant of this block, so no view of an ECO'd block exists.
- The GDS view is a copy. Its DRC and LVS are those of signoff-05 and were not run again.
- The controller simulation observes one register per domain, not the latest sink. Icarus reads
  no conditional SDF arc and does no timing checks, so setup and hold inside the controllers are
  left to static timing.
- ``make test-views`` compares the FF model with SS flat timing. Because the proper comparison
  also fails, that case only shows that the check rejects the input groups that otherwise agree.
