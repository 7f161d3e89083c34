Bus plan
========

Data flows through the block from the packet ingress on the south edge at the
east end, round the inner corner of the L, to the CTS and put egress on the
north edge of the west arm. Six buses cross the inner corner. Each carries a
valid and its data forward, and a pipeline station on it is one register
stage, an instance of ``rpe_station`` named ``u_station_<bus>_<n>``, so that
you can find it in the netlist by name. The put bus also has a station,
inside the west arm, and is listed here so that every station of the RTL
appears in the table below. The host command bus is listed as two rows,
because its receive and send sides leave the host command unit separately.

Buses
-----

Widths are data bits, the valid aside. Regions are those of the plan's
floorplan.

.. list-table:: Buses and stations
   :header-rows: 1
   :widths: 14 7 24 24 8 23

   * - Bus
     - Width
     - From
     - To
     - Stations
     - Instances
   * - Classified CTS
     - 76
     - classifier (``u_ingress``), south-east
     - send-context pipeline (``u_send_engine.u_pipe``) and through it the
       slot table, west arm
     - 1
     - ``u_station_cts_0``
   * - Next window
     - 73
     - grant queue read register (``u_send_engine.u_grant_queue``), south
       arm below the inner corner
     - put segmenter (``u_send_engine.u_segmenter``), west arm
     - 1
     - ``u_send_engine.u_grant_queue.u_station_window_0``
   * - CTS out
     - 84
     - CTS generator (``u_receive``), south arm west of centre
     - CTS egress (``u_cts_egress``), west arm north
     - 1
     - ``u_station_ctsout_0``
   * - Host command, receive
     - 106
     - host command unit (``u_command``), inner corner
     - receive pipeline (``u_receive``), south arm
     - 1
     - ``u_station_cmd_0``
   * - Host command, send
     - 104
     - host command unit (``u_command``), inner corner
     - send-context pipeline (``u_send_engine.u_pipe``)
     - 0
     - none
   * - Completion
     - 130
     - done and grant completions of the send engine, through
       ``u_completion_link``
     - completion queue (``u_completion``), south-east beside ``cpl_out``
     - 1
     - ``u_station_cpl_0``
   * - Configuration
     - 144
     - configuration registers (``u_config``), south-east
     - grant arbiter, segmenter and send-context pipeline
       (``u_send_engine``), west arm
     - 1
     - ``u_station_cfg_0``
   * - Put
     - 125
     - put segmenter (``u_send_engine.u_segmenter``), west arm
     - put egress queue (``u_send_engine.u_egress``), west arm north
     - 1
     - ``u_send_engine.u_egress.u_station_put_0``

The send side of the host command bus has no station. SEND is handed to the
send-context pipeline with a valid and ready handshake in one cycle, and a
station there would need a skid buffer for the ready.

``make check-bus-stations`` compares this table with the RTL. It fails when
the count or the instances of a bus differ from the ``rpe_station``
instances of the RTL that carry the same bus name, or when the RTL has a
station that no bus lists. Keep the column names of the table when you edit
it, and write ``none`` for a bus without a station.

Station places
--------------

The plan puts the bus stations in the inner corner. Global placement holds the
six stations of the buses that cross it in an inclusive region over the
inner corner's floorplan region, found from the grant-queue macros by query
(``corner_stations`` in ``flow/settings.tcl``, the region in
``flow/global_place.tcl``). Other cells may share the region, so the host
command unit and repair buffers still sit there. The put station is inside
the west arm and stays free.

Left free, the placer spread a station along its bus, and the result moved
from run to run: in one working build the configuration station's second
stage had +49.0 ps at SS, against +166.5 ps in run R008. Held in the region,
the tight second stages had +132.2, +117.5 and +164.4 ps in the same working
build (run R011), and the region stays, because an ECO or a derivative then
keeps the stage boundaries where the plan puts them.

Route and layers
----------------

The route of a bus is given by the centres of its source registers, its
station and its sink registers in the routed design. The wire of a bus is
the routed length of the nets that join a station, through repeaters alone,
to the last gate before it and the first gate after it, taken on the worst
path to every endpoint. For a bus without a station the nets at its source
and sink registers are taken instead. Wire inside the logic of the source
and sink units is not counted, nor are vias. No bus has wire on M1.

.. list-table:: Routes and layer shares, from the routed design of run R013
   :header-rows: 1
   :widths: 14 38 8 6 6 6 6 6 6

   * - Bus
     - Route (centres in um)
     - Wire um
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Classified CTS
     - ingress (161, 21) in the south-east, north-west to the station
       (131, 79) in the inner corner, back to the send pipeline's registers
       and SRAMs (184, 43)
     - 15,920
     - 6%
     - 12%
     - 19%
     - 29%
     - 21%
     - 12%
   * - Next window
     - read register (140, 40), north-west to the station (117, 82), west
       into the segmenter (69, 111)
     - 5,664
     - 4%
     - 14%
     - 13%
     - 35%
     - 18%
     - 16%
   * - CTS out
     - CTS registers of the receive pipeline (120, 55), north to the station
       (111, 109), north-west to the egress queue (88, 193)
     - 6,336
     - 3%
     - 22%
     - 8%
     - 48%
     - 12%
     - 8%
   * - Host command, receive
     - command registers (146, 96) under the notch, west to the station
       (124, 88), south-east to the operation queue (161, 27)
     - 4,206
     - 17%
     - 13%
     - 35%
     - 16%
     - 11%
     - 7%
   * - Host command, send
     - command registers (137, 127) round the notch corner, south to the
       send pipeline's held command (140, 84)
     - 507
     - 9%
     - 19%
     - 11%
     - 46%
     - 14%
     - 0%
   * - Completion
     - send engine's completion queues (71, 87), east to the station
       (115, 90), east to the completion queue (183, 80) under the notch's
       south edge
     - 8,062
     - 9%
     - 5%
     - 62%
     - 5%
     - 19%
     - 0%
   * - Configuration
     - configuration registers (161, 100), west to the station (128, 103),
       out to registers over the whole block (72, 114)
     - 6,727
     - 14%
     - 14%
     - 57%
     - 4%
     - 12%
     - 0%
   * - Put
     - segmenter's put register (63, 167), station (63, 171), port queue
       (50, 190), all in the west arm
     - 6,284
     - 9%
     - 32%
     - 23%
     - 21%
     - 7%
     - 8%

Signal nets may use M2 to M7 and no layer is set aside for the buses, so the
router chose their layers. The classified CTS, next window and CTS out buses
put 62%, 69% and 68% of their wire on M5 to M7, where the plan puts long
buses. The completion and configuration buses run mostly on M4 (62% and
57%), and the host command receive bus takes M4 for a third of its wire. With
its station in the inner corner, the classified CTS bus now crosses to the
corner and back, because most registers of the send-context pipeline that
take it sit in the south-east beside the ingress, so it is the longest bus
(15,920 um).

Wire delay
----------

A repeated wire on the corner buses costs 0.92 ps/um at the slow corner on
the routed design of run R013, in place of the design review's estimate of
0.7 ps/um. The figure is the total delay over the total length of the 44
paths that run more than 100 um from a source register to a corner station
through at most two gates (30 of the classified CTS bus and 14 of the CTS out
bus; the median is 1.01 ps/um and single paths range from 0.47 to 1.22).
Each path's delay is taken from the output of the driving register to the
data pin of the station, less the intrinsic delay of the station's input
gate (23.4 ps), with the 5% late derate, and divided by the Manhattan
distance between the two pins. On the placed design with the placer's
estimated parasitics the same measure gives 1.16 ps/um. ``make wire-delay``
writes both to ``build/rpe/place/wire_delay.txt`` and
``build/rpe/final/wire_delay.txt``.

Stage slack
-----------

A stage runs from the registers and macros of one unit to the data inputs
of the next station, or of the registers and macros of the sink unit. Its
setup slack is the worst at the slow corner, and its hold slack the worst at
the fast corner, with the constraints of the functional mode, propagated
clocks and the flow's extraction of the routed design.

.. list-table:: Worst slack of each stage in ps, from the routed design of run R013
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Bus
     - Stage
     - Endpoints
     - Setup SS
     - Hold FF
   * - Classified CTS
     - ``u_ingress`` to ``u_station_cts_0``
     - 77
     - +746.6
     - +38.8
   * -
     - ``u_station_cts_0`` to ``u_send_engine.u_pipe``
     - 1,178
     - +108.4
     - +42.7
   * - Next window
     - grant queue read register to ``u_station_window_0``
     - 74
     - +755.2
     - +27.2
   * -
     - ``u_station_window_0`` to ``u_send_engine.u_segmenter``
     - 3,568
     - +71.2
     - +38.1
   * - CTS out
     - ``u_receive`` to ``u_station_ctsout_0``
     - 85
     - +724.9
     - +23.2
   * -
     - ``u_station_ctsout_0`` to ``u_cts_egress``
     - 764
     - +434.6
     - +42.7
   * - Host command, receive
     - ``u_command`` to ``u_station_cmd_0``
     - 96
     - +638.9
     - +18.5
   * -
     - ``u_station_cmd_0`` to ``u_receive``
     - 429
     - +504.5
     - +39.9
   * - Host command, send
     - ``u_command`` to ``u_send_engine.u_pipe``
     - 106
     - +380.9
     - +23.2
   * - Completion
     - ``u_send_engine.u_pipe`` to ``u_station_cpl_0``
     - 131
     - +634.2
     - +22.8
   * -
     - ``u_station_cpl_0`` to ``u_completion``
     - 522
     - +431.5
     - +29.7
   * - Configuration
     - ``u_config`` to ``u_station_cfg_0``
     - 144
     - +779.2
     - +31.6
   * -
     - ``u_station_cfg_0`` to ``u_send_engine``
     - 1,942
     - +131.7
     - +39.9
   * - Put
     - ``u_send_engine.u_segmenter`` to ``u_station_put_0``
     - 126
     - +837.6
     - +18.8
   * -
     - ``u_station_put_0`` to ``u_send_engine.u_egress``
     - 757
     - +471.4
     - +20.4

The three tightest stages run through the logic of their sink: from the next
window station to the clock gate of one slot's head window in the segmenter,
from the classified CTS station to the read clock gate of a send-context SRAM
on the west edge, and from the configuration station to the visit estimate
that the segmenter keeps for one slot. Every stage meets the clock with at
least 71.2 ps to spare, so no bus needs a second station, and the spare
cycles of the grant-return and RTS-to-CTS budgets stay unused.

``make bus-slack`` writes these figures for the current routed design to
``build/rpe/final/bus_slack.txt``. To run it on another build, set
``FLOW_BUILD`` to its folder, and ``BUS_SLACK_SPEF`` and
``BUS_SLACK_REPORT`` where the parasitics and the report are elsewhere.

Release 1.1 adds no bus and no station and moves no cell of these stages.
On its layout (``make eco1-bus-slack`` on the ECO layout of runs R016 and R019) every
stage slack lies within 5.3 ps of the figures above, the largest change
on the put station's output to the egress port queue (+466.1 ps setup), the
worst setup is still +71.0 ps on the next-window stage, and the worst hold
is +16.7 ps on the put station's input, against +18.8 ps.

Speed grade 1,000 MHz
---------------------

The grade has the same buses and stations as release 1.1, held in the inner
corner by the same region, on a layout of its own at 1.000 ns. The stages
into the stations, which keep over 500 ps, lost 64 to 127 ps against release
1.0. The stages out of the stations changed by -50.6 to +65.4 ps, and the
three tightest of release 1.0 (next window, classified CTS to the pipe, and
configuration) gained 30 to 43 ps, because synthesis at the grade's period
built their sink logic faster. The next-window stage, which the plan
expected at about +5 ps, keeps +114.1 ps. No bus needs a second station. The table comes from ``make grade-bus-slack`` on the routed
design of run R026, the release build, and the change is against release
1.0's figures above.

.. list-table:: Worst slack of each stage in ps at 1.000 ns, from the routed design of run R026
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Bus
     - Stage
     - Setup SS
     - Change
     - Hold FF
   * - Classified CTS
     - ``u_ingress`` to ``u_station_cts_0``
     - +682.8
     - -63.8
     - +37.2
   * -
     - ``u_station_cts_0`` to ``u_send_engine.u_pipe``
     - +138.3
     - +29.9
     - +27.8
   * - Next window
     - grant queue read register to ``u_station_window_0``
     - +652.3
     - -102.9
     - +25.7
   * -
     - ``u_station_window_0`` to ``u_send_engine.u_segmenter``
     - +114.1
     - +42.9
     - +35.3
   * - CTS out
     - ``u_receive`` to ``u_station_ctsout_0``
     - +651.2
     - -73.7
     - +21.8
   * -
     - ``u_station_ctsout_0`` to ``u_cts_egress``
     - +418.6
     - -16.0
     - +51.3
   * - Host command, receive
     - ``u_command`` to ``u_station_cmd_0``
     - +511.9
     - -127.0
     - +26.9
   * -
     - ``u_station_cmd_0`` to ``u_receive``
     - +453.9
     - -50.6
     - +26.8
   * - Host command, send
     - ``u_command`` to ``u_send_engine.u_pipe``
     - +386.3
     - +5.4
     - +15.3
   * - Completion
     - ``u_send_engine.u_pipe`` to ``u_station_cpl_0``
     - +511.1
     - -123.1
     - +20.7
   * -
     - ``u_station_cpl_0`` to ``u_completion``
     - +460.2
     - +28.7
     - +28.9
   * - Configuration
     - ``u_config`` to ``u_station_cfg_0``
     - +708.0
     - -71.2
     - +40.1
   * -
     - ``u_station_cfg_0`` to ``u_send_engine``
     - +165.5
     - +33.8
     - +26.7
   * - Put
     - ``u_send_engine.u_segmenter`` to ``u_station_put_0``
     - +743.6
     - -94.0
     - +18.2
   * -
     - ``u_station_put_0`` to ``u_send_engine.u_egress``
     - +536.8
     - +65.4
     - +22.5

A repeated wire on the corner buses of the grade costs 0.70 ps/um at the slow
corner, by the measure of section Wire delay over 58 paths (44 of the
classified CTS bus, 12 of the CTS out bus and 2 of the next-window bus;
median 0.62 ps/um, single paths 0.40 to 1.11), against 0.92 ps/um in
release 1.0, from the same run. ``make grade-wire-delay`` writes the figures
to ``build/rpe_1ghz/final/wire_delay.txt``, and those of the placed design
(0.83 ps/um over 60 paths) to ``build/rpe_1ghz/place/wire_delay.txt``.
