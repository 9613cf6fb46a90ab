# Belchen-SGS

Belchen-SGS (`sgs`) is the dense-brick sparse-grid sampler of the occupancy-network SoC. It takes
deformable-attention sampling points on an AXI4-Stream port, finds the bricks that hold each
point's eight corners through a two-level sparse index, reads the corners from a 32-brick cache
in eight SRAMs, interpolates 16 INT8 channels trilinearly, weights each sample and sums the four
points of a head into an INT16 result. It is one hard macro in ASAP7 for 943 ps (1.06 GHz) at SS,
arrayed by the SoC as eight abutted instances. The specification is in [doc/](doc/index.rst).

![routed sgs, metal layers (r15, before its ECO)](runs/r15_layout.png)

The design is **not signed off**. The RTL is frozen (commit 2241d7b, "Load the fill beat registers
in every cycle") and the outline is fixed at a 249.696 x 157.680 um die. The latest routed run,
r17, is the ECO's first pass on r15's routed block (r15 rebuilt the flow of commit 6b82c35 from
synthesis with the tree of `flow/clock_tree.tcl`, then the default). Its recorded `signoff run`:
SIGNOFF FAIL with 22 checks passed. The pass met every clock item in sign-off (clock-pin slew
59.1 ps at TT after splitting seven leaf nets, port registers within 28.2 ps of the mean at SS),
but its setup repair removed a buffer and merged its loads onto a 32-load net that read 496 ps of
slew once routed, and setup fell from -34.2 ps before the pass to -97.5 ps at SS on 1,730
endpoints; commit 587a509 keeps the ECO's buffers, and that ECO has not been run. The router left
three M3 shorts to the supply and a V4 spacing fault, two of them beside r15's spot at (77.6, 23.4)
um, and sign-off's DRC failed on that V4 fault. The clocks check failed only on its stale pending
row, now removed. The best reading of setup, hold and slew stays r11's, after its two ECO passes
(setup -2.22 ps on 3 endpoints, hold met, slew over at TT and FF on three nets). The quad tree
built by the project's own script (`flow/clock_tree_quad.tcl`, runs/r16) is now the flow's default:
through the flow's tree, repair and global-route stages on r15's scan database it put every `clk`
sink between 308.0 and 345.7 ps at SS with setup at -1.08 ps on one endpoint and hold met
(runs/r18, commit 414b5ad's flow), against 370.2 to 425.4 ps and -14.04 ps for the own tree; it
is not yet routed in detail. A weakness found before and not run: outside power-up, a
frame that starts right after both resets can take the base from before the ring reset (runs/r10).
Open items stand in `signoff/pending`. Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target (SS, 0.63 V, 100 C) | specification | result | run, commit |
|---|---|---|---|
| main clock setup | 943 ps | -2.22 ps worst slack at SS, 3 endpoints (`fill_arready` to `u_fill.state_q[13]`), TNS -4.76 ps, sign-off, after the ECO's second pass; r15 before its ECO: -34.2 ps on 281 endpoints (TNS -2,197 ps); r17 after the first ECO pass: -97.5 ps on 1,730 (one merged net, see above) | r11, 74d71be; r15, 6b82c35; r17, 667a792 |
| hold | 8 ps uncertainty, every corner | met: +1.3 ps at FF, +13.8 ps at TT, +25.6 ps at SS, sign-off; r15 before its ECO: -10.9 ps at FF on 102 endpoints, -8.4 ps at SS and -5.3 ps at TT on 2; r17: -2.5 ps at FF on 6, -3.6 ps at SS on 1, TT met | r11, 74d71be; r15, 6b82c35; r17, 667a792 |
| clock tree | insertion 350 ps, skew 80 ps, port registers within 40 ps of the mean | tree of `flow/clock_tree.tcl`: clk 333.0 to 402.1 ps at SS on the extracted layout, skew 69.1 ps (met), port registers within 29.7 ps of the mean (met) (`make clock-check`); sign-off: port registers within 27.8 ps at SS (met), clock-pin slew 65.2 ps at TT at 10 pins (60 allowed); r17 after the ECO's first pass: every sign-off clock item met, clock-pin slew 59.1 ps at TT, port registers within 28.2 ps at SS; insertion missed after five attempts (r11's stock tree: 294.8 to 474.0 ps). Quad tree (the default since 00c8dec): 308.0 to 345.7 ps, spread 37.7 ps, port registers within 18.2 ps of the mean at the end of the global-route stage, not routed in detail | r15, 6b82c35; r18, 414b5ad |
| routing | no violation | r17 after the ECO's first pass: 5 after seven router iterations, in sign-off three M3 shorts to VDD and VSS at (78.09, 23.49), (78.09, 19.71) and (62.47, 14.04) um and one V4 spacing on slot 10's clock net at (78.71, 23.24), LVS 3 shorts; r15 before its ECO: 7 after six router iterations; in sign-off one spot at (77.6, 23.4) um, two M3 shorts (accumulator slot 10's clock net to `net8316`, slot 18's to VDD) and four spacing faults; r11's fault at `leaf_ram[1]` is gone with the leaves 0.576 um apart. r11 after its ECO: 1 fault in sign-off, LVS clean | r17, 667a792; r15, 6b82c35; r11, 74d71be |
| DRC | clean | r17: one V4 spacing marker at (78.71, 23.24) um, the router's fault, in the 80 windows checked (sign-off); r11 clean in its 80 | r17, 667a792; r11, 74d71be |
| slew and capacitance | Liberty limits (320 ps slew) | r17: 17 pins over at SS and 16 at TT and FF on one merged net (496.0 ps); r15 before its ECO: 6 pins over at SS on one net (339.9 ps), TT and FF met; r11 after its ECO: SS met, 9 pins over at TT and 59 at FF on three nets; capacitance met, sign-off | r15, 6b82c35; r11, 74d71be |
| scan | eight chains, every flop | 7 x 1,446 on `clk`, 335 on `ring_clk`, ordered along the tree; `make scan-shift` passes on the final database | r15, 6b82c35 |
| port budgets and pass-through (R8) | 330 ps inside west and east, 4 ns ring | abutted pair at every corner: index bus setup +335.9 ps and hold +152.7 ps at SS flat, ring +9,630.1 ps and +109.9 ps; the flat run at SS fails on the block's own setup (-4.9 ps) | r11, 74d71be |
| outline | 54% start, 1.6:1 | 53.6% from the frozen synthesis, 249.696 x 157.680 um die; 58.5% final before the ECO (`make utilization`) | r15, 6b82c35; r07, 4c0b4c7 |
| keep-out | 15 x 15 um north-east, no cells, no M1 to M4 | held by `scripts/check_floorplan.tcl` on the final database | r07, 1248c6e |
| east and west pin match | offset and layer within one track | met, `scripts/check_floorplan.tcl` | r07, 1248c6e |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7; supply on M1 rails, M8 and M9 straps | r07, 0eb3319 |
| static IR drop | 3% per rail | 1.86% VDD, 2.60% VSS at 68.1 mW of workload power, sign-off | r11, 74d71be |
| SLVT share | at most 25% of cells | 1.88% (clock tree buffers), `make vt-mix`; 1.97% on r11 after its ECO | r15, 6b82c35; r11, 74d71be |
| unknown control outputs after reset | none | none in `make four-state` | 6c37292 |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | d313b62 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (default draw); 27 of 30, 19 of 20 (`--seed 2`) | d313b62 |
| hit window | corners within 9 cycles of acceptance | RTL assertion holds in all twelve bench runs | bench, 41da245 |
| throughput goal | `query_cycles * lanes / 4` at most 64 | 128.00 x 2 / 4 = 64.0, sign-off goals check | r07, 1248c6e |
| size | about 50,000 placed cells | 59,018 cells synthesized, 72,519 placed after the ECO's second pass at `LANES` = 2 | r11, 74d71be |
| timing models | within 3% of the period at every port | every arc within 28.29 ps except `pt_tready` hold (209.9 ps at SS, 142.4 at TT, 105.0 at FF) | r17, 667a792; r11, 74d71be |
| two abutted instances | DRC clean | 0 markers at the seam in a 10 um window (`make pair-drc` on the routed GDS) | r11, 74d71be |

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
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make gds` | the later stages, each from the previous checkpoint (the clock tree is the quad tree of `flow/clock_tree_quad.tcl`; `FLOW_CLOCK_TREE=own` selects the tree of `flow/clock_tree.tcl`, as in r15, and `FLOW_CLOCK_TREE=stock` the stock builder's tree) |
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
