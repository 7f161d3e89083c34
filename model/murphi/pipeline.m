-- Context pipelines, cycle by cycle

-- One edge rule is one clock edge. The receive and the send pipeline share no
-- state, so each has its own start state and the two are checked side by side
-- rather than as a product. A receive operation writes its row back at edge
-- 5 whether it changed it or not, the worst case for a read on that edge. A
-- send operation writes only when it is accepted, so the send stage after the
-- write edge and the shadow hold only writes.
--
-- Sizes are cut to keep the run short: every RTS asks for more than a buffer
-- holds, every POST brings a buffer of BUFFER_MAX bytes, every CREDIT returns
-- one byte, and every SEND is LENGTH_MAX bytes long. Bytes asked, ZERO_ASK,
-- window 0 and buffers of other lengths are left to the message model. The
-- grant-queue ring, its prefetch and the reads in flight form one queue in
-- front of the head, and the arbiter may pick any slot with a head, or none.

const
  CONTEXTS : 2;
  WAIT_LIMIT : 8;

  BUFFER_MAX : 2;
  CREDIT_MAX : 2;
  POSTS : 2;

  SLOTS : 2;
  RING : 1;
  LENGTH_MAX : 2;

type
  Pipeline : enum { RECEIVE_PIPELINE, SEND_PIPELINE };
  Context : scalarset(CONTEXTS);
  Wait : 0..WAIT_LIMIT;
  Small : 0..4;

  -- receive side
  Side : 0..1;
  BufferLength : 1..BUFFER_MAX;
  BufferByte : 0..BUFFER_MAX-1;
  Credit : 0..CREDIT_MAX;
  Region : 0..POSTS-1;
  RegionCount : 0..POSTS;

  Buffer : record
    posted : boolean;
    base : Region;
    length : BufferLength;
  end;

  ReceiveRow : record
    credit : Credit;
    buffer : array [Side] of Buffer;
    current : Side;
    used : BufferByte;
  end;

  ReceiveKind : enum { RTS, POST, CREDIT };

  ReceiveOp : record
    kind : ReceiveKind;
    context : Context;
    region : Region;
  end;

  ReceiveStage : record
    valid : boolean;
    op : ReceiveOp;
    row : ReceiveRow;
  end;

  ReceiveCommand : record
    valid : boolean;
    op : ReceiveOp;
    waited : Wait;
  end;

  -- send side
  Slot : scalarset(SLOTS);
  Length : 1..LENGTH_MAX;
  Granted : 0..LENGTH_MAX;
  Occupancy : 0..RING+1;

  SendRow : record
    length : Length;
    granted : Granted;
  end;

  SendKind : enum { CTS, SEND };

  SendOp : record
    kind : SendKind;
    context : Context;
    amount : Length;
    slot : Slot;
  end;

  SendStage : record
    valid : boolean;
    op : SendOp;
    row : SendRow;
  end;

  SendCommand : record
    valid : boolean;
    op : SendOp;
    waited : Wait;
  end;

  Window : record
    offset : 0..LENGTH_MAX-1;
    length : Length;
    last : boolean;
  end;

  SlotState : record
    valid : boolean;
    tag : Context;
    reserved : Occupancy;
    head_valid : boolean;
    head : Window;
    done : 0..LENGTH_MAX-1;
    ring : array [0..RING-1] of Window;
    count : 0..RING;
  end;

  Pick : record
    valid : boolean;
    slot : Slot;
  end;

var
  pipeline : Pipeline;

  -- receive pipeline: read at edge 2, compute after edge 3, write at edge 5
  receive_memory : array [Context] of ReceiveRow;
  receive_written : array [Context] of boolean;
  receive_stage2 : ReceiveStage;
  receive_stage3 : ReceiveStage;
  receive_stage4 : ReceiveStage;
  receive_stage5 : ReceiveStage;
  receive_shadow : ReceiveStage;
  receive_command : ReceiveCommand;
  next_region : RegionCount;
  receive_latest : array [Context] of ReceiveRow;
  claimed : array [Region] of array [BufferByte] of boolean;

  -- send pipeline: lookup and read at edge 3, compute after edge 4, write at edge 5
  send_memory : array [Context] of SendRow;
  send_open : array [Context] of boolean;
  send_entry : SendStage;
  send_stage3 : SendStage;
  send_stage4 : SendStage;
  send_stage5 : SendStage;
  send_shadow : SendStage;
  send_command : SendCommand;
  slot : array [Slot] of SlotState;
  send_latest : array [Context] of SendRow;
  issued : array [Context] of Granted;

function smaller(a : Small; b : Small) : Small;
begin
  if a < b then return a; else return b; end;
end;

-- Receive pipeline

function receive_reset_row() : ReceiveRow;
var row : ReceiveRow;
begin
  row.credit := 0;
  row.current := 0;
  row.used := 0;
  for s : Side do
    row.buffer[s].posted := false;
    undefine row.buffer[s].base;
    undefine row.buffer[s].length;
  end;
  return row;
end;

function same_receive_row(a : ReceiveRow; b : ReceiveRow) : boolean;
begin
  if a.credit != b.credit | a.current != b.current | a.used != b.used then
    return false;
  end;
  for s : Side do
    if a.buffer[s].posted != b.buffer[s].posted then return false; end;
    if a.buffer[s].posted then
      if a.buffer[s].base != b.buffer[s].base | a.buffer[s].length != b.buffer[s].length then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_receive_stage(var stage : ReceiveStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure receive_operate(var row : ReceiveRow; op : ReceiveOp);
var side : Side;
    window : 0..BUFFER_MAX;
begin
  switch op.kind
  case RTS:
    alias current : row.buffer[row.current] do
      if current.posted & row.credit > 0 then
        window := smaller(current.length - row.used, row.credit);

        -- claim the window's bytes
        for j : BufferByte do
          if j < window then
            assert !claimed[current.base][row.used + j] "receive buffer byte granted twice";
            claimed[current.base][row.used + j] := true;
          end;
        end;

        row.credit := row.credit - window;
        if row.used + window = current.length then
          current.posted := false;
          undefine current.base;
          undefine current.length;
          row.current := 1 - row.current;
          row.used := 0;
        else
          row.used := row.used + window;
        end;
      end;
    end;

  case POST:
    side := row.current;
    if row.buffer[side].posted then side := 1 - side; end;
    if !row.buffer[side].posted then
      row.buffer[side].posted := true;
      row.buffer[side].base := op.region;
      row.buffer[side].length := BUFFER_MAX;
    end;

  case CREDIT:
    row.credit := smaller(row.credit + 1, CREDIT_MAX);
  end;
end;

procedure receive_edge(packet : ReceiveStage);
var row : ReceiveRow;
    entering : ReceiveStage;
    forced : boolean;
begin
  -- forward into stage 3 and compute
  if receive_stage3.valid then
    alias op : receive_stage3.op do
      if receive_stage4.valid & receive_stage4.op.context = op.context then
        row := receive_stage4.row;
      elsif receive_stage5.valid & receive_stage5.op.context = op.context then
        row := receive_stage5.row;
      elsif receive_shadow.valid & receive_shadow.op.context = op.context then
        row := receive_shadow.row;
      else
        row := receive_stage3.row;
      end;
      assert !isundefined(row.credit) "receive operation used read data older than the pipeline";
      assert same_receive_row(row, receive_latest[op.context]) "receive operation saw a stale context";
      receive_operate(row, op);
      receive_latest[op.context] := row;
    end;
  end;

  -- choose the operation for edge 2
  forced := receive_command.valid & receive_command.waited = WAIT_LIMIT;
  if packet.valid & !forced then
    entering := packet;
    if receive_command.valid then
      receive_command.waited := receive_command.waited + 1;
    end;
  elsif receive_command.valid then
    clear_receive_stage(entering);
    entering.valid := true;
    entering.op := receive_command.op;
    undefine receive_command;
    receive_command.valid := false;
  else
    clear_receive_stage(entering);
  end;

  -- read at edge 2
  -- The data is left undefined where a newer row is in flight, because
  -- forwarding must replace it, so a missed forward reads an undefined value.
  if entering.valid then
    alias context : entering.op.context do
      if receive_stage2.valid & receive_stage2.op.context = context
         | receive_stage3.valid & receive_stage3.op.context = context
         | receive_stage4.valid & receive_stage4.op.context = context then
        undefine entering.row;
      elsif !receive_written[context] then
        entering.row := receive_reset_row();
      else
        entering.row := receive_memory[context];
      end;
    end;
  end;

  -- write at edge 5
  if receive_stage4.valid then
    receive_memory[receive_stage4.op.context] := receive_stage4.row;
    receive_written[receive_stage4.op.context] := true;
  end;

  -- advance the stages, keeping only context and row past the compute
  receive_shadow := receive_stage5;
  receive_stage5 := receive_stage4;
  receive_stage4 := receive_stage3;
  if receive_stage4.valid then
    receive_stage4.row := row;
    undefine receive_stage4.op.kind;
    undefine receive_stage4.op.region;
  end;
  receive_stage3 := receive_stage2;
  receive_stage2 := entering;
end;

procedure receive_host(kind : ReceiveKind; context : Context);
begin
  receive_command.valid := true;
  receive_command.waited := 0;
  receive_command.op.kind := kind;
  receive_command.op.context := context;
  if kind = POST then
    receive_command.op.region := next_region;
    next_region := next_region + 1;
  end;
end;

-- Send pipeline

procedure clear_send_stage(var stage : SendStage);
begin
  undefine stage;
  stage.valid := false;
end;

function reservations_in_flight(s : Slot) : Occupancy;
var count : Occupancy;
begin
  count := 0;
  if send_stage3.valid & send_stage3.op.kind = CTS then
    if send_stage3.op.slot = s then count := count + 1; end;
  end;
  if send_stage4.valid & send_stage4.op.kind = CTS then
    if send_stage4.op.slot = s then count := count + 1; end;
  end;
  return count;
end;

function slot_room(s : Slot) : boolean;
begin
  return (slot[s].head_valid ? 1 : 0) + slot[s].count + slot[s].reserved < RING + 1;
end;

procedure release_if_empty(s : Slot);
begin
  if slot[s].valid & !slot[s].head_valid & slot[s].count = 0 & slot[s].reserved = 0 then
    undefine slot[s];
    slot[s].valid := false;
  end;
end;

procedure push_window(s : Slot; window : Window);
begin
  assert slot[s].valid "window pushed to a free slot";
  assert slot[s].reserved > 0 "window pushed without a reservation";
  slot[s].reserved := slot[s].reserved - 1;
  if !slot[s].head_valid then
    slot[s].head_valid := true;
    slot[s].head := window;
    slot[s].done := 0;
  else
    assert slot[s].count < RING "grant queue ring overfilled";
    slot[s].ring[slot[s].count] := window;
    slot[s].count := slot[s].count + 1;
  end;
end;

procedure issue_put(s : Slot);
var context : Context;
    offset : Granted;
begin
  context := slot[s].tag;
  offset := slot[s].head.offset + slot[s].done;
  assert send_open[context] "put for a closed send context";
  assert offset = issued[context] "put out of message order";
  assert offset < send_latest[context].granted "put of bytes not granted";
  issued[context] := issued[context] + 1;

  if slot[s].done + 1 < slot[s].head.length then
    slot[s].done := slot[s].done + 1;
  else
    -- MSG_DONE closes the context
    if slot[s].head.last then
      assert issued[context] = send_latest[context].length "last put before the message's end";
      send_open[context] := false;
    end;

    -- load the next window
    if slot[s].count > 0 then
      slot[s].head := slot[s].ring[0];
      slot[s].done := 0;
      for i : 0..RING-1 do
        if i + 1 < slot[s].count then slot[s].ring[i] := slot[s].ring[i + 1]; end;
      end;
      slot[s].count := slot[s].count - 1;
      undefine slot[s].ring[slot[s].count];
    else
      slot[s].head_valid := false;
      undefine slot[s].head;
      undefine slot[s].done;
    end;
  end;
end;

procedure send_edge(packet : SendStage; pick : Pick);
var row : SendRow;
    writes : boolean;
    window : Window;
    open : array [Context] of boolean;
    room : boolean;
    hit : boolean;
    chosen : Slot;
    forced : boolean;
    take_cts : boolean;
    take_send : boolean;
    entering : SendStage;
begin
  open := send_open;

  -- look up and allocate for the CTS at the entry
  hit := false;
  room := false;
  undefine chosen;
  if send_entry.valid then
    for s : Slot do
      if slot[s].valid & slot[s].tag = send_entry.op.context then
        hit := true;
        chosen := s;
      end;
    end;
    if hit then
      room := slot_room(chosen);
    else
      for s : Slot do
        if !slot[s].valid & !room then
          room := true;
          chosen := s;
        end;
      end;
    end;
  end;

  -- choose the operation for edge 3, a CTS before a SEND unless the SEND is forced
  forced := send_command.valid & send_command.waited = WAIT_LIMIT;
  take_cts := send_entry.valid & room & !forced;
  take_send := send_command.valid & !take_cts;

  -- put out one piece of the picked slot
  if pick.valid then
    issue_put(pick.slot);
  end;

  -- forward into stage 4, compute and write back
  writes := false;
  if send_stage4.valid then
    alias op : send_stage4.op do
      if send_stage5.valid & send_stage5.op.context = op.context then
        row := send_stage5.row;
      elsif send_shadow.valid & send_shadow.op.context = op.context then
        row := send_shadow.row;
      else
        row := send_stage4.row;
      end;

      switch op.kind
      case SEND:
        -- CONTEXT_OPEN leaves the row alone
        if !open[op.context] then
          row.length := op.amount;
          row.granted := 0;
          writes := true;
          send_open[op.context] := true;
          send_latest[op.context] := row;
          issued[op.context] := 0;
        end;

      case CTS:
        if open[op.context] then
          assert !isundefined(row.granted) "CTS used read data older than the pipeline";
          assert row = send_latest[op.context] "CTS saw a stale send context";
        end;
        if !open[op.context] | op.amount > row.length - row.granted then
          -- CTS_CLOSED or CTS_OVERRUN gives the reservation back
          assert slot[op.slot].valid "reservation returned to a free slot";
          slot[op.slot].reserved := slot[op.slot].reserved - 1;
        else
          window.offset := row.granted;
          window.length := op.amount;
          window.last := row.granted + op.amount = row.length;
          row.granted := row.granted + op.amount;
          writes := true;
          send_latest[op.context] := row;
          push_window(op.slot, window);
        end;
      end;
    end;
  end;

  -- take the operation, with a ring entry reserved for a CTS
  clear_send_stage(entering);
  if take_cts then
    if !hit then
      slot[chosen].valid := true;
      slot[chosen].tag := send_entry.op.context;
      slot[chosen].reserved := 0;
      slot[chosen].head_valid := false;
      slot[chosen].count := 0;
    end;
    slot[chosen].reserved := slot[chosen].reserved + 1;
    entering := send_entry;
    entering.op.slot := chosen;
    clear_send_stage(send_entry);
  end;
  if take_send then
    entering.valid := true;
    entering.op := send_command.op;
    undefine send_command;
    send_command.valid := false;
  elsif send_command.valid then
    send_command.waited := send_command.waited + 1;
  end;

  for s : Slot do
    release_if_empty(s);
  end;

  -- read at edge 3, skipped for a closed context and undefined on a write
  if entering.valid then
    alias context : entering.op.context do
      if !open[context] | writes & send_stage4.op.context = context then
        undefine entering.row;
      else
        entering.row := send_memory[context];
      end;
    end;
  end;

  -- write at edge 5
  if writes then
    send_memory[send_stage4.op.context] := row;
  end;

  -- advance the stages, keeping the last two writes for forwarding
  send_shadow := send_stage5;
  clear_send_stage(send_stage5);
  if writes then
    send_stage5.valid := true;
    send_stage5.op.context := send_stage4.op.context;
    send_stage5.row := row;
  end;
  send_stage4 := send_stage3;
  send_stage3 := entering;

  -- accept a packet, except in a forced cycle
  if !send_entry.valid & packet.valid & !forced then
    send_entry := packet;
  end;
end;

-- Start states

procedure undefine_receive();
begin
  undefine receive_memory;
  undefine receive_written;
  undefine receive_stage2;
  undefine receive_stage3;
  undefine receive_stage4;
  undefine receive_stage5;
  undefine receive_shadow;
  undefine receive_command;
  undefine next_region;
  undefine receive_latest;
  undefine claimed;
end;

procedure undefine_send();
begin
  undefine send_memory;
  undefine send_open;
  undefine send_entry;
  undefine send_stage3;
  undefine send_stage4;
  undefine send_stage5;
  undefine send_shadow;
  undefine send_command;
  undefine slot;
  undefine send_latest;
  undefine issued;
end;

startstate "receive pipeline after reset"
begin
  pipeline := RECEIVE_PIPELINE;
  undefine_send();
  undefine receive_memory;
  for c : Context do
    receive_written[c] := false;
    receive_latest[c] := receive_reset_row();
  end;
  clear_receive_stage(receive_stage2);
  clear_receive_stage(receive_stage3);
  clear_receive_stage(receive_stage4);
  clear_receive_stage(receive_stage5);
  clear_receive_stage(receive_shadow);
  undefine receive_command;
  receive_command.valid := false;
  next_region := 0;
  for r : Region do
    for b : BufferByte do claimed[r][b] := false; end;
  end;
end;

startstate "send pipeline after reset"
begin
  pipeline := SEND_PIPELINE;
  undefine_receive();
  undefine send_memory;
  undefine send_latest;
  undefine issued;
  for c : Context do send_open[c] := false; end;
  clear_send_stage(send_entry);
  clear_send_stage(send_stage3);
  clear_send_stage(send_stage4);
  clear_send_stage(send_stage5);
  clear_send_stage(send_shadow);
  undefine send_command;
  send_command.valid := false;
  for s : Slot do
    undefine slot[s];
    slot[s].valid := false;
  end;
end;

-- Receive edges and host commands

ruleset c : Context do
  rule "receive edge with RTS"
    pipeline = RECEIVE_PIPELINE
  ==>
  var packet : ReceiveStage;
  begin
    clear_receive_stage(packet);
    packet.valid := true;
    packet.op.kind := RTS;
    packet.op.context := c;
    receive_edge(packet);
  end;
end;

rule "receive edge"
  pipeline = RECEIVE_PIPELINE
==>
var packet : ReceiveStage;
begin
  clear_receive_stage(packet);
  receive_edge(packet);
end;

ruleset c : Context do
  rule "host POST"
    pipeline = RECEIVE_PIPELINE & !receive_command.valid & next_region < POSTS
  ==>
  begin
    receive_host(POST, c);
  end;

  rule "host CREDIT"
    pipeline = RECEIVE_PIPELINE & !receive_command.valid
  ==>
  begin
    receive_host(CREDIT, c);
  end;
end;

-- Send edges and host commands

ruleset c : Context; w : Length; s : Slot do
  rule "send edge with CTS and put"
    pipeline = SEND_PIPELINE & slot[s].valid & slot[s].head_valid
  ==>
  var packet : SendStage;
      pick : Pick;
  begin
    clear_send_stage(packet);
    packet.valid := true;
    packet.op.kind := CTS;
    packet.op.context := c;
    packet.op.amount := w;
    pick.valid := true;
    pick.slot := s;
    send_edge(packet, pick);
  end;
end;

ruleset c : Context; w : Length do
  rule "send edge with CTS"
    pipeline = SEND_PIPELINE
  ==>
  var packet : SendStage;
      pick : Pick;
  begin
    clear_send_stage(packet);
    packet.valid := true;
    packet.op.kind := CTS;
    packet.op.context := c;
    packet.op.amount := w;
    undefine pick;
    pick.valid := false;
    send_edge(packet, pick);
  end;
end;

ruleset s : Slot do
  rule "send edge with put"
    pipeline = SEND_PIPELINE & slot[s].valid & slot[s].head_valid
  ==>
  var packet : SendStage;
      pick : Pick;
  begin
    clear_send_stage(packet);
    pick.valid := true;
    pick.slot := s;
    send_edge(packet, pick);
  end;
end;

rule "send edge"
  pipeline = SEND_PIPELINE
==>
var packet : SendStage;
    pick : Pick;
begin
  clear_send_stage(packet);
  undefine pick;
  pick.valid := false;
  send_edge(packet, pick);
end;

ruleset c : Context do
  rule "host SEND"
    pipeline = SEND_PIPELINE & !send_command.valid
  ==>
  begin
    send_command.valid := true;
    send_command.waited := 0;
    send_command.op.kind := SEND;
    send_command.op.context := c;
    send_command.op.amount := LENGTH_MAX;
    undefine send_command.op.slot;
  end;
end;

-- Properties

invariant "one slot for each message"
  pipeline = SEND_PIPELINE ->
    forall s : Slot do forall t : Slot do
      (s != t & slot[s].valid & slot[t].valid) -> slot[s].tag != slot[t].tag
    end end;

invariant "every reservation belongs to a CTS in flight"
  pipeline = SEND_PIPELINE ->
    forall s : Slot do slot[s].valid -> slot[s].reserved = reservations_in_flight(s) end;

invariant "an empty head means an empty ring"
  pipeline = SEND_PIPELINE ->
    forall s : Slot do (slot[s].valid & !slot[s].head_valid) -> slot[s].count = 0 end;

liveness "the pipelines drain and every slot is released"
  pipeline = RECEIVE_PIPELINE
  | (!send_entry.valid & !send_stage3.valid & !send_stage4.valid
     & !send_command.valid & forall s : Slot do !slot[s].valid end);
