R030: three attempts at the cause of the bank-gap overflow
==========================================================

The grade's last global route leaves 2 tracks of overflow on two gcell
edges at the east mouth of the grant queue's bank gap (R025, R026), and its
settings allow those 2 tracks. The review of release 1.2 named a cause, the
grant queue's read-data selects placed east of the SRAM column, and asked the
base to remove it with the bound at 0. R030 built the base from commit
f67a05d with each change below and judged it at the last global route of
the ``global_route`` stage. Each build took about 2.5 minutes from synthesis.

Builds
------

.. list-table:: Builds of R030, all with the spares, judged at the last global route
   :header-rows: 1
   :widths: 10 44 14 32

   * - Build
     - Change against the grade's layout
     - Overflow
     - Where, and placement WNS
   * - a0
     - none but the spares
     - 2 tracks
     - (136.2, 35.3) and (136.2, 38.8), the grade's two edges; -70.6 ps
   * - a1
     - attempt 1: the grant queue's read stage (129 selects, 64
       ``data_window`` registers, traced by query from the SRAMs'
       ``rdata_out`` pins) held in the street by an inclusive region, with
       the street's soft blockage taken off
     - 5 tracks
     - the same two edges, and 3 at the column's north end (136.2, 72.4 to
       77.5); -17.4 ps
   * - a2
     - attempt 2: a1, and the 7.2 um channel between the offset map and the
       grant queue closed by a soft blockage
     - 5 tracks
     - 4 at the bank gap's mouth (136.2, 35.3 to 38.8), 1 at (136.2, 72.4);
       -20.4 ps
   * - a3
     - the channel closed alone
     - 6 tracks
     - 5 at the bank gap's mouth, 1 at (136.2, 74.1); -207.0 ps
   * - a4
     - attempt 3: a2, and the grant queue pair one macro grid step
       (0.432 um) west, so that its east edge meets the router's gcell
       boundary at x = 136.23 um
     - 58 tracks
     - along x = 135.7 to 136.2 from the bank gap into the inner corner
       (y 72 to 111); -16.5 ps
   * - a5
     - the shift alone
     - 12 tracks
     - 3 at the bank gap, 9 along x = 135.7 in the inner corner; -191.5 ps

Attempt 1 removed the named cause in full: in a1 all 193 cells of the read
stage and its 64 registers lie in the street, against 56 of 193 and none of
64 in the grade (placed DEFs). The two edges at the bank gap's mouth still
overflowed. The congestion report lists the nets on them, and in a2 most of
them are the receive unit's: write data and addresses of the offset-map and
receive-context SRAMs (``wdata_in``, ``raddr_in`` at x = 45 to 94 um) driven
from ``r5_state`` logic and repair buffers at x = 138 to 160 um, and
receive-pipeline nets between the offset map's street (x = 84 and 92 um)
and the logic east of the column. The receive unit's SRAMs stand west of the
grant queue and much of its pipeline east of it, so its traffic crosses the
grant queue's column through the bank gap, the only opening below the
macros' M4 obstructions. Attempt 2 took the logic out of the channel west of
the column (1,879 cells to 149), which left that traffic as it was, and
attempt 3 doubled the capacity at the mouth, which moved the overflow into
the inner corner, where the corner stations' region ends at the same x.

Outcome
-------

Three different attempts at the cause failed, so the base keeps the grade's
bound (``final_route_overflow_limit`` 2, from the grade's settings) and
builds as a0. The overflow stands in ``tb/pending`` under the project key
``spares_global_route_overflow`` and in the README. A fix would move the
receive unit's pipeline west of the grant queue or give its SRAM traffic a
path of its own, which is a change of the floorplan's plan and was not made.
The attempts' scripts are in commit f67a05d (``flow/grant_queue_read.tcl``
and the setting ``grant_queue_shift``); commit 02d7037 took them out.
Detailed routing, the routing check and DRC were not run on a1 to a5.
