R031: first build and first whole sign-off of the ECO-ready base
================================================================

R031 built the base from synthesis to its hand-off views at commit 02d7037
(``make spares-views``, 4 minutes), ran the grade's own checks on it and the
new spare check, and ran the whole sign-off of ``rpe_spares`` on that build
(``signoff run signoff/rpe_spares.toml -j 6``, 4,135 s beside the
rehearsal's runs). The sign-off's configuration then had the grade's eleven
faults; the four faults of the base's own checks were added after it and ran
on the same build with ``--only faults`` (15 of 15 caught, 74 s).

Spare stage
-----------

.. code-block:: text

   Spare cells: 32 grid groups
   Spare cells: 18 dense groups
   Spare cells: 114 groups, 906 cells
     inv    INVx1_ASAP7_75t_L        164
     nand2  NAND2x1_ASAP7_75t_L      132
     nor2   NOR2x1_ASAP7_75t_L       164
     aoi22  AOI22x1_ASAP7_75t_L       50
     oai22  OAI22x1_ASAP7_75t_L       50
     xnor2  XNOR2x1_ASAP7_75t_L       50
     buf    BUFx2_ASAP7_75t_L         82
     sdfh   SDFHx1_ASAP7_75t_L       100
     tie    TIELOx1_ASAP7_75t_L      114

The global placement of the logic is the grade's, because the spares go in
after it: the placed design's worst setup slack is the grade's -70.6 ps. The
last global route left the grade's 2 tracks on the same two gcell edges
(run R030).

Own checks
----------

.. code-block:: text

   PASS utilization: 55.1% of 32729 um2 (start 52%, ceiling 60%)                      placed
   PASS utilization: 58.8% of 32729 um2 (start 52%, ceiling 60%)                      routed
   PASS slvt share: 3.7% of 90241 standard cells (limit 35%), LVT 86879, RVT 0, SLVT 3362
   PASS scan: 17115 scan flops, 0 plain flops, 12 chains of 1426-1427 flops, 0 broken, 0 flops off the chains
   scan-shift: PASS, 12 chains
   check_abstract_equal: PASS, build/rpe_spares/views/rpe.lef keeps the outline, pins and pin order of views/rpe.lef
   PASS place: 906 spares placed within 10.0 um of their group's place, worst 8.00 um (spare_d01_nor2_1)
   PASS dont_touch: 806 gates and ties and their tie nets dont_touch, 100 flops free
   check-spares: PASS 11 of 11 items

The equivalence tool proved the final netlist, spares and scan chains
included, equal to the patched RTL with ``scan_en`` held at 0
(``make spares-equiv``). The timing models agree with the block within
0.87 ps at SS and 0.62 ps at FF.

The routed SLVT share is 3.7%, against 16.5% in the grade's R026 at the same
setup margin; the placed share is the grade's (17.0% of the cells with the
spares). Run R029 found that the router's setup repair sets the routed mix,
and this build, which differs from the grade's by the spares alone, is
another case of it.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  slack        36 of 36 items passed, 2480 s
   PASS  power        3 of 3 items passed, 2491 s
   PASS  ir           2 of 2 items passed, 3614 s
   PASS  clocks       10 of 10 items passed, 3869 s
   PASS  mutants      2 of 2 items passed, 4135 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 57 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rpe_spares (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The record check failed because ``runs/signoff.csv`` had no row of
``rpe_spares`` yet; the clean-checkout run R034 wrote them (note: this
line first named R032, the clean-checkout run planned for it, which was
stopped with the machine before its verdicts; R034, at 23997b5, wrote the
rows and R035 compared against them). Every other check passed.

.. list-table:: The base against the grade (R026)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, R031
     - Grade, R026
   * - Setup at SS, TT, FF (ps)
     - +48.7, +160.7, +211.2
     - +66.4, +158.9, +200.5
   * - Hold at SS, TT, FF (ps)
     - +27.0, +17.0, +10.1
     - +25.0, +17.3, +10.5
   * - Worst setup path at SS
     - ``cmd_in_valid`` to ``u_command.u_port.spare_data[46]``
     - ``put_out_ready`` to ``u_send_engine.u_egress.done_credits[3]``
   * - Standard-cell area (um2)
     - 13,624.3
     - 13,607.9
   * - Standard cells routed
     - 90,241
     - 90,719
   * - Power on the workload at TT (mW, estimate)
     - 80.95
     - 80.95
   * - Static drop, VDD and VSS (mV)
     - 4.84, 6.87
     - 4.83, 6.86
   * - Clock slew at TT (ps)
     - 43.8
     - 44.4
   * - Port-register skew at SS (ps)
     - 10.4
     - 15.5

The worst path at SS is the host command port's ``cmd_in_valid`` into the
command port's register ``spare_data[46]``, a register of the RTL (the
port's second entry), not a spare cell. The 100 spare flops on the tree
left the clock slew and the port skew within their margins.
