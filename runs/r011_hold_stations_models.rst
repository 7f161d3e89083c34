R011: hold ECO, corner stations, notch markers and exact timing models
=======================================================================

R011 is a series of flow runs on the working build of the frozen RTL
(commit 4a8a98d), each from synthesis or global placement to the hand-off
views, with pinned thread counts, between commits 182c0cd and c2814ed. It
answers four weaknesses of R008: hold at FF with 3.5 ps to spare, stations left
where the placer put them, the router's markers at the notch pins and the
accuracy of the hand-off timing models. Figures are from the flow's own
extraction unless a line says sign-off.

Hold
----

R008's worst hold endpoints at FF were the read address and write data pins
of the grant-queue SRAMs in the streets (+3.5 and +4.4 ps). The SRAM asks for
50 ps of hold, and its read clock, behind its clock gate and a buffer, arrives
about 31 ps after the launching register's. The repairs aimed at 5 ps on
estimated wires, and the routed wires took 1 to 2 ps of that away. Two
changes went in together:

* the hold repairs after the clock tree and on the global routes aim at 10 ps
  (``hold_margin``), since the flow's fast-corner hold read 1.6 ps better than
  the sign-off's in R008;
* a scripted ECO stage, ``flow/eco.tcl``, runs between detailed routing and the
  final stage. It extracts the routed wires, repairs hold to 10 ps with setup
  held at its margin, legalizes, routes the touched nets again and refills the
  rows. It is the stage where the last violations of any later run are fixed.

.. list-table:: Hold and its cost, the flow's extraction, ps
   :header-rows: 1

   * - Build
     - Setup SS, routed
     - Hold FF before ECO
     - Hold FF after ECO
     - ECO buffers
     - Hold buffers, all stages
   * - R008
     - +50.5
     - +5.1 (no ECO)
     - n/a
     - n/a
     - 7,398
   * - hold changes, free stations
     - +51.2
     - +6.1
     - +11.3
     - 1,463 (115.5 um2)
     - 10,437
   * - and corner stations
     - +43.2
     - +5.7
     - +10.1
     - 1,375 (114.8 um2)
     - 9,241
   * - and no full adders
     - +59.0
     - +4.7
     - +11.1
     - 1,458 (115.7 um2)
     - 9,433

The ECO changed no setup figure. Design area, macros included, went from
18,576 um2 (R008) to 18,802 um2 with both changes. The sign-off's slack and
electrical checks (``--only slack,electrical``) on the build with free stations
read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   setup/func/SS  0.060644 ns
   hold/func/SS   0.030226 ns
   hold/func/TT   0.019443 ns
   hold/func/FF   0.010754 ns, u_send_engine.u_grant_queue.write_data[10] to u_gq_ram2 wdata_in[10]

Corner stations
---------------

Global placement now puts the six stations of the buses that cross the inner
corner in an inclusive region over the inner corner (``corner_stations`` in
``flow/settings.tcl``). Against free stations, both builds with the hold
changes:

.. list-table:: Worst setup of each bus stage at SS, ps (make bus-slack)
   :header-rows: 1

   * - Stage
     - Free
     - Inner corner
   * - ``u_ingress`` to ``u_station_cts_0``
     - +811.1
     - +717.0
   * - ``u_station_cts_0`` to ``u_send_engine.u_pipe``
     - +106.8
     - +132.2
   * - grant queue to ``u_station_window_0``
     - +811.1
     - +741.4
   * - ``u_station_window_0`` to ``u_send_engine.u_segmenter``
     - +103.2
     - +117.5
   * - ``u_receive`` to ``u_station_ctsout_0``
     - +786.4
     - +736.4
   * - ``u_station_ctsout_0`` to ``u_cts_egress``
     - +453.8
     - +467.2
   * - ``u_command`` to ``u_station_cmd_0``
     - +641.0
     - +584.0
   * - ``u_station_cmd_0`` to ``u_receive``
     - +563.1
     - +427.1
   * - ``u_send_engine.u_pipe`` to ``u_station_cpl_0``
     - +748.6
     - +680.4
   * - ``u_station_cpl_0`` to ``u_completion``
     - +528.0
     - +525.1
   * - ``u_config`` to ``u_station_cfg_0``
     - +809.2
     - +770.6
   * - ``u_station_cfg_0`` to ``u_send_engine``
     - +49.0
     - +164.4

The three tight stages gain, and the worst bus stage moves from +49.0 to
+117.5 ps. Free stations are not always as poor: R008's placement had given
+116.1, +110.2 and +166.5 ps on the same three stages, so the regions mainly
keep the stage boundaries where the plan puts them and stop a placement from
drifting as the free build's did. The stages into the stations give up to 136 ps from margins of
427 ps and more. The block's worst setup path with corner stations is an input
port path (``put_out_ready`` to ``u_send_engine.u_egress.credit_ok``), not a
bus, so the regions stay.

Markers at the notch
--------------------

Detailed routing ends with 392 markers of the router's own check, in every
build above as in R008: a short and an end-of-line spacing marker for each of
the 130 ``cmd_in`` pins (M4, notch's west edge) and 66 ``cpl_out`` pins (M5,
notch's south edge). The router treats the notch of the L-shaped die as an
obstruction of wide metal on every layer.

.. list-table:: Markers of two pins, um
   :header-rows: 1

   * - Item
     - ``cmd_in_valid`` (M4)
     - ``cpl_out_valid`` (M5)
   * - Pin
     - (122.620, 116.112) to (123.120, 116.136)
     - (154.800, 111.820) to (154.824, 112.320)
   * - Track
     - y = 116.124, on track
     - x = 154.812, on track
   * - Notch boundary
     - x = 123.120
     - y = 112.320
   * - Short
     - (123.119, 116.112) to (123.121, 116.136)
     - (154.800, 112.319) to (154.824, 112.321)
   * - End-of-line spacing
     - (123.120, 116.072) to (123.120, 116.176)
     - (154.760, 112.320) to (154.864, 112.320)

The pins are on their tracks, 24 nm wide (the layers' least width), inside
the die, and end exactly on the boundary. The same shape on the outer south
edge has no marker, and with the die set to its bounding box the check counts
none. The router's check was repeated on the R008 database with single pins
changed: pulled back by 1 to 71 nm they keep a spacing marker, from 72 nm (the
wide-metal spacing) they are clean but off the edge, where the floorplan check
fails them and the abstract's obstruction would cover the gap; 72 or 120 nm
wide pins keep the short, and M2, M3 and M6 to M8 keep it too. No pin shape on
the notch's edges clears the check, so the pins stay. The sign-off's routing
and DRC checks count no marker there, so ``signoff/pending`` has no row for
it.

So that a wire marker cannot hide among the 392, the detail_route and eco
stages now repeat the router's check without pairs of fixed shapes and stop
on any marker. Every build above ended both stages with 0. On a copy of a
routed database with one hold buffer moved by a site the same check found 1
marker and stopped.

Timing models
-------------

The new timing model check compared 196 sampled port arcs of each model with
the routed block's own timing. On the build with corner stations it first
found 6 arcs off by more than 3 ps at each corner. Four, on ``cmd_in_ready``,
were the check's: it read clock-to-output tables at the load alone, while the
model counts the block's wire at the port as pin capacitance in its load axis
(with the load plus the pin's 2.41 fF the four agree within 0.6 ps). The
other two were the model's: the worst setup path of ``put_out_ready`` runs
through a full adder's carry-to-sum arc (FAx1, CON to SN), which the model
writer drops, so the model gave the path behind it, 7.0 and 7.7 ps optimistic
at SS and 3.5 and 4.4 ps at FF. With that arc disabled in the block's timing,
the two agreed within 0.06 ps. A model written with OpenROAD's own writer, from
the DEF, was further off on many arcs and was not used.

FAx1 is now barred from synthesis and repair. The netlist grew from 64,039 to
65,544 logic cells, and both models then agree with the block within 0.62 ps
on every sampled arc.

.. code-block:: text

   PASS slow: 196 arcs of 71 ports compared ... largest difference +0.62 ps (cmd_in_ready late fall)
   PASS fast: 196 arcs of 71 ports compared ... largest difference -0.33 ps (put_out_valid early fall)

Not checked
-----------

No whole sign-off ran on these builds; the release run does that. Only the
slack and electrical checks ran, on the build with free stations.
