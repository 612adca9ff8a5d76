FUXIAN-AFS design plan
======================

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map into regions of like depth,
follows up to ``NUM_SLOTS`` subjects from frame to frame and hands the
lens-drive controller one AF area per frame. It is one flat ASAP7 block,
``afs_top``, at 900 MHz (1111 ps) at SS, with about 50,000 cells, twenty SRAM
macros and the temperature and droop sensor ``td_sensor`` as a black box.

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
     - Handshake on ``pd_*``, column and row counters, flag checks against the
       programmed height, frame configuration latch, frame gating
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
   the row into its final root. For each receiving root the root's entry is read
   once, the losers' entries are read and added one a cycle, and the sum is
   written back. Each fold is also sent to the seam unit as a union event
   (loser, root). The seam unit takes one union event a cycle from the four
   stripes in turn.

B. Seam joins. For s = 0 to 2 the seam unit tests the join rule between column
   479 of stripe s and column 0 of stripe s + 1 of the row just ended, using
   their roots after the row's merges. A join unions the two groups.

C. Closing. A root that no cell of the row took is closing, and at the end of
   the frame every root is closing. The seam unit drains the closing parts group
   by group over one stream at one part a cycle (drain data returns two cycles
   after the request). When the group still has an open member in any stripe,
   each closing part is folded into the lowest-numbered open member, stripe
   first and then label, through that member's labeler. Otherwise the closing
   parts are added in the seam accumulator and leave as one region after the
   last of them.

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

The blanking work of row y is about 20 + max(R, L) + C cycles. Here L is the
number of merges of the row over the four stripes (the seam unit's union events),
R is the largest number of fold reads in one stripe (its losers plus their
receiving roots, at most 64) and C is the number of closing labels over the four
stripes. The 20 cycles are the pipeline tail (10), phase B (2), the drain and fold
tails (6) and phase D with row_done (2). A row therefore costs nothing beyond
the 64 blanking cycles while max(R, L) + C stays within 44. The bound that the
testbench checks, 32 + 2 L + C, covers R with 2 L and leaves 12 cycles for
implementation. The workload map has a handful of subjects and far fewer merges
and closings per row. A closure-heavy map (the second review's case 1 repeated
over the frame) closes 256 labels every other row and runs about 276 cycles of
blanking on those rows, about 702,000 cycles a frame. The closure run reports
this beside the workload's figure.

The AF result is due at most 400 cycles after the frame's last beat. The worst
case is itemized below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Pipeline tail of the last row
     - 10
   * - Last-row merge folds and seam joins (phases A and B)
     - 70
   * - Closing drains, up to 256 regions at one a cycle (phase C)
     - 256
   * - Divider and scoring
     - 20
   * - Slot assignment, update and AF pick
     - 16
   * - Output register
     - 2
   * - Total
     - 374

This leaves 26 cycles against the bound. The split between phases A and C is an
envelope. A stripe's losers and its closing roots share its 64 labels, so phases
A and C together take at most 288 cycles (one stripe with 32 losers folded into
32 roots and 64 closing roots in each other stripe), not 326. The testbench
builds the largest case and reports ``af_latency_cycles``.

Resets
------

``rst_n`` enters ``u_reset_sync`` (``afs_sync``, two stages), and the
synchronized reset is synchronous everywhere, so every flop is a plain DFF that
scan can replace. The soft reset is CONTROL bit 0. Together they form
datapath_reset, which clears the input, the labelers, the seam unit, the
divider, the tracker's slots and the writing side of the region list. The soft
reset leaves the registers, the sensor capture, the readable bank and an AF
result that is already offered, together with the completed list of that frame,
which still swaps in at its handshake.

After either reset the input discards beats until one carries
``pd_frame_start_i``, and no result is made for the frame that the reset cut.
This is the fix for the second review's case 4. ``pd_ready_o``, ``reg_ack_o``
and ``af_valid_o`` are gated by the synchronized reset, so no port takes a
transfer while the logic behind it is in reset. ``interface.rst`` lists what
each port does during and after each reset.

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

Floorplan
---------

::

   N  +------------------------------------------------------------------------------+
      |RB0 |          |ST0b|RB2 |          |ST2b|      |RL0 >  < RL1   RL2 >  < RL3 |
      |ST0a| lane 0   |ST0c|ST2a| lane 2   |ST2c| seam |                            |
      |RB1 |          |ST1b|RB3 |          |ST3b|      |  region list, registers    |
      |ST1a| lane 1   |ST1c|ST3a| lane 3   |ST3c|      |----------------------------|  E
   W  |----+----------+----+----+----------+----+      |  divider, tracker, AF out  |
      |  input   mask buses of the four lanes ------->  |        +------+            |
      |                                                 |        |sensor|            |
   S  +------------------------------------------------------------------------------+
           scan ports                                        [td_sensor]  alarm port

West to east, with the outline estimate of 243 x 152 um:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - x (um)
     - Content
   * - West column
     - 0 to 8.4
     - RB0, ST0a, RB1, ST1a, mirrored so that their pins face east
   * - Channel 0/1
     - 8.4 to 48
     - Lane 0 in the north half, lane 1 in the south half
   * - Middle columns
     - 48 to 65
     - ST0b, ST0c, ST1b, ST1c facing west, then RB2, ST2a, RB3, ST3a facing east
   * - Channel 2/3
     - 65 to 105
     - Lanes 2 and 3
   * - East column
     - 105 to 113
     - ST2b, ST2c, ST3b, ST3c facing west
   * - Seam
     - 113 to 130
     - Seam unit
   * - East part
     - 130 to 243
     - Region list, registers, divider, tracker, AF port

* Every register-file column is four macros, 123.2 um tall for the columns with
  row buffers and 112 um for the others. The columns stand against the north
  edge, which leaves a strip of about 29 um along the south edge under them.
  Each lane sits in its half of a channel between its own four macros, so the
  statistics loop never leaves the channel.
* The ``pd_*`` pins are on the west edge within the south strip, where the
  input unit sits, so the beats reach lanes 2 and 3 through the strip and not
  over the macros. The scan ports are on the south edge in the west half.
* The region-list SRAMs (84 um tall) stand in two facing pairs in the north-east
  (RL0 mirrored facing RL1, RL2 mirrored facing RL3), with the region-list logic
  between the pairs and the registers beside them. The ``reg_*`` pins are on
  the north edge between the seam unit and RL0, with ``clk`` and ``rst_n`` at
  the centre of the north edge.
* The ``af_*`` pins are on the east edge in the south half, next to the tracker.
* ``td_sensor`` sits on the south edge with its centre at 62% of the core width
  (x = 150.7 um), 5 um above the core edge so that its halo reaches the edge.
  The sensor spans x 144.7 to 156.7 and y 5 to 21, the halo x 139.7 to 161.7 and
  y 0 to 26. The halo is a hard placement blockage and an M1 to M4 routing
  blockage. ``droop_alarm_o`` is on the south edge just east of the halo, and
  its wire crosses the halo on M5 and M6, about 30 um long (estimate 40 ps at
  SS with one buffer against the 150 ps limit).

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

M1 to M4 are blocked over every macro. M5 and M7 run north-south, so M6 (64 nm
pitch) is the only layer that carries the buses east over a macro column. A
column of 123.2 um has 1,925 M6 tracks, about 1,650 after the sparse M6 straps.

The buses between the lanes and the seam unit are counted from the labeler's
interface. Per lane they are about 187 control and seam signals eastward (the
column 0 and 479 cells, union events, allocation, the live and closing masks and
the handshakes), the 64-bit free mask westward and the drain and fold data. The
drain data of the four lanes are combined by an AND-OR in the channels, because
only one part is drained per cycle, and the fold data is one bus that every
lane taps. The busiest crossing is the east column, which carries every lane's
buses.

.. list-table:: M6 over the east column, estimate
   :header-rows: 1
   :widths: 60 20

   * - Bus
     - Wires
   * - Control and seam signals, 4 lanes x 59 (without the masks)
     - 236
   * - Handshakes westward, 4 lanes x 4
     - 16
   * - Drain data, combined, with its label and valids
     - 198
   * - Fold data, shared, with its label
     - 193
   * - Live, closing and free masks of lanes 2 and 3, 2 x 192
     - 384
   * - Total, of about 1,650
     - 1,027

The masks of lanes 0 and 1 (384 wires) run east through the south strip on M4
and M6 instead, where about 1,000 tracks are free of macros. Over the middle
columns the count is about 520. M6 straps over the columns are kept sparse for
this reason.

The top reserves every third M7 track across the block for the ISP's buses. We
keep those tracks free of our wires and straps, which leaves about 2,500 of the
3,800 M7 tracks of a 243 um block. M8 and M9 carry the top's power grid and we
do not use them.

Power grid
~~~~~~~~~~

* VDD and VSS run on M1 and M2 rails, with straps on M3, M5 and M6. M7 straps,
  placed only on unreserved M7 tracks, are the block's supply pins, and the top's
  M8 and M9 grid lands on them. The sign-off feed points model that grid.
* The register-file and SRAM supply pins are on M4 and connect to M5 straps
  that run along each macro column, with M6 straps over the columns kept sparse.
* ``VDDS`` comes from its own feed point on an M7 strap over the sensor and goes
  down a via stack to the sensor's ``VDDS`` pin. It touches no VDD shape and is
  checked by LVS as its own net. VSS is shared with the block.

Feed points
~~~~~~~~~~~

The top's grid is not given to the block, so the sign-off feed points assume
the sparser of the grids that a top would build over it: horizontal M8 lines
for VDD and VSS every 50 um, at y = 40, 90 and 140 um in the block, and vias
from M8 down to the block only at every ninth M7 strap pair, that is every
9 x 5.376 = 48.384 um, on the pairs nearest x = 25, 75, 125, 175, 225 and
275 um. That gives 18 points on each of VDD and VSS, with no point nearer than
about 25 um to a core corner. A real top lands M8 on every strap it crosses,
so its drop is lower than this model's.

The M7 straps of the core grid lie every 5.376 um (28 M7 tracks, a whole
number of the top's track triples), VDD on the first free track of a triple
and VSS on the next, 0.064 um to its east. Their centres are those of the
flow's grid: VDD at 3.728 + 5.376 n um, VSS at 3.792 + 5.376 n um, so the
points lie at x = 25.232, 73.616, 127.376, 175.760, 224.144 and 272.528 um
for VDD and 0.064 um further east for VSS.

VDDS has one point, the middle of its only M7 strap, which stands on the VSS
track at x = 175.824 um between y = 10.716 and 21.804 um, over the sensor; the
VSS strap on that track stops 2 um short of it at each end. The point is at
y = 16.0 um.

The IR limit is 2% on VDD, VSS and VDDS, which is this block's share, since the
top's drop adds to it. At 0.63 V that is 12.6 mV. The figures below are
estimates until the workload run gives activity.

.. list-table:: Static IR budget, estimate
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - VDD and VSS
     - VDDS
   * - Macros (12 x 1.2, 4 x 2.0, 4 x 3.0 mW)
     - 34.4 mW
     -
   * - Sensor
     -
     - 0.4 mW
   * - Logic and clock tree
     - 20 mW
     -
   * - Current at 0.63 V
     - 86 mA
     - 0.63 mA
   * - M7 straps and vias to M6
     - 4 mV
     - 
   * - M5 and M6 mesh
     - 4 mV
     -
   * - M3 straps and M1, M2 rails
     - 4.5 mV
     -
   * - Strap and via stack to the pin
     -
     - 2 mV
   * - Total against 12.6 mV
     - 12.5 mV
     - 2 mV

The region-list SRAMs (3.0 mW each) are the densest load and sit closest to the
north and east feed points.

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
