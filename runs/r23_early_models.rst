Early models on r23
===================

On r23 (:doc:`r23_clock_swap`) ``make model-agreement`` failed on two holds: ``pt_tready`` lay
192.8 ps from the netlist at SS (140.7 at TT, 111.2 at FF) and ``fill_arid[2]`` 28.31 ps at SS,
against 28.29 ps (3% of the period). ``write_timing_model`` keeps one delay per output arc, the
longest path to the output, and uses it for hold too. ``pt_tready`` is formed from several
registers in the intake (``sgs_intake.sv``), and its shortest path from
the clock is that much shorter. A Liberty file has no place for a second delay of the same arc:
a second timing group of one arc, tried first, is a duplicate that the timer drops, and the check
read the same 192.77 ps.

Commit 600777a writes an early model beside each corner's model (``flow/views_min.tcl``):
``sgs_<corner>_min.lib``, the same cell with every output delay table less the difference between
the longest and the shortest path of that arc, rise and fall apart, read as
``read_liberty -min``. The difference is read in the view's own session after the model is
written, at zero load outside the block and without derates, as ``write_timing_model`` makes the
model. The six arcs from ``rst_n`` keep the longest delay, since the SDC times no hold from the
reset ports. The agreement check and the pair timing read both files.

The views were written by ``flow/views.tcl`` at commit 600777a from r23's ``final.odb``, one
session per corner (``VIEWS_THREADS`` 2), into a scratch folder; each corner's early model
shortens 426 output arcs.

``scripts/check_model_agreement.tcl`` on these views: **PASS**.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs
     - worst arc (model minus netlist)
     - worst output arc
     - ``pt_tready`` hold
     - ``fill_arid[2]`` hold
   * - SS
     - 1,770
     - -17.58 ps, ``fill_rdata[35]`` setup
     - 1.73 ps, ``fill_araddr[10]`` setup
     - -0.50 ps
     - -0.47 ps
   * - TT
     - 1,770
     - -13.75 ps, ``fill_rdata[35]`` setup
     - 1.58 ps
     - -0.49 ps
     - -0.45 ps
   * - FF
     - 1,770
     - -9.76 ps, ``fill_rdata[35]`` setup
     - 1.52 ps
     - -0.51 ps
     - -0.49 ps

The check was seen to fail on a bad input: with each early model a copy of the model under the
early model's library name, it failed with the figures of r23 (``pt_tready`` hold 192.77 ps at
SS, 140.65 at TT, 111.18 at FF, ``fill_arid[2]`` 28.31 ps at SS).

``make pair-timing`` on these views: **PASS** at every corner. With the early models the index
bus hold of the views at SS reads 159.4 ps, against 177.7 ps with the model alone and 130.8 ps
flat; the flat figures are unchanged.

.. code-block:: text

   pair_timing ss views: index bus setup    377.4 ps, hold    159.4 ps
   pair_timing ss views: ring      setup   9649.3 ps, hold    166.4 ps
   pair_timing ss flat: index bus setup    350.5 ps, hold    130.8 ps
   pair_timing ss flat: overall   setup      1.8 ps, hold      9.3 ps
   pair_timing tt views: index bus setup    517.6 ps, hold    117.1 ps
   pair_timing tt flat: overall   setup     93.6 ps, hold      7.1 ps
   pair_timing ff views: index bus setup    592.4 ps, hold     88.6 ps
   pair_timing ff flat: overall   setup    132.0 ps, hold      2.8 ps
   pair_timing: PASS

Not run here: the sign-off command, which reads neither view; r23's recorded run stands
(:doc:`r23_clock_swap`).
