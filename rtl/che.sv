// Furka-CHE DMRS channel estimator, top level: resets, root clock gates, front end, core and
// register file.
module che #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // pilots
  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [95:0]  pilot_data,
  input  logic         pilot_first,
  input  logic [4:0]   pilot_slot,
  input  logic [3:0]   pilot_symbol,

  // estimates
  output logic         est_valid,
  input  logic         est_ready,
  output logic [127:0] est_data,
  output logic [1:0]   est_port,
  output logic [11:0]  est_sc,
  output logic         est_last,

  // modem timer
  input  logic         tmr_sym_start,
  input  logic [4:0]   tmr_slot,
  input  logic [3:0]   tmr_symbol,
  input  logic [15:0]  tmr_n_id,
  input  logic         tmr_n_scid,
  input  logic [3:0]   tmr_port_mask,
  input  logic         tmr_cdm_groups,
  input  logic [8:0]   tmr_prb_start,
  input  logic [8:0]   tmr_n_prb,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

  // resets
  logic core_ready;
  logic core_rst;
  logic apb_ready;
  logic apb_rst;

  che_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ready     (core_ready),
    .rst       (core_rst)
  );

  che_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .ready     (apb_ready),
    .rst       (apb_rst)
  );

  // Assertions in the core wait until the port reset has reached every register. core_rst alone
  // can't hold them off, because its register is random until the reset arrives, so the guard
  // also follows the port and a flag that only simulation starts at zero.
  bit   core_reset_seen = 1'b0;
  logic core_checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign core_checks_off = !core_reset_seen || !rst_n || core_rst;

  // root clock gates
  logic clk_fe;
  logic clk_dp;
  logic clk_mem;
  logic clk_aon;
  logic gate_test;
  logic start_pending;
  logic fe_busy;
  logic core_busy;
  logic init_busy;
  logic request_active;

  assign gate_test = scan_en || test_mode;

  assert property (@(posedge clk) disable iff (core_checks_off) !scan_en && !test_mode |-> !gate_test);

  che_root_gates u_root_gates (
    .clk            (clk),
    .rst            (core_rst),
    .checks_off     (core_checks_off),
    .test_en        (gate_test),
    .start_pending  (start_pending),
    .fe_busy        (fe_busy),
    .core_busy      (core_busy),
    .init_busy      (init_busy),
    .request_active (request_active),
    .clk_fe         (clk_fe),
    .clk_dp         (clk_dp),
    .clk_mem        (clk_mem),
    .clk_aon        (clk_aon)
  );

  // configuration, commands and status
  logic         cfg_enable;
  logic [2:0]   cfg_cov_k;
  logic [2:0]   cfg_track_kt;
  logic [1:0]   cfg_tap_set;
  logic         cmd_valid;
  logic         cmd_write;
  logic [2:0]   cmd_mem;
  logic [7:0]   cmd_addr;
  logic [255:0] cmd_wdata;
  logic         init_req;
  logic         cmd_done;
  logic [255:0] cmd_rdata;
  logic         ev_start_dropped;
  logic         ev_start_rejected;
  logic         ev_pilot_error;
  logic         ev_tag_error;
  logic [7:0]   trk_latency_last;
  logic [7:0]   trk_latency_max;
  logic [15:0]  symbol_count;
  logic         core_hold_start;
  logic         hold_start;

  // A start waits while the core side holds a command or an initialization, so that one seen
  // before the start runs first.
  assign hold_start = core_hold_start || request_active;

  // PRB records
  logic          prb_valid;
  logic          prb_release;
  logic          prb_kind;
  logic [8:0]    prb_crb;
  logic          prb_first;
  logic [1247:0] prb_z;
  logic [127:0]  prb_x;
  logic [3:0]    sym_port_mask;
  logic          sym_cdm_groups;
  logic [8:0]    sym_prb_start;
  logic [8:0]    sym_n_prb;
  logic [2:0]    sym_cov_k;
  logic [2:0]    sym_track_kt;
  logic [1:0]    sym_tap_set;

  che_ingress u_ingress (
    .clk_fe            (clk_fe),
    .clk_aon           (clk_aon),
    .rst               (core_rst),
    .checks_off        (core_checks_off),
    .pilot_valid       (pilot_valid),
    .pilot_ready       (pilot_ready),
    .pilot_data        (pilot_data),
    .pilot_first       (pilot_first),
    .pilot_slot        (pilot_slot),
    .pilot_symbol      (pilot_symbol),
    .tmr_sym_start     (tmr_sym_start),
    .tmr_slot          (tmr_slot),
    .tmr_symbol        (tmr_symbol),
    .tmr_n_id          (tmr_n_id),
    .tmr_n_scid        (tmr_n_scid),
    .tmr_port_mask     (tmr_port_mask),
    .tmr_cdm_groups    (tmr_cdm_groups),
    .tmr_prb_start     (tmr_prb_start),
    .tmr_n_prb         (tmr_n_prb),
    .cfg_enable        (cfg_enable),
    .cfg_cov_k         (cfg_cov_k),
    .cfg_track_kt      (cfg_track_kt),
    .cfg_tap_set       (cfg_tap_set),
    .hold_start        (hold_start),
    .ev_start_dropped  (ev_start_dropped),
    .ev_start_rejected (ev_start_rejected),
    .ev_pilot_error    (ev_pilot_error),
    .ev_tag_error      (ev_tag_error),
    .fe_busy           (fe_busy),
    .start_pending     (start_pending),
    .prb_valid         (prb_valid),
    .prb_release       (prb_release),
    .prb_kind          (prb_kind),
    .prb_crb           (prb_crb),
    .prb_first         (prb_first),
    .prb_z             (prb_z),
    .prb_x             (prb_x),
    .sym_port_mask     (sym_port_mask),
    .sym_cdm_groups    (sym_cdm_groups),
    .sym_prb_start     (sym_prb_start),
    .sym_n_prb         (sym_n_prb),
    .sym_cov_k         (sym_cov_k),
    .sym_track_kt      (sym_track_kt),
    .sym_tap_set       (sym_tap_set)
  );

  che_core #(
    .LANES (LANES)
  ) u_core (
    .clk_dp           (clk_dp),
    .clk_mem          (clk_mem),
    .clk_aon          (clk_aon),
    .rst              (core_rst),
    .checks_off       (core_checks_off),
    .prb_valid        (prb_valid),
    .prb_release      (prb_release),
    .prb_kind         (prb_kind),
    .prb_crb          (prb_crb),
    .prb_first        (prb_first),
    .prb_z            (prb_z),
    .prb_x            (prb_x),
    .sym_port_mask    (sym_port_mask),
    .sym_cdm_groups   (sym_cdm_groups),
    .sym_prb_start    (sym_prb_start),
    .sym_n_prb        (sym_n_prb),
    .sym_cov_k        (sym_cov_k),
    .sym_track_kt     (sym_track_kt),
    .sym_tap_set      (sym_tap_set),
    .fe_busy          (fe_busy),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .est_data         (est_data),
    .est_port         (est_port),
    .est_sc           (est_sc),
    .est_last         (est_last),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_mem          (cmd_mem),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .init_req         (init_req),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .init_busy        (init_busy),
    .core_busy        (core_busy),
    .hold_start       (core_hold_start),
    .trk_latency_last (trk_latency_last),
    .trk_latency_max  (trk_latency_max),
    .symbol_count     (symbol_count),
    .ev_symbol_done   ()
  );

  che_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .pclk              (pclk),
    .prst              (apb_rst),
    .apb_ready         (apb_ready),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk_aon),
    .rst               (core_rst),
    .core_ready        (core_ready),
    .cfg_enable        (cfg_enable),
    .cfg_cov_k         (cfg_cov_k),
    .cfg_track_kt      (cfg_track_kt),
    .cfg_tap_set       (cfg_tap_set),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_mem           (cmd_mem),
    .cmd_addr          (cmd_addr),
    .cmd_wdata         (cmd_wdata),
    .init_req          (init_req),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata),
    .init_busy         (init_busy),
    .request_active    (request_active),
    .ev_start_dropped  (ev_start_dropped),
    .ev_start_rejected (ev_start_rejected),
    .ev_pilot_error    (ev_pilot_error),
    .ev_tag_error      (ev_tag_error),
    .fe_busy           (fe_busy),
    .start_pending     (start_pending),
    .core_busy         (core_busy),
    .trk_latency_last  (trk_latency_last),
    .trk_latency_max   (trk_latency_max),
    .symbol_count      (symbol_count)
  );

endmodule
