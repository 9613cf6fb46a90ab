# Belchen-SGS

Belchen-SGS (`sgs`) is the dense-brick sparse-grid sampler of the occupancy-network SoC. It takes
deformable-attention sampling points on an AXI4-Stream port, finds the bricks that hold each
point's eight corners through a two-level sparse index, reads the corners from a 32-brick cache
in eight SRAMs, interpolates 16 INT8 channels trilinearly, weights each sample and sums the four
points of a head into an INT16 result. It is one hard macro in ASAP7 for 943 ps (1.06 GHz) at SS,
arrayed by the SoC as eight abutted instances. The specification is in [doc/](doc/index.rst).

![routed sgs, metal layers (r31)](runs/r31_layout.png)

The block is signed off on r31 (runs/r31_walker_layout). `signoff run signoff/sgs.toml -j 8` on
its routed database, from the main checkout at 79650e0, gave **SIGNOFF PASS** with 29 checks, the
lock and the record (`runs/signoff.csv`, written by an earlier `--record` run on the same
database) compared; the project's own checks passed on the same database. r31 is a `make gds`
at ac31d7a, started from r29's scan database, whose stages have the same inputs at both commits.
r32, a `make gds` in a fresh clone of 79650e0 with an empty `build/` (5,505 s at 8 and 14
threads), rebuilt it: the same synthesized netlist, and the same final DEF and GDS content. Its
placement mirrored one inverter the other way, and the tree stage's legalization removed that
difference.

The RTL holds the repairs of failing frame-start headers (held in the loader and failed when
taken), the counter crossing (the first copy after a ring reset is skipped, and `request` is not
cleared by a main reset), the handshake outputs (`pt_tready`, `res_tvalid`, `idxw_ready` and
`idxe_valid` low from the second `clk` edge after `rst_n` falls, from the synchronized reset),
the corner buffer and credit changes of the sustained rate, and the walker that runs ahead at 8
lanes, which meets the rate there (32.00 cycles a query). At 2 lanes, the delivered value, the
walker elaborates to the same logic as before. Its first layout, r29, missed the clock insertion
target (362.3 ps at SS), because the quad tree's gate buffer stood at the centroid of the large
clock gates, far east of the root, and the latest gates were reached through it and back. The
tree now places that buffer, the trunk buffer and the small-gate buffer between the root and what
they drive (ac31d7a), and r31's clock reaches its sinks from 264.3 to 338.3 ps at SS.

The layout is the flow from the power grid on (r22), the ECO's routed pass, the swap stage with
its clock step, and the trim pass, which repeats the swaps in a session that reads the SDC after
the clock step (`FLOW_ECO=reroute-swap`). The flow's other variants stay in the tree, outside
CI and unused by this layout: the second routed ECO pass (`FLOW_ECO=reroute`, last run as r11 at
74d71be), the own clock tree (`FLOW_CLOCK_TREE=own`, last run as r15 at 6b82c35) and the stock builder's tree.
Sign-off meets slack in both modes at every corner
(setup +5.1 ps at SS, hold +2.5 ps at FF), the static drop (1.40% on VDD, 1.31% on VSS), the
clock-pin slew (43.6 ps) and port register balance, and finds routing, LVS and DRC clean. The
own checks cover the clock tree, scan shift, four-state reset, reset-gated outputs, Vt mix,
utilization, floorplan, abutted pair timing and DRC, and model agreement. Each corner's Liberty
model keeps the longest delay of each output arc and an early model beside it the shortest
(`sgs_ss_min.lib`, read with `read_liberty -min`). With the model alone the hold of `pt_tready`
lay 192.8 ps from the netlist's at SS (runs/r23_early_models).

The cell rails are doubled on M2 (r22). The specification puts power on M8 and M9; the M2 rails
are, with the M1 rails and the stacks' pads, the only supply shapes below M8. With the M1 rails
alone, the VSS drop reached 6.39% on r20 under a cluster of clock buffers (runs/r20, r22).

When `rst_n` is released before `ring_rst_n`, a frame load waiting at the ports may take the base
from before the ring reset. The interface states this outcome (Concurrent requests), and the
`resets` bench run sweeps it, passing on the RTL and on both netlists of r31 in sign-off (17 of
41 steps took the old base, 24 base 0). The RTL's assertions can fire before the first reset from
random initial values (tb/runs.rst), and the RTL is left as it is.

## Targets and results

| target (SS, 0.63 V, 100 C) | specification | result | run, commit |
|---|---|---|---|
| main clock setup | 943 ps | met: +5.1 ps at SS (`u_mem.replay_valid_q` to a leaf SRAM's `addr_in[6]`), +88.3 ps at TT, +125.2 ps at FF, sign-off, both modes | r31, 4117196 |
| hold | 8 ps uncertainty, every corner | met: +2.5 ps at FF (`u_fill.beat_data_q[99]` to a brick SRAM's `wd_in[99]`), +9.8 ps at TT, +14.6 ps at SS, sign-off | r31, 4117196 |
| clock tree | insertion 350 ps, skew 80 ps, port registers within 40 ps of the mean | quad tree: clk 264.3 to 338.3 ps at SS on the views' extraction, skew 74.0 ps, port registers within 37.5 ps of the mean, all met (`make clock-check`); sign-off: clock-pin slew 43.6 ps at TT (at most 60), port registers within 36.0 ps at SS (at most 47.15); r29, with the gate buffer at the large gates' centroid, read 362.3 ps | r31, 4117196; r29, 2cbfec0 |
| routing | no violation | met: 0 after the ECO's route (eighth iteration), sign-off routing and LVS pass; r28's ECO route, stopped after six iterations, left 2 M3 shorts to VDD, which sign-off's LVS found | r31, 4117196; r28, b74d884 |
| DRC | clean | met: no judged marker in the 80 windows drawn (sign-off), nor in ten further draws (`--only drc --seed 2` to `11`), about 250 of the 400 windows in all; the other windows were not judged | r31, 4117196; draws at 060dab5 and e770be5 |
| slew and capacitance | Liberty limits (320 ps slew) | met: worst 296.5 ps at SS, 311.5 ps at FF; capacitance met, sign-off | r31, 4117196 |
| scan | eight chains, every flop | 5 x 1,465 and 2 x 1,466 on `clk`, 336 on `ring_clk`, ordered along the tree; `make scan-shift` passes on the final database | r31, 4117196 |
| port budgets and pass-through (R8) | 330 ps inside west and east, 4 ns ring | abutted pair at every corner, `make pair-timing` passes: index bus setup +353.3 ps and hold +146.0 ps at SS flat (+379.8 and +174.1 ps with the views and early models), ring +9,659.1 ps and +89.9 ps; every path of the pair flat: setup +5.1 ps at SS, hold +2.5 ps at FF; neither copy's `rst_n` reaches the other | r31, 4117196 |
| outline | 54% start, 1.6:1 | 53.7% from synthesis, 249.696 x 157.680 um die; 58.28% final (`make utilization`) | r31, 4117196; r07, 4c0b4c7 |
| keep-out | 15 x 15 um north-east, no cells, no M1 to M4 | held by `scripts/check_floorplan.tcl` on the final database | r07, 1248c6e |
| east and west pin match | offset and layer within one track | met, `scripts/check_floorplan.tcl` | r07, 1248c6e |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7; supply straps on M8 and M9; the cell rails on M1, each doubled by an M2 rail (the only supply on M2 besides the stacks' pads) | r31, 4117196; r22, 4c7358a |
| static IR drop | 3% per rail | met: VDD 1.40%, VSS 1.31%, sign-off; r20 read 6.39% on VSS with the M1 rails alone | r31, 4117196; r20, c28a50f |
| SLVT share | at most 25% of cells | 2.00% of 64,853 cells, `make vt-mix` | r31, 4117196 |
| unknown control outputs after reset | none | none in `make four-state`; handshake outputs gated by the synchronized reset only (`make reset-outputs`) | r31, 4117196 |
| bench coverage | 90% of lines and branches | 99.76% of lines, 99.23% of branches, sign-off | r31, 4117196 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (default draw), sign-off; survivors in tb/runs.rst | r31, 4117196 |
| hit window | corners within 9 cycles of acceptance | RTL assertion holds in all twelve bench runs (`make bench-local`) | bench, cac95e7 |
| throughput goal | `query_cycles * lanes / 4` at most 64 | 2 lanes: 128.00 x 2 / 4 = 64.0, sign-off goals check; 4 lanes: 64.00; 8 lanes: 32.00 x 8 / 4 = 64.0 (`make bench-lanes`), all met; at 8 lanes the walker runs ahead of the lanes (specification, Throughput) | r31, 4117196; bench, 96d08e6 |
| size | about 50,000 placed cells | 59,292 cells synthesized (sign-off's count), 64,853 placed after the ECO at `LANES` = 2 | r31, 4117196 |
| timing models | within 3% of the period at every port | met with the early models: every arc within 18.77 ps (`fill_rdata[162]` setup at SS; at most 28.29), `make model-agreement`; the model alone missed `pt_tready` hold by 192.8 ps at SS on r23 | r31, 4117196; r23, 600777a |
| two abutted instances | DRC clean | 0 markers at the seam in a 10 um window (`make pair-drc` on the routed GDS) | r31, 4117196 |

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), OpenROAD and its
`sta`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants,record` (the bench's figures against `runs/signoff.csv`), the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the Vt-mix check, the reset-output check, and `make bench-crossing`, `make bench-lanes` and `make bench-lanes-all` |
| `make four-state`, `make vt-mix` | the four-state reset simulation in Icarus (on the RTL as Yosys elaborates it) and the SLVT share of placed cells |
| `make bench-local` | the twelve bench runs in Verilator, outside signoff |
| `make bench-lanes`, `make bench-lanes-all`, `make bench-crossing` | the sustained run at 2, 4 and 8 lanes, the twelve runs at 4 and 8 lanes, and the bench with the counter crossing checks, which read signals inside the design |
| `make model` | the two Murphi models of the cache protocol (outside CI, about four minutes) |
| `make place`, `make flow-report` | synthesis, floorplan, power grid and placement, then timing and congestion reports |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make gds` | the later stages, each from the previous checkpoint (the clock tree is the quad tree of `flow/clock_tree_quad.tcl`; `FLOW_CLOCK_TREE=own` selects the tree of `flow/clock_tree.tcl`, as in r15, and `FLOW_CLOCK_TREE=stock` the stock builder's tree; the ECO is the routed pass of `flow/eco.tcl`, the swaps of `flow/eco_swap.tcl` with their clock step, and the trim pass of the same script without it, `FLOW_ECO=swap` runs the swaps alone and `FLOW_ECO=reroute` the two routed passes) |
| `make scan-shift` | shifts a pattern through every scan chain of the scanned netlist (Icarus) |
| `make views`, `make model-agreement` | the hand-off views (Liberty models and early models for SS, TT and FF, abstract LEF, netlist, SPEF, pin order) and their agreement with the netlist |
| `make clock-check`, `make utilization` | clock insertion, skew and port registers at every register and SRAM clock pin; utilization against the 54% start |
| `make pair-timing`, `make pair-drc` | two abutted copies timed at every corner, as views and flat; DRC over their seam |
| `make reset-outputs` | the handshake outputs' fan-in on the synthesized netlist: only `fill_arvalid` and `fill_rready` may start at `rst_n` |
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
