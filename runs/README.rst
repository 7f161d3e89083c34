Runs
====

Each row is one run of the flow or of the sign-off that decided something. A
record of the run, with the report lines behind its figures, stands beside
this table. Slacks are at the slow corner in ps. Area is standard-cell area
in um2, macros aside.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 10 10 10 8 8 8 8

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - R001
     - a4d08c2
     - synthesis, SLOTS=64
     - -101
     - n/a
     - n/a
     - n/a
     - n/a
     - 74,962
     - 12,170
   * - R002
     - a4d08c2
     - synthesis, SLOTS=32
     - -83
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,342
     - 9,001
   * - R003
     - 7ad30a1
     - detailed placement, SLOTS=32
     - -58.6
     - -58.6
     - not run
     - n/a
     - n/a
     - 57,342 + repair
     - 10,834
   * - R004
     - ab9e743
     - detailed route, GDS, whole sign-off
     - +72.2
     - 0
     - +3.7 (FF)
     - 19 tracks on 18 edges
     - 0
     - 70,069
     - 11,309
   * - R005
     - e7022db
     - detailed route, GDS, whole sign-off
     - +58.9
     - 0
     - +5.5 (FF)
     - not recorded
     - see record
     - 57,231 at synthesis
     - n/a
   * - R006
     - bb11392
     - mutant campaign alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R007
     - 2fdee15 to 4a8a98d
     - placement and routing of each RTL step, working build
     - -17.5 placed (4a8a98d)
     - -18.0 placed
     - not run
     - 0 (a3fcfea)
     - not run
     - 64,039 at synthesis
     - 15,523 at synthesis
   * - R008
     - a3fcfea
     - clean checkout, GDS, whole sign-off, own checks
     - -8.3 placed, +47.5 signed off
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 64,039 at synthesis
     - 12,752 placed and routed
   * - R009
     - c9d6f30
     - power and IR alone on the R008 build, generated feed points
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R010
     - 5672a17
     - whole sign-off on the R008 build, SIGNOFF PASS
     - +47.5
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 64,039 at synthesis
     - 12,752 placed and routed
   * - R011
     - 182c0cd to c2814ed
     - flow to views, working build: hold ECO, corner stations, no full adders
     - +59.0 routed (flow)
     - 0
     - +11.1 (FF, flow)
     - 0
     - 392 router (pins at the notch), 0 on wires
     - 65,544 at synthesis
     - n/a
   * - R012
     - 1ed122b to f346f5a
     - bench: fairness bound, fill-in, crowded read-ahead, counters, survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R013
     - 5a264a3
     - clean checkout beside the locked limits, GDS, whole sign-off with --record, own checks: SIGNOFF PASS
     - +49.5 signed off
     - 0
     - +10.2 (FF)
     - 0
     - 0 (sign-off); router 392 at the notch pins, 0 on wires
     - 66,587 at synthesis
     - 13,167 placed and routed
   * - R014
     - 5a264a3 (build of R013)
     - release run, ``signoff run --release`` on the R013 build
     - +49.5 signed off
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 66,587 at synthesis
     - 13,167 placed and routed
   * - R015
     - 94bab69
     - bench's whole-visit checks; clean checkout beside the locked limits, GDS, whole sign-off with --record, own checks: SIGNOFF PASS, mutants 29 of 30 and 19 of 20
     - +49.5 signed off
     - 0
     - +10.2 (FF)
     - 0
     - 0 (sign-off); router 392 at the notch pins, 0 on wires
     - 66,587 at synthesis
     - 13,167 placed and routed
   * - R016
     - 647f7fb
     - trial ECO of engineering change 1 (CMD_ERRORS and the deficit fix) on release 1.0's final database, to views; equivalence with the patched RTL
     - +43.1 (flow)
     - 0
     - +10.7 (FF, flow)
     - 0
     - 0 on wires; router 392 at the notch pins
     - 223 added, 0 moved
     - n/a
   * - R017
     - f066547
     - the ECO's patched bench on release 1.0's RTL: 7 of 12 runs fail, each on a test of the change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R018
     - eea514a
     - whole sign-off of rpe_eco1 on the R016 build, with --record: SIGNOFF PASS, 31 passed; mutants 29 of 30 and 18 of 20
     - +50.1 signed off
     - 0
     - +10.1 (FF)
     - 0
     - 0 (sign-off); router 392 at the notch pins, 0 on wires
     - 67,466 at synthesis
     - 13,194 placed and routed
   * - R019
     - 09d49bf
     - release 1.1: clean checkout beside the locked limits, both releases to GDS and views, sign-off of rpe and of rpe_eco1 with --release, own checks of both
     - +50.1 signed off
     - 0
     - +10.1 (FF)
     - 0
     - 0 (sign-off); router 392 at the notch pins, 0 on wires
     - 67,466 at synthesis
     - 13,194 placed and routed
   * - R020
     - c7c6f7f
     - the ECO's bench against the sign-off's mutated RTL: a stronger stash_park_sweep fails with mutant 94 and passes without it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R021
     - 2d1ae9e
     - 1,000 MHz grade, trial: release 1.1's flow at 1.000 ns through placement, carried on to views; sign-off's slack, electrical and clocks checks
     - -89.8 placed; +17.5 signed off
     - -2650.7 placed; 0
     - +9.7 (FF)
     - 1 track on 1 M2 edge at global route, 0 routed
     - not run
     - 67,265 at synthesis
     - not measured
   * - R022
     - 68e9ebc
     - grade, closure run 1 (skew bound 20 ps, setup repair aim +20 ps) and its first whole sign-off with --record: fails design, electrical and the IR goal
     - +54.5 signed off
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 67,265 at synthesis
     - 13,507 placed and routed
   * - R023
     - 6bd0bec
     - grade, closure run 2 (release 1.0's skew bound, kept port drivers, M5 straps at 2.7 um) to views; sign-off's power and ir checks
     - +39.9 in the flow
     - 0
     - +11.2 (FF, flow)
     - 0
     - not run
     - 67,265 at synthesis
     - not measured
   * - R024
     - 37586d4
     - clean-checkout make signoff of all three configurations, stopped with the machine during the sign-offs; no verdict, no record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R025
     - b23c530, then 9f767e8
     - grade, closure run 3 (the SRAMs' own feed): 14 builds judged at global routing, two carried on to views with sign-off's power and ir checks
     - +62.8 in the flow (c9x)
     - 0
     - +10.8 (FF, flow)
     - 1 to 137 tracks at global route in every build; c9: 2 tracks, 0 routed
     - not run
     - 67,265 at synthesis
     - not measured
   * - R026
     - aafb65c
     - clean-checkout make signoff of rpe, rpe_eco1 and rpe_1ghz (release 1.2), the grade with --record: SIGNOFF PASS for all three, 50 of 50 make steps
     - rpe_1ghz +66.4; rpe_eco1 +50.1; rpe +49.5
     - 0
     - rpe_1ghz +10.5 (FF); rpe_eco1 +10.1; rpe +10.2
     - rpe_1ghz 2 tracks at global route, 0 routed; the others 0
     - 0
     - rpe_1ghz 90,719 placed and routed
     - rpe_1ghz 13,608
   * - R027
     - aafb65c
     - release run of rpe_1ghz on R026's build (signoff run --release)
     - +66.4
     - 0
     - +10.5 (FF)
     - as R026
     - 0
     - as R026
     - as R026
   * - R028
     - b2c68b1
     - mutant survivors 1 and 93 against the unmutated RTL with the equivalence tool, on their units with a cycle model of the SRAM: mutant 1 proved in functional mode, mutant 93 undecided
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R029
     - 39804b4 (fbfd86b with the class report's SLVT count changed)
     - SLVT share by both counts on copies of R026's placed and final databases; the clock tree and global routing stages again on a copy of R026's placement at setup margins 0 and +20 ps
     - +21.5 after global routing at margin 0 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - R026's final: 90,719 standard cells, 16.5% SLVT by both counts (placed 17.2%); 2.8% after global routing at margin 0
     - n/a
   * - R030
     - f67a05d
     - base, three attempts at the cause of the bank-gap overflow, six builds judged at the last global route
     - -16.5 to -207.0 at placement
     - n/a
     - n/a
     - a0 (spares only) 2 tracks; attempts 5, 5 and 12 to 58 tracks
     - not run
     - n/a
     - n/a
   * - R031
     - 02d7037
     - base, first build to views, own checks and whole sign-off: SIGNOFF FAIL on record alone (no rows yet); the base's faults with --only faults, 15 of 15
     - +48.7
     - 0
     - +10.1 (FF)
     - 2 tracks at global route, 0 routed
     - 0
     - 90,241 routed, 906 of them spares
     - 13,624
   * - R032
     - 455ac47
     - clean-checkout make signoff of the four configurations, stopped with the machine during the sign-offs; no verdict, no record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R033
     - d80d832 and the rehearsal's files (committed as eef7b8b)
     - rehearsal of a metal-only change on R031's base: 0 cells added, removed, moved or resized, 276 nets rerouted; scratch sign-off frozen, equiv, rtl and slack passed
     - +28.9
     - 0
     - +10.1 (FF)
     - n/a
     - not run
     - as R031
     - as R031
   * - R034
     - 23997b5
     - clean-checkout make signoff of the four configurations with the base's --record, stopped with the machine while rpe and rpe_eco1 signed off: SIGNOFF PASS for rpe_spares (19 figures written, committed as 1352fb4) and rpe_1ghz, no verdict for the others
     - +48.7
     - 0
     - +10.1 (FF)
     - 2 tracks at global route, 0 routed
     - 0
     - 90,241 routed, 906 of them spares
     - 13,624
   * - R035
     - 1352fb4
     - clean-checkout make signoff: SIGNOFF PASS for rpe, rpe_eco1, rpe_1ghz and rpe_spares, record checks against R015, R018, R026 and R034; 69 of 69 make steps
     - +48.7 (base)
     - 0
     - +10.1 (FF)
     - 2 tracks at global route, 0 routed
     - 0
     - 90,241 routed, 906 of them spares
     - 13,624
   * - R036
     - 1352fb4
     - release run of rpe_spares on R035's build: SIGNOFF PASS rpe_spares, 32 passed, record check 21 of 21 against R034
     - +48.7
     - 0
     - +10.1 (FF)
     - as R035
     - 0
     - as R035
     - as R035
   * - R037
     - b6f7d84
     - early sign-off of the base's placed DEF (SIGNOFF PARTIAL, 5 passed) and placed-netlist equivalence; the goal's planted fault (no taps) failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R035
     - as R035
   * - R038
     - ec96b6d to 1230b5d
     - engineering change 2, first layouts (early RTL) and two trial sign-offs, working checkout: SIGNOFF FAIL (electrical, faults, record), then electrical passed
     - +52.1
     - 0
     - +7.4 (FF)
     - 0 at global route
     - 0
     - 92,000 to 93,800 routed
     - n/a
   * - R039
     - 9c3eba1, af3e07d
     - engineering change 2, final RTL: bench 12 of 12, stress sets 7 of 11 over B, layout in the base's outline, working sign-off
     - +48.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 92,261 routed, 893 of them spares
     - 13,979 (sign-off)
   * - R040
     - ebcb379 (R039's RTL)
     - engineering change 2, scan chains ordered by clock leaf and grid spares moved in the stations' region; working sign-off 29 passed (rebuilt failed on views not yet committed)
     - +48.1 (flow)
     - 0
     - +11.3 (FF, flow)
     - 0
     - 0
     - 89,353 routed
     - n/a
   * - R041
     - working copy, 3de02ff's RTL with five vectors into the arbiter
     - engineering change 2, DRR mends and the stress test; global route stopped at 38 tracks of overflow, two trials at 7 and 3 tracks
     - n/a
     - n/a
     - n/a
     - 38
     - n/a
     - 71,769 logic cells (synthesis)
     - 11,038 (synthesis)
   * - R042
     - 3de02ff
     - engineering change 2, three vectors into the arbiter: layout with no overflow, 59.4% routed utilization, 116 spare groups, own checks passed
     - +44.3 (flow)
     - 0
     - +10.5 (FF, flow)
     - 0
     - not run
     - 87,808 routed, 932 of them spares
     - n/a
   * - R043
     - 877e95d
     - engineering change 2, working sign-off with --record: SIGNOFF PASS rpe_eco2, 31 passed, 76 figures written; faults 15 of 15
     - +52.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 87,808 routed, 932 of them spares
     - 13,807 (sign-off)
   * - R045
     - c486a8b
     - engineering change 2, bench test ec2_drr_fewest_first in Verilator: 604,388 and 468,700 bytes against 187,670 (release 1.3: 123,958 and 249,738); four scratch mends, none within B
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R046
     - (this commit)
     - engineering change 2, ec2_drr_fewest_first judged on full queues, in Verilator: 339,210 and 380,319 bytes against 187,670 alone (release 1.3: 123,958 and 271,960); scratch mends 5 and 6 each fail about half of six drr runs (seeds); scratch mend 7, windows given back to the ring, passes the whole bench at its seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R047
     - (this commit)
     - engineering change 2: new test ec2_drr_twenty_four fails on the change (164,249 against 159,094 in the drr run) and release 1.3 (534,724 alone); mend 7 laid out once: routed utilization 63.0% against the ceiling of 60%, setup -59 ps at SS; a leaner eighth mend passes the whole bench (four-state) with synthesized area 16,950 um2 against 16,522
     - -59 (mend 7, routed views)
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,619 routed (63.0%)
     - n/a
   * - R048
     - 9493d36 (clean clone), 4cbd117
     - engineering change 2's coverage check: the drr run fails there as in the bench check; clean-checkout make signoff of the five configurations: rpe, rpe_1ghz and rpe_spares SIGNOFF PASS, rpe_eco2 SIGNOFF FAIL on record:measured (44 figures of the failed drr run), with bench, coverage, mutants and gatesim open; at 4cbd117 the change's sign-off has record open too, and one planted fault lost to a stale patched copy, caught (15 of 15) with the copy renewed
     - +52.6 (rpe_eco2)
     - 0
     - +8.3 (FF, rpe_eco2)
     - n/a
     - 0
     - 87,808 routed (rpe_eco2)
     - 13,807 (sign-off, rpe_eco2)
   * - R049
     - 833d17f
     - engineering change 2's read-ahead mended: sets A to D, the stress and one-put visit tests within B at every seed run, set E (new test ec2_drr_quantum_writes) over B in 3 of 56 runs, the whole bench passes at its seeds in Verilator and the four-state simulator; the mended RTL laid out twice: routed utilization 60.5% (-9.5 ps at SS) and 60.3% (+36.7 ps at SS, hold +11.1 ps at FF, timing models) against the ceiling of 60%
     - +36.7 (timing model, SS)
     - n/a
     - +11.1 (FF)
     - n/a
     - 0 (router)
     - 91,777 routed
     - 19,736 routed (60.3%)
   * - R050
     - 24d39fd
     - engineering change 2 with no idle put edge, fill-ins on credit of up to two puts, kept deficits and a trimmed completion lane, synthesized at high effort: every DRR set within B at every seed run at 32 slots and set E at 96, laid out at 59.97% routed utilization, whole sign-off with --record SIGNOFF PASS
     - +53.2
     - 0
     - +9.8 (FF)
     - 0 (last global route)
     - 0
     - 90,453 routed
     - 14,008 (sign-off), 19,626 routed with macros (59.97%)

Synthesis slacks are the synthesis tool's own report with ideal clocks and
wires estimated by fan-out. Placement slacks use wires estimated from the
placement, with ideal clocks and no hold repair. The routed slacks of R004,
R005 and R008 are the sign-off's, on extracted parasitics with propagated
clocks, and their DRC is the sign-off's count; so are R013's, R015's,
R022's, R026's, R031's, R034's, R035's, R039's, R043's, R048's and R050's. R007 gives placed slacks of the working build only.

``signoff.csv`` holds the main figures of ``rpe`` as R015 wrote them (the
same as R013's, since every recorded figure repeated), those of
``rpe_eco1`` as R018 wrote them, those of ``rpe_1ghz`` as R026 wrote
them, those of ``rpe_spares`` as R034 wrote them, and those of ``rpe_eco2`` as R050
wrote them. The sign-off's record check compares later
whole runs and release runs of each configuration with them.
