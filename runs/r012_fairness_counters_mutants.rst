R012: fairness bound, the arbiter's fill-in, counter saturation and two survivors
==================================================================================

R012 is the bench work of commits 1ed122b and 906621b: ``make sim`` (Verilator
and the four-state simulator) on the frozen RTL, on scratch copies with single
mutations, and on the arbiter change that the new bench called for.

Fairness bound
--------------

The interface specification now states how far a backlogged message may be
from its share of the bytes that its set is given (deficit round robin
section), and ``judge_shares`` holds every DRR test to exactly that bound:

.. code-block:: text

   B = q (1 - q/Q) + C + (q/Q) (n C + q_max) + R      C = 12,288      R = 20,480

C is the deficit that a visit carries (under three puts, because each pick is
charged 4096 bytes and the unused part comes back two cycles later), and R the
five-cycle read loop of a window at one 4096-byte put a cycle. The share is
taken of what the whole set was given, so every message's carried deficit
enters through the set's total. For 16 messages of quantum 12288 beside 16 of
4096, B is 63,488 bytes for the first and 43,136 for the second. The plain
figure of one quantum and one put (16,384 bytes) is a lag against an ideal
server, which the ports do not show.

Largest distance of a message from its share, bytes:

.. list-table::
   :header-rows: 1

   * - Part of the drr run
     - Frozen RTL, Verilator
     - Frozen RTL, four-state
     - With the fill-in, Verilator
     - With the fill-in, four-state
   * - all slots, phase 0 (8192 and 6000-byte windows)
     - 19,420
     - 9,432
     - 10,611
     - 11,432
   * - phase 1 (6000 and 8192)
     - 34,441
     - 25,870
     - 7,898
     - 7,376
   * - phase 2 (3000)
     - 17,766
     - 39,750
     - 11,812
     - 12,750
   * - phase 3 (1000, put_out ready 30%), new
     - 72,234, fails
     - 38,156
     - 8,234
     - 8,844
   * - shares by class weight
     - 7,673
     - 5,758
     - 2,169
     - 2,612

Cause: no slot with windows was ever passed over, but visits were cut. The
arbiter ended a visit as soon as the slot's next window was not in its head
or the prefetch buffer, although its deficit covered more puts. In the crowded
buffer (more than 8 of 16 entries) the slot under visit reads only one window
ahead and gets an entry only when another slot frees one, which cannot happen
while the pointer stays on it. The deficit was carried, and the next visits
were often cut the same way (130, 222 and 270 cut visits in phases 0 to 2,
slot 9 starting visits with up to 39,952 bytes of deficit), counted with a
monitor in a scratch copy of the bench.

Fix (906621b, ``rtl/rpe_grant_arbiter.sv``): while the slot under visit waits
for a window, its visit stays open and the pointer stays, and each put in that
time goes to the next eligible slot whose deficit covers a put, charged to
that slot's own deficit with no quantum added. With no such slot the visit
ends as before, so the port never idles for it. Put rate stays at 100% in the
put-rate tests, for a lone message in each slot and in the workload run, and
grant return at 9 cycles. Synthesis grew from 65,544 to 65,954 logic cells.

A crowded case that a development test built (24 messages of four-put
windows and two of one-put windows at a larger quantum, put_out at 30 to 50%)
gave the two one-put messages only 56 to 96% of their share, on the frozen
RTL and with the fill-in alike. In a crowded buffer every slot without an
entry read one window ahead, also four-put slots of a small quantum whose
head already covered their next visits, so their 24 windows kept the 16
entries. ``sr5_drr_crowded`` (2fcfd1b) tests the case at quanta 16384 and
28672 with put_out at 30%, and on the RTL of 906621b it fails by 147,968
and 237,029 bytes (Verilator; the message of commit 2fcfd1b quotes 131,072
and 226,142 from a draft of the test with a shorter warm-up). The
read-ahead now skips such a slot until its head is down to one put
(f346f5a), and the two messages get 97 to 104% of their share; the largest
distance in the test is 8,192 and 12,827 bytes (Verilator) against bounds of
89,088 and 120,293. Over 18 settings of quantum, readiness and window size
none was outside the bound after the change, against 9 before; the weakest,
quantum 28672 at 20% readiness with two-put windows, is 107,466 bytes short
against a bound of 120,293. With the change the all-slot figures at the
default seed read 15,219 / 15,184 / 12,047 / 8,719 bytes in Verilator, some
higher than with the fill-in alone, all within the bound.

Counter saturation
------------------

``counter_saturation`` (errors run) drives one counter of each increment path
of the configuration unit, UNKNOWN_PACKETS, CTS_CLOSED and UNMAPPED_ACCESSES,
to 65,534 and 65,535, checks it stays at 65,535 after nine more events, clears
it with a write and counts to 3 again. Each packet counts once, one a cycle,
and nothing presets a counter, so the test takes 197,197 cycles (7.3 s in
Verilator). A copy of the RTL without the stop at 65,535 fails it in both
simulators ("counter 0x010 after 9 more reads 8, expected 65535"). The credit
balance, which stops at 4,294,967,295, is not driven to its top.

Mutant survivors
----------------

Two new tests in the send run catch two of R008's four open survivors of
``rpe_put_segmenter.sv``, each seen to fail with the exact mutation on a scratch
copy and to pass on the real RTL:

* line 214 (``~fetch_into_head`` stuck at 1): ``fill_meets_load`` keeps 25
  slots of one-put windows refilling their heads over the fill bus with
  ``put_out`` at 50%, while six messages get their next window only after
  their last put, so a write-back into an idle head meets a fetch into
  another slot's head. Under the mutant a window is lost ("sctx 405 put of
  344 bytes where 1606 was expected"). The catch rests on a timing meet and
  should be checked again when the send run changes.
* line 640 (the release of a parked stash): ``stash_park_sweep`` sweeps a
  fourth window over 24 offsets behind a stashed third, with 0 to 3 holding
  messages, so that stashes park in entries 11 to 15. Under the mutant a
  single-put head is granted twice. Entries 6 to 10 are not reached.

Lines 415 and 419 (417 and 421 after f346f5a) stay open. Both act only on
how far a slot reads ahead in a crowded buffer, and a put-rate test cannot
see them, since another message fills every cycle that the slot loses. On
the frozen segmenter a crowded share test showed both (slot 25 fell from
430,080 to 192,512 bytes under the first, slot 8 from 442,368 to 356,352
under the second), but the real RTL missed its share there too. Once the
read-ahead was mended (f346f5a), ``sr5_drr_crowded`` passes on the real RTL,
yet the sign-off's mutants check of commit 5a264a3 (``--only
bench,mutants,coverage``) still lists both as survivors, with 28 of 30 and
18 of 20 caught.

``tb/rpe_park_monitor.sv`` is bound into the segmenter by ``make sim`` and
prints the stash and park counts of the send run: 20 parks of 674 stashes,
in entries 11 to 15, with the fill-in (Verilator). The sign-off's bench does
not compile it, because it also runs on netlists without the segmenter. The
count of 8 parks of 369 stashes that the R008 record cited came from an
uncommitted monitor on an earlier bench and is replaced by this one.
