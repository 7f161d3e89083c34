// Reset pipeline

module rpe_reset_pipe #(
  parameter int CONSUMERS = 1,
  parameter int STAGES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 port_reset,
  output logic [CONSUMERS-1:0] unit_reset
);

  // Register the port
  always_ff @(posedge clk) begin
    port_reset <= ~rst_n;
  end

  // Give each consumer a chain of its own, placed towards its unit
  for (genvar consumer = 0; consumer < CONSUMERS; consumer++) begin : g_consumer
    logic [STAGES-1:0] chain;

    always_ff @(posedge clk) begin
      chain[0] <= port_reset;
      for (int index = 1; index < STAGES; index++) begin
        chain[index] <= chain[index - 1];
      end
    end

    assign unit_reset[consumer] = chain[STAGES-1];
  end

endmodule
