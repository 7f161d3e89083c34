R008: clean-checkout rebuild and whole sign-off of the frozen RTL
================================================================

R008 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a fresh clone of
commit a3fcfea, with an empty home folder. It rebuilt synthesis, the flow to
GDS and the hand-off views, ran the whole sign-off in both modes at every
corner (``signoff run signoff/rpe.toml --record``), and then the project's
own checks. The whole run took 110 minutes, 102 of them in the sign-off.

.. code-block:: text

   PASS signoff-targets, signoff-clean, synth (28 s), place (38 s), route (180 s),
        gds (107 s), views (27 s)
   FAIL signoff-run (6119 s)
   PASS xcheck, check-floorplan, check-routed, scan-shift, check-bus-stations, bus-slack

Flow
----

.. list-table:: Flow figures, ps
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold
   * - Placement, ideal clocks
     - -8.3 (TNS -9.0)
     - not run
   * - Global route after repair
     - +32.4
     - +6.2 FF
   * - Detailed route, the flow's extraction
     - +50.5
     - +5.1 FF

Synthesis gave 64,768 cells, 64,039 of them logic, and 16,998 registers.
Global routing ends with no overflow once every net is routed again after
repair (the incremental routes of the repaired nets had left 2 edges a track
over). Detailed routing clears its own violations in 5 rounds, and the
router's check then keeps its 392 markers where the ``cmd_in`` and
``cpl_out`` pins touch the notch; the sign-off's routing check finds none.

Sign-off
--------

.. code-block:: text

   PASS  size, design, structure, equiv, placement, lvs, grid, crossings,
         bench, macros, power, electrical, parasitics, corners, slack (36 of 36),
         coverage, routing, rtl, ir, gatesim, exceptions, clocks, constrained,
         sdc, drc, mutants, goals
   ERROR faults       7 of 8 items passed
         error scan_chain_broken: the command fails without the fault
   N/A   lock         (no locked limits beside the clone, so nothing was compared)
   N/A   frozen, antenna, rebuilt, levels
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rpe (not signed off): 27 passed; failed: faults

.. list-table:: Slack by mode and corner, ns (report.json)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0475
     - +0.1733
     - +0.2420
     - +0.0138
     - +0.0090
     - +0.0035
   * - shift
     - +5.4371
     - +5.5903
     - +5.6701
     - +0.0138
     - +0.0090
     - +0.0035

No endpoint has negative slack in any mode or corner, so every TNS is 0.

.. code-block:: text

   clocks  slew/func/TT   39.451 ps (at most 60)
           port_skew/func/FF/clk  0.012611 ns (at most 0.05333), 0 of 2194 port registers over
           clock_latency_ns 0.2169 (SS)   clock_skew_ns 0.0315
   power   total 76.49 mW on the run test=workload, mode func, corner TT; macros 50.53 mW
   ir      drop/VDD 0.85529 % (at most 3), 5.99 mV
           drop/VSS 1.0913 % (at most 3), 7.64 mV
   coverage  lines 100 %, branches 99.76 %
   mutants   all: 93.333 % (at least 85), 28 of 30 caught
             control: 80 % (at least 70), 16 of 20 caught
   goals   bench_ingress_rate_pct 100, bench_put_rate_pct 100,
           bench_grant_latency_cycles 9, bench_rts_cts_latency_cycles 7

The one failure was the project's own fault entry, not the design: the
faults check runs each command on a clean copy first, and the scan fault
pointed ``make scan-shift`` at a damaged netlist that only its build step
writes, so the clean run failed. Commit 497d293 makes the fault damage
``build/rpe/final/rpe.v`` in place. ``signoff run signoff/rpe.toml --only
faults`` on the same build then gave the result below.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 244 s
   SIGNOFF PARTIAL rpe (not signed off): 1 passed

The IR check of R008 fed each net at 134 points, because the feed points
in ``signoff/rpe.toml`` had been typed for the 198.72 um outline and missed
the east column of M7 straps of the frozen die. Commit c9d6f30 generates
them from the routed DEF (``scripts/power_sources.py``), 139 a net, and run
R009 (``signoff run signoff/rpe.toml --only power,ir`` on the R008 build)
gave the same drop, since the worst points lie in the west:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.85529 % (at most 3), 5.99 mV at clkbuf_leaf_151_clk (119.448, 30.51)
         drop/VSS 1.0913 % (at most 3), 7.64 mV at u_receive.rc_bank0_half1.u_macro (68.116, 18.72)
         note: VDD at the 139 points of power.sources; VSS at the 139 points of power.sources

Run R010 then ran the whole sign-off again on the R008 build, with the
configuration of commit 5672a17 (the mended fault entry, and the feed
points of R008), and its verdict was a pass:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS rpe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check was not applicable in the clone, because the locked limits
are compared from a folder beside the checkout that the clone did not have;
``signoff/rpe.limits.toml`` is unchanged since it was copied, and CI, which
runs in the team's checkout, compares it. Power and IR rest on the SRAM's
abstract model and the specification's 2 mW for each SRAM, and every path
through an SRAM on its typical-only view, so those figures are estimates.

Mutant survivors
----------------

Of the six survivors, two are judged equivalent by reading the RTL, and four
are open:

* ``rpe_sram_128x64.sv:38``, the write enable at the macro pin stuck at 1:
  the macro's write clock is gated by the same enable, so the pin is only
  seen on edges where it is 1 anyway (equivalent outside scan shift).
* ``rpe_receive_pipe.sv:349``, ``r3_early_known`` stuck at 1: the first
  write of a receive context then writes only the posted buffer's
  offset-map row, and the other row is read but never used before a POST
  writes it (equivalent at the ports).
* ``rpe_put_segmenter.sv:214``, ``~fetch_into_head`` stuck at 1 in
  ``slot_idle``: a write-back could then load an idle head in the cycle in
  which a fetch fills another slot's empty head over the same fill bus, and
  the window would be lost. No test makes the two meet. Open.
* ``rpe_put_segmenter.sv:419``, the one-put flag of a head filled from the
  fill bus stuck at 0: it only changes how far a slot under visit reads
  ahead in a crowded buffer; no test yet shows the lost put cycles. Open.
* ``rpe_put_segmenter.sv:640``, the release of a parked stash in one entry:
  a stash parks behind reads in flight only a few times a run. Open here;
  R012 gives the park counts of the committed monitor and the test that
  catches it.
* ``rpe_put_segmenter.sv:415``, slot 8's four-put flag updated on the wrong
  cycles: commit 497d293 added windows of five puts and of one in turn to
  ``send/sr4_put_rate_by_slot`` for it, after this run, but the mutant run
  of a CI trial of commit 5672a17 still lists it. Open.

Not checked
-----------

The hand-off views were built but no ``[[rebuilt]]`` entry compares
committed views, since none are committed. The abstract's cut obstructions
were checked by reading the LEF, not by placing it in a top level.
