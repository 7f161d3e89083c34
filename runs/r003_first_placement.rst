R003: first placement on the designed floorplan
===============================================

The SLOTS=32 netlist of R002 was taken through the floorplan, macro and pin
placement, power grid, scan swap, timing-driven global placement, scan
stitching, repair and detailed placement (``make place`` at commit 7ad30a1).

Outline
-------

.. code-block:: text

   core at 52%           30347.5 um2
   snapped to 2.16 um: W 198.72, H 198.72, notch corner (118.80, 110.16)
   die 198.72 x 198.72 um, notch 79.92 x 88.56 um (0.402 W x 0.446 H)
   L-shaped die 32411.9 um2, core 30713.6 um2, utilization 51.38%

Standard cells (9,001 um2), the extra area of the scan flops and the macros
(5,504 um2 with halos) need a core of 30,348 um2 at 52%. With a square
bounding box and the notch of 0.40 W by 0.45 H, the outline is 198.72 um on
a side after snapping to the 2.16 um outline grid.

Result
------

Placement ends at -58.6 ps worst slack on one endpoint, with every other
endpoint met. The failing path is the receive pipeline's forwarding compare
(``u_receive.r4_rctx`` to ``u_receive.r3_early``), lengthened by repeaters
that global placement inserted. Timing repair after the clock tree is the
next step; if it does not close the path, the compare moves a stage earlier.

.. code-block:: text

   Endpoint                               Delay   Delay   Slack
   u_receive.r3_early[25]$_DFF_P_/D      1007.04 1065.66  -58.62 (VIOLATED)
   u_receive.r3_early[29]$_DFF_P_/D      1008.63 1007.21    1.43 (MET)

.. list-table:: Density by region after placement, taps included
   :header-rows: 1

   * - Region
     - Macros
     - Density
   * - West edge
     - 8
     - 22.1%
   * - South arm, west of centre
     - 8
     - 44.3%
   * - South arm, below the inner corner
     - 4
     - 9.0%
   * - Inner corner
     - 0
     - 55.5%
   * - South-east
     - 0
     - 50.2%
   * - West arm, middle and east
     - 0
     - 54.9%
   * - West arm, north
     - 0
     - 49.1%
   * - Whole core
     -
     - 45.9%

The densest regions are the west arm and the inner corner, as the plan
expects for the slot state and the stations. The placer keeps much of the
send pipeline's input queue and completion queues in the south-east next to
the ingress rather than beside the send-context macros, and it places the
CTS, command, configuration and completion stations in the south-east
rather than at the inner corner. Both are for the next floorplan pass.

The floorplan check passed (10 of 10) on this DEF. Hold was not repaired and
not measured in this run.
