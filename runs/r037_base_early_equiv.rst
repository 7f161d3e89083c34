R037: early sign-off and placed-netlist equivalence of the base
===============================================================

The requirements ask CI to run the early sign-off on the database or DEF that
it placed, and to prove the last netlist of that flow equal to the RTL. CI
placed the base (``ci-spares-place``) and checked its floorplan, but ran
neither check on it, and ``place-early-signoff`` named ``signoff/rpe.toml``
whatever configuration it was given. ``make -n place-early-signoff
FLOW_BUILD=build/rpe_spares SIGNOFF_CONFIG=signoff/rpe_spares.toml`` printed
``signoff run signoff/rpe.toml ... --early build/rpe_spares/place/rpe.def``,
so the early runs of the grade and of the base judged their DEF against
release 1.0's configuration at 1066.6 ps. The base's spare stage adds 906
cells wired to tie cells, ``clk`` and the scan enables, and only ``make
signoff`` proved its netlist.

The goal now runs the configuration it is given and passes only on SIGNOFF
PARTIAL with no failed check. R037 ran it on the base's placed DEF of commit
b6f7d84's build (``make spares-early THREADS=4``), the new
``spares-equiv-placed`` on the placed netlist, and both on engineering change
2's flow with an empty patch, which rebuilt the base exactly.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 203 s
   PASS  constrained  19 of 19 items passed, 203 s
   PASS  sdc          20 of 20 items passed, 204 s
   figures: timed_endpoints=72122 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL rpe_spares (not signed off): 5 passed; ...

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 20

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Base
     - Change 2, empty patch
   * - Early sign-off of the placed DEF
     - PARTIAL, 5 passed, 208 s
     - PARTIAL, 5 passed, 208 s
   * - Placed netlist against the RTL
     - equivalent, 25 s
     - equivalent
   * - Lock, design, bench at 1.000 ns
     - (CI's grade list)
     - PARTIAL, 3 passed, 10 min at 4 jobs

A copy of the base's placed DEF without its 7,074 tap cells failed the goal,
as it must: ``FAIL placement 0 of 2 items passed``, 78,198 cells over 30 um
from a tap, ``SIGNOFF FAIL rpe_spares``, make status 2.

CI's grade list now adds ``ci-spares-early`` and ``ci-spares-equiv``, and a
fourth list runs the change's lock, design and bench, its flow through
placement, the floorplan check, its early sign-off and its placed
equivalence.
