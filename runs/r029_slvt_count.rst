R029: SLVT count of the routed grade
====================================

Runs R021 to R023 give the routed grade 3.4% to 3.7% SLVT, and R026 gives it
16.5%, while the placed grade has 17.2% in both. Two scripts count the Vt
mix: the floorplan check (``scripts/check_floorplan.py``, ``make
grade-check-routed``) reads the DEF, and the timing class report
(``flow/timing_classes.tcl``, ``make grade-timing-classes``) reads the
database. R029 ran both on one database to find whether a count or a build
differs.

The placed and final stages of R026's build were copied to
``build/slvt_check``, and both goals were run there with
``FLOW_BUILD=build/slvt_check``, the grade's SDC and settings, and
``TIMING_STAGE=place`` or ``final``. R026's own build was only read.

Both counts on one database
---------------------------

.. list-table:: SLVT share of R026's databases
   :header-rows: 1
   :widths: 28 24 24 24

   * - Database
     - Floorplan check
     - Class report, before
     - Class report, after
   * - Placed (``place``)
     - 17.2%, 13,275 of 77,292
     - 17.2%, 13,275 of 77,292
     - 17.2%, 13,275 of 77,292
   * - Routed (``final``)
     - 16.5%, 14,947 of 90,719
     - 16.5%, 14,947 of 90,719
     - 16.5%, 14,947 of 90,719

.. code-block:: text

   PASS slvt share: 16.5% of 90719 standard cells (limit 35%), LVT 75772, RVT 0, SLVT 14947
   SLVT share: 14947 of 90719 standard cells, 16.5%, LVT 75772, RVT 0
   Left out: 20 macros, 421578 fill, 0 decap, 7074 taps

Neither count is wrong, since they agree on every database that was read.
The first line is the floorplan check and the other two are the class
report after the change.

Cause
-----

The routed Vt mix is set by the build. The router's setup repair in the
clock tree stage, and again in the global routing stage, resizes cells
across the whole design for slack and area, and changes the Vt of many of
them in both directions. The SLVT share of each stage's DEF shows it:

.. list-table:: SLVT share by stage, standard cells only
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Build
     - Placement
     - Clock tree
     - Global route
     - Detailed route
   * - Release 1.0 (``build/rpe``, setup margin 0)
     - 10.9%
     - 1.9%
     - 1.8%
     - 1.8%
   * - Grade, R026 (setup margin +20 ps)
     - 17.2%
     - 14.7%
     - 16.7%
     - 16.7%
   * - Grade, R026's placement, setup margin 0
     - 17.2%
     - 7.8%
     - 2.8%
     - not run

The last row is the clock tree and global routing stages run by hand on a
copy of R026's placed database with the setup margin at 0, which is R021's
setting, and with the grade's settings otherwise. It ended at 2,453 SLVT of
88,038 standard cells after global routing, the same order as R021's 3,299
of 88,694. The same run at +20 ps repeated R026's clock tree stage exactly
(32,791 cells resized, 18,817 of them by Vt, 12,853 SLVT). With margin 0
the repair resized 35,162 cells, 21,305 of them by Vt, and kept 6,718 SLVT.

R021 to R023's builds are no longer on disk, so their figures could not be
counted again. R021's figure fits the margin of 0 that it ran with. R022 and
R023 ran with the +20 ps margin and still record 3.4% and 3.5%. Their clock
trees and grids differed from R026's (a 20 ps skew bound in R022, release
1.0's power grid over the SRAMs in R023), and whether that explains their
figures was not shown.

Fix
---

Before the change the two scripts reached the same figure by different
rules. The floorplan check sorts every cell by its master's LEF class. The
class report left out macros and fill by database flags and taps by name,
and counted a cell of no Vt as not SLVT without saying so. The class report
now sorts cells by LEF class exactly as the floorplan check does, names the
standard cells that it counts and the cells that it leaves out, and stops
on a standard cell whose master has no Vt suffix. The floorplan check is
unchanged.

The SLVT share is SLVT cells over standard cells. Standard cells are every
instance whose master is not of class BLOCK (the 20 SRAMs), CORE WELLTAP
(taps) or CORE SPACER (fill and decaps). In this kit that leaves the
classes CORE, CORE TIEHIGH and CORE TIELOW. A cell's Vt is the suffix of
its master's name (``_L``, ``_R`` or ``_SL``).

Planted faults
--------------

Each fault was made on a copy in ``build/slvt_check``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Check
     - Outcome
   * - ``tests/faults/slvt_swap.py`` on the final DEF (37,886 of 75,772 LVT
       cells to SLVT)
     - ``make check-routed``
     - ``FAIL slvt share: 58.2% of 90719 standard cells``, and make fails
   * - Every other LVT standard cell of the placed database swapped to its
       SLVT twin (32,009 cells)
     - ``make timing-classes``
     - ``SLVT share: 45284 of 77292 standard cells, 58.6%``
   * - The SRAM master's class set to CORE in the placed database
     - ``make timing-classes``
     - stops with ``20 of 77312 standard cells have no Vt suffix``, and make fails;
       the old script gave ``13275 of 77312 cells, 17.2%``

Records corrected
-----------------

R021, R022 and R023 each gain a note beside their SLVT figure. Their
figures stay, because they were counted on their own builds and nothing
shows them to be wrong. The notes say that the figures cannot be compared
with R026's. No other document quotes them. The plan's 1.8% for release
1.0 (R013) is that build's own share and stands.

Not run
-------

The margin-0 copy was not taken through detailed routing, the hold ECO or
the final stage, and no sign-off check ran on it. The placed fault of the
floorplan check (``grade_slvt_swap_placed``) was not run, since that
script did not change. Every figure here is well under the
specification's 35%.
