# Belchen-SGS

Belchen-SGS (`sgs`) is the dense-brick sparse-grid sampler of the occupancy-network SoC. It takes
deformable-attention sampling points on an AXI4-Stream port, finds the bricks that hold each
point's eight corners through a two-level sparse index, reads the corners from a 32-brick cache
in eight SRAMs, interpolates 16 INT8 channels trilinearly, weights each sample and sums the four
points of a head into an INT16 result. It is one hard macro in ASAP7 for 943 ps (1.06 GHz) at SS,
arrayed by the SoC as eight abutted instances. The specification is in [doc/](doc/index.rst).

![routed sgs, metal layers (r23)](runs/r23_layout.png)

The block is signed off. `make signoff` from a clean checkout of b8947dc and an empty `build/`
(r25, runs/r25_clean_signoff) built every stage to GDS, passed every one of the project's own
checks and gave **SIGNOFF PASS** with 29 checks, exit 0. Its layout is identical to that of r23.
On that layout, with the files of 0d587fc, `signoff run --release` gave **SIGNOFF PASS** with 29
checks after `runs/signoff.csv` was recorded again (r26, runs/r26_record): the bench's two
reset-order figures, new since 289bd99, had been missing from the record, which failed the
`record` check in a first release run; CI now runs that check on the bench's figures.
The RTL is frozen (commit 2241d7b, "Load the fill beat registers in every cycle") and the
outline is fixed at a 249.696 x 157.680 um die. Later RTL changes need a reason from a report, a
review or a failing test.

The layout is the flow from the power grid on (r22), the ECO's routed pass, and the swap stage
with its clock step (`FLOW_ECO=reroute-swap`, r23). Sign-off meets slack in both modes at every
corner (setup +5.1 ps at SS, hold +2.8 ps at FF), the static drop (1.32% on VDD, 1.19% on VSS),
the clock-pin slew (55.8 ps) and port register balance, and finds routing, LVS and DRC clean.
The own checks cover the clock tree, scan shift, four-state reset, Vt mix, utilization,
floorplan, abutted pair timing and DRC, and model agreement. Each corner's Liberty model keeps
the longest delay of each output arc and an early model beside it the shortest
(`sgs_ss_min.lib`, read with `read_liberty -min`). With the model alone the hold of `pt_tready`
lay 192.8 ps from the netlist's at SS (runs/r23_early_models).

The cell rails are doubled on M2 (r22). The specification puts power on M8 and M9; the M2 rails
are, with the M1 rails and the stacks' pads, the only supply shapes below M8. With the M1 rails
alone, the VSS drop reached 6.39% on r20 under a cluster of clock buffers (runs/r20, r22).

When `rst_n` is released before `ring_rst_n`, a frame load waiting at the ports may take the base
from before the ring reset. The interface now states this outcome (Concurrent requests), and the
`resets` bench run sweeps it since commit 289bd99, passing on RTL and on both netlists of r23
(17 of 41 steps took the old base, 24 base 0). The RTL's assertions can fire before the first
reset from random initial values (tb/runs.rst), and the RTL is left as it is.

## Targets and results

| target (SS, 0.63 V, 100 C) | specification | result | run, commit |
|---|---|---|---|
| main clock setup | 943 ps | met: +5.1 ps at SS (`fill_arready` to `u_fill.state_q[13]`), +96.0 ps at TT, +133.1 ps at FF, sign-off, both modes | r23, b64b487; r25, b8947dc |
| hold | 8 ps uncertainty, every corner | met: +2.8 ps at FF (leaf SRAM write data), +7.1 ps at TT, +9.3 ps at SS, sign-off | r23, b64b487; r25, b8947dc |
| clock tree | insertion 350 ps, skew 80 ps, port registers within 40 ps of the mean | quad tree: clk 282.9 to 345.6 ps at SS on sign-off's extracted layout, skew 62.7 ps, port registers within 32.5 ps of the mean, all met (`make clock-check`); sign-off: clock-pin slew 55.8 ps at TT (at most 60), port registers within 31.7 ps at SS; r22 read 350.3 ps before the swap stage's clock step | r23, b64b487; r25, b8947dc; r22, 4c7358a |
| routing | no violation | met: 0 after the ECO's route, sign-off routing and LVS pass; r22's first route left 2 M3 shorts to the supply at stacks, which the ECO's route cleared | r23, b64b487; r25, b8947dc; r22, 4c7358a |
| DRC | clean | met: no judged marker in the 80 windows drawn (sign-off); 24 more draws (`--seed` 2 to 25) clean too, 297 of the 400 windows judged in all, 103 never drawn | r23, b64b487; r25, b8947dc; r26, 39ef898 |
| slew and capacitance | Liberty limits (320 ps slew) | met: worst 302.7 ps at SS, 285.7 ps at FF; capacitance met, sign-off | r23, b64b487; r25, b8947dc |
| scan | eight chains, every flop | 7 x 1,446 on `clk`, 335 on `ring_clk`, ordered along the tree; `make scan-shift` passes on the final database | r23, b64b487; r25, b8947dc |
| port budgets and pass-through (R8) | 330 ps inside west and east, 4 ns ring | abutted pair at every corner, `make pair-timing` passes: index bus setup +350.5 ps and hold +130.8 ps at SS flat (+377.4 and +159.4 ps with the views and early models), ring +9,634.4 ps and +144.3 ps; every path of the pair flat: setup +1.8 ps at SS, hold +2.8 ps at FF | r23, 600777a; r25, b8947dc |
| outline | 54% start, 1.6:1 | 53.6% from the frozen synthesis, 249.696 x 157.680 um die; 58.10% final (`make utilization`) | r23, b64b487; r25, b8947dc; r07, 4c0b4c7 |
| keep-out | 15 x 15 um north-east, no cells, no M1 to M4 | held by `scripts/check_floorplan.tcl` on the final database | r07, 1248c6e |
| east and west pin match | offset and layer within one track | met, `scripts/check_floorplan.tcl` | r07, 1248c6e |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7; supply straps on M8 and M9; the cell rails on M1, each doubled by an M2 rail (the only supply on M2 besides the stacks' pads) | r23, b64b487; r25, b8947dc; r22, 4c7358a |
| static IR drop | 3% per rail | met: VDD 1.32%, VSS 1.19%, sign-off; r20 read 6.39% on VSS with the M1 rails alone | r23, b64b487; r25, b8947dc; r20, c28a50f |
| SLVT share | at most 25% of cells | 1.76% of 64,540 cells, `make vt-mix` | r23, b64b487; r25, b8947dc |
| unknown control outputs after reset | none | none in `make four-state` | 6c37292 |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | d313b62 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (default draw); 27 of 30, 19 of 20 (`--seed 2`) | d313b62 |
| hit window | corners within 9 cycles of acceptance | RTL assertion holds in all twelve bench runs | bench, 41da245 |
| throughput goal | `query_cycles * lanes / 4` at most 64 | 128.00 x 2 / 4 = 64.0, sign-off goals check | r07, 1248c6e |
| size | about 50,000 placed cells | 59,018 cells synthesized, 64,540 placed after the ECO at `LANES` = 2 | r23, b64b487; r25, b8947dc |
| timing models | within 3% of the period at every port | met with the early models: every arc within 17.58 ps (`fill_rdata[35]` setup at SS), every output arc within 1.73 ps, `make model-agreement`; the model alone missed `pt_tready` hold by 192.8 ps at SS | r23, 600777a; r25, b8947dc |
| two abutted instances | DRC clean | 0 markers at the seam in a 10 um window (`make pair-drc` on the routed GDS) | r23, b64b487; r25, b8947dc |

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), OpenROAD and its
`sta`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants,record` (the bench's figures against `runs/signoff.csv`), the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the Vt-mix check |
| `make four-state`, `make vt-mix` | the four-state reset simulation in Icarus (on the RTL as Yosys elaborates it) and the SLVT share of placed cells |
| `make bench-local` | the twelve bench runs in Verilator, outside signoff |
| `make bench-lanes`, `make bench-lanes-all`, `make bench-crossing` | the sustained run at 2, 4 and 8 lanes, the twelve runs at 4 and 8 lanes, and the bench with the counter crossing checks, which read signals inside the design |
| `make model` | the two Murphi models of the cache protocol (outside CI, about four minutes) |
| `make place`, `make flow-report` | synthesis, floorplan, power grid and placement, then timing and congestion reports |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make gds` | the later stages, each from the previous checkpoint (the clock tree is the quad tree of `flow/clock_tree_quad.tcl`; `FLOW_CLOCK_TREE=own` selects the tree of `flow/clock_tree.tcl`, as in r15, and `FLOW_CLOCK_TREE=stock` the stock builder's tree; the ECO is the routed pass of `flow/eco.tcl` and then the swaps of `flow/eco_swap.tcl`, `FLOW_ECO=swap` runs the swaps alone and `FLOW_ECO=reroute` the two routed passes) |
| `make scan-shift` | shifts a pattern through every scan chain of the scanned netlist (Icarus) |
| `make views`, `make model-agreement` | the hand-off views (Liberty models and early models for SS, TT and FF, abstract LEF, netlist, SPEF, pin order) and their agreement with the netlist |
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
