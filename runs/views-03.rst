=====================================================
views-03: hand-off views of the block after eco-03
=====================================================

``make views views-check`` ran on the routed block of signoff-06 after both ECO rounds (eco-03;
flow of 3e83800, scripts of 423a7c1), which is not signed off. Every view was built and read
back:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17775 cells on 8 chains
  VIEWS PASS: .../lib/cootehill_atc_{func,shift,capture}_{ss,ff}.lib   (one session each)

The comparison of the Liberty models with flat timing failed in every mode and corner, as in
views-01 and views-02, and for the same causes (pending row ``views_models``):

- output hold at ``cx``, ``m_axis``, ``s_axis_ready``, ``tc`` and ``scan_out`` reads 10.0 to
  23.8 ps better in the models (write_timing_model writes the latest clock-to-output only);
- output setup at ``tc`` reads 6.4 ps better at FF (the wire from the port buffer to the pin);
- every other port group agrees within 3.0 ps; the test inputs are timed in neither view.

``make port-margins`` then gave the port-group slack with the sign-off derates that the
integration notes quote (func: least setup at SS 2.5 ps on ``tc_ready``, least hold at FF
10.9 ps on ``s_axis``; shift at FF: hold -5.9 ps on ``smp``, where sign-off reads -13.0 ps with
the driving cells).

``make occ-routed`` on the same block (SDF written from it at SS and at FF):

::

  run_occ_routed: ss PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 281.1 ps fb 289.3 ps
  run_occ_routed: ff PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 192.2 ps fb 197.8 ps
  run_occ_routed: PASS

The same run on eco-02's block passed with the same counts (core 281.0 and fb 288.7 ps at SS).
