# Gazania-RPE

Gazania-RPE is the rendezvous protocol engine of an 800 Gb/s HPC NIC. It
answers each peer's request to send with a clear to send that grants a window
of a posted receive buffer, and it cuts the windows granted to the NIC's own
sends into put descriptors for the transmit DMA. It is one flat ASAP7 block
at 937.5 MHz with 20 two-port SRAM macros in an L-shaped outline, whose
north-east notch holds the NIC's host-interface controller.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run R013, wires coloured by layer;
R015 rebuilt the same layout.

**The block is signed off at commit 94bab69 (run R015).** A clean checkout of
94bab69, placed beside the locked limits, rebuilt the block from RTL to GDS
and its hand-off views with `make signoff SIGNOFF_RUN_FLAGS=--record` (run
R015, `runs/r015_visits_clean_signoff.rst`). The sign-off ended `SIGNOFF PASS
rpe: 30 passed; not applicable: frozen, antenna, levels, record`, with the
lock check applied, and every own check passed. Commit 94bab69 differs from
release 1.0 only in the testbench, the plan's text and this README; its
checks at `put_out` catch the last two mutant survivors that had no test.
The commits after it change only this README and `runs/`.

Release 1.0 is commit 5e85778, tagged `v1.0`: a clean checkout of 5a264a3
ended `SIGNOFF PASS` in the same way (run R013), and `signoff run
signoff/rpe.toml --release` on that build ended `SIGNOFF PASS rpe: 31 passed;
not applicable: frozen, antenna, levels` (run R014). R015 rebuilt the same
layout and views: every figure of the build and every recorded figure
repeated. Every figure below comes from R015 unless it names another run.

## Targets and results

The testbench figures come from the sign-off's bench check of the workload
run, which also judges them against the goals of `signoff/rpe.limits.toml`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 937.5 MHz (1066.6 ps) | met, +49.5 ps worst slack, TNS 0 | R015 |
| Hold in both modes | no violation, and +6 ps kept for flat timing at the top | +22.8 ps at SS, +16.0 at TT, +10.2 at FF | R015 |
| Scan shift at 100 MHz | met | met, +5.43 ns setup | R015 |
| Ingress rate | 100% | 100% | R015, bench workload |
| Put rate | 100% | 100% in the workload, and for a lone message in each of the 32 slots | R015, bench workload and send |
| Grant return, CTS in to first put out | at most 12 cycles | 9 | R015, bench workload |
| RTS to CTS | at most 10 cycles | 7 | R015, bench workload |
| DRR fairness | the bound of the interface specification | every DRR test within it; largest distance 15,219 bytes with all 32 slots in use (bound 63,488) | R012, bench drr |
| Size | about 50,000 cells, SLOTS 32 to 96 | 66,587 logic cells at SLOTS = 32 | R015 |
| Outline | L-shaped, notch 40% W x 45% H, die area at most 42,107.1 um2 | 205.20 x 205.20 um, 42,107.0 um2; notch 82.08 x 92.88 um | R015 |
| Starting utilization | 52% of the L-shaped core | 51.56% at the freeze; 54.2% placed and 57.4% routed | R015, check-floorplan and check-routed |
| SLVT share | at most 35% of cells | 1.8% routed | R015, check-routed |
| Static IR drop | at most 3% per rail | 0.77% VDD, 1.09% VSS at 139 feed points a net (estimate) | R015 |
| Clock slew at typical | at most 60 ps | 41.8 ps | R015 |
| Port-register skew | within 5% of the period | 13.7 ps at SS (limit 53.3 ps) | R015 |
| Scan | 12 chains | 12 chains of 1,416 to 1,417 flops, each shifted in simulation | R015, scan-shift |
| Routing | M1 to M7, no overflow | global routing without overflow, 0 sign-off routing faults, 0 router markers on wires | R015 |
| DRC and LVS | clean | clean | R015 |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | R015 |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30), 95% (19 of 20); the two survivors judged equivalent by reading the RTL | R015 |

## Using the repository

You need the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and the
team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps. Only
`SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, beside synthesis and the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan and placement |
| `make views` | clock tree, routing, the hold ECO, the GDS and the hand-off views |
| `make model` | the protocol models (needs the Debian package rumur; not run in CI) |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks |

The project's own checks cover what the sign-off does not measure, and
`make signoff` runs each of them. Each has a fault in `signoff/rpe.toml` that
it must catch, which the sign-off's faults check plants.

| Command | Check |
|---|---|
| `make xcheck` | four-state simulation in which no control output is unknown after reset |
| `make scan-shift` | a shift through each of the 12 scan chains of the final netlist, with every flop read at its place in the chain |
| `make check-floorplan`, `make check-routed` | utilization over the L, the SLVT share, the notch, macro orientations and channels, pin sides and order, layers and scan chains of the placed and the routed design |
| `make check-abstract` | the abstract's outline, its obstructions inside the L and its pins on the plan's edges |
| `make check-timing-model` | the SS and FF timing models against the routed block's own timing of a sample of port paths, within 3 ps |
| `make check-bus-stations` | the stations of `doc/bus_plan.rst` against the RTL |
| `make bus-slack`, `make wire-delay`, `make pin-table` | the per-stage slack and layers of the corner buses, the wire delay per um, and the pin table of the integration notes (reports, no pass mark) |

The hand-off views that are committed (`views/`: abstract, timing models at SS
and FF, the SDC of each mode) are compared with every rebuild by the
sign-off's rebuilt check. The GDS, netlist and SPEF are built by `make views`
and not committed.

The latency and throughput targets are not among the own checks, because the
sign-off's goals check judges the figures of the workload run against them.

Builds go to `build/`. A stage is redone when the content of its inputs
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
- `runs/`: the table of runs and a record of each

## Closed and open

Closed: the specification and its fairness bound, the review table, the
protocol models, the RTL of every unit at SLOTS = 32, the testbench (11 runs,
all passing in Verilator and the four-state simulator, counter saturation
included), the constraints of both modes, synthesis, the flow from floorplan
through the hold ECO to GDS and the hand-off views, the corner stations held
in the inner corner, the bus plan, the own checks with their faults, and
a clean-checkout `make signoff` beside the locked limits that ended
`SIGNOFF PASS` (R013 for release 1.0, with `--release` passing in R014; R015
for 94bab69). All four mutant survivors of R008 in `rpe_put_segmenter.sv` now
have a test that catches them: lines 214 and 640 by `fill_meets_load` and
`stash_park_sweep` (R012), lines 417 and 421 by the whole-visit checks of
`sr5_drr_crowded` and `sr5_drr_preloaded` (R015). The credit balance's stop
at 4,294,967,295 is driven by `sr3_credit` and `receive_windows`, and a copy
of the RTL that wraps there fails both (R015; R012 had listed it as untested,
which was wrong).

The RTL froze at 4a8a98d and changed twice since, each for a failing test
named in its commit: the arbiter's fill-in (906621b, for the all-slot DRR
test) and the crowded read-ahead (f346f5a, for the crowded DRR test). The
outline is frozen in `flow/settings.tcl` (da0d09a).

Open:

- Two mutant survivors remain, both judged equivalent by reading the RTL and
  not by a proof (`runs/r008_clean_signoff.rst`): the write enable at an
  SRAM's macro pin stuck at 1 (`rpe_sram_128x64.sv:38`) and `r3_early_known`
  stuck at 1 (`rpe_receive_pipe.sv:349`). The catch of line 214 by `fill_meets_load`
  rests on a timing meet, `stash_park_sweep` parks stashes only in entries
  11 to 15, and the whole-visit check judges only messages of one-put
  windows in two crowded settings (R015).
- The sign-off's rtl check compares one point, the segmenter's `crowded`
  flag, over 20,000 random cycles and not by proof (R015).
- The router's own check keeps 392 markers where the `cmd_in` and `cpl_out`
  pins end on the notch's edges, because it counts the notch as an
  obstruction (R011). The layout has none there: the sign-off's routing check
  and DRC count none, and the router's check without fixed pairs, which both
  routing stages run, counts 0 on wires. So detailed routing does not end
  with a router count of zero.
- The sign-off's DRC ran on 89 of the die's 441 windows; one of them covers the
  inner corner of the notch, no other a notch edge (R015, the windows of R013).
- Power, IR and every path through an SRAM rest on the SRAM's abstract,
  typical-only model and are estimates.
- The block has 66,587 logic cells at the least accepted slot count against
  the planned 50,000; barring the full adder (for exact timing models) and the
  two fairness fixes added about 2,500 since R008.
- The weakest crowded DRR setting found (quantum 28672, put_out at 20%, two-put
  windows) is 107,466 bytes from its share against a bound of 120,293 (R012).
- The timing model check covers the functional mode at one slew and load;
  the abstract was not placed in a top level, and hold was not timed flat
  with the NIC top.
