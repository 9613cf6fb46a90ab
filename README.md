# Belchen-SGS

Belchen-SGS (`sgs`) is the dense-brick sparse-grid sampler of the occupancy-network SoC. It takes
deformable-attention sampling points on an AXI4-Stream port, finds the bricks that hold each
point's eight corners through a two-level sparse index, reads the corners from a 32-brick cache
in eight SRAMs, interpolates 16 INT8 channels trilinearly, weights each sample and sums the four
points of a head into an INT16 result. It is one hard macro in ASAP7 for 943 ps (1.06 GHz) at SS,
arrayed by the SoC as eight abutted instances. The specification is in [doc/](doc/index.rst).

![routed sgs, metal layers](runs/r10_layout.png)

The design is **not signed off**. The RTL is frozen (commit 2241d7b, "Load the fill beat registers
in every cycle") and the outline is fixed at a 249.696 x 157.680 um die. The latest run (runs/r10)
takes r09's routed block (flow of commit 67a69b8) through a new ECO whose first pass repairs slew,
setup and hold and then routes the whole block again from its guides (commit efd25cb), so that its
router no longer stops on pins without access points. A whole `signoff run` in `func` and `shift`
on the result ended SIGNOFF FAIL: setup came to -3.7 ps at SS (from -24.7) and the clock-pin slew
target is met (57.0 ps at TT), but hold fell to -37.3 ps at FF, most likely because the first pass repaired on
parasitics that stayed stale on the nets it edited. The routing keeps 27 faults at the supply via
stacks (two shorts to the supply, so LVS fails too), 13 pins are over the slew limit at SS, and
port registers are up to 73.3 ps from the mean. The gate simulation failed one random start of the
`resets` run; the cause was the bench, which released the main reset before the ring reset had
acted against the specification's power-up rule, and is fixed in commit 2f545e2. A second ECO
pass for slew and hold (commit d1cd44c) kept the wires of the nets it did not change; its router
stopped on a pin without an access point and its reroute no longer converged (682 violations after
six iterations), so it was stopped and r10 has no second-pass database. Both passes now route the
whole block and estimate edited nets from their placement (commits 5fb989c and ec10631), which has
not been run yet. A weakness found on the way and not run: outside power-up, a frame that starts
right after both resets can take the base from before the ring reset (runs/r10). Open items stand
in `signoff/pending`. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target (SS, 0.63 V, 100 C) | specification | result | run, commit |
|---|---|---|---|
| main clock setup | 943 ps | -3.70 ps worst slack at SS, 10 endpoints, TNS -17.3 ps, sign-off, after the ECO's first pass | r10, efd25cb |
| hold | 8 ps uncertainty, every corner | -37.3 ps at FF (16 endpoints, `brick_ram[6]` address), -13.0 ps at TT, SS met, sign-off, after the ECO's first pass | r10, efd25cb |
| clock tree | insertion 350 ps, skew 80 ps, port registers within 40 ps of the mean | clock-pin slew 57.0 ps at TT, met after the ECO split 16 slow leaf nets; port registers up to 73.3 ps from the mean at SS (130 of 916 over 47.2), sign-off; clk 294.5 to 473.5 ps at SS on r09 (`make clock-check`); missed after four attempts (the trial tree met skew and port registers on placement but failed setup at global route) | r10, efd25cb; r09, 67a69b8; r06; r08 |
| routing | no violation | 30 after the ECO's seven router iterations (27 in sign-off: 13 M3 shorts and 13 M3 spacing faults at supply via stacks, 1 M4 at `leaf_ram[1]`) | r10, efd25cb |
| DRC | clean | clean in the 80 windows checked (sign-off) | r10, efd25cb |
| slew and capacitance | Liberty limits (320 ps slew) | 13 pins over the slew limit at SS (worst `_078573_/A`, 624.6 ps), 27 at TT, 61 at FF; capacitance met, sign-off | r10, efd25cb |
| scan | eight chains, every flop | 7 x 1,446 on `clk`, 335 on `ring_clk`, ordered along the tree; `make scan-shift` passes on the final database | r10, efd25cb |
| port budgets and pass-through (R8) | 330 ps inside west and east, 4 ns ring | abutted pair at every corner: index bus setup +337.8 ps and hold +152.7 ps at SS flat, ring +9,628.2 ps and +109.6 ps; the flat runs fail on the block's own slack | r10, efd25cb (views of 82f7bea) |
| outline | 54% start, 1.6:1 | 53.6% from the frozen synthesis, 249.696 x 157.680 um die; 59.8% final (`make utilization`) | r10, efd25cb; r07, 4c0b4c7 |
| keep-out | 15 x 15 um north-east, no cells, no M1 to M4 | held by `scripts/check_floorplan.tcl` on the final database | r07, 1248c6e |
| east and west pin match | offset and layer within one track | met, `scripts/check_floorplan.tcl` | r07, 1248c6e |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7; supply on M1 rails, M8 and M9 straps | r07, 0eb3319 |
| static IR drop | 3% per rail | 1.75% VDD, 2.46% VSS at 68.1 mW of workload power, sign-off | r10, efd25cb |
| SLVT share | at most 25% of cells | 1.96% (clock tree buffers and ECO swaps), `make vt-mix` | r10, efd25cb |
| unknown control outputs after reset | none | none in `make four-state` | 6c37292 |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | d313b62 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (default draw); 27 of 30, 19 of 20 (`--seed 2`) | d313b62 |
| hit window | corners within 9 cycles of acceptance | RTL assertion holds in all twelve bench runs | bench, 41da245 |
| throughput goal | `query_cycles * lanes / 4` at most 64 | 128.00 x 2 / 4 = 64.0, sign-off goals check | r07, 1248c6e |
| size | about 50,000 placed cells | 59,018 cells synthesized, 72,458 placed after the ECO's first pass at `LANES` = 2 | r10, efd25cb |
| timing models | within 3% of the period at every port | every arc within 28.29 ps except `pt_tready` hold (173.1 ps at SS) and `fill_rdata[155]` setup at SS (-32.3 ps) | r10, efd25cb (views of 82f7bea) |
| two abutted instances | DRC clean | 0 markers at the seam in a 10 um window (`make pair-drc` on the routed GDS) | r10, efd25cb |

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), OpenROAD and its
`sta`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the Vt-mix check |
| `make four-state`, `make vt-mix` | the four-state reset simulation in Icarus (on the RTL as Yosys elaborates it) and the SLVT share of placed cells |
| `make bench-local` | the twelve bench runs in Verilator, outside signoff |
| `make model` | the two Murphi models of the cache protocol (outside CI, about four minutes) |
| `make place`, `make flow-report` | synthesis, floorplan, power grid and placement, then timing and congestion reports |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make gds` | the later stages, each from the previous checkpoint (`FLOW_CLOCK_TREE=own` selects the trial clock tree) |
| `make scan-shift` | shifts a pattern through every scan chain of the scanned netlist (Icarus) |
| `make views`, `make model-agreement` | the hand-off views (Liberty for SS, TT and FF, abstract LEF, netlist, SPEF, pin order) and their agreement with the netlist |
| `make clock-check`, `make utilization` | clock insertion, skew and port registers at every register and SRAM clock pin; utilization against the 54% start |
| `make pair-timing`, `make pair-drc` | two abutted copies timed at every corner, as views and flat; DRC over their seam |
| `make signoff` | every stage to GDS, the project's own checks, and the whole `signoff run` |
| `python3 tests/test_ref.py` | the reference model's self-check |

CI runs `.ci/run`, which calls `make test`. Build output goes to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sgs` |
| `tb/` | the self-checking testbench and its run table |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `mk/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, ring registers, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
