=====================================================
views-02: hand-off views of signoff-06's ECO'd block
=====================================================

``make views views-check`` ran on the routed and ECO'd block of signoff-06 (eco-02, third run;
flow of 091d40a), which is not signed off. Every view was built and read back:

::

  VIEWS PASS: .../lef/cootehill_atc.lef has the outline, 342 signal pins on their edges, VDD and VSS on M9 and obstructions on M1 to M8
  VIEWS PASS: .../spef/cootehill_atc.spef annotates every driver with a load
  VIEWS PASS: .../scan/cootehill_atc.stil matches the netlist, 17775 cells on 8 chains
  VIEWS PASS: .../lib/cootehill_atc_{func,shift,capture}_{ss,ff}.lib   (one session each)
  VIEWS PASS: capture constraints, clock port drivers removed for the model: core_clk fb_clk scan_clk

The comparison of the Liberty models with flat timing of the block failed in every mode and
corner, as in views-01, and for the same causes (pending row ``views_models``):

- output hold at ``cx``, ``m_axis``, ``s_axis_ready``, ``tc`` and ``scan_out`` reads 10.3 to
  23.9 ps better in the models (write_timing_model writes the latest clock-to-output only);
- output setup at ``tc`` reads 5.8 ps better at FF (the wire from the port buffer to the pin);
- every other port group agrees within 3.5 ps; the test inputs are timed in neither view.

The controller simulation on this routed netlist (``make occ-routed``) was not run in this
session.
