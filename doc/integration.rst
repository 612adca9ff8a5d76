FUXIAN-AFS integration notes
============================

``afs_top`` is a flat ASAP7 block that runs at 900 MHz (1111 ps) at SS. It
contains twenty memory macros and the temperature and droop sensor
``td_sensor``, which sits at a fixed site on the block's south edge. The top
places the block, routes its buses over it on the reserved M7 tracks, lands
its M8 grid on the block's M7 straps and merges the sensor's layout.

Every figure below is from the final database of the first pass, run r13,
which is not signed off (see What is open). The views and most figures come
from ``make views`` on that database, the keep-out and scan figures from
``make targets`` and the chain trace of ``make scanshift``, and the static
drop from the sign-off run of r13. Each is refreshed by running those targets
again on the final run.

Hand-off views
--------------

``make views`` writes the views of ``VIEWS_FROM`` (default
``build/afs/results``) into ``VIEWS_OUT`` (default ``build/views``), and takes
the static drop from the sign-off run in ``VIEWS_SIGNOFF`` (default
``build/signoff/afs``). It took 8 minutes on r13 with two threads. Its
``README.txt`` names the source database and commit and lists a checksum of
every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``afs_top.gds``
     - The flow's final GDS. ``td_sensor`` and the kit memories are empty
       cells in it, placed where the top merges their layouts.
   * - ``afs_top.lef``
     - Abstract with the reserved M7 tracks open and nothing above M7
   * - ``afs_top_SS.lib``, ``afs_top_TT.lib``, ``afs_top_FF.lib``
     - Timing models of the functional mode at the three sign-off corners
   * - ``afs_top.v``
     - Final netlist without physical cells
   * - ``afs_top.spef``
     - Parasitics of the final routing. The kit has one set of extraction
       rules, so this one file serves SS, TT and FF.
   * - ``afs_top_func.sdc``, ``afs_top_shift.sdc``
     - The block's constraints of each mode. They source ``sdc.tcl`` of the
       installed sign-off tools for the mean clock arrival.
   * - ``td_sensor.lef``, ``td_sensor_ss.lib``, ``td_sensor_tt.lib``,
       ``td_sensor_ff.lib``
     - The sensor's views, as the block uses them
   * - ``reports/``
     - The abstract's check, the models against the block and the figures
       of this note

We wrote the sensor's views ourselves, from the figures of its data sheet.
They came with the first RTL, and lost their one timing arc (a zero-delay
alarm arc from ``sample_clk``) and the clock attribute of ``sample_clk`` when
the sensor's outputs came to be bounded as asynchronous pins. The LEF gives
the 12 x 16 um outline, the strobe, both codes and the alarm as M5 pins on the
north side, VDDS and VSS as full-height M5 stripes, and an M1 to M4
obstruction over the body. The Liberty views give the pins, their 46.08 fF
load limit, the supply pins and each corner's conditions (SS 0.63 V 100 C,
TT 0.7 V 25 C, FF 0.77 V 0 C). No pin has a timing arc and ``sample_clk`` is
not a clock pin, so the code and alarm timing rest on the data sheet's
figures alone. The sensor's layout is merged at the top.

Outline and placement
---------------------

The die is 292.464 x 185.76 um with its origin at the south-west corner, and
the core is 289.008 x 181.44 um from (1.728, 2.16). ``u_sensor`` is placed R0
at (174.912, 7.16).

The block may be placed R0 or MX only. Its width is not a whole number of M7
pitches, so an orientation that flips x (MY or R180) would move the reserved
tracks off the top's grid.
The top places the block so that x = 0.016 um of the block falls on one of
the tracks that carry its buses.

Pins
----

Signal pins are 0.024 x 0.192 um, on M4 on the west and east edges and on M5
on the north and south edges. Positions are pin centres along the edge from
the block's south-west corner (r13, ``reports/figures.txt``).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - West
     - M4
     - ``pd_cell_i[63:0]``
     - y 4.140 to 167.388
   * - West
     - M4
     - ``pd_valid_i``, ``pd_row_start_i``, ``pd_row_end_i``, ``pd_ready_o``,
       ``pd_frame_start_i``, ``pd_frame_end_i``
     - y 169.740 to 181.596
   * - North
     - M5
     - ``reg_ack_o``, ``reg_addr_i[13:0]``, ``reg_rdata_o[31:0]``
     - x 147.852 to 171.180
   * - North
     - M5
     - ``clk``, ``rst_n``, among the ``reg_rdata_o`` pins
     - x 167.292, 167.772
   * - North
     - M5
     - ``reg_req_i``, ``reg_wdata_i[31:0]``, ``reg_write_i``
     - x 171.660 to 187.692
   * - East
     - M4
     - ``af_valid_o``, ``af_result_o[95:0]``, ``af_ready_i``
     - y 6.156 to 95.580
   * - South
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 30.636 to 117.324
   * - South
     - M5
     - ``droop_alarm_o``
     - x 192.924

``droop_alarm_o`` is 1 um east of the sensor's keep-out, so the chip's clock
throttle is reached from the south edge without crossing the sensor.

M7 reservation
--------------

The top owns M7 track n whenever n % 3 == 0, with track n at
x = 0.016 + n x 0.064 um from the block's west edge. That is 1,524 tracks,
one every 0.192 um. The block keeps its M7 wires and straps on the other
tracks, and in r13 ``make targets`` found no signal net (of 1,140 on M7) and
no supply shape on a reserved track.

OpenROAD's ``write_abstract_lef`` obstructs each used layer over the whole
block. ``flow/views/abstract.py`` keeps that for M1 to M6 and replaces the M7
obstruction with one minimum-width (0.032 um) strip over each free track,
from the south edge to the north edge. The strips leave out the block's M7
pins, so the top's grid can land on them. Because each strip has minimum
width, the top's wire on a reserved track needs only the kit's minimum
spacing (0.032 um) to it, not the wide-metal rule. The writer stops if any M7
shape of the layout lies off a free track, and in r13 all 9,554 lay on one.

``flow/views/check_lef.py`` reads the written LEF and fails on any M7 shape,
pin or obstruction, within spacing of a reserved wire and on any shape on V7,
M8, V8 or M9. ``make views`` runs it. On r13 it passed: none of the 1,524
reserved tracks is blocked by the 3,276 M7 shapes, the nearest shape is 0.032
um from a reserved wire's edge, and nothing lies above M7. With ``--plant m7``
or ``--plant m8`` it adds a shape on a reserved track or on M8 and fails.

Power
-----

.. list-table:: Supply pins, r13
   :header-rows: 1
   :widths: 12 88

   * - Net
     - Block pins
   * - VDD
     - 54 M7 straps at x = 3.728 + k x 5.376 um, y 2.151 to 183.609, 0.032 um
       wide. The three over the sensor (x 175.744, 181.12 and 186.496) break
       between y 7.128 and 23.192.
   * - VSS
     - 54 M7 straps 0.064 um east of the VDD straps, broken over the sensor
       in the same way
   * - VDDS
     - One M7 strap at x = 175.824 um, y 10.716 to 21.804

* The top's M8 grid lands on the VDD and VSS straps, with a V7 via at every
  crossing of an M8 line and a strap of its net. Sign-off of r13 modeled that
  grid with 18 feed points on each net, on six straps at each of y = 40, 90
  and 140 um. The next floorplan puts a pair of straps every 2.688 um, and its
  model of the top's grid is derived in the plan, section Feed points.
* ``VDDS`` is fed at one point, (175.824, 16.0) on its M7 strap, and goes down
  a via stack to the sensor's ``VDDS`` pin on M5. The top must feed it from the
  chip's dedicated sensor supply and never join it to VDD. VSS is shared.

The static drop limit is 2% of the supply on each net. The block's drop and
the top's grid drop add at the cells, so the block's own drop leaves the rest
to the top. Sign-off computes the block's drop at TT (0.7 V) from the
workload's power and the specification's macro powers, fed at the points
above.

.. list-table:: Static drop, sign-off of r13
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Block's own drop
     - Left to the top's grid
   * - VDD
     - 279.6%
     - none
   * - VSS
     - 239.2%
     - none
   * - VDDS
     - 0.46% (3.2 mV)
     - 1.54%

The VDD and VSS figures of r13 are not physical, a drop larger than the
supply, and their cause is not traced. The plan points at the feed model and
the sparse M7 straps, which the next floorplan changes, so these figures will
change.

Alarm path and sensor keep-out
------------------------------

The alarm runs from the sensor's ``droop_alarm`` pin through one buffer to
``droop_alarm_o``, with no register. The keep-out is the sensor with its 5 um
halo (x 169.912 to 191.912, y 2.16 to 28.16).

.. list-table:: Sensor figures, r13 final database and SPEF
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Result
     - Limit
   * - Alarm path at SS, one ``BUFx2_ASAP7_75t_L``
     - 41.3 ps
     - 150 ps
   * - Alarm path at FF
     - 21.9 ps
     -
   * - Cells in the keep-out
     - 0
     - 0
   * - Nearest cell to the sensor
     - 5.00 um
     - 5 um
   * - M1 to M4 signal wires in the keep-out
     - 0
     - 0
   * - Nearest M1 to M4 signal wire to the sensor
     - 5.08 um
     - 5 um

The alarm figures are the latest arrival under the functional constraints,
with their 5% derate. The sensor's Liberty gives the pin no drive, so its
output slew into about 6 fF is assigned (35 ps at SS, 21 ps at FF). The
models carry no arc to ``droop_alarm_o``, so the top adds these figures to its
own path from the port to the throttle.

Clocks and port budgets
-----------------------

``clk`` carries ``core_clk`` (1111 ps) in functional mode and ``scan_clk``
(10 ns) in scan shift, with 30 ps of setup and 8 ps of hold uncertainty. The
top balances its tree against the block's insertion delay from the ``clk``
pin to the registers, measured without a driver on ``clk``.

.. list-table:: Insertion delay from ``clk``, r13 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean at the registers
     - Model minimum
     - Model maximum
     - Spread
   * - SS
     - 325.6
     - 268.9
     - 556.6
     - 329.0
   * - TT
     - 246.4
     - 201.5
     - 445.5
     - 276.3
   * - FF
     - 200.9
     - 162.7
     - 383.7
     - 248.3

The minimum and maximum are the models' clock tree paths, which include the
memories' clock pins; the maximum is a register file's ``rclk``. The port
budgets count from the mean. Sign-off of r13 read 70.8 ps of skew at SS among
the port registers, against the specification's 55.6 ps.

.. list-table:: Port budgets (ps), from the mean clock arrival at the registers
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - Ports
     - Outside delay, func
     - Outside delay, shift
     - Load
     - Driver
   * - ``pd_*`` (west)
     - 440
     - 3000
     - 3 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``af_*`` (east)
     - 610
     - 3000
     - 10 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``reg_*`` (north)
     - 550
     - 3000
     - 5 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 555
     - 3000
     - 5 fF
     - ``BUFx2_ASAP7_75t_R``

Every minimum outside delay is 0. ``scan_en`` is held low in functional mode
and high in shift. ``rst_n`` is asynchronous and bounded to 1111 ps from the
port to the reset synchronizer, with no hold check, in both modes.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, on the final database and SPEF with the functional constraints, except
that ``clk`` has no driver and the outputs no load. A model then carries
neither, and it has no derate and no uncertainty, which the top applies to
its arcs as to any cell. Setup and hold are single values, and clock to
output is a table over the load.

``make views`` times the same arcs on the block in the same session, once as
the model sees it (bare) and once under the functional constraints as they
stand. Setup and hold are counted at the port from the ``clk`` edge at the
pin, and clock to output is read at 10 fF.

.. list-table:: Models against the block, r13 (ps)
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Corner
     - Arc
     - Model
     - Bare block
     - Block as constrained
   * - SS
     - setup at ``pd_frame_start_i``
     - 285.4
     - 285.5
     - 312.4
   * - SS
     - ``clk`` to ``af_valid_o``
     - 674.4
     - 675.9
     - 767.5
   * - SS
     - hold at ``reg_addr_i[1]``
     - 238.2
     - 238.2
     - 323.4
   * - TT
     - setup at ``pd_frame_start_i``
     - 231.7
     - 231.8
     - 269.9
   * - TT
     - ``clk`` to ``af_valid_o``
     - 514.1
     - 515.4
     - 573.9
   * - TT
     - hold at ``reg_addr_i[1]``
     - 185.7
     - 185.7
     - 240.7
   * - FF
     - setup at ``pd_frame_start_i``
     - 204.3
     - 204.3
     - 247.7
   * - FF
     - ``clk`` to ``af_valid_o``
     - 417.5
     - 418.8
     - 459.5
   * - FF
     - hold at ``reg_addr_i[1]``
     - 156.7
     - 156.7
     - 195.9

The ports are the ``pd_*`` input with the worst setup and the ``reg_*`` input
with the worst hold. The models equal the bare block within 0.1 ps for setup
and hold and within 1.5 ps for clock to output, which is read between two of
the table's loads. The block as constrained reads 27 to 43 ps more
setup, 42 to 93 ps more clock to output and 39 to 85 ps more hold. The
difference is the 5% derates, the uncertainty (30 ps for setup, 8 ps for hold)
and the ``BUFx2`` on ``clk``, which alone adds about 50 ps at SS to every clock
path.

A model has one clock to output for each arc, that of the latest path. The
earliest path to ``af_valid_o`` at FF takes 309.2 ps on the bare block against
the model's 417.5 ps, so hold at the top on ``af_valid_o`` reads 108 ps better
with the model than it is. Other outputs may be alike.

Both omissions matter. With the clock driver left in, every arc moves by that
driver's delay. With the outputs' loads left in, the clock to output tables
start at the constraints' 10 fF, and the model read 5 to 9 ps slow at that
load in r13.

The models leave out a few pins: ``scan_en``, which is held by case analysis
in functional mode, ``droop_alarm_o``, the constant ``af_result_o[85]`` and the
unread ``reg_wdata_i[31:21]``.

Scan
----

Flops are ``SDFHx1`` with only a QN output, stitched by location into eight
chains from ``scan_in[k]`` to ``scan_out[k]``. Shift runs on ``scan_clk`` at
100 MHz with ``scan_en`` high.

.. list-table:: Scan chains, r13 (chain trace of ``make scanshift``)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops each
     - ``scan_out`` against the bit shifted in
   * - 0, 2, 5
     - 2,083
     - inverted
   * - 1, 3, 4, 6, 7
     - 2,084
     - equal

The chains hold all 16,669 flops.

Resets at the ports
-------------------

``rst_n`` is asynchronous and active low, must stay low for at least three
cycles, and reaches only the two-stage reset synchronizer. The soft reset is
``CONTROL.SOFT_RESET``. What each port does during and after either reset is
specified in FUXIAN-AFS ports and registers, section Resets. In short:

* During ``rst_n``, ``pd_ready_o``, ``af_valid_o`` and ``reg_ack_o`` are low,
  ``af_result_o`` and ``reg_rdata_o`` are 0, and a pending register request
  is dropped.
* During the soft reset ``pd_ready_o`` is low, an offered AF result stays
  offered, and the register port works.
* After either reset ``pd_ready_o`` is low for one cycle and beats are then
  discarded until one carries ``pd_frame_start_i``. A register request may
  start in the first cycle after ``rst_n``.
* ``droop_alarm_o`` follows the sensor at all times, in reset and in shift.

What is open
------------

* r13 is a first pass to GDS and is not signed off: setup misses by up to
  1.43 ns at SS, hold by up to 153 ps, and routing, DRC and LVS are not clean
  (``signoff/pending``). The views are built from it so that the top can start,
  and every figure here will change with the final run.
* There is no model of the shift mode. The functional models carry the
  ``scan_in`` and ``scan_out`` arcs, but none for ``scan_en``.
* The models hold only the latest clock to output, which hides hold at the
  top (see Timing models).
* The alarm and keep-out figures are our own measurements (``make targets``
  and ``make views``), which sign-off does not repeat.
* The static drop on VDD and VSS is not understood yet (see Power).
* The scan outputs have no port buffer yet.
* The kit has no metal-fill rules, so the block holds filler cells only.
