R050: engineering change 2 with a busy put port, credit fill-ins, kept deficits and a leaner completion lane
===========================================================================================================

R050 mends the put port's idle cycles and the remaining deficit round robin
misses of engineering change 2, trims the change's completion lane, and lays
the result out once with the change's flow at the synthesis tool's high
effort (``make eco2-views THREADS=8``). The layout ran on 24d39fd's RTL
before two comment lines of the arbiter were reworded; synthesis of the
reworded copy gives a byte-identical netlist. The bench ran in
the four-state simulator at SLOTS = 32 and 96, and in Verilator through the
sign-off's bench check.

Put port idle while queues drain
--------------------------------

The patch of ee62cd6 held a visit open with no fill-in candidate while a
window of the visited slot was on its way, or for up to 7 cycles while its
next read could be chosen, and ``pick_valid`` was then false although other
slots held puts. Since a fill-in never took a slot's last loaded put, that
happened whenever the other slots held one put each. Now the visit holds
only while a fill-in candidate exists, and a slot may fill in with its last
loaded put when no slot has a second. With no candidate the pointer moves
on, so the port is never idle while any slot has a put.

``send/ec2_burst_drain`` offers bursts of 20 to 120 windows of 1 to 20,480
bytes, one CTS a cycle, each for a message whose queue has room, and drains
each burst before the next: five messages on contexts 0 to 4 (30 bursts),
two random sets of 2 to 8 messages (30 bursts each) and eight messages with
four bursts of 400 windows, every ready high. Each edge at which puts count
as remaining and no put is presented is an idle edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs (bench seed and seeds 1 to 12)
     - Release 1.3
     - Patch of ee62cd6
     - R050
   * - Runs with idle edges
     - 1 of 13 (seed 3)
     - 9 of 13
     - 0 of 13
   * - Idle edges in all
     - 1
     - 15
     - 0

Holding only for a fill-in left the visited slot's deficit unprotected:
with one credit a slot, the stress set of one message of 131071 beside seven
of 4096 in windows of 1 to 2 puts failed at 11 of 13 seeds (up to 474,165
against 244,499), since a slot of 4096 that took its one credit never
repaid it. A slot whose quantum is below 16,384 cannot repay within its own
visit, so it is now passed over once: its next visit adds the skipped
round's quantum less one put. In set E the fill-ins of a round were still
too few for 24 messages in a crowded buffer, and visits that ran dry at
their start ended with up to 111,020 bytes carried; the next visit put them
out in one run of 66 puts, over the bound (seed 30, context 309, edges
36229 to 38394). A credit count of two puts a slot (one below 16,384)
keeps those visits open: over seeds 30, 10 and 38 no visit ended with more
than 10,719 bytes carried, against 9 visits over 16,384 before.

Two more faults of the arbiter showed at 96 slots:

- A pointer slot whose last loaded put went out while its next window was
  reserved but not yet in the grant queue counted as empty, and its deficit
  (80,071 bytes, seed 29) was cleared while its message was still
  backlogged at ``put_out``. It now keeps the deficit in a cycle without a
  pick, and while its next window is reserved and a fill-in pays from its
  own deficit.
- In the cycle after a write lowered QUANTUM[7] to 6,286 a new visit stayed
  on the old threshold and charged a second put that its deficit did not
  cover, wrapping the 18-bit deficit to 260,548 (seed 59). A charge now
  stops at 0.

Completion lane and area
------------------------

With the change's flops a layout of an intermediate form routed at 60.7%
of the core (default synthesis effort), and the next one, with the MSG_DONE
output queue already gone, stopped at global routing with more overflow
than the bound of 2 tracks, at x 136.2 to 137.4 um and y 72 to 99 um, east
of the grant queue's column. The change's own lane gave the area back:

- The MSG_DONE output queue (4 entries of 64 bits) is gone. A request taken
  from the request queue is held in the finish registers, which are the
  lane's output register, until the completion link takes it.
- The request queue and the egress's completion credits went from 8 to 6.
  Six cover the loop from a pick to the take of its request: with five the
  one-put rate fell to 83.33% and the ingress rate to 92.59%.
- MSG_DONE and GRANT completions cross the corner station as their variable
  fields (53 and 58 bits), and the completion queue adds the constant ones.
  Configuration read answers keep 17 bits of value.
- The change synthesizes at the high effort (``tools/tools.mk``).

A synthesis without the rule that keeps every register (scratch, not
committed) had shown 297 registers constant or unused, 158 of them in the
completion queues, the corner station and the send pipeline's GRANT output
queue, which these changes remove.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Layout (``make eco2-views``, 8 threads, or 6 where two ran together)
     - Synthesis, um2 with macros
     - Routed utilization
     - Setup SS (model)
     - Hold FF (model)
   * - ee62cd6's RTL, default effort (R049)
     - 16,802.7
     - 60.3%
     - +36.7 ps
     - +11.1 ps
   * - Item 2 held only for a fill-in, default effort
     - 16,749.7
     - 60.7% (fails)
     - +42.1 ps
     - +10.6 ps
   * - Lane trimmed, default effort, 6 threads
     - 16,554.8
     - 59.9%
     - +42.6 ps
     - +10.9 ps
   * - Lane trimmed, high effort, 6 threads
     - 16,404.0
     - 59.5%
     - +46.8 ps
     - +10.6 ps
   * - Kept deficits and clamp, high effort
     - 16,400.0
     - 59.3%
     - +48.1 ps
     - +10.0 ps
   * - Credit count (final), high effort
     - 16,539.0
     - 59.97% (reported 60.0%)
     - +44.8 ps
     - +7.8 ps

The final layout: 90,453 standard cells (932 spares in 116 groups), 18,246
scan flops in 12 chains of 1,520 to 1,521, SLVT 17.9%, routed netlist proved
equal to the RTL (``make eco2-equiv``), every own check passed. The
kept-deficit layout first failed the routed check's scan item: global-route
repair sized a link's INVx3 to CKINVDCx16, whose name the check's trace did
not take for an inverter, although all 12 chains shifted in simulation. The
trace now passes clock inverters.

DRR share at 32 slots
---------------------

Four-state simulator, 144 runs: each DRR test at the bench's seed and seeds
1 to 12, ``ec2_drr_quantum_writes`` at 1 to 30, ``ec2_drr_long_windows`` at 1
to 8, the ``drr`` run at 1 to 24, and the whole bench at its seeds, with
``ec2_one_put_rate``, ``ec2_cpl_held_stream`` and ``ec2_burst_drain``. The
same list ran on the RTL of release 1.3 and of ee62cd6's patch with this
commit's bench. Worst distance over the runs, with the case of the worst
ratio, against its bound:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Set
     - Release 1.3
     - Patch of ee62cd6
     - R050
   * - A, 131071 beside seven of 4096, four-put windows
     - 581,509 / 244,499, 38 of 38 over
     - 23,544 / 244,499
     - 6,829 / 42,640
   * - B, fewest-first, windows of 7 to 27 puts
     - 176,721 / 187,670
     - 125,286 / 187,670
     - 125,383 / 187,670
   * - C, fewest-first, last put of 1 or 2 bytes, bursts
     - 382,044 / 187,670, 38 over
     - 127,857 / 187,670
     - 128,836 / 187,670
   * - D, twenty-four messages
     - 516,406 / 159,094, 38 over
     - 102,877 / 159,094
     - 102,941 / 159,094
   * - E, quantum writes, windows of 0 to 6 puts (56 runs)
     - 1,034,105 / 184,904, 23 over
     - 231,834 / 186,344, 1 over (seed 16)
     - 130,398 / 182,174, 0 over
   * - E, windows of 0 to 24 puts, fewest-first (34 runs)
     - 157,486 / 164,369
     - 120,173 / 177,725
     - 126,566 / 181,932
   * - E, windows of 0 to 24 puts, fewest among those with room (34 runs)
     - 388,185 / 193,590, 21 over
     - 122,143 / 176,486
     - 128,943 / 181,743
   * - Stress sets, worst of 11 cases
     - 4,665,947 / 244,499
     - 125,511 / 176,127
     - 149,214 / 187,670
   * - One-put visits, worst of 8 positions
     - 974,848 / 176,127
     - 127,232 / 176,127
     - 127,232 / 176,127

R050 passes all 144 runs. The patch of ee62cd6 fails 2 in this bench (set E
at seed 16, and its ``drr`` run at seed 16 on set E), and R049's bench found
3 of 56 set E runs over on it. ``sr5_drr_all_slots`` and ``sr5_drr_crowded``
had failed at some seeds on every RTL: both judged messages that the
bench's own top-up had let run dry, since its turn in plain order gave each
of 32 rings one window in 32 cycles, less than one visit drains (a message
of 12,288 in 1000-byte windows had 1 window left at edge 33756 of seed 14
with no ingress stall; the one-put message 454 of ``sr5_drr_crowded`` got a
window every 26 cycles and ran empty in the visit at 47055 of seed 17).
``measure_shares`` now tops up the ring with the fewest windows, and both
pass at the bench's seed and seeds 1 to 24.

Every judging of ``fewest_first_shares`` now closes an interval at an edge
where some message has no puts remaining and opens a new one at the next
edge where all have, as the interface specification's bound reads; a run
with such edges still fails unless the test asks to judge ready intervals
only, as ``ec2_drr_long_windows`` does.

DRR share and put rate at 96 slots
----------------------------------

``make eco2-sim-slots96`` (``eco/eco2_slots96_runs.txt``) on R050's RTL, and
the same runs on scratch copies of release 1.3 and of ee62cd6's patch with
this bench, SLOTS = 96 in the top and the model:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Test (seeds)
     - Release 1.3
     - Patch of ee62cd6
     - R050
   * - Set E, windows of 0 to 24 puts, fewest-first (1 to 20, 40 draws)
     - 161,265 / 164,232
     - 120,897 / 176,882
     - 114,924 / 167,774
   * - Set E, the same with room (1 to 20, 40 draws)
     - 250,390 / 180,103, 22 of 40 draws over
     - 131,887 / 149,602
     - 109,212 / 156,537
   * - D, twenty-four messages (bench, 1, 2)
     - 131,774 / 149,937
     - 102,746 / 159,094
     - 102,746 / 159,094
   * - B and C, fewest-first, judged intervals (bench, 1, 2)
     - 174,803 and 284,369 / 187,670
     - 124,644 and 168,186 / 187,670
     - 123,986 and 184,066 / 187,670
   * - One-put rate, one bank and interleaved
     - 66.89% and 100%
     - 100%, 100%
     - 100%, 100%
   * - Burst drain, idle edges
     - 0
     - 0
     - 0

At 96 slots a message's queue takes 4 windows, and the reference model now
says so (it had 512 / 96 = 5). ``ec2_drr_fewest_first`` fails at all three
seeds on every RTL because its bench cannot keep the set C messages
backlogged through 4-window queues (a message had no bytes remaining in 36
to 124 edges); its judged intervals are within B on R050. A reported draw
of set E at 96 slots (send context 301, 147,126 against 142,340) was not
reproduced: its seed is not known, and none of the 80 draws above missed B
on R050's RTL.

Sign-off
--------

``signoff run signoff/rpe_eco2.toml --record -j 8`` on the final layout, in
the working checkout with 24d39fd's patch and this commit's views and
``tb/pending`` (the record and rebuilt rows of ``rpe_eco2`` taken out), took
2 h 7 min and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       4 of 4 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  placement    4 of 4 items passed, 3723 s
   PASS  crossings    2 of 2 items passed, 3771 s
   PASS  grid         7 of 7 items passed, 3777 s
   PASS  electrical   13 of 13 items passed, 4000 s
   PASS  parasitics   3 of 3 items passed, 4003 s
   PASS  corners      11 of 11 items passed, 4008 s
   PASS  slack        36 of 36 items passed, 4008 s
   PASS  macros       7 of 7 items passed, 4055 s
   PASS  rtl          7 of 7 items passed, 4486 s
   PASS  power        3 of 3 items passed, 4541 s
   PASS  routing      6 of 6 items passed, 5224 s
   PASS  ir           2 of 2 items passed, 5355 s
   PASS  coverage     3 of 3 items passed, 5565 s
   PASS  exceptions   3 of 3 items passed, 5664 s
   PASS  clocks       10 of 10 items passed, 5665 s
   PASS  constrained  19 of 19 items passed, 5665 s
   PASS  sdc          20 of 20 items passed, 5666 s
   PASS  bench        15 of 15 items passed, 5786 s
   PASS  gatesim      24 of 24 items passed, 5830 s
   PASS  drc          3 of 3 items passed, 5903 s
   PASS  mutants      2 of 2 items passed, 7265 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 85 s
   N/A   record       91 figures were written to runs/signoff.csv, not compared

Its record check wrote 91 figures to ``runs/signoff.csv`` in place of
R043's. Figures of the run:

- setup at SS, TT and FF +53.2, +153.1 and +201.2 ps, hold +24.4, +15.9 and
  +9.8 ps; scan shift at SS +5.46 ns;
- clock slew 44.9 ps at TT, insertion 228 ps at SS, port-register skew 13.9
  ps at SS;
- 0 routing violations, 0 opens and shorts, DRC 0 on 89 of the 441 windows;
- static IR drop 0.69% on VDD (4.85 mV) and 0.98% on VSS (6.88 mV), 80.70 mW
  on the workload at TT (estimates, with the SRAM's typical model);
- the bench 15 of 15 items: ingress and put rate 100%, grant return 9 and RTS
  to CTS 7 cycles, the one-put streams 100% in 300 cycles, 0 idle edges in
  ``ec2_burst_drain``, every DRR figure within its bound in Verilator at
  the bench's seeds (set E 118,376 against 174,438, the long-window set E
  119,079 against 185,562 and 105,846 against 169,541, no draw missed);
- coverage 100% of lines (1,144) and 99.80% of branches (496 of 497; the
  arbiter's line 432, the else of the charge's clamp, not reached);
- gate-level bench: the 12 bench runs pass on the synthesized netlist from
  four start states;
- mutants 86.7% (26 of 30, one more proved equivalent) and 80% of control
  logic (16 of 20), against 85% and 70%. The survivors: 2, the SRAM write
  gate's enable held at 1, which writes only with ``scan_en`` high, as
  mutant 1 of earlier releases; 92, ``r3_early_known`` held at 1 in the
  receive pipeline, as mutant 93 of earlier releases; and six in the
  change's arbiter and read-ahead: 20 (``slot_occupied`` counting a head
  granted with nothing behind it), 27 (a fill-in slot keeping the visit's
  read rules while the buffer is crowded), 28 (``head_single`` after a long
  refill), 94 (a parked entry's fetch), 96 (``head_fourth`` on a fill) and
  104 (``capped`` ignoring a one-put head). No bench test yet tells them
  from the RTL (open).

``make eco2-check-ir-rails`` then passed on the run's report (4.85 mV on
VDD, 6.88 mV on VSS). The own checks on the layout (``eco2-check-routed``,
``-check-spares``, ``-check-bus-stations``, ``-bus-slack``, ``-wire-delay``,
``-check-abstract``, ``-check-timing-model``, ``-scan-shift``, ``-equiv``)
passed before the run, and the faults check of the run planted each own
check's fault (15 of 15).

CI and the base
---------------

``.ci/run`` on a clean clone of 24d39fd with an empty home folder passed
every step in 35 min 54 s, the change's bench check taking 1,871 s of it,
and on a clean clone of d5de357 (the record, views and documents added)
in 40 min 23 s, with four-state runs of other work on the machine beside
it. The
base rebuilt on this machine (``make spares-views``) gives its committed
fingerprint exactly.

Probes after the sign-off
-------------------------

Scratch copies of the RTL, each with one surviving mutant, ran the change's
tests singly at seeds 1 to 6. A directed test (one message of quantum
131071 with one-put windows beside seven of 4096 with two- or three-put
windows, the large one in the first and then the last of the eight slots,
8,000 edges each) failed on mutants 28 and 104 at every seed (407,255 to
644,718 and 3.3 to 5.9 MB against 244,499) and passed on the RTL (7,560 to
11,868 against 42,640). It is not in the bench, since the record holds this
bench's figures. Mutants 20, 27 and 96 changed only the order of puts
between messages and figures within B in the runs tried; 20 needs a slot
index above 26, a reserved window and no fill-in candidate in one cycle. A
mutated copy written as a reading of mutant 94 failed ``drr`` at the bench's
seed, so the sign-off's mutant 94 is not that reading.

``random`` at seed 4 fails on this RTL in the four-state simulator (not a
seed of the bench): a CFG_READ of the closed-context CTS counter (0x011)
returns 2 where the model allows exactly 1. A monitor on the send pipeline's
closed-context count showed the second count from a CTS for send context
276 accepted at edge 3227, held in the CTS queue for a slot, and counted at
edge 3716, one edge after the clearing CFG_WR at 3715. The interface
specification lets a CTS that waited in the CTS queue be counted after a
clearing write accepted after it; the model does not. Release 1.3 and the
patch of ee62cd6 pass seeds 3 to 6, and this RTL passes 3, 5 and 6.

Not run
-------

The clean-checkout ``make signoff`` of the five configurations and the
release run of ``rpe_eco2``, so the change is not released. No test yet
catches mutants 20, 27, 28, 94, 96 and 104. The reported 96-slot draw of
set E (send context 301) was not reproduced, since its seed is not known.
