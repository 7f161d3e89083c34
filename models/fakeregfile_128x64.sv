// Behavioural model of the fakeregfile_128x64 macro

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        write_before_read;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  realtime     read_time = -1.0;
  realtime     write_time = -1.0;
  realtime     shown_read_time = -1.0;
  realtime     collision_time = -2.0;

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      read_word <= memory[raddr_in];
      shown_read_time <= $realtime;
      write_before_read <= write_time == $realtime && write_address == raddr_in;
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      if (read_time == $realtime && read_address == waddr_in) begin
        collision_time <= $realtime;
      end
    end
  end

  // Read data
  // A read of the address that is written on the same edge gives x until the next read,
  // whichever of the two clock blocks runs first. Both blocks only schedule what the output
  // shows, so registers that sample the output on that edge still see the earlier word.
  assign rdata_out = (write_before_read || collision_time == shown_read_time) ? 'x : read_word;

endmodule
