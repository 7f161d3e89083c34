R040 to R043: engineering change 2's utilization, spare grid and short windows
==============================================================================

R039 left the change with three open items: the routed design at 60.004% of
the core against the floorplan check's ceiling of 60%, the spare grid one
group short (113 of 114), and 7 of 11 stress sets of short windows over the
fairness bound B. R040 to R042 are the layouts and bench runs that closed
the first two and most of the third, in the working checkout; R043 is the
working sign-off with ``--record`` of the result.

R040: scan order by clock leaf and grid points in a region
----------------------------------------------------------

In R039's routed design 6,068 of the 7,484 hold cells padded scan links. The
chain record traced against the clock nets after the tree showed where:

.. code-block:: text

   links within one leaf net      11,333   hold cells    37
   links between leaf nets         7,257   hold cells 6,003  (4,817 links padded)

The stitch orders each 10 um window of a half band by the clock net before
the tree, when the main tree is still one net, so most links still change
leaf. ``flow/scan_leaf_order.tcl`` (``scan_leaf_order``, on for the change
alone) orders each half of every chain again by leaf once the tree is built,
leaves by the mean position of their flops, and writes the chain record of
the clock tree stage. Links between leaves fell to 2,142 and hold cells to
4,516; the routed utilization went to 59.5%.

The grid point at (112.5, 87.5) um lies in the corner stations' region,
which the placers keep for the stations. They fill 268 um2 of the region's
1,588 um2, and in the change's placement they lie along its west and east
edges, so the point's window read 18% logic (25% needed); the points at
(112.5, 112.5) and (112.5, 137.5) read 13% and 6%, as they did in the base.
A grid point in a region may now move to the region's logic
(``spare_region_search``, 0 for the base). With 5 um the three points moved
by 1.5 to 3 um and each group joined the region: 34 grid groups, 116 groups
and 932 spares, routed utilization 59.6%.

The base rebuilt with these scripts (``make spares-views``) gives its
committed views, spare map and fingerprint. A working sign-off of this
layout (``signoff run signoff/rpe_eco2.toml -j 8``) passed every check but
rebuilt, whose views were not yet committed: 29 passed.

R041: the DRR mends, and 38 tracks of overflow
----------------------------------------------

A bench test of the stress sets, ``drr/ec2_drr_stress_sets``, runs seven sets
with windows of whole puts and four of them again with a random last put,
each judged over every interval of 6,000 edges by the routine of
``ec2_drr_short_windows``. Traces of eight messages of 131,071 with windows of
1 to 3 whole puts on R039's RTL gave the cause:

- waiting slots held 15 or 16 of the 16 prefetch entries for whole rounds,
  1 to 6 entries each, so 155 of 215 visits started with two entries loaded
- 363 of 703 fill-in puts fell on the 4th to 8th put of a visit, the first
  read loop, and at each break every other slot had already used its credit
- 392 of the 746 cycles in which the visited slot had nothing loaded had its
  next window returning from the grant queue in that cycle
- after the first two mends, a slot with windows only on their way into the
  grant queue kept a deficit of 101,608 bytes and later ran a 76-put visit

Three mends followed, one at a time: the next slot to be visited reads ahead
by the visit's rules (32 flops) and other waiting slots read one window ahead
once the buffer is crowded; a returning window counts as loaded for the
arbiter; a pointer slot with no head, entry or queued window gives up its
deficit. Whole bench 12 of 12 in Verilator and in the four-state simulator,
reset check passed, after the third.

.. code-block:: text

   set (windows)                        B        1.3        R039    +1        +2        +3
   8 x 131071, 1-3 whole            176,127    157,184   254,464  206,336  114,688  114,688
   131071 + 7 x 4096, 1-2 whole     244,499  3,907,452   320,516  102,903   47,761   47,044
   6 x 131071, 1-3 whole            176,127    172,032   222,549  172,032  164,523  109,227
   4 x 131071 + 4 x 4096, 1-3       187,670  1,189,328   231,733  139,638  148,945   99,298
   3 x 65536 + 29 x 4096, 1-4       180,011    894,417   149,743  109,581  117,986   99,208
   131071 + 31 x 4096, 1-9          363,567  2,809,549    70,737   64,542   64,542   66,576
   2 x 131071 + 30 x 4096, 1-9      297,699  1,232,527    86,472   93,404  148,609   93,409
   8 x 131071, random last put      176,127    147,896   228,227  186,518  146,416  124,072
   6 x 131071, random last put      176,127    140,895   220,379  145,825  117,751  117,405
   4 x 131071 + 4 x 4096, random    187,670    733,220   239,716  152,065  138,033  107,623
   test                                        FAIL       FAIL     FAIL     PASS     PASS

(The random-last-put case of 131071 beside seven of 4096 is judged for the
small message, B 42,640: 15,206 on R039's RTL, 18,279 after the third
mend; 1,340,792 against 244,499 on release 1.3.) The figures are the
bench's seed in Verilator. Over seeds 1 to 10 and the bench's seed, run
alone in the four-state simulator, eight of 131,071 with whole puts still
exceeds B on 2 of 11 seeds after the third mend (worst 211,456 bytes): a
visit's first read loop can still run dry with every other slot's credit
used, and deficits carried from the filling of the queues count against
the interval. Every other case passes on every seed. In the whole ``drr``
run in the four-state simulator, six of 131,071 with 1 to 25 puts
(``ec2_drr_short_windows``) reached 172,725 against 176,127 (about 116,000
run alone). Synthesis of this RTL: 71,769 logic cells, 18,536 registers,
11,037.9 um2.

Laid out (``make eco2-views``), the last global route left 38 tracks of
overflow on 38 horizontal gcell edges, every one on M2 at x = 135.7 to
136.8 um and y = 72 to 108 um, the east edge of the corner stations'
region. Nets that cross x = 136 um there rose from 1,253 (R039) to 1,903;
the global placement had moved the arbiter and the grant queue's logic, and
the arbiter's inputs had grown from three vectors of slots to six. Two
trials on the same netlist were judged at global route and not kept: a
placement density of 0.65 (1,606 crossing nets, 7 tracks, some at the
grant queue's bank gap) and an M2 share of 0.10 (3 tracks).

R042: three vectors into the arbiter
------------------------------------

The segmenter now gives the arbiter each slot's loaded state with the
returning window counted (one put and two puts loaded) and the send engine
marks the slots that still hold windows, so the arbiter's inputs are three
vectors of slots again. The equivalence tool proved R041's synthesized
netlist equal to this RTL (EQUIVALENT, registers free). Synthesis: 70,892
logic cells, 18,536 registers, 11,018.2 um2 (R039: 70,824, 18,504,
11,001).

The layout's global route left no overflow (1,564 crossing nets). The
placement left (112.5, 112.5) at 5% logic with no place of 25% within 5 um,
so the search now reaches half the grid pitch, 12.5 um, which keeps a group
nearer its own grid point than any other; the point moved 5.2 um.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - R039
     - R040, leaf order
     - R040, region search
     - R042
   * - Routed standard cells (spares among them)
     - 92,261 (893)
     - 89,353 (893)
     - not counted (932)
     - 87,808 (932)
   * - Hold cells
     - 7,484
     - 4,516
     - not counted
     - 3,708
   * - Routed utilization (ceiling 60%)
     - 60.004%
     - 59.5%
     - 59.6%
     - 59.4%
   * - SLVT share routed
     - 17.7%
     - 14.3%
     - not counted
     - 19.1%
   * - Spare groups, general groups
     - 113, 31
     - 113, 31
     - 116, 34
     - 116, 34
   * - Last global route
     - 0
     - 0
     - 0
     - 0
   * - Flow's slack, setup SS / hold FF
     - +48.2 / +10.2 ps
     - +48.1 / +11.3 ps
     - +43.8 / +10.2 ps
     - +44.3 / +10.5 ps

The change's own checks on R042's layout passed: floorplan, routed (59.4%,
12 chains of 1,553 to 1,554 flops), spare (116 groups, 932 spares, worst
3.79 um from its group's place in R040), scan shift through all 12 chains,
abstract, abstract against release 1.0, bus stations, bus slack, timing
models (slow and fast, one session each), wire delay and the reset check.

R043: working sign-off with the record
--------------------------------------

``signoff run signoff/rpe_eco2.toml --record -j 13`` on the working checkout
at commit 877e95d (R042's layout, views committed).

.. code-block:: text

   PASS  rebuilt      7 of 7      PASS  lock         3 of 3
   PASS  size         2 of 2      PASS  design      14 of 14
   PASS  grid         7 of 7      PASS  equiv        6 of 6
   PASS  frozen       4 of 4      PASS  lvs          7 of 7
   PASS  crossings    2 of 2      PASS  parasitics   3 of 3
   PASS  electrical  13 of 13     PASS  slack       36 of 36
   PASS  corners     11 of 11     PASS  macros       7 of 7
   PASS  bench       15 of 15     PASS  power        3 of 3
   PASS  coverage     3 of 3      PASS  rtl          7 of 7
   PASS  drc          3 of 3      PASS  routing      6 of 6
   PASS  ir           2 of 2      PASS  gatesim     24 of 24
   PASS  mutants      2 of 2      PASS  goals        7 of 7
   PASS  faults      15 of 15
   SIGNOFF PASS rpe_eco2: 31 passed; not applicable: antenna, levels, record

The run wrote 76 figures of ``rpe_eco2`` into ``runs/signoff.csv``, which
later whole runs and the release run of the change are compared with. All 15
planted faults of the change's own checks were caught, the routed-design and
spare faults among them. The per-rail IR check passed on its report (VDD
4.85 mV against 5.41, VSS 6.88 mV against 7.64).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R039
     - R043
   * - Setup at SS / TT / FF
     - +48.9 / +149.1 / +202.2 ps
     - +52.6 / +151.5 / +201.7 ps
   * - Hold at SS / TT / FF, both modes
     - +31.2 / +18.8 / +10.0 ps
     - +32.0 / +18.5 / +8.3 ps
   * - Shift setup at SS / TT / FF
     - +5.487 / +5.623 / +5.694 ns
     - +5.482 / +5.616 / +5.688 ns
   * - Power on the workload (estimate)
     - 81.88 mW
     - 81.42 mW
   * - Clock slew, port-register skew
     - 40.6 ps, 11.1 ps
     - 43.7 ps, 11.7 ps
   * - Cells placed, logic cells, cell area
     - 92,261, 70,824, 13,979 um2
     - 87,808, 70,892, 13,807 um2
   * - Frozen against the base's final DEF
     - ports, pins, pin order and outline kept; 21,151 cells added, 19,131
       removed, 38,528 resized, 71,085 moved, 103,599 nets rerouted
     - ports, pins, pin order and outline kept; 19,999 cells added, 22,432
       removed, 36,629 resized, 67,755 moved, 102,110 nets rerouted

The worst setup path at SS runs from ``cts_out_ready`` into the CTS
egress queue's count. The hold goal (at least +6 ps) holds at +8.3 ps at
FF, 1.7 ps less than R039's. Bench figures of the stress test at the bench's
seed: eight of 131,071 with whole puts 114,688 against 176,127, 131071
beside seven of 4096 47,051 against 244,499, the random-last-put cases
between 14,823 (B 42,640) and 122,558 (B 176,127). Peak memory of the run
was 26.9 GB, in its first minutes; it took 59 minutes at 13 jobs.

Not run on this commit: a clean-checkout ``make signoff`` and the release
run of ``rpe_eco2``; the seed sweep of the stress sets ran on the five-vector
RTL of R041, which the equivalence tool proved equal to this one.
