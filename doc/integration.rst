FUXIAN-AFS integration notes
============================

``afs_top`` is a flat ASAP7 block that runs at 900 MHz (1111 ps) at SS. It
contains twenty memory macros and the temperature and droop sensor
``td_sensor``, which sits at a fixed site on the block's south edge. The top
places the block, routes its buses over it on the reserved M7 tracks, lands
its M8 grid on the block's M7 straps and merges the sensor's layout.

Release 1.2 (``README.md``, release table) adds two records of the droop
alarm for firmware (section Droop records below) and keeps the AF result
within 400 cycles of a frame's last beat. It is synthesized and laid out again
from its RTL, on release 1.1's floorplan and outline, last by run r44 (``make
final`` from the tree stage on, on r43's placement, database built by commit
4f5e784), whose sign-off run read SIGNOFF PASS. Release 1.2 is commit 9edcf1d
(release run r45). Release 1.1 is commit 45f156e and release 1.0 commit
81839a3, both signed off (runs r29 and r27).

Unless a figure names another run, the tables below come from r44's
database: ``make views`` and ``make views-check`` (``reports/figures.txt``
and the reports beside it), the keep-out and M7 figures from ``make targets``
with its SPEF, the scan chains from ``make scanshift``, the clock tree from
``make clockreport``, and the static drop, the workload power and the skew
among the port registers from r44's sign-off run. Each is refreshed by
running the same targets on the signed-off database.

Hand-off views
--------------

``make views`` writes the views of ``VIEWS_FROM`` (default
``build/afs/results``, the final database) into ``VIEWS_OUT`` (default
``build/views``) with the constraints and view scripts of ``VIEWS_ROOT``
(default the checkout), and takes the static drop from the sign-off run in
``VIEWS_SIGNOFF`` (default ``build/signoff/afs``). Its ``README.txt`` names the source
database and commit and lists a checksum of every file. ``make
views-check`` then compares the hand-off constraints and the shift models
with the block's own timing (see Timing models).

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
     - Timing models of the functional mode at the three sign-off corners,
       with the latest clock to output (``read_liberty -max``)
   * - ``afs_top_SS_shift.lib``, ``afs_top_TT_shift.lib``,
       ``afs_top_FF_shift.lib``
     - Timing models of scan shift, with ``scan_en`` free (see Timing
       models)
   * - ``afs_top_SS_early.lib``, ``afs_top_SS_shift_early.lib`` and the
       others
     - Early views: each model with every output's earliest clock to
       output, for hold at the top (``read_liberty -min``; see Timing
       models)
   * - ``afs_top.v``
     - Final netlist without physical cells
   * - ``afs_top.spef``
     - Parasitics of the final routing. The kit has one set of extraction
       rules, so this one file serves SS, TT and FF.
   * - ``afs_top_func.sdc``, ``afs_top_shift.sdc``
     - The block's constraints of each mode, with the register whose clock
       arrival is nearest the mean at each corner written in as the port
       budgets' reference pin. The top sets ``afs_corner`` (``SS``, ``TT``
       or ``FF``) before ``read_sdc``, and the file then gives the block's
       own port slacks in plain OpenSTA, with no sign-off tool installed.
       Without it the file takes the register nearest the mean at all three
       corners at once, which moves port slacks by up to about 1 ps.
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

The die of r44 (as r25) is 292.464 x 185.76 um (54,328 um2) with its origin at the
south-west corner, and the core is 289.008 x 181.44 um from (1.728, 2.16).
This is the specification's goal of 292.464 x 185.76 um (54,330 um2 at
most). The flow holds the outline at the goal instead of sizing the core
from the synthesized area.
``u_sensor`` is placed R0 at (174.912, 7.16).

The block may be placed R0 or MX only. Its width is 1,523.25 M7 track
triples (0.192 um each), not a whole number, so an orientation that flips x
(MY or R180) would move the reserved tracks off the top's grid. The top
places the block so that x = 0.016 um of the block falls on one of the tracks
that carry its buses.

Pins
----

Signal pins are 0.024 x 0.192 um, on M4 on the west and east edges and on M5
on the north and south edges. Positions are pin centres along the edge from
the block's south-west corner (r44, the same as r25; ``reports/figures.txt``).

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
     - y 39.756 to 136.764
   * - West
     - M4
     - ``pd_valid_i``, ``pd_row_start_i``, ``pd_row_end_i``, ``pd_ready_o``,
       ``pd_frame_start_i``, ``pd_frame_end_i``
     - y 138.300 to 145.980
   * - North
     - M5
     - ``reg_ack_o``, ``reg_addr_i[13:0]``, ``reg_rdata_o[31:0]``
     - x 136.380 to 159.708
   * - North
     - M5
     - ``clk``, ``rst_n``, among the ``reg_rdata_o`` pins
     - x 155.820, 156.300
   * - North
     - M5
     - ``reg_req_i``, ``reg_wdata_i[31:0]``, ``reg_write_i``
     - x 160.188 to 176.220
   * - East
     - M4
     - ``af_valid_o``, ``af_result_o[95:0]``, ``af_ready_i``
     - y 6.156 to 95.580
   * - South
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 128.844 to 165.900
   * - South
     - M5
     - ``droop_alarm_o``
     - x 192.924

The ``pd_*`` pins stand on the west edge between the north and south lane
groups, the ``reg_*`` pins on the north edge between the lane groups and the
region-list memories, and the ``af_*`` pins on the east edge below those
memories. In r25 no pin stands behind a macro (pin positions against the
macro positions in ``reports/abstract.txt``). ``droop_alarm_o`` is east of
the sensor's keep-out (1.0 um east of its edge at x = 191.912 um in r25), so
the chip's clock throttle is reached from the south edge without crossing
the sensor.

M7 reservation
--------------

The top owns M7 track n whenever n % 3 == 0, with track n at
x = 0.016 + n x 0.064 um from the block's west edge: 1,524 tracks on the
outline, one every 0.192 um. The block keeps its M7 wires and straps on the
other tracks, and in r44 ``make targets`` found no signal net (of 839 on M7)
and no supply shape on a reserved track.

OpenROAD's ``write_abstract_lef`` obstructs each used layer over the whole
block. ``flow/views/abstract.py`` keeps that for M1 to M6 and replaces the M7
obstruction with one minimum-width (0.032 um) strip over each free track,
from the south edge to the north edge. The strips leave out the block's M7
pins, so the top's grid can land on them. Because each strip has minimum
width, the top's wire on a reserved track needs only the kit's minimum
spacing (0.032 um) to it, not the wide-metal rule. The writer stops if any M7
shape of the layout lies off a free track.

``flow/views/check_lef.py`` reads the written LEF and fails on any M7 shape,
pin or obstruction, within spacing of a reserved wire and on any shape on V7,
M8, V8 or M9. ``make views`` runs it. On r44 it passed, as on r25: none of the 1,524
reserved tracks is blocked by the 3,940 M7 shapes, the nearest shape is 0.032
um from a reserved wire's edge, and nothing lies above M7. With ``--plant m7``
or ``--plant m8`` it adds a shape on a reserved track or on M8 and fails.

Power
-----

.. list-table:: Supply pins, r44 (as r25)
   :header-rows: 1
   :widths: 12 88

   * - Net
     - Block pins
   * - VDD
     - 214 M7 straps at x = 3.728 + k x 1.344 um (to 290.000), y 2.151 to
       183.609, 0.032 um wide, on free tracks only
   * - VSS
     - 214 M7 straps 0.064 um east of the VDD straps
   * - VDDS
     - One M7 strap at x = 175.824 um, y 10.716 to 21.804

* The top's M8 grid lands on the VDD and VSS straps, with a V7 via at every
  crossing of an M8 line and a strap of its net. Sign-off models that grid
  as the plan derives it (section Feed points): horizontal M8 lines for VDD
  and VSS over every third pair of the block's M6 straps, 16.2 um apart, the
  VDD lines at y = 2.673 + k x 16.2 um and the VSS lines 0.384 um above
  them, each with a via to every M7 strap of its net that it crosses (2,559
  points a net on the r44 straps, as on r25's). The top's grid should give at least that:
  a line every 16.2 um or closer, landing on every strap it crosses.
* ``VDDS`` is fed at one point, (175.824, 16.26) on its M7 strap in r25, and
  goes down M6 to the sensor's ``VDDS`` pin on M5. The top must feed it from
  the chip's dedicated sensor supply and never join it to VDD. VSS is shared.

The static drop limit is 2% of the supply on each net. The block's drop and
the top's grid drop add at the cells, so the block's own drop leaves the rest
to the top. Sign-off computes the block's drop at TT (0.7 V) from the
workload's power (151.7 mW in r44) and the specification's macro powers, fed
at the points above.

.. list-table:: Static drop, sign-off IR check of r44
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Block's own drop
     - Left to the top's grid
   * - VDD
     - 1.01% (7.1 mV), at a statistics memory of lane 3
     - 0.99%
   * - VSS
     - 1.03% (7.2 mV), at the sensor
     - 0.97%
   * - VDDS
     - 0.45% (3.2 mV)
     - 1.55%

Alarm path and sensor keep-out
------------------------------

The alarm runs from the sensor's ``droop_alarm`` pin through one buffer to
``droop_alarm_o``, with no register. The keep-out is the sensor with its 5 um
halo.

.. list-table:: Sensor figures, r44 final database and SPEF
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Result
     - Limit
   * - Alarm path at SS, one ``BUFx2_ASAP7_75t_L``
     - 41.5 ps
     - 150 ps
   * - Alarm path at TT
     - 29.2 ps
     -
   * - Alarm path at FF
     - 22.0 ps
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
     - 5.04 um
     - 5 um

The alarm figures are the latest arrival under the functional constraints,
with their 5% derate. The sensor's Liberty gives the pin no drive, so its
output slew is assigned (35 ps at SS, 26 ps at TT, 21 ps at FF). The models carry no arc
to ``droop_alarm_o``, so the top adds these figures to its own path from the
port to the throttle.

Droop records (release 1.2)
---------------------------

Release 1.2 adds two records of the droop alarm that firmware reads through
the register port, STATUS[3] DROOP_SEEN and LIST_INFO[17] FRAME_DROOP
(``interface.rst``, section Droop records). The alarm still reaches
``droop_alarm_o`` with no register. For the chip:

* The records see the alarm only at rising edges of ``clk``. They are
  complete only when the chip's clock throttle lets at least two rising edges
  of ``clk`` pass while the alarm is high. A throttle that holds the clock for
  the whole of an alarm leaves it unrecorded.
* SENSOR holds a pair of codes from one strobe only while no period of
  ``clk`` is longer than 2.3 ns. A throttle that stretches ``clk`` beyond that
  can make a read return codes that are still settling.
* The block's ID register is unchanged (0x41465301), so firmware cannot tell
  release 1.2 from release 1.1 by it. On release 1.1 both bits read 0.
* Both modes' constraints bound the path from the sensor's alarm pin to the
  synchronizer's first stage to one core period, with no hold check. The
  hand-off SDC carries that exception.

Clocks and port budgets
-----------------------

``clk`` carries ``core_clk`` (1111 ps) in functional mode and ``scan_clk``
(10 ns) in scan shift, with 30 ps of setup and 8 ps of hold uncertainty. The
top balances its tree against the block's insertion delay from the ``clk``
pin to the registers, measured without a driver on ``clk``.

.. list-table:: Insertion delay from ``clk``, r44 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean at the registers
     - Model minimum
     - Model maximum
     - Spread
   * - SS
     - 300.5
     - 269.0
     - 346.3
     - 108.1
   * - TT
     - 237.2
     - 212.9
     - 275.8
     - 87.4
   * - FF
     - 203.1
     - 181.5
     - 238.0
     - 77.5

The minimum and maximum are the models' clock tree paths, which include the
memories' clock pins. The port budgets count from the mean. Measured with the
functional constraints' driver on ``clk`` and their derates, ``make
clockreport`` reads on r44 at SS (extracted) a mean of 336.6 ps over the
17,603 register clock pins (308.8 to 379.2 ps, 70.4 ps of skew, against the
plan's 50 ps; see What is open). The 36 memory clock pins arrive at 306.1 to
346.3 ps (mean 332.4 ps, 40.2 ps of skew), from 30.4 ps before to 9.8 ps
after the register mean. Sign-off r44 read 34.3, 29.0 and 25.6 ps of skew at
SS, TT and FF among the 251 port registers, against the specification's
55.6 ps, and a worst clock pin slew of 20.9 ps at TT against 60 ps.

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
own (one for each corner and mode: with several corners loaded, the fast
model would get the slow clock to output), on the final database and SPEF
with the functional constraints, except
that no input has a driver and the outputs no load. A model then carries
neither, and it has no derate and no uncertainty, which the top applies to
its arcs as to any cell. Setup and hold are single values, and clock to
output is a table over the load.

``make views`` times the same arcs on the block in the same session, once as
the model sees it (bare) and once under the functional constraints as they
stand. Setup and hold are counted at the port from the ``clk`` edge at the
pin, and clock to output is read at 10 fF.

.. list-table:: Models against the block, r44 (ps)
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Corner
     - Arc
     - Model
     - Bare block
     - Block as constrained
   * - SS
     - setup at ``pd_cell_i[50]``
     - -73.0
     - -73.1
     - -21.3
   * - SS
     - ``clk`` to ``af_valid_o``, latest
     - 626.7
     - 626.7
     - 673.5
   * - SS
     - ``clk`` to ``af_valid_o``, earliest (early view)
     - 598.9
     - 598.9
     - 580.3
   * - SS
     - hold at ``reg_wdata_i[16]``
     - 134.6
     - 134.6
     - 174.0
   * - TT
     - setup at ``pd_frame_start_i``
     - -92.4
     - -92.4
     - -47.1
   * - TT
     - ``clk`` to ``af_valid_o``, latest
     - 483.5
     - 483.5
     - 518.0
   * - TT
     - ``clk`` to ``af_valid_o``, earliest (early view)
     - 464.2
     - 464.1
     - 448.5
   * - TT
     - hold at ``reg_wdata_i[16]``
     - 122.3
     - 122.2
     - 154.0
   * - FF
     - setup at ``pd_frame_start_i``
     - -100.6
     - -100.6
     - -58.0
   * - FF
     - ``clk`` to ``af_valid_o``, latest
     - 404.2
     - 404.2
     - 431.7
   * - FF
     - ``clk`` to ``af_valid_o``, earliest (early view)
     - 389.0
     - 389.0
     - 375.1
   * - FF
     - hold at ``reg_wdata_i[16]``
     - 122.9
     - 122.9
     - 149.5

The ports are the ``pd_*`` input with the worst setup and the ``reg_*`` input
with the worst hold at each corner (``reports/figures.txt``). The models equal
the bare block within 0.1 ps for setup, hold and clock to output. The block as
constrained reads 43 to 52 ps more setup, 28 to 47 ps more latest clock to
output and 27 to 39 ps more hold, from the 5% derates, the uncertainty (30 ps for
setup, 8 ps for hold) and the constraints' ``BUFx2`` drivers on ``clk`` and
the inputs.

Up to release 1.1 the models read 5.6 to 6.2 ps less clock to
``af_valid_o`` than the bare block at 10 fF, and up to 35.1 ps less on other
outputs at their budgeted loads (``af_result_o[88]`` at SS). The cause:
``write_timing_model`` extends each clock-to-output arc over the load from
the arrival at the port with no load, by the output driver's delay into the
load alone, so the block's own net from the driver to the port (its
capacitance and its resistance) drops out of the step. ``make views`` now
times every output again at the constraints' loads (3 fF on ``pd_*``, 10 fF
on ``af_*``, 5 fF on the others) and ``flow/views/output_loads.py`` adds to
each table the straight line in the load that makes it equal the block at no
load and at that load. On r28's database the corrected tables matched the
block within 0.01 ps at the budgeted loads, and within 4.2 ps (263 of 276
tables within 1 ps) at three times those loads, where the released ones were
off by up to 59 ps. The top needs no allowance at the budgeted loads; where it
loads an output far above its budget it keeps about 5 ps on that output.

A model has one clock to output for each arc, that of the latest path
(``write_timing_model`` keeps no other), so a top that reads only the models
sees hold at the block's outputs better than it is. The early views give
the earliest. In the same session as the model, ``make views`` times every
output as the model is written (no derate, no uncertainty, no driver, no
load; ``flow/views/output_arrivals.tcl``), and ``flow/views/early_model.py``
lowers each output's clock to output tables by its latest minus its earliest
arrival, edge by edge. At the model's own load the early view then gives the
earliest arrival, and its slope over the load stays the output driver's. The
top reads the model with ``read_liberty -max`` and the early view with
``read_liberty -min`` at each corner. ``make earlyview`` shows the method on
a small block (doc/verification.rst, section Checks of our own).

.. list-table:: Latest minus earliest clock to output, r44 (ps, as the models are written)
   :header-rows: 1
   :widths: 16 16 20 28 20

   * - Corner
     - Outputs
     - Largest
     - At
     - ``af_valid_o``
   * - SS
     - 138
     - 22.6
     - ``scan_out[1]``, fall
     - 17.1
   * - TT
     - 138
     - 15.8
     - ``scan_out[1]``, fall
     - 12.8
   * - FF
     - 138
     - 12.5
     - ``scan_out[1]``, fall
     - 10.3

With the models alone, hold at the top would read up to these figures better
than it is. ``af_result_o[85]`` (constant) and ``droop_alarm_o`` (from the
sensor) have no clocked path and no arc. At 10 fF the early view's earliest
clock to ``af_valid_o`` equals the bare block's within 0.1 ps (table above).

With the input drivers left in, every arc would move by a driver's delay,
and with the outputs' loads left in, the clock to output tables would start
at the constraints' 10 fF; the models are written without either.

The functional models leave out a few pins: ``scan_en``, which is held by
case analysis in functional mode, ``droop_alarm_o``, the constant
``af_result_o[85]`` and the unread ``reg_wdata_i[31:21]``.

The shift models (``afs_top_SS_shift.lib`` and the others, each with its early
view) are written from the shift constraints, ``scan_clk`` on ``clk`` at 100
MHz, in the same way, except that ``scan_en`` is left free where the shift
constraints hold it high: the top times ``scan_en`` as it switches between
shift and capture, and held it would have no arc. They give:

.. list-table:: Shift models, r44 (ps; worse of rise and fall, clock to output at 5 fF)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - ``scan_en`` setup
     - ``scan_en`` hold
     - ``scan_in[0]`` setup
     - ``scan_in[0]`` hold
     - ``scan_out[0]``, latest
     - ``scan_out[0]``, earliest
   * - SS
     - 823.1
     - 188.8
     - -140.3
     - 187.2
     - 581.8
     - 558.3
   * - TT
     - 578.6
     - 154.8
     - -126.5
     - 157.3
     - 440.1
     - 422.4
   * - FF
     - 482.2
     - 136.3
     - -118.8
     - 144.8
     - 361.1
     - 346.4

``make views-check`` times the block's own shift mode as signed off
(``scan_en`` held high, derates, uncertainty, ``BUFx2`` drivers) and compares
it with the shift models, bit by bit (``reports/shift_models.txt``):

.. list-table:: Shift models against the block's shift timing, r44 (ps; model minus block over the eight bits)
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - clock to ``scan_out`` at 5 fF
   * - SS
     - -52.5 to -45.2
     - -45.7 to -38.7
     - -44.6 to -37.9
   * - TT
     - -47.0 to -41.7
     - -35.2 to -30.4
     - -32.3 to -27.1
   * - FF
     - -44.0 to -40.1
     - -29.3 to -25.7
     - -25.4 to -21.0

The differences are the margins that the model leaves to the top, as for the
functional models: the derates, the uncertainty and the drivers on ``clk`` and
the inputs. Sign-off holds ``scan_en`` in both modes, so no block figure
stands beside the models' ``scan_en`` arcs. The same target compares the
hand-off SDC with the block's own constraints port by port in plain OpenSTA:
on r44's views every input and output (255 timed for setup, 253 for hold)
reads the block's slack within 0.01 ps in both modes at SS, TT and FF, with
``afs_corner`` set.

Scan
----

Flops are ``SDFHx1`` with only a QN output, stitched by location and clock
leaf into eight chains from ``scan_in[k]`` to ``scan_out[k]``. Shift runs on ``scan_clk`` at
100 MHz with ``scan_en`` high.

.. list-table:: Scan chains, r44 (chain trace of ``make scanshift``)
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - Flops
     - ``scan_out`` against the bit shifted in
   * - 0, 1, 3, 4, 6
     - 2,200
     - equal
   * - 2, 5, 7
     - 2,201
     - inverted

In r44 the chains hold all 17,603 flops. A shift through all of them takes
4,466 cycles.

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
* After either reset ``pd_ready_o`` is low for three cycles and beats are then
  discarded until one carries ``pd_frame_start_i``. A register request may
  start in the first cycle after ``rst_n``.
* ``droop_alarm_o`` follows the sensor at all times, in reset and in shift.

What is open
------------

* The clock tree's register skew is 70.4 ps at SS in r44 against the plan's
  50 ps. It is a target of the plan, not a limit of the specification, and
  sign-off's port-register skew and clock pin slew checks pass (above). The
  top balances against the mean insertion, so the skew stays inside the
  block.
* Setup keeps +5.6 ps at SS and hold +2.5 ps at FF inside the block. The top
  must not count on hold margin at the block's inputs beyond what its own
  timing of the models shows.
* The alarm and keep-out figures are our own measurements (``make targets``
  and ``make views``), which sign-off does not repeat.
* The kit has no metal-fill rules, so the block holds filler cells only.
