Interface
=========

The sampler has five interfaces on ``clk`` (point stream, result stream, fill read port, and the
index bus in and out), the configuration ring on ``ring_clk``, and the scan ports. A transfer on a
valid/ready interface happens at a rising edge of its clock on which valid and ready are both
high. Data formats and arithmetic are given in :doc:`specification`, and the ring registers in
:doc:`ring_registers`.


Ports
-----

Ports are listed in the order of the module header. Every port is one bit unless a width is
given. Widths and budgets hold for every value of ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 19 8 8 13 16 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - main clock
   * - ``ring_clk``
     - in
     - 1
     -
     - south, middle
     - ring clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, middle
     - main reset, active low, also ARESETn of the fill port
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south, middle
     - ring reset, active low
   * - ``pt_tvalid``
     - in
     - 1
     - ``clk``
     - south, east half
     - point stream
   * - ``pt_tready``
     - out
     - 1
     - ``clk``
     - south, east half
     -
   * - ``pt_tdata``
     - in
     - 64
     - ``clk``
     - south, east half
     - one point
   * - ``pt_tlast``
     - in
     - 1
     - ``clk``
     - south, east half
     - last point of a group
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - south, west half
     - result stream
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - south, west half
     -
   * - ``res_tdata``
     - out
     - 256
     - ``clk``
     - south, west half
     - 16 channels, INT16
   * - ``res_tuser``
     - out
     - 9
     - ``clk``
     - south, west half
     - head, query, error
   * - ``fill_arvalid``
     - out
     - 1
     - ``clk``
     - north
     - AXI4 read address
   * - ``fill_arready``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``fill_araddr``
     - out
     - 40
     - ``clk``
     - north
     -
   * - ``fill_arid``
     - out
     - 3
     - ``clk``
     - north
     -
   * - ``fill_arlen``
     - out
     - 8
     - ``clk``
     - north
     - always 31
   * - ``fill_arsize``
     - out
     - 3
     - ``clk``
     - north
     - always 5
   * - ``fill_arburst``
     - out
     - 2
     - ``clk``
     - north
     - always 1 (INCR)
   * - ``fill_rvalid``
     - in
     - 1
     - ``clk``
     - north
     - AXI4 read data
   * - ``fill_rready``
     - out
     - 1
     - ``clk``
     - north
     -
   * - ``fill_rdata``
     - in
     - 256
     - ``clk``
     - north
     -
   * - ``fill_rid``
     - in
     - 3
     - ``clk``
     - north
     -
   * - ``fill_rresp``
     - in
     - 2
     - ``clk``
     - north
     -
   * - ``fill_rlast``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``idxw_valid``
     - in
     - 1
     - ``clk``
     - west
     - index bus from the west neighbour
   * - ``idxw_ready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``idxw_data``
     - in
     - 64
     - ``clk``
     - west
     -
   * - ``idxw_last``
     - in
     - 1
     - ``clk``
     - west
     - frame-end word
   * - ``idxe_valid``
     - out
     - 1
     - ``clk``
     - east
     - index bus to the east neighbour
   * - ``idxe_ready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``idxe_data``
     - out
     - 64
     - ``clk``
     - east
     -
   * - ``idxe_last``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``ringw_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring frame in
   * - ``ringw_data``
     - in
     - 48
     - ``ring_clk``
     - west
     -
   * - ``ringe_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring frame out
   * - ``ringe_data``
     - out
     - 48
     - ``ring_clk``
     - east
     -
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - one bit a chain
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - tied low in the RTL, the end of a chain after scan insertion, not specified in functional mode

.. list-table:: Outside delays in ``func``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input and output delay
     - Left inside the block
   * - ``pt_``, ``res_``
     - 425 ps
     - 490 ps
   * - ``fill_``
     - 520 ps
     - 395 ps
   * - ``idxw_``, ``idxe_``
     - 330 ps
     - 330 ps
   * - ``ringw_``, ``ringe_``
     - 4 ns
     - 4 ns

The SDC states 585 ps on the west and east ports rather than 330 ps, so that each copy keeps to
330 ps inside and an abutted pair fits the period (see Port budgets in :doc:`specification`).

``fill_arvalid`` and ``fill_rready`` are forced low by ``rst_n`` itself, the fill port's ARESETn,
and stay low until the internal reset has released. The other valid and ready outputs of the main
domain (``pt_tready``, ``res_tvalid``, ``idxw_ready``, ``idxe_valid``) face partners on other
resets, so they change only at ``clk`` edges. They are low from the second ``clk`` edge after
``rst_n`` falls, the edge from which the internal reset acts, until it has released. ``ringe_valid``
comes from a register alone and is low from the third ``ring_clk`` edge after ``ring_rst_n`` falls
until the internal ring reset has released. A gate from the pin would give a path that no bound of
one ``clk`` period can cover against the ring port's 4 ns budget, and a ring frame is no handshake.
Data outputs carry no meaning while their valid is low.


Point stream
------------

``pt_`` is an AXI4-Stream slave without TKEEP, TSTRB, TID or TDEST. One transfer is one point.

``pt_tready`` does not depend on ``pt_tvalid`` in the same cycle. It is low:

- from the second ``clk`` edge after ``rst_n`` falls, and after the reset until the main copy of
  ``CTRL.enable`` reads 1
- while the main copy of ``CTRL.enable`` is 0
- from the cycle after the one in which a frame-start header reaches the head of the index input
  buffer, whether it waits or not, until the frame-end word has been taken or the load has failed
- when the next point would open a group and none of the eight accumulators is free
- when no miss-queue reservation is free
- when a point accepted in this cycle could miss the hit window for a reason other than a fill
  write
- at 8 lanes, while the walker is still busy with earlier points, unless ``pt_tvalid`` was high in
  the cycle before and the point offered then cannot need four reads of a leaf SRAM
  (:doc:`specification`, Throughput)

``pt_tready`` is high in at most one of any two successive cycles.

A group opens with the first point after a point with ``pt_tlast``, or after reset, and closes on
a point with ``pt_tlast``. A group of four points with equal head and query is a normal group.
Any other group is summed as received and its result carries the error flag.


Result stream
-------------

``res_`` is an AXI4-Stream master without TLAST. One transfer is the result of one group.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - ``res_tdata[16c+15:16c]``
     - channel c (0 to 15), INT16 with 8 fraction bits, rounded half-to-even and saturated
   * - ``res_tuser[1:0]``
     - head of the group's first point
   * - ``res_tuser[7:2]``
     - query of the group's first point
   * - ``res_tuser[8]``
     - error flag

The error flag is set when the group had other than four points, when a point's head or query
differed from the first point's, or when any point of the group read a cache way whose fill had a
beat with RRESP other than OKAY. A result leaves once its group is closed and all its points are
summed. Results leave in completion order, and their order across groups is free, even between two
groups with equal tags. While ``res_tready`` is low the result waits with ``res_tdata`` and
``res_tuser`` held, and accumulators fill until acceptance stops. A result in the output register
has released its accumulator, so nine groups can wait while ``res_tready`` is low.


Fill read port
--------------

``fill_`` is an AXI4 read master. ``rst_n`` is also its ARESETn, so the NoC side of the port is
reset whenever the main domain is.

Every read is one brick: ARADDR = ``BRICK_BASE`` + 1024 n modulo 2^40 for brick number n, with
ARLEN 31, ARSIZE 5 and ARBURST INCR. Because ``BRICK_BASE`` is aligned to 1 KB, no burst crosses
a 4 KB boundary. ARID is the index of the fill-table entry, 0 to 7. An ID is reused only after the
32nd beat of its previous read, so at most one read is open on each ID and at most eight in all.
The order of read requests across IDs is free.

``fill_rready`` is high whenever the main domain is out of reset. Each beat is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - RID has an open read, RRESP OKAY
     - written to the brick SRAM pair of its beat number
   * - RID has an open read, RRESP not OKAY
     - written as zeros, sets the way's error bit and ``STATUS.RERR``
   * - RID has no open read
     - accepted, dropped, sets ``STATUS.STRAY``. A read is open from the edge of its AR handshake
       to its 32nd beat, so a beat on its ID at that edge is taken as its first.
   * - RLAST on a beat other than the 32nd, or missing on the 32nd
     - written as for its RRESP, sets ``STATUS.RERR``

The beat counter of each ID, not RLAST, ends a read. The read completes with the write of its
32nd beat, which marks the way valid. Beats of different IDs may interleave in any pattern, down
to single beats, and beats of one ID arrive in address order as AXI4 requires.


Index bus
---------

The index bus carries the frame load of directory and leaf pages along the row. ``idxw_`` comes
from the west neighbour and ``idxe_`` goes to the east neighbour. Both are valid/ready interfaces
whose data and last bit are held while valid is high and ready is low.

Frame format
~~~~~~~~~~~~

A frame load is a sequence of 64-bit words:

1. a frame-start header
2. four directory words, w = 0 to 3
3. N leaf words, written to leaf addresses START to START + N - 1
4. a frame-end header, the only word with ``last`` set

.. list-table:: Header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:60]
     - opcode: 0x1 frame start, 0x2 frame end
   * - [59:41]
     - zero
   * - [40:32]
     - START, first leaf address
   * - [31:10]
     - zero
   * - [9:0]
     - N, number of leaf words, 0 to 512

The frame-end header repeats START and N of its frame-start header. Only the opcode is checked,
so the zero fields are ignored. Directory word w holds entries 16w to 16w + 15, entry d in bits
[4 (d mod 16) + 3 : 4 (d mod 16)] as {valid, page[2:0]}. A leaf word holds four 16-bit cells,
cell i in bits [16i + 15 : 16i].

Loading
~~~~~~~

The loader takes a frame-start header only when no point is in the walker, cache, miss queue or
fill path. Until then the header, and every word behind it, waits on ``idxw_``. When the header is
taken, every cache way is invalidated and the base in use is taken from the main copy of
``BRICK_BASE``. Directory and leaf words are written as they arrive. Leaf words outside START to
START + N - 1 keep their contents. A main reset clears the directory but not the leaf words.

A load fails on any of these words:

- in idle, a word that is not a frame-start header, including a frame-end header
- a frame-start header with ``last`` set, or with N > 512 or START + N > 512
- a word with ``last`` before the frame-end position
- at the frame-end position, a word that is not a frame-end header, lacks ``last``, or differs
  from the frame start in START or N.

A failed load sets ``STATUS.LOAD``, marks every directory entry invalid, and drops words through
the next word with ``last``. When the failing word itself has ``last``, dropping ends with it. A
header that fails starts no load, so the cache and the base in use are left as they were. Leaf
words written before the failure stay written. The word that fails is not written.

After a main reset in the middle of a load, the rest of that load reaches an idle loader and fails
at its first word, and the loader is aligned again after the next ``last``. A leaf word whose
top four bits happen to read 0x1 is taken as a frame-start header. That false load also fails, at
the next ``last`` at the latest, but the leaf words it wrote stay written, so the SoC reloads every
leaf word that the next frame uses.

Forwarding
~~~~~~~~~~

Every word received on ``idxw_`` is forwarded on ``idxe_`` once, unchanged and in order, whatever
the loader makes of it. ``idxw_ready`` comes straight from a register. A word waits from its
transfer on ``idxw_`` until the output register takes it. After an edge, ``idxw_ready`` is high when
no word waits apart from one transferred at that edge, or when one word waits and ``idxw_ready`` was
low before the edge. ``idxe_valid``, ``idxe_data`` and ``idxe_last`` come straight from the output
register, which is loaded when it is empty or ``idxe_ready`` is high. A word leaves the input buffer
when both the loader and the output register can take it, so a word passes one instance in no fewer
than two ``clk`` edges, and a waiting frame-start header also holds the words behind it in every
instance to the west. A main reset loses the words inside the instance. The instances to the east
then see a short load, which fails at its ``last``.


Configuration ring
------------------

The ring carries one 48-bit frame a ``ring_clk`` cycle at most, with no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:44]
     - hop count
   * - [43]
     - write
   * - [42]
     - response
   * - [41:40]
     - reserved, forwarded as received
   * - [39:32]
     - register address
   * - [31:0]
     - data

The node registers ``ringw_`` at the pin and drives ``ringe_`` from a register, so a frame taken
at edge t is presented on ``ringe_`` after edge t + 1. ``ringe_valid`` is low when the node has
nothing to send.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame received
     - Frame sent
   * - response 1
     - unchanged
   * - response 0, hop count not 0
     - hop count less one, otherwise unchanged
   * - response 0, hop count 0, read
     - response 1, data replaced by the register's value
   * - response 0, hop count 0, write
     - response 1, data unchanged, register written

A frame entering a row with hop count h is therefore served by the instance h places along it,
counting the first as 0.


Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - results of different groups
     - order is free (completion order), also for equal tags
   * - two points of one group finishing together
     - both are summed, in either order, with the same result
   * - tag compare in the cycle a fill completes
     - sees the way valid and hits
   * - a point that needs a brick already pending for another entry
     - misses, and once it allocates it locks the pending way and replays when the way is valid
   * - fill write and read at the same brick SRAM in one cycle
     - the write goes first, the read waits for the next free cycle, and the hit window does not
       apply
   * - beats of two IDs in successive cycles
     - each is written to its own way, in either order
   * - frame-start header while points are in flight
     - waits on ``idxw_`` with ``pt_tready`` low until the block is drained, then is taken
   * - ``CTRL.enable`` cleared while points are in flight
     - acceptance stops, points already accepted complete, and their results leave
   * - a group open during a frame load or an enable change
     - keeps its accumulator, and each point is summed as it was sampled
   * - ring write of ``BRICK_BASE_HI`` while a frame start takes the base
     - the frame start takes the whole old base or the whole new one, and which is free
   * - two error events of one kind in successive cycles
     - merge, the ``STATUS`` bit is set
   * - error events of different kinds in one cycle
     - each sets its own ``STATUS`` bit
   * - error event and a write-one-to-clear of the same bit in one ``ring_clk`` cycle
     - the bit stays set
   * - ring read of ``STATUS`` in the cycle an event sets a bit
     - returns the bit set or clear, and every later read returns it set until it is cleared
   * - counter read while the counter changes
     - returns a value the counter held within the snapshot window, never a mix of two values
   * - ring reset while a frame is inside the node
     - a frame taken at the first ``ring_clk`` edge after ``ring_rst_n`` falls may still leave,
       with its response. Later frames are lost, and the registers take their reset values in any
       case
   * - main reset with reads outstanding
     - the NoC side is reset with the block, and no beat from before the reset joins a new read
   * - index word or point presented in the first cycle after a reset ends
     - waits until its ready rises, and then transfers once
   * - frame-start header or points waiting while both resets end, ``rst_n`` released before
       ``ring_rst_n``
     - until 4 ``ring_clk`` and 8 ``clk`` cycles after ``ring_rst_n`` is released, the main
       copies of ``CTRL.enable`` and the base may still hold the values from before the ring
       reset. A frame start in that time takes the whole old base or the whole reset base (0),
       and which is free. Points are taken while the main copy of enable reads 1. Later frame
       starts take the base in the ring registers

To make sure that a frame start takes a new base, the SoC waits for the response of the
``BRICK_BASE_HI`` write and then 4 ``ring_clk`` and 8 ``clk`` cycles before it sends the
frame-start header.
