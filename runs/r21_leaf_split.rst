The ECO again with the trim-buffer leaf split
=============================================

r21 repeats r20 (:doc:`r20_reroute_and_swaps`) from r19's routed database with commit 5bb1566,
whose clock-net split also takes a leaf net that feeds one trim buffer: ``make
FLOW_ECO=reroute-swap FLOW_BUILD=build/sgs_c FLOW_THREADS=6 FLOW_ROUTE_THREADS=8 -o
build/sgs_c/7_route.odb build/sgs_c/final.gds``, beside r20's sign-off.

The split took the slot 11 leaf (``clk_g49878_leaf_580_net``, nine registers, 76.6 ps at TT on
the extraction of r19) and moved five of its registers to a second BUFx12. The rest of the repair
matched r20's (165 delay cells, 177 cells placed). The pass took 5,762 s at 8 router threads, its
route shared the machine with r20's sign-off, and it ended with 14 faults where r20's ended with
none:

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
     - 20,194
     - 2,837
     - 2,248
     - 99
     - 18
     - 15

The report after the last iteration lists 14: 7 shorts, 3 metal spacing, 3 end-of-line keep-out
and 1 cut short. On the stage's extraction the block reads setup +0.37 ps after the pass and
+8.97 ps after the swaps (one cell to SLVT for 7 endpoints under 5 ps), hold +2.79 ps at FF, +8.75
at TT and +11.72 at SS. A probe session outside make read the slew at every ``CLK`` pin at TT on
that extraction: the worst is 52.1 ps (slot 17), against 78.6 ps at slot 11 when the same probe
reads r20's, which is sign-off's figure for r20.

Sign-off's clocks check alone, ``signoff run --only clocks`` on ``build/sgs_c`` through a copy of
``signoff/sgs.toml`` whose ``[files]`` name that folder (2,251 s), passed all 16 of its items:
clock-pin slew 52.1 ps at TT at worst, no pin over 60; it failed only on the pending row
``sgs:clocks``, which describes r20. The whole sign-off was not run on r21: with 14 router faults
its routing, LVS and DRC would fail where r20's pass, and the session had no time left for another
ECO route.
