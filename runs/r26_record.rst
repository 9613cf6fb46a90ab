The record after the reset-order phase, and the release bars
=============================================================

r26 is three whole ``signoff run`` sessions and 24 runs of its DRC on r23's build folder (the
routed database that r25 rebuilt byte for byte, :doc:`r25_clean_signoff`), with the committed
files of 0d587fc (the DRC runs at 39ef898), 8 jobs each for the whole runs.

A first run with ``--release`` ended **SIGNOFF FAIL**, 28 checks passed, failed: ``record``:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
           bench_reset_order_old_base, bench_reset_order_reset_base
   SIGNOFF FAIL sgs (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The ``resets`` bench run prints two figures since commit 289bd99 (the steps that took the old
base and those that took base 0), and ``runs/signoff.csv`` was r23's record, written before them.
A whole ``signoff run`` at 289bd99 to 0d587fc would therefore have failed the same way; r25's
SIGNOFF PASS was at b8947dc, before the new figures. CI did not see it, since its ``signoff run
--only`` left ``record`` out. The CI run now includes ``record``: with ``--only
design,bench,record`` the check compared the bench's six figures and passed 7 of 7 items.

The second run, ``signoff run signoff/sgs.toml --record -j 8``, gave **SIGNOFF PASS**, 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record (written, not compared). It
added the two figures to ``runs/signoff.csv`` (17 and 24); every other figure is r23's value
again. The third run, ``signoff run signoff/sgs.toml --release -j 8`` against that record, gave
**SIGNOFF PASS** with 29 checks, ``record`` among them (22 of 22 items), lock compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 1570 s
   PASS  clocks       16 of 16 items passed, 1860 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (recorded run)
   * - setup slack at SS (mode ``func``)
     - +5.1 ps, ``fill_arready`` to ``u_mem.u_fill.state_q[13]``
   * - hold slack (worst corner, FF)
     - +2.8 ps
   * - coverage
     - 99.75% of lines (795 of 797), 99.20% of branches (373 of 376)
   * - mutants
     - 100%, 90% in control; survivors 94 (``u_counter_crossing.hold_load``) and 95
       (``u_index_loader.load_error``), as before (tb/runs.rst)
   * - reset-order steps
     - 17 of 41 took the old base, 24 base 0
   * - power of the workload run
     - 66.69 mW

DRC in further windows
----------------------

Sign-off's DRC runs the kit's deck on 80 of the die's 400 windows, drawn anew by ``--seed``. On
the same layout, ``signoff run signoff/sgs.toml --only drc --seed N -j 3`` for N = 2 to 25, each
with its own ``--out``, passed every time: 0 judged markers in each draw's 80 windows, 0 wires
and 0 cells missing between GDS and database (each run 1,092 to 1,180 s, five at a time). With the
release run's draw these are 25 draws. Counted by the extent of the shapes in each draw's window
files (a count made once for this record, not a committed check), they cover 297 distinct windows
of the 400: 205 after the first five draws, 257 after twelve, so the draws favour some windows and
the last 103 were not judged.

The project's own checks on bad inputs
--------------------------------------

Each own check run by ``make signoff`` has been seen to fail on a bad input. The first three rows
were run in this record, with the generators committed in ``tests/cases/``; the rest were run
when the check was added, in the commit named.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - where
   * - ``make vt-mix``
     - r23's final database with 20,000 LVT cells swapped to SLVT: ``FAIL, SLVT is 32.75% of
       64540 cells, above 25%``
     - this record, ``tests/cases/vt_mix_bad.tcl``
   * - floorplan check, west and east pin match
     - the placed database with ``idxe_valid`` two M4 tracks (0.096 um) from ``idxw_valid``:
       ``differ by 0.096 um in offset``; on M6: ``lie on different layers``
     - this record, ``tests/cases/floorplan_bad.tcl``
   * - floorplan check, keep-out
     - the same copies with one cell moved into the north-east keep-out: ``lies in the keep-out``
     - this record, ``tests/cases/floorplan_bad.tcl``
   * - floorplan check, supply rails
     - the r08 grid (624 rail ends far from their stack); one extra 5 um M2 strap of VDD
     - ec8a1d5, 6187075
   * - ``make scan-shift``
     - a rewired scan input; a reordered chain list
     - a576ddb
   * - ``make four-state``
     - a copy of the RTL with the ``fill_arvalid`` reset removed
     - 6c37292
   * - ``make clock-check``, ``make utilization``
     - a missing file, a broken SPEF or statistics file, a moved clock buffer, a moved clock pin
     - 459e0b0
   * - ``make pair-timing``, ``make pair-drc``
     - a slowed arc, a buffered seam net, a resistive SPEF, a missing input, M4 stubs short of
       the edge
     - 85b05c9
   * - ``make model-agreement``
     - a scaled arc, a removed arc, a missing view; each early model replaced by the model
     - e4f929a, runs/r23_early_models
