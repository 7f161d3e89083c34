// Completion link from the send engine

module rpe_completion_link #(
  parameter int DONE_CREDITS = 4,
  parameter int GRANT_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst,

  // Engine side
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [63:0]  done_data,
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [63:0]  grant_data,

  // Places freed at the completion queue
  input  logic         done_return,
  input  logic         grant_return,

  // Towards the completion station
  output logic         bus_valid,
  output logic [129:0] bus_data
);

  logic done_take;
  logic grant_take;

  // Take a completion only against a free place in its queue
  // The station between here and the queue has no ready, so each stream is
  // paced by credits that return when the queue lets an entry go.
  assign done_take = done_valid & done_ready;
  assign grant_take = grant_valid & grant_ready;

  rpe_credit_counter #(
    .CREDITS (DONE_CREDITS)
  ) u_done_credit (
    .clk         (clk),
    .rst         (rst),
    .take        (done_take),
    .give_first  (done_return),
    .give_second (1'b0),
    .available   (done_ready)
  );

  rpe_credit_counter #(
    .CREDITS (GRANT_CREDITS)
  ) u_grant_credit (
    .clk         (clk),
    .rst         (rst),
    .take        (grant_take),
    .give_first  (grant_return),
    .give_second (1'b0),
    .available   (grant_ready)
  );

  assign bus_valid = done_take | grant_take;
  assign bus_data = {done_take, done_data, grant_take, grant_data};

endmodule
