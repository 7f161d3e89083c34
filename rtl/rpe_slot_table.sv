// Message slot table

module rpe_slot_table #(
  parameter int SLOTS = 64,
  parameter int RING = 8,
  parameter int SLOT_BITS = $clog2(SLOTS),
  parameter int QUEUE_BITS = $clog2(RING + 1)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Lookup of the CTS at the head of the input queue, reserved when taken
  // The queued and the arriving context are compared side by side, and the queue's
  // flag picks one, so that the compare does not wait for the pass-through mux.
  input  logic                 lookup_queued,
  input  logic [8:0]           lookup_stored,
  input  logic [8:0]           lookup_arriving,
  input  logic [8:0]           lookup_sctx,
  output logic                 lookup_ok,
  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic                 lookup_take,

  // Reservation returned at write-back, by a rejected CTS or a window loaded straight into the head
  input  logic                 unreserve_valid,
  input  logic [SLOT_BITS-1:0] unreserve_slot,

  // Queued windows loaded into a head
  input  logic [SLOTS-1:0]     dequeue,

  // Head state of each slot
  input  logic [SLOTS-1:0]     head_valid,

  // Send context of each slot, and whether windows wait behind its head
  output logic [9*SLOTS-1:0]   slot_sctx,
  output logic [SLOTS-1:0]     slot_queued
);

  logic [SLOTS-1:0]      slot_valid;
  logic [8:0]            sctx [SLOTS];
  logic [QUEUE_BITS-1:0] queued [SLOTS];
  logic [QUEUE_BITS-1:0] queued_now [SLOTS];
  logic [SLOTS-1:0]      hit;
  logic [SLOTS-1:0]      full;
  logic [SLOTS-1:0]      free;
  logic [SLOTS-1:0]      first_free;
  logic [SLOTS-1:0]      chosen;
  logic [SLOTS-1:0]      take;
  logic [SLOTS-1:0]      allocate;
  logic [SLOTS-1:0]      release_slot;
  logic [SLOTS-1:0]      unreserve;
  logic                  any_hit;
  logic [SLOTS-1:0]      reserved;
  logic [SLOTS-1:0]      returned;
  logic [SLOTS-1:0]      loaded;

  // Compare every valid slot with the context
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit[slot] = slot_valid[slot] & (lookup_queued ? (sctx[slot] == lookup_stored) : (sctx[slot] == lookup_arriving));
      queued_now[slot] = queued[slot] + QUEUE_BITS'(reserved[slot]) - QUEUE_BITS'(returned[slot]) - QUEUE_BITS'(loaded[slot]);
      full[slot] = (queued_now[slot] >= QUEUE_BITS'(RING));
      slot_queued[slot] = (queued_now[slot] != '0);
      slot_sctx[9*slot +: 9] = sctx[slot];
    end
  end

  // Choose the hit, else the first free slot
  assign any_hit = (hit != '0);
  assign free = ~slot_valid;
  assign first_free = free & (~free + 1'b1);
  assign chosen = any_hit ? hit : first_free;
  assign lookup_ok = any_hit ? ((hit & ~full) != '0) : (free != '0);

  always_comb begin
    lookup_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_slot |= chosen[slot] ? SLOT_BITS'(slot) : '0;
    end
  end

  // Reserve on the hit or on the new slot
  assign take = lookup_take ? chosen : '0;
  assign allocate = any_hit ? '0 : take;

  // Release a slot whose head, queue and reservations are all empty
  // A hit in the same cycle keeps the slot, because its reservation lands at this edge.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      unreserve[slot] = unreserve_valid & (unreserve_slot == SLOT_BITS'(slot));
      release_slot[slot] = slot_valid[slot] & ~head_valid[slot] & ~slot_queued[slot] & ~take[slot];
    end
  end

  // Update the slots
  // Every change reaches the register one edge late, because each is decided late in its
  // cycle, and the count in use adds the pending changes from their own flops.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
        reserved[slot] <= 1'b0;
        returned[slot] <= 1'b0;
        loaded[slot] <= 1'b0;
        queued[slot] <= '0;
      end else begin
        slot_valid[slot] <= (slot_valid[slot] & ~release_slot[slot]) | allocate[slot];
        reserved[slot] <= take[slot];
        returned[slot] <= unreserve[slot];
        loaded[slot] <= dequeue[slot];
        queued[slot] <= queued_now[slot];
      end
    end
  end

  // Store the key of a new slot behind a clock gate of its own
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       key_clock;
    logic [8:0] key_stored;

    rpe_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate[slot]),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_stored <= lookup_sctx;
    end

    assign sctx[slot] = key_stored;
  end

endmodule
