First placement of the full design
==================================

The RTL of commit "Drive ringe_valid from its register alone" (``LANES`` = 2) was taken through
``make place`` at 8 threads: synthesis, floorplan, power grid and timing-driven placement with
repair. Timing is at SS in mode ``func`` with ideal clocks, 5% derates, 10% on the SRAMs and the
specification's uncertainty. ``make flow-report`` gave the figures below and a trial global
route of the placed database.

Two runs decided something. In the first, the worst slack was -5,334 ps, on a path from
``ring_rst_n`` through the gate that forced ``ringe_valid`` low:

::

    ringe_valid (output)                 -5029.00  305.11 -5334.10 (VIOLATED)

The asynchronous resets are bounded to one ``clk`` period, and the ring output budget of
5,972 ps is subtracted from that bound, so no placement can meet it. The gate was removed and
``ringe_valid`` now falls through the synchronized ring reset (commit "Drive ringe_valid from its
register alone"). The same run showed ``rst_n`` to ``idxe_valid`` at -27 ps across the die from
the south reset pin to the east edge, which ``repair_timing -setup`` in ``flow/place.tcl``
recovered.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - WNS at SS (ps)
     - -5,334.1
     - +0.68
   * - TNS at SS (ps)
     - -5,345.7
     - 0
   * - worst ``clk`` endpoint (ps)
     - -3.33 (``u_mem.u_fill.state_q``)
     - +0.86 (``idxw_ready``)
   * - logic cells placed (taps and macros aside)
     - n/a
     - 60,197
   * - utilization (cells, taps and macros over the core)
     - n/a
     - 54%
   * - global-route overflow
     - n/a
     - 0 (M2 28%, M3 21%)

The die is 249.696 x 157.680 um. The worst paths left are the reset gate to ``fill_rready``
(+0.7 ps, from the south pin to the north edge), the ``idxw_ready`` register to its pin
(+0.9 ps of the 330 ps budget), and ``fill_arready`` into the fill state (+12 ps).

Not checked in these runs: hold, the clock tree, scan, IR drop and routing. The power grid has
M1 rails and M9 straps but no M8 straps, because pdngen stopped with PDN-0179 on every channel
between M8 straps. The picture ``r02_place.png`` shows the placed units (brick and leaf SRAMs
dark, corner buffers and memory-system logic pink, tags red, miss queue purple, walker orange,
lanes green, accumulators blue, keep-out hatched red).
