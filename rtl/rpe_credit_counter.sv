// Credit counter

module rpe_credit_counter #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic take,
  input  logic give_first,
  input  logic give_second,
  output logic available
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  // Count free entries of the far queue
  assign count_next = count - COUNT_WIDTH'(take) + COUNT_WIDTH'(give_first) + COUNT_WIDTH'(give_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= COUNT_WIDTH'(CREDITS);
      available <= 1'b1;
    end else begin
      count <= count_next;
      available <= (count_next != '0);
    end
  end

endmodule
