// ==============================================================================
// workload_ports.sv
// Port trace of the workload test for the layout steps
// ==============================================================================

module bpe_workload_ports;

  string trace_file;

  // Only the engine's own ports are traced, so that the layout steps can play
  // the test on the netlist that they are changing.
  initial begin
    if (!$value$plusargs("ports_vcd=%s", trace_file)) trace_file = "workload_ports.vcd";
    $dumpfile(trace_file);
    $dumpvars(1, bpe_tb.dut);
  end

endmodule
