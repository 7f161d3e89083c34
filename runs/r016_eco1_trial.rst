R016: trial ECO of engineering change 1
=======================================

R016 is the series of trial runs of the ECO stages (``flow/eco1_edit.tcl``,
``flow/eco1_repair.tcl``, then release 1.0's ``flow/final.tcl`` and view
scripts) on release 1.0's final database, which set the ECO's method and
goals. The start was the routed database that R015 rebuilt from commit
94bab69, whose RTL, constraints and flow equal release 1.0's, so it is release
1.0's layout. The figures below are those of the last start, with the stages
as committed at 647f7fb and the patch's RTL as at f066547.

Netlist change
--------------

The edit stage finds each source net as the one net that its loads share,
and each slot's reset gates in the deficit logic by their cone.

.. code-block:: text

   ECO: unmapped flag on _1929_, polarity 1
   ECO: read bit 0 from u_completion.u_config_queue._0365_, polarity 0, 6 pins
   ECO: reset of the configuration unit from u_reset_pipe.g_consumer\[0\].chain\[2\]$_DFF_P_, inverse on net4127
   ECO: 32 slots of 18 deficit bits
   ECO: the deficit logic takes the reset of u_reset_pipe.g_consumer\[4\].chain\[2\]$_DFF_P_
   ECO: 201 reset pins of the deficit logic moved to the slots' clear nets
   ECO: 223 cells added to the netlist
   ECO: clock leaf clknet_leaf_244_clk is 56 pins, 5 buffers from clk, no gate
   ECO: new flops go into chain 5 behind u_config.counter\[3\]\[2\]$_SDFFE_PP0P_ at position 585
   ECO: route round 1 moved 1 held nets (clknet_leaf_243_clk)
   ECO: held nets put back, 90 signal nets routed again around them
   ECO: route round 2 moved 0 held nets ()

The equivalence tool proved the ECO's final netlist, scan chains included and
``scan_en`` held at 0, equal to the patched RTL (``make eco1-equiv``:
``EQUIVALENT (exit 0)``). The unmapped flag's net also feeds the write
decode, which the review (ER-3) feared could alias 0x016 onto a quantum
register. The proof covers every register's next state, so no alias exists
in this netlist.

Starts that failed
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Start
     - Failure
     - Fix
   * - 1
     - The chain record's names lost their escapes, because each line was read
       as a Tcl list, so the anchor flop was on no chain.
     - Each line is split by a regular expression.
   * - 2
     - Setup -46.8 ps at SS on all 16 counter flops. The count event (D
       inputs of the output register, 881 ps into the cycle) went through an
       OR4, an AND4 and a NAND2 that drove 16 loads (126.6 ps), then three
       more gates.
     - The event enters only at the last two gates of each bit, through two
       buffers of eight loads. The count path now keeps +109.7 ps.
   * - 3
     - The repair stage added 1,565 hold buffers, although no end missed
       (worst hold +10.8 ps against the 10 ps margin). The router's repair
       pads ends that meet hold narrowly.
     - The stage judges every end first and repairs only where one misses.
   * - 3
     - The sign-off's netlist reader refused the layout: a cell and a net were
       both named ``eco1_access_write``.
     - New nets are named ``eco1_net_*``.
   * - 4
     - The deficit fix took the reset for its 64 gates from the nearest weak
       branch of the engine's reset tree (an INVx1): setup -458.9 ps on 361
       ends.
     - Each slot's gates take the reset from the net that already brought it
       to that slot.
   * - 5
     - The router moved two clock nets that kept their pins, and the moved-net
       report failed.
     - The fix's gates start among the gates that they drive.
   * - 6
     - Setup -60.4 ps on 7 ends: the slot table's ``slot_valid`` outputs, which
       start its search for a free slot, drove the wire to the arbiter (185 ps
       from clock to output).
     - A buffer at each ``slot_valid`` register drives the free flag.
   * - 7, 8
     - A clock trunk and a leaf moved again, with the router's option for
       nets that give way last as well.
     - New cells are kept off the clock nets' M1 and M2 wires by placement
       blockages during their placement.
   * - 9
     - One leaf still moved in every one of four rounds.
     - Each route now puts back a held clock net that the router moved and
       routes the signal nets around it again; with the blockages one round
       sufficed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - ECO
     - Source
   * - Cells added, moved, removed, resized
     - n/a
     - 223, 0, 0, 0
     - sign-off's frozen check
   * - Nets rerouted, new nets included
     - n/a
     - 401
     - sign-off's frozen check
   * - New, rerouted with changed pins, neighbours
     - n/a
     - 223, 94, 85
     - ``rerouted_nets.txt``
   * - Clock nets rerouted
     - n/a
     - the 5 leaves that gained flops, no other
     - ``rerouted_nets.txt``
   * - Setup at SS, worst
     - +43.1 ps
     - +43.1 ps
     - flow's extraction
   * - Count path setup at SS
     - n/a
     - +109.7 ps
     - ``build/eco1/edit/timing.rpt``
   * - Hold at FF, worst
     - +10.8 ps
     - +10.7 ps
     - flow's extraction
   * - Repair cells
     - n/a
     - 0
     - repair stage
   * - Chains
     - 12, 1,416 to 1,417
     - 12, 1,416 to 1,433 (chain 5)
     - ECO chain record
   * - Router markers on wires
     - 0
     - 0
     - router's check without fixed pairs

The router's own count stayed at the 392 notch-pin markers of release 1.0
(R011). A sign-off run with ``--only lock,frozen,equiv,structure,rebuilt`` on
this build passed all five checks, with ``frozen`` reporting no change of
ports, pins, pin order, outline, placement or clock tree beyond the 16 listed
sinks. The goals on cells added (150 to 400) and rerouted nets (at most 480)
come from these figures, as the plan derives them.

Not run here: the whole sign-off, and a rebuild from a clean checkout.
