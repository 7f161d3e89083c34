R045: engineering change 2, sixteen backlogged messages topped up by bytes held
===============================================================================

R045 adds the bench test ``drr/ec2_drr_fewest_first`` to the change's patch
and runs it in Verilator at SLOTS = 32 and 1.000 ns: on the change's RTL (the
patched copy of commit 3de02ff's patch), on release 1.3's RTL (release 1.1's
copy, with the change's bench), and on four scratch mends of the change's
read-ahead. No layout, gate simulation, four-state run or sign-off was run
for it.

The test
--------

Sixteen messages on sixteen consecutive send contexts, the i-th of class
i mod 8, quanta of 131071 on the even classes and 4096 on the odd ones
(B = 187,670 bytes for a message of 131071, C = 12,288, R = 20,480). Each
cycle at most one CTS goes to the message that holds the fewest bytes not
yet put out, while it holds fewer than 16 windows and fewer than 311,294
bytes. The span starts at the first edge at which every message has puts
that count as remaining, lasts 15,000 cycles, and each message's distance
from its share is judged over every interval of it. Four rounds: windows of
4096 x k + t bytes with k from 7 to 27 and t from 1 to 4096, every ready
high, from reset on send contexts 0 to 15 and after other traffic (four
short messages on contexts 100 to 103, run to their end) on 6 to 21; then
k from 0 to 20 and t of 1 or 2, with ``put_out_ready`` high for 1 to 30
cycles and low for 1 to 30 in turn, the same two ways. It runs inside the
``drr`` run, whose watchdog rises from 400,000 to 480,000 cycles for it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Windows of 7 to 27 puts
     - Last put of 1 or 2 bytes, bursts
     - Other DRR tests of the change
   * - Release 1.3
     - 123,958
     - 249,738 (over B)
     - not run here
   * - Change 2 (commit 3de02ff's patch)
     - 604,388 (contexts 6 to 21, context 6, edges 17891 to 20721); 339,210 from reset
     - 468,700 (context 20)
     - ``ec2_drr_stress_sets``, ``ec2_drr_one_put_visit`` and ``ec2_drr_short_windows`` within B
   * - Mend 1: two entries kept for the visited and the next slot
     - not judged
     - not judged
     - ``ec2_drr_one_put_visit`` 432,384 to 559,232 in the seven cases whose figures were kept, and ``ec2_drr_stress_sets`` 326,144 (eight of 131071), over B
   * - Mend 2: no read by a visited slot whose head covers its deficit, and next-visit reads for heads longer than the read loop
     - not judged: the run stopped at the 400,000-cycle watchdog
     - not judged
     - ``ec2_drr_one_put_visit`` 267,392 to 629,376, over B
   * - Mend 2's first part alone
     - 402,836
     - 245,769
     - within B (one-put visit 126,592 to 127,360; stress sets at most 124,072)
   * - Mend 2's second part alone
     - 385,811
     - 249,741
     - ``ec2_drr_one_put_visit`` 267,392 to 629,376, over B
   * - Mend 3: mend 2's first part and one read ahead for the slot that follows the visited one
     - 294,863
     - 292,190
     - ``ec2_drr_one_put_visit`` 208,640 and 188,416 at positions 17 and 31, over B
   * - Mend 4: mend 2's first part, and a waiting slot that holds a head leaves the last free entry to the visited, the next and the starved slots
     - 375,200
     - 180,359 (within B)
     - ``ec2_drr_one_put_visit`` 262,144 at position 17 (one-put windows), over B

The distances are the worst over the set, in bytes, against B = 187,670 for
the new test and 176,127 for the one-put visit, from runs of the test alone
(``+test=ec2_drr_fewest_first``), or of the change's four DRR tests each
alone.

The change's whole bench (``make eco2-sim``, Verilator) passes 11 of its 12
runs; the ``drr`` run fails on ``ec2_drr_fewest_first`` alone (14 tests, 1
failed, 408,350 cycles, within the 480,000-cycle watchdog; all runs 48.9 s).
Inside that run the test follows the other DRR tests, so its generator
starts elsewhere, and it gives 208,762 bytes with windows of 7 to 27 puts
and 258,934 with the short last puts, both over B. The sign-off's bench
check (``signoff run signoff/rpe_eco2.toml --only bench``) failed the same
run, 14 of 15 items passed, before its pending row was named
``rpe_eco2:bench:run/test=drr``.

Cause
-----

A trace of the arbiter and the segmenter in a scratch copy of the change,
on the round after other traffic, shows the slot of context 6 (slot 0, class
0, quantum 131071) ending visits with large deficits carried:

::

    visit end at 18708: deficit 82,356, 27 puts, 7 fill-ins, slot not eligible, not empty
    visit end at 18956: deficit 183,388, 8 puts, 7 fill-ins
    visit end at 19222: deficit 155,916, 25 puts, 7 fill-ins
    carry limit at the next visits: 56,412 to 100,581 bytes cut at each from 19190 to 20718

At 18939 the slot under visit before it (slot 14, deficit 5,136 left, a new
head of 96,066 bytes) takes the one free prefetch entry, which its visit
cannot use. Slot 0's visit starts at 18941 with a head of 30,039 bytes, longer
than the 7-put read loop, and so with nothing read ahead, and all 16 entries
taken. Its head runs out at 18949; fill-ins go to slots 2 to 10, and the
first entry frees at 18954, too late: with every slot's credit used the
visit ends at 18956 with 183,388 bytes, and the next visits' charges cut
what exceeds 126,976.

With mend 2's first part alone the same trace puts the excess in the first
2,000 cycles of the span: context 18 (slot 12) strays 402,836 bytes between
edges 17377 and 19264, and the carry limit cuts 22,420 to 93,836 bytes at
each of its visits from 18281 to 19261. In both rounds of long windows
every interval over B starts within the first 2,200 edges of its span (edges
916 to 1542 of the span from 397; 17377 to 19263 of the span from 17377); in
the rounds of short last puts they start as late as edge 63122 of the span
from 51222.

The trace of the run with mend 2's first part also showed why the
visited slot still waits: with its head run out and all 16 entries held by
waiting slots one window ahead, no entry frees for 12 cycles, since fill-ins
take puts from waiting heads and free no entry. Mend 4 leaves the last free
entry to the visited slot, which meets B with the short last puts but not
with the long windows, and costs the one-put visit at one position.

Release 1.3, which has neither the credit fill-ins nor the next-visit reads
and carries at most 65,535 bytes, stays at 66% of B on the long windows.
The four mends move entries between the visited, the next and the
waiting slots; each that helped the long windows took the entries that the
one-put visit of ``ec2_drr_one_put_visit`` needs for its read loop. The
item stays open (README, ``tb/pending``).
