R023: closure run 2 of the 1,000 MHz grade
==========================================

R023 is two builds of the grade on R022's findings, each judged at the
routed stage in the flow and the second by the sign-off's power and ir
checks (``signoff run --only power,ir``). The second is the grade's layout
as committed at 6bd0bec, which the clean-checkout run R024 rebuilds.

What was changed and why
------------------------

Three findings of R022 needed a change, and all went into the same run:

- The tighter skew bound of R022 rested on a misreading (the derates of the
  tree, not its skew), cost 322 clock buffers, and its trunk buffer was the
  worst point of the VDD rail. The grade goes back to release 1.0's 40 ps
  bound. The +20 ps setup repair aim stays, since it is what took the ready
  paths from +14.6 to over +50 ps in R022.
- Setup repair had rebuilt the inverter on ``put_out_valid`` into an AND2 on
  the port. The clock tree stage now keeps a buffer or an inverter that it
  finds alone on a port net, as it keeps the buffers that it inserts
  (``keep_port_drivers``, commit 7c4f2c2). Release 1.0's settings leave it
  off, so its build does not change.
- Both rails dropped more than release 1.0's published figures. The worst
  points were cells in the M1 and M2 rails, which reach the grid only where
  an M5 strap crosses them, every 5.4 um. The grade's M5 straps stand at
  2.7 um. The M6 and M7 straps stay, and the M7 straps are the supply pins
  that the [frozen] table keeps.

The first build (c2) had the first two changes, the second (c3) all three.

Figures
-------

.. list-table:: Flow figures of the routed design, ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R021
     - R022
     - R023 c2
     - R023 c3
   * - Setup at SS after global routing and repair
     - +13.7
     - +32.5
     - +20.8
     - +36.8
   * - Setup at SS, final
     - +14.6
     - +52.6
     - +42.2
     - +39.9
   * - Hold at FF, final
     - +11.4
     - +10.4
     - +10.0
     - +11.2
   * - Clock buffers of the tree
     - 787
     - 1,109
     - 787
     - 870
   * - SLVT share, routed
     - 3.7%
     - 3.4%
     - 
     - 3.5%

.. note::

   Added with run R029. These SLVT shares were questioned because R026 gives
   the routed grade 16.5%. R029 found that both SLVT counts give one figure
   on one database, so the shares are not counting errors but the mix of
   each build, which the router's setup repair sets. None of these builds is
   still on disk, so the shares were not counted again. R021's share fits
   its setup margin of 0 (2.8% on a copy of R026's placement at that
   margin). R022's and R023's, at the +20 ps margin, were not explained.

At the final stage of c3 no endpoint misses in any class. The ten worst
paths are eight ``cts_out_ready`` paths, the worst into
``u_cts_egress.u_queue.count[3]`` (+39.9 ps, 11 cells, 300 ps of cell delay)
and the others into the hold enables of ``u_cts_egress.port_data`` (+48.6
ps and up), and two from the segmenter's ``crowded`` flag into the grant
queue's read pointers (+54.0 ps, 27 and 28 cells). The worst
``put_out_ready`` path has +55.9 ps. Global routing ended with no overflow
(its final congestion report shows 0 on every layer, M5 at 18.65% of its
tracks). The routed design has 57.9% of the L in cells.

The sign-off's power and ir checks on c3 (``signoff run --only power,ir``
on a configuration that differs from ``signoff/rpe_1ghz.toml`` only in the
paths of its build folder) gave 80.92 mW on the workload and a static drop
of 5.44 mV (0.778%) on VDD and 7.649 mV (1.093%) on VSS, both rails' worst
point at the receive-context SRAM ``u_receive.rc_bank0_half1.u_macro``, at
(68.1, 18.7) on VSS and (68.1, 19.1) on VDD. The report folder was on the
machine that was replaced after the run, so no excerpt of it stands here;
the figures are those read from it during the run.

Outcome
-------

The halved M5 pitch took the VSS drop from 7.96 to 7.65 mV and moved the
worst point of both rails from the standard-cell rails onto the SRAM that is
also release 1.0's worst VSS point (7.64 mV at (68.1, 18.7), integration
notes). Both rails still stand above release 1.0's published figures (5.41
and 7.64 mV), so the goal on ``ir_drop_mv`` fails by 0.01 mV and VDD is
0.03 mV over. Timing held: +39.9 ps of setup and +11.2 ps of hold at FF in
the flow, with no overflow. The next run (R025) works on the SRAM's own
feed.
