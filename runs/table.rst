==========
Run table
==========

Each row is one run of the flow on the whole block at ROTATION_UNITS = 1. Slack is at the slow
corner (SS) in func mode, with ideal clocks before the clock tree. Hold before the clock tree is
not meaningful and is left out there. From the clock tree on, slack comes from the flow's own
constraints, with the test inputs free and propagated clocks. Area is standard cells without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Area (um2)
   * - synth-01
     - 3d4985e (first QR engine)
     - synthesis
     - 203,670
     -
     -
     -
     -
     -
     - about 25,400
   * - synth-02
     - 049db76 (frozen)
     - synthesis, with -nofsm -nordff
     - 127,333
     -
     -
     -
     -
     -
     - 25,580
   * - place-01
     - ce0ad8e
     - detailed placement
     - 185,982
     - -650
     - -1,299
     - -12
     - 167.5 (0.40% of tiles)
     -
     - 23,897
   * - cts-01
     - ce0ad8e
     - clock tree, no repair after it
     - 187,791
     - -688
     - -1,480
     - -618
     -
     -
     - 24,343
   * - grt-01
     - ce0ad8e
     - global route, no repair
     - 187,791
     - -738
     - -1,666
     - -638
     - 0
     -
     - 24,343
   * - drt-01
     - ce0ad8e
     - detailed route, stopped out of memory at 49 GB
     - 187,791
     -
     -
     -
     - 0
     - 12,694 at 70% of the first iteration
     - 24,343
   * - place-02
     - 5bdabc0
     - detailed placement (core 112.05 x 560.25 um)
     - 150,308
     - -431
     - -335
     - -12
     -
     -
     - 19,960
   * - place-03
     - 1731bcd
     - detailed placement (core 104.00 x 520.02 um)
     - 127,663
     - -107
     - -9.6
     - -15
     -
     -
     - 18,133
   * - place-04
     - 1731bcd
     - detailed placement (core 101.74 x 508.68 um)
     - 127,210
     - -94
     - -7.8
     - -15
     -
     -
     - 18,079
   * - cts-02
     - 1731bcd
     - clock tree alone in five variants, no repair; variant e (core mean 457 ps at SS) kept
     -
     -
     -
     -
     -
     -
     -
   * - cts-04
     - 1731bcd
     - clock tree alone on the own core trunk, no repair (core 401 ps mean, 64 ps skew at SS)
     -
     -
     -
     -
     -
     -
     -
   * - cts-03
     - 1731bcd
     - clock tree (cts-02 e settings), hold repair
     - 136,473
     - -304
     - -90.6
     - -130
     -
     -
     - 19,227
   * - grt-02
     - 1731bcd
     - global route, no repair
     - 136,473
     - -322
     - -144.1
     - -140
     - 0
     -
     - 19,227
   * - drt-02
     - 1731bcd
     - detailed route, no repair
     - 136,473
     -
     -
     -
     - 0
     - 0 after 7 iterations
     - 19,227
   * - signoff-01
     - 1731bcd
     - sign-off on the routed block (extracted, func at SS; hold worst of all modes)
     - 136,473
     - -288
     - -80.6
     - -177
     - 0
     - 0
     - 19,039
   * - place-05
     - 049db76 (QR fix)
     - detailed placement
     - 125,034
     - -40
     - -5.1
     - -15
     -
     -
     - 17,893
   * - cts-05
     - 049db76
     - clock tree on the own trunk, setup and hold repair
     - 134,653
     - -306
     - -51.4
     - -89
     -
     -
     - 19,083
   * - grt-03
     - 049db76
     - global route, no repair
     - 134,653
     - -303
     - -77.8
     - -60
     - 0
     -
     - 19,083
   * - drt-03
     - 049db76
     - detailed route, no repair
     - 134,653
     -
     -
     -
     - 0
     - 0
     - 19,083
   * - signoff-02
     - 049db76
     - sign-off on the routed block (extracted, func at SS; hold worst of all modes)
     - 134,653
     - -226
     - -31.0
     - -127
     - 0
     - 18 (M4.W.3)
     - 18,895
   * - cts-06
     - 049db76
     - clock tree with port and macro clock buffers, setup and hold repair
     - 134,079
     - -298
     - -50.3
     - -88
     - -
     - -
     - 19,025
   * - place-06
     - 049db76
     - detailed placement with the M5 straps over the macros
     - 125,069
     - -30
     - -0.5
     - -15
     - -
     - -
     - 17,896
   * - cts-07a
     - 049db76
     - clock tree with a scan_clk input minimum in the flow constraints (stopped in hold repair)
     - -
     - -
     - -
     - -434
     - -
     - -
     - -
   * - cts-07
     - 049db76
     - clock tree, SLVT-only hold cells, second setup pass with outputs (stopped after the tree)
     - 138,331
     - -201
     - -50.6
     - -311
     - -
     - -
     - 19,111
   * - cts-08
     - 049db76
     - clock tree of the one-piece run, HB cells of every Vt
     - 133,891
     - -197
     - -48.9
     - -122
     - -
     - -
     - 19,007
   * - grt-04
     - 049db76
     - global route, repair_design after it
     - 133,923
     - -216
     - -70.9
     - -105
     - 0
     - -
     - 19,014
   * - drt-04
     - 049db76
     - detailed route, no repair
     - 133,923
     - -
     - -
     - -
     - 0
     - 0
     - 19,014
   * - signoff-03
     - 049db76
     - sign-off on the routed block of the one-piece run (extracted, func at SS; hold worst of all modes)
     - 133,923
     - -156
     - -26.5
     - -179
     - 0
     - 0
     - 18,826
   * - eco-01
     - 049db76
     - timing ECO on the routed block of signoff-03 (extracted, flow constraints); stopped at RSZ-0074, no change
     - 133,923
     - -190
     - -39.9
     - -148
     - 0
     - 0
     - 19,014
   * - cts-09
     - 049db76
     - clock tree with early buffers for the north port registers (working tree, not routed in detail)
     - 133,908
     - -157
     - -41.2
     - -84
     - -
     - -
     - 19,012
   * - grt-05
     - 049db76
     - global route of cts-09, repair_design after it
     - 133,938
     - -207
     - -61.5
     - -65
     - 0
     - -
     - 19,019
   * - cts-10
     - 049db76
     - clock tree as cts-09, scan_clk-side controller gate in SLVT (working tree, not routed)
     - 133,902
     - -157
     - -41.0
     - -84
     - -
     - -
     - 19,011
   * - cts-11
     - 049db76
     - clock tree, SLVT output stages (498ac1f), routed as drt-05
     - 133,970
     - -146
     - -36.6
     - -84
     - -
     - -
     - 19,021
   * - cts-12
     - 049db76
     - clock tree, upper clock nets on M6 and M7 at their RC (b24673b), not routed
     - 132,692
     - -66
     - -11.2
     - -40
     - -
     - -
     - 18,891
   * - signoff-04
     - 316d5cd (output buffers, gated functional clock)
     - global route (10fe8c3), detailed routing under way
     - 132,982
     - -57
     - -24.0
     - -32
     - 0
     - -
     - 18,941
   * - cts-13
     - 049db76
     - clock tree only, no repair, root buffers under the taps taken out (cd9ab03)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - drt-05
     - 049db76
     - detailed route of cts-11, stopped in its second iteration (9,004 violations at 90%)
     - 134,000
     - -
     - -
     - -
     - 0
     - -
     - 19,027
   * - signoff-05
     - 316d5cd (signoff-04 resumed at detailed routing, scripts of 6bf13f5)
     - routed, sign-off run before the ECO
     - 132,982
     - -29
     - -2.8
     - -68
     - 0
     - 0
     - 18,941
   * - signoff-05, first ECO
     - 316d5cd (routed block of signoff-05, eco.tcl of 36ee622)
     - ECO repair done, stopped at the incremental global route (GRT-0116, 30,720 nets rerouted)
     - -
     - -4.5 (outputs)
     - -
     - -54
     - congested
     - -
     - -
   * - signoff-06, routed
     - 1ea2a0d (flow of 7185031)
     - detailed route, 0 violations; figures on the flow's extracted parasitics before the ECO
     - 133,100
     - -18.8
     - -0.398
     - -104
     - 0
     - 0 (router)
     - 18,962
   * - signoff-06, ECO
     - 1ea2a0d (eco.tcl of 1df989b)
     - repair done (tc_valid -9.5 ps, 147 hold cells), routing stopped twice on DRT-1231 at the same pin
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-02, first and second runs
     - 1ea2a0d (eco.tcl of 9ffd909 and 3661f2e)
     - repair done (setup closed, tc_valid +0.8 ps, 5 hold and 122 pad cells, 8 leaves centred); incremental routing stopped on DRT-1231 in its second and third passes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-02, third run (full reroute)
     - 1ea2a0d (eco.tcl of 091d40a)
     - routed again on the stored guides, 0 violations, 755,473 um; sign-off's slack on the ECO'd block
     - 133,582
     - -124.8
     - -9.4
     - -32.1
     - -
     - 0 (router)
     - 19,009
   * - cts-14
     - 1ea2a0d (signoff-06's placement, flow of 03d1ed4)
     - clock tree and global route with leaf centring and input padding at the tree; not routed
     - 133,545
     - -46.7
     - -5.4
     - -58.6
     - 0
     - -
     - 18,997
   * - eco-03, first run (incremental route)
     - 1ea2a0d (eco_ports.tcl of 142b560)
     - second round on eco-02's block: 24 clock gates and 1,226 input-path cells to SLVT, 707 SLVT pad cells, 62 hold cells; incremental routing stopped on DRT-1231 twice
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-03, second run (full reroute)
     - 1ea2a0d (eco_ports.tcl of 3e83800)
     - routed again on the stored guides, 0 violations, 756,275 um; full sign-off run SIGNOFF FAIL on slack alone
     - 134,351
     - -9.3
     - -0.1
     - -13.0 (shift; func +4.0)
     - -
     - 0 (router)
     - 19,082
   * - eco-04, first run (padding, incremental route)
     - 1ea2a0d (eco_vt.tcl of 38f1a47)
     - third round on eco-03's block: 434 cells to SLVT, 2 scan-input delay cells; incremental routing of 12 nets stopped on DRT-1231 in two attempts, the third stopped by hand
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-04, second run (swaps only)
     - 1ea2a0d (eco_vt.tcl of c42d70e)
     - the same 434 swaps, no wire changed; full sign-off run at 183cfdd SIGNOFF OPEN, slack the only open check
     - 134,351
     - +0.1
     - 0.0
     - -8.6 (shift, one endpoint; func +4.0)
     - -
     - 0 (router)
     - 19,082
   * - signoff-07 (rebuild, flow to route)
     - 1ea2a0d (flow of 6435076)
     - routed in two passes for extraction (3,909 violations left, as set)
     - 133,100
     - -18.3
     - -0.357
     - -108.0
     - 0
     - -
     - 18,962
   * - signoff-07, trial of the ECO rounds on the global-routed block
     - 1ea2a0d (eco of 3e1dc9c)
     - stopped before detailed routing by design; the scan-input padding read as an 8 ps setup miss against the functional clocks, so the ECO cuts scan-input setup
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-07, eco-05 (first round) and Vt round
     - 1ea2a0d (eco of 095c2bc)
     - every wire routed again, 0 violations; partial sign-off run: slack -22.0 ps on tc_ready
     - 134,382
     - -22.0
     - -0.227
     - +3.8
     - -
     - 0 (router)
     - 19,086
   * - signoff-07, first trim run (removal only)
     - 1ea2a0d (eco of e61c8cf)
     - 64 delay cells out, tc_data_q still 10 to 12 ps short of setup; stopped in its detailed route
     - -
     - -11.7 (session, tc_ready)
     - -
     - -
     - -
     - -
     - -
   * - signoff-07, trim round and eco-06 (Vt round)
     - 1ea2a0d (eco of b617451)
     - every wire routed again, 0 violations; full sign-off run at 1412104
     - 134,330
     - +2.9
     - 0.0
     - +3.0
     - -
     - 0 (router)
     - 19,082
   * - signoff-08 (clean clone, flow to route)
     - eab8107 (flow of 355e7f8)
     - routed in two passes for extraction (3,939 violations left, as set)
     - 135,535
     - -27.0
     - -0.176
     - -101.0
     - 0
     - -
     - 19,148
   * - signoff-08, first ECO round
     - eab8107 (eco of 355e7f8)
     - every wire routed again, 0 violations; hold -14.2 ps at u_capture.cap_rev.macro
     - 136,780
     - -36.3
     - -0.783
     - -14.2
     - -
     - 0 (router)
     - 19,265
   * - signoff-08, trim round with hold repair and Vt round
     - eab8107 (eco of 1eaba58)
     - every wire routed again, 0 violations; full sign-off run: SIGNOFF FAIL (slack, sdc, faults, record)
     - 136,830
     - -17.5
     - -0.041
     - +5.3
     - -
     - 0 (router)
     - 19,271
   * - cts-15
     - eab8107 (signoff-08's placement)
     - clock tree only, without repair: trunk taps at their band centers, and leaf centring at the tree; not routed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-09 (clean clone, flow to route)
     - eab8107 (flow of f4741ed)
     - routed in two passes for extraction; trunk taps at band centers, leaf centring at the tree
     - 135,123
     - -42.0
     - -0.464
     - -122.4
     - 0
     - -
     - 19,110
   * - signoff-09, three ECO rounds
     - eab8107 (eco of f4741ed)
     - shift balance, useful skew (15 buffers), trim, Vt swaps; every wire routed again twice, 0 violations; sign-off: every timing item passes
     - 136,114
     - +0.05
     - 0
     - +2.5
     - -
     - 0 (router)
     - 19,201
   * - signoff-10 (clean clone, flow to route)
     - eab8107 (flow of 4a7f60c)
     - as signoff-09 up to the routed block
     - 135,123
     - -38.4
     - -0.407
     - -121.6
     - 0
     - -
     - 19,110
   * - signoff-10, three ECO rounds
     - eab8107 (eco of 4a7f60c)
     - useful skew under a 346 ps insertion cap (16 buffers), trim, Vt swaps; 0 violations; SIGNOFF PASS inside ``make signoff``
     - 136,135
     - +1.26
     - 0
     - +2.56
     - -
     - 0 (router)
     - 19,202
   * - cts-16
     - eab8107 (signoff-10's placement)
     - clock tree only, without repair: BUFx6f as the scan_clk port buffer; not routed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-11 (clean clone, flow to route)
     - eab8107 (flow of c0df34d)
     - as signoff-10 up to the routed block, with a BUFx6f as the scan_clk port buffer
     - 135,123
     - -38.4
     - -0.420
     - -122.2
     - 0
     - -
     - 19,109
   * - signoff-11, three ECO rounds
     - eab8107 (eco of c0df34d)
     - useful skew under a 342 ps insertion cap (7 buffers), trim, Vt swaps; 0 violations; SIGNOFF PASS and every own check, ``make signoff`` exit 0
     - 136,091
     - +0.017
     - 0
     - +4.09
     - -
     - 0 (router)
     - 19,199
