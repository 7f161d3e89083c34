// Port register with skid entry

module rpe_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             block,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             ready_q;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_free;
  logic             main_valid_next;
  logic             spare_valid_next;

  // Accept while the spare entry is empty
  // The ready register falls one cycle late, so the spare entry catches the
  // transfer that is already on its way.
  assign in_ready = ready_q & ~block;
  assign accept = in_valid & in_ready;
  assign main_free = ~out_valid | out_take;

  // Refill the main entry from the spare one first
  always_comb begin
    main_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (main_free) begin
      main_valid_next = spare_valid | accept;
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= ~spare_valid_next & ~hold;
    end
  end

  // Move the data
  always_ff @(posedge clk) begin
    if (main_free & (spare_valid | accept)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~main_free & accept) begin
      spare_data <= in_data;
    end
  end

endmodule
