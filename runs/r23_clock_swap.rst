The clock swap on r22
=====================

On r22 (:doc:`r22_rail_grid`) the project's clock check read clk at 350.3 ps at SS on the register
``u_datapath.u_accumulators.slot[18].sum[20]_reg``, 0.3 ps over the 350 ps target, with sign-off's
own clocks check met. The register hangs on a trim buffer (BUFx8) under a leaf of slot 18's clock
gate. Every buffer of that branch was SLVT already. Swapped to its SLVT twin in a copy of the
database and timed on sign-off's parasitics, the LVT clock gate of slot 18 brought the check to
348.6 ps.

The swap stage (``flow/eco_swap.tcl``, commit b64b487) now begins with a clock step. Above each clock pin that
clk reaches later than 345 ps at SS, the nearest clock cell that is not yet SLVT and has an SLVT
twin among the stage's libraries takes that twin, and the setup and hold swaps then see the new
arrivals. The stage reads the sequential library as LVT only, so the clock gates have no twin
there, and the step took the LVT trim buffer ``clock_trim_369560`` (BUFx2) above the small gates'
quad node, which all 21 late pins share.

r23 is r22's first ECO pass (``7_1_eco.odb``) through this swap stage, final and GDS again, with
``make FLOW_BUILD=build/sgs_e FLOW_ECO=reroute-swap -o build/sgs_e/7_1_eco.odb gds``; the folder
was then renamed ``build/sgs``.

.. code-block:: text

   eco_swap: clock, u_datapath.u_accumulators.slot[10].sum[16]_reg/CLK at 347.5 ps, clock_trim_369560 to SLVT
   eco_swap: clock, 21 clock pins later than 345.0 ps, 1 cells swapped to SLVT
   eco_swap: 9 cells swapped to SLVT for setup
   eco_swap: 9 cells slowed for hold
   eco_swap: 19 cells swapped to another flavour, none moved, no wire lost

.. list-table:: ``scripts/check_clocks.tcl`` on the stage's extraction (``eco_before.spef``)
   :header-rows: 1

   * - database
     - clk min
     - clk max
     - spread
     - port registers from the mean
   * - r22
     - 282.9 ps
     - 350.3 ps
     - 67.4 ps
     - 36.7 ps
   * - r23
     - 282.9 ps
     - 345.6 ps
     - 62.7 ps
     - 32.5 ps

The stage's report in a session of its own: setup +5.42 ps at SS, hold +2.85 ps at FF, +7.13 at
TT, +9.29 at SS.

Sign-off
--------

``signoff run signoff/sgs.toml -j 6 --record --out build/signoff/r23`` (2,580 s), with the pending
rows of IR drop and clocks removed after r22: **SIGNOFF PASS, 28 checks passed**; not applicable:
frozen, antenna, rebuilt, levels, faults, record. ``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - group
     - reading
   * - slack
     - met in both modes at every corner: setup +5.1 ps at SS (``fill_arready`` to
       ``u_mem.u_fill.state_q[13]``), +96.0 at TT, +133.1 at FF; hold +2.8 ps at FF (a leaf SRAM's
       write data), +7.1 at TT, +9.3 at SS
   * - clocks
     - clock-pin slew 55.8 ps at TT (at most 60); port registers within 31.7 ps of the mean at SS,
       24.7 at TT and 31.2 at FF (at most 47.15)
   * - IR drop
     - VDD 1.32% (8.28 mV at ``clk_repeater_2``), VSS 1.19% (7.53 mV at ``clk_repeater_4``); at
       most 3%
   * - routing, LVS, DRC
     - no open, short or router marker in 594,149 um of wire; no judged marker in the 80 windows
       drawn (73,157 markers in 17 rules that stock blocks break too)
   * - electrical
     - worst slew 302.7 ps at SS, 285.7 ps at FF (at most 320); capacitance met

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check`` (sign-off's SS parasitics)
     - pass: clk 282.9 to 345.6 ps at 10,132 pins (insertion at most 350), spread 62.7 ps (at most
       80), port registers within 32.5 ps of the mean (at most 40); ring_clk 166.3 to 192.7 ps
   * - ``make scan-shift``
     - pass on all eight chains (7 x 1,446 and 335)
   * - ``make vt-mix``
     - pass: SLVT 1.76% of 64,540 cells
   * - ``make utilization``
     - pass: 53.63% from synthesis, 58.10% final
   * - ``scripts/check_floorplan.tcl`` on the final database
     - pass
   * - ``make views``, ``make model-agreement``
     - views written; agreement fails on two holds, as on r22: ``pt_tready`` (192.8 ps at SS,
       140.7 at TT, 111.2 at FF) and ``fill_arid[2]`` at SS (28.31 ps; at most 28.29). The views
       keep one delay per arc, the longest, and the shortest clock-to-output path of
       ``pt_tready`` is that much shorter; this stays in ``signoff/pending``
   * - ``make pair-timing``
     - pass at every corner, as views and flat: index bus at SS setup +377.4 ps views and
       +350.5 ps flat, hold +177.7 and +130.8 ps; every path of the pair flat: setup +1.8 ps at SS,
       hold +9.3 ps at SS, +7.1 at TT and +2.8 at FF
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window

Not run: ``make signoff`` from a clean checkout. This database comes from r20's synthesis and
floorplan, r22's stages from the grid on (``FLOW_THREADS`` 8, 14 for detailed routing and the ECO's
first pass) and this swap stage; the swap stage's comment was edited after it ran.
