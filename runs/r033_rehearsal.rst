R033: rehearsal of a metal-only change on the spare-cell base
=============================================================

R033 made a scratch functional change of a realistic shape on the routed
database of the spare-cell base (release 1.3's layout, built into
``build/rpe_spares`` by its own flow), from the base's spare cells alone, and
judged the result with a scratch sign-off configuration. The database was
thrown away after the run. The change, its bench, the ECO stage and the make
goal stay, so that the next functional change starts from them. The run was
made in a working tree at commit d80d832 with the rehearsal's files added, on
the base's first build (R031), whose final DEF has the SHA-1 ``c5a1563f``.

You rerun the whole rehearsal with ``make rehearsal``. Each step writes its
log to ``build/rehearsal/steps``.

The change
----------

``tests/cases/rehearsal.patch`` applies to release 1.1's patched copy (as
``make eco1-source`` writes it). It adds DEFICIT_HOLD, bit 8 of CLASS_ENABLE
(0x008), reset 0, written and read with the class enables. While the bit is
set, the grant arbiter keeps the deficit of every occupied slot: each slot's
deficit clock gate takes ``deficit_write & ~(deficit_hold & ~slot_free)`` as
its enable, so grants are not charged and refunds are not credited. Free
slots are still cleared, and every slot is free after a reset. With the bit
at 0 the block behaves as release 1.1. The patch also lets the reference
model store and return the bit, because the released bench writes
0xFFFF_FF5A to CLASS_ENABLE and reads it back.

The bench ``tests/cases/rehearsal_tb.sv`` (``make rehearsal-bench``) writes
and reads the bit through ``pkt_in`` and ``cpl_out``, then sends two messages
of 16 puts in class 0 at a quantum of 16,384 bytes and compares the put order
with the bit clear and set:

.. code-block:: text

   rehearsal_tb: hold 0, put order 10 10 10 10 11 11 11 11 10 10 10 10 11 11 11 11 ...
   rehearsal_tb: hold 1, put order 10 10 11 11 10 10 11 11 10 10 11 11 10 10 11 11 ...
   rehearsal_tb: PASS

On release 1.1's RTL (``make rehearsal-bench-release``) the same bench fails
on both reads of the bit and on the run length:

.. code-block:: text

   rehearsal_tb: ERROR read of 0x008 gave 0x0000005a10200804, expected data 0x0000015a
   rehearsal_tb: ERROR read of 0x008 gave 0x000000ff00100804, expected data 0x000001ff
   rehearsal_tb: ERROR hold 1: longest run 4 puts, expected 2
   rehearsal_tb: FAIL, 3 errors

The released bench's eleven runs (``tb/runs.txt``) passed on the changed copy
in the four-state simulator at 1.000 ns.

The ECO
-------

``flow/spare_eco.tcl`` reads the base's final database, sources the change
(``flow/rehearsal_edit.tcl``), routes the nets whose pins changed with the
clock nets held, and saves its own copy. ``flow/final.tcl`` then writes the
netlist, DEF and parasitics. The stage notes every instance's master, place
and orientation first and stops if any of them or the instance count
changes. Planted on the grade's database, a moved and resized inverter
stopped it (``ECO: the placement changed (519391 to 519391 instances, moved:
_2188_ _3193_, masters: _2188_)``), and so did an added buffer (``ECO: the
change added planted_buffer``).

The edit finds its points by query: the class enables' keep and load terms in
their D cones, the address decode of 0x008 as the input of the load term
whose cone reads the twelve address registers alone, the read queue's source
of value bit 8, and each slot's clock gate and ``slot_valid`` register.

.. code-block:: text

   ECO: class enables keep on u_config._0311_, load on u_config._0312_
   ECO: address 0x008 decoded on u_config._0301_
   ECO: hold bit in spare_d04_sdfh_0, QN on spare_d04_sdfh_0.scan_out
   ECO: value bit 8 from u_completion.u_config_queue._0417_ (polarity 0) merged on eco_net_read_value_8
   ECO: 517818 instances, 0 moved, 0 with another master
   ECO: 272 nets with changed pins (135 new), listed in build/rehearsal/eco/touched_nets.txt
   ECO: route round 1 moved 0 held nets ()
   Router's check without fixed pairs: 0 markers, report build/rehearsal/eco/drc_wires.rpt

The change took 136 of the base's 906 spare cells, tie cells included
(``build/rehearsal/eco/spares_used.txt``). Every part was made from spares.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Part
     - Spares
     - Use
   * - New register bit
     - ``spare_d04_sdfh_0``
     - D from an OAI22 of the inverted keep and load terms, QN and the data
       bit's QN, in its scan chain as before
   * - Hold bit's next state
     - ``spare_d04_inv_0``, ``spare_d04_inv_1``, ``spare_d04_oai22_0``
     - keep & Q | load & data
   * - Read of bit 8
     - ``spare_d05_oai22_0``, ``spare_d05_inv_0``
     - merges select & Q into the queue's source, with the complement of the
       decode that the base already has
   * - Hold bit to the arbiter
     - ``spare_d04_buf_0``, ``spare_g31_buf_0``
     - trunk of about 150 um, then one buffer among the 32 slots
   * - Each slot k
     - ``spare_sKKv_buf_0``
     - repeats ``slot_valid[k]``'s QN (the free flag) towards the deficit logic
   * - Each slot k
     - ``spare_sKKd_inv_0``, ``spare_sKKd_nor2_0``, ``spare_sKKd_nor2_1``
     - enable & ~(hold & valid) into the clock gate's ENA pin

The slot groups' NAND2 and INV of ``sKKv`` stay free.

Sign-off
--------

``signoff run tests/cases/rehearsal.toml --only frozen,equiv,rtl,slack -j 6``
(``make rehearsal-signoff``), with the base's final DEF as the frozen start:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  rtl          7 of 7 items passed, 521 s
           note: not a full proof: 1 of 54687 compare points rest on 20000 random cycles (u_send_engine.u_segmenter.crowded)
   SIGNOFF PARTIAL rpe_spares-rehearsal (not signed off): 4 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Frozen check (base_layers, clock_tree, ports, pins, pin order, outline)
     - R033
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 276 (135 new)

equiv proved 17,154 of 17,154 registers' next states and 581 of 581 outputs
equal to the resynthesized netlist (``make rehearsal-synth``). rtl proved
17,153 of 17,154 against the changed RTL. The one left,
``u_send_engine.u_segmenter.crowded``, rests on 64 random runs of 20,000
cycles, as in release 1.1's sign-off. Both compare
with ``scan_en`` held at 0.

The base's column comes from the same slack check on the base's final DEF,
run alone as a scratch configuration. Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode, corner
     - Setup, base
     - Setup, R033
     - Hold, base
     - Hold, R033
   * - func, SS
     - 48.7
     - 28.9
     - 27.0
     - 27.0
   * - func, TT
     - 160.7
     - 161.3
     - 17.0
     - 17.0
   * - func, FF
     - 211.2
     - 210.7
     - 10.1
     - 10.1
   * - shift, SS
     - 5428.7
     - 5428.7
     - 27.0
     - 27.0
   * - shift, TT
     - 5583.7
     - 5584.3
     - 17.0
     - 17.0
   * - shift, FF
     - 5669.4
     - 5668.9
     - 10.1
     - 10.1

Hold stays at +10.1 ps at FF, above the +6 ps that the grade promises the NIC
top, so no hold buffer was needed. The worst setup path at SS is now the new
enable of slot 14's deficit clock gate
(``u_send_engine.u_slot_table.returned[23]`` to
``g_slot[14].u_deficit_gate.g_cell.u_icg/ENA``, +28.9 ps), where the inverter
and NOR2 add about 35 ps behind the gate's AO21. The next change that gates
these enables has about 30 ps left.

Scan shift and moved nets
-------------------------

``make rehearsal-scan-shift`` shifted through the 12 chains of the ECO's
netlist on the base's chain record: ``scan-shift: PASS, 12 chains``, 17,115
flop states checked, chains of 1,426 and 1,427 flops.

``scripts/eco_moved_nets.py`` against the base's final DEF
(``build/rehearsal/final/rerouted_nets.txt``):

.. code-block:: text

   eco_moved_nets: 135 nets added, 0 removed, 141 rerouted (137 with changed pins, 4 neighbours)
   eco_moved_nets: clock nets rerouted: none
   eco_moved_nets: PASS, every moved clock net gained or lost pins in the ECO

Run time
--------

Resynthesis took under a minute. The last ``make rehearsal`` took 643 s: 3 s
for the two bench runs, 87 s for the layout (the ECO stage alone 16 s, then
the final stage, the moved-net report and the GDS), 9 s for the scan shift
and 544 s for the sign-off on 6 cores, its four checks side by side. Its
netlist, DEF and lists of touched nets and used spares are byte for byte
those of the first pass, and the sign-off gave the same figures.

Not checked
-----------

The scratch sign-off ran frozen, equiv, rtl and slack only. Routing, antenna,
DRC, LVS, electrical, IR, power, gate simulation, structure, crossings and the
[[goal]] check were not run on the ECO's layout. The router's own checks
passed in the stage (no wire marker, no antenna violation, and no slew,
capacitance or fanout violator in the stage's timing report), but the new
hold trunk of about 150 um on a BUFx2 is judged only by them. The bench of
the change ran in the four-state simulator only, not in Verilator, and the
released bench's runs were not repeated on the ECO's netlist.
