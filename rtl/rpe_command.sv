// Host command unit

module rpe_command
  import rpe_receive_pkg::*;
#(
  parameter int OP_CREDITS = 4,
  parameter int ERROR_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         block,

  // Command port
  input  logic         cmd_in_valid,
  output logic         cmd_in_ready,
  input  logic [127:0] cmd_in_data,

  // SEND towards the send engine
  output logic         send_valid,
  input  logic         send_ready,
  output logic [8:0]   send_sctx,
  output logic [2:0]   send_class,
  output logic [31:0]  send_length,
  output logic [47:0]  send_source,
  output logic [11:0]  send_tag,

  // Host operations towards the receive pipeline
  output logic         op_valid,
  output receive_op_t  op_data,
  input  logic         op_return,
  input  logic         error_return,
  input  logic         post_release,

  // Host operations accepted so far, for ordering against RTS packets
  output logic [3:0]   op_order
);

  typedef struct packed {
    logic        send;
    logic        post;
    logic        bad;
    logic        empty_post;
    logic [11:0] tag;
    logic [11:0] context_fields;
    logic [31:0] amount;
    logic [47:0] address;
  } command_t;

  command_t in_command;
  command_t head;
  logic     head_valid;
  logic     head_take;
  logic     op_credit;
  logic     error_credit;
  logic     needs_error;

  // Decode the opcode on the way in
  always_comb begin
    in_command.send = (cmd_in_data[3:0] == 4'd1);
    in_command.post = (cmd_in_data[3:0] == 4'd2);
    in_command.bad = (cmd_in_data[3:0] == 4'd0) | (cmd_in_data[3:0] > 4'd3);
    in_command.empty_post = (cmd_in_data[55:32] == '0);
    in_command.tag = cmd_in_data[15:4];
    in_command.context_fields = cmd_in_data[27:16];
    in_command.amount = cmd_in_data[63:32];
    in_command.address = cmd_in_data[111:64];
  end

  // Count the operations accepted at the port
  // The count wraps, which is safe because fewer than eight accepted
  // operations can wait for one RTS.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_order <= '0;
    end else if (cmd_in_valid & cmd_in_ready & ~in_command.send) begin
      op_order <= op_order + 1'b1;
    end
  end

  rpe_skid_buffer #(
    .WIDTH ($bits(command_t))
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .block     (block),
    .hold      (1'b0),
    .in_valid  (cmd_in_valid),
    .in_ready  (cmd_in_ready),
    .in_data   (in_command),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (head_take)
  );

  // Hand a SEND to the engine
  assign send_valid = head_valid & head.send;
  assign send_sctx = head.context_fields[8:0];
  assign send_class = head.context_fields[11:9];
  assign send_length = head.amount;
  assign send_source = head.address;
  assign send_tag = head.tag;

  // Issue other commands as operations of the receive pipeline
  // Every operation that can end in an error holds a place in the error
  // completion queue until it leaves the pipeline.
  assign needs_error = head.post | head.bad;
  assign op_valid = head_valid & ~head.send & op_credit & (error_credit | ~needs_error);
  assign head_take = op_valid | (send_valid & send_ready);

  always_comb begin
    op_data.rctx = head.bad ? '0 : head.context_fields[7:0];
    op_data.sctx = '0;
    op_data.amount = head.post ? {8'd0, head.amount[23:0]} : head.amount;
    op_data.base = head.address[38:0];
    op_data.tag = head.tag;
    op_data.status = head.bad ? ERROR_BAD_OPCODE : ERROR_ZERO_LENGTH;
    if (head.bad | (head.post & head.empty_post)) begin
      op_data.kind = KIND_ERROR;
    end else if (head.post) begin
      op_data.kind = KIND_POST;
    end else begin
      op_data.kind = KIND_CREDIT;
    end
  end

  rpe_credit_counter #(
    .CREDITS (OP_CREDITS)
  ) u_op_credit (
    .clk         (clk),
    .rst         (rst),
    .take        (op_valid),
    .give_first  (op_return),
    .give_second (1'b0),
    .available   (op_credit)
  );

  rpe_credit_counter #(
    .CREDITS (ERROR_CREDITS)
  ) u_error_credit (
    .clk         (clk),
    .rst         (rst),
    .take        (op_valid & needs_error),
    .give_first  (error_return),
    .give_second (post_release),
    .available   (error_credit)
  );

endmodule
