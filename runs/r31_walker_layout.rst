The layout of the 8-lane walker
===============================

r31 lays out the RTL with the walker run-ahead at 8 lanes (the RTL of 2cbfec0, applied again at
96d08e6; ``LANES`` = 2, at which it elaborates to the same logic as r30's) with the quad tree of
ac31d7a. It is the run that r29 could not close (:doc:`r28_repaired_rtl`): r29's tree reached
362.3 ps at SS, over the 350 ps target.

The cause in r29's tree
-----------------------

In a probe session the tree stage built the quad tree on r29's scan database without the trim,
which delays early branches to the latest sink. The latest sinks were the registers under a
corner buffer's clock gate, at 366.3 ps at SS on the placement estimate. Their path ran from the
root at the middle of the south edge (119.1, 2.7 um) to the gate buffer at (184.6, 51.8), which
stood at the centroid of the 23 large clock gates, then through a repeater back west to the
gate's leaf at (98.8, 65.9):

.. code-block:: text

   clk_root_buffer/Y (BUFx24_ASAP7_75t_SL)              27.9
   clk_gate_buffer/Y (BUFx24_ASAP7_75t_SL)   fanout 9   82.0
   clk_repeater_6/Y (BUFx24_ASAP7_75t_SL)               70.4
   clk_large_leaf_230/Y (BUFx24_ASAP7_75t_SL)           36.8
   u_mem.corner_buffer[1].u_buffer.u_gate.u_icg/GCLK    44.8

That is about 115 um of wire out and 86 um back. r28's scan database, with the same flow, gave
346.9 ps on the same branch. Which side of the root the gates fall on follows the placement,
which differs between r28 and r29 only in gate order, so the trim's target, and with it the
whole tree, moved by about 20 ps from one placement to the other.

ac31d7a places the trunk, gate and small-gate buffers between the root and what they drive,
at the point where no path through them is longer than the direct one (``proc toward`` in
``flow/clock_tree_quad.tcl``). The same probe then gave the latest sink at 300.7 ps on r29's
scan database and 299.1 ps on r28's.

r31
---

r31 is a ``make gds`` at ac31d7a, ``FLOW_THREADS`` 8 and ``FLOW_ROUTE_THREADS`` 14. It started
from r29's scan database, since synthesis, floorplan, power grid, placement and scan insertion
have the same inputs at both commits. A later ``make`` in r31's folder ran synthesis, floorplan
and the power grid again after an RTL edit (see below), and was stopped in placement. Those
three outputs were byte for byte the same as before, and no later database was written.

.. list-table:: r31, each stage's own report
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS
     - hold WNS at FF
     - notes
   * - cts, cts_repair
     - 247 s, 135 s
     - -7.19 ps
     - +4.04 ps
     - clk 280.2 to 308.3 ps at SS (estimate), 732 trim cells; r29: 342.9 to 371.9 ps, -25.64 ps
   * - groute
     - 747 s
     - -18.64 ps, TNS -112.8 ps
     - +5.40 ps
     - no overflow; r29: -52.60 ps, TNS -2,013.5 ps
   * - droute
     - 1,354 s
     - not run
     - not run
     - 5 violations after the sixth iteration, 21.0 GB
   * - eco (routed pass)
     - 1,911 s
     - -37.89 ps, TNS -595.6 ps
     - +2.47 ps
     - 0 violations after the eighth iteration (21,272, 3,718, 3,020, 96, 24, 18, 18, 0), 24.9 GB
   * - eco_swap, eco_report
     - 120 s, 97 s
     - +5.10 ps
     - +2.47 ps
     - clock step: no pin later than 345 ps, no cell swapped; 26 cells to SLVT for setup
   * - trim pass
     - 269 s
     - +5.10 ps
     - +2.47 ps
     - nothing to change

``signoff run signoff/sgs.toml --record -j 8 --out build/signoff/r31`` in the branch's worktree
(1,352 s): **SIGNOFF PASS, 27 checks passed**; not applicable: lock (the worktree had no locked
limits beside it), frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults,
record (written, not compared). ``runs/signoff.csv`` is this run's record (4117196). A second
run, ``signoff run signoff/sgs.toml -j 8 --out build/signoff/r31_compare`` from the main
checkout at 79650e0 on the same database (1,129 s), compared the lock and that record:
**SIGNOFF PASS, 29 checks passed** (lock 2 of 2, record 22 of 22); not applicable: frozen,
antenna, rebuilt, levels, faults. Its mutants check, on the RTL of ff8aa12, left the same three
survivors as the recorded run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 190 s
   PASS  slack        36 of 36 items passed, 544 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 1351 s
   SIGNOFF PASS sgs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r30
     - r31
   * - setup slack at SS, TT, FF (mode ``func``)
     - +5.3, +114.1, +147.4 ps
     - +5.1, +88.3, +125.2 ps
   * - worst setup path at SS
     - a slot clock gate's enable register to ``slot[43].sum[42]``
     - ``u_mem.replay_valid_q_reg`` to a leaf SRAM's ``addr_in[6]``
   * - hold slack at SS, TT, FF (both modes)
     - +4.8, +6.8, +2.6 ps
     - +14.6, +9.8, +2.5 ps
   * - clk at SS (own check), spread, port registers from the mean
     - 301.3 to 344.1 ps, 42.8 ps, 15.2 ps
     - 264.3 to 338.3 ps, 74.0 ps, 37.5 ps
   * - sign-off: port registers from the mean at SS, clock-pin slew at TT
     - 15.2 ps, 53.6 ps
     - 36.0 ps, 43.6 ps
   * - static IR drop, VDD and VSS
     - 1.24%, 0.98%
     - 1.40%, 1.31%
   * - worst slew at SS and FF
     - 300.4, 312.7 ps
     - 296.5, 311.5 ps
   * - cells synthesized (sign-off's count), placed; utilization
     - 59,440, 64,939; 58.30%
     - 59,292, 64,853; 58.28%
   * - SLVT share
     - 2.19%
     - 2.00%
   * - wire
     - 598,320 um
     - 597,567 um
   * - power of the workload run
     - 66.91 mW
     - 66.89 mW
   * - coverage, mutants
     - 99.75% and 99.22%, 29 of 30 (18 of 20 in control)
     - 99.76% and 99.23%, 29 of 30 (18 of 20 in control)

The tree is earlier than r30's, but its spread (74.0 ps against 80) and its port registers'
offset from the mean (37.5 ps against 40 in the own check; 36.0 ps against 47.15 in sign-off)
are closer to their limits. The trim brought the tree stage's estimate to 280.2 to 308.3 ps; on
the views' extraction the earliest sinks are a miss-queue entry's registers at 264.3 ps and the
latest an accumulator slot's at 338.3 ps, with the next at 333.0 and the rest at 329.3 ps or
earlier. The gap lies in the local nets, which the tree stage estimates as M5 wire. On the
latest branch, under accumulator slot 24's clock gate, the gate's net read 20.3 fF at the tree
stage and 29.4 fF extracted, its leaf's 12.3 and 16.8 fF, and the early arrival at the register
that a setup report's capture path reads was 30.7 ps later than estimated (293.6 against 262.9
ps). On the earliest, under the miss-queue entry 0's gate, the gate's net read 30.7 and 24.9 fF
and the same arrival was 17.2 ps earlier (227.1 against 244.3 ps). The trim cells were chosen on the estimate, so such differences stay in the routed
tree.

The own checks on r31 (``FLOW_THREADS`` 4, beside the sign-off run) passed: scan shift (chains
of 1,465, 1,465, 1,465, 1,466, 1,465, 1,465, 1,466 and 336 flops), four-state, reset outputs,
Vt mix (SLVT 2.00% of 64,853 cells), views, clock check, utilization (58.28%), model agreement
(every arc within 18.77 ps, ``fill_rdata[162]`` setup at SS; at most 28.29), pair timing (index
bus +353.3 ps setup and +146.0 ps hold at SS flat, every path of the pair +5.1 ps setup at SS
and +2.5 ps hold at FF, 0 reset paths into the other copy at each corner) and pair DRC.

The first four-state run on r31 failed. It elaborates the RTL with ``read_slang`` and no
``--compat=vcs``, which stopped on the replay registers of ``sgs_mem``: the 8-lane change reads
them in the credit instance's port list, above their declaration. ff8aa12 moves the
declarations up. With it, the flow's synthesis writes the same ``synth.v`` as r31's, byte for
byte, and four-state passes. Because the RTL had changed, the next ``make`` target in r31's
folder (``clock-check``, whose database depends on the RTL through every stage) ran synthesis,
floorplan and the power grid again, as said above, before it was stopped.

CI (``.ci/run`` with an empty ``HOME``, in fresh clones) passed at 79650e0 and again at
3148ec5, in about 40 and 29 minutes beside other runs.

At 8 lanes, ``make bench-lanes`` gives 128.00, 64.00 and 32.00 cycles a query at 2, 4 and 8
lanes, and ``make bench-lanes-all`` and ``make bench-crossing`` pass (40 bench runs, on the RTL
of 96d08e6).

DRC in further windows
----------------------

Sign-off's DRC runs the kit's deck on 80 of the die's 400 windows, drawn anew by ``--seed``. On
r31, ``signoff run signoff/sgs.toml --only drc --seed N -j 3`` from the main checkout (at 060dab5
for N = 2 to 6 and e770be5 for 7 to 11, which differ in documents only), for N = 2 to 11, each with its own ``--out`` and five at a time (735 to 900 s each), passed every time: 0
judged markers in each draw's 80 windows, and 0 wires and 0 cells missing between GDS and
database. A count made once for this record, not a committed check, placed each window by the
extent of its via and diffusion shapes: with the default draw these eleven draws cover about 250
distinct windows of the 400 (131 after two draws, 211 after six), so the draws favour some
windows and about 150 were not judged.

r32: r31 again from an empty folder
-----------------------------------

r32 is ``make gds`` in a fresh clone of 79650e0 with an empty ``build/`` (``FLOW_THREADS`` 8,
``FLOW_ROUTE_THREADS`` 14, 5,505 s over all stages). Its ``synth.v``, ``1_floorplan.odb`` and
``2_pdn.odb`` are byte for byte r31's. Its placement's DEF differs from r31's in one line, an
inverter mirrored the other way, as at 1f0f2a1 (:doc:`r28_repaired_rtl`):

.. code-block:: text

   <     - _066926_ INVx1_ASAP7_75t_L + PLACED ( 161406 109620 ) FN ;
   >     - _066926_ INVx1_ASAP7_75t_L + PLACED ( 161406 109620 ) N ;

The tree stage's legalization removes the difference. The DEFs of ``7_route.odb`` and of the
final database are identical to r31's, and KLayout's layout comparison finds the two GDS files
identical (they differ only in the stream's date). Every stage's report gave r31's figures, so
r31 is rebuilt from the committed files. No sign-off run was made on r32, since its layout is
r31's.
