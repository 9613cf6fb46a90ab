The whole sign-off from an empty build folder
=============================================

r25 is ``make signoff`` in a fresh clone of commit b8947dc, with an empty ``build/`` and the
Makefile's thread counts (``FLOW_THREADS`` 8, ``FLOW_ROUTE_THREADS`` 14, ``SIGNOFF_JOBS`` 8). The
clone stood beside the lock folder, so sign-off's lock check compared the limits this time. It
closes the gap left by r24 (:doc:`r24_clean_build`), whose stages to GDS were built at 32f5e08 and
whose own checks passed only at a later commit in the same clone.

``make signoff`` took 11,535 s and exited 0: about 7,300 s for the stages to GDS, 2,460 s for the
own checks and the views, and 2,630 s for ``signoff run``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - stage
     - time (s)
   * - synthesis
     - 91
     - detailed route
     - 2,117 (2 violations left)
   * - floorplan, power grid
     - 9, 33
     - ECO extraction, ECO pass
     - 36, 2,544 (0 violations)
   * - placement
     - 504
     - extraction, swaps, report
     - 36, 209, 146
   * - scan
     - 48
     - final, GDS
     - 25, 21
   * - clock tree, repair
     - 303, 209
     - all stages
     - 7,267
   * - global route
     - 973
     -
     -

The synthesized netlist has r23's checksum, and the final database written out as DEF is
identical, byte for byte, to r23's (:doc:`r23_clock_swap`). The ECO pass read as in r22 to r24
before the swaps (setup -5.60 ps at SS, hold -4.45 ps at FF on the stage's own extraction).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass, all eight chains (7 x 1,446 and 335)
   * - ``make four-state``
     - pass, 400 ``clk`` cycles idle after reset
   * - ``make vt-mix``
     - pass, SLVT 1.76% of 64,540 cells
   * - ``make clock-check`` (the views' SS parasitics)
     - pass: clk 282.9 to 345.6 ps at 10,132 pins, spread 62.7 ps, port registers within
       32.5 ps of the mean; ``ring_clk`` 166.3 to 192.7 ps
   * - ``make utilization``
     - pass, 53.63% from synthesis, 58.10% final
   * - ``make views``, ``make model-agreement``
     - pass, 1,770 arcs at each corner, worst ``fill_rdata[35]`` setup: 17.58 ps at SS,
       13.75 at TT, 9.76 at FF (at most 28.29)
   * - ``make pair-timing``
     - pass: index bus at SS setup +377.4 ps and hold +159.4 ps with the views, +350.5 and
       +130.8 ps flat; every path of the pair flat: setup +1.8 ps at SS, hold +2.8 ps at FF
   * - ``make pair-drc``
     - pass, 0 markers at the seam in a 10 um window

Sign-off
--------

``signoff run signoff/sgs.toml -j 8``: **SIGNOFF PASS, 29 checks passed**; not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults. The run was not
recorded with ``--record``, so ``runs/signoff.csv`` remains r23's record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 429 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1127 s
   PASS  gatesim      24 of 24 items passed, 1207 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  clocks       16 of 16 items passed, 1730 s
   SIGNOFF PASS sgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r25
   * - setup slack at SS, TT, FF (mode ``func``; ``shift`` +767.0 ps at SS)
     - +5.1, +96.0, +133.1 ps
   * - hold slack at SS, TT, FF (both modes)
     - +9.3, +7.1, +2.8 ps
   * - clock figures: ``clk`` latency at SS, skew, port registers from the mean, clock-pin slew
     - 288.6 ps, 59.1 ps, 31.7 ps, 55.8 ps
   * - static IR drop
     - 1.32% (8.29 mV)
   * - placed cells, utilization
     - 64,540, 58.10% of a 37,630.9 um2 core in a 249.696 x 157.680 um die
   * - wire, vias, router violations
     - 594,149 um, 728,467, 0
   * - DRC markers judged
     - 0 (73,157 in rules that stock blocks break too)
   * - power of the workload run
     - 66.69 mW, 48.37 mW of it in the SRAM macros
   * - coverage, mutants
     - 99.7% of lines, 99.2% of branches, mutants 100% (90% in control)

The bench in this clone is that of b8947dc. The reset-order phase of ``+test=resets`` (commit
289bd99) came later and was run by ``signoff run --only bench,gatesim,coverage`` on r23's
database in the working clone, where every item passed (bench 16, gatesim 24, coverage 3) with
17 of the 41 steps taking the old base and 24 base 0. ``signoff run --only mutants`` at 8e8e8b2
passed as well (100%, 90% in control), with the same two survivors as before.
