=====================================================
views-04: hand-off views of the block after eco-04
=====================================================

``make views views-check FINAL_STAGE=eco3`` ran at 0c5f5d6 on the routed block of signoff-06
after its three ECO rounds (eco-04's block, SIGNOFF OPEN with one hold endpoint), which is not
signed off. Every view was built and read back:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17775 cells on 8 chains
  VIEWS PASS: .../lib/cootehill_atc_{func,shift,capture}_{ss,ff}.lib   (one session each)

The comparison of the Liberty models with flat timing failed in every mode and corner, as in
views-01 to views-03 and with the same figures as views-03 (pending row ``views_models``):

- output hold at ``cx``, ``m_axis``, ``s_axis_ready``, ``tc`` and ``scan_out`` reads 10.0 to
  23.8 ps better in the models (write_timing_model writes the latest clock-to-output only);
- output setup at ``tc`` reads 6.4 ps better at FF (the wire from the port buffer to the pin);
- every other port group agrees within 3.0 ps; the test inputs are timed in neither view.

``make occ-routed FINAL_STAGE=eco3`` ran beside ``make views`` and read the views' SPEF, which
``make views`` wrote again during the run; eco-04 changed no wire, so both files hold the same
parasitics:

::

  run_occ_routed: ss PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 281.1 ps fb 289.3 ps
  run_occ_routed: ff PASS, 10 seeds x 40 patterns, core 208 pairs, fb 222 pairs, latency at the observed registers core 192.2 ps fb 197.8 ps
  run_occ_routed: PASS

``make port-margins FINAL_STAGE=eco3`` then gave the port-group slack with the sign-off derates
that the integration notes quote. Against eco-03's block, in func: ``tc_ready`` setup at SS
3.3 ps (2.5), ``m_axis_tdata`` setup 25.6 ps (22.6), ``m_axis_tready`` hold at FF 13.9 ps (18.8),
``tc_ready`` hold 19.7 ps (19.5), the rest unchanged; in shift at FF, ``scan_in`` hold -1.5 ps,
where sign-off reads -8.6 ps with the driving cells.
