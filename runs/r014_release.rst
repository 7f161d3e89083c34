R014: release run on the R013 build
===================================

R014 is ``signoff run signoff/rpe.toml --release`` on the build that R013 made
from a clean checkout of commit 5a264a3, in the same clone beside the locked
limits, with R013's ``runs/signoff.csv`` as the record. The release bars
apply: nothing may be open, and the record check compares every main figure
with R013's. It took 73 minutes at 12 jobs. A first start at 4 jobs was
stopped after its first checks, to finish sooner.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  design       14 of 14 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  placement    4 of 4 items passed, 207 s
   PASS  crossings    2 of 2 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  grid         7 of 7 items passed, 574 s
   PASS  bench        14 of 14 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 951 s
   PASS  coverage     3 of 3 items passed, 957 s
   PASS  macros       7 of 7 items passed, 1160 s
   PASS  electrical   13 of 13 items passed, 1705 s
   PASS  parasitics   3 of 3 items passed, 1712 s
   PASS  corners      11 of 11 items passed, 1727 s
   PASS  slack        36 of 36 items passed, 1727 s
   PASS  gatesim      22 of 22 items passed, 2004 s
   PASS  power        3 of 3 items passed, 2191 s
   PASS  rtl          7 of 7 items passed, 2261 s
   PASS  routing      6 of 6 items passed, 2392 s
   PASS  drc          3 of 3 items passed, 2475 s
   PASS  ir           2 of 2 items passed, 2557 s
   PASS  mutants      2 of 2 items passed, 2561 s
   PASS  exceptions   3 of 3 items passed, 4087 s
   PASS  constrained  19 of 19 items passed, 4089 s
   PASS  clocks       10 of 10 items passed, 4089 s
   PASS  sdc          20 of 20 items passed, 4090 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 129 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels

The record check compared 19 figures with R013's record, each within its allowance (for example setup_slack_ns 0.049536, recorded as 0.049536 (within 0.0213)). The layout, netlist and parasitics are
those of R013, so the slack table of R013 holds for this run too:

.. code-block:: text

   setup/func/SS    0.049536 ns (at least 0)
   setup/func/TT    0.1743 ns (at least 0)
   setup/func/FF    0.24017 ns (at least 0)
   hold/func/SS     0.022759 ns (at least 0)
   hold/func/TT     0.016016 ns (at least 0)
   hold/func/FF     0.010236 ns (at least 0)
   setup/shift/SS   5.4285 ns (at least 0)
   hold/shift/FF    0.010236 ns (at least 0)

The views that ``[[rebuilt]]`` compares, each equal to the committed copy:

.. code-block:: text

   views/rpe.lef  equals build/rpe/views/rpe.lef
   views/rpe_fast.lib  0 entries differ from build/rpe/views/rpe_fast.lib
   views/rpe_slow.lib  0 entries differ from build/rpe/views/rpe_slow.lib
   views/rpe_func.sdc  equals build/rpe/views/rpe_func.sdc
   views/rpe_shift.sdc  equals build/rpe/views/rpe_shift.sdc

The own checks ran in R013 on the same build, 10 of 10 passing
(``runs/r013_clean_signoff_locked.rst``).

Release 1.0 is the commit that adds this record, tagged ``v1.0``.
It differs from 5a264a3, which R013 rebuilt, only in ``README.md``, ``doc/``
and ``runs/`` (records, pictures and ``runs/signoff.csv``); no design, flow,
constraint or check file changed.
