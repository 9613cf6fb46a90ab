ECO in two passes on the routed r09 block
=========================================

r10 starts from r09's routed database (``7_route.odb`` of commit 67a69b8, 26 router faults,
setup -24.71 ps and hold -2.39 ps at sign-off) and replaces the ECO whose router had stopped on
pins without access points (DRT-1231) in r08 and r09.

- First pass (``flow/eco.tcl``, commit efd25cb): slew, setup and hold repair on the extracted
  parasitics, then every wire of the block is destroyed and the router routes it again from the
  guides that every net keeps. The slowest leaf clock nets are split first: a leaf whose register
  clock pins see more than 55 ps of slew at TT gets a second buffer of the driver's master for the
  farther half of its sinks.
- Second pass (``flow/eco_hold.tcl``, commit d1cd44c): slew and hold repair on the first pass's extracted
  routing, and a reroute of only the nets that it changes, their neighbours' nets and the nets
  with router faults.

First pass
----------

``make build/sgs/7_1_eco.odb`` at 8 threads, detailed routing at 14. Two trials were stopped
within five minutes, before their routers started. The first split every clock net with a pin
over 55 ps, including nets above the leaves and the SRAMs' clock nets (whose pins read up to
250 ps), after which setup repair started from -78.9 ps on 161 endpoints and hold repair put in
3,468 delay cells. The second kept to leaf nets whose sinks are all register clock pins and
split only 5 nets, because the tree builder's dummy loads on the other leaves made them count
as not leaf nets; dummy loads are now left on the driver's net.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, own extraction
     - setup -24.71 ps, hold -4.31 ps at FF, +0.55 at TT, -1.67 at SS
   * - clock leaves
     - 16 accumulator slot leaves split (55.3 to 82.1 ps at TT before)
   * - ``repair_design -slew_margin 5``
     - 20 nets, 7 buffers, 1 resize
   * - ``repair_timing -setup -setup_margin 10``
     - 81 endpoints, 66 cells resized (61 Vt swaps, 5 upsizes), +10.06 ps on its estimate
   * - hold at FF (6 ps), again, at TT (2 ps)
     - 113, 11 and 0 delay cells
   * - legalization
     - 152 cells new, moved or resized, 72,306 locked, 23.8 um largest move
   * - detailed route of the whole block
     - 6,704 s, 30.8 GB peak for the stage: 25,848, 5,133, 4,213, 316, 76, 39 and 30 violations
   * - after, own extraction
     - setup +2.26 ps, hold -37.32 ps at FF, -12.98 at TT, +7.08 at SS

The stage's last report failed with a Tcl error because ``flow/eco.tcl`` was edited (in a comment)
while the stage ran; the database and its parasitics had been written before, and its make rule
was not run again.

The hold miss is new. At FF, ``corner_low[14]_reg/QN`` reached ``brick_ram[6]`` ``addr_in[2]``
37.3 ps early, where the same path had 11.8 ps of hold slack before the pass. Before it, QN drove
25.0 fF with 152.7 ps of slew; ``repair_design`` put a buffer in front of the far loads, and QN
then drove 1.9 fF. The repair read the extracted parasitics alone, and an edited net most likely
kept the extracted wire of the whole net, so that the hold passes still saw the slow QN and left
the path alone; a scratch session showed edited nets estimated anew once the estimator's source
was set. ``est::set_parasitics_src placement`` after reading the parasitics (with the estimator set
up first by ``estimate_parasitics -placement``, since asking for one net before that stopped the
tool with signal 11) makes every net whose pins change be estimated again from its placement. It
is in the second pass, and in the first pass for the next run.

Sign-off on the first pass
--------------------------

.. image:: r10_layout.png

``make build/sgs/final.gds``, then ``signoff run signoff/sgs.toml`` in ``func`` and ``shift``,
without ``--record``:

.. code-block:: text

   SIGNOFF FAIL sgs (not signed off): 22 passed; failed: gatesim, record; open: routing, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - r09 before its ECO
     - r10 first pass
   * - setup at SS
     - -24.71 ps, 75 endpoints
     - -3.70 ps, 10 endpoints (``fill_arready`` to ``u_fill.state_q[2]_reg``)
   * - hold at FF
     - -2.39 ps, 3 endpoints
     - -37.32 ps, 16 endpoints; -12.98 ps at TT
   * - slew over 320 ps (SS, TT, FF)
     - 27, 26, 48 pins
     - 13, 27, 61 pins; ``_078573_/A`` 624.6 ps at SS
   * - clock-pin slew at TT
     - 82.1 ps, 53 pins over 60
     - 57.0 ps, none over
   * - port registers from the mean at SS
     - 73.9 ps, 130 of 916 over 47.2
     - 73.3 ps, 130 of 916 over
   * - routing
     - 26 faults, 2 shorts to the supply in LVS
     - 27 faults (13 M3 shorts and 13 M3 spacing to supply stacks, 1 M4 at ``leaf_ram[1]``),
       2 shorts to the supply in LVS
   * - IR drop, DRC
     - pass
     - pass (1.75% VDD, 2.46% VSS; 258 rules in 80 of 400 windows)

``gatesim`` failed one run: ``final/test=resets`` from random register values with seed 2
(``fill address c56cf96000 is no brick of the frame at base 0000000000`` from cycle 751 on). The
same test passes from seeds 1 and 3 and from all ones on this netlist, and from all four starts
on the synthesized one; ``equiv`` proved the two netlists' registers, clocks and resets equal, so
only the random start differs. ``record`` failed because the run was made without ``--record``
and setup and hold moved by more than the tolerance from r09's recorded figures.

The slew at ``_078573_/A`` comes from a 42 um wire from ``u_fill.beat_data_q[110]_reg/QN``, an
SDFHx1, that ``repair_design`` did not buffer: its Steiner estimate of the net reads 125.7 ps.

The routing faults sit at the supply via stacks. Every rail under an M9 strap of its net carries a
stack from M1 to M9 whose vias up to M4 have four cuts side by side, about 0.4 um wide (at
x = 23.33 to 23.73 um, for example, a VSS stack stands on the rails at y = 15.66, 16.20 and
16.74 um), so the stacks of one strap block a band of M2 and M3 tracks over the whole height of
the core. The router left the same kind of fault in r08, r09 and both ECO routes here, mostly in
the dense accumulator logic. Fewer cut columns in ``add_pdn_connect`` for M1 to M4 would narrow
the band; that needs a run from the power grid on.

Second pass
-----------

``make -o build/sgs/7_1_eco.odb build/sgs/7_2_eco.odb`` with ``flow/eco_hold.tcl`` of commit
d1cd44c, which kept the wires of the nets that it did not change. On the first pass's extracted
routing it buffered 9 nets over the slew limit (two of them scan-enable nets with 87 and 95 loads)
and put in 52 and 3 delay cells for hold at FF and none at TT; 64 cells were legalized and 411
nets lost their wires, 244 of them nets of neighbouring cells. A trial of ``flow/slew_fix.tcl`` in
a scratch session had left no pin over the limit on the estimate, and ``beat_data_q[250]_reg/SI``,
the near load of the 624.6 ps net, at +20.7 ps of hold at FF.

The router stopped in its first iteration with DRT-1231 on
``u_mem.u_fill.beat_data_q[117]_reg/SE``. The reroute (``flow/eco_reroute.tcl``, round 1), which
frees every scan-enable net as well (180 of 205 still wired), routed 592 nets from fresh guides:
9,723, 1,769, 1,339, 820, 729 and 682 violations in six iterations, about 95 minutes. It was stopped
there, since it was no longer converging and a database with hundreds of faults would not have
been worth a sign-off run. r10 therefore has no second-pass database, and its sign-off figures are
the first pass's. Commit ec10631 makes the second pass route the whole block again from the
guides, as the first pass did; it has not been run.

The bench fix
-------------

The gate simulation's failure was traced to the bench. ``test_resets`` released ``rst_n`` eight
``clk`` cycles after asserting it, about 30 ns before ``ring_rst_n`` had been low for its four
``ring_clk`` cycles, which the specification's power-up rule (Resets) forbids. From some random
starts the main domain's copy of enable and base then took a ring value from before the ring reset,
and the first frame fetched bricks outside its base. The RTL bench failed 40 of 200 random starts
(``+verilator+rand+reset+2``, seeds 1 to 200) in the same way, and the synthesized netlist failed
seed 4. With ``rst_n`` released one ``clk`` edge after ``ring_rst_n`` (commit 2f545e2), 0 of the
200 seeds fail and the twelve bench runs pass; the gate simulation of the final netlist has not
been run again.

Two weaknesses were found on the way and were not run:

- After power-up the specification lets both resets come in any order. From a state with a
  committed base B, both resets at minimum length with ``rst_n`` released first and a frame header
  waiting could start the frame with B, since the crossing's held bundle has no reset. The
  specification's table of meeting requests does not list a frame start against a ring reset.
- The RTL assertions ``hit_window`` and ``lanes_release`` (``sgs_mem.sv``) fire from some random
  starts before the first reset, because they are not held off until a reset has been seen.

Own checks on the first pass's final database
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass on all eight chains (7 x 1,446 and 335)
   * - ``make vt-mix``
     - pass: SLVT 1.96% of 72,458 cells
   * - ``make utilization``
     - pass: 53.63% from synthesis, 54.40% placed, 59.76% final
   * - ``make clock-check`` (sign-off's SS parasitics)
     - fail: clk 294.5 to 474.0 ps, spread 179.4 ps, port registers within 76.6 ps of the mean;
       ring_clk 165.4 to 189.3 ps
   * - ``make views``
     - written, one session a corner (after commit 82f7bea, see below)
   * - ``make model-agreement``
     - fail: every port arc within 28.29 ps except ``pt_tready`` hold (173.1 ps at SS, 119.8 at TT,
       88.1 at FF, as in r07) and ``fill_rdata[155]`` setup at SS (-32.3 ps); 24 of 1,770 arcs
       untimed
   * - ``make pair-timing``
     - seam paths pass at every corner, as views and flat (index bus setup +337.8 ps and hold
       +152.7 ps at SS flat, ring +9,628.2 ps and +109.6 ps); the flat runs fail on the block's
       own slack (setup -6.6 ps at SS, hold -13.0 ps at TT and -37.3 ps at FF)
   * - ``make pair-drc``
     - pass: 0 markers at the seam in a 10 um window

The first runs of ``views``, ``model-agreement`` and ``pair-timing`` read the LVT logic libraries
only, while the ECOs had swapped 33 logic cells of 14 types to SLVT. The views session timed them as
black boxes without a message, and the flat pair run stopped on an unconstrained endpoint
(``u_fill.pick_brick_q[10]_reg/D``) behind one. Commit 82f7bea reads the SLVT logic libraries in
all three and makes the views session stop on a cell without a Liberty view; it stopped on this
netlist without them, and the figures above are from the runs with them. The model-agreement
figures were the same in both runs.

Not run on r10: ``make four-state`` (the RTL is unchanged) and the gate simulation with the fixed
bench.

Next
----

- Run the ECO again from r09's routed database with commits 5fb989c and ec10631: the first pass
  then sees its edited nets estimated from their placement, and the second routes the whole block
  again, as the first does (about two hours each at 14 threads).
- The routing faults at the supply via stacks need a narrower stack on M2 and M3, from the power
  grid on.
- Port registers up to 73 ps from the mean and the tree's insertion and skew are still missed
  (``sgs:clocks``, ``clock-check``).
