# Belchen-SGS

Belchen-SGS (`sgs`) is the dense-brick sparse-grid sampler of the occupancy-network SoC. It takes
deformable-attention sampling points on an AXI4-Stream port, finds the bricks that hold each
point's eight corners through a two-level sparse index, reads the corners from a 32-brick cache
in eight SRAMs, interpolates 16 INT8 channels trilinearly, weights each sample and sums the four
points of a head into an INT16 result. It is one hard macro in ASAP7 for 943 ps (1.06 GHz) at SS,
arrayed by the SoC as eight abutted instances. The specification is in [doc/](doc/index.rst).

![routed sgs, metal layers (r20)](runs/r20_layout.png)

The design is **not signed off**. The RTL is frozen (commit 2241d7b, "Load the fill beat registers
in every cycle") and the outline is fixed at a 249.696 x 157.680 um die. The latest run, r20, is
the quad clock tree of `flow/clock_tree_quad.tcl` routed in detail (r19), then the ECO's routed
pass and the swap stage (`FLOW_ECO=reroute-swap`). Its recorded `signoff run`: **SIGNOFF OPEN with
26 checks passed**, among them slack in both modes at every corner (setup +6.0 ps at SS, hold
+2.3 ps at FF), routing, LVS, DRC and slew. Two items stay open, each in `signoff/pending`: the
clock-pin slew of one leaf net of accumulator slot 11 (78.6 ps at TT against 60), which the ECO's
clock-net split passed over because the leaf also feeds a trim buffer (commit 5bb1566 splits such
leaves: r21 passes every item of sign-off's clocks check with it, 52.1 ps at worst, but that
run's ECO route ended with 14 faults and had no whole sign-off run), and the static drop on VSS (6.39% against 3%), local to
one rail segment between grid vias 16.7 um apart where quad-tree leaf buffers and four slot clock
gates sit together. The project's clock check meets every tree target on r20 for the first time:
clk arrives between 280.4 and 344.4 ps at SS, 64.0 ps of skew, port registers within 35.4 ps of the
mean. The swap stage (`flow/eco_swap.tcl`) repairs setup, slew and
hold on a routed block by swapping cells between their LVT, SLVT and RVT twins without touching a
wire, and runs after the ECO's routed pass by default (`FLOW_ECO=reroute-swap`); on r19's route alone it brought setup from -10.2 ps to +6.1 ps and hold at FF from -10.8 ps to
-5.8 ps, and left the router's three shorts and one slow net (runs/r19). A weakness found before and
not run: outside power-up, a frame that starts right after both resets can take the base from
before the ring reset (runs/r10). Open items stand in `signoff/pending`. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

| target (SS, 0.63 V, 100 C) | specification | result | run, commit |
|---|---|---|---|
| main clock setup | 943 ps | met: +6.0 ps at SS (`fill_arready` to `u_fill.pick_brick_q[3]`), +112.4 ps at TT, +158.4 ps at FF, sign-off, both modes; r19 after the swaps alone: +6.08 ps on the stage's extraction, met in sign-off | r20, c28a50f; r19, 2bc3f84 |
| hold | 8 ps uncertainty, every corner | met: +2.3 ps at FF (brick SRAM write data), +8.1 ps at TT, +13.2 ps at SS, sign-off | r20, c28a50f |
| clock tree | insertion 350 ps, skew 80 ps, port registers within 40 ps of the mean | quad tree: clk 280.4 to 344.4 ps at SS on sign-off's extracted layout, skew 64.0 ps, port registers within 35.4 ps of the mean, all met (`make clock-check`); sign-off: port registers within 34.2 ps at SS (met), clock-pin slew 78.6 ps at TT at 4 pins of one slot 11 leaf (60 allowed, open). Earlier trees missed insertion: 333.0 to 402.1 ps (r15, own tree), 294.8 to 474.0 ps (r11, stock) | r20, c28a50f; r15, 6b82c35 |
| routing | no violation | met: 0 after the ECO's route, sign-off routing and LVS pass (66,091 nets); r19's first route left 3 M3 shorts to the supply on grid via columns | r20, c28a50f; r19, 20da615 |
| DRC | clean | met: no judged marker in the 80 windows drawn (sign-off) | r20, c28a50f |
| slew and capacitance | Liberty limits (320 ps slew) | met: worst 291.4 ps at SS, 295.1 ps at FF; capacitance met, sign-off | r20, c28a50f |
| scan | eight chains, every flop | 7 x 1,446 on `clk`, 335 on `ring_clk`, ordered along the tree; `make scan-shift` passes on the final database | r20, c28a50f |
| port budgets and pass-through (R8) | 330 ps inside west and east, 4 ns ring | abutted pair at every corner, `make pair-timing` passes: index bus setup +342.9 ps and hold +140.3 ps at SS flat (+369.6 and +186.7 ps with the views), ring +9,643.1 ps and +127.2 ps; every path of the pair flat: setup +3.0 ps at SS, hold +2.3 ps at FF | r20, c28a50f |
| outline | 54% start, 1.6:1 | 53.6% from the frozen synthesis, 249.696 x 157.680 um die; 58.08% final (`make utilization`) | r20, c28a50f; r07, 4c0b4c7 |
| keep-out | 15 x 15 um north-east, no cells, no M1 to M4 | held by `scripts/check_floorplan.tcl` on the final database | r07, 1248c6e |
| east and west pin match | offset and layer within one track | met, `scripts/check_floorplan.tcl` | r07, 1248c6e |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7; supply on M1 rails, M8 and M9 straps | r07, 0eb3319 |
| static IR drop | 3% per rail | VDD 2.57% (met), VSS 6.39% (missed: 40.3 mV on one rail segment under quad-tree leaf buffers and slot clock gates), sign-off; 1.86% and 2.60% with r11's stock tree | r20, c28a50f; r11, 74d71be |
| SLVT share | at most 25% of cells | 1.71% of 64,497 cells, `make vt-mix` | r20, c28a50f |
| unknown control outputs after reset | none | none in `make four-state` | 6c37292 |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | d313b62 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (default draw); 27 of 30, 19 of 20 (`--seed 2`) | d313b62 |
| hit window | corners within 9 cycles of acceptance | RTL assertion holds in all twelve bench runs | bench, 41da245 |
| throughput goal | `query_cycles * lanes / 4` at most 64 | 128.00 x 2 / 4 = 64.0, sign-off goals check | r07, 1248c6e |
| size | about 50,000 placed cells | 59,018 cells synthesized, 64,497 placed after the ECO at `LANES` = 2 | r20, c28a50f |
| timing models | within 3% of the period at every port | every arc within 28.29 ps except `pt_tready` hold (169.9 ps at SS, 125.6 at TT, 100.1 at FF), `make model-agreement` | r20, c28a50f |
| two abutted instances | DRC clean | 0 markers at the seam in a 10 um window (`make pair-drc` on the routed GDS) | r20, c28a50f |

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
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make gds` | the later stages, each from the previous checkpoint (the clock tree is the quad tree of `flow/clock_tree_quad.tcl`; `FLOW_CLOCK_TREE=own` selects the tree of `flow/clock_tree.tcl`, as in r15, and `FLOW_CLOCK_TREE=stock` the stock builder's tree; the ECO is the routed pass of `flow/eco.tcl` and then the swaps of `flow/eco_swap.tcl`, `FLOW_ECO=swap` runs the swaps alone and `FLOW_ECO=reroute` the two routed passes) |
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
