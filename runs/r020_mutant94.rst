R020: a test for mutant 94 of release 1.1's draw
================================================

Mutant 94 of the draw of R018 and R019 holds the condition ``fetch_valid &
(fetch_entry == ENTRY_BITS'(entry))`` at 1 in the logic of the prefetch
buffer's ``entry_parked`` (``rpe_put_segmenter.sv:651``; in the sign-off's
mutated RTL it acts on entry 12 alone). A parked stash in that entry stays
marked as parked after its release, so every later fetch into the entry that
it waited for releases it again and marks its slot as holding a window read
ahead. A slot with a one-put head is then granted twice, and ``put_out``
shows a put that no window owes.

``send/stash_park_sweep`` caught this mutant in earlier benches through a
timing coincidence. The ECO's bench starts the sweep two cycles later, and
the only stale release that remains falls where the slot does hold a second
window, so nothing shows at the ports. After each sweep with one to three
holders the test now gives the slot of the parks a one-put window while
``put_out`` is held and a window of another message returns into the entry
that the stashes waited for, and every window must come out once.

The bench of ``eco/eco1.patch`` was built in Verilator against the
sign-off's mutated RTL of R018 (the mutants selected by ``+signoff_mutant``)
and the ``send`` run was started with and without mutant 94:

.. code-block:: text

   +signoff_mutant=94:
   ERROR: [send/stash_park_sweep] cycle 52934: ... put_out showed put kind 1 sctx 470 class 0 ... length 4096 ... last 1, but no put is owed for context 470
   BENCH FAIL

   no mutant: BENCH PASS

On the patched RTL every run passes in Verilator and in the four-state
simulator; the ``send`` run grows by about 410 cycles, to 57,582 in Verilator. The change
came after release 1.1's commit, so no sign-off mutant check has run with it
yet.
