// Receive context pipeline

module rpe_receive_pipe
  import rpe_receive_pkg::*;
#(
  parameter int OP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // RTS packets from the ingress, taken at this edge
  input  logic        rts_take,
  input  logic [7:0]  rts_rctx,
  input  logic [8:0]  rts_sctx,
  input  logic [31:0] rts_asked,
  input  logic [1:0]  rts_wait_valid,
  input  logic [1:0][3:0] rts_wait_order,

  // Host operations from the command station
  input  logic        op_in_valid,
  input  receive_op_t op_in_data,
  output logic        op_return,
  output logic        forced,
  output logic        forced_next,

  // CTS towards the egress station
  output logic        cts_valid,
  output cts_fields_t cts_data,

  // Errors of host operations
  output logic        error_push,
  output logic [23:0] error_entry,
  output logic        post_release,

  // Counter increment
  output logic        rts_no_window
);

  logic             op_empty;
  receive_op_t      op_head;
  logic             op_take;
  logic [2:0]       wait_count;
  logic [3:0]       op_order;
  logic [3:0]       order_distance [2];
  logic [1:0]       rts_older;
  logic             older_after;

  // Stage registers, named by the edge that loads them
  logic             r1_valid;
  receive_op_t      r1_op;
  logic             r2_valid;
  receive_op_t      r2_op;
  logic             r2_known;
  logic             r3_valid;
  receive_op_t      r3_op;
  receive_context_t r3_early;
  logic             r3_early_known;
  logic             r3_from_r4;
  logic             r4_valid;
  logic [1:0]       r4_kind;
  logic [7:0]       r4_rctx;
  logic [8:0]       r4_sctx;
  logic [11:0]      r4_tag;
  logic             r4_first;
  logic             r4_post_accept;
  logic             r4_post_buffer;
  logic             r4_error;
  logic [3:0]       r4_error_status;
  logic             r4_zero_window;
  logic [23:0]      r4_window;
  logic [38:0]      r4_offset;
  logic [3:0]       r4_status;
  receive_context_t r4_state;
  logic             r5_valid;
  logic [1:0]       r5_kind;
  logic [7:0]       r5_rctx;
  cts_fields_t      r5_cts;
  receive_context_t r5_state;

  logic [255:0]     known;
  logic             r1_writer;
  logic             r1_read;
  logic             r3_writer;
  logic             r4_writer;
  logic             r5_writer;
  logic             match_r3;
  logic             match_r4;
  logic             match_r5;
  logic [63:0]      rc_read [2][2];
  logic [63:0]      om_read [2][2];
  logic [127:0]     rc_word;
  logic [38:0]      om_base0;
  logic [38:0]      om_base1;
  receive_context_t read_state;
  receive_context_t early_state;
  receive_context_t forwarded;
  logic             forwarded_known;
  receive_context_t updated;
  logic [23:0]      window;
  logic [38:0]      offset;
  logic [3:0]       status;
  logic             zero_window;
  logic             post_accept;
  logic             post_buffer;
  logic [127:0]     rc_write_word;
  logic [1:0]       om_write;

  // Queue host operations
  rpe_fifo #(
    .WIDTH ($bits(receive_op_t)),
    .DEPTH (OP_DEPTH)
  ) u_op_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (op_in_valid),
    .push_data (op_in_data),
    .pop       (op_take),
    .empty     (op_empty),
    .head_data (op_head)
  );

  // Find the waiting RTS packets accepted before the head operation
  // Operations enter in order, so the head is numbered by the count of those
  // taken. An RTS stamped with a count not above that number came first.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      order_distance[i] = op_order - rts_wait_order[i];
      rts_older[i] = rts_wait_valid[i] & ~order_distance[i][3];
    end
  end

  assign older_after = rts_take ? rts_older[1] : rts_older[0];

  // Let an operation in when no RTS enters and no older RTS waits
  // After eight cycles of waiting the operation is forced in and the ingress
  // holds its RTS for that cycle. The force waits until the older RTS packets
  // have entered, so it only ever passes newer ones.
  assign op_take = ~op_empty & ~rts_take & ~rts_older[0];
  assign forced_next = ~op_empty & ~op_take & (wait_count == 3'd7) & ~older_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      forced <= 1'b0;
      op_return <= 1'b0;
      op_order <= '0;
    end else begin
      if (op_empty | op_take) begin
        wait_count <= '0;
      end else if (wait_count != 3'd7) begin
        wait_count <= wait_count + 1'b1;
      end
      forced <= forced_next;
      op_return <= op_take;
      op_order <= op_order + 4'(op_take);
    end
  end

  // Load stage 1 with an RTS or a host operation
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rts_take | op_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rts_take) begin
      r1_op.kind <= KIND_RTS;
      r1_op.rctx <= rts_rctx;
      r1_op.sctx <= rts_sctx;
      r1_op.amount <= rts_asked;
      r1_op.base <= '0;
      r1_op.tag <= '0;
      r1_op.status <= '0;
    end else if (op_take) begin
      r1_op <= op_head;
    end
  end

  // Read the context if it has been written since reset
  assign r1_writer = r1_valid & (r1_op.kind != KIND_ERROR);
  assign r1_read = r1_writer & known[r1_op.rctx];

  rpe_sram_128x64 rc_bank0_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & ~r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (rc_read[0][0]),
    .write_enable  (r4_writer & ~r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    (rc_write_word[63:0])
  );

  rpe_sram_128x64 rc_bank0_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & ~r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (rc_read[0][1]),
    .write_enable  (r4_writer & ~r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    (rc_write_word[127:64])
  );

  rpe_sram_128x64 rc_bank1_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (rc_read[1][0]),
    .write_enable  (r4_writer & r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    (rc_write_word[63:0])
  );

  rpe_sram_128x64 rc_bank1_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (rc_read[1][1]),
    .write_enable  (r4_writer & r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    (rc_write_word[127:64])
  );

  // Keep buffer 0 in om_ram0 and om_ram1, buffer 1 in om_ram2 and om_ram3
  rpe_sram_128x64 om_ram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & ~r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (om_read[0][0]),
    .write_enable  (om_write[0] & ~r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    ({25'd0, r4_state.base0})
  );

  rpe_sram_128x64 om_ram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (om_read[0][1]),
    .write_enable  (om_write[0] & r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    ({25'd0, r4_state.base0})
  );

  rpe_sram_128x64 om_ram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & ~r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (om_read[1][0]),
    .write_enable  (om_write[1] & ~r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    ({25'd0, r4_state.base1})
  );

  rpe_sram_128x64 om_ram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (r1_read & r1_op.rctx[7]),
    .read_address  (r1_op.rctx[6:0]),
    .read_data     (om_read[1][1]),
    .write_enable  (om_write[1] & r4_rctx[7]),
    .write_address (r4_rctx[6:0]),
    .write_data    ({25'd0, r4_state.base1})
  );

  // Hold the operation in stage 2 while the read is issued
  // The known bit is sampled on the same edge as the read, so it misses the
  // writes that forwarding covers.
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_op <= r1_op;
    r2_known <= known[r1_op.rctx];
  end

  // Find the stages that will hold a newer copy of this context
  assign r3_writer = r3_valid & (r3_op.kind != KIND_ERROR);
  assign r4_writer = r4_valid & (r4_kind != KIND_ERROR);
  assign r5_writer = r5_valid & (r5_kind != KIND_ERROR);
  assign match_r3 = r3_writer & (r3_op.rctx == r2_op.rctx);
  assign match_r4 = r4_writer & (r4_rctx == r2_op.rctx);
  assign match_r5 = r5_writer & (r5_rctx == r2_op.rctx);

  // Decode the words read, an unwritten context reads as zero
  assign rc_word = r2_op.rctx[7] ? {rc_read[1][1], rc_read[1][0]} : {rc_read[0][1], rc_read[0][0]};
  assign om_base0 = r2_op.rctx[7] ? om_read[0][1][38:0] : om_read[0][0][38:0];
  assign om_base1 = r2_op.rctx[7] ? om_read[1][1][38:0] : om_read[1][0][38:0];

  always_comb begin
    read_state = '0;
    if (r2_known) begin
      read_state.credit = rc_word[31:0];
      read_state.used = rc_word[55:32];
      read_state.posted = rc_word[57:56];
      read_state.current = rc_word[58];
      read_state.length0 = rc_word[87:64];
      read_state.length1 = rc_word[111:88];
      read_state.base0 = om_base0;
      read_state.base1 = om_base1;
      if (rc_word[58]) begin
        read_state.left = rc_word[57] ? rc_word[111:88] - rc_word[55:32] : '0;
        read_state.next_offset = om_base1 + {15'd0, rc_word[55:32]};
      end else begin
        read_state.left = rc_word[56] ? rc_word[87:64] - rc_word[55:32] : '0;
        read_state.next_offset = om_base0 + {15'd0, rc_word[55:32]};
      end
    end
  end

  // Forward the copies written at the last two edges
  // Stage 4 writes at the next edge and stage 5 holds what was written at
  // this one, on which the read gave no data. Both copies stay unchanged into
  // stage 3, so the choice is made here, away from the update loop.
  always_comb begin
    if (match_r4) begin
      early_state = r4_state;
    end else if (match_r5) begin
      early_state = r5_state;
    end else begin
      early_state = read_state;
    end
  end

  // Register the read data in stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_op <= r2_op;
    r3_early <= early_state;
    r3_early_known <= r2_known | match_r4 | match_r5;
    r3_from_r4 <= match_r3;
  end

  // Forward the copy of the operation just ahead
  assign forwarded = r3_from_r4 ? r4_state : r3_early;
  assign forwarded_known = r3_early_known | r3_from_r4;

  // Work out the window and the new context
  rpe_receive_update u_update (
    .kind        (r3_op.kind),
    .amount      (r3_op.amount),
    .base        (r3_op.base),
    .state       (forwarded),
    .updated     (updated),
    .window      (window),
    .offset      (offset),
    .status      (status),
    .zero_window (zero_window),
    .post_accept (post_accept),
    .post_buffer (post_buffer)
  );

  // Register the window, offset and new context in stage 4
  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_kind <= r3_op.kind;
    r4_rctx <= r3_op.rctx;
    r4_sctx <= r3_op.sctx;
    r4_tag <= r3_op.tag;
    r4_first <= ~forwarded_known;
    r4_post_accept <= post_accept;
    r4_post_buffer <= post_buffer;
    r4_error <= (r3_op.kind == KIND_ERROR) | ((r3_op.kind == KIND_POST) & ~post_accept);
    r4_error_status <= (r3_op.kind == KIND_ERROR) ? r3_op.status : ERROR_BUFFERS_FULL;
    r4_zero_window <= zero_window;
    r4_window <= window;
    r4_offset <= offset;
    r4_status <= status;
    r4_state <= updated;
  end

  // Write the context back
  // The first write of a context since reset fills both offset map entries,
  // so a later read of the context never meets an unwritten row.
  assign rc_write_word[31:0] = r4_state.credit;
  assign rc_write_word[55:32] = r4_state.used;
  assign rc_write_word[57:56] = r4_state.posted;
  assign rc_write_word[58] = r4_state.current;
  assign rc_write_word[63:59] = '0;
  assign rc_write_word[87:64] = r4_state.length0;
  assign rc_write_word[111:88] = r4_state.length1;
  assign rc_write_word[127:112] = '0;
  assign om_write[0] = r4_writer & (r4_first | ((r4_kind == KIND_POST) & r4_post_accept & ~r4_post_buffer));
  assign om_write[1] = r4_writer & (r4_first | ((r4_kind == KIND_POST) & r4_post_accept & r4_post_buffer));

  always_ff @(posedge clk) begin
    if (rst) begin
      known <= '0;
    end else if (r4_writer) begin
      known[r4_rctx] <= 1'b1;
    end
  end

  // Report errors, released error credit and empty windows
  assign error_push = r4_valid & r4_error;
  assign error_entry = {r4_tag, r4_rctx, r4_error_status};

  always_ff @(posedge clk) begin
    if (rst) begin
      post_release <= 1'b0;
      rts_no_window <= 1'b0;
    end else begin
      post_release <= r4_valid & (r4_kind == KIND_POST) & ~r4_error;
      rts_no_window <= r4_valid & (r4_kind == KIND_RTS) & r4_zero_window;
    end
  end

  // Assemble the CTS in stage 5 and keep the written copy as the write shadow
  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_kind <= r4_kind;
    r5_rctx <= r4_rctx;
    r5_state <= r4_state;
    r5_cts.offset <= r4_offset;
    r5_cts.window <= r4_window;
    r5_cts.rctx <= r4_rctx;
    r5_cts.sctx <= r4_sctx;
    r5_cts.status <= r4_status;
  end

  assign cts_valid = r5_valid & (r5_kind == KIND_RTS);
  assign cts_data = r5_cts;

endmodule
