include = "signoff/cootehill_atc.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/results/asap7/cootehill_atc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cootehill_atc/base/6_final.odb"
gds = "build/flow/results/asap7/cootehill_atc/base/6_final.gds"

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
