=====================================================
views-05: hand-off views of signoff-07's block
=====================================================

``make views``, ``make views-check``, ``make port-margins``, ``make occ-routed`` and
``make image-routed`` ran one after another at 6535629 on the routed block of signoff-07 after
its three ECO rounds (``base_eco3``), beside its full sign-off run (SIGNOFF PASS). Every view was
built and read back:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17775 cells on 8 chains
  VIEWS PASS: .../lib/cootehill_atc_{func,shift,capture}_{ss,ff}.lib   (one session each)

The comparison of the Liberty models with flat timing failed in every mode and corner, as in
views-01 to views-04 (pending row ``views_models``):

- output hold at ``cx``, ``m_axis``, ``s_axis_ready``, ``tc`` and ``scan_out`` reads 10.2 to
  23.9 ps better in the models (write_timing_model writes the latest clock-to-output only);
- output setup at ``tc`` reads 8.4 ps better at FF (the wire from the port buffer to the pin);
- every other port group agrees within 3.0 ps; the test inputs are timed in neither view.

The clock controller simulation on the routed netlist with SDF from the views' SPEF:

::

  run_occ_routed: ss PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 281.7 ps fb 289.0 ps
  run_occ_routed: ff PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 192.6 ps fb 197.5 ps
  run_occ_routed: PASS

``make port-margins`` gave the port-group slack with the sign-off derates for the integration
notes. In func at SS, ``tc_ready`` setup reads -4.6 ps there, while sign-off's func mode reads
+5.7 ps on its ``tc_ready`` path. A timing session with the models' constraints on the same
path shows the cause: those constraints leave out the clock ports' driving cell, as the models
must, so the capture clock reaches ``u_tuner/tc_data_q[1]`` at 256.3 ps instead of about 10 ps
later, and the data path is the same. Every other group has positive slack in both views.
