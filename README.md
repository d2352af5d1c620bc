# Cootehill-ATC

Cootehill-ATC is the antenna-tuner and DPD adaptation block of a 4T4R radio unit. One capture at a
time, for one of the four transmit branches, it records 1,024 samples of the TX reference and of the
forward and reverse couplers, measures the load reflection coefficient, steps that branch's tuner
down the return-loss gradient, and refits the branch's DPD coefficients (memory polynomial of orders
1, 3 and 5 with four taps, solved by Givens QR) for the tuner region in force. It is one flat ASAP7
block with nine SRAMs, clocked at 1.0 GHz (`core_clk`) and 983.04 MHz (`fb_clk`), with scan shift
and at-speed capture modes, placed as a tall 1:5 strip.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-11 (RTL eab8107, flow of c0df34d) after its
three ECO rounds (core 101.74 x 508.68 um, written by `make image-routed`) without its supply
grid: macros in two columns along the long edges with their pins facing the middle, the capture
memories at the south end (bottom), the QR engine in the middle, and the tuner tables and packet
interface at the north end. The long north-south wires are on M3 and M5.

## Status

Run signoff-11 (RTL eab8107, flow of c0df34d, `runs/signoff-11.rst`) gave SIGNOFF PASS, and every
own check that `make signoff` runs passed. It was one uninterrupted `make signoff` from a clean
clone at faba3c0, which took 4 hours 44 minutes and exited 0. The sign-off command passed 29
checks (lock, frozen, antenna, rebuilt and levels not applicable), with setup met by +0.017 ps at
SS and hold by +4.09 ps at FF in shift (+5.00 ps in func). The own checks are the clock report
(core insertion in shift 343.3 ps at SS against 350, skew across both trees 69.2 ps), SLVT share,
utilization, the four-state reset simulation on the RTL and the netlist, and the scan flush
through all eight chains. The record check passed against `runs/signoff.csv`, which holds
signoff-09's figures.

The setup margin is thin. The worst endpoint is the output `tc_data[15]`, whose path is all SLVT
and whose output buffer stands 60 um from its pin, and detailed routing is not bit-exact between
runs, so a rebuild can read it slightly either side of zero.

Two rows stay open in `signoff/pending`, and neither is a check that `make signoff` runs. The
cell count is 127,563 as placed against the requirement's estimate of about 48,000. The hand-off
views of signoff-11 were built and read back (`runs/views-07.rst`), and their timing models read
output hold 8.5 to 23.4 ps and `tc_` output setup up to 9.5 ps better than flat timing, so the
integration notes tell the top to take those from flat timing. Release 1.0 has not been made,
and `signoff run --release` has not been run.

The flow routes the block in two passes only, since the first ECO round routes every wire
again, and the ECO runs in three rounds:

- The first round (`make eco`) centres the leaf buffers that the tree left far from their
  registers, balances the two trees' mean arrivals in shift on the extracted wires, repairs data
  slew, setup by sizing, then the last internal setup misses by useful skew (one BUFx2 ahead of a
  register's clock pin where its hold, its outputs' setup and the insertion limit allow it), and
  hold by delay cells.
  It works on the data inputs' narrow windows (SLVT swaps on the tight input paths, SLVT delay
  cells, the 24 clock gates to SLVT), and pads the scan inputs' hold for the later `scan_clk`
  arrival in shift. Every wire is then routed again, since every incremental route on this block
  has stopped on a kept pin without access point (DRT-1231).
- The trim round (`make eco2`) takes delay cells out of the data-input paths that the padding
  left short of setup, or makes them smaller, where hold at FF keeps 10 ps, applies the useful
  skew again to what the reroute left under 5 ps of setup, repairs hold on the first round's
  extracted block, and routes every wire again.
- The Vt round (`make eco3`) swaps cells on the paths under 15 ps of setup to their SLVT twins
  and cells on the paths under the 5 ps hold margin to slower twins, with no wire change.

The figures in the table come from the run that each row names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off command (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | signoff-11, inside `make signoff` at faba3c0 |
| Scan shift through every chain (`make scan-flush`) | pass | pass, 8 chains, 5,460 shift cycles | signoff-11 |
| Four-state reset simulation (`make reset4`) | pass | pass on the RTL and the netlist | signoff-11 |
| Cells as placed | about 48,000 (the requirement's estimate; planned size corrected to about 125,000) | 127,563 (136,091 routed) | signoff-11 |
| Utilization before the clock tree | 53% | 52.96% | signoff-11 |
| Floorplan and scan targets (CI check) | pass | pass, 8 chains, pulse gates' SE tied low | CI on 5a661ae |
| Shift-mode false paths proven on the layout | pass | pass, 455 endpoints of 16 hold false paths | CI on 5a661ae (placed block) |
| Two-cycle path of the back substitution | proof | PDR proof passes | `make formal`, CI on 5a661ae |
| Tuner latency (`tune_latency_cycles`) | 24 cycles | 21 | signoff-11, full sign-off run |
| Refit (`refit_cycles`) | 47,000 cycles | 46,708 | signoff-11, full sign-off run |
| Bench, coverage and mutants | pass | pass: 98.3% lines, 98.0% branches, mutants 86.7% and 85% | signoff-11, full sign-off run |
| Routing | clean | 0 router violations, wire 764,594 um | signoff-11, full sign-off run |
| LVS, DRC | clean | both pass | signoff-11, full sign-off run |
| Setup, routed, every mode at SS | met | met: +0.017 ps (func and capture, at the output `tc_data[15]`) | signoff-11, full sign-off run |
| `tc_ready` setup at SS, from the clock at the pin | met | +12.6 ps | signoff-11 block, scratch timing session in capture mode with sign-off's SPEF |
| Clock controller simulation on the routed netlist (`make occ-routed`) | pass | pass at SS and FF | signoff-11, views-07 |
| Hold, routed, every mode | met | met: +4.09 ps at FF in shift, +5.00 ps in func | signoff-11, full sign-off run |
| Core clock insertion at SS (max) | 350 ps | 341.3 ps in func and capture, 343.3 ps in shift | signoff-11, clock report |
| Skew within each domain at SS | 80 ps | core 54.0 ps, fb 64.8 ps | signoff-11, clock report |
| Skew across both trees in shift | 80 ps | 69.2 ps at SS, 62.5 ps at FF | signoff-11, clock report |
| Clock pin slew at TT | 60 ps | 48.0 ps | signoff-11, full sign-off run |
| Port skew at port registers | 50 ps | 34.2 ps | signoff-11, full sign-off run |
| Static IR drop | 3% | 2.12% | signoff-11, full sign-off run |
| Power of the workload | | 109.3 mW at TT | signoff-11, full sign-off run |
| SLVT share | 32% | 11.95% | signoff-11 |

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
it. It took 24 minutes 26 seconds on a clean clone of bdc23a4 with an empty HOME, and 25 minutes
31 seconds on 5a661ae beside the first ECO round of signoff-11. Synthesis and global placement
take most of that, so CI can't come near 20 minutes without leaving the placed-block checks out.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`
(the first timing ECO round on the routed block: clock leaves, the shift balance of both trees,
slew, setup by sizing and Vt swap, useful skew on the last setup misses, hold by delay cells, the data inputs' timing windows by SLVT swaps and SLVT padding, and the scan
inputs' hold, then every wire routed again), `make eco2` (the trim round: delay cells taken out
of, or made smaller on, the data-input paths that the padding left short of setup, useful skew,
hold repair, then every wire routed again), `make eco3` (the Vt round: Vt swaps on the paths under 15 ps of setup slack
and on the paths under the hold margin, which keep their wires),
`make signoff` (the whole flow to GDS, the three ECO rounds, then the sign-off command and the own
checks: clock report, SLVT share, utilization, reset simulation and scan flush), `make views`
(the hand-off views of the block that `make signoff` judges, read back by `make views-check`),
`make port-margins` (port-group slack with the sign-off derates, for the integration notes),
`make occ-routed` (the clock controller simulation on the routed netlist with SDF at SS and FF)
and `make image-routed`.
