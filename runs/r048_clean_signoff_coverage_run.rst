R048: engineering change 2's coverage run, and a clean-checkout make signoff of the five configurations
======================================================================================================

R048 runs the coverage check of ``rpe_eco2`` alone (``signoff run
signoff/rpe_eco2.toml --only coverage``) in the working checkout, twice: at
commit 9da9493, whose ``tb/pending`` has no row for that check's items, and
at commit 9493d36, which adds the row ``rpe_eco2:coverage:run``. It then runs
``make signoff`` (all five configurations, two sign-offs at a time, 7 jobs
each on 15 cores) in a clean clone of 9493d36 placed beside the locked
limits, with an empty build folder and an empty HOME. The change's RTL is
that of the patch at 9da9493 (the RTL part of ``eco/eco2.patch`` has not
changed since 877e95d); no mend, layout or record of figures was made.

The coverage check of the change
--------------------------------

The check builds the bench with coverage in Verilator and runs each of the
bench's twelve runs. The ``drr`` run fails there as in the bench check:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 1520 s
           pass pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
           error run: run test=drr of rpe_tb does not pass: BENCH FAIL, after: ERROR: [drr/ec2_drr_fewest_first]
           cycle 408781: sixteen messages on contexts 0 to 15, windows of 7 to 27 puts and a last put of 1 to 4096
           bytes: context 0 strayed 198361 bytes from its share between edges 342372 and 35434; see ...

The line is cut by the check; the run's own log gives the whole miss
(edges 342372 and 354342, allowed 187670). The worst distance of each
fairness case of that run, from its log:

=========================================================================  ==================  ==========
Case                                                                        Worst (bytes)       B (bytes)
=========================================================================  ==================  ==========
ec2_drr_fewest_first, contexts 0 to 15, windows of 7 to 27 puts             208,762             187,670
ec2_drr_fewest_first, contexts 6 to 21, windows of 7 to 27 puts             538,177             187,670
ec2_drr_fewest_first, contexts 0 to 15, last put of 1 or 2 bytes, bursts    269,227             187,670
ec2_drr_fewest_first, contexts 6 to 21, last put of 1 or 2 bytes, bursts    208,527             187,670
ec2_drr_twenty_four, draw 1                                                 164,249             159,094
ec2_drr_twenty_four, draw 2                                                 192,506             159,094
=========================================================================  ==================  ==========

These are the figures of the bench check's ``drr`` run (R046, R047); the run's
log has no other ERROR line, and every other case that prints a worst
distance is within its bound (``ec2_drr_stress_sets`` at most 122,558
against 176,127; ``ec2_drr_one_put_visit`` at most 127,360 against
176,127). The failed run writes no coverage data, and the check's
report holds two items, pragmas and run, with no line or branch figure: the
change's line and branch coverage are not judged while the ``drr`` run
fails. ``tb/pending`` lists the item as ``rpe_eco2:coverage:run`` beside the
bench, gate-level and mutant items of the same run. With that row, the
second run of the check at 9493d36 ended:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 1446 s
   SIGNOFF PARTIAL rpe_eco2 (not signed off): 0 passed; open: coverage; not run: ...

A run of ``--only bench,record`` at 4cbd117 has no ``measured`` item in its
record check, so it reports the row ``rpe_eco2:record:measured`` (below) as
having nothing under it; only a whole run judges that item.

Clean-checkout make signoff at 9493d36
--------------------------------------

A clean clone of 9493d36 ran ``make signoff`` with the defaults
(``SIGNOFF_CONFIGS`` rpe_eco2 rpe_1ghz rpe_spares rpe rpe_eco1,
``SIGNOFF_PARALLEL`` 2, 7 jobs each). Every flow step passed, from release
1.0's synthesis to the change's ``eco2-equiv`` (33 of 33). The sign-offs:

.. code-block:: text

   signoff-run-rpe_1ghz: exit 0, SIGNOFF PASS rpe_1ghz: 32 passed; not applicable: antenna, levels
   signoff-run-rpe_eco2: exit 1, SIGNOFF FAIL rpe_eco2 (not signed off): 27 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels
   signoff-run-rpe_spares: exit 0, SIGNOFF PASS rpe_spares: 32 passed; not applicable: antenna, levels
   signoff-run-rpe: exit 0, SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels

The change's sign-off in that run, with the times as the command prints
them:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  equiv        6 of 6 items passed, 1630 s
   PASS  slack        36 of 36 items passed, 1848 s
   PASS  rtl          7 of 7 items passed, 2052 s
   OPEN  coverage     1 of 2 items passed, 3232 s
   PASS  power        3 of 3 items passed, 4905 s
   PASS  ir           2 of 2 items passed, 5115 s
   PASS  routing      6 of 6 items passed, 5233 s
   OPEN  mutants      0 of 1 items passed, 5306 s
   OPEN  bench        14 of 15 items passed, 5321 s
   OPEN  gatesim      22 of 24 items passed, 5343 s
   PASS  drc          3 of 3 items passed, 5531 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 75 s
   FAIL  record       33 of 34 items passed, 0 s
           fail measured: 44 recorded figures were not measured: bench_drr_four_put_windows_bound_bytes,
           bench_drr_four_put_windows_deviation_bytes, bench_drr_one_put_visit_position0_bound_bytes,
           bench_drr_one_put_visit_position0_deviation_bytes, bench_drr_one_put_visit_position17_bound_bytes and 39 more

(lines of the other checks, all PASS, left out: size, structure, design,
grid, crossings, parasitics, electrical, corners, placement, macros,
exceptions, clocks, constrained, sdc). The 44 figures are the bound and the
deviation of 22 fairness cases of the ``drr`` run (four-put windows, random
windows of 9 and 25 puts, the one-put and two-one-one visits at slot
positions 0, 6, 17 and 31, seven whole and four random stress sets). The
run's log prints all 44, each equal to its value in ``runs/signoff.csv``
(R043), but the run fails, and the sign-off takes no figure from it. The
other 32 recorded figures of the change were within 2% of the record.
``tb/pending`` lists the item as ``rpe_eco2:record:measured`` from commit
4cbd117, and the record stays as R043 wrote it.

Release 1.1's sign-off in the same run:

.. code-block:: text

   signoff-runs: rpe_eco1: SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels

Every own check that ``make signoff`` ran passed (49 of its 52 own-check
steps), and the clone's tracked files were unchanged after the
run, so every committed view rebuilt equal. ``make`` stopped with an error
after 13,107 s: 84 steps passed and 4 failed, ``signoff-runs`` (11,391 s),
which passes only when every configuration ends SIGNOFF PASS, and the three
per-rail IR checks of the grade, the base and the change, which ``make
signoff`` runs only after ``signoff-runs`` passes and so failed unrun. Run by
hand on the clone's build after it (``make grade-check-ir-rails
spares-check-ir-rails eco2-check-ir-rails``), each passed 3 of 3 items: VDD
4.83, 4.84 and 4.85 mV against 5.41, VSS 6.86, 6.87 and 6.88 mV against
7.64.

The change's layout rebuilt with R043's figures: setup +52.6 ps at SS,
hold +8.3 ps at FF, 87,808 routed cells, 13,807 um2, 0 DRC violations, and
its rebuilt check found the committed views, spare map and fingerprint
equal.

The change's sign-off at 4cbd117
--------------------------------

A clone of 4cbd117 (empty HOME), with the clean run's build, ran the
change's whole sign-off (``signoff run signoff/rpe_eco2.toml``, 7 jobs):

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 5412 s
   OPEN  gatesim      22 of 24 items passed, 5429 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  faults       14 of 15 items passed, 57 s
           fail eco2_xcheck_unreset_valid: the command exited with 0 and did not print 'xcheck: FAIL'
   OPEN  record       33 of 34 items passed, 0 s
   SIGNOFF FAIL rpe_eco2 (not signed off): 26 passed; failed: faults; open: bench, coverage, mutants, gatesim, record; not applicable: antenna, levels

The record row covers the record check's item, and every other check but
faults passed or was open as at 9493d36. The fault's log shows why it was
not caught: in the fault's copy of the project, ``make eco2-xcheck``
remade release 1.1's and the change's patched copies, and with them the
change's sources over the planted fault, because the build's stamps had
been written at 9493d36 and ``tb/pending``, whose rows 4cbd117 changed, is
among the inputs of the patched copies (``tb`` is copied whole). On a clean
build of 4cbd117 the stamps and the checkout agree. After ``make
eco2-source`` in that clone renewed the copies, the faults check alone
(``--only faults``) passed:

.. code-block:: text

   PASS  faults       15 of 15 items passed, 57 s

A weakness this shows: a sign-off run on a build whose patched copies are
older than the checkout's ``tb/pending`` loses the planted RTL fault; run
``make eco2-source`` after changing ``tb/pending``. No second clean-checkout
``make signoff`` was run at 4cbd117 or later.
