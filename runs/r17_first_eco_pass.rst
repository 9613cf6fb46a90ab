The ECO's first pass on r15's routed block
==========================================

r17 runs the ECO's first pass (``flow/eco_extract.tcl`` and ``flow/eco.tcl``, the rule of
``build/sgs/7_1_eco.odb`` in ``mk/flow.mk``) on r15's routed database (:doc:`r15_rebuild`), with
``make FLOW_BUILD=build/sgs FLOW_ROUTE_THREADS=12 -o build/sgs/7_route.odb build/sgs/7_2_eco.odb``
at commit 667a792 (8 threads a stage, 12 in the detailed route). r15 was built with the own clock
tree (``FLOW_CLOCK_TREE=own``, then the default). The second pass (``flow/eco_hold.tcl``) was
stopped as it started: with its detailed route it takes about two more hours, and the session had
no time left for it and a sign-off run after it. ``final.odb`` and ``final.gds`` were written from
the first pass's database, linked as ``7_2_eco.odb``.

A stop in the repair
--------------------

The first run of ``flow/eco.tcl`` stopped at ``repair_design`` with ``[ERROR EST-0104]
inconsistent parasitics state``: the clock-net split before it edits the netlist through the
database, and the parasitics estimator of OpenROAD 26Q2 refuses a repair while nets so edited wait
for new parasitics. Commit 667a792 estimates every net again after the split, which clears that
list, reads the extracted parasitics again for every corner, and estimates the split nets from
their placement. The second run went through.

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - reading
   * - extraction of r15's routed block (the stage's own)
     - setup -34.23 ps at SS (TNS -2,202.9 ps); hold -10.55 ps at FF, -2.10 at SS, -0.40 at TT;
       6 pins over the slew limit on one net (339.9 ps)
   * - clock-net split
     - 7 leaf nets of accumulator slots over 55 ps of clock-pin slew at TT (up to 65.2 ps, slot
       24) split in two, 5 or 6 registers each moved to a second buffer
   * - slew repair
     - 1 net: 1 cell resized, 1 buffer
   * - setup repair (10 ps margin)
     - from -34.23 ps on 487 endpoints to +10.22 ps on the estimate: 84 threshold swaps, 3 buffers
       in, 2 out
   * - hold (6 ps at FF, twice; 2 ps at TT)
     - 334 and 16 delay cells at FF, none at TT
   * - legalization and guides
     - 362 cells new, moved or resized, 656 nets with new pins; 67,113 nets lost their wires and
       were routed again from their guides

Own checks on r15's block before its ECO
----------------------------------------

The hand-off views and the checks that read them, not run in r15, ran in this session on
``build/sgs_r15pre/final.odb`` (r15's routed block before its ECO), one corner a session, with
``VIEWS_DIR=build/views_r15pre`` and ``PAIR_DIR=build/pair_r15pre``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make views``
     - written: Liberty for SS, TT and FF, abstract, netlist, parasitics, pin order
   * - ``make model-agreement``
     - fail on one arc: the hold of ``pt_tready`` reads 207.3 ps more slack in the model than in
       the netlist at SS (141.1 at TT, 104.5 at FF; at most 28.29 ps); all other 1,769 arcs of
       each corner agree, 24 untimed; r11's setup miss at ``fill_rdata[155]`` is gone
   * - ``make pair-timing``
     - the seam paths pass at every corner, as views and flat (index bus at SS: setup +388.6 ps
       views and +360.6 ps flat, hold +168.3 and +123.2 ps; ring setup +9,656.8 and +9,641.6 ps,
       hold +163.3 and +132.6 ps); the flat runs fail on the block's own paths: setup -34.2 ps at
       SS, hold -13.0 ps at SS, -9.3 at TT and -12.5 at FF
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window; the pair window's 13,802 markers are the
       sum of the west copy's (8,389) and the east copy's (5,413) windows

Detailed route and extraction
-----------------------------

.. list-table:: violations after each iteration (the stage 17,862 s, the route 4 h 38 min at 12 threads, 28.9 GB peak)
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 24,122
     - 4,120
     - 3,444
     - 487
     - 205
     - 43
     - 5

The five left: M3 shorts to VDD at (78.1, 23.5) and (78.1, 19.7) um, beside r15's spot at
(77.6, 23.4), and to VSS at (62.5, 14.0) um, and a spacing and a cut-spacing fault on slot 10's
clock net on M5 and V4 at (78.7, 23.2) um. The stage's own extraction after the route reads:

.. list-table::
   :header-rows: 1

   * - reading
     - before the stage (r15)
     - after the first pass
   * - setup at SS
     - -34.23 ps (TNS -2,202.9 ps)
     - -97.49 ps (TNS -55,777 ps), accumulator sums
   * - hold
     - -10.55 ps at FF, -2.10 at SS, -0.40 at TT
     - -2.52 ps at FF (four brick SRAM write-data pins, TNS -5.58 ps), +4.51 at SS, +8.55 at TT
   * - slew
     - 6 pins over 320 ps at SS, one net
     - the loads of ``net7083``, up to 496.0 ps

The pass lost setup to one of its own edits: the setup repair's buffer removal took out
``place7082`` (a BUFx2 of 12 loads in r15) and hung its loads on ``net7083``, whose BUFx6f then
drove 32 loads across the accumulator slots. The repair judged the merged net on its placement
estimate; routed, it reads 496 ps of slew at SS. A probe session on the stage's extracted
parasitics at SS with ideal clocks found every failing endpoint's worst path through ``net7083``
(1,022 of 1,022). Commit 587a509 runs the ECO's setup repair without buffer removal, as its second
pass and the global-route stage already did; that ECO has not been run.

Sign-off after the first pass
-----------------------------

``make FLOW_BUILD=build/sgs -o build/sgs/7_2_eco.odb build/sgs/final.gds`` wrote ``final.odb``
and ``final.gds`` from the first pass's database, and ``signoff run signoff/sgs.toml -j 12
--record --out build/signoff/r17`` read them (2,092 s); ``runs/signoff.csv`` is its record. No
layout picture was made of r17; ``runs/r15_layout.png`` stays the latest.

.. list-table::
   :header-rows: 1

   * - group
     - reading
   * - slack
     - setup -97.5 ps at SS on 1,730 of 22,292 endpoints (TNS -55.78 ns; slot 1's enable register
       to slot 24's sum); hold -3.6 ps at SS on 1 (``pt_tlast`` to the intake's last-point
       register) and -2.5 ps at FF on 6 (brick SRAM write data, 6.2 ps in all); TT met
   * - electrical
     - slew over 320 ps at 17 pins at SS and 16 at TT and FF, the worst ``_076473_/B2`` on
       ``net7083`` (496.0 ps at SS)
   * - routing, LVS
     - three M3 shorts (VDD to ``_005611_`` at (78.09, 23.49) um and to ``_028156_`` at (78.09,
       19.71), VSS to ``_006391_`` at (62.47, 14.04)) and a V4 cut spacing on slot 10's clock net
       at (78.71, 23.24)
   * - DRC
     - fail: one marker of V4.S.1-2-3 at (78.71, 23.24) um, the router's cut-spacing fault, in
       the 80 windows drawn; it had no pending row, so the check fails
   * - clocks
     - every item met: clock-pin slew 59.1 ps at TT at its worst (slot 48; at most 60), where r15
       read 65.2 ps at 10 pins, after the seven leaf nets were split; port registers within
       28.2 ps of the mean at SS, 21.7 at TT and 18.8 at FF (at most 47.15). The check failed only
       because ``signoff/pending`` still held the row ``sgs:clocks``, which is now removed
   * - passed
     - lock, size, structure, design, crossings, equiv, bench, coverage, placement, grid,
       parasitics, corners, macros, power, IR drop, gatesim, rtl, mutants, exceptions,
       constrained, sdc, goals

The verdict: SIGNOFF FAIL, 22 checks passed; failed: DRC and clocks (as above); open: routing,
LVS, slack and electrical.

Own checks after the first pass
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` (final database)
     - pass on all eight chains (7 x 1,446 and 335)
   * - ``make vt-mix``
     - pass: SLVT 2.00% of 66,802 cells
   * - ``make utilization``
     - pass: 53.63% from synthesis, 58.60% final
   * - ``make views``, ``make model-agreement``
     - views written; agreement fails on the hold of ``pt_tready`` alone (209.9 ps at SS, 142.4
       at TT, 105.0 at FF)
   * - ``make pair-timing``
     - the seam paths pass at every corner (index bus at SS: setup +388.2 ps views, +360.3 ps
       flat; hold +170.3 and +125.2 ps; ring setup +9,657.2 and +9,642.0 ps); the flat runs fail
       on the block's own paths: setup -97.5 ps and hold -5.3 ps at SS, hold -2.5 ps at FF; TT
       passes
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window
   * - ``make clock-check`` (sign-off's SS parasitics)
     - fail: clk 334.4 to 401.3 ps (insertion over 350), spread 66.9 ps and port registers
       within 29.0 ps of the mean (both met); ring_clk 164.4 to 191.3 ps
