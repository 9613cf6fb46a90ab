Runs
====

One row per run that decided something. WNS and TNS are setup at SS in mode ``func`` with
5% derates and the specification's uncertainty; hold is at FF. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - r01
     - see record
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,844 (LANES 2)
     - :doc:`r01_first_synthesis`
   * - r02
     - see record
     - placement
     - +0.68
     - 0
     - not run
     - 0
     - not run
     - 60,197
     - :doc:`r02_first_placement`
   * - r03
     - see record
     - global route (detailed route stopped in its second optimization pass)
     - -53.9
     - -6,301
     - -111.8 (not repaired)
     - 0
     - 3,083 after the first optimization pass
     - 62,454
     - :doc:`r03_scan_cts_groute`
   * - r04
     - 932030e
     - detailed route, stopped in its seventh iteration
     - -13.4 at global route
     - -242
     - -35.5 at global route
     - 0
     - 8 after the sixth iteration
     - 66,078
     - :doc:`r04_tree_and_route`
   * - r05
     - 0eb3319
     - power grid and placement (grid only)
     - +16.8
     - 0
     - not run
     - n/a
     - not run
     - n/a
     - :doc:`r05_power_grid`
   * - r06
     - see record
     - clock tree and global route (trial tree, no repair)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 68,091
     - :doc:`r06_clock_tree_trial`
   * - r07
     - 1248c6e
     - whole sign-off run (ECO stopped)
     - -8.6
     - -64 (14 endpoints)
     - -17.9
     - 0
     - 28 after the sixth iteration; 42 V1.S.3 in DRC
     - 66,178
     - :doc:`r07_first_signoff`
   * - r08
     - 594cd86 (flow of 10601b3, rebuilt)
     - detailed route; ECO stopped on DRT-1231, no whole sign-off run
     - -20.37 extracted, before the ECO
     - -379.65
     - -11.13
     - 0
     - 23 after the seventh iteration
     - 69,534
     - :doc:`r08_grid_and_eco`
   * - r09
     - 67a69b8 (ECO of ad98bf0)
     - whole sign-off run (SIGNOFF OPEN) on the routed block before its ECO; the ECO's reroute not finished
     - -24.71 (sign-off, 75 endpoints)
     - -925.1
     - -2.39 (3 endpoints)
     - 0
     - 26 after the seventh iteration; DRC clean in the 80 windows checked
     - 72,311
     - :doc:`r09_channel_grid`
   * - r10
     - efd25cb (ECO first pass, on r09's routed block)
     - whole sign-off run (SIGNOFF FAIL: gatesim from the bench's reset order, record not written) after the first ECO pass; the second pass stopped in its reroute
     - -3.70 (sign-off, 10 endpoints)
     - -17.34
     - -37.32 (16 endpoints)
     - 0
     - 30 after the ECO's seventh iteration (27 in sign-off); DRC clean in the 80 windows checked
     - 72,458
     - :doc:`r10_eco_passes`
   * - r11
     - 74d71be (ECO second pass, on r10's first-pass database)
     - whole recorded sign-off run (SIGNOFF OPEN, 24 passed) after the second ECO pass with the supply stacks narrowed
     - -2.22 (sign-off, 3 endpoints)
     - -4.76
     - +1.32
     - 0
     - 13 after the ECO's seventh iteration (1 in sign-off, at ``leaf_ram[1]``); DRC clean in the 80 windows checked; LVS clean
     - 72,519
     - :doc:`r11_second_pass`
   * - r14
     - dc0bad0 (global route on r12's tree database)
     - global route; the detailed route was cut off by a machine stop
     - -14.04 at global route
     - -69.42
     - -1.36 at global route
     - 0
     - not reached
     - n/a
     - :doc:`r14_brick_row_routing`
   * - r15
     - 6b82c35 (flow of 0f6071a, rebuilt from synthesis)
     - whole recorded sign-off run SIGNOFF FAIL: LVS on the router's two shorts, 23 passed on the routed block before its ECO; the ECO not run
     - -34.2 (sign-off, 281 endpoints)
     - -2,197
     - -10.9 (102 endpoints)
     - 0
     - 7 after the sixth iteration; DRC clean in the 80 windows checked; LVS: 2 shorts
     - 66,443
     - :doc:`r15_rebuild`
   * - r16
     - 414b5ad (quad clock tree on r15's scan database)
     - clock tree and a first global route, probe sessions
     - -83.9 on the first global route, before repair
     - n/a
     - -63.8 on the first global route, before repair
     - not read
     - not run
     - n/a
     - :doc:`r16_quad_clock_tree`
   * - r32
     - 79650e0, ``make gds`` in a fresh clone with an empty ``build/``
     - GDS identical to r31's (final DEF identical, KLayout's comparison of the GDS files finds no
       difference); placement differed in one inverter's orientation, which the tree stage removed
     - as r31
     - as r31
     - as r31
     - 0
     - as r31
     - 64,853
     - :doc:`r31_walker_layout`
   * - r31
     - ac31d7a (RTL of 96d08e6, the 8-lane walker; quad tree with its root-split buffers between
       root and loads), from r29's scan database
     - GDS; recorded sign-off run SIGNOFF PASS, 27 passed (lock not compared in the worktree);
       compared run from the main checkout at 79650e0 SIGNOFF PASS, 29 passed; own checks pass
       (clk 264.3 to 338.3 ps at SS)
     - +5.1 (sign-off)
     - 0
     - +2.5
     - 0
     - 0 after the ECO's eighth route iteration; no judged DRC marker in eleven draws (about
       250 of 400 windows); LVS clean
     - 64,853
     - :doc:`r31_walker_layout`
   * - r30
     - r28's route through the ECO of f9c8f7e (RTL of b74d884); record c51dd55
     - recorded sign-off run SIGNOFF PASS, 27 passed (lock not compared in that clone); compared
       run from the main checkout SIGNOFF PASS, 29 passed; own checks pass
     - +5.3 (sign-off)
     - 0
     - +2.6
     - 0
     - 0 after the ECO's eighth route iteration; no DRC marker in the 80 windows; LVS clean
     - 64,939
     - :doc:`r28_repaired_rtl`
   * - r29
     - 2cbfec0's RTL (8-lane walker run-ahead) with the flow of f9c8f7e
     - GDS; clock check FAIL (clk 362.3 ps at SS), not signed off; the RTL change reverted
     - +7.03 (stage's report after the trim pass); -52.60 at global route
     - 0 (stage's report)
     - +1.24 at SS, +2.16 at FF (stage's report)
     - 0
     - 0 after the ECO's route
     - not read
     - :doc:`r28_repaired_rtl`
   * - r28
     - b74d884 (r27's RTL of 3bbd482 and the trim pass), from synthesis
     - GDS; own clock check FAIL (355.1 ps); sign-off stopped after 16 checks, LVS FAIL on a
       short to VDD from the ECO's route; slack 36 of 36 passed
     - +5.17 (sign-off)
     - 0
     - +2.55 (sign-off)
     - 0
     - 4 markers after the ECO's sixth route iteration (2 M3 shorts to VDD)
     - 64,939
     - :doc:`r28_repaired_rtl`
   * - r27
     - 3bbd482, from synthesis; build folder lost with its machine
     - GDS after the first swap pass; no check run
     - -6.49 (stage's report in a session of its own)
     - not read
     - -5.72 at FF, TNS -112.9 (stage's report)
     - 0
     - as r28
     - not read
     - :doc:`r28_repaired_rtl`
   * - r26
     - 0d587fc's files on r23's build folder: ``signoff run --release``, ``--record``, ``--release``
     - the first release run SIGNOFF FAIL on ``record`` (two bench figures unrecorded since
       289bd99); recorded run SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - +5.1 (sign-off)
     - 0
     - +2.8
     - 0
     - no DRC marker judged in 25 draws of windows (297 of 400 windows); LVS clean
     - 64,540
     - :doc:`r26_record`
   * - r25
     - b8947dc, ``make signoff`` from a clean checkout and an empty ``build/``
     - every stage to GDS, every own check passes, whole sign-off run SIGNOFF PASS, 29 passed
       (lock compared); exit 0 in 11,535 s; layout identical to r23's
     - +5.1 (sign-off)
     - 0
     - +2.8
     - 0
     - 2 after the first route, 0 after the ECO's route; no DRC marker judged; LVS clean
     - 64,540
     - :doc:`r25_clean_signoff`
   * - r24
     - 32f5e08, ``make signoff`` from a clean checkout
     - every stage to GDS, own checks, whole sign-off run SIGNOFF PASS, 28 passed; own checks
       pass but for the clock check's parasitics and model agreement; at 714d145 in the same
       clone every own check passes and sign-off passes again; layout identical to r23's
     - +5.1 (sign-off)
     - 0
     - +2.8
     - 0
     - 2 after the first route, 0 after the ECO's route; no DRC marker judged; LVS clean
     - 64,540
     - :doc:`r24_clean_build`
   * - r23
     - b64b487: r22's first ECO pass, then the swaps with the clock step
     - whole recorded sign-off run SIGNOFF PASS, 28 passed; own checks pass, model agreement with
       the early models of 600777a (:doc:`r23_early_models`); it failed with the model alone
     - +5.1 (sign-off)
     - 0
     - +2.8
     - 0
     - 0 after the ECO's route (r22); no DRC marker in the 80 windows; LVS clean
     - 64,540
     - :doc:`r23_clock_swap`, :doc:`r23_early_models`
   * - r22
     - 4c7358a (M2 rails, restored straps, tree buffers apart), from the grid on
     - whole sign-off run SIGNOFF FAIL, 26 passed, failed only on the stale pending rows of IR
       drop and clocks (VDD 1.32%, VSS 1.19%, clock-pin slew 55.8 ps)
     - +5.3 (sign-off)
     - 0
     - +2.8
     - 0
     - 2 after the first route, 0 after the ECO's route; no DRC marker in the 80 windows; LVS clean
     - 64,540
     - :doc:`r22_rail_grid`
   * - r21
     - r19's route; r20's ECO with the trim-buffer leaf split (5bb1566)
     - ECO and swaps; sign-off's clocks check alone passes every item; no whole sign-off run
     - +8.97 (stage's own extraction)
     - 0
     - +2.79
     - 0
     - 14 after the ECO's route (7 shorts)
     - not read
     - :doc:`r21_leaf_split`
   * - r20
     - r19's route; the ECO's first pass (587a509) and the swaps (2bc3f84), ``FLOW_ECO=reroute-swap``
     - whole recorded sign-off run SIGNOFF OPEN, 26 passed; open: IR drop (VSS 6.39%) and clocks
       (clock-pin slew 78.6 ps at TT on one leaf)
     - +6.0 (sign-off)
     - 0
     - +2.3
     - 0
     - 0 after the sixth iteration; no DRC marker in the 80 windows; LVS clean
     - 64,497
     - :doc:`r20_reroute_and_swaps`
   * - r19
     - 20da615's route of r18's database; the swaps of 2bc3f84
     - whole sign-off run SIGNOFF FAIL, 21 passed; failed: IR drop, clocks and two stale pending
       rows (slack, DRC); open: routing, LVS (2 shorts), electrical
     - +6.08 (stage's own extraction), met in sign-off
     - 0
     - -5.82 at FF on the stage's extraction, met in sign-off
     - 0
     - 3 after the seventh iteration (M3 shorts to the supply); no DRC marker in the 80 windows
     - 64,321
     - :doc:`r19_quad_route_and_swaps`
   * - r18
     - 414b5ad's flow, the quad tree (``FLOW_CLOCK_TREE=quad``), on r15's scan database
     - global route, at 2 threads
     - -1.08 at global route (1 endpoint)
     - -1.08
     - +2.19 at global route
     - 0
     - not run
     - not read
     - :doc:`r18_quad_global_route`
   * - r17
     - 667a792 (the ECO's first pass on r15's routed block)
     - whole recorded sign-off run SIGNOFF FAIL: DRC (one V4 spacing marker) and clocks (a stale
       pending row; every clock item met), 22 passed; the second ECO pass stopped
     - -97.5 (sign-off, 1,730 endpoints)
     - -55,780
     - -2.5 (6 endpoints)
     - 0
     - 5 after the seventh iteration; 1 DRC marker in the 80 windows; LVS: 3 shorts
     - 66,802
     - :doc:`r17_first_eco_pass`
