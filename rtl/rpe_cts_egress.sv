// CTS egress port

module rpe_cts_egress
  import rpe_receive_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         block,

  // CTS from the station
  input  logic         in_valid,
  input  cts_fields_t  in_data,

  // CTS port
  output logic         cts_out_valid,
  input  logic         cts_out_ready,
  output logic [255:0] cts_out_data,

  // Place freed at the port
  output logic         taken
);

  logic        port_valid;
  cts_fields_t port_data;
  logic        fire;
  logic        port_free;
  logic        queue_empty;
  cts_fields_t queue_head;
  logic        queue_push;
  logic        queue_pop;

  // Hold CTS packets while the port is held off
  // The ingress takes an RTS only against a free place here, so nothing
  // arrives at a full queue.
  assign cts_out_valid = port_valid & ~block;
  assign fire = cts_out_valid & cts_out_ready;
  assign port_free = ~port_valid | fire;
  assign queue_pop = port_free & ~queue_empty;
  assign queue_push = in_valid & ~(port_free & queue_empty);

  rpe_fifo #(
    .WIDTH ($bits(cts_fields_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push),
    .push_data (in_data),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head_data (queue_head)
  );

  // Load the port register from the queue, or straight from the station
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_data <= '0;
      taken <= 1'b0;
    end else begin
      taken <= fire;
      if (port_free) begin
        port_valid <= ~queue_empty | in_valid;
        if (~queue_empty) begin
          port_data <= queue_head;
        end else if (in_valid) begin
          port_data <= in_data;
        end
      end
    end
  end

  // Lay out the CTS packet
  always_comb begin
    cts_out_data = '0;
    cts_out_data[3:0] = 4'd2;
    cts_out_data[7:4] = port_data.status;
    cts_out_data[24:16] = port_data.sctx;
    cts_out_data[39:32] = port_data.rctx;
    cts_out_data[87:64] = port_data.window;
    cts_out_data[166:128] = port_data.offset;
  end

endmodule
