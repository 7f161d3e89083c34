R018: whole sign-off of the ECO's configuration, with --record
==============================================================

R018 is ``signoff run signoff/rpe_eco1.toml --record -j 8`` on the build of
R016 (the ECO stages of commit 647f7fb on release 1.0's final database, and
the patch of commit f066547), in the team's checkout beside the locked
limits. It took 106 minutes, most of them in the timing audits, which began
late behind the other checks. It wrote the 19 main figures of ``rpe_eco1`` to
``runs/signoff.csv`` (commit eea514a), so that later runs of the
configuration, the release run among them, are held to them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 516 s
   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  slack        36 of 36 items passed, 1505 s
   PASS  bench        15 of 15 items passed, 2233 s
   PASS  rtl          7 of 7 items passed, 3671 s
   PASS  coverage     3 of 3 items passed, 4164 s
   PASS  gatesim      24 of 24 items passed, 4762 s
   PASS  mutants      2 of 2 items passed, 5461 s
   PASS  clocks       10 of 10 items passed, 6370 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       11 of 11 items passed, 141 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpe_eco1: 31 passed; not applicable: antenna, levels, record

Figures against release 1.0
---------------------------

Release 1.0's figures are those of R015; slacks are the sign-off's, on
extracted parasitics, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 (R015)
     - ECO (R018)
   * - Setup, func, SS / TT / FF
     - +49.5 / +174.3 / +240.2
     - +50.1 / +173.2 / +240.1
   * - Hold, func, SS / TT / FF
     - +22.8 / +16.0 / +10.2
     - +22.8 / +16.1 / +10.1
   * - Setup, shift, SS
     - +5,428
     - +5,424
   * - Clock slew at TT, ps
     - 41.8
     - 41.8
   * - Port-register skew, ps
     - 13.7
     - 13.8
   * - Skew over the registers, ps
     - 36.8
     - 36.8
   * - Mean clock arrival at SS, ps
     - 207.7
     - 207.8
   * - Static IR drop, worst rail
     - 1.09%
     - 1.08%
   * - Power on the workload (estimate)
     - 77.05 mW
     - 77.96 mW
   * - Logic cells, registers
     - 66,587, 16,999
     - 67,466, 17,015
   * - Cells added, moved, removed, resized
     - n/a
     - 223, 0, 0, 0
   * - Nets rerouted, new nets included
     - n/a
     - 401
   * - Coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS
     - clean
     - clean

Mutants
-------

The draw follows each expression's text, so the patch's new expressions moved
it. Two control survivors are release 1.0's own, judged invisible at the
ports in R008 (``rpe_sram_128x64.sv:38``, ``rpe_receive_pipe.sv:349``). The
third is new to this draw: mutant 94, the condition ``fetch_valid &
(fetch_entry == ENTRY_BITS'(entry))`` stuck at 1 in the logic of the prefetch
buffer's ``entry_parked`` (``rpe_put_segmenter.sv:651``), which keeps a parked
entry parked. No run of the patched bench fails with it. A stronger
``send/stash_park_sweep`` (R020) catches it on the sign-off's mutated RTL.

Not run here: a rebuild from a clean checkout (that is R019).
