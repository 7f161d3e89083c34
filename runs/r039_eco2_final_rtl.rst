R039: engineering change 2 at its final RTL, layout, stress sets and working sign-off
=====================================================================================

R039 is the change at commit 9c3eba1's patch with the layout settings of
af3e07d, built in the working checkout (``make eco2-views THREADS=8``) and
judged three ways: the whole bench, a scratch stress test of the fairness
bound with short windows, and a working sign-off (``signoff run
signoff/rpe_eco2.toml --out build/signoff/rpe_eco2 -j 10``, without
``--record``).

Bench
-----

The whole bench passes, 12 of 12 runs, in Verilator and in the four-state
simulator, with the change's four tests among them. The reset check passes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Change 2
   * - Put rate, 300 one-put messages on contexts 0 to 299
     - 57.39% (300 puts in 518 cycles)
     - 100% (300 in 300)
   * - Ingress rate of that stream
     - 62.11%
     - 100%
   * - The same on contexts from the four banks in turn
     - 100%, 100%
     - 100%, 100%
   * - 131071 beside seven of 4096, four-put windows (B 244,499)
     - 581,509 bytes
     - 45,599
   * - six of 131071, windows of 1 to 25 puts (B 176,127)
     - 274,888
     - 115,453
   * - 131071 beside seven of 4096, windows of 1 to 9 puts (worst against its own B)
     - 1,222,600 (B 244,499)
     - 14,201 (B 42,640)
   * - 32 of 131071, one with one-put windows (B 176,127, worst of four positions)
     - 974,848
     - 127,232
   * - the same with windows of two, one and one puts
     - 974,848
     - 146,560
   * - Grant return, RTS to CTS (workload run)
     - 9, 7 cycles
     - 9, 7 cycles

Stress sets
-----------

A scratch test outside the repository keeps every message of a set
backlogged with windows of random length and measures each message's largest
distance from its share over every interval, against B of the interface
specification. It ran in Verilator on release 1.3's RTL and on the change's;
each figure is one random sample. Seven of the eleven stress sets still
exceed B on the change, and one of them passed on release 1.3:

.. code-block:: text

   set (quanta, window puts)                 release 1.3        change 2          B
   1 x 131071 + 31 x 4096                    8,706,575 FAIL     658,590 FAIL   363,567
   2 x 131071 + 30 x 4096                    3,552,996 FAIL     446,755 FAIL   297,699
   4 x 131071 + 4 x 4096, 1 to 3             1,804,602 FAIL     415,804 FAIL   187,670
   8 x 131071, 1 to 3                          157,184 pass     256,512 FAIL   176,127
   16 x 12288 + 16 x 4096                       32,000 pass      32,320 pass    63,488
   32 x 131071, 1 to 25                        183,168 FAIL     161,024 pass   176,127
   1 x 131071 + 7 x 4096, 1 to 2            14,527,790 FAIL     998,493 FAIL   244,499
   6 x 131071, 1 to 3                          262,827 FAIL     346,795 FAIL   176,127
   3 x 65536 + 29 x 4096, 1 to 4             2,521,647 FAIL     390,024 FAIL   180,011
   1 x 131071 + 1 x 4096, 1 to 9                 6,703 pass      11,032 pass    41,456
   2 x 20480 + 6 x 6144, 1 to 3                 28,456 pass      28,456 pass    79,117

The nine sets of the issue's kind (four-put windows, six of 131071 with 1 to
25 puts, 131071 beside seven of 4096 with 1 to 9 puts, several seeds) pass on
the change and six of them fail on release 1.3. Where windows of one to three
puts meet many slots, the 16 shared prefetch entries cannot cover the
visited slot's read loop, visits break up and a carry above 126,976 bytes is
cut. These sets are not yet tests of the bench; the item stands in
``tb/pending`` (``eco2_drr_short_window_sets``).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (R035)
     - Change 2
   * - Synthesized cells, registers, cell area
     - 67,265 logic cells, 17,015 registers, 10,351 um2
     - 70,824, 18,504, 11,001 um2
   * - Routed standard cells (spares among them)
     - 90,241 (906)
     - 92,261 (893)
   * - Routed utilization of the core (ceiling 60%)
     - 58.8%
     - 60.004%, over (``tb/pending``)
   * - Hold cells
     - 9,747
     - 7,484
   * - SLVT share routed
     - 3.7%
     - 17.7%
   * - Last global route
     - 2 tracks over
     - 0
   * - Scan chains
     - 12 of 1,426 to 1,427
     - 12 of 1,550 to 1,551

The spare check passes all but one item: 113 groups of 114, because the grid
point at (112.5, 87.5) um lies in the corner stations' region and its window
holds 20% placed logic, under the spare stage's 25%.

Working sign-off
----------------

.. code-block:: text

   PASS  rebuilt      7 of 7      PASS  lock         3 of 3
   PASS  size         2 of 2      PASS  placement    4 of 4
   PASS  structure    7 of 7      PASS  design      14 of 14
   PASS  equiv        6 of 6      PASS  frozen       4 of 4
   PASS  lvs          7 of 7      PASS  grid         7 of 7
   PASS  crossings    2 of 2      PASS  parasitics   3 of 3
   PASS  electrical  13 of 13     PASS  slack       36 of 36
   PASS  corners     11 of 11     PASS  rtl          7 of 7
   PASS  macros       7 of 7      PASS  bench       15 of 15
   PASS  routing      6 of 6      PASS  coverage     3 of 3
   PASS  gatesim     24 of 24     PASS  drc          3 of 3
   PASS  mutants      2 of 2      PASS  power        3 of 3
   PASS  ir           2 of 2      PASS  goals        7 of 7
   FAIL  faults       8 of 15 items passed, 56 s
         fail eco2_xcheck_unreset_valid: the command exited with 0 and did not print 'xcheck: FAIL'
         error eco2_spare_removed: the command fails without the fault (also eco2_spare_input_floating)
         error eco2_macro_rotated: the command fails without the fault (also eco2_slvt_swap,
               eco2_pin_wrong_edge, eco2_wire_on_m8)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rpe_eco2 (not signed off): 30 passed; failed: faults, record; not applicable: antenna, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (R035)
     - Change 2 (R039)
   * - Setup at SS / TT / FF
     - +48.7 / +160.7 / +211.2 ps
     - +48.9 / +149.1 / +202.2 ps
   * - Hold at SS / TT / FF, both modes
     - +27.0 / +17.0 / +10.1 ps
     - +31.2 / +18.8 / +10.0 ps
   * - Shift setup at SS / TT / FF
     - +5.429 / +5.584 / +5.669 ns
     - +5.487 / +5.623 / +5.694 ns
   * - Power on the workload (estimate)
     - 80.95 mW
     - 81.88 mW
   * - Static drop VDD / VSS (estimate)
     - 4.84 / 6.87 mV
     - 4.85 / 6.89 mV (limits 5.41 / 7.64)
   * - Clock slew, port-register skew
     - 43.8 ps, 10.4 ps
     - 40.6 ps, 11.1 ps
   * - Frozen against the base's final DEF
     - n/a
     - ports, pins, pin order and outline kept; 21,151 cells added, 19,131
       removed, 38,528 resized, 71,085 moved, 103,599 nets rerouted (a new
       layout)

The worst setup path at SS runs from ``cts_out_ready`` into
``u_cts_egress.port_data[0]``. Of the faults, six fail because their check
fails without a fault (the routed utilization and the spare group, above);
the xcheck fault failed because the reset check of the change rebuilt its
patched copy first and so removed the planted fault, which is mended in the
next commit (the check now reads the copy as it stands, and catches the fault:
``xcheck: FAIL (exit 1, 42 cycles with unknown outputs)``). The record check
has no row of ``rpe_eco2`` yet. The per-rail IR check passes (VDD 4.85 mV,
VSS 6.89 mV). Not run on this build: the own checks timing model, bus slack
and wire delay, and no clean checkout; the floorplan, abstract, abstract
against release 1.0, bus stations and scan shift (12 chains) checks pass, and
the routed and spare checks fail as above.
