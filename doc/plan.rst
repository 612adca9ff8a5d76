FUXIAN-AFS design plan
======================

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map into regions of like depth,
follows up to ``NUM_SLOTS`` subjects from frame to frame and hands the
lens-drive controller one AF area per frame. It is one flat ASAP7 block,
``afs_top``, at 900 MHz (1111 ps) at SS, with about 105,000 logic cells
(104,650 in the signed-off database, section Sizes), twenty SRAM macros and the
temperature and droop sensor ``td_sensor`` as a black box.

The labeling is the single-pass method of "Comparative Study on Connected
Component Labeling Algorithms for Embedded Video Processing Systems" (section
2.5): a row buffer holds the labels of the row above, a lookup table holds the
equivalences, and a data table gathers each region's features during the scan,
so no labeled image is stored. Section 4.2 of that study resolves the row's
merges in the horizontal blanking and reuses merged labels from the next line,
and we do the same with the timing rules below. The ports, registers, bit
tables and every rule that the testbench checks are in ``interface.rst``.

Data flow
---------

::

   west             stripe labelers x4                  seam     divider   tracker       east
   pd_* --> input --> classify --> decide --> stats --> seam --> divide --> score --> af_*
                      (row buffer)  (table)   (3 RF)   (groups)            (slots)
                                                                    \--> region list --> reg_*
   south  td_sensor --> sensor sync --> registers      droop_alarm --> droop_alarm_o

Each beat carries one cell of each of the four 480-column stripes at the same
row and column, so the four labelers run in lockstep at one cell per cycle. A
row is 480 beats followed by at least 64 cycles of row blanking, in which the
labelers fold their merges and the seam unit joins the stripes and drains the
regions that closed. Closed regions pass through the divider at one a cycle to
the tracker and to the region list. At the end of the frame the tracker assigns
regions to slots and offers the AF result.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Instance and module
     - Function
   * - Input
     - ``u_input``, ``afs_input``
     - Port registers, skid buffer and handshake on ``pd_*``, column and row
       counters, flag checks against the programmed height, frame
       configuration latch, frame gating
   * - Labeler x4
     - ``u_lane0`` to ``u_lane3``, ``afs_labeler``
     - Classify, label decision, equivalence table, free list, loser release,
       closing, drains and folds of its stripe
   * - Row buffer x4
     - ``u_rowbuf``, ``afs_rowbuf``
     - Labels, disparities and valid bits of the row above in one 128x64
   * - Statistics x4
     - ``u_stats``, ``afs_stats``
     - Read, update and write of the 187-bit entry per cell, forwarding, merge
       folds, seam folds, drains
   * - Seam
     - ``u_seam``, ``afs_seam``
     - Joins across the three seams, group map, seam folds, accumulator for
       groups that close together, row_done
   * - Divider
     - ``u_divide``, ``afs_divide``
     - Means and centroid of each closed region
   * - Tracker
     - ``u_tracker``, ``afs_tracker``, ``u_slot[i]``, ``afs_slot``
     - Scoring of each region against every slot, two best per slot, frame-end
       assignment, ageing, new tracks, AF pick
   * - Region list
     - ``u_region_list``, ``afs_region_list``
     - Two banks of 512 records, swap at the AF handshake, firmware reads
   * - Registers
     - ``u_regs``, ``afs_regs``
     - Request/acknowledge port, control, status, sensor codes
   * - Sensor sync
     - ``u_sensor_sync``, ``afs_sensor_sync``
     - Strobe synchronizer and capture of the codes
   * - Wrappers
     - ``afs_rf_128x64``, ``afs_rf_64x64``, ``afs_sram_256x128``,
       ``afs_clock_gate``, ``afs_sync``
     - One module around each kit macro, the gating cell and the synchronizer

Stripe labeler
--------------

Pipeline
~~~~~~~~

The labeler takes one cell per cycle. A gap on the west port becomes a bubble
that moves down the pipeline, and "left neighbour" always means the previous
column, so the left label register keeps its value across bubbles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1 Input
     - The beat leaves the input unit's register. The row-buffer word of the
       cells above was read one word ahead and is in a register.
   * - 2 Classify
     - Confidence test, disparity differences against the left and upper cells
       and the tolerance compares. The upper label is translated through the
       equivalence table.
   * - 3 Decide
     - Label decision. A merge is issued and the table rewrite is written at the
       end of this cycle. The label, disparity and valid bit go to the row-buffer
       write word.
   * - 4 Read
     - Statistics read address to the three register files, unless the label
       repeats, in which case the entry in flight is forwarded.
   * - 5 Update
     - Read data (or the forwarded entry) plus the cell's contribution.
   * - 6 Write
     - The updated entry is written back and held for forwarding.

Decide is the one-cycle loop. Its inputs are the left label, which is the
previous cycle's own decision, the translated upper label, and the merge that
the previous cell issued in the cycle in which this cell was classified.

Row buffer
~~~~~~~~~~

Each stripe has one ``fakeregfile_128x64`` (``u_rowbuf/u_ram``). Data words hold
four cells each and the last eight words hold the row's valid bitmap.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Words
     - Content
     - Layout
   * - 0 to 119
     - Columns 4w to 4w + 3
     - Column 4w + k in bits 16k+15 to 16k as {label[5:0], disparity[9:0]}
   * - 120 to 127
     - Valid bits of columns 0 to 479
     - Column c in word 120 + c/64, bit c mod 64. Bits 32 to 63 of word 127 are
       unused.

This is 8,160 of the macro's 8,192 bits. A data word is read once every four
cells, one word ahead of the classify stage, and written once every four cells
after its last cell is decided, so the read and write ports each have three free
slots in four. The bitmap word is read in a free read slot before the first
column that it covers and written in a free write slot after the last. Every word
of the row above is read before the same word of the current row is written,
so we never rely on the macro's same-address behaviour. In row 0 the read data
is ignored and every upper cell counts as unlabeled.

Statistics entry
~~~~~~~~~~~~~~~~

Each stripe keeps one entry per label in three ``fakeregfile_64x64``
(``u_ram_a``, ``u_ram_b``, ``u_ram_c``), all read and written at the same
address. The entry is ``stats_t`` of ``rtl/afs_pkg.sv``, 187 bits, padded to 192
with zeros. Coordinates are global (x = 480 s + column), so a part of a region
from one stripe can be added into an entry of another without correction.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Field
     - Bits
     - Width
     - Macro word
   * - ``y_min``
     - 186:176
     - 11
     - c
   * - ``y_max``
     - 175:165
     - 11
     - c
   * - ``x_min``
     - 164:154
     - 11
     - c
   * - ``x_max``
     - 153:143
     - 11
     - c
   * - ``count``
     - 142:122
     - 21
     - c (142:128), b (127:122)
   * - ``sum_x``
     - 121:90
     - 32
     - b
   * - ``sum_y``
     - 89:58
     - 32
     - b (89:64), a (63:58)
   * - ``sum_d``
     - 57:27
     - 31, signed
     - a
   * - ``sum_c``
     - 26:0
     - 27
     - a

Word a is bits 63:0, b is 127:64 and c is 191:128, with 191:187 zero. The widths
hold a full 1920 x 1080 region: 2,073,600 cells fit 21 bits, the sum of x reaches
1919 x 2,073,600 = 3.98e9 (32 bits), the sum of y 2.24e9, the sum of disparity
512 x 2,073,600 = 1.06e9 in magnitude (31 bits signed) and the sum of confidence
63 x 2,073,600 = 1.31e8 (27 bits).

A new label writes the cell's contribution (min and max equal to x or y, count
1, sums equal to x, y, the sign-extended disparity and the confidence). An update
takes the minima and maxima and adds the rest. Consecutive cells with one label
are forwarded from the write stage instead of read, because the register file
returns the old word for a read of the address being written.

Equivalence table
~~~~~~~~~~~~~~~~~

The table holds 64 entries of 6 bits in flops and is kept flat, so every entry
points at its root. A merge rewrites every entry equal to the losing root to the
survivor, through 64 comparators, and the rewrite lands at the end of the decide
cycle.

The upper label is looked up in classify, one cycle before its own decide. A
merge issued by the previous cell is decided in that same cycle and has not
landed yet. Decide therefore corrects the looked-up label, which becomes the
survivor if it equals that merge's loser. Only one merge can be in flight, because a cell
is classified at the earliest in the cycle in which its left neighbour is
decided. The comparative study (section 4.2) instead stacks the row's collisions
and resolves them in the blanking in reverse order. The flat table with the
same-cycle correction lets every lookup in the row see the current roots.

Label decision and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision table, the allocation of the lowest free label and the release
rules are given exactly in ``interface.rst`` (Labeling), because they decide
which cells overflow. The hardware side is this:

* On a merge the left label survives and the upper root loses. The survivor is
  the label the cell takes, so a survivor is always touched in its row.
* The lowest free label is found by a priority encoder on the next free mask and
  registered, so decide only selects it.
* A loser of row y stays allocated until the classify stage of row y + 1 has
  translated the upper label at column M, the last column of row y with a merge
  in that stripe. Copies of a loser in the row buffer sit only at columns below
  M, because from column M on row y translates them to the survivor. The
  labeler frees the row's losers for the decision of column M + 2 of row
  y + 1. By then every upper label that can hold a copy has been translated,
  with one column to spare. Losers with M + 2 beyond 479 are freed in the
  blanking of row y + 1. The study's reuse of
  merged indices in the next line has no such column condition, and without it
  a reused loser would be taken by the stale copies of the row above.
* A confident cell that finds no free label writes valid 0 and its left valid
  bit is cleared, so neither neighbour can join through it.

The capacity rule follows. Each stripe's 64 labels hold its open regions plus
its losers that are not yet released, and nothing else, because closed labels
are freed in the blanking in which they close.

Row blanking
------------

After the last beat of a row the input unit lowers ``pd_ready_o`` until the seam
unit signals row_done. The blanking work runs in four phases.

A. Merge folds. The pipeline tail drains. Each labeler then adds every loser of
   the row into its final root, one loser at a time. The loser's entry is read
   and its root looked up in one cycle, and the entry is added into the root's
   in the next, so a stripe with k losers takes 2 k cycles. Each fold is also
   sent to the seam unit as a union event (loser, root). The seam unit takes
   one union event a cycle from the four stripes, the lowest stripe first.

B. Seam joins. For s = 0 to 2 the seam unit tests the join rule between column
   479 of stripe s and column 0 of stripe s + 1 of the row just ended, using
   their roots after the row's merges. A join unions the two groups.

C. Closing. A root that no cell of the row took is closing, and at the end of
   the frame every root is closing. The seam unit drains the closing parts
   over one stream at one part a cycle (drain data returns two cycles after
   the request). Parts that are alone in their group go first, each as its own
   region. The groups follow in the order of their lowest closing part, and a
   group's first part is requested in the cycle after the last part of the
   group before, so C closing parts take C cycles of drains however they are
   grouped. The closing parts of a group are added in the seam accumulator.
   When the group still has an open member in any stripe, the sum is folded
   into the lowest-numbered open member, stripe first and then label, through
   that member's labeler. Otherwise the sum leaves as one region after the last
   part.

D. Free. When every drain and fold of the row is done and no fold is in a
   labeler's pipeline, the seam unit sends free_valid with each stripe's closing
   mask to all four labelers in one cycle, and row_done to the input unit. The
   labelers free the closing labels and clear the row's touched flags. After the
   frame's last row they free every label, losers included, and reset the table.

All folds of a row complete in its blanking, before the next row is accepted.
This is the fix for the second review's cases 1 and 2: no closed label waits in
the free list for a later drain, and no seam fold arrives after its receiving
part has closed.

Seam unit
---------

The seam unit keeps a group id (stripe, label) for each of the 4 x 64 labels, in
2,048 flops. A newly allocated label gets itself as its group. A union of groups
g1 and g2 renames every entry equal to g2 to g1. When a label leaves, as a loser
in phase A or as a part folded into an open member in phase C, every entry equal
to that label's own id is renamed to the receiving label's group, so no live
label keeps the id of a freed label. The same 256 comparators serve the renames
and the phase C lookups (which labels share a group, which of them are open).

A union or a seam join takes three steps: the event is taken, the group ids of
both sides are read from the map through two read ports, and every entry equal
to the loser's group (for a join, the right side's) is renamed to the other
side's group. The steps of successive unions overlap,
so one union or join starts every cycle. A side that is read in the cycle in
which the union before it renames its group takes the new id. A loser that is
alone in its group takes the same steps, and its rename changes only its own
entry.

In phase C the group search runs three cycles ahead of the drains, with one
priority search, one map read or one compare in each stage:

#. The lowest closing part that is not alone, not yet claimed by a found group
   and not already in the search is taken as the head.
#. The head's group id is read from the map.
#. The map is compared with that id. The group's unclaimed closing members and
   its open members are stored as two 256-bit masks, and the closing members
   are claimed.

A head is picked before the groups ahead of it have been compared, so it can
belong to a group that is already found. Its compare then finds no unclaimed
member and it is dropped. The drains take the stored group in the cycle of the
previous group's last request, and the receiving member of a fold is picked
from the open mask at that point. A group that folds holds the next group back
until the fold is taken, because the fold carries the accumulator. This costs
at least six cycles a fold, since the last part's data is summed four cycles
after its request. The rename of the open members borrows the compare for one
cycle, and the head and key stages are flushed and pick their parts again.

A region with no seam link passes straight through, since its entry is already
in global coordinates. The stream to the divider carries at most one region a
cycle and has no backpressure.

Divider
-------

The divider turns a closed region's statistics into the region record. Each
quotient is an unsigned restoring division with one quotient bit per stage:
``mean_d`` (10 bits, on the magnitude of the sum, sign restored afterwards),
``mean_c`` (6), ``centroid_x`` (11) and ``centroid_y`` (11). The four divisions
share the count as divisor and run side by side, so the latency is set by the
11-bit quotients. With an input and an output register it is 13 cycles, within
the 16 allowed, at one region per cycle.

Tracker
-------

Each slot (``u_slot[i]``) holds its state and scores every region in parallel
with the other slots. An 11 x 11 multiply gives the overlap, and the depth
compare and the insertion into its two best regions follow, in three stages. Two candidate
registers in ``afs_tracker`` keep the best regions that match no slot. At the
end of the frame a sequencer takes the slots one a cycle in order of best score,
assigns regions so that no region goes to two slots, updates, ages and frees
slots, starts new tracks from the candidates and picks the AF area. The
assignment is the fix for the first review's finding 2. The rules and the result
layout are in ``interface.rst``.

Region list
-----------

Four ``fakeram_256x128`` form two banks of 512 records (``u_bank0_low`` holds
records 0 to 255 of bank 0, ``u_bank0_high`` 256 to 511). The hardware writes the
current frame into one bank while firmware reads the other, and the roles swap
at the AF handshake. This is the arrangement of the output controller in
"Conception et implémentation de processeurs dédiés pour des systèmes de
traitement vidéo temps réel" (section 3.2), where the processing module writes
two RAMs while the other two are read out and a state machine swaps them. A
single-port macro is never read and written in one cycle, because the two sides
always use different banks.

The first beat of the next frame waits until the AF result is accepted and the
banks have swapped, so a stalled lens-drive controller stalls the map and never
overwrites a list that firmware may still read.

Throughput and latency
----------------------

A full frame with the minimum blanking is

   1080 rows x 480 beats + 1079 gaps x 64 cycles = 518,400 + 69,056 = 587,456
   cycles (1080 x 544 - 64),

from its first to its last accepted beat, against 590,000. That leaves 2,544
cycles a frame for rows whose blanking work runs past 64 cycles.

The blanking work of row y is about 21 + max(R, L) + C + 6 F cycles. Here L
is the number of merges of the row over the four stripes (the seam unit's
union events, one a cycle), R is twice the largest number of losers in one
stripe (its labeler's fold steps, two cycles a loser), C is the number of
closing labels over the four stripes and F the number of regions whose closing
labels fold into an open label of the same region. The 21 cycles are the
pipeline tail (11, of which 1 is the port register), phase B (2), the drain
and fold tails (6) and phase D with row_done (2). A fold holds the next group
back until the fold is taken, six cycles after its last part's drain request
(see Seam unit). A row therefore costs nothing beyond the 64 blanking cycles
while max(R, L) + C + 6 F stays within 43. The bound that the testbench
checks, 32 + 2 L + C + 6 F, covers R with 2 L and leaves 11 cycles for
implementation. The seam-pairs case (``tests/cases/seam_pairs.txt``, run by
hand and not among the bench's runs) closes 128 two-part groups in row 66,
and its blanking there is 275 cycles against its bound of 288. The workload
map has a handful of subjects and far fewer merges and closings per row. A
closure-heavy map (the second review's case 1 repeated over the frame) closes
256 labels every other row and runs about 276 cycles of blanking on those
rows, about 702,000 cycles a frame. The closure run reports this beside the
workload's figure.

The AF result is due at most 400 cycles after the frame's last beat, for
every ``NUM_SLOTS`` from 6 to 12. After the last row's pipeline tail the
blanking runs as in any row, except that every label closes, so no group
folds:

* Phase A takes the longer of the busiest stripe's fold steps (two cycles a
  loser) and the seam unit's union steps (one a cycle over the four stripes).
* Phase B joins at most three seams, one a cycle.
* Phase C drains the closing parts at one a cycle, after four cycles that
  start the group search.
* The divider, the scoring and the tracker's frame-end sequence take the same
  time whatever the number of regions. The frame-end sequence takes three
  cycles more for each slot beyond six.

A stripe's losers and its closing labels share its 64 labels. With k losers
in the busiest stripe and L over all four, phases A and C together take
about max(2 k, L) + 256 - L cycles, which is largest, at 256 + k, when one
stripe holds all the losers. So the slowest frame has 63 losers in one stripe
and every other label of the frame closing. In the latency run's joined comb,
stripe 0 holds 64 vertical lines that a run along the last row merges into one
region, each other stripe holds 64 lines that close at the end of the frame,
and the last row joins all three seams.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Pipeline tail of the last row, with the port register
     - 11
   * - Merge folds, 63 losers of one stripe at two cycles each, with the
       labelers' start and settle (phase A)
     - 129
   * - Three seam joins (phase B)
     - 5
   * - Group search start and 193 closing drains (phase C)
     - 197
   * - Divider and scoring
     - 20
   * - Slot assignment, update and AF pick, six slots
     - 16
   * - Output register
     - 2
   * - Total
     - 380

With 12 slots the frame-end sequence takes 18 cycles more, 398 in all, which
leaves 2 cycles against the bound. The latency run measures every frame of
this section and fails on any frame above 400 cycles: the joined comb takes
380 cycles, the frame of 64 two-part groups across seams 0 and 2 that end with
joins 320, and a last row with 252 merges whose losers belong to groups
across seams 0 and 2 takes 317.

Resets
------

``rst_n`` enters ``u_reset_sync`` (``afs_sync``, two stages), and the
synchronized reset is synchronous everywhere, so every flop is a plain DFF that
scan can replace. The soft reset is CONTROL bit 0. Together they form the
input reset, which clears the input and, as datapath_reset, the labelers, the
seam unit, the divider, the tracker's slots and the writing side of the region
list. The soft reset leaves the registers, the sensor capture, the readable
bank and an AF result that is already offered, together with the completed list
of that frame, which still swaps in at its handshake.

After either reset the input discards beats until one carries
``pd_frame_start_i``, and no result is made for the frame that the reset cut.
This is the fix for the second review's case 4. The registers that drive
``pd_ready_o``, ``reg_ack_o`` and ``af_valid_o`` are cleared at the first edge
of a reset (for the soft reset, ``pd_ready_o`` alone). The logic behind each
port takes the reset only after the transfer of the port's last open cycle has
reached it, so no port takes a transfer while the logic behind it is in reset.
The register unit and the region list take ``rst_n`` one cycle after the ports,
the input two cycles after (its port registers add one), and datapath_reset
three cycles after. ``interface.rst`` lists what each port does during and
after each reset.

Each clock gate's enable is its unit's functional enable OR the synchronized
reset OR the soft reset, so that a synchronous reset reaches the gated flops
(the first review's finding 5).

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Clock
     - Mode
     - Period
     - Source
   * - ``core_clk``
     - func
     - 1111 ps
     - Port ``clk``. Every flop, the macros' ``clk``, ``rclk`` and ``wclk``.
   * - ``scan_clk``
     - shift
     - 10 ns
     - Port ``clk``

The sensor's 50 MHz ``sample_clk`` clocks no register of the block, so the SDC
creates no clock on it (the specification's ``sensor_clk`` is optional). The
sensor's Liberty gives its pins no arcs, and the strobe and the codes are
bounded from the pins as asynchronous inputs.

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. The crossings
and the alarm path are bounded as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Path
     - Bound
     - Reason
   * - ``rst_n`` to ``u_reset_sync``
     - max delay 1111 ps, no hold check
     - Keeps the wire from using the synchronizer's resolution time. The input
       is asynchronous, so hold has no meaning.
   * - ``sample_clk`` to the strobe synchronizer
     - max delay 1111 ps, no hold check
     - As for ``rst_n``. Three stages because the strobe is sampled all the time.
   * - ``temp_code``, ``droop_code`` to the capture flops
     - max delay 1111 ps, no hold check
     - The codes settle at the flops by 5 + 1.11 = 6.11 ns after the strobe,
       before the earliest capture. They change only at the next strobe, 20 ns
       after, long after the latest capture.
   * - ``droop_alarm`` to ``droop_alarm_o``
     - max delay 150 ps
     - Required limit for the chip's clock throttle. The path has no clock.

The three crossing bounds use ``-ignore_clock_latency``. The strobe synchronizer is
``afs_sync`` with three stages. Its rising edge is detected and both codes are
captured at the sixth edge after the first stage takes the strobe. The first
stage takes it between 0 and 3.33 ns after the strobe (1.11 ns of crossing
delay, up to one period to the next edge and one edge lost to metastability),
so the capture falls between 6.67 ns and 10.0 ns, inside the 6.2 ns to 15 ns
window. The codes are a qualified crossing and need no synchronizer of their
own.

The clock tree as built (run r25, ``make clockreport`` at SS on the final
database): the flow's tree with clock wires estimated on M5, an SLVT root
buffer and tree, the memories' clock pins taken off the macro tree and hung
on the register tree, long nets driven by ``BUFx16f``, padding buffers that
balance the five gated branches against the free one, and the trunk nets
routed on M5 to M7. It has 1,825 tree buffers, 324 ps of mean insertion at
the registers and 78 ps of register skew. The free branch spreads 67 ps, and
the gated branches' means lie 24 ps before to 12 ps after the free one's.
The memories' clock pins arrive 30 ps before to 1 ps after the register
mean. Sign-off's clock checks pass on it (run r26: 46.0 ps of clock pin slew
at TT against 60 ps, 32.9 ps of skew among the port registers at SS against
55.6 ps). The
plan's 50 ps of register skew is not met. With placement parasitics at the
tree stage r17's tree read 44 ps, so most of the rest comes from routing.
A third attempt (r23) gave tree cells a slower or faster threshold-voltage
twin in the ECO stage where all their registers lay 10 ps outside the mean.
It moved 86 cells and left the skew at 78.2 ps, because the groups that hold
the earliest and the latest register (the free branch and lane 2's gated
branch) span the mean, and it was taken back.
A flop whose clock pin lies more than 35 um from its leaf buffer is moved to
the nearest leaf of its branch within 35 um, or gets a leaf buffer of its
own fed from the net above its leaf: in r42 a flop of lane 1 lay 45 um from
its leaf buffer, and its clock pin saw 93.8 ps of slew at TT against 60 ps.
In r43 three flops moved to another leaf and none needed a buffer.
A flop that the tree builder hung on a net above the leaves, with no leaf
of its branch within 40 um, gets a leaf buffer of its own on that net: in
r43 the port register ``u_tracker.af_valid_o`` hung 114 um from its driver,
and its clock pin saw 74.6 ps of slew at TT. In r44 that flop got its own
leaf buffer, and no clock pin saw more than 20.9 ps at TT.
The scan chains are stitched again leaf by leaf after the tree, and 1,207
hold buffers remain in the final database of r25, 94 of them at macro inputs
and 42 at scan inputs.

Test
----

The block has full scan. Flops are swapped to ``SDFHx1`` and stitched by
location into eight chains (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``) in
an odb script, because the flow's scan insertion does not work with this kit.
The RTL declares the scan ports and ties ``scan_out`` low. With about 15,000
flops a chain is about 1,900 flops, 19 us of shift at 100 MHz. No chain ends on
the first stage of a synchronizer. The five clock gates (``ICGx1_ASAP7_75t_R``
behind ``afs_clock_gate``, one in each labeler and one in the tracker) take
``scan_en`` as test enable, so shift reaches every flop. Shift-mode port budgets
are 3 ns of the 10 ns period.

Sizes
-----

Cells
~~~~~

.. list-table:: Estimate, synthesized logic cells without buffers and ties
   :header-rows: 1
   :widths: 50 20 30

   * - Unit
     - Cells
     - Flops (of these)
   * - Input
     - 600
     - 200
   * - Labelers, 4 x 4,500
     - 18,000
     - 3,200
   * - Row buffers, 4 x 400
     - 1,600
     - 600
   * - Statistics, 4 x 2,500
     - 10,000
     - 2,400
   * - Seam
     - 4,000
     - 2,350
   * - Divider
     - 3,000
     - 2,000
   * - Tracker, 1,500 + 8 x 1,300
     - 11,900
     - 3,500
   * - Region list
     - 1,200
     - 300
   * - Registers
     - 1,500
     - 250
   * - Sensor sync
     - 150
     - 30
   * - Total
     - 51,950
     - 14,830

This was the first estimate, made before any RTL existed, against the
requirements' estimate of about 50,000 cells. ``NUM_SLOTS`` (6 to 12, planned 8)
is the sizing parameter. The tracker always scores one region per cycle
whatever the count, and after the first synthesis we set it to 6, the legal
value nearest the estimate.

The planned size is now the measured one, about 100,000 synthesized logic
cells at six slots, and this is the specification's cell count. Nothing was
cut from the function to approach 50,000, and nothing was added to approach
100,000. The table compares the estimate with the count of the first
synthesis (run r00, each unit synthesized alone, buffers and ties aside).

.. list-table:: Estimate against the first synthesis
   :header-rows: 1
   :widths: 34 16 16 34

   * - Unit
     - Estimate
     - Measured
     - Why it differs
   * - Labeler with row buffer and statistics, each of four
     - 7,400
     - 8,706
     - The statistics entry is 192 bits wide and every field has its own
       forwarding select and adder, which the estimate counted once.
   * - Seam
     - 4,000
     - 19,640
     - The group map (256 entries of 8 bits in flops with their load logic)
       alone is about 6,000 cells, and the fold and rename logic of three
       seams was counted as one comparator array.
   * - Tracker with six slots
     - 9,300
     - 24,241
     - A slot is about 3,500 cells, not 1,300: it keeps its two best
       records of 128 bits and scores every region by box overlap and depth
       in one cycle.
   * - Divider
     - 3,000
     - 6,642
     - Four pipelined restoring dividers of 11 stages, each stage with its
       own registers.
   * - Region list, registers, input, sensor sync
     - 3,450
     - 2,718
     - Smaller than estimated.

The flow's synthesis of the frozen RTL (commit bc84cd4) gives 109,476 cells
with about 10% buffers and inverters and 16,668 flops.

Scan, the clock tree and repair come on top. Hold repair at the macro data
inputs (about 1,800 pins that need 50 ps at every corner) is the largest part,
planned at about 3,000 buffers with the macros' clock pins early on the tree.

Area
~~~~

.. list-table:: Cell area, estimate
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Count
     - um2
   * - Scan flops, ``SDFHx1`` at 0.3645 um2
     - 14,800
     - 5,400
   * - Other logic at about 0.085 um2
     - 37,100
     - 3,150
   * - Hold buffers, ``HB1xp67`` at 0.0583 um2
     - 3,000
     - 175
   * - Repair, clock tree and gates
     - 3,500
     - 300
   * - Total, rounded up for margin
     -
     - 9,500

.. list-table:: Macros, from the kit abstracts
   :header-rows: 1
   :widths: 30 25 10 17 18

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Power (mW each)
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 12
     - 2,809.0
     - 1.2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,123.6
     - 2.0
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,617.9
     - 3.0
   * - ``td_sensor``
     - 12 x 16
     - 1
     - 192.0
     - 0.4 (VDDS)
   * - Total
     -
     - 21
     - 9,742.5
     -

At 52% utilization, counting macros as the flow does, the core is (9,500 +
9,742) / 0.52 = 37,000 um2. At 1.6:1 that is about 243 x 152 um. The sensor's
halo blocks another 572 um2 (22 x 26 um), 1.5% of the core, which is taken into
account when the outline is set. The final outline is set at RTL freeze from the measured
netlist.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bc84cd4. From there on an RTL change needs a
reason from a report, a review or a failing test. The bench covers 99.8% of
the RTL's lines and 99.0% of its branches.

The frozen netlist, as the flow synthesizes it, has 109,476 cells (16,669
flops), about twice the 50,000 of the requirements (``runs/r00``), so the
outline follows the measured area and not the estimate above.
``flow/floorplan.py`` derives it:

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 25

   * - Part
     - um2
   * - Synthesized cells
     - 14,022.3
   * - Scan flops, growth over plain flops
     - 1,215.2
   * - Hold buffers, 3,000 planned
     - 218.7
   * - Clock tree and repair, 12%
     - 1,682.7
   * - Taps
     - 264.5
   * - Macros
     - 9,742.5
   * - Core for 52% at 1.6:1, 51.8% once snapped to the grid
     - 52,437.6

The core is 289.008 x 181.440 um (1.59:1, snapped to the site and row grid)
and the die 292.464 x 185.760 um, 54,328 um2, with the long side east-west.
This outline was derived at RTL freeze and is the specification's goal (at
most 54,330 um2), so ``flow/floorplan.py`` holds it fixed and only reports
the core that the current netlist's estimate would give. Until that change
the script sized the core from each synthesis: run r17's netlist, with the
port registers and the seam's pipelined group search, gave a die of
296.028 x 185.760 um. On the fixed outline that netlist placed at 49.2% of
the core (``make place``, checked by ``make check``).
The 52% counts the hold buffers and the growth from the tree and repair that
are still to come, so the placed design fills about 48% of the core (r15),
and ``make check`` holds it to 47 to 57%.

Floorplan
---------

::

   N  +--------------------------------------------------------------------------------+
      |RB0>  <ST0a ST0b>  <ST0c RB1>  <ST1a ST1b>  <ST1c  reg_* clk rst_n RL0>  <RL1 RL2>  <RL3|
      |     lane 0                lane 1                       |  region list, registers  |
   W  | input                                  seam            |------------------------- | E
      |     lane 3                lane 2              divider, tracker           AF port    |
      |RB3>  <ST3a ST3b>  <ST3c RB2>  <ST2a ST2b>  <ST2c  scan ports  [td_sensor]  alarm   |
   S  +--------------------------------------------------------------------------------+

The final database of r25 is placed so (``runs/layout.png``; ``make check``
on its placement passes the memories-on-the-edges and no-pin-behind-a-macro
rules in r26 and r27). Every macro stands against the north or the south
edge, so the interior is one region in which the data flow from west to east (input, lanes, seam, divider,
tracker, AF port) meets no macro. The first floorplan stood the register files
in four columns between the lane channels; the macros block M1 to M4, so wires
between a channel and the units east of it either crossed on M6 or went round
the columns' ends, and 2,000 nets came out more than 100 um longer than their
half perimeter (runs/r12).

* Each lane's four register files form one group: row buffer (MY), statistics
  a (R0), statistics b (MY) and statistics c (R0), west to east. Every signal
  pin of a register file is on its west edge in R0, so the row buffer and
  statistics a face each other across one pin channel and statistics b and c
  across the other. A group is 4 x 8.36 + 2 x 14.04 = 61.52 um wide and
  33.6 um deep. Lanes 0 and 1 stand on the north edge, lanes 3 and 2 on the
  south edge, in that order from the west, so lanes 1 and 2, which each take
  part in two seams, are nearest the seam unit. The groups end at
  x = 124.838 um.
* The lane's logic sits at the mouths of its two channels, so the statistics
  loop (read, update, write) runs at most about 35 um up a channel.
* The region-list SRAMs (16.72 x 84 um) stand in two facing pairs against the
  north edge in the east (RL0 MY, RL1 R0, RL2 MY, RL3 R0) from x = 187.758 um
  to the core's east edge, with the region-list logic and registers below them.
* The ``reg_*`` pins, with ``clk`` and ``rst_n`` in their middle, are on the
  north edge between the lane groups and the SRAMs. The ``pd_*`` pins spread
  along the west edge between the north and south groups, control first and
  then lanes 0 to 3 from north to south. The ``af_*`` pins spread along the
  east edge below the SRAMs. The scan ports are on the south edge between the
  lane groups and the sensor halo, and ``droop_alarm_o`` is just east of the
  halo. No pin stands on an edge behind a macro.
* ``td_sensor`` keeps its site on the south edge, its centre at 62% of the core
  width (x = 180.9 um), 5 um above the core edge so that its halo reaches the
  edge. The halo is a hard placement blockage and an M1 to M4 routing
  blockage.
* The first register behind every input port and the register that drives
  every output port are placed beside their pin after global placement
  (``flow/place_ports.tcl``), so the port paths and the port registers' clock
  arrivals do not depend on where the placer puts the logic.

Pin channels
~~~~~~~~~~~~

A channel carries the wires of the pins that face it on M3 and M5, which run
north-south, and the hold buffers of the macro inputs. The macros block M1 to
M4 over their whole area.

.. list-table:: Channel width
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Register-file pair
     - Region-list pair
   * - Signal pins facing the channel
     - 418 (210 + 208)
     - 534 (2 x 267)
   * - Inputs, which take hold buffers
     - 290
     - 278
   * - Width
     - 14.04 um
     - 18.036 um
   * - Tracks on M3 (0.036 um) and M5 (0.048 um)
     - 390 + 292 = 682
     - 501 + 375 = 876
   * - After the global router's 0.25 derating
     - 511
     - 657
   * - After the M3 and M5 supply straps
     - about 486
     - about 625
   * - Margin over the pins
     - 16%
     - 17%

The hold buffers of a pair (about 290) take about 25 um2 of the channel's
470 um2, and their wires are short local connections. Soft placement
blockages keep the global placer's logic out of the channels, while repair
may still put buffers there.

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7. M1 to M4 are blocked over every macro, and M5 and M7
run north-south, so M6 is the only layer that crosses a macro east-west. No
wide bus has to: the lanes, seam and tracker all meet in the interior on M2
to M7.

The global router derates M2 to 0.45, M3 to 0.45 and M4 to 0.20, so that the
detailed router finds room for pin access on M2 and M3 (r16). Release 1.1
used 0.55 and 0.35 on M2 and M4. Release 1.2's netlist then left horizontal
overflow at the south register-file channels that the router did not clear
(r38), and with 0.45 and 0.20 it routed without overflow (r41).

The clock nets above the tree's leaves are routed on M5 to M7, and the leaves
on M2 to M7. With the trunks allowed down to M4, the global router's
derating of M4 (0.35) sent the trunk nets of the west half round it at about
twice their half perimeter, 13 to 17 ps a level slower than the tree builder
had estimated, while the east trunks were routed straight (r17).

The repair after global routing aims at 80% of the 320 ps slew limit, since
extraction of the routed block reads 7 to 17% more slew than the
global-route estimate on long nets (r17). It runs again after the timing
repair, once the nets that both repairs changed are routed: in r19 a net of
99 loads was over the limit on the estimate after the stage, and read
355 ps at sign-off.

Timing repair after global routing aims at 20 ps of setup slack. The repair
estimates the nets that it adds or changes from their pins, and the global
router then routes them round the congestion, so the timing is read again on
the rerouted estimate and repaired again while the worst setup slack is under
10 ps, up to three more times. In r43 the first repair ended at -3.7 ps of its
own reading, the rerouted estimate read -46.0 ps on the seam unit's key
broadcast (``u_seam.key`` to ``u_seam.keep_group``), and the second repair
left +20.8 ps on the rerouted estimate. In r42, with one repair and no
margin, the routed block read -68.7 ps. Hold is repaired to 6 ps, and the
paths from the data input ports (``pd_*_i``, ``af_*_i``, ``reg_*_i``,
``scan_in``) to 25 ps more, by an earlier minimum input delay in the flow's
own SDC only: in r42 the path from ``scan_in[3]`` kept 6 ps at global route
and read -14.3 ps at FF in sign-off.

The ECO stage on the routed block swaps threshold-voltage twins only, so
that no cell moves and no wire changes: faster twins for setup and slew with
both corners loaded (``flow/eco.tcl``), then slower twins for hold at the
fast corner alone (``flow/eco_hold.tcl``): cells of the data path with at
least 100 ps of setup slack, and a launching flop only where its own inputs
keep 10 ps of hold, since with
both corners loaded the port budgets take another reference register than
sign-off does.

Between the first slew repair and the timing repair, every net of 64 loads
or more is split in two (``flow/groute_split.tcl``): its loads are parted in
two groups by k-means on their positions, and a buffer of the driver's cell
(a ``BUFx6f`` where the driver is not a buffer) takes the group whose
centroid lies farther from the driver and stands at that centroid. The
estimate passes such nets that extraction reads far slower: r22's one
sign-off miss was an 88-load net read under 256 ps at global route and
320.9 ps at sign-off, and in r20 nets of 64 loads in boxes of about 15 x 15
um, each behind a ``BUFx2`` of the repair's own fanout split, were read under
256 ps and extracted at up to 447 ps, 1,007 misses in all. The split here
keeps the driver's strength and halves the load. In r25 it split 48 nets,
the 88-load net among them (56 loads to the new buffer).

The top reserves every third M7 track across the block for the ISP's buses.
We keep those tracks free of our wires and straps, which leaves two of every
three M7 tracks. A gap between two reserved tracks fits only minimum-width
wires with spacing to the top's wire, so every M7 supply strap is a
minimum-width wire (0.032 um) on a free track. M8 and M9 carry the top's power
grid and we do not use them.

Power grid
~~~~~~~~~~

* VDD and VSS run on M1 and M2 rails, with straps on M3 (every 10.8 um), M5
  and M6 (every 5.4 um). The M7 straps are minimum-width VDD and VSS pairs on
  the two free tracks of a triple, one pair every 1.344 um (7 triples, 2 of
  every 14 free tracks), so the top's M8 lines land on many straps in
  parallel and each minimum-width strap carries little current. They are the block's
  supply pins. Where an M7 strap crosses an M6 strap of its net it takes a
  column of V6 cuts 0.08 um apart (three on a 0.288 um M6 strap), which the
  kit's V6 spacing allows.
* The memories' supply pins are M4 rails across the whole macro. A macro grid
  puts M5 straps (a pair every 2.7 um) over every memory, with a via at every
  M4 rail that an M5 strap crosses, and the core's M6 straps run on over the
  memories.
  In the first floorplan the memories had no M5 straps of their own and were
  reached only by the one to three core M5 straps that happened to cross them.
* ``VDDS`` comes from its own feed point on an M7 strap over the sensor and goes
  down M6 to the sensor's ``VDDS`` pin. It touches no VDD shape and is checked
  by LVS as its own net. VSS is shared with the block.

Feed points
~~~~~~~~~~~

The top's grid is not given to the block, so the sign-off feed points model
the grid that the block asks of the top: horizontal M8 lines for VDD and VSS
over every third pair of the block's M6 straps, 16.2 um apart, and a via from
each line to every M7 strap of its net that it crosses. A line then lands
right above an M6 crossing, so the minimum-width M7 straps carry current only
through their vias. Of the three phases the one with lines nearest both core
edges is taken (0.5 um from the south edge and 2.7 um from the north edge),
because the densest loads, the register files (7.1 uW/um2 for a row buffer,
5.1 for a statistics macro, against 2.1 for a region-list SRAM), stand
against those edges. ``flow/feed_points.py`` reads the straps of the floorplan database
and writes the points into ``signoff/afs.toml`` (``make feedpoints``). The
first floorplan's model landed M8 only on every ninth strap pair at three
lines 50 um apart, so that each point fed about 3,000 um2 through one
minimum-width M7 strap and one via. In r13 the mean drop over every supply
pin was 30% of VDD, not only at the worst memory, which points at the feed
and the M7 straps rather than at one macro.

VDDS has one point, the middle of its only M7 strap over the sensor, where
the middle of the three VDDS M6 stripes crosses it. The sensor's VDDS pin is
an M5 strip over the sensor's whole height, and the stripes join it every
5.4 um. The point lies 2.6 um from the nearest VDD line of the model. In the
scratch estimate the drop on VDDS was 1.22% with the point there and 1.59%
with it at the strap's north end.

The specification's IR limit is 2% on VDD, VSS and VDDS for the whole path
from the top's supply to a cell, and the drops of the levels add. Sign-off
measures the block's own drop from the feed points, at the typical corner
(0.7 V, so 2% is 14 mV) with the power of the workload run on the final
netlist. That drop must stay within 2%, and whatever it leaves of the 2% is
the share of the top's grid, which the integration note states. In r13 that power was 148 mW (34.4 mW of it in the memories
at the requirements' figures), about 211 mA, nearly three times the 54 mW of
the first estimate.

Before the grid was fixed we estimated its drop in a scratch session (not
part of the repository) with the flow's own solver: the r15 placement, the
148 mW spread evenly over the standard cells, the memories at their figures
and the feed points above. The first floorplan's feed model gave 129% of VDD
there, in line with the 279.6% that sign-off measured in r13. With the
memory straps, the feed lines over the M6 straps and M7 pairs every
2.688 um, the worst drop was 1.82%; with pairs every 1.344 um it was 1.35%,
in the logic in the middle of the block, and no memory was among the worst.
The grid takes 1.344 um.

On the routed block of run r25 (sign-off run r26), on the outline of the goal and with the feed
points that ``make feedpoints`` wrote from its floorplan (the VDDS point at
x = 175.824 um, the middle of its strap in this grid), sign-off's IR check
measured 1.01% on VDD (at a statistics memory of lane 3), 1.03% on VSS and
0.46% on VDDS, at 152.1 mW. The block's own drop then leaves about 1% of the
2% to the top's grid.

Timing budgets at SS
--------------------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - RVT flops
     - LVT flops
   * - Period
     - 1111 ps
     - 1111 ps
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - ``SDFHx1`` clock to QN plus setup
     - 158 ps
     - 117 ps
   * - Logic and wire, after the 5% late derate
     - 879 ps
     - 918 ps
   * - After about 15 ps of clock-tree derate
     - 864 ps
     - 903 ps

The register files have a typical-only model, so their read time of 218 ps
from ``rclk`` is taken as 240 ps with the 10% derate and their input setup of 55
ps as 60 ps. These are estimates. The statistics stage that receives the read
data does only the forwarding select and the adders, and it has 1081 - 240 - 33
= 808 ps, or 770 ps after the 5% derate. The 32-bit adders at SS take about 300
ps. The decide loop (the correction compare, the label compare, the selection
and the free-mask update with its priority encoder) is about 600 ps of logic
with RVT flops. SLVT stays within 28% of the cells, and RVT and LVT carry most
paths.

Port budgets, from the outside delays of the requirements, leave inside the
block 1111 - 30 - 440 = 641 ps on the west port, 1111 - 30 - 610 = 471 ps on the
east port and 1111 - 30 - 550 = 531 ps on the north port. Every port is
registered next to its pins, so these budgets hold one flop and the wire.
``af_ready_i`` also passes one gate into the ``af_valid_o`` register, which
must fall in the cycle after the handshake.

After release
-------------

Release 1.1 (commit 45f156e) was the first block signed off. Release 1.2 adds
the droop records below and the seam unit's second map read port (section Seam
unit), which the AF latency needs (section Throughput and latency). It is
synthesized and laid out again from its RTL, with release 1.1's floorplan,
outline, constraints and flow settings.

Droop records
~~~~~~~~~~~~~

The chip's clock throttle acts on ``droop_alarm_o``, but firmware had no record
that the alarm fired. Release 1.2 adds two, STATUS[3] DROOP_SEEN and
LIST_INFO[17] FRAME_DROOP (``interface.rst``, section Droop records). The
register unit takes the alarm through a two-stage ``afs_sync`` without reset,
widens STATUS to four bits and adds two flops for the frame record:

- ``droop_open`` collects the synchronized alarm since the last ``af_taken``
  and restarts at it.
- ``frame_droop`` takes ``droop_open`` or the synchronized alarm at
  ``af_taken``, which is the edge at which the region list swaps its banks.

``af_taken`` lags the handshake at the pins by one cycle (the ``af_ready_i``
port register), and the synchronizer lags the alarm by two, so the frame
record ends with the alarm of the cycle before the handshake without a further
flop.

- Crossing: the alarm enters the first stage alone, and the first stage feeds
  only the second (and its own scan path). Sign-off lists the crossing as a
  two-stage synchronizer. Both modes bound the path from the sensor pin to the
  first stage to one core period, with no hold check.
- Alarm path: the first stage adds one flop input to the net from the sensor
  pin to the port buffer. The 150 ps bound is measured on the final parasitics
  (``make targets``).
- Clock: the synchronizer and ``droop_open`` change in any cycle, so they have
  no clock gate. An alarm while the datapath idles is still recorded.
- Scan: no chain ends on the synchronizer's first stage.
