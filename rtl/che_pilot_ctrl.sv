// Front-end symbol control: begins a waiting symbol, checks pilot_first and the pilot tag, counts
// REs and PRBs, and issues one token a cycle to the corner-turn: an RE with its descrambled
// pilots, or the END of a symbol (after its last PRB, or at an abort). A pilot that is not taken
// stays at the head of the port for the next symbol.
module che_pilot_ctrl (
  input  logic         clk,
  input  logic         rst,

  // waiting start and configuration
  input  logic         start_waiting,
  input  logic [4:0]   queue_slot,
  input  logic [3:0]   queue_symbol,
  input  logic [15:0]  queue_n_id,
  input  logic         queue_n_scid,
  input  logic [3:0]   queue_port_mask,
  input  logic         queue_cdm_groups,
  input  logic [8:0]   queue_prb_start,
  input  logic [8:0]   queue_n_prb,
  input  logic [8:0]   queue_prb_end,
  input  logic         hold_start,
  input  logic [2:0]   cfg_cov_k,
  input  logic [2:0]   cfg_track_kt,
  input  logic [1:0]   cfg_tap_set,
  output logic         begin_symbol,
  output logic         begin_toggle,
  output logic         idle,

  // head of the pilot port
  input  logic         head_valid,
  input  logic [95:0]  head_data,
  input  logic         head_first,
  input  logic [8:0]   head_tag,
  output logic         pop,
  output logic         pop_discard,
  output logic         open_next,

  // corner-turn
  input  logic         room,
  output logic         symbol_load,
  output logic [3:0]   sym_port_mask,
  output logic         sym_cdm_groups,
  output logic [8:0]   sym_prb_start,
  output logic [8:0]   sym_n_prb,
  output logic [2:0]   sym_cov_k,
  output logic [2:0]   sym_track_kt,
  output logic [1:0]   sym_tap_set,
  output logic         token_valid,
  output logic         token_end,
  output logic [3:0]   token_slot,
  output logic         token_group,
  output logic         token_second,
  output logic [1:0]   token_pair,
  output logic         token_prb_last,
  output logic         token_symbol_last,
  output logic [8:0]   token_crb,
  output logic         token_prb_first,
  output logic [103:0] token_z,

  output logic         busy,
  output logic         ev_pilot_error,
  output logic         ev_tag_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_FIRST = 2'd1;
  localparam logic [1:0] INSIDE = 2'd2;

  logic [1:0] state;
  logic       skip;
  logic       first_token;
  logic [8:0] tag;
  logic [8:0] crb_last;
  logic [3:0] re;
  logic [8:0] crb;

  // Gold generator
  logic gold_ready;
  logic gold_busy;
  logic c_even;
  logic c_odd;
  logic advance;

  che_gold u_gold (
    .clk          (clk),
    .rst          (rst),
    .begin_symbol (begin_symbol),
    .slot         (queue_slot),
    .symbol       (queue_symbol),
    .n_id         (queue_n_id),
    .n_scid       (queue_n_scid),
    .prb_start    (queue_prb_start),
    .advance      (advance),
    .ready        (gold_ready),
    .busy         (gold_busy),
    .c_even       (c_even),
    .c_odd        (c_odd)
  );

  // begin
  assign begin_symbol = state == IDLE && start_waiting && !hold_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      begin_toggle <= 1'b0;
    end else if (begin_symbol) begin
      begin_toggle <= !begin_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
      crb_last <= '0;
      sym_port_mask <= '0;
      sym_cdm_groups <= 1'b0;
      sym_prb_start <= '0;
      sym_n_prb <= '0;
      sym_cov_k <= '0;
      sym_track_kt <= '0;
      sym_tap_set <= '0;
    end else if (begin_symbol) begin
      tag <= {queue_slot, queue_symbol};
      crb_last <= queue_prb_end - 9'd1;
      sym_port_mask <= queue_port_mask;
      sym_cdm_groups <= queue_cdm_groups;
      sym_prb_start <= queue_prb_start;
      sym_n_prb <= queue_n_prb;
      sym_cov_k <= cfg_cov_k;
      sym_track_kt <= cfg_track_kt;
      sym_tap_set <= cfg_tap_set;
    end
  end

  // decision on the head pilot
  logic [8:0] distance;
  logic       act;
  logic       prb_last;
  logic       symbol_last;
  logic       take_re;
  logic       abort;
  logic       pilot_error;
  logic       tag_error;

  assign distance = head_tag - tag;
  assign act = state != IDLE && head_valid && gold_ready && room;
  assign prb_last = re == (sym_cdm_groups ? 4'd11 : 4'd5);
  assign symbol_last = prb_last && crb == crb_last;

  always_comb begin
    take_re = 1'b0;
    pop_discard = 1'b0;
    abort = 1'b0;
    pilot_error = 1'b0;
    tag_error = 1'b0;
    if (act && state == WAIT_FIRST) begin
      if (!head_first) begin
        pop_discard = 1'b1;
        pilot_error = !skip;
      end else if (distance == 9'd0) begin
        take_re = 1'b1;
      end else if (distance[8]) begin
        pop_discard = 1'b1;
        tag_error = 1'b1;
      end else begin
        abort = 1'b1;
        tag_error = 1'b1;
      end
    end else if (act && state == INSIDE) begin
      if (!head_first) begin
        take_re = 1'b1;
      end else begin
        abort = 1'b1;
        pilot_error = 1'b1;
      end
    end
  end

  assign pop = take_re || pop_discard;
  assign advance = take_re && (re[0] || !sym_cdm_groups);

  // state
  logic [1:0] state_next;

  always_comb begin
    state_next = state;
    if (begin_symbol) begin
      state_next = WAIT_FIRST;
    end else if (abort || (take_re && symbol_last)) begin
      state_next = IDLE;
    end else if (take_re) begin
      state_next = INSIDE;
    end
  end

  assign open_next = state_next != IDLE;
  assign idle = state == IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= 1'b0;
    end else if (begin_symbol || take_re) begin
      skip <= 1'b0;
    end else if (tag_error && pop_discard) begin
      skip <= 1'b1;
    end
  end

  // RE and PRB counters
  always_ff @(posedge clk) begin
    if (rst) begin
      re <= '0;
      crb <= '0;
    end else if (begin_symbol) begin
      re <= '0;
      crb <= queue_prb_start;
    end else if (take_re) begin
      re <= prb_last ? 4'd0 : re + 4'd1;
      crb <= prb_last ? crb + 9'd1 : crb;
    end
  end

  // The corner-turn takes the symbol's fields with its first token.
  logic issue;

  assign issue = take_re || abort;
  assign symbol_load = issue && first_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_token <= 1'b0;
    end else if (begin_symbol) begin
      first_token <= 1'b1;
    end else if (issue) begin
      first_token <= 1'b0;
    end
  end

  // token register
  logic [103:0] z;

  che_descrambler u_descrambler (
    .pilot  (head_data),
    .c_even (c_even),
    .c_odd  (c_odd),
    .z      (z)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_end <= 1'b0;
      token_slot <= '0;
      token_group <= 1'b0;
      token_second <= 1'b0;
      token_pair <= '0;
      token_prb_last <= 1'b0;
      token_symbol_last <= 1'b0;
      token_crb <= '0;
      token_prb_first <= 1'b0;
    end else if (issue) begin
      token_end <= abort;
      token_slot <= re;
      token_group <= sym_cdm_groups && re[0];
      token_second <= sym_cdm_groups ? re[1] : re[0];
      token_pair <= sym_cdm_groups ? re[3:2] : re[2:1];
      token_prb_last <= prb_last;
      token_symbol_last <= symbol_last;
      token_crb <= crb;
      token_prb_first <= crb == sym_prb_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_z <= '0;
    end else if (take_re) begin
      token_z <= z;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_pilot_error <= 1'b0;
      ev_tag_error <= 1'b0;
    end else begin
      ev_pilot_error <= pilot_error;
      ev_tag_error <= tag_error;
    end
  end

  assign busy = state != IDLE || gold_busy || token_valid || ev_pilot_error || ev_tag_error;

endmodule
