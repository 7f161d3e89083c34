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
sign-off's timing, layout, DRC, LVS, power and IR checks (runs R004 and
R005), but one testbench run fails and the mutant campaign is short, and the
RTL is not frozen. See the open items below.

## Targets and results

Each figure names the run that made it, and `runs/README.rst` gives the
commit of each run. The testbench figures come from the sign-off's bench
check of the workload run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 937.5 MHz (1066.6 ps) | met, +58.9 ps worst slack | R005 |
| Hold at SS and FF | no violation | met, +5.5 ps at FF | R005 |
| Scan shift at 100 MHz | met | met, +5.4 ns setup | R004 |
| Ingress rate | 100% | 100% | bench, workload |
| Put rate | 100% | 100% in the workload, and for one-put windows read back from the ring | bench, workload and send |
| Grant return, CTS in to first put out | at most 12 cycles | 9 | bench, workload |
| RTS to CTS | at most 10 cycles | 7 | bench, workload |
| Size | about 50,000 cells, SLOTS 32 to 96 | 57,231 logic cells at SLOTS = 32 | R005 |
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
reference model, the RTL of every unit at SLOTS = 32, the testbench, synthesis,
the flow from floorplan to GDS and hand-off views, and the sign-off's timing,
layout, DRC, LVS, power and IR checks on the routed block (runs R004 and R005).

Open:

- The drr run fails on `drr/sr5_drr_all_slots`: with all 32 slots in use,
  messages of quantum 12288 get about 20% less than their share. Every other
  run passes. This miss is in `signoff/pending`.
- The mutant campaign cannot start while a run fails. With the run list before
  that test (run R006) it caught 25 of 30 mutants, one short of the bar, and
  passed in control logic. RTL freeze is not declared.
- `make signoff` has not yet run from a clean checkout; R005 ran on the
  working build, and its run with `--record` had not finished when this
  landed, so `runs/signoff.csv` is still missing. Its mutant check could
  not start, as above.
- The project's own scripts beyond the floorplan check and the four-state
  reset check are not written: the scan shift simulation through every
  chain, the SLVT share, and the latency and throughput targets against the
  workload's figures.
- The bus plan (`doc/bus_plan.rst`) is not written, and the wire delay per um
  has not been measured on the placed design.
- The router's own check ends with 392 markers where the `cmd_in` and
  `cpl_out` pins touch the notch; the sign-off's routing check counts none.
  Global routing leaves 18 gcell edges over their adjusted capacity at the
  inner corner, with real tracks free on each.
- The abstract LEF obstructs the notch as well as the L.
- The block has 56,628 logic cells at the least accepted slot count against
  the planned 50,000, and about 180 flops per slot against the plan's 150.
- Counter saturation at 65,535 is not reached by any test.
