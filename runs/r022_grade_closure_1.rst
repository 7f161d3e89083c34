R022: closure run 1 of the 1,000 MHz grade and its first whole sign-off
=======================================================================

R022 is the grade's flow with two settings of its own (commit 68e9ebc), then
the first whole sign-off of ``rpe_1ghz`` on that layout, run with
``--record``. It starts from R021, whose limiters were all ready paths of the
transmit pipeline at +17.5 ps at SS.

What was changed and why
------------------------

R021's ready paths were not repaired at all, because they met the clock in
the flow (+14.6 ps) and setup repair stops at 0 ps. The grade's settings let
setup repair aim at +20 ps, so that the ready fan-out and every other path
near the clock get larger cells and SLVT where they need them, before
routing.

The clock tree's skew bound was also tightened from 40 to 20 ps. That change
rested on a misreading of R021: the 39.7 ps between the reference register
of the port budget and the capture register of the worst ready path is the
5% early and late derates of the tree, not its skew, and the sign-off put
every port register of R021 within 11.1 ps of the mean arrival. The tighter
bound cost 322 clock buffers (1,109 against 787) and raised the mean
arrival at SS from 225.1 to 241.2 ps in the flow's estimate after the tree.

Figures
-------

.. list-table:: Setup at SS by class, flow figures, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage, worst class
     - R021
     - R022
     - Limiter in R022
   * - Placement, receive pipeline and arbiter
     - -89.8
     - -89.8
     - unchanged, no setup repair at placement
   * - After the tree and its repair
     - +32.8
     - +21.2
     - repaired to the +20 ps aim
   * - Global route, after repair
     - +13.7
     - +32.5
     -
   * - Detailed route
     - +14.6
     - +52.7
     - ``put_out_ready`` to the put egress's port queue
   * - Final, after the hold ECO
     - +14.6
     - +52.6
     - ``put_out_ready`` (transmit pipeline ports)

At the final stage no endpoint misses in any class, and the ten worst paths
are nine ``put_out_ready`` paths into
``u_send_engine.u_egress.u_port_queue.out_data`` (9 or 10 cells, 264 to 279
ps of cell delay) and one from the slot table's valid flags to a slot's key
clock gate (+54.8 ps). The worst ``cts_out_ready`` path has +57.7 ps. The
routed design has 3.4% SLVT (3,056 of 88,649 standard cells) and 58.4% of
the L in cells (``make grade-check-routed``).

.. note::

   Added with run R029. The 3.4% was questioned because R026 gives the routed
   grade 16.5% with the same +20 ps setup margin. R029 found that both SLVT
   counts give one figure on one database, so 3.4% is not a counting error
   but the mix of this build, which is no longer on disk and was not counted
   again. The router's setup repair at the clock tree and global routing
   stages sets the routed mix. Why this build kept so much less SLVT than
   R026's was not shown. Its clock tree, with the 20 ps skew bound, differed.

The whole sign-off ended with two failing checks and one goal above its
bound:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 238 s
           fail files: 1 named files do not exist: constraints/rpe_1ghz/rpe_func.sdc
   FAIL  electrical   12 of 13 items passed, 1544 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: put_out_valid
   PASS  slack        36 of 36 items passed, 1550 s
   PASS  ir           2 of 2 items passed, 3977 s
   PASS  mutants      2 of 2 items passed, 4002 s

.. list-table:: IR and power of R022 against release 1.0 (R015)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - R022
   * - Power on the workload at TT
     - 77.05 mW at 937.5 MHz
     - 81.6 mW at 1,000 MHz
   * - VDD drop
     - 5.41 mV (0.77%)
     - 6.32 mV (0.90%), at the clock buffer ``clkbuf_2_2__f_clk`` (119.4, 62.9)
   * - VSS drop
     - 7.64 mV (1.09%)
     - 7.96 mV (1.14%), at the clock buffer ``clkbuf_leaf_324_clk`` (126.8, 8.6)

Causes
------

- The design check failed because the grade's design description named the
  functional SDC at the path that it had before it moved into
  ``constraints/``, and make did not write the description again. The rule
  now has a content stamp of the grade's make file and SDC (c4bc25d).
- ``put_out_valid`` was driven by an AND2 that setup repair had built from
  logic and the inverter that synthesis had left on the port. The flow puts a
  buffer at each port and keeps it through every repair, but it skipped a
  port whose only driver was already a buffer or an inverter and left that
  driver free. With a repair margin above 0, the grade's repair rebuilt it.
  The grade now keeps such a driver as well (``keep_port_drivers``).
- Both rails drop more than release 1.0's published figures, which the
  grade must keep (goal ``ir_drop_mv`` at most 7.64, and 5.41 mV on VDD read
  from the ir check's items). Both worst points are clock buffers: on VDD a
  trunk buffer of the tighter tree below the inner corner, on VSS a leaf
  buffer in the bottom row, the farthest from the first VSS feed point at
  y = 21.6 um. Most of the drop lies in the M1 and M2 rails between the M5
  straps (5.4 um apart), which R023 halves.

The mutants check of this run used the current bench with the stronger
``send/stash_park_sweep`` of c7c6f7f, and mutant 94 was caught: the only
survivors are release 1.0's two, 1 (``rpe_sram_128x64.sv:38``) and 93
(``rpe_receive_pipe.sv:349``).
