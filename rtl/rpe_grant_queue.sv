// Grant queue

module rpe_grant_queue #(
  parameter int SLOTS = 64,
  parameter int RING = 8,
  parameter int BUFFER = 8,
  parameter int SLOT_BITS = $clog2(SLOTS),
  parameter int RING_BITS = $clog2(RING),
  parameter int QUEUE_BITS = $clog2(RING + 1),
  parameter int ENTRY_BITS = $clog2(BUFFER)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Window pushed at write-back
  input  logic                  push_valid,
  input  logic [SLOT_BITS-1:0]  push_slot,
  input  logic [63:0]           push_window,

  // Read of a slot's oldest unread window into a prefetch entry
  input  logic                  read_valid,
  input  logic [SLOT_BITS-1:0]  read_slot,
  input  logic [ENTRY_BITS-1:0] read_entry,

  // Slots with unread windows
  output logic [SLOTS-1:0]      unread_any,

  // Read data, after the station at the inner corner
  output logic                  fetch_valid,
  output logic [SLOT_BITS-1:0]  fetch_slot,
  output logic [ENTRY_BITS-1:0] fetch_entry,
  output logic [63:0]           fetch_window
);

  localparam int TAG_BITS = SLOT_BITS + ENTRY_BITS;
  localparam int FETCH_BITS = TAG_BITS + 64;

  // Ring state of each slot
  logic [RING_BITS-1:0]  read_pointer [SLOTS];
  logic [QUEUE_BITS-1:0] unread [SLOTS];
  logic [SLOTS-1:0]      push_select;
  logic [SLOTS-1:0]      push_onehot;
  logic [SLOTS-1:0]      read_onehot;
  logic [RING_BITS-1:0]  push_pointer;
  logic [QUEUE_BITS-1:0] push_unread;
  logic [RING_BITS-1:0]  fetch_pointer;

  // Write and read requests, one edge ahead of the macros
  logic                  write_request;
  logic [8:0]            write_address;
  logic [63:0]           write_data;
  logic                  read_request;
  logic [8:0]            read_address;
  logic [TAG_BITS-1:0]   read_tag;

  // Read data stages
  logic                  memory_valid;
  logic [1:0]            memory_bank;
  logic [TAG_BITS-1:0]   memory_tag;
  logic [63:0]           bank_data [4];
  logic                  data_valid;
  logic [TAG_BITS-1:0]   data_tag;
  logic [63:0]           data_window;
  logic [FETCH_BITS-1:0] station_data;

  // Select the slot's pointers
  // The push address comes from the slot alone, because the push itself is decided late.
  always_comb begin
    push_pointer = '0;
    push_unread = '0;
    fetch_pointer = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      push_select[slot] = (push_slot == SLOT_BITS'(slot));
      push_onehot[slot] = push_valid & push_select[slot];
      read_onehot[slot] = read_valid & (read_slot == SLOT_BITS'(slot));
      push_pointer |= push_select[slot] ? read_pointer[slot] : '0;
      push_unread |= push_select[slot] ? unread[slot] : '0;
      fetch_pointer |= read_onehot[slot] ? read_pointer[slot] : '0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      unread_any[slot] = (unread[slot] != '0);
    end
  end

  // Move the ring pointers
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        read_pointer[slot] <= '0;
        unread[slot] <= '0;
      end else begin
        read_pointer[slot] <= read_pointer[slot] + RING_BITS'(read_onehot[slot]);
        unread[slot] <= unread[slot] + QUEUE_BITS'(push_onehot[slot]) - QUEUE_BITS'(read_onehot[slot]);
      end
    end
  end

  // Register the requests
  // A window is written one edge after its push is counted, and read at the earliest
  // two edges after that count, so a read never meets the write of its own entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
    end else begin
      write_request <= push_valid;
      read_request <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= 9'({push_slot, RING_BITS'(push_pointer + RING_BITS'(push_unread))});
    write_data <= push_window;
    read_address <= 9'({read_slot, fetch_pointer});
    read_tag <= {read_slot, read_entry};
  end

  // Macros
  rpe_sram_128x64 u_gq_ram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request & (read_address[8:7] == 2'd0)),
    .read_address  (read_address[6:0]),
    .read_data     (bank_data[0]),
    .write_enable  (write_request & (write_address[8:7] == 2'd0)),
    .write_address (write_address[6:0]),
    .write_data    (write_data)
  );

  rpe_sram_128x64 u_gq_ram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request & (read_address[8:7] == 2'd1)),
    .read_address  (read_address[6:0]),
    .read_data     (bank_data[1]),
    .write_enable  (write_request & (write_address[8:7] == 2'd1)),
    .write_address (write_address[6:0]),
    .write_data    (write_data)
  );

  rpe_sram_128x64 u_gq_ram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request & (read_address[8:7] == 2'd2)),
    .read_address  (read_address[6:0]),
    .read_data     (bank_data[2]),
    .write_enable  (write_request & (write_address[8:7] == 2'd2)),
    .write_address (write_address[6:0]),
    .write_data    (write_data)
  );

  rpe_sram_128x64 u_gq_ram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request & (read_address[8:7] == 2'd3)),
    .read_address  (read_address[6:0]),
    .read_data     (bank_data[3]),
    .write_enable  (write_request & (write_address[8:7] == 2'd3)),
    .write_address (write_address[6:0]),
    .write_data    (write_data)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      memory_valid <= read_request;
      data_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      memory_bank <= read_address[8:7];
      memory_tag <= read_tag;
    end
    if (memory_valid) begin
      data_tag <= memory_tag;
      data_window <= bank_data[memory_bank];
    end
  end

  // Cross the inner corner
  rpe_station #(
    .WIDTH (FETCH_BITS)
  ) u_station_window_0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (data_valid),
    .in_data   ({data_tag, data_window}),
    .out_valid (fetch_valid),
    .out_data  (station_data)
  );

  assign {fetch_slot, fetch_entry, fetch_window} = station_data;

endmodule
