# Gazania-RPE

Gazania-RPE is the rendezvous protocol engine of an 800 Gb/s HPC NIC. It
answers each peer's request to send with a clear to send that grants a window
of a posted receive buffer, and it cuts the windows granted to the NIC's own
sends into put descriptors for the transmit DMA. It is one flat ASAP7 block
at 937.5 MHz with 20 two-port SRAM macros in an L-shaped outline, whose
north-east notch holds the NIC's host-interface controller, a speed grade
of the same block at 1,000 MHz in the same outline and pins, and that grade
with spare cells for metal-only changes, the base that goes to tape-out.

![Routed block](doc/images/routed_spares.png)

The picture shows release 1.3's routed block, the ECO-ready base, wires
coloured by layer and the 906 spare cells in black.

## Releases

**Engineering change 2 on the base, to become release 1.4, is laid out and
signed off with the record of its figures at this commit, and is not yet
released.** Its layout (run R050) routes at 59.97% of the core within the
ceiling of 60%, and its whole sign-off with `--record` ended `SIGNOFF PASS rpe_eco2: 31 passed; not applicable: antenna, levels, record`, writing 91 figures to `runs/signoff.csv`. The
release is the commit at which a clean-checkout `make signoff` signs off all
five configurations, the per-rail IR checks after it pass and the release
run of `rpe_eco2` passes; none of these has run on this RTL.

The change mends three targets that release 1.3 misses on legal traffic.
With one-put messages whose CTS packets fall in one row bank of the send
contexts, the completion requests read the context macros through the port
that the CTS packets use, and the put rate fell to 57.39%; MSG_DONE now
takes the message length that each slot keeps beside its class and tag, and
the completion lane reads no macro. With backlogged messages the read-ahead
left windows in the prefetch buffer for visits a round away, the visit under
way ran dry and carried its deficit, and release 1.3 cut the carry at every
visit, so several sets strayed far over the fairness bound; the visited slot
now reads what its deficit can use, the next slot to be visited reads ahead
for its visit, waiting slots read one window at most, and slots without the
deficit fill in on credit of up to two puts, repaid in later visits. And
while queues drained, the put port idled for a cycle now and then although
other slots held puts (1 idle edge in 13 runs of `ec2_burst_drain` on
release 1.3); the arbiter now holds a visit open only while a fill-in
candidate exists, so the port never idles while a slot has a put
(`doc/plan.rst`, section Engineering change 2). The change is a patch
(`eco/eco2.patch`) on a copy of release 1.1's copy, laid out as a new run of
the base's flow and spare stage in the base's outline, pins and pin order,
synthesized at the synthesis tool's high effort. Its sign-off configuration
is `signoff/rpe_eco2.toml`.

The change's column comes from run R050 (`runs/r050_busy_port_credits.rst`):
the whole sign-off of this commit's layout for timing, area, power and the
workload figures, and the bench in the four-state simulator at the bench's
seed and 8 to 30 further seeds of each test for the put rates and the
fairness. Release 1.3's column gives R035's sign-off for timing, area,
power and the workload, R049's runs for the one-put stream, and R050's runs
of its RTL with the same bench for the bursts and the fairness. Each
fairness figure is the worst distance over the runs against its bound, and
names the number of runs over B where there are any.

| Target | Specification | Change 2 (R050) | Release 1.3 |
|---|---|---|---|
| Put rate, 300 one-put messages on one bank (item 1) | 100% | 100%, 300 puts in 300 cycles | 57.39%, 518 cycles |
| Ingress rate, the same stream | 100% | 100% | 62.11% |
| Put rate, bursts drained one after another (`ec2_burst_drain`, 13 runs) | a put at every edge with bytes remaining | 0 idle edges | 1 idle edge (seed 3) |
| Put and ingress rate, the workload run | 100% | 100%, 100% | 100%, 100% |
| Grant return | at most 12 cycles | 9 | 9 |
| RTS to CTS | at most 10 cycles | 7 | 7 |
| DRR set A, 131071 beside seven of 4096, four-put windows | within B | 6,829 / 42,640 | 581,509 / 244,499; 38 of 38 runs over |
| DRR set B, sixteen backlogged, windows of 7 to 27 puts (`ec2_drr_fewest_first`) | within B | 125,383 / 187,670 | 176,721 / 187,670 |
| DRR set C, as B after other traffic, last puts of 1 or 2 bytes, bursts | within B | 128,836 / 187,670 | 382,044 / 187,670; 38 over |
| DRR set D, twenty-four messages (`ec2_drr_twenty_four`) | within B | 102,941 / 159,094 | 516,406 / 159,094; 38 over |
| DRR set E, ten quantum writes, windows of 0 to 6 puts (`ec2_drr_quantum_writes`, 56 runs) | within B | 130,398 / 182,174 | 1,034,105 / 184,904; 23 over |
| DRR set E, windows of 0 to 24 puts (`ec2_drr_long_windows`, 34 runs, two top-ups) | within B | 128,943 / 181,743 | 388,185 / 193,590; 21 over |
| DRR set E at 96 slots, windows of 0 to 24 puts (80 draws) | within B | 109,212 / 156,537 | 250,390 / 180,103; 22 draws over |
| DRR stress sets of 1 to 9 puts (worst of 11 cases) | within B | 149,214 / 187,670 | 4,665,947 / 244,499 |
| One-put visits (worst of 8 positions) | within B | 127,232 / 176,127 | 974,848 / 176,127 |
| Setup at SS / TT / FF | met at 1000 ps | +53.2 / +153.1 / +201.2 ps | +48.7 / +160.7 / +211.2 ps |
| Hold at SS / TT / FF | +6 ps kept | +24.4 / +15.9 / +9.8 ps | +27.0 / +17.0 / +10.1 ps |
| Scan shift at 100 MHz | met | +5.46 ns setup | +5.43 ns setup |
| Area | about 50,000 cells | 71,441 cells (70,093 logic cells), 16,539.0 um2 synthesized with the macros; 90,453 routed cells | 68,303 cells (67,265 logic cells), 15,854.8 um2; 90,241 |
| Routed utilization | ceiling 60% | 59.97% (the check prints 60.0%) | 58.8% |
| Spare cells | about 900, at most 2% | 932 in 116 groups | 906 in 114 groups |
| Power on the workload at TT (estimate) | not a target | 80.70 mW | 80.95 mW |
| Static IR drop | at most 3% per rail | 0.69% VDD (4.85 mV), 0.98% VSS (6.88 mV) (estimate) | 0.69% VDD, 0.98% VSS |

![Engineering change 2, routed](doc/images/routed_eco2.png)

The picture shows the change's routed block of R050 (`make
eco2-routed-picture`), wires coloured by layer and its 932 spare cells in
black.

Open for the change: its release, which is a clean-checkout `make signoff`
that signs off all five configurations, the per-rail IR checks after it,
and `signoff run signoff/rpe_eco2.toml --release` on that build (the
clean-checkout run at 9493d36 signed off the other four, R048); the
survivors of its mutants check, six of them in the change's arbiter and
read-ahead, which no bench test tells apart yet (R050). Releases 1.0 to 1.3
rebuild as released: the change's synthesis effort, the spare stage's new
searches and the change's settings are its own, and the base rebuilt on this
machine gives its committed fingerprint (R050). The rehearsal of a
metal-only change (`make rehearsal`, `flow/rehearsal_edit.tcl`,
`flow/spare_eco.tcl`, `tests/cases/rehearsal.*`) runs on the base at commit
1352fb4 and is not part of the change's build or of CI.

**Release 1.3 is commit 1352fb4, signed off by runs R035 and R036.** It is
the ECO-ready base that goes to tape-out: release 1.2's grade (release 1.1's
function at 1.000 ns in release 1.0's outline, pins and pin order) with 906
spare cells in 114 groups, 100 of them scan flops in the 12 chains, so that a
fault found after tape-out can be mended in the metal layers alone. A clean
checkout of 1352fb4, placed beside the locked limits, ran `make signoff`
with an empty HOME (run R035, `runs/r035_clean_signoff_1_3.rst`): it rebuilt
release 1.0, release 1.1's ECO, the grade and the base from RTL to GDS, and
signed off the four configurations, two at a time.

```
signoff-runs: rpe_1ghz: SIGNOFF PASS rpe_1ghz: 32 passed; not applicable: antenna, levels
signoff-runs: rpe_spares: SIGNOFF PASS rpe_spares: 32 passed; not applicable: antenna, levels
signoff-runs: rpe: SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels
signoff-runs: rpe_eco1: SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels
```

The lock check applied to all four, the record checks compared each with
its earlier run (R015, R018, R026, and R034 for the base), the rebuilt checks
found every committed view equal, and every make step passed, the own checks
of the four configurations among them (69 of 69). `signoff run
signoff/rpe_spares.toml --release` on that build (run R036,
`runs/r036_release_1_3.rst`) ended `SIGNOFF PASS rpe_spares: 32 passed; not applicable: antenna, levels`, its record check comparing 21 figures with R034's. The base is a setting of
the grade's flow (`flow/settings_spares.tcl`, with the spare stage
`flow/spares.tcl`), so releases 1.0 to 1.2 rebuild exactly. The RTL is
unchanged; the base adds its settings, the spare stage, its views under
`views/rpe_spares/` with the spare map and the fingerprint, its sign-off
configuration (`signoff/rpe_spares.toml`), its own checks and the
rehearsal's scripts. Commit 1352fb4 is the release; the commits after it
change `README.md`, `doc/` and `runs/`.

**Release 1.2 is commit aafb65c, signed off by runs R026 and R027.** It is
the 1,000 MHz speed grade of release 1.1: release 1.1's function (the
patched copy of the RTL that `make` writes) through the whole flow at
1.000 ns, in release 1.0's outline with its pins in the same places and
order, so that the NIC top can take either grade without a change of its
floorplan. A clean checkout of aafb65c, placed beside the locked limits, ran
`make signoff SIGNOFF_PARALLEL=2 GRADE_SIGNOFF_RUN_FLAGS=--record` (run R026,
`runs/r026_clean_signoff_1_2.rst`): it rebuilt release 1.0, release 1.1's
ECO and the grade from RTL to GDS, and signed off the three configurations,
two at once.

```
signoff-runs: rpe_1ghz: SIGNOFF PASS rpe_1ghz: 31 passed; not applicable: antenna, levels, record
signoff-runs: rpe: SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels
signoff-runs: rpe_eco1: SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels
```

The lock check applied to all three, and every make step passed, the own
checks of the three configurations among them (50 of 50). `signoff run
signoff/rpe_1ghz.toml --release` on that build (run R027,
`runs/r027_release_1_2.rst`) ended `SIGNOFF PASS rpe_1ghz: 32 passed; not
applicable: antenna, levels`, its record check comparing 21 figures with
R026's. The grade's flow takes it as a setting (`flow/settings_1ghz.tcl`), and release 1.0's
build repeats exactly: its sign-off's record check passed against R015, and
its rebuilt views equal `views/`. The RTL, the constraints of release 1.0 and
the ECO's files are unchanged; the grade adds its functional SDC
(`constraints/rpe_1ghz_func.sdc`, 1000 ps), its settings and its sign-off
configuration (`signoff/rpe_1ghz.toml`). Commit aafb65c is the release; the
commits after it change `README.md`, `doc/`, `runs/` (with R026's record of
the grade's figures in `runs/signoff.csv`) and `doc/images/`.

**Release 1.1 is commit 09d49bf, signed off by run R019.** A clean checkout
of 09d49bf, placed beside the locked limits, rebuilt release 1.0 from RTL to
GDS, applied the ECO to it and wrote both releases' hand-off views with `make
signoff ECO1_SIGNOFF_RUN_FLAGS=--release` (run R019,
`runs/r019_release_1_1.rst`). The sign-off of `rpe` ended `SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels`, with its record check against R015, and the sign-off of `rpe_eco1`, run with `--release` as release 1.1's release run, ended `SIGNOFF PASS rpe_eco1: 32 passed; not applicable: antenna, levels`. The lock check applied to both, and every own check of both releases passed (34 of 34 make steps). Commit 09d49bf keeps release 1.0's RTL, constraints and flow scripts, and the commits after it change `README.md`, `doc/`, `runs/` and, in c7c6f7f, one test of the ECO's bench.

Release 1.1 adds the register CMD_ERRORS at 0x016, which counts the host
commands rejected with a CMD_ERROR completion, and fixes a fault of release
1.0: a slot that the grant arbiter left right after its last put was released
with its deficit, and the next message to take the slot inherited it, past
the fairness bound (case P4 of `doc/design_review.rst`; the test
`drr/pf4_released_deficit` fails on release 1.0's RTL, run R017). Both are a
functional ECO on release 1.0's routed database, so release 1.0's RTL,
constraints and flow stay as they are and `make` still rebuilds release 1.0
exactly. The change is a patch of the RTL, the reference model and the
testbench (`eco/eco1.patch`), and an ECO stage adds 223 cells, moves,
removes and resizes none, reroutes 401 nets (223 of them new), and moves no
clock net but the five leaves that gained the new flops. The equivalence tool
proves the ECO's netlist equal to the patched RTL. For the NIC top, the GDS
and the timing models change; the abstract's outline, pins and pin order and
the constraints of the SDCs do not (`doc/integration.rst`).

Release 1.0 is commit 5e85778, signed off by runs R013 (a clean checkout of
5a264a3) and R014 (its release run). The name `v1.0` was given as a tag, but
this checkout has no tag, so each release is named here by its commit.

## Targets and results

Release 1.3's figures come from its sign-off in R035 and the own checks of
that run, at commit 1352fb4, release 1.2's from its sign-off in R026 and the
own checks of that run, at commit aafb65c, release 1.1's from its sign-off, R019, and
release 1.0's from R015, which rebuilt release 1.0's layout, unless a cell
names another run. The testbench figures come from the
sign-off's bench check of the workload run, which also judges them against
the goals of the limits; the grade's bench runs at 1.000 ns.

| Target | Specification | Release 1.3 (base) | Release 1.2 (1,000 MHz) | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | 937.5 MHz (1066.6 ps); the grade 1,000 MHz (1000 ps) | met at 1000 ps, +48.7 ps worst slack, TNS 0 | met at 1000 ps, +66.4 ps worst slack, TNS 0 | met, +50.1 ps worst slack, TNS 0 | met, +49.5 ps |
| Setup at TT and FF | no violation | +160.7 ps, +211.2 ps | +158.9 ps, +200.5 ps | +173.2 ps, +240.1 ps (R026's rebuild) | +174.3 ps, +240.2 ps (R026's rebuild) |
| Hold in both modes | no violation, and +6 ps kept for flat timing at the top | +27.0 ps at SS, +17.0 at TT, +10.1 at FF | +25.0 ps at SS, +17.3 at TT, +10.5 at FF | +22.8 ps at SS, +16.1 at TT, +10.1 at FF | +22.8, +16.0, +10.2 |
| Scan shift at 100 MHz | met | met, +5.43 ns setup | met, +5.46 ns setup | met, +5.42 ns setup | met, +5.43 ns |
| Ingress rate | 100% | 100% | 100% | 100% | 100% |
| Put rate | 100% | 100% | 100% | 100% | 100% |
| Grant return, CTS in to first put out | at most 12 cycles | 9 | 9 | 9 | 9 |
| RTS to CTS | at most 10 cycles | 7 | 7 | 7 | 7 |
| DRR fairness | the bound of the interface specification | as release 1.2 | every DRR test within it, as release 1.1 | every DRR test within it, a message in a released slot too | broken by a message in a released slot (P4) |
| Size | about 50,000 cells, SLOTS 32 to 96 | 67,265 logic cells at SLOTS = 32, and 906 spare cells (1.35%, 103.8 um2) | 67,265 logic cells at SLOTS = 32 | 67,466 logic cells at SLOTS = 32 | 66,587 |
| Outline | L-shaped, notch 40% W x 45% H, die area at most 42,107.1 um2 | as release 1.0, with its pins and pin order | 205.20 x 205.20 um, 42,107.0 um2, as release 1.0, with its pins and pin order | 205.20 x 205.20 um, 42,107.0 um2, as release 1.0 | same |
| Starting utilization | 52% of the L-shaped core | 55.1% placed, 58.8% routed (ceiling 60%) | 54.8% placed, 58.7% routed, on release 1.0's floorplan (ceiling 60%) | 51.56% at the freeze, 57.5% routed | 51.56%, 57.4% routed |
| SLVT share | at most 35% of cells | 3.7% routed (17.0% placed) | 16.5% routed (17.2% placed) | 1.8% routed | 1.8% |
| Power on the workload at TT (estimate) | not a target | 80.95 mW | 80.95 mW | 77.96 mW | 77.1 mW |
| Static IR drop | at most 3% per rail; the grade at most release 1.0's 0.77% VDD and 1.09% VSS | 0.69% VDD (4.84 mV), 0.98% VSS (6.87 mV) (estimate) | 0.69% VDD (4.83 mV), 0.98% VSS (6.86 mV) (estimate) | 1.08% on the worse rail (estimate) | 0.77% VDD, 1.09% VSS |
| Clock slew at typical | at most 60 ps | 43.8 ps | 44.4 ps | 41.8 ps | 41.8 ps |
| Clock insertion from the `clk` pin at SS, earliest to latest register | not a target | 185.3 to 220.2 ps | 171.2 to 226.4 ps | 168.1 to 218.2 ps | same |
| Port-register skew | within 5% of the period | 10.4 ps at SS (limit 50.0 ps) | 15.5 ps at SS (limit 50.0 ps) | 13.8 ps at SS (limit 53.3 ps) | 13.7 ps |
| Scan | 12 chains | 12 chains of 1,426 to 1,427 flops, 100 spare flops among them, each chain shifted in simulation | 12 chains of 1,417 to 1,418 flops, each shifted in simulation | 12 chains of 1,416 to 1,433 flops, each shifted in simulation | 1,416 to 1,417 |
| Routing | M1 to M7, no overflow | 0 sign-off routing faults, 0 router markers on wires; global routing leaves the grade's 2 tracks (open, below) | 0 sign-off routing faults, 0 router markers on wires; global routing leaves 2 tracks of overflow (open, below) | 0 sign-off routing faults, 0 router markers on wires | same |
| DRC and LVS | clean | clean | clean | clean | clean |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | same |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30), 95% (19 of 20) | 96.7% (29 of 30), 95% (19 of 20); mutant 94 caught | 96.7% (29 of 30), 90% (18 of 20); with the current bench 95% (19 of 20), mutant 94 caught (R020, R026) | 96.7%, 95% |

Cells by Vt in release 1.2's routed design: 90,719 standard cells, 75,772
LVT, 0 RVT and 14,947 SLVT (`make grade-check-routed`, R026). Its worst
setup path at SS runs from `put_out_ready` into the egress's credit count
(`u_send_engine.u_egress.done_credits[3]`): the port buffer and ten gates of
the count's adder take 272.7 ps of the 405 ps that the 560 ps budget leaves
inside the block, so the transmit pipeline's ready inputs limit the grade,
as they limit releases 1.0 and 1.1.

Cells by Vt in release 1.3's routed design: 90,241 standard cells, 906 of
them spares, 86,879 LVT, 0 RVT and 3,362 SLVT (3.7%; placed 17.0%, as the
grade's) (`make spares-check-routed`, R035). The router's setup repair sets
the routed mix (R029), and the base, which differs from the grade by its
spares alone, kept fewer SLVT cells. Its worst setup path at SS runs from
the host command port's `cmd_in_valid` into the command port's register
`u_command.u_port.spare_data[46]` (a register of the RTL, the port's second
entry, not a spare cell), +48.7 ps.

The ECO's own goals (`signoff/rpe_eco1.toml`, from the trial ECO R016):

| ECO figure | Goal | Release 1.1 |
|---|---|---|
| Cells added | 150 to 400 | 223 (127 for CMD_ERRORS, 96 for the deficit fix, no repair buffer) |
| Cells moved, removed, resized | 0 | 0, 0, 0 |
| Nets rerouted, new nets included | at most 480 | 401 |
| Clock nets moved | only leaves that gained flops | 5 leaves, each with new flops |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the 16 new sinks | unchanged |

## Using the repository

You need the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and the
team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps. Only
`SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, beside synthesis and the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check, of release 1.0; the lock, design and bench of the grade; the base's flow through placement with its floorplan check, early sign-off and placed equivalence; and the same for engineering change 2 with its patched copy's lock, design and bench |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan and placement |
| `make views` | clock tree, routing, the hold ECO, the GDS and the hand-off views |
| `make model` | the protocol models (needs the Debian package rumur; not run in CI) |
| `make eco1-views` | release 1.1: the patched copy and its synthesis, the ECO stages on release 1.0's final database, the GDS and the hand-off views |
| `make eco1-equiv` | the ECO's netlist proved equal to the patched RTL |
| `make grade-views` | release 1.2, the 1,000 MHz grade: release 1.1's patched copy through synthesis, the whole flow on release 1.0's floorplan with the grade's settings (`flow/settings_1ghz.tcl`), the GDS and the hand-off views, in `build/rpe_1ghz` |
| `make grade-equiv` | the grade's final netlist, scan chains included, proved equal to the patched RTL |
| `make spares-views` | release 1.3, the ECO-ready base: the grade's flow with the spare stage (`flow/spares.tcl`, settings `flow/settings_spares.tcl`), the GDS, the hand-off views, the spare map and the fingerprint, in `build/rpe_spares` |
| `make spares-equiv` | the base's final netlist, spares and scan chains included, proved equal to the patched RTL |
| `make eco2-views` | engineering change 2: the patched copy (`eco/eco2.patch` on release 1.1's copy, at 1.000 ns) through the base's flow and spare stage with the change's settings (`flow/settings_eco2.tcl`), the GDS, the hand-off views, the spare map and the fingerprint, in `build/rpe_eco2` |
| `make eco2-equiv`, `make eco2-equiv-placed` | the change's final and placed netlists, spares and scan chains included, proved equal to the patched RTL |
| `make eco2-sim`, `make eco2-sim-four-state` | the change's bench in Verilator and in the simulator; `eco2-work` and `eco2-patch` make a working copy and write the patch back from it |
| `make eco2-sim-slots96` | the runs of `eco/eco2_slots96_runs.txt` in the simulator on a copy of the patched sources at SLOTS = 96 (set E with long windows, the fewest-first, twenty-four, one-put rate and burst tests) |
| `make rehearsal` | the rehearsal of a metal-only change on the base (`tests/cases/rehearsal.patch`): its bench on the changed and the released RTL, the resynthesis, the spare ECO stage on a scratch copy of the base, the scratch sign-off (`tests/cases/rehearsal.toml`, frozen, equiv, rtl and slack), the scan shift and the moved-net report |
| `make mutant-equiv` | the mutant survivors 1 and 93 against the unmutated RTL with the equivalence tool; fails while either is not proved |
| `make signoff` | a clean rebuild of release 1.0, release 1.1's ECO, the grade, the base and engineering change 2 to GDS, the whole sign-off of the five configurations (`rpe_eco2`, `rpe_1ghz`, `rpe_spares`, `rpe`, `rpe_eco1`) two at a time with the cores shared, and the project's own checks of all five. `SIGNOFF_CONFIGS` picks a subset, `SIGNOFF_PARALLEL` sets how many sign-offs run at once (2 by default, the number that was run and seen to fit in memory, R026). Its sign-off step passes only when every selected configuration ends SIGNOFF PASS, so an item open in `tb/pending` fails it, and the per-rail IR checks, which run after it, then fail unrun |

The project's own checks cover what the sign-off does not measure, and
`make signoff` runs each of them. Each has a fault in the configuration of
its release (`signoff/rpe.toml`, `signoff/rpe_eco1.toml`,
`signoff/rpe_1ghz.toml`, `signoff/rpe_spares.toml`, `signoff/rpe_eco2.toml`) that it must catch,
which the sign-off's faults check plants. The per-rail IR check's fault
runs on a committed excerpt of run R026's ir items
(`tests/cases/ir_items_r026_rpe_1ghz.json`), because a sign-off's own report
does not exist while its faults run.

| Command | Check |
|---|---|
| `make xcheck` | four-state simulation in which no control output is unknown after reset |
| `make scan-shift` | a shift through each of the 12 scan chains of the final netlist, with every flop read at its place in the chain |
| `make check-floorplan`, `make check-routed` | utilization over the L, the SLVT share, the notch, macro orientations and channels, pin sides and order, layers and scan chains of the placed and the routed design |
| `make check-abstract` | the abstract's outline, its obstructions inside the L and its pins on the plan's edges |
| `make check-timing-model` | the SS and FF timing models against the routed block's own timing of a sample of port paths, within 3 ps |
| `make check-bus-stations` | the stations of `doc/bus_plan.rst` against the RTL |
| `make bus-slack`, `make wire-delay`, `make pin-table` | the per-stage slack and layers of the corner buses, the wire delay per um, and the pin table of the integration notes (reports, no pass mark) |
| `make eco1-xcheck`, `eco1-check-routed`, `eco1-scan-shift`, `eco1-check-abstract`, `eco1-check-timing-model`, `eco1-check-bus-stations`, `eco1-bus-slack`, `eco1-wire-delay` | the same checks and reports on release 1.1; the floorplan check reads the ECO's chain record and allows the 16 flops that the ECO adds to one chain |
| `make eco1-check-abstract-release` | release 1.1's abstract against release 1.0's: outline, pins and pin order |
| `make grade-xcheck`, `grade-check-floorplan`, `grade-check-routed`, `grade-scan-shift`, `grade-check-abstract`, `grade-check-timing-model`, `grade-check-bus-stations`, `grade-bus-slack`, `grade-wire-delay` | the same checks and reports on the grade's layout, the reset check at 1.000 ns |
| `make grade-check-abstract-release` | the grade's abstract against release 1.0's: outline, pins and pin order |
| `make grade-timing-classes` | the grade's setup misses of one flow stage, counted by class, and its SLVT share (report, no pass mark) |
| `make spares-xcheck`, `spares-check-floorplan`, `spares-check-routed`, `spares-scan-shift`, `spares-check-abstract`, `spares-check-abstract-release`, `spares-check-timing-model`, `spares-check-bus-stations`, `spares-bus-slack`, `spares-wire-delay` | the grade's checks and reports on the base, the scan checks with the spare flops in the chains |
| `make spares-check-spares` | the spares counted by group and kind against the plan, each placed in its group, of its master, with its inputs on its group's tie net, its output unloaded (a flop in its chain with D tied) and dont_touch where planned |
| `make grade-check-ir-rails`, `make spares-check-ir-rails` | each rail's static drop from the sign-off's ir items against release 1.0's published 5.41 mV on VDD and 7.64 mV on VSS |
| `make eco2-xcheck`, `eco2-check-floorplan`, `eco2-check-routed`, `eco2-scan-shift`, `eco2-check-bus-stations`, `eco2-bus-slack`, `eco2-check-abstract`, `eco2-check-abstract-release`, `eco2-check-timing-model`, `eco2-wire-delay`, `eco2-check-spares`, `eco2-check-ir-rails` | the base's checks and reports on engineering change 2's layout, with the faults of `signoff/rpe_eco2.toml` |

The ECO's own report, `build/eco1/final/rerouted_nets.txt`, lists every net
whose wires the ECO moved and fails the build on a moved clock net that kept
its pins.

The hand-off views that are committed (`views/` for release 1.0,
`views/eco1/` for release 1.1, `views/rpe_1ghz/` for the grade and
`views/rpe_spares/` for the base: abstract, timing models at SS and FF, the
SDC of each mode, and the base's spare map and fingerprint) are compared
with every rebuild by the sign-off's rebuilt check of each configuration.
The GDS, netlist and SPEF are built by `make views`, `make eco1-views`,
`make grade-views` and `make spares-views` and not committed.

The latency and throughput targets are not among the own checks, because the
sign-off's goals check judges the figures of the workload run against them.

Builds go to `build/` (release 1.1's to `build/eco1/`, the grade's to
`build/rpe_1ghz/`, the base's to `build/rpe_spares/`). A stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its
  floorplan, clocking, pipelines and budgets
- `doc/interface.rst`: everything seen at the ports, with the fairness bound
- `doc/design_review.rst`: the review cases and the tests that cover them
- `doc/model_checking.rst`: the protocol models and what they found
- `doc/bus_plan.rst`: the buses that cross the inner corner, their stations,
  layers, wire delay and stage slack
- `doc/integration.rst`: the hand-off views, pin order, clock, hold margin,
  power feed and port budgets for the NIC top
- `eco/eco1.patch`: release 1.1's change of the RTL, the reference model and
  the testbench, applied by make to a copy under `build/eco1/src`
- `eco/eco2.patch`: engineering change 2's change of the RTL and the
  testbench, applied by make to a copy of release 1.1's copy under
  `build/eco2/src`
- `tests/cases/`: the rehearsal's scratch change and its bench, the mutant
  patches of the equivalence proofs, and the excerpt of R026's ir items
- `runs/`: the table of runs and a record of each

## Closed and open

This section's figures come from run R050 (the bench of the present
commit's patch in the four-state simulator at 32 and 96 slots, its layout,
its whole sign-off with the record of its figures, and CI on a clean clone
of 24d39fd) for engineering change 2, from run R048 (the clean-checkout
`make signoff` of 9493d36) for the other four configurations' latest
sign-off, from commit 1352fb4 (runs R035 and R036) for release 1.3, and
from commit aafb65c (runs R026 and R027) for release 1.2, unless they name
another run.

Closed for engineering change 2: the lock with its limits; the plan's
section and its review E2-1 to E2-3; the put rate and ingress rate with
one-put messages (item 1); a put at every edge with bytes remaining while
queues drain (item 2, `ec2_burst_drain`, 0 idle edges in 13 runs, against 15
in 9 runs on the patch of ee62cd6); the fairness bound of sets A to E, the
stress sets and the one-put visits at every seed run at 32 slots (144 runs),
and of set E with windows of 0 to 24 puts at 96 slots (80 draws) (item 3);
the sr5 share tests at the bench's seed and seeds 1 to 24; a layout within
the floorplan check's ceiling (59.97%) in the base's outline, pins and pin
order, with 932 spare cells in 116 groups, its own checks with their planted
faults, and its whole sign-off with `--record` (`SIGNOFF PASS rpe_eco2: 31
passed; not applicable: antenna, levels, record`), bench, coverage (100%
lines, 99.80% branches), mutants (86.7%, 80% in control logic) and the
gate-level bench among its checks; its views, spare map and fingerprint in
`views/rpe_eco2/`; CI on a clean clone of 24d39fd with an empty home folder
(35 min 54 s).

Closed for release 1.3: the plan of the base (`doc/plan.rst`, section
ECO-ready base) and its review, SP-1 to SP-5, each with its check or run in
`doc/design_review.rst`; the spare stage, a hook of global placement that
only the base runs, so that releases 1.0 to 1.2 rebuild exactly (R035); 906
spares in 114 groups, 100 of them scan flops in the 12 chains; the spare
check, the per-rail IR check and the fingerprint, each with its planted
fault; the base's views, spare map and fingerprint, compared exactly by its
rebuilt check; the rehearsal of a metal-only change from the spares (R033),
with 0 cells added, removed, moved or resized and its scratch sign-off's
frozen, equiv, rtl and slack checks passed; `make signoff` for four
configurations, two at a time by default; CI with the base's lock check
and its flow through placement; and the clean-checkout sign-off of all four
configurations (R035) with the base's release run (R036). The findings of the review of release 1.2:
the SLVT records (R029: both counts give 16.5% on R026's database, and the
3.4% to 3.7% of R021 to R023 were the mix of those builds, with a note
beside each), make signoff's default of two sign-offs at once, and mutant 1,
proved equal to the unmutated RTL in functional mode (R028).

Closed for release 1.2: the plan of the grade (`doc/plan.rst`, section Speed
grade 1,000 MHz) and its review, SG-1 to SG-5, each with its run in
`doc/design_review.rst`; the trial at 1.000 ns (R021) and three closure
runs (R022, R023, R025), each with its record; the grade as a setting of
release 1.0's flow, whose build of release 1.0 repeats exactly; the grade's
views beside the other releases', compared by its rebuilt check; its own
checks, each with a planted fault that its sign-off's faults check caught;
its sign-off configuration with the goals on hold (+10.5 ps, at least +6)
and IR (6.86 mV on VSS, at most 7.64, and 4.83 mV on VDD, under release
1.0's 5.41); `make signoff` for the three configurations side by side, which
passes a sign-off step only on SIGNOFF PASS; and the clean-checkout sign-off
of all three (R026) with the grade's release run (R027). Mutant 94, open
since release 1.1, is caught: the mutants checks of `rpe_eco1` and
`rpe_1ghz` in R026 ran the current bench, with `send/stash_park_sweep`, and
left only mutants 1 and 93.

Closed for release 1.1: the ECO's plan and its three reviews (the ECO, the
two post-freeze changes of the arbiter and the read-ahead, and the fix of
P4), each case with its test or run in `doc/design_review.rst`; the patch of
the RTL, the reference model and the testbench, whose new tests all fail on
release 1.0's RTL (R017) and pass on the patched RTL in Verilator and the
four-state simulator; the ECO stages with the equivalence proof of their
netlist; release 1.1's views beside release 1.0's; the ECO's own checks, each
with a planted fault; and the sign-off of both configurations from a clean
checkout (R019), whose `rpe_eco1` run was the release run.

Closed for release 1.0 and kept: the specification and its fairness bound,
the protocol models, the RTL of every unit at SLOTS = 32, the constraints of
both modes, synthesis, the flow from floorplan to GDS and the hand-off views,
the bus plan, the own checks with their faults, and its sign-off (R013, R014,
R015). The RTL froze at 4a8a98d and changed twice before release 1.0, each
for a failing test named in its commit: the arbiter's fill-in (906621b) and
the crowded read-ahead (f346f5a). The outline is frozen in
`flow/settings.tcl` (da0d09a).

Open:

- Engineering change 2 is not released. Its whole sign-off with `--record`
  passed in the working checkout (R050), but no clean-checkout `make
  signoff` of the five configurations has run on its RTL, and no release
  run of `rpe_eco2`. The last clean-checkout run, of 9493d36 (R048), signed
  off `rpe`, `rpe_eco1`, `rpe_1ghz` and `rpe_spares` and failed `rpe_eco2`
  on its `drr` run of that time. `make signoff` fails while any item of a
  configuration is open, since a sign-off step passes only on SIGNOFF PASS,
  and the per-rail IR checks, which run after that step, then fail unrun.
- The change's routed utilization is 59.97% against the ceiling of 60%,
  11 um2 of cell area below it; the layouts of its intermediate forms spread
  over about 0.4 points (R050).
- Mutants 20, 27, 28, 94, 96 and 104 of the change's sign-off survive in the
  arbiter's `slot_occupied` and the segmenter's read-ahead (`visiting`,
  `head_single`, `entry_parked`, `head_fourth`, `capped`): no bench test
  tells them from the RTL yet (R050). The check passes (86.7% and 80%
  against 85% and 70%), but each survivor wants a test. In scratch runs a
  directed test of one message of quantum 131071 with one-put windows beside
  seven of 4096 with two- or three-put windows, in a crowded buffer, failed
  on mutants 28 and 104 (1.7 to 24 times B) and passed on the RTL; it is not
  in the bench, whose figures the record holds. Mutants 20, 27 and 96 moved
  only the order of puts between messages in the runs tried.
- `random` at seed 4, not a seed of the bench, fails on the change's RTL in
  the four-state simulator: a CFG_READ of the closed-context CTS counter
  (0x011) returns 2 where the bench's model allows only 1. The CTS behind
  the second count was accepted at edge 3227, waited in the CTS queue for a
  slot and was counted at edge 3716, one edge after a clearing CFG_WR, which
  the interface specification allows for a CTS that waited in the CTS queue;
  the model does not foresee it. Release 1.3 and the patch of ee62cd6 pass
  that seed (R050).
- The bench runs at SLOTS = 32; `make eco2-sim-slots96` runs a scratch copy
  at 96 slots. There, sets B and C of `ec2_drr_fewest_first` cannot be kept
  backlogged through queues of 4 windows (a message without puts for 36 to
  124 edges at each of three seeds), so that test fails on every RTL,
  although its judged intervals stay within B (R050). A draw of set E at
  96 slots reported with send context 301 over B (147,126 against 142,340)
  was not reproduced, since its seed is not known.
- CI on a clean clone of 24d39fd took 35 min 54 s, and of d5de357 40 min
  23 s with other runs beside it (R050), over the 20 minutes that it aims
  at; the change's bench check took 31 to 34 min of it.
- The bench's reference model does not foresee a CTS for a closed context
  that waits in the CTS queue behind a CTS that waits for a slot, is passed
  by a SEND and finds the context open, which the interface specification
  allows. An intermediate form of the mend showed it in Verilator at
  `random` seed 2 (R049); R050's RTL passes that run in its sign-off's
  bench.
- Release 1.0, as handed off, has the fault P4: a message that takes a
  released slot can inherit up to 65,535 bytes of deficit and break the
  fairness bound. Release 1.1 fixes it.
- The last global route of the grade and of the base leaves 2 tracks of
  overflow on 2 gcell edges at the east mouth of the grant queue's bank gap
  (x = 136.2 to 136.8 um), and both keep the grade's bound of 2 tracks
  (`final_route_overflow_limit`, 0 for releases 1.0 and 1.1). Run R030
  removed the cause that the review named (the read-data selects east of
  the column: all of the read stage held in the street), and the 2 tracks
  stayed; most nets over those edges carry the receive unit's SRAM traffic
  across the grant queue's column. Two further attempts (the channel west
  of the column closed, the column moved one grid step) left 5 and 12 to 58
  tracks. Detailed routing, the routing check and DRC find no fault. The
  base's item stands in `tb/pending` (`spares_global_route_overflow`).
- Mutant 93 (`rpe_receive_pipe.sv:349`) stays judged equivalent by reading:
  three proofs on the receive pipeline, with its SRAMs as cycle models, ran
  out of their budgets with no answer (R028). Mutant 1
  (`rpe_sram_128x64.sv:38`) is proved equal in functional mode only; with
  `scan_en` high it writes the SRAM, which the unmutated RTL does not, and
  the bench, which holds `scan_en` low, cannot see it. The proofs use the
  project's cycle model of the SRAM, not the macro.
- Why R022 and R023 kept 3.4% and 3.5% SLVT at the +20 ps setup margin,
  against 16.5% in R026, was not shown; their builds are gone (R029). The
  base, which differs from the grade by its spares, routed with 3.7%.
- The rehearsal (R033) ran frozen, equiv, rtl and slack on the changed
  layout, the scan shift and the moved-net report; routing, DRC, LVS,
  electrical, power and IR were not run on it, and its bench ran in the
  four-state simulator only. Its worst setup path, slot 14's new deficit
  gate enable, kept +28.9 ps at SS, so a later change there has about 30 ps.
- The spare check's faults name `spare_g00_nand2_0` and `_1`; a removed
  spare flop was not planted, and the check's clock trace passes buffers
  and inverters only.
- The sign-off's rtl check compares one point, the segmenter's `crowded`
  flag, over 20,000 random cycles and not by proof (R018, as in R015, and in
  each configuration of R026).
- The port rule for a read of CMD_ERRORS after a clear holds its lower bound
  only when no earlier packet is held in the ingress; the bench cannot see
  the ingress, so it checks that bound only where no output was held around
  the clear. The bench infers that the two error paths met in one cycle from
  each error's latency measured alone at the ports.
- A message that takes a slot within three cycles of its release can still
  inherit the refunds of the last two puts of the slot's previous message,
  less than 8,192 bytes (F1), which the carry term of the bound covers.
- The router's own check keeps 392 markers where the `cmd_in` and `cpl_out`
  pins end on the notch's edges, because it counts the notch as an
  obstruction (R011). The sign-off's routing check and DRC count none, and
  the router's check without fixed pairs counts 0 on wires in both releases.
- The sign-off's DRC ran on 89 of the die's 441 windows in each release,
  the grade's and the base's too.
- Power, IR and every path through an SRAM rest on the SRAM's abstract,
  typical-only model and are estimates.
- The block has 67,466 logic cells (release 1.1) and 67,265 (the grade and
  the base, before its 906 spares) at the least accepted slot count against
  the planned 50,000.
- The weakest crowded DRR setting found (quantum 28672, put_out at 20%, two-put
  windows) is 107,466 bytes from its share against a bound of 120,293 (R012).
- The timing model check covers the functional mode at one slew and load;
  no release's abstract was placed in a top level, and hold was not timed
  flat with the NIC top.
- Runs R024 (at 37586d4) and R032 (at 455ac47), each a clean-checkout
  `make signoff`, were stopped with the machine during their sign-offs and
  gave no verdict. R034 (at 23997b5) was stopped after the sign-offs of
  `rpe_spares` and `rpe_1ghz`, both SIGNOFF PASS, and its rows of the base's
  figures are commit 1352fb4; its log and build were lost with the machine.
