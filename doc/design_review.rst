Design review
=============

The architecture was reviewed before design work by working concrete cases through it. Every
fault below was shown with a failing case and was accepted, and its fix is part of
:doc:`specification`. Bench runs are named by their ``test`` argument. A test marked planned is
not written or not run yet.


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An entry misses a brick whose way is pending but waits behind an older entry. The fill
       completes, the entry then allocates, finds the brick valid, waits on nothing and is never
       woken, and the next frame start waits forever. In a second case a hit way is taken as a
       victim before the entry allocates, and its replay misses.
     - severe
     - Allocation only at the tag compare against that cycle's tags, all or nothing. An entry
       that cannot allocate holds nothing and retries as a new lookup. Replay is a condition
       tested every cycle (cache protocol rules 4 to 6).
     - ``model/murphi/cache_messages.m`` and ``cache_pipeline.m`` under ``make model``, both pass.
       ``test=set_pressure``, passes.
   * - R2
     - A hit at local voxel (3, 3, 3) touches eight bricks. At one brick a cycle its last corners
       reach a buffer at edge 12, past the 9-edge window.
     - severe
     - Each brick SRAM is addressed with the slot of the brick that holds its corner, and the
       leaf pages are spread over both leaf SRAMs. The worst hit lands at edge 8.
     - ``test=straddle`` (every straddle class, window asserted), passes
   * - R3
     - A stray beat sets a sticky bit in the main domain. A clear from the ring does not cross,
       and the next snapshot sets the bit again.
     - moderate
     - Sticky bits live in the ring domain, and every event crosses as a level request that is
       held until acknowledged.
     - ``test=errors``, passes
   * - R4
     - A fill sent between the writes of the two ``BRICK_BASE`` words, or after a ring reset
       has returned the copy to zero, fetches the wrong kilobyte with OKAY and no error flag.
     - severe
     - The main domain takes the base only at a frame start, drained and invalidated. A ring
       reset alone clears only enable and the ring registers.
     - ``test=base``, passes
   * - R5
     - Fill ID 0 has 22 beats left when ``rst_n`` is asserted alone. After the reset a new fill
       on ID 0 receives the old beats as its data.
     - severe
     - ``rst_n`` is also the fill port's ARESETn. Beats with no open read are dropped and
       recorded in ``STATUS``.
     - ``test=main_reset``, passes
   * - R6
     - An instance is reset at word 200 of a 512-word leaf burst. It and every instance east of
       it read data as headers, and hold ``pt_tready`` low through false loads.
     - severe
     - ``last`` marks the frame-end word. A load whose counts disagree, or that a reset cut,
       sets ``STATUS.LOAD``, and the loader drops words through the next ``last``.
     - ``test=resets``, passes
   * - R7
     - Two points of a group are accepted, the main domain is reset, and every later group is
       formed from the wrong four points.
     - severe
     - ``pt_tlast`` closes a group. A group of other than four points, or with differing tags,
       carries the error flag.
     - ``test=groups``, passes
   * - R8
     - One copy's east output uses the 585 ps its SDC allows and the next copy's west input
       another 585 ps, 1,198 ps in all against 943 ps, while each copy passes alone. The ring
       fails the same way against 10 ns.
     - severe
     - At most 330 ps inside the block on every pass-through path (4 ns on the ring), enforced
       by 585 ps of outside delay in the SDC, with a register at every pass-through pin.
     - ``make pair-timing``: the seam paths pass at SS, TT and FF with the Liberty views and
       flat with both netlists and their parasitics (runs, r07; again on r15 and r17, runs, r17); on
       r20 every path of the pair passes flat too, setup +3.0 ps at SS and hold +2.3 ps at FF (runs, r20),
       and on r23, setup +1.8 ps at SS and hold +2.8 ps at FF (runs, r23); with the early
       Liberty models of 600777a the views' index bus hold at SS reads 159.4 ps against 130.8 ps
       flat (runs, r23 early models); on r30 the pair passes flat with setup +5.4 ps at SS and hold
       +2.6 ps at FF, and neither copy's ``rst_n`` reaches the other (runs, r30); on r31, setup
       +5.1 ps at SS and hold +2.5 ps at FF, and again neither ``rst_n`` reaches the other copy
       (runs, r31)
   * - R9
     - At 943 ps less uncertainty, OCV, clock-to-output, setup, an 8:1 select and 120 um of wire,
       about 600 ps remain for a subtract, a 9 x 8 multiply, an add and rounding, which need
       about 700 ps.
     - moderate
     - The selected channels are registered beside the lanes, and every lerp level has a
       multiply stage and an add-and-round stage.
     - placed timing at SS with clock gates, OCV and uncertainty, +0.68 ps (runs, r02); routed and
       extracted with scan, -8.6 ps at SS on 14 endpoints, the worst from ``fill_arready`` (runs, r07)
   * - R10
     - Timing holds port registers within 47 ps of the mean arrival. A tree within the 80 ps skew
       with south port registers at 270 ps, north ones at 350 ps and a mean of 320 ps fails by
       3 ps.
     - severe
     - The port registers of all four edges are balanced as one group within 40 ps of the mean.
     - sign-off clocks check at every corner and ``make clock-check``: met on r15's routed block
       before its ECO, port registers within 27.8 ps of the mean at SS, 21.2 at TT and 18.3 at FF
       in sign-off and within 29.7 ps in ``make clock-check`` (runs, r15); met again after r15's
       first ECO pass, within 28.2 ps at SS, 21.7 at TT and 18.8 at FF (runs, r17); met with the
       quad tree after the ECO, within 34.2 ps at SS, 25.6 at TT and 32.0 at FF in sign-off and
       35.4 ps in ``make clock-check`` (runs, r20); met on r23, within 31.7 ps at SS, 24.7 at TT
       and 31.2 at FF in sign-off and 32.5 ps in ``make clock-check`` (runs, r23); met on r30,
       within 15.2 ps at SS, 17.1 at TT and 20.4 at FF in sign-off and 15.2 ps in ``make
       clock-check`` (runs, r30); met on r31, within 36.0 ps at SS, 23.8 at TT and 21.9 at FF in
       sign-off and 37.5 ps in ``make clock-check`` (runs, r31); missed before,
       up to 98.5 ps at SS (r07) and 73.3 ps (r11, stock tree)
   * - R11
     - At one brick a cycle, eight-brick points cost one extra cycle a query, so a goal of 65.5
       cycles matched neither the derived 65.0 nor the required 64 and would hide a bubble on one
       point in 32.
     - minor
     - With R2 a point needs at most four walker cycles, so the goal is 64.0 cycles a query at
       4 lanes, scaled by the lane count.
     - ``test=workload`` (``query_cycles`` and ``lanes`` against the locked goal), passes at 2
       lanes in sign-off; ``make bench-lanes`` gives 64.00 at 4 lanes and 32.00 at 8 (runs, r31)


Second reading
--------------

A second reading of the fixed architecture found six more cases. Their fixes are part of
:doc:`specification` and :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - S1
     - A register straight on ``idxe_ready`` lets the output register act on last cycle's ready.
       A word is overwritten when the neighbour has just dropped ready, or sent twice when it has
       just raised it.
     - severe
     - ``idxe_ready`` reaches the output register's enable through a few gates within 330 ps.
       ``idxw_ready`` comes from a register in front of a two-entry input buffer, so ready never
       ripples along the row.
     - ``test=frames`` (random ``idxe_ready``, every word once), passes
   * - S2
     - Allocation starts fills without checking the fill table. Eight entries that each touch
       eight bricks can need 64 fills against eight fill-table entries and eight ARIDs.
     - severe
     - Allocation also needs a free fill-table entry for every victim, otherwise the entry holds
       nothing and retries (cache protocol rule 11).
     - ``test=set_pressure`` (eight-brick misses take every fill ID, then another miss), passes
   * - S3
     - A toggle per event loses two events in successive cycles, which toggle back before the
       ring samples, and a main reset that returns a toggle to 0 reports an event that did not
       happen.
     - moderate
     - A level request per event kind, held until acknowledged, with repeats merged. The bit is
       set only on a rising request.
     - ``test=errors``, passes
   * - S4
     - A frame start that falls between the ring writes of the two ``BRICK_BASE`` words takes the
       new low word with the old high word.
     - severe
     - The low word is staged, and a write of the high word commits both. The base and enable
       cross as one bundle.
     - ``test=ring`` (a frame start between the two base writes) and ``test=base``, pass
   * - S5
     - A base with any of bits [9:0] set makes 1 KB bursts that cross 4 KB boundaries, which AXI4
       forbids.
     - severe
     - Bits [9:0] of ``BRICK_BASE_LO`` read 0 and ignore writes, so every burst is 1 KB aligned.
     - ``test=ring`` (bits [9:0] read zero and ignore writes), passes
   * - S6
     - A group of more than four points can overflow the 22-bit accumulator. With no rule for
       the overflow, the result is undefined and can depend on the order of the points.
     - minor
     - The sum wraps modulo 2^22, which keeps it independent of order. The result carries the
       error flag because of its point count.
     - ``test=groups``, passes
