The whole sign-off from a clean checkout
========================================

r24 is ``make signoff`` in a fresh clone of commit 32f5e08, with an empty ``build/`` and the
Makefile's thread counts (``FLOW_THREADS`` 8, ``FLOW_ROUTE_THREADS`` 14, ``SIGNOFF_JOBS`` 8): every
stage from synthesis to GDS, the project's own checks and the whole ``signoff run``. The clone
had no lock folder beside it, so sign-off's lock check had nothing to compare (N/A).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - stage
     - time (s)
   * - synthesis
     - 110
     - detailed route
     - 2,701 (2 violations left)
   * - floorplan, power grid
     - 9, 40
     - ECO extraction, ECO pass
     - 49, 3,214 (0 violations, no reroute)
   * - placement
     - 675
     - extraction, swaps, report
     - 48, 254, 176
   * - scan
     - 66
     - final, GDS
     - 30, 21
   * - clock tree, repair
     - 439, 349
     - all stages
     - 9,537
   * - global route
     - 1,356
     -
     -

The synthesized netlist is the one r20 to r23 were built from (same checksum). The swap stage's
report reads as r23's: setup +5.42 ps at SS, hold +2.85 ps at FF (a leaf SRAM's write data),
+7.13 at TT, +9.29 at SS. The final database written out as DEF is identical, line for line, to
r23's (:doc:`r23_clock_swap`), so r24 reproduces r23's layout from committed files.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - r24 at 32f5e08
     - on r24's final database at a later commit
   * - ``make scan-shift``
     - pass, all eight chains (7 x 1,446 and 335)
     -
   * - ``make four-state``
     - pass
     -
   * - ``make vt-mix``
     - pass, SLVT 1.76% of 64,540 cells
     -
   * - ``make clock-check``
     - **fail**: with no SPEF given, the check fell back to a global-route estimate, which the
       routed database does not have (48,541 driven nets without parasitics)
     - pass at 40cb384 with the views' SS parasitics: clk 282.9 to 345.6 ps, spread 62.7 ps,
       port registers within 32.5 ps of the mean (r23's figures)
   * - ``make utilization``
     - pass, 53.63% from synthesis, 58.10% final
     -
   * - ``make views``, ``make model-agreement``
     - **fail**, as on r23: ``pt_tready`` hold 192.77 ps at SS, ``fill_arid[2]`` 28.31 ps
     - pass with the views and early models of 600777a: worst arc 17.58 ps at SS
       (``fill_rdata[35]`` setup), every output arc within 1.73 ps
   * - ``make pair-timing``
     - pass
     - pass with the early models of 600777a (index bus hold 159.4 ps at SS with the views)
   * - ``make pair-drc``
     - pass, 0 markers at the seam
     -

Commit 40cb384 makes ``make signoff`` write the views before the clock check and hand it their
SS parasitics.

Then the same clone was moved to commit 714d145 and ``make -j3 views`` and ``make signoff`` were
run in it again (4,646 s in all). Make found every stage to GDS up to date, since no flow
script changed after 32f5e08, and rebuilt the views and ran every own check and the whole
``signoff run``: **every own check passes** (scan shift, four-state, Vt mix, clock check with
the views' parasitics, utilization, model agreement, pair timing, pair DRC), sign-off gives
**SIGNOFF PASS with 28 checks** with the same figures, and ``make signoff`` exits 0. Not run: a
whole ``make signoff`` from an empty ``build/`` at 714d145; the stages to GDS of this one are
those of 32f5e08, whose flow files are unchanged at 714d145.

Sign-off
--------

``signoff run signoff/sgs.toml -j 8`` as the last step of ``make signoff`` (2,204 s):
**SIGNOFF PASS, 28 checks passed**; not applicable: lock (no lock folder beside the clone),
frozen, antenna, rebuilt, levels, faults. Its figures are r23's: setup +5.1 ps at SS (+96.0 at
TT, +133.1 at FF) and hold +2.8 ps at FF (+7.1 at TT, +9.3 at SS) in both modes, static drop
1.32%, 64,540 placed cells at 58.10%, 594,149 um of wire with no router violation, no DRC
marker judged, bench coverage 99.7% of lines and 99.2% of branches, mutants 100% (90% in
control). This run was not recorded with ``--record``; ``runs/signoff.csv`` remains r23's record.

``make signoff`` ended with ``signoff: failed: clock-check model-agreement`` (exit 2), the two
own checks above.
