// Front end of che: pilot and timer ports, symbol control, descrambling and the corner-turn.
// The timer capture and the start queue run on the always-on clock, everything else on the
// front-end clock, which the top may stop while fe_busy and start_pending are both low.
module che_ingress (
  input  logic          clk_fe,
  input  logic          clk_aon,
  input  logic          rst,
  input  logic          checks_off,

  // pilot port
  input  logic          pilot_valid,
  output logic          pilot_ready,
  input  logic [95:0]   pilot_data,
  input  logic          pilot_first,
  input  logic [4:0]    pilot_slot,
  input  logic [3:0]    pilot_symbol,

  // timer port
  input  logic          tmr_sym_start,
  input  logic [4:0]    tmr_slot,
  input  logic [3:0]    tmr_symbol,
  input  logic [15:0]   tmr_n_id,
  input  logic          tmr_n_scid,
  input  logic [3:0]    tmr_port_mask,
  input  logic          tmr_cdm_groups,
  input  logic [8:0]    tmr_prb_start,
  input  logic [8:0]    tmr_n_prb,

  // control and status
  input  logic          cfg_enable,
  input  logic [2:0]    cfg_cov_k,
  input  logic [2:0]    cfg_track_kt,
  input  logic [1:0]    cfg_tap_set,
  input  logic          hold_start,
  output logic          ev_start_dropped,
  output logic          ev_start_rejected,
  output logic          ev_pilot_error,
  output logic          ev_tag_error,
  output logic          fe_busy,
  output logic          start_pending,

  // records to the core
  output logic          prb_valid,
  input  logic          prb_release,
  output logic          prb_kind,
  output logic [8:0]    prb_crb,
  output logic          prb_first,
  output logic [1247:0] prb_z,
  output logic [127:0]  prb_x,
  output logic [3:0]    sym_port_mask,
  output logic          sym_cdm_groups,
  output logic [8:0]    sym_prb_start,
  output logic [8:0]    sym_n_prb,
  output logic [2:0]    sym_cov_k,
  output logic [2:0]    sym_track_kt,
  output logic [1:0]    sym_tap_set
);

  // start queue
  logic        start_waiting;
  logic        begin_toggle;
  logic        front_idle;
  logic [4:0]  queue_slot;
  logic [3:0]  queue_symbol;
  logic [15:0] queue_n_id;
  logic        queue_n_scid;
  logic [3:0]  queue_port_mask;
  logic        queue_cdm_groups;
  logic [8:0]  queue_prb_start;
  logic [8:0]  queue_n_prb;
  logic [8:0]  queue_prb_end;
  logic [11:0] queue_re_count;

  che_start_ctrl u_start (
    .clk               (clk_aon),
    .rst               (rst),
    .checks_off        (checks_off),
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
    .begin_toggle      (begin_toggle),
    .front_idle        (front_idle),
    .start_waiting     (start_waiting),
    .start_pending     (start_pending),
    .queue_slot        (queue_slot),
    .queue_symbol      (queue_symbol),
    .queue_n_id        (queue_n_id),
    .queue_n_scid      (queue_n_scid),
    .queue_port_mask   (queue_port_mask),
    .queue_cdm_groups  (queue_cdm_groups),
    .queue_prb_start   (queue_prb_start),
    .queue_n_prb       (queue_n_prb),
    .queue_prb_end     (queue_prb_end),
    .queue_re_count    (queue_re_count),
    .ev_start_dropped  (ev_start_dropped),
    .ev_start_rejected (ev_start_rejected)
  );

  // pilot port
  logic        head_valid;
  logic [95:0] head_data;
  logic        head_first;
  logic [8:0]  head_tag;
  logic        pop;
  logic        pop_discard;
  logic        open_next;
  logic        begin_symbol;

  che_pilot_port u_port (
    .clk            (clk_fe),
    .rst            (rst),
    .pilot_valid    (pilot_valid),
    .pilot_ready    (pilot_ready),
    .pilot_data     (pilot_data),
    .pilot_first    (pilot_first),
    .pilot_slot     (pilot_slot),
    .pilot_symbol   (pilot_symbol),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_first     (head_first),
    .head_tag       (head_tag),
    .pop            (pop),
    .pop_discard    (pop_discard),
    .open_next      (open_next),
    .begin_symbol   (begin_symbol),
    .begin_re_count (queue_re_count)
  );

  // symbol control
  logic         room;
  logic         ctrl_busy;
  logic         symbol_load;
  logic [3:0]   symbol_port_mask;
  logic         symbol_cdm_groups;
  logic [8:0]   symbol_prb_start;
  logic [8:0]   symbol_n_prb;
  logic [2:0]   symbol_cov_k;
  logic [2:0]   symbol_track_kt;
  logic [1:0]   symbol_tap_set;
  logic         token_valid;
  logic         token_end;
  logic [3:0]   token_slot;
  logic         token_group;
  logic         token_second;
  logic [1:0]   token_pair;
  logic         token_prb_last;
  logic         token_symbol_last;
  logic [8:0]   token_crb;
  logic         token_prb_first;
  logic [103:0] token_z;

  che_pilot_ctrl u_ctrl (
    .clk               (clk_fe),
    .rst               (rst),
    .start_waiting     (start_waiting),
    .queue_slot        (queue_slot),
    .queue_symbol      (queue_symbol),
    .queue_n_id        (queue_n_id),
    .queue_n_scid      (queue_n_scid),
    .queue_port_mask   (queue_port_mask),
    .queue_cdm_groups  (queue_cdm_groups),
    .queue_prb_start   (queue_prb_start),
    .queue_n_prb       (queue_n_prb),
    .queue_prb_end     (queue_prb_end),
    .hold_start        (hold_start),
    .cfg_cov_k         (cfg_cov_k),
    .cfg_track_kt      (cfg_track_kt),
    .cfg_tap_set       (cfg_tap_set),
    .begin_symbol      (begin_symbol),
    .begin_toggle      (begin_toggle),
    .idle              (front_idle),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_first        (head_first),
    .head_tag          (head_tag),
    .pop               (pop),
    .pop_discard       (pop_discard),
    .open_next         (open_next),
    .room              (room),
    .symbol_load       (symbol_load),
    .sym_port_mask     (symbol_port_mask),
    .sym_cdm_groups    (symbol_cdm_groups),
    .sym_prb_start     (symbol_prb_start),
    .sym_n_prb         (symbol_n_prb),
    .sym_cov_k         (symbol_cov_k),
    .sym_track_kt      (symbol_track_kt),
    .sym_tap_set       (symbol_tap_set),
    .token_valid       (token_valid),
    .token_end         (token_end),
    .token_slot        (token_slot),
    .token_group       (token_group),
    .token_second      (token_second),
    .token_pair        (token_pair),
    .token_prb_last    (token_prb_last),
    .token_symbol_last (token_symbol_last),
    .token_crb         (token_crb),
    .token_prb_first   (token_prb_first),
    .token_z           (token_z),
    .busy              (ctrl_busy),
    .ev_pilot_error    (ev_pilot_error),
    .ev_tag_error      (ev_tag_error)
  );

  // U and tracker input
  logic [127:0] x;

  che_pilot_sums u_sums (
    .clk            (clk_fe),
    .rst            (rst),
    .token_valid    (token_valid),
    .token_end      (token_end),
    .token_group    (token_group),
    .token_second   (token_second),
    .token_pair     (token_pair),
    .token_prb_last (token_prb_last),
    .token_z        (token_z),
    .x              (x)
  );

  // corner-turn and records
  logic turn_busy;

  che_corner_turn u_turn (
    .clk               (clk_fe),
    .rst               (rst),
    .checks_off        (checks_off),
    .symbol_load       (symbol_load),
    .symbol_port_mask  (symbol_port_mask),
    .symbol_cdm_groups (symbol_cdm_groups),
    .symbol_prb_start  (symbol_prb_start),
    .symbol_n_prb      (symbol_n_prb),
    .symbol_cov_k      (symbol_cov_k),
    .symbol_track_kt   (symbol_track_kt),
    .symbol_tap_set    (symbol_tap_set),
    .token_valid       (token_valid),
    .token_end         (token_end),
    .token_slot        (token_slot),
    .token_prb_last    (token_prb_last),
    .token_symbol_last (token_symbol_last),
    .token_crb         (token_crb),
    .token_prb_first   (token_prb_first),
    .token_z           (token_z),
    .x                 (x),
    .room              (room),
    .busy              (turn_busy),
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

  assign fe_busy = ctrl_busy || turn_busy;

endmodule
