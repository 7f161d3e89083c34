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

Route and layers
----------------

The route of a bus is given by the centres of its source registers, its
station and its sink registers in the routed design. The wire of a bus is
the routed length of the nets that join a station, through repeaters alone,
to the last gate before it and the first gate after it, taken on the worst
path to every endpoint. For a bus without a station the nets at its source
and sink registers are taken instead. Wire inside the logic of the source
and sink units is not counted, nor are vias. No bus has wire on M1.

.. list-table:: Routes and layer shares, from the routed design of run R008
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
     - ingress (167, 15), station (169, 22), send pipeline's registers and
       SRAMs (169, 32), all in the south-east
     - 4,621
     - 14%
     - 38%
     - 14%
     - 19%
     - 4%
     - 10%
   * - Next window
     - read register (134, 55) and station (131, 68), both in the south arm
       just below the inner corner, north-west into the segmenter (93, 100),
       whose registers reach from the south arm into the west arm
     - 1,697
     - 10%
     - 44%
     - 10%
     - 29%
     - 5%
     - 2%
   * - CTS out
     - CTS registers (85, 124) of the receive pipeline and the station
       (86, 128) in the west arm, north to the egress queue (83, 192)
     - 1,195
     - 13%
     - 33%
     - 12%
     - 25%
     - 9%
     - 8%
   * - Host command, receive
     - command registers (127, 114) round the notch corner, south to the
       station (150, 42) and the operation queue (153, 36) in the south-east
     - 9,877
     - 7%
     - 15%
     - 10%
     - 39%
     - 11%
     - 17%
   * - Host command, send
     - command valid register (148, 105), south to the send pipeline's held
       command (134, 62)
     - 114
     - 28%
     - 33%
     - 3%
     - 34%
     - 3%
     - 0%
   * - Completion
     - send engine's completion queues (139, 83) and station (144, 82) just
       east of the inner corner, east to the completion queue (189, 82) under
       the notch's south edge
     - 2,472
     - 19%
     - 16%
     - 48%
     - 4%
     - 13%
     - 0%
   * - Configuration
     - configuration registers (175, 95) and station (173, 99) in the
       south-east, out to registers over the whole block (90, 113)
     - 3,446
     - 18%
     - 31%
     - 23%
     - 13%
     - 10%
     - 4%
   * - Put
     - segmenter's put register (56, 165), station (52, 170), port queue
       (47, 187), all in the west arm
     - 5,710
     - 11%
     - 37%
     - 18%
     - 27%
     - 4%
     - 3%

Signal nets may use M2 to M7 and no layer is set aside for the buses, so the
router chose their layers. Only the host command receive bus puts more than
half of its wire (67%) on M5 to M7, where the plan puts long buses. The
completion bus has almost half of its wire (48%) on M4, and the short send
side of the host command bus has a third of its wire on M5 and most of the
rest on M2 and M3. The next window station sits beside the read register
and its outputs enter the segmenter's logic at once, so that bus crosses the
corner inside the logic of the segmenter.

The placer was left to place the stations. In run R008 no station has its
centre at the inner corner. The next window station lies just below it in the
south arm and the completion station just east of it in the south-east. The
registers of one station spread widely (those of ``u_station_cpl_0`` from
x = 44 um to 199 um), and the valid register of ``u_station_ctsout_0`` sits at
(157, 66) in the south-east, far from its data in the west arm. The host
command station was placed in the south-east beside the operation queue, so
that bus crosses the corner in the stage before its station. Most registers
of the send-context pipeline that take the classified CTS were placed in the
south-east beside the ingress, so in run R008 that bus reaches them without
crossing the corner. Only 91 of its 1,178 endpoints lie west of the inner
corner: the read enable and address pins of the send-context SRAMs on the
west edge, their read clock gates, 11 registers of the pipeline's read stage
and 8 of its queue of completion requests.

Stage slack
-----------

A stage runs from the registers and macros of one unit to the data inputs
of the next station, or of the registers and macros of the sink unit. Its setup slack is the worst at the slow corner, and
its hold slack the worst at the fast corner, with the constraints of the
functional mode, propagated clocks and the flow's extraction of the routed
design.

.. list-table:: Worst slack of each stage in ps, from the routed design of run R008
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
     - +819.9
     - +20.6
   * -
     - ``u_station_cts_0`` to ``u_send_engine.u_pipe``
     - 1,178
     - +116.1
     - +25.2
   * - Next window
     - grant queue read register to ``u_station_window_0``
     - 74
     - +798.8
     - +20.8
   * -
     - ``u_station_window_0`` to ``u_send_engine.u_segmenter``
     - 3,568
     - +110.2
     - +39.9
   * - CTS out
     - ``u_receive`` to ``u_station_ctsout_0``
     - 85
     - +782.2
     - +16.8
   * -
     - ``u_station_ctsout_0`` to ``u_cts_egress``
     - 764
     - +471.1
     - +30.8
   * - Host command, receive
     - ``u_command`` to ``u_station_cmd_0``
     - 96
     - +599.4
     - +27.3
   * -
     - ``u_station_cmd_0`` to ``u_receive``
     - 429
     - +457.1
     - +16.4
   * - Host command, send
     - ``u_command`` to ``u_send_engine.u_pipe``
     - 106
     - +499.2
     - +26.0
   * - Completion
     - ``u_send_engine.u_pipe`` to ``u_station_cpl_0``
     - 131
     - +717.2
     - +16.5
   * -
     - ``u_station_cpl_0`` to ``u_completion``
     - 522
     - +565.2
     - +20.9
   * - Configuration
     - ``u_config`` to ``u_station_cfg_0``
     - 144
     - +844.0
     - +18.2
   * -
     - ``u_station_cfg_0`` to ``u_send_engine``
     - 1,942
     - +166.5
     - +21.9
   * - Put
     - ``u_send_engine.u_segmenter`` to ``u_station_put_0``
     - 126
     - +775.7
     - +14.9
   * -
     - ``u_station_put_0`` to ``u_send_engine.u_egress``
     - 757
     - +636.2
     - +21.3

The three tightest stages run through the logic of their sink: from the next
window station to the clock gate of one slot's head window in the segmenter,
from the classified CTS station to the read enable of a send-context SRAM on
the west edge, and from the configuration station to the put allowance that
the segmenter computes for one slot's next visit from its deficit and its
class quantum. Every stage meets the clock with at least 110.2 ps to spare,
so no bus needs a second station, and the spare cycles of the grant-return
and RTS-to-CTS budgets stay unused.

``make bus-slack`` writes these figures for the current routed design to
``build/rpe/final/bus_slack.txt``. To run it on another build, set
``FLOW_BUILD`` to its folder, and ``BUS_SLACK_SPEF`` and
``BUS_SLACK_REPORT`` where the parasitics and the report are elsewhere.
