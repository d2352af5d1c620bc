# Cootehill-ATC

Cootehill-ATC is the antenna-tuner and DPD adaptation block of a 4T4R radio unit. One capture at a
time, for one of the four transmit branches, it records 1,024 samples of the TX reference and of the
forward and reverse couplers, measures the load reflection coefficient, steps that branch's tuner
down the return-loss gradient, and refits the branch's DPD coefficients (memory polynomial of orders
1, 3 and 5 with four taps, solved by Givens QR) for the tuner region in force. It is one flat ASAP7
block with nine SRAMs, clocked at 1.0 GHz (`core_clk`) and 983.04 MHz (`fb_clk`), with scan shift
and at-speed capture modes, placed as a tall 1:5 strip.

![Placed layout](doc/images/placed.png)

The picture shows run place-01 (commit ce0ad8e): macros in two columns along the long edges with
their pins facing the middle, the capture memories at the south end, the QR engine in the middle
and the tuner tables and packet interface at the north end.

## Status

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells as placed | about 48,000 | 185,982 (not met) | place-01, ce0ad8e |
| Utilization before the clock tree | 53% | 52.87% | place-01, ce0ad8e |
| Setup at SS, func, placed (ideal clocks) | 0 ps | WNS -650 ps (not met) | place-01, ce0ad8e |
| Tuner latency (`tune_latency_cycles`) | 24 cycles | 20 | bench workload, d572eb0 |
| Refit (`refit_cycles`) | 47,000 cycles | 46,671 | bench workload, d572eb0 |
| Bench, coverage | all runs pass, 90% lines and branches | pass | signoff lock,design,bench,coverage, d572eb0 |
| Setup and hold in func, shift, capture at SS and FF | met | not run (no clock tree yet) | |
| Skew, insertion delay, SLVT share, IR drop | 80 ps, 350 ps, 32%, 3% | not run | |

The design is not signed off. What is open stands in `signoff/pending`, and the run records are in
`runs/`.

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
ASAP7 platform, Yosys, Verilator 5, Icarus Verilog 13, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Testing

The test command, run by CI on a clean checkout:

    make ci

It runs `signoff run signoff/cootehill_atc.toml --only lock,design,bench` (testbench on the RTL),
the clock controller simulation, the four-state reset simulation, synthesis through placement, the
early sign-off run on the placed database and the floorplan and scan check.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make signoff`.
