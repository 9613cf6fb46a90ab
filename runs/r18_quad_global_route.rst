The quad clock tree through the flow's tree, repair and global-route stages
==========================================================================

r18 runs ``make FLOW_BUILD=build/sgs_q FLOW_CLOCK_TREE=quad FLOW_THREADS=2 build/sgs_q/6_groute.odb``
with commit 414b5ad's flow (``flow/clock_tree_quad.tcl``; commit 00c8dec then made the quad tree
the default and changed comments only) on r15's scan database: ``synth.v`` to ``4_scan.odb`` are
hard links of r15's files (:doc:`r15_rebuild`), and ``make -o 4_scan.odb`` keeps them. The stages
ran at 2 threads beside r17's ECO (:doc:`r17_first_eco_pass`). Nothing here is routed in detail.

.. list-table:: stages, clk arrival at SS
   :header-rows: 1

   * - stage
     - time (s)
     - quad tree (r18)
     - own tree (r15, same scan database)
   * - clock tree
     - 646
     - 302.2 to 328.1 ps (spread 25.9, port registers within 10.9 ps of the mean); 519 trim cells
     - 358.7 to 386.7 ps (spread 28.0, 13.9)
   * - repair after the tree
     - 404
     - 299.7 to 326.7 ps; setup +3.19 ps, hold +2.94 ps at FF
     - setup +5.66 ps, hold -2.64 ps
   * - first global route
     - 
     - setup -64.14 ps, hold -7.34 ps, 697,874 um of wire, no overflow
     - setup -57.12 ps, hold -41.96 ps, 708,805 um
   * - hold rounds
     - 
     - 393, 53 and 18 delay cells
     - 1,393, 307 and 85
   * - end of the global-route stage
     - 1,800
     - 308.0 to 345.7 ps (spread 37.7, port registers within 18.2 ps of the mean); setup -1.08 ps
       on one endpoint (``leaf_ram[0]`` address), hold +2.19 ps at FF
     - 370.2 to 425.4 ps (spread 55.1, 25.6); setup -14.04 ps (TNS -69.42), hold -1.36 ps

``ring_clk`` keeps the stock builder's tree in both: 195.0 to 220.7 ps at the end of r18's
global-route stage, port registers within 17.0 ps of its mean.

On the global-route estimate every ``clk`` sink lies below the 350 ps insertion limit, with 4.3 ps
to spare, where the own tree's latest sink was 75.4 ps over it. r15's own tree read 23.3 ps less
at its latest sink once routed and extracted (402.1 ps in sign-off's SS parasitics against
425.4 ps here), which is the only measure so far of how the estimate relates to the routed block.
With fewer hold cells (464 against 1,785) setup repair also ends closer to zero. On these
readings ``mk/flow.mk`` now builds the quad tree by default (commit 00c8dec); the own tree stays
selectable as ``FLOW_CLOCK_TREE=own``.

Clock-pin slew
--------------

A probe session outside make read the slew at every register and macro clock pin of
``6_groute.odb`` on the global-route estimate: at TT the worst is 73.1 ps and 4 of 10,583 pins
exceed 60 ps, at SS 77.9 ps and 11 pins. All four at TT are sinks of one leaf net of accumulator
slot 11 (``clk_g49878_leaf_580_net``): a BUFx12 with 17.8 ps at its output drives ten registers
spread over 28.1 by 25.6 um and a trim buffer, 18.7 fF of wire, and the far registers 17 to 25 um
from it read 68.5 to 73.1 ps. The leaf cluster meets the builder's limits (at most 24 sinks and
30 um), but its sinks are sparse, so its wire is long for its count. Slot 11's gate also drives
four leaves spread over 87 um from one ICGx5 (47.4 ps at its output, 52.5 ps at this leaf's
input). The ECO's first pass splits leaf nets that read over 55 ps at TT on the extracted
parasitics (``flow/eco.tcl``), as it did for 7 nets in r17; the tree itself is unchanged.

Not run
-------

The detailed route of this database (r15's took 3.6 hours at 14 threads), the ECO and sign-off.
The session's router time went to r17's ECO.
