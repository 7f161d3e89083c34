Integration notes
=================

Gazania-RPE is handed to chip integration as one hardened block, ``rpe``, with
an L-shaped outline whose north-east notch holds the host-interface
controller. This page gives what you need to place it, connect it, feed its
power and time it at the NIC's top level. The ports and their behaviour are
in the interface specification, and the outline and its derivation in the
plan.

Hand-off views
--------------

``make views`` writes every view under ``build/rpe/views`` from the routed
database, and ``make gds`` writes ``build/rpe/final/rpe.gds``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``rpe.gds``
     - the layout, with the 20 SRAM macros as empty cells (their layout is
       the macro vendor's)
   * - ``rpe.lef``
     - abstract with pins and obstructions on M1 to M7. Its SIZE is the
       205.20 um bounding box, because a LEF macro is a rectangle, but its
       obstructions cover only the L, so the host-interface controller can
       be placed in the notch
   * - ``rpe_slow.lib``, ``rpe_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with that corner alone, from constraints without the driving cell of
       the ports
   * - ``rpe.v``
     - the routed netlist, without fill and taps
   * - ``rpe.spef``
     - parasitics of the routed block
   * - ``rpe.sdc``
     - the functional constraints as the block was closed
   * - ``flow/transmit_pin_order.txt``
     - the order of the ``put_out`` and ``cts_out`` pins on the north edge,
       west to east

Every timing figure through an SRAM rests on its typical-only Liberty view
with a 10% derate, so it is an estimate.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Edge
     - Layer and place
   * - ``put_out_*``
     - north edge of the west arm
     - M5, from the east side of the send-context macro strip, in the order
       of the pin-order file
   * - ``cts_out_*``
     - north edge of the west arm
     - M5, east of the put bus
   * - ``pkt_in_*``
     - south edge
     - M5, east end
   * - ``cmd_in_*``
     - notch's west edge
     - M4, next to the inner corner
   * - ``cpl_out_*``
     - notch's south edge
     - M5
   * - ``clk``, ``rst_n``, ``scan_en``
     - west edge
     - M4
   * - ``scan_in``, ``scan_out``
     - west edge
     - M6, one pair at each chain's band

Signals use M1 to M7 only, and nothing of the block lies on M8 or M9, which
belong to the NIC's grid.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch
for each net. The NIC's M8 straps are expected every 21.6 um for each supply
(VDD at y = 10.8 + 21.6 k um, VSS at y = 21.6 + 21.6 k um, from the block's
origin), and they feed the block where they cross its M7 straps of the same
net. The sign-off's IR analysis takes exactly those crossings as the feed
points. With another pitch, rerun the IR analysis.

The static drop inside the block was 0.79% on VDD and 1.13% on VSS at
75.6 mW (run R004), which includes the specification's 2 mW for each SRAM.
The limit of 3% for each rail is shared between the block and the NIC's grid
above it, whose drops add, so the NIC's grid must stay within the part that
the block leaves.

Timing
------

Port budgets count from the mean clock arrival at the block's registers. The
packet parser's inputs have 400 ps, the transmit pipeline's ports 560 ps and
the host controller's 380 ps of the 1066.6 ps period, and every port is
registered inside the block. The block's registers on port paths lie within
12.6 ps of the mean arrival at every corner (run R008). The block's clock
tree reaches its registers 217 ps after ``clk`` on average at SS (run R008);
balance the NIC's tree to the latency that the timing models give. Hold
inside the block has 3.5 ps to spare at FF (run R008), and flat timing at
the top can read a few ps worse, so check hold across the boundary there.

Reset
-----

``rst_n`` is synchronous and registered at the port. A reset that the NIC
applies to the block alone empties it and holds its readies low through the
fourth edge after ``rst_n`` is sampled high, as the interface specification
states, so the NIC's peers need no reset of their own to stay in step.
