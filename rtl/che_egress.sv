// Output FIFO and estimate port registers
//
// The interpolator reserves one entry per estimate when a group starts, with its port,
// subcarrier and last flag, and the lanes fill in the antennas as they finish. An entry moves
// to the port registers once its fourth antenna is written. The port registers load whenever
// they are empty or being taken, which is the only logic between est_ready and a register.
module che_egress
  import che_core_pkg::*;
#(
  parameter int LANES = 3
)
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   checks_off,

  // reservations
  input  logic                   reserve,
  input  logic [3:0]             reserve_count,
  input  logic [1:0]             reserve_port,
  input  logic [11:0]            reserve_sc,
  input  logic [LANES-1:0]       reserve_last,
  output logic [3:0]             free,
  output logic [2:0]             write_pointer,

  // interpolation results in the tree stage
  input  logic [3:0]             kind,
  input  logic [3:0]             step,
  input  logic [2:0]             tag,
  input  logic [LANES-1:0]       slot_valid,
  input  logic [23:0]            result_re [LANES],
  input  logic [23:0]            result_im [LANES],

  // estimate port
  input  logic                   est_ready,
  output logic                   est_valid,
  output logic [127:0]           est_data,
  output logic [1:0]             est_port,
  output logic [11:0]            est_sc,
  output logic                   est_last,

  output logic                   symbol_done,
  output logic [15:0]            symbol_count,
  output logic                   busy
);

  localparam int DEPTH = 8;

  logic [127:0]     entry_data [DEPTH];
  logic [1:0]       entry_port [DEPTH];
  logic [11:0]      entry_sc [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_ready;

  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       load;
  logic       antenna_done;

  always_comb begin
    free         = 4'(DEPTH) - count;
    load         = (!est_valid || est_ready) && count != 4'd0 && entry_ready[read_pointer];
    antenna_done = kind == OP_IP && step[0];
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (reserve) begin
        write_pointer <= write_pointer + 3'(reserve_count);
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + (reserve ? reserve_count : 4'd0) - (load ? 4'd1 : 4'd0);
    end
  end

  // entries
  logic [1:0] antenna;

  assign antenna = step[2:1];

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic        reserved;
    logic        written;
    logic [11:0] sc;
    logic        last;
    logic [31:0] word;

    // lane of this entry in the group, counted from the group's first entry
    always_comb begin
      reserved = 1'b0;
      written  = 1'b0;
      sc       = reserve_sc;
      last     = reserve_last[0];
      word     = {result_im[0][15:0], result_re[0][15:0]};
      for (int l = 0; l < LANES; l++) begin
        if (3'(n) - write_pointer == 3'(l) && 4'(l) < reserve_count) begin
          reserved = reserve;
          sc       = reserve_sc + 12'(l);
          last     = reserve_last[l];
        end
        if (3'(n) - tag == 3'(l)) begin
          written = antenna_done && slot_valid[l];
          word    = {result_im[l][15:0], result_re[l][15:0]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_port[n] <= '0;
        entry_sc[n]   <= '0;
        entry_last[n] <= 1'b0;
      end else if (reserved) begin
        entry_port[n] <= reserve_port;
        entry_sc[n]   <= sc;
        entry_last[n] <= last;
      end
    end

    for (genvar a = 0; a < 4; a++) begin : g_antenna
      always_ff @(posedge clk) begin
        if (rst) begin
          entry_data[n][32 * a +: 32] <= '0;
        end else if (written && antenna == 2'(a)) begin
          entry_data[n][32 * a +: 32] <= word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_ready[n] <= 1'b0;
      end else if (written && antenna == 2'd3) begin
        entry_ready[n] <= 1'b1;
      end else if (load && read_pointer == 3'(n)) begin
        entry_ready[n] <= 1'b0;
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else if (load) begin
      est_valid <= 1'b1;
    end else if (est_ready) begin
      est_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_data <= '0;
      est_port <= '0;
      est_sc   <= '0;
      est_last <= 1'b0;
    end else if (load) begin
      est_data <= entry_data[read_pointer];
      est_port <= entry_port[read_pointer];
      est_sc   <= entry_sc[read_pointer];
      est_last <= entry_last[read_pointer];
    end
  end

  // symbols whose last estimate has left
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_done  <= 1'b0;
      symbol_count <= '0;
    end else begin
      symbol_done <= est_valid && est_ready && est_last;
      if (est_valid && est_ready && est_last) begin
        symbol_count <= symbol_count + 16'd1;
      end
    end
  end

  assign busy = count != 4'd0 || est_valid;

  assert property (@(posedge clk) disable iff (checks_off) count <= 4'(DEPTH));

endmodule
