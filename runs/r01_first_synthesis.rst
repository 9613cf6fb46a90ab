First synthesis and the lane count
==================================

The full RTL was synthesized with ``flow/synth.tcl`` (Yosys, flat, delay-driven ABC at 943 ps
against the LVT cells at SS) at ``LANES`` = 4 and again at ``LANES`` = 2, from the same sources
as commit "Add the full-size RTL". Counts are mapped cells, buffers included, from Yosys's
``stat``.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - clock gates
     - cell and macro area (um2)
   * - 4
     - 70,463
     - 11,258
     - 94
     - 21,222
   * - 2
     - 59,844
     - 10,457
     - 126
     - 19,981

The specification plans about 50,000 placed cells and sets ``LANES`` to the value whose placed
count lies nearest to it. Both counts are above the estimate before any placement buffers, so
the smaller one is nearer, and ``LANES`` is set to 2. A lane costs about 5,300 cells, against
the estimate of 3,000. The register banks that the plan lists (corner buffers 2,050 flops,
accumulators 2,880, miss queue 752, tags 632, fill table 561) account for most of the
difference, and none of them depends on the lane count.

At 2 lanes a point takes 8 lane cycles. The bench's sustained run (``test=workload``, signoff
run ``--only lock,design,bench``) printed ``FIGURE query_cycles 128.00`` and
``FIGURE lanes 2``, so the goal ``query_cycles * lanes / 4`` is 64.0 against a limit of 64.0.

The placed count is not measured yet. It will be entered in the table of runs once the
placement run on this netlist has finished.
