Design review
=============

The block plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from a
reading of the plan. Each case below gives the failing case, its severity, the
fix in the specification or the reason for none, and the test or run that
covers it. Tests are named as ``run/test``, where the run is the plusarg set
of the testbench (``+test=RUN``) and the test is the name that it prints.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two CTS packets for a new message on consecutive cycles allocate two
       slots, because the second lookup runs before the first allocation
       exists.
     - serious
     - Lookup and allocation in one cycle, so the next lookup sees the entry.
     - ``send/dr1_consecutive_cts``, with the bench's check at every edge that no two messages share a slot
   * - DR-2
     - A slot is released while a window for it is still in flight, and two
       CTS packets pass a ring-full check for one free entry.
     - serious
     - Each lookup hit or allocation reserves a ring entry until its push;
       release waits for an empty ring, head and reservation count; the full
       check counts reservations.
     - ``send/dr2_release_race``, ``send/dr2_ring_one_free``, ``model/mc7_early_release``
   * - DR-3
     - A POST or SEND written beside a read-modify-write of the same context
       is lost.
     - serious
     - POST, CREDIT and SEND run through their context pipelines as
       operations, in a cycle that the ingress leaves free, forced after 8
       cycles.
     - ``receive/dr3_post_sweep``, ``send/dr3_send_sweep``
   * - DR-4
     - The arbiter picks on state one put old, so a window is granted once
       too often, or a lone message runs at half rate.
     - serious
     - Eligibility and stay-or-advance come from per-slot state that the
       grant updates in the same cycle; the segmenter's byte arithmetic
       never feeds the pick.
     - ``send/dr4_put_counts``, ``send/sr4_put_rate``
   * - DR-5
     - Forwarding misses a read on the write edge (A, X, A on the send
       contexts; A, X, Y, A on the receive contexts), so bytes are granted
       twice.
     - serious
     - Forwarding from every stage up to and including the write edge, a
       write shadow register, and an SRAM model that returns X on a
       same-address read and write.
     - ``receive/dr5_receive_forwarding``, ``send/dr5_send_forwarding``, ``model/mc4_receive_shadow``, ``model/mc5_send_forward``
   * - DR-6
     - Window 0 produces a put of length 0 or a message that never
       completes; a SEND of length 0 never completes.
     - serious
     - A window-0 CTS takes no slot and pushes nothing; a SEND of length 0
       is rejected with a completion.
     - ``backpressure/dr6_zero_window_slots_full``, ``errors/dr6_zero_length_send``
   * - DR-7
     - The outline and the west arm are too small for the slot state.
     - serious
     - Outline derived from the first synthesis, grant queue in the south
       arm, per-slot state near 150 flops.
     - runs R001 to R003: area by module at synthesis, density by region after placement
   * - DR-8
     - SRAM power counted twice for IR.
     - minor
     - SRAM clocks gated by their enables; the 2 mW per SRAM stays as the
       specification's figure.
     - the sign-off power and ir checks on the routed block (runs R004 and R008)
   * - DR-9
     - Clock slew at SRAM clock pins and under clock gates.
     - minor
     - A strong driver on each macro clock gate and a buffer below every gate
       with more than a few loads.
     - the sign-off clocks check on the routed block, clock slew at typical (runs R004 and R008)
   * - DR-10
     - The put pins sit over the send-context macro strip.
     - minor
     - The put pins start east of the strip.
     - the pin-side and pin-order checks of ``scripts/check_floorplan.py`` (runs R003 and R008)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A CTS rejected at write-back keeps its slot reservation, so after
       SLOTS such errors no slot is free and the ingress hangs.
     - serious
     - The reservation is cancelled when the context check rejects the CTS,
       and the slot is released once empty. The first accepted window loads
       the slot's head and local address.
     - ``errors/sr1_rejected_cts``, ``model/mc6_rejected_reservations``
   * - SR-2
     - A message whose RTS gets no window, or part of one, is never resumed,
       because the host is not told.
     - serious
     - A CTS that leaves its message short produces a GRANT completion
       (status PARTIAL or the CTS's status), and the host sends another RTS
       for the remainder.
     - ``errors/sr2_grant_completions``, ``model/mc3_empty_grant``
   * - SR-3
     - Nothing sets or returns the peer's credit.
     - serious
     - Credit is a consumed balance, 0 at reset, returned by the host's
       CREDIT command through the receive pipeline.
     - ``receive/sr3_credit``, ``model/mc2_short_credit``
   * - SR-4
     - One message with 4 KB windows cannot sustain one put per cycle,
       because the next window is read from the grant queue after the head
       is used up.
     - serious
     - A shared, slot-tagged prefetch buffer covers the read loop, and only
       puts of loaded windows count as ready for the arbiter.
     - ``send/sr4_put_rate``, and ``send/sr4_put_rate_by_slot`` with the
       message in each of the 32 slots
   * - SR-5
     - The arbiter charges every put alike, so short puts get a larger share.
     - serious
     - Each pick is charged 4096 bytes, and the unused part is returned to the
       slot's deficit by a registered update a few cycles later. With every
       slot in use, the prefetch buffer serves the slots in the arbiter's
       order, and each slot reads ahead only what its deficit and quantum
       let its visit use.
     - ``drr/sr5_drr_shares``, and ``drr/sr5_drr_all_slots`` with all 32
       slots in use, each message in a known slot
   * - SR-6
     - Disabling a traffic class can block the packet that would enable it
       again.
     - serious
     - A disabled class only refuses new SEND commands; allocated slots
       always drain.
     - ``drr/sr6_class_disable``

Review of engineering change 1
------------------------------

The plan's section on engineering change 1 (CMD_ERRORS as a functional ECO on
release 1.0) had two reviews before the patch. The first had the requirements,
the block plan and the released block's files, and its cases are EC-1 to EC-5.
The second had only the requirements and the plan's ECO section, and its cases
are ER-1 to ER-9. Tests are in the ECO's patched testbench, run
``error_counter``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - A SEND of length 0 (grant path) and a bad opcode (error path) reach the
       completion unit at one edge, so a +1 counter at the queue inputs
       counts one of two, and a +2 would wrap 65,534 to 0.
     - serious
     - Count when a CMD_ERROR completion is loaded into the ``cpl_out``
       register, which takes at most one a cycle.
     - ``error_counter/ec1_paths_meet``, ``error_counter/ec1_saturation``
   * - EC-2
     - 16 new flops in one chain give a spread of 17 against the floorplan
       check's one flop.
     - serious
     - The flops join the chain of the nearest configuration counter, and the
       ECO's checks read the ECO's chain record and allow 1 + 16 with the
       reason printed.
     - ``make eco1-check-routed``, ``make eco1-scan-shift``
   * - EC-3
     - Incremental routing moves nets that the ECO did not touch, clock nets
       among them.
     - serious
     - Destroy the wires of every net whose pins changed, set nets_rerouted
       from the trial, report moved nets and fail on a moved clock net that
       kept its pins.
     - ``build/eco1/final/rerouted_nets.txt`` (scripts/eco_moved_nets.py),
       the ``[frozen]`` check of ``rpe_eco1``
   * - EC-4
     - The SDC views are written against the register nearest the mean clock
       arrival, which new sinks can move, so they need not equal release
       1.0's.
     - minor
     - Commit release 1.1's views beside release 1.0's, each set compared in
       its own configuration, and check that the abstract's outline, pins and
       pin order equal release 1.0's.
     - ``[[rebuilt]]`` of ``rpe_eco1``, ``make eco1-check-abstract-release``
   * - EC-5
     - The bench's model answers 0x016 as unmapped, and a configuration test
       lists 0x016 among unmapped addresses.
     - minor
     - The model changes first (seven counters, errors counted) and the
       unmapped list moves to 0x017.
     - the ECO's bench, and its run on release 1.0's RTL, which fails
   * - ER-1
     - The read rule ignores a clear and a reset: a CMD_ERROR loaded at the
       edge where a clear acts is cleared, and a later read returns 0.
     - serious
     - The interface specification gives the count of a read between the
       last clear or reset and the read's own completion, with both bounds.
     - ``error_counter/ec1_clear_meets_count``,
       ``error_counter/ec1_read_in_flight``, ``error_counter/ec1_reset_mid_traffic``
   * - ER-2
     - The count path starts at ``cpl_out_ready`` (380 ps into the cycle) and
       has no closed budget.
     - serious
     - Measured before the patch: the output register's kind inputs kept 306
       ps at SS in release 1.0 (the R015 layout). The first trial put the
       event at the head of the incrementer and missed by 46.8 ps; the event
       now enters at the last two gates, and the ECO meets setup. Counting
       one edge later, as the review proposes, would move the register's
       event away from the load that the plan names.
     - run R016 (trial ECO), the ECO's sign-off
   * - ER-3
     - Moving the write decode to the gated unmapped flag could alias 0x016
       onto a quantum register, where synthesis leaned on the flag.
     - minor
     - No change: the equivalence proof of the ECO netlist against the
       patched RTL covers every register's next state, quanta included.
     - ``make eco1-equiv``, the sign-off's equiv and rtl checks
   * - ER-4
     - A source net that repair has buffered has no single net shared by all
       its loads.
     - minor
     - The ECO traces each load back through buffers to the shared driver
       and stops unless exactly one source is found.
     - the ECO stage's log (``ECO: read bit ... from``)
   * - ER-5
     - Committed views break the rule against committed netlists, GDS and
       SPEF, and the bus plan is not rebuilt.
     - serious
     - No change for the views: the abstract, Liberty and SDC are hand-off
       views that release 1.0 commits too, and the netlist, GDS and SPEF are
       built and not committed. The bus slack is reported again on the ECO
       layout.
     - ``make eco1-bus-slack``
   * - ER-6
     - The SDC changes for a shift of the mean arrival below 0.1 ps.
     - minor
     - No change: release 1.0's view script writes them, and each release's
       SDCs are compared in their own configuration (EC-4).
     - ``[[rebuilt]]`` of ``rpe_eco1``
   * - ER-7
     - The ECO has no sign-off configuration of its own.
     - minor
     - ``signoff/rpe_eco1.toml`` with the locked limits, a ``[frozen]``
       table and goals on cells added, cells moved and nets rerouted.
     - the ECO's sign-off
   * - ER-8
     - A clock net that the router moves fails EC-3 with no next step.
     - minor
     - No hold on clock wires: the router stalls on wires marked fixed. The
       ECO reports every moved net, and only the leaves that gained flops
       were moved in the trial.
     - ``build/eco1/final/rerouted_nets.txt``
   * - ER-9
     - A gated clock leaf would drop counts and clears while its gate is
       closed, and 16 pins on one leaf raise its slew.
     - minor
     - The ECO stops unless each leaf comes from ``clk`` through buffers
       alone, and each new flop takes the leaf of its nearest configuration
       counter, so the sinks spread over five leaves.
     - the ECO stage's log (``no gate``), the sign-off's clocks check

Review of the post-freeze changes
---------------------------------

The arbiter's fill-in (906621b) and the crowded read-ahead (f346f5a) changed
the architecture after the first review. They were reviewed with the ECO's
plan, by one reviewer who had only the requirements and the plan, and each
case was then run against release 1.0's RTL at the ports. Tests are in the
ECO's patched testbench, run ``drr``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The fill-in picks a slot again on flags that do not yet show its last
       grant, so a slot with one put of deficit gets two, or a slot whose last
       put was just granted gets a put from an empty head.
     - serious
     - No change: the fill-in search leaves out the slot granted in the
       previous cycle, and a slot is picked again in the next cycle only with
       a second loaded put (``rpe_grant_arbiter.sv``, lines 103 and 141).
     - ``drr/pf1_fill_in_last_put``, ``drr/sr5_drr_all_slots``
   * - P2
     - An open visit with no slot whose deficit covers a fill-in put leaves
       ``put_out`` idle while other slots have puts.
     - serious
     - No change: a visit stays open only while a fill-in candidate exists,
       and otherwise the pointer moves to the next eligible slot.
     - ``drr/pf2_backlog_put_rate`` (put rate 100%)
   * - P3
     - A full prefetch buffer keeps the slot under visit from reading its
       next window, and ``put_out`` stops.
     - serious
     - No change: a read for an empty head goes straight into the head and
       frees its entry in the same edge, and slots with nothing loaded read
       first.
     - ``drr/pf5_uneven_quanta``, ``drr/pf6_long_windows`` (buffer full while
       the pointer slot waits, put rate 100%)
   * - P4
     - A slot that the pointer leaves right after its last put is released
       with its deficit, and the next message to take it inherits it: a
       message of quantum 4096 got 155,648 bytes against a share of 94,592,
       past the bound.
     - serious
     - A fault of release 1.0, fixed in the ECO's patch: the slot table gives
       the arbiter its free slots, and a free slot's deficit is cleared as at
       reset.
     - ``drr/pf4_released_deficit``, which fails on release 1.0's RTL and
       passes on the patched RTL
   * - P5
     - The read-ahead rounds the deficit and the quantum to whole puts apart,
       so a visit of two puts is predicted as one and its second window is
       read late.
     - serious
     - No change: the rounding steers only the read-ahead, and a late window
       makes the visit wait with fill-ins or move on, never idle
       ``put_out``; the fairness bound holds.
     - ``drr/pf5_uneven_quanta`` (quantum 6144, put rate 100%)
   * - P6
     - The rule for reading up to two longer windows ahead is not stated.
     - minor
     - No change: a crowded waiting slot with a head longer than one put reads
       up to two windows when its visit goes beyond its head, and none
       otherwise. The second window can hold an entry for rounds, which costs
       only buffer space.
     - ``drr/pf6_long_windows`` (put rate 100%)

Review of the deficit fix
-------------------------

The fix of P4 changes the arbiter, so it had the same review, by one reviewer
who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the last two puts of a message granted one edge apart and the
       slot taken again at the next edge, both refunds (up to 8,190 bytes)
       reach the new message, not one refund of less than one put.
     - minor
     - The specification and the plan give less than 8,192 bytes, which the
       carry term C of the bound covers. The slot table is not changed to
       hold a released slot back.
     - ``drr/pf4_released_deficit`` and every DRR test, held to the bound
   * - F2
     - The fix adds nets to the ECO, so the goal on rerouted nets from the
       counter alone is too low.
     - minor
     - The goal is set from the trial that includes the fix.
     - run R016, the ``[frozen]`` figures of ``rpe_eco1``
   * - F3
     - The rule to place new cells next to the configuration registers would
       send each slot's clear across the inner corner and back.
     - minor
     - The fix's gates start among the gates that they drive, in each slot's
       deficit logic, and the plan limits the corner statement to the
       counter.
     - the ECO stage's cell list, run R016

Review of the 1,000 MHz speed grade
-----------------------------------

The plan's section on the 1,000 MHz speed grade was reviewed before work on
the grade began. The review read it against the requirements, the plan, the
grade's limits and the released block's files.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The locked design description clocks ``clk`` at 1.0666 ns, and the
       patched copy's description copies it. The grade's bench and its power
       workload would then run at 937.5 MHz, so the power check fails against
       the 1.000 ns constraints, or hands 937.5 MHz power to the IR check.
     - serious
     - The grade's configuration names a description of its own, generated
       from the patched copy's with the clock at 1.000 ns. The locked files
       stay as they are.
     - the grade's sign-off: every bench run applied 1.0 ns, and the power
       check found the workload and the functional mode both at 1 ns (runs
       R022 and R026)
   * - SG-2
     - The integration notes give the NIC's grid 3% less release 1.0's drop
       on each rail. The part of the power that scales with the clock raises
       the grade's drop to about 5.6 mV on VDD and 7.9 mV on VSS before any
       SLVT or upsizing, so the block's drop and the grid's share together
       pass 3% on both rails.
     - serious
     - The grade keeps each rail's drop at or under release 1.0's figure,
       with M5 and M6 straps of its own if needed.
     - the goal on ``ir_drop_mv`` in ``signoff/rpe_1ghz.toml``: 7.96 mV in
       run R022, 7.65 mV with the core's M5 straps at half the pitch in run
       R023, and 6.86 mV with the macro straps at half the pitch over the
       receive unit's south-row SRAMs in run R025 and in the clean run R026,
       against 7.64; VDD 4.83 mV in R026, against release 1.0's 5.41
   * - SG-3
     - The locked list of open items has a row ``*`` that would also let an
       open item of ``rpe`` or ``rpe_eco1`` stand, and make signoff counted a
       sign-off step as passed on SIGNOFF OPEN, whose exit status is 0.
     - minor
     - The list holds no row of a released configuration, and make signoff
       passes a sign-off step only on SIGNOFF PASS.
     - ``tb/pending`` holds no row of ``rpe`` or ``rpe_eco1``, and make
       signoff's sign-off step passes only on SIGNOFF PASS (run R026)
   * - SG-4
     - Nothing holds the +6 ps of hold that the integration notes promise
       the NIC top. The limits ask only for 0 over the 10 ps uncertainty,
       and SLVT swaps and upsizing for 1,000 MHz shorten the fast paths, so
       a grade at +3 ps would pass its sign-off.
     - serious
     - A goal on hold slack of at least 6 ps in the grade's configuration.
     - the goal on ``hold_slack_ns`` in ``signoff/rpe_1ghz.toml``: +9.7 ps
       at FF in run R022, +10.5 ps at FF in the clean run R026
   * - SG-5
     - Run one after another, three sign-offs and the grade's flow take
       about five hours, against 12,038 s for two in run R019. Side by side
       at 12 jobs each they ask for 36 jobs on the machine's 15 cores.
     - minor
     - The three sign-offs run side by side at about five jobs each, and a
       make variable picks a subset for working runs.
     - make signoff runs the sign-offs side by side, ``SIGNOFF_PARALLEL``
       at once with the cores shared, and ``SIGNOFF_CONFIGS`` picks a
       subset. One sign-off held 11.1 GB in its main process and about
       20 GB in all at 10 jobs (run R022), so the clean run R026 ran two at
       once, at 7 jobs each, in 5,622 s for the three

Review of the ECO-ready base
----------------------------

The plan's section on the ECO-ready base (release 1.2's grade with spare
cells, as release 1.3) was reviewed before work on it began. The review
read it against the requirements, the plan, the locked limits, the released
project's files and the sign-off command's help, and looked for cases where
the base, or the metal-only change that it is for, fails.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Synthesis may use no scan flop, so a spare flop from the allowed cells
       is a plain DFFHQN. The floorplan check fails on a plain flop, the
       scan shift fails on a scan flop that is in no chain, and a fix that
       used a plain spare would add an unscanned register to a full-scan
       block, which no metal change can mend.
     - serious
     - Spare flops are SDFHx1, inserted before the scan stitch with SE on
       the ``scan_en`` tree and D tied low, so that the stitcher takes them
       into the 12 chains. They are no dont_touch, so that the tree builder
       takes them as ordinary sinks.
     - the base's floorplan, routed and scan shift checks with 100 spare
       flops in the chains (1,426 to 1,427 flops a chain), and the flop
       items of the spare check (``make spares-check-spares``), in runs R031
       and R035
   * - SP-2
     - The one fault found after a release, P4, took in each of 32 slots a
       buffer at the slot's valid register and an OR2 and a NOR2 in its
       deficit logic, 96 cells. A 25 um grid gives the slot region about
       ten groups, none aligned to a slot's registers.
     - serious
     - Each slot has two groups of its own, placed by query: a buffer and an
       inverter at its valid register, and two NOR2, a NAND2 and an
       inverter at the centre of its deficit registers, each side with its
       own tie cell, because the two registers lie 45 to 68 um apart.
     - the spare check's slot items (R031, R035), and the rehearsal's
       per-slot change, which used ``sKKv`` and ``sKKd`` of every slot (R033)
   * - SP-3
     - An inverter pair in a net passes equivalence by construction. Such a
       rehearsal never tries a resynthesized netlist as the reference, a
       spare flop in a register's place, timing near the free-slot search
       at 1.000 ns or clock wires moved by the router, while hold at FF
       stands at +10.5 ps against the +6 ps goal.
     - serious
     - The rehearsal builds a scratch functional change (a per-slot change
       in all 32 slots and one new configuration bit) from spares only, and
       a scratch configuration judges it with frozen (base layers and clock
       tree kept), equiv and rtl against the patched RTL, slack with hold
       at least +6 ps, the scan shift and the moved-net report.
     - the rehearsal's record, R033: 0 cells added, removed, resized or
       moved, 276 nets rerouted, no clock net moved; equiv, rtl and slack
       passed, hold +10.1 ps at FF
   * - SP-4
     - No database is committed, and the record check allows 2%, the
       abstract shows no cells and the Liberty may differ by 1%. A rebuild
       that moves one hold buffer by two sites passes them all, and a later
       ECO's base-layer check would pass against a base that is not the one
       on the wafers.
     - serious
     - The release commits a fingerprint of the base, a hash of every
       instance's name, master, place and orientation (fill, decap and taps
       included) and of the spare map, and a ``[[rebuilt]]`` entry compares
       it exactly on every rebuild.
     - the rebuilt check of ``rpe_spares``, which found the clean-checkout
       rebuild equal (R035), and its planted fault that moves one cell,
       caught in R031 and R035
   * - SP-5
     - The goal on ``ir_drop_mv`` reads the worse rail only. A base with VDD
       at 5.6 mV and VSS at 6.9 mV passes it, while the integration notes
       give the NIC's grid 15.6 mV on VDD, and the two pass 3% of 0.7 V.
     - minor
     - A short own check reads each rail's drop from the sign-off's ir items
       and holds VDD to 5.41 mV and VSS to 7.64 mV, for the grade and the
       base, with a planted fault.
     - ``make grade-check-ir-rails`` and ``make spares-check-ir-rails`` in
       make signoff (R035), and the planted fault on R026's items

Review of engineering change 2
------------------------------

The plan's section on engineering change 2 (the completion requests, the
read-ahead and the carried deficit) was reviewed after its first draft, with
only the requirements, the plan and the interface specification. The review
worked cases cycle by cycle and recomputed the change's numbers.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - 32 messages of quantum 131071, 31 with windows of 16 puts and one, m,
       with windows of one put. m starts each visit with at most 4 puts
       loaded, runs dry while its next window is on the 5-cycle read path,
       finds no other message whose deficit covers a fill-in, and ends its
       visit early. Over two visits of the others m falls about 234,000
       bytes behind, against B = 176,127. Windows of two, one and one puts
       do the same.
     - serious
     - A fill-in may go to a slot that holds no deficit, on credit of one
       put that a later visit of that slot repays. The read order and the
       visit's read-ahead follow the arbiter's visit pointer, not the last
       grant, so fill-ins no longer take the visited slot's reads, and a
       waiting slot whose head holds more than the 7-put read loop reads
       nothing ahead once the buffer is crowded.
     - ``drr/ec2_drr_one_put_visit``: 126,720 to 146,560 bytes in the four
       positions and both window patterns (390,784 to 634,624 before the
       read-ahead fix, 767,616 to 974,848 on release 1.3)
   * - E2-2
     - The interface specification says that a message carries less than
       C into its next visit, while the change lets a visit that ends at a
       gap carry up to 126,976 bytes.
     - minor
     - The terms hold for sets whose visits end on their deficit, and a
       slot whose windows have run out gives up its deficit. Fill-ins on
       credit of up to two puts a slot keep a visit open while its slot
       waits for a window, so a visit ends at a gap only when no slot can
       fill in, and the specification's derivation is left as it is.
     - ``drr/ec2_drr_stress_sets`` and ``drr/ec2_drr_quantum_writes``
       within B at every seed run; no visit ended with more than 10,719
       bytes carried in three traced seeds of set E (run R050)
   * - E2-3
     - The plan did not say when a completion credit comes back. If it came
       back at the port transfer, a held ``cpl_out`` would let a seventh
       request into the 6-entry queue.
     - minor
     - The credit of a last put comes back when its request is taken; the
       plan says so.
     - ``backpressure/ec2_cpl_held_stream``: 60 one-put messages with
       ``cpl_out`` held 50 cycles at seven points, every put and MSG_DONE
       once and in order, and SENDs to contexts whose MSG_DONE is held
