// Gazania-RPE reference model

package rpe_model_pkg;

  // Sizes
  localparam int RX_CONTEXTS = 256;
  localparam int TX_CONTEXTS = 512;
  localparam int CLASSES = 8;
  localparam int SLOTS = 32;
  localparam int RING_WINDOWS = 512 / SLOTS;
  localparam int PUT_BYTES = 4096;
  localparam int QUANTUM_FLOOR = 4096;
  localparam int QUANTUM_RESET = 8192;

  // A POST or CREDIT accepted at edge c takes effect before every RTS accepted
  // at edge c + COMMAND_WAIT + 1 or later, and a SEND within SEND_WAIT cycles,
  // when no command waits ahead of it.
  localparam int COMMAND_WAIT = 15;
  localparam int SEND_WAIT = 20;

  // A CFG_RD this many cycles after a counted packet sees its count.
  localparam int COUNTER_DELAY = 8;

  // Cycles within which a write to CLASS_ENABLE may or may not be seen by a
  // SEND. The specification leaves that cycle free, and no test depends on a
  // value inside this window.
  localparam int SETTLE = 32;

  // Upper bound on outcomes kept at once, beyond which the bench gives up
  localparam int MAX_WORLDS = 256;

  // Packet types
  localparam bit [3:0] PKT_RTS = 4'd1;
  localparam bit [3:0] PKT_CTS = 4'd2;
  localparam bit [3:0] PKT_CFG_WR = 4'd3;
  localparam bit [3:0] PKT_CFG_RD = 4'd4;

  // Command opcodes
  localparam bit [3:0] OP_SEND = 4'd1;
  localparam bit [3:0] OP_POST = 4'd2;
  localparam bit [3:0] OP_CREDIT = 4'd3;

  // Completion kinds
  localparam bit [3:0] CPL_MSG_DONE = 4'd1;
  localparam bit [3:0] CPL_GRANT = 4'd2;
  localparam bit [3:0] CPL_CMD_ERROR = 4'd3;
  localparam bit [3:0] CPL_CFG_READ = 4'd4;

  // CTS statuses
  localparam bit [3:0] CTS_OK = 4'd0;
  localparam bit [3:0] CTS_NO_BUFFER = 4'd1;
  localparam bit [3:0] CTS_NO_CREDIT = 4'd2;
  localparam bit [3:0] CTS_ZERO_ASK = 4'd3;

  // Command error statuses
  localparam bit [3:0] ERR_BAD_OPCODE = 4'd1;
  localparam bit [3:0] ERR_ZERO_LENGTH = 4'd2;
  localparam bit [3:0] ERR_CONTEXT_OPEN = 4'd3;
  localparam bit [3:0] ERR_CLASS_DISABLED = 4'd4;
  localparam bit [3:0] ERR_BUFFERS_FULL = 4'd5;

  // Configuration read statuses
  localparam bit [3:0] CFG_OK = 4'd0;
  localparam bit [3:0] CFG_UNMAPPED = 4'd1;

  // Register addresses
  localparam bit [11:0] REG_QUANTUM = 12'h000;
  localparam bit [11:0] REG_CLASS_ENABLE = 12'h008;
  localparam bit [11:0] REG_COUNTERS = 12'h010;
  localparam int COUNTERS = 6;

  // Counter indices, in address order from REG_COUNTERS
  localparam int CNT_UNKNOWN_PACKETS = 0;
  localparam int CNT_CTS_CLOSED = 1;
  localparam int CNT_CTS_OVERRUN = 2;
  localparam int CNT_CTS_ZERO = 3;
  localparam int CNT_UNMAPPED_ACCESSES = 4;
  localparam int CNT_RTS_NO_WINDOW = 5;
  localparam int COUNTER_MAX = 65535;

  // Completion sources, each ordered on its own
  localparam int SRC_DONE = 0;
  localparam int SRC_GRANT = 1;
  localparam int SRC_SEND_ERROR = 2;
  localparam int SRC_COMMAND_ERROR = 3;
  localparam int SRC_CONFIG = 4;

  typedef struct packed {
    bit [31:0]      credit;
    bit [1:0]       posted;
    bit [1:0][38:0] base;
    bit [1:0][23:0] length;
    bit             current;
    bit [23:0]      used;
  } rx_context_t;

  typedef struct packed {
    bit         open;
    bit         closing;
    bit [31:0]  length;
    bit [2:0]   traffic_class;
    bit [11:0]  tag;
    bit [47:0]  source;
    bit [31:0]  granted;
    bit         deferred;
    bit         deferred_opens;
    bit [127:0] deferred_command;
    bit [31:0]  deferred_cycle;
  } tx_context_t;

  typedef struct packed {
    bit [127:0] data;
    bit [31:0]  cycle;
    bit [31:0]  deadline;
  } command_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  cycle;
  } cts_expect_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  cts_cycle;
    bit         first;
  } put_expect_t;

  typedef struct packed {
    bit [63:0] data;
    bit        has_alternative;
    bit [3:0]  alternative_status;
    bit        ranged;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] cycle;
    bit [31:0] deadline;
  } cpl_expect_t;

  typedef struct packed {
    bit [31:0] cycle;
    bit [7:0]  old_value;
    bit [7:0]  new_value;
  } enable_change_t;

  // What the bench learns about an accepted packet, for its own figures
  typedef struct packed {
    bit        certain;
    bit        window_queued;
    bit        isolated;
    bit [31:0] puts;
  } packet_note_t;

  // Packet and command builders
  // The functions outside the classes are kept out of line for Verilator,
  // because copies inlined at every call of the bench took minutes to compile.

  function automatic bit [255:0] make_rts(bit [7:0] rctx, bit [8:0] sctx, bit [31:0] asked);
    /*verilator no_inline_task*/
    bit [255:0] packet = '0;
    packet[3:0] = PKT_RTS;
    packet[39:32] = rctx;
    packet[56:48] = sctx;
    packet[95:64] = asked;
    return packet;
  endfunction

  function automatic bit [255:0] make_cts(bit [8:0] sctx, bit [23:0] window, bit [38:0] offset,
                                          bit [3:0] status = CTS_OK, bit [7:0] rctx = 8'd0);
    /*verilator no_inline_task*/
    bit [255:0] packet = '0;
    packet[3:0] = PKT_CTS;
    packet[7:4] = status;
    packet[24:16] = sctx;
    packet[39:32] = rctx;
    packet[87:64] = window;
    packet[166:128] = offset;
    return packet;
  endfunction

  function automatic bit [255:0] make_cfg_write(bit [11:0] address, bit [31:0] data);
    /*verilator no_inline_task*/
    bit [255:0] packet = '0;
    packet[3:0] = PKT_CFG_WR;
    packet[43:32] = address;
    packet[95:64] = data;
    return packet;
  endfunction

  function automatic bit [255:0] make_cfg_read(bit [11:0] address, bit [11:0] tag);
    /*verilator no_inline_task*/
    bit [255:0] packet = '0;
    packet[3:0] = PKT_CFG_RD;
    packet[43:32] = address;
    packet[59:48] = tag;
    return packet;
  endfunction

  function automatic bit [127:0] make_send(bit [11:0] tag, bit [8:0] sctx, bit [2:0] traffic_class,
                                           bit [31:0] length, bit [47:0] source);
    /*verilator no_inline_task*/
    bit [127:0] command = '0;
    command[3:0] = OP_SEND;
    command[15:4] = tag;
    command[24:16] = sctx;
    command[27:25] = traffic_class;
    command[63:32] = length;
    command[111:64] = source;
    return command;
  endfunction

  function automatic bit [127:0] make_post(bit [11:0] tag, bit [7:0] rctx, bit [23:0] length,
                                           bit [38:0] base);
    /*verilator no_inline_task*/
    bit [127:0] command = '0;
    command[3:0] = OP_POST;
    command[15:4] = tag;
    command[23:16] = rctx;
    command[55:32] = length;
    command[102:64] = base;
    return command;
  endfunction

  function automatic bit [127:0] make_credit(bit [11:0] tag, bit [7:0] rctx, bit [31:0] credit);
    /*verilator no_inline_task*/
    bit [127:0] command = '0;
    command[3:0] = OP_CREDIT;
    command[15:4] = tag;
    command[23:16] = rctx;
    command[63:32] = credit;
    return command;
  endfunction

  function automatic bit [127:0] make_bad_command(bit [11:0] tag, bit [3:0] opcode);
    /*verilator no_inline_task*/
    bit [127:0] command = '0;
    command[3:0] = opcode;
    command[15:4] = tag;
    return command;
  endfunction

  function automatic bit [63:0] make_completion(bit [3:0] kind, bit [3:0] status, bit [11:0] index,
                                                bit [11:0] tag, bit [31:0] data);
    /*verilator no_inline_task*/
    bit [63:0] completion = '0;
    completion[3:0] = kind;
    completion[7:4] = status;
    completion[19:8] = index;
    completion[31:20] = tag;
    completion[63:32] = data;
    return completion;
  endfunction

  function automatic bit [255:0] make_put(bit last, bit [2:0] traffic_class, bit [8:0] sctx,
                                          bit [11:0] tag, bit [12:0] length, bit [47:0] local_address,
                                          bit [38:0] remote);
    /*verilator no_inline_task*/
    bit [255:0] put = '0;
    put[3:0] = 4'd1;
    put[4] = last;
    put[7:5] = traffic_class;
    put[24:16] = sctx;
    put[43:32] = tag;
    put[76:64] = length;
    put[175:128] = local_address;
    put[230:192] = remote;
    return put;
  endfunction

  function automatic bit [255:0] make_cts_out(bit [3:0] status, bit [8:0] sctx, bit [7:0] rctx,
                                              bit [23:0] window, bit [38:0] offset);
    /*verilator no_inline_task*/
    bit [255:0] cts = '0;
    cts[3:0] = PKT_CTS;
    cts[7:4] = status;
    cts[24:16] = sctx;
    cts[39:32] = rctx;
    cts[87:64] = window;
    cts[166:128] = offset;
    return cts;
  endfunction

  // Named bits of each input, for filling the others with noise

  function automatic bit [255:0] packet_named_bits(bit [3:0] packet_type);
    /*verilator no_inline_task*/
    bit [255:0] mask = '0;
    mask[3:0] = '1;
    case (packet_type)
      PKT_RTS: begin
        mask[39:32] = '1;
        mask[56:48] = '1;
        mask[95:64] = '1;
      end
      PKT_CTS: begin
        mask[7:4] = '1;
        mask[24:16] = '1;
        mask[39:32] = '1;
        mask[87:64] = '1;
        mask[166:128] = '1;
      end
      PKT_CFG_WR: begin
        mask[43:32] = '1;
        mask[95:64] = '1;
      end
      PKT_CFG_RD: begin
        mask[43:32] = '1;
        mask[59:48] = '1;
      end
      default: ;
    endcase
    return mask;
  endfunction

  function automatic bit [127:0] command_named_bits(bit [3:0] opcode);
    /*verilator no_inline_task*/
    bit [127:0] mask = '0;
    mask[15:0] = '1;
    case (opcode)
      OP_SEND: begin
        mask[27:16] = '1;
        mask[111:32] = '1;
      end
      OP_POST: begin
        mask[23:16] = '1;
        mask[55:32] = '1;
        mask[102:64] = '1;
      end
      OP_CREDIT: begin
        mask[23:16] = '1;
        mask[63:32] = '1;
      end
      default: ;
    endcase
    return mask;
  endfunction

  // Readable forms for messages

  function automatic string describe_packet(bit [255:0] packet);
    /*verilator no_inline_task*/
    case (packet[3:0])
      PKT_RTS: return $sformatf("RTS rctx %0d sctx %0d asked %0d", packet[39:32], packet[56:48], packet[95:64]);
      PKT_CTS: return $sformatf("CTS sctx %0d window %0d offset 0x%0h status %0d", packet[24:16], packet[87:64],
                                packet[166:128], packet[7:4]);
      PKT_CFG_WR: return $sformatf("CFG_WR 0x%03h data 0x%0h", packet[43:32], packet[95:64]);
      PKT_CFG_RD: return $sformatf("CFG_RD 0x%03h tag %0d", packet[43:32], packet[59:48]);
      default: return $sformatf("packet of type %0d", packet[3:0]);
    endcase
  endfunction

  function automatic string describe_command(bit [127:0] command);
    /*verilator no_inline_task*/
    case (command[3:0])
      OP_SEND: return $sformatf("SEND tag %0d sctx %0d class %0d length %0d source 0x%0h", command[15:4],
                                command[24:16], command[27:25], command[63:32], command[111:64]);
      OP_POST: return $sformatf("POST tag %0d rctx %0d length %0d base 0x%0h", command[15:4], command[23:16],
                                command[55:32], command[102:64]);
      OP_CREDIT: return $sformatf("CREDIT tag %0d rctx %0d credit %0d", command[15:4], command[23:16],
                                  command[63:32]);
      default: return $sformatf("command of opcode %0d tag %0d", command[3:0], command[15:4]);
    endcase
  endfunction

  function automatic string describe_cts_out(bit [255:0] cts);
    /*verilator no_inline_task*/
    bit [255:0] rest = cts;
    rest[166:128] = '0;
    rest[87:64] = '0;
    rest[39:32] = '0;
    rest[24:16] = '0;
    rest[7:0] = '0;
    return $sformatf("CTS status %0d sctx %0d rctx %0d window %0d offset 0x%0h type %0d%s", cts[7:4], cts[24:16],
                     cts[39:32], cts[87:64], cts[166:128], cts[3:0], rest != '0 ? " with stray bits" : "");
  endfunction

  function automatic string describe_put(bit [255:0] put);
    /*verilator no_inline_task*/
    bit [255:0] rest = put;
    rest[230:192] = '0;
    rest[175:128] = '0;
    rest[76:64] = '0;
    rest[43:32] = '0;
    rest[24:16] = '0;
    rest[7:0] = '0;
    return $sformatf("put kind %0d sctx %0d class %0d tag %0d length %0d local 0x%0h remote 0x%0h last %0d%s",
                     put[3:0], put[24:16], put[7:5], put[43:32], put[76:64], put[175:128], put[230:192], put[4],
                     rest != '0 ? " with stray bits" : "");
  endfunction

  function automatic string describe_completion(bit [63:0] completion);
    /*verilator no_inline_task*/
    string kind;
    case (completion[3:0])
      CPL_MSG_DONE: kind = "MSG_DONE";
      CPL_GRANT: kind = "GRANT";
      CPL_CMD_ERROR: kind = "CMD_ERROR";
      CPL_CFG_READ: kind = "CFG_READ";
      default: kind = $sformatf("kind %0d", completion[3:0]);
    endcase
    return $sformatf("%s status %0d index %0d tag %0d data %0d (0x%0h)", kind, completion[7:4], completion[19:8],
                     completion[31:20], completion[63:32], completion[63:32]);
  endfunction

  function automatic string describe_expected_completion(cpl_expect_t expect_item);
    /*verilator no_inline_task*/
    string text = describe_completion(expect_item.data);
    if (expect_item.has_alternative)
      text = {text, $sformatf(" or status %0d", expect_item.alternative_status)};
    if (expect_item.ranged)
      text = {text, $sformatf(" with data in %0d..%0d", expect_item.low, expect_item.high)};
    return text;
  endfunction

  function automatic bit [31:0] min3(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    /*verilator no_inline_task*/
    bit [31:0] m = a;
    if (b < m) m = b;
    if (c < m) m = c;
    return m;
  endfunction

  // Deficit round robin shares
  // Over an interval in which every message has puts ready, a message is given
  // bytes in proportion to the quantum of its class.
  function automatic real drr_share(int unsigned quantum, longint unsigned quantum_sum);
    /*verilator no_inline_task*/
    return real'(quantum) / real'(quantum_sum);
  endfunction

  // Bound on the distance of one message's bytes from its share, for a set of
  // messages with the given quanta. A visit leaves less than DRR_CARRY bytes of
  // deficit, and while a window crosses the read loop other messages can take
  // DRR_READ_AHEAD bytes.
  localparam longint DRR_CARRY = 3 * PUT_BYTES;
  localparam longint DRR_READ_AHEAD = 5 * PUT_BYTES;

  function automatic real drr_bound(int unsigned quantum, longint unsigned quantum_sum, int unsigned messages,
                                    int unsigned largest_quantum);
    /*verilator no_inline_task*/
    real fraction = real'(quantum) / real'(quantum_sum);
    return real'(quantum) * (1.0 - fraction) + real'(DRR_CARRY)
           + fraction * (real'(messages) * real'(DRR_CARRY) + real'(largest_quantum)) + real'(DRR_READ_AHEAD);
  endfunction

  // One consistent history of the block
  // The specification leaves some orders free (a command against packets on
  // one context, a configuration write against a SEND). At each such point
  // the world takes the first choice and notes the others. The scoreboard then
  // replays the step once for each noted choice on a copy taken before it, and
  // keeps every copy that agrees with what the ports show.
  class rpe_world;

    rx_context_t    rx[RX_CONTEXTS];
    tx_context_t    tx[TX_CONTEXTS];
    bit [16:0]      quantum[CLASSES];
    bit [7:0]       class_enable;
    enable_change_t enable_changes[$];

    command_t       rx_pending[$];
    command_t       tx_pending[$];

    // The counter arrays have a power-of-two size, because Verilator loses
    // queue pushes into arrays of queues of other sizes.
    bit [31:0]      counter_events[8][$];
    bit [31:0]      counter_visible[8][$];
    bit [31:0]      counter_clear_cycle[8];
    bit             counter_cleared[8];

    cts_expect_t    cts_queue[$];
    put_expect_t    put_queue[TX_CONTEXTS][$];
    int             puts_outstanding;
    cpl_expect_t    grant_queue[$];
    cpl_expect_t    send_error_queue[$];
    cpl_expect_t    command_error_queue[$];
    cpl_expect_t    config_queue[$];
    cpl_expect_t    done_queue[$];

    int             counter_delay = COUNTER_DELAY;

    // Choices of the step under way, as a count in [7:0] and one byte each above
    bit [63:0]      forced;
    bit [63:0]      path;
    bit [63:0]      alternatives[$];
    string          why;

    function new();
      foreach (rx[i]) rx[i] = '0;
      foreach (tx[i]) tx[i] = '0;
      foreach (quantum[i]) quantum[i] = 17'(QUANTUM_RESET);
      class_enable = 8'hFF;
      foreach (counter_clear_cycle[i]) begin
        counter_clear_cycle[i] = 0;
        counter_cleared[i] = 0;
      end
      puts_outstanding = 0;
      forced = '0;
      path = '0;
      why = "";
    endfunction

    function rpe_world copy();
      rpe_world twin = new();
      twin.rx = rx;
      twin.tx = tx;
      twin.quantum = quantum;
      twin.counter_delay = counter_delay;
      twin.class_enable = class_enable;
      twin.enable_changes = enable_changes;
      twin.rx_pending = rx_pending;
      twin.tx_pending = tx_pending;
      twin.counter_events = counter_events;
      twin.counter_visible = counter_visible;
      twin.counter_clear_cycle = counter_clear_cycle;
      twin.counter_cleared = counter_cleared;
      twin.cts_queue = cts_queue;
      twin.put_queue = put_queue;
      twin.puts_outstanding = puts_outstanding;
      twin.grant_queue = grant_queue;
      twin.send_error_queue = send_error_queue;
      twin.command_error_queue = command_error_queue;
      twin.config_queue = config_queue;
      twin.done_queue = done_queue;
      return twin;
    endfunction

    // Choices

    function void begin_step(bit [63:0] replay);
      forced = replay;
      path = '0;
      alternatives.delete();
    endfunction

    function int choose(int options);
      int depth = int'(path[7:0]);
      int choice = 0;
      if (depth < int'(forced[7:0])) choice = int'(forced[8 + 8 * depth +: 8]);
      else
        for (int k = 1; k < options && k < 256; k++) begin
          bit [63:0] other = path;
          other[7:0] = 8'(depth + 1);
          other[8 + 8 * depth +: 8] = 8'(k);
          alternatives.push_back(other);
        end
      if (depth < 7) begin
        path[8 + 8 * depth +: 8] = 8'(choice);
        path[7:0] = 8'(depth + 1);
      end
      return choice;
    endfunction

    function bit idle();
      if (cts_queue.size() != 0 || puts_outstanding != 0) return 0;
      if (grant_queue.size() != 0 || send_error_queue.size() != 0) return 0;
      if (command_error_queue.size() != 0 || config_queue.size() != 0 || done_queue.size() != 0) return 0;
      if (rx_pending.size() != 0 || tx_pending.size() != 0) return 0;
      return 1;
    endfunction

    // Whether the world can end here: nothing owed, and no SEND left waiting
    // for a MSG_DONE that never came
    function bit complete();
      if (!idle()) return 0;
      foreach (tx[i])
        if (tx[i].deferred) return 0;
      return 1;
    endfunction

    function string owed();
      string text = "";
      if (cts_queue.size() != 0)
        text = {text, $sformatf(" %0d CTS (next %s);", cts_queue.size(), describe_cts_out(cts_queue[0].data))};
      if (puts_outstanding != 0) begin
        text = {text, $sformatf(" %0d puts", puts_outstanding)};
        foreach (put_queue[i])
          if (put_queue[i].size() != 0) begin
            text = {text, $sformatf(" (next %s)", describe_put(put_queue[i][0].data))};
            break;
          end
        text = {text, ";"};
      end
      if (grant_queue.size() != 0)
        text = {text, $sformatf(" %0d GRANT (next %s);", grant_queue.size(),
                                describe_expected_completion(grant_queue[0]))};
      if (send_error_queue.size() != 0)
        text = {text, $sformatf(" %0d SEND errors (next %s);", send_error_queue.size(),
                                describe_expected_completion(send_error_queue[0]))};
      if (command_error_queue.size() != 0)
        text = {text, $sformatf(" %0d command errors (next %s);", command_error_queue.size(),
                                describe_expected_completion(command_error_queue[0]))};
      if (config_queue.size() != 0)
        text = {text, $sformatf(" %0d CFG_READ (next %s);", config_queue.size(),
                                describe_expected_completion(config_queue[0]))};
      if (done_queue.size() != 0)
        text = {text, $sformatf(" %0d MSG_DONE (next %s);", done_queue.size(),
                                describe_expected_completion(done_queue[0]))};
      foreach (tx[i])
        if (tx[i].deferred) text = {text, $sformatf(" SEND to context %0d never took effect;", i)};
      return text == "" ? " nothing" : text;
    endfunction

    // Queues are compared element by element, because Verilator's queue
    // equality also compares storage that pop_front leaves behind.
    function bit same_completions(cpl_expect_t a[$], cpl_expect_t b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i])
        if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function bit same_cts(cts_expect_t a[$], cts_expect_t b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i])
        if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function bit same_puts(put_expect_t a[$], put_expect_t b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i])
        if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function bit same_commands(command_t a[$], command_t b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i])
        if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function bit same_cycles(bit [31:0] a[$], bit [31:0] b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i])
        if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    // Two worlds that agree in every state and every debt stay one
    function bit same_as(rpe_world other);
      if (puts_outstanding != other.puts_outstanding || class_enable != other.class_enable) return 0;
      if (enable_changes.size() != other.enable_changes.size()) return 0;
      foreach (enable_changes[i])
        if (enable_changes[i] != other.enable_changes[i]) return 0;
      if (!same_commands(rx_pending, other.rx_pending) || !same_commands(tx_pending, other.tx_pending)) return 0;
      if (!same_cts(cts_queue, other.cts_queue) || !same_completions(grant_queue, other.grant_queue)) return 0;
      if (!same_completions(send_error_queue, other.send_error_queue)) return 0;
      if (!same_completions(command_error_queue, other.command_error_queue)) return 0;
      if (!same_completions(config_queue, other.config_queue) || !same_completions(done_queue, other.done_queue))
        return 0;
      foreach (quantum[i])
        if (quantum[i] != other.quantum[i]) return 0;
      foreach (rx[i])
        if (rx[i] != other.rx[i]) return 0;
      foreach (tx[i])
        if (tx[i] != other.tx[i]) return 0;
      foreach (put_queue[i])
        if (!same_puts(put_queue[i], other.put_queue[i])) return 0;
      foreach (counter_events[i])
        if (!same_cycles(counter_events[i], other.counter_events[i]) ||
            !same_cycles(counter_visible[i], other.counter_visible[i]) ||
            counter_clear_cycle[i] != other.counter_clear_cycle[i] || counter_cleared[i] != other.counter_cleared[i])
          return 0;
      return 1;
    endfunction

    // Counters

    function void count(int which, bit [31:0] cycle);
      counter_events[which].push_back(cycle);
      counter_visible[which].push_back(cycle + 32'(counter_delay));
    endfunction

    function void clear_counter(int which, bit [31:0] cycle);
      while (counter_visible[which].size() != 0 && counter_visible[which][0] < cycle) begin
        void'(counter_events[which].pop_front());
        void'(counter_visible[which].pop_front());
      end
      counter_clear_cycle[which] = cycle;
      counter_cleared[which] = 1;
    endfunction

    // A packet counted 8 cycles or more before the read shows in it, one
    // counted later may not, and one just before a clear may land after it.
    function void counter_range(int which, bit [31:0] cycle, output bit [31:0] low, output bit [31:0] high);
      bit [31:0] events[$] = counter_events[which];
      bit [31:0] visible[$] = counter_visible[which];
      int unsigned sure = 0;
      int unsigned maybe = 0;
      foreach (events[i]) begin
        if (events[i] >= cycle) continue;
        if (counter_cleared[which] && visible[i] <= counter_clear_cycle[which]) continue;
        if (counter_cleared[which] && events[i] <= counter_clear_cycle[which]) begin
          maybe++;
          continue;
        end
        if (visible[i] <= cycle) sure++;
        else maybe++;
      end
      low = sure > COUNTER_MAX ? COUNTER_MAX : sure;
      high = sure + maybe > COUNTER_MAX ? COUNTER_MAX : sure + maybe;
    endfunction

    // A held output can stall the pipelines, and the specification's bounds on
    // when a command takes effect and when a counter shows a packet then count
    // from the end of the stall.
    function void stall(bit [31:0] cycle, int rx_wait, int send_wait);
      bit [31:0] floor_deadline = 0;
      foreach (rx_pending[i]) begin
        bit [31:0] late = cycle + 32'(rx_wait);
        if (rx_pending[i].deadline < late) rx_pending[i].deadline = late;
        if (rx_pending[i].deadline < floor_deadline) rx_pending[i].deadline = floor_deadline;
        floor_deadline = rx_pending[i].deadline;
      end
      floor_deadline = 0;
      foreach (tx_pending[i]) begin
        bit [31:0] late = cycle + 32'(send_wait);
        if (tx_pending[i].deadline < late) tx_pending[i].deadline = late;
        if (tx_pending[i].deadline < floor_deadline) tx_pending[i].deadline = floor_deadline;
        floor_deadline = tx_pending[i].deadline;
      end
      foreach (counter_visible[k])
        foreach (counter_visible[k][i])
          if (counter_visible[k][i] > cycle && counter_visible[k][i] < cycle + 32'(counter_delay))
            counter_visible[k][i] = cycle + 32'(counter_delay);
    endfunction

    // Class enables as a SEND accepted at a cycle may see them
    function bit [1:0] class_options(bit [2:0] traffic_class, bit [31:0] cycle, bit [31:0] deadline);
      bit [7:0] settled = 8'hFF;
      bit [1:0] options = '0;
      foreach (enable_changes[i])
        if (cycle >= enable_changes[i].cycle + SETTLE) settled = enable_changes[i].new_value;
      options[settled[traffic_class]] = 1'b1;
      // A SEND takes effect by its deadline, so one whose deadline falls well
      // before the write sees the old value.
      foreach (enable_changes[i])
        if (deadline + 4 >= enable_changes[i].cycle && cycle < enable_changes[i].cycle + SETTLE) begin
          options[enable_changes[i].old_value[traffic_class]] = 1'b1;
          options[enable_changes[i].new_value[traffic_class]] = 1'b1;
        end
      return options;
    endfunction

    // Whether a SEND accepted at the cycle finds its class enabled
    function bit class_enabled(bit [2:0] traffic_class, bit [31:0] cycle, bit [31:0] deadline);
      bit [1:0] options = class_options(traffic_class, cycle, deadline);
      if (options == 2'b11) return choose(2) == 0;
      return options[1];
    endfunction

    // Receive side

    function void command_error(bit [3:0] status, bit [11:0] index, bit [11:0] tag, bit [31:0] cycle,
                                bit [3:0] alternative = 0, bit has_alternative = 0);
      cpl_expect_t error_item = '0;
      error_item.data = make_completion(CPL_CMD_ERROR, status, index, tag, 0);
      error_item.has_alternative = has_alternative;
      error_item.alternative_status = alternative;
      error_item.cycle = cycle;
      command_error_queue.push_back(error_item);
    endfunction

    function void apply_rx_command(command_t item);
      bit [127:0] command = item.data;
      bit [11:0] tag = command[15:4];
      bit [7:0] r = command[23:16];
      case (command[3:0])
        OP_POST: begin
          bit [23:0] length = command[55:32];
          bit [38:0] base = command[102:64];
          bit [1:0] posted = rx[r].posted;
          bit current = rx[r].current;
          // The order of the length and buffer checks is not specified.
          if (length == 0) command_error(ERR_ZERO_LENGTH, {4'd0, r}, tag, item.cycle, ERR_BUFFERS_FULL, posted == 2'b11);
          else if (!posted[current]) begin
            rx[r].posted[current] = 1;
            rx[r].base[current] = base;
            rx[r].length[current] = length;
            rx[r].used = 0;
          end
          else if (!posted[!current]) begin
            rx[r].posted[!current] = 1;
            rx[r].base[!current] = base;
            rx[r].length[!current] = length;
          end
          else command_error(ERR_BUFFERS_FULL, {4'd0, r}, tag, item.cycle);
        end
        OP_CREDIT: begin
          bit [32:0] sum = {1'b0, rx[r].credit} + {1'b0, command[63:32]};
          rx[r].credit = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
        default: command_error(ERR_BAD_OPCODE, 12'd0, tag, item.cycle);
      endcase
    endfunction

    function void rts_now(bit [255:0] packet, bit [31:0] cycle);
      bit [7:0] r = packet[39:32];
      bit [8:0] sctx = packet[56:48];
      bit [31:0] asked = packet[95:64];
      rx_context_t context_state = rx[r];
      bit current = context_state.current;
      bit [31:0] left = context_state.posted[current] ? 32'(context_state.length[current] - context_state.used) : 0;
      bit [31:0] window = min3(left, asked, context_state.credit);
      cts_expect_t cts_item = '0;
      cts_item.cycle = cycle;
      if (window == 0) begin
        bit [3:0] status = asked == 0 ? CTS_ZERO_ASK : !context_state.posted[current] ? CTS_NO_BUFFER : CTS_NO_CREDIT;
        cts_item.data = make_cts_out(status, sctx, r, 0, 0);
        count(CNT_RTS_NO_WINDOW, cycle);
      end
      else begin
        cts_item.data = make_cts_out(CTS_OK, sctx, r, window[23:0],
                                     context_state.base[current] + 39'(context_state.used));
        rx[r].credit = context_state.credit - window;
        rx[r].used = context_state.used + window[23:0];
        if (rx[r].used == context_state.length[current]) begin
          rx[r].posted[current] = 0;
          rx[r].current = !current;
          rx[r].used = 0;
        end
      end
      cts_queue.push_back(cts_item);
    endfunction

    // A waiting command on the packet's context may have taken effect first,
    // so each prefix of the waiting commands that ends on one is a choice.
    function void rts(bit [255:0] packet, bit [31:0] cycle);
      bit [7:0] r = packet[39:32];
      int cuts[$];
      int choice;
      cuts.push_back(0);
      foreach (rx_pending[i])
        if ((rx_pending[i].data[3:0] == OP_POST || rx_pending[i].data[3:0] == OP_CREDIT) &&
            rx_pending[i].data[23:16] == r)
          cuts.push_back(i + 1);
      choice = choose(cuts.size());
      repeat (cuts[choice]) apply_rx_command(rx_pending.pop_front());
      rts_now(packet, cycle);
    endfunction

    // Send side

    function void send_error(bit [127:0] command, bit [3:0] status, bit [31:0] cycle, bit [31:0] deadline);
      cpl_expect_t error_item = '0;
      error_item.data = make_completion(CPL_CMD_ERROR, status, {3'd0, command[24:16]}, command[15:4], 0);
      error_item.cycle = cycle;
      error_item.deadline = deadline;
      send_error_queue.push_back(error_item);
    endfunction

    function void open_context(bit [127:0] command);
      bit [8:0] s = command[24:16];
      tx[s] = '0;
      tx[s].open = 1;
      tx[s].length = command[63:32];
      tx[s].traffic_class = command[27:25];
      tx[s].tag = command[15:4];
      tx[s].source = command[111:64];
    endfunction

    function void apply_send(command_t item);
      bit [127:0] command = item.data;
      bit [8:0] s = command[24:16];
      if (command[63:32] == 0) send_error(command, ERR_ZERO_LENGTH, item.cycle, item.deadline);
      else if (tx[s].open) begin
        // A message that needs no more input may finish first, and the SEND
        // then takes effect after its MSG_DONE.
        if (tx[s].granted == tx[s].length && !tx[s].deferred && choose(2) == 1) begin
          tx[s].deferred = 1;
          tx[s].deferred_command = command;
          tx[s].deferred_cycle = item.cycle;
          tx[s].deferred_opens = class_enabled(command[27:25], item.cycle, item.deadline);
        end
        else send_error(command, ERR_CONTEXT_OPEN, item.cycle, item.deadline);
      end
      else if (class_enabled(command[27:25], item.cycle, item.deadline)) open_context(command);
      else send_error(command, ERR_CLASS_DISABLED, item.cycle, item.deadline);
    endfunction

    function void cts_open(bit [255:0] packet, bit [31:0] cycle, bit give_grant);
      bit [8:0] s = packet[24:16];
      bit [23:0] window = packet[87:64];
      bit [38:0] offset = packet[166:128];
      bit [3:0] status = packet[7:4];
      tx_context_t context_state = tx[s];
      bit [47:0] local_address = context_state.source + 48'(context_state.granted);
      bit [31:0] granted = context_state.granted + 32'(window);
      bit [31:0] done_bytes = 0;
      if (32'(window) > context_state.length - context_state.granted) begin
        count(CNT_CTS_OVERRUN, cycle);
        return;
      end
      if (window == 0) begin
        count(CNT_CTS_ZERO, cycle);
        if (give_grant) begin
          cpl_expect_t grant_item = '0;
          grant_item.data = make_completion(CPL_GRANT, status, {3'd0, s}, context_state.tag, context_state.granted);
          grant_item.cycle = cycle;
          grant_queue.push_back(grant_item);
        end
        return;
      end
      tx[s].granted = granted;
      while (done_bytes < 32'(window)) begin
        bit [31:0] length = 32'(window) - done_bytes;
        put_expect_t put_item = '0;
        if (length > PUT_BYTES) length = PUT_BYTES;
        put_item.data = make_put(granted == context_state.length && done_bytes + length == 32'(window),
                                 context_state.traffic_class, s, context_state.tag, length[12:0],
                                 local_address + 48'(done_bytes), offset + 39'(done_bytes));
        put_item.cts_cycle = cycle;
        put_item.first = done_bytes == 0;
        put_queue[s].push_back(put_item);
        puts_outstanding++;
        done_bytes += length;
      end
      if (granted < context_state.length) begin
        cpl_expect_t grant_item = '0;
        grant_item.data = make_completion(CPL_GRANT, CTS_OK, {3'd0, s}, context_state.tag, granted);
        grant_item.cycle = cycle;
        grant_queue.push_back(grant_item);
      end
    endfunction

    function void cts_now(bit [255:0] packet, bit [31:0] cycle);
      bit [8:0] s = packet[24:16];
      bit [23:0] window = packet[87:64];
      if (!tx[s].open) count(CNT_CTS_CLOSED, cycle);
      // Between a message's last put and its MSG_DONE the context may already
      // count as closed.
      else if (tx[s].closing && choose(2) == 1) count(CNT_CTS_CLOSED, cycle);
      // A window of 0 for a message whose bytes are all granted leaves it no
      // shorter, so its GRANT may be missing.
      else if (window == 0 && tx[s].granted == tx[s].length) cts_open(packet, cycle, choose(2) == 0);
      else cts_open(packet, cycle, 1);
    endfunction

    function void cts(bit [255:0] packet, bit [31:0] cycle);
      bit [8:0] s = packet[24:16];
      int cuts[$];
      int choice;
      cuts.push_back(0);
      // While the context is open a SEND for it cannot change what the CTS
      // finds, so only a closed context makes its SEND commands choices.
      if (!tx[s].open)
        foreach (tx_pending[i])
          if (tx_pending[i].data[24:16] == s) cuts.push_back(i + 1);
      choice = choose(cuts.size());
      repeat (cuts[choice]) apply_send(tx_pending.pop_front());
      cts_now(packet, cycle);
    endfunction

    // Configuration

    function void config_write(bit [255:0] packet, bit [31:0] cycle);
      bit [11:0] address = packet[43:32];
      bit [31:0] data = packet[95:64];
      if (address < 12'h008) begin
        bit [16:0] value = data[16:0];
        quantum[address[2:0]] = value < QUANTUM_FLOOR ? 17'(QUANTUM_FLOOR) : value;
      end
      else if (address == REG_CLASS_ENABLE) begin
        enable_change_t change;
        change.cycle = cycle;
        change.old_value = class_enable;
        change.new_value = data[7:0];
        enable_changes.push_back(change);
        class_enable = data[7:0];
      end
      else if (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS)
        clear_counter(int'(address - REG_COUNTERS), cycle);
      else count(CNT_UNMAPPED_ACCESSES, cycle);
    endfunction

    function void config_read(bit [255:0] packet, bit [31:0] cycle);
      bit [11:0] address = packet[43:32];
      bit [11:0] tag = packet[59:48];
      cpl_expect_t read_item = '0;
      read_item.cycle = cycle;
      if (address < 12'h008)
        read_item.data = make_completion(CPL_CFG_READ, CFG_OK, address, tag, {15'd0, quantum[address[2:0]]});
      else if (address == REG_CLASS_ENABLE)
        read_item.data = make_completion(CPL_CFG_READ, CFG_OK, address, tag, {24'd0, class_enable});
      else if (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS) begin
        bit [31:0] low, high;
        counter_range(int'(address - REG_COUNTERS), cycle, low, high);
        read_item.data = make_completion(CPL_CFG_READ, CFG_OK, address, tag, low);
        read_item.ranged = 1;
        read_item.low = low;
        read_item.high = high;
      end
      else begin
        read_item.data = make_completion(CPL_CFG_READ, CFG_UNMAPPED, address, tag, 0);
        count(CNT_UNMAPPED_ACCESSES, cycle);
      end
      config_queue.push_back(read_item);
    endfunction

    // Steps

    // Whether a step can offer a choice, so that the scoreboard keeps a copy
    function bit tick_may_branch(bit [31:0] cycle);
      return tx_pending.size() != 0 && tx_pending[0].deadline < cycle;
    endfunction

    function bit packet_may_branch(bit [255:0] data);
      case (data[3:0])
        PKT_RTS: begin
          foreach (rx_pending[i])
            if (rx_pending[i].data[3:0] != OP_SEND && rx_pending[i].data[23:16] == data[39:32]) return 1;
          return 0;
        end
        PKT_CTS: begin
          bit [8:0] s = data[24:16];
          if (tx[s].closing || (tx[s].open && tx[s].granted == tx[s].length)) return 1;
          if (!tx[s].open)
            foreach (tx_pending[i])
              if (tx_pending[i].data[24:16] == s) return 1;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    // A command error shown before the world took its command in: the block
    // has then served that command and every one before it.
    function void catch_up(int source);
      if (source == SRC_COMMAND_ERROR)
        while (command_error_queue.size() == 0 && rx_pending.size() != 0) apply_rx_command(rx_pending.pop_front());
      else
        while (send_error_queue.size() == 0 && tx_pending.size() != 0) apply_send(tx_pending.pop_front());
    endfunction

    // Commands past their deadline take effect before any packet of this cycle
    function void tick(bit [31:0] cycle);
      while (rx_pending.size() != 0 && rx_pending[0].deadline < cycle)
        apply_rx_command(rx_pending.pop_front());
      while (tx_pending.size() != 0 && tx_pending[0].deadline < cycle)
        apply_send(tx_pending.pop_front());
    endfunction

    function void command(bit [127:0] data, bit [31:0] cycle, bit [31:0] deadline);
      command_t item;
      item.data = data;
      item.cycle = cycle;
      item.deadline = deadline;
      if (data[3:0] == OP_SEND) tx_pending.push_back(item);
      else rx_pending.push_back(item);
    endfunction

    function void packet(bit [255:0] data, bit [31:0] cycle);
      case (data[3:0])
        PKT_RTS: rts(data, cycle);
        PKT_CTS: cts(data, cycle);
        PKT_CFG_WR: config_write(data, cycle);
        PKT_CFG_RD: config_read(data, cycle);
        default: count(CNT_UNKNOWN_PACKETS, cycle);
      endcase
    endfunction

    // Outputs

    function bit take_cts_out(bit [255:0] data);
      if (cts_queue.size() == 0) begin
        why = "no CTS is owed";
        return 0;
      end
      if (data != cts_queue[0].data) begin
        why = $sformatf("expected %s", describe_cts_out(cts_queue[0].data));
        return 0;
      end
      void'(cts_queue.pop_front());
      return 1;
    endfunction

    function bit take_put(bit [255:0] data, output put_expect_t matched);
      bit [8:0] s = data[24:16];
      matched = '0;
      if (put_queue[s].size() == 0) begin
        why = $sformatf("no put is owed for context %0d", s);
        return 0;
      end
      if (data != put_queue[s][0].data) begin
        why = $sformatf("expected %s", describe_put(put_queue[s][0].data));
        return 0;
      end
      matched = put_queue[s].pop_front();
      puts_outstanding--;
      if (data[4]) begin
        cpl_expect_t done_item = '0;
        done_item.data = make_completion(CPL_MSG_DONE, 0, {3'd0, s}, tx[s].tag, tx[s].length);
        tx[s].closing = 1;
        done_queue.push_back(done_item);
      end
      return 1;
    endfunction

    function bit completion_matches(cpl_expect_t expect_item, bit [63:0] data);
      bit [63:0] seen = data;
      bit [63:0] wanted = expect_item.data;
      if (expect_item.has_alternative && seen[7:4] == expect_item.alternative_status) seen[7:4] = wanted[7:4];
      if (expect_item.ranged) begin
        if (seen[63:32] < expect_item.low || seen[63:32] > expect_item.high) return 0;
        seen[63:32] = wanted[63:32];
      end
      return seen == wanted;
    endfunction

    function bit take_from(ref cpl_expect_t expected[$], input bit [63:0] data, input string name);
      if (expected.size() == 0) begin
        why = {"no ", name, " is owed"};
        return 0;
      end
      if (!completion_matches(expected[0], data)) begin
        why = {"expected ", describe_expected_completion(expected[0])};
        return 0;
      end
      return 1;
    endfunction

    function bit take_completion(bit [63:0] data, int source);
      case (source)
        SRC_DONE: begin
          bit [8:0] s = data[16:8];
          if (!take_from(done_queue, data, "MSG_DONE")) return 0;
          void'(done_queue.pop_front());
          tx[s].open = 0;
          tx[s].closing = 0;
          if (tx[s].deferred) begin
            tx[s].deferred = 0;
            if (tx[s].deferred_opens) open_context(tx[s].deferred_command);
            else send_error(tx[s].deferred_command, ERR_CLASS_DISABLED, tx[s].deferred_cycle, tx[s].deferred_cycle);
          end
        end
        // GRANT completions and SEND errors share a source, but a SEND may
        // pass a CTS that waits for a slot and may itself wait behind other
        // commands without bound, so only the order within each is fixed.
        SRC_GRANT: begin
          if (!take_from(grant_queue, data, "GRANT")) return 0;
          void'(grant_queue.pop_front());
        end
        SRC_SEND_ERROR: begin
          if (!take_from(send_error_queue, data, "SEND error")) return 0;
          void'(send_error_queue.pop_front());
        end
        SRC_COMMAND_ERROR: begin
          if (!take_from(command_error_queue, data, "command error")) return 0;
          void'(command_error_queue.pop_front());
        end
        default: begin
          if (!take_from(config_queue, data, "CFG_READ")) return 0;
          void'(config_queue.pop_front());
        end
      endcase
      return 1;
    endfunction

  endclass

  // The set of worlds that still agree with the ports
  class rpe_scoreboard;

    rpe_world   worlds[$];
    bit [3:0]   tag_opcode[4096];
    int         errors;
    string      message;
    int         most_worlds;
    bit [31:0]  last_deadline;
    int         rx_wait = COMMAND_WAIT;
    int         send_wait = SEND_WAIT;

    localparam int STEP_TICK = 0;
    localparam int STEP_COMMAND = 1;
    localparam int STEP_PACKET = 2;
    localparam int STEP_CATCH_UP = 3;

    function new();
      errors = 0;
      message = "";
      most_worlds = 1;
      reset();
    endfunction

    function void reset();
      rpe_world fresh = new();
      worlds.delete();
      worlds.push_back(fresh);
      foreach (tag_opcode[i]) tag_opcode[i] = 0;
      last_deadline = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (message == "") message = text;
    endfunction

    function void run_step(rpe_world world, int step, bit [255:0] data, bit [31:0] cycle);
      case (step)
        STEP_TICK: world.tick(cycle);
        STEP_COMMAND: world.command(data[127:0], cycle, data[159:128]);
        STEP_CATCH_UP: world.catch_up(int'(data[3:0]));
        default: world.packet(data, cycle);
      endcase
    endfunction

    // Run one step in every world, and a replay on a copy for each choice
    // that a world noted
    function void step(int step_kind, bit [255:0] data, bit [31:0] cycle);
      rpe_world next[$];
      foreach (worlds[i]) begin
        rpe_world world = worlds[i];
        rpe_world snapshot = null;
        bit [63:0] pending[$];
        if ((step_kind == STEP_TICK && world.tick_may_branch(cycle)) ||
            (step_kind == STEP_PACKET && world.packet_may_branch(data)) ||
            (step_kind == STEP_CATCH_UP && world.tx_pending.size() != 0))
          snapshot = world.copy();
        world.begin_step('0);
        run_step(world, step_kind, data, cycle);
        next.push_back(world);
        pending = world.alternatives;
        while (pending.size() != 0) begin
          bit [63:0] choice = pending.pop_front();
          rpe_world twin;
          if (snapshot == null) begin
            fail($sformatf("cycle %0d: a step offered a choice that the bench did not foresee", cycle));
            break;
          end
          twin = snapshot.copy();
          twin.begin_step(choice);
          run_step(twin, step_kind, data, cycle);
          foreach (twin.alternatives[j]) pending.push_back(twin.alternatives[j]);
          next.push_back(twin);
        end
      end
      if (next.size() > worlds.size()) begin
        worlds = next;
        merge();
      end
      else worlds = next;
      if (worlds.size() > most_worlds) most_worlds = worlds.size();
      if (worlds.size() > MAX_WORLDS) begin
        fail($sformatf("cycle %0d: more than %0d allowed orders are open at once", cycle, MAX_WORLDS));
        worlds = worlds[0:MAX_WORLDS-1];
      end
    endfunction

    function void merge();
      rpe_world distinct[$];
      foreach (worlds[i]) begin
        bit seen = 0;
        foreach (distinct[j])
          if (distinct[j].same_as(worlds[i])) begin
            seen = 1;
            break;
          end
        if (!seen) distinct.push_back(worlds[i]);
      end
      worlds = distinct;
    endfunction

    function void tick(bit [31:0] cycle);
      step(STEP_TICK, '0, cycle);
    endfunction

    function void stall(bit [31:0] cycle);
      bit pending = 0;
      foreach (worlds[i]) begin
        if (worlds[i].rx_pending.size() != 0 || worlds[i].tx_pending.size() != 0) pending = 1;
        worlds[i].stall(cycle, rx_wait, send_wait);
      end
      if (pending && last_deadline < cycle + 32'(send_wait)) last_deadline = cycle + 32'(send_wait);
    endfunction

    // Commands are served in order, so one waits for those ahead of it too
    function void command(bit [127:0] data, bit [31:0] cycle);
      int wait_cycles = data[3:0] == OP_SEND ? send_wait : rx_wait;
      bit [31:0] start = last_deadline > cycle ? last_deadline : cycle;
      last_deadline = start + 32'(wait_cycles);
      tag_opcode[data[15:4]] = data[3:0];
      step(STEP_COMMAND, {96'd0, last_deadline, data}, cycle);
    endfunction

    function packet_note_t packet(bit [255:0] data, bit [31:0] cycle);
      packet_note_t note = '0;
      int puts_before = worlds[0].puts_outstanding;
      int own = worlds[0].put_queue[data[24:16]].size();
      int size_before = worlds.size();
      step(STEP_PACKET, data, cycle);
      note.certain = worlds.size() == 1 && size_before == 1;
      if (data[3:0] == PKT_CTS) begin
        note.puts = 32'(worlds[0].puts_outstanding - puts_before);
        note.window_queued = note.puts != 0;
        note.isolated = puts_before == 0 && own == 0;
      end
      return note;
    endfunction

    function void keep(rpe_world survivors[$], string port, string seen, bit [31:0] cycle);
      if (survivors.size() == 0)
        fail($sformatf("cycle %0d: %s showed %s, but %s", cycle, port, seen, worlds[0].why));
      else worlds = survivors;
    endfunction

    function void cts_out(bit [255:0] data, bit [31:0] cycle);
      rpe_world survivors[$];
      foreach (worlds[i])
        if (worlds[i].take_cts_out(data)) survivors.push_back(worlds[i]);
      keep(survivors, "cts_out", describe_cts_out(data), cycle);
    endfunction

    function put_expect_t put_out(bit [255:0] data, bit [31:0] cycle);
      rpe_world survivors[$];
      put_expect_t matched, first_found;
      first_found = '0;
      foreach (worlds[i])
        if (worlds[i].take_put(data, matched)) begin
          if (survivors.size() == 0) first_found = matched;
          survivors.push_back(worlds[i]);
        end
      keep(survivors, "put_out", describe_put(data), cycle);
      return first_found;
    endfunction

    function int source_of(bit [63:0] data);
      case (data[3:0])
        CPL_MSG_DONE: return SRC_DONE;
        CPL_GRANT: return SRC_GRANT;
        CPL_CFG_READ: return SRC_CONFIG;
        CPL_CMD_ERROR: return tag_opcode[data[31:20]] == OP_SEND ? SRC_SEND_ERROR : SRC_COMMAND_ERROR;
        default: return -1;
      endcase
    endfunction

    function void cpl_out(bit [63:0] data, bit [31:0] cycle);
      rpe_world survivors[$];
      int source = source_of(data);
      if (source < 0) begin
        fail($sformatf("cycle %0d: cpl_out showed %s, an unknown kind", cycle, describe_completion(data)));
        return;
      end
      if (source == SRC_COMMAND_ERROR || source == SRC_SEND_ERROR) step(STEP_CATCH_UP, 256'(source), cycle);
      foreach (worlds[i])
        if (worlds[i].take_completion(data, source)) survivors.push_back(worlds[i]);
      keep(survivors, "cpl_out", describe_completion(data), cycle);
    endfunction

    function bit idle();
      foreach (worlds[i])
        if (worlds[i].idle()) return 1;
      return 0;
    endfunction

    // At the end of a test only worlds that owe nothing may stand
    function void finish(string test_name);
      rpe_world survivors[$];
      foreach (worlds[i])
        if (worlds[i].complete()) survivors.push_back(worlds[i]);
      if (survivors.size() == 0)
        fail($sformatf("%s ended with outputs still owed:%s", test_name, worlds[0].owed()));
      else worlds = survivors;
    endfunction

    function string owed();
      return worlds[0].owed();
    endfunction

    function bit [16:0] quantum(int traffic_class);
      return worlds[0].quantum[traffic_class];
    endfunction

    function int outstanding_puts(bit [8:0] sctx);
      return worlds[0].put_queue[sctx].size();
    endfunction

    // Whether some history still holds a SEND for the context
    function bit send_pending(bit [8:0] sctx);
      foreach (worlds[w])
        foreach (worlds[w].tx_pending[i])
          if (worlds[w].tx_pending[i].data[24:16] == sctx) return 1;
      return 0;
    endfunction

    // Whether a receive context has a command waiting or an RTS not yet answered
    function bit receive_busy(bit [7:0] rctx);
      foreach (worlds[w]) begin
        foreach (worlds[w].rx_pending[i])
          if (worlds[w].rx_pending[i].data[23:16] == rctx) return 1;
        foreach (worlds[w].cts_queue[i])
          if (worlds[w].cts_queue[i].data[39:32] == rctx) return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
