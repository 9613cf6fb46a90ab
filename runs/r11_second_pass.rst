The ECO's second pass with narrower supply stacks
=================================================

r11 runs the ECO's second pass (``flow/eco_hold.tcl``) on the first pass's routed database of r10
(``7_1_eco.odb``, commit efd25cb on r09's routed block of commit 67a69b8) and its extracted
parasitics. The ECO's first pass was not run again.

What the pass does (commit 74d71be)
-----------------------------------

- Reads the first pass's extraction for every corner, sets up the estimator, and then makes every
  net whose pins change be estimated from its placement (``est::set_parasitics_src placement``),
  so that an edited net does not keep the extracted wire of the whole net, as in r10.
- ``flow/slew_fix.tcl``: a buffer for the far loads of every net over the slew limit.
- ``repair_timing -setup -setup_margin 10``, new in this commit, since r10's first pass missed
  setup by 3.70 ps in sign-off.
- Hold at FF (6 ps, two rounds) and TT (2 ps).
- Legalization of the new and resized cells only, with a free site on either side.
- ``flow/stack_trim.tcl``, new: every supply via from M1 to M4 keeps two of its four cuts,
  and the M2 pads that ``flow/pdn.tcl`` lengthened for the V1 end caps are drawn again for the
  narrower via. The stacks of one M9 strap had left M3 pads 0.37 um wide on every rail of its net
  (10 M3 tracks); with two cuts they are 0.14 um wide (4 tracks). V4 to V8 keep four cuts.
- Every wire is destroyed, every net keeps its guide, and the router routes the whole block again
  (six iterations, 14 threads).

``make -o build/sgs/7_1_eco.odb build/sgs/7_2_eco.odb`` at 8 threads, then ``make
build/sgs/final.gds``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, the first pass's extraction
     - setup +2.26 ps; hold -37.32 ps at FF, -12.98 at TT, +7.08 at SS
   * - slew buffers
     - 9 nets, 9 buffers
   * - setup repair
     - 11 endpoints from -0.74 ps to +10.22 ps on its estimate; 6 threshold swaps, and 2 buffers
       removed
   * - hold (FF, FF again, TT)
     - 52, 2 and 0 delay cells
   * - legalization
     - 77,436 cells locked, 61 placed
   * - stack trim
     - 17,307 VDD and 17,043 VSS vias narrowed, 5,769 and 5,681 M2 pads drawn again
   * - detailed route of the whole block
     - 6,975 s for the stage, 30.0 GB peak: 23,225, 3,309, 2,266, 168, 47, 40 and 13 violations
   * - after, the flow's extraction
     - setup +3.25 ps; hold +1.32 ps at FF, +13.75 at TT, +23.21 at SS

The router's 13 faults after its last iteration: 8 of one net (``net9531``, marked for a recheck
that the last iteration left), 4 spacing faults between clock nets of accumulator slots 12, 36 and
63 near (60, 19.5) um, and the M4 spacing at ``leaf_ram[1]``. Sign-off's routing check counts only
the last one (below). No fault lies at a supply stack, where r08, r09 and r10 had all theirs.

The two removed buffers were two of the nine slew buffers: the setup repair, which ran after the
slew repair, took out those on the two scan-enable nets (95 and 87 loads) with an unbuffering move,
and their far pins are the slew misses below.

Sign-off
--------

.. image:: r11_layout.png

``signoff run signoff/sgs.toml -j 5 --record`` in ``func`` and ``shift``, on commit fe3e559's pending
rows (an earlier run of the same database without ``--record`` gave the same figures and failed
``lvs`` only on the pending row ``sgs:lvs``, which had nothing left to hold, and ``record``). Every
open check is a pending row; ``runs/signoff.csv`` holds the recorded figures.

.. code-block:: text

   SIGNOFF OPEN sgs (not signed off): 24 passed; open: routing, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r10, first pass
     - r11, second pass
   * - setup at SS
     - -3.70 ps, 10 endpoints
     - -2.22 ps, 3 endpoints (``fill_arready`` to ``u_fill.state_q[13]_reg``), TNS -4.76 ps
   * - hold
     - -37.32 ps at FF, 16 endpoints; -12.98 ps at TT
     - met at every corner: +1.32 ps at FF (``u_walker.g_low[1].c0[6]_reg`` to ``leaf_ram[0]``
       ``addr_in[7]``), +13.75 at TT, +25.57 at SS
   * - slew over 320 ps (SS, TT, FF)
     - 13, 27, 61 pins
     - 0, 9, 59 pins; worst ``_079650_/A1``, 342.6 ps at FF; 319.7 ps worst at SS
   * - clock-pin slew at TT
     - 57.0 ps
     - 57.3 ps
   * - port registers from the mean at SS
     - 73.3 ps, 130 of 916 over 47.2
     - 73.3 ps, 130 of 916 over (``u_fill.beat_data_q[130]_reg``)
   * - routing
     - 27 faults, 2 shorts to the supply in LVS
     - 1 fault (M4 spacing at ``leaf_ram[1]``), no short, no open
   * - LVS
     - 2 shorts
     - pass
   * - IR drop
     - 1.75% VDD, 2.46% VSS
     - 1.86% VDD, 2.60% VSS (at most 3%)
   * - DRC, gate simulation
     - DRC pass; gatesim failed one run (bench reset order)
     - DRC pass (258 rules, 80 of 400 windows); gatesim pass, 24 of 24
   * - placed cells, utilization
     - 72,458, 59.76%
     - 72,519, 59.77%

The stack trim added 0.14 points of drop on VSS, against an estimate of about 0.2 made before the
run from r10's largest via current (45 uA a stack) and 17.2 ohm a cut.

The slew misses lie on three nets: the scan-enable nets ``net5537`` (95 loads, 21 pins over at FF)
and ``net5678`` (87 loads, 26 pins), whose buffers the setup repair took out, and ``net5170``
(53 loads, 12 pins), all driven by BUFx24 or BUFx10 placement buffers whose own output slew is 14 to
22 ps: the far pins see the wire.

The routing fault at ``leaf_ram[1]``, in every run from r08 on, is the floorplan's. The two leaf SRAMs
were stacked without a gap. The lowest pin of ``leaf_ram[0]`` (``rd_out[0]``, M4, 0.048 to 0.072 um
above its lower edge) then lay 0.048 um from the M4 blockage of ``leaf_ram[1]``, which covers that
macro whole, while the kit asks 0.072 um beside a shape wider than 0.025 um. No route can clear it.

Own checks
----------

On the final database, with sign-off's SS parasitics where a check reads them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass on all eight chains (7 x 1,446 and 335)
   * - ``make vt-mix``
     - pass: SLVT 1.97% of 72,519 cells
   * - ``make utilization``
     - pass: 53.63% from synthesis, 54.40% placed, 59.77% final
   * - ``make clock-check``
     - fail: clk 294.8 to 474.0 ps, spread 179.2 ps, port registers within 76.5 ps of the mean
       (``u_fill.beat_data_q[130]_reg``); ring_clk 165.4 to 189.1 ps
   * - ``make views``
     - written, one session a corner
   * - ``make model-agreement``
     - fail: every port arc within 28.29 ps except ``pt_tready`` hold (173.3 ps at SS, 119.9 at TT,
       88.4 at FF, as in r07 and r10) and ``fill_rdata[155]`` setup at SS (-31.6 ps); 24 of 1,770
       arcs untimed
   * - ``make pair-timing``
     - seam paths pass at every corner, as views and flat (index bus setup +335.9 ps and hold
       +152.7 ps at SS flat, ring +9,630.1 ps and +109.9 ps); the flat run at SS fails on the block's
       own setup (-4.9 ps); flat hold passes at every corner (+1.3 ps at FF, +13.8 at TT)
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window

Second try of the second pass
-----------------------------

Commit 011c652 and the two after it run the setup repair before the slew repair, at 15 ps, by
sizing and threshold swaps only. The second try of the pass, from the same first-pass database in
a build folder of its own, first stopped twice in the setup repair (RSZ-0074, with buffering and
then with buffer removal allowed); the third start repaired 31 endpoints from +2.26 ps to
+15.31 ps on its estimate by 76 resizes (73 threshold swaps), put in all nine slew buffers,
including those of the two scan-enable nets, and 53, 2 and 0 delay cells for hold. The stage took
6,362 s at 12 router threads (29.1 GB peak); the router left 23,208, 3,128, 2,337, 120, 22, 3 and 3
violations. On the flow's extraction afterwards: setup +0.75 ps (14.6 ps below the repair's
estimate), hold +0.91 ps at FF, +13.27 at TT, +24.17 at SS.

``make build/sgs/final.gds`` on this database (with the first try's kept aside), then ``signoff
run signoff/sgs.toml -j 10 --record``; the run's ``runs/signoff.csv`` was not committed, so the
recorded figures stay the first try's:

.. code-block:: text

   SIGNOFF FAIL sgs (not signed off): 23 passed; failed: lvs, slack; open: routing, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r11b_layout.png

.. list-table::
   :header-rows: 1

   * - check
     - first try (commit 74d71be)
     - second try (commit 63b619c)
   * - setup at SS
     - -2.22 ps, 3 endpoints
     - met, +0.75 ps (``u_mem.replay_valid_q_reg`` to ``leaf_ram[1]`` ``addr_in[5]``)
   * - hold
     - met, +1.32 ps at FF
     - met, +0.91 ps at FF
   * - slew over 320 ps (SS, TT, FF)
     - 0, 9, 59 pins (342.6 ps worst)
     - 4, 0, 8 pins (324.3 ps worst)
   * - routing
     - 1 fault (``leaf_ram[1]``)
     - 3 faults: ``leaf_ram[1]``, and an M3 short and an M3 spacing fault between ``VSS`` and two
       signal nets near (62.5, 17.3 to 23.2) um, one of them the output of a slew buffer
   * - LVS
     - pass
     - 1 short, ``VSS`` to ``net19955``
   * - port registers from the mean at SS
     - 73.3 ps
     - 72.2 ps
   * - IR drop
     - 1.86% VDD, 2.60% VSS
     - 1.86% VDD, 2.60% VSS

``slack`` failed only because its pending row had nothing left to hold. Neither try is better
in every check; the first, with LVS clean, stays the recorded one, and the second is kept in the
build for a scripted repair of its three router faults. Its two faults at the supply lie beside
narrowed stacks in the dense accumulator logic near x = 62.5 um, where the first try's router had
left faults between signal and clock nets only.

Changes for the next run from the floorplan
-------------------------------------------

Committed after this run, not yet run to the end (the run is r12):

- ``flow/floorplan.tcl`` (commit 011c652): ``leaf_ram[1]`` sits 12 M4 pitches (0.576 um) lower, so
  that its pins stay on the M4 tracks, with a placement blockage over the gap.
- ``flow/pdn.tcl`` (commit 05e367b): the grid gets the two-cut stacks from the start; the ECO's trim
  then finds nothing.
- ``mk/flow.mk`` (commit 05e367b): the tree of ``flow/clock_tree.tcl`` became the default, and was
  made the stock tree's alternative again after r12's global route (below). On r09's scan
  database, after the tree stage's repair, its registers spread 32.4 ps at SS on the placement
  estimate (379.5 to 412.0 ps) and the port registers lay within 16.1 ps of the mean, against
  129.4 and 67.1 ps with the stock tree; setup stood at -12.90 ps there, against -0.53 ps. Its
  register clock pins read at most 50 ps of slew at TT on that estimate; one clock gate's clock pin
  read 125.6 ps.
- ``flow/groute.tcl`` (commit 48cc472): every net is routed again after each repair. With the own
  tree the incremental route after setup repair stopped with overflow (GRT-0116), where a full
  route of the same repaired database had none on any layer.
- ``flow/eco_hold.tcl`` (commits 011c652, ed790ff and 63b619c): setup repair before the slew
  repair, at 15 ps, by sizing and threshold swaps only; with buffering or buffer removal allowed,
  the repair stopped twice on a net whose incremental global route it could not follow (RSZ-0074).
- ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` (commit dba0981): the repair after the tree runs in a
  session of its own. On the new floorplan, ``repair_design`` stopped with signal 11 in the timer's
  network in the session whose scan reorder had deleted 29 unloaded buffers, as in r08. With the
  split, r12's tree stage (all the changes above) ended with registers at 355.1 to 387.9 ps at SS
  on the placement estimate (32.8 ps spread), port registers within 15.9 ps of the mean, setup
  +5.66 ps and hold -2.64 ps (its stage log).

r12's global-route stage (2,834 s at 2 threads) then ended with the registers at 371.7 to 461.9 ps on
the global-route estimate (90.3 ps spread, port registers within 49.2 ps of the mean), setup
-159.8 ps (TNS -2,852 ps) and hold -23.4 ps, after its hold repair had put in 1,664, 1,088 and 211
delay cells in three rounds (r09 with the stock tree: -30.2 ps and -6.4 ps). The worst path read
in a scratch session runs from ``brick_ram[5]`` ``rd_out[109]`` through an INVx1 that drives
51.6 fF with 500 ps of slew and an AO21x1 with 302 ps into ``corner_buffer[1].by_group[837]``; no
repair ran after the hold rounds. r12 was therefore not routed, and stays at global route for the
next run: the hold repair and the tree's global-route latency need another look first.

r13 repeats r12 from its scan database with the stock tree (``FLOW_CLOCK_TREE=stock``, 2 threads).
The tree stage ended with the registers at 305.3 to 424.9 ps at SS on the placement estimate,
port registers within 51.8 ps, setup +1.36 ps. Its global-route stage (3,473 s) repaired setup to
-12.37 ps on 4 endpoints, and its hold repair then put in 9,562, 166 and 282 delay cells (255
endpoints left as limited by setup); it ended with setup -111.7 ps (TNS -17,615 ps, worst at
``brick_ram[2]`` ``ce_in``), hold -13.6 ps, and the registers at 330.1 to 489.7 ps on the
global-route estimate. r09, with the same hold repair, put in 6,846 delay cells and ended at
-30.2 ps. So the global-route stage's hold repair, not only the tree, costs the setup in r12 and
r13; neither was routed.
