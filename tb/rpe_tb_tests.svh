// Gazania-RPE testbench tests

  // Shared steps

  function automatic real floor2(real value);
    return $floor(value * 100.0) / 100.0;
  endfunction

  task automatic prepare_receive(bit [7:0] rctx, bit [23:0] length0, bit [38:0] base0, bit [23:0] length1,
                                 bit [38:0] base1, bit [31:0] credit);
    if (length0 != 0) post_buffer(rctx, length0, base0);
    if (length1 != 0) post_buffer(rctx, length1, base1);
    if (credit != 0) give_credit(rctx, credit);
  endtask

  // Keep a packet waiting at the port so that one is offered every cycle
  task automatic keep_offering(int depth = 2);
    while (!test_failed && packet_queue.size() >= depth) @(stepped);
  endtask

  task automatic wait_puts_idle(int limit = DRAIN_LIMIT);
    int waited = 0;
    while (!test_failed && (packet_queue.size() != 0 || scoreboard.worlds[0].puts_outstanding != 0)) begin
      if (waited >= limit) begin
        report_error($sformatf("puts still owed after %0d cycles:%0s", limit, scoreboard.owed()));
        return;
      end
      @(stepped);
      waited++;
    end
  endtask

  task automatic wait_packet_taken(output int unsigned accepted, input int limit = DRAIN_LIMIT);
    int unsigned count_before = packets_accepted;
    int waited = 0;
    accepted = 0;
    while (!test_failed && packets_accepted == count_before) begin
      if (waited >= limit) begin
        report_error("a packet was not taken");
        return;
      end
      @(stepped);
      waited++;
    end
    accepted = last_packet_cycle;
  endtask

  function automatic int completions_matching(bit [3:0] kind, int first_index, int last_index, int from = 0);
    int found = 0;
    for (int i = from; i < completions_log.size(); i++)
      if (completions_log[i][3:0] == kind && completions_log[i][19:8] >= first_index &&
          completions_log[i][19:8] <= last_index)
        found++;
    return found;
  endfunction

  // Random traffic choices

  function automatic int pick_message(int unsigned active[$], int unsigned open_from[TX_CONTEXTS],
                                      int most_windows);
    int count = active.size();
    int start = generator.below(count);
    for (int j = 0; j < count; j++) begin
      int s = active[(start + j) % count];
      if (message[s].open && cycle >= open_from[s] && message[s].granted < message[s].length &&
          window_puts[s].size() < most_windows && !scoreboard.send_pending(9'(s)))
        return s;
    end
    return -1;
  endfunction

  function automatic bit [23:0] pick_window(int s, int largest);
    bit [31:0] left = message[s].length - message[s].granted;
    bit [31:0] window = 1 + generator.below(largest);
    if (window > left) window = left;
    return window[23:0];
  endfunction

  // Sustained workload

  task automatic test_workload();
    int unsigned active[$];
    int unsigned open_from[TX_CONTEXTS];
    bit last_was_cts = 1'b0;
    int same_type = 0;
    real traffic_start_ns;
    real traffic_end_ns;
    real ingress_pct;
    real put_pct;
    int isolated_sent = 0;

    begin_test("workload_sustained");
    noise = 1'b1;
    foreach (open_from[i]) open_from[i] = 0;

    // Receive contexts 0 to 15 take RTS traffic, 16 to 31 only commands
    for (int r = 0; r < 16; r++)
      prepare_receive(8'(r), 24'hFFFFFF - 24'(r), {8'(r), 31'h1000}, 24'hF00000, {8'(r), 31'h4000_0000},
                      32'hFFFF_0000);
    for (int i = 0; i < 24; i++) begin
      int s = i * 13 + 5;
      active.push_back(s);
      open_message(9'(s), 65536 + generator.below(400000), 3'(i));
    end
    settle();

    note("sustained mix of RTS and CTS, a packet offered every cycle");
    traffic_start_ns = $realtime;
    ingress_window = 1'b1;
    open_rate_window();
    for (int i = 0; i < 3000 && !test_failed; i++) begin
      bit want_cts = generator.below(2);
      keep_offering();

      // Reopen finished messages
      foreach (active[k])
        if (message[active[k]].done && !message[active[k]].open) begin
          int s = active[k];
          open_message(9'(s), 65536 + generator.below(400000), 3'(generator.below(8)));
          open_from[s] = cycle + 60;
        end

      // Host activity on receive contexts that see no RTS here
      if (i % 48 == 0) give_credit(8'(16 + generator.below(16)), generator.next());
      if (i % 96 == 0) post_buffer(8'(16 + generator.below(16)), 24'(1 + generator.below(1 << 20)), 39'(generator.next()));

      if (same_type >= 3) want_cts = !last_was_cts;
      if (want_cts) begin
        int s = pick_message(active, open_from, 6);
        if (s < 0) want_cts = 1'b0;
        else send_cts(9'(s), pick_window(s, 3 * PUT_BYTES));
      end
      if (!want_cts) send_rts(8'(generator.below(16)), 1 + generator.below(65536), 9'(generator.below(512)));
      same_type = want_cts == last_was_cts ? same_type + 1 : 1;
      last_was_cts = want_cts;
    end
    keep_offering(1);
    ingress_window = 1'b0;
    traffic_end_ns = $realtime;
    wait_puts_idle();
    put_pct = close_rate_window();
    if (rate_uncertain) report_error("the put rate rests on CTS packets with more than one allowed outcome");
    ingress_pct = ingress_offered == 0 ? 0.0 : 100.0 * real'(ingress_accepted) / real'(ingress_offered);
    note($sformatf("ingress %0d of %0d offered cycles, puts served in %0d of %0d remaining cycles", ingress_accepted,
                   ingress_offered, rate_served_at_last, rate_remaining_at_last));

    note("isolated CTS packets for the grant-return latency");
    for (int i = 0; i < 24 && !test_failed; i++) begin
      int s;
      wait_puts_idle();
      wait_cycles(2 + generator.below(6));
      s = pick_message(active, open_from, 1);
      if (s >= 0) begin
        send_cts(9'(s), pick_window(s, 2 * PUT_BYTES));
        isolated_sent++;
      end
      if (generator.below(2)) send_rts(8'(16 + generator.below(16)), 1 + generator.below(4096), 9'(generator.below(512)));
    end
    wait_drained();

    $display("FIGURE ingress_rate_pct %0.2f", floor2(ingress_pct));
    $display("FIGURE put_rate_pct %0.2f", floor2(put_pct));
    $display("FIGURE grant_latency_cycles %0d", grant_latency_worst);
    $display("FIGURE rts_cts_latency_cycles %0d", rts_cts_latency_worst);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
    note($sformatf("%0d grant-return samples, %0d RTS-to-CTS samples, %0d messages done", grant_samples,
                   rts_cts_samples, done_count));
    check(ingress_accepted == ingress_offered,
          $sformatf("ingress rate %0.2f%% misses the target of 100%%", ingress_pct));
    check(rate_served_at_last == rate_remaining_at_last,
          $sformatf("put rate %0.2f%% misses the target of 100%%", put_pct));
    check(grant_samples >= 10, $sformatf("only %0d grant-return samples", grant_samples));
    check(rts_cts_samples >= 100, $sformatf("only %0d RTS-to-CTS samples", rts_cts_samples));
    end_test();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Reset

  task automatic test_reset_ready_timing();
    int holds[4] = '{1, 2, 5, 17};
    begin_test("reset_ready_timing");
    foreach (holds[i]) begin
      @(stepped);
      reset_hold = 1'b1;
      wait_cycles(2);

      // Valid during reset never transfers, and the first transfer is at R+5
      case (i)
        0: begin
          send_rts(8'd3, 32'd100, 9'd7);
          post_buffer(8'd3, 24'd5000, 39'h123);
        end
        1: begin
          config_read(12'h002);
          open_message(9'd5, 32'd4096, 3'd1);
        end
        2: begin
          push_packet(make_cts(9'd9, 24'd100, 39'h55));
          give_credit(8'd3, 32'd77);
        end
        default: begin
          config_write(REG_CLASS_ENABLE, 32'hF0);
          push_command(make_bad_command(take_tag(), 4'd9));
        end
      endcase
      wait_cycles(holds[i] - 1);
      reset_hold = 1'b0;
      while (!released) @(stepped);
      wait_cycles(7);
      check(last_packet_cycle == release_cycle + 5,
            $sformatf("the packet offered through reset was taken at edge %0d, not at R+5 = %0d", last_packet_cycle,
                      release_cycle + 5));
      check(last_command_cycle == release_cycle + 5,
            $sformatf("the command offered through reset was taken at edge %0d, not at R+5 = %0d", last_command_cycle,
                      release_cycle + 5));
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_reset_first_cycle();
    begin_test("reset_first_cycle_access");
    for (int round = 0; round < 4 && !test_failed; round++) begin
      @(stepped);
      reset_hold = 1'b1;
      wait_cycles(2 + round);
      present_after_release = 1'b1;
      case (round)
        0: begin
          send_rts(8'd1, 32'd10, 9'd4);
          post_buffer(8'd1, 24'd100, 39'h7FFF);
        end
        1: begin
          config_read(REG_CLASS_ENABLE);
          open_message(9'd2, 32'd6000, 3'd5);
        end
        2: begin
          config_write(12'h003, 32'd5000);
          give_credit(8'd1, 32'd1000);
        end
        default: begin
          push_packet(make_cts(9'd2, 24'd10, 39'h1));
          push_command(make_bad_command(take_tag(), 4'd0));
        end
      endcase
      set_ready(100, 100, 100);
      reset_hold = 1'b0;
      while (!released) @(stepped);
      wait_cycles(7);
      present_after_release = 1'b0;
      check(last_packet_cycle == release_cycle + 5,
            $sformatf("packet in the first cycle after reset taken at edge %0d, not R+5 = %0d", last_packet_cycle,
                      release_cycle + 5));
      check(last_command_cycle == release_cycle + 5,
            $sformatf("command in the first cycle after reset taken at edge %0d, not R+5 = %0d", last_command_cycle,
                      release_cycle + 5));
      wait_drained();

      // Follow-up traffic shows that the first accesses took effect
      case (round)
        0: begin
          give_credit(8'd1, 32'd60);
          settle();
          send_rts(8'd1, 32'd100, 9'd4);
        end
        1: begin
          send_cts(9'd2, 24'd6000);
        end
        2: begin
          config_read(12'h003);
          post_buffer(8'd1, 24'd300, 39'h40);
          settle();
          send_rts(8'd1, 32'd2000);
        end
        default: config_read(REG_COUNTERS + CNT_CTS_CLOSED);
      endcase
      wait_drained();
    end
    end_test();
  endtask

  task automatic start_background_traffic();
    prepare_receive(8'd1, 24'd200000, 39'h1_0000, 24'd300000, 39'h9_0000, 32'd1000000);
    prepare_receive(8'd2, 24'd50000, 39'h2_0000, 0, 0, 32'd1000000);
    open_message(9'd10, 32'd200000, 3'd1);
    open_message(9'd11, 32'd300000, 3'd6);
    config_write(12'h001, 32'd20000);
    config_write(REG_CLASS_ENABLE, 32'h7F);
    settle();
    for (int i = 0; i < 24; i++) begin
      send_rts(8'(1 + i % 2), 1000 + 17 * i, 9'(i));
      if (i % 3 == 0) send_cts(9'd10, 24'(5000 + 100 * i));
      if (i % 4 == 1) send_cts(9'd11, 24'(9000 + 31 * i));
      if (i % 5 == 2) push_packet(make_cfg_read(12'h001, take_tag()));
      if (i % 7 == 3) push_packet({252'd0, 4'd9});
    end
    give_credit(8'd2, 32'd5);
  endtask

  task automatic test_reset_mid_traffic();
    int holds[3] = '{1, 3, 8};
    begin_test("reset_mid_traffic");
    foreach (holds[round]) begin
      if (test_failed) break;
      start_background_traffic();
      wait_cycles(6 + 9 * round);
      note($sformatf("reset for %0d cycles with %0d puts and %0d CTS seen so far", holds[round], puts_seen, cts_seen));
      apply_reset(holds[round]);

      // Nothing from before the reset may show, and the state is as after reset
      send_rts(8'd1, 32'd100, 9'd3);
      push_packet(make_cts(9'd10, 24'd100, 39'h0));
      config_read(12'h001);
      config_read(REG_CLASS_ENABLE);
      config_read(REG_COUNTERS + CNT_UNKNOWN_PACKETS);
      wait_drained();
      wait_cycles(SETTLE);
      config_read(REG_COUNTERS + CNT_CTS_CLOSED);
      config_read(REG_COUNTERS + CNT_RTS_NO_WINDOW);
      wait_drained();

      // Normal work after reset
      prepare_receive(8'd1, 24'd4000, 39'h8000, 0, 0, 32'd3000);
      open_message(9'd10, 32'd9000, 3'd2);
      settle();
      send_rts(8'd1, 32'd5000, 9'd8);
      send_cts(9'd10, 24'd9000);
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_reset_held_outputs();
    begin_test("reset_held_outputs");
    start_background_traffic();
    wait_cycles(12);
    set_ready(0, 0, 0);
    wait_cycles(30);
    check(cts_valid_before || put_valid_before || cpl_valid_before, "no output was waiting when the reset came");
    apply_reset(2);
    set_ready(100, 100, 100);
    wait_cycles(40);
    end_test();
  endtask

  // Backpressure

  task automatic test_hold_cts_out();
    int unsigned accepted;
    begin_test("hold_cts_out");
    prepare_receive(8'd4, 24'd1000000, 39'h100, 0, 0, 32'd1000000);
    settle();
    set_ready(0, 100, 100);
    for (int i = 0; i < 40; i++) send_rts(8'd4, 1000 + i, 9'(i));
    wait_packet_taken(accepted);
    wait_cycles(RTS_CTS_LATENCY_TARGET + 2);
    check(cts_valid_before, "cts_out_valid must rise while cts_out_ready is low");
    wait_cycles(80);
    set_ready(35, 100, 100);
    for (int i = 0; i < 40; i++) send_rts(8'd4, 2000 + i, 9'(i));
    wait_cycles(120);
    end_test();
  endtask

  task automatic test_hold_put_out();
    int unsigned accepted;
    begin_test("hold_put_out_full_ring");
    open_message(9'd20, 32'd1000000, 3'd0);
    prepare_receive(8'd5, 24'd100000, 39'h0, 0, 0, 32'd100000);
    settle();
    set_ready(100, 0, 100);
    for (int i = 0; i < 20; i++) send_cts(9'd20, 24'(4096 + 1000 * (i % 9)));
    for (int i = 0; i < 6; i++) send_rts(8'd5, 32'd500);
    wait_packet_taken(accepted);
    wait_cycles(GRANT_LATENCY_TARGET + 2);
    check(put_valid_before, "put_out_valid must rise while put_out_ready is low");
    wait_cycles(60);
    set_ready(100, 50, 100);
    wait_cycles(100);
    end_test();
  endtask

  task automatic test_put_hold_keeps_ingress();
    begin_test("put_hold_keeps_ingress");
    open_message(9'd30, 32'd100000, 3'd2);
    open_message(9'd31, 32'd100000, 3'd3);
    prepare_receive(8'd6, 24'd1000000, 39'h0, 0, 0, 32'd1000000);
    settle();
    set_ready(100, 0, 100);
    for (int i = 0; i < 3; i++) begin
      send_cts(9'd30, 24'd9000);
      send_cts(9'd31, 24'd5000);
    end
    wait_cycles(30);

    // Only RTS and configuration packets, which need no put
    ingress_stalls = 0;
    for (int i = 0; i < 200 && !test_failed; i++) begin
      keep_offering();
      if (i == 2) watch_ingress = 1'b1;
      case (i % 5)
        0, 2: send_rts(8'd6, 32'(100 + i));
        1: config_read(12'(i % 24));
        3: config_write(12'(i % 8), 32'(4096 + 8 * i));
        default: push_packet({252'd0, 4'(5 + i % 10)});
      endcase
    end
    keep_offering(1);
    watch_ingress = 1'b0;
    check(ingress_stalls == 0, $sformatf("pkt_in_ready fell in %0d cycles while only put_out was held", ingress_stalls));
    set_ready(100, 100, 100);
    end_test();
  endtask

  task automatic test_hold_cpl_out();
    begin_test("hold_cpl_out_full_queues");
    prepare_receive(8'd6, 24'd1000, 39'h0, 24'd1000, 39'h1000, 32'd0);
    for (int s = 40; s < 47; s++) open_message(9'(s), 32'd8192, 3'(s));
    settle();
    set_ready(100, 100, 0);
    for (int i = 0; i < 20; i++) config_read(12'(i % 9));
    for (int s = 40; s < 47; s++) send_cts(9'(s), 24'd4096);
    for (int s = 40; s < 46; s++) send_cts(9'(s), 24'd4096);
    for (int i = 0; i < 6; i++) push_command(make_send(take_tag(), 9'd46, 3'd0, 32'd100, 48'h0));
    for (int i = 0; i < 6; i++) push_command(make_post(take_tag(), 8'd6, 24'd0, 39'h0));
    for (int i = 0; i < 6; i++) push_command(make_bad_command(take_tag(), 4'(4 + i)));
    wait_cycles(40);
    check(cpl_valid_before, "cpl_out_valid must rise while cpl_out_ready is low");
    wait_cycles(80);
    set_ready(100, 100, 30);
    wait_cycles(60);
    end_test();
  endtask

  task automatic test_send_while_done_waiting();
    begin_test("send_while_done_waiting");
    open_message(9'd50, 32'd4096, 3'd0);
    settle();
    set_ready(100, 100, 0);
    send_cts(9'd50, 24'd4096);
    wait_cycles(40);

    // The MSG_DONE is held in the block, so either outcome is allowed
    push_command(make_send(take_tag(), 9'd50, 3'd1, 32'd8192, 48'h1234_0000));
    wait_cycles(30);
    set_ready(100, 100, 100);
    wait_drained();
    wait_cycles(COMMAND_WAIT + 4);
    push_packet(make_cts(9'd50, 24'd8192, 39'h700));
    end_test();
  endtask

  task automatic test_no_free_slot();
    int from_log;
    int waited = 0;
    int unsigned puts_before;
    begin_test("dr6_zero_window_slots_full");
    for (int s = 100; s < 100 + SLOTS + 8; s++) open_message(9'(s), 32'd8192, 3'(s));
    settle();
    set_ready(100, 0, 100);
    for (int s = 100; s < 100 + SLOTS; s++) send_cts(9'(s), 24'd4096);
    wait_inputs_taken();
    wait_cycles(30);
    note("every slot holds a window; window-0 CTS packets must still pass");
    from_log = completions_log.size();
    puts_before = puts_seen;
    for (int s = 100 + SLOTS; s < 100 + SLOTS + 8; s++) send_cts(9'(s), 24'd0, 39'h0, 4'(1 + s % 3));
    while (!test_failed && completions_matching(CPL_GRANT, 100 + SLOTS, 100 + SLOTS + 7, from_log) < 8 && waited < 80) begin
      @(stepped);
      waited++;
    end
    check(completions_matching(CPL_GRANT, 100 + SLOTS, 100 + SLOTS + 7, from_log) == 8,
          "window-0 CTS packets waited for a slot while put_out was held");
    check(puts_seen == puts_before, "a put was taken while put_out_ready was low");

    // A CTS that needs a slot now waits until puts go out
    send_cts(9'(100 + SLOTS), 24'd8192);
    wait_cycles(30);
    set_ready(100, 100, 100);
    end_test();
  endtask

  // Protocol errors and configuration

  task automatic test_config_registers();
    bit [31:0] quanta[8] = '{0, 1, 4095, 4096, 4097, 65535, 100000, 131071};
    bit [11:0] unmapped[10] = '{12'h009, 12'h00A, 12'h00F, 12'h016, 12'h017, 12'h01F, 12'h020, 12'h100, 12'h800, 12'hFFF};
    begin_test("config_registers");
    noise = 1'b1;
    for (int a = 0; a <= 8; a++) config_read(12'(a));
    for (int a = 0; a < COUNTERS; a++) config_read(REG_COUNTERS + 12'(a));
    wait_drained();

    // Each write read back on the next packet
    foreach (quanta[c]) begin
      config_write(12'(c), quanta[c]);
      config_read(12'(c));
    end
    config_write(REG_CLASS_ENABLE, 32'hFFFF_FF5A);
    config_read(REG_CLASS_ENABLE);
    config_write(REG_CLASS_ENABLE, 32'h0000_01A5);
    config_read(REG_CLASS_ENABLE);
    config_write(REG_CLASS_ENABLE, 32'hFF);
    for (int a = 0; a < 8; a++) config_read(12'(a));
    wait_drained();

    // Unmapped addresses answer UNMAPPED and count
    foreach (unmapped[i]) begin
      config_read(unmapped[i]);
      config_write(unmapped[i], generator.next());
    end
    wait_drained();
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_UNMAPPED_ACCESSES);
    wait_drained();

    // A write of any value clears a counter and does not count as unmapped
    config_write(REG_COUNTERS + CNT_UNMAPPED_ACCESSES, 32'h1234_5678);
    config_read(REG_COUNTERS + CNT_UNMAPPED_ACCESSES);
    wait_drained();
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_UNMAPPED_ACCESSES);
    config_write(REG_QUANTUM, 32'd8192);
    wait_drained();
    end_test();
  endtask

  task automatic test_unknown_packets();
    begin_test("unknown_packets");
    noise = 1'b1;
    push_packet({generator.wide() & ~256'hF});
    for (int t = 5; t < 16; t++) push_packet({generator.wide()} & ~256'hF | 256'(t));
    wait_drained();
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_UNKNOWN_PACKETS);
    wait_drained();
    config_write(REG_COUNTERS + CNT_UNKNOWN_PACKETS, 32'd0);
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_UNKNOWN_PACKETS);
    end_test();
  endtask

  task automatic test_command_errors();
    begin_test("command_errors");
    noise = 1'b1;
    push_command(make_bad_command(take_tag(), 4'd0));
    for (int op = 4; op < 16; op++) push_command(make_bad_command(take_tag(), 4'(op)));

    // POST: zero length, two buffers, then full
    post_buffer(8'd7, 24'd0, 39'h0);
    post_buffer(8'd7, 24'd1000, 39'h100);
    post_buffer(8'd7, 24'd2000, 39'h900);
    post_buffer(8'd7, 24'd3000, 39'h2000);
    give_credit(8'd7, 32'hFFFF_FFFF);
    give_credit(8'd7, 32'hFFFF_FFFF);
    settle();

    // SEND: zero length, open context, disabled class, in that order
    open_message(9'd60, 32'd100, 3'd2);
    settle();
    push_command(make_send(take_tag(), 9'd60, 3'd2, 32'd500, 48'h0));
    config_write(REG_CLASS_ENABLE, 32'hFB);
    wait_inputs_taken();
    wait_cycles(SETTLE + 2);
    push_command(make_send(take_tag(), 9'd61, 3'd2, 32'd500, 48'h0));
    push_command(make_send(take_tag(), 9'd60, 3'd2, 32'd500, 48'h0));
    push_command(make_send(take_tag(), 9'd62, 3'd2, 32'd0, 48'h0));
    push_command(make_send(take_tag(), 9'd60, 3'd1, 32'd0, 48'h0));
    push_command(make_send(take_tag(), 9'd63, 3'd3, 32'd700, 48'h5000));
    settle();
    wait_cycles(SETTLE);
    config_write(REG_CLASS_ENABLE, 32'hFF);
    push_packet(make_cts(9'd63, 24'd700, 39'h42));
    push_packet(make_cts(9'd60, 24'd100, 39'h43));
    push_packet(make_cts(9'd61, 24'd100, 39'h44));
    send_rts(8'd7, 32'd5000, 9'd1);
    end_test();
  endtask

  task automatic test_zero_length_send();
    begin_test("dr6_zero_length_send");
    push_command(make_send(take_tag(), 9'd70, 3'd0, 32'd0, 48'h1000));
    settle();
    push_packet(make_cts(9'd70, 24'd100, 39'h0));
    push_packet(make_cts(9'd70, 24'd0, 39'h0, CTS_NO_BUFFER));
    wait_drained();
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_CTS_CLOSED);
    config_read(REG_COUNTERS + CNT_CTS_ZERO);
    end_test();
  endtask

  task automatic test_cts_errors();
    begin_test("cts_errors");
    noise = 1'b1;
    for (int i = 0; i < 3; i++) push_packet(make_cts(9'd80, 24'(100 * i), 39'h0));
    open_message(9'd81, 32'd10000, 3'd4);
    settle();
    push_packet(make_cts(9'd81, 24'd10001, 39'h0));
    for (int status = 1; status <= 3; status++) push_packet(make_cts(9'd81, 24'd0, 39'h0, 4'(status)));
    send_cts(9'd81, 24'd6000, 39'h10_0000);
    push_packet(make_cts(9'd81, 24'd4001, 39'h0));
    send_cts(9'd81, 24'd4000, 39'h20_0000);
    wait_drained();
    push_packet(make_cts(9'd81, 24'd10, 39'h0));
    wait_drained();
    wait_cycles(SETTLE + 2);
    for (int c = CNT_CTS_CLOSED; c <= CNT_CTS_ZERO; c++) config_read(REG_COUNTERS + 12'(c));
    wait_drained();
    for (int c = CNT_CTS_CLOSED; c <= CNT_CTS_ZERO; c++) config_write(REG_COUNTERS + 12'(c), generator.next());
    wait_cycles(SETTLE + 2);
    for (int c = CNT_CTS_CLOSED; c <= CNT_CTS_ZERO; c++) config_read(REG_COUNTERS + 12'(c));
    end_test();
  endtask

  task automatic test_rts_no_window();
    begin_test("rts_no_window");
    send_rts(8'd90, 32'd100, 9'd1);
    send_rts(8'd90, 32'd0, 9'd2);
    wait_drained();
    post_buffer(8'd90, 24'd1000, 39'h3_0000);
    settle();
    send_rts(8'd90, 32'd100, 9'd3);
    send_rts(8'd90, 32'd0, 9'd4);
    give_credit(8'd90, 32'd50);
    settle();
    send_rts(8'd90, 32'd100, 9'd5);
    send_rts(8'd90, 32'd100, 9'd6);
    wait_drained();
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_RTS_NO_WINDOW);
    end_test();
  endtask

  task automatic test_rejected_cts();
    begin_test("sr1_rejected_cts");
    for (int s = 200; s < 300; s++) open_message(9'(s), 32'd4096, 3'(s));
    settle();
    note("100 CTS packets past their message length, 100 for closed contexts");
    for (int s = 200; s < 300; s++) push_packet(make_cts(9'(s), 24'd8192, 39'(s)));
    for (int s = 300; s < 400; s++) push_packet(make_cts(9'(s), 24'd4096, 39'(s)));
    wait_drained();
    open_message(9'd400, 32'd12288, 3'd5);
    settle();
    send_cts(9'd400, 24'd12288);
    wait_drained();
    for (int s = 200; s < 300; s++) send_cts(9'(s), 24'd4096);
    wait_drained();
    wait_cycles(SETTLE + 2);
    config_read(REG_COUNTERS + CNT_CTS_OVERRUN);
    config_read(REG_COUNTERS + CNT_CTS_CLOSED);
    end_test();
  endtask

  task automatic test_grant_completions();
    begin_test("sr2_grant_completions");
    open_message(9'd85, 32'd65536, 3'd3);
    settle();
    send_cts(9'd85, 24'd0, 39'h0, CTS_NO_BUFFER);
    send_cts(9'd85, 24'd16384);
    send_cts(9'd85, 24'd0, 39'h0, CTS_NO_CREDIT);
    send_cts(9'd85, 24'd0, 39'h0, CTS_ZERO_ASK);
    send_cts(9'd85, 24'd1);
    wait_drained();
    send_cts(9'd85, 24'd49151);
    end_test();
  endtask

  // Counters at the top

  // Offer packets that each count once in the given counter, one a cycle
  task automatic push_counted(int which, int unsigned count);
    for (int unsigned i = 0; i < count && !test_failed; i++) begin
      keep_offering(4);
      case (which)
        CNT_UNKNOWN_PACKETS: push_packet((generator.wide() & ~256'hF) | 256'(5 + generator.below(11)));
        CNT_CTS_CLOSED: push_packet(make_cts(9'd500, 24'(1 + generator.below(PUT_BYTES)), 39'(generator.next())));
        default: push_packet(make_cfg_write(12'h100 + 12'(generator.below(256)), generator.next()));
      endcase
    end
    wait_inputs_taken(COUNTER_MAX);
  endtask

  // Read a counter once every packet before the read has shown in it
  task automatic expect_counter(int which, bit [31:0] expected, string when);
    bit [31:0] value;
    if (test_failed) return;
    wait_cycles(COUNTER_DELAY + 2);
    config_read(REG_COUNTERS + 12'(which));
    wait_drained(DRAIN_LIMIT);
    value = last_config_read(REG_COUNTERS + 12'(which));
    note($sformatf("counter 0x%03h %0s: %0d", REG_COUNTERS + 12'(which), when, value));
    check(value == expected, $sformatf("counter 0x%03h %0s reads %0d, expected %0d", REG_COUNTERS + 12'(which), when,
                                       value, expected));
  endtask

  // One counter of each increment path: the classifier's own count of unknown
  // types, a count registered from the send pipeline, and a count made by the
  // configuration access itself. Each is driven to the top, held there by more
  // packets, cleared by a write and counted again. Every packet counts, so the
  // top takes 65,535 cycles a counter.
  task automatic test_counter_saturation();
    int kinds[3] = '{CNT_UNKNOWN_PACKETS, CNT_CTS_CLOSED, CNT_UNMAPPED_ACCESSES};
    begin_test("counter_saturation");
    foreach (kinds[k]) begin
      int which = kinds[k];
      if (test_failed) break;
      note($sformatf("counter 0x%03h: %0d packets", REG_COUNTERS + 12'(which), COUNTER_MAX - 1));
      push_counted(which, COUNTER_MAX - 1);
      expect_counter(which, COUNTER_MAX - 1, "one below the top");
      push_counted(which, 1);
      expect_counter(which, COUNTER_MAX, "at the top");
      push_counted(which, 9);
      expect_counter(which, COUNTER_MAX, "after 9 more");
      config_write(REG_COUNTERS + 12'(which), generator.next());
      expect_counter(which, 0, "after the clearing write");
      push_counted(which, 3);
      expect_counter(which, 3, "after 3 more");
    end
    end_test();
  endtask

  // Receive side

  task automatic test_receive_windows();
    begin_test("receive_windows");
    prepare_receive(8'd10, 24'd10000, 39'h7F_FFFF_F000, 24'd5000, 39'h12_3456, 32'd1000000);
    settle();
    send_rts(8'd10, 32'd3000, 9'd1);
    send_rts(8'd10, 32'd3000, 9'd2);
    send_rts(8'd10, 32'd3000, 9'd3);
    send_rts(8'd10, 32'd3000, 9'd4);
    send_rts(8'd10, 32'd2000, 9'd5);
    send_rts(8'd10, 32'd3000, 9'd6);
    send_rts(8'd10, 32'd100, 9'd7);
    wait_drained();
    post_buffer(8'd10, 24'd7000, 39'h55_0000);
    settle();
    send_rts(8'd10, 32'd7000, 9'd8);
    send_rts(8'd10, 32'd1, 9'd9);
    wait_drained();
    post_buffer(8'd10, 24'd100, 39'h1);
    post_buffer(8'd10, 24'd200, 39'h2);
    post_buffer(8'd10, 24'd300, 39'h3);
    settle();
    send_rts(8'd10, 32'd1000, 9'h1FF);
    send_rts(8'd10, 32'd1000, 9'h100);
    send_rts(8'd10, 32'd1000, 9'h0);
    wait_drained();

    // Largest fields
    prepare_receive(8'hFF, 24'hFFFFFF, 39'h7F_FFFF_FFFF, 24'hFFFFFF, 39'h0, 32'hFFFF_FFF0);
    give_credit(8'hFF, 32'h20);
    settle();
    send_rts(8'hFF, 32'hFFFF_FFFF, 9'h1FF);
    send_rts(8'hFF, 32'hFFFF_FFFF, 9'h1FE);
    send_rts(8'hFF, 32'hFFFF_FFFF, 9'h1FD);
    end_test();
  endtask

  task automatic test_credit();
    begin_test("sr3_credit");
    post_buffer(8'd11, 24'd65536, 39'h4_0000);
    settle();
    send_rts(8'd11, 32'd16384, 9'd1);
    wait_drained();
    give_credit(8'd11, 32'd16384);
    settle();
    for (int i = 0; i < 4; i++) send_rts(8'd11, 32'd16384, 9'(2 + i));
    wait_drained();
    give_credit(8'd11, 32'd49152);
    settle();
    send_rts(8'd11, 32'd65536, 9'd6);
    send_rts(8'd11, 32'd1, 9'd7);
    wait_drained();

    // The balance stops at 2^32 - 1
    post_buffer(8'd12, 24'd100000, 39'h0);
    give_credit(8'd12, 32'hFFFF_FFF0);
    give_credit(8'd12, 32'h20);
    settle();
    send_rts(8'd12, 32'h100, 9'd8);
    send_rts(8'd12, 32'hFFFF_FFFF, 9'd9);
    wait_drained();

    // A CREDIT that meets a stream of RTS packets on its context
    for (int offset = -6; offset <= 10 && !test_failed; offset++) begin
      bit [7:0] r = 8'(20 + offset + 6);
      int unsigned base;
      prepare_receive(r, 24'd1000000, {r, 31'h0}, 0, 0, 32'd1000);
      settle();
      base = cycle + 8;
      while (cycle < base + 20) begin
        if (cycle == base + 4 + offset) give_credit(r, 32'd5000);
        if (cycle == base) for (int i = 0; i < 8; i++) send_rts(r, 32'd600, 9'(i));
        @(stepped);
      end
      settle();
      send_rts(r, 32'd100000, 9'd99);
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_post_sweep();
    begin_test("dr3_post_sweep");
    for (int offset = -6; offset <= 6 && !test_failed; offset++) begin
      bit [7:0] r = 8'(40 + offset + 6);
      int unsigned base;
      prepare_receive(r, 24'd2500, {r, 31'h100}, 0, 0, 32'd1000000);
      settle();
      base = cycle + 8;
      while (cycle < base + 24) begin
        if (cycle == base + 5 + offset) post_buffer(r, 24'd100000, {r, 31'h8000});
        if (cycle == base) for (int i = 0; i < 12; i++) send_rts(r, 32'd1000, 9'(i));
        @(stepped);
      end
      settle();
      send_rts(r, 32'd500, 9'd100);
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_receive_forwarding();
    begin_test("dr5_receive_forwarding");
    for (int k = 0; k <= 3 && !test_failed; k++)
      for (int variant = 0; variant < 3 && !test_failed; variant++) begin
        bit [7:0] a = 8'(60 + 4 * (3 * k + variant));
        case (variant)
          0: prepare_receive(a, 24'd700, {a, 31'h10}, 24'd5000, {a, 31'h9000}, 32'd100000);
          1: prepare_receive(a, 24'd100000, {a, 31'h10}, 0, 0, 32'd1000);
          default: prepare_receive(a, 24'd100000, {a, 31'h10}, 0, 0, 32'd100000);
        endcase
        for (int x = 1; x <= k; x++) prepare_receive(a + 8'(x), 24'd50000, {a + 8'(x), 31'h0}, 0, 0, 32'd50000);
        settle();
        send_rts(a, 32'd700, 9'd1);
        for (int x = 1; x <= k; x++) send_rts(a + 8'(x), 32'd300, 9'(10 + x));
        send_rts(a, 32'd700, 9'd2);
        send_rts(a, 32'd700, 9'd3);
        wait_drained();
      end
    end_test();
  endtask

  // Commands behind RTS packets that wait for cts_out: every RTS taken before
  // the command must see the old state, however long it waits.
  task automatic test_command_behind_held_rts();
    begin_test("dr3_command_behind_held_rts");
    for (int round = 0; round < 2 && !test_failed; round++) begin
      bit [7:0] r = 8'(50 + round);
      int unsigned held_from;
      if (round == 0) give_credit(r, 32'd100000);
      else post_buffer(r, 24'd100000, {r, 31'h40});
      settle();
      set_ready(0, 100, 100);
      held_from = cycle;
      for (int i = 0; i < 24; i++) send_rts(r, 32'd1000, 9'(i));
      while (!test_failed && packet_queue.size() != 0 && cycle < held_from + 200) @(stepped);
      wait_cycles(8);
      note($sformatf("%0d RTS packets waiting behind cts_out, %0d still offered", 24 - packet_queue.size(),
                     packet_queue.size()));
      if (round == 0) post_buffer(r, 24'd100000, {r, 31'h80});
      else give_credit(r, 32'd100000);
      while (!test_failed && command_queue.size() != 0 && cycle < held_from + 400) @(stepped);
      check(command_queue.size() == 0, "the command was not taken while cts_out was held");
      wait_cycles(40);
      set_ready(100, 100, 100);
      wait_drained();
    end
    end_test();
  endtask

  // Send side

  task automatic test_consecutive_cts();
    begin_test("dr1_consecutive_cts");
    for (int i = 0; i < 8; i++) open_message(9'(10 + i), 32'd40000, 3'(i));
    settle();
    send_cts(9'd10, 24'd5000);
    send_cts(9'd10, 24'd3000);
    wait_drained();
    send_cts(9'd11, 24'd9000);
    send_cts(9'd11, 24'd1);
    send_cts(9'd11, 24'd4096);
    wait_drained();
    for (int i = 0; i < 8; i++) send_cts(9'd12, 24'(1000 + 500 * i));
    wait_drained();
    send_cts(9'd13, 24'd6000);
    send_cts(9'd14, 24'd6000);
    send_cts(9'd13, 24'd6000);
    send_cts(9'd14, 24'd6000);
    send_cts(9'd15, 24'd2000);
    send_cts(9'd15, 24'd38000);
    wait_drained();
    for (int i = 10; i < 18; i++)
      if (message[i].open && message[i].granted < message[i].length)
        send_cts(9'(i), 24'(message[i].length - message[i].granted));
    end_test();
  endtask

  task automatic test_release_race();
    begin_test("dr2_release_race");
    for (int offset = 0; offset <= 14 && !test_failed; offset++) begin
      bit [8:0] s = 9'(30 + offset);
      bit [8:0] other = 9'(60 + offset);
      int unsigned accepted;
      open_message(s, 32'd16384 + 32'd8000, 3'(offset));
      open_message(other, 32'd5000, 3'(offset + 1));
      settle();
      send_cts(s, 24'd16384);
      wait_packet_taken(accepted);

      // The window's last put leaves about 12 edges after its CTS
      wait_until(accepted + 2 + offset);
      send_cts(s, 24'd8000);
      send_cts(other, 24'd5000);
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_ring_one_free();
    begin_test("dr2_ring_one_free");
    open_message(9'd40, 32'd1000000, 3'd1);
    open_message(9'd41, 32'd20000, 3'd2);
    settle();
    set_ready(100, 0, 100);
    for (int i = 0; i < RING_WINDOWS; i++) send_cts(9'd40, 24'(4096 + 700 * i));
    wait_inputs_taken();
    wait_cycles(30);
    note("two CTS packets back to back into a ring with one free entry");
    send_cts(9'd40, 24'd3333);
    send_cts(9'd40, 24'd4444);
    send_cts(9'd41, 24'd20000);
    wait_cycles(40);
    set_ready(100, 100, 100);
    end_test();
  endtask

  task automatic test_send_sweep();
    begin_test("dr3_send_sweep");
    for (int offset = -6; offset <= 6 && !test_failed; offset++) begin
      bit [8:0] s = 9'(70 + offset + 6);
      int unsigned base = cycle + 8;
      while (cycle < base + 24) begin
        if (cycle == base + 5 + offset) push_command(make_send(take_tag(), s, 3'd1, 32'd100000, {16'h77, 23'd0, s}));
        if (cycle == base)
          for (int i = 0; i < 10; i++) push_packet(make_cts(s, 24'd1000, {s, 30'(i * 1000)}));
        @(stepped);
      end
      settle();
      push_packet(make_cts(s, 24'd1000, {s, 30'h3FFF_0000}));
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_put_counts();
    bit [23:0] sizes[12] = '{1, 4095, 4096, 4097, 8191, 8192, 8193, 12288, 12289, 16384, 16385, 20480};
    longint unsigned total = 0;
    real rate;
    begin_test("dr4_put_counts");
    foreach (sizes[i]) total += sizes[i];
    open_message(9'd70, 32'(total), 3'd0);
    open_message(9'd71, 32'(total), 3'd1);
    for (int s = 72; s < 75; s++) open_message(9'(s), 32'(total), 3'(s));
    settle();

    note("each window alone");
    foreach (sizes[i]) begin
      send_cts(9'd70, sizes[i]);
      wait_drained();
    end

    note("a lone message with every window queued at once runs at one put per cycle");
    open_rate_window();
    foreach (sizes[i]) send_cts(9'd71, sizes[(i * 5) % 12]);
    wait_puts_idle();
    rate = close_rate_window();
    check(rate_served_at_last == rate_remaining_at_last,
          $sformatf("a lone message got %0.2f%% of the put cycles (%0d of %0d)", rate, rate_served_at_last,
                    rate_remaining_at_last));

    note("against other slots");
    foreach (sizes[i])
      for (int s = 72; s < 75; s++) send_cts(9'(s), sizes[(i + s) % 12]);
    end_test();
  endtask

  task automatic test_send_forwarding();
    begin_test("dr5_send_forwarding");
    for (int k = 0; k <= 3 && !test_failed; k++)
      for (int variant = 0; variant < 2 && !test_failed; variant++) begin
        bit [8:0] a = 9'(100 + 8 * (2 * k + variant));
        open_message(a, variant == 0 ? 32'd8000 : 32'd7999, 3'(k));
        for (int x = 1; x <= k; x++) open_message(a + 9'(x), 32'd30000, 3'(x));
        settle();
        send_cts(a, 24'd5000);
        for (int x = 1; x <= k; x++) send_cts(a + 9'(x), 24'd3000);
        push_packet(make_cts(a, 24'd3000, 39'h6_0000 + 39'(a)));
        wait_drained();
        if (variant == 1) send_cts(a, 24'd2999);
      end
    end_test();
  endtask

  task automatic test_many_windows();
    bit [31:0] sizes[$];
    bit [31:0] total = 0;
    begin_test("many_windows");
    for (int i = 0; i < 48; i++) begin
      sizes.push_back(1 + generator.below(10000));
      total += sizes[i];
    end
    open_message(9'd90, total, 3'd6);
    settle();
    foreach (sizes[i]) send_cts(9'd90, sizes[i][23:0]);
    end_test();
  endtask

  // Puts are held until a ring full of windows has aged past the 12th edge, so
  // that every cycle of the burst counts as one with bytes remaining.
  task automatic put_rate_burst(string label, int unsigned senders[$], bit [23:0] window, int windows,
                                inout string misses);
    real rate;
    int sent = 0;
    note(label);
    set_ready(100, 0, 100);
    while (sent < RING_WINDOWS + 1) begin
      send_cts(9'(senders[sent % senders.size()]), window);
      sent++;
    end
    wait_inputs_taken();
    wait_cycles(REMAINING_AFTER + 8);
    open_rate_window();
    set_ready(100, 100, 100);
    while (!test_failed && sent < windows) begin
      keep_offering(1);
      send_cts(9'(senders[sent % senders.size()]), window);
      sent++;
    end
    wait_puts_idle();
    rate = close_rate_window();
    note($sformatf("%0s: %0.2f%% (%0d of %0d cycles with bytes remaining)", label, rate, rate_served_at_last,
                   rate_remaining_at_last));
    // Count at least the held backlog, whose bytes all remain when put_out opens
    if (rate_remaining_at_last < RING_WINDOWS + 1)
      misses = {misses, $sformatf("%0s: only %0d cycles had bytes remaining; ", label, rate_remaining_at_last)};
    if (rate_served_at_last != rate_remaining_at_last)
      misses = {misses, $sformatf("%0s: put rate %0.2f%% misses the target of 100%%; ", label, rate)};
  endtask

  task automatic test_put_rate();
    int unsigned one[$];
    int unsigned two[$];
    string misses = "";
    begin_test("sr4_put_rate");
    open_message(9'd100, 32'd64 * 4096, 3'd0);
    open_message(9'd101, 32'd32 * 4096, 3'd1);
    open_message(9'd102, 32'd32 * 4096, 3'd2);
    open_message(9'd103, 32'd32 * 8192, 3'd3);
    settle();
    one = '{100};
    put_rate_burst("one message with one-put windows of 4 KB", one, 24'd4096, 64, misses);
    two = '{101, 102};
    put_rate_burst("two messages with one-put windows of 4 KB", two, 24'd4096, 64, misses);
    one = '{103};
    put_rate_burst("one message with two-put windows", one, 24'd8192, 32, misses);
    check(misses == "", misses);
    end_test();
  endtask

  // A lone message in every slot position, with windows of one put and then
  // with windows of five puts and of one in turn. Messages ahead of it take the lower slots while puts are held, each
  // with a window of three puts, more than one visit takes at the reset quantum,
  // so that the puts granted into the held queue free no slot. They stay open,
  // so that no MSG_DONE completion competes for cpl_out, and a reset closes them
  // before the next burst.
  task automatic test_put_rate_by_slot();
    bit [23:0] sizes[2] = '{24'd4096, 24'd20000};
    bit [23:0] window;
    string misses = "";
    begin_test("sr4_put_rate_by_slot");
    for (int position = 0; position < SLOTS && !test_failed; position++) begin
      foreach (sizes[k]) begin
        real rate;
        int sent = 0;
        if (position != 0 || k != 0) apply_reset(2);
        for (int j = 0; j < position; j++) open_message(9'(300 + j), 32'd4 * 12288, 3'(j % 8));
        open_message(9'd299, 32'd24 * sizes[k], 3'(position % 8));
        settle();
        set_ready(100, 0, 100);
        for (int j = 0; j < position; j++) send_cts(9'(300 + j), 24'd12288);
        while (sent < RING_WINDOWS + 1) begin
          window = (k == 1 && sent % 2 == 1) ? 24'd4096 : sizes[k];
          send_cts(9'd299, window);
          sent++;
        end
        wait_inputs_taken();
        wait_cycles(REMAINING_AFTER + 8);
        open_rate_window();
        set_ready(100, 100, 100);
        while (!test_failed && sent < 24) begin
          window = (k == 1 && sent % 2 == 1) ? 24'd4096 : sizes[k];
          keep_offering(1);
          send_cts(9'd299, window);
          sent++;
        end
        wait_puts_idle();
        rate = close_rate_window();
        if (rate_served_at_last != rate_remaining_at_last)
          misses = {misses, $sformatf("slot %0d, windows of %0d bytes%0s: put rate %0.2f%%; ", position, sizes[k],
                                      k == 1 ? " and 4096" : "", rate)};
        wait_drained();
      end
    end
    note($sformatf("lone message in each of %0d slot positions%0s", SLOTS, misses == "" ? ": 100%" : ""));
    check(misses == "", misses);
    end_test();
  endtask

  // Short windows to many messages at random, so that windows often arrive for
  // a slot whose ring is empty and go straight into the prefetch buffer, some of
  // them behind reads still in flight, at every fill level of the buffer
  task automatic test_stash_stress();
    int unsigned senders[$];
    int unsigned open_from[TX_CONTEXTS];
    begin_test("stash_stress");
    foreach (open_from[i]) open_from[i] = 0;
    for (int i = 0; i < 28; i++) begin
      senders.push_back(330 + i);
      open_message(9'(330 + i), 32'hF000_0000, 3'(generator.below(8)));
    end
    settle();
    for (int t = 0; t < 3000 && !test_failed; t++) begin
      if (t % 100 == 0) begin
        int pick = generator.below(4);
        set_ready(100, pick == 0 ? 30 : pick == 1 ? 70 : 100, 100);
      end
      if (packet_queue.size() < 2) begin
        int s = pick_message(senders, open_from, RING_WINDOWS);
        if (s >= 0) begin
          send_cts(9'(s), 24'(1 + generator.below(PUT_BYTES)));
          if (generator.below(2) == 0) send_cts(9'(s), 24'(1 + generator.below(2 * PUT_BYTES)));
        end
      end
      @(stepped);
    end
    set_ready(100, 100, 100);
    note($sformatf("%0d CTS, %0d puts", cts_seen, puts_seen));
    end_test();
  endtask

  // Messages of one-put windows keep slots 0 to 24 and overfill the prefetch
  // buffer with put_out at half rate, so that heads run dry and refill over the
  // fill bus, while six messages take the next free slot one window at a time.
  // The write-back of such a first window then meets, in some cycles, a fetch into
  // another slot's empty head, and its window must still be put out.
  task automatic test_fill_meets_load();
    int unsigned keepers[$];
    int unsigned fresh[$];
    int turn = 0;
    begin_test("fill_meets_load");
    for (int i = 0; i < 25; i++) begin
      keepers.push_back(400 + i);
      open_message(9'(400 + i), 32'hF000_0000, 3'(i % 8));
    end
    for (int i = 0; i < 6; i++) begin
      fresh.push_back(440 + i);
      open_message(9'(440 + i), 32'hF000_0000, 3'(i % 8));
    end
    settle();

    // Take slots 0 to 24 in order while puts are held
    set_ready(100, 0, 100);
    foreach (keepers[k]) send_cts(9'(keepers[k]), 24'd4096);
    wait_inputs_taken();

    // Give a fresh message its next window once its last put is out, else top up a keeper
    note("25 messages keep their slots, 6 take the next free slot one window at a time");
    set_ready(100, 50, 100);
    for (int t = 0; t < 2000 && !test_failed; t++) begin
      if (packet_queue.size() < 2) begin
        int s = -1;
        foreach (fresh[k])
          if (s < 0 && window_puts[fresh[k]].size() == 0) s = fresh[k];
        for (int j = 0; j < keepers.size() && s < 0; j++) begin
          int k = (turn + j) % keepers.size();
          if (window_puts[keepers[k]].size() < 4) begin
            s = keepers[k];
            turn = k + 1;
          end
        end
        if (s >= 0) send_cts(9'(s), 24'(1 + generator.below(PUT_BYTES)));
      end
      @(stepped);
    end
    end_test();
  endtask

  // A message whose first window has five puts stashes its second window and
  // queues its third in its ring, and its fourth arrives at each edge of a sweep.
  // Where the fourth writes back while the third is read, it parks in the entry
  // below the stashes of the holders, whose eight-put heads keep them in place.
  // Its class serves five puts a visit, so that the read starts within its first
  // visit. With 0 to 3 holders the parks fall in entries 14 to 11, and every
  // window must come out once.
  task automatic test_park_sweep();
    begin_test("stash_park_sweep");
    config_write(12'h001, 32'd20480);
    for (int holders = 0; holders < 4 && !test_failed; holders++) begin
      note($sformatf("sweep with holders: %0d", holders));
      for (int offset = 0; offset < 24 && !test_failed; offset++) begin
        int unsigned accepted;
        for (int h = 0; h < holders; h++) open_message(9'(480 + h), 32'd36864, 3'd0);
        open_message(9'd470, 32'd32768, 3'd1);
        settle();
        for (int h = 0; h < holders; h++) begin
          send_cts(9'(480 + h), 24'd32768);
          send_cts(9'(480 + h), 24'd4096);
        end
        send_cts(9'd470, 24'd20480);
        send_cts(9'd470, 24'd4096);
        send_cts(9'd470, 24'd4096);
        wait_packet_taken(accepted);
        wait_inputs_taken();
        wait_until(accepted + offset);
        send_cts(9'd470, 24'd4096);
        wait_drained();
      end
    end
    end_test();
  endtask

  task automatic test_grant_latency();
    int samples_before;
    begin_test("grant_latency");
    samples_before = grant_samples;
    for (int i = 0; i < 12; i++) open_message(9'(110 + i), 32'd40000, 3'(i));
    settle();
    for (int i = 0; i < 24 && !test_failed; i++) begin
      int s = 110 + i % 12;
      wait_puts_idle();
      wait_cycles(1 + i % 5);
      send_cts(9'(s), 24'(1 + generator.below(3 * PUT_BYTES)));
    end
    wait_drained();
    check(grant_samples - samples_before >= 20,
          $sformatf("only %0d grant-return samples", grant_samples - samples_before));
    note($sformatf("worst grant return %0d cycles over %0d samples", grant_latency_worst, grant_samples));
    end_test();
  endtask

  // Deficit round robin

  // Keep every message's ring near full so that each always has puts ready,
  // and count the bytes each is given over the measured cycles. put_out is
  // throttled so that a window reaches its slot well before it is needed. A
  // message counts as starved in a cycle where none of its puts is 12 edges
  // old, the age from which the specification counts bytes as remaining.
  task automatic measure_shares(int unsigned senders[$], bit [23:0] window_of[$], int warm, int measured,
                                int put_ready, output longint unsigned bytes[$], output int starved,
                                input int fill_windows = 0);
    int turn = 0;
    starved = 0;

    // Queue the first windows in sender order while puts are held, so that each
    // sender takes the next slot and keeps it
    if (fill_windows != 0) begin
      set_ready(100, 0, 100);
      foreach (senders[k])
        for (int w = 0; w < fill_windows; w++) send_cts(9'(senders[k]), window_of[k]);
      wait_inputs_taken();
    end
    set_ready(100, put_ready, 100);
    bytes.delete();
    foreach (senders[i]) put_bytes[senders[i]] = 0;
    for (int t = 0; t < warm + measured && !test_failed; t++) begin
      if (t == warm) share_window = 1'b1;
      for (int j = 0; j < senders.size() && packet_queue.size() < 2; j++) begin
        int k = (turn + j) % senders.size();
        int s = senders[k];
        if (window_puts[s].size() < RING_WINDOWS) begin
          send_cts(9'(s), window_of[k]);
          turn = k + 1;
          break;
        end
      end
      @(stepped);
      if (share_window)
        foreach (senders[i])
          if (eligible_by_context[senders[i]] == 0) starved++;
    end
    share_window = 1'b0;
    set_ready(100, 100, 100);
    foreach (senders[i]) bytes.push_back(put_bytes[senders[i]]);
  endtask

  task automatic judge_shares(string label, int unsigned senders[$], longint unsigned bytes[$], int starved,
                             inout string misses);
    longint unsigned total = 0;
    longint unsigned quantum_sum = 0;
    int unsigned largest = 0;
    real worst = 0.0;
    foreach (bytes[i]) total += bytes[i];
    foreach (senders[i]) begin
      int unsigned q = scoreboard.quantum(message[senders[i]].traffic_class);
      quantum_sum += q;
      if (q > largest) largest = q;
    end
    if (starved != 0)
      misses = {misses, $sformatf("%0s: a message ran out of puts in %0d cycles, so its share cannot be judged; ",
                                  label, starved)};
    foreach (senders[i]) begin
      int unsigned q = scoreboard.quantum(message[senders[i]].traffic_class);
      real expected = drr_share(q, quantum_sum) * real'(total);
      real distance = real'(bytes[i]) - expected;
      real size = distance < 0.0 ? -distance : distance;
      real bound = drr_bound(q, quantum_sum, senders.size(), largest);
      note($sformatf("%0s: context %0d class %0d quantum %0d got %0d bytes, share %0.0f, off by %0.0f (allowed %0.0f)",
                     label, senders[i], message[senders[i]].traffic_class, q, bytes[i], expected, distance, bound));
      if (size > worst) worst = size;
      if (size > bound)
        misses = {misses, $sformatf("%0s: context %0d got %0d bytes against a share of %0.0f, allowed %0.0f; ", label,
                                    senders[i], bytes[i], expected, bound)};
    end
    note($sformatf("%0s: largest distance from a share %0.0f bytes", label, worst));
  endtask

  // Runs of consecutive puts at put_out, watched for the messages of one-put windows
  task automatic start_visit_watch(int unsigned watched[$]);
    foreach (watched[i]) visit_runs[watched[i]].delete();
    run_length = 0;
    visit_watch = 1'b1;
  endtask

  task automatic stop_visit_watch();
    if (run_length != 0) visit_runs[run_sctx].push_back(run_length);
    run_length = 0;
    visit_watch = 1'b0;
  endtask

  // Each visit of a message of one-put windows whose next windows are ready in its
  // queue must reach put_out as one run of quantum / 4096 puts, since its slot reads
  // those windows ahead while it waits (the segmenter's read-ahead, crowded or not).
  // A run cut by the start or the end of the watch is not judged: the first run is
  // judged only when the watch began before the message's first put.
  task automatic judge_visits(string label, int unsigned watched[$], int unsigned puts_per_visit,
                              bit judge_first, inout string misses);
    foreach (watched[i]) begin
      int unsigned s = watched[i];
      int unsigned judged = 0;
      int unsigned split = 0;
      string shape = "";
      for (int r = judge_first ? 0 : 1; r < visit_runs[s].size() - 1; r++) begin
        judged++;
        if (visit_runs[s][r] != puts_per_visit) split++;
      end
      for (int r = 0; r < visit_runs[s].size(); r++) shape = {shape, $sformatf(" %0d", visit_runs[s][r])};
      note($sformatf("%0s: context %0d, runs of puts at put_out:%0s; %0d of %0d judged visits split",
                     label, s, shape, split, judged));
      if (judged < 2)
        misses = {misses, $sformatf("%0s: context %0d has only %0d whole runs to judge; ", label, s, judged)};
      if (split != 0)
        misses = {misses, $sformatf("%0s: context %0d had %0d of %0d visits not in one run of %0d puts; ", label, s,
                                    split, judged, puts_per_visit)};
    end
  endtask

  task automatic test_drr_shares();
    int unsigned senders[$];
    bit [23:0] windows[$];
    longint unsigned bytes[$];
    int starved;
    string misses = "";
    begin_test("sr5_drr_shares");
    config_write(12'h000, 32'd4096);
    config_write(12'h001, 32'd8192);
    config_write(12'h002, 32'd16384);
    config_write(12'h003, 32'd4096);
    open_message(9'd120, 32'hF000_0000, 3'd0);
    open_message(9'd121, 32'hF000_0000, 3'd1);
    open_message(9'd122, 32'hF000_0000, 3'd2);
    open_message(9'd123, 32'hF000_0000, 3'd3);
    settle();
    wait_cycles(SETTLE);
    senders = '{120, 121, 122, 123};
    windows = '{24'd1000, 24'd6000, 24'd12388, 24'd4096};
    note("quanta 4096, 8192, 16384 and 4096 with puts of 1000, 4096 and 1904, 4096 and 100, and 4096 bytes");
    measure_shares(senders, windows, 200, 3000, 50, bytes, starved);
    judge_shares("weights by class", senders, bytes, starved, misses);
    wait_drained();

    note("equal quanta, one message of 1000-byte puts against one of 4096-byte puts");
    config_write(12'h004, 32'd4096);
    config_write(12'h005, 32'd4096);
    open_message(9'd124, 32'hF000_0000, 3'd4);
    open_message(9'd125, 32'hF000_0000, 3'd5);
    settle();
    wait_cycles(SETTLE);
    senders = '{124, 125};
    windows = '{24'd1000, 24'd8192};
    measure_shares(senders, windows, 200, 2000, 30, bytes, starved);
    judge_shares("equal quanta", senders, bytes, starved, misses);

    note("quanta changed during traffic");
    config_write(12'h004, 32'd12288);
    wait_cycles(SETTLE);
    measure_shares(senders, windows, 100, 2000, 30, bytes, starved);
    judge_shares("after the change", senders, bytes, starved, misses);
    check(misses == "", misses);
    end_test();
  endtask

  // Fill every slot with a message, half of them in classes 4 to 7 whose quanta
  // differ from those of classes 0 to 3, then swap the halves, so that each slot
  // carries a high class once and its class, deficit and grant decode all count.
  // The last phase gives every message windows of 1000 bytes, so that a visit of
  // quantum 12288 needs 13 windows through the crowded prefetch buffer, and holds
  // put_out back further so that the bench keeps 32 such rings topped up.
  task automatic test_drr_all_slots();
    int unsigned senders[$];
    bit [23:0] windows[$];
    longint unsigned bytes[$];
    int starved;
    string misses = "";
    begin_test("sr5_drr_all_slots");
    wait_drained();
    for (int c = 0; c < 4; c++) config_write(12'(c), 32'd4096);
    for (int c = 4; c < 8; c++) config_write(12'(c), 32'd12288);
    for (int phase = 0; phase < 4 && !test_failed; phase++) begin
      senders.delete();
      windows.delete();
      for (int i = 0; i < SLOTS; i++) begin
        int unsigned context_index = 200 + 40 * phase + i;
        bit high = ((i % 2) == (phase % 2));
        open_message(9'(context_index), 32'hF000_0000, high ? 3'(4 + (i / 2) % 4) : 3'((i / 2) % 4));
        senders.push_back(context_index);
        if (phase == 3) windows.push_back(24'd1000);
        else if (phase == 2) windows.push_back(24'd3000);
        else windows.push_back((i % 2) == 1 ? 24'd6000 : 24'd8192);
      end
      settle();
      wait_cycles(SETTLE);
      note($sformatf("phase %0d: %0d messages in slot order, quanta 4096 in classes 0 to 3 and 12288 in 4 to 7",
                     phase, SLOTS));
      measure_shares(senders, windows, 400, 6000, phase == 3 ? 30 : 50, bytes, starved, 3);
      judge_shares($sformatf("all slots, phase %0d", phase), senders, bytes, starved, misses);
      wait_drained();
    end
    check(misses == "", misses);
    end_test();
  endtask

  // Two messages of one-put windows in a class of large quantum beside 24 messages
  // of four-put windows, which alone would fill the prefetch buffer. Each must
  // still get its share, in slots 8 and 25, at two quanta.
  task automatic test_drr_crowded();
    int unsigned senders[$];
    bit [23:0] windows[$];
    longint unsigned bytes[$];
    int starved;
    string misses = "";
    int unsigned quanta[2] = '{16384, 28672};
    begin_test("sr5_drr_crowded");
    wait_drained();
    for (int point = 0; point < 2 && !test_failed; point++) begin
      int unsigned base = 400 + 30 * point;

      // Open 24 messages in class 7 and two in class 6
      config_write(12'h006, 32'(quanta[point]));
      config_write(12'h007, 32'd4096);
      for (int i = 0; i < 24; i++) open_message(9'(base + i), 32'hF000_0000, 3'd7);
      open_message(9'(base + 24), 32'hF000_0000, 3'd6);
      open_message(9'(base + 25), 32'hF000_0000, 3'd6);
      settle();
      wait_cycles(SETTLE);

      // Put the one-put messages in slots 8 and 25 and measure at 30% put readiness
      senders.delete();
      windows.delete();
      for (int i = 0; i < 24; i++) begin
        if (i == 8) begin
          senders.push_back(base + 24);
          windows.push_back(24'd4096);
        end
        senders.push_back(base + i);
        windows.push_back(24'd16384);
      end
      senders.push_back(base + 25);
      windows.push_back(24'd4096);
      start_visit_watch('{base + 24, base + 25});
      measure_shares(senders, windows, 600, 3000, 30, bytes, starved, 8);
      stop_visit_watch();
      judge_shares($sformatf("one-put windows at quantum %0d", quanta[point]), senders, bytes, starved, misses);
      judge_visits($sformatf("one-put windows at quantum %0d", quanta[point]), '{base + 24, base + 25},
                   quanta[point] / PUT_BYTES, 1'b0, misses);
      wait_drained();
    end
    check(misses == "", misses);
    end_test();
  endtask

  // The same two messages of one-put windows, in slots 8 and 25, with their queues
  // filled while puts are held and no window of one put written after that: the
  // write-back path then carries only the four-put windows that keep the 24 others
  // backlogged. Each of the first four visits of the two must still be one run of
  // four puts.
  task automatic test_drr_preloaded();
    int unsigned keepers[$];
    int unsigned turn = 0;
    string misses = "";
    begin_test("sr5_drr_preloaded");
    config_write(12'h006, 32'd16384);
    config_write(12'h007, 32'd4096);
    for (int i = 0; i < 24; i++) begin
      keepers.push_back(460 + i);
      open_message(9'(460 + i), 32'hF000_0000, 3'd7);
    end
    open_message(9'd484, 32'hF000_0000, 3'd6);
    open_message(9'd485, 32'hF000_0000, 3'd6);
    settle();
    wait_cycles(SETTLE);

    // Take slots 0 to 25 in order with puts held, fill the queues of the one-put
    // messages, then give each four-put message a second window
    set_ready(100, 0, 100);
    for (int i = 0; i < 24; i++) begin
      if (i == 8) send_cts(9'd484, 24'd4096);
      send_cts(9'(460 + i), 24'd16384);
    end
    send_cts(9'd485, 24'd4096);
    for (int w = 0; w < RING_WINDOWS; w++) begin
      send_cts(9'd484, 24'd4096);
      send_cts(9'd485, 24'd4096);
    end
    foreach (keepers[k]) send_cts(9'(keepers[k]), 24'd16384);
    wait_inputs_taken();
    wait_cycles(REMAINING_AFTER + 8);

    // Release puts at 30% and keep only the four-put messages topped up
    note("one-put messages in slots 8 and 25 with 17 windows each, beside 24 four-put messages");
    start_visit_watch('{484, 485});
    set_ready(100, 30, 100);
    for (int t = 0; t < 4000 && !test_failed && (window_puts[484].size() != 0 || window_puts[485].size() != 0); t++) begin
      for (int j = 0; j < keepers.size() && packet_queue.size() < 2; j++) begin
        int k = (turn + j) % keepers.size();
        if (window_puts[keepers[k]].size() < 3) begin
          send_cts(9'(keepers[k]), 24'd16384);
          turn = k + 1;
          break;
        end
      end
      @(stepped);
    end
    stop_visit_watch();
    set_ready(100, 100, 100);
    judge_visits("preloaded one-put windows at quantum 16384", '{484, 485}, 4, 1'b1, misses);
    check(misses == "", misses);
    end_test();
  endtask

  task automatic test_class_disable();
    begin_test("sr6_class_disable");
    open_message(9'd130, 32'hF000_0000, 3'd3);
    open_message(9'd131, 32'd200000, 3'd4);
    settle();
    config_write(REG_CLASS_ENABLE, 32'hF7);
    wait_inputs_taken();
    wait_cycles(SETTLE + 2);
    push_command(make_send(take_tag(), 9'd132, 3'd3, 32'd1000, 48'h0));
    settle();

    note("class 3 disabled, its ring filled while puts are held, the enable write behind it");
    set_ready(100, 0, 100);
    for (int i = 0; i < RING_WINDOWS + 1; i++) send_cts(9'd130, 24'(4096 + 512 * i));
    send_cts(9'd130, 24'd7777);
    send_cts(9'd130, 24'd8888);
    config_write(REG_CLASS_ENABLE, 32'hFF);
    config_read(REG_CLASS_ENABLE);
    send_cts(9'd131, 24'd9000);
    wait_cycles(60);
    set_ready(100, 100, 100);
    wait_drained();
    wait_cycles(SETTLE);
    open_message(9'd132, 32'd5000, 3'd3);
    settle();
    send_cts(9'd132, 24'd5000);
    wait_drained();

    note("class 3 disabled again, more windows than its ring holds, with puts flowing");
    config_write(REG_CLASS_ENABLE, 32'hF7);
    wait_cycles(SETTLE);
    for (int i = 0; i < 2 * RING_WINDOWS; i++) send_cts(9'd130, 24'(2048 + 4096 * (i % 3)));
    config_write(REG_CLASS_ENABLE, 32'hFF);
    send_cts(9'd131, 24'd9000);
    end_test();
  endtask

  // Random traffic with random readiness

  task automatic test_random();
    int unsigned active[$];
    int unsigned open_from[TX_CONTEXTS];
    int unsigned touched[16];
    int unsigned commanded[16];
    int phase_ready[3];
    begin_test("random_traffic");
    noise = 1'b1;
    foreach (open_from[i]) open_from[i] = 0;
    foreach (touched[i]) touched[i] = 0;
    foreach (commanded[i]) commanded[i] = 0;
    for (int r = 0; r < 12; r++)
      prepare_receive(8'(r), 24'(1 + generator.below(1 << 18)), 39'(generator.next()), 24'(1 + generator.below(1 << 18)),
                      {7'(r), 32'(generator.next())}, generator.below(1 << 20));
    for (int i = 0; i < 20; i++) begin
      int s = 3 + i * 25;
      active.push_back(s);
      open_message(9'(s), 1 + generator.below(60000), 3'(generator.below(8)));
    end
    settle();

    for (int t = 0; t < 4000 && !test_failed; t++) begin
      if (t % 250 == 0) begin
        foreach (phase_ready[p]) begin
          int pick = generator.below(6);
          phase_ready[p] = pick == 0 ? 0 : pick == 1 ? 30 : pick == 2 ? 70 : 100;
        end
        set_ready(phase_ready[0], phase_ready[1], phase_ready[2]);
        bubble_percent = generator.below(3) * 10;
      end

      if (packet_queue.size() < 2) begin
        int kind = generator.below(100);
        if (kind < 40) begin
          int r = generator.below(12);
          // Stay off contexts with a waiting command while more than one history is open
          if (scoreboard.worlds.size() > 1)
            for (int j = 0; j < 12 && (cycle <= commanded[r] + 32 || scoreboard.receive_busy(8'(r))); j++)
              r = (r + 1) % 12;
          if ((cycle > commanded[r] + 32 && !scoreboard.receive_busy(8'(r))) || scoreboard.worlds.size() <= 2) begin
            send_rts(8'(r), generator.below(8) == 0 ? 0 : 1 + generator.below(40000), 9'(generator.below(512)));
            touched[r] = cycle;
          end
        end
        else if (kind < 80) begin
          int s = pick_message(active, open_from, RING_WINDOWS + 2);
          int flavour = generator.below(20);
          if (s < 0 || flavour == 0) push_packet(make_cts(9'(1 + 25 * generator.below(20)), 24'(generator.below(5000)), 39'(generator.next())));
          else if (flavour == 1)
            push_packet(make_cts(9'(s), 24'(message[s].length - message[s].granted + 1), 39'(generator.next())));
          else if (flavour == 2) send_cts(9'(s), 24'd0, 39'h0, 4'(1 + generator.below(3)));
          else send_cts(9'(s), pick_window(s, 3 * PUT_BYTES));
        end
        else if (kind < 90) config_read(12'(generator.below(4) == 0 ? generator.below(4096) : generator.below(24)));
        else if (kind < 95) begin
          if (generator.below(2)) config_write(12'(generator.below(8)), 32'(generator.below(1 << 17)));
          else config_write(REG_COUNTERS + 12'(generator.below(COUNTERS)), generator.next());
        end
        else push_packet({252'd0, 4'(5 + generator.below(11))});
      end

      if (command_queue.size() == 0 && generator.below(6) == 0) begin
        int kind = generator.below(100);
        int r = generator.below(12);
        // Commands that meet RTS packets on their context widen the set of
        // allowed histories, so they are let through only while it is small.
        if (kind < 60 && ((cycle > touched[r] + 32 && !scoreboard.receive_busy(8'(r))) || scoreboard.worlds.size() <= 2)) begin
          if (generator.below(2)) post_buffer(8'(r), 24'(generator.below(20) == 0 ? 0 : 1 + generator.below(1 << 16)),
                                           39'(generator.next()));
          else give_credit(8'(r), generator.below(1 << 16));
          commanded[r] = cycle;
        end
        else if (kind < 85) begin
          foreach (active[k])
            if (message[active[k]].done && !message[active[k]].open) begin
              int s = active[k];
              open_message(9'(s), 1 + generator.below(60000), 3'(generator.below(8)));
              open_from[s] = cycle + 60;
              break;
            end
        end
        else if (kind < 92) begin
          int s = active[generator.below(active.size())];
          if (message[s].open && message[s].granted < message[s].length)
            push_command(make_send(take_tag(), 9'(s), 3'd0, 32'd10, 48'h0));
        end
        else if (kind < 96) push_command(make_send(take_tag(), 9'(400 + generator.below(100)), 3'd0, 32'd0, 48'h0));
        else push_command(make_bad_command(take_tag(), 4'(4 + generator.below(12))));
      end
      @(stepped);
    end
    bubble_percent = 0;
    set_ready(100, 100, 100);
    note($sformatf("%0d packets, %0d commands, %0d CTS, %0d puts, %0d completions", packets_accepted,
                   commands_accepted, cts_seen, puts_seen, completions_seen));
    end_test();
  endtask

  // Four-state reset check: control outputs known from the cycle after reset
  task automatic test_xcheck();
    begin_test("xcheck_reset");
    noise = 1'b1;
    wait_cycles(40);
    prepare_receive(8'd1, 24'd5000, 39'h0, 0, 0, 32'd5000);
    open_message(9'd1, 32'd5000, 3'd0);
    settle();
    send_rts(8'd1, 32'd100);
    send_cts(9'd1, 24'd5000);
    config_read(12'h000);
    end_test();
  endtask

  // Counterexamples of the protocol models

  function automatic int completions_for(bit [3:0] kind, int index, int from);
    int found = 0;
    for (int i = from; i < completions_log.size(); i++)
      if (completions_log[i][3:0] == kind && completions_log[i][19:8] == index) found++;
    return found;
  endfunction

  function automatic bit [31:0] last_config_read(bit [11:0] address);
    for (int i = completions_log.size() - 1; i >= 0; i--)
      if (completions_log[i][3:0] == CPL_CFG_READ && completions_log[i][19:8] == address) return completions_log[i][63:32];
    return 32'hFFFF_FFFF;
  endfunction

  // A CTS that overtakes its SEND is counted as closed; one after the SEND's
  // 20 cycles finds the context open
  task automatic test_mc1_early_cts();
    begin_test("mc1_cts_before_send");
    for (int round = 0; round < 2 && !test_failed; round++) begin
      int unsigned taken = 0;
      int unsigned commands_before;
      int from_log = completions_log.size();
      int later = round == 0 ? 1 : SEND_WAIT + 2;
      bit [8:0] s = round == 0 ? 9'd5 : 9'd6;
      bit injected = 1'b0;
      int others = 0;
      config_write(REG_COUNTERS + CNT_CTS_CLOSED, 0);
      wait_drained();
      wait_cycles(COUNTER_DELAY);
      commands_before = commands_accepted;
      push_command(make_send(take_tag(), s, 3'd0, 32'd4096, 48'h5000));
      for (int t = 0; t < 60 && !test_failed; t++) begin
        if (taken == 0 && commands_accepted != commands_before) taken = last_command_cycle;
        // The packet pushed now is taken two edges later
        while (packet_queue.size() < 2) begin
          if (taken != 0 && !injected && cycle + 2 >= taken + later) begin
            push_packet(make_cts(s, 24'd0, 39'h0, CTS_NO_BUFFER));
            injected = 1'b1;
          end
          else begin
            push_packet(make_cts(9'd9, 24'd0, 39'h0, CTS_NO_BUFFER));
            others++;
          end
        end
        @(stepped);
      end
      wait_drained();
      wait_cycles(COUNTER_DELAY + 2);
      config_read(REG_COUNTERS + CNT_CTS_CLOSED);
      wait_drained();
      note($sformatf("CTS %0d cycles after the SEND: %0d GRANT, CTS_CLOSED %0d after %0d others", later,
                     completions_for(CPL_GRANT, s, from_log), last_config_read(REG_COUNTERS + CNT_CTS_CLOSED), others));
      if (round == 1)
        check(completions_for(CPL_GRANT, s, from_log) == 1, "a CTS 21 cycles after its SEND did not find the context open");
    end
    end_test();
  endtask

  task automatic test_mc2_short_credit();
    begin_test("mc2_short_credit");
    loopback = 1'b1;
    post_buffer(8'd0, 24'd8192, 39'h0);
    give_credit(8'd0, 32'd8191);
    open_message(9'd4, 32'd8192, 3'd0);
    settle();
    send_rts(8'd0, 32'd8192, 9'd4);
    wait_drained();
    send_rts(8'd0, 32'd1, 9'd4);
    wait_drained();
    wait_cycles(COUNTER_DELAY + 2);
    config_read(REG_COUNTERS + CNT_RTS_NO_WINDOW);
    give_credit(8'd0, 32'd1);
    settle();
    send_rts(8'd0, 32'd1, 9'd4);
    end_test();
  endtask

  task automatic test_mc3_empty_grant();
    begin_test("mc3_empty_grant");
    loopback = 1'b1;
    post_buffer(8'd0, 24'd8192, 39'h0);
    open_message(9'd3, 32'd8192, 3'd0);
    settle();
    send_rts(8'd0, 32'd8192, 9'd3);
    wait_drained();
    wait_cycles(COUNTER_DELAY + 2);
    config_read(REG_COUNTERS + CNT_RTS_NO_WINDOW);
    config_read(REG_COUNTERS + CNT_CTS_ZERO);
    give_credit(8'd0, 32'd8192);
    settle();
    send_rts(8'd0, 32'd8192, 9'd3);
    end_test();
  endtask

  task automatic test_mc4_receive_shadow();
    begin_test("mc4_receive_shadow");
    for (int k = 0; k <= 3 && !test_failed; k++) begin
      bit [7:0] a = 8'(2 * k);
      post_buffer(a, 24'd8192, 39'h1000);
      give_credit(a, 32'd8192);
      settle();
      send_rts(a, 32'd4096, 9'd1);
      for (int x = 0; x < k; x++) send_rts(a + 8'd1, 32'd4096, 9'd2);
      send_rts(a, 32'd4096, 9'd3);
      send_rts(a, 32'd4096, 9'd4);
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_mc5_send_forward();
    begin_test("mc5_send_forward");
    for (int delay = 0; delay <= 10 && !test_failed; delay++) begin
      bit [8:0] s = 9'(2 + 16 * delay);
      int unsigned taken;
      push_command(make_send(take_tag(), s, 3'd0, 32'd8192, {16'h2, 23'd0, s}));
      wait_inputs_taken();
      taken = last_command_cycle;
      wait_until(taken + delay);
      push_packet(make_cts(s, 24'd4096, 39'h10_0000));
      push_packet(make_cts(s, 24'd4096, 39'h20_0000));
      wait_drained();
      wait_cycles(SEND_WAIT);
    end
    wait_cycles(COUNTER_DELAY + 2);
    config_read(REG_COUNTERS + CNT_CTS_CLOSED);
    end_test();
  endtask

  task automatic test_mc6_rejected_reservations();
    begin_test("mc6_rejected_reservations");
    for (int s = 0; s <= SLOTS; s++) push_packet(make_cts(9'(300 + s), 24'd4096, 39'h0));
    for (int s = 0; s <= SLOTS; s++) open_message(9'(400 + s), 32'd4096, 3'(s));
    settle();
    for (int s = 0; s <= SLOTS; s++) push_packet(make_cts(9'(400 + s), 24'd8192, 39'h0));
    open_message(9'd100, 32'd4096, 3'd2);
    settle();
    wait_drained();
    send_cts(9'd100, 24'd4096);
    wait_drained();
    check(grant_samples != 0, "the CTS of context 100 gave no grant-return sample");
    wait_cycles(COUNTER_DELAY + 2);
    config_read(REG_COUNTERS + CNT_CTS_CLOSED);
    config_read(REG_COUNTERS + CNT_CTS_OVERRUN);
    end_test();
  endtask

  task automatic test_mc7_early_release();
    begin_test("mc7_early_release");
    for (int delay = 0; delay <= 8 && !test_failed; delay++) begin
      bit [8:0] first = 9'(1 + 2 * delay);
      bit [8:0] second = first + 9'd1;
      int unsigned accepted;
      open_message(first, 32'd12288, 3'd0);
      open_message(second, 32'd4096, 3'd1);
      settle();
      send_cts(first, 24'd4096);
      wait_packet_taken(accepted);
      wait_until(accepted + delay);
      send_cts(first, 24'd4096);
      send_cts(second, 24'd4096);
      wait_drained();
    end
    end_test();
  endtask

  // Run table

  task automatic run(string chosen);
    case (chosen)
      "workload": test_workload();
      "reset": begin
        test_reset_ready_timing();
        test_reset_first_cycle();
        test_reset_mid_traffic();
        test_reset_held_outputs();
      end
      "backpressure": begin
        test_hold_cts_out();
        test_hold_put_out();
        test_put_hold_keeps_ingress();
        test_hold_cpl_out();
        test_send_while_done_waiting();
        test_no_free_slot();
      end
      "errors": begin
        test_config_registers();
        test_unknown_packets();
        test_command_errors();
        test_zero_length_send();
        test_cts_errors();
        test_rts_no_window();
        test_rejected_cts();
        test_grant_completions();
        test_counter_saturation();
      end
      "receive": begin
        test_receive_windows();
        test_credit();
        test_post_sweep();
        test_command_behind_held_rts();
        test_receive_forwarding();
      end
      "send": begin
        test_consecutive_cts();
        test_release_race();
        test_ring_one_free();
        test_send_sweep();
        test_put_counts();
        test_send_forwarding();
        test_many_windows();
        test_put_rate();
        test_put_rate_by_slot();
        test_stash_stress();
        test_fill_meets_load();
        test_park_sweep();
        test_grant_latency();
      end
      "drr": begin
        test_drr_shares();
        test_class_disable();
        test_drr_all_slots();
        test_drr_crowded();
        test_drr_preloaded();
      end
      "model": begin
        test_mc1_early_cts();
        test_mc2_short_credit();
        test_mc3_empty_grant();
        test_mc4_receive_shadow();
        test_mc5_send_forward();
        test_mc6_rejected_reservations();
        test_mc7_early_release();
      end
      "random": test_random();
      "xcheck": test_xcheck();
      default: begin
        $display("ERROR: no run named %0s", chosen);
        failed_tests.push_back(chosen);
      end
    endcase
  endtask
