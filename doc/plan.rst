Gazania-RPE plan
================

Gazania-RPE is the rendezvous protocol engine of an 800 Gb/s HPC NIC. It is one
flat ASAP7 block, level ``rpe``, clocked at 937.5 MHz, with 20 two-port SRAM
macros in an L-shaped outline. The NIC's host-interface controller fills the
notch in the north-east corner. This page is the specification of how the
block is built: its units, pipelines, memories, floorplan, clocking, power
grid and scan. What is seen at the ports is in the interface specification
(``interface.rst``), and the test of each finding of the design review is in
``design_review.rst``.

Data flow
---------

Packets from the packet parser enter at the south-east corner. An RTS goes to
the CTS generator in the south arm, which answers it on ``cts_out`` at the
north edge of the west arm. A CTS for one of the NIC's own sends goes round
the inner corner of the L to the send-context pipeline and the slot table,
and its window is cut into puts that leave on ``put_out``, also on the north
edge of the west arm. Host commands enter on the notch's west edge and
completions leave on the notch's south edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 26 50

   * - Unit
     - Module
     - Job
   * - Ingress classifier
     - ``rpe_ingress``
     - registers ``pkt_in`` (with a skid entry behind a registered ready),
       decodes the type and steers each packet
   * - Configuration registers
     - ``rpe_config``
     - quanta, class enables, error counters and read responses
   * - Host command unit
     - ``rpe_command``
     - registers ``cmd_in``, sends SEND to the send pipeline and POST,
       CREDIT and unknown opcodes to the receive pipeline
   * - CTS generator
     - ``rpe_receive_pipe``, ``rpe_receive_update``, ``rpe_cts_egress``
     - the receive-context read-modify-write pipeline, window and offset,
       the CTS output queue and port register
   * - Send engine
     - ``rpe_send_engine``
     - send-context pipeline (``rpe_send_pipe``), slot table
       (``rpe_slot_table``), grant queue (``rpe_grant_queue``), grant
       arbiter (``rpe_grant_arbiter``), put segmenter
       (``rpe_put_segmenter``) and put egress (``rpe_put_egress``)
   * - Completion queue
     - ``rpe_completion``, ``rpe_completion_link``
     - four source queues, round robin onto ``cpl_out``
   * - Bus stations
     - ``rpe_station``
     - one register stage each, named ``u_station_<bus>_<n>``. The flow
       leaves them to the timing-driven placer, and every stage meets the
       clock where they land. *Bus plan* (section Route and layers) gives
       where they landed

SLOTS, the number of message slots, sets the size. The first synthesis at
SLOTS = 64 gave 74,185 logic cells, about 560 cells and 175 flops for each
slot and 39,000 cells that do not depend on SLOTS (see the run record
``runs/001_trial_synthesis.rst``). SLOTS = 32, the least of the accepted range,
comes nearest the planned 50,000 cells, with 56,628. Each slot's ring in the
grant queue then holds 512 / 32 = 16 windows.

Clocking and reset
------------------

``clk`` is the only clock. The functional period is 1066.6 ps, 937.5 MHz
rounded down to 0.1 ps, and the scan shift mode runs the same clock at 10 ns.
Every SRAM clock pin is driven by its own clock gate, enabled by the macro's
read or write enable, so the macro's clock energy follows its accesses. Slot
state and pipeline groups sit behind clock gates of the kit's ICG family, whose
test enable is ``scan_en``.

``rst_n`` is registered at the port (``rpe_reset_pipe``), and that register's
output forces every ready and valid port low at once. Each unit gets its own
reset from a short chain behind the port register, so that no reset net
crosses the block in one cycle. Control flops reset synchronously. Datapath
registers that are loaded together with a valid flag, such as queue entries,
per-slot windows and addresses, have no reset, because their valid flag is
reset and nothing reads them without it. The sequence at the ports is in the
interface specification.

Timing budget
-------------

The derivation below sets how much logic a stage can hold. Figures for cells
come from the slow-corner Liberty at 0.63 V and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - ps
     - Source
   * - Period
     - 1066.6
     - 937.5 MHz
   * - Setup uncertainty
     - 35
     - specification
   * - Clock-to-output and setup of a DFFHQN flop at SS
     - about 90
     - Liberty, at typical loads
   * - Late derate of 5% on the remaining path
     - about 45
     - sign-off rule
   * - Left for logic and wire in one stage
     - about 895
     -

The SRAM read is the longest fixed item: 218 ps of access at the typical view,
240 ps with the 10% derate that its typical-only view carries, so a stage that
reads an SRAM leaves its data in a register before any decision on it.

Port budgets count from the mean clock arrival at the registers. An input of
the packet parser arrives 400 ps into the cycle, which leaves about 600 ps to
the first register, and the ingress register sits under the pins. The transmit
pipeline's outputs must leave the block 560 ps before the next edge, so the
``cts_out`` and ``put_out`` registers sit under their pins on the north edge.
The host controller abuts the notch, and its 380 ps budget leaves the same
room as the packet parser's.

A repeated wire on the buses that cross the inner corner costs about 0.92
ps/um at the slow corner on the routed design of run R013 (1.16 ps/um on the
placed design), against the design review's estimate of 0.7 ps/um. The bus
plan gives how it is measured, over which paths, and the range of single
paths. Run R008, with the stations where the placer put them, had read 1.22
ps/um on other paths, most of them x1 repeaters on the host command bus.

At the measured rate the corner crossing from the ingress to the slot table
(about 160 um) costs about 150 ps and the crossing from the CTS generator to
the north edge (about 140 um) about 130 ps, where the estimate gave about 100 to 110
ps. A stage that crosses still has about 700 ps of its 895 ps for logic. Long
buses still get one station each, held in the inner corner, and the bus plan
gives their places and the slack of each stage. The router is free to lay the buses on M2 to
M7, and the bus plan also gives the layers that they took. This follows the
early wire-delay budgeting described in *Timing closure margins in large
designs*, in its section on signal velocity.

Pipelines
---------

Edges count from the edge at which a packet is accepted at ``pkt_in`` (edge
0) to the edge at which the output is first presented at its port.

.. list-table:: RTS to CTS (bound 10, achieved 7)
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - ``pkt_in`` register
   * - 1
     - classified, receive-context and offset-map addresses driven
   * - 2
     - RC and OM reads issued; the context's valid flag sampled
   * - 3
     - read data decoded; forwarding from the stages two and three ahead
       chosen
   * - 4
     - forwarding from the stage one ahead; window, offset and new context
   * - 5
     - write-back of RC (and OM for a POST); CTS assembled
   * - 6
     - ``u_station_ctsout_0`` in the west arm
   * - 7
     - ``cts_out`` register

.. list-table:: Grant return (bound 12, achieved 9)
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - ``pkt_in`` register
   * - 1
     - classified CTS register
   * - 2
     - ``u_station_cts_0`` at the inner corner
   * - 3
     - slot lookup and allocation in one cycle; send-context read issued
   * - 4
     - send-context data registered
   * - 5
     - forwarding, checks, write-back; the window goes into an idle head, a
       prefetch entry or the ring; the slot becomes eligible
   * - 6
     - arbiter grant registered
   * - 7
     - put assembled; head window and deficit charge updated
   * - 8
     - ``u_station_put_0`` in the west arm
   * - 9
     - ``put_out`` register

Both context pipelines forward from every later stage up to and including the
write edge, and keep a write shadow of the row written on the read edge, so a
read never waits for a write. POST, CREDIT and SEND enter their pipeline in a
cycle that no packet uses. After 8 cycles of waiting an operation takes the
next cycle, and the ingress holds for it. Each RTS carries the count of POST
and CREDIT commands accepted before it, and a command enters the receive
pipeline, forced or not, only when no RTS accepted before it still waits in
the ingress, for example behind a held ``cts_out``.

The grant arbiter keeps one deficit for each slot. Its pick in a cycle uses
only the slots' loaded-put flags, the visit pointer and a stay flag registered
in the previous cycle, and the charge of 4096 bytes for each grant is made in
the following cycle. The segmenter returns the unused part of that charge two
edges later. When the slot under visit still has puts to give but its next
window is not yet loaded, the visit stays open, and each put meanwhile goes to
the first eligible slot after the pointer (or, failing that, from the first
slot) whose deficit covers a put. Such a fill-in put is charged to its own
slot, and the pointer does not move. A visit that ended at such a gap would
carry its deficit into later visits that end the same way, so a message could
fall behind by several quanta (``drr/sr5_drr_all_slots``, 1000-byte windows,
72,234 bytes from its share before the fill-in). A shared prefetch buffer of SLOTS / 2 windows (16 at 32 slots),
tagged by slot, reads the grant queue ahead of use. Slots whose head is empty
read first, then the slot under visit, then the others in the arbiter's order
from the slot under visit, so the slots that the arbiter reaches next find
their windows loaded. Each slot may hold only a few windows read ahead (6 for
the slot under visit behind a one-put head, 4 behind a longer one, 3 and 2
for a waiting slot). Once more than half the entries are taken, the buffer is
crowded, and each slot reads only what its visit can use, because an entry
read for nothing stays taken for a whole round. The arbiter gives each slot's
deficit in whole puts (at most 7) for this. The slot under visit reads as many
windows of one put as its deficit still covers, or one longer window. A
waiting slot reads the windows of one put that its next visit (deficit and
quantum in whole puts) adds to its head, or up to two longer windows when that
visit goes beyond its head. Without these rules a slot of large windows held
most of the buffer, a slot of one-put windows could not spend its deficit, and
with every slot in use the windows read ahead for past visits filled the
buffer, so that messages of a large quantum got up to a third less than their
share (``drr/sr5_drr_all_slots``, run R007).

So a message of one-put windows whose next windows wait in its queue finds
them loaded when its visit starts, and the visit reaches ``put_out`` as one
run of quantum / 4096 puts, with no put of another message among them. The
interface leaves the order of puts between messages free, so this is a
property of this implementation and not a promise at the ports. The bench
checks it at the ports for the two messages of one-put windows in slots 8
and 25: ``drr/sr5_drr_crowded`` while the bench keeps every queue topped up,
and ``drr/sr5_drr_preloaded`` with their queues filled ahead and only windows
of four puts written after that. A read-ahead that falls short shows there as
a visit split by fill-in puts of other slots, although the shares and the put
rate stay within their targets.

Slot rules
~~~~~~~~~~

The slot table and the pipelines follow these rules, which the pipeline model
of ``model_checking.rst`` checks.

* A CTS with a window reserves a ring entry at its lookup, even when the
  context check two edges later rejects it. The rejection returns the
  reservation, and the slot is released if it is then empty.
* Release is decided after the edge's pushes, puts and reservations, so a
  lookup that hits a slot in the cycle of its last put keeps the slot.
* The ring count used for room and release includes the prefetch entries
  and the grant-queue reads in flight, and counts a window between the ring
  and the head once.
* A CTS that waits for a slot or a ring entry does not enter the pipeline, so
  a SEND can take that cycle and pass it. A SEND that has waited 8 cycles
  takes the next cycle even from a CTS that could enter.
* The send pipeline forwards only rows that were written. A rejected CTS or
  SEND writes nothing, and a CTS for a closed context reads no row.
* A context closes when its MSG_DONE completion is queued, after its last put
  has been taken from ``put_out`` and no later than the MSG_DONE is presented
  on ``cpl_out``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 28 28

   * - Memory
     - Size
     - Macros
     - Arrangement
     - Instances
   * - Send contexts
     - 512 x 128
     - SC0-SC7
     - 4 row banks x 2 halves
     - ``sc_bank<b>_half<h>``
   * - Receive contexts
     - 256 x 128
     - RC0-RC3
     - 2 row banks x 2 halves
     - ``rc_bank<b>_half<h>``
   * - Grant queue
     - 512 x 64
     - GQ0-GQ3
     - one ring of 16 windows per slot
     - ``gq_ram<i>``
   * - Offset map
     - 512 x 64
     - OM0-OM3
     - buffer 0 in OM0 and OM1, buffer 1 in OM2 and OM3
     - ``om_ram<i>``

Every macro is a fakeregfile_128x64 behind the ``rpe_sram_128x64`` wrapper.
Its Liberty view is typical only, so every timing figure through a macro is an
estimate. The macros' contents are undefined after reset, and validity is held
in flops (512 send-context flags, 256 receive-context flags and the ring
counts), so no initialization sweep is needed. A receive context's first write
after reset fills both of its offset-map rows, so no unwritten row is ever
read.

Floorplan
---------

The die is an L: a bounding box W x H less the north-east notch of 0.40 W by
0.45 H. The core is the same L inset by one outline grid step, and standard
cells (with the area of their scan flops) and macros fill 52% of it. The
outline is derived in ``flow/floorplan.tcl`` from the netlist and frozen at
RTL freeze in ``flow/settings.tcl``.

.. list-table:: Frozen outline, derived from the netlist of the frozen RTL (commit 4a8a98d)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells at synthesis
     - 10,019.7 um2 (64,788 instances)
   * - Scan flop allowance, 16,998 flops
     - 1,239.2 um2
   * - Macros, 20 x 8.36 x 33.6 um
     - 5,617.9 um2
   * - Core needed at 52%
     - 32,455.3 um2
   * - Bounding box W x H, snapped to 2.16 um
     - 205.20 x 205.20 um (204.23 exact), 42,107.0 um2
   * - Notch
     - 82.08 x 92.88 um (0.400 W x 0.453 H), inner corner at (123.12, 112.32)
   * - L-shaped die
     - 34,483.4 um2
   * - L-shaped core
     - 32,729.2 um2, 51.56% used at the start

The outline was first derived at run R003 (198.72 um square, for the RTL of
that time). The fixes to the put segmenter since then added about 7,500
cells, and the frozen outline above replaced it.

The 2.16 um outline grid is 40 placement sites by 8 rows, so the notch
fractions differ from 0.40 and 0.45 by the snapping.

.. list-table:: Regions
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - South-east
     - ingress, configuration registers, completion queue beside the
       ``cpl_out`` pins on the notch's south edge
   * - South arm, west of centre
     - RC0-RC3 and OM0-OM3 as pairs of macro columns facing each other across
       a datapath street, CTS generator north of them
   * - South arm, below the inner corner
     - GQ0-GQ3 as a facing pair
   * - West edge, full height
     - SC0-SC7 in two columns facing each other across a street, one bank a
       row
   * - West arm, middle and east
     - slot table, per-slot state and arbiter
   * - West arm, north
     - put segmenter, CTS and put egress registers under their pins
   * - Inner corner
     - host command unit beside the ``cmd_in`` pins. The bus stations are
       not placed here by the flow but by the timing-driven placer, and
       *Bus plan* (section Route and layers) gives where they landed

Macros stand upright (R0 or MY) with their pins facing the logic that uses
them, as *Macro placement with PlanDesign constraints* recommends in its
section 1.1 on placement rules (macros near the ports they serve, pins towards
the logic, channels between macros covered by soft blockages). The street
between two facing columns leaves room for the pin escape and about five hold
buffers on each timed input. No macro sits in the inner corner.

The north edge of the west arm carries the transmit pipeline's pins in the
order of ``flow/transmit_pin_order.txt``: the CTS bus on the east half, the put
bus on the west half starting east of the send-context strip, so that the put
registers sit under their pins.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps, and M7 straps are the
block's supply pins. M8 and M9 belong to the NIC's grid and stay empty. The NIC
feeds the block where its M8 straps cross the M7 pins. The static drop limit
is 3% on each rail, at the workload's power plus 2 mW for each SRAM. That SRAM
figure rests on an abstract model and is an estimate.

Scan
----

Every flop is swapped for an SDFH scan flop after the floorplan. SDFH has only
an inverted output, so each chain inverts at every stage. Twelve balanced
chains are stitched by location after a first global placement, with
``scan_in`` and ``scan_out`` on the west edge, and shift runs at 100 MHz.

Vt
--

LVT is the base. SLVT is used where slack needs it, for at most 35% of the
cells.

Engineering change 1: command error counter
-------------------------------------------

Release 1.0 is commit 5e85778. The NIC's host driver needs a count of rejected
host commands, so that it can tell a misbehaving process from a lost
completion without reading every completion. Release 1.1 adds that counter
as a functional ECO on the routed design of release 1.0, because the block has
been handed off and the NIC top has placed its views. The RTL, constraints and
flow scripts of release 1.0 stay as they are, and ``make`` still rebuilds
release 1.0's routed database exactly.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 1.1
   * - Register
     - CMD_ERRORS at 0x016, a counter like those at 0x010 to 0x015. It is 16
       bits wide, stops at 65,535 and reads 0 in bits [31:16]. A CFG_WR of any
       value clears it and is not an unmapped access, and a CFG_RD returns
       status OK.
   * - Counted event
     - every CMD_ERROR completion (BAD_OPCODE, ZERO_LENGTH, CONTEXT_OPEN,
       CLASS_DISABLED, BUFFERS_FULL), once, at the edge at which it is loaded
       into the ``cpl_out`` output register
   * - Clear and count in one cycle
     - the clear wins, as for the other counters
   * - Read and error in flight
     - a CFG_RD of 0x016 accepted on ``pkt_in`` at or after the first edge at
       which a CMD_ERROR completion is valid on ``cpl_out`` returns a count
       that includes it, unless a clear came between them; the interface
       specification gives both bounds of the count from the last clear or
       reset
   * - Release 1.0 at 0x016
     - unmapped: a CFG_RD returns status UNMAPPED with data 0, and both a
       CFG_RD and a CFG_WR count in UNMAPPED_ACCESSES

A SEND of length 0 is rejected on the grant path through the completion link,
while BAD_OPCODE and the POST and SEND context errors come on the error path.
Both reach the completion unit's queues, and with the right spacing both
queues take an entry at the same edge. The output register takes at most one
completion a cycle, so a +1 counter at that register never loses an error,
where a counter at the queue inputs would need +2 (EC-1 of the design
review).

The review of the two post-freeze changes found one fault of release 1.0
(P4 in the design review), and the same patch fixes it. The arbiter cleared a
slot's deficit only while the slot was under visit and empty, so a slot that
the pointer left right after its last put was released with its deficit, and
the next message to take it inherited that deficit. A message of quantum
4096 bytes then got a first visit of 16 puts, 61,056 bytes past its share
against a bound of 49,152 (``drr/pf4_released_deficit``). In release 1.1 the
slot table tells the arbiter which slots are free, and a free slot's deficit
is cleared as at reset, through its clock gate. The refunds of the last
message's last two puts can still land after the slot has been taken again,
which is less than 8,192 bytes and within the carry term C of the fairness
bound. The gates of this fix go beside each slot's deficit logic in the west
arm.

The counter, its clear and its read data sit in ``rpe_config`` with the other
counters. The count event is an output of ``rpe_completion``, which shares the
configuration unit's reset and sits next to it in the south-east region, so
no wire of the counter crosses the inner corner and no bus station is needed.

ECO method
~~~~~~~~~~

The change is a patch in ``eco/`` to the RTL, the reference model and the
testbench. ``make`` applies it to a copy under ``build/eco1/`` and
synthesizes the copy with release 1.0's synthesis script, which gives the
ECO's reference netlist. The layout change is a Tcl stage on release 1.0's
final routed database, after its hold ECO. It finds every object from
register and net names and never from a cell number of one build, and it maps
the new logic by hand into the release's netlist:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Netlist change
   * - Address 0x016
     - a decode of the configuration address registers (``u_ingress.config_address``)
   * - Unmapped flag
     - the one net that carries the unmapped flag into the read queue's bit 0
       also feeds the unmapped counter and the write decode. It is gated with
       the new decode, and every load moves to the gated net, so all three
       follow the new map at once.
   * - Read data
     - for each of the 16 bits, the one net that feeds all four entries of the
       configuration read queue (``u_completion.u_config_queue``) takes the
       counter's bit for address 0x016
   * - Counter
     - 16 scan flops named as the reference netlist names them
       (``u_config.counter[6][*]``), a saturating incrementer, the clear, and
       the configuration unit's reset
   * - Count event
     - the D inputs of the output register's kind bits (``cpl_out_data[3:0]``)
       and of the four queue return registers, whose D inputs are the queue
       pops: a completion is loaded when one queue pops, and it is a CMD_ERROR
       when the loaded kind is 3
   * - Free slot's deficit
     - in each slot's deficit logic, the gates that take the engine's reset
       (5 to 9 a slot, 201 in all, none shared between slots, none reaching
       beyond the slot's deficit and clock gate) take the reset or the slot's
       free flag instead, which is the inverted output of the slot table's
       ``slot_valid`` register, through a buffer at that register: an OR, a
       NOR and a buffer for each slot

Each source net is found as the unique net that its loads share, so a
different build of release 1.0 gives the same patch. Equivalence of the ECO
netlist with the patched RTL is proved by the equivalence tool, and the
sign-off compares the ECO netlist with the reference netlist and with the
patched RTL.

Start cells are locked, and fill is taken out only around the new cells and
put back after them. The counter's cells go to free sites next to the
configuration registers and the ``cpl_out`` register, and the deficit fix's
among the gates that they drive and, for the free flag's buffers, at the
``slot_valid`` registers. While they are placed, blockages cover the clock
nets' M1 and M2 wires, because a cell under such a wire can be reached only
on its track. The 16 flops are stitched into the chain that passes the
configuration counter nearest them, so the block keeps 12 chains, but they
are no longer within one flop of each other.
The ECO writes its own chain record, and the ECO's floorplan and scan-shift
checks read it (EC-2). Each flop hangs on the clock leaf of its nearest
configuration counter, so the 16 sinks spread over the leaves of that region,
and the ECO stops unless each leaf comes from ``clk`` through buffers alone.

The wires of every net whose pins changed are destroyed, and the nets are
routed again incrementally. The router can still move a clock net that kept
its pins, to make way. Each route therefore compares every such net's wire
with its start, puts back one that moved, and routes the signal nets that it
had changed around it again. The ECO reports every net whose wires moved, and
a clock net other than a leaf that gained new flops fails the ECO (EC-3).
Setup and hold are then judged over all endpoints, and repaired by adding
cells only where an end misses, with the block's hold margin for the NIC's
flat timing.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Item
     - Budget
     - Basis
   * - Cells added
     - 150 to 400
     - for CMD_ERRORS 16 flops, 64 gates of incrementer and clear, 16
       read-data gates, 6 gates of address decode and unmapped flag and 5 of
       count event and its two buffers (127 cells); for the deficit fix an
       OR, a NOR and a buffer of the free flag for each slot (96 cells); and
       up to about 170 repair buffers. The first estimate of 150
       to 300 was for CMD_ERRORS alone and counted about 40 repair buffers as
       certain.
   * - Cells moved or removed
     - 0
     - start cells locked
   * - Setup, count path
     - at least 0 at SS
     - the event follows the load decision, which starts at
       ``cpl_out_ready`` 380 ps into the cycle; about five cells (100 ps at
       SS) are added after the output register's D inputs
   * - Hold
     - at least +6 ps at every corner
     - the margin that release 1.0 keeps for the NIC's flat timing
   * - Scan chains
     - 12, at most 1,433 flops
     - 1,416 and 1,417 in release 1.0, with 16 new flops in one or two chains
   * - Nets rerouted
     - at most 480, new nets included
     - 401 in the trial ECO (run R016): 223 new nets, 94 whose pins changed
       and about 85 neighbours that the router moved
   * - Moved clock nets
     - only the leaf that gains the flops
     - any other fails the ECO

The hand-off views are rebuilt from the ECO layout and committed as release
1.1's beside release 1.0's. The abstract's outline, pins and pin order must
equal release 1.0's. The SDCs are written against the register nearest the
mean clock arrival, which the new sinks can move, so they are not expected to
equal release 1.0's (EC-4).

Speed grade 1,000 MHz (release 1.2)
-----------------------------------

Release 1.2 is a faster speed grade of the block. It runs release 1.1's
function at 1,000 MHz in release 1.0's outline, with its pins in the same
places and order, so that the NIC top can take either grade without a change
of its floorplan. Release 1.1 is commit 09d49bf, and releases 1.0 and 1.1
stay as they are.

The grade's RTL is release 1.1's. ``make`` applies the ECO's patch
(``eco/eco1.patch``) to a copy of ``rtl/``, as for release 1.1, and takes the
copy through the whole flow at 1.000 ns. The RTL does not change. Scan shift
stays at 100 MHz, and the clock uncertainty stays 35 ps for setup and 10 ps
for hold.

The grade's functional constraints are in
``constraints/rpe_1ghz_func.sdc``. They set the period to 1000 ps and keep
the peers' budgets in picoseconds, because the NIC top's wires and logic do
not get faster with the block. The reset and test ports keep 40% of the
period. The shift mode's constraints are release 1.0's.

The flow takes the grade as a setting. You build it with the ``make`` goals
named ``grade-*``, which work in ``build/rpe_1ghz``. They name the grade's
settings file, ``flow/settings_1ghz.tcl``, and ``flow/settings.tcl`` sources
it at its end, over release 1.0's settings. Without those goals, ``make``
builds release 1.0 exactly as before. The grade is signed off with its own
configuration, ``rpe_1ghz``, whose limits are the block's with the
functional period at 1.000 ns.

Stage budget
~~~~~~~~~~~~

At the grade's period the derivation of section Timing budget gives:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - ps
     - Source
   * - Period
     - 1000
     - 1,000 MHz
   * - Setup uncertainty
     - 35
     - specification
   * - Clock-to-output and setup of a DFFHQN flop at SS
     - about 90
     - Liberty, at typical loads
   * - Late derate of 5% on the remaining path
     - about 44
     - sign-off rule
   * - Left for logic and wire in one stage
     - about 830
     -

That is about 65 ps less than the 895 ps at 937.5 MHz. Release 1.0's routed
design has +49.5 ps of setup slack at SS (run R013), so at 1.000 ns its worst
paths would miss by about 17 ps, and every path with less than 66.6 ps of
slack would fail.

Port paths
~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so with the
peers' budgets unchanged every port path loses the whole 66.6 ps of the
shorter period inside the block. The table gives what is left inside, which
is the period less the budget and the setup uncertainty. Clock-to-output,
setup and derate still come out of it.

.. list-table:: Time left inside the block on port paths, ps
   :header-rows: 1
   :widths: 34 24 21 21

   * - Interface
     - Budget outside
     - Left inside at 937.5 MHz
     - Left inside at 1,000 MHz
   * - Packet parser (``pkt_in``)
     - 400
     - 631.6
     - 565
   * - Transmit pipeline (``cts_out``, ``put_out``)
     - 560
     - 471.6
     - 405
   * - Host controller (``cmd_in``, ``cpl_out``)
     - 380
     - 651.6
     - 585
   * - NIC reset and test controller (``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``)
     - 426.6 at 937.5 MHz, 400 at 1,000 MHz
     - 605.0
     - 565

The transmit pipeline's ready inputs are the tightest. ``cts_out_ready`` and
``put_out_ready`` each fan out to more than 256 flops, the hold enables of
their egress output registers, and the worst setup path of releases 1.0 and
1.1 starts at ``cts_out_ready`` (run R015). Both are fixed at their cause, by
the ready's buffer tree, registers under the pins and Vt, and never by a
kinder budget or a timing exception.

Corner buses
~~~~~~~~~~~~

*Bus plan* (section Stage slack) gives the setup slack of each stage at
1,066.6 ps, from the routed design of run R013 at 937.5 MHz. At 1.000 ns
each stage loses 66.6 ps, which gives the estimates below. Hold slack does
not depend on the period.

.. list-table:: Estimated setup slack at SS at 1.000 ns, ps
   :header-rows: 1
   :widths: 18 60 22

   * - Bus
     - Stage
     - Setup SS
   * - Classified CTS
     - ``u_ingress`` to ``u_station_cts_0``
     - +680.0
   * -
     - ``u_station_cts_0`` to ``u_send_engine.u_pipe``
     - +41.8
   * - Next window
     - grant queue read register to ``u_station_window_0``
     - +688.6
   * -
     - ``u_station_window_0`` to ``u_send_engine.u_segmenter``
     - +4.6
   * - CTS out
     - ``u_receive`` to ``u_station_ctsout_0``
     - +658.3
   * -
     - ``u_station_ctsout_0`` to ``u_cts_egress``
     - +368.0
   * - Host command, receive
     - ``u_command`` to ``u_station_cmd_0``
     - +572.3
   * -
     - ``u_station_cmd_0`` to ``u_receive``
     - +437.9
   * - Host command, send
     - ``u_command`` to ``u_send_engine.u_pipe``
     - +314.3
   * - Completion
     - ``u_send_engine.u_pipe`` to ``u_station_cpl_0``
     - +567.6
   * -
     - ``u_station_cpl_0`` to ``u_completion``
     - +364.9
   * - Configuration
     - ``u_config`` to ``u_station_cfg_0``
     - +712.6
   * -
     - ``u_station_cfg_0`` to ``u_send_engine``
     - +65.1
   * - Put
     - ``u_send_engine.u_segmenter`` to ``u_station_put_0``
     - +771.0
   * -
     - ``u_station_put_0`` to ``u_send_engine.u_egress``
     - +404.8

The next-window stage, from its station to the clock gate of one slot's head
window in the segmenter, is left with less than 5 ps. It cannot gain a station,
because the RTL is held, so it must close by placement and by the layers of
its wire.

Vt
~~

LVT stays the base, and SLVT is used where a path needs it, for at most 35%
of the cells. Release 1.0's routed design used 1.8% SLVT (run R013), so the
share leaves ample room.

Floorplan
~~~~~~~~~

The grade starts from release 1.0's floorplan: the outline and notch, the
macro places, the channels, the power grid, the pin places and order, and the
bus stations held in the inner corner. Any change to it needs a reason from a
report of the grade's placed or routed timing or congestion. The outline, the
pins and their order cannot change, and the grade's sign-off holds them to
release 1.0's final layout.

The grade changes two things of release 1.0's floorplan, both in its power
grid and each for a cause that a report of the grade showed (runs R022,
R023 and R025):

- The core's M5 straps stand every 2.7 um in place of 5.4 um, because the
  grade's higher power dropped more than release 1.0's figure in the M1 and
  M2 rails between the straps.
- The M5 straps of the macro grid stand every 1.08 um in place of 2.16 um
  over the four SRAMs of the receive unit's south row
  (``u_receive.rc_bank0_half0``, ``rc_bank0_half1``, ``om_ram0`` and
  ``om_ram2``), because both rails' worst point moved onto the first of them
  once the core's straps were denser. The other sixteen SRAMs keep 2.16 um.

The M6 and M7 straps, the macro places, the channels, the pins and the bus
stations are release 1.0's. The grade's last global route leaves 2 tracks of
overflow at the east mouth of the grant queue's bank gap, where the grade
places more of the SRAMs' read-data selects east of the column than release
1.0 does; detailed routing clears them (run R025). The flow allows those 2
tracks for the grade only.

Hold and IR drop
~~~~~~~~~~~~~~~~

The grade keeps at least +6 ps of hold at every corner, the margin that
*Integration notes* (section Hold margin) give the NIC top for its flat
timing. Its static drop on each rail stays at or under release 1.0's figure
in *Integration notes* (section Power), so that the share of the 3% given
there to the NIC's grid stays valid. If the grade's higher power needs it,
you add M5 and M6 straps to its grid. The grade's sign-off configuration has
goals on the hold slack and on the worse rail's drop, and the VDD rail's
drop is read from the IR check's items.

Results
~~~~~~~

The trial (run R021) missed the clock at placement by 89.8 ps, on the
receive pipeline and the arbiter, and met it after the tree and routing with
+17.5 ps at the sign-off. Closure run 1 (R022) let setup repair aim at
+20 ps, which gave the ready paths SLVT and larger cells; closure run 2
(R023) kept the buffer or inverter that synthesis leaves on a port and put
the core's M5 straps at 2.7 um; closure run 3 (R025) put the macro straps
at 1.08 um over the receive unit's south-row SRAMs. The clean-checkout run
R026 signed the grade off at 1.000 ns with +66.4 ps of setup at SS, +10.5 ps
of hold at FF, 16.5% SLVT, 80.95 mW on the workload and a static drop of
0.69% on VDD and 0.98% on VSS, and R027 was its release run. The worst path
at SS is still a ready input of the transmit pipeline (``put_out_ready``
into the egress's credit count), so the ready inputs limit the grade as
they limit releases 1.0 and 1.1. The records are in ``runs/``.

ECO-ready base (release 1.3)
----------------------------

The base is the block that goes to tape-out: release 1.2's grade (release
1.1's function at 1.000 ns, in release 1.0's outline and pins) with spare
cells spread over the L, so that a functional fix found later can be made in
the metal layers alone. Its RTL, constraints, targets, design description and
goals are the grade's, and its flow is the grade's with one more step: the
spare stage, a hook at the end of global placement
(``flow/spares.tcl``, settings in ``flow/settings_spares.tcl``). Releases
1.0 to 1.2 do not run the hook, so they rebuild as released.

Spare groups
~~~~~~~~~~~~

A fix in metal can only use cells that are already placed near the logic it
changes, so the spares come in groups of two kinds.

General groups cover the L's standard-cell rows on a 25 um grid, and more of
them sit over the command, configuration and segmenter units, where most
fixes of the past releases fell (the command error counter of release 1.1,
and the read-ahead rules of the segmenter). Each general group holds what a
small change of control logic takes:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Kind
     - Cells
     - Use
   * - ``inv``
     - 2 INVx1
     - polarity, and a cell to drive a long net
   * - ``nand2``, ``nor2``
     - 2 NAND2x1, 2 NOR2x1
     - any two-input function with the inverters
   * - ``aoi22``, ``oai22``
     - 1 AOI22x1, 1 OAI22x1
     - a two-way select, such as the hold mux of a new register
   * - ``xnor2``
     - 1 XNOR2x1
     - a compare or a parity bit
   * - ``buf``
     - 1 BUFx2
     - splitting a load, as P4's fix did at each slot's valid register
   * - ``sdfh``
     - 2 SDFHx1
     - a new register bit
   * - ``tie``
     - 1 TIELOx1
     - holds every spare input of the group low

Slot groups follow the one fault that this block has had after a release,
P4, whose fix took a buffer at each slot's valid register and an OR2 and a
NOR2 in each slot's deficit logic. The valid register in the slot table and
the deficit registers in the arbiter lie 45 to 68 um apart, so each slot has
two groups, each with its own tie cell: ``sKKv`` (a BUFx2 and an INVx1) at
the slot's valid register, and ``sKKd`` (two NOR2x1, a NAND2x1 and an INVx1)
at the centre of the slot's deficit registers. The stage finds both by
query from the register names.

Spread
~~~~~~

A grid point gets a group only where it lies among placed logic: at least 5
um from every edge of the L, where the pins are, outside every macro field
(macros closer than 12 um merged into one box, which holds their streets,
back gaps and bank gaps), and with at least 25% of a 10 um window around it
in placed cells, which leaves out the empty areas west of the notch. Of the
64 points of the 25 um grid, 32 get a group. The dense groups go to the
median cell of each part of their unit, cut into columns along the unit's
longer side (3 for ``u_command``, 3 for ``u_config`` and 12 for
``u_send_engine.u_segmenter``), pulled inside the same edge clearance.
Detailed placement then legalizes every spare next to its group's place.

Connection and names
~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied to its group's tie cell, and its output
is left open, so a spare gate makes no timing path. The spare gates, the tie
cells and the tie nets are dont_touch, so that repair neither uses, sizes
nor removes them. The spare flops are SDFHx1 like every working flop: D on
the tie net, SE on the ``scan_en`` branch of the nearest working flop, CLK
on ``clk``. They are inserted before the scan stitch, so the location
stitcher puts them into the 12 chains, and a fix that uses one keeps it
scanned. They are not dont_touch, because the clock tree builder stops on a
dont_touch sink, and it must take them as ordinary leaves.

Every spare is named ``spare_<group>_<kind>_<n>``, its tie cell
``spare_<group>_tie`` and the tie net ``spare_<group>_tie_lo``, with groups
``gNN`` (grid), ``dNN`` (dense), ``sKKv`` and ``sKKd`` (slot ``KK``). The
own spare check, the equivalence tool and a later ECO find them by these
names.

Count and cost
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Groups
     - Number
     - Cells each
     - Cells
     - Area each (um2)
     - Area (um2)
   * - General, grid
     - 32
     - 13
     - 416
     - 1.750
     - 56.0
   * - General, dense
     - 18
     - 13
     - 234
     - 1.750
     - 31.5
   * - Slot, valid register side
     - 32
     - 3
     - 96
     - 0.160
     - 5.1
   * - Slot, deficit side
     - 32
     - 5
     - 160
     - 0.350
     - 11.2
   * - Total
     - 114
     -
     - 906
     -
     - 103.8

The 906 cells are 1.35% of the grade's 67,265 logic cells after synthesis,
within the 2% that the plan allows, and 100 of them are scan flops, eight
or nine more in each chain. The cell ceiling of the limits judges the
synthesized netlist, which the spares do not enter.

Fingerprint
~~~~~~~~~~~

No database is committed, so a later metal-only change must start from a
rebuild that is exactly the base on the wafers. The release commits
``views/rpe_spares/fingerprint.txt``: a hash of every instance's name,
master, place and orientation in the final DEF, fill, decaps, taps and
macros included, and a hash of the spare map. The base's sign-off compares
it exactly with each rebuild.

Global routing
~~~~~~~~~~~~~~

The base keeps the grade's bound of 2 tracks at the last global route. Run
R030 removed the cause that the review named, the grant queue's read-data
selects east of the column, and the 2 tracks at the east mouth of its bank
gap stayed: most nets over those edges are the receive unit's, whose SRAMs
stand west of the grant queue and whose pipeline stands largely east of it.
Two further layout attempts left more overflow. The item stands in
``tb/pending``.

Engineering change 2: put rate and short-window share (release 1.4)
-------------------------------------------------------------------

Release 1.3 misses two of its functional targets on legal traffic. With
one-put messages whose CTS packets all fall in one row bank of the send
contexts, the put rate drops to 57.6% and ``pkt_in_ready`` can fall with no
output held. With a large quantum beside small ones and windows of a few
puts, a message strays up to 1,304,907 bytes from its share, against a bound
of 244,499. The change mends both causes in RTL, as a patch in ``eco/`` that
``make`` applies to a copy of release 1.1's patched sources under
``build/eco2/``, and lays the patched copy out once on the base.

Completion requests
~~~~~~~~~~~~~~~~~~~

A MSG_DONE completion needs the message's send context, tag and length.
Release 1.3 read the tag and length from the send-context macros through the
read port of a row bank that the CTS of that cycle left idle. Each bank has
one read port, so a stream of CTS packets in one bank and the completion
requests of those messages need two reads a cycle from one port, which no
arbitration can give. Every completion took 8 cycles of waiting, the egress's
completion credits ran out and the arbiter stopped picking.

The completion lane no longer reads the macros:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Change
   * - Send pipeline
     - The write-back stage passes the context's length with the class and
       tag that every CTS of an open context notes for its slot. The
       completion request queue (6 entries) holds {length, tag, sctx}. A
       request is pushed when the segmenter's put register holds a last put,
       and may be taken once that put has left ``put_out``, counted by a
       release count that rises at each last put's transfer. It is taken into
       the MSG_DONE output register whenever that register is free or is
       taken by the completion link in the same cycle, so the request queue
       is the only queue of the lane before the completion queue. The bank
       clash, the forced completion read, the completion read stage and the
       4-entry MSG_DONE output queue are gone, so the macros read only for the
       CTS or SEND at the head.
   * - Segmenter
     - A 32-bit message length per slot, in the clock-gated group of the
       slot's class and tag. It is read for the slot of the put in the cycle
       after the pick, so the pick's put multiplexer keeps its width.
   * - Put egress
     - 6 completion credits, as many as its put credits. Each pick takes a
       completion credit, which comes back at the port for a put that is not
       last, and when its request is taken for a last put. The completion
       request keeps only its valid, the transfer of a last put.
   * - Completion link, station and queue
     - MSG_DONE and GRANT completions cross the inner corner as their
       variable fields only ({length, tag, sctx} in 53 bits, {data, tag, sctx,
       status, error} in 58), and the completion queue adds the constant
       fields at its head. The station is 113 bits wide in place of 130.
       Configuration read answers keep 17 bits of value, since no register
       is wider, so their queue entries are 42 bits wide in place of 57.

A slot is released one edge after its last put is picked, a new message
takes it one edge later at the earliest, and that message's first note lands
two edges after that, so the read of the slot's length in the cycle after
the pick always sees the finishing message. Requests are pushed in pick order
and released in port order, which are the same, and the 6 completion credits
bound the last puts between pick and take, so the queue never overflows. Six
credits cover the loop from a pick to the take of its request, so one-put
messages still get a put every cycle; five gave 83% (``ec2_one_put_rate``).
The context closes at the edge after its request is taken, while the
MSG_DONE still has the corner station, the completion queue and the port
register ahead of it, so the context is closed before the MSG_DONE can leave
``cpl_out``. The CTS path is not changed, so the grant return keeps its 9
edges.

Read-ahead and carried deficit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window reaches the arbiter 5 cycles after its read is chosen. In release
1.3 a crowded buffer let the slot under visit read only one window ahead of a
head of more than one put, and none behind a head of four puts or more, so
windows shorter than about five puts ran dry at every window. The arbiter
held the visit open only while another slot's deficit covered a fill-in put,
and with small quanta spent there was none, so the visit ended with most of
its deficit unused. The next visit cut the carried deficit to 65,535, and the
rest was lost every round.

The slot under visit now keeps at least 6 puts loaded or on the read path, a
window holding at least one put: up to 6 windows ahead of a head of one put,
4 ahead of a head of two or three puts, and 2 ahead of a head of four or
more. While the buffer is crowded the cover is limited to what the visit can
still use, counted from the slot's deficit in whole puts (at most 7,
registered): the deficit in puts behind a one-put head, that less 2 behind a
head of two or three puts, and that less 4 behind a longer head. Behind a head
of more than one put it also stops once its head and the windows read for it
hold as many puts as its deficit (at most 63). A window read counts as long as
the last window that the slot read: one put, two for two or three, four for
four to seven, and eight for a window longer than the read loop. The
comparison is registered to keep it out of the read choice, so the slot reads
nothing in the cycle after one of its reads or after its head took a window
longer than the read loop. A
slot whose last window read is longer than the read loop reads nothing more
until that window reaches its head, and the slot under visit reads one window
behind a head longer than the loop, and only while its deficit reaches past
the head. Without these stops a visit of long windows read two or three of
them ahead, most of which waited a whole round in the buffer, and with sixteen
or twenty-four messages every entry was soon held for visits a round away.
Slots with nothing loaded still read first, and parking and the stash rules
are unchanged.

The next slot to be visited reads ahead by the same rules, counted from the
puts of its coming visit, so that its visit does not start with one or two
windows loaded. It is the first slot after the visited one in the arbiter's
order whose next visit goes beyond a head no longer than the read loop, and
it is registered (32 flops). Once the buffer is crowded every other waiting
slot reads at most one window ahead, and none behind a head longer than the
read loop. A slot with no head reads one window, and more only once its length
is known. A waiting slot that holds a head reads only while three entries are
free, and the next slot only while two are, so that the slot under visit and
the slots with nothing loaded always find an entry. The shared entries cannot hold the
first read loop of every waiting slot: with eight messages of quantum
131,071 and windows of one to three puts, waiting slots held 15 or 16 of the
16 entries for whole rounds, and 155 of 215 visits started with two entries.

A window that returns from the grant queue in a cycle counts as loaded for
the arbiter in that cycle, since it reaches the head at that edge. In the
same runs half of the cycles in which the visited slot had nothing loaded
had its next window arriving. The segmenter gives the arbiter each slot's
loaded state with the arriving window counted (one put and two), and the
send engine marks the slots that still hold windows, so the arbiter's inputs
stay three vectors of slots.

While the visited slot waits for a window, the arbiter keeps the visit open
as long as another slot can fill in, and gives each put to the first eligible
slot after the pointer whose deficit covers it or that may still take
credit. A slot fills in with its last loaded put only when no slot has a
second one, since the pointer could then find it empty and pass it over for
a whole round. While the buffer is full the slots whose put pulls a
prefetched window into the head fill in first, so that an entry frees for
the visited slot. With no fill-in candidate the pointer moves on, so the put
port never idles while any slot has a put (``ec2_burst_drain``).

A slot without the deficit takes a fill-in put on credit: it is not charged,
and a 2-bit count per slot records the debt, up to two puts, or one where the
slot's quantum is below 16,384 bytes. A slot picked for fill-ins in two cycles
in a row can reach one more, which the count still holds. The slot repays a
credit with a double charge (8,192 bytes) on each charge of its own visit
that is not the visit's first and finds at least 12,288 bytes, which leaves
the 4,096 bytes that the stay decision of that cycle assumed. A quantum below
16,384 bytes never reaches that, so such a slot is passed over instead: while
it owes a credit and another slot can be visited, the pointer skips it, one
credit comes off, and its next visit adds the skipped round's quantum less
the put it took back (q - 4,096) to its own quantum. A slot is visited once
between two such passes. Should a write have made the class's quantum 16,384
or more in between, that addition is dropped, so a changed quantum moves the
deficit by less than 12,288 bytes. The credits clear with the deficit (free
slot, reset, a pointer slot found empty), so no message is ever more than
three puts ahead, within the carry term C. One credit a slot leaves the
fill-ins of a round too few for 24 messages in a crowded buffer: a visit that
runs dry at its start then ends with up to 111,020 bytes carried, and the
next visit puts them out in one run over the bound (set E, run R050).

A pointer slot that holds no head, no prefetch entry and no window in the
grant queue gives up its deficit when a pick moves on, since its granted
bytes have run out and a carried visit would start a later interval up to a
quantum behind. It keeps the deficit in a cycle without a pick, and while its
next window is reserved and a fill-in slot pays from its own deficit,
because its last puts have not yet left ``put_out`` and its message is still
backlogged there. A pointer slot whose put granted in the cycle is its last
one loaded with nothing behind it counts as empty in the same way: the visit
ends there, and without the clear it would carry its deficit into the slot's
next visit, as it did while the queues filled. The carry limit is 126,976
bytes (31 puts). A new visit adds a quantum of at most 131,071, or of at most
28,670 with a skipped round, and charges its first put 4,096, and two refunds
of up to 4,095 can follow, so the deficit stays at or below 262,141, within
its 18-bit register. A charge that would go below 0 stops at 0: the stay
threshold is registered from the quantum, so in the cycle after a write that
lowers a quantum below 8,192 a new visit can stay on the old threshold and
charge a put that its deficit does not cover, and the 18-bit deficit would
otherwise wrap.

The segmenter orders its reads from the arbiter's visit pointer, so a
fill-in put never takes the visited slot's reads or its read-ahead rules,
and a fill-in slot keeps the visit rules only while the buffer is not
crowded. A waiting slot whose head holds more than the read loop of 7 puts
(28,672 bytes, a pull, the read, the fetch and the grant) reads nothing ahead
once the buffer is crowded, because its head covers the loop of its next
visit.

Method and layout
~~~~~~~~~~~~~~~~~

The change adds about 1,100 flops at 32 slots (the per-slot length, the
wider request queue and the next visit's slot), far beyond the base's 100 spare flops, and changes the
read choice of every slot, so neither the spare cells nor a functional ECO on
the routed base can make it. The base's flow, spare stage included, runs
again on the patched copy (``make eco2-views``) in the base's outline, pins
and pin order, with the base's settings and six of its own
(``flow/settings_eco2.tcl``), each empty or 0 for releases 1.0 to 1.3.

The new flops raised the routed design from the base's 58.8% of the core to
61.1% with the base's settings, over the floorplan check's ceiling of 60%,
and most of its hold cells padded scan links between flops on different
clock nets. The change's settings work on that area and on the spare grid:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - Effect
   * - ``scan_clock_window``
     - The stitch keeps the flops of one clock net together in each 10 um
       window of a chain's half band.
   * - ``scan_leaf_order``
     - Once the tree is built, each half of every chain is ordered again by
       leaf net, the leaves by the mean position of their flops, so that a
       half has one link between leaves for each leaf. Each chain keeps its
       flops, and the clock tree stage writes the chain record that the
       scan-shift simulation, the spare check and the faults read.
   * - ``setup_recover_percent``
     - The clock tree stage takes back the area of every path with slack
       after setup repair.
   * - ``hold_delay_cells``
     - Hold repair before routing may use the kit's delay cells; slew, load
       and then hold with buffers are repaired after it.
   * - ``spare_region_search``
     - A grid point in a placement region whose window holds too little
       logic moves to the nearest place of the region's own logic that
       passes, up to half the grid pitch, with its group wholly inside the
       region.
   * - ``spare_join_regions``
     - A spare group that lies wholly in the corner stations' region joins
       that region's group, so detailed placement keeps it in place.

The placers keep every cell outside the stations' group out of the corner
stations' region, and the stations fill 268 um2 of its 1,588 um2, so the
windows of its three grid points read only the stations that lie nearby.
The base's placement leaves two of them under the density share and has 32
grid groups; the change's placements left one to three. With the search the change has a group on each of the 34 grid
points clear of the edges, the notch and the macro fields: 116 groups and
932 spare cells, about 1.0% of the logic cells (``spare_general_groups`` in
the settings gives the spare check its grid count).

The change is synthesized at the synthesis tool's high effort
(``ECO2_SYNTH_EFFORT`` in ``tools/tools.mk``), which gave 2% less cell area
than the default effort on its RTL with the layout estimate still met. The
other configurations keep the default, so that they rebuild as released.
With that, the completion lane's queues trimmed to their variable fields and
its MSG_DONE output queue gone, the change synthesizes to 16,539 um2 with the
macros and routes at 59.97% of the core, within the ceiling, where the
default effort and the completion queues as they were had given 60.3% to
60.7% (runs R049 and R050). Its placements showed three places where the
base's spare stage and scan order had no answer, each now a setting of the
change, 0 for the base:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - Effect
   * - ``spare_dense_search``
     - A dense group whose point falls by a macro field moves to the nearest
       clear cell of its own part, up to 10 um.
   * - ``spare_grid_search``
     - A grid point outside the regions whose window holds too little logic
       moves to the densest place that passes outside the regions, up to
       half the grid pitch.

The scan leaf order also follows up to three buffers that repair put between
a chain's last flop and its port buffer.

The sign-off configuration ``signoff/rpe_eco2.toml`` holds the change to the
base's limits and goals, with a [frozen] table against the base's final
layout for the ports, pins, pin order and outline.
