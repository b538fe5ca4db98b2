// The top-level testbench with its activity written as SAIF over one window of time
`timescale 1ns/1ps

module power_window;

  che_tb bench ();

  real start_ns;
  real end_ns;
  string saif;

  // The SAIF counts time from zero, so the caller subtracts the start from its durations.
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)
        || !$value$plusargs("window_saif=%s", saif))
      $fatal(1, "power_window: +window_start_ns, +window_end_ns and +window_saif are needed");
    #(start_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $display("WINDOW %0.3f %0.3f", start_ns, $realtime);
    $finish;
  end

endmodule

// The netlist's scan flop for Verilator, in place of the kit's table primitive, which Verilator
// evaluates on every change of any input and so runs the whole netlist at each step. Its pins get
// their activity from the nets of che, so it is left out of the trace.
/* verilator tracing_off */
module SDFHx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule
