R004: first routed block and the first whole sign-off
=====================================================

The placed block of R003 was taken through the clock tree, global and
detailed routing, fill and the GDS merge (``make route gds views`` at commit
ab9e743; the stage scripts were later refactored in f37bfa5, which reran to
byte-identical DEFs), and the whole sign-off ran once on it
(``signoff run signoff/rpe.toml``, 43.5 minutes). The bench in that run had
only the workload run listed.

Timing by stage
---------------

.. list-table:: The flow's own figures, slow/typical/fast corner, ps
   :header-rows: 1

   * - Stage
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - After the tree, before repair
     - -87.9 at SS
     - -24.3 worst
   * - After repair at the tree
     - +24.2 / +182.6 / +240.8
     - +17.5 / +8.3 / +3.4
   * - Global route, after repair
     - +56.5 / +173.7 / +234.0
     - +21.7 / +13.0 / +6.9
   * - Detailed route, extracted
     - +61.9 / +181.7 / +242.6
     - +20.9 / +11.4 / +4.4

The tree has 805 buffers and one leaf buffer under each clock gate, with the
SRAM clock gates as sinks of the register tree. Hold repair added about 5,900
buffers, most on scan paths, and 427 buffers were put on the ports, so the
block grew from 57,342 cells at synthesis to 70,069 routed, taps and fill
aside.

Sign-off
--------

.. code-block:: text

   pass   slack        36/36     setup +72.2 ps at SS, hold +3.7 ps at FF
   pass   clocks       10/10     slew 42.7 ps at TT (limit 60), port skew 7.0 ps
   pass   routing       6/6      0 violations, opens or shorts
   pass   drc           3/3      258 rules, 0 markers outside the stock ones
   pass   lvs           7/7
   pass   power         3/3      75.59 mW on the workload, mode func, corner TT
   pass   ir            2/2      VDD 0.79 %, VSS 1.13 % (limit 3 %)
   pass   gatesim, equiv, rtl, crossings, electrical, sdc, goals
   fail   coverage      2/3      branches 85.98 % (at least 90)
   fail   mutants       0/2      17 of 30 and 8 of 20 caught
   fail   structure     4/6      303 constant outputs, 164 unread inputs unlisted
   error  record        0/1      runs/signoff.csv has no row

The structure failures are the bits that the interface specification leaves
unnamed, which are tied low or ignored. They are now listed under
``[[allow]]`` with that reason, and a structure-only run passes. Coverage and
mutants rest on the bench, of which this run used only the workload; the
whole run list is now in design.json. Macro power is 51.1 mW of the 75.6 mW,
with the specification's 2 mW for each SRAM included.

The router's own check ends with 392 markers where the ``cmd_in`` and
``cpl_out`` pins touch the notch, which it treats as an obstruction. The
sign-off's routing check, run afresh, counts none. Global routing ends with
18 gcell edges over the adjusted capacity by 19 tracks in all, at the inner
corner, with real tracks free on each, so the overflow is not strictly zero.
