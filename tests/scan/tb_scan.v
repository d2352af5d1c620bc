`timescale 1ns / 1ps

// Scan shift flush of the stitched netlist through all eight chains.
module tb_scan;

    localparam integer CHAINS = 8;
    localparam real    SCAN_PERIOD = 10.0;
    localparam integer EXTRA_BITS = 64;         // checked beyond one chain length
    localparam integer HISTORY = 16384;         // longest flush, in shift cycles

    // CHAIN TABLE
    // Per chain: length, then inversion parity from scan_in to scan_out.
    reg [31:0]    chain_info [0:2 * CHAINS - 1];
    reg [8*512-1:0] chain_file;
    integer       chain;
    integer       longest;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FAIL no +chains= file given");
            $finish;
        end
        for (chain = 0; chain < 2 * CHAINS; chain = chain + 1)
            chain_info[chain] = 32'hxxxxxxxx;
        $readmemh(chain_file, chain_info);
    end

    // DESIGN IN SHIFT
    // Both controllers pass scan_clk. The functional clocks stay low.
    reg        scan_clk = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    cootehill_atc dut (
        .core_clk      (1'b0),
        .fb_clk        (1'b0),
        .core_rst_n    (1'b1),
        .fb_rst_n      (1'b1),
        .smp_data      (96'd0),
        .smp_valid     (1'b0),
        .smp_marker    (1'b0),
        .cx_data       (),
        .cx_valid      (),
        .cx_swap       (),
        .cx_ready      (1'b0),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tlast  (),
        .m_axis_tready (1'b0),
        .tc_data       (),
        .tc_valid      (),
        .tc_ready      (1'b0),
        .scan_clk      (scan_clk),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .test_cap_core (1'b0),
        .test_cap_fb   (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // SHIFT AND COMPARE
    // The bit driven in cycle c is taken by the first flop at that cycle's rising edge and is
    // at scan_out from the rising edge of cycle c + length - 1 on.
    reg [31:0] lfsr [0:CHAINS - 1];
    reg        history [0:CHAINS * HISTORY - 1];
    integer    errors [0:CHAINS - 1];
    integer    checked [0:CHAINS - 1];
    integer    length [0:CHAINS - 1];
    reg        parity [0:CHAINS - 1];
    integer    cycle;
    integer    cycles;
    integer    first_bit;
    integer    seed;
    integer    failed;
    reg        expected;

    initial begin
        #1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_info[2 * chain];
            parity[chain] = chain_info[2 * chain + 1][0];
            if (^chain_info[2 * chain] === 1'bx || length[chain] < 1 || ^chain_info[2 * chain + 1] === 1'bx) begin
                $display("SCAN FAIL chain %0d has no length in %0s", chain, chain_file);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h0101_0101);
            errors[chain] = 0;
            checked[chain] = 0;
        end
        cycles = 2 * longest + EXTRA_BITS;
        if (cycles > HISTORY) begin
            $display("SCAN FAIL chains of %0d flops are longer than the bench allows", longest);
            $finish;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'h0);
                scan_in[chain] = lfsr[chain][0];
                history[chain * HISTORY + cycle] = lfsr[chain][0];
            end
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                first_bit = cycle - length[chain] + 1;
                if (first_bit >= 0 && first_bit < length[chain] + EXTRA_BITS) begin
                    expected = history[chain * HISTORY + first_bit] ^ parity[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 3)
                            $display("SCAN ERROR chain %0d: scan_out %b, expected %b (bit %0d, %t)",
                                     chain, scan_out[chain], expected, first_bit, $realtime);
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
        end

        // VERDICT
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, parity %0d, %0d bits checked, %0d errors",
                     chain, length[chain], parity[chain], checked[chain], errors[chain]);
            if (errors[chain] > 0 || checked[chain] != length[chain] + EXTRA_BITS)
                failed = failed + 1;
        end
        if (failed > 0)
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
        $finish;
    end

endmodule
