R035: clean-checkout sign-off of releases 1.0 to 1.3
====================================================

R035 is ``make signoff`` in a clean clone of commit 1352fb4, placed beside
the locked limits, with an empty build folder and an empty HOME. It rebuilt
release 1.0 from RTL to GDS, release 1.1's ECO on it, the 1,000 MHz grade
(release 1.2) and the ECO-ready base (release 1.3) from the patched copy of
the RTL, signed off the four configurations two at a time (7 jobs each on 15
cores, ``SIGNOFF_PARALLEL`` at its default of 2), and ran the own checks of
all four. Commit 1352fb4 holds the base's 19 figures in
``runs/signoff.csv``, written by R034, so the record check of every
configuration compared this run with an earlier one.

Two earlier runs of the same kind were stopped with the machine: R032, at
455ac47, before any verdict, and R034, at 23997b5 with
``SPARES_SIGNOFF_RUN_FLAGS=--record``, after the sign-offs of ``rpe_spares``
(``SIGNOFF PASS rpe_spares: 31 passed; not applicable: antenna, levels,
record``, its 19 figures written) and ``rpe_1ghz`` (``SIGNOFF PASS rpe_1ghz:
32 passed; not applicable: antenna, levels``) and while ``rpe`` and
``rpe_eco1`` ran. R034's rows are commit 1352fb4; its log and build were lost
with the machine, so its verdict lines are as read during the run.

Verdicts
--------

.. code-block:: text

   signoff-runs: rpe_1ghz: SIGNOFF PASS rpe_1ghz: 32 passed; not applicable: antenna, levels
   signoff-runs: rpe_spares: SIGNOFF PASS rpe_spares: 32 passed; not applicable: antenna, levels
   signoff-runs: rpe: SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels
   signoff-runs: rpe_eco1: SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels

The record checks passed, 21 of 21 items each: ``rpe`` against R015,
``rpe_eco1`` against R018, ``rpe_1ghz`` against R026 and ``rpe_spares``
against R034. The rebuilt checks passed for every view of the four (5, 5, 5
and 7 items), and the clone's tracked files were unchanged after the run, so
every committed view, the base's spare map and fingerprint among them,
rebuilt equal. Every make step passed, 69 of 69, and make ended with status
0 after 7,232 s:

.. code-block:: text

   PASS spares-synth             13 s
   PASS spares-place             24 s
   PASS spares-route             87 s
   PASS spares-gds               80 s
   PASS spares-views             26 s
   PASS spares-equiv             24 s
   PASS signoff-runs           6110 s
   ...
   PASS grade-check-ir-rails      0 s
   PASS spares-xcheck             1 s
   PASS spares-check-floorplan      4 s
   PASS spares-check-routed      19 s
   PASS spares-scan-shift         7 s
   PASS spares-check-bus-stations      1 s
   PASS spares-bus-slack          9 s
   PASS spares-check-abstract      2 s
   PASS spares-check-abstract-release      1 s
   PASS spares-check-timing-model      7 s
   PASS spares-wire-delay         9 s
   PASS spares-check-spares       1 s
   PASS spares-check-ir-rails      0 s
   69 passed, 0 failed

The base's sign-off
-------------------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 888 s
   PASS  equiv        6 of 6 items passed, 1591 s
   PASS  bench        15 of 15 items passed, 1898 s
   PASS  slack        36 of 36 items passed, 1932 s
   PASS  rtl          7 of 7 items passed, 2066 s
   PASS  power        3 of 3 items passed, 2133 s
   PASS  routing      6 of 6 items passed, 2651 s
   PASS  ir           2 of 2 items passed, 2683 s
   PASS  drc          3 of 3 items passed, 2919 s
   PASS  mutants      2 of 2 items passed, 3010 s
   PASS  clocks       10 of 10 items passed, 3154 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 47 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rpe_spares: 32 passed; not applicable: antenna, levels

(An excerpt: the other 15 checks that passed are not shown.) The goals:
``hold_slack_ns`` 0.010095 (at least 0.006), ``ir_drop_mv`` 6.867 (at most
7.64), die area 42,107 um2 (at most 42,107), and the bench goals (ingress and
put rate 100%, grant return 9 cycles, RTS to CTS 7). The faults check caught
all 15 planted faults, among them the spare check's two, the per-rail IR
check's and the fingerprint's:

.. code-block:: text

   spares_spare_removed        the command exited with 2 and printed 'FAIL count: spare_g00_nand2_1 missing'
   spares_spare_input_floating the command exited with 2 and printed 'FAIL tied inputs: spare_g00_nand2_0/B on no net'
   spares_ir_rail_over         the command exited with 1 and printed 'FAIL VDD: 5.60 mV'
   spares_cell_moved           caught by rebuilt:views/rpe_spares/fingerprint.txt

The mutants check left mutants 1 (``rpe_sram_128x64.sv:38``) and 93
(``rpe_receive_pipe.sv:349``) in each configuration, 29 of 30 and 19 of 20
caught, as R026.

The base's own checks
---------------------

.. code-block:: text

   PASS groups: 114 groups, general 32, slot_valid 32, slot_deficit 32, dense_u_command 3, dense_u_config 3, dense_u_send_engine.u_segmenter 12
   PASS count: 906 of 906 spares (aoi22 50, buf 82, inv 164, nand2 132, nor2 164, oai22 50, sdfh 100, tie 114, xnor2 50)
   PASS place: 906 spares placed within 10.0 um of their group's place, worst 8.00 um (spare_d01_nor2_1)
   PASS tied inputs: 1438 inputs on their group's tie net
   PASS open outputs: 692 gate outputs with no load
   PASS dont_touch: 806 gates and ties and their tie nets dont_touch, 100 flops free
   check-spares: PASS 11 of 11 items
   PASS VDD: 4.84 mV (0.69086 %) at u_receive.rc_bank0_half1.u_macro (68.116, 19.104), limit 5.41 mV
   PASS VSS: 6.87 mV (0.981 %) at u_receive.rc_bank0_half1.u_macro (68.116, 18.72), limit 7.64 mV
   PASS utilization: 55.1% of 32729 um2 (start 52%, ceiling 60%)          (placed)
   PASS utilization: 58.8% of 32729 um2 (start 52%, ceiling 60%)          (routed)
   PASS slvt share: 3.7% of 90241 standard cells (limit 35%), LVT 86879, RVT 0, SLVT 3362
   PASS scan: 17115 scan flops, 0 plain flops, 12 chains of 1426-1427 flops, 0 broken, 0 flops off the chains
   scan-shift: PASS, 12 chains
   check_abstract_equal: PASS, build/rpe_spares/views/rpe.lef keeps the outline, pins and pin order of views/rpe.lef

The grade's per-rail check on the grade's own report: VDD 4.83 mV, VSS
6.86 mV, 3 of 3 items.

Slack of the four configurations
--------------------------------

.. list-table:: Worst slack by mode and corner, from the sign-offs of R035
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - rpe_spares (1000 ps)
     - rpe_1ghz (1000 ps)
     - rpe_eco1 (1066.6 ps)
     - rpe (1066.6 ps)
   * - Setup func SS, TT, FF (ps)
     - +48.7, +160.7, +211.2
     - +66.4, +158.9, +200.5
     - +50.1, +173.2, +240.1
     - +49.5, +174.3, +240.2
   * - Hold func SS, TT, FF (ps)
     - +27.0, +17.0, +10.1
     - +25.0, +17.3, +10.5
     - +22.8, +16.0, +10.1
     - +22.8, +16.0, +10.2
   * - Setup shift SS, TT, FF (ns)
     - +5.429, +5.584, +5.669
     - +5.464, +5.605, +5.675
     - +5.424, +5.577, +5.660
     - +5.428, +5.587, +5.666

The base's worst setup path at SS runs from ``cmd_in_valid`` to the command
port's register ``u_command.u_port.spare_data[46]``, a register of the RTL
(the port's second entry), not a spare cell; at TT and FF it is
``cts_out_ready`` into ``u_cts_egress.port_data[63]``. Its worst hold at FF,
+10.1 ps, is the scan path ``u_station_cmd_0.out_data[84]`` to ``[21]``.

Other figures of the base
-------------------------

- Power on the workload at TT, 80.95 mW (clock 7.23, leakage 2.75, SRAMs
  51.12), as the grade's 80.95 mW; estimates.
- Clock: slew at TT at most 43.8 ps; port registers within 10.4 ps of the
  mean arrival at SS (224.2 ps), limit 50 ps; skew 20.8 ps. The timing
  models' clock tree from ``clk`` at a 20 ps slew: 185.3 to 220.2 ps at SS
  and 115.7 to 136.7 ps at FF.
- Cells: 90,241 standard cells routed, 906 of them spares; cell area
  13,624 um2; wire 783,503 um; 0 routing faults, 0 DRC markers.
- These figures equal those of R031 and R034.

Run time
--------

The four flows took about 14 minutes one after another, the sign-offs
6,110 s (``rpe_spares`` and ``rpe_1ghz`` together, then ``rpe`` and
``rpe_eco1``), and the own checks about 4 minutes.
