Integration notes
=================

Gazania-RPE is handed to chip integration as one hardened block, ``rpe``, with
an L-shaped outline whose north-east notch holds the host-interface
controller. This page gives what you need to place it, connect it, time it and
feed its power at the NIC's top level. The ports and their behaviour are in the
interface specification, and the outline and its derivation in the plan.

Figures come from the routed design and the sign-off of the release run,
R013, unless they name another run.

Release 1.1
-----------

Release 1.1 adds the register CMD_ERRORS at 0x016 and clears the deficit of a
released message slot, as a functional ECO on release 1.0's routed database.
The block keeps its outline, its pins and their order, its placement and its
clock tree, with 16 new flops on five leaves of that tree, so the NIC top
keeps its floorplan and its routes to the block. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - GDS
     - ``build/eco1/final/rpe.gds`` replaces release 1.0's
   * - Timing models
     - ``views/eco1/rpe_slow.lib`` and ``views/eco1/rpe_fast.lib`` replace
       release 1.0's; they are written in the same way
   * - Abstract
     - ``views/eco1/rpe.lef`` has release 1.0's outline, pins and pin order
       (``make eco1-check-abstract-release``), and differs from it only in
       its first line
   * - Constraints
     - ``views/eco1/rpe_func.sdc`` and ``rpe_shift.sdc`` name the same
       reference register as release 1.0's and differ only in their first
       line
   * - Netlist and parasitics
     - ``build/eco1/views/rpe.v`` and ``rpe.spef``
   * - Behaviour at the ports
     - CMD_ERRORS, and a message's deficit when it takes a slot, as the
       interface specification gives them

The clock figures of the ECO layout (runs R018 and R019) are those of release 1.0
within 0.1 ps: insertion delay from the ``clk`` pin at a 20 ps slew of 168.1
to 218.2 ps at SS and 102.9 to 134.0 ps at FF, the sign-off's mean arrival
at SS 207.8 ps, skew over the registers 36.8 ps, every register on a port
path within 13.8 ps of the mean, and clock slew at TT at most 41.8 ps. Hold
keeps +22.8 ps at SS, +16.1 ps at TT and +10.1 ps at FF, at least the +6 ps
that flat timing needs. The workload draws 77.96 mW (an estimate), and the
static drop is 1.08% on the worse rail at the feed points below.

Release 1.2, the 1,000 MHz grade
--------------------------------

Release 1.2 is a speed grade of release 1.1's function at 1,000 MHz
(1.000 ns), built through the whole flow in release 1.0's outline with its
pins in the same places and order. The NIC top takes either grade without a
change of its floorplan or of its routes to the block. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2
   * - GDS
     - ``build/rpe_1ghz/final/rpe.gds``, a layout of its own (its cells,
       clock tree and routes are not release 1.1's)
   * - Timing models
     - ``views/rpe_1ghz/rpe_slow.lib`` and ``views/rpe_1ghz/rpe_fast.lib``,
       written in the same way as release 1.0's, one corner to a session
   * - Abstract
     - ``views/rpe_1ghz/rpe.lef`` equals release 1.0's and release 1.1's
       but for its first line: the same outline, obstructions, pins and pin
       order (``make grade-check-abstract-release`` checks outline, pins and
       pin order)
   * - Constraints
     - ``views/rpe_1ghz/rpe_func.sdc`` clocks ``clk`` at 1000 ps. The peers'
       budgets stay in picoseconds (the table Port budgets below), but the
       reset and test ports keep 40% of the period, 400 ps. The port budgets
       count from a reference register of the grade's own layout,
       ``u_send_engine.u_segmenter.g_slot[31].local_stored[31]``.
       ``rpe_shift.sdc`` keeps the shift mode's 10 ns
   * - Netlist and parasitics
     - ``build/rpe_1ghz/views/rpe.v`` and ``rpe.spef``
   * - Behaviour at the ports
     - release 1.1's, cycle for cycle

The grade's clock figures, from its sign-off in run R026 and the timing
models' check of that run: insertion delay from the ``clk`` pin at a 20 ps
slew of 171.2 to 226.4 ps at SS (mean 197.4 ps over the registers) and
106.5 to 141.5 ps at FF (mean 123.0 ps), the sign-off's mean arrival at
SS 218.7 ps (it counts from the input of the BUFx4 driver that the
constraints put on ``clk``), skew over the registers 38.0 ps, every register
on a port path within 15.5 ps of the mean at SS (the limit is 50.0 ps, 5% of
the period), and clock slew at TT at most 44.4 ps. Present the grade to the
NIC's tree with these figures in place of release 1.1's. Hold keeps +25.0 ps
at SS, +17.3 ps at TT and +10.5 ps at FF in both modes, at least the +6 ps
that flat timing needs, and the grade's sign-off holds it there with a goal.

The grade draws 80.95 mW on the sustained workload at 1.000 ns (an
estimate), against release 1.1's 77.96 mW. Its static drop at the feed
points below is 0.69% (4.83 mV) on VDD and 0.98% (6.86 mV) on VSS, both at
the receive-context SRAM ``u_receive.rc_bank0_half1`` (68.1, 19.1 and
18.7), so each rail stays under release 1.0's figures in section Power
(0.77% and 1.09%), and the share of the 3% that section Power gives the
NIC's grid, 2.2% (15.6 mV) on VDD and 1.9% (13.4 mV) on VSS, holds for the
grade too. The grade's own M5 straps reach that: every 2.7 um in the core in
place of 5.4 um, and every 1.08 um over the four SRAMs of the receive unit's
south row in place of 2.16 um. Its supply pins, the M7 straps, and the feed
points are release 1.0's.

Release 1.3, the ECO-ready base
-------------------------------

Release 1.3 is the block that goes to tape-out: release 1.2's grade with 906
spare cells in 114 groups spread over the L, so that a later functional fix
can be made in the metal layers alone. Its function, ports, constraints,
outline, pins and pin order are the grade's. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3
   * - GDS
     - ``build/rpe_spares/final/rpe.gds``, a layout of its own with the
       spares placed, tied and routed
   * - Timing models
     - ``views/rpe_spares/rpe_slow.lib`` and ``views/rpe_spares/rpe_fast.lib``,
       written in the same way as the grade's, one corner to a session
   * - Abstract
     - ``views/rpe_spares/rpe.lef`` has release 1.0's outline, pins and pin
       order (``make spares-check-abstract-release``)
   * - Constraints
     - ``views/rpe_spares/rpe_func.sdc`` (1000 ps) and ``rpe_shift.sdc``, as
       the grade's
   * - Spare map
     - ``views/rpe_spares/spare_map.txt``: each group's kind, planned place,
       placed box and cells with their masters and places; the table
       below is written from it
   * - Fingerprint
     - ``views/rpe_spares/fingerprint.txt``: a hash of every instance's
       name, master, place and orientation in the final layout, fill,
       decaps, taps and macros included, and of the spare map. A rebuild of
       the base is the base on the wafers only if its fingerprint equals
       this one, and the base's sign-off compares them exactly
   * - Behaviour at the ports
     - release 1.1's, cycle for cycle

A metal-only change connects spares by their names: ``spare_<group>_<kind>_<n>``,
the group's tie cell ``spare_<group>_tie`` and its tie net
``spare_<group>_tie_lo``. The spare gates and ties are dont_touch in the
database. The 100 spare flops (SDFHx1) sit in the 12 scan chains, eight or
nine in each, with D tied low, so a flop that a change uses stays scanned.
Run R033 rehearsed such a change from 136 spares, with no cell added, moved
or resized.

The base's clock, hold and power figures are within a few picoseconds of the
grade's (runs R031 and R035, which gave the same figures): insertion at SS from the sign-off's mean arrival of
224.2 ps, every register on a port path within 10.4 ps of it, clock slew at
TT at most 43.8 ps, hold +27.0 ps at SS, +17.0 ps at TT and +10.1 ps at FF.
The workload draws 80.95 mW (an estimate), and the static drop is 0.69%
(4.84 mV) on VDD and 0.98% (6.87 mV) on VSS, under release 1.0's figures in
section Power, so the NIC grid's share holds for the base too.

.. include:: spare_map.rst

Engineering change 2 (release 1.4, not released)
------------------------------------------------

Engineering change 2 keeps release 1.3's ports, outline, pins and pin order
(``make eco2-check-abstract-release``) and its constraints, and changes the
block's timing views, layout and spare cells. The committed views are those
of the layout that its sign-off with the record of its figures passed (run
R050). The change is not released until a clean-checkout sign-off of every
configuration and its release run pass (see the README), so take these
views for trial integration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Engineering change 2
   * - GDS
     - ``build/rpe_eco2/final/rpe.gds``, a new layout from the base's flow on
       the patched RTL
   * - Timing models
     - ``views/rpe_eco2/rpe_slow.lib`` and ``rpe_fast.lib``, written as the
       base's
   * - Abstract
     - ``views/rpe_eco2/rpe.lef``, with release 1.0's outline, pins and pin
       order
   * - Constraints
     - ``views/rpe_eco2/rpe_func.sdc`` (1000 ps) and ``rpe_shift.sdc``, as
       the grade's
   * - Spare map and fingerprint
     - ``views/rpe_eco2/spare_map.txt`` and ``fingerprint.txt``: the spares
       are placed anew, 932 in 116 groups, named as the base's
   * - Behaviour at the ports
     - release 1.1's, but a put every cycle while granted bytes remain on
       any send contexts, a MSG_DONE queued sooner after its last put, and
       the fairness bound met by the bench's backlogged sets. With
       ``cpl_out`` held off, last puts stop after fewer waiting MSG_DONE
       completions than in release 1.3: 6 completion requests and the
       completion queue's 4, against 8 requests, a 4-entry output queue
       and the completion queue's 4

Its hold at FF is +9.8 ps and at SS +24.4 ps in its sign-off (run R050),
so the 6 ps kept for flat timing at the top holds, with 3.8 ps to spare at
FF.

The sections below give release 1.0's figures, from R013 unless they name
another run.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/rpe/views``, and ``make gds`` writes ``build/rpe/final/rpe.gds``. The
abstract, the two timing models and the constraints of both modes are also
committed in ``views/``, each with a first line that names the command that
made it. The sign-off compares them with the views of its own rebuild, so the
committed copies are the ones the release was signed off with. After a new
routed design, ``make commit-views`` copies the built views into ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``views/rpe.lef``
     - abstract with pins and obstructions on M1 to M7. Its SIZE is the
       205.20 um bounding box, because a LEF macro is a rectangle, and its
       obstructions cover only the L
   * - ``views/rpe_slow.lib``, ``views/rpe_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with that corner's libraries alone, from the functional constraints
       without the ports' driving cells and with the extracted parasitics
   * - ``views/rpe_func.sdc``, ``views/rpe_shift.sdc``
     - the constraints of each mode as the block was closed, read on the
       routed design with its clock tree and written out again, in ps and fF
   * - ``build/rpe/final/rpe.gds``
     - the layout, with the 20 SRAM macros as empty cells (their layout is the
       macro vendor's)
   * - ``build/rpe/views/rpe.v``
     - the routed netlist, without fill and taps
   * - ``build/rpe/views/rpe.spef``
     - parasitics of the routed block, for flat timing at the top
   * - ``flow/transmit_pin_order.txt``
     - the order of the ``put_out`` and ``cts_out`` pins on the north edge,
       west to east
   * - *Bus plan*
     - route, layers, stations and per-stage slack of the buses that cross
       the inner corner

The setup and hold arcs of the timing models carry the block's 5% OCV derates.
The clock-to-output arcs carry none, because your timer applies its own
derates to them as to any cell arc. The port budgets of the constraints count
from a register clock pin of this layout that lies nearest the mean clock
arrival, so the SDC names that pin.

``make check-abstract`` holds the abstract to the frozen outline, the notch
and the pin sides of the plan, and to the pins of the routed design.
``make check-timing-model`` times a sample of the ports of every interface on
the routed block at SS and at FF (every sixteenth data bit, the handshake
signals and ``rst_n``) and compares each setup, hold and clock-to-output arc
of the model with it at a 20 ps slew and a 10 fF load. The capacitance that
the model gives an output pin is the block's own wire at that pin, and the
tables count that wire in their load. Your timer adds the pin's capacitance to
the load on the net, so it reads the tables at the right point, and the check
reads the clock-to-output tables at 10 fF plus the pin's capacitance in the
same way (12.4 fF for ``cmd_in_ready``, whose inverter drives some 15 um of
wire to the pin). The tolerance is 3 ps, well above the differences that table
interpolation and rounding give, and well below the 20 ps that its planted
fault adds.

The model writer leaves out every path through the arc from CON to SN inside
the full adder (FAx1), an arc between two outputs of the cell, which once made
the model of ``put_out_ready`` 7.7 ps optimistic. Synthesis therefore uses no
full adder. In run R013 every sampled arc agrees with the block within 1.8 ps
at SS and at FF, the largest difference on the setup of ``rst_n``.

Pins
----

The transmit pipeline's pins sit on the north edge of the west arm in the
order of ``flow/transmit_pin_order.txt``, the put bus in the west half and the
CTS bus in the east half. The table below is generated by ``make pin-table``
from the routed design. Positions are pin centres from the block's origin, the
south-west corner of the bounding box.

.. include:: pin_table.rst

Signals use M1 to M7 only. The abstract leaves M8 and M9 free over the whole
block, because they belong to the NIC's grid.

Notch keep-out
--------------

The notch is 82.08 um wide and 92.88 um high, north-east of the inner corner at
(123.12, 112.32). The block has no cell, row, pin or obstruction there,
so you can place the host-interface controller in it up to the notch's edges.
The ``cmd_in`` pins lie on the notch's west edge and the ``cpl_out`` pins on
its south edge, so the controller meets them by abutment.

Clock
-----

``clk`` drives one tree inside the block. Present the block to the NIC's tree
as a sink with the insertion delay below. The model's clock tree arcs give the
earliest and latest register, and the mean is the nominal arrival over the
block's registers.

.. list-table:: Clock insertion delay from the ``clk`` pin at a 20 ps slew, ps
   :header-rows: 1

   * - Corner
     - Earliest register
     - Latest register
     - Mean
   * - SS
     - 168.1
     - 218.2
     - 189.6
   * - FF
     - 102.9
     - 134.0
     - 117.5

The sign-off's mean arrival at SS is 207.7 ps, because it counts from the
input of the BUFx4 driver that the constraints put on ``clk``. The skew across
the block's registers is 36.8 ps, and every register on a port path lies
within 13.7 ps of the mean arrival, the worst at SS, where the limit is
53.3 ps, 5% of the period. The clock slew at TT is 41.8 ps at most.

Hold margin
-----------

Flat timing at the top joins the NIC's paths to the block's from the routed
netlist and its parasitics, and hold inside a block has read 4 to 6 ps worse
there than in the block alone. Each path inside the block therefore keeps at
least +6 ps of hold slack at every corner in both modes. The flow's hold
repairs aim at 10 ps, and an ECO stage on the extracted routes
(``flow/eco.tcl``) repairs what the routes take away. In run R013 the block
leaves +22.8 ps at SS, +16.0 ps at TT and +10.2 ps at FF, the same in both
modes, the worst at FF on a write data pin of a grant-queue SRAM. Paths into
the SRAMs rest on their typical-only view.

Port budgets
------------

Every port is registered inside the block. The budgets below are the external
delays that the constraints allow, counted from the mean clock arrival at the
block's registers. The minimum external delay is 0 ps on every port, and every
port is driven by a BUFx4 and loaded with 10 fF. ``constraints/`` holds them by
mode, and ``signoff/rpe.limits.toml`` holds the limits.

.. list-table:: Port budgets, ps
   :header-rows: 1

   * - Ports
     - Peer
     - func
     - shift
   * - ``pkt_in_*``
     - packet parser
     - 400
     - 4000
   * - ``cts_out_*``, ``put_out_*``
     - transmit pipeline and transmit DMA
     - 560
     - 4000
   * - ``cmd_in_*``, ``cpl_out_*``
     - host controller and completion queue engine
     - 380
     - 4000
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - NIC reset and test controller
     - 426.6
     - 4000

The shift mode runs ``clk`` at 10 ns with ``scan_en`` high, and every port has
40% of that period.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch
for each net (VDD at x = 8.264 + 10.8 k um, VSS at x = 7.56 + 10.8 k um). The
IR analysis assumes the NIC's M8 straps every 21.6 um for each supply (VDD at
y = 10.8 + 21.6 k um, VSS at y = 21.6 + 21.6 k um), which feed the block where
they cross its M7 straps of the same net. ``scripts/power_sources.py`` lists
those 139 crossings of each net from the routed design into the ``[power]``
table of ``signoff/rpe.toml``. With another pitch, regenerate them and rerun
the IR analysis.

.. list-table:: Static IR drop inside the block
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 0.77% (5.41 mV)
     - receive pipeline register at (103.8, 41.3)
   * - VSS
     - 1.09% (7.64 mV)
     - receive-context macro at (68.1, 18.7)

The block drew 77.1 mW on the sustained workload at TT. The drops of the block and of the NIC's grid add, and the 3% limit
holds for their sum on each rail. The block's analysis takes its feed points
as ideal, so the NIC's grid may drop at most 3% less the block's figure at
those points, 1.9% (13.4 mV) on VSS and 2.2% (15.6 mV) on VDD.

Estimates
---------

The SRAMs have an abstract model with a typical Liberty view only, which
stands in at every corner with a 10% derate. Every timing figure of a path
that starts or ends at an SRAM is therefore an estimate, and the slack and hold
figures above cover such paths too. The power and IR figures take 2 mW for
each SRAM on top of its Liberty figures and are estimates too. The port arcs of
the timing models and the clock insertion delays do not pass through an SRAM.
