// Tuner search: state table, gradient step, scrub, post-reset sweep and tuner command port.
(* keep_hierarchy *) // mapped alone, so that area recovery cannot stretch its carry chains
module atc_tuner_search (
    input             clk,
    input             rst,
    input             rst_port,

    input             capture_start,
    input      [1:0]  capture_branch,
    input             capture_abort,
    input             last_pop,

    input             gamma_valid,
    input      [15:0] gamma_i,
    input      [15:0] gamma_q,
    input             gamma_low,

    output            sweep_busy,
    output            search_busy,
    output     [3:0]  state_known,
    output     [15:0] capture_count,
    output     [7:0]  tune_latency,
    output     [3:0]  capture_region,
    output     [15:0] region_in_force,

    input             tbl_req_valid,
    output            tbl_req_ready,
    input      [1:0]  tbl_req_op,
    input      [8:0]  tbl_req_entry,
    input      [63:0] tbl_req_data,
    output            tbl_rsp_valid,
    output     [7:0]  tbl_rsp_status,
    output     [63:0] tbl_rsp_data,

    output            export_req,
    output     [5:0]  export_set,
    input             export_ack,

    output     [15:0] tc_data,
    output            tc_valid,
    input             tc_ready
);

    localparam [1:0] REQ_WRITE = 2'd1;
    localparam [1:0] REQ_SET_STATE = 2'd2;

    localparam [7:0] STATUS_OK = 8'h00;
    localparam [7:0] STATUS_BUSY = 8'h03;

    localparam [2:0] OP_IDLE = 3'd0;
    localparam [2:0] OP_PREFETCH = 3'd1;
    localparam [2:0] OP_READ = 3'd2;
    localparam [2:0] OP_WRITE = 3'd3;
    localparam [2:0] OP_WRITEBACK = 3'd4;

    // STATE PER BRANCH
    reg  [27:0] branch_state;            // branch b at [7b+6:7b]
    reg  [3:0]  known;
    reg  [3:0]  command_pending;
    reg  [15:0] region_q;
    reg  [3:0]  region_valid;
    reg  [3:0]  export_pending;

    // CAPTURE
    reg         capture_open;
    reg  [1:0]  capture_branch_q;
    reg  [6:0]  current_state;
    reg  [3:0]  region_capture;
    reg  [3:0]  neighbour_present;       // series-1, series+1, shunt-1, shunt+1
    reg  [8:0]  scrub_entry;
    reg  [8:0]  scrub_pointer;
    reg  [15:0] counter;
    reg         prefetch_request;
    reg         prefetch_done;
    reg         tuning_end;
    reg         score_started;
    reg         score_busy;
    reg         score_done;
    reg  [1:0]  score_step;
    reg         gamma_taken;
    reg         gamma_pending;
    reg         gamma_low_q;
    reg  [15:0] gamma_i_q;
    reg  [15:0] gamma_q_q;
    reg         writeback_request;
    reg         writeback_done;
    reg         command_queued;

    // PREFETCHED WORDS
    reg  [13:0] current_codes;
    reg  [55:0] neighbour_codes;         // four 14-bit fields
    reg  [63:0] neighbour_gamma_i;       // four 16-bit fields
    reg  [63:0] neighbour_gamma_q;
    reg  [3:0]  neighbour_valid;
    reg  [3:0]  neighbour_stale;
    reg  [63:0] scrub_word;

    // SWEEP
    reg         sweep_active;
    reg  [6:0]  sweep_pair;
    reg  [1:0]  sweep_phase;

    // TABLE PORT
    reg  [2:0]  op_state;
    reg  [2:0]  op_step;
    reg         packet_open;
    reg  [1:0]  packet_op;
    reg  [8:0]  packet_entry;
    reg  [63:0] packet_word;
    reg         busy_answer;
    reg         write_answer;

    reg         read_lo_1;
    reg         read_hi_1;
    reg         read_tag_1;
    reg  [2:0]  read_slot_1;
    reg         read_table_1;
    reg         read_tag_2;
    reg  [2:0]  read_slot_2;
    reg         read_table_2;
    reg  [63:0] read_lo_q;
    reg  [63:0] read_hi_q;

    // SEARCH PIPELINE
    reg         part_gamma;
    reg         part_score;
    reg  [1:0]  part_slot;
    reg         part_present;
    reg         part_eligible;
    reg         part_last;
    reg  [14:0] part_high_high_i;
    reg  [14:0] part_high_high_q;
    reg  [16:0] part_high_low_i;
    reg  [16:0] part_high_low_q;
    reg  [15:0] part_low_low_i;
    reg  [15:0] part_low_low_q;

    reg         magnitude_gamma;
    reg         magnitude_score;
    reg  [1:0]  magnitude_slot;
    reg         magnitude_present;
    reg         magnitude_eligible;
    reg         magnitude_last;
    reg  [31:0] magnitude;

    reg  [31:0] best_score;
    reg  [1:0]  best_slot;

    reg         search_valid;
    reg  [1:0]  search_branch;
    reg  [6:0]  search_state;
    reg  [13:0] search_codes;

    reg         set_valid;
    reg  [1:0]  set_branch;
    reg  [6:0]  set_state;
    reg  [13:0] set_codes;

    reg         tc_valid_q;
    reg  [15:0] tc_data_q;
    reg  [6:0]  tc_state;
    reg         tc_search;            // the word is a search command
    reg         tc_sequence;          // flips on every load of the output register
    reg         spare_valid;
    reg  [15:0] spare_data;
    reg  [6:0]  spare_state;
    reg         spare_search;
    reg         sent_valid;
    reg         sent_sequence;
    reg  [1:0]  accept_branch;
    reg  [6:0]  accept_state;

    reg         latency_run;
    reg  [7:0]  latency_count;
    reg  [7:0]  latency_q;

    reg         export_req_q;
    reg  [5:0]  export_set_q;

    // NEIGHBOUR STATES
    wire [6:0] state_down_series = current_state - 7'd8;
    wire [6:0] state_up_series = current_state + 7'd8;
    wire [6:0] state_down_shunt = current_state - 7'd1;
    wire [6:0] state_up_shunt = current_state + 7'd1;

    wire [8:0] current_entry = {capture_branch_q, current_state};

    wire [8:0] entry_down_series = {capture_branch_q, state_down_series};
    wire [8:0] entry_up_series = {capture_branch_q, state_up_series};
    wire [8:0] entry_down_shunt = {capture_branch_q, state_down_shunt};
    wire [8:0] entry_up_shunt = {capture_branch_q, state_up_shunt};

    reg  [8:0] prefetch_entry;
    reg        prefetch_present;
    always @* begin
        case (op_step)
            3'd0: prefetch_entry = current_entry;
            3'd1: prefetch_entry = entry_down_series;
            3'd2: prefetch_entry = entry_up_series;
            3'd3: prefetch_entry = entry_down_shunt;
            3'd4: prefetch_entry = entry_up_shunt;
            default: prefetch_entry = scrub_entry;
        endcase
        case (op_step)
            3'd0: prefetch_present = 1'b1;
            3'd1: prefetch_present = neighbour_present[0];
            3'd2: prefetch_present = neighbour_present[1];
            3'd3: prefetch_present = neighbour_present[2];
            3'd4: prefetch_present = neighbour_present[3];
            3'd5: prefetch_present = 1'b1;
            default: prefetch_present = 1'b0;
        endcase
    end

    wire [6:0] start_state = branch_state[7 * capture_branch +: 7];
    wire capture_accept = capture_start & ~capture_open & ~sweep_active & state_known[capture_branch];
    wire abort_accept = capture_abort & capture_open & ~gamma_taken;
    wire gamma_take = gamma_valid & capture_open & ~gamma_taken;
    wire capture_close = capture_open & gamma_taken & writeback_done & (gamma_low_q | command_queued);
    wire search_lock = capture_open & tuning_end;

    // TABLE SRAMS
    reg         mem_enable_lo;
    reg         mem_enable_hi;
    reg         mem_write;
    reg  [7:0]  mem_address;
    reg  [63:0] mem_write_lo;
    reg  [63:0] mem_write_hi;
    wire [63:0] mem_read_lo;
    wire [63:0] mem_read_hi;

    atc_sram_256x64 tbl_lo (
        .clk          (clk),
        .enable       (mem_enable_lo),
        .write_enable (mem_write),
        .address      (mem_address),
        .write_data   (mem_write_lo),
        .read_data    (mem_read_lo)
    );

    atc_sram_256x64 tbl_hi (
        .clk          (clk),
        .enable       (mem_enable_hi),
        .write_enable (mem_write),
        .address      (mem_address),
        .write_data   (mem_write_hi),
        .read_data    (mem_read_hi)
    );

    // SCRUB AND WRITE-BACK WORDS
    wire [15:0] scrub_age = counter - scrub_word[15:0];
    wire scrub_needed = ~scrub_word[63] & scrub_age[15]
                        & ~(~gamma_low_q & (scrub_entry == current_entry));
    wire [63:0] writeback_word = {1'b0, 1'b1, current_codes, gamma_q_q, gamma_i_q, counter};

    // PORT MUX
    reg        access_read;
    reg        access_write;
    reg  [8:0] access_entry;
    reg [63:0] access_word;
    reg        access_slot;

    always @* begin
        access_read = 1'b0;
        access_write = 1'b0;
        access_entry = packet_entry;
        access_word = packet_word;
        access_slot = 1'b0;
        case (op_state)
            OP_PREFETCH: begin
                access_entry = prefetch_entry;
                access_read = prefetch_present;
                access_slot = 1'b1;
            end
            OP_READ: begin
                access_read = (op_step == 3'd0);
            end
            OP_WRITE: begin
                access_write = (op_step == 3'd0);
            end
            OP_WRITEBACK: begin
                if (op_step == 3'd0) begin
                    access_entry = current_entry;
                    access_word = writeback_word;
                    access_write = ~gamma_low_q;
                end else begin
                    access_entry = scrub_entry;
                    access_word = {1'b1, scrub_word[62:0]};
                    access_write = scrub_needed;
                end
            end
            default: begin
                access_read = 1'b0;
            end
        endcase
    end

    // The sweep owns both macros for 512 cycles after reset and writes back the word that each
    // read two cycles earlier, so both tables are swept in parallel.
    always @* begin
        if (sweep_active) begin
            mem_enable_lo = 1'b1;
            mem_enable_hi = 1'b1;
            mem_write = sweep_phase[1];
            mem_address = {sweep_pair, sweep_phase[0]};
            mem_write_lo = {1'b1, read_lo_q[62:0]};
            mem_write_hi = {1'b1, read_hi_q[62:0]};
        end else begin
            mem_enable_lo = (access_read | access_write) & ~access_entry[8];
            mem_enable_hi = (access_read | access_write) & access_entry[8];
            mem_write = access_write;
            mem_address = access_entry[7:0];
            mem_write_lo = access_word;
            mem_write_hi = access_word;
        end
    end

    // READ DATA BESIDE THE MACROS
    always @(posedge clk) begin
        if (read_lo_1)
            read_lo_q <= mem_read_lo;
        if (read_hi_1)
            read_hi_q <= mem_read_hi;
    end

    always @(posedge clk) begin
        if (rst) begin
            read_lo_1 <= 1'b0;
            read_hi_1 <= 1'b0;
            read_tag_1 <= 1'b0;
            read_tag_2 <= 1'b0;
        end else begin
            read_lo_1 <= mem_enable_lo & ~mem_write;
            read_hi_1 <= mem_enable_hi & ~mem_write;
            read_tag_1 <= ~sweep_active & access_read;
            read_tag_2 <= read_tag_1;
        end
    end

    always @(posedge clk) begin
        read_slot_1 <= access_slot ? op_step : 3'd7;
        read_table_1 <= access_entry[8];
        read_slot_2 <= read_slot_1;
        read_table_2 <= read_table_1;
    end

    wire [63:0] read_word = read_table_2 ? read_hi_q : read_lo_q;
    wire read_for_slot = read_tag_2 & (read_slot_2 != 3'd7);
    wire read_for_packet = read_tag_2 & (read_slot_2 == 3'd7);

    // SWEEP
    always @(posedge clk) begin
        if (rst) begin
            sweep_active <= 1'b1;
            sweep_pair <= 7'd0;
            sweep_phase <= 2'd0;
        end else if (sweep_active) begin
            sweep_phase <= sweep_phase + 2'd1;
            if (sweep_phase == 2'd3) begin
                sweep_pair <= sweep_pair + 7'd1;
                if (sweep_pair == 7'd127)
                    sweep_active <= 1'b0;
            end
        end
    end

    // PACKET REQUESTS
    wire [1:0] request_branch = tbl_req_entry[8:7];
    wire request_busy = sweep_active
                        | ((tbl_req_op == REQ_SET_STATE) & capture_open
                           & (capture_branch_q == request_branch));
    wire request_set_blocked = (tbl_req_op == REQ_SET_STATE)
                               & (set_valid | command_pending[request_branch]);
    wire table_free = (op_state == OP_IDLE) & ~prefetch_request
                      & ~(writeback_request & ~writeback_done) & ~search_lock;
    assign tbl_req_ready = ~packet_open & ~busy_answer
                           & (request_busy | (table_free & ~request_set_blocked));
    wire request_take = tbl_req_valid & tbl_req_ready;
    wire request_run = request_take & ~request_busy;

    always @(posedge clk) begin
        if (request_run) begin
            packet_op <= tbl_req_op;
            packet_entry <= tbl_req_entry;
            packet_word <= {1'b0, tbl_req_data[62:16], counter - tbl_req_data[15:0]};
        end
    end

    // OPERATION SEQUENCER
    wire op_last = (op_state == OP_PREFETCH) ? (op_step == 3'd7)
                 : (op_state == OP_READ) ? (op_step == 3'd2)
                 : (op_state == OP_WRITEBACK) ? (op_step == 3'd1)
                 : 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            op_state <= OP_IDLE;
            op_step <= 3'd0;
        end else if (op_state == OP_IDLE) begin
            op_step <= 3'd0;
            if (request_run)
                op_state <= (tbl_req_op == REQ_WRITE) ? OP_WRITE : OP_READ;
            else if (prefetch_request)
                op_state <= OP_PREFETCH;
            else if (writeback_request & ~writeback_done & prefetch_done)
                op_state <= OP_WRITEBACK;
        end else if (op_last) begin
            op_state <= OP_IDLE;
            op_step <= 3'd0;
        end else begin
            op_step <= op_step + 3'd1;
        end
    end

    // PACKET RESPONSES
    wire [15:0] read_age = read_word[63] ? 16'hFFFF : counter - read_word[15:0];

    always @(posedge clk) begin
        if (rst) begin
            packet_open <= 1'b0;
            busy_answer <= 1'b0;
            write_answer <= 1'b0;
        end else begin
            busy_answer <= request_take & request_busy;
            write_answer <= (op_state == OP_WRITE);
            if (request_run)
                packet_open <= 1'b1;
            else if (read_for_packet | (op_state == OP_WRITE))
                packet_open <= 1'b0;
        end
    end

    assign tbl_rsp_valid = busy_answer | write_answer | read_for_packet;
    assign tbl_rsp_status = busy_answer ? STATUS_BUSY : STATUS_OK;
    assign tbl_rsp_data = {read_word[63:16], read_age};

    // PREFETCH AND SNOOP
    // A packet write during the capture updates the prefetched copy of every slot that holds the
    // same entry, so the search sees the table as it is at the end of the tuning pass.
    wire snoop = (op_state == OP_WRITE);
    wire [63:0] slot_source = snoop ? packet_word : read_word;
    wire [5:0] slot_hit = {scrub_entry == packet_entry,
                           entry_up_shunt == packet_entry,
                           entry_down_shunt == packet_entry,
                           entry_up_series == packet_entry,
                           entry_down_series == packet_entry,
                           current_entry == packet_entry};
    wire [5:0] slot_load = ({6{read_for_slot}} & (6'd1 << read_slot_2)) | ({6{snoop}} & slot_hit);

    always @(posedge clk) begin
        if (slot_load[0])
            current_codes <= slot_source[61:48];
        if (slot_load[5])
            scrub_word <= slot_source;
    end

    genvar neighbour;
    generate
        for (neighbour = 0; neighbour < 4; neighbour = neighbour + 1) begin : g_neighbour
            always @(posedge clk) begin
                if (slot_load[neighbour + 1]) begin
                    neighbour_codes[14 * neighbour +: 14] <= slot_source[61:48];
                    neighbour_gamma_i[16 * neighbour +: 16] <= slot_source[31:16];
                    neighbour_gamma_q[16 * neighbour +: 16] <= slot_source[47:32];
                    neighbour_valid[neighbour] <= slot_source[62];
                    neighbour_stale[neighbour] <= slot_source[63];
                end
            end
        end
    endgenerate

    // CAPTURE CONTROL
    always @(posedge clk) begin
        if (rst) begin
            capture_open <= 1'b0;
            region_capture <= 4'd0;
            prefetch_request <= 1'b0;
            prefetch_done <= 1'b0;
            tuning_end <= 1'b0;
            gamma_taken <= 1'b0;
            writeback_request <= 1'b0;
            writeback_done <= 1'b0;
            counter <= 16'd0;
            scrub_pointer <= 9'd0;
        end else begin
            if (capture_accept) begin
                capture_open <= 1'b1;
                capture_branch_q <= capture_branch;
                current_state <= start_state;
                region_capture <= start_state[6:3];
                neighbour_present <= {start_state[2:0] != 3'd7, start_state[2:0] != 3'd0,
                                      start_state[6:3] != 4'd15, start_state[6:3] != 4'd0};
                scrub_entry <= scrub_pointer;
                prefetch_request <= 1'b1;
                prefetch_done <= 1'b0;
                tuning_end <= 1'b0;
                gamma_taken <= 1'b0;
                writeback_request <= 1'b0;
                writeback_done <= 1'b0;
            end else begin
                if (abort_accept | capture_close)
                    capture_open <= 1'b0;
                if (abort_accept)
                    prefetch_request <= 1'b0;
                else if (op_state == OP_IDLE & ~request_run & prefetch_request)
                    prefetch_request <= 1'b0;
                if (op_state == OP_PREFETCH & op_last & ~prefetch_request)
                    prefetch_done <= 1'b1;
                if ((last_pop | gamma_take) & capture_open)
                    tuning_end <= 1'b1;
                if (gamma_take) begin
                    gamma_taken <= 1'b1;
                    writeback_request <= 1'b1;
                end
                if (op_state == OP_WRITEBACK & op_last) begin
                    writeback_done <= 1'b1;
                    counter <= counter + 16'd1;
                    scrub_pointer <= scrub_pointer + 9'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (gamma_take) begin
            gamma_i_q <= gamma_i;
            gamma_q_q <= gamma_q;
            gamma_low_q <= gamma_low;
        end
    end

    // SCORE PASS
    // The neighbour scores are formed once the tuning pass has ended and no packet write can
    // reach the prefetched words. The squarers are idle then, so the score pass shares them.
    wire score_start = capture_open & tuning_end & prefetch_done & ~score_started
                       & (op_state != OP_WRITE) & ~packet_open;
    wire gamma_issue = score_done & ~score_busy & (gamma_pending | (gamma_take & ~gamma_low));

    always @(posedge clk) begin
        if (rst) begin
            score_started <= 1'b0;
            score_busy <= 1'b0;
            score_done <= 1'b0;
            score_step <= 2'd0;
            gamma_pending <= 1'b0;
        end else if (capture_accept) begin
            score_started <= 1'b0;
            score_busy <= 1'b0;
            score_done <= 1'b0;
            score_step <= 2'd0;
            gamma_pending <= 1'b0;
        end else begin
            if (score_start) begin
                score_started <= 1'b1;
                score_busy <= 1'b1;
            end
            if (score_busy) begin
                score_step <= score_step + 2'd1;
                if (score_step == 2'd3)
                    score_busy <= 1'b0;
            end
            if (magnitude_score & magnitude_last)
                score_done <= 1'b1;
            if (gamma_issue)
                gamma_pending <= 1'b0;
            else if (gamma_take & ~gamma_low)
                gamma_pending <= 1'b1;
        end
    end

    // SCORE OPERANDS
    // The neighbour operand is picked a cycle ahead into a register of its own, which keeps the
    // four-way select off the squarers. Only the score pass pays for it, never the gamma path.
    reg        score_operand_valid;
    reg [1:0]  score_operand_slot;
    reg        score_operand_present;
    reg        score_operand_eligible;
    reg [15:0] score_operand_i;
    reg [15:0] score_operand_q;

    always @(posedge clk) begin
        if (rst)
            score_operand_valid <= 1'b0;
        else
            score_operand_valid <= score_busy;
    end

    always @(posedge clk) begin
        if (score_busy) begin
            score_operand_i <= neighbour_gamma_i[16 * score_step +: 16];
            score_operand_q <= neighbour_gamma_q[16 * score_step +: 16];
        end
        score_operand_slot <= score_step;
        score_operand_present <= neighbour_present[score_step];
        score_operand_eligible <= neighbour_valid[score_step] & ~neighbour_stale[score_step];
    end

    // SQUARE OPERANDS
    reg [15:0] square_in_i;
    reg [15:0] square_in_q;

    always @* begin
        if (score_operand_valid) begin
            square_in_i = score_operand_i;
            square_in_q = score_operand_q;
        end else if (gamma_pending) begin
            square_in_i = gamma_i_q;
            square_in_q = gamma_q_q;
        end else begin
            square_in_i = gamma_i;
            square_in_q = gamma_q;
        end
    end

    // PARTIAL PRODUCTS
    // Each square is split at bit 8, (256 h + l)^2 = 65536 h^2 + 512 h l + l^2, and the partial
    // products are registered, because a full 16 x 16 square and its sum do not fit one cycle at SS.
    wire signed [7:0]  high_i = square_in_i[15:8];
    wire signed [7:0]  high_q = square_in_q[15:8];
    wire signed [8:0]  low_i = {1'b0, square_in_i[7:0]};
    wire signed [8:0]  low_q = {1'b0, square_in_q[7:0]};
    wire signed [15:0] high_high_i = high_i * high_i;
    wire signed [15:0] high_high_q = high_q * high_q;
    wire signed [16:0] high_low_i = high_i * low_i;
    wire signed [16:0] high_low_q = high_q * low_q;
    wire [15:0] low_low_i = square_in_i[7:0] * square_in_i[7:0];
    wire [15:0] low_low_q = square_in_q[7:0] * square_in_q[7:0];

    always @(posedge clk) begin
        if (rst) begin
            part_gamma <= 1'b0;
            part_score <= 1'b0;
        end else begin
            part_gamma <= gamma_issue;
            part_score <= score_operand_valid;
        end
    end

    always @(posedge clk) begin
        if (score_operand_valid | gamma_issue) begin
            part_high_high_i <= high_high_i[14:0];
            part_high_high_q <= high_high_q[14:0];
            part_high_low_i <= high_low_i;
            part_high_low_q <= high_low_q;
            part_low_low_i <= low_low_i;
            part_low_low_q <= low_low_q;
        end
        part_slot <= score_operand_slot;
        part_present <= score_operand_present;
        part_eligible <= score_operand_eligible;
        part_last <= (score_operand_slot == 2'd3);
    end

    // MAGNITUDE
    wire [33:0] term_high_high_i = {3'd0, part_high_high_i, 16'd0};
    wire [33:0] term_high_high_q = {3'd0, part_high_high_q, 16'd0};
    wire [33:0] term_high_low_i = {{8{part_high_low_i[16]}}, part_high_low_i, 9'd0};
    wire [33:0] term_high_low_q = {{8{part_high_low_q[16]}}, part_high_low_q, 9'd0};
    wire [33:0] term_low_low_i = {18'd0, part_low_low_i};
    wire [33:0] term_low_low_q = {18'd0, part_low_low_q};
    wire [33:0] magnitude_sum = term_high_high_i + term_high_high_q + term_high_low_i
                              + term_high_low_q + term_low_low_i + term_low_low_q;

    always @(posedge clk) begin
        if (rst) begin
            magnitude_gamma <= 1'b0;
            magnitude_score <= 1'b0;
        end else begin
            magnitude_gamma <= part_gamma;
            magnitude_score <= part_score;
        end
    end

    always @(posedge clk) begin
        if (part_gamma | part_score)
            magnitude <= magnitude_sum[31:0];
        magnitude_slot <= part_slot;
        magnitude_present <= part_present;
        magnitude_eligible <= part_eligible;
        magnitude_last <= part_last;
    end

    // NEIGHBOUR SCORES
    wire [31:0] neighbour_score = magnitude_eligible ? magnitude : 32'd0;

    always @(posedge clk) begin
        if (score_start)
            best_score <= 32'hFFFF_FFFF;
        else if (magnitude_score & magnitude_present & (neighbour_score < best_score)) begin
            best_score <= neighbour_score;
            best_slot <= magnitude_slot;
        end
    end

    // DECISION AND CODE SELECT
    reg [6:0] best_state;
    always @* begin
        case (best_slot)
            2'd0: best_state = state_down_series;
            2'd1: best_state = state_up_series;
            2'd2: best_state = state_down_shunt;
            default: best_state = state_up_shunt;
        endcase
    end

    wire decision_step = best_score < magnitude;
    wire decision_valid = magnitude_gamma;

    // The search and SET_STATE commands are pushed into the port buffer only while its spare
    // register is empty, so tc_ready never reaches them. A search command that waits here holds
    // search_busy high, which refuses the next CAPTURE, because its decision would overwrite it.
    wire tc_open = ~spare_valid & ~rst_port;
    wire tc_load_search = search_valid & tc_open;
    wire tc_load_set = set_valid & ~search_valid & tc_open;

    always @(posedge clk) begin
        if (rst) begin
            search_valid <= 1'b0;
            command_queued <= 1'b0;
        end else begin
            if (decision_valid)
                search_valid <= 1'b1;
            else if (tc_load_search)
                search_valid <= 1'b0;
            if (capture_accept)
                command_queued <= 1'b0;
            else if (decision_valid)
                command_queued <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (decision_valid) begin
            search_branch <= capture_branch_q;
            search_state <= decision_step ? best_state : current_state;
            search_codes <= decision_step ? neighbour_codes[14 * best_slot +: 14] : current_codes;
        end
    end

    // SET_STATE COMMAND
    wire set_ready = read_for_packet & (packet_op == REQ_SET_STATE);

    always @(posedge clk) begin
        if (rst)
            set_valid <= 1'b0;
        else if (set_ready)
            set_valid <= 1'b1;
        else if (tc_load_set)
            set_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (set_ready) begin
            set_branch <= packet_entry[8:7];
            set_state <= packet_entry[6:0];
            set_codes <= read_word[61:48];
        end
    end

    // PORT BUFFER
    // tc_ready reaches only the load enables of the output register and spare_valid.
    wire        tc_free = ~tc_valid_q | tc_ready;
    wire        tc_push = tc_load_search | tc_load_set;
    wire [15:0] push_data = search_valid ? {search_branch, search_codes} : {set_branch, set_codes};
    wire [6:0]  push_state = search_valid ? search_state : set_state;

    always @(posedge clk) begin
        if (rst_port)
            tc_valid_q <= 1'b0;
        else if (tc_free)
            tc_valid_q <= spare_valid | tc_push;
    end

    always @(posedge clk) begin
        if (rst_port)
            spare_valid <= 1'b0;
        else if (tc_free)
            spare_valid <= 1'b0;
        else if (tc_push)
            spare_valid <= 1'b1;
    end

    // The word is chosen before tc_ready arrives, which then only enables the load. The spare
    // word is loaded on every push, because a push never finds the spare register full.
    wire tc_load = (spare_valid | tc_push) & tc_free;

    always @(posedge clk) begin
        if (rst)
            tc_sequence <= 1'b0;
        else if (tc_load)
            tc_sequence <= ~tc_sequence;
    end

    always @(posedge clk) begin
        if (tc_load) begin
            tc_data_q <= spare_valid ? spare_data : push_data;
            tc_state <= spare_valid ? spare_state : push_state;
            tc_search <= spare_valid ? spare_search : search_valid;
        end
        if (tc_push) begin
            spare_data <= push_data;
            spare_state <= push_state;
            spare_search <= search_valid;
        end
    end

    // ACCEPTED COMMANDS
    // A transfer is seen one edge later from flops alone: the word that was on the pins has
    // gone if tc_valid has fallen or the output register has been loaded since.
    wire tc_loaded = tc_sequence != sent_sequence;
    wire accept_valid = sent_valid & (~tc_valid_q | tc_loaded);

    always @(posedge clk) begin
        if (rst)
            sent_valid <= 1'b0;
        else
            sent_valid <= tc_valid_q;
        sent_sequence <= tc_sequence;
        accept_branch <= tc_data_q[15:14];
        accept_state <= tc_state;
    end

    // BRANCH STATE
    wire [3:0] accept_region = accept_state[6:3];
    wire [3:0] region_before = region_q[4 * accept_branch +: 4];

    integer accept_slot;

    always @(posedge clk) begin
        if (rst) begin
            branch_state <= 28'd0;
            known <= 4'd0;
            command_pending <= 4'd0;
            region_q <= 16'd0;
            region_valid <= 4'd0;
            export_pending <= 4'd0;
            export_req_q <= 1'b0;
            export_set_q <= 6'd0;
        end else begin
            if (accept_valid) begin
                for (accept_slot = 0; accept_slot < 4; accept_slot = accept_slot + 1) begin
                    if (accept_branch == accept_slot) begin
                        branch_state[7 * accept_slot +: 7] <= accept_state;
                        region_q[4 * accept_slot +: 4] <= accept_region;
                    end
                end
                known[accept_branch] <= 1'b1;
                command_pending[accept_branch] <= 1'b0;
                region_valid[accept_branch] <= 1'b1;
            end
            if (decision_valid)
                command_pending[capture_branch_q] <= 1'b1;
            if (request_run & (tbl_req_op == REQ_SET_STATE))
                command_pending[request_branch] <= 1'b1;

            // EXPORT REQUESTS
            if (~export_req_q | export_ack) begin
                export_req_q <= |export_pending;
                casez (export_pending)
                    4'b???1: export_set_q <= {2'd0, region_q[3:0]};
                    4'b??10: export_set_q <= {2'd1, region_q[7:4]};
                    4'b?100: export_set_q <= {2'd2, region_q[11:8]};
                    4'b1000: export_set_q <= {2'd3, region_q[15:12]};
                    default: ;
                endcase
                casez (export_pending)
                    4'b???1: export_pending[0] <= 1'b0;
                    4'b??10: export_pending[1] <= 1'b0;
                    4'b?100: export_pending[2] <= 1'b0;
                    4'b1000: export_pending[3] <= 1'b0;
                    default: ;
                endcase
            end
            // The region in force is unknown after reset, so the first command of each branch
            // always exports its set.
            if (accept_valid & (~region_valid[accept_branch] | (accept_region != region_before)))
                export_pending[accept_branch] <= 1'b1;
        end
    end

    // TUNE LATENCY
    // The stop is seen one edge after the search command enters the output register, to keep
    // tc_ready off the counter, so the count runs one cycle past the load and is copied as it
    // stands then, which is the same figure.
    wire latency_stop = latency_run & tc_valid_q & tc_loaded & tc_search;

    always @(posedge clk) begin
        if (rst) begin
            latency_run <= 1'b0;
            latency_count <= 8'd0;
            latency_q <= 8'd0;
        end else begin
            if (last_pop & capture_open & ~gamma_taken & ~latency_run) begin
                latency_run <= 1'b1;
                latency_count <= 8'd1;
            end else if (latency_run) begin
                if (latency_count != 8'hFF)
                    latency_count <= latency_count + 8'd1;
                if (abort_accept | (gamma_take & gamma_low))
                    latency_run <= 1'b0;
            end
            if (latency_stop) begin
                latency_run <= 1'b0;
                latency_q <= latency_count;
            end
        end
    end

    // OUTPUTS
    assign sweep_busy = sweep_active;
    assign search_busy = capture_open | search_valid;
    assign state_known = known & ~command_pending;
    assign capture_count = counter;
    assign tune_latency = latency_q;
    assign capture_region = region_capture;
    assign region_in_force = region_q;
    assign export_req = export_req_q;
    assign export_set = export_set_q;
    assign tc_data = tc_data_q;
    assign tc_valid = tc_valid_q;

endmodule
