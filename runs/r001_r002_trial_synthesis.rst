R001 and R002: trial synthesis and the slot count
=================================================

The whole block was synthesized at the slow corner (SS, 0.63 V, 100 C) with
LVT as the base and SLVT available, registers and clock gates kept, at the
planned SLOTS = 64 (R001) and then at SLOTS = 32 (R002), from the RTL of
commit a4d08c2 (``make synth SLOTS=64`` and ``make synth SLOTS=32``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R001, SLOTS=64
     - R002, SLOTS=32
   * - Logic cells (buffers and ties aside)
     - 74,185
     - 56,628
   * - Registers
     - 21,682
     - 15,939
   * - Inverters
     - 10,730
     - 10,053
   * - Clock gates
     - 360
     - 200
   * - SLVT share of cells
     - 5.6%
     - 6.9%
   * - Standard-cell area (um2)
     - 12,170
     - 9,001
   * - Macro area (um2)
     - 5,504
     - 5,504
   * - Synthesis slack, ideal clocks (ps)
     - -101
     - -83
   * - Synthesis layout estimate (ps)
     - +1
     - +3

Each slot costs about 550 cells and 180 flops, and about 39,000 cells do not
depend on SLOTS. 50,000 cells would need about 20 slots, below the accepted
range, so SLOTS was set to 32, the nearest. The block is then 13% over the
planned 50,000 cells, which the specification treats as an estimate.

The per-slot state is about 180 flops against the plan's estimate of about
150: a head window (64), local address (48), class and tag (15), deficit
(18), ring pointers and counts (7), slot key and flags (about 17) and
prefetch flags. The fixed part is mostly register queues on the wide buses
(four output queues of 1,183 um2 together, six FIFOs of 904 um2). Every flop
of the kit has only an inverted output, and registers keep their polarity
for the sign-off comparison, so about one inverter is spent for every two
flops.

Area by module at SLOTS=32 (``build/rpe/synth/reports/summary.rpt``):

.. code-block:: text

   module                           instances    cells     area_um2
   rpe_sram_128x64                         20       36       5505.2
   rpe_put_segmenter                        1    15129       2665.2
   rpe_output_queue                         4     7291       1182.9
   rpe_fifo                                 6     5016        904.4
   rpe_receive_pipe                         1     6165        892.6
   rpe_send_pipe                            1     6230        858.9
   rpe_grant_arbiter                        1     3347        512.9
   rpe_send_engine                          1     4324        431.2
   rpe_grant_queue                          1     1995        290.6
   rpe_station                              7     1327        267.5

At SLOTS=64 the equivalence check of the synthesized netlist against the
RTL passed (exit 0, 41 s), and so did the one at SLOTS=32.
