// Put egress

module rpe_put_egress #(
  parameter int PUT_BITS = 125,
  parameter int PUT_CREDITS = 6,
  parameter int DONE_CREDITS = 8
) (
  input  logic                clk,
  input  logic                rst,

  // Puts from the segmenter, and the arbiter's pick that will make one
  input  logic                put_valid,
  input  logic [PUT_BITS-1:0] put_data,
  input  logic                pick,

  // Credits for the next pick
  output logic                credit_ok,

  // Completion request after a message's last put, and its credit back
  output logic                done_request_valid,
  output logic [8:0]          done_request_sctx,
  input  logic                done_request_taken,

  // Port
  output logic                put_out_valid,
  input  logic                put_out_ready,
  output logic [255:0]        put_out_data
);

  localparam int PUT_COUNT_BITS = $clog2(PUT_CREDITS + 1);
  localparam int DONE_COUNT_BITS = $clog2(DONE_CREDITS + 1);

  logic                       station_valid;
  logic [PUT_BITS-1:0]        station_data;
  logic [PUT_BITS-1:0]        port_data;
  logic                       transfer;
  logic                       transfer_last;
  logic                       transfer_other;
  logic [PUT_COUNT_BITS-1:0]  put_credits;
  logic [PUT_COUNT_BITS-1:0]  put_credits_next;
  logic [DONE_COUNT_BITS-1:0] done_credits;
  logic [DONE_COUNT_BITS-1:0] done_credits_next;

  // Carry the put through the west arm
  rpe_station #(
    .WIDTH (PUT_BITS)
  ) u_station_put_0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (put_valid),
    .in_data   (put_data),
    .out_valid (station_valid),
    .out_data  (station_data)
  );

  // Hold puts under their pins while the port is held off
  rpe_output_queue #(
    .WIDTH (PUT_BITS),
    .DEPTH (PUT_CREDITS)
  ) u_port_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (station_valid),
    .in_data   (station_data),
    .out_valid (put_out_valid),
    .out_ready (put_out_ready),
    .out_data  (port_data),
    .count     ()
  );

  // Place the fields
  always_comb begin
    put_out_data = '0;
    put_out_data[3:0] = 4'd1;
    put_out_data[4] = port_data[124];
    put_out_data[7:5] = port_data[123:121];
    put_out_data[24:16] = port_data[120:112];
    put_out_data[43:32] = port_data[111:100];
    put_out_data[76:64] = port_data[99:87];
    put_out_data[175:128] = port_data[86:39];
    put_out_data[230:192] = port_data[38:0];
  end

  // Ask for the completion of a message whose last put leaves
  assign transfer = put_out_valid & put_out_ready;
  assign transfer_last = transfer & port_data[124];
  assign transfer_other = transfer & ~port_data[124];
  assign done_request_valid = transfer_last;
  assign done_request_sctx = port_data[120:112];

  // Count credits from the pick to the port, and to the completion request
  // Every pick may be a message's last put, so each takes a completion credit too,
  // which a put that is not last returns at the port.
  assign put_credits_next = put_credits - PUT_COUNT_BITS'(pick) + PUT_COUNT_BITS'(transfer);
  assign done_credits_next = done_credits - DONE_COUNT_BITS'(pick) + DONE_COUNT_BITS'(transfer_other)
                             + DONE_COUNT_BITS'(done_request_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      put_credits <= PUT_COUNT_BITS'(PUT_CREDITS);
      done_credits <= DONE_COUNT_BITS'(DONE_CREDITS);
      credit_ok <= 1'b0;
    end else begin
      put_credits <= put_credits_next;
      done_credits <= done_credits_next;
      credit_ok <= (put_credits_next != '0) & (done_credits_next != '0);
    end
  end

endmodule
