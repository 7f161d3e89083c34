-- Rendezvous message protocol

-- Two messages from one sending engine meet on one receive context. A put
-- stands for one byte (the 4096-byte cut is a one-byte cut here), and each
-- POST brings a fresh buffer region so that a byte granted twice shows.
-- Because no region is reused, a put is checked against its grant when it is
-- issued, and its flight through the network is left out.

const
  MESSAGES : 2;
  LENGTH_MAX : 3;
  BUFFER_MAX : 2;
  CREDIT_STEP : 2;
  REGIONS : MESSAGES * LENGTH_MAX;
  CREDIT_MAX : MESSAGES * LENGTH_MAX + CREDIT_STEP - 1;

type
  Message : scalarset(MESSAGES);
  Bytes : 0..LENGTH_MAX;
  Length : 1..LENGTH_MAX;
  MessageByte : 0..LENGTH_MAX-1;
  WindowBytes : 0..BUFFER_MAX;
  BufferLength : 1..BUFFER_MAX;
  BufferByte : 0..BUFFER_MAX-1;
  Side : 0..1;
  Region : 0..REGIONS-1;
  RegionCount : 0..REGIONS;
  Credit : 0..CREDIT_MAX;
  Total : 0..REGIONS + BUFFER_MAX;

  -- OK in a GRANT completion reads as PARTIAL
  Status : enum { OK, NO_BUFFER, NO_CREDIT };

  Buffer : record
    posted : boolean;
    region : Region;
    length : BufferLength;
  end;

  ReceiveContext : record
    credit : Credit;
    buffer : array [Side] of Buffer;
    current : Side;
    used : BufferByte;
  end;

  Window : record
    offset : MessageByte;
    length : BufferLength;
    region : Region;
    start : BufferByte;
    last : boolean;
  end;

  SendContext : record
    open : boolean;
    length : Length;
    granted : Bytes;
    queue : array [MessageByte] of Window;
    count : Bytes;
    done : BufferByte;
  end;

  Rts : record
    valid : boolean;
    asked : Bytes;
  end;

  Cts : record
    valid : boolean;
    status : Status;
    window : WindowBytes;
    region : Region;
    start : BufferByte;
  end;

  Grant : record
    valid : boolean;
    status : Status;
    granted : Bytes;
  end;

  Location : record
    region : Region;
    byte : BufferByte;
  end;

  -- RETRY: an RTS is owed; WAITING: RTS sent, no completion yet
  Phase : enum { IDLE, RETRY, WAITING, FINISHED };

var
  receive : ReceiveContext;
  send : array [Message] of SendContext;

  rts : array [Message] of Rts;
  cts : array [Message] of Cts;
  grant : array [Message] of Grant;
  msg_done : array [Message] of boolean;

  command : array [Message] of boolean;
  phase : array [Message] of Phase;
  length : array [Message] of Length;
  known : array [Message] of Bytes;
  posted_total : Total;
  credit_total : Total;
  next_region : RegionCount;

  claimed : array [Region] of array [BufferByte] of boolean;
  location : array [Message] of array [MessageByte] of Location;
  issued : array [Message] of Bytes;
  written : array [Message] of array [MessageByte] of boolean;

function smaller(a : Credit; b : Credit) : Credit;
begin
  if a < b then return a; else return b; end;
end;

function sent_total() : Total;
var total : Total;
begin
  total := 0;
  for m : Message do
    if phase[m] != IDLE then total := total + length[m]; end;
  end;
  return total;
end;

startstate "reset"
begin
  receive.credit := 0;
  receive.current := 0;
  receive.used := 0;
  for s : Side do
    receive.buffer[s].posted := false;
    undefine receive.buffer[s].region;
    undefine receive.buffer[s].length;
  end;

  for m : Message do
    undefine send[m];
    send[m].open := false;
    rts[m].valid := false;
    undefine rts[m].asked;
    undefine cts[m];
    cts[m].valid := false;
    undefine grant[m];
    grant[m].valid := false;
    msg_done[m] := false;
    command[m] := false;
    phase[m] := IDLE;
    undefine length[m];
    undefine known[m];
    undefine issued[m];
    for k : MessageByte do
      undefine location[m][k];
      written[m][k] := false;
    end;
  end;

  posted_total := 0;
  credit_total := 0;
  next_region := 0;
  for r : Region do
    for b : BufferByte do claimed[r][b] := false; end;
  end;
end;

-- Sending host

ruleset m : Message; n : Length do
  rule "host SEND"
    phase[m] = IDLE
  ==>
  begin
    length[m] := n;
    known[m] := 0;
    issued[m] := 0;
    command[m] := true;
    phase[m] := RETRY;
  end;
end;

ruleset m : Message do
  -- Send the first RTS only after the SEND has taken effect. A CTS that
  -- overtakes its SEND is dropped as CTS_CLOSED and the message hangs.
  rule "host RTS"
    phase[m] = RETRY & send[m].open
  ==>
  begin
    assert !rts[m].valid "second RTS for one message";
    rts[m].valid := true;
    rts[m].asked := length[m] - known[m];
    phase[m] := WAITING;
  end;

  rule "host takes GRANT"
    grant[m].valid
  ==>
  begin
    assert phase[m] = WAITING "GRANT completion not expected";
    assert grant[m].granted < length[m] "GRANT for a fully granted message";
    known[m] := grant[m].granted;
    phase[m] := RETRY;
    undefine grant[m];
    grant[m].valid := false;
  end;

  rule "host takes MSG_DONE"
    msg_done[m]
  ==>
  begin
    assert phase[m] = WAITING "MSG_DONE not expected";
    assert issued[m] = length[m] "MSG_DONE before every byte is put";
    phase[m] := FINISHED;
    msg_done[m] := false;
  end;
end;

-- Receiving host

-- Post buffers and return credit only while they fall short of the bytes of
-- the messages sent so far. This bounds the state and still lets every
-- message complete. A POST that finds both buffers posted is rejected with
-- BUFFERS_FULL and changes nothing.

ruleset n : BufferLength do
  rule "host POST"
    posted_total < sent_total() & next_region < REGIONS
  ==>
  var side : Side;
  begin
    side := receive.current;
    if receive.buffer[side].posted then side := 1 - side; end;
    if !receive.buffer[side].posted then
      receive.buffer[side].posted := true;
      receive.buffer[side].region := next_region;
      receive.buffer[side].length := n;
      next_region := next_region + 1;
      posted_total := posted_total + n;
    end;
  end;
end;

ruleset n : 1..CREDIT_STEP do
  rule "host CREDIT"
    credit_total < sent_total()
  ==>
  begin
    receive.credit := receive.credit + n;
    credit_total := credit_total + n;
  end;
end;

-- Receiving engine

ruleset m : Message do
  rule "engine takes RTS"
    rts[m].valid
  ==>
  var window : WindowBytes;
  begin
    assert !cts[m].valid "second CTS for one message";
    assert rts[m].asked > 0 "RTS for no bytes";
    alias current : receive.buffer[receive.current] do
      cts[m].valid := true;
      if !current.posted then
        window := 0;
        cts[m].status := NO_BUFFER;
      elsif receive.credit = 0 then
        window := 0;
        cts[m].status := NO_CREDIT;
      else
        window := smaller(smaller(current.length - receive.used, rts[m].asked), receive.credit);
        cts[m].status := OK;
      end;
      cts[m].window := window;

      -- claim the window
      if window > 0 then
        cts[m].region := current.region;
        cts[m].start := receive.used;
        for j : BufferByte do
          if j < window then
            assert !claimed[current.region][receive.used + j] "buffer byte granted twice";
            claimed[current.region][receive.used + j] := true;
          end;
        end;
        receive.credit := receive.credit - window;
        if receive.used + window = current.length then
          current.posted := false;
          undefine current.region;
          undefine current.length;
          receive.current := 1 - receive.current;
          receive.used := 0;
        else
          receive.used := receive.used + window;
        end;
      end;
    end;
    rts[m].valid := false;
    undefine rts[m].asked;
  end;
end;

-- Sending engine

ruleset m : Message do
  rule "engine takes SEND"
    command[m]
  ==>
  begin
    assert !send[m].open "SEND to an open context";
    send[m].open := true;
    send[m].length := length[m];
    send[m].granted := 0;
    send[m].count := 0;
    send[m].done := 0;
    command[m] := false;
  end;

  -- A CTS that CTS_CLOSED or CTS_OVERRUN would count is an error here,
  -- because no correct peer sends one.
  rule "engine takes CTS"
    cts[m].valid
  ==>
  var granted : Bytes;
  begin
    assert send[m].open "CTS for a send context that is not open";
    assert cts[m].window <= send[m].length - send[m].granted "CTS past the message length";
    granted := send[m].granted;

    if cts[m].window = 0 then
      assert !grant[m].valid "second GRANT completion";
      grant[m].valid := true;
      grant[m].status := cts[m].status;
      grant[m].granted := granted;
    else
      -- map the window onto message bytes
      for j : BufferByte do
        if j < cts[m].window then
          location[m][granted + j].region := cts[m].region;
          location[m][granted + j].byte := cts[m].start + j;
        end;
      end;

      -- queue it for puts
      alias entry : send[m].queue[send[m].count] do
        entry.offset := granted;
        entry.length := cts[m].window;
        entry.region := cts[m].region;
        entry.start := cts[m].start;
        entry.last := granted + cts[m].window = send[m].length;
      end;
      send[m].count := send[m].count + 1;
      send[m].granted := granted + cts[m].window;

      if send[m].granted < send[m].length then
        assert !grant[m].valid "second GRANT completion";
        grant[m].valid := true;
        grant[m].status := OK;
        grant[m].granted := send[m].granted;
      end;
    end;
    undefine cts[m];
    cts[m].valid := false;
  end;

  rule "engine issues put"
    send[m].open & send[m].count > 0
  ==>
  var byte : MessageByte;
      target : Location;
  begin
    alias head : send[m].queue[0] do
      byte := head.offset + send[m].done;
      target.region := head.region;
      target.byte := head.start + send[m].done;
      assert byte = issued[m] "put out of message order";
      assert !written[m][byte] "message byte put twice";
      assert claimed[target.region][target.byte] "put into a byte never granted";
      assert location[m][byte] = target "put into a byte granted to another message byte";
      written[m][byte] := true;
      issued[m] := issued[m] + 1;

      if send[m].done + 1 < head.length then
        send[m].done := send[m].done + 1;
      else
        send[m].done := 0;
        if head.last then
          assert issued[m] = send[m].length "last put before the message's end";
          assert !msg_done[m] "second MSG_DONE";
          msg_done[m] := true;
          undefine send[m];
          send[m].open := false;
        else
          for i : MessageByte do
            if i + 1 < send[m].count then
              send[m].queue[i] := send[m].queue[i + 1];
            end;
          end;
          send[m].count := send[m].count - 1;
          undefine send[m].queue[send[m].count];
        end;
      end;
    end;
  end;
end;

-- Keep the final state enabled, so that only a state stuck before it is a deadlock
rule "all messages finished"
  forall m : Message do phase[m] = FINISHED end
==>
begin
end;

invariant "one posted buffer is the current one"
  !receive.buffer[receive.current].posted -> !receive.buffer[1 - receive.current].posted;

liveness "every message completes"
  forall m : Message do phase[m] = FINISHED end;
