// Packet ingress and classifier

module rpe_ingress #(
  parameter int CTS_CREDITS = 9,
  parameter int CONFIG_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         block,

  // Packet port
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic [255:0] pkt_in_data,

  // RTS into the receive pipeline
  output logic         rts_take,
  output logic [7:0]   rts_rctx,
  output logic [8:0]   rts_sctx,
  output logic [31:0]  rts_asked,
  input  logic         forced,
  input  logic         forced_next,
  input  logic         cts_return,

  // Order of RTS packets still waiting here against host operations
  input  logic [3:0]   op_order,
  output logic [1:0]   rts_wait_valid,
  output logic [1:0][3:0] rts_wait_order,

  // CTS towards the send engine
  input  logic         cts_space,
  output logic         cts_valid,
  output logic [8:0]   cts_sctx,
  output logic [23:0]  cts_window,
  output logic [38:0]  cts_offset,
  output logic [3:0]   cts_status,

  // Configuration accesses
  output logic         config_valid,
  output logic         config_write,
  output logic [11:0]  config_address,
  output logic [11:0]  config_tag,
  output logic [31:0]  config_data,
  input  logic         config_return,

  // Counter increment
  output logic         unknown_packet
);

  typedef struct packed {
    logic        rts;
    logic        cts;
    logic        config_write;
    logic        config_read;
    logic        unknown;
    logic [3:0]  status;
    logic [8:0]  sctx;
    logic [27:0] context_fields;
    logic [31:0] word;
    logic [38:0] offset;
  } packet_t;

  packet_t in_packet;
  packet_t head;
  logic    head_valid;
  logic    head_take;
  logic    rts_credit;
  logic    config_credit;
  logic    config_read_take;
  logic    space;
  logic    rts_accept;
  logic [3:0] op_order_seen;
  logic [1:0] wait_valid_popped;
  logic [1:0][3:0] wait_order_popped;

  // Decode the type on the way in and keep only the fields in use
  always_comb begin
    in_packet.rts = (pkt_in_data[3:0] == 4'd1);
    in_packet.cts = (pkt_in_data[3:0] == 4'd2);
    in_packet.config_write = (pkt_in_data[3:0] == 4'd3);
    in_packet.config_read = (pkt_in_data[3:0] == 4'd4);
    in_packet.unknown = (pkt_in_data[3:0] == 4'd0) | (pkt_in_data[3:0] > 4'd4);
    in_packet.status = pkt_in_data[7:4];
    in_packet.sctx = pkt_in_data[24:16];
    in_packet.context_fields = pkt_in_data[59:32];
    in_packet.word = pkt_in_data[95:64];
    in_packet.offset = pkt_in_data[166:128];
  end

  rpe_skid_buffer #(
    .WIDTH ($bits(packet_t))
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .block     (block),
    .hold      (forced_next),
    .in_valid  (pkt_in_valid),
    .in_ready  (pkt_in_ready),
    .in_data   (in_packet),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (head_take)
  );

  // Take the head packet when its destination has room
  // An RTS needs a place at the CTS egress, a CTS needs the engine's space
  // flag, and a read needs a place in the read completion queue.
  assign rts_take = head_valid & head.rts & rts_credit & ~forced;
  assign config_read_take = head_valid & head.config_read & config_credit;
  assign head_take = rts_take | config_read_take | (head_valid & ((head.cts & space) | head.config_write | head.unknown));

  rpe_credit_counter #(
    .CREDITS (CTS_CREDITS)
  ) u_cts_credit (
    .clk         (clk),
    .rst         (rst),
    .take        (rts_take),
    .give_first  (cts_return),
    .give_second (1'b0),
    .available   (rts_credit)
  );

  rpe_credit_counter #(
    .CREDITS (CONFIG_CREDITS)
  ) u_config_credit (
    .clk         (clk),
    .rst         (rst),
    .take        (config_read_take),
    .give_first  (config_return),
    .give_second (1'b0),
    .available   (config_credit)
  );

  // Stamp each accepted RTS with the operations accepted before it
  // The skid buffer holds at most two packets, so two stamps cover every RTS
  // that is accepted but not yet taken. The operation count arrives one edge
  // late, which only makes an operation wait for an RTS of the edge after it.
  assign rts_accept = pkt_in_valid & pkt_in_ready & in_packet.rts;

  always_comb begin
    wait_valid_popped = rts_wait_valid;
    wait_order_popped = rts_wait_order;
    if (rts_take) begin
      wait_valid_popped = {1'b0, rts_wait_valid[1]};
      wait_order_popped[0] = rts_wait_order[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_order_seen <= '0;
      rts_wait_valid <= '0;
    end else begin
      op_order_seen <= op_order;
      rts_wait_valid <= wait_valid_popped;
      if (rts_accept) begin
        rts_wait_valid[wait_valid_popped[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rts_wait_order <= wait_order_popped;
    if (rts_accept) begin
      rts_wait_order[wait_valid_popped[0]] <= op_order_seen;
    end
  end

  // Steer RTS fields straight into the receive pipeline
  assign rts_rctx = head.context_fields[7:0];
  assign rts_sctx = head.context_fields[24:16];
  assign rts_asked = head.word;

  // Register classified CTS and configuration packets
  // The engine's space flag is registered here first, which still lands every
  // CTS at the engine within its window of eight cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 1'b0;
      cts_valid <= 1'b0;
      config_valid <= 1'b0;
      unknown_packet <= 1'b0;
    end else begin
      space <= cts_space;
      cts_valid <= head_valid & head.cts & space;
      config_valid <= config_read_take | (head_valid & head.config_write);
      unknown_packet <= head_valid & head.unknown;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid & head.cts) begin
      cts_sctx <= head.sctx;
      cts_window <= head.word[23:0];
      cts_offset <= head.offset;
      cts_status <= head.status;
    end
    if (head_valid & (head.config_write | head.config_read)) begin
      config_write <= head.config_write;
      config_address <= head.context_fields[11:0];
      config_tag <= head.context_fields[27:16];
      config_data <= head.word;
    end
  end

endmodule
