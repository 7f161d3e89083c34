R021: trial of the 1,000 MHz grade
==================================

R021 is release 1.1's flow as it stood at 1.000 ns: the patched copy
synthesized against ``constraints/rpe_1ghz_func.sdc`` and taken through
release 1.0's floorplan, macros, pins, power grid, scan and placement in
``build/rpe_1ghz``, with an empty grade settings file (commit 2d1ae9e). The
trial was judged at placement, as planned. It was then carried on through
the clock tree, routing and the hold ECO to views, and the sign-off's slack,
electrical and clocks checks ran on that layout, so that the closure runs
start from routed figures and not from the placed estimate alone.

Synthesis and placement
-----------------------

Synthesis at 1.000 ns gave 68,303 cells (67,265 logic cells), 17,015
registers and 200 clock gates, 11.8% SLVT, and met the clock with 23 ps to
spare by its own layout estimate. At placement, every one of the 17,015
flops is an SDFH scan flop, the 200 clock gates have their test enable on
``scan_en``, and the slacks below are at SS with the 5% derates, the 35 ps
setup uncertainty and ideal clocks, before any setup repair (the placement
stage repairs slew and load only).

.. code-block:: text

   Design area 18134 um^2 45% utilization.
   worst slack max -89.83
   tns max -2650.72
   Setup violations: 130 endpoints

.. list-table:: Setup misses at placement by class (``make grade-timing-classes TIMING_STAGE=place``)
   :header-rows: 1
   :widths: 40 15 20 25

   * - Class
     - Endpoints
     - Worst, ps
     - Total, ps
   * - Ports, packet parser
     - 0
     - 
     - 
   * - Ports, transmit pipeline
     - 0
     - 
     - 
   * - Ports, host controller
     - 0
     - 
     - 
   * - Ports, reset and test
     - 0
     - 
     - 
   * - SRAM reads and writes
     - 0
     - 
     - 
   * - Arbiter and slot state
     - 64
     - -76.2
     - -891.7
   * - Corner buses
     - 0
     - 
     - 
   * - Other (the receive pipeline's stage 3 to 4)
     - 66
     - -89.8
     - -1759.0

The ten worst paths are two shapes. Eight run from
``u_receive.r3_from_r4`` to ``u_receive.r4_state`` through 25 to 28 cells,
900 to 926 ps of cell delay and 82 to 98 ps of wire (the worst, -89.8 ps, to
``r4_state[228]``). Two run from ``u_send_engine.u_arbiter.g_slot[0].deficit_stored[16]``
to ``grant_onehot[28]`` and ``[29]`` through 26 and 27 cells, 977 and 983 ps of
cell delay and 17 to 27 ps of wire (-76.2 and -70.0 ps). Both are deep
logic, not wire. The placement stage has no setup repair, so these are the
input of the clock tree stage's repair.

Neither ready input misses at placement. With ideal clocks and before the
port buffers go in, the worst path from ``cts_out_ready`` has +22.4 ps (to
``u_cts_egress.port_data[82]``) and the worst from ``put_out_ready`` +37.2 ps
(to ``u_send_engine.u_egress.u_port_queue.out_data[44]``). The SLVT share of
the placed design is 17.2% (13,272 of 77,281 standard cells), within the
specification's 35%. The placed picture is ``doc/images/placed_1ghz.png``.

Routed
------

The clock tree stage's repair met setup (+32.8 ps at SS in the flow's
placement estimate). Global routing read -37.9 ps before its repair and
+13.7 ps after it, and its final congestion report kept one track of
overflow on one M2 gcell edge, although the stage's comment promises a stop
on overflow. Detailed routing cleared it, with 0 markers on wires and the
router's known 392 markers at the notch pins (R011), and the hold ECO added
1,421 buffers. The flow's own figures after the ECO:

.. code-block:: text

   Slack max slow: worst 14.6 ps, total 0.0 ps over 0 endpoints
   Slack min fast: worst 11.4 ps, total 0.0 ps over 0 endpoints

Every limiter of the routed design is now a port path of the transmit
pipeline. The worst, in the flow and at sign-off, runs from ``cts_out_ready``
through its port buffer, the CTS egress's pop term and the output queue's
count logic to ``u_cts_egress.u_queue.count[3]``: 11 cells, 322 ps of cell
delay and 564 ps of port budget and input, with the capture clock 39.7 ps
ahead of the reference register of the port budget as the timer sees them.
That gap is the derates of the tree, not its skew: the reference register's
arrival carries the 5% late derate and the capture register's the 5% early
derate, on a tree of about 220 ps, while the sign-off's clocks check puts
every port register within 11.1 ps of the mean arrival. The path of releases 1.0 and 1.1 into the
hold enable of the CTS output register (``u_cts_egress.port_data``) follows
at +33.7 ps in the flow and +31.6 ps at sign-off, and ``put_out_ready`` has
+49.4 ps. The next-window bus stage, which the plan expected at about +4 ps,
has +74.7 ps (``make grade-bus-slack``), because synthesis at 1.000 ns built
its logic faster.

.. list-table:: Sign-off on the trial's routed design (``signoff run --only slack,clocks,electrical``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, functional mode, ps
     - +17.5
     - +133.8
     - +196.1
   * - Hold, functional mode, ps
     - +26.8
     - +18.4
     - +9.7

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 612 s
   PASS  slack        36 of 36 items passed, 615 s
   PASS  clocks       10 of 10 items passed, 2990 s
   port_skew/func/SS/clk | 0.011104 ns (at most 0.05), u_command.u_port.spare_data[36]$_DFFE_PP_/CLK at 0.2272, mean 0.2161; 0 of 2210 port registers over
   slew/func/TT | 51.136 ps (at most 60), u_station_cmd_0.out_data[10]$_SDFF_PP0_/CLK; 0 of 17015 pins over

The flow's own estimate of the clock slew at TT after the tree, on
placement parasitics, read 70.5 ps there, so that estimate is pessimistic
by about 19 ps against the sign-off's extraction. The tree's skew at SS is
24.9 ps and the mean arrival 216.1 ps.

The routed design has 3.7% SLVT (3,299 of 88,694 standard cells) and a
utilization of 58.2% against the floorplan check's ceiling of 60%.

.. note::

   Added with run R029. The 3.7% was questioned because R026 gives the routed
   grade 16.5%. R029 found that both SLVT counts give one figure on one
   database, so 3.7% is not a counting error but the mix of this build,
   which is no longer on disk and was not counted again. The router's setup
   repair sets the routed mix. On a copy of R026's placement with this run's
   setup margin of 0 it left 2.8% SLVT after global routing, against 16.7%
   at the +20 ps margin of R022 and later runs.

Outcome
-------

The grade meets 1.000 ns as release 1.1's flow builds it, but with 17.5 ps at
SS, on a class that the plan expected: the transmit pipeline's ready input,
whose capture registers get their clock early. The closure runs work on that
cause.
