Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported the faults that they could show. The first review gave
findings 1 to 13. A second review of the plan as written gave cases S1 to S4,
all four against the blanking of the original plan, which drained closed labels
in free read slots of later rows. The blanking now completes every drain, fold
and free of a row before the next row is accepted, and that design is what the
Fix column describes.

The bench runs are selected by plusarg (``+test=NAME``). "Passes" means that
the run passes on the RTL of the commit that the README's status table names.
Covers still marked planned have no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Row r - 1 holds B at columns 10 to 12 and C at 13. In row r column 10
       merges B into A. Column 12 reads the table before the rewrite lands and
       takes B, and column 13 then merges B with C, so one object ends with two
       roots.
     - High
     - The rewrite lands at the end of the decide cycle, and decide corrects an
       upper label looked up before it for the merge decided since.
     - ``test=labeler`` (merge lookup), passes
   * - 2
     - Subjects P and Q touch for one frame and form one region, which both
       slots take. Both then track the same subject and Q is lost.
     - Medium
     - Each slot keeps its two best regions, and the frame-end assignment by
       score gives no region to two slots.
     - ``test=tracker`` (touching subjects), passes
   * - 3
     - Every unconfident cell took a new label, so a flat low-confidence area
       used up the free list.
     - Medium
     - Only a confident cell takes a new label. An unconfident cell takes none,
       updates nothing and writes valid 0.
     - ``test=labeler`` (unconfident runs), passes
   * - 4
     - A subject inside stripe 2 at x 1000 to 1100 was reported at x 40 to 140.
     - Medium
     - Statistics are kept in global coordinates from the first cell.
     - ``test=labeler`` (stripe-local regions), passes
   * - 5
     - Behind a closed clock gate the labelers and the tracker never saw the
       synchronous reset and left it with unknown state.
     - High
     - Each gate's enable includes the synchronized reset and the soft reset.
     - ``test=reset`` and ``test=soft_reset`` pass. The four-state
       reset simulation is planned
   * - 6
     - Short dashes in stripe 0, joined across the seam to one tall region in
       stripe 1, each kept a label until the whole group closed. By row 126
       stripe 0 had no label left for a new subject.
     - High
     - A part that closes while its group stays open is folded into an open
       part in the same blanking and its label is freed.
     - ``test=seam`` (seam dashes, groups, a subject starting below row 128),
       passes
   * - 7
     - With ``af_ready_i`` low across a frame end, the next frame's regions were
       written into the bank that still held the previous list.
     - High
     - The first beat of a frame waits until the previous AF result is accepted
       and the banks have swapped.
     - ``test=registers`` (two frame ends, firmware reading the list),
       passes
   * - 8
     - 32 short dashes per row in every stripe send 128 regions per row through
       one stream. Blanking grew to about 134 cycles and the frame to about
       663,000 cycles.
     - Medium
     - Partly. To fix S1 and S2 every closing label now drains in its own
       blanking, so this map still stalls, at about 148 cycles a row. The stall
       is bounded (32 + 2 L + C cycles a row) and the 590,000-cycle budget is
       held on the workload map, as the requirements ask.
     - ``test=closure`` reports its frame cycles beside ``test=workload``,
       passes
   * - 9
     - With no free label a confident cell stayed unlabeled, and its right
       neighbour joined through a stale left label and merged two unrelated
       regions.
     - Medium
     - The left label carries a valid bit, and an unlabeled cell counts as not
       confident to its neighbours.
     - ``test=capacity`` (no free label), passes
   * - 10
     - The unit estimates add up to about 52,000 cells, not 48,000, and about
       1,800 macro data inputs need 50 ps of hold at every corner.
     - High
     - The size is counted on synthesized logic cells. Hold repair is planned at
       about 3,000 buffers with the macro clock pins early on the tree. Area and
       core were recomputed, and ``NUM_SLOTS`` is set from the first count.
     - First synthesis count in runs/, planned
   * - 11
     - ``SDFHx1`` RVT at SS has 103 to 125 ps clock to QN and 33 ps setup, so a
       stage has about 880 ps of logic, not 960.
     - Medium
     - The stage budget is given by flop Vt.
     - Placed timing at SS, planned
   * - 12
     - M5 is vertical, so only M6 can carry the buses east over the register-file
       columns.
     - Medium
     - M6 is the bus layer, with its track budget and sparse straps. Counting the
       labelers' masks raised the east column to about 1,030 of 1,650 tracks, so
       the masks of lanes 0 and 1 run through the strip south of the columns.
     - Global-route congestion map, planned
   * - 13
     - With 64 open regions, one merge and a new region in the next row, the
       quarantined loser left no free label.
     - Medium
     - A loser is freed at column M + 2 of the next row, M being the last merge
       column. The capacity rule is stated exactly in the interface document.
     - ``test=capacity`` (capacity with merges), passes
   * - S1
     - In row y each stripe has 64 one-cell regions at columns 0, 2 to 126. Row
       y + 1 has no confident cell, so 256 labels close. Row y + 2 repeats row
       y. With drains spread over free read slots, about 16 regions per stripe
       found no label, and gaps in ``pd_valid_i`` changed which.
     - High
     - Held against the old plan. Every closing label is now drained and freed
       in the blanking in which it closes, before the next row is accepted, so
       overflow depends only on open regions and unreleased losers. Row y + 2
       labels all 64 cells of each stripe, whatever the gaps.
     - ``test=closure``, passes
   * - S2
     - A (stripe 0) and B (stripe 1) form one group. Row y closes A, and with
       over 64 regions closing A drains late. Row y + 1 closes B too, so A's
       statistics arrive after B has left.
     - High
     - Held against the old plan. Folds now complete within the blanking in
       which their parts close, so A is folded into B in row y's blanking and
       leaves with B. Parts of a group that close together are added in the
       seam accumulator.
     - ``test=seam`` (this map), passes
   * - S3
     - A loser was freed once the row-buffer read of the next row passed the
       merge column, while copies of it were still untranslated. With the left
       label surviving the case reads: U holds columns 3 and 4 of row y, column 5
       starts L, and column 7 joins L and U, so U loses (M = 7). In row y + 1 the
       read passes column 7 early, U is freed and given to a new region at
       column 2, and column 3 then joins that region.
     - High
     - Held against the old plan. A loser is now freed for the decision of
       column M + 2 of the next row, after the classify stage has translated the
       upper label at column M. With every other label in use the new region at
       column 2 gets no label and column 3 joins L.
     - ``test=capacity`` (this map), passes
   * - S4
     - A soft reset at row 500 of 1080 leaves the correlator going without a
       frame start, and the plan said nothing of what follows.
     - Medium
     - Held against the old plan. After either reset beats are accepted and
       discarded until ``pd_frame_start_i``, the partial frame makes no result,
       and an AF result already offered stays valid through the soft reset
       until it is accepted.
     - ``test=soft_reset`` (cut at row 96 of a 1080-row frame, then 30 rows
       with no frame start, to keep the run short), passes

The budgets review also recomputed the frame cycles (587,456), the field widths,
the row-buffer use (8,160 of 8,192 bits), the AF latency (about 374 of 400
cycles), the label loop, the port budgets and the alarm path, and found them
closing. It could not judge the IR budget from the plan alone, and the plan now
gives an estimate that the power-grid run will replace.

Floorplan revision
------------------

The first pass (r12, r13) showed that the interior register-file columns
forced detours, so the plan's floorplan was changed to put every memory
against the north or the south edge. One reader, given the requirements and
the revised plan, reviewed it (findings 14 to 18). Then the floorplan as we
designed it (the plan's section Floorplan with its channels, grid and feed
points) was reviewed by one reader who had no part in it and had only the
requirements and that section (findings F1 to F6). Both reviews were by
reading only.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - Two free tracks lie between reserved ones, so an M7 strap can only be
       0.032 um wide with one column of V7 cuts. One such strap carrying
       ``VDDS`` was estimated at 0.83% of VDD before the lower vias.
     - Checked
     - Not a fault of the revision. The M7 straps are minimum-width pairs in
       parallel, one pair every 1.344 um, and their vias enter the drop.
     - ``ir`` of r17's whole sign-off run on the new floorplan: 1.02% on
       VDD, 0.46% on VDDS
   * - 15
     - The interior was taken as 26,300 um2 of cells, which counts the
       macros. Lanes 1 and 2 each take part in two seams.
     - Not a fault
     - Standard cells are about 16,300 um2 (r13), so the interior is about
       45 to 50% full. Lanes 1 and 2 take the groups nearest the seam unit.
     - r15: 644 nets detoured by over 100 um, against 2,000 in r12
   * - 16
     - At 11 um a channel's M3 and M5 give 535 tracks, about 400 after the
       global router's 0.25 derating, against about 420 pins of a
       register-file pair.
     - Minor
     - Channels of 14.04 um (register files) and 18.036 um (region list),
       derived in the plan with the derating and the straps.
     - r15 and r17: no overflow on any layer after global route; r17
       routed to 0 violations
   * - 17
     - 289.0 x 181.4 um is not a whole number of sites and rows.
     - Minor
     - Stated as 289.008 x 181.440 um, 5,352 sites by 672 rows. r17's core
       grew to 292.572 um with its netlist; the floorplan script now holds
       the outline fixed.
     - r15, ``make check`` (utilization, sensor site); r18, 49.2% on the
       fixed outline
   * - 18
     - Hold buffers were planned for every channel's wires, but only macro
       inputs take them: about 290 a pair, 2,900 in all.
     - Minor
     - The plan's sentence corrected.
     - r17, ``make clockreport``: 96 hold buffers at macro inputs of 1,333
   * - F1
     - The feed model's M8 lines, every 21.6 um from 10.8 um, left the top
       19.4 um of the core fed from one end, where the register files (up to
       7.1 uW/um2, three times a region-list SRAM) stand. With one
       minimum-width M7 strap every 2.688 um that strip alone drops at least
       18 mV against 12.6 mV for the whole stack.
     - High
     - The model's lines stand over every third pair of M6 straps (16.2 um),
       in the phase nearest both edges (0.5 and 2.7 um), and the M7 pairs are
       every 1.344 um. A scratch estimate on the r15 placement gave 1.35%, in
       the middle of the block.
     - ``ir`` of r17's whole sign-off run: 1.02% on VDD, 1.00% on VSS
   * - F2
     - ``VDDS`` (0.635 mA) was taken to run 8 um down a minimum-width M7 strap
       to pins on the sensor's north side, 42 mV, and its feed point sat
       0.2 um from the model's VSS line.
     - High
     - The case's premise does not hold: the ``VDDS`` pin is an M5 strip over
       the sensor's whole height, joined by three M6 stripes. The point is at
       the middle stripe, 2.6 um from the nearest model line. Scratch
       estimate 1.22% (1.59% at the strap's north end).
     - r17's whole sign-off run: ``ir`` 0.46% on VDDS, the point at the
       middle of the strap of this grid (178.064, 16.26); ``lvs`` clean
   * - F3
     - The 52% of the outline includes the hold buffers and the tree and
       repair growth, so at placement the design is at 48.1%.
     - Medium
     - Stated: 52% is the outline's figure at RTL freeze, and ``make check``
       holds the placed design to 47 to 57%.
     - r15, ``make check``: 48.0% at placement
   * - F4
     - The IR budget totalled 12.5 mV of 12.6 mV with logic and clock at an
       estimated 20 mW. The clock pins alone take about 10 mW.
     - Medium
     - The budget is now taken from the measured power of the workload run
       (148 mW in r13, nearly three times the estimate) and the grid was
       sized with it.
     - r17's whole sign-off run: ``power`` 151.8 mW, ``ir`` within 2%
   * - F5
     - The plan said the M6 to M7 vias stand 0.34 um apart as the V6 spacing
       needs; along a strap they stand 0.08 um apart.
     - Minor
     - Text corrected: three cuts at 0.08 um on each 0.288 um M6 crossing,
       as ``-cut_pitch {0.34 0.08}`` sets.
     - ``drc`` of r17's whole sign-off run: clean
   * - F6
     - The die width is not a whole number of M7 track triples, so a block
       placed mirrored about its y axis would put straps on the top's
       reserved tracks.
     - Minor
     - The outline is fixed by the limits. The integration note states that
       the block is placed unmirrored in x with its origin on the top's
       triple grid.
     - doc/integration.rst


ECO droop_seen
--------------

The first functional ECO after release 1.1 (release 1.2, ``plan.rst``, section
ECO droop_seen) had the same review twice. The plan's own review of the change
request gave findings 19 to 23. A second reader, who had no part in the
change, got the requirements, the changed sections of ``interface.rst`` and the
ECO plan, worked cases through them cycle by cycle (with a short trace of the
patched register unit) and gave findings 24 to 27.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - Firmware reads STATUS = 1 after frame n. An alarm in frame n + 1 comes
       while the bit is still 1, and the clear that follows erases it, so
       frame n + 1 reads as unthrottled.
     - High
     - The frame-aligned record LIST_INFO[17] FRAME_DROOP beside the sticky
       STATUS[3]. The specification says that the sticky bit cannot
       attribute an alarm to a frame.
     - ``test=sensor`` of the patched bench (alarm between a read and its
       clear), passes in r31
   * - 20
     - The new flops behind the tracker's clock gate meet no edge while the
       tracker idles, and equivalence fails on an enable that the RTL lacks.
       A leaf whose sinks hold 2 ps of slack fails once its arrival moves.
     - High
     - Every new flop joins a leaf of ``clk_regs``, the branch that no clock
       gate drives, and only a leaf whose sinks keep 10 ps of slack is taken.
     - r31: leaves 530 and 393 of ``clk_regs``; ``make eco-leaves`` reads
       arrival changes up to 2.74 ps against at least 10.95 ps of slack
   * - 21
     - The scan outputs stand just west of the halo, so appending the new
       flops in location order can make the synchronizer's first stage the
       last flop of a chain, and ``crossings`` fails after layout.
     - Medium
     - The new flops go between two flops of their own leaf that follow each
       other in a chain, the first stage directly before the second.
     - r31: ``crossings`` 6 of 6 and ``make scanshift`` pass, and the
       chains end on no synchronizer's first stage (``make eco-checks``)
   * - 22
     - Earlier ECO routes on this database (r17, r24) sent the detailed router
       over the whole block, to 47 GB and with spacing violations left.
     - High
     - Route guides only on the new and changed nets, every other net taken
       as routed, tried on the base's database with its time, memory and
       violations recorded.
     - r30 (the method stopped on DRT-1231); r31 routed the block again
       from its guides and failed the goal on rerouted nets (48,396 against
       35). r32 held every untouched wire as a special wire and routed the
       35 touched nets alone (2 min 25 s, 6.2 GB, 0 violations in six
       passes), but r33's first ECO sign-off found 26 violations and 4
       shorts around the new cells; the stage now also routes again the 78
       nets whose wires cross the new cells, and the goal of 35 is a row of
       ``signoff/pending`` (r33). r33's sign-off then failed routing and DRC
       on 19 corner-spacing violations between rerouted and held wires, which
       the router does not report; the route now runs in rounds, each checked
       by the router's checker, the next routing again both sides of each
       marker. r34 reached 0 markers in six rounds (44 minutes, 9.5 GB
       peak); its sign-off passed routing (0 violations) and DRC, and read
       SIGNOFF OPEN with 139 nets rerouted against 35, pending. r36 placed
       the new cells on sites that no other net's wire reaches, so the first
       round routed the 35 touched nets alone (58 distinct nets in five
       rounds); r37, ``make signoff`` from a clean checkout, added a restore
       step that gives a base net its base wire back where the checker finds
       no marker: 8 of 22 restored, SIGNOFF OPEN with 49 nets rerouted
       against 35, pending
   * - 23
     - A thirteenth bench run breaks the limit of twelve, ``design.json``
       names the base RTL, and naming fillers in ``[frozen]`` fails.
     - Medium
     - The new cases go into the patched ``sensor`` run, the ECO has its own
       design file (``eco/droop_seen.json``) naming the patched copy, and no
       filler is named.
     - ``design`` and ``frozen`` in r31's sign-off, pass
   * - 24
     - The throttle may stretch the period while the alarm is high. With an
       edge at 0 ns, the alarm high from 0.1 to 2.0 ns and the next edge moved
       to 2.5 ns, the alarm is high at no edge and neither record is set,
       although the throttle acted.
     - High
     - The specification now says that the records see the alarm only at
       rising edges of ``clk`` and are complete only when the throttle lets
       two edges pass while the alarm is high, and the integration note gives
       this as a condition on the chip's throttle. An alarm caught without
       ``clk`` (a flop set by the alarm itself) was not taken: it is a second
       asynchronous path into the register unit, and the throttle's behaviour
       is the chip's.
     - The specification and the integration note (section Droop records).
       No bench case: in the RTL such an alarm is never sampled, and the
       bench does not stretch the clock (doc/verification.rst)
   * - 25
     - The alarm is seen in the last cycle of the reset of ``rst_n``. The
       synchronizer has no reset, so a STATUS read that starts in the first
       cycle after the reset returns DROOP_SEEN = 1, where the specification
       said 0, and Resets said that every register is reset.
     - Medium
     - The row now says that such a read returns 1 when the alarm was seen in
       the reset's last cycle, and Resets names the two synchronizer stages
       as the registers without reset.
     - ``test=sensor`` of the patched bench (alarm across a reset), passes
       in r31
   * - 26
     - The patched constraints gave the path from the sensor pin to the first
       stage no bound in either mode, so ``constrained`` and CI fail.
     - Medium
     - Both modes bound the path to one core period with no hold check, with
       the reason in the constraints.
     - ``constrained``, ``exceptions`` and ``crossings`` in r31's sign-off,
       pass
   * - 27
     - The added clock load (about 5 fF) makes the leaf's sinks 3.1 to 5.8 ps
       later at SS, and paths that they launch into other leaves lose that
       much setup slack, which a check of captured paths alone misses.
     - Medium
     - The leaf check reads the slack of every pin of the leaf's sinks, so
       the paths that they launch count too, and needs 10 ps. The change in
       arrival is measured on the routed ECO database.
     - r31's record (``make eco-leaves``) and ``slack`` in its sign-off, pass

The reader also estimated 318 ps of slew, against 320 ps, at the far end of the
synchronizer's 110 um output net. A buffer after the second stage now drives
that net.

Latency and blanking
--------------------

After release 1.2's ECO, frames were worked through the seam unit's blanking
sequence by hand and then run on the bench. They gave findings 28 to 30
against the plan's latency and blanking derivations and against the bench's
row check.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - A last row with 252 merges whose losers belong to groups across seams
       0 and 2 (MAP_HEIGHT = 130). The seam unit started such a union every
       second cycle, because both sides were read through one map port, so
       phase A took about 504 cycles and the AF result came 569 cycles after
       the last beat (587 with 12 slots), against 400. The plan's argument
       that a last-row merge adds to phase A no more than it takes off phase
       C did not hold, and its named slowest frame was not the slowest.
     - High
     - The map has a second read port, so one union or join starts every
       cycle. The slowest frame is derived again in ``plan.rst``, section
       Throughput and latency, and the latency run holds it.
     - ``test=latency``
   * - 29
     - The bench's row check was made only when the next row's first beat
       was taken, which the driver offers 64 cycles after the row's end, so
       it could not fail on a row whose bound is 65 cycles or less.
     - Medium
     - The bench judges ``pd_ready_o`` itself on every row, from the second
       cycle after the row's last beat until it is high again.
     - Every bench run, with a bad input seen to fail it
   * - 30
     - k groups across seam 0 whose left parts close in one row fold into
       their open right parts (L = 0, C = k). ``pd_ready_o`` was high again
       18 + 7 k cycles after the row's last beat, above the bound 32 + 2 L + C
       from k = 3 on.
     - Medium
     - The bound has a term of six cycles for each region whose closing labels
       fold into an open label (``interface.rst``, section Flow control). The
       design is unchanged, since the requirements set no figure for one row.
     - ``test=seam``
