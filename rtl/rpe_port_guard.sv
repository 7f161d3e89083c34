// Port guard during reset

module rpe_port_guard (
  input  logic clk,
  input  logic port_reset,
  output logic block
);

  logic [2:0] delayed;

  // Cover the cycles before the units see their own reset
  // The unit reset arrives three edges after the port register, so the ports
  // are held off by this chain until the units have been reset.
  always_ff @(posedge clk) begin
    delayed <= {delayed[1:0], port_reset};
  end

  assign block = port_reset | (|delayed);

endmodule
