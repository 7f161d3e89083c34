R026: clean-checkout sign-off of releases 1.0, 1.1 and 1.2
==========================================================

R026 is ``make signoff SIGNOFF_PARALLEL=2 GRADE_SIGNOFF_RUN_FLAGS=--record``
in a clean clone of commit aafb65c, placed beside the locked limits, with an
empty build folder and an empty HOME. It rebuilt release 1.0 from RTL to GDS,
release 1.1's ECO on it and the 1,000 MHz grade (release 1.2) from the
patched copy of the RTL, signed off the three configurations two at a time
(7 jobs each on 15 cores), and ran the own checks of all three. The grade's
sign-off wrote its figures to ``runs/signoff.csv`` for the first time; the
file is committed after the run with those rows. R024, the same run at
commit 37586d4, was stopped with the machine during its sign-offs and gave
no verdict.

Verdicts
--------

.. code-block:: text

   signoff-runs: rpe_1ghz: SIGNOFF PASS rpe_1ghz: 31 passed; not applicable: antenna, levels, record
   signoff-runs: rpe: SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels
   signoff-runs: rpe_eco1: SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels

``record`` of ``rpe_1ghz`` is not applicable because the run wrote its 19
figures rather than compared them. The record checks of ``rpe`` (against
R015) and ``rpe_eco1`` (against R018) passed, 21 of 21 items each, so
release 1.0 and release 1.1 rebuilt to the same figures. Every make step
passed, 50 of 50, and make ended with status 0:

.. code-block:: text

   PASS signoff-runs           5622 s
   PASS xcheck                    1 s
   PASS check-floorplan           4 s
   ...
   PASS grade-xcheck              2 s
   PASS grade-check-floorplan      7 s
   PASS grade-check-routed       27 s
   PASS grade-scan-shift         12 s
   PASS grade-check-bus-stations      1 s
   PASS grade-bus-slack          11 s
   PASS grade-check-abstract      3 s
   PASS grade-check-abstract-release      1 s
   PASS grade-check-timing-model     10 s
   PASS grade-wire-delay         13 s

The grade's sign-off
--------------------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 254 s
   PASS  slack        36 of 36 items passed, 2024 s
   PASS  power        3 of 3 items passed, 2778 s
   PASS  bench        15 of 15 items passed, 2923 s
   PASS  ir           2 of 2 items passed, 3023 s
   PASS  routing      6 of 6 items passed, 3079 s
   PASS  drc          3 of 3 items passed, 3318 s
   PASS  mutants      2 of 2 items passed, 3411 s
   PASS  clocks       10 of 10 items passed, 3611 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 65 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared

Its goals: ``hold_slack_ns`` 0.010498 (at least 0.006) and ``ir_drop_mv``
6.864 (at most 7.64), with the bench goals (ingress and put rate 100%, grant
return 9 cycles, RTS to CTS 7 cycles) and the die area. The ir check's items:

.. code-block:: text

   drop/VDD: 0.69071 % (at most 3), 4.83 mV at u_receive.rc_bank0_half1.u_macro (68.116, 19.104)
   drop/VSS: 0.98057 % (at most 3), 6.86 mV at u_receive.rc_bank0_half1.u_macro (68.116, 18.72)

The mutants check ran the current bench, with ``send/stash_park_sweep`` of
commit c7c6f7f, on the grade's draw. Its survivors are mutants 1 and 93
only, so mutant 94 (a parked entry of the prefetch buffer that stays
parked, ``rpe_put_segmenter.sv:651``) is caught; the ``rpe_eco1`` sign-off
of this run, on release 1.1's draw, has the same two survivors. The two
survivors are release 1.0's own (``rpe_sram_128x64.sv:38``,
``rpe_receive_pipe.sv:349``).

Slack of the three configurations
---------------------------------

.. list-table:: Worst slack by mode and corner, from the sign-offs of R026
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - rpe_1ghz (1000 ps)
     - rpe_eco1 (1066.6 ps)
     - rpe (1066.6 ps)
   * - Setup func SS, TT, FF (ps)
     - +66.4, +158.9, +200.5
     - +50.1, +173.2, +240.1
     - +49.5, +174.3, +240.2
   * - Hold func SS, TT, FF (ps)
     - +25.0, +17.3, +10.5
     - +22.8, +16.1, +10.1
     - +22.8, +16.0, +10.2
   * - Setup shift SS, TT, FF (ns)
     - +5.464, +5.605, +5.675
     - +5.424, +5.577, +5.660
     - +5.428, +5.587, +5.666
   * - Hold shift SS, TT, FF (ps)
     - +25.0, +17.3, +10.5
     - +22.8, +16.1, +10.1
     - +22.8, +16.0, +10.2

The grade's worst setup path at SS starts at ``put_out_ready`` and ends at
``u_send_engine.u_egress.done_credits[3]``: the port's 560 ps budget ends at
800 ps, the port buffer and 10 cells of the egress's credit count (an AND2
and an inverter, a MAJ and an XNOR of its adder, then six NAND, OAI, OA and
XOR gates) take 272.7 ps to 1,072.7 ps, and the capture register's clock arrives at
1,197.9 ps, less 35 ps of uncertainty and 23.8 ps of setup: +66.4 ps. What
limits the grade is the transmit pipeline's ready inputs, as in releases 1.0
and 1.1 (``cts_out_ready`` is the worst at TT and FF).

Other figures of the grade
--------------------------

- Power on the workload at TT, 80.95 mW (clock 6.84, leakage 2.88, SRAMs
  51.12), against 77.96 mW for release 1.1 and 77.05 mW for release 1.0 in
  the same run; all estimates, since the SRAMs' power is their abstract
  model's.
- Clock: slew at TT at most 44.4 ps; port registers within 15.5 ps of the
  mean arrival at SS (218.7 ps), limit 50 ps; skew 38.0 ps. The timing
  models' clock tree from the ``clk`` pin at a 20 ps slew: 171.2 to 226.4 ps
  at SS (mean over the registers 197.4 ps) and 106.5 to 141.5 ps at FF
  (mean 123.0 ps), from ``make grade-check-timing-model``.
- Cells, from ``make grade-check-routed``: 90,719 standard cells, of which
  75,772 LVT, 0 RVT and 14,947 SLVT (16.5%, limit 35%); placed, 17.2% SLVT
  of 77,292. Utilization of the L's rows 54.8% placed and 58.7% routed
  (ceiling 60%). 67,265 logic cells after synthesis at SLOTS = 32.
- Scan: 17,015 scan flops in 12 chains of 1,417 to 1,418, each shifted
  through the final netlist in simulation (``make grade-scan-shift``).
- Routing: global routing left 2 tracks of overflow on 2 gcell edges at the
  grant queue's bank gap, which the grade's settings allow (run R025); the
  sign-off's routing check and DRC count no fault, and the router's check
  without fixed pairs counts 0 markers on wires.
- Timing models against the block: every sampled arc within 0.85 ps at SS
  and 0.62 ps at FF.
- The grade's abstract equals release 1.0's but for its first line, and
  ``make grade-check-abstract-release`` passed.

Run time
--------

The three flows took about 12 minutes one after another, the two pairs of
sign-offs 5,622 s (rpe and rpe_1ghz together in about 50 and 60 minutes,
then rpe_eco1 in about 45), and the own checks about 4 minutes. The machine
used 27 to 31 GB of its 47 GB with two sign-offs running.
