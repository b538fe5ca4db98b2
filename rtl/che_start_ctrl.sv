// Timer port registers, start checks and the one-deep start queue, on the always-on clock.
// The front end takes the waiting start by toggling begin_toggle on its own (gated) clock, and
// we free the queue when we see the toggle, so a start is never lost while that clock is stopped.
// A start accepted while the front end is idle is the symbol about to run, not a waiting one, so
// the next start goes into a second entry until the front end has taken the first.
module che_start_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        checks_off,

  input  logic        tmr_sym_start,
  input  logic [4:0]  tmr_slot,
  input  logic [3:0]  tmr_symbol,
  input  logic [15:0] tmr_n_id,
  input  logic        tmr_n_scid,
  input  logic [3:0]  tmr_port_mask,
  input  logic        tmr_cdm_groups,
  input  logic [8:0]  tmr_prb_start,
  input  logic [8:0]  tmr_n_prb,

  input  logic        cfg_enable,
  input  logic        begin_toggle,
  input  logic        front_idle,

  output logic        start_waiting,
  output logic        start_pending,
  output logic [4:0]  queue_slot,
  output logic [3:0]  queue_symbol,
  output logic [15:0] queue_n_id,
  output logic        queue_n_scid,
  output logic [3:0]  queue_port_mask,
  output logic        queue_cdm_groups,
  output logic [8:0]  queue_prb_start,
  output logic [8:0]  queue_n_prb,
  output logic [8:0]  queue_prb_end,
  output logic [11:0] queue_re_count,

  output logic        ev_start_dropped,
  output logic        ev_start_rejected
);

  // timer port registers
  logic        start_q;
  logic [4:0]  slot_q;
  logic [3:0]  symbol_q;
  logic [15:0] n_id_q;
  logic        n_scid_q;
  logic [3:0]  port_mask_q;
  logic        cdm_groups_q;
  logic [8:0]  prb_start_q;
  logic [8:0]  n_prb_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      slot_q <= '0;
      symbol_q <= '0;
      n_id_q <= '0;
      n_scid_q <= 1'b0;
      port_mask_q <= '0;
      cdm_groups_q <= 1'b0;
      prb_start_q <= '0;
      n_prb_q <= '0;
    end else begin
      start_q <= tmr_sym_start;
      slot_q <= tmr_slot;
      symbol_q <= tmr_symbol;
      n_id_q <= tmr_n_id;
      n_scid_q <= tmr_n_scid;
      port_mask_q <= tmr_port_mask;
      cdm_groups_q <= tmr_cdm_groups;
      prb_start_q <= tmr_prb_start;
      n_prb_q <= tmr_n_prb;
    end
  end

  // start checks
  logic [9:0] prb_end;
  logic       start_ok;
  logic       start_seen;

  assign prb_end = {1'b0, prb_start_q} + {1'b0, n_prb_q};
  assign start_ok = n_prb_q != 9'd0
                    && prb_end <= 10'd273
                    && port_mask_q != 4'd0
                    && (cdm_groups_q || port_mask_q[3:2] == 2'b00);
  assign start_seen = start_q && cfg_enable;

  // entry fields
  logic [11:0] re_count;

  assign re_count = cdm_groups_q ? {n_prb_q, 3'b0} + {1'b0, n_prb_q, 2'b0} : {1'b0, n_prb_q, 2'b0} + {2'b0, n_prb_q, 1'b0};

  // queue
  logic queue_valid;
  logic next_valid;
  logic seen_toggle;
  logic queue_taken;
  logic accept;
  logic move_up;
  logic queue_start;
  logic next_start;
  logic queue_load;

  assign queue_taken = begin_toggle != seen_toggle;
  assign accept = start_seen && start_ok;
  assign move_up = queue_taken && next_valid;
  assign queue_start = accept && (!queue_valid || (queue_taken && !next_valid));
  assign next_start = accept && queue_valid && !queue_taken && !next_valid && front_idle;
  assign queue_load = queue_start || move_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= begin_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (queue_load) begin
      queue_valid <= 1'b1;
    end else if (queue_taken) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (next_start) begin
      next_valid <= 1'b1;
    end else if (queue_taken) begin
      next_valid <= 1'b0;
    end
  end

  // second entry
  logic [4:0]  next_slot;
  logic [3:0]  next_symbol;
  logic [15:0] next_n_id;
  logic        next_n_scid;
  logic [3:0]  next_port_mask;
  logic        next_cdm_groups;
  logic [8:0]  next_prb_start;
  logic [8:0]  next_n_prb;
  logic [8:0]  next_prb_end;
  logic [11:0] next_re_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= '0;
      next_symbol <= '0;
      next_n_id <= '0;
      next_n_scid <= 1'b0;
      next_port_mask <= '0;
      next_cdm_groups <= 1'b0;
      next_prb_start <= '0;
      next_n_prb <= '0;
      next_prb_end <= '0;
      next_re_count <= '0;
    end else if (next_start) begin
      next_slot <= slot_q;
      next_symbol <= symbol_q;
      next_n_id <= n_id_q;
      next_n_scid <= n_scid_q;
      next_port_mask <= port_mask_q;
      next_cdm_groups <= cdm_groups_q;
      next_prb_start <= prb_start_q;
      next_n_prb <= n_prb_q;
      next_prb_end <= prb_end[8:0];
      next_re_count <= re_count;
    end
  end

  // head entry, from the second entry when it moves up
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_slot <= '0;
      queue_symbol <= '0;
      queue_n_id <= '0;
      queue_n_scid <= 1'b0;
      queue_port_mask <= '0;
      queue_cdm_groups <= 1'b0;
      queue_prb_start <= '0;
      queue_n_prb <= '0;
      queue_prb_end <= '0;
      queue_re_count <= '0;
    end else if (move_up) begin
      queue_slot <= next_slot;
      queue_symbol <= next_symbol;
      queue_n_id <= next_n_id;
      queue_n_scid <= next_n_scid;
      queue_port_mask <= next_port_mask;
      queue_cdm_groups <= next_cdm_groups;
      queue_prb_start <= next_prb_start;
      queue_n_prb <= next_n_prb;
      queue_prb_end <= next_prb_end;
      queue_re_count <= next_re_count;
    end else if (queue_start) begin
      queue_slot <= slot_q;
      queue_symbol <= symbol_q;
      queue_n_id <= n_id_q;
      queue_n_scid <= n_scid_q;
      queue_port_mask <= port_mask_q;
      queue_cdm_groups <= cdm_groups_q;
      queue_prb_start <= prb_start_q;
      queue_n_prb <= n_prb_q;
      queue_prb_end <= prb_end[8:0];
      queue_re_count <= re_count;
    end
  end

  assign start_waiting = queue_valid && !queue_taken;
  assign start_pending = queue_valid;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_start_rejected <= 1'b0;
      ev_start_dropped <= 1'b0;
    end else begin
      ev_start_rejected <= start_seen && !start_ok;
      ev_start_dropped <= accept && !queue_start && !next_start;
    end
  end

  // The front end toggles only while this start waits, so begin_toggle never moves twice before
  // seen_toggle follows it.
  always_ff @(posedge clk) begin
    if (!checks_off) begin
      assert (!queue_taken || queue_valid);
      assert (!next_valid || queue_valid);
    end
  end

endmodule
