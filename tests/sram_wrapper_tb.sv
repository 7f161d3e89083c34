// SRAM wrapper and macro model test

module sram_wrapper_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] sampled_data;
  int          failures = 0;
  int          checks = 0;

  localparam logic [63:0] WORD_A = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] WORD_B = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] WORD_C = 64'h5a5a_0f0f_a5a5_f0f0;

  always #0.5333 clk = ~clk;

  // Sample the read data as a register of the design would
  always_ff @(posedge clk) begin
    sampled_data <= read_data;
  end

  rpe_sram_128x64 dut (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Drive one cycle of requests between the edges, then wait for the edge
  task automatic cycle(input logic read, input logic [6:0] raddr, input logic write,
                       input logic [6:0] waddr, input logic [63:0] wdata);
    @(negedge clk);
    read_enable = read;
    read_address = raddr;
    write_enable = write;
    write_address = waddr;
    write_data = wdata;
    @(posedge clk);
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  task automatic expect_word(input string name, input logic [63:0] expected);
    checks++;
    if (read_data !== expected) begin
      failures++;
      $display("FAIL %s: read %h, expected %h", name, read_data, expected);
    end else begin
      $display("ok   %s: read %h", name, read_data);
    end
  endtask

  // A collision must never hand back a clean old or new word.
  // Four-state simulators show x, and two-state ones some other constant.
  task automatic expect_unusable(input string name, input logic [63:0] old_word, input logic [63:0] new_word);
    checks++;
    if (!$isunknown(read_data) && (read_data == old_word || read_data == new_word)) begin
      failures++;
      $display("FAIL %s: read %h, a usable word", name, read_data);
    end else begin
      $display("ok   %s: read %h", name, read_data);
    end
  endtask

  initial begin
    $display("sram_wrapper_tb: start");

    // Write two words
    cycle(1'b0, 7'd0, 1'b1, 7'd5, WORD_A);
    cycle(1'b0, 7'd0, 1'b1, 7'd6, WORD_B);

    // Read them back, and hold while idle
    cycle(1'b1, 7'd5, 1'b0, 7'd0, '0);
    expect_word("read address 5", WORD_A);
    cycle(1'b0, 7'd6, 1'b0, 7'd0, '0);
    expect_word("hold without read enable", WORD_A);
    cycle(1'b1, 7'd6, 1'b0, 7'd0, '0);
    expect_word("read address 6", WORD_B);

    // Read and write different addresses on one edge
    cycle(1'b1, 7'd5, 1'b1, 7'd7, WORD_C);
    expect_word("read 5 beside write 7", WORD_A);
    cycle(1'b1, 7'd7, 1'b0, 7'd0, '0);
    expect_word("read address 7", WORD_C);

    // Read and write the same address on one edge
    cycle(1'b1, 7'd5, 1'b1, 7'd5, WORD_C);
    expect_unusable("read 5 while writing 5", WORD_A, WORD_C);
    checks++;
    if (sampled_data !== WORD_C) begin
      failures++;
      $display("FAIL register on the collision edge: sampled %h, expected %h", sampled_data, WORD_C);
    end else begin
      $display("ok   register on the collision edge: sampled %h", sampled_data);
    end
    cycle(1'b1, 7'd5, 1'b0, 7'd0, '0);
    expect_word("read address 5 after the collision", WORD_C);

    // Hold the clocks open for scan, with the enables low
    scan_en = 1'b1;
    cycle(1'b0, 7'd6, 1'b0, 7'd6, WORD_A);
    expect_word("scan clocks with enables low", WORD_C);
    scan_en = 1'b0;
    cycle(1'b1, 7'd6, 1'b0, 7'd0, '0);
    expect_word("read address 6 after scan", WORD_B);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("sram_wrapper_tb: %0d checks failed", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1000;
    $error("sram_wrapper_tb: timed out");
    $finish;
  end

endmodule
