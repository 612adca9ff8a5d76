FUXIAN-AFS ports and registers
==============================

``afs_top`` takes the defocus map of each frame from the PD correlator on its
west edge and hands one AF result per frame to the lens-drive controller on its
east edge. Firmware reads the frame's region list and the sensor codes through a
request/acknowledge port on the north edge. Everything runs on ``clk``. The only
parameter seen at the ports is ``NUM_SLOTS`` (target slots, 6 to 12, 6 in this
design).

Every input except ``rst_n`` is sampled at the rising edge of ``clk`` by a port
register that takes the pin with no logic in front of it, and every output
except ``droop_alarm_o`` comes straight from a register. ``af_ready_i`` also
clears the ``af_valid_o`` register through one gate, because ``af_valid_o`` must
fall in the cycle after the handshake. A cycle below means one period of
``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1111 ps. Scan shift uses the same port.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low. It must stay low for at least 3 cycles.
   * - ``pd_valid_i``
     - in
     - 1
     - A beat is offered.
   * - ``pd_ready_o``
     - out
     - 1
     - A beat is accepted in a cycle in which ``pd_valid_i`` and ``pd_ready_o`` are both high.
   * - ``pd_cell_i``
     - in
     - 64
     - One cell of each stripe. Lane s is bits 16s+15 to 16s, see the beat table.
   * - ``pd_row_start_i``
     - in
     - 1
     - The beat is column 0 of its row.
   * - ``pd_row_end_i``
     - in
     - 1
     - The beat is column 479 of its row.
   * - ``pd_frame_start_i``
     - in
     - 1
     - The beat is row 0, column 0 of a frame.
   * - ``pd_frame_end_i``
     - in
     - 1
     - The beat is the last column of the frame's last row.
   * - ``af_valid_o``
     - out
     - 1
     - An AF result is offered. It stays high, with ``af_result_o`` unchanged, until accepted.
   * - ``af_ready_i``
     - in
     - 1
     - The lens-drive controller takes the result in a cycle in which ``af_valid_o`` is high.
   * - ``af_result_o``
     - out
     - 96
     - AF result, see its bit table. Zero after ``rst_n``, otherwise it holds the last result.
   * - ``reg_req_i``
     - in
     - 1
     - Register request, held high until the acknowledge.
   * - ``reg_write_i``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr_i``
     - in
     - 14
     - Word address.
   * - ``reg_wdata_i``
     - in
     - 32
     - Write data.
   * - ``reg_ack_o``
     - out
     - 1
     - High for exactly one cycle per request.
   * - ``reg_rdata_o``
     - out
     - 32
     - Read data in the acknowledge cycle of a read, 0 in every other cycle.
   * - ``droop_alarm_o``
     - out
     - 1
     - The sensor's ``droop_alarm`` through buffers only, with no register.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Tied to 0 in the RTL and driven by the last flop of each chain after stitching.

The sensor macro ``td_sensor`` is inside the block and has no port of its own
apart from ``droop_alarm_o``.

Map input
---------

The map is up to 1920 columns by 1080 rows and arrives as four stripes of 480
columns side by side. Stripe s covers global columns 480 s to 480 s + 479. Each
beat carries the cell at one column of one row in each of the four stripes, so a
row takes 480 beats and the beat at column c holds the global columns c, 480 + c,
960 + c and 1440 + c.

.. list-table:: Lane s of ``pd_cell_i``
   :header-rows: 1
   :widths: 25 15 60

   * - Bits
     - Field
     - Meaning
   * - 16s+9 to 16s
     - ``disp``
     - Disparity, signed two's complement, -512 to 511
   * - 16s+15 to 16s+10
     - ``conf``
     - Confidence, 0 to 63

The correlator must hold a beat and its flags unchanged while ``pd_valid_i`` is
high and ``pd_ready_o`` is low. It may leave gaps (``pd_valid_i`` low) anywhere,
inside a row as well as between rows, and the result of a frame does not depend
on them.

The block places beats by its own counters. A frame has H rows, where H is the
value of MAP_HEIGHT latched for that frame, and every row has exactly 480 beats.
The four flags are checked against the counters on every beat that is not
discarded: ``pd_row_start_i`` must equal (column = 0), ``pd_row_end_i`` (column =
479), ``pd_frame_start_i`` (row = 0 and column = 0) and ``pd_frame_end_i`` (row =
H - 1 and column = 479). A beat whose flags disagree sets STATUS.FLAG_ERROR and is
otherwise processed as the counters place it.

Flow control
~~~~~~~~~~~~

Inside a row the block never stalls. ``pd_ready_o`` is low only in these cases:

* during either reset, from the cycle after it starts (see Resets)
* in the first three cycles after either reset ends
* from the second cycle after the last beat of each row, until the row's
  blanking work is done
* before the first beat of a frame, until the previous frame's AF result has been
  accepted and the region-list banks have swapped.

``pd_ready_o`` is set before the beat of its cycle has reached the input unit,
so it is still high in the cycle after the last beat of a row or frame. A beat
accepted in that cycle waits in a one-beat skid buffer until the row's blanking
work is done, or until the next frame may start, and ``pd_ready_o`` stays low
until the beat has gone on. No beat is lost or taken twice. Because of the
correlator's row gap, no beat is offered in that cycle in normal operation.

The correlator leaves at least 64 cycles between rows, so a row's blanking work
costs throughput only when it takes longer than that. After the cycle in which a
row's last beat is accepted, ``pd_ready_o`` falls, and it is high again at most

   32 + 2 L + C + 6 F cycles

after that cycle. L is the number of merges in the row and C the number of
labels that close in its blanking, both summed over the four stripes, and F is
the number of regions whose closing labels are folded into a label of the same
region that stays open (all three are defined under Labeling). The seam unit
takes the row's merges and seam joins at one a cycle and drains the closing
labels at one a cycle, and each folded region holds the next drains back for
six cycles while its sum is folded. The bound does not apply to the frame's last row, which is
covered by the AF latency below. The testbench checks it on every row. A full 1920 x 1080 frame must take at most 590,000 cycles from its first to
its last accepted beat on the workload map.

After the AF handshake of frame n, ``pd_ready_o`` is high no later than 4 cycles
after the handshake cycle (3 in this design, 4 when the next frame's first beat
waits in the skid buffer). No beat of frame n + 1 is accepted
in the handshake cycle or before it, except one offered in the cycle right after
frame n's last beat, which the skid buffer holds until then.

Labeling
--------

A cell is confident when ``conf >= CONF_MIN``. Two neighbouring cells a and b
join when both are confident, both are labeled and ``|d_a - d_b| < JOIN_TOL``
(the absolute value of the signed difference, strictly less). Neighbours are the
left and the upper cell (4-connectivity). Row 0 of a frame has no upper row, and
column 0 of a stripe has no left neighbour inside its stripe.

A region is a set of labeled cells connected by joins across the whole map,
including joins between column 479 of stripe s and column 0 of stripe s + 1 in
the same row. Without label overflow every region is a connected component of
the confident cells under the join rule. The rules below decide which confident
cells stay unlabeled when a stripe runs out of labels, and the testbench model
implements them exactly.

Each stripe labels its own cells with 64 labels (0 to 63). For a confident cell
with left label L (the previous column's label, if labeled) and upper label U
(the upper cell's label, translated to its current root), the decision is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Joins
     - Label taken
   * - left only
     - L
   * - up only
     - U
   * - left and up, L = U
     - L
   * - left and up, L different from U
     - L. This is a merge: L survives and U loses.
   * - neither
     - The lowest-numbered free label. If no label is free, none.

A cell that is not confident, or a confident cell that got no label, is
unlabeled. An unlabeled cell joins nothing, so it counts as not confident for
its right and lower neighbours. Every confident cell that gets no label adds one
to OVERFLOW_COUNT and sets STATUS.LABEL_OVERFLOW.

A stripe's label is free when it is not allocated. The labels are allocated and
freed by these rules:

* At the start of a frame all 64 labels are free.
* A label is allocated when a cell takes it as a new label.
* A label closes when it is a root that no cell of the row took. It is free from
  column 0 of the next row. At the end of the frame every root closes.
* A label that loses a merge in row y is free for cells of row y + 1 at columns
  c >= M + 2, where M is the last column of row y at which that stripe made a
  merge. When M + 2 > 479 the loser is free from column 0 of row y + 2. Losers of
  the frame's last row are freed at the end of the frame.

So a stripe runs out of labels exactly when its open regions (roots allocated
and not closed) and its losers that are not yet free hold all 64. A region that
spans a seam holds one label in each stripe it touches, and a part that closes
while another part of its region is still open frees its label like any other
closing label.

L in the flow-control bound counts the merges of the row over the four stripes,
and C counts the labels that close in its blanking over the four stripes. F
counts the regions that span a seam and, in that row, have some labels closing
and at least one label that stays open. The statistics of their closing labels
are folded into the open one.

Regions
-------

A region is complete when a row contains none of its cells, or at the end of the
frame. Its statistics are kept in global coordinates (x = 480 s + column, y =
row): the bounding box, the cell count and the sums of x, y, disparity and
confidence over its labeled cells. Each complete region is then reduced to a
result. The quotients are unsigned and truncated, and the count is never 0:

* ``mean_d`` = sign(sum of d) x (\|sum of d\| / count), signed 10 bits
* ``mean_c`` = sum of conf / count, 6 bits
* ``centroid_x`` = sum of x / count and ``centroid_y`` = sum of y / count, 11
  bits each.

Every complete region is scored by the tracker and, up to 512 per frame, written
to the region list.

.. list-table:: Region record, 128 bits
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``x_min``
     - Leftmost global column
   * - 21:11
     - ``x_max``
     - Rightmost global column
   * - 32:22
     - ``y_min``
     - Top row
   * - 43:33
     - ``y_max``
     - Bottom row
   * - 64:44
     - ``count``
     - Labeled cells, at least 1
   * - 74:65
     - ``mean_d``
     - Mean disparity, signed
   * - 80:75
     - ``mean_c``
     - Mean confidence
   * - 91:81
     - ``centroid_x``
     - Mean global column
   * - 102:92
     - ``centroid_y``
     - Mean row
   * - 127:103
     - reserved
     - 0

Region list
~~~~~~~~~~~

The region list has two banks of 512 records. The block writes the regions of
the current frame into one bank while firmware reads the other, and the banks
swap at the end of the cycle after the one in which the frame's AF result is
accepted. The records of a frame are in arrival order, which is not specified,
so the testbench compares a list as a set. Regions beyond the 512th of a frame are
scored by the tracker but not listed, and they set STATUS.LIST_OVERFLOW. After
``rst_n`` the readable bank is bank 0 and holds no record.

Firmware reads record r, word w at address 0x2000 + 4 r + w, where word 0 holds
record bits 31:0 and word 3 holds bits 127:96. Records at or beyond the count in
LIST_INFO read as 0.

Tracker and AF result
---------------------

The tracker keeps ``NUM_SLOTS`` target slots. A valid slot holds a box, a depth
(signed 10 bits), a centroid, a mean confidence, a count, an age (0 to 15) and a
hit count (0 to 255). Every slot is free after either reset.

Each region R of a frame is scored against every slot S that was valid at the
start of the frame:

* overlap = max(0, min(R.x_max, S.x_max) - max(R.x_min, S.x_min) + 1) x
  max(0, min(R.y_max, S.y_max) - max(R.y_min, S.y_min) + 1)
* score = overlap when overlap > 0 and ``|R.mean_d - S.depth| < DEPTH_TOL``,
  otherwise 0 (no match).

One region is better than another for a slot when it has the higher score, then
the larger count, then the smaller ``x_min``, then the smaller ``y_min``. The
next tie-break is arrival order, which is not specified, and the testbench
avoids such ties. Each slot keeps its two best regions with a score above 0. A
region whose score is 0 for every valid slot and whose count is at least
MIN_SIZE is a candidate, and the two best candidates are kept, ordered by larger
count, then smaller ``x_min``, then smaller ``y_min``.

At the end of the frame, in this order:

1. Slots with a best region are taken in order of their best score, highest
   first, lower slot index first on a tie. Each takes its best region if no
   earlier slot took it, else its second if no earlier slot took that, else
   nothing.
2. A slot that took a region copies its box, ``mean_d`` as depth, centroid,
   ``mean_c`` and count, sets age to 0 and adds 1 to hits, saturating at 255.
3. A valid slot that took nothing adds 1 to its age. When the new age is greater
   than MAX_AGE (compared at full width, so MAX_AGE = 15 frees a slot after its
   16th frame without a match) the slot becomes free.
4. Free slots, lowest index first, take the candidates, best first. A slot
   started this way copies the region as in step 2 with age 0 and hits 1.
5. The AF area is the valid slot with age 0 that has the highest hits, then the
   larger count, then the lower index.

Every frame that completes gives exactly one AF result, including a frame with
no region. When no slot has age 0 the result has ``found`` = 0 and every field
other than the frame number is 0.

.. list-table:: AF result, ``af_result_o``
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``x_min``
     - Box of the picked slot, global columns
   * - 21:11
     - ``x_max``
     -
   * - 32:22
     - ``y_min``
     - Box of the picked slot, rows
   * - 43:33
     - ``y_max``
     -
   * - 53:44
     - ``depth``
     - Slot depth, signed
   * - 64:54
     - ``centroid_x``
     -
   * - 75:65
     - ``centroid_y``
     -
   * - 81:76
     - ``mean_c``
     -
   * - 85:82
     - ``slot``
     - Index of the picked slot
   * - 86
     - ``found``
     - 1 when a slot was picked
   * - 87
     - ``new_track``
     - 1 when the picked slot started in this frame
   * - 95:88
     - ``frame``
     - Frame number, low 8 bits

Frames are numbered from 0 in the order their results are made, counting from
the last reset of either kind. A partial frame makes no result and takes no
number.

The result of a frame is offered at most 400 cycles after the cycle in which the
frame's last beat is accepted (the first cycle with ``af_valid_o`` high counts).
The testbench reports the largest value it sees as ``af_latency_cycles``. At most
one result is pending at a time, because the next frame cannot start before it
is accepted.

Register port
-------------

A request starts in a cycle in which ``reg_req_i`` is high and no request is
pending. The address, ``reg_write_i`` and the write data are sampled in that
cycle. ``reg_ack_o`` is high for exactly one cycle, at most 8 cycles after the
start, and ``reg_rdata_o`` holds the read data in that cycle. The requester keeps
``reg_req_i`` high up to and including the acknowledge cycle and drops it in the
cycle after, unless it starts another request there.

A write takes effect in its acknowledge cycle, and from that cycle on the block
uses the new value. A read returns the state of the second cycle after its
start. Writes to read-only or unmapped addresses are acknowledged and ignored,
and reads of unmapped addresses return 0. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x41465301
     -
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - [0] SOFT_RESET, the datapath is held in reset while it is 1
   * - 0x0002
     - MAP_HEIGHT
     - RW
     - 1080
     - [10:0] rows per frame, 1 to 1080. The value 0 or a value above 1080 runs
       as 1080. Reads return the value written.
   * - 0x0003
     - CONF_MIN
     - RW
     - 16
     - [5:0]
   * - 0x0004
     - JOIN_TOL
     - RW
     - 8
     - [9:0]
   * - 0x0005
     - DEPTH_TOL
     - RW
     - 32
     - [9:0]
   * - 0x0006
     - MIN_SIZE
     - RW
     - 64
     - [20:0]
   * - 0x0007
     - MAX_AGE
     - RW
     - 4
     - [3:0]
   * - 0x0008
     - STATUS
     - RO, write 1 to clear
     - 0
     - [0] FLAG_ERROR, [1] LABEL_OVERFLOW, [2] LIST_OVERFLOW, [3] DROOP_SEEN
       (from release 1.2), all sticky
   * - 0x0009
     - OVERFLOW_COUNT
     - RO, any write clears
     - 0
     - [15:0] confident cells left unlabeled, saturating at 65535
   * - 0x000A
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] AF results accepted since ``rst_n``
   * - 0x000B
     - LIST_INFO
     - RO
     - 0
     - [9:0] records in the readable bank, [16] readable bank, [17]
       FRAME_DROOP of its list (from release 1.2), [31:24] frame number of its
       list
   * - 0x000C
     - SENSOR
     - RO
     - 0
     - [9:0] ``temp_code``, [23:16] ``droop_code``, [31] a capture has happened
       since ``rst_n``
   * - 0x2000 to 0x27FF
     - REGION_LIST
     - RO
     -
     - Record r, word w at 0x2000 + 4 r + w

MAP_HEIGHT, CONF_MIN, JOIN_TOL, DEPTH_TOL, MIN_SIZE and MAX_AGE are latched for
each frame in the cycle after the one in which its first beat is accepted (if
that beat waited in the skid buffer, in the third cycle after the AF handshake
cycle of the frame before). A write whose acknowledge comes in or
before the latching cycle applies to the frame, and a later one applies from the
next frame.

Sensor
------

The sensor strobes its codes every 20 ns on ``sample_clk``, asynchronously to
``clk``. Both codes are captured together on the sixth rising edge of ``clk``
after the strobe synchronizer's first stage takes the strobe. At the rated
clock that is between 6.2 ns and 15 ns after each strobe, except for the first capture after
``rst_n`` when its reset ends while ``sample_clk`` is high, which can come later
than 15 ns but still before the next strobe. So SENSOR always holds a pair from
one strobe, provided that no period of ``clk`` is longer than 2.3 ns. Under a
longer period, as the clock throttle may give, a read can return codes that are
still settling. With the sensor running,
SENSOR[31] is set within 40 cycles after the reset of ``rst_n`` ends. The codes
are not affected by the soft reset.

``droop_alarm_o`` follows the sensor's ``droop_alarm`` at all times, in reset and
in scan shift too, with at most 150 ps of delay at SS.

Droop records
~~~~~~~~~~~~~

From release 1.2 the block also records the alarm for firmware, which reads the
records through the register port. Both take the alarm from the sensor's pin
through a two-stage synchronizer to ``clk``. ``droop_alarm_o`` is not affected.

- STATUS[3] DROOP_SEEN is set when the alarm is seen and stays set until it is
  cleared by writing 1, like bits 0 to 2. It tells that the alarm was seen at
  some time since the last clear, but not in which frame: an alarm that comes
  between a read that returns 1 and the write that clears the bit is merged
  into the earlier one and erased by the clear.
- LIST_INFO[17] FRAME_DROOP belongs to the readable list. It is 1 when the alarm
  was seen in any cycle from the AF handshake cycle of the frame before, up to
  and including the cycle before the list's own AF handshake cycle. An alarm in
  a handshake cycle counts for the next frame. The record changes at the bank
  swap, together with the list, so that one LIST_INFO read returns the count,
  bank, frame number and FRAME_DROOP of the same list. The first list after
  ``rst_n`` covers the cycles from the last cycle of the reset on.

The alarm is asynchronous. Below, it is seen in a cycle when it is high at the
rising edge of ``clk`` that ends that cycle, and lengths are counted in rising
edges rather than in picoseconds, because the clock throttle may stretch the
period while the alarm is high. The figures are exact in the RTL. In silicon
the first stage of the synchronizer may take an alarm one cycle late, or miss
an alarm that is high at one edge only, so every boundary below moves by up to
one cycle (the synchronizer's band).

The records see the alarm only at rising edges of ``clk``. They are complete
only when the chip's clock throttle lets at least two rising edges of ``clk``
pass while the alarm is high. An alarm that spans no edge, for example one that
ends inside a period that the throttle has stretched, is not recorded.

.. list-table:: Droop records at the pins
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Shortest alarm
     - An alarm that is high at two consecutive rising edges is always
       recorded in both records. One that is high at one edge only is recorded
       in the RTL and may be missed in silicon. One that is high at no edge may
       be missed.
   * - Read after an alarm
     - An alarm seen in cycle c sets DROOP_SEEN for every read that starts in
       cycle c + 1 or later (c + 2 within the band). A read that starts in
       cycle c or earlier does not see it.
   * - Write 1 to STATUS[3]
     - DROOP_SEEN is cleared in the write's acknowledge cycle unless the alarm
       was seen in the cycle in which the write starts or later, in which case
       it stays set. An alarm last seen before the start cycle is erased (one
       cycle before it stays set within the band). A write of 0 to bit 3 leaves
       it unchanged.
   * - Alarm and AF handshake
     - With the handshake in cycle k, an alarm seen in cycle k - 1 or earlier
       (back to the previous handshake cycle) counts for the list that becomes
       readable at this handshake, and one seen in cycle k or later counts for
       the next list.
   * - ``rst_n``
     - The reset clears both records. An alarm seen in the last cycle of the
       reset or later is recorded, and one that ended before that is not, even
       if it was still high when the reset started.
   * - Soft reset
     - The soft reset neither clears nor stops the records: an alarm during
       it is recorded as at any other time. A frame cut by the soft reset
       makes no list, so the next list's FRAME_DROOP covers the cut frame's
       cycles as well.
   * - A request in the first cycle after ``rst_n``
     - It reads FRAME_DROOP = 0. It reads DROOP_SEEN = 1 if the alarm was seen
       in the last cycle of the reset, by the two rows above, and 0 otherwise.

Resets
------

``rst_n`` enters a two-stage synchronizer. Its reset is active from the second
rising edge of ``clk`` after ``rst_n`` falls until the second rising edge after
it rises, and every register of the block is reset during it, except the two
stages of the droop synchronizer (from release 1.2), which have no reset and
hold only the alarm of the last two cycles. The soft reset is
active in every cycle in which CONTROL.SOFT_RESET is 1, from the acknowledge of
the write that sets it to the cycle before the acknowledge of the write that
clears it. It resets the input, the labelers, the seam unit, the divider, the
tracker's slots and the writing side of the region list. It keeps the registers,
the sensor codes, the readable bank, and an AF result that is already offered,
together with the list of that frame waiting for the swap.

The registers that drive the ports take a reset at its first edge, so the ports
change from the cycle after the reset starts. For ``rst_n`` that is the third
rising edge after it falls. The soft reset closes only ``pd_ready_o``, from the
cycle after the acknowledge that sets SOFT_RESET. A transfer in the first cycle
of a reset still completes, and the logic behind each port takes the reset only
once that transfer has reached it, so no port accepts a transfer while the logic
behind it is in reset. The register unit, the region list and the sensor capture
take the reset of ``rst_n`` one cycle later than the ports. The input unit takes
either reset two cycles later, and the rest of the datapath three cycles later.
Each of them also leaves the reset that many cycles after it ends.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - During ``rst_n``
     - During the soft reset
     - After either reset
   * - ``pd_ready_o``
     - Low from the cycle after the reset starts
     - Low from the cycle after the acknowledge that sets it
     - Low in the first three cycles after, then high unless an AF result is pending.
       Beats are accepted and discarded until one carries ``pd_frame_start_i``,
       which becomes row 0, column 0 of a new frame. Discarded beats are not
       checked against the flags.
   * - ``af_valid_o``, ``af_result_o``
     - Low, and the result is 0, from the cycle after the reset starts
     - Unchanged. A pending result stays offered until accepted.
     - No result for the frame that the reset cut, and none for a frame whose
       result was not yet offered. The next result is frame 0.
   * - ``reg_ack_o``, ``reg_rdata_o``
     - Low and 0 from the cycle after the reset starts. A pending request is
       dropped without an acknowledge.
     - Normal operation
     - A request may start in the first cycle after ``rst_n``. A request held
       through ``rst_n`` starts again in that cycle, with the address then
       present.
   * - ``droop_alarm_o``
     - Follows the sensor
     - Follows the sensor
     - Follows the sensor

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A configuration register is written during a frame
     - The frame keeps the values latched at its first beat. The new value
       applies from the next frame, by the latching rule under Register port.
   * - CONTROL.SOFT_RESET is written during a frame
     - It takes effect in the acknowledge cycle. The frame is dropped as under
       Resets.
   * - STATUS is cleared in the same cycle as an event sets one of its bits
     - The bit stays set. For DROOP_SEEN the cases are given at the pin under
       Droop records. Every event of a frame has set its bit by the cycle in
       which the frame's AF result is offered.
   * - OVERFLOW_COUNT is written while cells overflow
     - The count restarts at 0 and the cells of the write's cycle are counted
       after the clear. The count of a frame is complete once its AF result is
       offered.
   * - A region-list read or a LIST_INFO read meets a bank swap
     - Both follow the bank readable in the second cycle after the request
       starts. A request that starts in the cycle before the AF handshake reads
       the old bank, and one that starts in the handshake cycle or later reads
       the new one. Firmware that reads LIST_INFO before and after a list can tell
       whether the list changed on the way.
   * - FRAME_COUNT is read while a result is accepted
     - A read that starts in the handshake cycle or later counts the result.
   * - ``af_ready_i`` is held low across the end of a frame
     - The result stays offered and the next frame's first beat waits. The
       readable bank keeps the previous frame's list until the handshake. No
       result or list is lost, and the correlator is stalled.
   * - The flags disagree with MAP_HEIGHT or with the column count
     - The counters win and FLAG_ERROR is set. For example, with MAP_HEIGHT = 100
       a beat with ``pd_frame_end_i`` at row 49 is taken as row 49 of a 100-row
       frame, and the beat after it is row 50.
   * - A new region finds no free label
     - The cell stays unlabeled, as under Labeling. The region it would have
       started is reported without it, and its neighbours do not join through it.
   * - The soft reset is set while an AF result is offered
     - The result stays offered, unchanged, until accepted. Its list becomes
       readable at the handshake and FRAME_COUNT counts it. ``pd_ready_o`` stays
       low until then, even when the soft reset has already ended.
   * - The soft reset is set while a frame's last regions are being reduced
     - The frame makes no result. Its partly written list is dropped and the
       readable bank is unchanged.
   * - A request or a beat comes in the first cycle after a reset ends
     - A register request starts in that cycle and is acknowledged normally,
       showing reset values after ``rst_n``. A beat is accepted from the fourth
       cycle, by the flow-control rules.
   * - A register request is pending when ``rst_n`` falls
     - It is dropped with no acknowledge. A write may or may not have taken
       effect, and the reset clears it anyway.
   * - Two sensor captures and a SENSOR read
     - The read returns one whole pair, either the older or the newer. The order
       is free.
