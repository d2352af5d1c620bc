// Testbench of both clock controllers under a tester's shift and capture sequence.
`timescale 1ps/1fs
module tb_occ;

    localparam real CORE_PERIOD = 1000.0;
    localparam real FB_PERIOD = 1017.25;
    localparam real SCAN_PERIOD = 10000.0;

    reg core_clk = 1'b0;
    reg fb_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg test_cap_core = 1'b0;
    reg test_cap_fb = 1'b0;
    reg check_enable = 1'b0;

    wire core_tree;
    wire fb_tree;

    integer seed = 1;
    integer random_state;
    integer patterns = 60;
    integer pattern;
    integer choice;
    integer shift_count;

    // FUNCTIONAL CLOCKS
    // Each clock starts at a random phase so that every seed places scan_en differently.
    real core_start;
    real fb_start;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("patterns=%d", patterns))
            patterns = 60;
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

    // CONTROLLERS
`ifdef ROUTED
    // Both controllers as cut out of the routed block, with the delays of one corner. Each
    // output is the clock at one register behind the controller's tree. DELAY must exceed the
    // longest insertion and stay below the shortest insertion plus half a period.
    localparam real DELAY = 600.0;

    // test_mode reaches the enable of each pulse gate through the routed input path in up to
    // 110 ps at SS. A func_clk edge that starts within this time of a change may pass or not.
    localparam real MODE_SETTLE = 200.0;
    reg [1023:0] sdf_file;

    cootehill_atc u_block (
        .core_clk      (core_clk),
        .fb_clk        (fb_clk),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .test_cap_core (test_cap_core),
        .test_cap_fb   (test_cap_fb),
        .core_sink_clk (core_tree),
        .fb_sink_clk   (fb_tree)
    );

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $display("OCC FAIL: no +sdf= given for the routed controllers");
            $finish;
        end
        $sdf_annotate(sdf_file, u_block);
    end
`else
    localparam real DELAY = 0.0;
    localparam real MODE_SETTLE = 0.0;

    atc_occ u_occ_core (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .test_cap  (test_cap_core),
        .clk_out   (core_tree)
    );

    atc_occ u_occ_fb (
        .func_clk  (fb_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .test_cap  (test_cap_fb),
        .clk_out   (fb_tree)
    );
`endif

    occ_check #(.NAME("core"), .FUNC_PERIOD(CORE_PERIOD), .SCAN_PERIOD(SCAN_PERIOD), .DELAY(DELAY), .MODE_SETTLE(MODE_SETTLE)) u_check_core (
        .clk_out   (core_tree),
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .test_cap  (test_cap_core),
        .enable    (check_enable)
    );

    occ_check #(.NAME("fb"), .FUNC_PERIOD(FB_PERIOD), .SCAN_PERIOD(SCAN_PERIOD), .DELAY(DELAY), .MODE_SETTLE(MODE_SETTLE)) u_check_fb (
        .clk_out   (fb_tree),
        .func_clk  (fb_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .test_cap  (test_cap_fb),
        .enable    (check_enable)
    );

    // TESTER STEPS
    task shift(input integer cycles);
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
                #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
            end
        end
    endtask

    task random_wait(input real span);
        begin
            #(($urandom % $rtoi(span * 1000.0)) / 1000.0);
        end
    endtask

    // One domain per pattern, with some patterns for neither and for both
    task choose_domains;
        begin
            choice = $urandom % 8;
            test_cap_core = (choice < 3) || (choice == 7);
            test_cap_fb = ((choice >= 3) && (choice < 6)) || (choice == 7);
        end
    endtask

    // The last shift cycle, with test_cap changed at random up to three fb periods before
    // scan_en falls. scan_en falls while scan_clk is low.
    real fall_delay;
    real cap_delay;

    task last_shift;
        begin
            fall_delay = SCAN_PERIOD + ($urandom % $rtoi((SCAN_PERIOD / 2.0 - 1.0) * 1000.0)) / 1000.0;
            cap_delay = ($urandom % $rtoi((fall_delay - 3.0 * FB_PERIOD - 1.0) * 1000.0)) / 1000.0;
            if ($test$plusargs("late_cap"))
                cap_delay = fall_delay - 0.5 * FB_PERIOD;
            fork
                shift(1);
                begin
                    #(cap_delay);
                    choose_domains;
                end
            join
            #(fall_delay - SCAN_PERIOD);
        end
    endtask

    // scan_en stays low for at least eight fb periods, then rises at a random phase
    task capture_window;
        begin
            scan_en = 1'b0;
            #(8.0 * FB_PERIOD + 1.0);
            random_wait(20000.0);
        end
    endtask

    // test_mode rises at a random phase with scan_en low, then scan_en rises while scan_clk is low
    task enter_shift;
        begin
            random_wait(3000.0);
            test_mode = 1'b1;
            #(3000.0);
            random_wait(5000.0);
            scan_en = 1'b1;
            random_wait(SCAN_PERIOD / 2.0 - 1.0);
        end
    endtask

    // scan_en falls first, a last capture window passes, and test_mode falls at a random phase
    task leave_to_func;
        begin
            last_shift;
            capture_window;
            test_mode = 1'b0;
            test_cap_core = 1'b0;
            test_cap_fb = 1'b0;
        end
    endtask

    // SEQUENCE
    // Checking runs from power-up through every mode change. Even seeds power up in functional
    // mode and odd seeds in shift.
    integer round;
    integer start_in_shift;

    initial begin
        start_in_shift = 0;
        if ($value$plusargs("seed=%d", seed))
            start_in_shift = seed % 2;
        if (start_in_shift) begin
            test_mode = 1'b1;
            scan_en = 1'b1;
        end
        check_enable = 1'b1;

        for (round = 0; round < 2; round = round + 1) begin
            if (!(round == 0 && start_in_shift)) begin
                #(300000.0);
                enter_shift;
            end
            shift(2);

            for (pattern = 0; pattern < patterns / 2; pattern = pattern + 1) begin
                shift_count = 1 + ($urandom % 6);
                shift(shift_count);
                last_shift;
                capture_window;
                scan_en = 1'b1;
                random_wait(SCAN_PERIOD / 2.0 - 1.0);
            end
            shift(3);

            leave_to_func;
        end
        #(300000.0);

        if (u_check_core.errors == 0 && u_check_fb.errors == 0 &&
            u_check_core.pairs > 0 && u_check_fb.pairs > 0 &&
            u_check_core.func_edges > 300 && u_check_fb.func_edges > 300 &&
            u_check_core.mode_changes == 4 - start_in_shift && u_check_fb.mode_changes == 4 - start_in_shift)
            $display("OCC PASS seed %0d: core %0d pairs %0d empty, fb %0d pairs %0d empty, %0d shift edges, %0d mode changes from %0s, latency core %0.1f ps fb %0.1f ps",
                     seed, u_check_core.pairs, u_check_core.empty_windows,
                     u_check_fb.pairs, u_check_fb.empty_windows, u_check_core.shift_edges,
                     u_check_core.mode_changes, start_in_shift ? "shift" : "func",
                     u_check_core.latency, u_check_fb.latency);
        else
            $display("OCC FAIL seed %0d: core %0d errors %0d pairs %0d mode changes, fb %0d errors %0d pairs %0d mode changes",
                     seed, u_check_core.errors, u_check_core.pairs, u_check_core.mode_changes,
                     u_check_fb.errors, u_check_fb.pairs, u_check_fb.mode_changes);
        $finish;
    end

endmodule
