=====================================================
views-06: hand-off views of signoff-10's block
=====================================================

``make views views-check port-margins occ-routed image-routed`` ran at 4a7f60c on the routed
block of signoff-10 after its three ECO rounds (``base_eco3``), after its ``make signoff``. The
views took 15 minutes. ``views-check`` failed as in views-01 to views-05 (pending row
``views_models``), so the last three targets ran again in a second ``make -k`` (8 minutes).
Every view was built and read back:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17811 cells on 8 chains
  VIEWS PASS: .../lib/cootehill_atc_{func,shift,capture}_{ss,ff}.lib   (one session each)

The comparison of the Liberty models with flat timing failed in every mode and corner:

- output hold at ``cx``, ``m_axis``, ``s_axis_ready``, ``tc`` and ``scan_out`` reads 8.2 to
  23.3 ps better in the models (write_timing_model writes the latest clock-to-output only);
- output setup at ``tc`` reads 5.9 ps better at SS and 9.3 ps at FF (traced below);
- every other port group agrees within 2.8 ps.

::

  func   ss  tc            setup       35.2      41.2     5.9 MISS
  func   ff  tc            setup      144.3     153.7     9.3 MISS
  func   ss  cx            hold       399.6     422.9    23.3 MISS

The clock controller simulation on the routed netlist with SDF from the views' SPEF:

::

  run_occ_routed: ss PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 286.9 ps fb 296.7 ps
  run_occ_routed: ff PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 194.3 ps fb 203.9 ps
  run_occ_routed: PASS

``make port-margins`` gave the port-group slack with the sign-off derates that the integration
notes list. Every group has positive slack in func at SS and FF. The least are ``tc_ready``
setup (+8.0 ps at SS) and ``smp`` hold (+12.2 ps at FF). The ``test`` group (``test_mode`` and
``scan_en``) reads -3,189.7 ps of setup in func with ``test_mode`` free. It is left out of the
notes' table, because sign-off times the test inputs in their own modes and meets them.

Both were traced afterwards on these views in func at SS, each in a session of its own (flat
timing, and the func model in a one-instance top):

- ``tc`` setup, without derates. The worst path ends at ``tc_data[15]``, whose output buffer ``output605`` stands
  at (84.7, 450.4) um and its pin at (101.5, 510.4) um. Flat timing reads 369.2 ps at the buffer
  and 384.8 ps at the pin (slew 54.1 ps). The model reads 378.8 ps at the same 11.2 fF with a slew
  of 23.7 ps, so part of that wire's delay is missing from its arc. ``tc_data[1]``, 35 um from
  its buffer, differs by 2.3 ps.
- ``test`` setup. The path runs from ``test_mode``, timed on ``scan_clk`` with 3,010 ps of input
  delay, to the enable of each pulse gate, checked against ``core_clk`` and ``fb_clk`` (-2,196.3
  and -3,189.7 ps with the derates). With ``test_mode`` held at 0 the model reports no path from it.
