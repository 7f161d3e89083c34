// Put segmenter

module rpe_put_segmenter #(
  parameter int SLOTS = 64,
  parameter int BUFFER = 8,
  parameter int SLOT_BITS = $clog2(SLOTS),
  parameter int ENTRY_BITS = $clog2(BUFFER),
  parameter int HELD_BITS = $clog2(BUFFER + 1),
  parameter int PUT_BITS = 125
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Grant, as a one-hot that is zero without a grant
  input  logic                  grant_valid,
  input  logic [SLOTS-1:0]      grant_onehot,

  // First window of an empty slot, which sets its local address, and a window loaded
  // at write-back straight into an idle head. A window is {offset[38:0], length[23:0], last}.
  input  logic                  start_valid,
  input  logic [SLOT_BITS-1:0]  start_slot,
  input  logic [47:0]           start_local,
  input  logic                  load_valid,
  input  logic [SLOT_BITS-1:0]  load_slot,
  input  logic [63:0]           load_window,

  // Message fields of a slot, written by every accepted or rejected window of an open context
  input  logic                  note_valid,
  input  logic [SLOT_BITS-1:0]  note_slot,
  input  logic [2:0]            note_class,
  input  logic [11:0]           note_tag,

  // Window put at write-back straight into a free prefetch entry
  input  logic [SLOT_BITS-1:0]  stash_query,
  output logic                  stash_ok,
  input  logic                  stash_valid,
  input  logic [SLOT_BITS-1:0]  stash_slot,
  input  logic [63:0]           stash_window,

  // Prefetch reads from the grant queue
  input  logic [SLOTS-1:0]      unread_any,
  output logic                  read_valid,
  output logic [SLOT_BITS-1:0]  read_slot,
  output logic [ENTRY_BITS-1:0] read_entry,
  input  logic                  fetch_valid,
  input  logic [SLOT_BITS-1:0]  fetch_slot,
  input  logic [ENTRY_BITS-1:0] fetch_entry,
  input  logic [63:0]           fetch_window,

  // Send context of each slot, the quantum of class c at [17*c +: 17], and each
  // slot's deficit in whole puts
  input  logic [9*SLOTS-1:0]    slot_sctx,
  input  logic [8*17-1:0]       quantum,
  input  logic [3*SLOTS-1:0]    deficit_puts,

  // Slot state for the arbiter, the slot table and the write-back
  output logic [SLOTS-1:0]      head_valid,
  output logic [SLOTS-1:0]      head_deep,
  output logic [3*SLOTS-1:0]    slot_class,
  output logic [SLOTS-1:0]      slot_start,
  output logic [SLOTS-1:0]      slot_idle,
  output logic [SLOTS-1:0]      dequeue,

  // Put, {last, class, sctx, tag, length[12:0], local[47:0], remote[38:0]}
  output logic                  put_valid,
  output logic [PUT_BITS-1:0]   put_data,

  // Bytes of the 4096 charged at the pick that the put did not use
  output logic                  refund_valid,
  output logic [SLOT_BITS-1:0]  refund_slot,
  output logic [11:0]           refund_bytes
);

  localparam logic [23:0] PUT_BYTES = 24'd4096;
  localparam logic [23:0] TWO_PUTS = 24'd8192;
  localparam logic [23:0] THREE_PUTS = 24'd12288;
  localparam logic [23:0] FOUR_PUTS = 24'd16384;
  localparam logic [HELD_BITS-1:0] VISIT_AHEAD_OF_ONE = HELD_BITS'(6);
  localparam logic [HELD_BITS-1:0] VISIT_AHEAD_OF_TWO = HELD_BITS'(4);
  localparam logic [HELD_BITS-1:0] WAIT_AHEAD_OF_ONE = HELD_BITS'(3);
  localparam logic [HELD_BITS-1:0] WAIT_AHEAD_OF_TWO = HELD_BITS'(2);
  localparam logic [HELD_BITS-1:0] CROWDED_WAIT_AHEAD = HELD_BITS'(2);
  localparam logic [HELD_BITS-1:0] CROWDED_AHEAD_OF_TWO = HELD_BITS'(1);
  localparam int                   CROWDED_FREE = BUFFER / 2;

  // Head window and message fields of each slot
  logic [38:0]          head_offset [SLOTS];
  logic [23:0]          head_left [SLOTS];
  logic [SLOTS-1:0]     head_last;
  logic [SLOTS-1:0]     head_second;
  logic [SLOTS-1:0]     head_fourth;
  logic [SLOTS-1:0]     head_single;
  logic [SLOTS-1:0]     prefetched;
  logic [47:0]          local_address [SLOTS];
  logic [2:0]           message_class [SLOTS];
  logic [11:0]          message_tag [SLOTS];
  logic [HELD_BITS-1:0] held [SLOTS];
  logic [SLOTS-1:0]     stashed;
  logic [SLOTS-1:0]     stash_ready;
  logic [SLOTS-1:0]     none_held;

  // Prefetch entries, with an age matrix: older[a][b] when a was taken before b
  logic [BUFFER-1:0]    entry_valid;
  logic [BUFFER-1:0]    entry_arrived;
  logic [BUFFER-1:0]    entry_parked;
  logic [ENTRY_BITS-1:0] entry_wait [BUFFER];
  logic [SLOT_BITS-1:0] entry_slot [BUFFER];
  logic [63:0]          entry_window [BUFFER];
  logic [BUFFER-1:0]    older [BUFFER];

  // Granted slot
  logic [SLOTS-1:0]     granted;
  logic [SLOT_BITS-1:0] granted_index;
  logic [38:0]          granted_offset;
  logic [23:0]          granted_left;
  logic                 granted_last;
  logic                 granted_second;
  logic [47:0]          granted_local;
  logic [2:0]           granted_class;
  logic [11:0]          granted_tag;
  logic [8:0]           granted_sctx;

  // Put and the head that follows it
  logic [12:0]          put_length;
  logic                 put_last;
  logic                 exhaust;
  logic [BUFFER-1:0]    candidate;
  logic [BUFFER-1:0]    oldest;
  logic                 from_buffer;
  logic                 more_arrived;
  logic                 fetch_granted;
  logic                 from_fetch;
  logic                 fetch_into_put;
  logic                 load_into_put;
  logic [63:0]          buffer_window;
  logic [63:0]          next_window;
  logic                 pull;
  logic [38:0]          new_offset;
  logic [23:0]          new_left;
  logic                 new_last;
  logic                 new_valid;
  logic                 new_second;
  logic                 new_fourth;
  logic                 new_prefetched;
  logic [47:0]          new_local;

  // Fill of empty heads, from a fetch or from a write-back
  logic [SLOTS-1:0]     fetch_onehot;
  logic [SLOTS-1:0]     load_onehot;
  logic [SLOTS-1:0]     start_onehot;
  logic [SLOTS-1:0]     note_onehot;
  logic [SLOTS-1:0]     stash_onehot;
  logic [SLOTS-1:0]     pull_onehot;
  logic                 fetch_head_empty;
  logic                 fetch_into_head;
  logic                 fetch_into_buffer;
  logic                 load_into_fill;
  logic [63:0]          fill_window;
  logic [SLOTS-1:0]     fill_onehot;
  logic [SLOTS-1:0]     fill_load;
  logic [SLOTS-1:0]     window_write;
  logic [SLOTS-1:0]     local_write;

  // Prefetch scheduler
  logic [HELD_BITS-1:0] ahead_limit [SLOTS];
  logic [SLOTS-1:0]     room;
  logic [SLOTS-1:0]     want;
  logic [SLOTS-1:0]     visit_slot;
  logic [SLOTS-1:0]     focus;
  logic [SLOTS-1:0]     want_focus;
  logic [SLOTS-1:0]     starved;
  logic [SLOTS-1:0]     starved_above;
  logic [SLOTS-1:0]     first_starved_above;
  logic [SLOTS-1:0]     first_starved;
  logic [SLOTS-1:0]     want_above;
  logic [SLOTS-1:0]     above_focus;
  logic [2:0]           quantum_puts [8];
  logic [2:0]           visit_class [SLOTS];
  logic [2:0]           visit_puts [SLOTS];
  logic [2:0]           focus_puts [SLOTS];
  logic [SLOTS-1:0]     visit_over_head;
  logic [SLOTS-1:0]     covered;
  logic                 crowded;
  logic [SLOTS-1:0]     first_above;
  logic [SLOTS-1:0]     first_any;
  logic [SLOTS-1:0]     want_onehot;
  logic [BUFFER-1:0]    entry_free;
  logic [BUFFER-1:0]    free_onehot;
  logic [BUFFER-1:0]    allocate;
  logic [SLOTS-1:0]     read_onehot;

  // Stash
  logic [BUFFER-1:0]    reversed_free;
  logic [BUFFER-1:0]    reversed_last;
  logic [BUFFER-1:0]    last_free;
  logic [BUFFER-1:0]    stash_entry;
  logic [BUFFER-1:0]    taken;
  logic [BUFFER-1:0]    query_flight;
  logic [BUFFER-1:0]    query_youngest;
  logic                 query_fetching;
  logic [ENTRY_BITS-1:0] query_wait;
  logic                 query_room;
  logic [BUFFER-1:0]    returned;
  logic [SLOTS-1:0]     release_onehot;

  // Export the slot state
  // A slot whose last loaded put is cut in this cycle counts as empty, so that a
  // window written back now starts it again. An empty head can take that window
  // only while the fill bus is free of a fetch.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      none_held[slot] = (held[slot] == '0) & ~stashed[slot];
      head_deep[slot] = head_second[slot] | (head_valid[slot] & (prefetched[slot] | stash_ready[slot]));
      slot_start[slot] = none_held[slot] & (~head_valid[slot] | (granted[slot] & ~granted_second));
      slot_idle[slot] = none_held[slot] & ((~head_valid[slot] & ~fetch_into_head) | (granted[slot] & ~granted_second));
      slot_class[3*slot +: 3] = message_class[slot];
    end
  end

  // Select the granted slot
  // Other slot numbers pick a bit of the one-hot, so the grant needs no index of its own
  // before the refund register.
  assign granted = grant_onehot;

  always_comb begin
    granted_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      granted_index |= grant_onehot[slot] ? SLOT_BITS'(slot) : '0;
    end
  end

  always_comb begin
    granted_offset = '0;
    granted_left = '0;
    granted_last = 1'b0;
    granted_second = 1'b0;
    granted_local = '0;
    granted_class = '0;
    granted_tag = '0;
    granted_sctx = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      granted_offset |= grant_onehot[slot] ? head_offset[slot] : '0;
      granted_left |= grant_onehot[slot] ? head_left[slot] : '0;
      granted_last |= grant_onehot[slot] & head_last[slot];
      granted_second |= grant_onehot[slot] & head_second[slot];
      granted_local |= grant_onehot[slot] ? local_address[slot] : '0;
      granted_class |= grant_onehot[slot] ? message_class[slot] : '0;
      granted_tag |= grant_onehot[slot] ? message_tag[slot] : '0;
      granted_sctx |= grant_onehot[slot] ? slot_sctx[9*slot +: 9] : '0;
    end
  end

  // Cut the put
  assign put_length = granted_second ? 13'd4096 : granted_left[12:0];
  assign put_last = granted_last & ~granted_second;
  assign exhaust = grant_valid & ~granted_second;
  assign new_local = granted_local + 48'(put_length);

  // Find the slot's oldest prefetched window
  // Reads of one slot return in the order they were issued, so its arrived entries are its oldest.
  always_comb begin
    for (int entry = 0; entry < BUFFER; entry++) begin
      candidate[entry] = entry_valid[entry] & entry_arrived[entry] & grant_onehot[entry_slot[entry]];
    end
    for (int entry = 0; entry < BUFFER; entry++) begin
      oldest[entry] = candidate[entry];
      for (int other = 0; other < BUFFER; other++) begin
        oldest[entry] &= ~(candidate[other] & older[other][entry]);
      end
    end
  end

  always_comb begin
    buffer_window = '0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      buffer_window |= oldest[entry] ? entry_window[entry] : '0;
    end
  end

  // Refill an emptied head from the buffer, a fetch or a window written back now
  // A write-back reaches the granted slot only when this put empties it with nothing queued.
  assign from_buffer = (candidate != '0);
  assign more_arrived = (candidate & ~oldest) != '0;
  assign fetch_granted = fetch_valid & grant_onehot[fetch_slot];
  assign from_fetch = ~from_buffer & fetch_granted;
  assign fetch_into_put = exhaust & from_fetch;
  assign load_into_put = exhaust & load_valid & grant_onehot[load_slot];
  assign next_window = from_buffer ? buffer_window : (from_fetch ? fetch_window : load_window);
  assign pull = exhaust & (from_buffer | from_fetch);

  always_comb begin
    if (granted_second) begin
      new_valid = 1'b1;
      new_offset = granted_offset + 39'(PUT_BYTES);
      new_left = granted_left - PUT_BYTES;
      new_last = granted_last;
      new_second = granted_left > TWO_PUTS;
      new_fourth = granted_left > FOUR_PUTS;
    end else begin
      new_valid = from_buffer | from_fetch | load_into_put;
      new_offset = next_window[63:25];
      new_left = next_window[24:1];
      new_last = next_window[0];
      new_second = new_valid & (next_window[24:1] > PUT_BYTES);
      new_fourth = new_valid & (next_window[24:1] > THREE_PUTS);
    end
  end

  // Keep the arrived windows that the put leaves, and a fetch for the slot that it does not take
  // A stash of the same cycle shows through the stashed flag for one cycle.
  assign new_prefetched = (granted_second ? from_buffer : more_arrived) | (fetch_granted & ~fetch_into_put);

  // Route the fetched and loaded windows to other heads
  // An empty head takes a fetch at once. A write-back loads an idle head only while no
  // fetch uses the fill bus, which the idle flags above ensure.
  always_comb begin
    fetch_head_empty = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      fetch_onehot[slot] = fetch_valid & (fetch_slot == SLOT_BITS'(slot));
      fetch_head_empty |= fetch_onehot[slot] & ~head_valid[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_onehot[slot] = load_valid & (load_slot == SLOT_BITS'(slot));
      start_onehot[slot] = start_valid & (start_slot == SLOT_BITS'(slot));
      note_onehot[slot] = note_valid & (note_slot == SLOT_BITS'(slot));
      stash_onehot[slot] = stash_valid & (stash_slot == SLOT_BITS'(slot));
      pull_onehot[slot] = pull & grant_onehot[slot];
    end
  end

  assign fetch_into_head = fetch_valid & fetch_head_empty;
  assign fetch_into_buffer = fetch_valid & ~fetch_into_put & ~fetch_into_head;
  assign load_into_fill = load_valid & ~load_into_put;
  assign fill_window = fetch_into_head ? fetch_window : load_window;
  assign fill_load = load_into_fill ? load_onehot : '0;
  assign fill_onehot = fetch_into_head ? fetch_onehot : fill_load;
  assign dequeue = pull_onehot | (fetch_into_head ? fetch_onehot : '0);
  assign window_write = granted | fill_onehot;
  assign local_write = granted | start_onehot;

  // Store the head window, local address and message fields of each slot
  // Each group has a clock gate of its own, so a write needs no hold path.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        window_clock;
    logic        local_clock;
    logic        message_clock;
    logic [38:0] offset_stored;
    logic [23:0] left_stored;
    logic        last_stored;
    logic [47:0] local_stored;
    logic [2:0]  class_stored;
    logic [11:0] tag_stored;

    rpe_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (window_clock)
    );

    rpe_clock_gate u_local_gate (
      .clk         (clk),
      .enable      (local_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (local_clock)
    );

    rpe_clock_gate u_message_gate (
      .clk         (clk),
      .enable      (note_onehot[slot]),
      .test_enable (scan_en),
      .gated_clk   (message_clock)
    );

    always_ff @(posedge window_clock) begin
      offset_stored <= granted[slot] ? new_offset : fill_window[63:25];
      left_stored <= granted[slot] ? new_left : fill_window[24:1];
      last_stored <= granted[slot] ? new_last : fill_window[0];
    end

    always_ff @(posedge local_clock) begin
      local_stored <= granted[slot] ? new_local : start_local;
    end

    always_ff @(posedge message_clock) begin
      class_stored <= note_class;
      tag_stored <= note_tag;
    end

    assign head_offset[slot] = offset_stored;
    assign head_left[slot] = left_stored;
    assign head_last[slot] = last_stored;
    assign local_address[slot] = local_stored;
    assign message_class[slot] = class_stored;
    assign message_tag[slot] = tag_stored;
  end

  // Update the head flags of each slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        head_valid[slot] <= 1'b0;
        head_second[slot] <= 1'b0;
        head_fourth[slot] <= 1'b0;
        head_single[slot] <= 1'b0;
        prefetched[slot] <= 1'b0;
      end else if (granted[slot]) begin
        head_valid[slot] <= new_valid;
        head_second[slot] <= new_second;
        head_fourth[slot] <= new_fourth;
        head_single[slot] <= granted_second ? head_single[slot] : ~new_second;
        prefetched[slot] <= new_prefetched | release_onehot[slot];
      end else if (fill_onehot[slot]) begin
        head_valid[slot] <= 1'b1;
        head_second[slot] <= fill_window[24:1] > PUT_BYTES;
        head_fourth[slot] <= fill_window[24:1] > THREE_PUTS;
        head_single[slot] <= ~(fill_window[24:1] > PUT_BYTES);
        prefetched[slot] <= prefetched[slot] | release_onehot[slot] | stash_ready[slot];
      end else if ((fetch_into_buffer & fetch_onehot[slot]) | stash_ready[slot] | release_onehot[slot]) begin
        prefetched[slot] <= 1'b1;
      end
    end
  end

  // Register the put and its refund
  always_ff @(posedge clk) begin
    if (rst) begin
      put_valid <= 1'b0;
      refund_valid <= 1'b0;
    end else begin
      put_valid <= grant_valid;
      refund_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      put_data <= {put_last, granted_class, granted_sctx, granted_tag, put_length, granted_local, granted_offset};
      refund_slot <= granted_index;
      refund_bytes <= 12'(13'd4096 - put_length);
    end
  end

  // Estimate the puts of each slot's next visit
  // The estimate is the deficit and the quantum of the slot's class in whole puts,
  // at most 7, registered, since it only steers reads ahead and a cycle of lag
  // costs nothing.
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      quantum_puts[class_index] = (quantum[17*class_index + 15 +: 2] != '0) ? 3'd7
                                                                            : quantum[17*class_index + 12 +: 3];
    end
  end

  // Take the class of a slot's first window as it is written, because the estimate
  // must be known in the cycle that the window reaches the head.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      visit_class[slot] = note_onehot[slot] ? note_class : message_class[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crowded <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        visit_puts[slot] <= '0;
      end
    end else begin
      crowded <= $countones(entry_valid) > (BUFFER - CROWDED_FREE);
      for (int slot = 0; slot < SLOTS; slot++) begin
        visit_puts[slot] <= ({1'b0, deficit_puts[3*slot +: 3]} + {1'b0, quantum_puts[visit_class[slot]]} > 4'd7)
                            ? 3'd7 : deficit_puts[3*slot +: 3] + quantum_puts[visit_class[slot]];
      end
    end
  end

  // Choose a slot to prefetch for
  // The slot under visit reads far enough ahead that short windows of a lone message
  // cover the whole read loop, and a waiting slot enough to start its next visit. Once
  // half the entries are taken, each slot reads only what its visit can use, because
  // an entry read for nothing stays taken for a whole round: the slot under visit as
  // many windows of one put as its deficit still covers, or one longer window, and a
  // waiting slot the windows of one put that its next visit adds to its head, or up to
  // two longer windows when that visit goes beyond its head.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      focus_puts[slot] = deficit_puts[3*slot +: 3];
      visit_over_head[slot] = visit_puts[slot] > (head_second[slot] ? 3'd2 : 3'd1);
      covered[slot] = crowded & head_second[slot] & ~visit_over_head[slot] & ~(focus[slot] & (focus_puts[slot] != '0));
      if (focus[slot] & ~crowded) begin
        ahead_limit[slot] = head_second[slot] ? VISIT_AHEAD_OF_TWO : VISIT_AHEAD_OF_ONE;
      end else if (focus[slot]) begin
        ahead_limit[slot] = head_single[slot] ? HELD_BITS'(focus_puts[slot]) : CROWDED_AHEAD_OF_TWO;
      end else if (~crowded) begin
        ahead_limit[slot] = head_second[slot] ? WAIT_AHEAD_OF_TWO : WAIT_AHEAD_OF_ONE;
      end else if (head_single[slot]) begin
        ahead_limit[slot] = (visit_puts[slot] == '0) ? '0 : HELD_BITS'(visit_puts[slot] - 3'd1);
      end else begin
        ahead_limit[slot] = visit_over_head[slot] ? CROWDED_WAIT_AHEAD : '0;
      end
      room[slot] = (none_held[slot] & ~covered[slot]) | (~head_fourth[slot] & (held[slot] < ahead_limit[slot]));
      want[slot] = unread_any[slot] & room[slot];
      starved[slot] = unread_any[slot] & none_held[slot] & ~head_valid[slot];
    end
  end

  // Serve slots with nothing loaded first, then the slot under visit, then the others
  // in the arbiter's order from the slot under visit
  // Reads shared by window count would give a slot of short windows as many windows as
  // one of long windows, and so far fewer bytes than its deficit allows. The slot that
  // the arbiter serves refills the entries that its puts free, and keeps its visit. A
  // slot with nothing loaded comes first because the arbiter passes it over.
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_slot <= '0;
    end else if (grant_valid) begin
      visit_slot <= grant_onehot;
    end
  end

  assign focus = grant_valid ? grant_onehot : visit_slot;
  assign above_focus = ~(focus | (focus - 1'b1));
  assign want_focus = want & focus;
  assign want_above = want & above_focus;
  assign first_above = want_above & (~want_above + 1'b1);
  assign first_any = want & (~want + 1'b1);
  assign starved_above = starved & above_focus;
  assign first_starved_above = starved_above & (~starved_above + 1'b1);
  assign first_starved = (starved_above != '0) ? first_starved_above : (starved & (~starved + 1'b1));

  always_comb begin
    if (starved != '0) begin
      want_onehot = first_starved;
    end else if (want_focus != '0) begin
      want_onehot = want_focus;
    end else if (want_above != '0) begin
      want_onehot = first_above;
    end else begin
      want_onehot = first_any;
    end
  end

  assign entry_free = ~entry_valid;
  assign free_onehot = entry_free & (~entry_free + 1'b1);
  assign read_valid = (want != '0) & (entry_free != '0);
  assign read_onehot = read_valid ? want_onehot : '0;
  assign allocate = read_valid ? free_onehot : '0;

  always_comb begin
    read_slot = '0;
    read_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_slot |= want_onehot[slot] ? SLOT_BITS'(slot) : '0;
    end
    for (int entry = 0; entry < BUFFER; entry++) begin
      read_entry |= free_onehot[entry] ? ENTRY_BITS'(entry) : '0;
    end
  end


  // Stash into the last free entry, leaving the first one to the scheduler
  // A stash needs two free entries and, like a prefetch, keeps one window ahead of a
  // head of four puts or more. A stash behind reads still in flight for its slot is
  // parked until the youngest of them returns, so that the slot's arrived entries stay
  // its oldest. A read that returns in the stash cycle no longer counts.
  always_comb begin
    query_fetching = 1'b0;
    query_room = 1'b0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      reversed_free[entry] = entry_free[BUFFER-1-entry];
      query_flight[entry] = entry_valid[entry] & ~entry_arrived[entry] & ~entry_parked[entry]
                          & (entry_slot[entry] == stash_query)
                          & ~(fetch_valid & (fetch_entry == ENTRY_BITS'(entry)));
      query_fetching |= query_flight[entry];
    end
    for (int entry = 0; entry < BUFFER; entry++) begin
      query_youngest[entry] = query_flight[entry];
      for (int other = 0; other < BUFFER; other++) begin
        query_youngest[entry] &= ~(query_flight[other] & older[entry][other]);
      end
    end
    query_wait = '0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      query_wait |= query_youngest[entry] ? ENTRY_BITS'(entry) : '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      query_room |= (stash_query == SLOT_BITS'(slot)) & room[slot];
    end
  end

  assign reversed_last = reversed_free & (~reversed_free + 1'b1);

  always_comb begin
    for (int entry = 0; entry < BUFFER; entry++) begin
      last_free[entry] = reversed_last[BUFFER-1-entry];
    end
  end

  assign stash_ok = query_room & (last_free != free_onehot);
  assign stash_entry = stash_valid ? last_free : '0;
  assign taken = allocate | stash_entry;

  // Release a parked stash when the read it waits for returns
  always_comb begin
    release_onehot = '0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      returned[entry] = entry_parked[entry] & fetch_valid & (fetch_entry == entry_wait[entry]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        release_onehot[slot] |= returned[entry] & (entry_slot[entry] == SLOT_BITS'(slot));
      end
    end
  end

  // Count the prefetch entries of each slot
  // A stash is decided late in its cycle, so it reaches the count one edge later and the
  // stashed flag stands in for it until then.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        held[slot] <= '0;
        stashed[slot] <= 1'b0;
        stash_ready[slot] <= 1'b0;
      end else begin
        held[slot] <= held[slot] + HELD_BITS'(read_onehot[slot]) + HELD_BITS'(stashed[slot]) - HELD_BITS'(dequeue[slot]);
        stashed[slot] <= stash_onehot[slot];
        stash_ready[slot] <= stash_onehot[slot] & ~query_fetching;
      end
    end
  end

  // Update the prefetch entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER; entry++) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
        entry_arrived[entry] <= 1'b0;
        entry_parked[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_arrived[entry] <= 1'b0;
        entry_parked[entry] <= 1'b0;
      end else if (stash_entry[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_arrived[entry] <= ~query_fetching;
        entry_parked[entry] <= query_fetching;
      end else if (fetch_valid & (fetch_entry == ENTRY_BITS'(entry))) begin
        entry_valid[entry] <= fetch_into_buffer;
        entry_arrived[entry] <= fetch_into_buffer;
      end else if (pull & from_buffer & oldest[entry]) begin
        entry_valid[entry] <= 1'b0;
        entry_arrived[entry] <= 1'b0;
      end else if (returned[entry]) begin
        entry_arrived[entry] <= 1'b1;
        entry_parked[entry] <= 1'b0;
      end
    end
  end

  // A stash is written into the last free entry whether or not it happens, because the
  // entry holds nothing else and the decision comes late.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER; entry++) begin
      if (allocate[entry]) begin
        entry_slot[entry] <= read_slot;
      end else if (last_free[entry]) begin
        entry_slot[entry] <= stash_slot;
        entry_wait[entry] <= query_wait;
      end
      if (fetch_valid & (fetch_entry == ENTRY_BITS'(entry))) begin
        entry_window[entry] <= fetch_window;
      end else if (last_free[entry]) begin
        entry_window[entry] <= stash_window;
      end
    end
  end

  // Age the entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER; entry++) begin
      for (int other = 0; other < BUFFER; other++) begin
        if (rst) begin
          older[entry][other] <= 1'b0;
        end else if (taken[entry]) begin
          older[entry][other] <= 1'b0;
        end else if (taken[other]) begin
          older[entry][other] <= entry_valid[entry];
        end
      end
    end
  end

endmodule
