// Reciprocal of the gain unit
//
// The input is either the tracker denominator q, clamped to beta from below, or a pilot count.
// The first stage normalizes it to a 16-bit mantissa and looks up the seed and its square, the
// second reduces the Newton step's product to carry-save form and the third adds it up, so the
// mantissa y1 and the exponent are ready three cycles after start. The scaling by the
// reciprocal is done by the lanes.
module che_gain (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        use_count,
  input  logic [23:0] q,
  input  logic [11:0] beta,
  input  logic [6:0]  count,

  output logic [15:0] mantissa,
  output logic [4:0]  exponent
);

  // Normalize q, the count and beta in parallel and choose at the end. Every beta lies in
  // [2^11, 2^12), so its exponent is 11 and the clamp only chooses between two normalized values.
  function automatic logic [20:0] normalize(input logic [22:0] value);
    logic [4:0]  leading;
    logic [22:0] normalized;
    leading = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        leading = 5'(i);
      end
    end
    normalized = value << (5'd22 - leading);
    return {leading, normalized[22:7]};
  endfunction

  logic        clamp;
  logic [20:0] q_normalized;
  logic [20:0] count_normalized;
  logic [15:0] mantissa_in;
  logic [4:0]  exponent_in;

  always_comb begin
    clamp            = $signed(q) < $signed({12'd0, beta});
    q_normalized     = normalize(q[22:0]);
    count_normalized = normalize(23'(count));

    if (use_count) begin
      mantissa_in = count_normalized[15:0];
      exponent_in = count_normalized[20:16];
    end else if (clamp) begin
      mantissa_in = {beta, 4'd0};
      exponent_in = 5'd11;
    end else begin
      mantissa_in = q_normalized[15:0];
      exponent_in = q_normalized[20:16];
    end
  end

  logic [14:0] seed;
  logic [29:0] square;

  che_recip_table u_table (
    .index  (mantissa_in[14:9]),
    .seed   (seed),
    .square (square)
  );

  logic        norm_valid;
  logic [4:0]  norm_exponent;
  logic [15:0] norm_mantissa;
  logic [14:0] norm_seed;
  logic [29:0] norm_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_exponent <= '0;
      norm_mantissa <= '0;
      norm_seed     <= '0;
      norm_square   <= '0;
    end else if (start) begin
      norm_exponent <= exponent_in;
      norm_mantissa <= mantissa_in;
      norm_seed     <= seed;
      norm_square   <= square;
    end
  end

  // The Newton step y1 = floor((y0 2^30 + y0 r + 2^29) / 2^30) with the residual
  // r = 2^30 - mn y0 is the same as y1 = floor((2^31 y0 + 2^29 - mn y0^2) / 2^30), which has a
  // single product. We take y0^2 from the table, reduce the partial products and the other
  // terms of the numerator to a sum and a carry here, and leave most of the carry-propagate add
  // to the last stage. The numerator stays within 46 bits for every normalized mantissa, so the
  // add is done modulo 2^46.
  function automatic int rows_at(input int level);
    int rows;
    rows = 16;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int LEVELS = 6;

  logic [45:0] partial [LEVELS + 1][16];

  for (genvar j = 0; j < 16; j++) begin : g_row
    assign partial[0][j] = norm_mantissa[j] ? 46'(norm_square) << j : '0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [45:0] a;
      logic [45:0] b;
      logic [45:0] c;

      assign a = partial[level][3 * group];
      assign b = partial[level][3 * group + 1];
      assign c = partial[level][3 * group + 2];
      assign partial[level + 1][2 * group]     = a ^ b ^ c;
      assign partial[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
      assign partial[level + 1][rest - GROUPS] = partial[level][rest];
    end

    for (genvar unused = NEXT; unused < 16; unused++) begin : g_unused
      assign partial[level + 1][unused] = '0;
    end
  end

  // numerator 2^31 y0 + 2^29 - P in carry-save form, with -P as the inverted rows plus 2
  logic [45:0] product_sum;
  logic [45:0] product_carry;
  logic [45:0] constant_row;
  logic [45:0] numerator_sum;
  logic [45:0] numerator_carry;
  logic [15:0] bottom_total;

  always_comb begin
    product_sum     = ~partial[LEVELS][0];
    product_carry   = ~partial[LEVELS][1];
    constant_row    = {norm_seed, 31'd0} + 46'(1 << 29) + 46'd2;
    numerator_sum   = product_sum ^ product_carry ^ constant_row;
    numerator_carry = ((product_sum & product_carry) | (product_sum & constant_row)
                    | (product_carry & constant_row)) << 1;
    bottom_total    = 16'(numerator_sum[14:0]) + 16'(numerator_carry[14:0]);
  end

  logic               step_valid;
  logic [4:0]         step_exponent;
  logic [45:15]       step_sum;
  logic [45:15]       step_carry;
  logic               step_bottom_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_exponent     <= '0;
      step_sum          <= '0;
      step_carry        <= '0;
      step_bottom_carry <= 1'b0;
    end else if (norm_valid) begin
      step_exponent     <= norm_exponent;
      step_sum          <= numerator_sum[45:15];
      step_carry        <= numerator_carry[45:15];
      step_bottom_carry <= bottom_total[15];
    end
  end

  // y1 is bits 45 to 30 of the numerator, which lies in [2^44, 2^46) for every normalized
  // mantissa, so y1 needs no saturation. The carry out of bits 14 to 0 is formed in the
  // previous stage, and the upper half is added both ways while the carry out of the lower
  // half settles. The input never has a zero mantissa, because beta is at least 2^11 and every
  // subband closes with at least one PRB's pilots, so there is no zero case here.
  logic        low_carry;
  logic [15:0] high_sum;
  logic [15:0] high_next;
  logic [15:0] low_total;

  always_comb begin
    low_total = 16'(step_sum[29:15]) + 16'(step_carry[29:15]) + 16'(step_bottom_carry);
    low_carry = low_total[15];
    high_sum  = step_sum[45:30] + step_carry[45:30];
    high_next = step_sum[45:30] + step_carry[45:30] + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mantissa <= '0;
      exponent <= '0;
    end else if (step_valid) begin
      if (low_carry) begin
        mantissa <= high_next;
      end else begin
        mantissa <= high_sum;
      end
      exponent <= step_exponent;
    end
  end

endmodule
