// Gazania-RPE top-level testbench

module rpe_tb;

  import rpe_model_pkg::*;

  // Limits of the bench
  localparam int RUN_CYCLE_LIMIT = 400000;
  localparam int DRAIN_LIMIT = 4000;
  localparam int GRANT_LATENCY_TARGET = 12;
  localparam int RTS_CTS_LATENCY_TARGET = 10;
  localparam int REMAINING_AFTER = 12;
  localparam int HISTORY = 4096;

  // A latency sample counts only when every output's ready was high from this
  // many cycles before the packet on, so that no backlog is in it
  localparam int LEAD_IN = 32;

  // Clock
  real period_ns = 1.0666;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0666;
    forever #(period_ns * 1ns / 2.0) clk = ~clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [255:0] pkt_in_data = '0;
  logic         cmd_in_valid = 1'b0;
  logic         cmd_in_ready;
  logic [127:0] cmd_in_data = '0;
  logic         cts_out_valid;
  logic         cts_out_ready = 1'b0;
  logic [255:0] cts_out_data;
  logic         put_out_valid;
  logic         put_out_ready = 1'b0;
  logic [255:0] put_out_data;
  logic         cpl_out_valid;
  logic         cpl_out_ready = 1'b0;
  logic [63:0]  cpl_out_data;

  rpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_in_data   (cmd_in_data),
    .cts_out_valid (cts_out_valid),
    .cts_out_ready (cts_out_ready),
    .cts_out_data  (cts_out_data),
    .put_out_valid (put_out_valid),
    .put_out_ready (put_out_ready),
    .put_out_data  (put_out_data),
    .cpl_out_valid (cpl_out_valid),
    .cpl_out_ready (cpl_out_ready),
    .cpl_out_data  (cpl_out_data)
  );

  // Random numbers of the bench's own, so that a run repeats under any seed of the simulator
  class bench_random;
    bit [31:0] state = 32'h2545_F491;

    function void seed(int value);
      state = 32'h2545_F491 ^ (32'(value) * 32'h9E37_79B9);
      if (state == 0) state = 32'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : next() % limit;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  bench_random generator = new();

  // Run state
  rpe_scoreboard scoreboard = new();
  string   run_name = "";
  string   test_name = "";
  int      test_count = 0;
  string   failed_tests[$];
  bit      test_failed = 1'b0;
  bit      muted = 1'b0;
  int      errors_at_start = 0;
  int      test_start_cycle = 0;
  int unsigned cycle = 0;
  event    stepped;
  event    run_done;

  // Reset state
  bit          reset_hold = 1'b1;
  bit          have_low = 1'b0;
  bit          released = 1'b0;
  int unsigned last_low = 0;
  int unsigned release_cycle = 0;
  bit          in_reset_window = 1'b1;

  // Drivers
  logic [255:0] packet_queue[$];
  logic [127:0] command_queue[$];
  bit           trace = 1'b0;
  int           counter_delay = COUNTER_DELAY;
  bit           noise = 1'b0;
  bit           loopback = 1'b0;
  int           bubble_percent = 0;
  bit           present_after_release = 1'b0;
  int           ready_percent[3] = '{100, 100, 100};
  int unsigned  last_packet_cycle = 0;
  int unsigned  last_command_cycle = 0;
  int unsigned  packets_accepted = 0;
  int unsigned  commands_accepted = 0;
  bit [11:0]    next_tag = 12'd1;

  // Output bookkeeping
  bit           cts_pending = 1'b0;
  bit           put_pending = 1'b0;
  bit           cpl_pending = 1'b0;
  logic [255:0] cts_held = '0;
  logic [255:0] put_held = '0;
  logic [63:0]  cpl_held = '0;
  bit           cts_valid_before = 1'b0;
  bit           put_valid_before = 1'b0;
  bit           cpl_valid_before = 1'b0;
  bit           cts_taken_before = 1'b0;
  bit           put_taken_before = 1'b0;
  bit           cpl_taken_before = 1'b0;
  int unsigned  cts_presented = 0;
  int unsigned  put_presented = 0;
  int unsigned  cpl_presented = 0;
  bit           reset_low_before = 1'b0;
  int unsigned  cts_ready_lows[HISTORY];
  int unsigned  put_ready_lows[HISTORY];
  int unsigned  cts_ready_low_total = 0;
  int unsigned  put_ready_low_total = 0;
  int unsigned  puts_seen = 0;
  int unsigned  cts_seen = 0;
  int unsigned  completions_seen = 0;
  int unsigned  last_output_cycle = 0;

  // Latency figures
  int unsigned  rts_accepted[$];
  int unsigned  grant_watch[int unsigned];
  int           grant_latency_worst = -1;
  int           rts_cts_latency_worst = -1;
  int unsigned  grant_samples = 0;
  int unsigned  rts_cts_samples = 0;

  // Put rate: puts of each CTS count as remaining from the 12th edge after it
  int unsigned  cts_puts_left[int unsigned];
  int unsigned  cts_context[int unsigned];
  int unsigned  eligible_by_context[TX_CONTEXTS];
  bit           cts_puts_eligible[int unsigned];
  int unsigned  eligibility_queue[$];
  int unsigned  eligible_puts = 0;
  bit           rate_window = 1'b0;
  bit           rate_started = 1'b0;
  bit           rate_uncertain = 1'b0;
  int unsigned  rate_remaining = 0;
  int unsigned  rate_served = 0;
  int unsigned  rate_remaining_at_last = 0;
  int unsigned  rate_served_at_last = 0;

  // Ingress rate, and cycles in which the ingress refused a packet
  bit           ingress_window = 1'b0;
  bit           watch_ingress = 1'b0;
  int unsigned  ingress_stalls = 0;
  int unsigned  ingress_offered = 0;
  int unsigned  ingress_accepted = 0;

  // Bytes put out by send context, for shares
  longint unsigned put_bytes[TX_CONTEXTS];
  bit           share_window = 1'b0;

  // Runs of consecutive puts of one message at put_out, for the visit checks
  bit           visit_watch = 1'b0;
  int unsigned  run_sctx = 0;
  int unsigned  run_length = 0;
  int unsigned  visit_runs[TX_CONTEXTS][$];

  // Send-side view of the generators
  typedef struct {
    bit        open;
    bit        done;
    bit [31:0] length;
    bit [31:0] granted;
    bit [2:0]  traffic_class;
    bit [11:0] tag;
    bit [47:0] source;
    bit [38:0] remote;
  } message_t;

  message_t     message[TX_CONTEXTS];
  int unsigned  window_puts[TX_CONTEXTS][$];
  int unsigned  done_count = 0;
  bit [63:0]    completions_log[$];

  // Checks

  task automatic report_error(string text);
    $display("ERROR: [%0s/%0s] cycle %0d: %0s", run_name, test_name, cycle, text);
    test_failed = 1'b1;
  endtask

  // Per-cycle checks, scoreboard steps and drivers
  always @(posedge clk) step();

  task automatic step();
    logic sampled_rst_n = rst_n;
    logic pkt_v = pkt_in_valid;
    logic pkt_r = pkt_in_ready;
    logic cmd_v = cmd_in_valid;
    logic cmd_r = cmd_in_ready;
    logic cts_v = cts_out_valid;
    logic cts_r = cts_out_ready;
    logic put_v = put_out_valid;
    logic put_r = put_out_ready;
    logic cpl_v = cpl_out_valid;
    logic cpl_r = cpl_out_ready;
    logic [255:0] pkt_d = pkt_in_data;
    logic [127:0] cmd_d = cmd_in_data;
    logic [255:0] cts_d = cts_out_data;
    logic [255:0] put_d = put_out_data;
    logic [63:0] cpl_d = cpl_out_data;
    bit must_be_low;
    bit must_be_ready;
    bit pkt_take, cmd_take, cts_take, put_take, cpl_take;
    int errors_before = scoreboard.errors;

    cycle++;
    if (cycle > RUN_CYCLE_LIMIT) begin
      $display("ERROR: [%0s] watchdog: %0d cycles", run_name, RUN_CYCLE_LIMIT);
      finish_run(1'b1);
    end

    // Reset windows of the specification, judged from earlier edges
    must_be_low = have_low && (!released || cycle <= release_cycle + 4);
    must_be_ready = have_low && released && cycle == release_cycle + 5;

    if (have_low) begin
      if ($isunknown({pkt_r, cmd_r, cts_v, put_v, cpl_v}))
        report_error($sformatf("unknown control output: pkt_in_ready %b cmd_in_ready %b cts_out_valid %b put_out_valid %b cpl_out_valid %b",
                               pkt_r, cmd_r, cts_v, put_v, cpl_v));
      if (cts_v === 1'b1 && $isunknown(cts_d)) report_error("cts_out_data has unknown bits while valid");
      if (put_v === 1'b1 && $isunknown(put_d)) report_error("put_out_data has unknown bits while valid");
      if (cpl_v === 1'b1 && $isunknown(cpl_d)) report_error("cpl_out_data has unknown bits while valid");
    end

    if (must_be_low && (pkt_r !== 1'b0 || cmd_r !== 1'b0 || cts_v !== 1'b0 || put_v !== 1'b0 || cpl_v !== 1'b0))
      report_error($sformatf("reset: readys and valids must be low through edge R+4 (R = %0d): pkt_in_ready %b cmd_in_ready %b cts_out_valid %b put_out_valid %b cpl_out_valid %b",
                             released ? release_cycle : 0, pkt_r, cmd_r, cts_v, put_v, cpl_v));
    if (must_be_ready && (pkt_r !== 1'b1 || cmd_r !== 1'b1))
      report_error($sformatf("reset: pkt_in_ready %b and cmd_in_ready %b must be high in the cycle after edge R+4 (R = %0d)",
                             pkt_r, cmd_r, release_cycle));

    // Outputs hold valid and data until taken, reset aside
    if (have_low && !reset_low_before) begin
      if (cts_pending && (cts_v !== 1'b1 || cts_d !== cts_held))
        report_error("cts_out changed or dropped valid before it was taken");
      if (put_pending && (put_v !== 1'b1 || put_d !== put_held))
        report_error("put_out changed or dropped valid before it was taken");
      if (cpl_pending && (cpl_v !== 1'b1 || cpl_d !== cpl_held))
        report_error("cpl_out changed or dropped valid before it was taken");
    end

    // Edge at which each output item was first presented
    if (cts_v === 1'b1 && (!cts_valid_before || cts_taken_before)) cts_presented = cycle - 1;
    if (put_v === 1'b1 && (!put_valid_before || put_taken_before)) put_presented = cycle - 1;
    if (cpl_v === 1'b1 && (!cpl_valid_before || cpl_taken_before)) cpl_presented = cycle - 1;

    // Ready history for latency samples
    // A held output anywhere may back up the path of a sample
    if (cts_r !== 1'b1 || put_r !== 1'b1 || cpl_r !== 1'b1) begin
      cts_ready_low_total++;
      put_ready_low_total++;
    end
    cts_ready_lows[cycle % HISTORY] = cts_ready_low_total;
    put_ready_lows[cycle % HISTORY] = put_ready_low_total;

    pkt_take = have_low && pkt_v === 1'b1 && pkt_r === 1'b1;
    cmd_take = have_low && cmd_v === 1'b1 && cmd_r === 1'b1;
    cts_take = have_low && cts_v === 1'b1 && cts_r === 1'b1;
    put_take = have_low && put_v === 1'b1 && put_r === 1'b1;
    cpl_take = have_low && cpl_v === 1'b1 && cpl_r === 1'b1;

    // After a failed test the outputs are judged again only from the next reset
    if (have_low && !muted) begin
      if (cts_r !== 1'b1 || put_r !== 1'b1 || cpl_r !== 1'b1) scoreboard.stall(cycle);
      scoreboard.tick(cycle);
      update_eligibility();

      if (trace) begin
        if (pkt_take) $display("TRACE %0d pkt_in  %0s", cycle, describe_packet(pkt_d));
        if (cmd_take) $display("TRACE %0d cmd_in  %0s", cycle, describe_command(cmd_d));
        if (cts_take) $display("TRACE %0d cts_out %0s", cycle, describe_cts_out(cts_d));
        if (put_take) $display("TRACE %0d put_out %0s", cycle, describe_put(put_d));
        if (cpl_take) $display("TRACE %0d cpl_out %0s", cycle, describe_completion(cpl_d));
      end
      if (cts_take) take_cts(cts_d);
      if (put_take) take_put(put_d);
      if (cpl_take) take_completion(cpl_d);
      if (cmd_take) take_command(cmd_d);
      if (pkt_take) take_packet(pkt_d, pkt_v);
      if (watch_ingress && pkt_v === 1'b1 && pkt_r !== 1'b1) ingress_stalls++;
      if (ingress_window && pkt_v === 1'b1) begin
        ingress_offered++;
        if (pkt_take) ingress_accepted++;
      end
      if (rate_window) count_rate(put_take);
      if (cts_take || put_take || cpl_take) last_output_cycle = cycle;
    end

    // Only the first mismatch of a test is shown, since the ones after it follow from it
    if (scoreboard.errors != errors_before && !muted && !test_failed) report_error(scoreboard.message);
    scoreboard.message = "";

    // Reset tracking
    if (sampled_rst_n !== 1'b1) begin
      if (!have_low || released) begin
        packet_queue.delete();
        command_queue.delete();
      end
      have_low = 1'b1;
      released = 1'b0;
      muted = 1'b0;
      last_low = cycle;
      scoreboard.reset();
      scoreboard.worlds[0].counter_delay = counter_delay;
      reset_side_state();
    end
    else if (have_low && !released) begin
      released = 1'b1;
      release_cycle = cycle;
    end
    reset_low_before = sampled_rst_n !== 1'b1;

    // Output state for the next edge
    cts_pending = cts_v === 1'b1 && cts_r !== 1'b1;
    put_pending = put_v === 1'b1 && put_r !== 1'b1;
    cpl_pending = cpl_v === 1'b1 && cpl_r !== 1'b1;
    cts_held = cts_d;
    put_held = put_d;
    cpl_held = cpl_d;
    cts_valid_before = cts_v === 1'b1;
    put_valid_before = put_v === 1'b1;
    cpl_valid_before = cpl_v === 1'b1;
    cts_taken_before = cts_take;
    put_taken_before = put_take;
    cpl_taken_before = cpl_take;

    drive(pkt_take, cmd_take);
    ->stepped;
  endtask

  task automatic drive(bit pkt_take, bit cmd_take);
    bit may_present = !present_after_release || (released && cycle >= release_cycle + 4);
    if (pkt_take) void'(packet_queue.pop_front());
    if (cmd_take) void'(command_queue.pop_front());

    rst_n <= !reset_hold;

    if (packet_queue.size() != 0 && may_present && generator.below(100) >= bubble_percent) begin
      pkt_in_valid <= 1'b1;
      pkt_in_data <= packet_queue[0];
    end
    else begin
      pkt_in_valid <= 1'b0;
      pkt_in_data <= noise ? generator.wide() : '0;
    end

    if (command_queue.size() != 0 && may_present && generator.below(100) >= bubble_percent) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= command_queue[0];
    end
    else begin
      cmd_in_valid <= 1'b0;
      cmd_in_data <= noise ? generator.wide() : '0;
    end

    cts_out_ready <= generator.below(100) < ready_percent[0];
    put_out_ready <= generator.below(100) < ready_percent[1];
    cpl_out_ready <= generator.below(100) < ready_percent[2];
  endtask

  // Transfers

  task automatic take_cts(logic [255:0] data);
    int unsigned accepted;
    cts_seen++;
    scoreboard.cts_out(data, cycle);
    if (loopback) packet_queue.push_back(data);
    if (rts_accepted.size() != 0) begin
      accepted = rts_accepted.pop_front();
      if (cycle - accepted < HISTORY - LEAD_IN &&
          cts_ready_lows[cts_presented % HISTORY] == cts_ready_lows[(accepted + HISTORY - LEAD_IN) % HISTORY]) begin
        int latency = int'(cts_presented - accepted);
        rts_cts_samples++;
        if (latency > rts_cts_latency_worst) rts_cts_latency_worst = latency;
        if (latency > RTS_CTS_LATENCY_TARGET)
          report_error($sformatf("RTS accepted at edge %0d got its CTS at edge %0d, %0d cycles against the target of %0d",
                                 accepted, cts_presented, latency, RTS_CTS_LATENCY_TARGET));
      end
    end
  endtask

  task automatic take_put(logic [255:0] data);
    put_expect_t matched;
    bit [8:0] s = data[24:16];
    puts_seen++;
    matched = scoreboard.put_out(data, cycle);
    if (share_window) put_bytes[s] += data[76:64];
    if (visit_watch) begin
      if (run_length != 0 && s != run_sctx) begin
        visit_runs[run_sctx].push_back(run_length);
        run_length = 0;
      end
      run_sctx = s;
      run_length++;
    end

    // Puts left per window, as the generators see them
    if (window_puts[s].size() != 0) begin
      window_puts[s][0]--;
      if (window_puts[s][0] == 0) void'(window_puts[s].pop_front());
    end

    // Put-rate bookkeeping
    if (cts_puts_left.exists(matched.cts_cycle)) begin
      cts_puts_left[matched.cts_cycle]--;
      if (cts_puts_eligible.exists(matched.cts_cycle)) begin
        if (eligible_puts != 0) eligible_puts--;
        if (eligible_by_context[s] != 0) eligible_by_context[s]--;
      end
      if (cts_puts_left[matched.cts_cycle] == 0) begin
        cts_puts_left.delete(matched.cts_cycle);
        cts_puts_eligible.delete(matched.cts_cycle);
        cts_context.delete(matched.cts_cycle);
      end
    end

    // Grant-return latency
    if (matched.first && grant_watch.exists(matched.cts_cycle)) begin
      int unsigned accepted = matched.cts_cycle;
      grant_watch.delete(accepted);
      if (cycle - accepted < HISTORY - LEAD_IN &&
          put_ready_lows[put_presented % HISTORY] == put_ready_lows[(accepted + HISTORY - LEAD_IN) % HISTORY]) begin
        int latency = int'(put_presented - accepted);
        grant_samples++;
        if (latency > grant_latency_worst) grant_latency_worst = latency;
        if (latency > GRANT_LATENCY_TARGET)
          report_error($sformatf("CTS accepted at edge %0d got its first put at edge %0d, %0d cycles against the target of %0d",
                                 accepted, put_presented, latency, GRANT_LATENCY_TARGET));
      end
    end
  endtask

  task automatic take_completion(logic [63:0] data);
    bit [8:0] s = data[16:8];
    completions_seen++;
    scoreboard.cpl_out(data, cycle);
    completions_log.push_back(data);
    if (data[3:0] == CPL_MSG_DONE) begin
      message[s].open = 1'b0;
      message[s].done = 1'b1;
      done_count++;
    end
    if (data[3:0] == CPL_CMD_ERROR && scoreboard.tag_opcode[data[31:20]] == OP_SEND && data[7:4] != ERR_CONTEXT_OPEN)
      message[s].open = 1'b0;
  endtask

  task automatic take_command(logic [127:0] data);
    commands_accepted++;
    last_command_cycle = cycle;
    scoreboard.command(data, cycle);
  endtask

  task automatic take_packet(logic [255:0] data, logic valid);
    packet_note_t note;
    packets_accepted++;
    last_packet_cycle = cycle;
    note = scoreboard.packet(data, cycle);
    if (data[3:0] == PKT_RTS) rts_accepted.push_back(cycle);
    if (data[3:0] == PKT_CTS && note.window_queued) begin
      if (!note.certain) rate_uncertain = 1'b1;
      cts_puts_left[cycle] = note.puts;
      cts_context[cycle] = data[24:16];
      eligibility_queue.push_back(cycle);
      if (note.certain && note.isolated) grant_watch[cycle] = 1;
    end
  endtask

  // Puts of a CTS count as remaining from the 12th edge after it
  task automatic update_eligibility();
    while (eligibility_queue.size() != 0 && eligibility_queue[0] + REMAINING_AFTER <= cycle) begin
      int unsigned accepted = eligibility_queue.pop_front();
      if (cts_puts_left.exists(accepted)) begin
        cts_puts_eligible[accepted] = 1'b1;
        eligible_puts += cts_puts_left[accepted];
        eligible_by_context[cts_context[accepted]] += cts_puts_left[accepted];
      end
    end
  endtask

  task automatic count_rate(bit put_take);
    if (!rate_started && !put_take) return;
    rate_started = 1'b1;
    if (eligible_puts != 0 || put_take) begin
      if (eligible_puts != 0) rate_remaining++;
      if (eligible_puts != 0 && put_take) rate_served++;
    end
    if (put_take) begin
      rate_remaining_at_last = rate_remaining;
      rate_served_at_last = rate_served;
    end
  endtask

  task automatic reset_side_state();
    rts_accepted.delete();
    grant_watch.delete();
    cts_puts_left.delete();
    cts_puts_eligible.delete();
    cts_context.delete();
    eligibility_queue.delete();
    eligible_puts = 0;
    foreach (eligible_by_context[i]) eligible_by_context[i] = 0;
    foreach (message[i]) message[i] = '{default: '0};
    foreach (window_puts[i]) window_puts[i].delete();
  endtask

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  function automatic bit [11:0] take_tag();
    bit [11:0] tag = next_tag;
    next_tag = next_tag == 12'hFFF ? 12'd1 : next_tag + 12'd1;
    return tag;
  endfunction

  task automatic push_packet(bit [255:0] packet);
    if (noise) packet |= generator.wide() & ~packet_named_bits(packet[3:0]);
    packet_queue.push_back(packet);
  endtask

  task automatic push_command(bit [127:0] command);
    if (noise) command |= generator.wide() & ~command_named_bits(command[3:0]);
    command_queue.push_back(command);
  endtask

  task automatic send_rts(bit [7:0] rctx, bit [31:0] asked, bit [8:0] sctx = 9'd0);
    push_packet(make_rts(rctx, sctx, asked));
  endtask

  // A CTS whose windows the generators follow
  task automatic send_cts(bit [8:0] sctx, bit [23:0] window, bit [38:0] offset = '1, bit [3:0] status = CTS_OK);
    bit [38:0] remote = offset === '1 ? message[sctx].remote : offset;
    push_packet(make_cts(sctx, window, remote, status, 8'(generator.next())));
    if (message[sctx].open && window != 0 && 32'(window) <= message[sctx].length - message[sctx].granted) begin
      message[sctx].granted += window;
      window_puts[sctx].push_back((32'(window) + PUT_BYTES - 1) / PUT_BYTES);
    end
    message[sctx].remote = remote + 39'(window) + 39'(generator.below(64));
  endtask

  task automatic open_message(bit [8:0] sctx, bit [31:0] length, bit [2:0] traffic_class = 3'd0,
                              bit [47:0] source = '1);
    bit [11:0] tag = take_tag();
    bit [47:0] address = source === '1 ? {8'h40 + 8'(sctx[2:0]), 7'd0, sctx, 24'(generator.next())} : source;
    push_command(make_send(tag, sctx, traffic_class, length, address));
    message[sctx] = '{open: 1'b1, done: 1'b0, length: length, granted: 0, traffic_class: traffic_class, tag: tag,
                      source: address, remote: {3'd0, 12'(generator.next()), 24'(generator.next())}};
  endtask

  task automatic post_buffer(bit [7:0] rctx, bit [23:0] length, bit [38:0] base);
    push_command(make_post(take_tag(), rctx, length, base));
  endtask

  task automatic give_credit(bit [7:0] rctx, bit [31:0] credit);
    push_command(make_credit(take_tag(), rctx, credit));
  endtask

  task automatic config_write(bit [11:0] address, bit [31:0] data);
    push_packet(make_cfg_write(address, data));
  endtask

  task automatic config_read(bit [11:0] address);
    push_packet(make_cfg_read(address, take_tag()));
  endtask

  // Wait until the drivers are empty, every command is past its deadline, some
  // allowed history owes nothing and the outputs have been quiet for a while
  function automatic bit drained();
    if (packet_queue.size() != 0 || command_queue.size() != 0) return 0;
    if (cycle <= scoreboard.last_deadline + 1 || cycle < last_output_cycle + 16) return 0;
    return scoreboard.idle();
  endfunction

  task automatic wait_drained(int limit = DRAIN_LIMIT);
    int waited = 0;
    while (!test_failed && !drained()) begin
      if (waited >= limit) begin
        report_error($sformatf("outputs still owed after %0d cycles:%0s", limit, scoreboard.owed()));
        return;
      end
      @(stepped);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic wait_inputs_taken(int limit = DRAIN_LIMIT);
    int waited = 0;
    while (!test_failed && (packet_queue.size() != 0 || command_queue.size() != 0)) begin
      if (waited >= limit) begin
        report_error($sformatf("inputs not taken after %0d cycles (%0d packets, %0d commands left)", limit,
                               packet_queue.size(), command_queue.size()));
        return;
      end
      @(stepped);
      waited++;
    end
  endtask

  // Commands take effect by their deadlines, so wait for the last of them
  task automatic settle();
    wait_inputs_taken();
    while (!test_failed && cycle <= scoreboard.last_deadline + 2) @(stepped);
  endtask

  task automatic wait_until(input int unsigned at_cycle);
    while (cycle < at_cycle) @(stepped);
  endtask

  task automatic apply_reset(int hold_cycles = 3);
    @(stepped);
    reset_hold = 1'b1;
    wait_cycles(hold_cycles);
    reset_hold = 1'b0;
    while (!(released && cycle >= release_cycle + 5)) @(stepped);
  endtask

  task automatic set_ready(int cts_percent, int put_percent, int cpl_percent);
    ready_percent[0] = cts_percent;
    ready_percent[1] = put_percent;
    ready_percent[2] = cpl_percent;
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_count++;
    test_failed = 1'b0;
    noise = 1'b0;
    loopback = 1'b0;
    bubble_percent = 0;
    present_after_release = 1'b0;
    set_ready(100, 100, 100);
    share_window = 1'b0;
    visit_watch = 1'b0;
    rate_window = 1'b0;
    ingress_window = 1'b0;
    watch_ingress = 1'b0;
    $display("[%0s] TEST %0s: start at cycle %0d", run_name, name, cycle);
    apply_reset(2);
    test_start_cycle = cycle;
  endtask

  task automatic end_test();
    if (!test_failed) begin
      set_ready(100, 100, 100);
      wait_drained();
    end
    if (!test_failed) begin
      int errors_before = scoreboard.errors;
      scoreboard.finish(test_name);
      if (scoreboard.errors != errors_before) report_error(scoreboard.message);
      scoreboard.message = "";
    end
    if (test_failed) begin
      failed_tests.push_back(test_name);
      muted = 1'b1;
    end
    $display("[%0s] TEST %0s: %0s after %0d cycles", run_name, test_name, test_failed ? "FAIL" : "PASS",
             cycle - test_start_cycle);
  endtask

  task automatic note(string text);
    $display("[%0s/%0s] cycle %0d: %0s", run_name, test_name, cycle, text);
  endtask

  task automatic check(bit condition, string text);
    if (!condition) report_error(text);
  endtask

  // Put-rate window, from the first put after it opens to the last before it closes
  task automatic open_rate_window();
    rate_window = 1'b1;
    rate_started = 1'b0;
    rate_uncertain = 1'b0;
    rate_remaining = 0;
    rate_served = 0;
    rate_remaining_at_last = 0;
    rate_served_at_last = 0;
  endtask

  function automatic real close_rate_window();
    rate_window = 1'b0;
    if (rate_remaining_at_last == 0) return 100.0;
    return 100.0 * real'(rate_served_at_last) / real'(rate_remaining_at_last);
  endfunction

  task automatic finish_run(bit watchdog = 1'b0);
    if (watchdog) failed_tests.push_back({test_name, " (watchdog)"});
    $display("[%0s] %0d tests, %0d failed, %0d cycles, at most %0d allowed orders at once", run_name, test_count,
             failed_tests.size(), cycle, scoreboard.most_worlds);
    foreach (failed_tests[i]) $display("[%0s] failed: %0s", run_name, failed_tests[i]);
    if (failed_tests.size() == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d tests failed", failed_tests.size());
    end
    $finish;
  endtask

  `include "rpe_tb_tests.svh"

  // Runs
  initial begin
    string chosen;
    int seed;
    if (!$value$plusargs("test=%s", chosen)) chosen = "workload";
    if ($value$plusargs("seed=%d", seed)) generator.seed(seed);
    trace = $test$plusargs("trace");

    // Wider command windows, for diagnosis only
    if ($value$plusargs("command_wait=%d", seed)) scoreboard.rx_wait = seed;
    if ($value$plusargs("send_wait=%d", seed)) scoreboard.send_wait = seed;
    if ($value$plusargs("counter_delay=%d", seed)) counter_delay = seed;
    run_name = chosen;
    $display("[%0s] period %0.4f ns", run_name, period_ns);
    run(chosen);

    // Let monitors print their figures ahead of the verdict
    -> run_done;
    #0;
    finish_run();
  end

endmodule
