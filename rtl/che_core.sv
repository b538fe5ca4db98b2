// Compute core of the channel estimator
//
// The front-end sequencer and the interpolator share LANES multiply-accumulate lanes, the front
// end first. An operation issues into the operand registers, is multiplied into carry-save form
// in the product stage, summed by the tree in the sum stage and rounded and saturated in the
// write stage, where its results are written to the state, the LS unit or the output FIFO. The
// six state and buffer memories sit on their own clock, and indirect commands and
// initialization take them over while idle.
module che_core
  import che_core_pkg::*;
#(
  parameter int LANES = 3
)
(
  input  logic                   clk_dp,
  input  logic                   clk_mem,
  input  logic                   clk_aon,
  input  logic                   rst,
  input  logic                   checks_off,

  // PRB records from the corner-turn buffer
  input  logic                   prb_valid,
  output logic                   prb_release,
  input  logic                   prb_kind,
  input  logic [8:0]             prb_crb,
  input  logic                   prb_first,
  input  logic [12*4*2*13-1:0]   prb_z,
  input  logic [4*2*16-1:0]      prb_x,
  input  logic [3:0]             sym_port_mask,
  input  logic                   sym_cdm_groups,
  input  logic [8:0]             sym_prb_start,
  input  logic [8:0]             sym_n_prb,
  input  logic [2:0]             sym_cov_k,
  input  logic [2:0]             sym_track_kt,
  input  logic [1:0]             sym_tap_set,
  input  logic                   fe_busy,

  // estimates
  input  logic                   est_ready,
  output logic                   est_valid,
  output logic [127:0]           est_data,
  output logic [1:0]             est_port,
  output logic [11:0]            est_sc,
  output logic                   est_last,

  // commands and status
  input  logic                   cmd_valid,
  input  logic                   cmd_write,
  input  logic [2:0]             cmd_mem,
  input  logic [7:0]             cmd_addr,
  input  logic [255:0]           cmd_wdata,
  input  logic                   init_req,
  output logic                   cmd_done,
  output logic [255:0]           cmd_rdata,
  output logic                   init_busy,
  output logic                   core_busy,
  output logic                   hold_start,
  output logic [7:0]             trk_latency_last,
  output logic [7:0]             trk_latency_max,
  output logic [15:0]            symbol_count,
  output logic                   ev_symbol_done
);

  localparam int WINDOW = (LANES <= 4) ? 5 : 6;

  // sequencer
  logic                        front_valid;
  logic [3:0]                  front_kind;
  logic [3:0]                  front_step;
  logic [1:0]                  front_round;
  logic                        cdm_groups;
  logic [3:0]                  port_mask;
  logic [2:0]                  track_kt;
  logic [2:0]                  cov_k;
  logic [11:0]                 beta;
  logic [6:0]                  pilot_count;
  logic                        load_w;
  logic                        load_p_diagonal;
  logic                        load_p_cross;
  logic                        clear_s;
  logic                        round_s;
  logic [3:0]                  round_s_step;
  logic                        update_p_cross;
  logic                        update_p_diagonal;
  logic                        save_r;
  logic                        load_r;
  logic [2:0]                  load_r_index;
  logic                        update_r;
  logic [2:0]                  update_r_index;
  logic                        gain_start;
  logic                        gain_use_count;
  logic                        seq_basis_ce;
  logic                        seq_basis_we;
  logic [5:0]                  seq_basis_addr;
  logic [255:0]                seq_basis_wdata;
  logic                        seq_tracker_ce;
  logic                        seq_tracker_we;
  logic [6:0]                  seq_tracker_addr;
  logic [63:0]                 seq_tracker_wdata;
  logic                        seq_cov_ce;
  logic                        seq_cov_we;
  logic [7:0]                  seq_cov_addr;
  logic [63:0]                 seq_cov_wdata;
  logic                        prb_start;
  logic [2:0]                  prb_index;
  logic                        fill_buffer;
  logic [1:0]                  buffer_free;
  logic                        subband_push;
  logic [8:0]                  subband_crb;
  logic [3:0]                  subband_prbs;
  logic [1:0]                  subband_tap_set;
  logic                        subband_last;
  logic                        sequencer_busy;

  // state
  logic [31:0]                 w [8];
  logic [255:0]                w_word;
  logic [23:0]                 p00;
  logic [23:0]                 p11;
  logic [23:0]                 p01_re;
  logic [23:0]                 p01_im;
  logic [47:0]                 m [8];
  logic [31:0]                 y [2];
  logic [31:0]                 h [2];
  logic [23:0]                 q;
  logic [47:0]                 g [2];
  logic [31:0]                 e [4];
  logic [S_W-1:0]              s [16];
  logic [31:0]                 u [2 * LANES];
  logic [31:0]                 r [4 * LANES];
  logic [31:0]                 r_saved [4];
  logic [383:0]                covariance;
  logic                        r_round_done;

  // gain unit
  logic [15:0]                 gain_mantissa;
  logic [4:0]                  gain_exponent;

  // interpolator
  logic                        ls_read;
  logic                        ls_read_buffer;
  logic [7:0]                  ls_read_addr;
  logic [127:0]                ls_read_data;
  logic                        taps_read;
  logic [7:0]                  taps_read_addr;
  logic                        interp_issue;
  logic [3:0]                  interp_step;
  logic [LANES-1:0]            interp_lanes;
  logic [2:0]                  interp_tag;
  logic [127:0]                interp_window [WINDOW];
  logic [63:0]                 interp_taps [LANES];
  logic [1:0]                  interp_offset [LANES];
  logic [3:0]                  fifo_free;
  logic [2:0]                  fifo_write_pointer;
  logic                        reserve;
  logic [3:0]                  reserve_count;
  logic [1:0]                  reserve_port;
  logic [11:0]                 reserve_sc;
  logic [LANES-1:0]            reserve_last;
  logic                        interp_busy;
  logic                        egress_busy;

  // LS unit
  logic                        ls_write;
  logic [7:0]                  ls_write_addr;
  logic [127:0]                ls_write_data;
  logic                        ls_busy;

  // commands
  logic                        command_active;
  logic [5:0]                  command_ce;
  logic [5:0]                  command_we;
  logic [7:0]                  command_addr;
  logic [255:0]                command_wdata;
  logic [63:0]                 command_tracker_wdata;
  logic [63:0]                 command_narrow_wdata;

  // memories
  logic [255:0]                basis_rdata;
  logic [63:0]                 cov_rdata;
  logic [63:0]                 tracker_rdata;
  logic [63:0]                 taps_rdata;
  logic [127:0]                ls0_rdata;
  logic [127:0]                ls1_rdata;

  che_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_dp),
    .rst             (rst),
    .prb_valid       (prb_valid),
    .prb_kind        (prb_kind),
    .prb_crb         (prb_crb),
    .sym_port_mask   (sym_port_mask),
    .sym_cdm_groups  (sym_cdm_groups),
    .sym_cov_k       (sym_cov_k),
    .sym_track_kt    (sym_track_kt),
    .sym_tap_set     (sym_tap_set),
    .prb_release     (prb_release),
    .front_valid     (front_valid),
    .front_kind      (front_kind),
    .front_step      (front_step),
    .front_round     (front_round),
    .cdm_groups      (cdm_groups),
    .port_mask       (port_mask),
    .track_kt        (track_kt),
    .cov_k           (cov_k),
    .beta            (beta),
    .pilot_count     (pilot_count),
    .load_w          (load_w),
    .load_p_diagonal (load_p_diagonal),
    .load_p_cross    (load_p_cross),
    .clear_s         (clear_s),
    .round_s         (round_s),
    .round_s_step    (round_s_step),
    .update_p_cross    (update_p_cross),
    .update_p_diagonal (update_p_diagonal),
    .save_r          (save_r),
    .load_r          (load_r),
    .load_r_index    (load_r_index),
    .update_r        (update_r),
    .update_r_index  (update_r_index),
    .w               (w_word),
    .p00             (p00),
    .p11             (p11),
    .p01_re          (p01_re),
    .p01_im          (p01_im),
    .covariance      (covariance),
    .gain_start      (gain_start),
    .gain_use_count  (gain_use_count),
    .basis_ce        (seq_basis_ce),
    .basis_we        (seq_basis_we),
    .basis_addr      (seq_basis_addr),
    .basis_wdata     (seq_basis_wdata),
    .tracker_ce      (seq_tracker_ce),
    .tracker_we      (seq_tracker_we),
    .tracker_addr    (seq_tracker_addr),
    .tracker_wdata   (seq_tracker_wdata),
    .cov_ce          (seq_cov_ce),
    .cov_we          (seq_cov_we),
    .cov_addr        (seq_cov_addr),
    .cov_wdata       (seq_cov_wdata),
    .prb_start       (prb_start),
    .prb_index       (prb_index),
    .fill_buffer     (fill_buffer),
    .buffer_free     (buffer_free),
    .subband_push    (subband_push),
    .subband_crb     (subband_crb),
    .subband_prbs    (subband_prbs),
    .subband_tap_set (subband_tap_set),
    .subband_last    (subband_last),
    .latency_last    (trk_latency_last),
    .latency_max     (trk_latency_max),
    .busy            (sequencer_busy)
  );

  // lane operations; the front end has the lanes whenever it issues
  logic [LANES-1:0]            lane_in_valid;
  logic [LANES-1:0]            lane_interp;
  logic [23:0]                 lane_a_re [LANES];
  logic [23:0]                 lane_a_im [LANES];
  logic [15:0]                 lane_a2 [LANES];
  logic [15:0]                 lane_a3 [LANES];
  logic [15:0]                 lane_b_re [LANES];
  logic [15:0]                 lane_b_im [LANES];
  logic [3:0]                  lane_negate [LANES];
  logic [ADD_W-1:0]            lane_add_re [LANES];
  logic [ADD_W-1:0]            lane_add_im [LANES];

  che_operand #(
    .LANES  (LANES),
    .WINDOW (WINDOW)
  ) u_operand (
    .front_valid   (front_valid),
    .front_kind    (front_kind),
    .front_step    (front_step),
    .front_round   (front_round),
    .cdm_groups    (cdm_groups),
    .interp_valid  (interp_issue),
    .interp_step   (interp_step),
    .interp_lanes  (interp_lanes),
    .interp_window (interp_window),
    .interp_taps   (interp_taps),
    .interp_offset (interp_offset),
    .prb_z         (prb_z),
    .prb_x         (prb_x),
    .w             (w),
    .p00           (p00),
    .p11           (p11),
    .p01_re        (p01_re),
    .p01_im        (p01_im),
    .m             (m),
    .y             (y),
    .h             (h),
    .g             (g),
    .e             (e),
    .s             (s),
    .u             (u),
    .r             (r),
    .beta          (beta),
    .gain_mantissa (gain_mantissa),
    .gain_exponent (gain_exponent),
    .lane_valid    (lane_in_valid),
    .lane_interp   (lane_interp),
    .lane_a_re     (lane_a_re),
    .lane_a_im     (lane_a_im),
    .lane_a2       (lane_a2),
    .lane_a3       (lane_a3),
    .lane_b_re     (lane_b_re),
    .lane_b_im     (lane_b_im),
    .lane_negate   (lane_negate),
    .lane_add_re   (lane_add_re),
    .lane_add_im   (lane_add_im)
  );

  // operation through the lane pipeline to the tree stage
  logic [3:0] issue_kind;
  logic [3:0] issue_step;
  logic [3:0] kind_pipe [3];
  logic [3:0] step_pipe [3];
  logic [2:0] tag_pipe  [3];

  always_comb begin
    issue_kind = OP_NONE;
    issue_step = front_step;
    if (front_valid) begin
      issue_kind = front_kind;
    end else if (interp_issue) begin
      issue_kind = OP_IP;
      issue_step = interp_step;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        kind_pipe[i] <= OP_NONE;
        step_pipe[i] <= '0;
        tag_pipe[i]  <= '0;
      end
    end else begin
      kind_pipe[0] <= issue_kind;
      step_pipe[0] <= issue_step;
      tag_pipe[0]  <= interp_tag;
      for (int i = 1; i < 3; i++) begin
        kind_pipe[i] <= kind_pipe[i - 1];
        step_pipe[i] <= step_pipe[i - 1];
        tag_pipe[i]  <= tag_pipe[i - 1];
      end
    end
  end

  // lanes
  logic [LANES-1:0] lane_operand_valid;
  logic [LANES-1:0] lane_out_valid;
  logic [SUM_W-1:0] lane_sum_re   [LANES];
  logic [SUM_W-1:0] lane_carry_re [LANES];
  logic [SUM_W-1:0] lane_sum_im   [LANES];
  logic [SUM_W-1:0] lane_carry_im [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    che_lane u_lane (
      .clk           (clk_dp),
      .rst           (rst),
      .in_valid      (lane_in_valid[l]),
      .in_interp     (lane_interp[l]),
      .in_a_re       (lane_a_re[l]),
      .in_a_im       (lane_a_im[l]),
      .in_a2         (lane_a2[l]),
      .in_a3         (lane_a3[l]),
      .in_b_re       (lane_b_re[l]),
      .in_b_im       (lane_b_im[l]),
      .in_negate     (lane_negate[l]),
      .in_add_re     (lane_add_re[l]),
      .in_add_im     (lane_add_im[l]),
      .operand_valid (lane_operand_valid[l]),
      .out_valid     (lane_out_valid[l]),
      .out_sum_re    (lane_sum_re[l]),
      .out_carry_re  (lane_carry_re[l]),
      .out_sum_im    (lane_sum_im[l]),
      .out_carry_im  (lane_carry_im[l])
    );
  end

  // tree, sum and write stages of an operation
  logic [LANES-1:0]        slot_valid;
  logic [23:0]             result_re [LANES];
  logic [23:0]             result_im [LANES];
  logic [23:0]             scaled_re [2];
  logic [23:0]             scaled_im [2];
  logic signed [SUM_W-1:0] exact_re [LANES];
  logic signed [SUM_W-1:0] exact_im [LANES];
  logic signed [SUM_W-1:0] all_re;
  logic signed [SUM_W-1:0] all_im;

  che_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk           (clk_dp),
    .rst           (rst),
    .checks_off    (checks_off),
    .product_kind  (kind_pipe[0]),
    .product_step  (step_pipe[0]),
    .product_valid (lane_operand_valid),
    .kind          (kind_pipe[1]),
    .step          (step_pipe[1]),
    .gain_exponent (gain_exponent),
    .lane_valid    (lane_out_valid),
    .lane_sum_re   (lane_sum_re),
    .lane_carry_re (lane_carry_re),
    .lane_sum_im   (lane_sum_im),
    .lane_carry_im (lane_carry_im),
    .slot_valid    (slot_valid),
    .result_re     (result_re),
    .result_im     (result_im),
    .scaled_re     (scaled_re),
    .scaled_im     (scaled_im),
    .exact_re      (exact_re),
    .exact_im      (exact_im),
    .all_re        (all_re),
    .all_im        (all_im)
  );

  che_state #(
    .LANES (LANES)
  ) u_state (
    .clk             (clk_dp),
    .rst             (rst),
    .checks_off      (checks_off),
    .kind            (kind_pipe[2]),
    .step            (step_pipe[2]),
    .slot_valid      (slot_valid),
    .result_re       (result_re),
    .result_im       (result_im),
    .scaled_re       (scaled_re),
    .scaled_im       (scaled_im),
    .exact_re        (exact_re),
    .exact_im        (exact_im),
    .all_re          (all_re),
    .all_im          (all_im),
    .load_w          (load_w),
    .basis_word      (basis_rdata),
    .load_p_diagonal (load_p_diagonal),
    .load_p_cross    (load_p_cross),
    .tracker_word    (tracker_rdata),
    .clear_s         (clear_s),
    .round_s         (round_s),
    .round_s_step    (round_s_step),
    .update_p_cross    (update_p_cross),
    .update_p_diagonal (update_p_diagonal),
    .track_kt        (track_kt),
    .save_r          (save_r),
    .load_r          (load_r),
    .load_r_index    (load_r_index),
    .covariance_word (cov_rdata),
    .update_r        (update_r),
    .update_r_index  (update_r_index),
    .cov_k           (cov_k),
    .w               (w),
    .p00             (p00),
    .p11             (p11),
    .p01_re          (p01_re),
    .p01_im          (p01_im),
    .m               (m),
    .y               (y),
    .h               (h),
    .q               (q),
    .g               (g),
    .e               (e),
    .s               (s),
    .u               (u),
    .r               (r),
    .r_saved         (r_saved),
    .covariance      (covariance),
    .r_round_done    (r_round_done)
  );

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      w_word[32 * n +: 32] = w[n];
    end
  end

  che_gain u_gain (
    .clk       (clk_dp),
    .rst       (rst),
    .start     (gain_start),
    .use_count (gain_use_count),
    .q         (q),
    .beta      (beta),
    .count     (pilot_count),
    .mantissa  (gain_mantissa),
    .exponent  (gain_exponent)
  );

  che_ls #(
    .LANES (LANES)
  ) u_ls (
    .clk           (clk_dp),
    .rst           (rst),
    .checks_off    (checks_off),
    .prb_start     (prb_start),
    .cdm_groups    (cdm_groups),
    .port_mask     (port_mask),
    .prb_index     (prb_index),
    .r_round_done  (r_round_done),
    .r             (r),
    .r_saved       (r_saved),
    .write         (ls_write),
    .write_address (ls_write_addr),
    .write_data    (ls_write_data),
    .busy          (ls_busy)
  );

  che_interp #(
    .LANES  (LANES),
    .WINDOW (WINDOW)
  ) u_interp (
    .clk                (clk_dp),
    .rst                (rst),
    .subband_push       (subband_push),
    .subband_buffer     (fill_buffer),
    .subband_crb        (subband_crb),
    .subband_prbs       (subband_prbs),
    .subband_mask       (port_mask),
    .subband_tap_set    (subband_tap_set),
    .subband_last       (subband_last),
    .buffer_free        (buffer_free),
    .ls_read            (ls_read),
    .ls_read_buffer     (ls_read_buffer),
    .ls_read_addr       (ls_read_addr),
    .ls_rdata           (ls_read_data),
    .taps_read          (taps_read),
    .taps_read_addr     (taps_read_addr),
    .taps_rdata         (taps_rdata),
    .front_valid        (front_valid),
    .issue              (interp_issue),
    .issue_step         (interp_step),
    .issue_lanes        (interp_lanes),
    .issue_tag          (interp_tag),
    .issue_window       (interp_window),
    .issue_taps         (interp_taps),
    .issue_offset       (interp_offset),
    .fifo_free          (fifo_free),
    .fifo_write_pointer (fifo_write_pointer),
    .reserve            (reserve),
    .reserve_count      (reserve_count),
    .reserve_port       (reserve_port),
    .reserve_sc         (reserve_sc),
    .reserve_last       (reserve_last),
    .busy               (interp_busy)
  );

  assign ls_read_data = ls_read_buffer ? ls1_rdata : ls0_rdata;

  che_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk           (clk_dp),
    .rst           (rst),
    .checks_off    (checks_off),
    .reserve       (reserve),
    .reserve_count (reserve_count),
    .reserve_port  (reserve_port),
    .reserve_sc    (reserve_sc),
    .reserve_last  (reserve_last),
    .free          (fifo_free),
    .write_pointer (fifo_write_pointer),
    .kind          (kind_pipe[2]),
    .step          (step_pipe[2]),
    .tag           (tag_pipe[2]),
    .slot_valid    (slot_valid),
    .result_re     (result_re),
    .result_im     (result_im),
    .est_ready     (est_ready),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_port      (est_port),
    .est_sc        (est_sc),
    .est_last      (est_last),
    .symbol_done   (ev_symbol_done),
    .symbol_count  (symbol_count),
    .busy          (egress_busy)
  );

  // activity
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = kind_pipe[0] != OP_NONE || kind_pipe[1] != OP_NONE || kind_pipe[2] != OP_NONE;
    core_busy     = sequencer_busy || interp_busy || egress_busy || ls_busy || pipeline_busy;
  end

  che_command u_command (
    .clk           (clk_aon),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_mem       (cmd_mem),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .init_req      (init_req),
    .idle          (!core_busy && !fe_busy),
    .hold_start    (hold_start),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .init_busy     (init_busy),
    .active        (command_active),
    .mem_ce        (command_ce),
    .mem_we        (command_we),
    .mem_addr      (command_addr),
    .mem_wdata     (command_wdata),
    .tracker_wdata (command_tracker_wdata),
    .narrow_wdata  (command_narrow_wdata),
    .basis_rdata   (basis_rdata),
    .cov_rdata     (cov_rdata),
    .tracker_rdata (tracker_rdata),
    .taps_rdata    (taps_rdata),
    .ls0_rdata     (ls0_rdata),
    .ls1_rdata     (ls1_rdata)
  );

  // memory ports
  logic         basis_ce;
  logic         basis_we;
  logic [5:0]   basis_addr;
  logic [255:0] basis_wdata;
  logic         cov_ce;
  logic         cov_we;
  logic [7:0]   cov_addr;
  logic [63:0]  cov_wdata;
  logic         tracker_ce;
  logic         tracker_we;
  logic [6:0]   tracker_addr;
  logic [63:0]  tracker_wdata;
  logic         taps_ce;
  logic         taps_we;
  logic [7:0]   taps_addr;
  logic [63:0]  taps_wdata;
  logic [1:0]   ls_ce;
  logic [1:0]   ls_we;
  logic [1:0][7:0]   ls_addr;
  logic [1:0][127:0] ls_wdata;

  always_comb begin
    if (command_active) begin
      basis_ce      = command_ce[0];
      basis_we      = command_we[0];
      basis_addr    = command_addr[5:0];
      basis_wdata   = command_wdata;
      cov_ce        = command_ce[1];
      cov_we        = command_we[1];
      cov_addr      = command_addr;
      cov_wdata     = command_narrow_wdata;
      tracker_ce    = command_ce[2];
      tracker_we    = command_we[2];
      tracker_addr  = command_addr[6:0];
      tracker_wdata = command_tracker_wdata;
      taps_ce       = command_ce[3];
      taps_we       = command_we[3];
      taps_addr     = command_addr;
      taps_wdata    = command_narrow_wdata;
    end else begin
      basis_ce      = seq_basis_ce;
      basis_we      = seq_basis_we;
      basis_addr    = seq_basis_addr;
      basis_wdata   = seq_basis_wdata;
      cov_ce        = seq_cov_ce;
      cov_we        = seq_cov_we;
      cov_addr      = seq_cov_addr;
      cov_wdata     = seq_cov_wdata;
      tracker_ce    = seq_tracker_ce;
      tracker_we    = seq_tracker_we;
      tracker_addr  = seq_tracker_addr;
      tracker_wdata = seq_tracker_wdata;
      taps_ce       = taps_read;
      taps_we       = 1'b0;
      taps_addr     = taps_read_addr;
      taps_wdata    = '0;
    end

    // the LS unit writes the buffer being filled, the interpolator reads the other one
    for (int b = 0; b < 2; b++) begin
      if (command_active) begin
        ls_ce[b]    = command_ce[4 + b];
        ls_we[b]    = command_we[4 + b];
        ls_addr[b]  = command_addr;
        ls_wdata[b] = command_wdata[127:0];
      end else if (ls_write && fill_buffer == 1'(b)) begin
        ls_ce[b]    = 1'b1;
        ls_we[b]    = 1'b1;
        ls_addr[b]  = ls_write_addr;
        ls_wdata[b] = ls_write_data;
      end else begin
        ls_ce[b]    = ls_read && ls_read_buffer == 1'(b);
        ls_we[b]    = 1'b0;
        ls_addr[b]  = ls_read_addr;
        ls_wdata[b] = ls_write_data;
      end
    end
  end

  // the LS unit and the interpolator never meet on one buffer
  assert property (@(posedge clk_dp) disable iff (checks_off)
    !(ls_write && ls_read && fill_buffer == ls_read_buffer));

  che_sram_basis u_basis (
    .clk   (clk_mem),
    .ce    (basis_ce),
    .we    (basis_we),
    .addr  (basis_addr),
    .wdata (basis_wdata),
    .rdata (basis_rdata)
  );

  che_sram_cov u_cov (
    .clk        (clk_mem),
    .checks_off (checks_off),
    .ce         (cov_ce),
    .we         (cov_we),
    .addr       (cov_addr),
    .wdata      (cov_wdata),
    .rdata      (cov_rdata)
  );

  che_sram_tracker u_tracker (
    .clk   (clk_mem),
    .ce    (tracker_ce),
    .we    (tracker_we),
    .addr  (tracker_addr),
    .wdata (tracker_wdata),
    .rdata (tracker_rdata)
  );

  che_sram_taps u_taps (
    .clk   (clk_mem),
    .ce    (taps_ce),
    .we    (taps_we),
    .addr  (taps_addr),
    .wdata (taps_wdata),
    .rdata (taps_rdata)
  );

  che_sram_ls u_ls0 (
    .clk   (clk_mem),
    .ce    (ls_ce[0]),
    .we    (ls_we[0]),
    .addr  (ls_addr[0]),
    .wdata (ls_wdata[0]),
    .rdata (ls0_rdata)
  );

  che_sram_ls u_ls1 (
    .clk   (clk_mem),
    .ce    (ls_ce[1]),
    .we    (ls_we[1]),
    .addr  (ls_addr[1]),
    .wdata (ls_wdata[1]),
    .rdata (ls1_rdata)
  );

endmodule
