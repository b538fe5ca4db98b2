// Tracker and covariance state
//
// Holds the subband's basis W and tracker matrix P, the per-PRB intermediates of the tracker
// (M, y, h, q, g, e, D), each lane's u and r, and the covariance accumulators S and the stored
// covariance R of the subband being closed. Tree results are written here by operation and
// output. Two fixed stages sit outside the lanes: the division of P by beta, done as a
// shift-and-add series on D with the reset rule, and the covariance forgetting update.
module che_state
  import che_core_pkg::*;
#(
  parameter int LANES = 3
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        checks_off,

  // results of the tree stage
  input  logic [3:0]                  kind,
  input  logic [3:0]                  step,
  input  logic [LANES-1:0]            slot_valid,
  input  logic [23:0]                 result_re [LANES],
  input  logic [23:0]                 result_im [LANES],
  input  logic [23:0]                 scaled_re [2],
  input  logic [23:0]                 scaled_im [2],
  input  logic signed [SUM_W-1:0]     exact_re [LANES],
  input  logic signed [SUM_W-1:0]     exact_im [LANES],
  input  logic signed [SUM_W-1:0]     all_re,
  input  logic signed [SUM_W-1:0]     all_im,

  // loads and fixed stages
  input  logic                        load_w,
  input  logic [255:0]                basis_word,
  input  logic                        load_p_diagonal,
  input  logic                        load_p_cross,
  input  logic [63:0]                 tracker_word,
  input  logic                        clear_s,
  input  logic                        round_s,
  input  logic [3:0]                  round_s_step,
  input  logic                        update_p_cross,
  input  logic                        update_p_diagonal,
  input  logic [2:0]                  track_kt,
  input  logic                        save_r,
  input  logic                        load_r,
  input  logic [2:0]                  load_r_index,
  input  logic [63:0]                 covariance_word,
  input  logic                        update_r,
  input  logic [2:0]                  update_r_index,
  input  logic [2:0]                  cov_k,

  output logic [31:0]                 w [8],
  output logic [23:0]                 p00,
  output logic [23:0]                 p11,
  output logic [23:0]                 p01_re,
  output logic [23:0]                 p01_im,
  output logic [47:0]                 m [8],
  output logic [31:0]                 y [2],
  output logic [31:0]                 h [2],
  output logic [23:0]                 q,
  output logic [47:0]                 g [2],
  output logic [31:0]                 e [4],
  output logic [S_W-1:0]              s [16],
  output logic [31:0]                 u [2 * LANES],
  output logic [31:0]                 r [4 * LANES],
  output logic [31:0]                 r_saved [4],
  output logic [383:0]                covariance,
  output logic                        r_round_done
);

  localparam int M_PAIRS = (LANES >= 4) ? 2 : 1;
  localparam logic [23:0] P_RESET = 24'd65536;

  function automatic logic [31:0] pack16(input logic [23:0] re, input logic [23:0] im);
    return {im[15:0], re[15:0]};
  endfunction

  // u and r of each lane, u_k at 2 lane + k and r[a] at 4 lane + a
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar k = 0; k < 2; k++) begin : g_u
      always_ff @(posedge clk) begin
        if (rst) begin
          u[2 * l + k] <= '0;
        end else if (slot_valid[l] && kind == OP_U && step == 4'(4 * k + 3)) begin
          u[2 * l + k] <= pack16(result_re[l], result_im[l]);
        end
      end
    end

    for (genvar a = 0; a < 4; a++) begin : g_r
      always_ff @(posedge clk) begin
        if (rst) begin
          r[4 * l + a] <= '0;
        end else if (slot_valid[l] && kind == OP_R && step == 4'(2 * a + 1)) begin
          r[4 * l + a] <= pack16(result_re[l], result_im[l]);
        end
      end
    end
  end

  // r of the last lane, kept for a pair that spans two rounds; with an even lane count no pair
  // does
  for (genvar a = 0; a < 4; a++) begin : g_saved
    if (LANES % 2 == 1) begin : g_odd
      always_ff @(posedge clk) begin
        if (rst) begin
          r_saved[a] <= '0;
        end else if (save_r) begin
          r_saved[a] <= r[4 * (LANES - 1) + a];
        end
      end
    end else begin : g_even
      assign r_saved[a] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_round_done <= 1'b0;
    end else begin
      r_round_done <= slot_valid[0] && kind == OP_R && step == 4'd7;
    end
  end

  // covariance accumulators, v0 to v3 the diagonal, then (I, Q) of the upper pairs; step k adds
  // to v(k) for k < 4, else to v(2k - 4) and v(2k - 3)
  function automatic logic [3:0] first_entry(input logic [3:0] k);
    return (k < 4'd4) ? k : 4'(2 * 32'(k) - 4);
  endfunction

  localparam int C_W = 36;

  // The sum of all lanes is registered before it is added, to keep the accumulators out of the
  // tree stage. When a subband closes, the same path rounds S in place to
  // Sr = sat(rnd(S, 4), 24), one step of entries a cycle, by adding 8 and shifting. The step is
  // kept one-hot, so the entry selects and the write enables need no decoder. The first and
  // second selects and the write enables each have their own copy, the second one active low
  // and the enables with the accumulate flag folded in, to keep the loads on each flop low.
  logic                  accumulate;
  logic                  rounding;
  logic [9:0]            accumulate_step;
  logic [9:0]            accumulate_skip;
  logic [9:0]            accumulate_entry;
  logic signed [C_W-1:0] accumulate_re;
  logic signed [C_W-1:0] accumulate_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate       <= 1'b0;
      rounding         <= 1'b0;
      accumulate_entry <= '0;
    end else begin
      accumulate       <= (slot_valid[0] && kind == OP_C) || round_s;
      rounding         <= round_s;
      accumulate_entry <= '0;
      if (round_s) begin
        accumulate_entry <= 10'(1) << round_s_step;
      end else if (slot_valid[0] && kind == OP_C) begin
        accumulate_entry <= 10'(1) << step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_step <= '0;
      accumulate_skip <= '1;
      accumulate_re   <= '0;
      accumulate_im   <= '0;
    end else if (round_s) begin
      accumulate_step <= 10'(1) << round_s_step;
      accumulate_skip <= ~(10'(1) << round_s_step);
      accumulate_re   <= C_W'(8);
      accumulate_im   <= C_W'(8);
    end else if (kind == OP_C) begin
      accumulate_step <= 10'(1) << step;
      accumulate_skip <= ~(10'(1) << step);
      accumulate_re   <= C_W'(all_re);
      accumulate_im   <= C_W'(all_im);
    end
  end

  // Sr saturates when S + 8 leaves the 24-bit range after the shift. We decide that on S
  // itself, alongside the add: S is above the range, at its top with bit 3 set, or at the top
  // of the accumulator, where the add wraps round to the bottom.
  function automatic logic [S_W-1:0] round_24(input logic [S_W-1:0] value,
                                              input logic signed [S_W-1:0] sum);
    logic wrap;
    logic high;
    logic low;
    wrap = !value[S_W-1] && value[S_W-2:3] == '1;
    high = !wrap && !value[S_W-1] && (value[S_W-2:27] != '0 || value[26:3] == '1);
    low  = wrap || (value[S_W-1] && value[S_W-2:27] != '1);
    if (high) begin
      return S_W'(8388607);
    end else if (low) begin
      return S_W'(-8388608);
    end else begin
      return sum >>> 4;
    end
  endfunction

  logic [S_W-1:0]        first_value;
  logic [S_W-1:0]        second_value;
  logic signed [S_W-1:0] first_sum;
  logic signed [S_W-1:0] second_sum;
  logic [S_W-1:0]        first_round;
  logic [S_W-1:0]        second_round;

  always_comb begin
    first_value  = '0;
    second_value = '0;
    for (int k = 0; k < 10; k++) begin
      first_value = first_value | (accumulate_step[k] ? s[first_entry(4'(k))] : '0);
      if (k >= 4) begin
        second_value = second_value | (!accumulate_skip[k] ? s[2 * k - 3] : '0);
      end
    end
    first_sum  = $signed(first_value) + S_W'(accumulate_re);
    second_sum = $signed(second_value) + S_W'(accumulate_im);
    first_round  = round_24(first_value, first_sum);
    second_round = round_24(second_value, second_sum);
  end

  for (genvar v = 0; v < 16; v++) begin : g_accumulator
    localparam int STEP   = (v < 4) ? v : (v + 4) / 2;
    localparam bit SECOND = v >= 4 && v % 2 == 1;

    always_ff @(posedge clk) begin
      if (rst) begin
        s[v] <= '0;
      end else if (clear_s) begin
        s[v] <= '0;
      end else if (accumulate_entry[STEP] && rounding) begin
        s[v] <= SECOND ? second_round : first_round;
      end else if (accumulate_entry[STEP]) begin
        s[v] <= SECOND ? second_sum : first_sum;
      end
    end
  end

  // M, and the covariance mean A while a subband closes
  logic [4:0] m_index [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      m_index[i] = 5'd8;
      if (kind == OP_M) begin
        m_index[i] = 5'(32'(step) * M_PAIRS + i / 2);
      end else if (kind == OP_A && i < 2) begin
        m_index[i] = 5'(2 * 32'(step) + i);
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_m
    logic        write;
    logic [47:0] value;

    always_comb begin
      write = 1'b0;
      value = {result_im[0], result_re[0]};
      for (int i = 0; i < LANES; i++) begin
        if (slot_valid[i] && m_index[i] == 5'(n)) begin
          write = 1'b1;
          if (kind == OP_A) begin
            value = {scaled_im[i % 2], scaled_re[i % 2]};
          end else begin
            value = {result_im[i], result_re[i]};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        m[n] <= '0;
      end else if (write) begin
        m[n] <= value;
      end
    end
  end

  // y, h, q, e, g
  // h1 comes from lane 3 with four lanes or more, else from the first pair in step 5
  localparam int H1_SLOT = (LANES >= 4) ? 3 : 0;
  localparam int H1_STEP = (LANES >= 4) ? 3 : 5;

  always_ff @(posedge clk) begin
    if (rst) begin
      y[0] <= '0;
      y[1] <= '0;
      h[0] <= '0;
    end else if (kind == OP_YH && step == 4'd3) begin
      y[0] <= pack16(result_re[0], result_im[0]);
      y[1] <= pack16(result_re[1], result_im[1]);
      h[0] <= pack16(result_re[2], result_im[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h[1] <= '0;
    end else if (kind == OP_YH && step == 4'(H1_STEP)) begin
      h[1] <= pack16(result_re[H1_SLOT], result_im[H1_SLOT]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= '0;
    end else if (kind == OP_QE && slot_valid[0] && step == 4'd4) begin
      q <= result_re[0];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_e
    always_ff @(posedge clk) begin
      if (rst) begin
        e[a] <= '0;
      end else if (kind == OP_QE && slot_valid[0] && step == 4'(a)) begin
        e[a] <= pack16(result_re[0], result_im[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g[0] <= '0;
      g[1] <= '0;
    end else if (kind == OP_G && slot_valid[0]) begin
      g[0] <= {scaled_im[0], scaled_re[0]};
      g[1] <= {scaled_im[1], scaled_re[1]};
    end
  end

  // D for the division of P. The divider reads its own pair of registers, which hold D01 for
  // the first cycle and D00 and D11 for the second.
  logic signed [SUM_W-1:0] d00;
  logic signed [SUM_W-1:0] d11;
  logic signed [SUM_W-1:0] divide_first;
  logic signed [SUM_W-1:0] divide_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      d00           <= '0;
      d11           <= '0;
      divide_first  <= '0;
      divide_second <= '0;
    end else if (kind == OP_DW && step == 4'd0 && slot_valid[0]) begin
      d00           <= exact_re[0];
      d11           <= exact_re[1];
      divide_first  <= exact_re[2];
      divide_second <= exact_im[2];
    end else if (update_p_cross) begin
      divide_first  <= d00;
      divide_second <= d11;
    end
  end

  // kt one-hot for each divider, the second one active low, and as an index for the limits.
  // They follow the subband fields, which settle long before the first division.
  logic [3:0] divide_kt;
  logic [3:0] divide_kt_low;
  logic [1:0] limit_kt;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_kt     <= 4'b0010;
      divide_kt_low <= 4'b1101;
      limit_kt      <= 2'd1;
    end else begin
      divide_kt     <= {track_kt < 3'd3 || track_kt > 3'd5, track_kt == 3'd5, track_kt == 3'd4,
                        track_kt == 3'd3};
      divide_kt_low <= ~{track_kt < 3'd3 || track_kt > 3'd5, track_kt == 3'd5, track_kt == 3'd4,
                         track_kt == 3'd3};
      limit_kt      <= (track_kt >= 3'd3 && track_kt <= 3'd5) ? 2'(track_kt - 3'd3) : 2'd3;
    end
  end

  // P' = rnd(D * C, 27) with C = 2^(18-3kt) (1 + 2^kt + 2^2kt + 2^3kt), so P' = rnd(T, 9 + 3kt)
  // with T = D (1 + 2^kt + 2^2kt + 2^3kt). We scale T by 2^(18-3kt), so the rounding shift is 27
  // for every kt and only three of the terms depend on it. P01 goes through in the first cycle
  // and P00 and P11 in the second. A D that passes the reset rule below lies within 33 bits,
  // and any other is replaced by the reset value, so the divider takes the lower 33 bits.
  function automatic logic [23:0] divide_beta(input logic signed [SUM_W-1:0] value,
                                              input logic [3:0] kt);
    logic signed [63:0] base;
    logic signed [63:0] first;
    logic signed [63:0] second;
    logic signed [63:0] third;
    logic signed [63:0] total;
    base   = 64'($signed(value[32:0]));
    first  = (kt[0] ? base <<< 9 : '0) | (kt[1] ? base <<< 6 : '0) | (kt[2] ? base <<< 3 : '0)
           | (kt[3] ? base : '0);
    second = (kt[0] ? base <<< 12 : '0) | (kt[1] ? base <<< 10 : '0) | (kt[2] ? base <<< 8 : '0)
           | (kt[3] ? base <<< 6 : '0);
    third  = (kt[0] ? base <<< 15 : '0) | (kt[1] ? base <<< 14 : '0) | (kt[2] ? base <<< 13 : '0)
           | (kt[3] ? base <<< 12 : '0);
    total  = first + second + third + (base <<< 18) + (64'sd1 <<< 26);
    return total[50:27];
  endfunction

  logic [23:0] quotient_first;
  logic [23:0] quotient_second;

  always_comb begin
    quotient_first  = divide_beta(divide_first, divide_kt);
    quotient_second = divide_beta(divide_second, ~divide_kt_low);
  end

  // Reset rule: P is reset when a quotient leaves the 24-bit range or a diagonal quotient is
  // not positive. The quotient rises with D, so we compare D with the limits of each kt
  // instead, while P01 is divided, and the diagonal cycle only selects.
  function automatic longint ceiling(input longint numerator, input longint denominator);
    return (numerator >= 0) ? (numerator + denominator - 1) / denominator
                            : -((-numerator) / denominator);
  endfunction

  // smallest D for a quotient of -2^23 (bound 0), 1 (bound 1) and 2^23 (bound 2)
  function automatic longint reset_limit(input int k, input int bound);
    longint scale;
    longint half;
    longint top;
    scale = 64'sd1 + (64'sd1 <<< k) + (64'sd1 <<< (2 * k)) + (64'sd1 <<< (3 * k));
    half  = 64'sd1 <<< (8 + 3 * k);
    top   = 64'sd1 <<< (32 + 3 * k);
    case (bound)
      0:       return ceiling(-top - half, scale);
      1:       return ceiling(half, scale);
      default: return ceiling(top - half, scale);
    endcase
  endfunction

  logic signed [SUM_W-1:0] limit_low;
  logic signed [SUM_W-1:0] limit_zero;
  logic signed [SUM_W-1:0] limit_high;
  logic                    diagonal_reset;
  logic                    cross_reset;
  logic                    p_reset;

  always_comb begin
    limit_low  = '0;
    limit_zero = '0;
    limit_high = '0;
    for (int k = 3; k <= 6; k++) begin
      if (limit_kt == 2'(k - 3)) begin
        limit_low  = limit_low | SUM_W'(reset_limit(k, 0));
        limit_zero = limit_zero | SUM_W'(reset_limit(k, 1));
        limit_high = limit_high | SUM_W'(reset_limit(k, 2));
      end
    end
    diagonal_reset = d00 < limit_zero || d00 >= limit_high || d11 < limit_zero || d11 >= limit_high;
    cross_reset    = divide_first < limit_low || divide_first >= limit_high
                  || divide_second < limit_low || divide_second >= limit_high;
  end

  logic [23:0] cross_re;
  logic [23:0] cross_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_re <= '0;
      cross_im <= '0;
      p_reset  <= 1'b0;
    end else if (update_p_cross) begin
      cross_re <= quotient_first;
      cross_im <= quotient_second;
      p_reset  <= diagonal_reset || cross_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p00    <= '0;
      p11    <= '0;
      p01_re <= '0;
      p01_im <= '0;
    end else if (load_p_diagonal) begin
      p00 <= tracker_word[23:0];
      p11 <= tracker_word[47:24];
    end else if (load_p_cross) begin
      p01_re <= tracker_word[23:0];
      p01_im <= tracker_word[47:24];
    end else if (update_p_diagonal) begin
      if (p_reset) begin
        p00    <= P_RESET;
        p11    <= P_RESET;
        p01_re <= '0;
        p01_im <= '0;
      end else begin
        p00    <= quotient_first;
        p11    <= quotient_second;
        p01_re <= cross_re;
        p01_im <= cross_im;
      end
    end
  end

  // basis, written back lane by lane as W' leaves the tree: W'[a][k] with 2a + k equal to
  // 3 (step - 1) + lane
  for (genvar n = 0; n < 8; n++) begin : g_w
    logic       write;
    logic [31:0] value;

    always_comb begin
      write = 1'b0;
      value = pack16(result_re[0], result_im[0]);
      for (int basis_step = 1; basis_step <= 3; basis_step++) begin
        for (int i = 0; i < 3; i++) begin
          if (3 * (basis_step - 1) + i == n && kind == OP_DW && step == 4'(basis_step)
              && slot_valid[i]) begin
            write = 1'b1;
            value = pack16(result_re[i], result_im[i]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        w[n] <= '0;
      end else if (load_w) begin
        w[n] <= basis_word[32 * n +: 32];
      end else if (write) begin
        w[n] <= value;
      end
    end
  end

  // stored covariance and its forgetting update R' = sat(R + rnd(A - R, k), 24), done as the
  // single sum R' = sat(rnd(R (2^k - 1) + A, k), 24). The sum is registered and rounded in the
  // next cycle, so pair i is written one cycle after its update step. The last pair then lands
  // in the cycle the first word is written back, and every word it touches leaves later.
  function automatic logic signed [32:0] forget_sum(input logic [23:0] stored,
                                                    input logic [23:0] mean,
                                                    input logic [2:0] k);
    logic signed [32:0] base;
    logic signed [32:0] scaled;
    logic signed [32:0] half;
    base = 33'($signed(stored));
    case (k)
      3'd3: begin
        scaled = base <<< 3;
        half   = 33'sd4;
      end
      3'd4: begin
        scaled = base <<< 4;
        half   = 33'sd8;
      end
      3'd5: begin
        scaled = base <<< 5;
        half   = 33'sd16;
      end
      default: begin
        scaled = base <<< 6;
        half   = 33'sd32;
      end
    endcase
    return scaled - base + 33'($signed(mean)) + half;
  endfunction

  function automatic logic [23:0] forget_round(input logic signed [32:0] total,
                                               input logic [2:0] k);
    logic signed [32:0] updated;
    case (k)
      3'd3:    updated = total >>> 3;
      3'd4:    updated = total >>> 4;
      3'd5:    updated = total >>> 5;
      default: updated = total >>> 6;
    endcase
    if (updated > 33'sd8388607) begin
      return 24'h7fffff;
    end else if (updated < -33'sd8388608) begin
      return 24'h800000;
    end else begin
      return updated[23:0];
    end
  endfunction

  // The pair being updated is kept as a one-hot pointer that steps with update_r, because
  // the eight pair selects and their byte enables are too slow to decode from the index. The
  // stored pair and the mean each have their own copy of the pointer.
  logic [7:0]         update_pair;
  logic [7:0]         update_mean;
  logic [47:0]        mean_pair;
  logic [23:0]        stored_even;
  logic [23:0]        stored_odd;
  logic [7:0]         forget_pair;
  logic signed [32:0] forget_even;
  logic signed [32:0] forget_odd;
  logic [47:0]        updated_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_pair <= 8'd1;
      update_mean <= 8'd1;
    end else if (update_r) begin
      update_pair <= {update_pair[6:0], update_pair[7]};
      update_mean <= {update_mean[6:0], update_mean[7]};
    end
  end

  assert property (@(posedge clk) disable iff (checks_off)
    update_r |-> update_pair == 8'(1 << update_r_index) && update_mean == update_pair);

  always_comb begin
    mean_pair   = '0;
    stored_even = '0;
    stored_odd  = '0;
    for (int i = 0; i < 8; i++) begin
      mean_pair   = mean_pair | (update_mean[i] ? m[i] : '0);
      stored_even = stored_even | (update_pair[i] ? covariance[48 * i +: 24] : '0);
      stored_odd  = stored_odd | (update_pair[i] ? covariance[48 * i + 24 +: 24] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forget_pair <= '0;
      forget_even <= '0;
      forget_odd  <= '0;
    end else begin
      forget_pair <= update_r ? update_pair : '0;
      if (update_r) begin
        forget_even <= forget_sum(stored_even, mean_pair[23:0], cov_k);
        forget_odd  <= forget_sum(stored_odd, mean_pair[47:24], cov_k);
      end
    end
  end

  always_comb begin
    updated_pair = {forget_round(forget_odd, cov_k), forget_round(forget_even, cov_k)};
  end

  // The words of the memory and the pairs of reals do not align, so the register is written
  // byte by byte: byte c is in word c / 8 and in pair c / 6.
  for (genvar c = 0; c < 48; c++) begin : g_covariance
    always_ff @(posedge clk) begin
      if (rst) begin
        covariance[8 * c +: 8] <= '0;
      end else if (load_r && load_r_index == 3'(c / 8)) begin
        covariance[8 * c +: 8] <= covariance_word[8 * (c % 8) +: 8];
      end else if (forget_pair[c / 6]) begin
        covariance[8 * c +: 8] <= updated_pair[8 * (c % 6) +: 8];
      end
    end
  end

endmodule
