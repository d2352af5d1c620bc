# Every crossing between core_clk and fb_clk is bounded by one period of the destination
# clock (less for the Gray pointers, below), measured without clock latency, and has no hold
# check. The bound keeps the
# synchronizer's settling time and the skew between the bits of a Gray pointer or a held word
# below one cycle. Each bound names the registers that launch it.

proc crossing {period from to} {
    set_max_delay -ignore_clock_latency $period -from $from -to $to
    set_false_path -hold -from $from -to $to
}

set core_period 1000
set fb_period 1017.25

# A Gray pointer can step on successive edges of its own clock, so its bound is also held below
# that period less the launch skew (the 80 ps skew limit within a domain). Two steps then never
# reach the synchronizer on different bits at once.
set skew_limit 80
set write_pointer_bound [expr {min($core_period, $fb_period - $skew_limit)}]
set read_pointer_bound [expr {min($fb_period, $core_period - $skew_limit)}]

# In shift both trees run on scan_clk, so these bounds then lie inside one clock. They stay,
# because each ends on a non-scan synchronizer or on a scan flop whose D input is deselected.

# FB TO CORE
# Write pointer in Gray code. Synthesis may merge the top Gray bit with the binary pointer.
crossing $write_pointer_bound [get_cells {u_fifo.wr_gray* u_fifo.wr_ptr*}] [get_cells u_fifo.u_wr_gray_sync.sync_ff1*]

# FIFO words are read only behind the synchronized write pointer, which has passed them.
crossing $core_period [get_cells u_fifo.storage_entry*.word*] [get_clocks core_clk]

# Acknowledge and status request levels of the two four-phase handshakes
crossing $core_period [get_cells u_capture.ack_q*] [get_cells u_sequencer.u_sync_ack.sync_ff1*]
crossing $core_period [get_cells u_capture.st_req_q*] [get_cells u_sequencer.u_sync_st_req.sync_ff1*]

# Status code is held while the status request is high and read after its synchronizer.
crossing $core_period [get_cells u_capture.status_code*] [get_clocks core_clk]

# The fb domain reset seen by the core side as its peer reset
crossing $core_period [get_cells u_rst_fb.rst_q*] [get_cells u_sync_peer_core.sync_ff1*]

# CORE TO FB
# Read pointer in Gray code
crossing $read_pointer_bound [get_cells {u_fifo.rd_gray* u_fifo.rd_ptr*}] [get_cells u_fifo.u_rd_gray_sync.sync_ff1*]

# Capture request level and its data, which is held while the request is high
crossing $fb_period [get_cells u_sequencer.req*] [get_cells u_capture.u_req_sync.sync_ff1*]
crossing $fb_period [get_cells u_sequencer.req_data*] [get_clocks fb_clk]

# Status acknowledge level
crossing $fb_period [get_cells u_sequencer.st_ack*] [get_cells u_capture.u_st_ack_sync.sync_ff1*]

# The core domain reset seen by the fb side as its peer reset
crossing $fb_period [get_cells u_rst_core.rst_q*] [get_cells u_sync_peer_fb.sync_ff1*]

# ASYNCHRONOUS INPUTS
# Both resets enter through their own synchronizer, so only the first stage is bounded.
crossing $core_period [get_ports core_rst_n] [get_cells u_rst_core.sync_ff1*]
crossing $fb_period [get_ports fb_rst_n] [get_cells u_rst_fb.sync_ff1*]

# The capture enables are synchronized inside each clock controller.
crossing $core_period [get_ports test_cap_core] [get_cells u_occ_core.u_test_cap_sync.sync_ff1*]
crossing $fb_period [get_ports test_cap_fb] [get_cells u_occ_fb.u_test_cap_sync.sync_ff1*]
