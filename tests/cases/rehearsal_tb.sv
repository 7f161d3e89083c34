// Deficit hold bench of the rehearsal change

module rehearsal_tb;

  import rpe_model_pkg::*;

  localparam bit [8:0] FIRST = 9'd10;
  localparam bit [8:0] SECOND = 9'd11;
  localparam int MESSAGE_PUTS = 16;
  localparam int WAIT_LIMIT = 2000;

  // Clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns * 1ns / 2.0) clk = ~clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic [11:0]  scan_out;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [255:0] pkt_in_data = '0;
  logic         cmd_in_valid = 1'b0;
  logic         cmd_in_ready;
  logic [127:0] cmd_in_data = '0;
  logic         cts_out_valid;
  logic [255:0] cts_out_data;
  logic         put_out_valid;
  logic [255:0] put_out_data;
  logic         cpl_out_valid;
  logic [63:0]  cpl_out_data;

  rpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_in_data   (cmd_in_data),
    .cts_out_valid (cts_out_valid),
    .cts_out_ready (1'b1),
    .cts_out_data  (cts_out_data),
    .put_out_valid (put_out_valid),
    .put_out_ready (1'b1),
    .put_out_data  (put_out_data),
    .cpl_out_valid (cpl_out_valid),
    .cpl_out_ready (1'b1),
    .cpl_out_data  (cpl_out_data)
  );

  // Record every put and every configuration read completion
  bit [8:0]  put_contexts[$];
  bit [63:0] read_completions[$];
  int        errors = 0;

  always @(posedge clk) begin
    if (rst_n && put_out_valid) put_contexts.push_back(put_out_data[24:16]);
    if (rst_n && cpl_out_valid && cpl_out_data[3:0] == CPL_CFG_READ) read_completions.push_back(cpl_out_data);
  end

  task automatic fail(string text);
    errors++;
    $display("rehearsal_tb: ERROR %0s", text);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.1ns);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.1ns);
    put_contexts.delete();
    read_completions.delete();
  endtask

  // Offer a packet or a command until the block takes it
  task automatic push_packet(bit [255:0] packet);
    pkt_in_valid = 1'b1;
    pkt_in_data = packet;
    do @(posedge clk); while (!pkt_in_ready);
    #(period_ns * 0.1ns);
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
  endtask

  task automatic push_command(bit [127:0] command);
    cmd_in_valid = 1'b1;
    cmd_in_data = command;
    do @(posedge clk); while (!cmd_in_ready);
    #(period_ns * 0.1ns);
    cmd_in_valid = 1'b0;
    cmd_in_data = '0;
  endtask

  // Read a register and compare the value with the expected one
  task automatic check_read(bit [11:0] address, bit [31:0] expected, bit [11:0] tag);
    int waited = 0;
    push_packet(make_cfg_read(address, tag));
    while (read_completions.size() == 0 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (read_completions.size() == 0) begin
      fail($sformatf("no completion for the read of 0x%03x", address));
      return;
    end
    if (read_completions[0] != make_completion(CPL_CFG_READ, CFG_OK, address, tag, expected))
      fail($sformatf("read of 0x%03x gave 0x%016x, expected data 0x%08x", address, read_completions[0], expected));
    else
      $display("rehearsal_tb: read 0x%03x = 0x%08x", address, read_completions[0][63:32]);
    void'(read_completions.pop_front());
  endtask

  // Two messages of 16 puts each in class 0 at a quantum of four puts, both granted at once.
  // Give the longest run of one message's puts while the other still had puts left.
  task automatic contend(bit hold, output int longest);
    int counts[bit [8:0]];
    int run;
    int waited;
    bit [8:0] last;
    apply_reset();
    push_packet(make_cfg_write(12'h000, 32'd16384));
    push_packet(make_cfg_write(12'h008, {23'd0, hold, 8'hFF}));
    check_read(12'h008, {23'd0, hold, 8'hFF}, 12'h001);
    push_command(make_send(12'h010, FIRST, 3'd0, 32'(MESSAGE_PUTS * PUT_BYTES), 48'h4000_0000_0000));
    push_command(make_send(12'h011, SECOND, 3'd0, 32'(MESSAGE_PUTS * PUT_BYTES), 48'h5000_0000_0000));
    repeat (30) @(posedge clk);
    #(period_ns * 0.1ns);
    push_packet(make_cts(FIRST, 24'(MESSAGE_PUTS * PUT_BYTES), 39'h10_0000));
    push_packet(make_cts(SECOND, 24'(MESSAGE_PUTS * PUT_BYTES), 39'h20_0000));
    waited = 0;
    while (put_contexts.size() < 2 * MESSAGE_PUTS && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (put_contexts.size() != 2 * MESSAGE_PUTS) fail($sformatf("hold %0d: %0d puts, expected %0d", hold,
                                                                   put_contexts.size(), 2 * MESSAGE_PUTS));

    // Count runs only once both messages have put, and until one is done
    longest = 0;
    run = 0;
    last = '1;
    counts[FIRST] = 0;
    counts[SECOND] = 0;
    foreach (put_contexts[i]) begin
      bit [8:0] context_now = put_contexts[i];
      counts[context_now]++;
      run = context_now == last ? run + 1 : 1;
      last = context_now;
      if (counts[FIRST] > 0 && counts[SECOND] > 0 && counts[FIRST] < MESSAGE_PUTS && counts[SECOND] < MESSAGE_PUTS &&
          context_now != put_contexts[0] && run > longest) longest = run;
    end
    $write("rehearsal_tb: hold %0d, put order", hold);
    foreach (put_contexts[i]) $write(" %0d", put_contexts[i]);
    $display("");
    $display("rehearsal_tb: hold %0d, longest run of one message %0d puts", hold, longest);
  endtask

  initial begin
    int longest_free;
    int longest_held;

    // Write and read the new bit
    $display("rehearsal_tb: register 0x008");
    apply_reset();
    check_read(12'h008, 32'h0000_00FF, 12'h101);
    push_packet(make_cfg_write(12'h008, 32'hFFFF_FF5A));
    check_read(12'h008, 32'h0000_015A, 12'h102);
    push_packet(make_cfg_write(12'h008, 32'h0000_00A5));
    check_read(12'h008, 32'h0000_00A5, 12'h103);
    push_packet(make_cfg_write(12'h008, 32'h0000_01FF));
    apply_reset();
    check_read(12'h008, 32'h0000_00FF, 12'h104);

    // Compare the arbitration with the bit clear and set
    // With the deficits held at 0 a visit takes two puts whatever the quantum, and four without.
    $display("rehearsal_tb: arbitration of two messages");
    contend(1'b0, longest_free);
    contend(1'b1, longest_held);
    if (longest_free != 4) fail($sformatf("hold 0: longest run %0d puts, expected 4 (the quantum)", longest_free));
    if (longest_held != 2) fail($sformatf("hold 1: longest run %0d puts, expected 2", longest_held));

    if (errors == 0) $display("rehearsal_tb: PASS");
    else begin
      $display("rehearsal_tb: FAIL, %0d errors", errors);
      $error("rehearsal bench failed");
    end
    $finish;
  end

endmodule
