The ECO's routed pass and the swaps on the quad tree
====================================================

r20 starts from r19's routed database (:doc:`r19_quad_route_and_swaps`, the quad tree, 3 router
faults) and runs ``FLOW_ECO=reroute-swap``: the ECO's first pass (``flow/eco.tcl`` of commit
587a509, which adds cells and routes the whole block again from its guides), then the swaps of
``flow/eco_swap.tcl`` (commit 2bc3f84), with ``make FLOW_ECO=reroute-swap FLOW_BUILD=build/sgs_b
FLOW_THREADS=6 FLOW_ROUTE_THREADS=8 -o build/sgs_b/7_route.odb`` for the first pass and the same
with ``-o build/sgs_b/7_1_eco.odb build/sgs_b/final.gds`` for the rest. The folder was then
renamed ``build/sgs`` for sign-off.

The first pass
--------------

The pass took 4,066 s and 22.4 GB (r17's on r15 took 17,862 s). On the extracted route of r19 it
split no clock net (see below), buffered 5 nets over the slew limit with 7 buffers, swapped 29
cells to SLVT and inserted 4 buffers for setup, and put in 163 and 2 delay cells for hold at FF;
177 cells were placed and 65,681 nets routed again.

.. list-table:: violations after each iteration of the pass's route
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 19,771
     - 3,026
     - 2,259
     - 124
     - 2
     - 0

.. list-table:: the stage's own extraction
   :header-rows: 1

   * - reading
     - routed (r19)
     - after the first pass
   * - setup at SS
     - -10.17 ps, 111 endpoints
     - +11.30 ps
   * - hold
     - -10.78 ps at FF, -1.16 at TT, +6.12 at SS
     - +2.35 ps at FF, +8.12 at TT, +13.21 at SS
   * - slew
     - 15 pins over 320 ps on two nets
     - none over

The swaps that follow found nothing to do (no endpoint under their margins, no slew over the
limit), and the database went to ``final.odb`` unchanged.

Sign-off
--------

``signoff run signoff/sgs.toml -j 6 --record --out build/signoff/r20`` (2,924 s):
**SIGNOFF OPEN, 26 checks passed**, open: IR drop and clocks, each under its pending row.
``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - group
     - reading
   * - slack
     - met in both modes at every corner: setup +6.0 ps at SS (``fill_arready`` to
       ``u_fill.pick_brick_q[3]``), hold +2.3 ps at FF (a brick SRAM's write data), +8.1 at TT,
       +13.2 at SS
   * - routing, LVS
     - pass: no open of 66,091 nets, no short, no rule violation
   * - DRC
     - pass: no judged marker in the 80 windows drawn
   * - electrical
     - pass: worst slew 291.4 ps at SS, 295.1 ps at FF (at most 320)
   * - clocks
     - open: clock-pin slew 78.6 ps at TT at 4 pins of slot 11's leaf (at most 60); port registers
       within 34.2 ps of the mean at SS, 25.6 at TT and 32.0 at FF (at most 47.15)
   * - IR drop
     - open: VSS 6.39% (40.3 mV at ``clk_small_leaf_207``, (56.1, 22.68) um), VDD 2.57%
   * - passed
     - lock, size, structure, design, crossings, equiv, LVS, placement, grid, electrical,
       parasitics, slack, corners, power, bench, coverage, macros, routing, gatesim, DRC, rtl,
       exceptions, constrained, sdc, mutants, goals

Two items stay open:

- The slot 11 leaf net (``clk_g49878_leaf_580_net``, a BUFx12 with nine registers) also feeds a
  trim buffer of the quad tree, and the first pass split only leaf nets whose loads were all
  registers, so it passed this one over. Commit 5bb1566 lets the split take a leaf with one trim
  buffer, which stays on the driver.
- The VSS rail at y = 22.68 um has grid vias at x = 45.81 and 62.53 um and none between, and the
  quad tree put leaf buffers (``clk_small_leaf_204`` to ``215``) and the clock gates of slots 14,
  29, 31 and 37 into that 16.7 um span. The drop is local: the average over every VSS pin is
  0.57 mV. A denser grid there or spreading those cells needs the flow from the grid or the tree
  on; neither has been run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check`` (sign-off's SS parasitics)
     - pass: clk 280.4 to 344.4 ps at 10,132 pins (insertion at most 350), spread 64.0 ps (at most
       80), port registers within 35.4 ps of the mean (at most 40); ring_clk 162.7 to 187.4 ps
   * - ``make scan-shift`` (final database)
     - pass on all eight chains (7 x 1,446 and 335)
   * - ``make vt-mix``
     - pass: SLVT 1.71% of 64,497 cells
   * - ``make utilization``
     - pass: 53.63% from synthesis, 58.08% final
   * - ``make views``, ``make model-agreement``
     - views written (Liberty for SS, TT and FF, abstract, netlist, parasitics, pin order);
       agreement fails on the hold of ``pt_tready`` alone (169.9 ps at SS, 125.6 at TT, 100.1 at
       FF; at most 28.29 ps), all other 1,769 arcs of each corner agree, 24 untimed
   * - ``make pair-timing``
     - pass at every corner, as views and flat: index bus at SS setup +369.6 ps views and
       +342.9 ps flat, hold +186.7 and +140.3 ps; ring setup +9,657.4 and +9,643.1 ps; every path
       of the pair flat: setup +3.0 ps at SS, hold +13.1 ps at SS, +8.1 at TT and +2.3 at FF
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window
