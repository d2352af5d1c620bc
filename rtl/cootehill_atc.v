// Antenna-tuner and DPD adaptation engine for the four branches of a 4T4R radio unit.
module cootehill_atc #(
    parameter ROTATION_UNITS = 1
) (
    input         core_clk,
    input         fb_clk,
    input         core_rst_n,
    input         fb_rst_n,

    // SAMPLE BUS
    input  [95:0] smp_data,
    input         smp_valid,
    input         smp_marker,

    // COEFFICIENT EXPORT
    output [63:0] cx_data,
    output        cx_valid,
    output        cx_swap,
    input         cx_ready,

    // PACKETS
    input  [63:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    output        s_axis_tready,
    output [63:0] m_axis_tdata,
    output        m_axis_tvalid,
    output        m_axis_tlast,
    input         m_axis_tready,

    // TUNER COMMAND
    output [15:0] tc_data,
    output        tc_valid,
    input         tc_ready,

    // TEST
    input         scan_clk,
    input         scan_en,
    input         test_mode,
    input         test_cap_core,
    input         test_cap_fb,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // Chains are stitched after placement and replace this tie.
    assign scan_out = 8'd0;

    // CLOCK CONTROLLERS
    wire core_clk_tree;
    wire fb_clk_tree;

    atc_occ u_occ_core (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .test_cap  (test_cap_core),
        .clk_out   (core_clk_tree)
    );

    atc_occ u_occ_fb (
        .func_clk  (fb_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .test_cap  (test_cap_fb),
        .clk_out   (fb_clk_tree)
    );

    // RESETS
    wire core_rst;
    wire core_rst_port;
    wire fb_rst;
    wire core_peer_rst;
    wire fb_peer_rst;

    atc_reset_sync u_rst_core (
        .clk      (core_clk_tree),
        .rst_n    (core_rst_n),
        .rst      (core_rst),
        .rst_port (core_rst_port)
    );

    atc_reset_sync u_rst_fb (
        .clk      (fb_clk_tree),
        .rst_n    (fb_rst_n),
        .rst      (fb_rst),
        .rst_port ()
    );

    // Each domain sees the other one's reset as its own peer reset, which clears the crossing and aborts
    // the capture in flight. Both start at 1 so that a domain leaving reset waits for the other side.
    atc_sync #(.WIDTH(1), .RESET_VALUE(1)) u_sync_peer_core (
        .clk (core_clk_tree),
        .rst (core_rst),
        .d   (fb_rst),
        .q   (core_peer_rst)
    );

    atc_sync #(.WIDTH(1), .RESET_VALUE(1)) u_sync_peer_fb (
        .clk (fb_clk_tree),
        .rst (fb_rst),
        .d   (core_rst),
        .q   (fb_peer_rst)
    );

    wire core_flow_rst = core_rst | core_peer_rst;
    wire fb_flow_rst = fb_rst | fb_peer_rst;

    // CAPTURE AND CROSSING
    wire        req;
    wire [27:0] req_data;
    wire        ack;
    wire        st_req;
    wire [2:0]  st_data;
    wire        st_ack;
    wire        wr_valid;
    wire [96:0] wr_data;
    wire        wr_ready;
    wire        rd_valid;
    wire [96:0] rd_data;
    wire        rd_ready;

    atc_capture u_capture (
        .clk        (fb_clk_tree),
        .rst        (fb_flow_rst),
        .scan_en    (scan_en),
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
        .wr_clk   (fb_clk_tree),
        .wr_rst   (fb_flow_rst),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_ready (wr_ready),
        .rd_clk   (core_clk_tree),
        .rd_rst   (core_flow_rst),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .rd_ready (rd_ready),
        .scan_en  (scan_en)
    );

    // CONFIGURATION SLICES
    wire [43:0]  fwd_floor;
    wire [31:0]  diag_floor;
    wire [23:0]  arm_timeout;
    wire [127:0] inv_gain;
    wire [1:0]   capture_branch;
    wire [75:0]  corr_config;
    wire [31:0]  qr_config;

    atc_pipe #(.WIDTH(76)) u_pipe_cfg_corr (
        .clk       (core_clk_tree),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .in_valid  (1'b1),
        .in_data   ({inv_gain[32 * capture_branch +: 32], fwd_floor}),
        .in_ready  (),
        .out_valid (),
        .out_data  (corr_config),
        .out_ready (1'b1)
    );

    atc_pipe #(.WIDTH(32)) u_pipe_cfg_qr (
        .clk       (core_clk_tree),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .in_valid  (1'b1),
        .in_data   (diag_floor),
        .in_ready  (),
        .out_valid (),
        .out_data  (qr_config),
        .out_ready (1'b1)
    );

    // CORRELATOR AND DIVIDER
    wire         pass;
    wire         discard;
    wire         corr_valid;
    wire         corr_ready;
    wire         last_pop;
    wire         acc_valid;
    wire [43:0]  acc_rf_i;
    wire [43:0]  acc_rf_q;
    wire [43:0]  acc_ff;
    wire         discard_last;
    wire         bas_valid;
    wire [96:0]  bas_data;
    wire         bas_ready;
    wire [95:0]  mul_a;
    wire [95:0]  mul_b;
    wire [191:0] mul_p;

    atc_correlator u_correlator (
        .clk          (core_clk_tree),
        .rst          (core_flow_rst),
        .scan_en      (scan_en),
        .pass         (pass),
        .discard      (discard),
        .flush        (1'b0),
        .in_valid     (corr_valid),
        .in_data      (rd_data),
        .in_ready     (corr_ready),
        .last_pop     (last_pop),
        .acc_valid    (acc_valid),
        .acc_rf_i     (acc_rf_i),
        .acc_rf_q     (acc_rf_q),
        .acc_ff       (acc_ff),
        .discard_last (discard_last),
        .bas_valid    (bas_valid),
        .bas_data     (bas_data),
        .bas_ready    (bas_ready),
        .mul_a        (mul_a),
        .mul_b        (mul_b),
        .mul_p        (mul_p)
    );

    wire        divider_valid;
    wire [15:0] divider_gamma_i;
    wire [15:0] divider_gamma_q;
    wire        divider_low_signal;

    atc_divider u_divider (
        .clk        (core_clk_tree),
        .rst        (core_flow_rst),
        .flush      (1'b0),
        .in_valid   (acc_valid),
        .rf_i       (acc_rf_i),
        .rf_q       (acc_rf_q),
        .ff         (acc_ff),
        .fwd_floor  (corr_config[43:0]),
        .out_valid  (divider_valid),
        .gamma_i    (divider_gamma_i),
        .gamma_q    (divider_gamma_q),
        .low_signal (divider_low_signal)
    );

    // GAMMA TRANSPORT
    wire        gamma_mid_valid;
    wire [32:0] gamma_mid;
    wire        gamma_valid;
    wire [32:0] gamma_word;

    atc_pipe #(.WIDTH(33)) u_pipe_gamma1 (
        .clk       (core_clk_tree),
        .rst       (core_flow_rst),
        .scan_en   (scan_en),
        .in_valid  (divider_valid),
        .in_data   ({divider_low_signal, divider_gamma_q, divider_gamma_i}),
        .in_ready  (),
        .out_valid (gamma_mid_valid),
        .out_data  (gamma_mid),
        .out_ready (1'b1)
    );

    atc_pipe #(.WIDTH(33)) u_pipe_gamma2 (
        .clk       (core_clk_tree),
        .rst       (core_flow_rst),
        .scan_en   (scan_en),
        .in_valid  (gamma_mid_valid),
        .in_data   (gamma_mid),
        .in_ready  (),
        .out_valid (gamma_valid),
        .out_data  (gamma_word),
        .out_ready (1'b1)
    );

    wire [15:0] gamma_i = gamma_word[15:0];
    wire [15:0] gamma_q = gamma_word[31:16];
    wire        gamma_low_signal = gamma_word[32];

    // BASIS ROWS AND QR
    wire        elem_valid;
    wire [63:0] elem_data;
    wire [3:0]  elem_col;
    wire        elem_last;
    wire        elem_ready;

    atc_basis_gen u_basis (
        .clk        (core_clk_tree),
        .rst        (core_flow_rst),
        .scan_en    (scan_en),
        .flush      (1'b0),
        .inv_gain   (corr_config[75:44]),
        .in_valid   (bas_valid),
        .in_data    (bas_data),
        .in_ready   (bas_ready),
        .mul_a      (mul_a),
        .mul_b      (mul_b),
        .mul_p      (mul_p),
        .elem_valid (elem_valid),
        .elem_data  (elem_data),
        .elem_col   (elem_col),
        .elem_last  (elem_last),
        .elem_ready (elem_ready)
    );

    wire        qr_start;
    wire        qr_done;
    wire        rd_enable;
    wire [3:0]  rd_row;
    wire [3:0]  rd_col;
    wire [63:0] rd_r_data;
    wire [30:0] rd_recip;
    wire [27:0] solve_a_i;
    wire [27:0] solve_a_q;
    wire [34:0] solve_b_i;
    wire [34:0] solve_b_q;
    wire [57:0] solve_p_i;
    wire [57:0] solve_p_q;

    atc_qr_engine #(.ROTATION_UNITS(ROTATION_UNITS)) u_qr (
        .clk        (core_clk_tree),
        .rst        (core_flow_rst),
        .start      (qr_start),
        .busy       (),
        .done       (qr_done),
        .elem_valid (elem_valid),
        .elem_data  (elem_data),
        .elem_col   (elem_col),
        .elem_last  (elem_last),
        .elem_ready (elem_ready),
        .rd_enable  (rd_enable),
        .rd_row     (rd_row),
        .rd_col     (rd_col),
        .rd_data    (rd_r_data),
        .rd_recip   (rd_recip),
        .mul_a_i    (solve_a_i),
        .mul_a_q    (solve_a_q),
        .mul_b_i    (solve_b_i),
        .mul_b_q    (solve_b_q),
        .mul_p_i    (solve_p_i),
        .mul_p_q    (solve_p_q)
    );

    wire [3:0]   capture_region;
    wire         set_valid;
    wire         set_write;
    wire [5:0]   set_index;
    wire [383:0] set_coef;
    wire         set_refused;

    atc_back_subst u_back_subst (
        .clk        (core_clk_tree),
        .rst        (core_flow_rst),
        .start      (qr_done),
        .start_set  ({capture_branch, capture_region}),
        .diag_floor (qr_config),
        .busy       (),
        .rd_enable  (rd_enable),
        .rd_row     (rd_row),
        .rd_col     (rd_col),
        .rd_data    (rd_r_data),
        .rd_recip   (rd_recip),
        .mul_a_i    (solve_a_i),
        .mul_a_q    (solve_a_q),
        .mul_b_i    (solve_b_i),
        .mul_b_q    (solve_b_q),
        .mul_p_i    (solve_p_i),
        .mul_p_q    (solve_p_q),
        .set_valid  (set_valid),
        .set_index  (set_index),
        .coef       (set_coef),
        .refused    (set_refused),
        .done       ()
    );

    // TUNER SEARCH
    wire        capture_start;
    wire        capture_abort;
    wire        sweep_busy;
    wire        search_busy;
    wire [3:0]  state_known;
    wire [15:0] capture_count;
    wire [7:0]  tune_latency;
    wire [15:0] region_in_force;
    wire        tbl_req_valid;
    wire        tbl_req_ready;
    wire [1:0]  tbl_req_op;
    wire [8:0]  tbl_req_entry;
    wire [63:0] tbl_req_data;
    wire        tbl_rsp_valid;
    wire [7:0]  tbl_rsp_status;
    wire [63:0] tbl_rsp_data;
    wire        tuner_export_req;
    wire [5:0]  tuner_export_set;
    wire        tuner_export_ack;

    atc_tuner_search u_tuner (
        .clk             (core_clk_tree),
        .rst             (core_rst),
        .rst_port        (core_rst_port),
        .capture_start   (capture_start),
        .capture_branch  (capture_branch),
        .capture_abort   (capture_abort),
        .last_pop        (last_pop),
        .gamma_valid     (gamma_valid),
        .gamma_i         (gamma_i),
        .gamma_q         (gamma_q),
        .gamma_low       (gamma_low_signal),
        .sweep_busy      (sweep_busy),
        .search_busy     (search_busy),
        .state_known     (state_known),
        .capture_count   (capture_count),
        .tune_latency    (tune_latency),
        .capture_region  (capture_region),
        .region_in_force (region_in_force),
        .tbl_req_valid   (tbl_req_valid),
        .tbl_req_ready   (tbl_req_ready),
        .tbl_req_op      (tbl_req_op),
        .tbl_req_entry   (tbl_req_entry),
        .tbl_req_data    (tbl_req_data),
        .tbl_rsp_valid   (tbl_rsp_valid),
        .tbl_rsp_status  (tbl_rsp_status),
        .tbl_rsp_data    (tbl_rsp_data),
        .export_req      (tuner_export_req),
        .export_set      (tuner_export_set),
        .export_ack      (tuner_export_ack),
        .tc_data         (tc_data),
        .tc_valid        (tc_valid),
        .tc_ready        (tc_ready)
    );

    // COEFFICIENT STORE
    wire         coef_req;
    wire         coef_write;
    wire [5:0]   coef_set;
    wire [383:0] coef_wdata;
    wire         coef_ack;
    wire [383:0] coef_rdata;
    wire         export_valid;
    wire [5:0]   export_set;
    wire         export_pending;

    atc_coef_store u_coef_store (
        .clk                   (core_clk_tree),
        .rst                   (core_rst),
        .rst_port              (core_rst_port),
        .scan_en               (scan_en),
        .bs_valid              (set_write),
        .bs_set                (set_index),
        .bs_coef               (set_coef),
        .pk_req                (coef_req),
        .pk_write              (coef_write),
        .pk_set                (coef_set),
        .pk_wdata              (coef_wdata),
        .pk_ack                (coef_ack),
        .pk_rdata              (coef_rdata),
        .tuner_export_req      (tuner_export_req),
        .tuner_export_set      (tuner_export_set),
        .tuner_export_ack      (tuner_export_ack),
        .packet_export_valid   (export_valid),
        .packet_export_set     (export_set),
        .packet_export_pending (export_pending),
        .region_in_force       (region_in_force),
        .cx_data               (cx_data),
        .cx_valid              (cx_valid),
        .cx_swap               (cx_swap),
        .cx_ready              (cx_ready)
    );

    // SEQUENCER
    wire        seq_req;
    wire        seq_cancel;
    wire [1:0]  seq_branch;
    wire        seq_ack;
    wire [7:0]  seq_status;
    wire [2:0]  status_state;
    wire [3:0]  last_result;
    wire [1:0]  last_branch;
    wire [15:0] refit_written;
    wire [15:0] refit_refused;

    atc_sequencer u_sequencer (
        .clk              (core_clk_tree),
        .rst              (core_rst),
        .peer_rst         (core_peer_rst),
        .cmd_req          (seq_req),
        .cmd_cancel       (seq_cancel),
        .cmd_branch       (seq_branch),
        .cmd_ack          (seq_ack),
        .cmd_status       (seq_status),
        .arm_timeout      (arm_timeout),
        .state_known      (state_known),
        .sweeping         (sweep_busy),
        .search_busy      (search_busy),
        .capture_start    (capture_start),
        .capture_abort    (capture_abort),
        .capture_branch   (capture_branch),
        .req              (req),
        .req_data         (req_data),
        .ack              (ack),
        .st_req           (st_req),
        .st_data          (st_data),
        .st_ack           (st_ack),
        .stream_valid     (rd_valid),
        .stream_last      (rd_data[96]),
        .stream_ready     (rd_ready),
        .corr_valid       (corr_valid),
        .corr_ready       (corr_ready),
        .pass             (pass),
        .discard          (discard),
        .last_pop         (last_pop),
        .discard_last     (discard_last),
        .gamma_valid      (gamma_valid),
        .gamma_low_signal (gamma_low_signal),
        .qr_start         (qr_start),
        .qr_done          (qr_done),
        .bs_written       (set_valid),
        .bs_refused       (set_refused),
        .set_write        (set_write),
        .status_state     (status_state),
        .last_result      (last_result),
        .last_branch      (last_branch),
        .refit_written    (refit_written),
        .refit_refused    (refit_refused)
    );

    // PACKET INTERFACE
    atc_packet_if u_packet_if (
        .clk              (core_clk_tree),
        .rst              (core_rst),
        .rst_port         (core_rst_port),
        .scan_en          (scan_en),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tready    (s_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tready    (m_axis_tready),
        .fwd_floor        (fwd_floor),
        .diag_floor       (diag_floor),
        .arm_timeout      (arm_timeout),
        .inv_gain         (inv_gain),
        .status_state     (status_state),
        .last_result      (last_result),
        .last_branch      (last_branch),
        .state_known      (state_known),
        .capture_count    (capture_count),
        .tune_latency     (tune_latency),
        .refit_written    (refit_written),
        .refit_refused    (refit_refused),
        .gamma_valid      (gamma_valid),
        .gamma_low_signal (gamma_low_signal),
        .gamma_i          (gamma_i),
        .gamma_q          (gamma_q),
        .seq_req          (seq_req),
        .seq_cancel       (seq_cancel),
        .seq_branch       (seq_branch),
        .seq_ack          (seq_ack),
        .seq_status       (seq_status),
        .tbl_req_valid    (tbl_req_valid),
        .tbl_req_ready    (tbl_req_ready),
        .tbl_req_op       (tbl_req_op),
        .tbl_req_entry    (tbl_req_entry),
        .tbl_req_data     (tbl_req_data),
        .tbl_rsp_valid    (tbl_rsp_valid),
        .tbl_rsp_status   (tbl_rsp_status),
        .tbl_rsp_data     (tbl_rsp_data),
        .coef_req         (coef_req),
        .coef_write       (coef_write),
        .coef_set         (coef_set),
        .coef_wdata       (coef_wdata),
        .coef_ack         (coef_ack),
        .coef_rdata       (coef_rdata),
        .export_valid     (export_valid),
        .export_set       (export_set),
        .export_pending   (export_pending)
    );

endmodule
