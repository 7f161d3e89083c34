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

.. list-table:: Routes and layer shares, from the routed design of run R007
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
     - ingress (165, 13), station (164, 22), send pipeline's registers and
       SRAMs (166, 30), all in the south-east
     - 5,399
     - 12%
     - 25%
     - 14%
     - 18%
     - 15%
     - 16%
   * - Next window
     - read register (127, 66) below the inner corner and station (121, 77)
       at the inner corner, west into the segmenter (92, 103), whose
       registers reach from the south arm into the west arm
     - 1,905
     - 11%
     - 35%
     - 21%
     - 25%
     - 6%
     - 3%
   * - CTS out
     - CTS registers (86, 122) of the receive pipeline and the station
       (88, 127) in the west arm, north to the egress queue (86, 191)
     - 1,477
     - 12%
     - 34%
     - 12%
     - 24%
     - 6%
     - 13%
   * - Host command, receive
     - command registers (123, 119) round the notch corner, south to the
       station (147, 48) and the operation queue (150, 37) in the south-east
     - 8,320
     - 9%
     - 22%
     - 11%
     - 37%
     - 6%
     - 15%
   * - Host command, send
     - command valid register (146, 90), south-west to the send pipeline's
       held command (128, 70)
     - 89
     - 29%
     - 71%
     - 1%
     - 0%
     - 0%
     - 0%
   * - Completion
     - send engine's completion queues (124, 95) and station (129, 95) at
       the inner corner, east to the completion queue (180, 94) under the
       notch's south edge
     - 1,363
     - 22%
     - 13%
     - 54%
     - 1%
     - 9%
     - 0%
   * - Configuration
     - configuration registers (166, 57) and station (148, 75) in the
       south-east, out to registers over the whole block (106, 98)
     - 6,365
     - 8%
     - 19%
     - 26%
     - 26%
     - 15%
     - 6%
   * - Put
     - segmenter's put register (55, 163), station (54, 170), port queue
       (48, 186), all in the west arm
     - 5,522
     - 9%
     - 37%
     - 17%
     - 28%
     - 3%
     - 5%

Signal nets may use M2 to M7 and no layer is set aside for the buses, so the
router chose their layers. Only the host command receive bus puts more than
half of its wire (58%) on M5 to M7, where the plan puts long buses. The
completion bus runs mostly on M4, and the short send side of the host command
bus only on M2 and M3. The next window station sits beside the read register
and its outputs enter the segmenter's logic at once, so that bus crosses the
corner inside the logic of the segmenter.

The placer was left to place the stations. In run R007 only the next window
and completion stations have their centres at the inner corner, the registers
of one station spread widely (those of ``u_station_cpl_0`` from x = 41 um to
181 um), and the valid register of ``u_station_ctsout_0`` sits at (157, 48) in
the south-east, far from its data in the west arm. The host command station
was placed in the south-east beside the operation queue, so that bus crosses
the corner in the stage before its station. Most registers of the
send-context pipeline that take the classified CTS were placed in the
south-east beside the ingress, so in run R007 that bus reaches them without
crossing the corner. Only 97 of its 1,178 endpoints lie west of the inner
corner: the pins of the send-context SRAMs on the west edge, their read clock
gates and 25 registers of the pipeline's read stage.

Stage slack
-----------

A stage runs from the registers and macros of one unit to the data inputs
of the next station, or of the registers and macros of the sink unit. Its setup slack is the worst at the slow corner, and
its hold slack the worst at the fast corner, with the constraints of the
functional mode, propagated clocks and the flow's extraction of the routed
design.

.. list-table:: Worst slack of each stage in ps, from the routed design of run R007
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
     - +811.1
     - +18.7
   * -
     - ``u_station_cts_0`` to ``u_send_engine.u_pipe``
     - 1,178
     - +106.8
     - +25.1
   * - Next window
     - grant queue read register to ``u_station_window_0``
     - 74
     - +811.1
     - +20.8
   * -
     - ``u_station_window_0`` to ``u_send_engine.u_segmenter``
     - 3,536
     - +103.2
     - +36.1
   * - CTS out
     - ``u_receive`` to ``u_station_ctsout_0``
     - 85
     - +786.4
     - +14.2
   * -
     - ``u_station_ctsout_0`` to ``u_cts_egress``
     - 764
     - +453.8
     - +32.6
   * - Host command, receive
     - ``u_command`` to ``u_station_cmd_0``
     - 96
     - +641.0
     - +34.3
   * -
     - ``u_station_cmd_0`` to ``u_receive``
     - 429
     - +563.1
     - +9.0
   * - Host command, send
     - ``u_command`` to ``u_send_engine.u_pipe``
     - 106
     - +309.1
     - +26.2
   * - Completion
     - ``u_send_engine.u_pipe`` to ``u_station_cpl_0``
     - 131
     - +748.6
     - +16.6
   * -
     - ``u_station_cpl_0`` to ``u_completion``
     - 522
     - +528.0
     - +17.3
   * - Configuration
     - ``u_config`` to ``u_station_cfg_0``
     - 144
     - +809.2
     - +24.3
   * -
     - ``u_station_cfg_0`` to ``u_send_engine``
     - 2,822
     - +49.0
     - +29.8
   * - Put
     - ``u_send_engine.u_segmenter`` to ``u_station_put_0``
     - 126
     - +816.1
     - +15.7
   * -
     - ``u_station_put_0`` to ``u_send_engine.u_egress``
     - 757
     - +478.0
     - +23.5

The three tightest stages run through the logic of their sink: from the
configuration station to the grant queue's read address, from the next window
station to the segmenter's head registers, and from the classified CTS station
to the enable of a send-context SRAM's read clock gate on the west edge.
Every stage meets the clock with at least 49.0 ps to spare, so no bus needs
a second station, and the spare cycles of the grant-return and RTS-to-CTS
budgets stay unused.

``make bus-slack`` writes these figures for the current routed design to
``build/rpe/final/bus_slack.txt``. To run it on another build, set
``FLOW_BUILD`` to its folder, and ``BUS_SLACK_SPEF`` and
``BUS_SLACK_REPORT`` where the parasitics and the report are elsewhere.
