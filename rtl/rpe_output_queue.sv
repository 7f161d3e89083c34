// Output register with a queue behind it

module rpe_output_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter bit WRITE_AHEAD = 1'b0,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,

  // Pushes, which the caller holds within DEPTH by credits
  input  logic                  in_valid,
  input  logic [WIDTH-1:0]      in_data,

  // Output, straight from flops
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,

  // Entries held, the output register included
  output logic [COUNT_BITS-1:0] count
);

  // With WRITE_AHEAD the queue keeps one entry more than it ever holds and writes its
  // tail in every cycle, so that a late push only moves the pointer.
  localparam int SPARE = WRITE_AHEAD ? DEPTH : DEPTH - 1;
  localparam int POINTER_BITS = (SPARE > 1) ? $clog2(SPARE) : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(SPARE - 1);

  logic [WIDTH-1:0]        spare [SPARE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   spare_count;
  logic                    spare_empty;
  logic                    take;
  logic                    out_free;
  logic                    load_spare;
  logic                    load_input;
  logic                    push_spare;
  logic [WIDTH-1:0]        spare_head;
  logic [COUNT_BITS-1:0]   spare_up;
  logic [COUNT_BITS-1:0]   spare_down;

  // Refill the output register from the queue first, else from the input
  assign spare_empty = (spare_count == '0);
  assign take = out_valid & out_ready;
  assign out_free = ~out_valid | take;
  assign load_spare = out_free & ~spare_empty;
  assign load_input = out_free & spare_empty & in_valid;
  assign push_spare = in_valid & ~load_input;
  assign count = spare_count + COUNT_BITS'(out_valid);

  // Read the queue head, with no index past the last entry
  always_comb begin
    spare_head = '0;
    for (int index = 0; index < SPARE; index++) begin
      spare_head |= (read_pointer == POINTER_BITS'(index)) ? spare[index] : '0;
    end
  end

  // The data register takes the next candidate whenever it is free, valid or not, so a
  // late ready only chooses between holding and loading.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      if (out_free) begin
        out_valid <= load_spare | load_input;
        out_data <= spare_empty ? in_data : spare_head;
      end
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      spare_count <= '0;
    end else begin
      if (push_spare) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (load_spare) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push_spare & ~load_spare) begin
        spare_count <= spare_up;
      end else if (load_spare & ~push_spare) begin
        spare_count <= spare_down;
      end
    end
  end

  assign spare_up = spare_count + 1'b1;
  assign spare_down = spare_count - 1'b1;

  // Store queued entries
  always_ff @(posedge clk) begin
    if (push_spare | WRITE_AHEAD) begin
      spare[write_pointer] <= in_data;
    end
  end

endmodule
