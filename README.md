# Gazania-RPE

Gazania-RPE is the rendezvous protocol engine of an 800 Gb/s HPC NIC. It
answers each peer's request to send with a clear to send that grants a window
of a posted receive buffer, and it cuts the windows granted to the NIC's own
sends into put descriptors for the transmit DMA. It is one flat ASAP7 block
at 937.5 MHz with 20 two-port SRAM macros in an L-shaped outline, whose
north-east notch holds the NIC's host-interface controller.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run R004 (`runs/r004_first_signoff.rst`),
wires coloured by layer. `doc/images/placed.png` shows the placed cells by unit.

**Status: not signed off.** The block is routed to a GDS that passes the
sign-off's timing, layout, DRC, LVS, power and IR checks (run R004), but the
sign-off as a whole fails on coverage and mutants, and the RTL is not frozen.
See the open items below.

## Targets and results

Each figure names the run that made it, and `runs/README.rst` gives the
commit of each run. The testbench figures come from the sign-off's bench
check of the workload run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 937.5 MHz (1066.6 ps) | met, +72.2 ps worst slack | R004 |
| Hold at SS and FF | no violation | met, +3.7 ps at FF | R004 |
| Scan shift at 100 MHz | met | met, +5.4 ns setup | R004 |
| Ingress rate | 100% | 100% | bench, workload |
| Put rate | 100% | 100% in the workload, and for one-put windows read back from the ring | bench, workload and send |
| Grant return, CTS in to first put out | at most 12 cycles | 9 | bench, workload |
| RTS to CTS | at most 10 cycles | 7 | bench, workload |
| Size | about 50,000 cells, SLOTS 32 to 96 | 56,628 logic cells at SLOTS = 32 | R002 |
| Starting utilization | 52% of the L-shaped core | 51.4% (198.72 um square less the notch) | R003 |
| SLVT share | at most 35% of cells | 1.2% routed | R004 |
| Static IR drop | at most 3% per rail | 0.79% VDD, 1.13% VSS | R004 |
| Clock slew at typical | at most 60 ps | 42.7 ps | R004 |
| Scan | 12 chains | 12 chains of 1,328 to 1,329 flops | R003 |
| DRC and LVS | clean | clean | R004 |

## Using the repository

You need the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and the
team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and design checks of the sign-off, synthesis and the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan and placement |
| `make model` | the protocol models (needs the Debian package rumur; not run in CI) |
| `make signoff` | a clean rebuild to GDS and the whole sign-off |

Builds go to `build/`. A stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its
  floorplan, clocking, pipelines and budgets
- `doc/interface.rst`: everything seen at the ports
- `doc/design_review.rst`: the review cases and the tests that cover them
- `doc/model_checking.rst`: the protocol models and what they found
- `runs/`: the table of runs and a record of each

## Open items

Closed: the specification, the review table, the protocol models, the
reference model, the RTL of every unit at SLOTS = 32, the testbench (all 11
runs pass), synthesis, the flow from floorplan to GDS and hand-off views, and
the sign-off's timing, layout, DRC, LVS, power and IR checks on the routed
block of run R004.

Open:

- The whole sign-off on the final RTL (run R005) is the next record; until
  it lands in `runs/`, R004 gives the layout figures, which came from the RTL
  before the last three segmenter and receive fixes.
- Coverage (branches 86% against 90% in R004, with the workload run alone)
  and the mutant campaign (17 of 30 and 8 of 20 in R004) were measured
  before the whole run list was in the bench. RTL freeze is not declared.
- `make signoff` has not yet run from a clean checkout.
- The project's own scripts beyond the floorplan check and the four-state
  reset check are not written: the scan shift simulation through every
  chain, the SLVT share, and the latency and throughput targets against the
  workload's figures.
- The bus plan (`doc/bus_plan.rst`) is not written.
- The router's own check ends with 392 markers where the `cmd_in` and
  `cpl_out` pins touch the notch; the sign-off's routing check counts none.
  Global routing leaves 18 gcell edges over their adjusted capacity at the
  inner corner, with real tracks free on each.
- The abstract LEF obstructs the notch as well as the L.
- The block has 56,628 logic cells at the least accepted slot count against
  the planned 50,000, and about 180 flops per slot against the plan's 150.
- Counter saturation at 65,535 is not reached by any test.
