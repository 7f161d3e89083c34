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
