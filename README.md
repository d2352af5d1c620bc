# Cootehill-ATC

Cootehill-ATC is the antenna-tuner and DPD adaptation block of a 4T4R radio unit. One capture at a
time, for one of the four transmit branches, it records 1,024 samples of the TX reference and of the
forward and reverse couplers, measures the load reflection coefficient, steps that branch's tuner
down the return-loss gradient, and refits the branch's DPD coefficients (memory polynomial of orders
1, 3 and 5 with four taps, solved by Givens QR) for the tuner region in force. It is one flat ASAP7
block with nine SRAMs, clocked at 1.0 GHz (`core_clk`) and 983.04 MHz (`fb_clk`), with scan shift
and at-speed capture modes, placed as a tall 1:5 strip.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run signoff-06 (RTL 1ea2a0d) after its three ECO rounds
(eco-02 to eco-04, flow of 183cfdd; core 101.74 x 508.68 um, written by `make image-routed`)
without its supply grid: macros in two columns along the long edges with their pins facing the
middle, the capture memories at the south end (bottom), the QR engine in the middle, and the
tuner tables and packet interface at the north end. The long north-south wires are on M3 and M5.

## Status

The block is not signed off. The full sign-off run on the routed block after three ECO rounds
(`signoff run --record` at 183cfdd on eco-04's block, `runs/eco-04.rst`) gave SIGNOFF OPEN: 28 checks pass, DRC, LVS, IR drop, clocks, electrical,
the RTL and netlist simulations and the mutants among them, and the one open check is slack,
with a single endpoint: hold misses by 8.6 ps at FF in shift from `scan_in[1]` to the first
register of scan chain 1. Setup is met in every mode at every corner (+13.6 ps inside the block
and +0.1 ps at `tc_data` at SS), and hold in func and capture (+4.0 ps at FF). Of the project's
own checks only the clock report misses, on core insertion in shift (354.3 ps against 350 ps).
The hand-off views of this block build and read back (`runs/views-04.rst`); their Liberty models
still differ from flat timing at output hold, as on every earlier block, and the clock
controller simulation passes on its routed netlist at SS and FF.

That block was not built by one `make signoff` from a clean checkout: its flow stages come from
signoff-06 (7185031, RTL 1ea2a0d), and its three ECO rounds ran at the commits named in their
records. The tree options added since signoff-06 are off by default and ten threads are pinned,
so that the flow at this commit is meant to rebuild that block; no rebuild has been run to show
it. Such a rebuild takes about nine hours here (the flow with its detailed route, two ECO rounds
that each route every wire again for about two hours, the third round and the sign-off run),
longer than one working session on this machine.

signoff-06 (`runs/signoff-06.rst`) rebuilt the block from synthesis at 7185031 and routed it
clean. Three ECO rounds on that routed block followed. The first two end in a full reroute on
the stored guides, because every incremental route on this block has stopped on a kept pin
without access point (DRT-1231), eight times now:

- eco-02 (`make eco`, `runs/eco-02.rst`) centred the fb leaf buffers, repaired data slew,
  closed the internal setup paths and `tc_valid` by sizing, and padded input hold. Sign-off's
  lvs, electrical, clocks, drc, routing and ir passed on its block, and slack missed on the
  ready inputs (setup -124.8 ps on `cx_ready`, hold -32.1 ps at FF on `tc_ready`).
- eco-03 (`make eco2`, `runs/eco-03.rst`) works on those windows. `tc_ready` may arrive 550 ps
  after the clock at the pin and change right at it, so its paths must take at least about
  270 ps at FF and at most 680 ps at SS. RVT hold cells take 2.7 to 3.1 times longer at SS than
  at FF there, SLVT ones 2.5 times, so the round swaps the cells of the tight input paths to
  SLVT (1,226 cells, same footprints), pads them again with SLVT delay cells (707), and swaps the
  24 functional clock gates to SLVT. It routed clean in 1 hour 54 minutes. Every ready input
  and func and capture hold met; sign-off then missed setup by 9.3 ps at SS on 46 internal QR
  endpoints and hold by 13.0 ps at FF in shift on 47 input paths.
- eco-04 (`make eco3`, `runs/eco-04.rst`) swaps the LVT and RVT cells on every path under 15 ps of
  setup slack to their SLVT twins (434 cells), which keep their place and wires, so no wire
  changes. The 46 `smp_data` misses in shift end on D pins that `scan_en` deselects, so
  `shift.sdc` cuts those paths, and the project's shift-exception proof covers the 96 endpoints.
  The last miss, `scan_in[1]`, needs a delay cell; its incremental route stopped twice on
  DRT-1231 at kept scan pins, and a full reroute did not fit in the session, so it stays open.

The figures in the table come from the run that each row names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells as placed | about 48,000 (the requirement's estimate; planned size corrected to about 125,000) | 125,415 (133,076 after the tree) | signoff-06, 7185031 |
| Utilization before the clock tree | 53% | 52.65% | signoff-06, 7185031 |
| Floorplan and scan targets (CI check) | pass | pass, 8 chains, pulse gates' SE tied low | CI on 183cfdd |
| Shift-mode false paths proven on the layout | pass | pass, 455 endpoints (96 on the sample bus) | CI on 183cfdd; eco-04's block |
| Two-cycle path of the back substitution | proof | PDR proof passes, 12 edges of margin | `make formal`, c3d964d |
| Tuner latency (`tune_latency_cycles`) | 24 cycles | 21 | eco-04's block, full sign-off run |
| Refit (`refit_cycles`) | 47,000 cycles | 46,706 | eco-04's block, full sign-off run |
| Bench, coverage and mutants | pass | pass: 98.1% lines, 97.8% branches, mutants 90% and 85% | eco-04's block, full sign-off run |
| Routing | clean | 0 router violations, wire 756,276 um (eco-04 changed no wire) | eco-04's block, full sign-off run |
| LVS, DRC | clean | both pass | eco-04's block, full sign-off run |
| Setup, routed, every mode at SS | met | met: +13.6 ps internal, +0.1 ps at `tc_data` outputs | eco-04's block, full sign-off run |
| Hold, routed, every mode | met | func and capture met at every corner (+4.0 ps at FF); -8.6 ps at FF in shift on one endpoint, `scan_in[1]` (not met) | eco-04's block, full sign-off run |
| Core clock insertion at SS (max) | 350 ps | 350.0 ps in func; 354.3 ps in shift (not met) | eco-04, clock report |
| Skew within each domain at SS | 80 ps | core 68.9 ps, fb 61.6 ps | eco-04, clock report |
| Skew across both trees in shift | 80 ps | 76.4 ps at SS, 72.5 ps at FF | eco-04, clock report |
| Clock estimate against extraction (core max at SS) | within about 20 ps | 14 ps short (339.0 against 353.3 ps) | signoff-06 tree against eco-02, clock reports |
| Clock pin slew at TT | 60 ps | 48.6 ps | eco-04's block, full sign-off run |
| Port skew at port registers | 50 ps | 43.0 ps (core, SS) | eco-04's block, full sign-off run |
| Static IR drop | 3% | 2.11% on VDD, 1.68% on VSS | eco-04's block, full sign-off run |
| Power of the workload | | 109 mW at TT | eco-04's block, full sign-off run |
| SLVT share | 32% | 12.54% | eco-04, `make slvt-share` |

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
it. It took 29 minutes on a clean clone of 3e1dc9c with an empty HOME, beside the flow's placement
and clock tree on ten threads. Synthesis (9 minutes 25 seconds) and global placement (8 minutes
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
