R049: engineering change 2's read-ahead mended, set E in the bench, and three layouts
======================================================================================

R049 mends the read-ahead and the visit rules of engineering change 2 in
``eco/eco2.patch``, adds the bench test of set E, and lays the mended change
out with the change's flow (``make eco2-views``, 8 threads) in the working
checkout. The bench ran in the four-state simulator at SLOTS = 32 and 1.000
ns, and once in Verilator. No sign-off ran on this RTL.

Cause
-----

A monitor bound to the arbiter and the segmenter in scratch copies of the
bench (not committed) printed every visit's length, puts, fill-ins and the
deficit it left, and the prefetch entries whenever the visited slot had
nothing loaded. Four causes showed in the failing sets:

- Windows read ahead and then not used waited a whole round in the buffer.
  The visited slot read two to six windows ahead whatever their length, a
  waiting slot with no head read three at once while the buffer was not
  crowded, and a visit of long windows ended with one or two of them still
  held. In set B every one of the 16 entries was held by waiting slots
  (slot 6 four, slot 10 three) by edge 568, and in set D by 16 different
  slots, one each.
- The visited slot then found no entry, ran dry with no fill-in slot left,
  and ended its visit with up to 120,985 bytes of deficit, which it carried
  into its next visit.
- A visit that ended at the slot's last loaded put while its next window was
  still on its way into the grant queue kept its deficit, because the slot
  counted as occupied until the next edge. While the queues filled this gave
  slots of 131071 a carry of 86,245 to 119,418 bytes.
- A fill-in took the last loaded put of a slot just before its turn, and the
  pointer passed it over for a whole round (set E, edges 35760 and 56624
  of two seeds).

Mend
----

- The slot under visit reads one window ahead of a head longer than the read
  loop, and none once the buffer is crowded and its head and the windows read
  for it cover its deficit. A window read counts as its slot's last window
  read: one, two, four or eight puts by its length class. The comparison is
  registered, and the slot reads nothing in the cycle after one of its reads
  or after a long refill of its head.
- A waiting head longer than the read loop reads nothing ahead, a slot with
  no head reads one window, and a slot whose last window read is longer than
  the loop reads nothing more until that window reaches its head.
- Waiting slots that hold a head read only while three entries are free, the
  next slot while two are.
- The arbiter keeps the visit open with no fill-in while a window of the
  visited slot is on its way, or for up to 7 cycles while its next read can
  be chosen. No slot fills in with its last loaded put, and with the buffer
  full the slots whose put frees an entry fill in first.
- A pointer slot whose granted put is its last loaded one with nothing
  behind it counts as empty, so its deficit is cleared.

Set E
-----

``drr/ec2_drr_quantum_writes`` (in the patch, also in the ``drr`` run):
twenty-four messages on send contexts 300 to 323 at the reset quanta,
``put_out_ready`` 80%, backlogged to 60,000 bytes a message with windows of
1 to 7 puts, ten CFG_WR of QUANTUM[c] of 0 to 140,000 from the start of the
traffic, 100 to 1,500 cycles apart, judged over 12,000 cycles from 300
cycles after the last write, three draws from reset. On the change's RTL at
f711a74 it fails at the bench's seed in the four-state simulator (206,152
against 184,906) and at 19 of 56 runs in all; in Verilator it passes at the
bench's seed on that RTL (130,095 against 144,856). The ``drr`` run grows
past the bench's run limit of 480,000 cycles, which is raised to 560,000.

Results
-------

Four-state simulator, 136 runs: each of the change's DRR tests at the
bench's seed and seeds 1 to 12 (set E at 1 to 30), the one-put rate test,
the whole bench at its seeds, and the ``drr`` run at seeds 1 to 24. Worst
distance over all runs against its bound, in bytes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Release 1.3
     - Change at f711a74
     - Mended
   * - Set A, 131071 beside seven of 4096, four-put windows
     - 581,509 / 244,499
     - 45,599 / 244,499
     - 23,544 / 244,499
   * - Set B, fewest-first, windows of 7 to 27 puts
     - 176,721 / 187,670
     - 773,649 / 187,670
     - 125,788 / 187,670
   * - Set C, fewest-first, last put of 1 or 2 bytes, bursts
     - 382,044 / 187,670
     - 390,494 / 187,670
     - 127,857 / 187,670
   * - Set D, twenty-four messages
     - 516,406 / 159,094
     - 393,052 / 159,094
     - 102,532 / 159,094
   * - Set E, quantum writes
     - 1,034,105 / 184,904
     - 484,898 / 202,371
     - 231,834 / 186,344 (3 of 56 runs over B)
   * - Stress sets of 1 to 9 puts, worst of 11 cases
     - 4,665,947 / 244,499
     - 229,376 / 176,127
     - 125,511 / 176,127
   * - One-put visits, worst of 8 positions
     - 974,848 / 176,127
     - 127,360 / 176,127
     - 127,232 / 176,127

Failing runs by test (of the 136):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Test
     - Release 1.3
     - Change at f711a74
     - Mended
   * - ``ec2_drr_fewest_first`` (38 runs)
     - 38
     - 38
     - 0
   * - ``ec2_drr_twenty_four`` (38)
     - 38
     - 38
     - 0
   * - ``ec2_drr_quantum_writes`` (56)
     - 21
     - 19
     - 3
   * - ``ec2_drr_stress_sets`` (38)
     - 38
     - 9
     - 0
   * - ``ec2_drr_short_windows`` (38)
     - 38
     - 1
     - 0
   * - ``ec2_drr_one_put_visit`` (38)
     - 38
     - 0
     - 0
   * - ``ec2_one_put_rate`` (4)
     - 4 (57.39%)
     - 0 (100%)
     - 0 (100%)
   * - ``sr5_drr_all_slots`` (25)
     - 3
     - 2
     - 3
   * - ``sr5_drr_crowded`` (25)
     - 4
     - 4
     - 2

The mended RTL passes every run of the whole bench at its seeds. Its set E
misses are at the test's seed 16 (231,834 against 186,344) and in the
``drr`` run at seeds 12 and 23; its ``sr5_drr_all_slots`` misses (a message
of 12,288 with 1000-byte windows runs out of puts for 2 to 22 cycles early
in phase 3) are at ``drr`` seeds 4, 16 and 21, and its ``sr5_drr_crowded``
misses (one visit of one-put windows in two runs) at seeds 11 and 20. The
``sr5`` tests fail at other seeds on the change at f711a74 and on release
1.3 too.

Verilator
---------

The whole bench at its seeds, the run list that the sign-off's bench check
runs, passes in Verilator on the final RTL (``make eco2-sim``). In its
``drr`` run at the bench's seed the fewest-first sets give 125,032 and
124,869 against 187,670, the twenty-four messages 101,354 against 159,094,
set E 123,759 against 194,564, and the stress sets at most 128,263 against
297,699. Two intermediate forms of the mend failed that run in Verilator on
``sr5_drr_all_slots`` (phase 3, a message without puts for 15 cycles), which
their four-state runs at the bench's seed had passed.

The sign-off's own checks ran on this commit's patched copy with
``--only``: lock, design and bench (the CI list of ``rpe_eco2``) passed,
the bench 15 of 15 items in 1,711 s, and the coverage check passed 3 of 3
in 1,829 s, lines 99.82% (1,115 of 1,117) and branches 99.17% (476 of 480)
against 90. Its uncovered lines are the arbiter's clear of a pointer slot
that empties while a fill-in is charged, which no bench run reaches with the
mended visit rules:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1711 s
   PASS  coverage     3 of 3 items passed, 1829 s

Synthesis and layouts
---------------------

Synthesis of the mended RTL gives 74,901 cells and 16,802.7 um2 (the change
at f711a74: 71,978 cells, 16,522.0 um2), and the layout estimate meets the
clock with 22 ps to spare.

Three layouts ran. The first, with the comparison of the visited slot's
puts combinational, routed at 60.5% of the core with -9.5 ps of setup at SS
(timing model), its worst path from a slot's ``head_left`` through that
comparison to the grant queue's read address. The second, of the final RTL
with the comparison registered, gives:

- routed utilization 60.3% of 32,729 um2 against the floorplan check's
  ceiling of 60% (R043: 59.4%); the routed check fails on it;
- setup at SS +36.7 ps and at FF +195.0 ps, hold at SS +24.0 ps and at FF
  +11.1 ps (timing models);
- 116 spare groups and 932 spare cells, 12 scan chains;
- detailed routing with 0 violations by the router's check beside the 392
  notch markers that every release keeps.

A third layout, of the final RTL without the fill-in preference and the idle
hold (16,753.1 um2 synthesized, in a scratch clone), routed at 60.6% with
+51.0 ps of setup at SS and +10.6 ps of hold at FF, so two layouts of nearly
equal netlists part by about 0.3 points of utilization. A fourth, without the
registered copy of each slot's deficit in whole puts as well (16,695.6 um2
synthesized), routed at 60.6% too, with +49.8 ps at SS and +9.6 ps of hold at
FF: the 174 um2 that the mend adds to synthesis do not explain the whole
step from R043's 59.4%, and cuts of 50 to 107 um2 of the mend's own logic
moved the routed figure by no more than that spread.

Three steps of the flow stopped on the mended RTL and were made to search:

- the segmenter's dense spare group whose median cell fell at 27.4 um,
  83.1 um, in a macro field's clearance, now moves to the nearest clear cell
  of its part (``spare_dense_search``, 10 um);
- a grid point outside the regions that falls under the density share may
  move to placed logic up to half the grid pitch away
  (``spare_grid_search``, 12.5 um);
- the scan leaf order found no single port buffer behind chain 3's last flop,
  because repair had put a buffer between them; it now follows up to three
  such buffers.

Both settings are 0 for the base, whose build does not change.

CI
--

``.ci/run`` on a clean clone of 8113ffa, with an empty home folder, passed
every step in 33 min 32 s, the change's lock, design and bench checks taking
1,687 s and its placement, floorplan check, early sign-off and placed
equivalence the rest of its list:

.. code-block:: text

   PASS ci-eco2                1687 s
   PASS ci-eco2-place            54 s
   PASS ci-eco2-floorplan         8 s
   PASS ci-eco2-early           219 s
   PASS ci-eco2-equiv            35 s

Not run
-------

A whole sign-off of the mended change, its gate-level bench and mutants; the
equivalence of the routed netlist (the placed netlist of the final RTL was
proved equal to the RTL, ``make eco2-equiv-placed``, and its early sign-off
passed, ``make eco2-early``).

At 96 slots a scratch copy (SLOTS = 96 in ``rpe.sv`` and in the reference
model) ran the fewest-first, twenty-four, one-put rate and quantum-write
tests at the bench's seed and seeds 1 and 2 on the mended RTL and on the
change at f711a74: sets B and D stay within B on both (mended 124,807 and
95,388), the put rate is 100%, set C has messages without puts on both and
strays 255,702 on the mended RTL (124,244 before), and set E strays on both
over the whole span (mended up to 837,652, before up to 335,724), since a
ring of 4 windows of 1 to 7 puts holds less than a visit of the larger
quanta. An intermediate form of the mend failed
``random`` at seed 2 in Verilator: a CTS for a closed context waited in the
CTS queue, a SEND passed it and it found the context open, which the
interface specification allows and the bench's model does not foresee. The
final RTL passes that run.
