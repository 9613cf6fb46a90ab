Specification
=============

The sampler ``sgs`` serves the deformable attention of the occupancy head. It takes sampling
points, finds the 4 x 4 x 4 voxel brick that holds each corner of a point through a two-level
sparse index, reads the eight corners from a brick cache, interpolates 16 INT8 channels
trilinearly, weights each sample and sums the four points of a head. It is hardened in ASAP7 as
one flat hard macro, closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with hold also checked
at FF. The SoC places eight instances in an abutted east-west row.

The ports are specified in :doc:`interface` and the configuration registers in
:doc:`ring_registers`.


Operation
---------

Before points are sent, the ring sets ``BRICK_BASE`` and ``CTRL.enable``, and a frame load on
the index bus writes the directory and the leaf pages. Each accepted point is looked up in the
index, and its bricks are compared with the cache tags. A point whose bricks are all present
reads its eight corners in one cycle and goes to the interpolation lanes. A point that misses
waits in the miss queue while later hits go ahead, and its bricks are fetched on the fill port.
The weighted samples of a head group are summed, and the result leaves on the result stream
once the group is complete.

The lane count ``LANES`` (channels a cycle) is the one parameter. It is 2, 4 or 8, planned at 4
and fixed after the first synthesis (see `Budgets`_).


Data formats
------------

Points
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Format
   * - [15:0]
     - x
     - signed, 8 fraction bits, in voxels
   * - [31:16]
     - y
     - signed, 8 fraction bits
   * - [47:32]
     - z
     - signed, 8 fraction bits
   * - [55:48]
     - weight
     - unsigned, 8 fraction bits (255 is 255/256)
   * - [57:56]
     - head
     - tag
   * - [63:58]
     - query
     - tag

The corner origin is x0 = floor(x), which is the signed value of x[15:8], and fx = x[7:0] is
the fraction (likewise y and z). The eight corners are (x0 + i, y0 + j, z0 + k) for i, j and k
in {0, 1}. Corner p = 4k + 2j + i.

Grid and index
~~~~~~~~~~~~~~

The grid spans voxels 0 <= x < 128, 0 <= y < 128 and 0 <= z < 64. A brick is 4 x 4 x 4 voxels of
16 signed INT8 channels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - brick coordinates
     - bx = x[6:2], by = y[6:2], bz = z[5:2]
   * - local voxel
     - lx = x[1:0], ly = y[1:0], lz = z[1:0]
   * - coarse cell
     - cx = bx[4:3], cy = by[4:3], cz = bz[3:2]
   * - directory index
     - d = {cz, cy, cx}, 64 entries
   * - directory entry
     - 4 bits {valid, page[2:0]}
   * - leaf page
     - 8 x 8 x 4 bricks of one coarse cell, local brick (bx[2:0], by[2:0], bz[1:0])
   * - leaf word address
     - L = {page[2:0], bz[1:0], by[2:0], bx[2]}, 512 words
   * - leaf cell
     - cell bx[1:0] of the word, bits [16 bx[1:0] + 15 : 16 bx[1:0]]
   * - cell value
     - 16-bit brick number, or 0xFFFF for an empty cell

A corner reads as zero when it lies outside the grid, when its directory entry is invalid, or
when its cell is empty.

Bricks in memory and fill beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Brick n lies at ``BRICK_BASE`` + 1024 n, modulo 2^40. Channel c of local voxel (lx, ly, lz) is
byte 16 (16 lz + 4 ly + lx) + c of the brick. A fill is one INCR burst of 32 beats of 32 bytes
(ARLEN 31, ARSIZE 5), and byte j of a beat is ``fill_rdata[8j+7:8j]``. Beat b therefore carries
two voxels of one row, which differ only in x parity.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Beat b
     - ``fill_rdata[127:0]``
     - ``fill_rdata[255:128]``
   * - voxel
     - lx = 2 b[0], ly = b[2:1], lz = b[4:3]
     - lx = 2 b[0] + 1, same ly and lz
   * - brick SRAM
     - ``brick_ram[{b[3], b[1], 0}]``
     - ``brick_ram[{b[3], b[1], 1}]``
   * - SRAM address
     - {slot, b[4], b[2], b[0]}
     - {slot, b[4], b[2], b[0]}

Channel c of a voxel is bits [8c+7:8c] of its SRAM word. Every beat writes one word in each
macro of one facing pair.

Arithmetic
~~~~~~~~~~

Each channel is computed alone. The corner value v[i][j][k] is the signed INT8 channel of corner
(x0 + i, y0 + j, z0 + k), or zero. A lerp of a and b, which carry F fraction bits, by a fraction f
of 8 bits is computed exactly as a 256 + (b - a) f, with F + 8 fraction bits, and is then rounded
half-to-even to 4 fraction bits.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Step
     - Operation
     - Exact result
     - Rounding
   * - x level
     - p[j][k] = lerp(v[0][j][k], v[1][j][k], fx)
     - 8 fraction bits
     - half-to-even, drop 4 bits
   * - y level
     - q[k] = lerp(p[0][k], p[1][k], fy)
     - 12 fraction bits
     - half-to-even, drop 8 bits
   * - z level
     - s = lerp(q[0], q[1], fz)
     - 12 fraction bits
     - half-to-even, drop 8 bits
   * - weight
     - ws = s x weight
     - 12 fraction bits
     - none
   * - group sum
     - S = sum of ws, 22-bit signed, wraps modulo 2^22
     - 12 fraction bits
     - none
   * - result
     - S / 16
     - 8 fraction bits
     - half-to-even, drop 4 bits, then saturate to INT16

Half-to-even on n dropped bits takes q = floor(v / 2^n) and r = v - q 2^n, and rounds up when
r is more than half, or when r is exactly half and q is odd. The rule applies unchanged to
negative values.

Each lerp stays within [-2048, 2032] (units of 1/16), so ws lies in [-522,240, 518,160] and the
sum of four points in [-2,088,960, 2,072,640]. A group of four points therefore never wraps.
Longer groups can wrap, and because the sum is taken modulo 2^22 the result still does not
depend on the order of the points. Before saturation a four-point result lies within
+/-130,560.

Results
~~~~~~~

``res_tdata`` holds channel c in [16c+15:16c] as INT16 with 8 fraction bits. ``res_tuser``
holds the head in [1:0], the query in [7:2] and the error flag in [8]. Head and query are those
of the group's first point. The error flag is set when the group had other than four points, when
a point's head or query differed from the first point's, or when a point read a cache way whose
fill had a beat with RRESP other than OKAY.

A group opens with the first point after a ``pt_tlast`` point, or after reset, and closes on a
point with ``pt_tlast``.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 58 17

   * - Unit
     - Function
     - Planned cells
   * - index walker
     - brick coordinates of every touched brick, directory in 64 x 4 flops, one read of each
       leaf SRAM a cycle, replays
     - 3,000
   * - brick cache
     - tags (32 x 16 bits), way states, tree pseudo-LRU, one tag compare in each of
       the 8 sets
     - 4,000
   * - miss queue and fill
     - 8 entries, 8-entry fill table whose index is the ARID, AXI read, beat counter per ID
     - 4,000
   * - corner buffers
     - two 1,024-bit buffers, each filled in one cycle and read ``LANES`` channels a cycle
     - 5,500
   * - interpolation lanes
     - ``LANES`` lanes of 7 lerps and a weight multiply
     - 12,000
   * - accumulators and output
     - 8 group accumulators of 16 x 22 bits, rounding, saturation, output register
     - 9,000
   * - pass-through and ring
     - index registers at both edges, ring node and registers, crossings
     - 2,500

The eight corners of a point have eight different parities {z[0], y[0], x[0]}, and each brick
SRAM holds exactly one parity. Every macro is addressed with the slot of the brick that holds its
own corner, so all corners of a point are read in one cycle, even when the point straddles brick
faces. The leaf pages are spread over the two leaf SRAMs by by[0] xor bz[0], and a leaf word holds
four cells adjacent in x. The bricks of any point therefore need at most four reads of each leaf
SRAM. Every brick number is compared in its own set as it arrives.

The lanes take ``LANES`` channels a cycle from one corner buffer while the other is filled. The
selected channels are registered beside the lanes, and every lerp level has a multiply stage and
an add-and-round stage.


Pipeline and hit window
-----------------------

Edges are counted from the edge that accepts the point on ``pt_``, which is edge 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - One-brick hit
   * - 0
     - point accepted
   * - 1
     - directory entry and leaf address
   * - 2
     - brick number from the leaf SRAM
   * - 3
     - brick number held for a second walker cycle
   * - 4
     - hit and way from the tag compare
   * - 5
     - brick SRAM address
   * - 6
     - corners in a corner buffer

A point that needs one read of each leaf SRAM is held in the walker for a second cycle, so it has
the timing of a point with two reads. A point that touches eight bricks, with four leaf reads on one
macro, has its last brick number at edge 5, its last tag compare at edge 6, the SRAM address at
edge 7 and its corners in a buffer at edge 8.

At 8 lanes every point is compared five cycles after it reaches the walker, so every hit has the
timing of an eight-brick point above and its corners in a buffer at edge 8. The reason is given
under Throughput.

The hit window is 9 edges. A point that hits, meaning that every brick it touches is valid at its
first tag compare, must have its corners in a corner buffer no later than edge 9, unless a fill
wrote the brick SRAMs in between. One repeater stage may be added where placement needs it, and
no more. The RTL carries an assertion of the window. Acceptance is held off whenever a point
accepted in that cycle could miss the window for a reason other than a fill write, for example
while a replay holds the walker or both corner buffers are committed.

A point takes 16 / ``LANES`` lane cycles and two or four walker cycles, or one to four at 8 lanes.


Cache protocol
--------------

The protocol has two Murphi models, one of its messages and one of the pipeline from the walker
to the SRAM read. What they check and what they leave out is described in
:doc:`protocol_models`.

1. The set of a brick is the parity {bz[0], by[0], bx[0]} of its global brick coordinates, and
   the tag is its 16-bit brick number. The bricks of one point fall in different sets.
2. A way is invalid, pending or valid, and has an error bit. A way is locked while some
   miss-queue entry holds it. Tag compares of two points are at least two cycles apart, so no
   victim can be chosen between a hit's compare and its SRAM read, and a hit takes no lock. A
   victim is chosen only among unlocked ways that are not pending, the first invalid way before
   any valid one, and among valid ways by the set's tree pseudo-LRU.
3. A point that enters the walker reserves a miss-queue entry and returns it on a hit, so the
   tag compare never stalls for lack of an entry. A point misses when any of its bricks is not
   valid.
4. Allocation happens only at the tag compare, against the tags of that cycle, and is all or
   nothing. If every missing brick's set has an unlocked way, and rule 11 holds, the entry locks
   all its ways (hits, pending ways and victims), and each victim turns pending and starts a
   fill. Otherwise the entry holds nothing, and once another entry leaves the miss queue or a
   retry allocates, it goes through the walker and the tag compare again as a new lookup. While
   the oldest entry waits, no younger point allocates, and hits go ahead.
5. A fill completes with the write of its last beat and marks the way valid. A tag compare in the
   completion cycle sees the way as valid.
6. An entry replays as soon as every way that it holds is valid. This condition is tested in
   every cycle rather than signalled as an event, so no wake-up can be lost. The replay goes
   through the walker, hits, and releases its locks as its SRAM read starts.
7. Fill writes have priority at the brick SRAMs. A read waits for the next free cycle.
8. Read data may interleave between IDs. A beat whose ID has no open fill is accepted, dropped
   and recorded in ``STATUS.STRAY``. Because ``rst_n`` is also the fill port's ARESETn, the NoC
   side of the port is reset with the main domain and no read outlives a reset.
9. A beat with RRESP other than OKAY is written as zeros and sets the way's error bit. Every
   result that reads such a way carries the error flag until the next frame-start invalidation.
   A new fill of the way clears its error bit.
10. A frame-start header waits until no point is in the walker, cache, miss queue or fill path.
    It then invalidates every way, clears the error bits and takes the base in use from the main
    copy of ``BRICK_BASE``. Points wait until the frame-end word. A group that spans a frame load
    sums each point as it was sampled.
11. Allocation also needs a free fill-table entry for every victim. An entry whose victims
    outnumber the free fill-table entries holds nothing and retries as in rule 4, because one
    point that touches eight bricks can need eight fills.

Results leave in completion order, so their order across groups is free. The sum of a group does
not depend on the order of its points.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 36 28

   * - Instances
     - Macro
     - Contents
     - Address
   * - ``brick_ram[0..7]``
     - ``fakeram_256x128``
     - voxels of corner parity p = {z[0], y[0], x[0]}, 16 channels a word
     - {slot[4:0], z[1], y[1], x[1]}, slot = {set[2:0], way[1:0]}
   * - ``leaf_ram[0..1]``
     - ``fakeram_256x64``
     - leaf words with by[0] xor bz[0] = k, four cells a word
     - {page[2:0], bz[1:0], by[2:1], bx[2]}

The loader writes leaf word L to ``leaf_ram[L[1] ^ L[4]]`` at address {L[8:4], L[3:2], L[0]}.
Every macro sits behind a wrapper (``sgs_brick_ram``, ``sgs_leaf_ram``).

The macros have a typical view only, so timing derates them by 10%, and every figure that rests
on them is an estimate. After the derate their clock-to-output is 240 ps and their setup 55 ps.
Their model drives X after a cycle without chip enable, so read data is taken in the cycle after
the read.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 943 ps
     - 10 ns
     - main domain, fill port, index bus, point and result streams
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node and registers

The two clocks are unrelated. Setup uncertainty is 28 ps and hold uncertainty 8 ps, with 5% OCV
on cells and nets. Every path between the domains, and every path from an asynchronous reset pin,
is bounded by a maximum delay of 943 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Method
   * - ``CTRL.enable`` and ``BRICK_BASE``
     - ring to main
     - one bundle through a qualified crossing, sent again in a loop all the time
   * - ``STATUS`` events
     - main to ring
     - a level request per event kind, held until acknowledged, with repeats merged
   * - counters
     - main to ring
     - qualified snapshots
   * - resets
     - pin to own domain
     - two-flop synchronizer

``STATUS`` is set only on a rising request, never on a falling one, so a main reset that drops a
request sets no bit. A request raised after a main reset waits until the ring domain's acknowledge
of any earlier request has fallen, so an event after the reset is not lost.


Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is synchronized into its own
domain by two flops and drives synchronous resets, since no ASAP7 scan flop has an asynchronous
reset. Either reset may be asserted at any time, alone or with the other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` (main domain)
     - ``ring_rst_n`` (ring domain)
   * - minimum length
     - 8 ``clk`` cycles
     - 4 ``ring_clk`` cycles
   * - clears
     - walker, cache (every way invalid), miss queue, fill table, corner buffers, lanes,
       accumulators (open groups are lost), counters, directory (every entry invalid), index
       loader (idle), index pass-through registers (words inside are lost), main copies of
       enable and base
     - ring node (frames inside are lost), ``CTRL`` (enable 0), ``BRICK_BASE`` and its staged
       low word (0), ``STATUS`` (0), counter snapshots
   * - keeps
     - leaf SRAM contents, brick SRAM contents (unused until refilled), ring registers
     - main domain, base in use, main counters
   * - ports during reset
     - ``fill_arvalid`` and ``fill_rready`` low, forced by ``rst_n`` itself. ``pt_tready``,
       ``res_tvalid``, ``idxw_ready`` and ``idxe_valid`` low from the second ``clk`` edge after
       ``rst_n`` falls, forced by a register. All are held low until the internal reset has
       released. Ring ports are unaffected.
     - ``ringe_valid`` low from the third ``ring_clk`` edge after the pin falls, ``ringw_``
       frames ignored. Main ports are unaffected.
   * - after release
     - ``idxw_ready`` rises within 4 ``clk`` cycles, and ``pt_tready`` rises once the main copy of
       enable reads 1 and no frame load is pending
     - every frame from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises is taken

The minimum lengths cover the two synchronizer stages and leave several edges of internal reset
for the synchronous resets and the clock-gated banks, whose enables are held high during reset.
``rst_n`` is also the fill port's ARESETn, so reads that were outstanding end with the reset on
both sides of the port.

At power-up the ring domain's state is unknown until its own reset has acted, and the main copy of
enable and base is taken from it. ``rst_n`` must therefore stay low at power-up until
``ring_rst_n`` has been low for at least its minimum length. Later resets of either domain may come
alone and in any order.

Enable and base after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main domain keeps a copy of ``CTRL.enable`` and of the committed ``BRICK_BASE``. The crossing
runs all the time, so after a reset of either domain alone the copy converges to the ring
registers within 4 ``ring_clk`` and 8 ``clk`` cycles, and ``pt_tready`` stays low until it has.
The 4 ``ring_clk`` and 8 ``clk`` cycles count from the release of the reset. While ``ring_rst_n``
is low, the main copies keep their values and points are still accepted.
After a ring reset alone the copy converges to enable 0 and base 0, so point acceptance stops and
points already accepted complete. The base in use is taken only at a frame start (rule 10), so it
stays unchanged until the next frame-start header. After a main reset alone the directory is
invalid and no brick is fetched before the next frame load, which takes the base afresh.

A reset of one domain never stalls the other domain's pass-through.


Scan and clock gating
---------------------

Every flop is scanned. There are eight chains. Chains 0 to 6 hold the main domain and chain 7
the ring domain, and no chain ends on the first stage of a synchronizer. In ``shift`` both clocks
run at 10 ns and ``scan_en`` is 1 by case analysis. In ``func`` it is 0. The scan ports are
declared in the RTL, and ``scan_out`` is tied low until scan insertion.

The large register banks (corner buffers, accumulators, lane stages, tags, directory, miss
queue) are clock-gated through the ``sgs_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``,
whose test enable is ``scan_en``.


Floorplan
---------

Outline
~~~~~~~

The macros occupy 12,640 um2 (eight 16.72 x 84.0 um brick SRAMs and two 16.72 x 42.0 um leaf
SRAMs). With about 8,000 um2 of synthesized cells and 54% utilization (cells and macros over the
core), the core is about 20,640 / 0.54 = 38,200 um2. At an aspect of 1.6:1 that is about
247 x 155 um. The outline is derived again from the first synthesis and fixed at RTL freeze.

Die size: (set from the first synthesis).

Placement
~~~~~~~~~

- The eight brick SRAMs stand in one row along the north edge, top edges on the core edge, as
  four facing pairs with a pin channel between the two macros of a pair. The pins of these
  macros lie on one side, so one macro of each pair is mirrored. A pair holds the two x parities
  of one (y, z) parity, so every fill beat writes exactly one pair. The row of macros alone is
  133.8 um wide.
- The corner buffers lie in a band under the row and in the pin channels, where the read data
  leaves the macros at their lower pins.
- The two leaf SRAMs are stacked east of the row, 84 um together like one brick SRAM, with pins
  facing east. The tags, tag compare, miss queue and fill control lie between them and the east
  edge, against the keep-out.
- The lanes and accumulators fill the middle band, and the output register lies along the south
  edge under the ``res_`` pins.
- The index registers stand at the west and east pins, with the ring node and its registers
  beside them.
- A 15 x 15 um keep-out at the north-east corner of the die blocks placement and routing on M1
  to M4.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - south
     - ``pt_`` in the east half, ``res_`` in the west half, clocks and resets in the middle,
       scan ports
   * - north
     - ``fill_``
   * - west
     - ``idxw_``, ``ringw_``
   * - east
     - ``idxe_``, ``ringe_``

Every east pin has its west partner at the same offset and on the same layer, within one track,
so that one instance's ``idxe_`` and ``ringe_`` land on the next instance's ``idxw_`` and
``ringw_``. The pass-through pins stay below the top 15 um of both edges, clear of the keep-out.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid uses the cell rails and straps on M8 and M9, with stacked vias to
the rails and to the macros' M4 supply pins. Each M1 rail is doubled by an M2 rail of the same
width on the M2 track that the platform lays on the row edge, joined to it by a V1 cut every
0.54 um, and the stacks begin on the M2 rail. These rails are the only supply shapes below M8
apart from the stacks' pads, and they take one of the seven M2 tracks of a row. M8 runs parallel
to the rails, so the rails are fed only where M9 crosses them, and the M9 pitch sets the rail
drop. A rail fed at both ends over a length L drops j s r L^2 / 8, where s is the 0.54 um strip
that one rail supplies and r is about 70 ohm/um for an M1 rail alone and 28 ohm/um with its M2
rail. At L = 35 um, half of the 3% budget (9.5 mV of 18.9 mV) holds a logic
density of about 1.0 mW per 1,000 um2 on average. Placement clusters the repair buffers beside the
leaf SRAMs' pins and in the channels between the brick SRAMs, where the density is several times
that average, and a grid of M9 pairs 17 um apart with two-cut stacks dropped 4.4% on VDD and 5.0%
on VSS in OpenROAD's static analysis of the placed block (runs/r05). The M9 pairs therefore stand
at most 10.5 um apart, with at least one pair over every channel, and the stacks are four cuts
wide. Neighbouring pairs face each other with the same net (VDD VSS, VSS VDD), and each M8 strap
runs only between two facing M9 straps of its own net, because pdngen does not stack a rail's vias
through an M8 strap of the other net.

The rails of a 12 um pin channel between two brick SRAM columns end at the macros, so they meet
only the straps over the channel. With one pair in its middle, sign-off's static analysis of the
routed block put every point over 3% in these channels, at rail ends up to 7.5 um from their stack
and beside clock buffers (3.2% on VDD and 3.9% on VSS, runs/r07). Each such channel therefore holds
two pairs in the same order (VDD VSS VDD VSS or its mirror), whose straps stand 2.7 um apart, the
least that keeps M9's 1 um spacing beside a long edge (M9.S.8): each rail is fed at two points per
net, no point of it lies more than 4.7 um from a stack of its net, and two stacks share its
current. The two pairs are one stripe definition with a 5.4 um pitch: as two definitions, pdngen
dropped the first strap of the second pair without a message, each channel kept three straps, and
the rails of one net were fed from one side only, 8 um from their far end, where sign-off's static
analysis of r08 read 3.8% on VDD and 5.9% on VSS (runs/r08).

Two abutted brick SRAMs form one column for the spacing of the pairs. Spaced per macro, the
first pair of the second macro stood 3.6 um from a strap of its own net in the first, pdngen
dropped that strap without a message, and one net of every double column had 16.7 um between
straps. On r20 the VSS drop peaked at 6.39% in such a gap, on one rail under five BUFx24 leaves
of the quad tree (22 uW each) that stood within 4.2 um of each other (runs/r20). Beside the
restored straps, the M2 rails and the spacing of the tree's buffers (no two of them within 4 um
along and 0.5 um across, so that they sit on different rails) were made for that case. With the
grid rebuilt on r20's placement and sign-off's r20 instance powers, OpenROAD's static analysis
read 4.9% on VSS with the restored straps alone and 2.2% with the M2 rails as well, and sign-off
read 1.32% on VDD and 1.19% on VSS on the routed r22 (runs/r22).
With the stacks on M2, every rail V1 cut lies inside a continuous M2 rail and keeps its end caps,
which the short M2 pads of stacks on M1 did not (V1.S.3, runs/r07).

The block's supply pins are its M9 straps, which stand clear of the west and east edges (3.2 um
and 4.2 um) so that abutted copies keep M9 spacing.

Clock tree
~~~~~~~~~~

Both clocks enter at the middle of the south edge. The main tree must reach the brick SRAMs'
clock pins, which lie on the north core edge about 155 um away, within 350 ps, so its trunk runs
on M5 to M7. Insertion delay is at most 350 ps and skew at most 80 ps at every register and macro
clock pin. Timing holds every register on a port path within 47 ps (5% of the period) of the mean
arrival of all sinks, so the port registers of all four edges are balanced as one group within
40 ps of that mean.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - period, uncertainty, derate
     - 943 ps, 28 ps setup, 8 ps hold, 5% OCV on cells and nets, 10% on the SRAMs
   * - internal part of a port path
     - 490 ps south, 395 ps north, 330 ps west and east, 4 ns ring
   * - hit window
     - 6 edges for one brick and 8 for eight, with 9 allowed
   * - main clock tree
     - insertion at most 350 ps, skew at most 80 ps, port registers within 40 ps of the mean
   * - cells
     - about 50,000 placed, under the locked ceiling of 100,000
   * - throughput
     - 64 cycles a query at 4 lanes, judged on ``query_cycles * lanes / 4``
   * - macro power
     - 18.4 mW, with the logic's power from the workload's activity
   * - static IR drop
     - 3% per rail at SS
   * - threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted

Port budgets
~~~~~~~~~~~~

The part of a port path inside the block is the period less the outside delay and the setup
uncertainty. South ports have 943 - 425 - 28 = 490 ps, and north ports 943 - 520 - 28 = 395 ps.

The west and east ports face another copy of this block. Their outside delay of 330 ps is
therefore also the most that each copy may use inside, and an abutted pair needs
330 + 330 + 28 = 688 ps, which is less than 943 ps. A copy timed alone against 330 ps outside
could use 585 ps inside and fail in the pair, so the SDC states 943 - 330 - 28 = 585 ps of outside
delay on every pass-through port, which leaves exactly 330 ps inside. A register stands at every
pass-through pin with no logic between, except the ``idxe_ready`` input, which reaches the output
register's enable through a few gates within the 330 ps. The ring is treated the same way with
4 ns inside each copy and 4 + 4 + 0.028 ns against its 10 ns period.

In ``shift``, every port other than the ring is held to 40% of its clock's period.

Power
~~~~~

The brick SRAMs are assumed at 2.0 mW each and the leaf SRAMs at 1.2 mW each, so the macros take
8 x 2.0 + 2 x 1.2 = 18.4 mW. The logic's share comes from the workload's activity.

Cells and lane count
~~~~~~~~~~~~~~~~~~~~

The units sum to 40,000 cells at 4 lanes. Buffers, the clock tree, timing repair and the hold
buffers on the SRAM inputs (about five on each of their 1,252 inputs) bring this to about 52,000
placed cells. Every lane adds about 3,000. ``LANES`` is set after the first synthesis to the value
whose placed count lies nearest 50,000.

Placed cells: (set from the first synthesis).

``LANES``: (set from the first synthesis).

Throughput
~~~~~~~~~~

A query is four heads of four points. A point takes 16 / ``LANES`` lane cycles, so at 4 lanes a
query takes 16 x 4 = 64 cycles.

At 2 and 4 lanes the walker holds a point for two cycles when it needs one or two reads of each
leaf SRAM and for four when it needs four, and it can take the next point as it finishes, so tag
compares are at least two cycles apart. At 8 lanes a point of one read takes one walker cycle,
and compares come at a fixed delay after arrival (below). A point needs four reads only when it straddles brick faces on all three
axes and its two x bricks lie in different leaf words, which is one point in 256 when points are
placed uniformly.

A corner buffer takes the SRAM read of a new point in the cycle in which the lanes release it.
The corners are written one edge after the read and the lanes can take the job in the next cycle,
so a buffer turns over in 16 / ``LANES`` + 2 cycles, and two buffers keep the lanes busy at 2, 4
and 8 lanes.

At 2 and 4 lanes no point needs more walker cycles than lane cycles, and the lanes set the rate.
At 8 lanes a job lasts two lane cycles, which is also the spacing of tag compares. The two corner
buffers then leave no slack, so every compare must come exactly two cycles after the one before.
A point with four reads reaches its compare two cycles later than a point with one or two, and
without a lead it would cost the lanes those two cycles. The walker therefore runs ahead at 8
lanes:

* Every point is compared five cycles after it arrives at the walker, one cycle after acceptance,
  which is the latest that the hit window allows. A finished point waits in the walker for its
  compare, two points at most.
* A point that arrives while the walker is busy waits in a one-point skid and enters the walker
  as soon as it is free, at most two cycles late.
* A grant must suit a point of four reads, which cannot wait, unless the point that it will
  admit is known. Because ``pt_tdata`` holds while ``pt_tvalid`` is high, the point offered in the
  grant cycle is that point. When the walker will still be busy on the point's arrival, a grant
  is given only if ``pt_tvalid`` is high and the offered point cannot need four reads of a leaf
  SRAM, which is the case unless x[11:8], y[9:8] and z[9:8] are all ones.

A point with four reads therefore keeps its place. The points behind it wait in the skid, and the
walker catches up on the next point of one read, which takes one walker cycle of the two between
arrivals. Only a point that can need four reads and is offered while the walker is still catching
up is held back, and only then do the lanes lose cycles.

The figure ``query_cycles`` is the number of cycles from the first to the last result of the
sustained run, divided by a quarter of the number of results after the first, and
``query_cycles * lanes / 4`` must not exceed 64.
