R019: release 1.1, clean-checkout sign-off of both releases
===========================================================

R019 is ``make signoff ECO1_SIGNOFF_RUN_FLAGS=--release SIGNOFF_JOBS=12`` in
a fresh clone of commit 09d49bf, placed beside the team's checkout so that the
locked limits lie beside it, with an empty home folder and an empty build
folder. It rebuilt release 1.0 from RTL to GDS and its views, applied the ECO
to release 1.0's final database, wrote release 1.1's GDS and views, signed
off ``rpe`` (as every run after R015, with its record compared) and then
``rpe_eco1`` with ``--release``, and ran the own checks of both releases. The
``rpe_eco1`` run is the release run of release 1.1: the release bars apply,
nothing may be open, and its record check compares its main figures with
those that R018 wrote (commit eea514a).

Release 1.0's configuration
---------------------------

The rebuild of release 1.0 repeated R015: every figure of the sign-off is
R015's, the committed views of ``views/`` were rebuilt byte for byte, and the
record check held all 21 recorded figures.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        36 of 36 items passed, 1987 s
   PASS  mutants      2 of 2 items passed, 2477 s
   PASS  clocks       10 of 10 items passed, 4871 s
   PASS  faults       11 of 11 items passed, 126 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels

The ECO's build
---------------

The ECO stages gave the layout of R016 again: 223 cells added, the same
clock leaf put back in the first route, no repair, and the same moved nets.

.. code-block:: text

   ECO: 223 cells added to the netlist
   ECO: route round 1 moved 1 held nets (clknet_leaf_243_clk)
   ECO: route round 2 moved 0 held nets ()
   eco_moved_nets: 223 nets added, 0 removed, 179 rerouted (94 with changed pins, 85 neighbours)
   eco_moved_nets: PASS, every moved clock net gained or lost pins in the ECO

``make eco1-equiv`` proved the ECO's netlist equal to the patched RTL with
``scan_en`` held at 0.

Release 1.1's configuration, with --release
-------------------------------------------

The release run passed every release bar, and its record check held the
ECO's main figures to those of R018.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 685 s
   PASS  equiv        6 of 6 items passed, 831 s
   PASS  bench        15 of 15 items passed, 2840 s
   PASS  rtl          7 of 7 items passed, 2970 s
   PASS  slack        36 of 36 items passed, 3700 s
   PASS  mutants      2 of 2 items passed, 3780 s
   PASS  clocks       10 of 10 items passed, 5694 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       11 of 11 items passed, 122 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels

Its figures equal R018's (``runs/r018_eco1_signoff_record.rst``): setup
+50.1 ps at SS, hold +10.1 ps at FF, 223 cells added, 0 moved, 401 nets rerouted. The
run took 97 minutes, most of them in the timing audits, and the whole make
signoff took 12,038 s.

Own checks
----------

Every own check of both releases passed, each in its own build folder.

.. code-block:: text

   Steps:
     PASS signoff-targets          36 s
     PASS signoff-clean             1 s
     PASS synth                    26 s
     PASS place                    48 s
     PASS route                   231 s
     PASS gds                     162 s
     PASS views                    63 s
     PASS eco1-source               1 s
     PASS eco1-synth               32 s
     PASS eco1-layout             113 s
     PASS eco1-gds                103 s
     PASS eco1-views               53 s
     PASS eco1-equiv               81 s
     PASS signoff-run            5025 s
     PASS eco1-signoff-run       5845 s
     PASS xcheck                    2 s
     PASS check-floorplan           5 s
     PASS check-routed             40 s
     PASS scan-shift               13 s
     PASS check-bus-stations        2 s
     PASS bus-slack                16 s
     PASS check-abstract            4 s
     PASS check-timing-model       15 s
     PASS wire-delay               17 s
     PASS pin-table                 1 s
     PASS eco1-xcheck               2 s
     PASS eco1-check-routed        37 s
     PASS eco1-scan-shift          14 s
     PASS eco1-check-bus-stations      2 s
     PASS eco1-bus-slack           15 s
     PASS eco1-check-abstract       5 s
     PASS eco1-check-abstract-release      1 s
     PASS eco1-check-timing-model     13 s
     PASS eco1-wire-delay          14 s
     total 12038 s
   34 passed, 0 failed


The ECO's bus slack report (``make eco1-bus-slack``) gave the figures of
R016 again, and its own checks read the ECO's chain record (chains of 1,416
to 1,433 flops, spread of 17 allowed for the 16 added flops).
