R005 and R006: the routed block of the fixed RTL, and its mutant campaign
=======================================================================

R005 rebuilt the block from synthesis to GDS after the fixes of the put
segmenter (read order and stash behind in-flight reads) and of the receive
command order (``make synth place clock-tree route final gds views`` at
commit e7022db), and ran the whole sign-off on it with ``--record``
(``signoff run signoff/rpe.toml --record``). The quantum register rewrite of
bb11392 came later and is equivalent in function. The bench that R005 built
held the run list before ``drr/sr5_drr_all_slots`` was added.

.. list-table:: Flow figures, ps
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
   * - Placement, ideal clocks
     - +49.4
     - not run
   * - Detailed route, the flow's extraction
     - +47.2
     - +6.1

.. code-block:: text

   sign-off, R005 (timing reports of the run)
   setup  func SS  0.0589 slack (MET)     hold  func SS  0.0205 slack (MET)
   setup  func TT  0.1821 slack (MET)     hold  func TT  0.0110 slack (MET)
   setup  func FF  0.2434 slack (MET)     hold  func FF  0.0055 slack (MET)
   PASS  lock, design, size, structure, equiv, placement, lvs, grid,
         crossings, parasitics, electrical, slack, corners, macros
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed

Synthesis of this RTL gave 57,231 logic cells, 600 more than R002, most of
them in the segmenter's stash tags and the receive side's order stamps. The
synthesis layout estimate met the clock with 1 ps to spare.

R006 ran the mutant campaign alone (``signoff run signoff/rpe.toml --only
mutants``) on the RTL with the quantum rewrite and the bench before the
all-slot test:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 693 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         survivor: rtl/rpe_grant_arbiter.sv:103: bit 2 of one slot's class stuck at 0
         survivor: rtl/rpe_clock_gate.sv:22: one slot's deficit clock stuck at 0
         survivor: rtl/rpe_put_segmenter.sv:215: one slot's grant decode bit stuck at 0

The three survivors above each touch one slot, which the four-message share
test never used, so ``drr/sr5_drr_all_slots`` now fills all 32 slots. On the
current RTL that test fails: messages of quantum 12288 get about 20% less
than their share when every slot is in use (221,184 bytes against 287,232,
allowed 65,536). The miss is listed in ``signoff/pending``, and the campaign
cannot run again until the drr run passes. Fixing the arbiter or the
prefetch for a full set of slots is the next work.
