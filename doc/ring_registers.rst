Ring registers
==============

The configuration registers are 32 bits wide and sit in the ring domain, where ``ring_rst_n``
resets them. They are reached by ring frames with a hop count of 0, as described in
:doc:`interface`. Unlisted addresses read 0 and ignore writes. Unlisted bits of a register read 0
and ignore writes, and so do writes to read-only registers. A write is answered like a read, with
the response bit set and the data unchanged.


Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 9 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5347_530L
     - [31:8] 0x534753, [7:4] version 0, [3:0] ``LANES`` (0x5347_5304 at 4 lanes)
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] enable, which allows point acceptance
   * - 0x02
     - ``BRICK_BASE_LO``
     - RW
     - 0
     - [31:10] base[31:10], [9:0] read 0. Writes are staged, and reads return the committed base
   * - 0x03
     - ``BRICK_BASE_HI``
     - RW
     - 0
     - [7:0] base[39:32]. A write commits the whole base
   * - 0x04
     - ``STATUS``
     - RW1C
     - 0
     - [0] STRAY, [1] RERR, [2] LOAD, [3] GROUP
   * - 0x05
     - ``POINTS``
     - RO
     - 0
     - points accepted on ``pt_``
   * - 0x06
     - ``HITS``
     - RO
     - 0
     - points whose first lookup hit
   * - 0x07
     - ``MISSES``
     - RO
     - 0
     - points whose first lookup missed
   * - 0x08
     - ``FILLS``
     - RO
     - 0
     - read requests sent (AR handshakes on ``fill_``)


Brick base
----------

The base is 40 bits and aligned to 1 KB, because bits [9:0] of ``BRICK_BASE_LO`` are not
writable. With 1 KB bursts at 1 KB alignment no read crosses a 4 KB boundary.

A write of ``BRICK_BASE_LO`` only stages its word. A write of ``BRICK_BASE_HI`` commits the staged
low word together with its own, so the committed base changes in one step. The staged word is
kept after a commit, and a later write of ``BRICK_BASE_HI`` alone reuses it. Reads of either word
return the committed base.

The committed base and ``CTRL.enable`` cross to the main domain together. The main copy follows a
change within 4 ``ring_clk`` and 8 ``clk`` cycles. The main domain does not use the copy directly.
It takes the base in use from it only when it takes a frame-start header, when every point has
drained and every cache way is invalidated. A base written in mid-frame therefore applies from the
next frame. A ring reset alone clears ``CTRL``, the committed base and the staged word, while the
base in use stays until the next frame start. The SoC must write the base and enable again after a
ring reset.


Status
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bit
     - Name
     - Event
   * - 0
     - STRAY
     - a fill beat whose RID has no open read (accepted and dropped)
   * - 1
     - RERR
     - a fill beat with RRESP other than OKAY, or RLAST on a beat other than the 32nd or missing
       on the 32nd
   * - 2
     - LOAD
     - an index-load error
   * - 3
     - GROUP
     - a result left with its error flag set because of its point count or its tags (a read
       error alone does not set it)

The bits are sticky and are cleared by writing 1. Every event is detected in the main domain and
held there as a level request until the ring domain acknowledges it. The bit is set on the rising
request. Events of one kind that arrive while a request is waiting merge into it, so the bit
records that the event happened, not how often. An event and a clear of the same bit in one
``ring_clk`` cycle leave the bit set. A bit reads set within 8 ``ring_clk`` and 16 ``clk`` cycles
of its event.

A main reset alone drops any waiting request and sets no bit. An event in flight at a ring reset
may set its bit once after the reset.


Counters
--------

The counters count in the main domain, are cleared by ``rst_n`` and wrap at 2^32. The ring registers
hold snapshots of them. A read returns a value that the counter held at some time in the 8
``ring_clk`` cycles and 16 ``clk`` cycles before the read is served, and never a mix of two values.
While ``rst_n`` is low, and until one snapshot window after it rises, a read may also return a value
from the window before ``rst_n`` fell. Once the block is idle, ``HITS`` + ``MISSES`` equals
``POINTS``. A replay is not counted again.

A ring reset alone clears the snapshots but not the counters. The first snapshot request after
the reset is acknowledged without a copy, because its value may be older than the window. The next
snapshot is copied at the eighth ``ring_clk`` edge after ``ring_rst_n`` rises, or at the ninth when
the rise comes too close to an edge for the reset synchronizer. Reads served before the copy return
0, and later reads return running values. A main reset alone restarts the
counters from 0.
