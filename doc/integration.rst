Integration
===========

The sampler is delivered as one hard macro, which the SoC places eight times in an abutted row
from west to east. The index bus and the configuration ring run along the row through every
instance, and each instance has its own point stream, result stream and fill port. Ports are
specified in :doc:`interface` and the registers in :doc:`ring_registers`.


Row of eight
------------

Instances are numbered 0 to 7 from the west end. The ``idxe_`` and ``ringe_`` pins of one instance
land on the ``idxw_`` and ``ringw_`` pins of the next, with no wire between. Every east pin lies at
the same offset and on the same layer as its west partner, within one track, and the pin-order file
lists both edges. The pass-through pins stay below the top 15 um of the west and east edges.

At the west end the SoC drives ``idxw_`` from the index source and ``ringw_`` from the ring
controller. At the east end ``idxe_`` must be taken or ``idxe_ready`` tied high, because a word
that no one takes stops the index bus of the whole row. ``ringe_`` of instance 7 returns the
responses to the ring controller.

The pass-through paths are registered at every pin and use at most 330 ps inside each copy (4 ns
on the ring). Two copies then need 330 + 330 + 28 = 688 ps of the 943 ps period. This sum assumes
equal clock arrival at the ``clk`` pins of neighbours, so the SoC's skew between neighbouring
instances comes out of the 255 ps that remain for setup and must also be checked for hold.


Keep-out
--------

A thermal and process monitor owns a 15 x 15 um area at the north-east corner of every instance.
The block places no cells there and routes nothing on M1 to M4. Signals of the block may cross it
on M5 to M7.


Clocks
------

``clk`` and ``ring_clk`` enter at the middle of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Clock
     - Functional
     - Scan shift
     - Tree
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - insertion at most 350 ps, skew at most 80 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     -

The insertion delay of ``clk`` is held at 350 ps or less so that the array can be balanced
against the NPU's clock.


Resets
------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both are asynchronous and
active low, and each instance may be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``idxw_ready`` within 4 ``clk`` cycles, points once the main copy of enable reads 1
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - frames taken from the fourth ``ring_clk`` edge after release

At power-up ``rst_n`` must stay low until ``ring_rst_n`` has been low for 4 ``ring_clk`` cycles,
since the main domain takes its copy of enable and base from the ring domain. Both resets
asserted together by the power-on reset and released in any order meet this.

``rst_n`` is also the ARESETn of the instance's fill port. The NoC side of that port must be reset
with it, so that no read outlives a reset.

A main reset of one instance loses the index words inside it, and the instances east of it see a
short load, which fails and sets ``STATUS.LOAD``. The SoC then sends the frame load again. A ring
reset clears ``CTRL`` and ``BRICK_BASE``, so the SoC writes both again before the next frame load.
When ``rst_n`` is released before ``ring_rst_n``, the main domain can keep the enable and base
from before the ring reset for a few cycles, and a frame load sent in that time may take the old
base (Concurrent requests in :doc:`interface`).
A reset of one domain never stalls the other domain's pass-through.


Ring addressing
---------------

A frame with hop count h and the response bit clear is served by instance h. Every instance it
passes decrements the hop count, and responses pass unchanged. A frame crosses each instance in two
``ring_clk`` edges, so it leaves the east end 16 edges after it enters the west end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Hop count at the west end of the row
   * - 0 to 7
     - equal to the instance number

A frame sent with a hop count of 8 or more reaches the east end unserved, with its hop count
reduced by 8. Reading ``ID`` from every instance is a quick check of the hop counts.


Power
-----

The supply pins are the block's VDD and VSS straps on M9, which run north to south in pairs at
most 10.5 um apart and stand clear of the west and east edges so that abutted copies keep M9
spacing. Signals
use M1 to M7, so the SoC routes nothing over the block. The macros are assumed at 18.4 mW in all,
and the logic's share comes from the workload. The static IR drop of 3% per rail is the block's
own, measured from its M9 pins. The SoC's drop to those pins adds to it.


Test
----

``scan_en`` must be 0 in functional mode. In scan shift it is 1 and both clocks run at 10 ns.
There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 hold the main
domain and chain 7 the ring domain. The flops are stitched after placement, in the order of the
clock tree: on r31, 1,465 or 1,466 flops on each of chains 0 to 6 and 336 on chain 7.


Hand-off views
--------------

``make gds`` streams the layout and ``make views`` writes the other views from the final database
into ``build/sgs/views``. ``make model-agreement`` times each Liberty view against the netlist
with its parasitics at every port.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - View
     - Contents
     - File
   * - GDS
     - full layout, streamed with the platform's layer map
     - ``build/sgs/final.gds``
   * - abstract LEF
     - outline, pins, keep-out and blockages of the occupied layers
     - ``sgs.lef``
   * - Liberty at SS, TT and FF
     - port timing, each corner written in a session of its own, clocks undriven
     - ``sgs_ss.lib``, ``sgs_tt.lib``, ``sgs_ff.lib`` and the early models ``sgs_ss_min.lib``,
       ``sgs_tt_min.lib``, ``sgs_ff_min.lib``
   * - netlist
     - final netlist, without taps and fillers
     - ``sgs.v``
   * - SPEF
     - extracted parasitics, one set for every corner, since the kit has one set of extraction
       rules
     - ``sgs_ss.spef``, ``sgs_tt.spef``, ``sgs_ff.spef``
   * - SDC
     - constraints for ``func`` and ``shift``
     - ``constraints/``
   * - pin-order file
     - order, offset and layer of every pin on each edge
     - ``sgs.pins``
   * - ring register map
     - :doc:`ring_registers`
     - in this specification

Each corner has two Liberty files of the one cell ``sgs``. The model (``sgs_ss.lib``) holds the
longest delay of each output arc, for setup; the early model (``sgs_ss_min.lib``) holds the
shortest, for hold, and is read with ``read_liberty -min``. Their setup and hold checks at the
inputs are the same. A timer that reads the model alone takes the longest delay for hold too, and
then sees an output change later than it can: ``pt_tready``, which the intake forms from several
registers, by 192.8 ps at SS on r23. The arcs from ``rst_n`` keep the longest delay in both files,
since the block's SDC times no hold from the reset ports.
