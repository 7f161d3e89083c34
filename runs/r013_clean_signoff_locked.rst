R013: clean-checkout sign-off beside the locked limits
=====================================================

R013 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a fresh clone of commit
5a264a3, placed beside the team's checkout so that the sign-off's lock check
finds the locked limits, with an empty home folder and an empty build folder.
It rebuilt synthesis, the flow to GDS (with the hold ECO stage) and the
hand-off views, ran the whole sign-off in both modes at every corner with
``--record``, and then the project's own checks. The whole run took
131 minutes, 120 of them in the sign-off.

A first attempt of the same commit passed ``--record --release`` together,
which the sign-off refuses ("CI and releases compare figures with the record;
write it in a run of your own"), so its sign-off step stopped at once; its
build and own checks had passed, and R013 started again from a clean build.

.. code-block:: text

   PASS signoff-targets           8 s
   PASS signoff-clean             3 s
   PASS synth                    25 s
   PASS place                    45 s
   PASS route                   169 s
   PASS gds                     130 s
   PASS views                    36 s
   PASS signoff-run            7215 s
   PASS xcheck                    2 s
   PASS check-floorplan           9 s
   PASS check-routed             61 s
   PASS scan-shift               62 s
   PASS check-bus-stations        1 s
   PASS bus-slack                22 s
   PASS check-abstract            6 s
   PASS check-timing-model       21 s
   PASS wire-delay               26 s
   PASS pin-table                 2 s
   total 7843 s
   18 passed, 0 failed

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  size         2 of 2 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  placement    4 of 4 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 941 s
   PASS  crossings    2 of 2 items passed, 1410 s
   PASS  grid         7 of 7 items passed, 2473 s
   PASS  rtl          7 of 7 items passed, 2677 s
   PASS  electrical   13 of 13 items passed, 2746 s
   PASS  parasitics   3 of 3 items passed, 2748 s
   PASS  slack        36 of 36 items passed, 2754 s
   PASS  corners      11 of 11 items passed, 2754 s
   PASS  coverage     3 of 3 items passed, 2832 s
   PASS  bench        14 of 14 items passed, 3387 s
   PASS  macros       7 of 7 items passed, 3944 s
   PASS  power        3 of 3 items passed, 4018 s
   PASS  routing      6 of 6 items passed, 4815 s
   PASS  ir           2 of 2 items passed, 5000 s
   PASS  gatesim      22 of 22 items passed, 5849 s
   PASS  exceptions   3 of 3 items passed, 5850 s
   PASS  constrained  19 of 19 items passed, 5852 s
   PASS  clocks       10 of 10 items passed, 5852 s
   PASS  sdc          20 of 20 items passed, 5853 s
   PASS  drc          3 of 3 items passed, 6784 s
   PASS  mutants      2 of 2 items passed, 6964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 224 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Slack by mode and corner, ns (report.json)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0495
     - +0.1743
     - +0.2402
     - +0.0228
     - +0.0160
     - +0.0102
   * - shift
     - +5.4285
     - +5.5867
     - +5.6659
     - +0.0228
     - +0.0160
     - +0.0102

No endpoint has negative slack in any mode or corner, so every TNS is 0.

.. code-block:: text

   clocks   slew/func/TT  41.787 ps (at most 60), u_receive.r1_op[69]$_DFFE_PP_/CLK; 0 of 16999 pins over
   clocks   port_skew/func/SS/clk  0.013744 ns (at most 0.05333), u_send_engine.u_pipe.context_open[296]$_SDFFE_PP0P_/CLK at 0.194, mean 0.2077; 0 of 2194 port registers over
   clocks   port_skew/func/TT/clk  0.01026 ns (at most 0.05333), u_send_engine.u_pipe.forward_data[9]$_DFFE_PP_/CLK at 0.1439, mean 0.1542; 0 of 2194 port registers over
   clocks   port_skew/func/FF/clk  0.0097421 ns (at most 0.05333), u_ingress.u_port.out_data[71]$_DFFE_PP_/CLK at 0.1345, mean 0.1247; 0 of 2194 port registers over
   power    total  77.05 mW on the run test=workload, mode func, corner TT
   power    note: activity comes from a run without cell delays, so glitch power is left out
   power    note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ir       drop/VDD  0.77243 % (at most 3), 5.41 mV at u_receive.r5_state[80]$_DFF_P_ (103.761, 41.31)
   ir       drop/VSS  1.0914 % (at most 3), 7.64 mV at u_receive.rc_bank0_half1.u_macro (68.116, 18.72)
   ir       note: static, with ideal supplies: VDD at the 139 points of power.sources; VSS at the 139 points of power.sources
   size     cells  66587 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   coverage lines  100 % (at least 90), 1035 of 1035 covered
   coverage branches  99.538 % (at least 90), 431 of 433 covered; not rtl/rpe_grant_arbiter.sv:253 (cond_else), rtl/rpe_put_segmenter.sv:502 (cond_then)
   mutants  all  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see build/signoff/rpe/mutants/mutants.csv
   mutants  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent); see build/signoff/rpe/mutants/mutants.csv
   mutants  note: survivor 1 (all): rtl/rpe_sram_128x64.sv:38: u_send_engine.u_pipe.u_sc_bank0_half0.u_write_gate.enable stuck at 1 at pin wen_in of u_send_engine.u_pip
   mutants  note: survivor 26 (all): rtl/rpe_put_segmenter.sv:421: '~(fill_window[24:1] > PUT_BYTES)' stuck at 0, in the logic of u_send_engine.u_segmenter.head_single
   mutants  note: survivor 93 (control): rtl/rpe_receive_pipe.sv:349: u_receive.r3_early_known stuck at 1
   mutants  note: survivor 96 (control): rtl/rpe_put_segmenter.sv:417: u_send_engine.u_segmenter.fill_onehot[8] inverted as the condition of 'end else if (fill_onehot[s
   goals    bench_ingress_rate_pct  100 (at least 100)
   goals    bench_put_rate_pct  100 (at least 100)
   goals    bench_grant_latency_cycles  9 (at most 12)
   goals    bench_rts_cts_latency_cycles  7 (at most 10)
   goals    die_area_um2  42107 (at most 42107)
   rebuilt  views/rpe.lef  equals build/rpe/views/rpe.lef
   rebuilt  views/rpe_fast.lib  0 entries differ from build/rpe/views/rpe_fast.lib
   rebuilt  views/rpe_slow.lib  0 entries differ from build/rpe/views/rpe_slow.lib
   rebuilt  views/rpe_func.sdc  equals build/rpe/views/rpe_func.sdc
   rebuilt  views/rpe_shift.sdc  equals build/rpe/views/rpe_shift.sdc
   lock     files  0 of 1 locked files are missing or changed
   lock     limits  0 locked limits files of this name are not included
   figure   clock_latency_ns 0.20773566903935525
   figure   clock_skew_ns 0.03684000000000001
   figure   logic_cells 66587
   figure   registers 16999
   figure   die_area_um2 42107.04
   figure   utilisation_pct 47.06193896794367
   figure   cell_area_um2 13166.60022

Synthesis gave 66,587 logic cells (16,999 registers), and the die is the
frozen 205.20 x 205.20 um box, 42,107.04 um2, within the locked goal of
42,107.1. Two branches stay uncovered: ``rpe_grant_arbiter.sv:253``, where the
pointer slot empties while a fill-in is charged, and
``rpe_put_segmenter.sv:502``. The mutant survivors are the two judged
equivalent in R008 and the two of the crowded read-ahead that R012 leaves
open (lines 417 and 421 after f346f5a).

Hold before and after
---------------------

.. list-table:: Worst hold, ps, both modes alike
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
   * - R008, repairs aimed at 5 ps, no ECO
     - +13.8
     - +9.0
     - +3.5
   * - R013, repairs aimed at 10 ps, ECO on the extracted routes
     - +22.8
     - +16.0
     - +10.2

The worst hold endpoint at FF is still a write data pin of a grant-queue
SRAM in the street, now +10.2 ps. In the flow's own extraction the eco
stage took fast-corner hold from +8.3 to +10.8 ps with 1,459 buffers
(116.0 um2) and moved setup at SS by 0.1 ps (+43.2 to +43.1 ps). Over all stages
the flow inserted 9,506 hold buffers, against 7,398 in R008. Setup at SS
at sign-off reads +49.5 ps against +47.5 in R008.

Routing
-------

Detailed routing and the eco stage each end with the router's own count of
392 markers, every one a pin of ``cmd_in`` or ``cpl_out`` against the notch,
which the router counts as an obstruction (run R011 gives their rule and
geometry), and with 0 markers on wires, which both stages now check:

.. code-block:: text

   detail_route: [WARNING DRT-9950] 392 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cmd_in_data[0]). No wire mends
   detail_route: Router's check without fixed pairs: 0 markers, report build/rpe/detail_route/drc_wires.rpt
   eco: [WARNING DRT-9950] 392 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cmd_in_data[0]). No wire mends
   eco: Router's check without fixed pairs: 0 markers, report build/rpe/eco/drc_wires.rpt

The sign-off's routing check counts no violation and no short. Its DRC ran
the kit's deck on 89 of the die's 441 windows, drawn by the sign-off, and
found no marker outside the 13 rules that stock blocks break too.
Of those windows, one (window 77, x 115.3 to 129.0 um, y 106.7 to 118.0 um)
covers the inner corner of the notch, with the first 5.7 um of its west edge,
where the lowest ``cmd_in`` pins sit, and the first 5.9 um of its south edge;
no other window reaches a notch edge.

Own checks
----------

.. code-block:: text

   xcheck             xcheck: PASS, no control output unknown after reset
   check-floorplan    PASS outline: 205.20 x 205.20 um, notch 0.400 W x 0.453 H, as frozen
   check-floorplan    PASS utilization: 54.2% of 32729 um2 (start 52%, ceiling 60%)
   check-floorplan    PASS slvt share: 10.9% of 75377 standard cells (limit 35%), LVT 67143, RVT 0, SLVT 8234
   check-floorplan    PASS pin sides: 0 signal pins off their edge
   check-floorplan    PASS scan: 16999 scan flops, 0 plain flops, 12 chains of 1416-1417 flops, 0 broken, 0 flops off the chains
   check-floorplan    12 passed, 0 failed
   check-routed       PASS outline: 205.20 x 205.20 um, notch 0.400 W x 0.453 H, as frozen
   check-routed       PASS utilization: 57.4% of 32729 um2 (start 52%, ceiling 60%)
   check-routed       PASS slvt share: 1.8% of 85802 standard cells (limit 35%), LVT 84267, RVT 0, SLVT 1535
   check-routed       PASS pin sides: 0 signal pins off their edge
   check-routed       PASS routed layers: signal 86143 nets on M1 to M7, clock 1021 nets on M1 to M7, supply 2 nets on M1 to M7, 0 nets above M7
   check-routed       PASS scan: 16999 scan flops, 0 plain flops, 12 chains of 1416-1417 flops, 0 broken, 0 flops off the chains
   check-routed       13 passed, 0 failed
   scan-shift         chain 0 to chain 11 PASS, lengths 1416 and 1417, scan_out known after every shift, 0 errors
   check-bus-stations check_bus_stations: PASS (8 buses, 7 stations)
   check-abstract     PASS outline: CLASS BLOCK, SIZE 205.20 x 205.20 um at origin (0, 0), frozen box 205.20 x 205.20 um, routed die is the L with its corner at (123.12, 11
   check-abstract     PASS obstructions: 34 rectangles, 0 outside the L, layers above M7: none, routing layers not covering the L: none
   check-abstract     PASS pin sides: 0 signal pins off their edge
   check-abstract     6 passed, 0 failed
   check-timing-model PASS slow: 196 arcs of 71 ports compared at clock slew 20 ps, input slew 20 ps, load 10 fF, 88 unreached in both, 0 off by more than 3.0 ps or missing
   check-timing-model PASS fast: 196 arcs of 71 ports compared at clock slew 20 ps, input slew 20 ps, load 10 fF, 88 unreached in both, 0 off by more than 3.0 ps or missing
   check-timing-model 2 corners passed, 0 failed
   wire-delay         all: 49 paths, median 1.160 ps/um, 0.223 to 1.475, total 5596.6 ps over 5265.7 um is 1.063 ps/um
   wire-delay         all: 49 paths, median 1.121 ps/um, 0.609 to 1.565, total 6093.4 ps over 5265.7 um is 1.157 ps/um
   wire-delay         all: 44 paths, median 1.024 ps/um, 0.532 to 1.275, total 4287.2 ps over 4713.9 um is 0.909 ps/um
   wire-delay         all: 44 paths, median 1.014 ps/um, 0.470 to 1.224, total 4350.1 ps over 4713.9 um is 0.923 ps/um

Records
-------

``runs/signoff.csv`` holds the main figures of this run as ``--record``
wrote them in the clone. The committed views equal the views of this rebuild
(rebuilt, 5 of 5), and ``doc/pin_table.rst`` and the bus plan's tables equal
what this run's ``make pin-table`` and ``make bus-slack`` wrote.

Not checked
-----------

The sign-off's DRC covers a sample of windows, not the whole die. Power, IR
and every path through an SRAM rest on the SRAM's abstract, typical-only
model and are estimates. The abstract was checked against the plan and the
routed design but not placed in a top level, and hold was not timed flat
with the NIC top.
