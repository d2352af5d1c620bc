# Cootehill-ATC

Cootehill-ATC is the antenna-tuner and DPD adaptation block of a 4T4R radio unit. One capture at a
time, for one of the four transmit branches, it records 1,024 samples of the TX reference and of the
forward and reverse couplers, measures the load reflection coefficient, steps that branch's tuner
down the return-loss gradient, and refits the branch's DPD coefficients (memory polynomial of orders
1, 3 and 5 with four taps, solved by Givens QR) for the tuner region in force. It is one flat ASAP7
block with nine SRAMs, clocked at 1.0 GHz (`core_clk`) and 983.04 MHz (`fb_clk`), with scan shift
and at-speed capture modes, placed as a tall 1:5 strip.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-07 (RTL 1ea2a0d) after its three ECO rounds
(flow of b617451; core 101.74 x 508.68 um, written by `make image-routed`) without its supply
grid: macros in two columns along the long edges with their pins facing the middle, the capture
memories at the south end (bottom), the QR engine in the middle, and the tuner tables and packet
interface at the north end. The long north-south wires are on M3 and M5.

## Status

The sign-off command passes on the block: the full run on the routed block of signoff-07 after
its three ECO rounds (`signoff run --record` at 1412104, `runs/signoff-07.rst`) gave SIGNOFF
PASS, with 29 checks passed and none open. Setup is met in every mode at every corner (+3.0 ps at
SS in func and capture, the worst), and hold too (+1.6 ps at FF in shift, +3.0 ps in func and
capture). The block is still not signed off, because one of the project's own checks misses:
the clock report puts core insertion at SS at 351.1 ps in func and capture and 355.4 ps in shift,
against 350 ps (`signoff/pending`). The other own checks pass, the hand-off views build and read
back (`runs/views-05.rst`), and the clock controller simulation passes on the routed netlist at
SS and FF. The Liberty models still differ from flat timing at output hold, as on every earlier
block.

signoff-07 rebuilt the block from synthesis on a new machine, in an empty build folder, and
repeated signoff-06 exactly up to the clock tree. It was not one uninterrupted `make signoff`:
the flow was restarted once as global routing began, to take the new routing settings, and the
trim and Vt rounds were started by hand after a first Vt round on the first round's block missed
setup on `tc_ready` and the trim round was written. The stage times of that run add up to about
six hours for a clean `make signoff` (1 hour 37 minutes to the routed block, 1 hour 15 minutes
for the first ECO round, 1 hour 10 minutes for the trim round, 16 minutes for the Vt round and
1 hour 10 minutes for the sign-off command, with the own checks beside it). No such run from a
clean checkout has been made yet, and release 1.0 has not been made: it waits for that run.

The flow routes the block in two passes only, since the first ECO round routes every wire
again, and the ECO runs in three rounds:

- The first round (`make eco`) centres the fb leaf buffers, repairs data slew, setup by sizing
  and hold by delay cells, works on the data inputs' narrow windows (SLVT swaps on the tight
  input paths, SLVT delay cells, the 24 clock gates to SLVT), and pads the scan inputs' hold for
  the later `scan_clk` arrival in shift. Every wire is then routed again, since every
  incremental route on this block has stopped on a kept pin without access point (DRT-1231).
- The trim round (`make eco2`) takes delay cells out of the data-input paths that the padding
  left short of setup, or makes them smaller, where hold at FF keeps 20 ps, and routes every
  wire again. The padding had been timed on nets without wires, and the `tc_ready` paths came
  out 22 ps short at SS with 48 ps of hold at FF.
- The Vt round (`make eco3`) swaps cells on the paths under 15 ps of setup to their SLVT twins
  and cells on the paths under the 5 ps hold margin to slower twins, with no wire change.

The figures in the table come from the run that each row names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off command (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none open | signoff-07, `--record` at 1412104 |
| Scan shift through every chain (`make scan-flush`) | pass | pass, 8 chains, 17,775 flops | signoff-07 |
| Four-state reset simulation (`make reset4`) | pass | pass on the RTL and the netlist | signoff-07 |
| Cells as placed | about 48,000 (the requirement's estimate; planned size corrected to about 125,000) | 125,415 (133,076 after the tree, 134,330 routed) | signoff-07 (as signoff-06) |
| Utilization before the clock tree | 53% | 52.65% | signoff-07 (as signoff-06) |
| Floorplan and scan targets (CI check) | pass | pass, 8 chains, pulse gates' SE tied low | CI on 3e1dc9c |
| Shift-mode false paths proven on the layout | pass | pass, 455 endpoints (96 on the sample bus) | CI on 3e1dc9c (placed block) |
| Two-cycle path of the back substitution | proof | PDR proof passes, 12 edges of margin | `make formal`, c3d964d |
| Tuner latency (`tune_latency_cycles`) | 24 cycles | 21 | signoff-07, full sign-off run |
| Refit (`refit_cycles`) | 47,000 cycles | 46,706 | signoff-07, full sign-off run |
| Bench, coverage and mutants | pass | pass: 98.2% lines, 97.9% branches, mutants 90% and 85% | signoff-07, full sign-off run |
| Routing | clean | 0 router violations, wire 756,414 um | signoff-07, full sign-off run |
| LVS, DRC | clean | both pass | signoff-07, full sign-off run |
| Setup, routed, every mode at SS | met | met: +3.0 ps in func and capture, +607 ps in shift | signoff-07, full sign-off run |
| Hold, routed, every mode | met | met: +3.0 ps at FF in func and capture, +1.6 ps at FF in shift | signoff-07, full sign-off run |
| Core clock insertion at SS (max) | 350 ps | 351.1 ps in func and capture, 355.4 ps in shift (not met) | signoff-07, clock report |
| Skew within each domain at SS | 80 ps | core 69.4 ps, fb 61.6 ps | signoff-07, clock report |
| Skew across both trees in shift | 80 ps | 77.7 ps at SS, 73.4 ps at FF | signoff-07, clock report |
| Clock estimate against extraction (core max at SS) | within about 20 ps | 14 ps short (339.0 against 353.3 ps) | signoff-06 tree against eco-02, clock reports |
| Clock pin slew at TT | 60 ps | 46.8 ps | signoff-07, full sign-off run |
| Port skew at port registers | 50 ps | 43.1 ps (core, SS) | signoff-07, full sign-off run |
| Static IR drop | 3% | 2.11% on VDD, 1.68% on VSS | signoff-07, full sign-off run |
| Power of the workload | | 109 mW at TT | signoff-07, full sign-off run |
| SLVT share | 32% | 12.57% | signoff-07, `make slvt-share` |

Detailed routing of the full block took 1 hour 49 minutes on ten threads in signoff-06. On
fourteen threads (signoff-07) the first round's full reroute took 47 minutes with a peak of
47.7 GB, and the flow's own route, which stops after two passes because the ECO routes every
wire again, 36 minutes at 44.8 GB. The memory grows with the first pass's progress, about
0.3 GB per thousand cells, while pin access takes 2 GB, and no run with other router settings
was made. So `make route` and everything after it first run `scripts/route_memory.sh`, which
adds a swap file under `build/` when memory and swap together are under 80 GB. That needs root;
without it the step fails and says why.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `cootehill_atc` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, macro models, unit tests, controller, reset and scan simulations |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | flow configuration and the block's floorplan, power, scan, clock and ECO scripts |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, constraints and the design review |
| `runs/` | run table and run records |

## Tools

The flow needs the machine's EDA image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys, SymbiYosys with Yices, Verilator 5, Icarus Verilog 13, KLayout, Python 3,
and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Testing

The test command, run by CI on a clean checkout:

    make ci

It runs `signoff run signoff/cootehill_atc.toml --only lock,design,bench,coverage,mutants`
(testbench, coverage and mutants on the RTL), the clock controller simulation, the four-state reset
simulation, the unit tests of the capture path, top, tuner and correlator, synthesis through
detailed placement, the early sign-off run on the placed database,
the floorplan and scan check, the proof of the shift-mode hold false paths on the placed database,
the check of the IR feed points against the grid and the formal proof behind the multicycle path
of the back substitution and the register slice's equivalence proof (`make formal`), each of the
project's checks also on a bad input. The simulations, proofs and early sign-off checks run beside
synthesis and placement (`make -j4` inside `make ci`), and the checks of the placed block follow
it. It took 28 minutes 32 seconds on a clean clone of fd28014 with an empty HOME, on an otherwise
idle machine (29 minutes on 3e1dc9c beside the flow's placement and clock tree). Synthesis (9 minutes 25 seconds) and global placement (8 minutes
33 seconds) take most of that, so CI can't come near 20 minutes without leaving the placed-block
checks out.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`
(the first timing ECO round on the routed block: clock leaves, slew, setup by sizing and Vt swap,
hold by delay cells, the data inputs' timing windows by SLVT swaps and SLVT padding, and the scan
inputs' hold, then every wire routed again), `make eco2` (the trim round: delay cells taken out
of, or made smaller on, the data-input paths that the padding left short of setup, then every
wire routed again), `make eco3` (the Vt round: Vt swaps on the paths under 15 ps of setup slack
and on the paths under the hold margin, which keep their wires),
`make signoff` (the whole flow to GDS, the three ECO rounds, then the sign-off command and the own
checks: clock report, SLVT share, utilization, reset simulation and scan flush), `make views`
(the hand-off views of the block that `make signoff` judges, read back by `make views-check`),
`make port-margins` (port-group slack with the sign-off derates, for the integration notes),
`make occ-routed` (the clock controller simulation on the routed netlist with SDF at SS and FF)
and `make image-routed`.
