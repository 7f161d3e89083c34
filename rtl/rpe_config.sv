// Configuration registers and counters

module rpe_config (
  input  logic           clk,
  input  logic           rst,

  // Accesses from the classifier
  input  logic           access_valid,
  input  logic           access_write,
  input  logic [11:0]    access_address,
  input  logic [11:0]    access_tag,
  input  logic [31:0]    access_data,

  // Counter increments
  input  logic           count_unknown,
  input  logic           count_cts_closed,
  input  logic           count_cts_overrun,
  input  logic           count_cts_zero,
  input  logic           count_rts_no_window,

  // Settings for the send engine
  output logic [8*17-1:0] quantum,
  output logic [7:0]      class_enable,

  // Read completions
  output logic           read_valid,
  output logic [56:0]    read_entry
);

  localparam int COUNTERS = 6;

  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [3:0]          pulse;
  logic [COUNTERS-1:0] clear;
  logic                write;
  logic                mapped;
  logic [31:0]         value;
  logic [16:0]         floored;

  // Register the increments that come from far units
  // Unknown packets count without this register, so that they keep their
  // order with configuration accesses from the same port.
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse <= '0;
    end else begin
      pulse <= {count_rts_no_window, count_cts_zero, count_cts_overrun, count_cts_closed};
    end
  end

  // Decode the address
  always_comb begin
    mapped = 1'b1;
    value = '0;
    if (access_address < 12'h008) begin
      value = {15'd0, quantum[17*access_address[2:0] +: 17]};
    end else if (access_address == 12'h008) begin
      value = {24'd0, class_enable};
    end else if ((access_address >= 12'h010) && (access_address <= 12'h015)) begin
      value = {16'd0, counter[access_address[2:0]]};
    end else begin
      mapped = 1'b0;
    end
  end

  assign write = access_valid & access_write & mapped;
  assign increment = {pulse[3], access_valid & ~mapped, pulse[2:0], count_unknown};

  // Write the settings
  // A quantum below 4096 bytes is stored as 4096.
  assign floored = (access_data[16:0] < 17'd4096) ? 17'd4096 : access_data[16:0];

  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_quantum
    always_ff @(posedge clk) begin
      if (rst) begin
        quantum[17*class_index +: 17] <= 17'd8192;
      end else if (write & (access_address == 12'(class_index))) begin
        quantum[17*class_index +: 17] <= floored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_enable <= 8'hff;
    end else if (write & (access_address == 12'h008)) begin
      class_enable <= access_data[7:0];
    end
  end

  // Count, stopping at the top
  // A write clears the counter and drops an increment of the same cycle,
  // because that increment comes from a packet taken before the write.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign clear[index] = write & (access_address == 12'h010 + 12'(index));

    always_ff @(posedge clk) begin
      if (rst | clear[index]) begin
        counter[index] <= '0;
      end else if (increment[index] & (counter[index] != 16'hffff)) begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

  // Answer a read
  assign read_valid = access_valid & ~access_write;
  assign read_entry = {value, access_tag, access_address, ~mapped};

endmodule
