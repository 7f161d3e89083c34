R015: whole visits catch the last two survivors; clean-checkout sign-off
=========================================================================

R015 has two parts. The bench work of commit 94bab69 adds a check at
``put_out`` that catches the two mutant survivors that R012 and R013 left
open, and ``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=12`` then
rebuilt commit 94bab69 in a fresh clone placed beside the team's checkout,
with an empty home folder and an empty build folder. The RTL, the
constraints and the flow are those of R013 (5a264a3); only the bench, the
plan's text and the records changed.

Whole visits
------------

The read-ahead of the prefetch buffer exists so that a slot finds the
windows of its next visit loaded when the visit starts (``doc/plan.rst``,
pipelines). For a message of one-put windows whose next windows wait in its
queue, the visit then reaches ``put_out`` as one run of quantum / 4096 puts.
The interface leaves the order of puts between messages free, so the plan
states this as a property of this implementation. When the read-ahead falls
short, the arbiter keeps the visit open and gives the lost cycles to other
slots as fill-in puts (906621b), so neither the shares nor the put rate show
it; the runs of puts at the port do.

The bench now records each run of consecutive puts of one message at
``put_out`` and judges the runs of the watched messages; a run cut by the
start or end of the watch is not judged.

* ``sr5_drr_crowded`` judges the one-put messages in slots 8 and 25 of both
  of its points (quanta 16384 and 28672) while the bench keeps every queue
  topped up: runs of 4 and of 7 puts.
* ``sr5_drr_preloaded`` (new) opens the same 26 messages, fills the queues of
  the two one-put messages (17 windows each) while puts are held, gives each
  four-put message a second window, and then releases ``put_out`` at 30%
  while it tops up only the four-put messages. The write-back path then
  carries only windows of four puts while the two slots read ahead. Each of
  their first four visits must be one run of 4 puts.

Each survivor was put into a scratch copy of the RTL exactly as the
sign-off's mutants check describes it, and the drr run was run in Verilator
on the real RTL and on each copy:

.. list-table:: Runs of puts at put_out, drr run (Verilator)
   :header-rows: 1

   * - RTL
     - ``sr5_drr_crowded``, slots 8 / 25 at quantum 16384
     - ``sr5_drr_crowded``, slots 8 / 25 at quantum 28672
     - ``sr5_drr_preloaded``, slots 8 / 25
     - Verdict
   * - real (94bab69)
     - 0 of 33 / 0 of 32 visits split
     - 0 of 26 / 0 of 26 split
     - 4 4 4 4 1 / 4 4 4 4 1
     - BENCH PASS
   * - line 421, ``~(fill_window[24:1] > PUT_BYTES)`` stuck at 0 (mutant 26)
     - 4 of 35 / 2 of 34 split (runs of 3 and 5)
     - 4 of 29 / 7 of 29 split (runs of 1 to 10)
     - 4 4 4 4 1 / 4 4 4 4 1
     - BENCH FAIL in ``sr5_drr_crowded``
   * - line 417, ``fill_onehot[8]`` inverted in the logic of ``head_fourth`` (mutant 96)
     - 0 of 33 / 0 of 32 split
     - 0 of 26 / 0 of 26 split
     - 4 2 2 2 6 1 / 4 4 4 4 1 (4 of 5 split in slot 8)
     - BENCH FAIL in ``sr5_drr_preloaded``

Under mutant 26 a head filled over the fill bus loses its one-put flag, so a
waiting slot in a crowded buffer reads two windows ahead where its visit
needs three or six. Under mutant 96 slot 8's four-put flag follows whatever
window is on the fill bus in every cycle that the slot is neither granted
nor filled. In ``sr5_drr_crowded`` the bench writes mostly one-put windows,
so the flag stays low and slot 8 reads ahead as it should; in
``sr5_drr_preloaded`` the fill bus carries only four-put windows, the flag
stays high, and slot 8 reads one window at a time.

The four-state simulator passes all 11 runs with the new checks, as
Verilator does (``make sim``). The sign-off's mutants check on the working
tree of 94bab69 (``--only bench,mutants,coverage``) then read:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 904 s
           note: survivor 1 (all): rtl/rpe_sram_128x64.sv:38: u_send_engine.u_pipe.u_sc_bank0_half0.u_write_gate.enable stuck at 1 at pin wen_in of u_send_engine.u_pipe.u_sc_bank0_half0.u_macro
           note: survivor 93 (control): rtl/rpe_receive_pipe.sv:349: u_receive.r3_early_known stuck at 1
   26,all,caught,test=drr,"rtl/rpe_put_segmenter.sv:421: '~(fill_window[24:1] > PUT_BYTES)' stuck at 0, ..."
   96,control,caught,test=drr,"rtl/rpe_put_segmenter.sv:417: u_send_engine.u_segmenter.fill_onehot[8] inverted as the condition of ..."

So all four survivors of R008 in ``rpe_put_segmenter.sv`` are caught: lines
214 and 640 by ``fill_meets_load`` and ``stash_park_sweep`` (R012), lines 417
and 421 by the drr run. The two that survive are the ones that R008 judged
equivalent (a write gate of an SRAM's idle cycles, and ``r3_early_known``).

Credit balance at its top
-------------------------

R012 and the README listed the credit balance's stop at 4,294,967,295 as not
driven. That was wrong: ``receive_windows`` and ``sr3_credit`` both add credit
past the top (``sr3_credit`` gives 0xFFFF_FFF0 and then 0x20, and asks 0x100
next). A scratch copy of ``rpe_receive_update.sv`` that wraps instead of
stopping fails both tests in Verilator ("cts_out showed ... window 16 ... but
expected ... window 256"), and the real RTL passes them.

Clean-checkout sign-off
-----------------------

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=12`` ran in a fresh
clone of commit 94bab69 beside the team's checkout, with an empty home folder
and an empty build folder. A first attempt in the same clone was cut off by
the machine's shutdown during the sign-off and left no record; the run below
started again from an empty build. It rebuilt synthesis, the flow to GDS
(with the hold ECO stage) and the hand-off views, ran the whole sign-off in
both modes at every corner, and then the project's own checks, in 72 minutes
(63 in the sign-off).

.. code-block:: text

   PASS signoff-targets           8 s
   PASS signoff-clean             0 s
   PASS synth                    24 s
   PASS place                    45 s
   PASS route                   149 s
   PASS gds                     132 s
   PASS views                    38 s
   PASS signoff-run            3789 s
   PASS xcheck                    1 s
   PASS check-floorplan           7 s
   PASS check-routed             51 s
   PASS scan-shift               24 s
   PASS check-bus-stations        1 s
   PASS bus-slack                18 s
   PASS check-abstract            5 s
   PASS check-timing-model       16 s
   PASS wire-delay               23 s
   PASS pin-table                 2 s
   total 4333 s
   18 passed, 0 failed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  bench        14 of 14 items passed, 836 s
   PASS  coverage     3 of 3 items passed, 913 s
   PASS  electrical   13 of 13 items passed, 950 s
   PASS  parasitics   3 of 3 items passed, 953 s
   PASS  corners      11 of 11 items passed, 959 s
   PASS  slack        36 of 36 items passed, 960 s
   PASS  crossings    2 of 2 items passed, 1031 s
   PASS  grid         7 of 7 items passed, 1232 s
   PASS  power        3 of 3 items passed, 1502 s
   PASS  macros       7 of 7 items passed, 1531 s
   PASS  rtl          7 of 7 items passed, 1678 s
           note: not a full proof: 1 of 54538 compare points rest on 20000 random cycles (u_send_engine.u_segmenter.crowded)
   PASS  gatesim      22 of 22 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 2056 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
           note: 43014 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 2131 s
   PASS  mutants      2 of 2 items passed, 2180 s
           note: survivor 1 (all): rtl/rpe_sram_128x64.sv:38: u_send_engine.u_pipe.u_sc_bank0_half0.u_write_gate.enable stuck at 1 at pin wen_in of u_send_engine.u_pipe.u_sc_bank0_half0.u_macro
           note: survivor 93 (control): rtl/rpe_receive_pipe.sv:349: u_receive.r3_early_known stuck at 1
   PASS  exceptions   3 of 3 items passed, 3619 s
   PASS  constrained  19 of 19 items passed, 3620 s
   PASS  clocks       10 of 10 items passed, 3620 s
   PASS  sdc          20 of 20 items passed, 3622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 142 s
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
The worst setup path at SS ends at ``u_cts_egress.port_data[52]`` from the
input ``cts_out_ready``; the worst hold path at FF is the write data of a
grant-queue SRAM (``u_gq_ram0``, ``wdata_in[11]``), and at SS and TT a scan
input in the completion station.

.. code-block:: text

   clocks   slew/func/TT  41.787 ps (at most 60), u_receive.r1_op[69]$_DFFE_PP_/CLK; 0 of 16999 pins over
   clocks   port_skew/func/SS/clk  0.013744 ns (at most 0.05333), u_send_engine.u_pipe.context_open[296]$_SDFFE_PP0P_/CLK at 0.194, mean 0.2077; 0 of 2194 port registers over
   clocks   port_skew/func/TT/clk  0.01026 ns (at most 0.05333), u_send_engine.u_pipe.forward_data[9]$_DFFE_PP_/CLK at 0.1439, mean 0.1542; 0 of 2194 port registers over
   clocks   port_skew/func/FF/clk  0.0097421 ns (at most 0.05333), u_ingress.u_port.out_data[71]$_DFFE_PP_/CLK at 0.1345, mean 0.1247; 0 of 2194 port registers over
   power    total  77.05 mW on the run test=workload, mode func, corner TT
   ir       drop/VDD  0.77243 % (at most 3), 5.41 mV at u_receive.r5_state[80]$_DFF_P_ (103.761, 41.31)
   ir       drop/VSS  1.0914 % (at most 3), 7.64 mV at u_receive.rc_bank0_half1.u_macro (68.116, 18.72)
   size     cells  66587 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   coverage lines  100 % (at least 90), 1035 of 1035 covered
   coverage branches  99.538 % (at least 90), 431 of 433 covered; not rtl/rpe_grant_arbiter.sv:253 (cond_else), rtl/rpe_put_segmenter.sv:502 (cond_then)
   mutants  all  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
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

Every figure of the build equals R013's: the RTL, the constraints and the
flow did not change, and the flow repeats exactly with its pinned thread
count. Synthesis gave 66,587 logic cells (16,999 registers); the die is the
frozen 205.20 x 205.20 um box, 42,107.04 um2. What changed is the mutants
check: 29 of 30 and 19 of 20 caught, against 28 and 18 in R013.

The rtl check proves 54,537 of its 54,538 compare points; the one left is the
segmenter's ``crowded`` flag of f346f5a, which it compared over 20,000
random cycles, not by proof. The check passes, and the note is listed under
"Not checked".

Hold before and after
~~~~~~~~~~~~~~~~~~~~~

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
   * - R015, repairs aimed at 10 ps, ECO on the extracted routes
     - +22.8
     - +16.0
     - +10.2

In the flow's own extraction the eco stage took fast-corner hold from +8.3
to +10.8 ps with 1,459 buffers (``ECO: 1459 cells added, 0 cells moved,
116.01 um2 of cell area added``) and moved setup at SS from +43.2 to +43.1
ps. The sign-off reads +10.2 ps hold at FF and +49.5 ps setup at SS. Over all
stages the flow inserted 9,506 hold buffers (the sum of the router's
"Inserted ... hold buffers" lines), against 7,398 in R008.

Routing
~~~~~~~

Detailed routing and the eco stage each end with the router's own count of
392 markers, every one a pin of ``cmd_in`` or ``cpl_out`` against the notch,
which the router counts as an obstruction (run R011 gives the rule and the
geometry), and with 0 markers on wires:

.. code-block:: text

   detail_route: [WARNING DRT-9950] 392 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cmd_in_data[0]). No wire mends them.
   detail_route: Router's check without fixed pairs: 0 markers, report build/rpe/detail_route/drc_wires.rpt
   eco: [WARNING DRT-9950] 392 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cmd_in_data[0]). No wire mends them.
   eco: Router's check without fixed pairs: 0 markers, report build/rpe/eco/drc_wires.rpt

The sign-off's routing check counts 0 rule violations, 0 shorts and 0 open
nets of 87,474. Its DRC ran the kit's deck (258 rules) on 89 of the die's
441 windows and judged no marker; 43,014 markers lie in the 12 rules that
stock blocks break too. The windows were read from the sign-off's window
files (the extent of their cell layers): window 77, x 115.3 to 129.0 um, y
106.6 to 118.0 um, covers the inner corner of the notch at (123.12, 112.32)
with the first 5.7 um of its west edge, where the lowest ``cmd_in`` pins sit,
and the first 5.8 um of its south edge; no other window reaches a notch edge.
These are the windows of R013.

Own checks
~~~~~~~~~~

.. code-block:: text

   xcheck             xcheck: PASS, no control output unknown after reset
   check-floorplan    PASS outline: 205.20 x 205.20 um, notch 0.400 W x 0.453 H, as frozen
   check-floorplan    PASS utilization: 54.2% of 32729 um2 (start 52%, ceiling 60%)
   check-floorplan    PASS slvt share: 10.9% of 75377 standard cells (limit 35%), LVT 67143, RVT 0, SLVT 8234
   check-floorplan    PASS pin sides: 0 signal pins off their edge
   check-floorplan    PASS scan: 16999 scan flops, 0 plain flops, 12 chains of 1416-1417 flops, 0 broken, 0 flops off the chains
   check-floorplan    12 passed, 0 failed
   check-routed       PASS utilization: 57.4% of 32729 um2 (start 52%, ceiling 60%)
   check-routed       PASS slvt share: 1.8% of 85802 standard cells (limit 35%), LVT 84267, RVT 0, SLVT 1535
   check-routed       PASS routed layers: signal 86143 nets on M1 to M7, clock 1021 nets on M1 to M7, supply 2 nets on M1 to M7, 0 nets above M7
   check-routed       13 passed, 0 failed
   scan-shift         chain 0 to chain 11 PASS, lengths 1416 and 1417, scan_out known after every shift, 0 errors
   check-bus-stations check_bus_stations: PASS (8 buses, 7 stations)
   check-abstract     PASS outline: CLASS BLOCK, SIZE 205.20 x 205.20 um at origin (0, 0), frozen box 205.20 x 205.20 um, routed die is the L with its corner at (123.12, 112.32)
   check-abstract     6 passed, 0 failed
   check-timing-model PASS slow: 196 arcs of 71 ports compared at clock slew 20 ps, input slew 20 ps, load 10 fF, 88 unreached in both, 0 off by more than 3.0 ps or missing; largest difference -1.82 ps (rst_n setup fall, model -30.10 ps, block -28.28 ps)
   check-timing-model PASS fast: 196 arcs of 71 ports compared at clock slew 20 ps, input slew 20 ps, load 10 fF, 88 unreached in both, 0 off by more than 3.0 ps or missing; largest difference -1.78 ps (rst_n setup fall, model -24.33 ps, block -22.55 ps)
   wire-delay         all: 49 paths, median 1.160 ps/um, 0.223 to 1.475, total 5596.6 ps over 5265.7 um is 1.063 ps/um
   wire-delay         all: 49 paths, median 1.121 ps/um, 0.609 to 1.565, total 6093.4 ps over 5265.7 um is 1.157 ps/um
   wire-delay         all: 44 paths, median 1.024 ps/um, 0.532 to 1.275, total 4287.2 ps over 4713.9 um is 0.909 ps/um
   wire-delay         all: 44 paths, median 1.014 ps/um, 0.470 to 1.224, total 4350.1 ps over 4713.9 um is 0.923 ps/um

Records
~~~~~~~

``runs/signoff.csv`` is the file that ``--record`` wrote in the clone; it
equals the committed file of R013 byte for byte, since every recorded figure
repeated. The committed views equal the views of this rebuild (rebuilt, 5 of
5), and the clone's ``doc/pin_table.rst`` and bus plan tables, rewritten by
``make pin-table`` and ``make bus-slack``, left its checkout clean.

Not checked
-----------

The whole-visit property is checked for messages of one-put windows in the
two crowded settings above, not for longer windows, other quanta or every
fill level. The sign-off's rtl check compares the segmenter's ``crowded``
flag with the netlist over 20,000 random cycles and not by proof. The
sign-off's DRC covers a sample of windows, not the whole die.
Power, IR and every path through an SRAM rest on the SRAM's abstract,
typical-only model and are estimates. The abstract was checked against the
plan and the routed design but not placed in a top level, and hold was not
timed flat with the NIC top.
