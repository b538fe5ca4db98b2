// LS despreading and LS buffer writes
//
// The projected pilots of a PRB leave the lanes round by round, one pilot per lane, and the
// pilot order puts the two REs of every pair next to each other. Once a pair's second RE is done
// its two codes are despread and written for the ports in the mask, one word a cycle, to
// address 24 * port + j of the buffer being filled. A pair that starts in the last lane of a
// round takes its first RE from the copy saved before the next round overwrote it.
module che_ls #(
  parameter int LANES = 3
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        checks_off,

  input  logic                        prb_start,
  input  logic                        cdm_groups,
  input  logic [3:0]                  port_mask,
  input  logic [2:0]                  prb_index,
  input  logic                        r_round_done,
  input  logic [31:0]                 r [4 * LANES],
  input  logic [31:0]                 r_saved [4],

  output logic                        write,
  output logic [7:0]                  write_address,
  output logic [127:0]                write_data,
  output logic                        busy
);

  logic [2:0] pair;
  logic       code;
  logic [2:0] rounds_done;

  // positions 2q and 2q + 1 of the pilot order and the lanes and rounds that hold them
  logic [3:0] first_order;
  logic [3:0] second_order;
  logic [2:0] second_round;
  logic       ready;
  logic       group;
  logic [1:0] position;
  logic [1:0] port;
  logic [2:0] pair_count;
  logic       last_step;

  always_comb begin
    first_order  = {pair, 1'b0};
    second_order = {pair, 1'b1};
    second_round = 3'(32'(second_order) / LANES);
    pair_count   = cdm_groups ? 3'd6 : 3'd3;
    ready        = pair < pair_count && rounds_done > second_round;
    group        = cdm_groups & pair[0];
    position     = cdm_groups ? 2'(pair >> 1) : pair[1:0];
    port         = {group, code};
    last_step    = code;
  end

  // despread the pair for the current code
  logic [31:0]  first_pilot [4];
  logic [31:0]  second_pilot [4];
  logic [127:0] estimate;

  function automatic logic [15:0] despread(input logic [15:0] first, input logic [15:0] second,
                                           input logic subtract);
    logic signed [16:0] sum;
    logic signed [19:0] scaled;
    if (subtract) begin
      sum = $signed({first[15], first}) - $signed({second[15], second});
    end else begin
      sum = $signed({first[15], first}) + $signed({second[15], second});
    end
    scaled = 20'(sum) <<< 3;
    if (scaled > 20'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      first_pilot[a]  = r_saved[a];
      second_pilot[a] = r[a];
      for (int q = 0; q < 6; q++) begin
        if (pair == 3'(q)) begin
          second_pilot[a] = r[4 * ((2 * q + 1) % LANES) + a];
          if ((2 * q) / LANES == (2 * q + 1) / LANES) begin
            first_pilot[a] = r[4 * ((2 * q) % LANES) + a];
          end
        end
      end
      estimate[32 * a +: 16]      = despread(first_pilot[a][15:0], second_pilot[a][15:0], code);
      estimate[32 * a + 16 +: 16] = despread(first_pilot[a][31:16], second_pilot[a][31:16], code);
    end
  end

  // pair and code counters
  always_ff @(posedge clk) begin
    if (rst) begin
      pair        <= '0;
      code        <= 1'b0;
      rounds_done <= '0;
    end else if (prb_start) begin
      pair        <= '0;
      code        <= 1'b0;
      rounds_done <= '0;
    end else begin
      if (r_round_done) begin
        rounds_done <= rounds_done + 3'd1;
      end
      if (ready) begin
        code <= ~code;
        if (last_step) begin
          pair <= pair + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= ready && port_mask[port];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      write_data    <= '0;
    end else if (ready && port_mask[port]) begin
      write_address <= 8'(24 * 32'(port) + 3 * 32'(prb_index) + 32'(position));
      write_data    <= estimate;
    end
  end

  assign busy = ready || write;

  // the pairs of a PRB are written before the next PRB starts
  assert property (@(posedge clk) disable iff (checks_off) !(prb_start && ready));

endmodule
