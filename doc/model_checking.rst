Model checking
==============

The rendezvous protocol and the two context pipelines are checked with two
small Murphi models, written from the plan and the interface specification
rather than from the RTL. The message model
(``model/murphi/message.m``) follows messages between a sending and a receiving
engine and their hosts. The pipeline model (``model/murphi/pipeline.m``)
follows the receive and the send pipeline edge by edge, with the slot table,
the grant-queue ring and the segmenter. Both are written at the smallest size
at which requests collide, and both are checked exhaustively by rumur, the
Murphi model checker packaged by Debian.

Running the models
------------------

``make model`` translates each model to C, compiles it with ``-O2 -mcx16``,
runs the verifier on two threads and prints one line for each model. A model
passes only when its verifier reports no error within five minutes. A
time-out, a missing tool or a failed build fails the target. The logs are
``build/model/message.log`` and ``build/model/pipeline.log``, and an error
log holds the counterexample trace. ``make model-seeded`` writes each fault of
the table in `Counterexamples and tests`_ into a copy of its model under
``build/model/seeded/`` and fails unless every copy fails with the expected
message. Neither target runs in CI.

.. list-table:: Results of ``make model`` on 2026-12-20 (rumur 2025.02.02, two threads)
   :header-rows: 1
   :widths: 16 20 16 16 12

   * - Model
     - Start states
     - States
     - Rules fired
     - Time
   * - message
     - 1
     - 1,150,208
     - 5,256,123
     - 45 s
   * - pipeline
     - 2 (receive, send)
     - 1,598,871
     - 7,502,758
     - 63 s

The exploration took 12 s of the message model's time and 36 s of the
pipeline model's, and the liveness proof that follows it took the rest.

Message model
-------------

Two messages, each on its own send context of one sending engine, go to one
receive context of a receiving engine. The sending host opens each message
with SEND, sends an RTS for the bytes not yet granted, and after every GRANT
completion sends another RTS for the rest, computed from the completion's
bytes granted so far. A MSG_DONE completion ends the message. The receiving
host posts buffers and returns credit, in any order and at any time, until
both cover the bytes of the messages sent so far. Every message, command and
completion travels separately, so any two can cross. Each POST brings a fresh
buffer region, so a byte that is granted twice shows as a second claim on
one region byte. A put stands for one 4096-byte piece.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Messages
     - 2, of 1 to 3 bytes each
   * - Receive contexts
     - 1, with two buffers of 1 or 2 bytes
   * - CREDIT command
     - 1 or 2 bytes
   * - Put
     - 1 byte
   * - Buffer regions
     - 6, one for each accepted POST

The model checks these properties:

* Ownership: no receive-buffer byte is granted twice, and every put lands on a
  byte granted to that message byte.
* Data and order: the puts of a message cover each of its bytes once, in
  message order, and MSG_DONE comes after the last one.
* Protocol: every RTS gets exactly one CTS, and a message that a state does
  not expect is an error. That includes a CTS that the engine would count in
  ``CTS_CLOSED`` or ``CTS_OVERRUN``, a second RTS, CTS, GRANT or MSG_DONE for
  one message, and a completion that the host is not waiting for.
* Deadlock: no reachable state is stuck before both messages are finished,
  and from every reachable state both messages can still finish.

The model leaves out the pipeline timing (the pipeline model covers it), more
than one receive context, the reuse of buffer regions, the network's delay of
puts, traffic classes and the arbiter, configuration, ZERO_LENGTH and
CLASS_DISABLED, and reset.

Pipeline model
--------------

One rule is one clock edge, with the edges of the plan's pipeline tables. The
receive pipeline reads the context and the offset map at edge 2, computes the
window after edge 3 and writes back at edge 5. The send pipeline looks up and
allocates a slot and reads the context at edge 3, registers the data at edge 4,
and checks, writes back and pushes the window at edge 5. Each pipeline
forwards from every later stage up to and including its write edge and from a
write shadow that holds the row written on the read edge. The model chooses
the forwarded row in one step, where the plan splits the choice over edges 3
and 4 on the receive side, and the row chosen is the same. A read on a write
edge of the same context returns an undefined row, as the SRAM model returns
X, and the model fails when an operation uses it.

A receive operation writes its row back whether it changed it or not, the
worst case for a read on the write edge. A send operation writes only when it
is accepted, so the send pipeline forwards only from writes, and it reads no
row for a closed context. POST, CREDIT and SEND wait in one register for each
pipeline and enter in a cycle that no packet takes, or after 8 cycles of
waiting in the next cycle, in which the packet offered is not accepted. A
SEND also enters while a CTS waits for a slot, and so passes that CTS.

A CTS with a window waits at edge 3 until its message's slot has room or a
slot is free. Each lookup hit or allocation reserves an entry. Room means that
the head, the ring entries and the reservations together stay within the ring
depth plus one. The write-back pushes the window into the head when the head is
empty, else into the ring, and gives the reservation back. A CTS that the
context check rejects gives its reservation back at the write-back. A slot is
released at the edge after which its head, ring and reservations are all
empty. In each cycle the arbiter picks any slot with a head, or none, and the
picked slot issues one put. The put that ends a window with the last flag
closes the context.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Contexts on each side
     - 2
   * - Slots, ring depth
     - 2, 1 (room for two windows with the head)
   * - Message length, CTS window
     - 2 bytes, 1 or 2 bytes
   * - Receive buffer, credit
     - 2 bytes, balance up to 2 bytes
   * - POST, CREDIT
     - 2 POST commands in all, CREDIT of 1 byte
   * - Forced entry
     - after 8 cycles of waiting

The model checks these properties:

* Data: every operation computes from the row that the operation before it on
  the same context left (so no POST, CREDIT, SEND or window is lost), and
  never from a row read on a write edge.
* Ownership: no receive-buffer byte is granted twice, a put issues only
  granted bytes of an open context, a window goes only to a slot that its CTS
  reserved, and a ring never holds more than its depth.
* Order: the puts of a message follow its byte order, and the last put comes
  at its length.
* Slots: no two slots hold one message (DR-1), every reservation belongs to a
  CTS in the pipeline (SR-1), and a slot with an empty head has an
  empty ring.
* Deadlock: from every reachable state both pipelines can drain, with no
  operation waiting and every slot released.

To keep each run under five minutes, every RTS asks for more than a buffer
holds, every POST brings a 2-byte buffer and every SEND is 2 bytes long. The
model leaves out the bytes asked, ZERO_ASK, CTS packets with window 0, buffers
of other lengths, the CTS queue ahead of the lookup, the grant-queue read
timing and the prefetch buffer (modelled as one queue in front of the head),
the deficit round robin (any pick), the completion queues, ``cts_out`` and
``put_out`` back-pressure beyond pausing input and puts, and reset. The model
closes a context at its last put.

Decisions for the specification
-------------------------------

The models needed these rules, which the interface specification does not
yet state. Each should go into it, or be replaced by another rule and the
models changed to match.

#. The sending host must not let the RTS of a message leave before its SEND
   has taken effect in the send pipeline. A CTS that overtakes the SEND is
   counted in ``CTS_CLOSED`` and produces no completion, so the message never
   completes (MC-1). The specification gives the host no signal for this. It
   should either bound the time from the acceptance of a SEND on ``cmd_in``
   to its effect (in the pipeline model a SEND enters at most 9 edges after
   it reaches its holding register and takes effect 2 edges later), or report
   the opening of a context with a completion.
#. After a GRANT with status NO_BUFFER or NO_CREDIT, the sending host repeats
   the RTS at a time of its own choosing, because no event of the engine
   prompts it. Messages finish only if the receiving host posts buffers and
   returns credit that cover them.
#. A correct host never sends an RTS that asks for 0 bytes, so ZERO_ASK
   occurs only on a faulty peer.
#. A lookup hit on a slot in the cycle in which that slot's last put is issued
   keeps the slot. Release is decided after the edge's pushes, puts and
   reservations, so it never frees a slot that a lookup has just reserved.
#. For the release and the room check, the ring includes the prefetch entries
   and the grant-queue reads in flight. A window between the ring and the head
   is counted once.
#. A CTS with a window reserves an entry at edge 3 even when its context turns
   out to be closed or overrun, because the check is made two edges later. The
   rejection gives the reservation back and the slot is released if it is
   then empty.
#. A CTS that waits for a slot or queue entry does not enter the pipeline, so
   a SEND can be taken in that cycle and pass it. A waiting CTS for the same
   context then finds it open. A SEND that has waited 8 cycles takes the next cycle even
   from a CTS that could enter.
#. The context closes when its MSG_DONE completion is queued, after its last
   put has been taken from ``put_out`` and no later than the MSG_DONE is
   presented on ``cpl_out``. A SEND for that context that is checked in the
   same cycle still finds it open and is rejected with CONTEXT_OPEN, which the
   specification allows.
#. Forwarding on the send side takes only rows that were written. A rejected
   CTS or SEND writes nothing, and a CTS for a closed context reads no row.
   Forwarding from every operation on the context would also be correct, but
   only if a rejected operation carries the current row.

Counterexamples and tests
-------------------------

MC-1 was found while the message model was written. The specified design
passes both models, and the other counterexamples come from the faults that
``make model-seeded`` writes into copies of the models. MC-2 is a fault of the
receiving host and shows the liveness check at work. A failing liveness proof
of the whole pipeline model runs past the time limit, so ``no_cancel_drain``
checks the send pipeline alone, without the reservation invariant and with
forced entry after one cycle (555,668 states and 166 s in ``make
model-seeded`` on 2026-12-20, which took 343 s in all). Each is the shortest
trace that the verifier found, and each becomes a directed test.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Case
     - Fault
     - Trace
     - Directed test
   * - MC-1
     - The host sends the RTS before its SEND has taken effect
       (``early_rts``).
     - SEND of 1 byte is queued, RTS goes out, the receiver answers with
       window 0 and NO_BUFFER, the CTS reaches the closed context and is
       dropped. The host waits for ever.
     - Present a CTS (sctx 9, not open, window 0) on ``pkt_in`` in every
       cycle, so that no cycle is free for a SEND. Present SEND (sctx 5,
       length 4096) on ``cmd_in`` and, one cycle after its acceptance, a CTS
       (sctx 5, window 0, status NO_BUFFER) between the others. Expect
       ``CTS_CLOSED`` to count the sctx 5 packet with the others and no GRANT
       for sctx 5. Repeat with the CTS 20 cycles after the SEND and expect one
       GRANT (index 5, status 1, data 0).
   * - MC-2
     - The receiving host returns one byte of credit less than the messages
       need (``short_credit``).
     - Messages of 1 and 3 bytes, 3 bytes of buffer and 3 of credit. Once the
       credit is spent, both hosts can only repeat RTS packets that get window
       0 and NO_CREDIT, and no path finishes the 3-byte message (liveness).
     - POST (rctx 0, length 8192), CREDIT (rctx 0, 8191), SEND (sctx 4, length
       8192), RTS (rctx 0, sctx 4, asked 8192), with each CTS returned from
       ``cts_out`` to ``pkt_in``. Expect window 8191 and a GRANT (status 0,
       data 8191). Repeat the RTS for 1 byte and expect window 0 with
       NO_CREDIT, ``RTS_NO_WINDOW`` = 1 and a GRANT (status 2, data 8191).
       Then CREDIT 1, repeat the RTS, and expect window 1 at offset 8191 and
       one MSG_DONE (data 8192).
   * - MC-3
     - A window-0 CTS sends no GRANT completion (``no_empty_grant``, SR-2).
     - Both messages (1 byte each) are open, a 2-byte buffer is posted with
       no credit, both RTS packets get window 0 and NO_CREDIT, both CTS
       packets are swallowed, and the state is stuck with both hosts waiting.
     - POST (rctx 0, length 8192) without credit and SEND (sctx 3, length
       8192). Send RTS (rctx 0, sctx 3, asked 8192) and return its CTS from
       ``cts_out`` to ``pkt_in``. Expect window 0 with NO_CREDIT,
       ``RTS_NO_WINDOW`` = 1, ``CTS_ZERO`` = 1, a GRANT (index 3, status 2,
       data 0) and no put. Then CREDIT 8192 and repeat the RTS, and expect
       window 8192, puts covering 8192 bytes in order and one MSG_DONE.
   * - MC-4
     - The receive write shadow is removed (``no_receive_shadow``, DR-5).
     - RTS to A, X, X, A on four consecutive cycles. The second RTS to A
       reads A's row on the edge at which the first one writes it.
     - POST (rctx 0, length 8192, base 0x1000), CREDIT (rctx 0, 8192), then
       RTS packets asking 4096 bytes to rctx 0, 1, 1 and 0 on consecutive
       cycles, with nothing posted on rctx 1. Expect offsets 0x1000 and 0x2000
       for the two windows of rctx 0 and credit 0 after them. Sweep the
       packets between the two RTS packets to A from 0 to 3.
   * - MC-5
     - The send pipeline does not forward from the stage after the write edge
       (``no_send_forward``, DR-3 and DR-5).
     - SEND (2 bytes) then two CTS packets with window 1 for the same context
       on the next two cycles. The first CTS reads before the SEND writes.
     - SEND (sctx 2, length 8192) with ``pkt_in`` idle, then two CTS packets
       (sctx 2, window 4096) on consecutive cycles, swept from 0 to 10 cycles
       after the SEND's acceptance. For each delay expect ``CTS_CLOSED`` to
       count the CTS packets taken before the SEND, puts covering exactly the
       windows of the others in byte order, a PARTIAL GRANT after the first
       accepted window, and MSG_DONE only when 8192 bytes are granted.
   * - MC-6
     - A rejected CTS keeps its reservation (``no_cancel`` and
       ``no_cancel_drain``, SR-1).
     - One CTS with window 1 for a context that is not open allocates a slot
       and is dropped, and the slot keeps a reservation that no CTS holds.
       Without the reservation invariant, the liveness check finds a path of
       21 steps to a state from which that slot can never be released.
     - Send SLOTS + 1 (33) CTS packets with window 4096 to 33 different closed
       send contexts. Then SEND 4096-byte messages on 33 other contexts and
       send one CTS of window 8192 to each. Then SEND (sctx 100, length 4096)
       and CTS (sctx 100, window 4096). Expect ``CTS_CLOSED`` = 33,
       ``CTS_OVERRUN`` = 33, and the put of sctx 100 within 12 cycles of its
       CTS.
   * - MC-7
     - A slot is released while a reservation is held (``early_release``,
       DR-2).
     - Three CTS packets for one closed context on consecutive cycles. The
       slot is freed at its allocation, and the first rejection returns a
       reservation to a free slot.
     - SEND (sctx 1, length 12288) and SEND (sctx 2, length 4096). CTS (sctx
       1, window 4096), then CTS (sctx 1, window 4096) swept from 0 to 8
       cycles later so that its lookup falls 1 to 4 cycles before the last put
       of the first window, with CTS (sctx 2, window 4096) right behind it.
       Expect every byte put once at its address, in order for each message,
       and one MSG_DONE for sctx 2.

The testbench should also assert, at every edge, that no two valid slots hold
the same send context and that each slot's reservation count equals the CTS
packets between its lookup and write-back.
