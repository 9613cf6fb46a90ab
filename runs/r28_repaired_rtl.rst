The layout of the repaired RTL
==============================

r27 to r30 lay out the RTL with the reset gating of the handshake outputs, the held frame-start
headers, the counter crossing that skips its first copy after a ring reset, and the corner buffer
and credit changes of the sustained rate (commit 3bbd482, ``LANES`` = 2). Every run is a whole
``make gds`` at ``FLOW_THREADS`` 8 and ``FLOW_ROUTE_THREADS`` 14 unless stated.

r27 and r28: port budgets after the clock step
----------------------------------------------

r27 (3bbd482) ran to GDS on a machine that was then replaced, and its build folder was lost. r28
(b74d884) repeated it and reproduced each of its stage figures up to the first swap pass, which
is the ECO's last stage in r27. Synthesis gave 59,450 cells.

.. list-table:: r28, each stage's own report
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS
     - hold WNS at FF
     - notes
   * - place
     - 341 s
     - +3.71 ps
     - not run
     -
   * - cts, cts_repair
     - 236 s, 283 s
     - +6.43 ps
     - +1.49 ps
     - clk 321.0 to 353.2 ps at SS (estimate)
   * - groute
     - 1,014 s
     - -9.43 ps
     - -6.13 ps
     - no overflow
   * - droute
     - 1,442 s
     - not run
     - not run
     - 5 violations after the sixth iteration, 21.4 GB
   * - eco (routed pass)
     - 1,765 s
     - -17.33 ps, TNS -582.6 ps
     - +4.20 ps
     - 4 markers after the sixth iteration, 25.0 GB
   * - eco_swap, eco_report
     - 166 s, 96 s
     - -6.49 ps
     - -5.72 ps, TNS -112.9 ps
     - 56 clock cells and 21 setup cells to SLVT
   * - trim pass
     - 244 s
     - +5.17 ps
     - -0.82 ps
     - 2 cells to SLVT, 157 slowed for hold

After the first swap pass the worst setup path ended at ``idxw_ready``
(``idxw_ready_core_reg``, the gate with ``main_released``, two buffers, the port), and the
worst hold paths at FF began at input ports (``u_mem.u_fill.beat_data_q[24]_reg/D``, the point
registers). The stage reads the SDC before its clock step, and a port's budget counts from the
register nearest the mean clock arrival, which the step moves. A session of its own, which
reads the SDC after the step, saw those paths miss. The trim pass (``7_trim.odb``, b74d884)
repeats the extraction and the setup and hold swaps in such a session, without the clock step.
Sign-off's slack check on r28 (``signoff run --only slack``) passed 36 of 36 items, setup
+5.17 ps and hold +2.55 ps. The trim pass's own report had read hold at FF -0.82 ps on
``u_datapath.u_intake.point_last_reg/D``, a path without a cell to slow.

r28's own checks and a whole ``signoff run`` found two faults that the stages had not reported.
The sign-off run was stopped after 16 of its checks had ended, 15 of them passing (size,
structure, crossings, design, equiv, placement, grid, electrical, parasitics, corners, slack,
coverage, macros, bench, power):

.. code-block:: text

   FAIL clk insertion 355.1 ps is above 350 ps at u_datapath.u_accumulators.slot[15].sum[5]_reg/CLK
   FAIL  lvs          6 of 7 items passed, 192 s
           fail shorts: 1 shorts: VDD to _028270_ to net8192

The short is the ECO's route, which stopped after its sixth iteration with two M3 shorts to VDD
and two recheck markers (``reports/eco_drc.rpt``), and no later stage routes. The ECO now runs
up to 12 iterations, and the stage fails when the route report lists a marker (914bdd0). On
r28's report the check printed ``flow: the ECO's route left 4 markers``.

The late register hangs under the LVT clock gate of accumulator slot 15, and every buffer above
and below it was SLVT already:

.. code-block:: text

   clk_small_leaf_206/Y (BUFx24_ASAP7_75t_SL)                    26.86  1127.88
   u_datapath.u_accumulators.slot[15].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
                                  fanout 4, 32.29 fF, slew 88.88  50.88  1178.76
   clk_g50349_leaf_626/Y (BUFx12_ASAP7_75t_SL)                   41.71  1220.46
   clock_trim_3869865/Y (BUFx8_ASAP7_75t_SL)                     26.89  1247.35

The stage read the sequential library as LVT only, so the clock step found no cell to change on
that branch. It now reads the SLVT clock gates, and it repeats while a pin stays late and a cell
above it can change (f9c8f7e). On r28's first ECO pass the step took 104 cells and then 5, after
which no pin was later than 345 ps. ``scripts/check_clocks.tcl`` on the result, with the
stage's extraction: clk 301.3 to 344.1 ps at SS (was 306.3 to 355.1), spread 42.8 ps, port
registers within 15.2 ps of the mean; the stage's report read setup +5.33 ps and hold at FF
+2.56 ps. The other own checks passed on r28: scan shift (7 chains of 1,465 or 1,466 flops and
one of 336), four-state, reset outputs, Vt mix (SLVT 2.07% of 64,939 cells), utilization
(58.30%), model agreement and pair timing (0 reset paths into the other copy).

r29: the 8-lane walker
----------------------

r29 is the RTL with the 8-lane run-ahead (2cbfec0, which elaborates to the same logic at 2
lanes) and the flow of f9c8f7e. Synthesis gave 59,302 cells, 148 fewer than r28's, with the
same registers. The placement that followed made a tree about 18 ps later than r28's and a slower
fill path:

.. list-table::
   :header-rows: 1

   * - stage report
     - r28
     - r29
   * - cts: clk at SS (estimate)
     - 323.8 to 355.7 ps, mean 339.2
     - 342.8 to 373.8 ps, mean 356.7
   * - cts_repair: setup WNS
     - +6.43 ps
     - -25.64 ps
   * - groute: setup WNS, TNS
     - -9.43 ps, -44.5 ps
     - -52.60 ps, -2,013.5 ps (``u_mem.u_fill.state_q[6]``)
   * - groute: hold WNS at FF
     - -6.13 ps
     - -13.71 ps

The detailed route took 1,902 s (at a low priority beside r30) and left 3 violations, which the
ECO's route cleared. After the ECO's routed pass the stage's extraction read setup -30.96 ps (TNS
-696.1 ps). The clock step then ran four rounds:

.. code-block:: text

   eco_swap: clock, 8087 clock pins later than 345.0 ps, 360 cells swapped to SLVT
   eco_swap: clock, 3689 clock pins later than 345.0 ps, 63 cells swapped to SLVT
   eco_swap: clock, 545 clock pins later than 345.0 ps, 3 cells swapped to SLVT
   eco_swap: clock, 274 clock pins later than 345.0 ps, 0 cells swapped to SLVT

The earlier capture edges gave setup +7.03 ps, and after the trim pass the stage's report met
hold too (+1.24 ps at SS, +6.18 at TT, +2.16 at FF). The clock check on the stage's extraction
failed:

.. code-block:: text

   clk        10267    308.1    362.3    329.7     54.2       919     25.7
   FAIL clk insertion 362.3 ps is above 350 ps at u_datapath.u_accumulators.slot[63].sum[27]_reg/CLK

Every cell above the 274 late pins is SLVT. The tree is later than r28's from the tree stage on,
and the swap stage can take no more than the flavour, so r29 was not signed off and the 8-lane
change is reverted (1dacac5) until a layout of it meets the insertion target. Its tree would need
to start about 20 ps earlier, in the tree stage's placement of the quad tree, which was not
attempted here.

r30: r28's route through the new ECO
------------------------------------

r30 is r28's routed database (``7_route.odb``) through the ECO, the swap stage and the trim
pass of f9c8f7e, with r28's RTL, in r28's build folder. The ECO's route reached 0 violations
after its eighth iteration (21,349, 4,048, 2,922, 204, 15, 5, 4, 4, 0), in 2,241 s beside r29.
The clock step took 104 cells and then 5 to SLVT, 45 cells took SLVT for setup and 26 RVT for
hold. The trim pass found nothing to change. The stage's report: setup +5.33 ps at SS, hold +4.83
ps at SS, +6.80 at TT and +2.56 at FF.

``signoff run signoff/sgs.toml --record -j 8 --out build/signoff/r30`` (1,524 s): **SIGNOFF PASS,
27 checks passed**; not applicable: lock (the clone had no locked limits beside it), frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults, record (written, not compared).
``runs/signoff.csv`` is this run's record. A second run, ``signoff run signoff/sgs.toml -j 8 --out build/signoff/r30_compare`` from the main
checkout at c51dd55 on the same database (1,636 s), compared the lock and that record: **SIGNOFF
PASS, 29 checks passed** (lock 2 of 2, record 22 of 22); not applicable: frozen, antenna, rebuilt,
levels, faults.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 225 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  routing      6 of 6 items passed, 894 s
   PASS  drc          3 of 3 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  clocks       16 of 16 items passed, 1524 s
   SIGNOFF PASS sgs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (r23's layout)
     - r30
   * - setup slack at SS, TT, FF (mode ``func``)
     - +5.1, +96.0, +133.1 ps
     - +5.3, +114.1, +147.4 ps
   * - hold slack at SS, TT, FF (both modes)
     - +9.3, +7.1, +2.8 ps
     - +4.8, +6.8, +2.6 ps
   * - clk at SS (own check), spread, port registers from the mean, clock-pin slew at TT
     - 282.9 to 345.6 ps, 62.7 ps, 32.5 ps, 55.8 ps
     - 301.3 to 344.1 ps, 42.8 ps, 15.2 ps, 53.6 ps
   * - static IR drop, VDD and VSS
     - 1.32%, 1.19%
     - 1.24%, 0.98%
   * - cells synthesized, placed; utilization
     - 59,018, 64,540; 58.10%
     - 59,440, 64,939; 58.30%
   * - SLVT share
     - 1.76%
     - 2.19%
   * - wire
     - 594,149 um
     - 598,320 um
   * - power of the workload run
     - 66.69 mW
     - 66.91 mW
   * - coverage, mutants
     - 99.7% and 99.2%, 30 of 30
     - 99.75% and 99.22%, 29 of 30 (18 of 20 in control)

The own checks passed on r30 (run one after another beside the sign-off run, ``FLOW_THREADS``
4): scan shift, four-state, reset outputs, Vt mix, views, clock check, utilization, model
agreement (every arc within 21.15 ps, ``rst_n`` setup at SS), pair timing (index bus +335.5 ps
setup and +141.4 ps hold at SS flat, every path of the pair +5.4 ps setup at SS and +2.6 ps hold
at FF, 0 reset paths into the other copy at each corner) and pair DRC (0 markers).

Not run on r30: the further DRC draws of r26 (``--seed``), and a ``make gds`` from an empty
folder at the current commit. ``make`` of ``3_place.odb`` into an empty folder at 1f0f2a1
(``FLOW_THREADS`` 8) gave ``synth.v`` and ``2_pdn.odb`` identical to r28's, and a placement whose
DEF differs from r28's in one line:

.. code-block:: text

   <     - _061159_ INVx1_ASAP7_75t_L + PLACED ( 160326 17550 ) FS ;
   >     - _061159_ INVx1_ASAP7_75t_L + PLACED ( 160326 17550 ) S ;

The placement stage is therefore not exactly repeatable here, and a rebuild's later stages may
differ slightly from r30's. The pair's views run reads overall setup -6.3 ps at SS, an estimate
that the check does not judge; the flat run judges every path of the pair.
