// Grant arbiter

module rpe_grant_arbiter #(
  parameter int SLOTS = 64,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Loaded puts of each slot: at least one, at least two
  input  logic [SLOTS-1:0]     head_valid,
  input  logic [SLOTS-1:0]     head_deep,
  input  logic [SLOTS-1:0]     slot_queued,
  input  logic [3*SLOTS-1:0]   slot_class,

  // Quantum of class c at [17*c +: 17], at least 4096
  input  logic [8*17-1:0]      quantum,

  // Room behind the grant for one more put
  input  logic                 credit_ok,

  // Unused part of the 4096 bytes charged at the pick
  input  logic                 refund_valid,
  input  logic [SLOT_BITS-1:0] refund_slot,
  input  logic [11:0]          refund_bytes,

  // Pick of this cycle, for the credit counters
  output logic                 pick_valid,

  // Grant, registered, as a one-hot that is zero without a grant
  output logic                 grant_valid,
  output logic [SLOTS-1:0]     grant_onehot,

  // Deficit of each slot in whole puts, at most 7, for the reads ahead
  output logic [3*SLOTS-1:0]   deficit_puts
);

  localparam int DEFICIT_BITS = 18;
  localparam logic [DEFICIT_BITS-1:0] PUT_CHARGE = DEFICIT_BITS'(4096);
  localparam logic [13:0] STAY_THRESHOLD = 14'd8192;
  localparam logic [DEFICIT_BITS-1:0] CARRY_LIMIT = DEFICIT_BITS'(65535);

  // Per-slot deficit and visit state
  logic [DEFICIT_BITS-1:0] deficit [SLOTS];
  logic [SLOTS-1:0]        pointer_onehot;
  logic [SLOTS-1:0]        above_pointer;
  logic                    new_visit;
  logic                    visit_open;
  logic [13:0]             threshold [8];

  // Pick
  logic [SLOTS-1:0]        eligible;
  logic                    pointer_eligible;
  logic                    pointer_empty;
  logic [SLOTS-1:0]        masked;
  logic [SLOTS-1:0]        first_above;
  logic [SLOTS-1:0]        first_any;
  logic [SLOTS-1:0]        next_onehot;
  logic [SLOTS-1:0]        pick_onehot;
  logic [SLOTS-1:0]        above_next;

  // Fill-in while the slot under visit waits for its next window
  logic [SLOTS-1:0]        spare;
  logic [SLOTS-1:0]        spare_above;
  logic [SLOTS-1:0]        first_spare_above;
  logic [SLOTS-1:0]        first_spare_any;
  logic [SLOTS-1:0]        spare_onehot;
  logic                    hold;
  logic                    fill_grant;
  logic [SLOTS-1:0]        charge_onehot;
  logic [DEFICIT_BITS-1:0] grant_deficit;
  logic [SLOTS-1:0]        clear_here;
  logic                    clear_refund;

  // Stay or advance
  logic [DEFICIT_BITS-1:0] pointer_deficit;
  logic [2:0]              pointer_class;
  logic [16:0]             pointer_quantum;
  logic [13:0]             stay_threshold;
  logic                    deficit_ok;
  logic                    visit_continues;
  logic                    stay;

  // Deficit updates
  logic [SLOTS-1:0]        refund_onehot;
  logic                    refund_here;
  logic                    refund_apart;
  logic [11:0]             refund_merged;
  logic [DEFICIT_BITS-1:0] refund_deficit;
  logic [DEFICIT_BITS-1:0] refund_value;
  logic                    charge_enable;
  logic [DEFICIT_BITS-1:0] charge_base;
  logic [DEFICIT_BITS-1:0] charge_addend;
  logic [DEFICIT_BITS-1:0] charge_sum;
  logic [DEFICIT_BITS-1:0] charge_value;
  logic [SLOTS-1:0]        charge_here;
  logic [SLOTS-1:0]        deficit_write;

  // Mark eligible slots
  // A slot granted in the last cycle has that put still in the segmenter, so it
  // needs a second loaded put to be granted again.
  assign eligible = (grant_onehot & head_deep) | (~grant_onehot & head_valid);
  assign pointer_eligible = |(pointer_onehot & eligible);
  assign pointer_empty = ~|(pointer_onehot & (head_valid | slot_queued));

  // Find the next eligible slot after the pointer, the pointer itself last
  assign masked = eligible & above_pointer;
  assign first_above = masked & (~masked + 1'b1);
  assign first_any = eligible & (~eligible + 1'b1);
  assign next_onehot = (masked != '0) ? first_above : first_any;

  // Select the pointer's deficit, class and quantum
  always_comb begin
    pointer_deficit = '0;
    pointer_class = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pointer_deficit |= pointer_onehot[slot] ? deficit[slot] : '0;
      pointer_class |= pointer_onehot[slot] ? slot_class[3*slot +: 3] : '0;
    end
  end

  assign pointer_quantum = quantum[17*pointer_class +: 17];

  // Decide whether the visit goes on after the registered grant
  // The registered grant is charged here, one cycle after its pick, so that the
  // deficit arithmetic stays out of the pick. The comparison asks whether the
  // deficit after that charge still covers another 4096 bytes.
  assign stay_threshold = new_visit ? threshold[pointer_class] : STAY_THRESHOLD;
  assign deficit_ok = (pointer_deficit[DEFICIT_BITS-1:14] != '0) | (pointer_deficit[13:0] >= stay_threshold);
  assign visit_continues = (grant_valid & ~fill_grant) ? deficit_ok : visit_open;
  assign stay = visit_continues & pointer_eligible;

  // Keep the visit open while its slot waits for a window, and give the put to
  // the first eligible slot after the pointer whose deficit covers it
  // A visit that ended here would carry its deficit, and the read-ahead of a
  // crowded buffer can end the next visits the same way, so the message would
  // fall behind by several quanta. A fill-in is charged to its own slot.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      spare[slot] = eligible[slot] & ~pointer_onehot[slot] & ~grant_onehot[slot] & (deficit[slot][DEFICIT_BITS-1:12] != '0);
    end
  end

  assign spare_above = spare & above_pointer;
  assign first_spare_above = spare_above & (~spare_above + 1'b1);
  assign first_spare_any = spare & (~spare + 1'b1);
  assign spare_onehot = (spare_above != '0) ? first_spare_above : first_spare_any;
  assign hold = visit_continues & ~pointer_eligible & ~pointer_empty & (spare != '0);

  // Pick
  assign pick_valid = credit_ok & (eligible != '0);
  assign pick_onehot = stay ? pointer_onehot : (hold ? spare_onehot : next_onehot);
  assign above_next = (stay | hold) ? above_pointer : ~(next_onehot | (next_onehot - 1'b1));

  // Register the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_onehot <= '0;
      pointer_onehot <= '0;
      above_pointer <= '1;
      new_visit <= 1'b0;
      visit_open <= 1'b0;
      fill_grant <= 1'b0;
    end else begin
      grant_valid <= pick_valid;
      grant_onehot <= pick_valid ? pick_onehot : '0;
      fill_grant <= pick_valid & hold;
      visit_open <= pick_valid ? (stay | hold) : (visit_continues & ~pointer_empty);
      if (pick_valid & ~hold) begin
        pointer_onehot <= pick_onehot;
        above_pointer <= above_next;
        new_visit <= ~stay;
      end
    end
  end

  // Derive the stay threshold of a new visit from each quantum
  // After a new visit's charge the deficit is d + quantum - 4096, which covers
  // another put when d >= 8192 - quantum.
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      if (rst) begin
        threshold[class_index] <= '0;
      end else if (quantum[17*class_index +: 17] >= 17'd8192) begin
        threshold[class_index] <= '0;
      end else begin
        threshold[class_index] <= 14'(17'd8192 - quantum[17*class_index +: 17]);
      end
    end
  end

  // Decode the refund
  always_comb begin
    refund_onehot = '0;
    refund_deficit = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      refund_onehot[slot] = refund_valid & (refund_slot == SLOT_BITS'(slot));
      refund_deficit |= refund_onehot[slot] ? deficit[slot] : '0;
    end
  end

  assign charge_onehot = fill_grant ? grant_onehot : pointer_onehot;
  assign refund_here = |(refund_onehot & charge_onehot);
  assign refund_merged = refund_here ? refund_bytes : '0;
  assign refund_value = refund_deficit + DEFICIT_BITS'(refund_bytes);

  // Charge the registered grant to its own slot, or clear the deficit of a pointer slot that holds no window
  // A slot that only waits for its next window to load keeps its deficit, limited at the
  // start of a visit so that the sum stays within the register.
  always_comb begin
    grant_deficit = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant_deficit |= grant_onehot[slot] ? deficit[slot] : '0;
    end
  end

  assign charge_enable = grant_valid | pointer_empty;
  assign charge_base = fill_grant ? grant_deficit
                     : ((new_visit & (pointer_deficit > CARRY_LIMIT)) ? CARRY_LIMIT : pointer_deficit);
  assign charge_addend = (new_visit & ~fill_grant) ? DEFICIT_BITS'(pointer_quantum) : '0;
  assign charge_sum = charge_base + charge_addend + DEFICIT_BITS'(refund_merged) - PUT_CHARGE;
  assign charge_value = (pointer_empty & ~fill_grant) ? DEFICIT_BITS'(refund_merged) : charge_sum;

  // Clear the pointer slot that emptied while a fill-in is charged
  assign clear_here = (grant_valid & fill_grant & pointer_empty) ? pointer_onehot : '0;
  assign clear_refund = |(refund_onehot & clear_here);
  assign refund_apart = refund_valid & ~(charge_enable & refund_here) & ~clear_refund;

  assign charge_here = charge_enable ? charge_onehot : '0;
  assign deficit_write = charge_here | clear_here | (refund_apart ? refund_onehot : '0) | {SLOTS{rst}};

  // Store each deficit behind a clock gate of its own
  // The gate opens on reset too, so that the synchronous reset reaches the register.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                    deficit_clock;
    logic [DEFICIT_BITS-1:0] deficit_stored;

    rpe_clock_gate u_deficit_gate (
      .clk         (clk),
      .enable      (deficit_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (deficit_clock)
    );

    always_ff @(posedge deficit_clock) begin
      if (rst) begin
        deficit_stored <= '0;
      end else if (charge_here[slot]) begin
        deficit_stored <= charge_value;
      end else if (clear_here[slot]) begin
        deficit_stored <= clear_refund ? DEFICIT_BITS'(refund_bytes) : '0;
      end else begin
        deficit_stored <= refund_value;
      end
    end

    assign deficit[slot] = deficit_stored;
    assign deficit_puts[3*slot +: 3] = (deficit_stored[DEFICIT_BITS-1:15] != '0) ? 3'd7 : deficit_stored[14:12];
  end

endmodule
