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
