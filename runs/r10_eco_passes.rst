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
- Second pass (``flow/eco_hold.tcl``): slew and hold repair on the first pass's extracted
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
     - 16 accumulator slot leaves split (56 to 82 ps at TT before)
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
then drove 1.9 fF. The repair read the extracted parasitics alone, and an edited net kept the
extracted wire of the whole net, so the hold passes still saw the slow QN and left the path
alone. ``est::set_parasitics_src placement`` after reading the parasitics (with the estimator set
up first by ``estimate_parasitics -placement``, since asking for one net before that stopped the
tool with signal 11) makes every net whose pins change be estimated again from its placement. It
is in the second pass, and in the first pass for the next run.

Sign-off on the first pass
--------------------------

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
     - pass (1.75% VDD, 2.46% VSS; 258 rules)

``gatesim`` failed one run: ``final/test=resets`` from random register values with seed 2
(``fill address c56cf96000 is no brick of the frame at base 0000000000`` from cycle 751 on). The
same test passes from seeds 1 and 3 and from all ones on this netlist, and from every start on
the synthesized one; ``equiv`` proved the two netlists' registers, clocks and resets equal, so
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
