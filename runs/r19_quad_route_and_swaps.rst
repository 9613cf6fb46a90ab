The quad tree routed, and an ECO that keeps the wires
=====================================================

r19 routes r18's global-route database in detail (:doc:`r18_quad_global_route`; the quad tree of
``flow/clock_tree_quad.tcl`` on r15's scan database) with ``make FLOW_BUILD=build/sgs_q -o
build/sgs_q/6_groute.odb build/sgs_q/7_route.odb`` at commit 20da615, whose ``flow/droute.tcl``
is r15's, at 14 threads. It then runs a new ECO stage, ``flow/eco_swap.tcl``, which keeps every
wire and only swaps cells between their LVT, SLVT and RVT twins, and the whole sign-off on its
result.

Detailed route
--------------

The route took 2,905 s and 20.8 GB, against 12,907 s for r15's own tree on the same scan
database. With the quad tree the cluster of about 30 BUFx12 slot-clock roots that r15 had placed
around (77.6, 21.5) um, where r15 and r17 left their faults, is gone.

.. list-table:: violations after each iteration (592,261 um of wire, 728,930 vias)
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
     - 20,259
     - 3,007
     - 2,301
     - 115
     - 10
     - 3
     - 3

The three left are M3 shorts to the supply: ``net7041`` (15 pins) to VDD at (59.52, 19.17) and
(59.52, 19.71) um and ``net5272`` (36 pins) to VSS at (45.77, 20.52) um. Each lies on a column of
the grid's stacked vias from the M1 rails up, whose M3 pads sit on every rail, as r15's and r17's
shorts did.

The stage's extraction of the routed block (``flow/eco_extract.tcl``) reads setup -10.17 ps at SS
on 111 endpoints (TNS -139.3 ps), hold +6.12 ps at SS, -1.16 at TT and -10.78 at FF (TNS
-45.2 ps), and slew over 320 ps at 15 pins of two nets: ``net7718``, a BUFx6f with 49 loads and
50.8 fF, and ``_026291_``, an AO21x1 driving 107 um to two loads.

An ECO without routing
----------------------

The ASAP7 LVT, SLVT and RVT twins of a cell have the same LEF apart from the implant layers
(compared for AO221x1, NOR2x1, BUFx2, SDFHx1, INVx1 and NAND2x1), so a swap between them needs no
new wire. ``flow/eco_swap.tcl`` reads the stage's extracted parasitics and then:

- setup: along each path under 5 ps, the LVT cell with the longest stage delay whose output keeps
  10 ps of hold slack takes its SLVT twin, one cell a path each round;
- slew: the driver of each net over the limit takes its SLVT twin;
- hold: along each path under 2 ps at FF, then TT and SS, the cell nearest the endpoint whose
  output keeps 20 ps of setup slack takes its slower twin (SLVT to LVT, LVT to RVT). The RVT XOR,
  XNOR and half-adder cells are left out, since the kit's FF view of them lacks timing groups that
  its SS view has (STA-1111).

The stage fails if a cell moved, changed its layout, or had a pin move to another net, or if a net
lost its wire. ``FLOW_ECO=swap``, the default, builds ``final.odb`` from it.

Three runs of the stage were needed:

- A trial on r15's routed block with ``repair_timing -setup -sequence vt_swap`` took setup from
  -34.2 ps to +5.8 ps with 29 swaps, but its last pass also sized one cell up and swapped the
  pins of two, which the stage's check caught (the sizing).
- On r19, with every other move of the repair switched off, the repair made 11 swaps and setup
  read +6.08 ps, but the written database had lost the wires of all 23 nets of those 11 cells.
  The stage's check then covered master and place only; sign-off found the 23 nets open (LVS) and
  without parasitics, and was stopped. The stage now makes its own swaps through
  ``replace_cell``, which keeps the wires, and checks every net's wire (commit 2bc3f84).
- The third run: 12 cells to SLVT for setup in seven rounds, 2 slew drivers to SLVT, 48 cells to
  a slower twin for hold in six rounds; none moved and no wire was lost.

In that session the timing after the RVT swaps read setup -1,008.7 ps, where a session of its own
on the written database and the same parasitics read +6.08 ps; the in-session figure is wrong,
and ``flow/eco_report.tcl`` now reports the block in a session of its own (commit c28a50f).

.. list-table:: the stage's own extraction, SS setup and FF hold
   :header-rows: 1

   * - reading
     - routed (r19)
     - after the swaps
   * - setup
     - -10.17 ps, 111 endpoints
     - +6.08 ps
   * - hold
     - -10.78 ps at FF, -1.16 at TT, +6.12 at SS
     - -5.82 ps at FF on one endpoint (``pt_tlast`` to the intake's last-point register, both
       buffers on the path already RVT), +7.83 at TT, +13.64 at SS
   * - slew
     - 15 pins on two nets
     - 15 pins on ``net7718``; the SLVT driver of ``_026291_`` brought it under

A trial of routing only the two shorted nets again (their wires destroyed, the guides of the other
65,911 nets cleared, ``detailed_route`` at 4 threads) met 107 violations in its first iteration
after about 25 minutes over the whole block and was stopped at its one-hour limit.

Sign-off
--------

``signoff run signoff/sgs.toml -j 7 --record --out build/signoff/r19`` on ``final.odb`` and
``final.gds`` of the third swap run (1,936 s): SIGNOFF FAIL, 21 checks passed.

.. list-table::
   :header-rows: 1

   * - group
     - reading
   * - slack
     - met in every mode and corner; the check failed only on its stale pending row
   * - DRC
     - no marker in the 80 windows drawn; the check failed only on its stale pending row
   * - routing, LVS
     - the three M3 shorts of the route (LVS: VDD to ``net7041``, VSS to ``net5272``)
   * - electrical
     - slew over 320 ps at 13 pins at SS, 10 at TT and 15 at FF, all on ``net7718`` (335.6 ps at
       FF)
   * - clocks
     - clock-pin slew 76.6 ps at TT at 4 pins (at most 60), the slot 11 leaf that r18's probe
       found at 73.1 ps: this ECO does not split clock nets
   * - IR drop
     - VSS 6.39% (at most 3%), 40.2 mV on the rail at y = 22.68 um between x = 53 and 59 um,
       where quad-tree leaf buffers (``clk_small_leaf_204`` to ``215``) and the clock gates of
       slots 14, 29, 31 and 37 sit together; VDD 2.60%
   * - passed
     - lock, size, structure, design, crossings, equiv, placement, grid, parasitics, corners, bench,
       power, macros, coverage, constrained, sdc, rtl, mutants, goals and the rest

Own checks: ``make scan-shift`` passes on all eight chains, ``make vt-mix`` reads SLVT at 1.69%
of 64,321 cells (48 RVT), ``make utilization`` 58.05% final against 53.63% from synthesis. The
views, their agreement, pair timing, pair DRC and the clock check were stopped to give the
machine to r20 (:doc:`r20_reroute_and_swaps`), which starts from the same routed database.
