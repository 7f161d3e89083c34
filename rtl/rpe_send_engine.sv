// Send engine

module rpe_send_engine #(
  parameter int SLOTS = 64
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Classified CTS packets
  input  logic            cts_valid,
  input  logic [8:0]      cts_sctx,
  input  logic [23:0]     cts_window,
  input  logic [38:0]     cts_offset,
  input  logic [3:0]      cts_status,
  output logic            cts_space,

  // SEND operations
  input  logic            send_valid,
  output logic            send_ready,
  input  logic [8:0]      send_sctx,
  input  logic [2:0]      send_class,
  input  logic [31:0]     send_length,
  input  logic [47:0]     send_source,
  input  logic [11:0]     send_tag,

  // Configuration
  input  logic [8*17-1:0] quantum,
  input  logic [7:0]      class_enable,

  // Counter increments
  output logic            count_cts_closed,
  output logic            count_cts_overrun,
  output logic            count_cts_zero,

  // Completions
  output logic            done_valid,
  input  logic            done_ready,
  output logic [63:0]     done_data,
  output logic            grant_valid,
  input  logic            grant_ready,
  output logic [63:0]     grant_data,

  // Put descriptors
  output logic            put_out_valid,
  input  logic            put_out_ready,
  output logic [255:0]    put_out_data
);

  // Ring depth is 512 / SLOTS rounded down to a power of two.
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int RING = 1 << (9 - SLOT_BITS);
  localparam int BUFFER = SLOTS / 2;
  localparam int ENTRY_BITS = $clog2(BUFFER);
  localparam int PUT_BITS = 125;

  // Slot lookup
  logic                  lookup_queued;
  logic [8:0]            lookup_stored;
  logic [8:0]            lookup_arriving;
  logic [8:0]            lookup_sctx;
  logic                  lookup_ok;
  logic [SLOT_BITS-1:0]  lookup_slot;
  logic                  lookup_take;
  logic                  unreserve_valid;
  logic [SLOT_BITS-1:0]  unreserve_slot;
  logic [9*SLOTS-1:0]    slot_sctx;
  logic [SLOTS-1:0]      slot_queued;

  // Windows
  logic                  push_valid;
  logic [SLOT_BITS-1:0]  push_slot;
  logic [63:0]           push_window;
  logic                  start_valid;
  logic [SLOT_BITS-1:0]  start_slot;
  logic [47:0]           start_local;
  logic                  load_valid;
  logic [SLOT_BITS-1:0]  load_slot;
  logic [63:0]           load_window;
  logic                  note_valid;
  logic [SLOT_BITS-1:0]  note_slot;
  logic [2:0]            note_class;
  logic [11:0]           note_tag;
  logic [SLOT_BITS-1:0]  stash_query;
  logic                  stash_ok;
  logic                  stash_valid;
  logic [SLOT_BITS-1:0]  stash_slot;
  logic [63:0]           stash_window;
  logic [SLOTS-1:0]      unread_any;
  logic                  read_valid;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  fetch_valid;
  logic [SLOT_BITS-1:0]  fetch_slot;
  logic [ENTRY_BITS-1:0] fetch_entry;
  logic [63:0]           fetch_window;

  // Slot state
  logic [SLOTS-1:0]      head_valid;
  logic [SLOTS-1:0]      head_deep;
  logic [3*SLOTS-1:0]    slot_class;
  logic [SLOTS-1:0]      slot_start;
  logic [SLOTS-1:0]      slot_idle;
  logic [SLOTS-1:0]      dequeue;

  // Grants and puts
  logic                  credit_ok;
  logic                  pick_valid;
  logic                  grant_put;
  logic [SLOTS-1:0]      grant_onehot;
  logic [3*SLOTS-1:0]    deficit_puts;
  logic                  put_valid;
  logic [PUT_BITS-1:0]   put_data;
  logic                  refund_valid;
  logic [SLOT_BITS-1:0]  refund_slot;
  logic [11:0]           refund_bytes;
  logic                  done_request_valid;
  logic [8:0]            done_request_sctx;
  logic                  done_request_taken;

  // Context pipeline
  rpe_send_pipe #(
    .SLOTS (SLOTS)
  ) u_pipe (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cts_valid          (cts_valid),
    .cts_sctx           (cts_sctx),
    .cts_window         (cts_window),
    .cts_offset         (cts_offset),
    .cts_status         (cts_status),
    .cts_space          (cts_space),
    .send_valid         (send_valid),
    .send_ready         (send_ready),
    .send_sctx          (send_sctx),
    .send_class         (send_class),
    .send_length        (send_length),
    .send_source        (send_source),
    .send_tag           (send_tag),
    .class_enable       (class_enable),
    .done_request_valid (done_request_valid),
    .done_request_sctx  (done_request_sctx),
    .done_request_taken (done_request_taken),
    .lookup_queued      (lookup_queued),
    .lookup_stored      (lookup_stored),
    .lookup_arriving    (lookup_arriving),
    .lookup_sctx        (lookup_sctx),
    .lookup_ok          (lookup_ok),
    .lookup_slot        (lookup_slot),
    .lookup_take        (lookup_take),
    .unreserve_valid    (unreserve_valid),
    .unreserve_slot     (unreserve_slot),
    .slot_start         (slot_start),
    .slot_idle          (slot_idle),
    .unread_any         (unread_any),
    .stash_query        (stash_query),
    .stash_ok           (stash_ok),
    .push_valid         (push_valid),
    .push_slot          (push_slot),
    .push_window        (push_window),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_local        (start_local),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_window        (load_window),
    .note_valid         (note_valid),
    .note_slot          (note_slot),
    .note_class         (note_class),
    .note_tag           (note_tag),
    .stash_valid        (stash_valid),
    .stash_slot         (stash_slot),
    .stash_window       (stash_window),
    .count_cts_closed   (count_cts_closed),
    .count_cts_overrun  (count_cts_overrun),
    .count_cts_zero     (count_cts_zero),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_data          (done_data),
    .grant_valid        (grant_valid),
    .grant_ready        (grant_ready),
    .grant_data         (grant_data)
  );

  // Slot table
  rpe_slot_table #(
    .SLOTS (SLOTS),
    .RING  (RING)
  ) u_slot_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lookup_queued   (lookup_queued),
    .lookup_stored   (lookup_stored),
    .lookup_arriving (lookup_arriving),
    .lookup_sctx     (lookup_sctx),
    .lookup_ok       (lookup_ok),
    .lookup_slot     (lookup_slot),
    .lookup_take     (lookup_take),
    .unreserve_valid (unreserve_valid),
    .unreserve_slot  (unreserve_slot),
    .dequeue         (dequeue),
    .head_valid      (head_valid),
    .slot_sctx       (slot_sctx),
    .slot_queued     (slot_queued)
  );

  // Grant queue
  rpe_grant_queue #(
    .SLOTS  (SLOTS),
    .RING   (RING),
    .BUFFER (BUFFER)
  ) u_grant_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_window  (push_window),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_entry   (read_entry),
    .unread_any   (unread_any),
    .fetch_valid  (fetch_valid),
    .fetch_slot   (fetch_slot),
    .fetch_entry  (fetch_entry),
    .fetch_window (fetch_window)
  );

  // Grant arbiter
  rpe_grant_arbiter #(
    .SLOTS (SLOTS)
  ) u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_deep    (head_deep),
    .slot_queued  (slot_queued),
    .slot_class   (slot_class),
    .quantum      (quantum),
    .credit_ok    (credit_ok),
    .refund_valid (refund_valid),
    .refund_slot  (refund_slot),
    .refund_bytes (refund_bytes),
    .pick_valid   (pick_valid),
    .grant_valid  (grant_put),
    .grant_onehot (grant_onehot),
    .deficit_puts (deficit_puts)
  );

  // Put segmenter
  rpe_put_segmenter #(
    .SLOTS    (SLOTS),
    .BUFFER   (BUFFER),
    .PUT_BITS (PUT_BITS)
  ) u_segmenter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .grant_valid  (grant_put),
    .grant_onehot (grant_onehot),
    .start_valid  (start_valid),
    .start_slot   (start_slot),
    .start_local  (start_local),
    .load_valid   (load_valid),
    .load_slot    (load_slot),
    .load_window  (load_window),
    .note_valid   (note_valid),
    .note_slot    (note_slot),
    .note_class   (note_class),
    .note_tag     (note_tag),
    .stash_query  (stash_query),
    .stash_ok     (stash_ok),
    .stash_valid  (stash_valid),
    .stash_slot   (stash_slot),
    .stash_window (stash_window),
    .unread_any   (unread_any),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_entry   (read_entry),
    .fetch_valid  (fetch_valid),
    .fetch_slot   (fetch_slot),
    .fetch_entry  (fetch_entry),
    .fetch_window (fetch_window),
    .slot_sctx    (slot_sctx),
    .quantum      (quantum),
    .deficit_puts (deficit_puts),
    .head_valid   (head_valid),
    .head_deep    (head_deep),
    .slot_class   (slot_class),
    .slot_start   (slot_start),
    .slot_idle    (slot_idle),
    .dequeue      (dequeue),
    .put_valid    (put_valid),
    .put_data     (put_data),
    .refund_valid (refund_valid),
    .refund_slot  (refund_slot),
    .refund_bytes (refund_bytes)
  );

  // Put egress and port
  rpe_put_egress #(
    .PUT_BITS (PUT_BITS)
  ) u_egress (
    .clk                (clk),
    .rst                (rst),
    .put_valid          (put_valid),
    .put_data           (put_data),
    .pick               (pick_valid),
    .credit_ok          (credit_ok),
    .done_request_valid (done_request_valid),
    .done_request_sctx  (done_request_sctx),
    .done_request_taken (done_request_taken),
    .put_out_valid      (put_out_valid),
    .put_out_ready      (put_out_ready),
    .put_out_data       (put_out_data)
  );

endmodule
