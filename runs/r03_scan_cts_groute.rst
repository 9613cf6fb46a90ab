Scan, clock tree and global route
=================================

The flow of commit "Add scan, clock-tree and routing stages" was run at 8 threads from synthesis
of the RTL at commit "Add the four-state reset simulation and the Vt-mix check" (``LANES`` = 2).
Placement, scan, clock tree and global route finished. Detailed routing was stopped in its
second optimization pass, before it converged. Timing below is from two corners loaded together (SS for
setup, FF for hold), so hold is the worse of the two.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS / TNS at SS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - cells (taps aside)
   * - place
     - 328
     - +16.8 / 0, ideal clocks
     - not run
     - n/a
     - 60,006
   * - scan
     - 41
     - +3.3 / 0, ideal clocks
     - not run
     - n/a
     - 60,254
   * - clock tree
     - 269
     - -5.3 / -5.3
     - -98.0 / -54,937, not repaired
     - n/a
     - 62,454
   * - global route
     - 108
     - -53.9 / -6,301
     - -111.8 / -60,072
     - 0
     - 62,454

Scan swaps each of the 10,457 flops for the SDFH flop of the same drive and stitches eight
chains by location: chains 0 to 6 hold 1,446 ``clk`` flops each and chain 7 the 335 ``ring_clk``
flops. No chain ends on a synchronizer's first stage. ``make scan-shift`` shifted a pseudo-random
pattern through all eight chains of this database and every chain passed. It failed, as it
should, on a netlist with one scan input rewired and on a chain list with two flops swapped.

The clock tree misses its targets. ``report_clock_arrivals`` (``flow/checks.tcl``) gave at SS:

::

    clock clk at ss: 10132 pins, arrival 390.7 to 514.3 ps, mean 450.4, spread 123.6; 910 port registers within 63.9 ps of the mean
    clock ring_clk at ss: 335 pins, arrival 261.0 to 287.7 ps, mean 277.1, spread 26.8; 99 port registers within 16.1 ps of the mean

The specification asks for insertion of at most 350 ps, skew of at most 80 ps and port registers
within 40 ps of the mean. The tree builder puts the 126 clock gates on a tree of their own and
delays the ungated register tree by 5 to 14 BUFx12 stages to match them, which sets the floor of
the insertion near 390 ps. Without level balancing the arrivals spread from 272 to 796 ps. Moving
the brick SRAMs' clock pins onto the register tree put them at 624 to 642 ps, because the nearest
ungated leaf was 30 to 166 um away, so they stay on the builder's tree. A tree of the project's
own, balanced from the floorplan, is the next step.

Hold repair after the tree did not progress: three attempts (buffer limits of 40%, 2% and 10%,
the last allowing setup violations) on 5,300 to 7,700 endpoints at about -103 ps printed no
progress within 10 to 13 minutes each, and a stack trace showed the repair recomputing the worst
slack for each endpoint. Hold is therefore not repaired in ``flow/cts.tcl``. ``repair_design``
also built ``scan_en`` as a chain of BUFx24 cells, which reads -754 ps at the scan inputs once the
case analysis is removed, although both sign-off modes hold ``scan_en`` constant.

Global route had no overflow and 655,312 um of wire. Detailed routing left 20,032 violations after
its first pass (mostly M2 end-of-line and spacing) and 3,083 after the first optimization pass.
Not checked in this run: detailed routing to the end, fill and GDS on a routed database, IR drop,
and any sign-off check on a routed database.
