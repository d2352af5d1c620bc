include = "signoff/cootehill_atc.limits.toml"
design = "design.json"
# The rtl check ran 2,114 s alone on signoff-05's final netlist and passed, but took 8,174 s and
# left 2,781 points unproven in the full run beside two ECOs, so its time-outs get room for load.
patience = 4

# The final views of the routed block. '-D final=base_eco' judges the ECO variant instead.
[vars]
final = "base"

[files]
synth = "build/flow/results/asap7/cootehill_atc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cootehill_atc/$final/6_final.odb"
gds = "build/flow/results/asap7/cootehill_atc/$final/6_final.gds"

# POWER
# Feed points every 40 um along each M9 strap of both rails, written by 'make power-sources'
# from the grid and held to it by 'make check-power-sources'.
[power]
sources.VDD = [
    ["M9", 10.28, 20.00],
    ["M9", 10.28, 60.00],
    ["M9", 10.28, 100.00],
    ["M9", 10.28, 140.00],
    ["M9", 10.28, 180.00],
    ["M9", 10.28, 220.00],
    ["M9", 10.28, 260.00],
    ["M9", 10.28, 300.00],
    ["M9", 10.28, 340.00],
    ["M9", 10.28, 380.00],
    ["M9", 10.28, 420.00],
    ["M9", 10.28, 460.00],
    ["M9", 10.28, 500.00],
    ["M9", 20.28, 20.00],
    ["M9", 20.28, 60.00],
    ["M9", 20.28, 100.00],
    ["M9", 20.28, 140.00],
    ["M9", 20.28, 180.00],
    ["M9", 20.28, 220.00],
    ["M9", 20.28, 260.00],
    ["M9", 20.28, 300.00],
    ["M9", 20.28, 340.00],
    ["M9", 20.28, 380.00],
    ["M9", 20.28, 420.00],
    ["M9", 20.28, 460.00],
    ["M9", 20.28, 500.00],
    ["M9", 30.28, 20.00],
    ["M9", 30.28, 60.00],
    ["M9", 30.28, 100.00],
    ["M9", 30.28, 140.00],
    ["M9", 30.28, 180.00],
    ["M9", 30.28, 220.00],
    ["M9", 30.28, 260.00],
    ["M9", 30.28, 300.00],
    ["M9", 30.28, 340.00],
    ["M9", 30.28, 380.00],
    ["M9", 30.28, 420.00],
    ["M9", 30.28, 460.00],
    ["M9", 30.28, 500.00],
    ["M9", 40.28, 20.00],
    ["M9", 40.28, 60.00],
    ["M9", 40.28, 100.00],
    ["M9", 40.28, 140.00],
    ["M9", 40.28, 180.00],
    ["M9", 40.28, 220.00],
    ["M9", 40.28, 260.00],
    ["M9", 40.28, 300.00],
    ["M9", 40.28, 340.00],
    ["M9", 40.28, 380.00],
    ["M9", 40.28, 420.00],
    ["M9", 40.28, 460.00],
    ["M9", 40.28, 500.00],
    ["M9", 50.28, 20.00],
    ["M9", 50.28, 60.00],
    ["M9", 50.28, 100.00],
    ["M9", 50.28, 140.00],
    ["M9", 50.28, 180.00],
    ["M9", 50.28, 220.00],
    ["M9", 50.28, 260.00],
    ["M9", 50.28, 300.00],
    ["M9", 50.28, 340.00],
    ["M9", 50.28, 380.00],
    ["M9", 50.28, 420.00],
    ["M9", 50.28, 460.00],
    ["M9", 50.28, 500.00],
    ["M9", 60.28, 20.00],
    ["M9", 60.28, 60.00],
    ["M9", 60.28, 100.00],
    ["M9", 60.28, 140.00],
    ["M9", 60.28, 180.00],
    ["M9", 60.28, 220.00],
    ["M9", 60.28, 260.00],
    ["M9", 60.28, 300.00],
    ["M9", 60.28, 340.00],
    ["M9", 60.28, 380.00],
    ["M9", 60.28, 420.00],
    ["M9", 60.28, 460.00],
    ["M9", 60.28, 500.00],
    ["M9", 70.28, 20.00],
    ["M9", 70.28, 60.00],
    ["M9", 70.28, 100.00],
    ["M9", 70.28, 140.00],
    ["M9", 70.28, 180.00],
    ["M9", 70.28, 220.00],
    ["M9", 70.28, 260.00],
    ["M9", 70.28, 300.00],
    ["M9", 70.28, 340.00],
    ["M9", 70.28, 380.00],
    ["M9", 70.28, 420.00],
    ["M9", 70.28, 460.00],
    ["M9", 70.28, 500.00],
    ["M9", 80.28, 20.00],
    ["M9", 80.28, 60.00],
    ["M9", 80.28, 100.00],
    ["M9", 80.28, 140.00],
    ["M9", 80.28, 180.00],
    ["M9", 80.28, 220.00],
    ["M9", 80.28, 260.00],
    ["M9", 80.28, 300.00],
    ["M9", 80.28, 340.00],
    ["M9", 80.28, 380.00],
    ["M9", 80.28, 420.00],
    ["M9", 80.28, 460.00],
    ["M9", 80.28, 500.00],
    ["M9", 90.28, 20.00],
    ["M9", 90.28, 60.00],
    ["M9", 90.28, 100.00],
    ["M9", 90.28, 140.00],
    ["M9", 90.28, 180.00],
    ["M9", 90.28, 220.00],
    ["M9", 90.28, 260.00],
    ["M9", 90.28, 300.00],
    ["M9", 90.28, 340.00],
    ["M9", 90.28, 380.00],
    ["M9", 90.28, 420.00],
    ["M9", 90.28, 460.00],
    ["M9", 90.28, 500.00],
    ["M9", 100.28, 20.00],
    ["M9", 100.28, 60.00],
    ["M9", 100.28, 100.00],
    ["M9", 100.28, 140.00],
    ["M9", 100.28, 180.00],
    ["M9", 100.28, 220.00],
    ["M9", 100.28, 260.00],
    ["M9", 100.28, 300.00],
    ["M9", 100.28, 340.00],
    ["M9", 100.28, 380.00],
    ["M9", 100.28, 420.00],
    ["M9", 100.28, 460.00],
    ["M9", 100.28, 500.00],
]
sources.VSS = [
    ["M9", 7.08, 20.00],
    ["M9", 7.08, 60.00],
    ["M9", 7.08, 100.00],
    ["M9", 7.08, 140.00],
    ["M9", 7.08, 180.00],
    ["M9", 7.08, 220.00],
    ["M9", 7.08, 260.00],
    ["M9", 7.08, 300.00],
    ["M9", 7.08, 340.00],
    ["M9", 7.08, 380.00],
    ["M9", 7.08, 420.00],
    ["M9", 7.08, 460.00],
    ["M9", 7.08, 500.00],
    ["M9", 17.08, 20.00],
    ["M9", 17.08, 60.00],
    ["M9", 17.08, 100.00],
    ["M9", 17.08, 140.00],
    ["M9", 17.08, 180.00],
    ["M9", 17.08, 220.00],
    ["M9", 17.08, 260.00],
    ["M9", 17.08, 300.00],
    ["M9", 17.08, 340.00],
    ["M9", 17.08, 380.00],
    ["M9", 17.08, 420.00],
    ["M9", 17.08, 460.00],
    ["M9", 17.08, 500.00],
    ["M9", 27.08, 20.00],
    ["M9", 27.08, 60.00],
    ["M9", 27.08, 100.00],
    ["M9", 27.08, 140.00],
    ["M9", 27.08, 180.00],
    ["M9", 27.08, 220.00],
    ["M9", 27.08, 260.00],
    ["M9", 27.08, 300.00],
    ["M9", 27.08, 340.00],
    ["M9", 27.08, 380.00],
    ["M9", 27.08, 420.00],
    ["M9", 27.08, 460.00],
    ["M9", 27.08, 500.00],
    ["M9", 37.08, 20.00],
    ["M9", 37.08, 60.00],
    ["M9", 37.08, 100.00],
    ["M9", 37.08, 140.00],
    ["M9", 37.08, 180.00],
    ["M9", 37.08, 220.00],
    ["M9", 37.08, 260.00],
    ["M9", 37.08, 300.00],
    ["M9", 37.08, 340.00],
    ["M9", 37.08, 380.00],
    ["M9", 37.08, 420.00],
    ["M9", 37.08, 460.00],
    ["M9", 37.08, 500.00],
    ["M9", 47.08, 20.00],
    ["M9", 47.08, 60.00],
    ["M9", 47.08, 100.00],
    ["M9", 47.08, 140.00],
    ["M9", 47.08, 180.00],
    ["M9", 47.08, 220.00],
    ["M9", 47.08, 260.00],
    ["M9", 47.08, 300.00],
    ["M9", 47.08, 340.00],
    ["M9", 47.08, 380.00],
    ["M9", 47.08, 420.00],
    ["M9", 47.08, 460.00],
    ["M9", 47.08, 500.00],
    ["M9", 57.08, 20.00],
    ["M9", 57.08, 60.00],
    ["M9", 57.08, 100.00],
    ["M9", 57.08, 140.00],
    ["M9", 57.08, 180.00],
    ["M9", 57.08, 220.00],
    ["M9", 57.08, 260.00],
    ["M9", 57.08, 300.00],
    ["M9", 57.08, 340.00],
    ["M9", 57.08, 380.00],
    ["M9", 57.08, 420.00],
    ["M9", 57.08, 460.00],
    ["M9", 57.08, 500.00],
    ["M9", 67.08, 20.00],
    ["M9", 67.08, 60.00],
    ["M9", 67.08, 100.00],
    ["M9", 67.08, 140.00],
    ["M9", 67.08, 180.00],
    ["M9", 67.08, 220.00],
    ["M9", 67.08, 260.00],
    ["M9", 67.08, 300.00],
    ["M9", 67.08, 340.00],
    ["M9", 67.08, 380.00],
    ["M9", 67.08, 420.00],
    ["M9", 67.08, 460.00],
    ["M9", 67.08, 500.00],
    ["M9", 77.08, 20.00],
    ["M9", 77.08, 60.00],
    ["M9", 77.08, 100.00],
    ["M9", 77.08, 140.00],
    ["M9", 77.08, 180.00],
    ["M9", 77.08, 220.00],
    ["M9", 77.08, 260.00],
    ["M9", 77.08, 300.00],
    ["M9", 77.08, 340.00],
    ["M9", 77.08, 380.00],
    ["M9", 77.08, 420.00],
    ["M9", 77.08, 460.00],
    ["M9", 77.08, 500.00],
    ["M9", 87.08, 20.00],
    ["M9", 87.08, 60.00],
    ["M9", 87.08, 100.00],
    ["M9", 87.08, 140.00],
    ["M9", 87.08, 180.00],
    ["M9", 87.08, 220.00],
    ["M9", 87.08, 260.00],
    ["M9", 87.08, 300.00],
    ["M9", 87.08, 340.00],
    ["M9", 87.08, 380.00],
    ["M9", 87.08, 420.00],
    ["M9", 87.08, 460.00],
    ["M9", 87.08, 500.00],
    ["M9", 97.08, 20.00],
    ["M9", 97.08, 60.00],
    ["M9", 97.08, 100.00],
    ["M9", 97.08, 140.00],
    ["M9", 97.08, 180.00],
    ["M9", 97.08, 220.00],
    ["M9", 97.08, 260.00],
    ["M9", 97.08, 300.00],
    ["M9", 97.08, 340.00],
    ["M9", 97.08, 380.00],
    ["M9", 97.08, 420.00],
    ["M9", 97.08, 460.00],
    ["M9", 97.08, 500.00],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

# EXTRA BENCH RUNS
# Counted for coverage and mutants only. The shift run clocks the block from scan_clk, which
# has no meaning on a netlist whose flops shift their chains then. The output buffer runs are
# here because the main bench already has its twelve runs.
[[extra_bench]]
top = "tb_cootehill_atc"
files = ["tb/tb_cootehill_atc.sv"]
plusargs = ["+test=ready +seed=2", "+test=shift", "+test=buffers", "+test=arm_held", "+test=reset_held",
            "+test=tc_room", "+test=refit_end_reset", "+test=refit_held"]

# BENCH FAULTS
# Each patch breaks one of the bench's own link, goal or shift checks, which must then fail.
[[fault]]
patch = "tests/cases/fault_response_late_ready.patch"
fails = "bench:run/test=ready"

[[fault]]
patch = "tests/cases/fault_command_drop.patch"
fails = "bench:run/test=ready"

[[fault]]
patch = "tests/cases/fault_export_repeat.patch"
fails = "bench:run/test=ready"

[[fault]]
patch = "tests/cases/fault_ready_no_toggle.patch"
fails = "bench:run/test=ready"

[[fault]]
patch = "tests/cases/fault_refit_late.patch"
fails = "bench:run/test=ready"

[[fault]]
name = "shift_no_clock"
patch = "tests/cases/fault_shift_no_clock.patch"
command = "sh tb/run_bench.sh"
says = "FAIL: BENCH FAIL"

# OUTPUT BUFFER FAULTS
# Each patch breaks the RTL of an output buffer or of the tuner behind one. The two that halve a
# link's rate fail the rate check of the ready run. The buffer runs are extra bench runs, so the
# other faults run theirs through tb/run_bench.sh.
[[fault]]
patch = "tests/cases/fault_maxis_half_rate.patch"
fails = "bench:run/test=ready"

[[fault]]
patch = "tests/cases/fault_cx_half_rate.patch"
fails = "bench:run/test=ready"

[[fault]]
name = "maxis_spare_word"
patch = "tests/cases/fault_maxis_spare_word.patch"
command = "sh tb/run_bench.sh +test=buffers"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "cx_spare_word"
patch = "tests/cases/fault_cx_spare_word.patch"
command = "sh tb/run_bench.sh +test=buffers"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "tc_spare_word"
patch = "tests/cases/fault_tc_spare_word.patch"
command = "sh tb/run_bench.sh +test=buffers"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "maxis_spare_kept"
patch = "tests/cases/fault_maxis_spare_kept.patch"
command = "sh tb/run_bench.sh +test=reset_held"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "cx_spare_kept"
patch = "tests/cases/fault_cx_spare_kept.patch"
command = "sh tb/run_bench.sh +test=reset_held"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "tc_spare_kept"
patch = "tests/cases/fault_tc_spare_kept.patch"
command = "sh tb/run_bench.sh +test=reset_held"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "region_over_reset"
patch = "tests/cases/fault_region_over_reset.patch"
command = "sh tb/run_bench.sh +test=reset_held"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "pending_ignored"
patch = "tests/cases/fault_pending_ignored.patch"
command = "sh tb/run_bench.sh +test=arm_held"
says = "FAIL: BENCH FAIL"

# LOST COMMAND, LOST EXPORT AND REFIT END FAULTS
[[fault]]
name = "search_overwritten"
patch = "tests/cases/fault_search_overwritten.patch"
command = "sh tb/run_bench.sh +test=tc_room"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "refit_end_reset"
patch = "tests/cases/fault_refit_end_reset.patch"
command = "sh tb/run_bench.sh +test=refit_end_reset"
says = "FAIL: BENCH FAIL"

[[fault]]
name = "refit_overwrite"
patch = "tests/cases/fault_refit_overwrite.patch"
command = "sh tb/run_bench.sh +test=refit_held"
says = "FAIL: BENCH FAIL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fb_rst_n"]
modes = ["func"]
reason = "each reset enters its own two-flop synchronizer and leaves through a distribution flop"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fb_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the resets keep the functional synchronizers, which are not in any chain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_entry*"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.req_data*"]
reason = "capture request data, held while the request level is high and read behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.status_code*"]
reason = "status code, held while the status request level is high and read behind its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray*", "u_fifo.rd_gray*", "u_fifo.wr_ptr*"]
reason = "Gray pointers; synthesis merges the top bit of the write Gray pointer with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.req*", "u_capture.ack_q*", "u_capture.st_req_q*", "u_sequencer.st_ack*"]
reason = "levels of the four-phase request and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.rst_q*", "u_rst_fb.rst_q*"]
reason = "each domain's reset, synchronized into the other domain as its peer reset"

[[crossing]]
scheme = "synchroniser"
from = ["test_cap_core", "test_cap_fb"]
reason = "capture enables from the tester, synchronized inside each clock controller"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after placement"
