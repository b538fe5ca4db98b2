// Root clock gates of the clk tree: front end, datapath and back end, SRAMs, and always-on logic.
// Each enable is a register on the ungated clock that drives its gate directly, so the enable path
// keeps the whole period. The enables are open while the core reset is asserted, so that every
// register behind a gate sees the reset, and a branch stays open HOLD cycles after its last wake
// term. A wake term that rises after edge k gives the branch its first edge at k+2.
module che_root_gates #(
  parameter int HOLD = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic checks_off,
  input  logic test_en,

  // wake terms, from always-on registers or from registers behind the gate they keep open
  input  logic start_pending,
  input  logic fe_busy,
  input  logic core_busy,
  input  logic init_busy,
  input  logic request_active,

  output logic clk_fe,
  output logic clk_dp,
  output logic clk_mem,
  output logic clk_aon
);

  localparam int HOLD_BITS = $clog2(HOLD + 1);

  logic                 wake_fe;
  logic                 wake_dp;
  logic [HOLD_BITS-1:0] hold_fe;
  logic [HOLD_BITS-1:0] hold_dp;

  assign wake_fe = start_pending || fe_busy;
  assign wake_dp = wake_fe || core_busy || init_busy || request_active;

  // hysteresis
  always_ff @(posedge clk) begin
    if (rst || wake_fe) begin
      hold_fe <= HOLD_BITS'(HOLD);
    end else if (hold_fe != '0) begin
      hold_fe <= hold_fe - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || wake_dp) begin
      hold_dp <= HOLD_BITS'(HOLD);
    end else if (hold_dp != '0) begin
      hold_dp <= hold_dp - 1'b1;
    end
  end

  // enables; the SRAM branch wakes with the datapath and shares its register
  logic enable_fe;
  logic enable_dp;
  logic enable_aon;

  always_ff @(posedge clk) begin
    enable_fe <= rst || wake_fe || hold_fe != '0;
    enable_dp <= rst || wake_dp || hold_dp != '0;
  end

  // While every wake term is low the hysteresis runs down, and the branch closes when it is out.
  assert property (@(posedge clk) disable iff (checks_off)
    !(start_pending || fe_busy) && hold_fe != '0 |=> hold_fe == $past(hold_fe) - 1'b1);
  assert property (@(posedge clk) disable iff (checks_off)
    !(start_pending || fe_busy) && hold_fe == '0 |=> !enable_fe);
  assert property (@(posedge clk) disable iff (checks_off)
    !(start_pending || fe_busy || core_busy || init_busy || request_active) && hold_dp != '0
    |=> hold_dp == $past(hold_dp) - 1'b1);
  assert property (@(posedge clk) disable iff (checks_off)
    !(start_pending || fe_busy || core_busy || init_busy || request_active) && hold_dp == '0
    |=> !enable_dp);

  // The always-on enable is set by the first reset and never cleared. It stays a register, not a
  // constant, because static timing passes no edge through a gate whose enable is tied high.
  always_ff @(posedge clk) begin
    enable_aon <= enable_aon || rst;
  end

  // gates
  che_clock_gate u_gate_fe (
    .clk_in  (clk),
    .enable  (enable_fe),
    .test_en (test_en),
    .clk_out (clk_fe)
  );

  che_clock_gate u_gate_dp (
    .clk_in  (clk),
    .enable  (enable_dp),
    .test_en (test_en),
    .clk_out (clk_dp)
  );

  che_clock_gate u_gate_mem (
    .clk_in  (clk),
    .enable  (enable_dp),
    .test_en (test_en),
    .clk_out (clk_mem)
  );

  che_clock_gate u_gate_aon (
    .clk_in  (clk),
    .enable  (enable_aon),
    .test_en (test_en),
    .clk_out (clk_aon)
  );

endmodule
