R017: the ECO's patched testbench on release 1.0's RTL
======================================================

R017 runs the testbench and reference model of the ECO's patch (commit
f066547) on release 1.0's RTL, the locked ``rtl/``, in Verilator, each of the
12 runs of ``tb/runs.txt`` with ``+period_ns=1.0666``. The bench is built from
the cell models, release 1.0's RTL and the patched ``model/`` and ``tb/``; a
script outside the project ran it. The same bench passes every run on the
patched RTL, in Verilator and in the four-state simulator (``make sim`` on the
patched copy: 14.9 s and 15.4 s for all runs).

Result
------

Seven of the 12 runs fail, every one on a test of the change:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Failing tests
     - First message
   * - ``error_counter``
     - all 8 (``ec1_*``)
     - ``cpl_out showed CFG_READ status 1 index 22 ... but expected CFG_READ
       status 0 index 22 ... data 0``
   * - ``errors``
     - ``config_registers``
     - the same read of 0x016, status UNMAPPED where OK is expected
   * - ``backpressure``
     - ``put_hold_keeps_ingress``
     - the same, in a test that reads the counters under a held
       ``put_out``
   * - ``random``, seeds 1 and 2
     - ``random_traffic``
     - ``expected CFG_READ status 0 index 22 ... data 12 (0xc) with data in
       12..13``, the model's count of the errors that the random commands made
   * - ``drr``
     - ``pf4_released_deficit``
     - ``new message in a released slot: context 181 got 155648 bytes
       against a share of 94592, allowed 49152``

``workload``, ``reset``, ``receive``, ``send``, ``model`` and ``xcheck``
pass, since none of them reads 0x016 or takes a released slot with a large
deficit. The CMD_ERRORS tests fail on their first read of 0x016, which
release 1.0 answers as unmapped; further messages of the same run show that
no count moves (``0 errors showed after the reset``) and that the sweep of
EC-1 finds its meeting spacing only through the count (``no spacing brought
the two errors to cpl_out in one cycle``). ``pf4_released_deficit`` fails on
the fault P4 of release 1.0 (design review, "Review of the post-freeze
changes"), the same figures as in both simulators when the review's test was
first run.

What it shows
-------------

Every new test can fail: none passes on the RTL that lacks the change it
tests. The tests of the fill-in and the read-ahead that found no fault
(``pf1``, ``pf2``, ``pf5``, ``pf6``) pass on both RTLs, as they should.
