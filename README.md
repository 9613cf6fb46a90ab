# Belchen-SGS

Belchen-SGS (`sgs`) is the dense-brick sparse-grid sampler of the occupancy-network SoC. It takes
deformable-attention sampling points on an AXI4-Stream port, finds the bricks that hold each
point's eight corners through a two-level sparse index, reads the corners from a 32-brick cache
in eight SRAMs, interpolates 16 INT8 channels trilinearly, weights each sample and sums the four
points of a head into an INT16 result. It is one hard macro in ASAP7 for 943 ps (1.06 GHz) at SS,
arrayed by the SoC as eight abutted instances. The specification is in [doc/](doc/index.rst).

![placed sgs, units coloured](runs/r02_place.png)

The design is **not signed off**. The flow reaches global route with scan chains and a clock
tree; detailed routing has not finished, and no whole sign-off run has been made. The clock tree
misses its insertion and skew targets and hold is not repaired (runs/r03). Open items stand in
`signoff/pending`.

## Targets and results

| target (SS, 0.63 V, 100 C) | specification | result | run, commit |
|---|---|---|---|
| main clock setup | 943 ps | +0.68 ps worst slack, TNS 0, placed, ideal clocks, 5% OCV | r02, 068a80c |
| ring clock setup | 10 ns | +3,804 ps, placed | r02, 068a80c |
| hold at FF | 8 ps uncertainty | -111.8 ps at global route, not repaired | r03 |
| clock tree | insertion 350 ps, skew 80 ps, port registers within 40 ps of the mean | 390.7 to 514.3 ps at SS (123.6 ps spread), port registers within 63.9 ps | r03 |
| main clock setup after the tree | 943 ps | -53.9 ps at global route | r03 |
| scan | eight chains, every flop | 7 x 1,446 on `clk`, 335 on `ring_clk`; `make scan-shift` passes | r03 |
| port budgets | 330 ps pass-through inside, 425 south, 520 north, 4 ns ring | met at placement (worst +0.86 ps, `idxw_ready`) | r02, 068a80c |
| outline | 54% start, 1.6:1 | 54%, 249.696 x 157.680 um die | r02, 068a80c |
| keep-out | 15 x 15 um north-east, no cells, no M1 to M4 | in place, held by `make ci-floorplan` | r02, 068a80c |
| east and west pin match | offset and layer within one track | met, `make ci-floorplan` | r02, 068a80c |
| layers | signals M1 to M7, supply M8 and M9 | supply on M1 rails and M9 straps, no M8 yet | r02, 068a80c |
| static IR drop | 3% per rail | not run | |
| SLVT share | at most 25% of cells | 0% (99.8% LVT, 0.2% RVT clock gates), `make vt-mix` | r02, 068a80c |
| unknown control outputs after reset | none | none in `make four-state` | 6c37292 |
| bench coverage | 90% of lines and branches | passes signoff's coverage check | CI, 7ed56cb |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (default draw); 24 of 30 with `--seed 2` | 7ed56cb |
| hit window | corners within 9 cycles of acceptance | RTL assertion holds in all twelve bench runs | bench, 41da245 |
| throughput goal | `query_cycles * lanes / 4` at most 64 | 128.00 x 2 / 4 = 64.0 | bench workload, 41da245 |
| size | about 50,000 placed cells | 60,197 logic cells placed at `LANES` = 2 | r01, r02 |
| timing models | within 3% of netlist timing | not built | |
| two abutted instances | DRC clean | not run | |

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian package `rumur`), and `make four-state` needs Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the Vt-mix check |
| `make four-state`, `make vt-mix` | the four-state reset simulation in Icarus (on the RTL as Yosys elaborates it) and the SLVT share of placed cells |
| `make bench-local` | the twelve bench runs in Verilator, outside signoff |
| `make model` | the two Murphi models of the cache protocol (outside CI, about four minutes) |
| `make place`, `make flow-report` | synthesis, floorplan, power grid and placement, then timing and congestion reports |
| `make scan`, `make cts`, `make groute`, `make route`, `make gds` | the later stages, each from the previous checkpoint |
| `make scan-shift` | shifts a pattern through every scan chain of the scanned netlist (Icarus) |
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
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, ring registers, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
