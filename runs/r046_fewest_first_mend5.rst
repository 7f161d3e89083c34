R046: engineering change 2, the fewest-first test on filled queues, and a fifth mend of the read-ahead
=====================================================================================================

R046 changes when the bench test ``drr/ec2_drr_fewest_first`` starts its
span, and runs it in Verilator at SLOTS = 32 and 1.000 ns on the change's
RTL, on release 1.3's RTL and on scratch mends of the change's read-ahead,
alone (``+test=ec2_drr_fewest_first``) and inside the whole ``drr`` run.
The scratch runs used unoptimized C++ builds of the bench; the bench's seeds
and period are the same as in ``make eco2-sim``. The sign-off's lock, design
and bench checks (the CI list of ``rpe_eco2``) ran on the patch of this
commit. No layout, gate simulation, four-state run or full sign-off was run
for it.

The span start
--------------

The test judged each message's share from the first edge at which every
message had puts that count as remaining. On five of the scratch RTLs below,
a message then had no bytes remaining for 1 to 3 cycles within the first
cycles of a span (edges 17364, 340301, 357551 and 374904, each one to three
edges after its span's start), so the test failed for a share that it could
not judge. At that edge the top-up is still giving each message its first
windows. The span now starts once every message has puts that count as
remaining and the top-up has nothing to add: the message that holds the
fewest bytes not yet put out holds 16 windows or 311,294 bytes. The test's
input, its bound and its 15,000-cycle span are as before.

Results
-------

Worst distance over the set, in bytes, against B = 187,670, with the new
span start:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - Windows of 7 to 27 puts
     - Last put of 1 or 2 bytes, bursts
     - Rest of the ``drr`` run
   * - Release 1.3
     - 123,958 alone; 176,605 in the ``drr`` run
     - 271,960 alone; 326,817 in the ``drr`` run (over B)
     - the change's five other DRR tests over B, as the change's item 2 states
   * - Change 2 (this commit's patch)
     - 339,210 alone; 538,177 in the ``drr`` run (over B)
     - 380,319 alone; 269,227 in the ``drr`` run (over B)
     - passes
   * - Mend 5 (``runs/r046_mend5.diff``, scratch)
     - 123,902 alone; 124,533 in the ``drr`` run
     - 125,369 alone; 126,851 in the ``drr`` run
     - every DRR distance within its bound, but ``sr5_drr_all_slots`` fails: in phase 3 a message ran out of puts in 2 cycles, so its share cannot be judged

So the test fails on the change as it stands in both cases, and release 1.3
meets the first case and misses the second, as before. Mend 5's other
figures in the ``drr`` run: one-put visit 126,336 to 127,104 against 176,127;
stress sets at most 130,329 (eight of 131071 with 1 to 3 whole puts:
114,688); windows of four puts 45,599 against 244,499; random windows of 1
to 25 puts 116,477 against 176,127. The change's own figures in the same run:
one-put visit 126,592 to 127,360, stress sets at most 122,558.

The sign-off's lock, design and bench checks on this commit's patch (``make
ci-eco2``, the CI list of ``rpe_eco2``) gave SIGNOFF PARTIAL: lock 3 of 3 and
design 14 of 14 passed; bench OPEN, 14 of 15 items passed in 1,777 s, the
``drr`` run failing on ``ec2_drr_fewest_first`` alone (14 tests, 1 failed,
408,781 cycles; 538,177 and 269,227 bytes against 187,670) under its pending
row; put rate and ingress rate 100%, grant return 9 cycles, RTS to CTS 7.

Mend 5
------

``runs/r046_mend5.diff`` is the scratch difference against the patched
copy's ``rtl/rpe_put_segmenter.sv`` (its new register ``wait_roomy`` has no
reset there, which a patch would add). It has four parts:

1. A slot reads nothing while one of its prefetch entries holds a window
   longer than the 7-put read loop, or while it has an entry taken and the
   last window read or stashed for it was longer than the read loop. The
   read-ahead counts windows as if each were one put, so a visit that met
   long windows read two to four of them and ended with them held for a
   whole round: a trace of the change with parts 2 and 3 showed the
   sixteen entries held two and three at a time by waiting slots (slots 0,
   8, 12 and 14 at edge 31559) while the visited slot starved.
2. A waiting slot whose head is longer than the read loop reads nothing
   ahead, crowded or not; before, it read one window while the buffer was
   not crowded and kept it for the round.
3. The visited slot reads nothing in a crowded buffer while its head covers
   its deficit (R045's mend 2, first part).
4. A waiting slot that holds a head leaves the last two free entries to the
   visited, the next and the starved slots (R045's mend 4, with two entries
   for one).

Parts taken alone or in other sets, with the old span start (figures of the
long windows and of the short last puts, alone, then the ``drr`` run):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parts
     - Result
   * - 2 and 3
     - 332,466 and 250,608 alone; over B
   * - 1 without the last-read term, 2 and 3
     - 124,224 and 124,731 alone; in the ``drr`` run 207,331 (long windows) and ``ec2_drr_stress_sets`` 191,605 (six of 131071, 1 to 3 puts), over B
   * - 1 without the last-read term, and 2
     - 195,353 alone; in the ``drr`` run ``ec2_drr_stress_sets`` 226,816 (eight of 131071), over B
   * - 1 without the last-read term
     - 124,179 and 192,769 alone; in the ``drr`` run 170,415 and 199,367, over B
   * - 1, 2 and 3
     - 124,224 and 126,855 alone; in the ``drr`` run ``ec2_drr_stress_sets`` 190,464 (eight of 131071, 1 to 3 whole puts), over B
   * - 1, 2, 3 and 4 (mend 5)
     - 124,224 and 126,855 alone, and every DRR distance of the ``drr`` run within its bound; the test failed only on a message with no bytes remaining at a span start, and ``sr5_drr_all_slots`` phase 3 as below

Other seeds
-----------

The whole ``drr`` run at seeds 11 to 14 (``+seed=N``; the bench runs it at
its own seed), with the new span start:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Seed
     - Change 2 (this commit's patch)
     - Mend 5
   * - 11
     - fails: ``ec2_drr_fewest_first`` 196,707 (long windows); ``ec2_drr_stress_sets`` 221,184 (eight of 131071, 1 to 3 whole puts); ``sr5_drr_all_slots`` phase 3, a message out of puts in 17 cycles
     - fails: ``ec2_drr_fewest_first`` 196,863 (short last puts); ``ec2_drr_stress_sets`` 189,952 (eight of 131071, 1 to 3 whole puts)
   * - 12
     - fails: ``ec2_drr_fewest_first`` 242,385 (long windows); ``sr5_drr_crowded``, 2 of 28 visits of context 454 not in one run of 7 puts
     - passes
   * - 13
     - fails: ``ec2_drr_fewest_first`` 282,080 (long windows); ``sr5_drr_crowded``, 1 of 27 visits not in one run
     - fails: ``ec2_drr_fewest_first`` 197,363 (short last puts); ``ec2_drr_stress_sets`` 197,632 (eight of 131071); ``sr5_drr_all_slots`` phase 3, a message out of puts in 11 cycles
   * - 14
     - fails: ``ec2_drr_fewest_first`` 202,194 (long windows)
     - passes

So ``sr5_drr_all_slots`` phase 3 runs a message out of puts on the change's
RTL too, at seed 11, and mend 5 does not meet B with the short last puts at
every seed: it is not the change's mend yet.

Why sr5_drr_all_slots phase 3 fails with mend 5
-----------------------------------------------

Phase 3 opens 32 messages, quanta 4096 and 12288, windows of 1000 bytes,
queues three windows each while ``put_out`` is held, then tops up one
message's ring a cycle in turn, to at most 16 windows, with ``put_out_ready``
high 30% of cycles, and measures from 400 cycles on. With mend 5, a trace of
the arbiter shows the slot of context 327 (slot 7, quantum 12288) ending its
first visit at edge 33353 after its three queued windows, with 7,192 bytes
carried since its next window was still on its way, and its second visit
taking 14 puts and a fill-in up to edge 33821. That left its ring with one
window, not yet 12 edges old, at edges 33779 and 33780, which the test
counts as a message with no puts remaining. The change's RTL passes the
phase at the bench's seed and fails it at seed 11. Whether the ring of 16 one-put windows can cover a visit of 12,288
bytes and a carried deficit while it refills one message a cycle in turn
over 32, or whether mend 5 costs that phase a read loop, was not traced
further, so mend 5 is not in the patch and the item stays open (README,
``tb/pending``).

Mend 6: puts counted ahead
--------------------------

The traces of mend 5 with the short last puts (seed 13, and the test alone)
show the visited slot starved with all sixteen entries taken: at edge 34696
of the test alone ten waiting slots held one window each, one held two, and
slot 6 held four windows that its read-ahead had counted as one put each,
while ``put_out_ready`` was low and no entry freed. Mend 6
(``runs/r046_mend6.diff``, scratch, not in the patch) counts each slot's
prefetched puts instead of its windows: each entry keeps its window's puts
(at most 7, one for a read in flight), and a slot's sum is compared with the
same limits, which were counts of one-put windows; mend 5's ``ahead_long``
term leaves the read rule, a slot stashed into at the last edge waits a
cycle, and mend 5's other parts stay. Results with the new span start:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Mend 6
   * - test alone
     - fails: 123,902 with the long windows, 207,037 with the short last puts (context 14, edges 35227 to 46769, after a visit that ran dry at edge 34728 with 102,397 bytes carried)
   * - ``drr``, bench's seed
     - passes, 14 tests
   * - seed 11
     - passes
   * - seed 12
     - fails: short last puts 201,951; ``ec2_drr_stress_sets`` 176,252 (six of 131071, 1 to 3 puts, against 176,127); ``sr5_drr_all_slots`` phase 3, a message out of puts in 9 cycles
   * - seed 13
     - fails: ``sr5_drr_all_slots`` phase 3, a message out of puts in 4 cycles
   * - seed 14
     - passes

Keeping waiting slots that hold a head out of the last two entries for
stashes too left the test alone unchanged (207,037) and ran
``sr5_drr_all_slots`` phase 3 out at seeds 11 to 14. Mend 5 and mend 6 each
fail about half of these six runs, so neither meets B by design rather than
by seed, and the change keeps its RTL. What both leave is the entries held
across a round: a visit reads what its deficit covers before the window
lengths are known, and the windows it does not use stay with a waiting slot.

Mend 7: entries given back
--------------------------

The grant queue keeps a slot's windows in its ring until they are
dequeued, since the slot table counts a slot's windows, at most 16, until
they load into its head, and a new window is written past the unread ones;
so a window read ahead is still in the ring while its entry holds it. Mend 7
(``runs/r046_mend7.diff``: the segmenter, the grant queue and the send
engine's wiring; scratch, not in the patch) builds on mend 6:

1. When the slot under visit wants an entry, or a slot with nothing loaded
   has windows to read, and no entry is free, the segmenter gives back one
   window: the youngest arrived entry of the waiting slot whose visit is
   farthest off (the last one before the slot under visit in the arbiter's
   order), never the visited, next, granted or just-read slot, never a
   window that was stashed past the ring. The entry is freed, the slot's
   count drops, its prefetched flag clears if that was its only arrived
   window, and the grant queue steps the slot's read pointer back so that
   the window is read again in its turn.
2. The puts of the windows read ahead (mend 6) count only in a crowded
   buffer; otherwise the window count stays, and the read that mend 6 held
   back for a cycle after a stash goes, since both cost
   ``send/dr4_put_counts`` two put cycles of a lone message (29 of 31).

Steps on the way (the test alone, the ``drr`` run at the bench's seed and at
seeds 11 to 14): a give-back that could also take stashed windows, which are
not in the ring, put out wrong data once its victim was the farthest-off
slot; by entry number it showed no wrong data but left six of 131071 with 1
to 3 puts at 192,644 against 176,127 at the bench's seed, and so did victims
by entry number with stashed windows kept. The farthest-off victim with
stashed windows kept met every DRR bound in all six runs, apart from
``sr5_drr_all_slots`` phase 3 at seeds 11 to 13, but failed
``send/dr4_put_counts`` until both halves of part 2.

Mend 7's results (Verilator, 32 slots, 1.000 ns):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Result
   * - ``ec2_drr_fewest_first`` alone
     - passes: 123,902 (long windows) and 125,861 (short last puts)
   * - whole bench, the bench's seeds
     - all 12 runs pass; in ``drr`` the fewest-first test 123,907 and 125,874, one-put visit 126,976 at every position, stress sets at most 168,558 (against 187,670; eight of 131071 with 1 to 3 whole puts 114,688), windows of four puts 45,599, random windows of 1 to 25 puts 116,051
   * - ``drr`` at seeds 11, 12, 14
     - passes; fewest-first at most 128,347
   * - ``drr`` at seed 13
     - fails only ``sr5_drr_all_slots`` phase 3, a message out of puts in 3 cycles, as the change's RTL does at seed 11

Not run for mend 7: the four-state simulator, the gate netlists, the
mutants, synthesis, layout and sign-off. ``wait_roomy`` has no reset in the
scratch copy. It is the candidate for the change's mend; whether
``sr5_drr_all_slots`` phase 3's ring of 16 one-put windows, refilled one
message a cycle in turn over 32, can run out under any RTL was not settled.
