// Covariance memory: fakeram_256x64 and its read register.
module che_sram_cov (
  input  logic         clk,
  input  logic         checks_off,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0] rdata
);

  logic [63:0]  macro_rdata;
  logic         read_q;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The read register loads only in the cycle after a read, so rdata holds between reads.
  always_ff @(posedge clk) begin
    read_q <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

  assert property (@(posedge clk) disable iff (checks_off) read_q |-> $past(ce && !we));

endmodule
