// Capture and refit control, with the core end of both handshakes to the feedback side.
module atc_sequencer (
    input              clk,
    input              rst,
    input              peer_rst,         // fb reset, synchronized to core_clk

    // PACKET COMMANDS
    input              cmd_req,
    input              cmd_cancel,
    input      [1:0]   cmd_branch,
    output reg         cmd_ack,
    output reg [7:0]   cmd_status,
    input      [23:0]  arm_timeout,

    // TUNER
    input      [3:0]   state_known,
    input              sweeping,
    input              search_busy,
    output reg         capture_start,
    output reg         capture_abort,
    output reg [1:0]   capture_branch,

    // REQUEST HANDSHAKE TO FB
    output reg         req,
    output reg [27:0]  req_data,
    input              ack,

    // STATUS HANDSHAKE FROM FB
    input              st_req,
    input      [2:0]   st_data,
    output reg         st_ack,

    // SAMPLE STREAM GATE
    input              stream_valid,
    input              stream_last,
    output             stream_ready,
    output             corr_valid,
    input              corr_ready,
    output reg         pass,
    output reg         discard,
    input              last_pop,
    input              discard_last,

    // TUNING RESULT
    input              gamma_valid,
    input              gamma_low_signal,

    // REFIT
    output reg         qr_start,
    input              qr_done,
    input              bs_written,
    input              bs_refused,
    output reg         set_write,        // store write of the solved set

    // STATUS
    output reg [2:0]   status_state,
    output reg [3:0]   last_result,
    output reg [1:0]   last_branch,
    output reg [15:0]  refit_written,
    output reg [15:0]  refit_refused
);

    localparam SEQ_IDLE   = 3'd0;
    localparam SEQ_ARMED  = 3'd1;
    localparam SEQ_TUNE   = 3'd2;
    localparam SEQ_HOLD   = 3'd3;
    localparam SEQ_DRAIN  = 3'd4;
    localparam SEQ_REFIT  = 3'd5;
    localparam SEQ_SOLVE  = 3'd6;
    localparam SEQ_OPEN   = 3'd7;

    localparam REQ_NONE   = 2'd0;
    localparam REQ_ARM    = 2'd1;
    localparam REQ_REPLAY = 2'd2;
    localparam REQ_CANCEL = 2'd3;

    localparam FB_CAPTURED    = 3'd1;
    localparam FB_TIMEOUT     = 3'd2;
    localparam FB_CANCELLED   = 3'd3;
    localparam FB_REPLAY_DONE = 3'd4;

    localparam RESULT_DONE          = 4'd1;
    localparam RESULT_LOW_SIGNAL    = 4'd2;
    localparam RESULT_TIMEOUT       = 4'd3;
    localparam RESULT_CANCELLED     = 4'd4;
    localparam RESULT_DIAG_FLOOR    = 4'd5;
    localparam RESULT_ABORTED_RESET = 4'd6;

    localparam ST_OK            = 8'h00;
    localparam ST_BUSY          = 8'h03;
    localparam ST_STATE_UNKNOWN = 8'h04;

    wire flow_rst = rst | peer_rst;

    // HANDSHAKE SYNCHRONIZERS
    wire ack_sync;
    wire st_req_sync;

    atc_sync u_sync_ack (
        .clk (clk),
        .rst (flow_rst),
        .d   (ack),
        .q   (ack_sync)
    );

    atc_sync u_sync_st_req (
        .clk (clk),
        .rst (flow_rst),
        .d   (st_req),
        .q   (st_req_sync)
    );

    // st_data is held by the fb side while st_req is high, so it is stable once st_req_sync is seen.
    wire       fb_event = st_req_sync & ~st_ack;
    wire [2:0] fb_code = st_data;

    // CONTROL STATE
    reg [2:0] seq_state;
    reg [1:0] pending_request;
    reg       replay_done;
    reg       drain_done;
    reg       forward;

    // The gate stays shut between the last tuning sample and the divider result, so that the replayed
    // stream is sent either to the basis generator or to the discard path, never split between them.
    assign corr_valid = stream_valid & forward;
    assign stream_ready = forward & corr_ready;

    wire stream_take = stream_valid & stream_ready;
    wire stream_end = stream_take & stream_last;

    wire request_idle = ~req & ~ack_sync;

    // REQUEST CHANNEL
    always @(posedge clk) begin
        if (flow_rst) begin
            req <= 1'b0;
            req_data <= 28'd0;
        end else if (req & ack_sync) begin
            req <= 1'b0;
        end else if (request_idle & (pending_request != REQ_NONE)) begin
            req <= 1'b1;
            req_data <= {pending_request, capture_branch, arm_timeout};
        end
    end

    // STATUS CHANNEL
    always @(posedge clk) begin
        if (flow_rst)
            st_ack <= 1'b0;
        else
            st_ack <= st_req_sync;
    end

    // CAPTURE END
    reg       solve_done;
    reg       solve_written;
    reg [3:0] finish_result;           // 0 while the capture goes on

    wire command_cancel = cmd_req & ~cmd_ack & cmd_cancel;

    // An ARM that has not reached the channel yet is withdrawn here; once on the channel it is
    // followed by a CANCEL request instead.
    wire withdraw_arm = command_cancel & (pending_request == REQ_ARM) & ~request_idle;

    always @* begin
        finish_result = 4'd0;
        if (seq_state != SEQ_IDLE) begin
            if (peer_rst)
                finish_result = RESULT_ABORTED_RESET;
            else begin
                case (seq_state)
                    SEQ_ARMED: begin
                        if (fb_event & (fb_code == FB_TIMEOUT))
                            finish_result = RESULT_TIMEOUT;
                        else if (fb_event & (fb_code == FB_CANCELLED))
                            finish_result = RESULT_CANCELLED;
                        else if (withdraw_arm)
                            finish_result = RESULT_CANCELLED;
                    end
                    SEQ_DRAIN: begin
                        if (drain_done & replay_done)
                            finish_result = RESULT_LOW_SIGNAL;
                    end
                    SEQ_SOLVE: begin
                        if (solve_done & replay_done)
                            finish_result = solve_written ? RESULT_DONE : RESULT_DIAG_FLOOR;
                    end
                    default: ;
                endcase
            end
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            seq_state <= SEQ_IDLE;
            pending_request <= REQ_NONE;
            replay_done <= 1'b0;
            drain_done <= 1'b0;
            solve_done <= 1'b0;
            solve_written <= 1'b0;
            forward <= 1'b0;
            discard <= 1'b0;
            pass <= 1'b0;
            capture_branch <= 2'd0;
            last_result <= 4'd0;
            last_branch <= 2'd0;
            cmd_ack <= 1'b0;
            cmd_status <= ST_OK;
            capture_start <= 1'b0;
            capture_abort <= 1'b0;
            qr_start <= 1'b0;
        end else begin
            cmd_ack <= 1'b0;
            capture_start <= 1'b0;
            capture_abort <= 1'b0;
            qr_start <= 1'b0;

            if (request_idle & (pending_request != REQ_NONE))
                pending_request <= REQ_NONE;

            if (fb_event & (fb_code == FB_REPLAY_DONE))
                replay_done <= 1'b1;

            case (seq_state)
                SEQ_ARMED: begin
                    if (fb_event & (fb_code == FB_CAPTURED)) begin
                        seq_state <= SEQ_TUNE;
                        forward <= 1'b1;
                        pending_request <= REQ_NONE;
                    end else if (command_cancel & ~withdraw_arm)
                        pending_request <= REQ_CANCEL;
                end

                SEQ_TUNE: begin
                    if (stream_end) begin
                        seq_state <= SEQ_HOLD;
                        forward <= 1'b0;
                        pending_request <= REQ_REPLAY;
                    end
                end

                // The correlator registers pass and discard, so pass changes on last_pop, well before
                // the replay, and the gate opens one cycle after discard is set.
                SEQ_HOLD: begin
                    if (last_pop)
                        pass <= 1'b1;
                    if (gamma_valid) begin
                        seq_state <= SEQ_OPEN;
                        discard <= gamma_low_signal;
                        qr_start <= ~gamma_low_signal;
                    end
                end

                SEQ_OPEN: begin
                    seq_state <= discard ? SEQ_DRAIN : SEQ_REFIT;
                    forward <= 1'b1;
                end

                SEQ_DRAIN: begin
                    if (stream_end)
                        forward <= 1'b0;
                    if (discard_last)
                        drain_done <= 1'b1;
                end

                SEQ_REFIT: begin
                    if (stream_end)
                        forward <= 1'b0;
                    if (qr_done)
                        seq_state <= SEQ_SOLVE;
                end

                SEQ_SOLVE: begin
                    if (bs_written | bs_refused) begin
                        solve_done <= 1'b1;
                        solve_written <= bs_written;
                    end
                end

                default: ;
            endcase

            if (finish_result != 4'd0) begin
                seq_state <= SEQ_IDLE;
                last_result <= finish_result;
                last_branch <= capture_branch;
                pending_request <= REQ_NONE;
                forward <= 1'b0;
                discard <= 1'b0;
                pass <= 1'b0;
                capture_abort <= (finish_result == RESULT_TIMEOUT) |
                                 (finish_result == RESULT_CANCELLED) |
                                 (finish_result == RESULT_ABORTED_RESET);
            end

            // Packet commands
            if (cmd_req & ~cmd_ack) begin
                cmd_ack <= 1'b1;
                cmd_status <= ST_OK;
                if (!cmd_cancel) begin
                    if ((seq_state != SEQ_IDLE) | sweeping | search_busy | peer_rst)
                        cmd_status <= ST_BUSY;
                    else if (!state_known[cmd_branch])
                        cmd_status <= ST_STATE_UNKNOWN;
                    else begin
                        seq_state <= SEQ_ARMED;
                        capture_start <= 1'b1;
                        capture_branch <= cmd_branch;
                        pending_request <= REQ_ARM;
                        replay_done <= 1'b0;
                        drain_done <= 1'b0;
                        solve_done <= 1'b0;
                    end
                end
            end
        end
    end

    // SET WRITE AND REFIT COUNTERS
    // The solved set is written to the store, and the count bumped, on the edge after the capture
    // ends as DONE. Taking the write from the result rather than from back substitution keeps a
    // peer reset at the end of the refit from writing a set whose capture ends as ABORTED_RESET.
    // The flops also start the counters' carry chains away from the status crossing.
    reg count_refused;

    always @(posedge clk) begin
        if (rst) begin
            set_write <= 1'b0;
            count_refused <= 1'b0;
        end else begin
            set_write <= finish_result == RESULT_DONE;
            count_refused <= finish_result == RESULT_DIAG_FLOOR;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            refit_written <= 16'd0;
            refit_refused <= 16'd0;
        end else begin
            if (set_write)
                refit_written <= refit_written + 16'd1;
            if (count_refused)
                refit_refused <= refit_refused + 16'd1;
        end
    end

    // STATUS STATE
    always @* begin
        case (seq_state)
            SEQ_IDLE:  status_state = sweeping ? 3'd4 : 3'd0;
            SEQ_ARMED: status_state = 3'd1;
            SEQ_REFIT: status_state = 3'd3;
            SEQ_SOLVE: status_state = 3'd3;
            SEQ_OPEN:  status_state = discard ? 3'd2 : 3'd3;
            default:   status_state = 3'd2;
        endcase
    end

endmodule
