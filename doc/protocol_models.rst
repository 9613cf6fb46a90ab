Cache protocol models
=====================

The brick cache shares ways between points in flight, so its allocation, fill and replay
rules (specification, section "Cache protocol") are checked with two Murphi models before
the RTL is written. Both are explicit-state models built with ``rumur``. The message model
(``model/murphi/cache_messages.m``) treats every step of the protocol as an atomic event
that may happen in any order. The pipeline model (``model/murphi/cache_pipeline.m``)
advances the walker, tag compare and SRAM address stage together, one rule per clock cycle,
with the same tables.

Size
----

Both models use the smallest configuration in which requests collide.

======================  =======  ==========================================================
item                    value    reason
======================  =======  ==========================================================
sets                    2        all-or-nothing allocation needs a point that touches two sets
ways per set            2        a set can be fully locked by two holders
bricks per set          3        a third brick can then miss with no unlocked way
miss-queue entries      2        an oldest waiting entry and a younger one behind it
fill-table entries      2        a two-brick miss fills the table, so a victim can lack an ID
points                  3        two entries plus a hit that holds locks without an entry
beats per fill          2 / 1    message model / pipeline model
======================  =======  ==========================================================

A point touches one brick in either set or one in each, since the bricks of a point fall in
different sets. Points, bricks and fill IDs are scalarsets, so symmetric states are explored
once. Fields that have no meaning in a state (tag of an invalid way, bricks of an idle point,
a free fill entry) are undefined.

Message model
-------------

Each rule is one protocol event: a point is accepted and reserves an entry, a point is looked
up at tag compare, a held entry replays, a blocked entry retries, a point's SRAM read issues,
a read address is accepted, a read beat arrives (for an open ID or a stray one), a frame-start
header arrives, and a frame start is taken. Any event that meets a state that does not expect
it stops the run (for example a beat for a way that is not pending, a beat for a way owned by
another fill, a replay that misses, or a read of a way that does not hold its brick).

Pipeline model
--------------

One rule is one cycle. The stages are the walker (one point), tag compare (one point) and the
SRAM address stage (one point), behind them the miss queue and the fill table. The cycle takes
a read beat or none, a frame-start header or none, and a victim choice for each set, and then
applies the stated rules in this order:

#. The beat writes the SRAMs. A last beat marks its way valid.
#. Tag compare sees that completion (rule 5) and the lock counts as registered at the start
   of the cycle.
#. The read in the address stage issues unless a fill wrote in this cycle (rule 7), checks its
   data and releases its locks.
#. The walker passes its point on when tag compare frees.
#. The walker takes the oldest held entry whose ways are all valid, or the oldest blocked
   entry that has seen a lock release, and otherwise a new point.
#. A drained block takes a pending frame start.

Points are offered on the input by a separate rule and wait there until accepted, as on the
point stream.

The model has the walker of 2 and 4 lanes. At 8 lanes a finished point can wait in the walker
for its compare, two points at most, and an accepted point can wait in a skid ahead of it
(:doc:`specification`, Throughput). Both keep points in order and change no cache rule, but the
model does not contain them, so it does not cover the 8-lane walker.

Checks
------

=============  ==========================================================================
property       how it is checked
=============  ==========================================================================
ownership      Every lock count equals the number of points that hold the way. A victim
               is held by no point and is never pending. A pending way has exactly one
               fill entry, and every beat goes to the pending way that its entry owns.
data           At the SRAM read every way that the point uses is valid, carries the
               point's brick, holds a completed fill of that brick, and is locked.
order          A point that allocates has no older entry that missed and has not
               allocated.
deadlock       A frame-start header may arrive in any state and stops intake. A point
               that is never woken then leaves only rules that change nothing, which the
               verifier reports as a deadlock in its default mode.
=============  ==========================================================================

Each model also carries cover statements that must be reached, or the run fails. They show
that both situations of review case R1 occur and are handled:

* a retry finds valid a brick that was pending at its miss (the late allocation that, with
  an event wake-up, lost its replay),
* a brick that hit when its entry blocked is replaced while the entry holds nothing (the hit
  way taken as a victim before allocation),
* two fills outstanding (interleaved in the message model), a read waiting behind a fill
  write (pipeline model), and an entry blocked while the fill table is full.

Runs
----

``make model`` generates each verifier into ``build/model/``, compiles it with
``gcc -O2 -mcx16``, runs it with two threads under ``timeout 300`` and fails unless it
prints ``No error found``.

==============  ===========  ===========  ========
model           states       rules fired  time
==============  ===========  ===========  ========
messages        1,645,412    11,037,916   83 s
pipeline        3,300,258    11,064,110   150 s
==============  ===========  ===========  ========

The pipeline model first ran with
two beats per fill and a separate read-address handshake, which gave 6,839,661 states in
374 s. Both were taken out to bring it under five minutes (see below).

Protocol rules fixed by the models
----------------------------------

These rules were left open by the cache protocol as planned and are part of the
specification.

#. Tag compare allocates for a missing point only if, in that cycle, no older entry is
   waiting, every set with a missing brick has an unlocked way, and the fill table has a free
   entry for every victim. Otherwise the entry holds no lock and no way.
#. An entry is waiting from its first miss until it allocates or hits, including while its
   retry is in the walker or tag compare. Age is the order in which entries were reserved.
#. A missing brick whose tag matches a pending way locks that way and starts no fill, so a
   brick is never in two ways of a set.
#. A victim is any unlocked way, and the replacement order is free. A pending way is always
   locked by the entry that started its fill.
#. Tag compare uses way states after this cycle's last-beat write and lock counts from the
   start of the cycle. A lock released by this cycle's read is free in the next cycle.
#. A blocked entry may retry once a lock has been released after the cycle in which it
   blocked. A release in the cycle in which an entry blocks does not count, and no
   deadlock results at the checked size, because a fully locked set or a full fill table
   then always has another holder that releases later.
#. Replay is tested on the registered way states, so a held entry becomes eligible in the
   cycle after its last way turns valid. The walker takes the oldest eligible entry, replay
   or retry, ahead of a new point, and accepts a new point only when no entry is eligible and
   a reservation was free at the start of the cycle.
#. A replay must hit. It keeps its own locks without counting them again, returns its entry
   at tag compare and releases the locks as its read issues.
#. A hit that cannot enter the address stage, because the read there waits for a fill write,
   stays in tag compare and compares again in the next cycle. Its locks are taken in the
   cycle in which it moves on. A miss leaves tag compare in every case.
#. A fill entry is allocated at tag compare, but its ID is open only from the read-address
   handshake to its last beat. A beat for an ID that is free, or allocated and not yet
   issued, is a stray beat and writes nothing.
#. A beat with an error response does not end its fill. The fill runs to its last beat and
   the way turns valid with its error bit set, so the error bit changes no control decision.
#. A frame start is taken only when no point is accepted, no entry is in use and no fill
   entry is allocated. Every lock count is then zero.

Counterexamples and failing variants
------------------------------------

No counterexample was found against the rules above. While the models were written, the
only failures were faults of the models themselves (an entry's age computed after the entry
was counted, and a read of an undefined field), and not of the protocol.

To confirm that the checks can fail, each model was run on variants with one rule broken.
The variants are kept out of the repository.

===========  ===============================  ====================================  =====================
model        variant                          result                                trace
===========  ===============================  ====================================  =====================
messages     victim chosen ignoring locks     ``victim held by a point``            4 steps, 391 states
messages     lock release wakes no entry      ``deadlock``                          11 steps, 9,521 states
pipeline     no free fill entry required      ``no free fill entry for a victim``   6 steps, 2,904 states
pipeline     victim chosen ignoring locks     ``victim held by a point``            6 steps, 161 states
===========  ===============================  ====================================  =====================

Each trace becomes a testbench scenario:

* Victim of a locked way. Two points miss on different bricks of one set while the first
  fill is outstanding, and a third brick of that set follows. The test checks that no fill
  overwrites a way whose point has not read, and that every result uses its own brick.
* Lost wake-up. A point that needs two sets is blocked while the set's ways are locked, the
  holders complete, and a frame-start header follows. The test checks that the point
  completes and the header is taken.
* Fill table full. Single-brick misses keep fills outstanding until one entry is left, and a
  straddling point that needs more victims than free entries arrives. The test checks that it
  waits, that no two outstanding reads share an ARID, and that its result is correct.
* Review case R1. The bench run that saturates one set with older entries replays both R1
  situations: a younger miss on a pending way whose fill completes while the older entry
  waits, and a hit brick replaced while its entry holds nothing.

What the models leave out
-------------------------

Both models leave out the datapath, the leaf and directory reads (a point's brick numbers
are known on entry), multi-cycle walker passes, the hit-window hold on acceptance, the
pseudo-LRU order, resets, and the way's error bit (by rule 11 it changes no control
decision). The message model does not order events by cycle. The pipeline model uses
one-beat fills and opens a fill's ID at allocation without a separate read-address
handshake, so it leaves interleaved beats of two IDs, half-written ways and stray beats to
the message model. It offers no new point while a frame start is pending. The bounds hold only at the checked size, with eight entries, eight fill
IDs, eight sets and four ways covered by the testbench.


Where the RTL departs from the pipeline model
---------------------------------------------

The RTL of the brick cache differs from the pipeline model in five ways. Neither model was
changed to follow these points, so they rest on the testbench alone.

#. A hit that meets a fill write at the brick SRAMs does not stay in tag compare. It moves to
   the miss queue holding its valid ways and replays at once. The hit window is waived for such
   a point in any case.
#. Ways are locked by miss-queue entries alone, not by counts. Tag compares of two points are at
   least two cycles apart, so no victim can be chosen between a hit's compare and its read, and
   a hit takes no lock.
#. A waiting entry retries when an entry leaves the miss queue or a retry allocates, not on every
   lock release.
#. Hit and way are registered at tag compare and the allocation decision follows in the next
   cycle. No other allocation can happen in between, so the decision still sees the tags of the
   compare cycle.
#. Age is the order in which miss-queue entries are created, which equals the order of
   acceptance because the pipeline is in order.
