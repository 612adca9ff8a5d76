Verification
============

The design is verified at its ports by one self-checking bench, ``afs_tb``,
written from the specification (``plan.rst`` and ``interface.rst``) and not
from the RTL. Every expected result comes from the reference model,
``model/afs_model.py``, which labels, folds, joins seams and tracks exactly as
the specification states and cross-checks each label-complete frame against a
plain flood fill of the same join graph. ``model/gen_cases.py`` turns each run
into a script of beats, register accesses and expectations in
``tests/cases/NAME.txt``. Maps are painted layers with a fixed integer hash for
noise, so the full 1920 x 1080 workload is rendered by the bench and not
stored.

For every frame the bench checks the AF result, reads the region list through
the register port and compares it with the expected set, and checks the
overflow count, the handshakes and the row-blanking bound of
``interface.rst`` on every row. Every run that completes a frame prints
``frame_cycles``, ``row_cycles`` and ``af_latency_cycles``.

Bench runs
----------

The figures are from ``signoff run signoff/afs.toml --only bench,coverage -j 2``
on the RTL with the port registers and the pipelined group search of the seam
unit (the commit after 2532217). All twelve runs pass, and together they cover
99.8% of the lines and 98.3% of the branches. The whole sign-off run of r17,
with the ``seam`` run's added frame, gave the same: 12 of 12 runs pass on the
RTL, 24 of 24 on the synthesized and final netlists from four starts each,
and 99.841% of lines and 98.282% of branches. Five of the nine uncovered
branches are the skid-buffer selects of ``afs_input``: no run offers a beat in
the cycle after a row's last beat, which is the only way to fill the skid
buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 10 14

   * - Run
     - What it covers
     - Frame cycles
     - Row cycles (worst)
     - AF latency (worst)
   * - ``workload``
     - Full 1920 x 1080 representative map with 64 cycles of row blanking.
       Measures throughput, and gives the activity for power.
     - 587,456
     - 544
     - 71
   * - ``labeler``
     - Merge lookup of review finding 1, unconfident runs, regions inside
       each stripe at global coordinates, random structured maps.
     - 20,365
     - 1,058
     - 173
   * - ``capacity``
     - No free label, 64 open regions with merges, loser release at
       column M + 2 (second-review case 3).
     - 52,160
     - 885
     - 310
   * - ``seam``
     - Seam dashes with a subject below row 128, groups over two to four
       stripes, a part closing while its group stays open (second-review
       case 2), ordered closing of several groups, and two unions in a row
       whose second drop side is renamed by the first, once by merges and
       once by seam joins. A copy of the RTL without that forwarding fails.
       A frame closes three parts of one group in one row, parts 0, 66
       and 67, so that two parts of stripe 1 drain in the same phase. Two
       frames fold the closing left parts of 3 and of 63 regions across seam
       0 into their open right parts in one row (F = 3 and 63). Seven
       frames merge a label that is alone in its group into a loser whose
       region crosses a seam, in each stripe and from both sides.
     - 93,504
     - 1,218
     - 121
   * - ``closure``
     - 32 dashes a row in every stripe, 256 one-cell regions closing in one
       row (second-review case 1), 256 regions closing at frame end.
     - 24,622 (40 rows)
     - 621
     - 313
   * - ``latency``
     - The slow ends of a frame (``plan.rst``, Throughput and latency): all
       256 labels closing in 128 two-part groups across seams 0 and 2, with
       joins in the last row and six valid slots with two matches each, at
       513 rows so that the region a slot takes as its second best reaches
       row 512; 252 last-row merges whose losers belong to groups across
       seams 0 and 2; 32 folded pairs in stripe 0 beside 192 closing lines; a
       comb of 63 losers in stripe 0, alone and across seam 0; the comb with
       all three seams joined in the last row. Each frame fails above 400
       cycles.
     - 279,008 (513 rows)
     - 544
     - 380
   * - ``tracker``
     - Two subjects touching for one frame, ageing, depth gate (DEPTH_TOL 32
       tried from both sides, and moves of 301, -530 and +530, more than half
       the disparity range), two slots competing for one region.
     - 9,728
     - 635
     - 62
   * - ``soft_reset``
     - Soft reset in mid-frame with the correlator going on without a frame
       start, a pending result kept through it (second-review case 4).
     - 9,718
     - 749
     - 310
   * - ``reset``
     - ``rst_n`` in mid-traffic, accesses in the first cycle after it; after
       codes have been captured, a reset whose first access reads SENSOR at
       its reset value 0, and SENSOR[31] set again 40 cycles later.
     - 18,023
     - 940
     - 58
   * - ``registers``
     - Configuration written during a frame, reads around a bank swap, the
       result held across two frame ends while the list is read, flags that
       disagree with the counters.
     - 6,464
     - 559
     - 243
   * - ``sensor``
     - Sensor crossing at a random phase, SENSOR register against the codes.
     - 3,200
     - 544
     - 60
   * - ``stalls``
     - Random gaps on ``pd_valid_i`` and random ``af_ready_i``.
     - 31,888
     - 1,246
     - 288

The workload frame takes 587,456 cycles against the 590,000 of the
specification. The worst AF latency is 380 cycles, in the latency run's joined
comb, against 400 (``plan.rst``, Throughput and latency). The other runs stay
within 313. The bench built by hand with 12 slots (``AFS_TB_NUM_SLOTS=12``,
with the cases of ``model/gen_cases.py --slots 12``) gives 398 cycles for the
same frame on commit 318d618, and its result checks follow the 12 slots. On the seam unit
before commit cf7dbb7, which started a union every second cycle, the latency
run fails: the frame with 252 last-row merges takes 569 cycles (587 with 12
slots). The closure map is the slow case for throughput: its
rows take up to 620 cycles, which would be about 670,000 cycles for a full frame
of it. The specification holds only the workload to the frame budget.

The bench watches ``pd_ready_o`` after the last beat of every row that has a
bound, from the second cycle on, since the port may stay open for one cycle
after a row ends. A row fails when ``pd_ready_o`` is not high again within
32 + 2 L + C + 6 F cycles of the last beat (``interface.rst``, Flow control),
with L, C and F from the model, whatever the gap before the next row. A row
cut by a reset is exempt unless it was already late, and a run that ends
while a row is watched fails. ``tests/cases/blank_bound_bad.txt`` holds row 8
of the F = 3 frame to 35 cycles, the bound without 6 F, and fails (``row 8 of
job 0: pd_ready_o high again 39 cycles after its last beat, bound 35``). In
the bench runs on commits 7a3f4eb and 318d618 every judged row meets its bound (3,530 rows
over the twelve runs, 3,579 with the seam frames of 5c20b09); the least margin is 7 cycles, in row 420 of the
workload (44 against 51).

In the whole sign-off runs of r17 and r19 the bench check noted 45 s and
50 s for the twelve runs, beside the other checks of those runs (eight
cores), and 117 s in r26, where ``make views`` (two threads) ran beside the
sign-off run as well; the bench check passed there. On commit f915a95
(run r46) the twelve runs, run one after another on an otherwise idle
machine from the bench check's build, take 70.8 s of processor time: the
workload 19.2 s, the latency run 12.9 s, the seam run 8.7 s and each other
run 0.3 s to 4.7 s. That is above the 40 s for all runs together that
sign-off advises, since gate-level simulation and the mutant check repeat
them; the bench check notes it and passes (73 s in r46's bench check, eight
cores). ``design.json`` gives the bench 60 s. No check fails on
the time. The bench check reports ``rtl_simulation_s`` and adds a note above
40 s. The mutant check stops a mutated run after 10 s plus five times the time
of the same run without a mutant, measured in the same job, and counts a run
that it stops as caught. The bench's watchdog counts cycles.

Mutants
-------

The sign-off mutant check caught 30 of 30 mutants over all modules and
16 of 20 in control logic (limits 26 and 14), in ``signoff run
signoff/afs.toml --only bench,mutants -j 3`` on the RTL with the port
registers and the pipelined group search of the seam unit, with the ``seam``
run's last frame and the CLOSE assertion of proof ``seam`` added. Before that
frame, the same check caught 30 of 30 and 15 of 20, and before the group search
changed 29 of 30 and 17 of 20 (commit 75a5816). On the RTL of commit
318d618, with the seam unit's two read ports, ``signoff run signoff/afs.toml
--only lock,design,bench,coverage,mutants -j 4`` (the CI's first step)
covered 99.84% of lines and 98.48% of branches and caught 29 of 30 and 16 of
20. The mutant it missed outside the four below inverted part of the decode
that clears the keep side's solo flag, which no run reached, so the seam run
gained frames whose surviving label is alone while the loser's region
crosses a seam. A copy of the RTL with that mutant fails them. With those
frames (commit 5c20b09) ``--only bench,mutants -j 4`` caught 30 of 30 and 16
of 20. For each of the four survivors
we found no case at the ports, and ``make proofs`` shows why. Sign-off
still counts all four as survivors, because its own proofs on the whole design
give up after about a minute.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Answer
   * - ``afs_seam.sv:547``, ``!rename`` stuck at 1 in ``fold_valid`` of
       stripe 2
     - Unreachable (proof ``seam``): the seam-fold property holds the fold
       back in the rename cycle without this term.
   * - ``afs_seam.sv:458``, ``phase == CLOSE`` stuck at 1 in ``take``
     - Redundant (proof ``seam``). A found group is held only in CLOSE, and
       ``take`` also needs ``group_valid``, so the term never decides it.
   * - ``afs_seam.sv:100``, bit 67 of ``draining`` stuck at 0 in the test for
       more than one closing part
     - Caught by the ``seam`` run. Its last frame closes stripe 0 label 0 and
       stripe 1 labels 2 and 3 (parts 66 and 67) as one group in row 4, so
       the group's drains end on that pair. A copy of the RTL with this
       mutant, made by hand, fails the run with an extra record for the group
       without part 67. The same copy passes the run without that frame.
   * - ``afs_stats.sv:230``, lost reset of ``update_valid`` in lane 1
     - No port shows it under the reset rules (proof ``stats``). The copy
       without the reset behaves as the RTL when every datapath reset lasts at
       least 3 cycles (proof ``top``) and the labeler and the seam unit request
       nothing from its second cycle on (proofs ``labeler`` and ``seam``). With
       resets of 2 cycles the copy writes other data into its register file.
   * - ``afs_rowbuf.sv:77``, lost reset of ``bitmap_capture`` in lane 0
     - No port shows it (proof ``rowbuf``). The copy captures one more
       half-block of valid bits in the second reset cycle, and the labeler
       reads those bits only in the top row, where it ignores them.

Two one-line faults made by hand, outside sign-off's draw, are caught at
the ports of ``afs_top``. A copy of the RTL of commit f915a95 with each
fails the run named, and the RTL passes all twelve runs (r46):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Caught by
   * - ``afs_sensor_sync.sv:60``, the reset of ``sensor_valid`` removed
       (``sensor_valid <= 1'b0;`` replaced by an empty statement)
     - The ``reset`` run's last reset, which comes after codes have been
       captured and whose first access reads SENSOR: ``register 000c reads
       80000000 in the first access after rst_n, expected 00000000 under
       mask ffffffff``.
   * - ``afs_slot.sv:85``, the negative arm of ``depth_distance`` cast to
       ``DISP_W - 1`` bits instead of ``DISP_W + 1``
     - The ``tracker`` run's frame at depth -230 after a track at +300
       (DEPTH_TOL 32): a distance of 530 taken on 9 bits is 18, so the slot
       keeps its track; ``AF result 1342700ae5f1a012009d5b84, expected
       13c2700ae5f1a012009d5b84 (result 19)``.

The survivor ``afs_slot.sv:157`` of earlier runs (bit 9 of slot 1's
second-best ``y_max``) is caught by the ``latency`` run, whose map is 513 rows
tall.

``make proofs`` runs five proofs with SymbiYosys on the RTL. Each fails unless
it is proved, so a failed assertion, an undecided induction, an error or a
time-out (900 s each) fails the target. Register files and clock-gate cells are
cut out. In ``stats`` and ``rowbuf`` the copy without the reset reads the same
register-file data as the RTL, which holds because both copies are proved to
read and write the same words.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Proof
     - What it shows
     - Seen to fail on
   * - ``seam``
     - On ``afs_seam`` alone with free inputs, by induction: no drain, fold
       or free from the second reset cycle on, the seam-fold property, no
       closing step meets a union, a rename only in CLOSE, and a stored group
       has at least one member and is held only in CLOSE.
     - a copy without ``member_found`` (induction fails, reported as
       undecided), and on the RTL before the group search changed, a copy
       that did not tag the drain issued in SEEK. A copy that leaves CLOSE
       without waiting for ``key_valid`` fails the CLOSE assertion by
       induction, and a bounded check of 10 cycles fails it in step 5.
   * - ``labeler``
     - ``afs_labeler`` asks nothing of its statistics unit and row buffer from
       the second reset cycle on, and its clock runs in reset.
     - a copy without the reset of ``s4_valid`` (step 1)
   * - ``top``
     - On ``afs_top`` with every unit but the register unit and the region
       list cut out, by property-directed reachability: with ``rst_n`` low for
       at least 3 cycles and any register traffic, every datapath reset lasts
       at least 3 cycles.
     - ``rst_n`` pulses of 2 cycles allowed (step 11)
   * - ``stats``
     - ``afs_stats`` against its copy without the reset of ``update_valid``,
       by property-directed reachability: the same register-file accesses and
       the same outputs, except the busy flags in the second and later cycles
       of a reset, which only the labeler's clock gate and the seam unit's
       closing steps read.
     - resets of 2 cycles allowed (step 4), a copy without the reset of
       ``result_valid`` (step 1)
   * - ``rowbuf``
     - ``afs_rowbuf`` against its copy without the reset of
       ``bitmap_capture``, both started in the same state: the same label and
       disparity outputs, the same valid bit for every lookup below the top
       row, the same register-file accesses.
     - the valid bit compared in the top row too (step 4)

The ``rowbuf`` proof assumes the order of the labeler's lookups (every column
from column 0 after each reset, the top row first) instead of deriving it from
the input unit, and it clocks the row buffer in every cycle where the labeler's
clock gate would skip idle cycles.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - What it does
     - Seen to fail on
   * - ``make fourstate``
     - Icarus on the RTL as Yosys writes it, every register unknown at the
       start, through ``rst_n``, a frame, a soft reset and a second
       ``rst_n``. Fails on an unknown control output.
     - ``--no-reset``
   * - ``make scanshift``
     - Traces the eight chains of a database, writes its netlist and shifts
       a random pattern through every chain with the kit's cell models.
     - a cut scan input (``--break 3``), an unstitched database
   * - ``flow/check_floorplan.py``
     - Utilization, keep-out, pin sides, macro orientation, routing layers
       and chains of the placed database and the flow settings.
     - ``tests/cases/config_top_layer_m8.mk``, a database with the sensor
       off its site
   * - ``make targets`` (``flow/check_targets.py``)
     - On a database: the alarm path at SS (from the SPEF when given), no
       cell and no M1 to M4 signal wire in the sensor keep-out, no signal
       or supply shape on a reserved M7 track, VDDS on its own net and pin
       apart from VDD, the SLVT share and utilization.
     - ``--plant`` with each of its six faults (a load on the alarm port, a
       cell and a wire in the keep-out, shapes on a reserved M7 track, VDDS
       joined to VDD, every cell in SLVT, half the core)
   * - ``make earlyview`` (``tests/early/run.sh``), run by ``make views``
     - On a small block of two registers (``tests/cases/early_block.v``) at
       SS: the timing model and the early view that
       ``flow/views/early_model.py`` makes from it, read for max and for min
       in a top, give the flat block's latest and earliest arrival at every
       output within 0.5 ps, at a load other than the model's.
     - each run: the model alone, which gives the latest arrival for the
       earliest and fails by 10 to 63 ps, and the generator on
       ``tests/cases/early_bad_arrivals.txt`` (a clocked output left out)
   * - ``flow/views/figures.py``, run by ``make views``
     - Gathers the integration note's figures from the views, their reports
       and a sign-off run, and fails on any figure it cannot find: a model's
       or early view's arc, a shift model's scan arc, a report, a supply's
       static-drop result.
     - r28's sign-off folder while its IR check had not yet written the
       results of VSS and VDDS (2 figures missing)
   * - ``make views-check`` (``flow/views/port_slacks.tcl``,
       ``compare_ports.py``, ``shift_ports.tcl``, ``shift_models.py``)
     - Times every port's worst setup and hold slack on the final database
       with the block's own constraints in OpenROAD and on the final netlist
       with the hand-off SDC in plain OpenSTA, a session for each mode and
       corner, and fails on a difference over 0.01 ps or a port timed on one
       side only. Compares the shift models with the block's shift timing.
     - a hand-off SDC with one input delay 0.05 ps larger (69 ports fail), a
       result file with a port on one side only, an unreadable line, a
       missing shift model
   * - ``tests/unit/labeler``
     - The stripe labeler alone against a flood fill, with gaps, exhaustion
       and seam folds.
     - a labeler without the upper-label correction
   * - ECO swaps (``flow/eco_apply.py``)
     - Makes the ECO stage's threshold-voltage swaps only between flavours
       of one cell with the same outline and pins, and fails if a swap
       removes a wire or a signal net is left without wires.
     - ``tests/cases/eco_bad_swap.txt`` (``INVx1`` to ``INVx2``)
   * - ECO hold session (``flow/eco_hold.tcl``)
     - Stops unless it is timed at the fast corner alone, and when the first
       session's setup slack by cell is missing or empty.
     - the session run with both corners loaded (r43's tree database, a
       trial copy that read placement parasitics): "run with CORNERS=fast"
   * - Net split, ``make split`` (``flow/split_choose.tcl``,
       ``flow/split_route.tcl``)
     - Stops on a slew report line that it cannot read, on more than 20 nets
       to split, on a planned load pin that no cell has, and when routing
       leaves a violation, an antenna miss or an unrouted net.
     - ``tests/cases/split_bad_plan.txt`` (a load pin of a cell that does
       not exist), given as ``SPLIT_PLAN`` on r23's routed database

Droop records
-------------

The cases of the two droop records (``interface.rst``, section Droop records)
are in the bench's ``sensor`` run, written from the specification by an
author other than the RTL change's, with the reference model and the case
generator changed to match. They raise the alarm for a set number of rising
edges at a cycle counted from a register request's start, its acknowledge, an
AF handshake or the last cycle of the reset, and check STATUS and LIST_INFO at
exact cycles:

* the shortest alarm that is always recorded (two edges) sets both records;
* an alarm between a STATUS read that returns 1 and the write that clears
  it, and the FRAME_DROOP of that frame;
* write 1 to STATUS[3] clears DROOP_SEEN, a write of 0 leaves it, and an
  alarm in the write's start cycle or the cycle before it either side of the
  boundary;
* alarms in the cycle before an AF handshake and in the handshake cycle, and
  the list whose FRAME_DROOP each lands in, read across the bank swap;
* ``rst_n`` alone in mid-traffic, the soft reset alone, and a register access
  in the first cycle after each;
* the alarm high across a reset of ``rst_n``, into its last cycle and ending
  one cycle before it.

With each boundary moved by one cycle in a copy of its case file (read,
clear, handshake, reset), the run fails, so each boundary is exact. On
release 1.1's RTL the run fails (22 errors, the first ``register 0008 reads
00000000, expected 00000008``).

Not yet run, or weak
--------------------

* Droop records: no case raises the alarm during a soft reset, and none
  tests the synchronizer's band of one cycle, which an RTL run cannot show.
  The specification's case of an alarm that spans no rising edge (finding 24
  of doc/design_review.rst) has no bench case of its own: in the RTL such an
  alarm is never sampled, and the bench does not stretch the clock.

* Gate-level simulation and equivalence were judged in the whole sign-off
  runs of the first pass (r13), of r17, r19, r22, r25, r26 and r28. In r26 (and r28) all 12
  bench runs pass on the synthesized and on the final netlist from four
  starts each;
  the final netlist is proved equal to the synthesized one (``equiv``) and to
  the RTL (``rtl``), both only with ``scan_en`` at 0; shifting is covered by
  ``make scanshift`` alone.
* The own checks ran in ``make signoff`` on the final database of r25 and
  pass there (``make targets`` with its SPEF, ``make scanshift``, ``make
  fourstate``, ``make check``; runs/r26), and again in r28 on the database
  that ``make signoff`` rebuilt from a clean checkout. ``make targets`` was seen to fail
  on the final database of r19 with each of its planted faults.
* The soft-reset case of the second review is cut at row 96 of 1080, not at
  row 500, to keep the run short.
* The four-state check simulates Yosys's copy of the RTL, where an unknown
  condition spreads further than in the RTL. Only control outputs are
  checked.
* No lockup element is inserted where a chain passes from one gated clock
  branch to another or to the free branch. Every chain stays on the rising
  edge of ``clk``, and hold on those shift paths is left to hold buffers:
  3,102 of the 7,462 hold buffers of r10 led to scan inputs (runs/r13), and
  77 of the 1,333 of r17, whose chains follow the clock leaves. The number of
  chain links that cross branches has not been counted.
* The scan check does not test that no chain ends on a synchronizer's first
  stage. The stitch script keeps that rule, and the crossings check of
  sign-off judges it on the final netlist.
* ``tests/cases/seam_pairs.txt`` (128 two-part groups closing in row 66, the
  heaviest row for the blanking bound) is not a bench run. It runs by hand with
  the program that the bench check builds, given ``+test=seam_pairs``, and takes
  275 cycles of blanking there against its bound of 288 (commit 7a3f4eb).
* No bench run fills the skid buffer of ``afs_input`` (a beat offered in the
  cycle after a row's last beat), so its selects are covered only by a scratch
  run with no row blanking, which was not kept.
* The ECO stage can only swap threshold-voltage flavours. A miss that needs
  a buffer or a larger cell is left to the next run of the flow; r22's eight
  slew misses (one 88-load net) were such a miss, and since r25 global route
  splits every net of 64 loads or more before routing (no slew miss in r25).
  ``make split`` inserts a buffer on the routed database instead, but in r24
  its detailed route went over the whole block in each pass and kept 98 M1
  and M2 spacing violations that the routed database did not have, so the
  flow does not take it (runs/r24). The hold step mends to 2 ps in its own timing, and
  sign-off read +0.7 ps on r19 and +1.8 ps on r25 (run r26), so the step's
  target is not a margin.
* The clock-tree hook leaves a net named ``scan_out[7]`` that is not the
  port's net (r17, r19); the ECO stage renames it, but the cause in the hook is
  not fixed.
* The solver's own log of the IR check printed 11.08% on VSS at lane 0's
  statistics memories in r17, where the check reported 1.00% at the sensor.
  It was not traced. In r19 the logs and the check agree (runs/r19).
