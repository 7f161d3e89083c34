R036: release run of the ECO-ready base on the R035 build
=========================================================

R036 is ``signoff run signoff/rpe_spares.toml --release --out
build/signoff/rpe_spares-release -j 7`` on the build that R035 made from a
clean checkout of commit 1352fb4, in the same clone beside the locked
limits, with an empty HOME and the base's 19 figures in ``runs/signoff.csv``
(written by R034) as the record. The release bars apply: nothing may be
open, and the record check compares every main figure with the recorded
one. It ran after R035's make had ended, alone but for one CI run of the
next commit, and took about 55 minutes.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 208 s
   PASS  frozen       4 of 4 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 842 s
   PASS  placement    4 of 4 items passed, 865 s
   PASS  electrical   13 of 13 items passed, 976 s
   PASS  parasitics   3 of 3 items passed, 978 s
   PASS  slack        36 of 36 items passed, 981 s
   PASS  corners      11 of 11 items passed, 981 s
   PASS  equiv        6 of 6 items passed, 1022 s
   PASS  grid         7 of 7 items passed, 1823 s
   PASS  rtl          7 of 7 items passed, 1885 s
   PASS  crossings    2 of 2 items passed, 2051 s
   PASS  power        3 of 3 items passed, 2333 s
   PASS  coverage     3 of 3 items passed, 2612 s
   PASS  bench        15 of 15 items passed, 2685 s
   PASS  exceptions   3 of 3 items passed, 2785 s
   PASS  constrained  19 of 19 items passed, 2786 s
   PASS  clocks       10 of 10 items passed, 2786 s
   PASS  sdc          20 of 20 items passed, 2787 s
   PASS  macros       7 of 7 items passed, 2818 s
   PASS  ir           2 of 2 items passed, 2859 s
   PASS  routing      6 of 6 items passed, 2916 s
   PASS  gatesim      24 of 24 items passed, 2957 s
   PASS  drc          3 of 3 items passed, 3130 s
   PASS  mutants      2 of 2 items passed, 3187 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 58 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rpe_spares: 32 passed; not applicable: antenna, levels

Every figure repeated R034's and R035's: setup +48.7 ps at SS, hold
0.010095 ns (goal at least 0.006), IR 6.867 mV (goal at most 7.64), power
80.946 mW, 13,624 um2 of cells, 783,503 um of wire. The rebuilt check found
the base's views, spare map and fingerprint equal, the faults check caught
all 15 planted faults, and the mutants check again left only mutants 1 and
93. With R035's four SIGNOFF PASS verdicts and its 69 passing make steps,
this makes commit 1352fb4 release 1.3.
