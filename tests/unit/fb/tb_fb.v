// Unit testbench of the capture unit and the sample FIFO on two asynchronous clocks.
`timescale 1ps/1fs
module tb_fb;

    localparam real CORE_PERIOD = 1000.0;
    localparam real FB_PERIOD = 1017.25;
    localparam real RESET_LENGTH = 32.0 * FB_PERIOD;   // minimum, 32 cycles of the slower clock

    localparam OP_ARM = 2'd1;
    localparam OP_REPLAY = 2'd2;
    localparam OP_CANCEL = 2'd3;

    localparam STATUS_CAPTURED = 3'd1;
    localparam STATUS_TIMEOUT = 3'd2;
    localparam STATUS_CANCELLED = 3'd3;
    localparam STATUS_REPLAY_DONE = 3'd4;

    integer seed = 1;
    integer random_state;
    integer errors = 0;
    integer checks = 0;

    // CLOCKS
    reg core_clk = 1'b0;
    reg fb_clk = 1'b0;
    real core_start;
    real fb_start;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = seed;
        core_start = ($urandom(random_state) % 1000000) / 1000.0;
        fb_start = ($urandom % 1017250) / 1000.0;
        #(core_start);
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #(0.5);
        #(fb_start);
        forever #(FB_PERIOD / 2.0) fb_clk = ~fb_clk;
    end

    // RESETS
    // Same structure as the top: own reset synchronizer, then the peer domain's reset
    // synchronized, both clearing the unit and the FIFO side.
    reg  core_rst_n = 1'b0;
    reg  fb_rst_n = 1'b0;
    wire core_rst;
    wire fb_rst;
    wire core_peer_rst;
    wire fb_peer_rst;
    wire core_abort = core_rst | core_peer_rst;
    wire fb_abort = fb_rst | fb_peer_rst;

    atc_reset_sync u_rst_core (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst), .rst_port());
    atc_reset_sync u_rst_fb (.clk(fb_clk), .rst_n(fb_rst_n), .rst(fb_rst), .rst_port());

    atc_sync #(.WIDTH(1), .RESET_VALUE(1)) u_core_peer (
        .clk (core_clk), .rst (core_rst), .d (fb_rst), .q (core_peer_rst)
    );

    atc_sync #(.WIDTH(1), .RESET_VALUE(1)) u_fb_peer (
        .clk (fb_clk), .rst (fb_rst), .d (core_rst), .q (fb_peer_rst)
    );

    // DESIGN
    reg  [95:0] smp_data = 96'd0;
    reg         smp_valid = 1'b0;
    reg         smp_marker = 1'b0;
    reg         req = 1'b0;
    reg  [27:0] req_data = 28'd0;
    wire        ack;
    wire        st_req;
    wire [2:0]  st_data;
    reg         st_ack = 1'b0;
    wire        wr_valid;
    wire [96:0] wr_data;
    wire        wr_ready;
    wire        rd_valid;
    wire [96:0] rd_data;
    reg         rd_ready = 1'b0;

    atc_capture u_capture (
        .clk        (fb_clk),
        .rst        (fb_abort),
        .scan_en    (1'b0),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .smp_marker (smp_marker),
        .req        (req),
        .req_data   (req_data),
        .ack        (ack),
        .st_req     (st_req),
        .st_data    (st_data),
        .st_ack     (st_ack),
        .wr_valid   (wr_valid),
        .wr_data    (wr_data),
        .wr_ready   (wr_ready)
    );

    atc_sample_fifo u_fifo (
        .wr_clk   (fb_clk),
        .wr_rst   (fb_abort),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_ready (wr_ready),
        .rd_clk   (core_clk),
        .rd_rst   (core_abort),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .rd_ready (rd_ready),
        .scan_en  (1'b0)
    );

    task automatic error(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FB ERROR at %0.3f ns: %0s", $realtime / 1000.0, message);
        end
    endtask

    // SAMPLE SOURCE
    // Every valid sample carries its own index, so order and alignment are checked word by word.
    integer valid_percent = 80;
    integer sample_index = 0;
    integer marker_index = -1;
    reg     marker_request = 1'b0;
    reg     noise_markers = 1'b0;
    reg     valid_now;
    reg     marker_now;
    reg [31:0] salt;

    function [95:0] sample_value(input integer index);
        reg [31:0] hash;
        begin
            hash = index * 32'h9E3779B1 + salt;
            sample_value = {hash[31:16], hash[15:0] ^ 16'h1357, hash[23:8], ~hash[31:16],
                            hash[15:0], index[15:0]};
        end
    endfunction

    always @(posedge fb_clk) begin
        valid_now = ($urandom % 100) < valid_percent;
        marker_now = 1'b0;
        if (valid_now) begin
            if (marker_request) begin
                marker_now = 1'b1;
                marker_index = sample_index;
                marker_request = 1'b0;
            end else if (noise_markers && ($urandom % 40) == 0) begin
                marker_now = 1'b1;
            end
            smp_data <= sample_value(sample_index);
            sample_index = sample_index + 1;
        end else begin
            smp_data <= {$urandom, $urandom, $urandom};
            marker_now = ($urandom % 4) == 0;
        end
        smp_valid <= valid_now;
        smp_marker <= marker_now;
    end

    // CORE SIDE
    // Request and status ends of both handshakes, cleared like the sequencer by the core
    // domain's own or peer reset.
    wire ack_sync;
    wire st_req_sync;

    atc_sync u_ack_sync (.clk(core_clk), .rst(core_abort), .d(ack), .q(ack_sync));
    atc_sync u_st_req_sync (.clk(core_clk), .rst(core_abort), .d(st_req), .q(st_req_sync));

    integer commands_issued = 0;
    integer commands_taken = 0;
    integer commands_done = 0;
    reg [1:0]  command_op [0:255];
    reg [23:0] command_timeout [0:255];
    integer request_phase = 0;
    integer request_rise_cycle = 0;
    integer request_rise_core_cycle = 0;
    integer last_abort_cycle = 0;
    integer core_cycle = 0;
    integer fb_cycle = 0;

    integer status_count = 0;
    reg [2:0] status_log [0:1023];
    integer status_cycle [0:1023];
    reg     expect_status = 1'b0;

    always @(posedge fb_clk) fb_cycle = fb_cycle + 1;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (core_abort) begin
            last_abort_cycle = core_cycle;
            req <= 1'b0;
            st_ack <= 1'b0;
            request_phase = 0;
        end else begin
            case (request_phase)
                0: if (commands_issued != commands_taken && !ack_sync) begin
                       req_data <= {command_op[commands_taken % 256], 2'b00, command_timeout[commands_taken % 256]};
                       req <= 1'b1;
                       request_rise_cycle = fb_cycle;
                       request_rise_core_cycle = core_cycle;
                       commands_taken = commands_taken + 1;
                       request_phase = 1;
                   end
                1: if (ack_sync) begin
                       req <= 1'b0;
                       request_phase = 2;
                   end
                default: if (!ack_sync) begin
                       commands_done = commands_done + 1;
                       request_phase = 0;
                   end
            endcase

            if (st_req_sync && !st_ack) begin
                if (!expect_status)
                    error($sformatf("unexpected status %0d", st_data));
                status_log[status_count % 1024] = st_data;
                status_cycle[status_count % 1024] = fb_cycle;
                status_count = status_count + 1;
                st_ack <= 1'b1;
            end else if (!st_req_sync && st_ack) begin
                st_ack <= 1'b0;
            end
        end
    end

    // FIFO READER
    integer ready_percent = 70;
    integer stall_cycles = 0;
    integer received = 0;
    reg [96:0] received_word [0:4095];
    reg     expect_data = 1'b0;

    always @(posedge core_clk) begin
        if (rd_valid && rd_ready) begin
            if (!expect_data)
                error("FIFO word without a capture in progress");
            received_word[received % 4096] = rd_data;
            received = received + 1;
        end
        if (stall_cycles > 0) begin
            stall_cycles = stall_cycles - 1;
            rd_ready <= 1'b0;
        end else begin
            rd_ready <= ($urandom % 100) < ready_percent;
        end
    end

    // PORT RULES
    // No transfer while the logic behind it is in reset, and no unknown handshake after reset.
    always @(posedge fb_clk) begin
        if (fb_abort && wr_ready)
            error("FIFO write side ready in reset");
        if (fb_rst_n && !fb_abort && (^{ack, st_req, wr_valid, wr_ready} === 1'bx))
            error("unknown handshake on the fb side");
    end

    always @(posedge core_clk) begin
        if (core_abort && rd_valid)
            error("FIFO read side valid in reset");
        if (core_rst_n && !core_abort && (rd_valid === 1'bx))
            error("unknown rd_valid on the core side");
    end

    // THROUGHPUT
    // Length of each unbroken run of FIFO writes, to show one word per fb cycle.
    integer write_run = 0;
    integer longest_write_run = 0;

    always @(posedge fb_clk) begin
        if (wr_valid && wr_ready) begin
            write_run = write_run + 1;
            if (write_run > longest_write_run)
                longest_write_run = write_run;
        end else begin
            write_run = 0;
        end
    end

    integer read_run = 0;
    integer longest_read_run = 0;

    always @(posedge core_clk) begin
        if (rd_valid && rd_ready) begin
            read_run = read_run + 1;
            if (read_run > longest_read_run)
                longest_read_run = read_run;
        end else begin
            read_run = 0;
        end
    end

    // SEQUENCE STEPS
    task automatic core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic command(input [1:0] op, input [23:0] timeout);
        begin
            command_op[commands_issued % 256] = op;
            command_timeout[commands_issued % 256] = timeout;
            commands_issued = commands_issued + 1;
        end
    endtask

    task automatic wait_commands;
        integer limit;
        begin
            limit = 0;
            while (commands_done != commands_issued && limit < 20000) begin
                @(posedge core_clk);
                limit = limit + 1;
            end
            if (commands_done != commands_issued)
                error("request handshake did not complete");
        end
    endtask

    task automatic wait_status(input [2:0] code, input integer limit);
        integer count;
        integer previous;
        begin
            previous = status_count;
            count = 0;
            while (status_count == previous && count < limit) begin
                @(posedge core_clk);
                count = count + 1;
            end
            checks = checks + 1;
            if (status_count == previous)
                error($sformatf("no status %0d", code));
            else if (status_log[previous % 1024] != code)
                error($sformatf("status %0d, expected %0d", status_log[previous % 1024], code));
        end
    endtask

    task automatic wait_words(input integer target, input integer limit);
        integer count;
        begin
            count = 0;
            while (received < target && count < limit) begin
                @(posedge core_clk);
                count = count + 1;
            end
        end
    endtask

    task automatic check_pass(input integer base, input integer first, input integer count, input string name);
        integer k;
        integer bad;
        reg [96:0] expected;
        begin
            bad = 0;
            checks = checks + 1;
            if (received != base + count) begin
                error($sformatf("%0s: %0d words, expected %0d", name, received - base, count));
                bad = 1;
            end
            for (k = 0; k < count && !bad; k = k + 1) begin
                expected = {k == count - 1, sample_value(first + k)};
                if (received_word[(base + k) % 4096] !== expected) begin
                    error($sformatf("%0s: word %0d is %h, expected %h", name, k,
                                    received_word[(base + k) % 4096], expected));
                    bad = 1;
                end
            end
        end
    endtask

    task automatic arm_and_mark(input [23:0] timeout);
        begin
            noise_markers = 1'b0;
            command(OP_ARM, timeout);
            wait_commands;
            core_cycles($urandom % 200);
            marker_request = 1'b1;
            while (marker_request)
                @(posedge fb_clk);
        end
    endtask

    // Full capture: pass 1, REPLAY, pass 2, each checked against the samples sent.
    task automatic capture(input string name);
        integer base;
        integer first;
        begin
            expect_data = 1'b1;
            expect_status = 1'b1;
            base = received;
            arm_and_mark(24'd0);
            first = marker_index;
            wait_status(STATUS_CAPTURED, 5000);
            wait_words(base + 1024, 20000);
            core_cycles(30);
            check_pass(base, first, 1024, {name, " pass 1"});
            base = received;
            command(OP_REPLAY, 24'd0);
            wait_status(STATUS_REPLAY_DONE, 20000);
            wait_words(base + 515, 20000);
            core_cycles(30);
            check_pass(base, first, 515, {name, " pass 2"});
            wait_commands;
            expect_data = 1'b0;
            expect_status = 1'b0;
        end
    endtask

    task automatic hold_reset(input integer which);
        real offset;
        begin
            offset = ($urandom % 1000000) / 1000.0;
            #(offset);
            if (which != 1)
                fb_rst_n = 1'b0;
            if (which != 0)
                core_rst_n = 1'b0;
            #(RESET_LENGTH);
            fb_rst_n = 1'b1;
            core_rst_n = 1'b1;
        end
    endtask

    task automatic wait_reset_end;
        begin
            while (fb_abort || core_abort || !fb_rst_n || !core_rst_n)
                @(posedge core_clk);
            core_cycles(4);
        end
    endtask

    // FIFO empty on both sides, then a quiet window with marker noise and no request
    task automatic check_quiet(input string name, input integer cycles);
        integer previous;
        integer statuses;
        begin
            checks = checks + 1;
            if (u_fifo.wr_ptr !== u_fifo.rd_ptr || rd_valid !== 1'b0 || wr_ready !== 1'b1)
                error($sformatf("%0s: FIFO not empty after reset (write %h read %h)", name,
                                u_fifo.wr_ptr, u_fifo.rd_ptr));
            previous = received;
            statuses = status_count;
            expect_data = 1'b0;
            expect_status = 1'b0;
            noise_markers = 1'b1;
            core_cycles(cycles);
            noise_markers = 1'b0;
            if (received != previous || status_count != statuses || u_capture.state != 0 || ack !== 1'b0)
                error($sformatf("%0s: capture activity without a request", name));
        end
    endtask

    // Reset in the middle of a capture. stage 0 recording, 1 pass 1, 2 pass 2.
    task automatic reset_mid_capture(input integer which, input integer stage, input string name);
        integer base;
        begin
            expect_data = 1'b1;
            expect_status = 1'b1;
            base = received;
            arm_and_mark(24'd0);
            if (stage == 0) begin
                repeat (100 + $urandom % 800) @(posedge fb_clk);
            end else begin
                wait_status(STATUS_CAPTURED, 5000);
                if (stage == 2) begin
                    wait_words(base + 1024, 20000);
                    base = received;
                    command(OP_REPLAY, 24'd0);
                    wait_commands;
                end
                wait_words(base + 1 + $urandom % 500, 20000);
            end
            hold_reset(which);
            wait_reset_end;
            expect_data = 1'b0;
            expect_status = 1'b0;
            commands_issued = commands_taken;
            commands_done = commands_taken;
            check_quiet(name, 3000);
        end
    endtask

    // SEQUENCE
    integer step;
    integer offset;

    initial begin
        salt = 32'h2468ACE1;
        #(1.0);
        salt = salt ^ (seed * 32'h01000193);

        // Power-up reset of both domains
        #(RESET_LENGTH + 3000.0);
        fb_rst_n = 1'b1;
        core_rst_n = 1'b1;
        wait_reset_end;

        // Captures with gaps and back-pressure, and each domain reset alone in idle after an
        // odd and an even number of captures
        capture("capture 1");
        hold_reset(0);
        wait_reset_end;
        check_quiet("fb reset after 1 capture", 3000);
        capture("capture 2");
        hold_reset(0);
        wait_reset_end;
        check_quiet("fb reset after 2 captures", 3000);
        capture("capture 3");
        hold_reset(1);
        wait_reset_end;
        check_quiet("core reset after 3 captures", 3000);
        capture("capture 4");
        hold_reset(1);
        wait_reset_end;
        check_quiet("core reset after 4 captures", 3000);
        capture("capture 5");
        hold_reset(2);
        wait_reset_end;
        check_quiet("both resets after 5 captures", 3000);

        // Full rate: no gaps and the reader always ready in pass 1, then a stall at the start of
        // pass 2 that fills the FIFO
        valid_percent = 100;
        ready_percent = 100;
        stall_cycles = 0;
        fork
            capture("full rate");
            begin
                wait (u_capture.state == 3);
                longest_write_run = 0;
                longest_read_run = 0;
                wait (u_capture.state == 4);
                wait (u_capture.state == 3);
                stall_cycles = 60;
            end
        join
        checks = checks + 1;
        if (longest_write_run < 1024)
            error($sformatf("longest FIFO write run %0d, expected 1024", longest_write_run));
        if (longest_read_run < 8)
            error($sformatf("longest FIFO read run %0d, expected 8 or more", longest_read_run));
        $display("FB full rate: longest write run %0d fb cycles, longest read run %0d core cycles",
                 longest_write_run, longest_read_run);
        valid_percent = 70;
        ready_percent = 50;

        // Arm timeout
        expect_status = 1'b1;
        command(OP_ARM, 24'd300);
        wait_commands;
        wait_status(STATUS_TIMEOUT, 2000);
        checks = checks + 1;
        if (status_cycle[(status_count - 1) % 1024] - request_rise_cycle < 300 ||
            status_cycle[(status_count - 1) % 1024] - request_rise_cycle > 330)
            error($sformatf("TIMEOUT after %0d fb cycles, expected 300 plus the handshake",
                            status_cycle[(status_count - 1) % 1024] - request_rise_cycle));
        check_quiet("after timeout", 500);
        capture("after timeout");

        // CANCEL while armed, and CANCEL after recording started
        expect_status = 1'b1;
        command(OP_ARM, 24'd0);
        wait_commands;
        core_cycles(500);
        command(OP_CANCEL, 24'd0);
        wait_status(STATUS_CANCELLED, 2000);
        check_quiet("after cancel", 500);
        fork
            capture("cancel while recording");
            begin
                wait (u_capture.state == 2);
                repeat (100) @(posedge fb_clk);
                command(OP_CANCEL, 24'd0);
            end
        join

        // Resets in mid-capture
        for (step = 0; step < 9; step = step + 1) begin
            reset_mid_capture(step % 3, step / 3, $sformatf("reset %0d in stage %0d", step % 3, step / 3));
            capture($sformatf("after reset %0d in stage %0d", step % 3, step / 3));
        end

        // Reset in each core cycle of the ARM handshake, then a request in the first cycle after
        for (offset = 0; offset < 12; offset = offset + 1) begin
            expect_status = 1'b0;
            command(OP_ARM, 24'd0);
            while (!req)
                @(posedge core_clk);
            core_cycles(offset);
            hold_reset(offset % 2);
            wait_reset_end;
            commands_issued = commands_taken;
            commands_done = commands_taken;
            check_quiet($sformatf("reset %0d cycles into the request", offset), 300);
        end
        expect_data = 1'b1;
        expect_status = 1'b1;
        fork
            hold_reset(2);
            begin
                wait (core_abort);
                command(OP_ARM, 24'd0);
            end
        join
        wait_commands;
        checks = checks + 1;
        if (request_rise_core_cycle != last_abort_cycle + 1)
            error("request not raised in the first cycle after reset");
        marker_request = 1'b1;
        wait_status(STATUS_CAPTURED, 5000);
        wait_words(received + 1024, 20000);
        command(OP_REPLAY, 24'd0);
        wait_status(STATUS_REPLAY_DONE, 20000);
        core_cycles(600);
        wait_commands;
        expect_data = 1'b0;
        expect_status = 1'b0;
        capture("final capture");

        if (errors == 0)
            $display("FB PASS seed %0d: %0d checks, %0d words, %0d statuses", seed, checks, received, status_count);
        else
            $display("FB FAIL seed %0d: %0d errors", seed, errors);
        $finish;
    end

    initial begin
        #(400000000.0);
        $display("FB FAIL seed %0d: time limit", seed);
        $finish;
    end

endmodule
