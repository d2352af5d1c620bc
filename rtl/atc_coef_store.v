// Coefficient set memory with packet access and the export engine on the cx_ port.
module atc_coef_store (
    input              clk,
    input              rst,
    input              rst_port,
    input              scan_en,

    // REFIT WRITE
    input              bs_valid,
    input      [5:0]   bs_set,
    input      [383:0] bs_coef,

    // PACKET ACCESS
    input              pk_req,
    input              pk_write,
    input      [5:0]   pk_set,
    input      [383:0] pk_wdata,
    output reg         pk_ack,
    output reg [383:0] pk_rdata,

    // EXPORT REQUESTS
    input              tuner_export_req,     // held until tuner_export_ack
    input      [5:0]   tuner_export_set,
    output             tuner_export_ack,
    input              packet_export_valid,
    input      [5:0]   packet_export_set,
    output             packet_export_pending,
    input      [15:0]  region_in_force,      // branch b at [4b+3:4b]

    // EXPORT PORT
    output     [63:0]  cx_data,
    output             cx_valid,
    output             cx_swap,
    input              cx_ready
);

    localparam EXPORT_IDLE = 2'd0;
    localparam EXPORT_READ = 2'd1;
    localparam EXPORT_SEND = 2'd2;

    // EXPORT QUEUE
    reg       tuner_pending;
    reg [5:0] tuner_set;
    reg       packet_pending;
    reg [5:0] packet_set;

    assign tuner_export_ack = tuner_export_req & ~tuner_pending;
    assign packet_export_pending = packet_pending;

    // REFIT EXPORTS
    // Each branch keeps one refitted set, since a branch has one region in force, and the sets
    // go out oldest first. The oldest is chosen a cycle ahead into refit_head, which alone steers
    // the export address, so the region compare reaches only the issue. A head that has left
    // force stalls the engine for the cycle until it is dropped.
    reg  [3:0]  refit_pending;
    reg  [15:0] refit_region;            // branch b at [4b+3:4b]
    reg  [15:0] refit_older;             // [4a+b]: branch a's set was written before branch b's
    reg  [3:0]  refit_head;
    reg  [3:0]  refit_sent;              // slot read by the export issued at the last edge
    reg  [3:0]  refit_in_force;
    reg  [3:0]  refit_kept;
    reg  [3:0]  refit_oldest;
    reg  [5:0]  refit_set;

    wire [3:0] refit_load = {4{bs_valid}} & (4'd1 << bs_set[5:4]);

    integer slot;
    integer other;

    always @* begin
        refit_set = 6'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            refit_in_force[slot] = (refit_region[4 * slot +: 4] == region_in_force[4 * slot +: 4]);
            refit_set = refit_set
                        | ({6{refit_head[slot]}} & {slot[1:0], refit_region[4 * slot +: 4]});
        end

        // A reloaded slot becomes the youngest, so it is left out of the kept sets.
        refit_kept = refit_pending & refit_in_force & ~refit_sent & ~refit_load;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            refit_oldest[slot] = refit_kept[slot];
            for (other = 0; other < 4; other = other + 1) begin
                if (refit_kept[other] & refit_older[4 * other + slot])
                    refit_oldest[slot] = 1'b0;
            end
        end
    end

    wire refit_waiting = |refit_head;
    wire refit_ready = |(refit_head & refit_in_force);

    // SRAM PORT ARBITRATION
    reg [1:0]  export_state;
    reg        packet_busy;              // a packet access is in the SRAM or waiting for its ack
    reg        packet_read_wait;
    reg        export_read_wait;

    wire packet_issue = pk_req & ~pk_ack & ~packet_busy & ~bs_valid;
    wire export_candidate = tuner_pending | refit_ready | (packet_pending & ~refit_waiting);
    wire export_issue = (export_state == EXPORT_IDLE) & export_candidate & ~bs_valid & ~packet_issue;

    reg [5:0] export_pick;
    always @* begin
        if (tuner_pending)
            export_pick = tuner_set;
        else if (refit_waiting)
            export_pick = refit_set;
        else
            export_pick = packet_set;
    end

    wire         sram_enable = bs_valid | packet_issue | export_issue;
    wire         sram_write = bs_valid | (packet_issue & pk_write);
    wire [5:0]   sram_address = bs_valid ? bs_set : (packet_issue ? pk_set : export_pick);
    wire [383:0] sram_wdata = bs_valid ? bs_coef : pk_wdata;
    wire [255:0] lo_rdata;
    wire [255:0] hi_rdata;

    // MEMORIES
    atc_sram_64x256 coef_lo (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   ({64'd0, sram_wdata[191:0]}),
        .read_data    (lo_rdata)
    );

    atc_sram_64x256 coef_hi (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   ({64'd0, sram_wdata[383:192]}),
        .read_data    (hi_rdata)
    );

    wire [383:0] sram_set = {hi_rdata[191:0], lo_rdata[191:0]};

    // PACKET ACCESS
    always @(posedge clk) begin
        if (rst) begin
            pk_ack <= 1'b0;
            packet_busy <= 1'b0;
            packet_read_wait <= 1'b0;
        end else begin
            pk_ack <= 1'b0;
            packet_read_wait <= 1'b0;
            if (packet_issue & pk_write) begin
                pk_ack <= 1'b1;
                packet_busy <= 1'b1;
            end else if (packet_issue) begin
                packet_read_wait <= 1'b1;
                packet_busy <= 1'b1;
            end else if (packet_read_wait)
                pk_ack <= 1'b1;
            else if (pk_ack)
                packet_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (packet_read_wait)
            pk_rdata <= sram_set;
    end

    // EXPORT ENGINE
    reg [383:0] export_data;
    reg [5:0]   export_set;
    reg [2:0]   export_beat;
    wire        slice_ready;
    wire        beat_push = (export_state == EXPORT_SEND) & slice_ready;
    wire        beat_final = (export_beat == 3'd6);
    integer load_slot;

    always @(posedge clk) begin
        if (rst) begin
            tuner_pending <= 1'b0;
            tuner_set <= 6'd0;
            refit_pending <= 4'd0;
            refit_region <= 16'd0;
            refit_older <= 16'd0;
            refit_head <= 4'd0;
            refit_sent <= 4'd0;
            packet_pending <= 1'b0;
            packet_set <= 6'd0;
            export_state <= EXPORT_IDLE;
            export_read_wait <= 1'b0;
            export_set <= 6'd0;
            export_beat <= 3'd0;
        end else begin
            export_read_wait <= 1'b0;

            // A refit whose region has left force by the time the engine is free is not exported.
            // A slot that went out is cleared one edge later, which keeps export_issue off the
            // pending flags. The engine is busy in that cycle, so the slot cannot go twice.
            refit_sent <= {4{export_issue & ~tuner_pending & refit_ready}} & refit_head;
            refit_pending <= refit_kept | refit_load;
            refit_head <= (|refit_kept) ? refit_oldest : refit_load;
            for (load_slot = 0; load_slot < 4; load_slot = load_slot + 1) begin
                if (refit_load[load_slot]) begin
                    refit_region[4 * load_slot +: 4] <= bs_set[3:0];
                    refit_older[4 * load_slot +: 4] <= 4'd0;
                end else begin
                    refit_older[4 * load_slot +: 4] <= refit_older[4 * load_slot +: 4] | refit_load;
                end
            end

            if (export_issue) begin
                export_state <= EXPORT_READ;
                export_read_wait <= 1'b1;
                export_set <= export_pick;
                if (tuner_pending)
                    tuner_pending <= 1'b0;
                else if (~refit_ready)
                    packet_pending <= 1'b0;
            end

            if (export_read_wait) begin
                export_state <= EXPORT_SEND;
                export_beat <= 3'd0;
            end

            if (beat_push) begin
                export_beat <= export_beat + 3'd1;
                if (beat_final)
                    export_state <= EXPORT_IDLE;
            end

            if (tuner_export_ack) begin
                tuner_pending <= 1'b1;
                tuner_set <= tuner_export_set;
            end
            if (packet_export_valid) begin
                packet_pending <= 1'b1;
                packet_set <= packet_export_set;
            end
        end
    end

    always @(posedge clk) begin
        if (export_read_wait)
            export_data <= sram_set;
    end

    reg [63:0] beat_word;
    always @* begin
        case (export_beat)
            3'd0: beat_word = {8'hC0, 50'd0, export_set};
            3'd1: beat_word = export_data[63:0];
            3'd2: beat_word = export_data[127:64];
            3'd3: beat_word = export_data[191:128];
            3'd4: beat_word = export_data[255:192];
            3'd5: beat_word = export_data[319:256];
            default: beat_word = export_data[383:320];
        endcase
    end

    // EXPORT SLICE
    wire        slice_valid;
    wire [64:0] slice_word;
    wire        port_ready;

    atc_pipe #(.WIDTH(65)) u_pipe_export (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (export_state == EXPORT_SEND),
        .in_data   ({beat_final, beat_word}),
        .in_ready  (slice_ready),
        .out_valid (slice_valid),
        .out_data  (slice_word),
        .out_ready (port_ready)
    );

    // PORT BUFFER
    // A two-entry buffer of its own rather than an atc_pipe, so that cx_swap is reset along with
    // cx_valid. cx_ready reaches only the load enables of the output register and spare_valid,
    // and the export slice sees only spare_valid. The flags are reset by rst_port, so cx_valid is
    // low before the engine enters reset.
    reg        cx_valid_q;
    reg        cx_swap_q;
    reg [63:0] cx_data_q;
    reg        spare_valid;
    reg        spare_swap;
    reg [63:0] spare_data;

    wire port_push = slice_valid & port_ready;
    wire port_free = ~cx_valid_q | cx_ready;

    assign port_ready = ~spare_valid & ~rst_port;

    always @(posedge clk) begin
        if (rst_port) begin
            cx_valid_q <= 1'b0;
            cx_swap_q <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (port_free) begin
                cx_valid_q <= spare_valid | port_push;
                if (spare_valid)
                    cx_swap_q <= spare_swap;
                else if (port_push)
                    cx_swap_q <= slice_word[64];
            end
            if (port_free)
                spare_valid <= 1'b0;
            else if (port_push)
                spare_valid <= 1'b1;
        end
    end

    // The word is chosen without cx_ready, which then only enables the load. The spare word is
    // loaded on every push, because a push never finds the spare register full.
    wire        pin_load = spare_valid | port_push;
    wire [63:0] pin_word = spare_valid ? spare_data : slice_word[63:0];

    always @(posedge clk) begin
        if (port_free & pin_load)
            cx_data_q <= pin_word;
        if (port_push) begin
            spare_data <= slice_word[63:0];
            spare_swap <= slice_word[64];
        end
    end

    assign cx_valid = cx_valid_q;
    assign cx_swap = cx_swap_q;
    assign cx_data = cx_data_q;

endmodule
