# Cootehill-ATC

Cootehill-ATC is the antenna-tuner and DPD adaptation block of a 4T4R radio unit. One capture at a
time, for one of the four transmit branches, it records 1,024 samples of the TX reference and of the
forward and reverse couplers, measures the load reflection coefficient, steps that branch's tuner
down the return-loss gradient, and refits the branch's DPD coefficients (memory polynomial of orders
1, 3 and 5 with four taps, solved by Givens QR) for the tuner region in force. It is one flat ASAP7
block with nine SRAMs, clocked at 1.0 GHz (`core_clk`) and 983.04 MHz (`fb_clk`), with scan shift
and at-speed capture modes, placed as a tall 1:5 strip.

![Routed layout](doc/images/routed.png)

The picture shows the routed and ECO'd block of run signoff-06 (RTL 1ea2a0d, ECO eco-02 with the
flow of 091d40a; core 101.74 x 508.68 um, written by `make image-routed`) without its supply
grid: macros in two columns along the long edges with their pins facing the middle, the capture
memories at the south end (bottom), the QR engine in the middle, and the tuner tables and packet
interface at the north end. The long north-south wires are on M3 and M5.

## Status

The block is not signed off. The last complete sign-off run is on the routed block of signoff-05
(RTL 316d5cd, before its timing ECO; `runs/signoff-05.rst`), whose verdict was SIGNOFF FAIL. No
full sign-off run has been made since; the classes below were run alone on the blocks named.

signoff-06 (`runs/signoff-06.rst`) rebuilt the block from synthesis at 7185031 and routed it
clean. Its ECO (`runs/eco-02.rst`) now runs to its end: it centres the fb leaf buffers that lay
up to 125 um from their registers, repairs data slew 10% under the limit, closes the internal
setup paths and `tc_valid` by sizing, pads the input hold paths, and then routes every wire again
on the stored guides (1 hour 47 minutes, 0 violations), because each incremental route had
stopped on a kept pin without access point (DRT-1231), at a new pin each time. On the ECO'd block,
`signoff run --only slack,electrical,clocks,drc,lvs,routing,antenna,ir` gave:

- lvs, electrical and ir pass (ir: VDD 2.11%, VSS 1.68%); their pending rows are removed.
- slack is open: setup -124.8 ps at SS on `cx_ready` into `u_coef_store.cx_data_q` (276
  endpoints), through a delay cell that the ECO's hold repair put on a net of seven loads while
  its new nets had no parasitics; hold -32.1 ps at FF on `tc_ready` into `u_tuner/spare_valid`
  (46 endpoints, 94 in shift), where the padding stops at the port's own setup slack. The
  internal setup paths (-18.8 ps) and `tc_valid` (-9.4 ps) are closed.
- drc and clocks pass on the ECO'd block (clock-pin slew fixed by the leaf centring; the clocks
  row is removed); routing passes (`runs/eco-02.rst`). clocks and electrical read FAIL in that run only
  because their pending rows, now removed, had nothing left under them.
- The project's clock report (extracted): core insertion 353.3 ps at SS in func (357.6 ps in
  shift) against 350, fb 356.8 ps in shift, 80.2 ps across both trees in shift against 80;
  skew within each domain meets 80 ps.
- views_models: the timing models' output arcs against flat timing (views-01).

The figures in the table come from the run that each row names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells as placed | about 48,000 (the requirement's estimate; planned size corrected to about 125,000) | 125,415 (133,076 after the tree) | signoff-06, 7185031 |
| Utilization before the clock tree | 53% | 52.65% | signoff-06, 7185031 |
| Floorplan and scan targets (CI check) | pass | pass, 8 chains, pulse gates' SE tied low | CI on d989c59 |
| Shift-mode hold false paths proven on the layout | pass | pass, 424 endpoints | signoff-05, 6bf13f5 |
| Two-cycle path of the back substitution | proof | PDR proof passes, 12 edges of margin | `make formal`, c3d964d |
| Tuner latency (`tune_latency_cycles`) | 24 cycles | 21 | signoff-05, 6bf13f5 |
| Refit (`refit_cycles`) | 47,000 cycles | 46,706 | signoff-05, 6bf13f5 |
| Bench, coverage and mutants | pass | pass: 98.1% lines, 97.8% branches, mutants 90% and 85% | signoff-05, 6bf13f5 |
| Routing, LVS | clean | 0 router violations, wire 755,473 um; LVS passes | signoff-06 after its ECO (eco-02, 091d40a) |
| Setup at SS in func, routed | met | -124.8 ps, 276 endpoints, on `cx_ready` through an ECO hold cell; outputs met (not met) | signoff-06 after its ECO (eco-02) |
| Hold in every mode, routed | met | -32.1 ps at FF in func, -36.1 ps in shift, on `tc_ready` (not met) | signoff-06 after its ECO (eco-02) |
| Core clock insertion at SS (max, mean) | 350 ps | 353.3 ps, 327.2 ps in func, 357.6 ps max in shift (not met) | eco-02, clock report |
| Skew within each domain at SS | 80 ps | core 72.2 ps, fb 79.4 ps | eco-02, clock report |
| Skew across both trees in shift | 80 ps | 80.2 ps at SS (not met), 73.3 ps at FF | eco-02, clock report |
| Clock estimate against extraction (core max at SS) | within about 20 ps | 14 ps short (339.0 against 353.3 ps) | signoff-06 tree against eco-02, clock reports |
| Clock pin slew at TT | 60 ps | pass (sign-off's clocks class) | eco-02 |
| Port skew at port registers | 50 ps | pass (sign-off's clocks class) | eco-02 |
| Static IR drop | 3% | 2.11% on VDD, 1.68% on VSS | eco-02, sign-off's ir class |
| Power of the workload | | 108 mW | signoff-05 |
| SLVT share | 32% | 10.82% | eco-02, `make slvt-share` |

Detailed routing of the full block took 1 hour 49 minutes on ten threads in signoff-06 and 1 hour
47 minutes in its ECO's full reroute (eco-02), with peaks of 44.9 and 43.5 GB; signoff-05 took 3
hours 10 minutes on six threads. The memory grows with the first pass's progress, about 0.3 GB
per thousand cells, while pin access takes 2 GB, and no run with other router settings was made.
So `make route` and everything after it first run `scripts/route_memory.sh`, which adds a swap
file under `build/` when memory and swap together are under 80 GB. That needs root; without it
the step fails and says why.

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
it. It took 56 minutes on a clean clone of d989c59 with an empty HOME, beside a full flow run on
ten threads; synthesis and placement alone take about 45 minutes of that, so CI can't come near
20 minutes without leaving the placed-block checks out. The last run with the targets in series
took 67 minutes on a clean clone of 81b00a5 beside an ECO and a sign-off run.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`
(the timing ECO on the routed block, by sizing and Vt swap for setup and by delay cells for hold,
with incremental routing), `make signoff` (the whole flow to GDS, the ECO, then the sign-off
command and the own checks: clock report, SLVT share, utilization, reset simulation and scan
flush), `make views` (the hand-off views of the block that `make signoff` judges, read back by `make views-check`),
`make occ-routed` (the clock controller simulation on the routed netlist with SDF at SS and FF)
and `make image-routed`.
