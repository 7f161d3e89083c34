// Scan shift testbench

`timescale 1ns/1ps

module rpe_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int STATE_SHIFTS = 16;
  localparam int SHIFTS = 2 * MAX_LENGTH + STATE_SHIFTS;
  localparam int REPORTED_ERRORS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  wire cmd_in_ready;
  wire cpl_out_valid;
  wire cts_out_valid;
  wire pkt_in_ready;
  wire put_out_valid;
  wire [63:0] cpl_out_data;
  wire [255:0] cts_out_data;
  wire [255:0] put_out_data;

  rpe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pkt_in_valid (1'b0),
    .pkt_in_data  (256'b0),
    .pkt_in_ready (pkt_in_ready),
    .cmd_in_valid (1'b0),
    .cmd_in_data  (128'b0),
    .cmd_in_ready (cmd_in_ready),
    .cts_out_valid(cts_out_valid),
    .cts_out_data (cts_out_data),
    .cts_out_ready(1'b1),
    .put_out_valid(put_out_valid),
    .put_out_data (put_out_data),
    .put_out_ready(1'b1),
    .cpl_out_valid(cpl_out_valid),
    .cpl_out_data (cpl_out_data),
    .cpl_out_ready(1'b1)
  );

  bit stimulus [CHAIN_COUNT][SHIFTS];
  int errors [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];

  // Draw every chain's bits from its own stretch of one maximal 16-bit LFSR
  // sequence. Each flop then holds its own 16-bit window of it during the state
  // checks, so two flops in each other's positions disagree there unless one
  // window is the other's complement.
  task automatic draw_stimulus();
    logic [15:0] lfsr = 16'hACE1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int shift = 0; shift < SHIFTS; shift++) begin
        stimulus[chain][shift] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
  endtask

  function automatic void report(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= REPORTED_ERRORS)
      $display("scan-shift: chain %0d: %s", chain, message);
  endfunction

  // Check each scan_out after a number of shifts
  // Every flop inverts, so bit k of the stream leaves a chain of length L
  // after L shifts, inverted when L is odd.
  task automatic check_outputs(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      logic expected;
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
        first_known[chain] = shifts;
      if (shifts < length)
        continue;
      expected = stimulus[chain][shifts - length] ^ length[0];
      if (scan_out[chain] !== expected)
        report(chain, $sformatf("scan_out is %b after %0d shifts, %b expected", scan_out[chain], shifts, expected));
    end
  endtask

  // Check every flop at its recorded position
  task automatic check_states(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = stimulus[chain][shifts - 1 - position] ^ !position[0];
        if (flop_state[chain][position] !== expected)
          report(chain, $sformatf("position %0d (%s) holds %b after %0d shifts, %b expected",
                                  position, flop_name[chain][position], flop_state[chain][position], shifts, expected));
      end
  endtask

  initial begin
    automatic int failed = 0;
    draw_stimulus();
    first_known = '{default: -1};
    $display("scan-shift: %0d chains of at most %0d flops, %0d shifts at %.1f ns", CHAIN_COUNT, MAX_LENGTH, SHIFTS, PERIOD_NS);

    // Shift, checking the outputs throughout and the flops once every chain is full
    check_outputs(0);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = stimulus[chain][shift];
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      check_outputs(shift + 1);
      if (shift + 1 == MAX_LENGTH)
        $display("scan-shift: chains loaded, checking %0d flop states", FLOP_COUNT);
      if (shift + 1 >= MAX_LENGTH && shift + 1 < MAX_LENGTH + STATE_SHIFTS)
        check_states(shift + 1);
      if (shift + 1 == MAX_LENGTH + STATE_SHIFTS)
        $display("scan-shift: flop states checked over %0d shifts, unloading", STATE_SHIFTS);
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic string verdict = "PASS";
      if (first_known[chain] != CHAIN_LENGTH[chain])
        report(chain, first_known[chain] < 0 ? "scan_out never left X" :
                      $sformatf("scan_out was first known after %0d shifts", first_known[chain]));
      if (errors[chain] > 0) begin
        verdict = "FAIL";
        failed++;
      end
      $display("scan-shift: chain %0d %s, length %0d, scan_out %s, %0d errors",
               chain, verdict, CHAIN_LENGTH[chain],
               first_known[chain] < 0 ? "never known" : $sformatf("known after %0d shifts", first_known[chain]),
               errors[chain]);
    end

    if (failed > 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
      $error("scan chains failed");
    end else
      $display("scan-shift: PASS, %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule
