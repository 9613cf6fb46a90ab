Pin-channel grid, a fourth clock tree attempt and the ECO
=========================================================

The flow of commit 10601b3 was run from synthesis of the frozen RTL at 8 threads, with detailed
routing at 14. Against r07 it changes the power grid (two M9 pairs in each 12 um pin channel,
stack M2 pads lengthened for a V1 end cap, see the specification's power grid section), keeps 8 ps
of hold at FF in global-route repair, and keeps the stock tree's default leaf diameter. Synthesis
gave the same netlist as r07 (identical ``synth.v``), and placement and the clock tree came out
as in r07 (the same 310.8 to 440.2 ps at SS and 3,058 hold buffers after the tree), since neither
sees the grid. No sign-off run was made on r08.

Power grid
----------

``pdn``: 31 M9 pairs (27 in r07), 183 M8 straps, 10,312 stack pads lengthened. The platform's
KLayout deck on a stream of the grid alone showed the same rule classes as the r07 grid (M8.S.8,
M8.W.2 and V*.AUX.2, which stock blocks also break) and no M9.S.8. ``scripts/check_floorplan.tcl``
passed on ``2_pdn.odb``.

Clock tree
----------

- The stock tree with ``-sink_clustering_max_diameter 20``, meant to split the 50 um leaf net
  behind accumulator slot 27 that took 76 ps of clock slew at TT in r07, stopped twice in the
  ``repair_design`` after the tree with signal 11 (a stack through
  ``sta::dbNetwork::findFlatDbNet``). Without the option the stage ran as in r07. The stock tree
  keeps the default.
- The trial tree of r06 (``FLOW_CLOCK_TREE=own``, with a 20 um leaf diameter) was taken through
  repair for the first time, from the same scan database: 385.2 to 414.5 ps at SS on the
  placement estimate (spread 29.2 ps, port registers within 12.5 ps of the mean), and after
  repair 379.5 to 412.0 ps, setup -12.9 ps, 2,986 hold buffers. At global route, setup stood at
  -285.3 ps before repair and -92.9 ps after ``repair_design``, with 2,083 failing endpoints, and
  ``repair_timing`` had not finished its first pass after 30 minutes, when it was stopped. This
  is the fourth attempt at the tree targets; the stock tree of r07 stays in the flow.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - place, scan
     - 356, 48
     - as r07
   * - clock tree
     - about 660 at 4 threads
     - clk 310.8 to 440.2 ps at SS (placement estimate), setup -0.5 ps, 3,058 hold buffers
   * - global route
     - 2,169
     - no overflow; setup -83.6 ps before repair, -32.8 ps (TNS -421) after; 4,201 delay cells
       in three hold passes; hold -33.8 ps on ``leaf_ram[0]`` ``addr_in[5]``, whose delay the
       endpoint's setup slack did not allow
   * - detailed route
     - 6,054, 26.0 GB
     - 23,718, 4,488, 4,053, 337, 121, 26 and 22 violations: 14 shorts and 8 spacing faults, all
       but one on M3 between signal wires and the supply stacks, one M4 spacing at
       ``leaf_ram[1]``
   * - ECO, extraction
     - 31
     - extracted in a session of its own (``flow/eco_extract.tcl``)
   * - ECO
     - stopped
     - see below

The 22 router faults lie where r07's did: at the M3 landing pads of the rail stacks, in the dense
accumulator logic at x = 30 to 80 um, y = 10 to 30 um.

ECO
---

Before the ECO, on the extracted routing: setup -21.0 ps at SS (TNS -248), hold -37.5 ps at FF,
-10.9 ps at TT, -3.1 ps at SS. ``repair_design`` added 2 buffers; ``repair_timing``, allowed SLVT
twins in the ECO, swapped 42 cells to SLVT and reached +3.3 ps on its estimate; two hold passes
at FF put 352 and 70 delay cells at the endpoints under 6 ps, nine of them further up the path
where the endpoint lacked setup slack (``flow/hold_fix.tcl``), and the pass at TT found nothing
under 2 ps. 426 cells were new, moved or resized; only they were legalized, and 762 nets lost
their wires. The router's first iteration over them reached 3,936 violations at 90% and then
stopped with DRT-1231 (``slot[60].sum[5]_reg/SE`` has no access point), on the scan-enable net,
which the ECO had not touched. ``flow/eco_reroute.tcl`` routes such a net again from the
legalized ECO database; its run had not finished when this record was written.

Three faults of the ECO stage were found on the way, on the r07 database:

- ``optimize_mirroring`` after the legalization flipped 26,669 locked cells and sent 45,212 nets
  back to the router. It was taken out.
- In a session of its own, the detailed router routes every net that has a global-route guide,
  over its old wires. The ECO now clears the guides of every net that keeps its wires.
- ``extract_parasitics`` re-encodes the wires that it measures (3.34 million wire entries before,
  0.61 million after, on every one of r07's 66,940 nets). After the ECO had extracted in its own
  session, the router's first iteration met 979,058 faults in the unchanged routing, with SLVT
  swaps undone too; with the extraction moved to a session of its own, the first iteration on
  r08 met 1,598 at 30% of the block instead. The ECO now reads that session's SPEF and extracts
  again only after it has written its database.

Own checks on this run: ``scripts/check_floorplan.tcl`` on ``2_pdn.odb``. The ECO's reroute of
this first pass was stopped by a machine restart before it ended.

Rebuild at commit 594cd86
-------------------------

The build folder was lost with the machine, so r08 was built again from an empty folder with
``make route`` and ``make eco`` at commit 594cd86, whose flow up to detailed routing is that of
10601b3. Synthesis, placement and the tree gave the same figures as the first pass (3,058 hold
buffers, setup -0.53 ps after the tree), and global route the same setup (-32.76 ps, TNS -420.90)
with 4,231 delay cells in place of 4,201. The first pass had run the tree stage at 4 threads by
hand and this one ran it at 8 through make, which is the likely cause of the small difference.
Detailed routing then took another path.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - global route
     - 3,160 (CI ran beside it for 20 minutes)
     - no overflow; setup -32.76 ps after repair; 4,128, 96 and 7 delay cells in three hold passes
   * - detailed route
     - 15,465, 26.0 GB
     - 23,337, 4,453, 3,938, 416, 141, 83 and 23 violations; iterations 2, 3 and 6 ran for long
       stretches on one thread in single tiles
   * - ECO, extraction
     - 72
     - ``reports/eco_before.spef``

The 23 router faults are 10 M3 shorts, 9 M3 spacing faults, 2 on M4, 1 on M6 and one V5 cut
spacing. Fifteen lie in the accumulator logic at x = 20 to 90 um, y = 9 to 30 um, as in the first
pass, and eight are spread over the rest of the core.

Before the ECO, on the extracted routing: setup -20.37 ps at SS (TNS -379.65), hold -11.13 ps at
FF, -2.49 ps at TT and -3.16 ps at SS (TNS of hold -162.08). The ECO found 6 slew misses, put 269
and 56 delay cells at the FF endpoints under 6 ps (5 of them further up the path) and found
nothing under 2 ps at TT. 329 cells were new, moved or resized, 69,533 were locked for the
legalization, and 612 nets lost their wires; 718 nets without wires were handed to the router.


Judgement of the routed grid before the ECO
-------------------------------------------

To judge the grid while the ECO ran, ``flow/final.tcl`` and the stream were run on
``7_route.odb`` in a scratch folder, and ``signoff run --only ir,drc,routing`` on the result.

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 1904 s
   FAIL  ir           0 of 2 items passed, 2003 s
           fail drop/VDD: 3.8116 % (at most 3), 24 mV at place6720 (119.475, 123.39)
           fail drop/VSS: 5.9478 % (at most 3), 37.5 mV at _078283_ (164.97, 151.2)

.. list-table::
   :header-rows: 1

   * - static drop at 67.7 mW
     - r07
     - r08 before the ECO
   * - VDD
     - 3.19%, in the pin channels
     - 3.81%, 86 points over 3%
   * - VSS
     - 3.90%, in the pin channels
     - 5.95%, 67 points over 3%

The average drop on VSS is 0.6 mV, so the misses are local. Every point over 3% lies on the M1
rail of a row segment that ends against an SRAM column in the upper half of the core: at
x = 115 to 120 um, y = 120 to 125 um, and at x = 60 to 75 um and 155 to 170 um along y = 151.2 um.
Each such segment is fed by one stack of its net about 8 um from its end (VDD at x = 111.8 um for
the segment that ends at 119.7 um; VSS at x = 157.2 um for the one that ends at 165.2 um), and
that end carries clock buffers (``clkbuf_leaf_31_clk_regs``, ``delaybuf_5_clk``). The two pairs
that r08 gives each pin channel cured the points of r07, but the straps were moved, and these
segment ends lost the stack that fed them. The fix for the next run is a stack of each net
within about 3 um of every row end beside an SRAM column, which ``flow/pdn.tcl`` does not yet
place. The router's 23 faults are the routing check's 21 rule markers and 9 shorts to the supply
stacks. The DRC check, on 80 of the die's 400 windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3574 s
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (79.93, 19.89) in sgs; stock blocks have none

The 42 V1.S.3 markers of r07 are gone, so the M2 end caps on the stack pads did what they were
meant to do. The one marker left is the router's V5 cut-spacing fault on the clock net of
accumulator slot 53, which the ECO reroutes.

ECO routing of the rebuild
--------------------------

The ECO's router met no DRT-1231 in its first iteration this time, and went on:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4670.
   [INFO DRT-0199]   Number of violations = 764.
   [ERROR DRT-1231] Pin u_datapath.u_accumulators.slot\[2\].sum\[28\]_reg/SE does not have access point

After the second iteration the faults were 450 M1 spacing, 160 M2 spacing, 51 M3 shorts, 20 V5
cut spacing and about 80 others. The routed block itself has no M1 signal wire, so the M1 faults
lie between cell pins, which points at the delay cells that the ECO legalized beside locked
cells; that was not looked into further. The third iteration stopped on a second scan-enable pin
(net ``net9517``, 59 pins), which the ECO had not touched either. ``make eco`` then started
``flow/eco_reroute.tcl`` on it (719 nets handed to the router). That run was stopped in its
first iteration, since it could not end within the working session, so r08 has no ECO database, no final database from the ECO, no views and
no whole sign-off run. Both DRT-1231 stops were on the scan-enable pins of accumulator flops; a
reroute that frees every scan-enable leaf net at once, and padding for the legalized delay cells,
are the next changes to the ECO stage.
