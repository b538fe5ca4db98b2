// Corner-turn double buffer and the record hand-off to the core.
// REs are written into the fill buffer by their slot in the PRB. A finished PRB, or the END of a
// symbol, waits in the fill buffer until the presented record is released, and then moves to
// the presented registers in one cycle. The core reads those registers directly.
module che_corner_turn (
  input  logic          clk,
  input  logic          rst,
  input  logic          checks_off,

  // symbol fields, taken with the symbol's first token
  input  logic          symbol_load,
  input  logic [3:0]    symbol_port_mask,
  input  logic          symbol_cdm_groups,
  input  logic [8:0]    symbol_prb_start,
  input  logic [8:0]    symbol_n_prb,
  input  logic [2:0]    symbol_cov_k,
  input  logic [2:0]    symbol_track_kt,
  input  logic [1:0]    symbol_tap_set,

  // tokens
  input  logic          token_valid,
  input  logic          token_end,
  input  logic [3:0]    token_slot,
  input  logic          token_prb_last,
  input  logic          token_symbol_last,
  input  logic [8:0]    token_crb,
  input  logic          token_prb_first,
  input  logic [103:0]  token_z,
  input  logic [127:0]  x,
  output logic          room,
  output logic          busy,

  // records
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

  // fill buffer
  logic [1247:0] fill_z;

  for (genvar s = 0; s < 12; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_z[104*s +: 104] <= '0;
      end else if (token_valid && !token_end && token_slot == s) begin
        fill_z[104*s +: 104] <= token_z;
      end
    end
  end

  // symbol fields of the records being built
  logic [3:0] rec_port_mask;
  logic       rec_cdm_groups;
  logic [8:0] rec_prb_start;
  logic [8:0] rec_n_prb;
  logic [2:0] rec_cov_k;
  logic [2:0] rec_track_kt;
  logic [1:0] rec_tap_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_port_mask <= '0;
      rec_cdm_groups <= 1'b0;
      rec_prb_start <= '0;
      rec_n_prb <= '0;
      rec_cov_k <= '0;
      rec_track_kt <= '0;
      rec_tap_set <= '0;
    end else if (symbol_load) begin
      rec_port_mask <= symbol_port_mask;
      rec_cdm_groups <= symbol_cdm_groups;
      rec_prb_start <= symbol_prb_start;
      rec_n_prb <= symbol_n_prb;
      rec_cov_k <= symbol_cov_k;
      rec_track_kt <= symbol_track_kt;
      rec_tap_set <= symbol_tap_set;
    end
  end

  // A completing token waits one stage for the tracker input sum.
  logic       token_completes;
  logic       done_valid;
  logic       done_end;
  logic       done_symbol_last;
  logic [8:0] done_crb;
  logic       done_first;

  assign token_completes = token_valid && (token_end || token_prb_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= token_completes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_end <= 1'b0;
      done_symbol_last <= 1'b0;
      done_crb <= '0;
      done_first <= 1'b0;
    end else if (token_completes) begin
      done_end <= token_end;
      done_symbol_last <= token_symbol_last;
      done_crb <= token_crb;
      done_first <= token_prb_first;
    end
  end

  // record waiting in the fill buffer
  logic       fill_pending;
  logic       fill_end;
  logic [8:0] fill_crb;
  logic       fill_first;
  logic       end_owed;
  logic       move;

  assign move = fill_pending && !prb_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
    end else if (done_valid) begin
      fill_pending <= 1'b1;
    end else if (move && !end_owed) begin
      fill_pending <= 1'b0;
    end
  end

  // The END after a symbol's last PRB follows in the same fill slot, one past its CRB.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_end <= 1'b0;
      fill_crb <= '0;
      fill_first <= 1'b0;
      end_owed <= 1'b0;
    end else if (done_valid) begin
      fill_end <= done_end;
      fill_crb <= done_crb;
      fill_first <= done_first;
      end_owed <= !done_end && done_symbol_last;
    end else if (move && end_owed) begin
      fill_end <= 1'b1;
      fill_crb <= fill_crb + 9'd1;
      fill_first <= 1'b0;
      end_owed <= 1'b0;
    end
  end

  assign room = !fill_pending && !done_valid && !token_completes;
  assign busy = fill_pending || done_valid || prb_valid;

  // presented record
  always_ff @(posedge clk) begin
    if (rst) begin
      prb_valid <= 1'b0;
    end else if (move) begin
      prb_valid <= 1'b1;
    end else if (prb_release) begin
      prb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_kind <= 1'b0;
      prb_crb <= '0;
      prb_first <= 1'b0;
      sym_port_mask <= '0;
      sym_cdm_groups <= 1'b0;
      sym_prb_start <= '0;
      sym_n_prb <= '0;
      sym_cov_k <= '0;
      sym_track_kt <= '0;
      sym_tap_set <= '0;
    end else if (move) begin
      prb_kind <= fill_end;
      prb_crb <= fill_crb;
      prb_first <= fill_first;
      sym_port_mask <= rec_port_mask;
      sym_cdm_groups <= rec_cdm_groups;
      sym_prb_start <= rec_prb_start;
      sym_n_prb <= rec_n_prb;
      sym_cov_k <= rec_cov_k;
      sym_track_kt <= rec_track_kt;
      sym_tap_set <= rec_tap_set;
    end
  end

  // prb_z and prb_x load their sources during reset instead of zero. The fill buffer and the
  // sums clear in the first reset cycle, so these clear in the second, and we save a reset gate
  // on each of their 1,376 bits.
  always_ff @(posedge clk) begin
    if (rst || (move && !fill_end)) begin
      prb_z <= fill_z;
      prb_x <= x;
    end
  end

  // A record completes only into an empty fill buffer.
  always_ff @(posedge clk) begin
    if (!checks_off) begin
      assert (!(done_valid && fill_pending));
    end
  end

endmodule
