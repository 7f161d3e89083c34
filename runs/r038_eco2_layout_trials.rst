R038: first layouts and trial sign-offs of engineering change 2
===============================================================

Engineering change 2 adds about 1,400 flops (the message length per slot and
the wider completion request queue) and changes the read choice of every slot,
beyond the base's 100 spare flops, so it is laid out as a new run of the base's
flow, spare stage included, on its patched copy. R038 is the series of those
layouts in the working checkout (each about 4 minutes at 8 threads) and two
trial sign-offs of ``signoff/rpe_eco2.toml`` on them, judged against the base
(R035). The RTL of the first layouts was the change's early integration
(the put-rate mend and the first DRR mend); later ones carry the final RTL.

With an empty patch the change's flow rebuilt the base exactly (views, spare
map and fingerprint equal ``views/rpe_spares/``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Layout
     - Routed utilization
     - Hold cells
     - Setup SS / hold FF (flow, ps)
     - Overflow
     - Spares
   * - base (release 1.3)
     - 58.8%
     - 9,747 (BUFx2, BUFx4)
     - +44.6 / +11.0
     - 2
     - 906 in 114 groups
   * - early RTL, base settings
     - 61.1%
     - 10,873 (BUFx2, BUFx4)
     - +35.3 / +11.3
     - 0
     - 906 in 114 groups
   * - early RTL, delay cells free in every step
     - 59.9%
     - about 10,900 (HB1xp67 to HB4xp67)
     - +41.1 / +11.0
     - 0
     - 893 in 113 groups
   * - early RTL, delay cells for hold repair only, slew repaired after it
     - 60.4%
     - not counted
     - +30.8 / +10.7
     - 0
     - 906 in 114 groups
   * - final RTL, as the last row
     - 60.9%
     - not counted
     - +46.2 / +11.1
     - 0
     - 893 in 113 groups

The first trial sign-off ran on the layout with the delay cells free in every
step (the early RTL):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 498 s
         fail slew/func/SS: 16 pins over; worst hold28791/Y 0.3554 ns (at most 0.32)
   ERROR faults       13 of 15 items passed, 63 s
         error eco2_spare_removed: the command fails without the fault
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rpe_eco2 (not signed off): 29 passed; failed: electrical, faults, record

Every other check passed, bench, coverage, mutants, equivalence, frozen (ports,
pins, pin order and outline against the base), DRC and LVS among them, with
setup +52.1 ps at SS, hold +7.4 ps at FF and 80.65 mW. The slew misses were
delay cells driving two SRAM inputs each; the spare check failed without a
fault because the grid point at (112.5, 87.5) um had 15% placed logic around
it, under the spare stage's 25%, so one group of 8 spares was not placed; the
record check has no row of ``rpe_eco2`` until a run with ``--record``.

The delay cells were then allowed in hold repair alone, with ``repair_design``
after each hold repair (``hold_delay_cells`` in ``flow/settings_eco2.tcl``;
empty for releases 1.0 to 1.3, whose base rebuilt equal). The second trial
sign-off on that layout passed electrical (13 of 13), slack (36 of 36),
frozen, equiv, LVS, placement, macros and crossings before it was stopped for
the RTL of review case E2-1; its other checks did not run.

Open after R038: the routed utilization over the floorplan check's ceiling of
60%, and the spare group lost at (112.5, 87.5) um in the change's placement.
