// Send context pipeline

module rpe_send_pipe #(
  parameter int SLOTS = 64,
  parameter int SLOT_BITS = $clog2(SLOTS),
  parameter int CTS_DEPTH = 12,
  parameter int DONE_DEPTH = 8,
  parameter int COMPLETION_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Classified CTS packets
  input  logic                 cts_valid,
  input  logic [8:0]           cts_sctx,
  input  logic [23:0]          cts_window,
  input  logic [38:0]          cts_offset,
  input  logic [3:0]           cts_status,
  output logic                 cts_space,

  // SEND operations
  input  logic                 send_valid,
  output logic                 send_ready,
  input  logic [8:0]           send_sctx,
  input  logic [2:0]           send_class,
  input  logic [31:0]          send_length,
  input  logic [47:0]          send_source,
  input  logic [11:0]          send_tag,
  input  logic [7:0]           class_enable,

  // Completion requests of messages whose last put has left
  input  logic                 done_request_valid,
  input  logic [8:0]           done_request_sctx,
  output logic                 done_request_taken,

  // Slot lookup and reservation
  output logic                 lookup_queued,
  output logic [8:0]           lookup_stored,
  output logic [8:0]           lookup_arriving,
  output logic [8:0]           lookup_sctx,
  input  logic                 lookup_ok,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  output logic                 lookup_take,
  output logic                 unreserve_valid,
  output logic [SLOT_BITS-1:0] unreserve_slot,

  // Slot state for the choice between the ring, the prefetch buffer and the head
  input  logic [SLOTS-1:0]     slot_start,
  input  logic [SLOTS-1:0]     slot_idle,
  input  logic [SLOTS-1:0]     unread_any,
  output logic [SLOT_BITS-1:0] stash_query,
  input  logic                 stash_ok,

  // Accepted window, {offset[38:0], length[23:0], last}, to the ring, a prefetch entry or
  // straight into the head, and the local address of a slot that starts
  output logic                 push_valid,
  output logic [SLOT_BITS-1:0] push_slot,
  output logic [63:0]          push_window,
  output logic                 stash_valid,
  output logic [SLOT_BITS-1:0] stash_slot,
  output logic [63:0]          stash_window,
  output logic                 load_valid,
  output logic [SLOT_BITS-1:0] load_slot,
  output logic [63:0]          load_window,
  output logic                 start_valid,
  output logic [SLOT_BITS-1:0] start_slot,
  output logic [47:0]          start_local,

  // Message fields for the slot, from every CTS of an open context that holds one
  output logic                 note_valid,
  output logic [SLOT_BITS-1:0] note_slot,
  output logic [2:0]           note_class,
  output logic [11:0]          note_tag,

  // Counter increments
  output logic                 count_cts_closed,
  output logic                 count_cts_overrun,
  output logic                 count_cts_zero,

  // Completions
  output logic                 done_valid,
  input  logic                 done_ready,
  output logic [63:0]          done_data,
  output logic                 grant_valid,
  input  logic                 grant_ready,
  output logic [63:0]          grant_data
);

  localparam int CTS_COUNT_BITS = $clog2(CTS_DEPTH + 1);
  localparam int COMPLETION_COUNT_BITS = $clog2(COMPLETION_DEPTH + 1);
  localparam logic [CTS_COUNT_BITS-1:0] SPACE_LIMIT = CTS_COUNT_BITS'(CTS_DEPTH - 8);

  // CTS input queue, passed through when empty
  logic                        cts_queue_valid;
  logic [75:0]                 cts_arriving;
  logic [75:0]                 cts_queue_head;
  logic [CTS_COUNT_BITS-1:0]   cts_queue_count;
  logic [CTS_COUNT_BITS-1:0]   cts_count_arrived;
  logic                        cts_push;
  logic                        cts_pop;
  logic                        head_valid;
  logic [8:0]                  head_sctx;
  logic [23:0]                 head_window;
  logic [38:0]                 head_offset;
  logic [3:0]                  head_status;
  logic                        head_needs_slot;

  // Held SEND
  logic                        send_held;
  logic                        send_accept;
  logic [8:0]                  held_sctx;
  logic [2:0]                  held_class;
  logic [31:0]                 held_length;
  logic [47:0]                 held_source;
  logic [11:0]                 held_tag;

  // Completion requests
  logic                        done_requests_empty;
  logic [8:0]                  done_requests_head;

  // Entry into the pipeline
  logic [COMPLETION_COUNT_BITS-1:0] grant_count;
  logic [COMPLETION_COUNT_BITS-1:0] done_count;
  logic [COMPLETION_COUNT_BITS:0]   grant_in_flight;
  logic [COMPLETION_COUNT_BITS:0]   done_in_flight;
  logic                        grant_room;
  logic                        done_room;
  logic                        cts_can;
  logic                        send_can;
  logic                        done_can;
  logic                        send_forced;
  logic                        done_forced;
  logic                        bank_clash;
  logic                        cts_may_read;
  logic                        take_cts;
  logic                        take_send;
  logic                        take_done;
  logic [3:0]                  send_wait;
  logic [3:0]                  done_wait;

  // Open flag of every context
  logic [511:0]                context_open;
  logic                        cts_open_now;
  logic                        send_open_now;
  logic                        cts_read;
  logic [3:0]                  cts_bank;
  logic [3:0]                  done_bank;
  logic [63:0]                 bank_data [8];

  // Stage loaded at the read edge
  // The CTS fields load in every cycle and a SEND stays in its holding register until
  // the next edge, so the late choice of the operation drives only a few flops.
  logic                        read_valid;
  logic                        read_send;
  logic [8:0]                  read_context;
  logic [66:0]                 read_payload;
  logic                        read_slotted;
  logic [SLOT_BITS-1:0]        read_slot;
  logic                        read_open;

  // Stage loaded with the read data, checked and written back at the next edge
  logic                        check_valid;
  logic                        check_send;
  logic [8:0]                  check_context;
  logic [94:0]                 check_payload;
  logic                        check_slotted;
  logic [SLOT_BITS-1:0]        check_slot;
  logic                        check_open;
  logic [127:0]                check_data;
  logic [8:0]                  incoming_context;
  logic                        match_forward;
  logic                        match_shadow;
  logic                        match_finish_forward;
  logic                        match_finish_shadow;

  // Completion lane, which reads through the port of a bank that the CTS leaves idle
  logic                        finish_read_valid;
  logic [8:0]                  finish_read_context;
  logic                        finish_check_valid;
  logic [8:0]                  finish_check_context;
  logic [11:0]                 finish_tag;
  logic [31:0]                 finish_length;

  // Last write-back, and the one before it
  logic                        forward_data_valid;
  logic                        forward_open_valid;
  logic [8:0]                  forward_context;
  logic [127:0]                forward_data;
  logic                        forward_open;
  logic                        shadow_data_valid;
  logic                        shadow_open_valid;
  logic [127:0]                shadow_data;
  logic                        shadow_open;
  logic                        finish_forward_valid;
  logic [8:0]                  finish_forward_context;
  logic                        finish_shadow_valid;

  // Checks
  logic [127:0]                view_data;
  logic                        view_open;
  logic [47:0]                 context_source;
  logic [11:0]                 context_tag;
  logic [2:0]                  context_class;
  logic [31:0]                 context_length;
  logic [31:0]                 context_granted;
  logic [23:0]                 window;
  logic [38:0]                 offset;
  logic [3:0]                  status;
  logic [2:0]                  new_class;
  logic [31:0]                 new_length;
  logic [47:0]                 new_source;
  logic [11:0]                 new_tag;
  logic                        is_cts;
  logic                        is_send;
  logic [32:0]                 granted_sum;
  logic                        cts_closed;
  logic                        cts_zero;
  logic                        cts_overrun;
  logic                        cts_accept;
  logic                        cts_last;
  logic                        cts_partial;
  logic                        send_zero;
  logic                        send_open;
  logic                        send_disabled;
  logic                        send_open_accept;
  logic                        send_error;
  logic [3:0]                  send_status;
  logic                        starting;
  logic                        bypass;
  logic                        ring_empty;
  logic                        write_low;
  logic                        write_high;
  logic [63:0]                 write_data_low;
  logic [63:0]                 write_data_high;
  logic [127:0]                new_data;
  logic                        grant_push;
  logic [63:0]                 error_word;
  logic [63:0]                 short_word;
  logic [63:0]                 grant_word;
  logic [63:0]                 done_word;

  // Queue CTS packets that cannot enter at once
  // The oldest one waits in a register, so the slot lookup never reads through the queue.
  rpe_output_queue #(
    .WIDTH       (76),
    .DEPTH       (CTS_DEPTH),
    .WRITE_AHEAD (1'b1)
  ) u_cts_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cts_push),
    .in_data   (cts_arriving),
    .out_valid (cts_queue_valid),
    .out_ready (cts_pop),
    .out_data  (cts_queue_head),
    .count     (cts_queue_count)
  );

  assign head_valid = cts_queue_valid | cts_valid;
  assign cts_arriving = {cts_status, cts_offset, cts_window, cts_sctx};
  assign {head_status, head_offset, head_window, head_sctx} = cts_queue_valid ? cts_queue_head : cts_arriving;
  assign head_needs_slot = cts_queue_valid ? (cts_queue_head[32:9] != '0) : (cts_window != '0);
  assign cts_push = cts_valid & ~(~cts_queue_valid & take_cts);
  assign cts_pop = take_cts & cts_queue_valid;
  assign cts_count_arrived = cts_queue_count + CTS_COUNT_BITS'(cts_valid);

  // Promise room for eight more packets
  // A taken CTS lowers the count by one, so the late take only chooses between two
  // comparisons. An empty queue stays within the limit either way.
  always_ff @(posedge clk) begin
    if (rst) begin
      cts_space <= 1'b0;
    end else begin
      cts_space <= (cts_count_arrived <= SPACE_LIMIT) | (take_cts & (cts_count_arrived == SPACE_LIMIT + 1'b1));
    end
  end

  // Hold one SEND until the pipeline takes it
  assign send_accept = send_valid & send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_held <= 1'b0;
      send_ready <= 1'b0;
    end else begin
      send_held <= (send_held & ~take_send) | send_accept;
      send_ready <= ~((send_held & ~take_send) | send_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (send_accept) begin
      held_sctx <= send_sctx;
      held_class <= send_class;
      held_length <= send_length;
      held_source <= send_source;
      held_tag <= send_tag;
    end
  end

  // Queue completion requests
  rpe_small_queue #(
    .WIDTH (9),
    .DEPTH (DONE_DEPTH)
  ) u_done_requests (
    .clk       (clk),
    .rst       (rst),
    .push      (done_request_valid),
    .push_data (done_request_sctx),
    .pop       (take_done),
    .empty     (done_requests_empty),
    .head_data (done_requests_head),
    .count     ()
  );

  assign done_request_taken = take_done;

  // Leave room in the completion queues for every operation in flight
  assign grant_in_flight = (COMPLETION_COUNT_BITS + 1)'(read_valid) + (COMPLETION_COUNT_BITS + 1)'(check_valid);
  assign done_in_flight = (COMPLETION_COUNT_BITS + 1)'(finish_read_valid) + (COMPLETION_COUNT_BITS + 1)'(finish_check_valid);
  assign grant_room = ((COMPLETION_COUNT_BITS + 1)'(grant_count) + grant_in_flight) < (COMPLETION_COUNT_BITS + 1)'(COMPLETION_DEPTH);
  assign done_room = ((COMPLETION_COUNT_BITS + 1)'(done_count) + done_in_flight) < (COMPLETION_COUNT_BITS + 1)'(COMPLETION_DEPTH);

  // Choose the operations of this cycle
  // A CTS goes first, and a SEND that has waited eight cycles takes the next one. A CTS
  // with a window needs its slot and ring entry, else it waits. A completion request
  // reads in the same cycle when its row bank differs from the bank of a CTS that enters,
  // and after eight cycles of clashes it takes the bank and holds the CTS back. A CTS that
  // waits for a slot leaves its bank free, because the slot may need that completion.
  assign cts_can = head_valid & (~head_needs_slot | lookup_ok) & grant_room;
  assign send_can = send_held & grant_room;
  assign done_can = ~done_requests_empty & done_room;
  assign send_forced = (send_wait >= 4'd8);
  assign done_forced = (done_wait >= 4'd8);
  assign bank_clash = cts_can & (head_sctx[8:7] == done_requests_head[8:7]);
  assign take_done = done_can & (~bank_clash | done_forced);
  assign take_cts = cts_can & ~(send_forced & send_can) & ~(take_done & bank_clash);
  assign take_send = send_can & ~take_cts;
  assign lookup_sctx = head_sctx;
  assign lookup_queued = cts_queue_valid;
  assign lookup_stored = cts_queue_head[8:0];
  assign lookup_arriving = cts_sctx;
  assign lookup_take = take_cts & head_needs_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_wait <= '0;
      done_wait <= '0;
    end else begin
      send_wait <= (send_can & ~take_send) ? send_wait + 1'b1 : '0;
      done_wait <= (done_can & ~take_done) ? done_wait + 1'b1 : '0;
    end
  end

  // Read only rows that a SEND has written
  // The CTS at the head reads before the lookup has decided whether it enters, which
  // costs at most an unused read of an open context.
  assign cts_open_now = context_open[head_sctx];
  assign send_open_now = context_open[held_sctx];
  assign cts_may_read = head_valid & grant_room & ~(send_forced & send_can);
  assign cts_read = cts_may_read & cts_open_now;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      done_bank[bank] = take_done & (done_requests_head[8:7] == 2'(bank));
      cts_bank[bank] = cts_read & ~done_bank[bank] & (head_sctx[8:7] == 2'(bank));
    end
  end

  // Context macros, one row bank per pair
  rpe_sram_128x64 u_sc_bank0_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[0] | done_bank[0]),
    .read_address  (done_bank[0] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[0]),
    .write_enable  (write_low & (check_context[8:7] == 2'd0)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_low)
  );

  rpe_sram_128x64 u_sc_bank0_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[0] | done_bank[0]),
    .read_address  (done_bank[0] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[1]),
    .write_enable  (write_high & (check_context[8:7] == 2'd0)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_high)
  );

  rpe_sram_128x64 u_sc_bank1_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[1] | done_bank[1]),
    .read_address  (done_bank[1] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[2]),
    .write_enable  (write_low & (check_context[8:7] == 2'd1)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_low)
  );

  rpe_sram_128x64 u_sc_bank1_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[1] | done_bank[1]),
    .read_address  (done_bank[1] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[3]),
    .write_enable  (write_high & (check_context[8:7] == 2'd1)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_high)
  );

  rpe_sram_128x64 u_sc_bank2_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[2] | done_bank[2]),
    .read_address  (done_bank[2] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[4]),
    .write_enable  (write_low & (check_context[8:7] == 2'd2)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_low)
  );

  rpe_sram_128x64 u_sc_bank2_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[2] | done_bank[2]),
    .read_address  (done_bank[2] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[5]),
    .write_enable  (write_high & (check_context[8:7] == 2'd2)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_high)
  );

  rpe_sram_128x64 u_sc_bank3_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[3] | done_bank[3]),
    .read_address  (done_bank[3] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[6]),
    .write_enable  (write_low & (check_context[8:7] == 2'd3)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_low)
  );

  rpe_sram_128x64 u_sc_bank3_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cts_bank[3] | done_bank[3]),
    .read_address  (done_bank[3] ? done_requests_head[6:0] : head_sctx[6:0]),
    .read_data     (bank_data[7]),
    .write_enable  (write_high & (check_context[8:7] == 2'd3)),
    .write_address (check_context[6:0]),
    .write_data    (write_data_high)
  );

  // Load the operations at the read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      finish_read_valid <= 1'b0;
    end else begin
      read_valid <= take_cts | take_send;
      finish_read_valid <= take_done;
    end
  end

  always_ff @(posedge clk) begin
    read_send <= take_send;
    read_context <= head_sctx;
    read_payload <= {head_status, head_offset, head_window};
    read_slotted <= take_cts & head_needs_slot;
    read_slot <= lookup_slot;
    read_open <= take_send ? send_open_now : cts_open_now;
    finish_read_context <= done_requests_head;
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      finish_check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
      finish_check_valid <= finish_read_valid;
    end
  end

  // A completion request reads a row that no write has touched since its last window,
  // so it needs no forwarding.
  always_ff @(posedge clk) begin
    if (finish_read_valid) begin
      finish_check_context <= finish_read_context;
      finish_tag <= bank_data[2*finish_read_context[8:7]][59:48];
      finish_length <= bank_data[2*finish_read_context[8:7] + 1][31:0];
    end
  end

  // Compare with the write-backs that will be the latest two when this operation is checked
  // The records move on at the same edge, so the one being written now is compared with
  // the forward record and the forward record with the shadow.
  assign incoming_context = read_send ? held_sctx : read_context;

  always_ff @(posedge clk) begin
    match_forward <= (incoming_context == check_context);
    match_shadow <= (incoming_context == forward_context);
    match_finish_forward <= (incoming_context == finish_check_context);
    match_finish_shadow <= (incoming_context == finish_forward_context);
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      check_send <= read_send;
      check_context <= incoming_context;
      check_payload <= read_send ? {held_tag, held_source, held_length, held_class} : 95'(read_payload);
      check_slotted <= read_slotted;
      check_slot <= read_slot;
      check_open <= read_open;
      check_data <= {bank_data[2*read_context[8:7] + 1], bank_data[2*read_context[8:7]]};
    end
  end

  // Forward the two latest write-backs
  // The newer one was written after this row was read, and the older one on the
  // edge of the read, where the macro gives no valid data.
  always_comb begin
    view_data = check_data;
    view_open = check_open;
    if (shadow_data_valid & match_shadow) begin
      view_data = shadow_data;
    end
    if (forward_data_valid & match_forward) begin
      view_data = forward_data;
    end
    if (finish_shadow_valid & match_finish_shadow) begin
      view_open = 1'b0;
    end
    if (shadow_open_valid & match_shadow) begin
      view_open = shadow_open;
    end
    if (finish_forward_valid & match_finish_forward) begin
      view_open = 1'b0;
    end
    if (forward_open_valid & match_forward) begin
      view_open = forward_open;
    end
  end

  // Unpack the context and the operation
  // A context is {granted[31:0], length[31:0], 1'b0, class[2:0], tag[11:0], source[47:0]}.
  assign context_source = view_data[47:0];
  assign context_tag = view_data[59:48];
  assign context_class = view_data[62:60];
  assign context_length = view_data[95:64];
  assign context_granted = view_data[127:96];
  assign window = check_payload[23:0];
  assign offset = check_payload[62:24];
  assign status = check_payload[66:63];
  assign new_class = check_payload[2:0];
  assign new_length = check_payload[34:3];
  assign new_source = check_payload[82:35];
  assign new_tag = check_payload[94:83];
  assign is_cts = check_valid & ~check_send;
  assign is_send = check_valid & check_send;

  // Check a CTS
  assign granted_sum = {1'b0, context_granted} + 33'(window);
  assign cts_closed = is_cts & ~view_open;
  assign cts_zero = is_cts & view_open & (window == '0);
  assign cts_overrun = is_cts & view_open & (window != '0) & (granted_sum > {1'b0, context_length});
  assign cts_accept = is_cts & view_open & (window != '0) & (granted_sum <= {1'b0, context_length});
  assign cts_last = (granted_sum[31:0] == context_length);
  assign cts_partial = cts_accept & ~cts_last;

  // Check a SEND
  assign send_zero = is_send & (new_length == '0);
  assign send_open = is_send & ~send_zero & view_open;
  assign send_disabled = is_send & ~send_zero & ~view_open & ~class_enable[new_class];
  assign send_open_accept = is_send & ~send_zero & ~view_open & class_enable[new_class];
  assign send_error = send_zero | send_open | send_disabled;
  assign send_status = send_zero ? 4'd2 : (send_open ? 4'd3 : 4'd4);

  // Write the context back
  // A CTS changes only the high half, so the low macro of its bank stays idle.
  assign write_low = send_open_accept;
  assign write_high = send_open_accept | cts_accept;
  assign write_data_low = {1'b0, new_class, new_tag, new_source};
  assign write_data_high = send_open_accept ? {32'd0, new_length} : {granted_sum[31:0], context_length};
  assign new_data = send_open_accept ? {write_data_high, write_data_low} : {write_data_high, view_data[63:0]};

  // Open and close contexts
  // A SEND opens only a closed context and a completion closes only an open one, so the
  // two never meet on one context.
  always_ff @(posedge clk) begin
    if (rst) begin
      context_open <= '0;
    end else begin
      if (send_open_accept) begin
        context_open[check_context] <= 1'b1;
      end
      if (finish_check_valid) begin
        context_open[finish_check_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_data_valid <= 1'b0;
      forward_open_valid <= 1'b0;
      shadow_data_valid <= 1'b0;
      shadow_open_valid <= 1'b0;
      finish_forward_valid <= 1'b0;
      finish_shadow_valid <= 1'b0;
    end else begin
      forward_data_valid <= write_high;
      forward_open_valid <= send_open_accept;
      shadow_data_valid <= forward_data_valid;
      shadow_open_valid <= forward_open_valid;
      finish_forward_valid <= finish_check_valid;
      finish_shadow_valid <= finish_forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      forward_context <= check_context;
      forward_data <= new_data;
      forward_open <= send_open_accept;
    end
    shadow_data <= forward_data;
    shadow_open <= forward_open;
    finish_forward_context <= finish_check_context;
  end

  // Place the window
  // The first window of an empty slot sets its local address. A window goes into the
  // head of an idle slot, else into a prefetch entry while the slot holds a head and its
  // ring is empty, else into the ring. The first two keep it off the ring's read loop.
  always_comb begin
    starting = 1'b0;
    bypass = 1'b0;
    ring_empty = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      starting |= (check_slot == SLOT_BITS'(slot)) & slot_start[slot] & ~unread_any[slot];
      bypass |= (check_slot == SLOT_BITS'(slot)) & slot_idle[slot] & ~unread_any[slot];
      ring_empty |= (check_slot == SLOT_BITS'(slot)) & ~unread_any[slot];
    end
  end

  assign start_valid = cts_accept & starting;
  assign start_slot = check_slot;
  assign start_local = context_source + 48'(context_granted);
  assign stash_query = check_slot;
  assign stash_valid = cts_accept & ~starting & ring_empty & stash_ok;
  assign stash_slot = check_slot;
  assign stash_window = {offset, window, cts_last};
  assign push_valid = cts_accept & ~bypass & ~stash_valid;
  assign push_slot = check_slot;
  assign push_window = {offset, window, cts_last};
  assign load_valid = cts_accept & bypass;
  assign load_slot = check_slot;
  assign load_window = {offset, window, cts_last};
  assign note_valid = is_cts & check_slotted & view_open;
  assign note_slot = check_slot;
  assign note_class = context_class;
  assign note_tag = context_tag;

  // Return the reservation of a rejected CTS, or of a window that skips the ring
  assign unreserve_valid = check_valid & check_slotted & (~cts_accept | bypass);
  assign unreserve_slot = check_slot;

  // Count the dropped and empty CTS packets
  always_ff @(posedge clk) begin
    if (rst) begin
      count_cts_closed <= 1'b0;
      count_cts_overrun <= 1'b0;
      count_cts_zero <= 1'b0;
    end else begin
      count_cts_closed <= cts_closed;
      count_cts_overrun <= cts_overrun;
      count_cts_zero <= cts_zero;
    end
  end

  // Complete a short CTS, a rejected SEND and a finished message
  assign grant_push = cts_zero | cts_partial | send_error;
  assign error_word = {32'd0, new_tag, 3'd0, check_context, send_status, 4'd3};
  assign short_word = {cts_zero ? context_granted : granted_sum[31:0], context_tag, 3'd0, check_context, cts_zero ? status : 4'd0, 4'd2};
  assign grant_word = send_error ? error_word : short_word;
  assign done_word = {finish_length, finish_tag, 3'd0, finish_check_context, 4'd0, 4'd1};

  rpe_output_queue #(
    .WIDTH (64),
    .DEPTH (COMPLETION_DEPTH)
  ) u_grant_completions (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grant_push),
    .in_data   (grant_word),
    .out_valid (grant_valid),
    .out_ready (grant_ready),
    .out_data  (grant_data),
    .count     (grant_count)
  );

  rpe_output_queue #(
    .WIDTH (64),
    .DEPTH (COMPLETION_DEPTH)
  ) u_done_completions (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (finish_check_valid),
    .in_data   (done_word),
    .out_valid (done_valid),
    .out_ready (done_ready),
    .out_data  (done_data),
    .count     (done_count)
  );

endmodule
