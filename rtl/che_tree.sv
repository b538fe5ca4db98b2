// Segmentable reduction tree with a rounder and saturator on every output
//
// The tree adds the lanes' carry-save results as lane pairs (on the even outputs), as single
// lanes, or all together on output 0 for the covariance accumulators, and an output can add its
// own previous exact sum, so a result accumulates over several cycles. The front end and the
// interpolator keep separate partial sums, because interpolation issues into any cycle the front
// end leaves free. The sum stage adds the terms of each output once, into the exact sum
// register, with its selects decoded a cycle earlier, and the write stage rounds and saturates.
module che_tree
  import che_core_pkg::*;
#(
  parameter int LANES = 3
)
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           checks_off,

  // operation in the product stage
  input  logic [3:0]                     product_kind,
  input  logic [3:0]                     product_step,
  input  logic [LANES-1:0]               product_valid,

  // operation in the sum stage
  input  logic [3:0]                     kind,
  input  logic [3:0]                     step,
  input  logic [4:0]                     gain_exponent,

  input  logic [LANES-1:0]               lane_valid,
  input  logic [SUM_W-1:0]               lane_sum_re   [LANES],
  input  logic [SUM_W-1:0]               lane_carry_re [LANES],
  input  logic [SUM_W-1:0]               lane_sum_im   [LANES],
  input  logic [SUM_W-1:0]               lane_carry_im [LANES],

  // results in the write stage
  output logic [LANES-1:0]               slot_valid,
  output logic [23:0]                    result_re [LANES],
  output logic [23:0]                    result_im [LANES],
  output logic [23:0]                    scaled_re [2],
  output logic [23:0]                    scaled_im [2],
  output logic signed [SUM_W-1:0]        exact_re [LANES],
  output logic signed [SUM_W-1:0]        exact_im [LANES],
  output logic signed [SUM_W-1:0]        all_re,
  output logic signed [SUM_W-1:0]        all_im
);

  // configuration of an operation
  function automatic logic [1:0] tree_mode(input logic [3:0] op, input logic [3:0] op_step);
    if (op == OP_C) begin
      return TREE_ALL;
    end else if (op == OP_M || op == OP_QE) begin
      return TREE_PAIR;
    end else if (op == OP_YH && op_step >= 4'd4) begin
      return TREE_PAIR;
    end
    return TREE_SINGLE;
  endfunction

  function automatic logic accumulates(input logic [3:0] op, input logic [3:0] op_step);
    case (op)
      OP_U:    return op_step[1:0] != 2'd0;
      OP_R:    return op_step[0];
      OP_YH:   return op_step != 4'd0 && op_step != 4'd4;
      OP_IP:   return op_step[0];
      default: return 1'b0;
    endcase
  endfunction

  // Selects of the sum stage, one register per select and per group of GROUP_W bits of a
  // vector, to keep every select's fanout low. (* keep *) stops synthesis from merging the
  // copies, which only works on packed arrays because an unpacked one becomes a memory first.
  // Vectors are numbered sum_re, carry_re, sum_im, carry_im.
  localparam int GROUPS  = 2;
  localparam int GROUP_W = SUM_W / GROUPS;

  logic [1:0] product_mode;
  logic       product_accumulate;
  logic       product_interp;

  always_comb begin
    product_mode       = tree_mode(product_kind, product_step);
    product_accumulate = accumulates(product_kind, product_step);
    product_interp     = product_kind == OP_IP;
  end

  // lane l + 1 into output l, for l even, and lane l >= 2 into output 0 for the sum of all lanes
  logic [LANES-1:0][3:0][GROUPS-1:0] take_next;
  logic [LANES-1:0][3:0][GROUPS-1:0] take_all;
  logic [LANES-1:0][1:0][GROUPS-1:0] take_front;
  logic [LANES-1:0][1:0][GROUPS-1:0] take_interp;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    if (l % 2 == 0 && l + 1 < LANES) begin : g_next
      logic take;

      assign take = product_valid[l + 1]
                 && (product_mode == TREE_PAIR || (l == 0 && product_mode == TREE_ALL));

      for (genvar v = 0; v < 4; v++) begin : g_vector
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          (* keep *)
          always_ff @(posedge clk) begin
            if (rst) begin
              take_next[l][v][g] <= 1'b0;
            end else begin
              take_next[l][v][g] <= take;
            end
          end
        end
      end
    end else begin : g_no_next
      assign take_next[l] = '0;
    end

    if (l >= 2) begin : g_all
      logic take;

      assign take = product_valid[l] && product_mode == TREE_ALL;

      for (genvar v = 0; v < 4; v++) begin : g_vector
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          (* keep *)
          always_ff @(posedge clk) begin
            if (rst) begin
              take_all[l][v][g] <= 1'b0;
            end else begin
              take_all[l][v][g] <= take;
            end
          end
        end
      end
    end else begin : g_no_all
      assign take_all[l] = '0;
    end

    for (genvar c = 0; c < 2; c++) begin : g_component
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        (* keep *)
        always_ff @(posedge clk) begin
          if (rst) begin
            take_front[l][c][g] <= 1'b0;
          end else begin
            take_front[l][c][g] <= product_accumulate && !product_interp;
          end
        end

        (* keep *)
        always_ff @(posedge clk) begin
          if (rst) begin
            take_interp[l][c][g] <= 1'b0;
          end else begin
            take_interp[l][c][g] <= product_accumulate && product_interp;
          end
        end
      end
    end
  end

  function automatic logic [SUM_W-1:0] gate(input logic [SUM_W-1:0] value,
                                            input logic [GROUPS-1:0] enable);
    logic [SUM_W-1:0] gated;
    for (int g = 0; g < GROUPS; g++) begin
      gated[g * GROUP_W +: GROUP_W] = value[g * GROUP_W +: GROUP_W] & {GROUP_W{enable[g]}};
    end
    return gated;
  endfunction

  // Carry-select add in blocks of BLOCK bits. Each block adds with and without a carry in, so
  // the longest carry path is one block and the selects, however synthesis builds the adders.
  localparam int BLOCK  = 11;
  localparam int BLOCKS = (SUM_W + BLOCK - 1) / BLOCK;

  function automatic logic [SUM_W-1:0] add(input logic [SUM_W-1:0] x, input logic [SUM_W-1:0] y);
    logic [SUM_W-1:0] total;
    logic             carry;
    carry = 1'b0;
    for (int k = 0; k < BLOCKS; k++) begin
      logic [BLOCK:0] without_carry;
      logic [BLOCK:0] with_carry;
      without_carry = {1'b0, x[k * BLOCK +: BLOCK]} + {1'b0, y[k * BLOCK +: BLOCK]};
      with_carry    = {1'b0, x[k * BLOCK +: BLOCK]} + {1'b0, y[k * BLOCK +: BLOCK]} + 1'b1;
      total[k * BLOCK +: BLOCK] = carry ? with_carry[BLOCK-1:0] : without_carry[BLOCK-1:0];
      carry = carry ? with_carry[BLOCK] : without_carry[BLOCK];
    end
    return total;
  endfunction

  // sum stage
  logic [SUM_W-1:0] partial_re        [LANES];
  logic [SUM_W-1:0] partial_im        [LANES];
  logic [SUM_W-1:0] interp_partial_re [LANES];
  logic [SUM_W-1:0] interp_partial_im [LANES];
  logic [SUM_W-1:0] sum_re            [LANES];
  logic [SUM_W-1:0] sum_im            [LANES];

  function automatic int term_count(input int i);
    int count;
    count = 3;
    if (i % 2 == 0 && i + 1 < LANES) begin
      count = count + 2;
    end
    if (i == 0 && LANES > 2) begin
      count = count + 2 * (LANES - 2) - 1;
    end
    return count;
  endfunction

  function automatic int terms_after(input int i, input int levels);
    int count;
    count = term_count(i);
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int i);
    for (int level = 0; level < 16; level++) begin
      if (terms_after(i, level) <= 2) begin
        return level;
      end
    end
    return 16;
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_sum
    localparam int TERMS  = term_count(i);
    localparam int LEVELS = level_count(i);

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [SUM_W-1:0] lane_sum   [LANES];
      logic [SUM_W-1:0] lane_carry [LANES];
      logic [SUM_W-1:0] inputs     [TERMS];

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lane_sum[l]   = (c == 0) ? lane_sum_re[l] : lane_sum_im[l];
        assign lane_carry[l] = (c == 0) ? lane_carry_re[l] : lane_carry_im[l];
      end

      // the partial sum, which shares a term with lane 2's sum vector in the sum of all lanes
      if (i == 0 && LANES > 2) begin : g_partial_all
        assign inputs[0] = gate((c == 0) ? partial_re[i] : partial_im[i], take_front[i][c])
                           | gate((c == 0) ? interp_partial_re[i] : interp_partial_im[i],
                                  take_interp[i][c])
                           | gate(lane_sum[2], take_all[2][2 * c]);
      end else begin : g_partial
        assign inputs[0] = gate((c == 0) ? partial_re[i] : partial_im[i], take_front[i][c])
                           | gate((c == 0) ? interp_partial_re[i] : interp_partial_im[i],
                                  take_interp[i][c]);
      end

      // own lane
      assign inputs[1] = lane_sum[i];
      assign inputs[2] = lane_carry[i];

      // next lane, in a pair
      if (i % 2 == 0 && i + 1 < LANES) begin : g_next
        assign inputs[3] = gate(lane_sum[i + 1], take_next[i][2 * c]);
        assign inputs[4] = gate(lane_carry[i + 1], take_next[i][2 * c + 1]);
      end

      // lanes 2 and up, in the sum of all lanes
      if (i == 0 && LANES > 2) begin : g_all
        assign inputs[5] = gate(lane_carry[2], take_all[2][2 * c + 1]);
        for (genvar l = 3; l < LANES; l++) begin : g_lane
          assign inputs[2 * l]     = gate(lane_sum[l], take_all[l][2 * c]);
          assign inputs[2 * l + 1] = gate(lane_carry[l], take_all[l][2 * c + 1]);
        end
      end

      for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = terms_after(i, level);

        logic [SUM_W-1:0] terms [COUNT];

        if (level == 0) begin : g_inputs
          for (genvar r = 0; r < COUNT; r++) begin : g_input
            assign terms[r] = inputs[r];
          end
        end else begin : g_reduce
          localparam int PREVIOUS = terms_after(i, level - 1);

          for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_compress
            logic [SUM_W-1:0] x;
            logic [SUM_W-1:0] y;
            logic [SUM_W-1:0] z;

            assign x = g_level[level - 1].terms[3 * g];
            assign y = g_level[level - 1].terms[3 * g + 1];
            assign z = g_level[level - 1].terms[3 * g + 2];
            assign terms[2 * g]     = x ^ y ^ z;
            assign terms[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
          end

          for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
            assign terms[2 * (PREVIOUS / 3) + r] = g_level[level - 1].terms[3 * (PREVIOUS / 3) + r];
          end
        end
      end

      if (c == 0) begin : g_re
        assign sum_re[i] = add(g_level[LEVELS].terms[0], g_level[LEVELS].terms[1]);
      end else begin : g_im
        assign sum_im[i] = add(g_level[LEVELS].terms[0], g_level[LEVELS].terms[1]);
      end
    end
  end

  // outputs taking a result this cycle
  logic [1:0]       mode;
  logic             interp;
  logic [LANES-1:0] slot_next;

  always_comb begin
    mode   = tree_mode(kind, step);
    interp = kind == OP_IP;
    for (int i = 0; i < LANES; i++) begin
      case (mode)
        TREE_ALL:  slot_next[i] = i == 0 && lane_valid != '0;
        TREE_PAIR: slot_next[i] = i % 2 == 0 && lane_valid[i];
        default:   slot_next[i] = lane_valid[i];
      endcase
    end
  end

  // exact sums and the partial sums of the front end and of the interpolator
  for (genvar i = 0; i < LANES; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        exact_re[i] <= '0;
        exact_im[i] <= '0;
      end else if (slot_next[i]) begin
        exact_re[i] <= sum_re[i];
        exact_im[i] <= sum_im[i];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        partial_re[i] <= '0;
        partial_im[i] <= '0;
      end else if (slot_next[i] && !interp) begin
        partial_re[i] <= sum_re[i];
        partial_im[i] <= sum_im[i];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        interp_partial_re[i] <= '0;
        interp_partial_im[i] <= '0;
      end else if (slot_next[i] && interp) begin
        interp_partial_re[i] <= sum_re[i];
        interp_partial_im[i] <= sum_im[i];
      end
    end
  end

  assign all_re = exact_re[0];
  assign all_im = exact_im[0];

  // Rounding of the write stage. The gain exponent is taken in the sum stage, a cycle ahead of
  // its use; it holds from the issue of g or A until their last result is written.
  logic [4:0] shift_next [LANES];
  logic       wide_next  [LANES];
  logic [4:0] scale_next;
  logic [4:0] shift      [LANES];
  logic       wide       [LANES];
  logic [4:0] scale_shift;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      shift_next[i] = 5'd15;
      wide_next[i]  = 1'b0;
      case (kind)
        OP_M: begin
          wide_next[i] = 1'b1;
        end
        OP_YH: begin
          if (step >= 4'd4 || i >= 2) begin
            shift_next[i] = 5'd21;
          end
        end
        OP_QE: begin
          if (step == 4'd4) begin
            shift_next[i] = 5'd9;
            wide_next[i]  = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    if (kind == OP_G) begin
      scale_next = gain_exponent - 5'd6;
    end else begin
      scale_next = gain_exponent + 5'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid  <= '0;
      scale_shift <= '0;
      for (int i = 0; i < LANES; i++) begin
        shift[i] <= '0;
        wide[i]  <= 1'b0;
      end
    end else begin
      slot_valid  <= slot_next;
      scale_shift <= scale_next;
      for (int i = 0; i < LANES; i++) begin
        shift[i] <= shift_next[i];
        wide[i]  <= wide_next[i];
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_round
    che_round u_round_re (
      .value  (exact_re[i]),
      .shift  (shift[i]),
      .wide   (wide[i]),
      .result (result_re[i])
    );

    che_round u_round_im (
      .value  (exact_im[i]),
      .shift  (shift[i]),
      .wide   (wide[i]),
      .result (result_im[i])
    );
  end

  // gain-scaled results, outputs 0 and 1
  for (genvar i = 0; i < 2; i++) begin : g_scaled
    che_round #(
      .VARIABLE (1'b1)
    ) u_scale_re (
      .value  (exact_re[i]),
      .shift  (scale_shift),
      .wide   (1'b1),
      .result (scaled_re[i])
    );

    che_round #(
      .VARIABLE (1'b1)
    ) u_scale_im (
      .value  (exact_im[i]),
      .shift  (scale_shift),
      .wide   (1'b1),
      .result (scaled_im[i])
    );
  end

  // the sum of all lanes includes lane 0 unconditionally
  assert property (@(posedge clk) disable iff (checks_off)
    tree_mode(kind, step) == TREE_ALL && lane_valid != '0 |-> lane_valid[0]);

endmodule
