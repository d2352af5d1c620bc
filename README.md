# Cootehill-ATC

Cootehill-ATC is the antenna-tuner and DPD adaptation block of a 4T4R radio unit. One capture at a
time, for one of the four transmit branches, it records 1,024 samples of the TX reference and of the
forward and reverse couplers, measures the load reflection coefficient, steps that branch's tuner
down the return-loss gradient, and refits the branch's DPD coefficients (memory polynomial of orders
1, 3 and 5 with four taps, solved by Givens QR) for the tuner region in force. It is one flat ASAP7
block with nine SRAMs, clocked at 1.0 GHz (`core_clk`) and 983.04 MHz (`fb_clk`), with scan shift
and at-speed capture modes, placed as a tall 1:5 strip.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-03 (RTL of commit 049db76, flow of 480208c,
core 101.74 x 508.68 um) without its supply grid: macros in two columns along the long edges with
their pins facing the middle, the capture memories at the south end (bottom), the QR engine in the
middle, and the tuner tables and packet interface at the north end. The long north-south wires
are on M3 and M5.

## Status

The block is not signed off. The last complete sign-off run is signoff-03 (RTL 049db76, flow
480208c), whose figures the table below gives. It passed 22 checks, among them routing, LVS, grid,
macros, equiv, gatesim, crossings, power and the constraint checks, and failed on slack, clocks,
IR drop and rtl, as `signoff/pending` says.

Since then the RTL has changed, as the plan's corrections after the first full pass ask:
each ready input (`m_axis_tready`, `cx_ready`, `tc_ready`) now enables only its link's output
register and a spare register beside it, and each clock controller passes the functional clock
through its SLVT pulse gate as well. The specification of that change was reviewed once more
(OB-1 to OB-7 in the design review). The flow now routes the tree's upper nets on M6 and M7 and
estimates them at that RC, splits spread clock leaves, drops the tree builder's root buffer under
each trunk tap, makes every output stage SLVT, and runs the ECO inside `make signoff`.

The next full run, signoff-04, runs `make signoff` on a clean clone of 316d5cd, resumed at the
tree step at 10fe8c3 after a fix to the tree step (synthesis and placement inputs are the same in
both commits). After the tree it reads setup met (-1 ps) and hold -13 ps, and after global routing
setup -57 ps and hold -32 ps with global-route parasitics, against -146/-84 ps and -203/-65 ps for
the same steps before the changes (cts-11 and its global route). The clock report on that tree
(estimate) gives a core mean of 310 ps and a maximum of 342 ps at SS, 357 ps in shift (not met),
and 77 ps across both trees in shift. The sign-off command's rtl check, run alone on its placed
netlist, passes, where signoff-03 failed it. The run had not finished detailed routing when this
was written, so the table below still comes from signoff-03. The record is `runs/signoff-04.rst`,
and its placed block is pictured in `doc/images/placed-signoff-04.png` (316d5cd).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells as placed | about 48,000 (the requirement's estimate; planned size corrected to about 125,000) | 125,069 | signoff-03, 480208c |
| Utilization before the clock tree | 53% | 52.54% | signoff-03, 480208c |
| Setup at SS, func, placed (ideal clocks) | within 5% of the period | WNS -30 ps, TNS -0.5 ns | signoff-03, 480208c |
| Floorplan and scan targets (CI check) | pass | pass, 8 chains | signoff-03, 480208c |
| Shift-mode hold false paths proven on the layout | pass | pass, 427 endpoints | signoff-03, 480208c |
| Tuner latency (`tune_latency_cycles`) | 24 cycles | 21 | signoff-03, 480208c |
| Refit (`refit_cycles`) | 47,000 cycles | 46,706 | signoff-03, 480208c |
| Bench and mutants | pass | pass, 90% and 85%, 6 survivors listed in the specification | signoff-03, 480208c |
| Coverage | 90% of lines and branches | 97.9% lines, 97.4% branches | signoff-03, 480208c |
| Gate-level bench on both netlists | pass | pass | signoff-03, 480208c |
| Routing, DRC, LVS | clean | clean | signoff-03, 480208c |
| Electrical (slew, capacitance) | clean | clean | signoff-03, 480208c |
| Setup at SS in func, routed | met | -156 ps at `m_axis_tready`, outputs -113 ps (not met) | signoff-03, 480208c |
| Hold in every mode, routed | met | -110 ps at FF in func, -179 ps in shift, on inputs (not met) | signoff-03, 480208c |
| Core clock insertion at SS (max, mean) | 350 ps | 418 ps, 358 ps (not met) | signoff-03, 480208c |
| Skew within each domain at SS | 80 ps | core 116 ps, fb 101 ps (not met) | signoff-03, 480208c |
| Clock pin slew at TT | 60 ps | 204 ps, 184 pins (not met) | signoff-03, 480208c |
| Static IR drop | 3% | 3.09% on VDD (not met), VSS within | signoff-03, 480208c |
| Power of the workload | | 108.5 mW, 51.7 mW of it in the macros | signoff-03, 480208c |
| SLVT share | 32% | 8.79% | signoff-03, 480208c |
| Scan flush through every chain | pass | pass, 8 chains | signoff-03, 480208c |

The size is the largest miss. Eleven 28 x 18 rotation multipliers, which one rotation per cycle
needs, take about 35,000 cells alone, and the QR engine with back substitution is about 65,000.
The clock tree comes next: its mean arrival of 346 ps at SS (sign-off) against the 260 ps that the
port budgets assume costs the outputs their setup, and the inputs need that insertion in hold
delay at FF, which costs their setup at SS. The repairs after the tree also work against an
estimate of the tree (412 ps mean) that is about 55 ps longer than the routed one.

Detailed routing of the full block takes 86 to 91 minutes on six threads and peaks at 43 GB
(drt-02, drt-04). Its memory grows with the first iteration's progress, about 0.3 GB per thousand
cells. The router's log names no cause for it (pin access takes 2 GB, the rest goes into the
routed result), and no run with other router settings was made. So `make route` and everything after
it first run `scripts/route_memory.sh`, which adds a swap file under `build/` when memory and swap
together are under 80 GB. That needs root; without it the step fails and says why.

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
of the back substitution (`make formal`), each of the project's checks also on a bad input. It took 69 minutes on a clean clone of 10fe8c3 with an empty HOME, beside a flow run of six
threads (29 minutes on an idle machine at 204169f).

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`
(the timing ECO on the routed block, by sizing and Vt swap for setup and by delay cells for hold,
with incremental routing), `make signoff` (the whole flow to GDS, the ECO, then the sign-off
command and the own checks: clock report, SLVT share, utilization, reset simulation and scan
flush), `make views` (the hand-off views of the signed-off block, read back by `make views-check`),
`make occ-routed` (the clock controller simulation on the routed netlist with SDF at SS and FF)
and `make image-routed`.
