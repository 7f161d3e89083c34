Gazania-RPE interface
=====================

Gazania-RPE is the rendezvous protocol engine of the NIC. It answers a peer's
request to send (RTS) with a clear to send (CTS) that grants a window of a
posted receive buffer, and for the NIC's own sends it turns each CTS that comes
back into put descriptors of at most 4 KB for the transmit DMA. This page
defines everything that you can see at the block's ports in release 1.1, and
notes where release 1.0 differs. A testbench written from it needs nothing
else.

Clock and reset
---------------

The block has one clock, ``clk``, at 937.5 MHz (period 1066.6 ps). Every port is
sampled or launched on the rising edge of ``clk``. The scan shift mode runs
``clk`` at 100 MHz with ``scan_en`` high, and nothing below applies in that
mode.

``rst_n`` is active low and synchronous. Let R be the first rising edge that
samples ``rst_n`` high after it was sampled low.

* After any edge that samples ``rst_n`` low, ``pkt_in_ready``,
  ``cmd_in_ready``, ``cts_out_valid``, ``put_out_valid`` and ``cpl_out_valid``
  are low in the following cycle, and they stay low through edge R+4.
* ``pkt_in_ready`` and ``cmd_in_ready`` are high in the cycle after edge R+4.
  The first transfer that the block can accept is therefore at edge R+5.
* Reset clears every context, slot, counter and configuration register to the
  values given on this page. SRAM contents are not cleared, and the block
  never reads a row that it has not written since reset.
* A transfer that is presented on an output while reset is applied is lost,
  and its valid output falls without a handshake. Packets and commands that
  were accepted before reset and have not produced their outputs are lost.

The block has one clock domain, so a reset of ``rst_n`` is the reset of the
whole block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 20 48

   * - Port
     - Dir
     - Width
     - Peer
     - Use
   * - ``clk``
     - in
     - 1
     - NIC
     - core clock
   * - ``rst_n``
     - in
     - 1
     - NIC
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - test controller
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 12
     - test controller
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - test controller
     - scan chain outputs (low until the chains are stitched)
   * - ``pkt_in_valid``, ``pkt_in_ready``, ``pkt_in_data``
     - in
     - 256
     - packet parser
     - RTS, CTS and configuration packets
   * - ``cmd_in_valid``, ``cmd_in_ready``, ``cmd_in_data``
     - in
     - 128
     - host controller
     - SEND, POST and CREDIT commands
   * - ``cts_out_valid``, ``cts_out_ready``, ``cts_out_data``
     - out
     - 256
     - transmit pipeline
     - one CTS for every RTS
   * - ``put_out_valid``, ``put_out_ready``, ``put_out_data``
     - out
     - 256
     - transmit DMA
     - put descriptors
   * - ``cpl_out_valid``, ``cpl_out_ready``, ``cpl_out_data``
     - out
     - 64
     - completion queue engine
     - completions, error reports and configuration read data

Every stream uses the usual valid and ready handshake. A transfer takes place
at an edge where both valid and ready are high. On the outputs, once valid is
high, valid and data hold until the transfer (reset aside). The block never
waits for an output's ready before it raises that output's valid. The inputs may
drop valid or change data at any time before a transfer. Every port is
registered inside the block.

Fields below are given as bit ranges of the data bus. Bits that no table
names are ignored on inputs and driven low on outputs. Lengths and byte
counts are unsigned binary.

Packets on ``pkt_in``
---------------------

``pkt_in_data[3:0]`` gives the packet type.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Type
     - Name
     - Outcome
   * - 1
     - RTS
     - one CTS on ``cts_out``
   * - 2
     - CTS
     - a window for one of the NIC's own sends, or a completion, or a counter
   * - 3
     - CFG_WR
     - a configuration write
   * - 4
     - CFG_RD
     - a configuration read, answered on ``cpl_out``
   * - other
     - unknown
     - dropped, and ``UNKNOWN_PACKETS`` counts it

.. list-table:: RTS fields
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Field
     - Meaning
   * - [39:32]
     - rctx
     - receive context (0 to 255) that the peer wants to send into
   * - [56:48]
     - sctx
     - the peer's send context, returned in the CTS
   * - [95:64]
     - asked
     - bytes that the peer still has to send

.. list-table:: CTS fields (the same layout on ``pkt_in`` and ``cts_out``)
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 2, so that a CTS from ``cts_out`` can enter a peer's ``pkt_in`` as it is
   * - [7:4]
     - status
     - 0 OK, 1 NO_BUFFER, 2 NO_CREDIT, 3 ZERO_ASK
   * - [24:16]
     - sctx
     - the sender's send context (0 to 511)
   * - [39:32]
     - rctx
     - the receiver's receive context (information only)
   * - [87:64]
     - window
     - granted bytes, 0 to 16,777,215
   * - [166:128]
     - offset
     - remote offset of the window's first byte in the receiver's buffer space

.. list-table:: CFG_WR and CFG_RD fields
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Field
     - Meaning
   * - [43:32]
     - address
     - register address
   * - [59:48]
     - tag
     - CFG_RD only, returned in the completion
   * - [95:64]
     - data
     - CFG_WR only, write data

Commands on ``cmd_in``
----------------------

``cmd_in_data[3:0]`` gives the opcode and ``cmd_in_data[15:4]`` a tag that is
returned in every completion about the command or its message.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 14 48

   * - Opcode
     - Name
     - Bits
     - Field
     - Meaning
   * - 1
     - SEND
     - [24:16]
     - sctx
     - send context to open (0 to 511)
   * -
     -
     - [27:25]
     - class
     - traffic class (0 to 7)
   * -
     -
     - [63:32]
     - length
     - message length in bytes
   * -
     -
     - [111:64]
     - source
     - local address of the message's first byte
   * - 2
     - POST
     - [23:16]
     - rctx
     - receive context (0 to 255)
   * -
     -
     - [55:32]
     - length
     - buffer length in bytes, 1 to 16,777,215
   * -
     -
     - [102:64]
     - base
     - remote offset of the buffer's first byte
   * - 3
     - CREDIT
     - [23:16]
     - rctx
     - receive context (0 to 255)
   * -
     -
     - [63:32]
     - credit
     - bytes of credit returned to the context

Any other opcode is rejected with a CMD_ERROR completion of status BAD_OPCODE.

Put descriptors on ``put_out``
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - kind
     - always 1
   * - [4]
     - last
     - the message's last put
   * - [7:5]
     - class
     - the message's traffic class
   * - [24:16]
     - sctx
     - send context
   * - [43:32]
     - tag
     - the SEND command's tag
   * - [76:64]
     - length
     - 1 to 4096 bytes
   * - [175:128]
     - local
     - local address of the put's first byte
   * - [230:192]
     - remote
     - remote offset of the put's first byte

Completions on ``cpl_out``
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - kind
     - 1 MSG_DONE, 2 GRANT, 3 CMD_ERROR, 4 CFG_READ
   * - [7:4]
     - status
     - depends on the kind, below
   * - [19:8]
     - index
     - send context, receive context or register address
   * - [31:20]
     - tag
     - tag of the command or of the CFG_RD packet
   * - [63:32]
     - data
     - depends on the kind, below

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Kind
     - Sent when
     - Status
     - Data
   * - MSG_DONE
     - the message's last put has been taken from ``put_out``
     - 0
     - message length
   * - GRANT
     - a CTS for an open message has window 0, or a window leaves the
       message short of its length
     - 0 PARTIAL, else the CTS's own status (1, 2 or 3)
     - bytes granted so far
   * - CMD_ERROR
     - a command is rejected
     - 1 BAD_OPCODE, 2 ZERO_LENGTH, 3 CONTEXT_OPEN, 4 CLASS_DISABLED,
       5 BUFFERS_FULL
     - 0
   * - CFG_READ
     - a CFG_RD packet is served
     - 0 OK, 1 UNMAPPED
     - register value, or 0 when unmapped

For CMD_ERROR the index is the command's context field (``cmd_in_data[24:16]``
for SEND, ``[23:16]`` for POST and CREDIT, 0 for BAD_OPCODE). For CFG_READ it
is the register address.

Configuration registers
-----------------------

Registers are 32 bits wide and are addressed by word. A CFG_WR to an
unmapped or read-only address changes nothing and counts in
``UNMAPPED_ACCESSES``. A CFG_RD of an unmapped address returns status
UNMAPPED and also counts.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Address
     - Name
     - Reset
     - Use
   * - 0x000 to 0x007
     - QUANTUM[class]
     - 8192
     - deficit round robin quantum of the class in bytes, bits [16:0]; a write
       whose bits [16:0] are below 4096 stores 4096, and bits [31:17] read 0
   * - 0x008
     - CLASS_ENABLE
     - 0xFF
     - bit c enables class c for new SEND commands, bits [31:8] read 0
   * - 0x010
     - UNKNOWN_PACKETS
     - 0
     - packets of an unknown type
   * - 0x011
     - CTS_CLOSED
     - 0
     - CTS packets for a send context that is not open
   * - 0x012
     - CTS_OVERRUN
     - 0
     - CTS packets whose window exceeds the bytes not yet granted
   * - 0x013
     - CTS_ZERO
     - 0
     - CTS packets with window 0 for an open context
   * - 0x014
     - UNMAPPED_ACCESSES
     - 0
     - configuration accesses to unmapped or read-only addresses
   * - 0x015
     - RTS_NO_WINDOW
     - 0
     - RTS packets answered with window 0
   * - 0x016
     - CMD_ERRORS
     - 0
     - host commands rejected with a CMD_ERROR completion, of every status
       (release 1.1; in release 1.0 the address is unmapped, so a CFG_RD
       returns status UNMAPPED with data 0, and a CFG_RD or CFG_WR counts in
       UNMAPPED_ACCESSES)

The counters at 0x010 to 0x016 are 16 bits wide, stop at 65,535 and read 0 in
bits [31:16]. A CFG_WR of any value to a counter clears it (it does not count
as an unmapped access), and a CFG_RD of a counter returns status OK.

A counter counts a packet a few cycles after it leaves the ingress, and a CTS
a few cycles after it leaves the CTS queue. A CFG_RD accepted 8 or more cycles
after a counted packet returns a count that includes it, unless the packet
waited on its way (at the ingress, an RTS for room at ``cts_out`` or for a
host command's forced cycle, a CTS in the CTS queue). Such a packet can be counted after a
CFG_RD or a clearing CFG_WR accepted after it. When a clearing CFG_WR and an
increment meet, the clear wins. A packet accepted after a clearing CFG_WR is
always counted.

CMD_ERRORS counts each CMD_ERROR completion once, at the edge at which the
completion enters the ``cpl_out`` output register, whichever path the error
took inside the block. A completion that is valid on ``cpl_out`` while
``cpl_out_ready`` is low is counted already, whether or not it has been
taken. Reset sets the count to 0, and a completion that is lost to reset is
not counted.

For a CFG_RD of 0x016 accepted at edge T, let W be the edge that accepted the
last CFG_WR of 0x016 before it, or the first edge after the last reset, and
let V be the first edge at which the read's own CFG_READ completion is valid
on ``cpl_out``. The count that it returns is

* at most the number of CMD_ERROR completions first valid on ``cpl_out`` at
  an edge after W and no later than V (and at most 65,535), and
* at least the number first valid at an edge from W + 8 to T (or 65,535 if
  that number is larger), when no packet accepted before the CFG_WR was
  still held in the ingress 8 edges after W. An RTS that waits for room at
  ``cts_out``, a CFG_RD that waits for completion space and a CTS that finds
  the CTS queue full are held there.

So a CFG_RD accepted at or after the first edge at which a CMD_ERROR
completion is valid on ``cpl_out`` includes that completion, unless a clear
came between them. A CFG_WR of 0x016 removes every CMD_ERROR completion that
was valid on ``cpl_out`` at or before the edge that accepted it.

A disabled class only refuses new SEND commands. Messages that are already
open in that class keep receiving CTS windows and issuing puts, so that their
slots drain.

Receive side
------------

A receive context holds a credit balance in bytes, two buffers (each with a
posted flag, a base offset and a length), a current-buffer pointer and the
bytes used in the current buffer. After reset every receive context has credit
0, no posted buffer, pointer 0 and 0 bytes used.

POST
  If the current buffer is not posted, the new buffer is posted there.
  Otherwise, if the other buffer is not posted, it is posted there. Otherwise
  the command is rejected with CMD_ERROR status BUFFERS_FULL. A POST of length
  0 is rejected with status ZERO_LENGTH, whatever its buffers hold. Note that
  while only one buffer is posted it is always the current one.

CREDIT
  Adds its credit to the context's balance. The balance stops at
  4,294,967,295.

RTS
  The window is the smallest of the bytes left in the current buffer, the
  bytes asked and the credit balance. The CTS carries the window, the remote
  offset (buffer base plus bytes used, modulo 2^39), the RTS's ``sctx`` and
  ``rctx`` and a status. The window is taken from the credit and added to the
  bytes used. When the bytes used reach the current buffer's length, that
  buffer is no longer posted, the pointer moves to the other buffer and the
  bytes used return to 0. A window never spans two buffers. A window of 0
  carries status ZERO_ASK if the RTS asked for 0 bytes, else NO_BUFFER if the
  current buffer is not posted, else NO_CREDIT, and it counts in
  ``RTS_NO_WINDOW``. Its offset is then 0.

Every RTS gets exactly one CTS, and CTS packets leave in the order of their
RTS packets. The receive side never repeats a CTS. A sender whose RTS got a
short or empty window sends another RTS for the remainder, at a time of its
own choosing, because nothing in the engine prompts it. A message therefore
finishes only once the receiving host has posted buffers and returned credit
that cover it. A correct peer never asks for 0 bytes, so ZERO_ASK marks a
faulty peer.

Send side
---------

A send context holds the message's source address, length, traffic class,
tag and the bytes granted so far. It is open from the SEND that opens it
until its MSG_DONE completion is queued, after its last put has been taken
from ``put_out`` and no later than the MSG_DONE is presented on ``cpl_out``. A
CTS that reaches it in between may find it open or closed.

SEND
  Rejected with ZERO_LENGTH if the length is 0, with CONTEXT_OPEN if the
  context is open, and with CLASS_DISABLED if its class is disabled, checked
  in that order. Otherwise it opens the context with 0 bytes granted. The
  class is checked against ``CLASS_ENABLE`` when the SEND takes effect.

A SEND takes effect within 20 cycles of its acceptance on ``cmd_in`` when no
other command waits ahead of it. A command behind others takes effect within 10
cycles after the one ahead of it. Cycles in which an output is held off or the
ingress holds do not count toward either bound. The host sends the message's
RTS only after that, so that the CTS that answers it finds the context open. A
CTS that enters the send pipeline before its SEND has taken effect is counted
as for a closed context, and the message then waits for the host to send its RTS again.

CTS (on ``pkt_in``)
  A CTS for a context that is not open is dropped and counts in
  ``CTS_CLOSED``. A CTS whose window exceeds the message's length less the
  bytes granted is dropped and counts in ``CTS_OVERRUN``. A CTS with window 0
  counts in ``CTS_ZERO`` and produces a GRANT completion with the CTS's status
  and no put. Otherwise the window is added to the bytes granted and queued for
  puts. If the bytes granted are then still below the length, a GRANT
  completion with status PARTIAL tells the host to send another RTS.

Puts
  Each window is cut into puts of 4096 bytes and a last put of the rest, in
  address order. The first put of a window starts at the window's remote offset
  and at the local address equal to the source plus the bytes granted before
  the window (modulo 2^48; remote offsets modulo 2^39). Windows of one message
  are put out in the order of their CTS packets. The put that completes the
  message has ``last`` set, and its MSG_DONE completion follows it.

Messages share the put port by deficit round robin. A message that has puts
ready is served for at least one put per visit. Each put is charged its length
against its message's deficit, and each visit adds the quantum of the
message's class, so over an interval in which several messages always have
puts ready, their bytes are issued in proportion to their quanta. The order of
puts between messages is otherwise free.

The proportion holds to within a bound. Take an interval in which every
message of a set always has puts ready and no quantum changes. Let n be the
number of messages in the set, Q the sum of their quanta and q_max the largest
of them. A message of quantum q is then given q/Q of the bytes that the whole
set is given at ``put_out``, to within B bytes:

.. code-block:: text

   B = q (1 - q/Q) + C + (q/Q) (n C + q_max) + R      C = 12,288      R = 20,480

Each term has a cause in the arbiter or the read-ahead:

* A visit ends once the deficit left after the put just picked no longer
  covers a 4096-byte put. Every pick is charged 4096 bytes and the unused part
  of a shorter put comes back two cycles later, so when a visit ends the
  returns of its last two puts are still to come, and a message carries less
  than C = 3 x 4096 bytes into its next visit.
* Within a round a message falls behind its share while the other messages
  are served and catches up in its own visit, which swings it over
  q (1 - q/Q), and its carried deficit adds C.
* The set's total differs from a whole number of rounds by the deficits that
  all its messages carry, less than n C plus the quantum of a visit under way,
  and q/Q of that difference moves the share.
* R covers the read-ahead. A window reaches the arbiter 5 cycles after its read
  from the grant queue is chosen (read request, macro read, read data
  register, the station at the inner corner, head or prefetch entry). A visit
  whose next window is still on that path can lose those 5 cycles, in which
  other messages take up to 5 puts of 4096 bytes.

With 16 messages of quantum 4096 and 16 of quantum 12288, for example, B is
63,488 bytes for a message of quantum 12288 and 43,136 bytes for one of
quantum 4096.

A message starts with a deficit of 0 when it takes a slot, also a slot that
another message has just left. The one exception is the unused part of that
other message's last two puts, less than 8,192 bytes in all, which can reach
the new message when it takes the slot within three cycles. That is within
the carry term C of the bound. Release 1.0 let a message
take over the whole deficit of the message that last held its slot, up to
65,535 bytes after a message of a large quantum, and so broke the bound (case
P4 of the design review).

The engine has SLOTS message slots (32 in this build). Each message with
granted bytes not yet issued to the put port's queue, which holds up to 6
puts, holds a slot, and each slot queues up to 512/SLOTS windows, rounded down
to a power of two (16 at 32 slots, 4 at 96), beside the one being put out. A
CTS that needs a slot when none is free, or a queue entry when its message's
queue is full, waits in the send engine's CTS queue of 12 packets with the CTS
packets behind it, while RTS and configuration packets and host commands go
on. The ingress stops passing CTS packets to that queue a few cycles after
more than 4 wait there, and the next CTS then waits at the ingress with every
packet behind it. Slots free up as their puts go out, without any new input.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Packets and commands on one receive context
     - Served in the order the block takes them. A POST or CREDIT waits at
       the head of the receive pipeline for a cycle in which no RTS enters it.
       Once it has waited 8 cycles there it takes the next cycle, and the
       ingress holds for that cycle. At the ports this means: a POST or
       CREDIT accepted on ``cmd_in`` at edge c, with no other command waiting
       ahead of it, takes effect after every RTS accepted on ``pkt_in``
       before edge c and before every RTS accepted at edge c + 16 or later.
       The order between the command and the RTS packets accepted in between
       is free, but every packet and command takes effect exactly once. A
       command behind others takes effect within 10 cycles after the one
       ahead of it. Cycles in which an output is held off or the ingress
       holds do not count toward either bound.
   * - SEND and CTS on one send context
     - Likewise through the send pipeline, with the bound of 20 cycles given
       under Send side, except that a SEND can pass a CTS that waits at the
       ingress or in the CTS queue, which then finds the context open if the
       SEND opened it.
   * - SEND for a context whose MSG_DONE is waiting in the block
     - Either rejected with CONTEXT_OPEN or accepted after the MSG_DONE;
       the order is free. A SEND that arrives after the MSG_DONE has left
       ``cpl_out`` is accepted.
   * - Two CTS packets for one message on consecutive cycles
     - Both windows are queued on the message's one slot, in order.
   * - Completions from different sources
     - Completions come from four sources, each in its own order: GRANT
       completions and the CMD_ERROR completions of SEND commands in the
       order in which their CTS packets and SEND commands enter the send
       pipeline, CMD_ERROR completions of POST,
       CREDIT and unknown opcodes in command order, CFG_READ completions in
       packet order, and MSG_DONE completions in the order of the messages'
       last puts. The order between sources is free. A message's MSG_DONE
       follows its last put.
   * - CFG_WR to QUANTUM or CLASS_ENABLE during traffic
     - Takes effect for visits and SEND commands that start after the write;
       the exact cycle is free.
   * - Configuration read after a write to the same register
     - Returns the written value.

Backpressure
------------

``pkt_in_ready`` can fall while ``cts_out`` or ``cpl_out`` is held off, while
the CTS queue is full (see Send side), while a CFG_RD waits for room in its
completion queue, which can happen with ``cpl_out_ready`` high when other
completions share the port, while a host command takes a forced cycle, and
for 4 edges after reset as above. ``cmd_in_ready`` can fall while
its pipeline or completion queue is full. ``put_out`` being held off stops puts
and never stops the ingress. Each completion source has its own small queue,
and a full queue stops only its own source.

Throughput and latency
----------------------

These are the targets that the testbench measures, with every output's ready
held high.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Target
     - Measured as
   * - Ingress rate
     - 100%
     - packets accepted divided by cycles with ``pkt_in_valid`` high, over a
       window in which a packet of a mix of RTS and CTS is offered every cycle
   * - Put rate
     - 100%
     - puts issued divided by cycles in which granted bytes remain, from the
       first put of the window to the last. Bytes of a CTS count as remaining
       from the 12th edge after the CTS is accepted until their put is issued.
   * - Grant return
     - 12 cycles
     - edges from the acceptance of a CTS at ``pkt_in`` to the edge at which
       its first put is presented, for a CTS whose message has no window
       queued and with no other message's puts ready
   * - RTS to CTS
     - 10 cycles
     - edges from the acceptance of an RTS to the edge at which its CTS is
       presented
