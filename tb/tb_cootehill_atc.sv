`timescale 1ns / 1ps

module tb_cootehill_atc;

  // SCRIPT OPERATIONS
  localparam logic [63:0] SCRIPT_MAGIC = 64'h4154_4353_4352_4950;
  localparam int OP_PACKET = 8'h01;
  localparam int OP_WAIT_CORE = 8'h02;
  localparam int OP_WAIT_FB = 8'h03;
  localparam int OP_PLAY = 8'h04;
  localparam int OP_EXPECT_TC = 8'h05;
  localparam int OP_EXPECT_SET = 8'h06;
  localparam int OP_DRAIN = 8'h07;
  localparam int OP_RESET = 8'h08;
  localparam int OP_POLL = 8'h09;
  localparam int OP_MODE = 8'h0A;
  localparam int OP_WAIT_EVENT = 8'h0B;
  localparam int OP_PHASE = 8'h0C;
  localparam int OP_CLEAR = 8'h0D;
  localparam int OP_FIGURES = 8'h0E;
  localparam int OP_END = 8'h0F;
  localparam int OP_STALLS = 8'h10;
  localparam int OP_REFIT_WAIT = 8'h11;
  localparam int OP_REFIT_OUTCOME = 8'h12;

  localparam int SCRIPT_WORDS = 65536;
  localparam int SAMPLE_WORDS = 10 * 1024;
  localparam int POLL_TAG = 8'hFF;
  localparam int TUNE_LATENCY_LIMIT = 24;
  localparam int REFIT_CYCLES_LIMIT = 47000;

  // PORTS
  logic core_clk = 1'b0;
  logic fb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fb_rst_n = 1'b0;
  logic [95:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_marker = 1'b0;
  wire [63:0] cx_data;
  wire cx_valid;
  wire cx_swap;
  logic cx_ready = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  wire [15:0] tc_data;
  wire tc_valid;
  logic tc_ready = 1'b0;
  wire scan_clk;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_cap_core = 1'b0;
  logic test_cap_fb = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // The shift run clocks the block from scan_clk, which then copies the bench's core clock,
  // and gives the core_clk pin a different period, so a tree left on the pin shows.
  logic core_pin_clk = 1'b0;
  bit shift_run = 1'b0;
  wire core_clk_pin = shift_run ? core_pin_clk : core_clk;

  assign scan_clk = shift_run & core_clk;

  cootehill_atc dut (
    .core_clk(core_clk_pin),
    .fb_clk(fb_clk),
    .core_rst_n(core_rst_n),
    .fb_rst_n(fb_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_marker(smp_marker),
    .cx_data(cx_data),
    .cx_valid(cx_valid),
    .cx_swap(cx_swap),
    .cx_ready(cx_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .tc_data(tc_data),
    .tc_valid(tc_valid),
    .tc_ready(tc_ready),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .test_cap_core(test_cap_core),
    .test_cap_fb(test_cap_fb),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.0;
  real fb_period = 1.01725;
  real watchdog_ns = 1_500_000.0;
  int failures = 0;

  logic [63:0] script [SCRIPT_WORDS];
  logic [95:0] samples [SAMPLE_WORDS];

  task automatic fail(input string message);
    if (failures >= 20) return;
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endtask

  // RANDOM STREAMS
  localparam int STREAM_SAXIS = 0;
  localparam int STREAM_MAXIS = 1;
  localparam int STREAM_TC = 2;
  localparam int STREAM_CX = 3;
  localparam int STREAM_SMP = 4;
  localparam int STREAM_PHASE = 5;
  int unsigned random_state [6];

  function automatic int unsigned next_random(input int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  // TRAFFIC SETTINGS
  // A ready setting of 0 to 100 is the percentage of cycles with ready high, drawn at random.
  // The two toggle settings raise ready in every even or every odd core cycle.
  localparam int READY_TOGGLE_EVEN = 101;
  localparam int READY_TOGGLE_ODD = 102;
  int saxis_valid_percent = 100;
  int maxis_ready_percent = 100;
  int tc_ready_percent = 100;
  int cx_ready_percent = 100;
  int smp_valid_percent = 100;
  bit idle_markers = 1'b0;
  int reset_ready_edge = 0;                  // core reset: 0 ready high, else low to this edge

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    shift_run = (test_name == "shift");
    for (int stream = 0; stream < 6; stream++)
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
    $display("NOTE test=%s seed=%0d core_period=%0.5f fb_period=%0.5f", test_name, seed,
             core_period, fb_period);
  end

  // CLOCKS
  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.004;
    forever begin
      #(0.685 * core_period) core_pin_clk = ~core_pin_clk;
    end
  end

  // The feedback clock starts at a random phase and keeps its exact mean period.
  initial begin
    real next_edge;
    #0.002;
    next_edge = $realtime + fb_period * ((next_random(STREAM_PHASE) % 1000) / 1000.0) + 0.1;
    forever begin
      #(next_edge - $realtime);
      fb_clk = ~fb_clk;
      next_edge = next_edge + fb_period / 2.0;
    end
  end

  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns", watchdog_ns);
    $finish;
  end

  // CYCLE COUNTS
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Called at a rising edge, for the cycle that follows it.
  function automatic bit ready_draw(input int stream, input int setting);
    if (setting == READY_TOGGLE_EVEN) return core_cycle[0];
    if (setting == READY_TOGGLE_ODD) return !core_cycle[0];
    return chance(stream, setting);
  endfunction

  // READY IN RESET
  // By default the far ends raise ready as soon as core_rst_n falls. A nonzero reset_ready_edge
  // holds ready low in the reset until that rising edge after the fall, so a beat and its spare
  // can be held into the reset.
  longint core_fall_cycle = 0;

  always @(negedge core_rst_n) core_fall_cycle = core_cycle;

  // Called at rising edge n after the fall, where core_cycle still reads core_fall_cycle + n - 1.
  function automatic bit ready_in_reset();
    if (reset_ready_edge == 0) return 1'b1;
    return core_cycle - core_fall_cycle + 2 >= longint'(reset_ready_edge);
  endfunction

  // HANDSHAKE WINDOW IN RESET
  // No port may complete a handshake from the 4th rising edge after the reset input falls up to
  // and including the 4th rising edge after it rises. The fb domain has no handshake port.
  int core_edges_since_fall = 0;
  int core_edges_since_rise = 0;
  bit core_reset_seen = 1'b1;
  bit core_release_seen = 1'b0;
  longint blocked_edges = 0;

  always @(negedge core_rst_n) begin
    core_edges_since_fall = 0;
    core_reset_seen = 1'b1;
    core_release_seen = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_edges_since_rise = 0;
    core_release_seen = 1'b1;
  end

  function automatic bit core_ports_blocked();
    return core_reset_seen && core_edges_since_fall >= 4
           && !(core_release_seen && core_edges_since_rise > 4);
  endfunction

  always @(posedge core_clk) begin
    core_edges_since_fall++;
    core_edges_since_rise++;
    if (core_ports_blocked()) begin
      blocked_edges++;
      if (s_axis_tvalid && s_axis_tready)
        fail("s_axis handshake while core domain in reset");
      if (m_axis_tvalid && m_axis_tready)
        fail("m_axis handshake while core domain in reset");
      if (cx_valid && cx_ready) fail("cx handshake while core domain in reset");
      if (tc_valid && tc_ready) fail("tc handshake while core domain in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high while core domain in reset");
      if (cx_valid) fail("cx_valid high while core domain in reset");
      if (tc_valid) fail("tc_valid high while core domain in reset");
    end else if (core_reset_seen && !core_release_seen && core_edges_since_fall <= 3) begin
      if (m_axis_tvalid && m_axis_tready)
        $display("NOTE m_axis beat %016h taken at edge %0d of the core reset", m_axis_tdata,
                 core_edges_since_fall);
      if (cx_valid && cx_ready)
        $display("NOTE cx_ beat %016h taken at edge %0d of the core reset", cx_data,
                 core_edges_since_fall);
      if (tc_valid && tc_ready)
        $display("NOTE tc_ command %04h taken at edge %0d of the core reset", tc_data,
                 core_edges_since_fall);
    end
  end

  // SHIFT MODE
  // With test_mode and scan_en high the block runs on scan_clk, so s_axis_tready leaves the
  // core reset on scan_clk edges.
  int shift_edges = -1;
  bit shift_ready_seen = 1'b0;

  always @(posedge scan_clk) begin
    if (!core_rst_n) begin
      shift_edges <= 0;
    end else if (shift_edges >= 0 && !shift_ready_seen) begin
      shift_edges <= shift_edges + 1;
      if (s_axis_tready) begin
        $display("NOTE s_axis_tready high at scan_clk edge %0d after the core reset", shift_edges);
        shift_ready_seen = 1'b1;
      end else if (shift_edges == 8) begin
        fail("s_axis_tready still low 8 scan_clk edges after the core reset in shift mode");
        shift_ready_seen = 1'b1;
      end
    end
  end

  // PACKED EXPECTATIONS
  typedef struct packed {
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [7:0] status;
    logic [7:0] count;
    logic [7:0] record;
    logic [6*64-1:0] data;
    logic [6*64-1:0] mask;
  } response_t;

  typedef struct packed {
    logic [15:0] word;
    logic bound;
  } command_t;

  typedef struct packed {
    logic [7*64-1:0] beats;
    logic refit;
  } export_t;

  // REQUEST DRIVER
  logic [64:0] request_queue [$];            // {last, beat}
  response_t pending_queue [$];              // one per queued packet
  response_t response_queue [$];             // one per accepted packet
  bit request_probe = 1'b0;
  bit request_open = 1'b0;
  bit first_beat_pending = 1'b0;
  longint request_beats = 0;
  longint requests_accepted = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_queue.delete();
      pending_queue.delete();
      response_queue.delete();
      request_probe <= 1'b1;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= 64'h0200_0000_0000_0000;
      s_axis_tlast <= 1'b1;
    end else begin
      bit holding;
      holding = s_axis_tvalid && !request_probe;
      if (s_axis_tvalid && s_axis_tready && !request_probe) begin
        request_beats++;
        if (first_beat_pending) begin
          $display("NOTE first request beat after the core reset taken at edge %0d after release",
                   core_edges_since_rise);
          first_beat_pending = 1'b0;
        end
        if (request_queue.size() == 0) begin
          fail("request driver lost its beat");
        end else begin
          request_open = !request_queue[0][64];
          if (request_queue[0][64]) begin
            requests_accepted++;
            response_queue.push_back(pending_queue.pop_front());
          end
          void'(request_queue.pop_front());
        end
        holding = 1'b0;
      end
      request_probe <= 1'b0;
      if (holding) begin
        s_axis_tvalid <= 1'b1;
      end else if (request_queue.size() > 0 && chance(STREAM_SAXIS, saxis_valid_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= request_queue[0][63:0];
        s_axis_tlast <= request_queue[0][64];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {next_random(STREAM_SAXIS), next_random(STREAM_SAXIS)};
        s_axis_tlast <= 1'b0;
      end
    end
  end

  // RESPONSE MONITOR
  logic [63:0] response_beats [$];
  logic [63:0] response_data [256][6];
  bit response_done [256];
  longint response_beat_count = 0;
  int tune_latency_max = -1;
  bit search_tc_free = 1'b0;                 // the last search command found tc_ empty

  task automatic check_response();
    response_t expected;
    logic [63:0] header;
    int data_count;
    header = response_beats[0];
    data_count = response_beats.size() - 1;
    if (response_queue.size() == 0) begin
      fail($sformatf("unexpected response %016h", header));
      return;
    end
    expected = response_queue.pop_front();
    if (header[63:56] != expected.opcode || header[55:48] != expected.tag)
      fail($sformatf("response %016h out of order, expected opcode %02h tag %02h", header,
                     expected.opcode, expected.tag));
    if (header[39:0] != 40'h0)
      fail($sformatf("response %016h has nonzero reserved bits", header));
    if (header[47:40] != expected.status)
      fail($sformatf("response tag %02h opcode %02h status %02h, expected %02h", expected.tag,
                     expected.opcode, header[47:40], expected.status));
    else if (data_count != ((expected.status == 8'h00) ? expected.count : 0))
      fail($sformatf("response tag %02h has %0d data beats, expected %0d", expected.tag,
                     data_count, expected.count));
    else
      for (int k = 0; k < data_count && k < 6; k++)
        if (((response_beats[k + 1] ^ expected.data[k*64 +: 64]) & expected.mask[k*64 +: 64])
            != 64'h0)
          fail($sformatf("response tag %02h opcode %02h beat %0d is %016h, expected %016h mask %016h",
                         expected.tag, expected.opcode, k + 1, response_beats[k + 1],
                         expected.data[k*64 +: 64], expected.mask[k*64 +: 64]));
    for (int k = 0; k < 6; k++)
      response_data[expected.tag][k] = (k < data_count) ? response_beats[k + 1] : 64'h0;
    response_done[expected.tag] = 1'b1;
    if (expected.record == 8'd1 && data_count > 0) begin
      $display("NOTE tune latency %0d cycles, tc_ free %0b", response_beats[1][7:0],
               search_tc_free);
      if (response_beats[1][7:0] == 8'd0) fail("TUNE_LATENCY is 0 after a tuner command");
      if (search_tc_free && int'(response_beats[1][7:0]) > TUNE_LATENCY_LIMIT)
        fail($sformatf("TUNE_LATENCY %0d with tc_ free, limit %0d", response_beats[1][7:0],
                       TUNE_LATENCY_LIMIT));
      if (int'(response_beats[1][7:0]) > tune_latency_max)
        tune_latency_max = int'(response_beats[1][7:0]);
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_beats.delete();
      m_axis_tready <= ready_in_reset();
    end else begin
      if (m_axis_tvalid && m_axis_tready) begin
        response_beat_count++;
        response_beats.push_back(m_axis_tdata);
        if (m_axis_tlast) begin
          check_response();
          response_beats.delete();
        end else if (response_beats.size() > 7) begin
          fail("response longer than seven beats");
          response_beats.delete();
        end
      end
      m_axis_tready <= ready_draw(STREAM_MAXIS, maxis_ready_percent);
    end
  end

  // TUNER COMMAND FAR END
  command_t command_queue [$];
  longint command_count = 0;
  longint tc_rise_count = 0;
  real tc_rise_time = 0.0;
  real command_time = 0.0;
  real last_sample_time = 0.0;
  real bound_margin_min = 1.0e9;

  // A command offered after a cycle with tc_valid low found tc_ empty. One that follows an
  // accepted command without a gap may have waited behind it, so its latency is not judged.
  bit offer_seen = 1'b0;
  bit offer_taken = 1'b0;
  bit offer_fresh = 1'b0;

  always @(posedge tc_valid) begin
    tc_rise_time = $realtime;
    tc_rise_count++;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tc_ready <= ready_in_reset();
      offer_seen = 1'b0;
      offer_taken = 1'b0;
      search_tc_free = 1'b0;
    end else begin
      if (tc_valid && (!offer_seen || offer_taken)) offer_fresh = !offer_seen;
      if (tc_valid && tc_ready) begin
        command_count++;
        if (command_queue.size() == 0) begin
          fail($sformatf("unexpected tuner command %04h", tc_data));
        end else begin
          command_t expected;
          expected = command_queue.pop_front();
          if (tc_data != expected.word)
            fail($sformatf("tuner command %04h, expected %04h", tc_data, expected.word));
          command_time = tc_rise_time;
          // Port-visible latency bound, from the fb edge that registers the last sample
          if (expected.bound) begin
            real bound;
            real elapsed;
            search_tc_free = offer_fresh;
            bound = 1028.0 * fb_period + 27.0 * core_period;
            elapsed = tc_rise_time - last_sample_time;
            $display("NOTE last sample to tc_valid %0.3f ns, bound %0.3f ns", elapsed, bound);
            if (bound - elapsed < bound_margin_min) bound_margin_min = bound - elapsed;
            if (elapsed > bound)
              fail($sformatf("tc_valid %0.3f ns after the last captured sample, bound %0.3f ns",
                             elapsed, bound));
          end
        end
      end
      offer_seen = tc_valid;
      offer_taken = tc_valid && tc_ready;
      tc_ready <= ready_draw(STREAM_TC, tc_ready_percent);
    end
  end

  // ACTUATOR FAR END
  export_t export_queue [$];
  logic [63:0] export_beats [$];
  longint export_beat_count = 0;
  longint export_set_count = 0;
  real export_start_time = 0.0;
  bit export_started = 1'b0;
  int refit_cycles_max = -1;
  int last_refit_cycles = -1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      export_beats.delete();
      export_started <= 1'b0;
      cx_ready <= ready_in_reset();
    end else begin
      if (cx_valid && !export_started && export_beats.size() == 0) begin
        export_started <= 1'b1;
        export_start_time = $realtime - core_period;
      end
      if (cx_valid && cx_ready) begin
        export_beat_count++;
        export_beats.push_back(cx_data);
        if (cx_swap != (export_beats.size() == 7))
          fail($sformatf("cx_swap %0b on export beat %0d", cx_swap, export_beats.size()));
        if (export_beats.size() == 1 && (cx_data[63:56] != 8'hC0 || cx_data[55:6] != '0))
          fail($sformatf("export header %016h", cx_data));
        if (export_beats.size() == 7) begin
          export_set_count++;
          if (export_queue.size() == 0) begin
            fail($sformatf("unexpected export of set header %016h", export_beats[0]));
          end else begin
            export_t expected;
            expected = export_queue.pop_front();
            for (int k = 0; k < 7; k++)
              if (export_beats[k] != expected.beats[(6 - k)*64 +: 64])
                fail($sformatf("export beat %0d is %016h, expected %016h", k, export_beats[k],
                               expected.beats[(6 - k)*64 +: 64]));
            if (expected.refit) begin
              int cycles;
              cycles = int'((export_start_time - command_time) / core_period + 0.5);
              $display("NOTE refit export %0d core cycles after tc_valid", cycles);
              last_refit_cycles = cycles;
              if (cycles > refit_cycles_max) refit_cycles_max = cycles;
            end
          end
          export_beats.delete();
          export_started <= 1'b0;
        end
      end
      cx_ready <= ready_draw(STREAM_CX, cx_ready_percent);
    end
  end

  // STREAM RULES
  // A beat that is offered and not taken stays, unchanged, until it is taken. A reset may
  // withdraw it, so the check pauses while core_rst_n is low.
  bit response_held = 1'b0;
  bit command_held = 1'b0;
  bit export_held = 1'b0;
  logic [64:0] response_word = '0;
  logic [15:0] command_word = '0;
  logic [64:0] export_word = '0;

  // STALL COUNTS
  // Beats that waited at least one cycle with ready low before they were taken, per link, since
  // the last OP_STALLS.
  localparam int LINK_MAXIS = 0;
  localparam int LINK_TC = 1;
  localparam int LINK_CX = 2;
  longint stalled_beats [3] = '{0, 0, 0};
  longint taken_beats [3] = '{0, 0, 0};

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (response_held && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == response_word))
        fail("m_axis beat changed or withdrawn before it was taken");
      if (command_held && !(tc_valid && tc_data == command_word))
        fail("tc_ command changed or withdrawn before it was taken");
      if (export_held && !(cx_valid && {cx_swap, cx_data} == export_word))
        fail("cx_ beat changed or withdrawn before it was taken");

      if (m_axis_tvalid && m_axis_tready) begin
        taken_beats[LINK_MAXIS]++;
        if (response_held) stalled_beats[LINK_MAXIS]++;
      end
      if (tc_valid && tc_ready) begin
        taken_beats[LINK_TC]++;
        if (command_held) stalled_beats[LINK_TC]++;
      end
      if (cx_valid && cx_ready) begin
        taken_beats[LINK_CX]++;
        if (export_held) stalled_beats[LINK_CX]++;
      end
    end
    response_held <= core_rst_n && m_axis_tvalid && !m_axis_tready;
    command_held <= core_rst_n && tc_valid && !tc_ready;
    export_held <= core_rst_n && cx_valid && !cx_ready;
    response_word <= {m_axis_tlast, m_axis_tdata};
    command_word <= tc_data;
    export_word <= {cx_swap, cx_data};
  end

  // RATE INSIDE A PACKET
  // Once a response or an export has started, the logic behind has its next beat ready in every
  // cycle, so a cycle inside one with ready high and valid low is a cycle lost by the buffer.
  bit response_open = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_open <= 1'b0;
    end else begin
      if (response_open && m_axis_tready && !m_axis_tvalid)
        fail("m_axis_tvalid low inside a response while m_axis_tready is high");
      if (export_beats.size() > 0 && cx_ready && !cx_valid)
        fail("cx_valid low inside an export while cx_ready is high");
      if (m_axis_tvalid && m_axis_tready) response_open <= !m_axis_tlast;
    end
  end

  // SAMPLE SOURCE
  int play_buffer = -1;
  int play_delay = 0;
  int play_index = -1;                       // sample on the bus, -1 for noise
  bit play_active = 1'b0;

  always @(posedge fb_clk) begin
    if (smp_valid && play_index == 1023) begin
      last_sample_time = $realtime;
      play_active = 1'b0;
    end
    if (smp_valid && play_index >= 0) play_index = play_index + 1;
    if (play_index > 1023) play_index = -1;
    if (play_active && play_index < 0) begin
      if (play_delay > 0) play_delay = play_delay - 1;
      else play_index = 0;
    end
    if (play_index >= 0) begin
      smp_valid <= (play_index == 0) || chance(STREAM_SMP, smp_valid_percent);
      smp_data <= samples[play_buffer * 1024 + play_index];
      smp_marker <= (play_index == 0);
    end else begin
      smp_valid <= chance(STREAM_SMP, smp_valid_percent);
      smp_data <= {next_random(STREAM_SMP), next_random(STREAM_SMP), next_random(STREAM_SMP)};
      smp_marker <= idle_markers && chance(STREAM_SMP, 3);
    end
  end

  // PACKET TASKS
  task automatic queue_packet(input logic [63:0] beats [$], input response_t expected);
    for (int k = 0; k < beats.size(); k++)
      request_queue.push_back({k == beats.size() - 1, beats[k]});
    pending_queue.push_back(expected);
  endtask

  task automatic wait_response(input int tag, input longint timeout);
    longint start;
    start = core_cycle;
    while (!response_done[tag]) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout) begin
        fail($sformatf("no response to tag %02h within %0d cycles", tag, timeout));
        return;
      end
    end
  endtask

  task automatic send_request(input logic [63:0] beats [$], input logic [7:0] status,
                              input int count, output logic [63:0] value);
    response_t expected;
    expected = '0;
    expected.opcode = beats[0][63:56];
    expected.tag = beats[0][55:48];
    expected.status = status;
    expected.count = 8'(count);
    response_done[expected.tag] = 1'b0;
    queue_packet(beats, expected);
    wait_response(int'(expected.tag), 10000);
    value = response_data[expected.tag][0];
  endtask

  task automatic read_register(input int address, output logic [63:0] value);
    logic [63:0] beats [$];
    beats.push_back({8'h02, 8'(POLL_TAG), 40'h0, 8'(address)});
    send_request(beats, 8'h00, 1, value);
  endtask

  // SCRIPT INTERPRETER
  int pc = 0;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    word = script[pc];
    pc++;
    return word;
  endfunction

  function automatic bit traffic_idle();
    return request_queue.size() == 0 && pending_queue.size() == 0
           && response_queue.size() == 0 && command_queue.size() == 0
           && export_queue.size() == 0 && !play_active;
  endfunction

  task automatic report_drain();
    $display("NOTE outstanding: %0d request beats, %0d responses, %0d commands, %0d exports, player %0b",
             request_queue.size(), response_queue.size() + pending_queue.size(),
             command_queue.size(), export_queue.size(), play_active);
  endtask

  task automatic run_packet(input logic [63:0] word);
    logic [63:0] beats [$];
    response_t expected;
    int beat_count;
    beat_count = int'(word[47:32]);
    for (int k = 0; k < beat_count; k++) beats.push_back(next_word());
    expected = '0;
    expected.opcode = beats[0][63:56];
    expected.tag = beats[0][55:48];
    expected.status = word[7:0];
    expected.count = word[15:8];
    expected.record = word[23:16];
    for (int k = 0; k < int'(expected.count); k++) begin
      expected.data[k*64 +: 64] = next_word();
      expected.mask[k*64 +: 64] = next_word();
    end
    response_done[expected.tag] = 1'b0;
    queue_packet(beats, expected);
    if (word[48]) wait_response(int'(expected.tag), 100000);
  endtask

  task automatic run_poll(input logic [63:0] word);
    logic [63:0] value;
    logic [63:0] wanted;
    logic [63:0] mask;
    longint start;
    wanted = next_word();
    mask = next_word();
    start = core_cycle;
    forever begin
      read_register(int'(word[39:32]), value);
      if (((value ^ wanted) & mask) == 64'h0) return;
      if (core_cycle - start > longint'(word[31:0])) begin
        fail($sformatf("register %02h stays %016h, waited for %016h mask %016h", word[39:32],
                       value, wanted, mask));
        return;
      end
      repeat (16) @(posedge core_clk);
    end
  endtask

  task automatic run_reset(input logic [63:0] word);
    bit core;
    bit fb;
    real start_fraction;
    core = word[32];
    fb = word[33];
    start_fraction = real'(word[47:40]) / 256.0;
    if (word[34]) @(posedge fb_clk);
    else @(posedge core_clk);
    #(0.05 + 0.9 * start_fraction * (word[34] ? fb_period : core_period));
    if (core) begin
      $display("NOTE core reset at %0.3f ns: open request %0b, %0d response beats, %0d export beats",
               $realtime, request_open, response_beats.size(), export_beats.size());
      request_open = 1'b0;
      first_beat_pending = 1'b1;
    end
    if (fb) $display("NOTE fb reset at %0.3f ns, sample %0d on the bus", $realtime, play_index);
    if (core) core_rst_n = 1'b0;
    if (fb) fb_rst_n = 1'b0;
    #(real'(word[31:0]) / 1000.0);
    if (core) core_rst_n = 1'b1;
    if (fb) fb_rst_n = 1'b1;
  endtask

  task automatic run_wait_event(input logic [63:0] word);
    longint start;
    longint base;
    longint now;
    start = core_cycle;
    case (int'(word[47:32]))
      2: base = export_beat_count;
      3: base = request_beats;
      4: base = response_beat_count;
      5: base = command_count;
      6: base = tc_rise_count;
      default: base = 0;
    endcase
    forever begin
      case (int'(word[47:32]))
        1: now = play_index;
        2: now = export_beat_count - base;
        3: now = request_beats - base;
        4: now = response_beat_count - base;
        5: now = command_count - base;
        6: now = tc_rise_count - base;
        default: now = 0;
      endcase
      if (now >= longint'(word[31:0])) return;
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail($sformatf("event %0d did not reach %0d", word[47:32], word[31:0]));
        return;
      end
    end
  endtask

  task automatic run_mode(input logic [63:0] word);
    int value;
    value = int'(word[31:0]);
    case (int'(word[47:32]))
      1: saxis_valid_percent = value;
      2: maxis_ready_percent = value;
      3: tc_ready_percent = value;
      4: cx_ready_percent = value;
      5: smp_valid_percent = value;
      6: idle_markers = (value != 0);
      7: reset_ready_edge = value;
      default: fail($sformatf("unknown mode %0d", word[47:32]));
    endcase
  endtask

  task automatic run_drain(input logic [63:0] word);
    longint start;
    start = core_cycle;
    while (!traffic_idle()) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(word[31:0])) begin
        fail($sformatf("traffic not drained within %0d cycles", word[31:0]));
        report_drain();
        return;
      end
    end
  endtask

  // Every link named in the mask must have taken a beat that waited on its ready.
  task automatic check_stalls(input logic [63:0] word);
    string names [3] = '{"m_axis", "tc_", "cx_"};
    for (int link = 0; link < 3; link++) begin
      $display("NOTE %s took %0d beats, %0d of them after waiting on ready", names[link],
               taken_beats[link], stalled_beats[link]);
      if (word[link] && stalled_beats[link] == 0)
        fail($sformatf("no %s beat waited on ready since the last stall check", names[link]));
      taken_beats[link] = 0;
      stalled_beats[link] = 0;
    end
  endtask

  task automatic print_figures();
    if (tune_latency_max >= 0) $display("FIGURE tune_latency_cycles %0d", tune_latency_max);
    else fail("no tuner latency was read");
    if (refit_cycles_max >= 0) $display("FIGURE refit_cycles %0d", refit_cycles_max);
    else fail("no refit export was seen");
    if (tune_latency_max > TUNE_LATENCY_LIMIT)
      fail($sformatf("tune_latency_cycles %0d over the goal of %0d", tune_latency_max,
                     TUNE_LATENCY_LIMIT));
    if (refit_cycles_max > REFIT_CYCLES_LIMIT)
      fail($sformatf("refit_cycles %0d over the goal of %0d", refit_cycles_max,
                     REFIT_CYCLES_LIMIT));
    if (bound_margin_min < 1.0e9)
      $display("NOTE smallest margin to the port-visible latency bound %0.3f ns", bound_margin_min);
  endtask

  // RESET AT THE END OF A REFIT
  // A reset near the end of a refit may end the capture either way. The result, REFIT_COUNT, the
  // stored set and the refit export must then agree: DONE with the new set, or ABORTED_RESET with
  // the old one and no export.
  logic [63:0] trial_refits = '0;
  longint trial_exports = 0;
  int trial_early = 0;

  task automatic run_refit_wait(input logic [63:0] word);
    longint rises;
    longint start;
    rises = tc_rise_count;
    trial_early = int'(word[31:0]);
    trial_exports = export_set_count;
    read_register(8'h13, trial_refits);
    start = core_cycle;
    while (tc_rise_count == rises) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail("no tuner command for the refit end reset");
        return;
      end
    end
    if (last_refit_cycles < 0) begin
      fail("no refit export measured before the refit end reset");
      return;
    end
    repeat (last_refit_cycles - trial_early) @(posedge core_clk);
  endtask

  task automatic run_refit_outcome(input logic [63:0] word);
    logic [63:0] old_set [6];
    logic [63:0] new_set [6];
    logic [63:0] beats [$];
    logic [63:0] status;
    logic [63:0] refits;
    logic [63:0] value;
    bit stored_old;
    bit stored_new;
    for (int k = 0; k < 6; k++) old_set[k] = next_word();
    for (int k = 0; k < 6; k++) new_set[k] = next_word();
    read_register(8'h10, status);
    read_register(8'h13, refits);
    beats.push_back({8'h06, 8'(POLL_TAG), 40'h0, 2'b00, word[37:32]});
    send_request(beats, 8'h00, 6, value);
    stored_old = 1'b1;
    stored_new = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (response_data[POLL_TAG][k] != old_set[k]) stored_old = 1'b0;
      if (response_data[POLL_TAG][k] != new_set[k]) stored_new = 1'b0;
    end
    $display("NOTE refit end reset %0d cycles early: result %0d, %0d refits written, new set %0b, %0d exports",
             trial_early, status[7:4], refits[15:0], stored_new, export_set_count - trial_exports);
    if (status[7:4] == 4'd1) begin
      if (refits[15:0] != trial_refits[15:0] + 16'd1) fail("DONE but REFIT_COUNT did not advance");
      if (!stored_new) fail("DONE but the store does not hold the refitted set");
      if (export_set_count != trial_exports + 1) fail("DONE but the refitted set was not exported");
    end else if (status[7:4] == 4'd6) begin
      if (refits[15:0] != trial_refits[15:0]) fail("ABORTED_RESET but REFIT_COUNT advanced");
      if (!stored_old) fail("ABORTED_RESET but the store does not hold the old set");
      if (export_set_count != trial_exports) fail("ABORTED_RESET but the refitted set was exported");
      else if (export_queue.size() > 0) void'(export_queue.pop_back());
    end else begin
      fail($sformatf("refit end reset gave result %0d", status[7:4]));
    end
  endtask

  task automatic run_script();
    logic [63:0] word;
    bit running;
    string path;

    for (int k = 0; k < SCRIPT_WORDS; k++) script[k] = 64'h0;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, script);
    $readmemh("tests/cases/samples.hex", samples);
    if (script[0] != SCRIPT_MAGIC) begin
      $display("BENCH FAIL no script for test %s in %s", test_name, path);
      $finish;
    end
    if (samples[0] == 96'h0 || samples[SAMPLE_WORDS - 1] == 96'h0) begin
      $display("BENCH FAIL sample buffers missing in tests/cases/samples.hex");
      $finish;
    end
    pc = 1;
    #0.003;

    // Both resets start asserted and are released at random phases. The shift run enters
    // shift mode while both are asserted and stays in it.
    core_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    if (shift_run) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
    end
    #(40.0 * fb_period + (next_random(STREAM_PHASE) % 1000) / 1000.0);
    fb_rst_n = 1'b1;
    #(3.0 * core_period + (next_random(STREAM_PHASE) % 1000) / 1000.0);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    running = 1'b1;
    while (running) begin
      word = next_word();
      case (int'(word[63:56]))
        OP_PACKET: run_packet(word);
        OP_WAIT_CORE: repeat (int'(word[31:0])) @(posedge core_clk);
        OP_WAIT_FB: repeat (int'(word[31:0])) @(posedge fb_clk);
        OP_PLAY: begin
          play_buffer = int'(word[47:32]);
          play_delay = int'(word[31:0]);
          play_active = 1'b1;
          if (word[48]) wait (!play_active);
        end
        OP_EXPECT_TC: command_queue.push_back({word[15:0], word[48]});
        OP_EXPECT_SET: begin
          export_t expected;
          for (int k = 6; k >= 0; k--) expected.beats[k*64 +: 64] = next_word();
          expected.refit = word[48];
          export_queue.push_back(expected);
        end
        OP_DRAIN: run_drain(word);
        OP_RESET: run_reset(word);
        OP_POLL: run_poll(word);
        OP_MODE: run_mode(word);
        OP_WAIT_EVENT: run_wait_event(word);
        OP_PHASE: $display("NOTE phase %0d at %0.3f ns, core cycle %0d", word[31:0], $realtime, core_cycle);
        OP_CLEAR: begin
          if (word[48]) command_queue.delete();
          if (word[49]) export_queue.delete();
        end
        OP_FIGURES: print_figures();
        OP_END: running = 1'b0;
        OP_STALLS: check_stalls(word);
        OP_REFIT_WAIT: run_refit_wait(word);
        OP_REFIT_OUTCOME: run_refit_outcome(word);
        default: begin
          fail($sformatf("bad script word %016h at %0d", word, pc - 1));
          running = 1'b0;
        end
      endcase
    end
  endtask

  initial begin : interpreter
    for (int k = 0; k < 256; k++) response_done[k] = 1'b0;
    run_script();

    repeat (20) @(posedge core_clk);
    if (shift_run && !shift_ready_seen) fail("the shift run never saw the core reset end");
    if (!traffic_idle()) begin
      fail("traffic left over at the end of the script");
      report_drain();
    end
    $display("NOTE %0d core cycles, %0d requests, %0d commands, %0d exports, %0d blocked edges",
             core_cycle, requests_accepted, command_count, export_set_count, blocked_edges);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
