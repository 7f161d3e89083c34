// Completion queue

module rpe_completion
  import rpe_receive_pkg::*;
#(
  parameter int DONE_DEPTH = 4,
  parameter int GRANT_DEPTH = 4,
  parameter int ERROR_DEPTH = 4,
  parameter int CONFIG_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        block,

  // Sources
  input  logic        done_push,
  input  logic [63:0] done_data,
  input  logic        grant_push,
  input  logic [63:0] grant_data,
  input  logic        error_push,
  input  logic [23:0] error_entry,
  input  logic        config_push,
  input  logic [56:0] config_entry,

  // Places freed in each queue
  output logic        done_return,
  output logic        grant_return,
  output logic        error_return,
  output logic        config_return,

  // Completion port
  output logic        cpl_out_valid,
  input  logic        cpl_out_ready,
  output logic [63:0] cpl_out_data
);

  logic [3:0]  empty;
  logic [63:0] head [4];
  logic [23:0] error_head;
  logic [56:0] config_head;
  logic [3:0]  pop;
  logic [1:0]  last;
  logic [1:0]  pick;
  logic        pick_valid;
  logic [1:0]  candidate;
  logic        port_valid;
  logic        fire;
  logic        load;

  // Queue each source on its own
  // Each source sends only against a free place, so a full queue stops its
  // own source and nothing else.
  rpe_fifo #(
    .WIDTH (64),
    .DEPTH (DONE_DEPTH)
  ) u_done_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (done_push),
    .push_data (done_data),
    .pop       (pop[0]),
    .empty     (empty[0]),
    .head_data (head[0])
  );

  rpe_fifo #(
    .WIDTH (64),
    .DEPTH (GRANT_DEPTH)
  ) u_grant_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (grant_push),
    .push_data (grant_data),
    .pop       (pop[1]),
    .empty     (empty[1]),
    .head_data (head[1])
  );

  // Keep only the variable fields of command errors and read answers
  rpe_fifo #(
    .WIDTH (24),
    .DEPTH (ERROR_DEPTH)
  ) u_error_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (error_push),
    .push_data (error_entry),
    .pop       (pop[2]),
    .empty     (empty[2]),
    .head_data (error_head)
  );

  rpe_fifo #(
    .WIDTH (57),
    .DEPTH (CONFIG_DEPTH)
  ) u_config_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (config_push),
    .push_data (config_entry),
    .pop       (pop[3]),
    .empty     (empty[3]),
    .head_data (config_head)
  );

  assign head[2] = {32'd0, error_head[23:12], 4'd0, error_head[11:0], COMPLETION_CMD_ERROR};
  assign head[3] = {config_head[56:1], 3'd0, config_head[0], COMPLETION_CFG_READ};

  // Serve the queues in turn, starting after the last one served
  always_comb begin
    pick = last;
    pick_valid = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (~pick_valid & ~empty[candidate]) begin
        pick = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  assign cpl_out_valid = port_valid & ~block;
  assign fire = cpl_out_valid & cpl_out_ready;
  assign load = (~port_valid | fire) & pick_valid;

  always_comb begin
    pop = '0;
    pop[pick] = load;
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      cpl_out_data <= '0;
      last <= '0;
    end else begin
      if (~port_valid | fire) begin
        port_valid <= pick_valid;
      end
      if (load) begin
        cpl_out_data <= head[pick];
        last <= pick;
      end
    end
  end

  // Return the freed places
  always_ff @(posedge clk) begin
    if (rst) begin
      done_return <= 1'b0;
      grant_return <= 1'b0;
      error_return <= 1'b0;
      config_return <= 1'b0;
    end else begin
      done_return <= pop[0];
      grant_return <= pop[1];
      error_return <= pop[2];
      config_return <= pop[3];
    end
  end

endmodule
