R007: the prefetch buffer with every slot in use, and the frozen RTL
===================================================================

R007 covers the RTL changes that the all-slot tests called for, from commit
2fdee15 to 4a8a98d, the RTL that is frozen, with the simulator runs and the
working-build layouts that decided each step. R008 then rebuilt the frozen
RTL from a clean checkout and signed it off.

Shares with every slot in use
-----------------------------

``drr/sr5_drr_all_slots`` gives 16 messages of quantum 4096 and 16 of
quantum 12288 one slot each and measures their bytes with ``put_out`` ready
half the time. On the RTL of R005 the messages of quantum 12288 got about a
fifth less than their share:

.. code-block:: text

   all slots, phase 0: context 204 class 6 quantum 12288 got 221184 bytes, share 287232, off by -66048 (allowed 65536)
   all slots, phase 1: context 245 class 6 quantum 12288 got 212992 bytes, share 289920, off by -76928 (allowed 65536)

The prefetch buffer held 8 windows. A slot under visit read up to six
windows ahead and kept what its visit did not use for a whole round, so the
buffer filled with windows of past visits, and a slot whose visit needed a
third put found its head empty and lost the rest of its visit. Its deficit
was carried, but the carry stops at 65,535 bytes. Commit 2fdee15 sized the
buffer at SLOTS / 2, served waiting slots in the arbiter's order from the
slot under visit, and, once more than half the entries are taken, limited
how far each slot reads ahead. A buffer of 8 entries with the same rules
still failed ``drr/sr5_drr_shares`` (211,228 bytes off), and 10 or 12
entries passed with less margin than 16, so 16 it is. Synthesis grew from
57,231 to 62,676 logic cells.

Three mutants survived on single slots (a class bit of slot 24, a refund
index bit of slot 13, the read-ahead room of one slot). The tests that were
written for them found two more faults:

* ``drr/sr5_drr_all_slots`` now queues each message's first windows while
  puts are held, so that message i keeps slot i, gives half the messages
  6000-byte windows and measures over 6000 cycles. In Verilator, messages of
  quantum 12288 with 6000-byte windows then lost up to 96,356 bytes of a
  474,356-byte share, because the tail of such a window counted as a one-put
  head and the slot under visit read six windows ahead. Commit 298c617 reads
  six ahead in a crowded buffer only while the windows are of one put.
* That change put a class register, a quantum compare and the read choice
  into one cycle: the placed design missed by 62.7 ps on the path from
  ``g_slot[4].class_stored`` to the grant queue's ``unread[22]``. Commit
  0d85e5f registers the per-slot quantum flags and the crowded flag, which
  only steer reads ahead.
* A third phase of ``drr/sr5_drr_all_slots`` gives all 32 messages
  3000-byte windows. On 0d85e5f the messages of quantum 12288 then got
  93,516 bytes less than their share on average and up to 188,016 less:
  each of their visits needs its head and two or three more windows loaded,
  16 such slots need more than the 16 entries, and the slot under visit
  still read six ahead. Commit 4a8a98d has the arbiter give each slot's
  deficit in whole puts, and in a crowded buffer the slot under visit reads
  only the one-put windows that its deficit covers, and a waiting slot only
  those that its next visit (deficit and quantum) adds to its head.
* ``send/sr4_put_rate_by_slot`` puts a lone message of one-put windows, and
  then of five-put windows, in each of the 32 slots and passes at 100% on
  every RTL above. A first
  version of it let the messages ahead finish during the measurement; their
  MSG_DONE completions then filled the put egress's eight completion
  credits and cost one put cycle from the ninth slot on. That is the
  specified stall of a full completion queue, so the test keeps those
  messages open instead.

.. list-table:: Largest miss of ``drr/sr5_drr_all_slots`` in bytes (allowed 65,536)
   :header-rows: 1

   * - RTL
     - Verilator
     - Four-state simulator
   * - R005, 8 entries, 8192-byte windows, 3000 cycles
     - 76,928 (fail)
     - 76,928 (fail)
   * - 2fdee15, 6000-byte windows, 6000 cycles
     - 96,356 (fail)
     - 55,516
   * - 298c617
     - 43,348
     - 19,370
   * - 0d85e5f, two phases
     - 31,356
     - 33,274
   * - 0d85e5f, with the one-put phase
     - not run
     - 188,016 (fail)
   * - 4a8a98d (frozen), three phases
     - 34,441
     - 39,750

Global routing
--------------

With a fifth of M4 to M7 and half of M2 held back from the global router,
6 to 35 gcell edges ended about one track over their adjusted capacity, each
in a different place from run to run (the segmenter at x = 75 um, the inner
corner below the notch), and every one of them with real tracks free.
Holding back 0.30 of M2, 0.20 of M3 and 0.10 above (commit 6afaf54) ended
the first route with none, but in the frozen outline the incremental routes
of the nets that repair changed left 19 edges over, all at the notch corner
where the wires between the hub and the south-east meet (a clean-checkout
run of commit 2812ad6, stopped after routing). A lower placement density
(0.55) and a soft half-density blockage at the corner each moved the
overflow to another edge rather than clearing it, and were dropped. Commit
a3fcfea holds back 0.20 of M2 and 0.10 of M3 only and routes every net again
after repair, which ends global routing with no overflow in the working
build. Detailed routing then clears its own violations in 5 rounds and ends,
as before, with only its 392 markers where the ``cmd_in`` and ``cpl_out``
pins touch the notch.

Layouts on the way
------------------

The working build was taken through placement or routing at each step;
R008 gives the figures of the frozen RTL.

.. list-table:: Working-build figures, ps
   :header-rows: 1

   * - Commit
     - Logic cells at synthesis
     - Placed WNS, ideal clocks
     - Routed setup SS, hold FF (the flow's extraction)
   * - 2fdee15
     - 62,676
     - -20.1
     - +45.1, +3.4
   * - 298c617
     - not run
     - -62.7
     - not run
   * - 0d85e5f with 6afaf54
     - 63,518
     - +27.1
     - +54.9, +2.9
   * - 4a8a98d
     - 64,039
     - -17.5
     - not run

The placed path of 298c617 ran from ``g_slot[4].class_stored`` through the
quantum compare into the read choice, and 0d85e5f registered it. The worst
placed path of 4a8a98d runs in the receive pipeline's forwarding adders, as
in R003, and is within the specification's 5% of the period.

The outline derived from the netlist of 4a8a98d snaps to a 205.20 um square
with its notch corner at (123.12, 112.32), 51.56% of the L-shaped core at
the start, and commit da0d09a froze it there. The earlier steps had derived
203.04 um.
