=====================================================
views-07: hand-off views of signoff-11's block
=====================================================

``make views views-check`` and then ``make -k port-margins occ-routed image-routed`` ran at
faba3c0 on the routed block of signoff-11 after its three ECO rounds (``base_eco3``), after its
``make signoff``. The first took 18 minutes and failed at ``views-check`` as in views-01 to
views-06 (pending row ``views_models``), the second 10 minutes. Every view was built and read
back:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17811 cells on 8 chains
  VIEWS PASS: .../lib/cootehill_atc_{func,shift,capture}_{ss,ff}.lib   (one session each)
  VIEWS FAIL: 6 port groups differ by more than 5 ps or are timed in one view only

The comparison of the Liberty models with flat timing failed in every mode and corner, in the
same groups as in views-06:

- output hold at ``cx``, ``m_axis``, ``s_axis_ready``, ``tc`` and ``scan_out`` reads 8.5 to
  23.4 ps better in the models (write_timing_model writes the latest clock-to-output only);
- output setup at ``tc`` reads 5.9 ps better at SS and 9.5 ps at FF (the wire from
  ``tc_data[15]``'s output buffer, traced in views-06; the buffer stands at the same place);
- every other port group agrees within 2.8 ps.

::

  func   ss  tc            setup       34.1      40.0     5.9 MISS
  func   ss  cx            hold       398.5     421.9    23.4 MISS

The clock controller simulation on the routed netlist with SDF from the views' SPEF:

::

  run_occ_routed: ss PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 287.2 ps fb 296.5 ps
  run_occ_routed: ff PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 194.6 ps fb 203.7 ps
  run_occ_routed: PASS

``make port-margins`` gave the port-group slack with the sign-off derates that the integration
notes list. Every group but ``test`` has positive slack in func at SS and FF. The least are
``tc_ready`` setup (+2.3 ps at SS, against +8.0 ps in views-06) and ``smp`` hold (+12.2 ps at
FF). The ``test`` group reads -3,189.7 ps of setup in func with ``test_mode`` free, from the path
into the pulse gates' enables that views-06 traced.

A scratch session on the same block in capture mode, with the sign-off constraints and
sign-off's SS SPEF, read ``tc_ready`` setup at +12.6 ps (``u_tuner/tc_data_q[14]``), against
+18.3 ps on signoff-10's block.
