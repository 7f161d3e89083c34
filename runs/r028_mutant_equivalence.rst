R028: equivalence proofs of the two standing mutant survivors
=============================================================

Every sign-off since release 1.0 leaves the same two mutants alive, and the
README has called them equivalent on a reading of the RTL alone. R026's
``build/signoff/rpe/mutants/mutants.csv`` lists them as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Mutant
     - Draw
     - Change, as the sign-off states it
   * - 1
     - all
     - ``rtl/rpe_sram_128x64.sv:38``: the write enable stuck at 1 at pin
       ``wen_in`` of ``u_send_engine.u_pipe.u_sc_bank0_half0.u_macro``
   * - 93
     - control
     - ``rtl/rpe_receive_pipe.sv:349``: ``u_receive.r3_early_known`` stuck
       at 1

R028 tries to prove each one equal to the unmutated RTL with the equivalence
tool. ``make mutant-equiv`` (``mk/mutants.mk`` and
``tools/mutant_equiv.mk``) empties ``build/mutant_equiv/NUMBER``, copies the
unit that holds the mutant and applies ``tests/cases/mutant_NUMBER.patch`` to
one of the two copies. It then synthesizes both copies with the project's
synthesis script and proves the mutated netlist against the reference of the
unmutated copy. The proof is sequential, with registers free, and every start
of the mutant must act as some start of the RTL. The goal fails unless every
proof ends with exit 0.

Method
------

``make equiv`` compares each SRAM macro at its pins. Both mutants change only
what a macro sees, so that comparison stops at a macro pin and says nothing
about the ports. Two trials by hand, with the macros as black boxes, showed
this. For mutant 1 the wrapper differed at ``u_macro.wen_in``. For mutant 93
the receive pipeline differed at ``om_ram1.u_macro.wen_in``, the offset-map
row that the RTL writes at the first write of a context.

The proofs therefore use a cycle model of the macro in both designs
(``tests/cases/fakeregfile_128x64_cycle.sv``). It writes a word at a rising
write clock when ``wen_in`` is high and registers a read at a rising read
clock. The clock gates stay the kit's cells. Each proof runs on the smallest
unit that holds the mutant. For mutant 1 this is the SRAM wrapper, and for
mutant 93 it is the receive pipeline with its eight SRAMs. The unit's inputs
are free in the proof, so a unit that is proved equal stays equal inside the
block, whatever the block drives into it. ``scan_en`` is held at 0, as in the
functional mode. The receive pipeline's ``rst`` is asserted for the first
cycle and is free after that.

The patch of mutant 1 ties ``wen_in`` to 1 in the wrapper, so every SRAM
instance carries the mutant. A proof of the wrapper covers each instance,
``u_sc_bank0_half0`` among them. The patch of mutant 93 makes the register
load 1 at every edge, which equals the stuck output from the first edge on.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 20 26

   * - Mutant
     - Change
     - Scope
     - Verdict, time
     - Conclusion
   * - 1
     - ``.wen_in (1'b1)`` in ``rpe_sram_128x64``
     - wrapper with macro model, ``scan_en`` held at 0, sequential
     - proved, exit 0, 61 s (63 s on release 1.1's copy)
     - equivalent in the functional mode
   * - 1
     - the same
     - wrapper with macro model, ``scan_en`` free
     - different, exit 1, 20 s
     - not equivalent while ``scan_en`` is high
   * - 93
     - ``r3_early_known <= 1'b1``
     - receive pipeline with eight macro models, ``scan_en`` held at 0,
       from reset, sequential
     - no answer, exit 2, 1,350 s (1,800 s budget)
     - undecided
   * - 93
     - the same
     - the same without reset, 1,200 s budget
     - no answer, exit 2, 1,094 s
     - undecided
   * - 93
     - the same
     - from reset, with the unreset registers chosen after the reset, 900 s
       budget
     - no answer, exit 2, 810 s
     - undecided
   * - 104 (planted)
     - ``wait_count + 1'b0``
     - receive pipeline as for 93
     - different, exit 1, 182 s
     - not equivalent, as expected

The goal's own lines:

.. code-block:: text

   mutant 001 rpe_sram_128x64 held 'scan_en: 0' reset '': proved equivalent (exit 0, 61 s)
   mutant-equiv: PASS, 1 of 1 proved
   mutant 093 rpe_receive_pipe held 'scan_en: 0' reset 'rst: 1': no answer within the budget (exit 2, 1350 s)
   mutant-equiv: FAIL, 1 of 1 not proved
   mutant 104 rpe_receive_pipe held 'scan_en: 0' reset 'rst: 1': not equivalent (exit 1, 182 s)
   mutant-equiv: FAIL, 1 of 1 not proved
   mutant 001 rpe_sram_128x64 held '' reset '': not equivalent (exit 1, 20 s)
   mutant-equiv: FAIL, 1 of 1 not proved

Mutant 1
--------

With ``scan_en`` at 0 the write clock pulses only on edges where the write
enable is high, so ``wen_in`` is high on every edge that the macro sees. The
proof confirms this for the wrapper, and so for every SRAM of the block in
the functional mode.

With ``scan_en`` free the mutant is not equivalent. On a clock edge with
``scan_en`` high and ``write_enable`` low, the test pin opens the write gate.
The mutant then writes ``write_data`` into the row at ``write_address``,
while the RTL leaves that row alone. In the counterexample a read of row
0x0c two cycles later returns the word that was on the write bus during that
edge (0x4400500e4431450a) in the mutant, and the earlier word in the RTL.
The bench holds ``scan_en`` at 0 and never sees this. A test would have to
raise ``scan_en`` in mid-traffic, with no write, and read the row back
afterwards, which lies outside the functional mode. In scan shift the mutant
overwrites SRAM rows on every edge. Whether such a row can reach a port after
the reset that follows a scan test was not examined.

Mutant 93
---------

All three runs ended without an answer. The tool found no relation between
the registers of the two designs within its budget. The third run, by hand
on the second run's job, let the registers that the reset leaves unset take
any value after the reset in the RTL, as the tool suggested, and it ended
the same way. With the reset named, it
gave up after 1,350 s of the 1,800 s budget, with a peak of 13.3 GB. In the
run without reset, the random runs on the way made paired registers differ,
but no port showed a difference. That matches the reading of the RTL. The mutant omits the
offset-map writes of a context's first write, so the row of a buffer that has
no post keeps an old word. That word reaches ``next_offset`` only while the
current buffer has no post, and the CTS offset is 0 then. A proof needs that
invariant across the context memory, the offset maps and the forwarding
stages, and the tool did not find it alone. The mutant therefore remains
unproved. It is neither shown to be equivalent nor shown to differ.

Planted fault
-------------

Mutant 104 of the control draw, which the bench catches (``test=receive``),
was run through the same goal with ``MUTANTS=104``. It failed with exit 1 at
``forced_next``. In the counterexample a host operation waits while RTS
packets enter on every cycle. After eight cycles the RTL forces the operation
in, but the mutant's wait counter never moves. The goal reported FAIL and
exited non-zero. A first choice, mutant 91 (no context write at all), stopped
in synthesis, because the receive pipeline then reads SRAMs that are never
written, and the patch was replaced.

Release 1.1
-----------

The patched copy of ``make eco1-source`` leaves every file of both units
unchanged (``rpe_sram_128x64.sv``, ``rpe_clock_gate.sv``,
``rpe_receive_pkg.sv``, ``rpe_receive_pipe.sv``, ``rpe_receive_update.sv``,
``rpe_fifo.sv``, compared byte by byte with ``build/eco1/src/rtl``). Mutant 1
was proved again on that copy, in 63 s. Mutant 93 was not run on it, and
since its unit is the same, the same undecided result is to be expected.

Commands
--------

Until the Makefile includes the two make files, call them with ``-f``:

.. code-block:: text

   make -f Makefile -f tools/mutant_equiv.mk -f mk/mutants.mk mutant-equiv MUTANTS=001
   make -f Makefile -f tools/mutant_equiv.mk -f mk/mutants.mk mutant-equiv MUTANTS=093
   make -f Makefile -f tools/mutant_equiv.mk -f mk/mutants.mk mutant-equiv MUTANTS=104
   make -f Makefile -f tools/mutant_equiv.mk -f mk/mutants.mk mutant-equiv MUTANTS=001 MUTANT_HELD= MUTANT_EQUIV_DIR=build/mutant_equiv/scan_free
   make -f Makefile -f tools/mutant_equiv.mk -f mk/mutants.mk mutant-equiv MUTANTS=001 MUTANT_RTL_DIR=build/eco1/src/rtl MUTANT_EQUIV_DIR=build/mutant_equiv/eco1

The default goal runs mutants 1 and 93 in turn. It should take about 25
minutes and fail on mutant 93. Each mutant was run on its own here, and the
default call with both was not run. A goal takes 1 min 13 s for mutant 1,
about 23 min for mutant 93 and 3 min 32 s for mutant 104, at 4 threads.

What was not checked
--------------------

* The proofs rest on the cycle model and not on the macro itself. Where the
  simulation model in ``models/`` gives x for a read and a write of one row
  at the same edge, the cycle model returns the earlier word.
* Mutant 93 is not proved. The README's line on the two survivors remains a
  reading of the RTL for mutant 93, and for mutant 1 outside the functional
  mode.
* The sign-off's mutants check is unchanged and still lists both survivors.
