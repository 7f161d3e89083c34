R027: release run of the 1,000 MHz grade on the R026 build
==========================================================

R027 is ``signoff run signoff/rpe_1ghz.toml --release --out
build/signoff/rpe_1ghz-release -j 7`` on the build that R026 made from a
clean checkout of commit aafb65c, in the same clone beside the locked
limits, with an empty HOME and R026's ``runs/signoff.csv`` (the grade's 19
figures, written by R026's ``--record``) as the record. The release bars
apply: nothing may be open, and the record check compares every main figure
with R026's. It ran beside R026's sign-off of ``rpe_eco1`` and took 58
minutes.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 209 s
   PASS  frozen       4 of 4 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  grid         7 of 7 items passed, 403 s
   PASS  crossings    2 of 2 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  macros       7 of 7 items passed, 806 s
   PASS  parasitics   3 of 3 items passed, 983 s
   PASS  electrical   13 of 13 items passed, 983 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  corners      11 of 11 items passed, 987 s
   PASS  coverage     3 of 3 items passed, 2242 s
   PASS  power        3 of 3 items passed, 2359 s
   PASS  routing      6 of 6 items passed, 2671 s
   PASS  bench        15 of 15 items passed, 2962 s
   PASS  rtl          6 of 6 items passed, 3016 s
   PASS  ir           2 of 2 items passed, 3115 s
   PASS  gatesim      24 of 24 items passed, 3206 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  exceptions   3 of 3 items passed, 3436 s
   PASS  constrained  19 of 19 items passed, 3436 s
   PASS  clocks       10 of 10 items passed, 3437 s
   PASS  sdc          20 of 20 items passed, 3437 s
   PASS  mutants      2 of 2 items passed, 3469 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 51 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rpe_1ghz: 32 passed; not applicable: antenna, levels

Every figure repeated R026's within the record check's bounds, the goals on
hold (0.010498 ns) and IR (6.864 mV) passed again, and the mutants check
again left only mutants 1 and 93. With R026's three SIGNOFF PASS verdicts
and its 50 passing make steps, this makes commit aafb65c release 1.2.
