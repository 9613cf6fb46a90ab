M2 rails, restored straps and the tree's buffers apart
=======================================================

r22 is the flow from the power grid on, from r20's synthesis and floorplan, with three changes
made for r20's static drop on VSS (6.39%, 40.3 mV at ``clk_small_leaf_207``):

- ``flow/pdn.tcl`` (commit 4c7358a) doubles each M1 rail with an M2 rail, joined by a V1 cut every
  0.54 um, and begins the stacks on M2. ``flow/stack_trim.tcl`` narrows the stacks from M2 to M4.
- Abutted brick SRAMs form one column for the spacing of the M9 pairs. Spaced per macro, pdngen
  dropped one strap of every double column (VSS at 49.41 um among them) without a message.
- ``flow/clock_tree_quad.tcl`` keeps the tree's buffers and gates apart: no two within 4 um along
  and 0.5 um across. On r20 five BUFx24 leaves of the small gates (22 uW each) stood within 4.2 um
  on the VSS rail at y = 22.68 um.

Before the run, each change was read on r20's own database. The grid was rebuilt on its
placement and OpenROAD's ``analyze_power_grid`` was given sign-off's r20 instance powers. This
estimate read r20's grid at 6.50% on VSS (sign-off: 6.39%).

.. list-table:: static drop estimated on r20's placement
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - r20's grid
     - 6.50%
     - 2.65%
   * - straps restored
     - 4.93%
     - 2.62%
   * - straps restored, M9 pairs 7.0 um apart
     - 4.06%
     - 2.24%
   * - straps restored, M2 rails
     - 2.23%
     - 1.22%

Denser M9 pairs alone would not meet 3% without doubling the stacks, so the M2 rails were taken.
They use the M2 track that the platform lays on each row edge, one of seven in a row.

The flow
--------

``make FLOW_BUILD=build/sgs_d`` from ``2_pdn.odb`` to ``final.gds`` with the defaults (8 threads,
14 for detailed routing), and the ECO stage at 14 threads (``FLOW_THREADS=14``); the folder was
then renamed ``build/sgs``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - reading
   * - grid
     - 51 s
     - 27 M9 pairs (none dropped), 207 M8 straps, 1 left out
   * - placement
     - 673 s
     - setup +9.34 ps (ideal clocks)
   * - clock tree and repair
     - 542 s and 333 s
     - 868 buffers and 12 repeaters; setup +1.77 ps, hold +2.25 ps
   * - global route
     - 1,558 s
     - no overflow, M2 at 43.8% (r19: 42.7% without the M2 rails); setup -0.85 ps, hold +2.01 ps
   * - detailed route
     - 2,904 s
     - 20,623, 3,727, 2,817, 131, 34, 8, 2 violations (2 M3 shorts to the supply at stacks); 594,094 um
   * - ECO, first pass
     - 2,960 s
     - routed: setup -30.33 ps, hold -6.67 ps at FF; no clock net to split; 102 delay cells;
       route 20,714, 3,714, 2,853, 110, 5, 0 violations; setup -5.60 ps, hold -4.45 ps at FF
   * - swaps
     - 237 s
     - 9 cells to SLVT for setup, 9 slowed for hold; setup +5.94 ps, hold +2.85 ps at FF

Sign-off
--------

``signoff run signoff/sgs.toml -j 6 --record --out build/signoff/r22`` (2,374 s): SIGNOFF FAIL,
26 passed, failed only on the pending rows of IR drop and clocks, which had nothing left under
them. Both rows were removed. A second whole run on this database was stopped in its power check
to make room for r23's (:doc:`r23_clock_swap`), which is the run of record.

.. list-table::
   :header-rows: 1

   * - group
     - reading
   * - slack
     - met in both modes at every corner: setup +5.3 ps at SS (``fill_arready`` to
       ``u_mem.u_fill.state_q[13]``), hold +2.8 ps at FF (a leaf SRAM's write data), +7.1 at TT,
       +6.0 at SS
   * - IR drop
     - VDD 1.32% (8.28 mV at ``clk_repeater_2``), VSS 1.19% (7.53 mV at ``clk_repeater_4``); at
       most 3%
   * - clocks
     - clock-pin slew 55.8 ps at TT (at most 60); port registers within 35.5 ps of the mean at SS
   * - routing, LVS, DRC
     - no open, short or router marker; no judged marker in the 80 windows drawn
   * - electrical
     - worst slew 302.7 ps at SS (at most 320)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check`` (sign-off's SS parasitics)
     - fail: clk 282.9 to 350.3 ps at 10,132 pins (insertion at most 350), spread 67.4 ps, port
       registers within 36.7 ps of the mean; the latest pin is
       ``u_datapath.u_accumulators.slot[18].sum[20]_reg``, behind a trim buffer and slot 18's LVT
       clock gate
   * - ``make scan-shift``
     - pass on all eight chains (7 x 1,446 and 335)
   * - ``make vt-mix``
     - pass: SLVT 1.76% of 64,540 cells
   * - ``make utilization``
     - pass: 53.63% from synthesis, 58.10% final
   * - ``scripts/check_floorplan.tcl`` on the final database
     - pass, 2,808 rail ends beside the SRAMs checked
   * - ``make views``, ``make model-agreement``
     - views written; agreement fails on two holds: ``pt_tready`` (192.8 ps at SS, 140.7 at TT,
       111.2 at FF) and ``fill_arid[2]`` at SS (28.31 ps; at most 28.29)
   * - ``make pair-timing``
     - pass at every corner, as views and flat: index bus at SS setup +377.4 ps views and
       +350.5 ps flat, hold +177.7 and +130.8 ps; ring setup +9,649.3 and +9,634.4 ps; every path
       of the pair flat: setup +1.3 ps at SS, hold +5.9 ps at SS, +7.1 at TT and +2.8 at FF
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window
