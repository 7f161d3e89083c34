R047: twenty-four messages, mend 7 laid out, and a leaner eighth mend
=====================================================================

Engineering change 2, 32 slots, 1.000 ns, working checkout. Bench runs in
Verilator and in the four-state simulator; one layout of mend 7 with the
change's flow (``make eco2-views``, 8 threads); synthesis of three RTL
copies for their area.

New test
--------

``drr/ec2_drr_twenty_four`` (in ``eco/eco2.patch``): quanta 55316, 76692,
8192, 94360, 12305, 60874, 7564 and 102253 on classes 0 to 7, 24 messages
on send contexts 0 to 23 (the i-th of class i mod 8), ``put_out_ready``
high in each cycle with probability 0.8, topped up for the message with the
fewest bytes not yet put out (those with fewer than two windows first) while
it holds fewer than 16 windows and fewer than twice the largest quantum and
four times C, windows of 4096 x k + t bytes (k 7 to 13, t 1 to 4096), judged
over every interval of 12,000 cycles from the edge at which the queues are
full, two draws from reset. The top-up's byte limit is 253,658 bytes by
that rule.

============================  =========================  ==========================
RTL                            test alone (Verilator)     inside the drr run
============================  =========================  ==========================
change as it stands (HEAD)     205,685 against 159,094    164,249 against 159,094
release 1.3                    534,724 (one draw)         not run
mend 7                         95,879                     102,327
============================  =========================  ==========================

With one draw, the change passed at the bench's seed alone (155,642) and
failed at seeds 1 to 12 (132,621 to 270,497 against 129,080 to 159,094);
mend 7 stayed within 94,570 to 102,095 at those seeds. The test therefore
runs two draws.

Mend 7 laid out
---------------

Mend 7 with a reset for ``wait_roomy`` and with the puts of the windows
read ahead counted by a tree per slot: synthesis estimated the clock
missed by 331 ps (``crowded`` through the read choice and the give-back
into the grant queue's ``unread``), so that run was stopped at placement.
The give-back was then told to the grant queue one edge later (the slot
reads nothing until then; a push finds the same free place, since the read
pointer and the count of unread windows move together) and the puts were
counted only for the slot under visit and the next one, which are the only
slots whose limit passes one window in a crowded buffer. That RTL passed the
whole bench in Verilator and in the four-state simulator, and the layout
ran to views:

- routed utilization 63.0% of 32,729 um2 against the floorplan check's
  ceiling of 60% (R043: 59.4%); the routed check failed on it;
- setup at SS -59.07 ps (timing model run), worst path from
  ``entry_slot`` through the put count of the slot under visit and the read
  choice into ``u_grant_queue.unread``; hold at SS +28.98 ps, setup at FF
  +179.45 ps.

Synthesis of the change's RTL at HEAD gives 71,998 cells and 16,522 um2
(R043 recorded 71,978 cells); that RTL gave 80,745 cells and 17,559 um2,
the segmenter alone 5,285 cells more. No sign-off ran on this layout.

Mend 8
------

``runs/r047_mend8.diff`` (on the change's RTL at HEAD): mend 7 without the
count of puts read ahead (the crowded limits count windows again), and
with a cheaper give-back. An entry is marked last when it holds the window
read last for its slot; a read or a stash of the same slot clears the mark,
so that a window is never given back behind a stash, which is not in the
ring. The victim is the marked, arrived entry whose slot is farthest from
the slot under visit in the arbiter's order, found by a tree of 15
comparisons of the slots' distances; the slot under visit, the next one and
the slots granted or stashed in the cycle give nothing back. A slot gives
back one window for each read. The grant queue steps the read pointer back
one edge later.

- Four-state simulator, whole bench at its seeds: 12 of 12 runs pass;
  ec2_drr_fewest_first 124,344 and 124,250, ec2_drr_twenty_four 102,293.
- drr at seeds 11 to 23: passes at 11 to 15, 17 to 19 and 23; fails
  sr5_drr_crowded at 16 (one visit of 26 not in one run of 7 puts) and
  sr5_drr_all_slots phase 3 at 20, 21 and 22 (a message out of puts for 6
  to 9 cycles). The change's RTL at HEAD fails the drr run at all of seeds
  15 to 23 (ec2_drr_fewest_first and ec2_drr_twenty_four at each, and
  ec2_drr_stress_sets at 19 and 22).
- A first form that marked only the stash entry itself put out a wrong
  window at seed 14 (a window given back from behind a stash), caught by the
  scoreboard.
- Without the stop behind a long window, or without the last two free
  entries kept for the visited, next and starved slots, the drr run failed
  at 14 and 7 of 19 runs (the list above with the drr run at its seed and
  ec2 runs alone), against 4 failures with both.
- Synthesis: 76,328 cells, 16,950 um2, 428 um2 over the change at HEAD,
  and the clock estimated missed by 64 ps (from the arbiter's pointer
  through the victim tree to ``prefetched``). At the routed area's ratio to
  the synthesized one in R043 (1.18), that is about 61% routed, over
  the ceiling. Mend 8 is not in the patch.

Not run: a layout or sign-off of mend 8, the gate-level bench and the
mutants of either mend.
