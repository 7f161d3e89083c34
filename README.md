# Gazania-RPE

Gazania-RPE is the rendezvous protocol engine of an 800 Gb/s HPC NIC. It
answers each peer's request to send with a clear to send that grants a window
of a posted receive buffer, and it cuts the windows granted to the NIC's own
sends into put descriptors for the transmit DMA. It is one flat ASAP7 block
at 937.5 MHz with 20 two-port SRAM macros in an L-shaped outline, whose
north-east notch holds the NIC's host-interface controller.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run R008 (`runs/r008_clean_signoff.rst`),
wires coloured by layer. `doc/images/placed.png` shows the placed cells by unit.

**Status: not yet signed off by a single clean run.** The clean-checkout
`make signoff` of R008 rebuilt the block to GDS and passed every check of
the sign-off that applies but the faults check, which failed on one of the
project's own fault entries. With that entry mended, a whole sign-off run on
the same build (R010, commit 5672a17) ended `SIGNOFF PASS` with all 29
applicable checks passing (the lock check was not applicable in that
clone). A `make signoff` from a clean checkout that ends in `SIGNOFF PASS`
is still to be run.

The RTL is frozen at commit 4a8a98d: `rtl/` has not changed since, and a
later change needs a reason from a report, a review or a failing test. The
outline is frozen in `flow/settings.tcl` (commit da0d09a) at the derivation
from that RTL's netlist. Every figure below comes from commit a3fcfea, whose
clean checkout run R008 rebuilt with `make signoff`.

## Targets and results

Each figure names the run that made it, and `runs/README.rst` gives the
commit of each run. The testbench figures come from the sign-off's bench
check of the workload run, which also judges them against the goals of
`signoff/rpe.limits.toml`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 937.5 MHz (1066.6 ps) | met, +47.5 ps worst slack, TNS 0 | R008 |
| Hold at SS and FF | no violation | met, +3.5 ps worst at FF, +13.8 at SS | R008 |
| Scan shift at 100 MHz | met | met, +5.44 ns setup, +3.5 ps hold | R008 |
| Ingress rate | 100% | 100% | R008, bench workload |
| Put rate | 100% | 100% in the workload, and for a lone message in each of the 32 slots | R008, bench workload and send |
| Grant return, CTS in to first put out | at most 12 cycles | 9 | R008, bench workload |
| RTS to CTS | at most 10 cycles | 7 | R008, bench workload |
| Size | about 50,000 cells, SLOTS 32 to 96 | 64,039 logic cells at SLOTS = 32 | R008 |
| Starting utilization | 52% of the L-shaped core | 51.56% of 32,729 um2 (frozen outline) | R008 |
| Outline | L-shaped, notch 40% W x 45% H | 205.20 x 205.20 um, 42,107 um2; notch 82.08 x 92.88 um | R008 |
| SLVT share | at most 35% of cells | 1.5% routed, 11.5% placed | R008, check-routed |
| Static IR drop | at most 3% per rail | 0.86% VDD, 1.09% VSS at 139 feed points a net (estimate) | R009 |
| Clock slew at typical | at most 60 ps | 39.5 ps | R008 |
| Port-register skew | within the budget | 12.6 ps at FF | R008 |
| Scan | 12 chains | 12 chains of 1,416 to 1,417 flops, each shifted in simulation | R008, scan-shift |
| Routing | M1 to M7, no overflow | M2 to M7 used, global routing without overflow, 0 sign-off routing faults | R008 |
| DRC and LVS | clean | clean | R008 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | R008 |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 80% (16 of 20) | R008 |

## Using the repository

You need the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and the
team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions. Only
`SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, beside synthesis and the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan and placement |
| `make views` | clock tree, routing, the GDS and the hand-off views |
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
| `make check-bus-stations` | the stations of `doc/bus_plan.rst` against the RTL |
| `make bus-slack`, `make wire-delay` | the per-stage slack and layers of the corner buses, and the wire delay per um (reports, no pass mark) |

The latency and throughput targets are not among them, because the sign-off's
goals check judges the figures of the workload run against them.

Builds go to `build/`. A stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its
  floorplan, clocking, pipelines and budgets
- `doc/interface.rst`: everything seen at the ports
- `doc/design_review.rst`: the review cases and the tests that cover them
- `doc/model_checking.rst`: the protocol models and what they found
- `doc/bus_plan.rst`: the buses that cross the inner corner
- `doc/integration.rst`: the hand-off views, power feed and timing at the top
- `runs/`: the table of runs and a record of each

## Open items

Closed: the specification, the review table, the protocol models, the
reference model, the RTL of every unit at SLOTS = 32 (frozen), the testbench
(11 runs, all passing in Verilator and the four-state simulator), the
constraints of both modes, synthesis, the flow from floorplan to GDS and
hand-off views, the bus plan, the scan shift simulation and the other own
checks, and a clean-checkout `make signoff` (R008) in which every check of
the sign-off that applies passed but the faults check.

Open:

- R008 ended `SIGNOFF FAIL`: the faults check found that the scan fault's
  command failed on the clean copy, because it read a netlist that only the
  fault's build step writes. Commit 497d293 mended the entry, and a whole
  sign-off on the R008 build (R010) then gave `SIGNOFF PASS`; a clean
  `make signoff` with that verdict has not been run yet.
- Four mutant survivors are open (R008): a one-put flag of heads loaded from
  the fill bus, the release of a parked stash in one prefetch entry, a
  write-back that could load an idle head while a fetch fills another over
  the same bus, and slot 8's four-put flag. The windows of five puts and of
  one in turn that were added for the last after R008 do not catch it
  either (CI trial of commit 5672a17). Two more survivors are equivalent, as
  `runs/r008_clean_signoff.rst` explains.
- With every slot in use, the shares of messages with equal quanta still
  spread by up to 39,750 bytes around their share over 6000 cycles (the
  bench allows 65,536), because the 16-entry prefetch buffer cannot hold the
  next windows of every slot at once.
- Hold at FF has 3.5 ps to spare. Hold inside a block can read a few ps
  worse in flat timing at the top, so the top-level run should check it.
- The router's own check ends with 392 markers where the `cmd_in` and
  `cpl_out` pins touch the notch; the sign-off's routing check counts none.
- The sign-off's DRC ran on a sample of 89 of the die's 441 windows, and
  power, IR and every path through an SRAM rest on the SRAM's abstract,
  typical-only model, so those figures are estimates.
- The lock check was not applicable in the clean clone of R008, which had
  no locked limits beside it.
- The block has 64,039 logic cells at the least accepted slot count against
  the planned 50,000.
- Counter saturation at 65,535 is not reached by any test.
- The bus stations are placed by the timing-driven placer, not by the
  floorplan, and a repeated wire costs about 1.25 ps/um against the
  review's 0.7 ps/um (see the plan).
