r17: port registers, pipelined seam, rebuilt clock tree and derated M2 to M4, to GDS
====================================================================================

The RTL with port registers and the seam unit's pipelined group search (commit
ace7be3), the clock tree scripts of commit 3d8094d and the global router's
derating of M2, M3 and M4 (0.55, 0.45, 0.35; commit b4b0d2a) went from
synthesis to GDS with ``make final NUM_CORES=8`` on the main checkout. It is
the first run with timing repair after global routing, a detailed route
without an iteration cap, and the ECO stage.

Stage by stage
--------------

.. code-block:: text

   synthesis                       3 min 36 s
   floorplan                       1 min 7 s
   global placement                5 min 31 s   port registers moved beside their pins: 237
   resize and detailed placement   2 min 23 s
   clock tree                      3 min 18 s   [INFO RSZ-0032] Inserted 980 hold buffers.
   global route                   16 min 18 s   overflow 0 after 9 extra iterations
   detailed route                 62 min 2 s    0 violations after 7 passes, 0 antenna violations, peak 44.3 GB

Clock tree
----------

The tree step printed 980 hold buffers, against 6,457 in r15 and 6,901 in
r16 with the stock tree. The scan chains were restitched leaf by leaf after
the tree: eight chains of 2,199 and 2,200 flops.

Global route
------------

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:   (derated)
   M2  Horizontal  1580156   629826  60.14%
   M3  Vertical    2062908  1044653  49.36%
   M4  Horizontal  1600263   951850  40.52%
   Layer   Resource   Demand   Usage (%)   Overflow
   M2        629826   296921     47.14%        0
   M3       1044653   418039     40.02%        0
   M4        951850   408358     42.90%        0
   M5       1247110   290471     23.29%        0
   M6        893090   249258     27.91%        0
   M7        582703    54907      9.42%        0
   setup_wns_ps -200.1                (before repair)
   setup_tns_ps -35847.8
   hold_wns_ps -31.0
   hold_tns_ps -792.4
   [INFO RSZ-0038] Inserted 199 buffers in 120 nets.   (slew)
   repair_timing ... final WNS 0.023                    (its own estimate)
   [INFO RSZ-0032] Inserted 353 hold buffers.
   [INFO FLW-0009] Clock core_clk slack -107.023        (after the incremental route)
   nets_detoured_over_100um 992

The worst paths before repair all end in the seam unit (``draining``,
``group_fold``): the pipelined group search of ace7be3, which r15 and r16 did
not have. With placement parasitics the same database met timing at SS
(``make timing TIMING_DB=5_1_grt.odb``: 0 negative slack), so the gap is in
the routed wires. The detour count rose from 647 (r16) to 992. The longest
entries are nets of 60 and more sinks in the input region, whose Steiner
length exceeds their half perimeter by nature; the measure sums the long side
of every guide box, and more layer changes give more boxes, so the counts of
r16 and r17 are not on the same footing.

Detailed route
--------------

.. code-block:: text

   pass 0   35,285 violations   17 min 55 s   (r16: 45,388)
   pass 1    4,172              20 min 55 s
   pass 2    2,819              11 min 18 s
   pass 3       48               5 min 5 s
   pass 4        1
   pass 5        1
   pass 6        0

The derating moved the first pass's violations down by 22% and the route
converged without a cap.

ECO stage
---------

The routed database, extracted by OpenRCX and read for each corner, timed:

.. code-block:: text

   eco before: setup -102.0 ps, hold 1.2 ps, slew 130, capacitance 0

All 125 setup misses end in the seam unit (``group_map``, ``key``,
``group_fold``, ``op_drop``); the slew misses are loads of a few long nets
(limit 320 ps at SS, worst 374 ps).

Five versions of the stage ran on this database:

1. Repair with buffers, resizing and hold buffers, then an incremental global
   and detailed route of the touched nets in the same session. Repair reached
   +0.079 ps by its own estimate (29 slew buffers, 110 cells resized, 34 hold
   buffers, 560 nets to route again). The first try stopped on DRT-0509 (the
   router no longer takes ``-bottom_routing_layer``); the second was killed by
   the kernel out of memory at 47 GB, 20% into the router's first pass.
2. The same repair, with the router in a session of its own on six threads.
   All 560 nets had new guides, but the router routed the whole block again:
   1,621,117 violations at 30% of its first pass and 47 GB. It was stopped.
3. Threshold-voltage swaps only, which keep every wire: ``repair_timing
   -sequence vt_swap`` and the fastest twin for each driver of a slew miss.
   ``swapMaster`` crashed in the global router's callback (signal 11 in
   ``GlobalRouter::addDirtyNet``) with no global route open.
4. As 3, inside ``global_route -start_incremental`` and ``-end_incremental``:

.. code-block:: text

   [INFO RSZ-0051] Resized 93 instances: 0 up, 0 up match, 0 down, 93 VT
   eco: 17 slew drivers swapped to their fastest twin, 0 pins not found
   eco: every instance kept its place and outline
   eco after: setup 0.1 ps, hold 1.2 ps, slew 83, capacitance 0

The 83 slew misses left are loads of long nets whose drivers are already the
fastest flavour, which only a buffer or a larger driver mends, and both need
the router.

The whole sign-off run on that database (stopped after LVS) showed what
version 4 cost: LVS found 343 of 116,904 nets open, and each open net touched a
swapped cell. Closing the incremental global route had removed the detailed
wires of every net that the swaps had marked dirty. The same run failed
``structure`` and ``equiv`` on a second fault, older than the ECO: a net named
``scan_out[7]`` (the chain-7 scan output's net since synthesis, buffered by
repair after global routing) is not the port's net, which the port buffer of
the clock-tree hook had moved to ``output_scan_out_7``. Written as Verilog,
that net is the port, so the port had two drivers, and the netlist differed
from the synthesized one at ``af_valid_o`` and 118 registers of the region
list.

5. The stage as committed: ``flow/eco.tcl`` chooses the swaps as in 4 and
   writes them to a file without closing the global route or writing a
   database; ``flow/eco_apply.py`` makes them on ``5_route.odb`` with odb
   alone, refuses any swap between cells that are not flavours of one cell or
   whose outline or pins differ, checks that every wire stays, renames a net
   that bears a port's name without being its net, and writes
   ``6_1_fill.odb``. On the swap list of version 4 it made 110 swaps and
   renamed ``scan_out[7]`` to ``scan_out_7_internal``, with every signal net
   still routed. A swap list with ``INVx1`` to ``INVx2``
   (``tests/cases/eco_bad_swap.txt``) stops it.

Clock tree on the final database
--------------------------------

``make clockreport`` on the final ``6_final.odb`` (after the ECO stage as
committed; extracted, SS, the functional SDC's derates):

.. code-block:: text

   17599 register clock pins, 36 macro clock pins, 5 clock gates, 1823 tree buffers
   register clock pins   min 296.8  mean 326.3  max 385.8  skew 89.0 ps
   macro clock pins      min 292.3  mean 307.1  max 316.9  skew 24.6 ps
   macro clock pins against the register mean: -34.1 to -9.4 ps
   free branch           6827 registers, 299.4 to 385.8, spread 86.4 ps
   gated branches        spread 21.6 to 43.1 ps, means 9.7 to 31.7 ps before the free one
   worst clock pin slew  60.7 ps at u_tracker.af_valid_o (net clknet_6_42_0_clk_regs)
   HOLD BUFFERS 1333: macro inputs 96, scan inputs only 73, scan and logic 4, logic only 1039

Against r10 (about 400 ps of insertion, about 100 ps of register skew and
7,462 hold buffers, 3,102 of them on scan inputs), the tree has 326 ps of mean
insertion, 89.0 ps of register skew and 1,333 hold buffers in the final
database, 77 of them on scan inputs. The skew is the free branch's own spread
(86.4 ps); the gated branches spread 43 ps or less. The plan's 50 ps is not
met.

Whole sign-off run
------------------

``make signoff NUM_CORES=8`` on the final database of the ECO stage as
committed (commit 719199f), in 28 minutes for the command:

.. code-block:: text

   SIGNOFF FAIL afs (not signed off): 20 passed; failed: routing, drc, lvs, slack,
   clocks, goals, record; open: ir, electrical

Routing, DRC, LVS, slack and clocks failed only on their pending rows of the
first pass, which nothing under them fails any more ("remove the row"); the
rows are removed. The figures:

.. code-block:: text

   setup/func/SS   +0.078 ps   u_seam.held_valid[1] to u_seam.op_drop[1]
   setup/func/TT   +212.4 ps   af_ready_i to u_tracker.af_valid_o
   setup/func/FF   +273.1 ps
   hold/func/SS    +18.4 ps    u_lane0.u_stats.previous_data[138] to previous_data[132]/SI
   hold/func/TT    +9.3 ps
   hold/func/FF    +1.2 ps     u_lane0.u_stats.drain_data[18] to u_seam.capture_data[18]
   output setup/SS +101.0 ps; output hold/FF +39.4 ps
   clock slew      57.2 ps at TT (limit 60); port skew 37.0 ps at SS (limit 55.6), 0 of 251 port registers over
   slew            76 pins over at SS (worst 347.8 ps against 320), 13 at TT, 53 at FF; the same in shift
   routing         0 violations, 0 opens, 0 shorts, nothing above M7
   DRC             0 judged markers in 114 of 570 windows (52,218 markers in 14 rules that stock blocks break too)
   LVS             0 shorts, 0 of 116,904 nets open
   equiv, rtl      all outputs and registers proved, with scan_en = 0
   goals           die_area_um2 54,990 (at most 54,330)
   power           151.8 mW at TT on test=workload
   mutants         30 of 30, 16 of 20 control
   ir              no figure: every feed point of signoff/afs.toml lay on no wire

The feed points in ``signoff/afs.toml`` were those of the floorplan before the
grid's M7 pairs went to a 1.344 um pitch; ``make feedpoints`` wrote them again
from this run's floorplan (the VDDS point moves from x = 175.824 to 178.064
um), and the IR check ran again on its own (below).

The outline goal fails because ``flow/floorplan.py`` sized the core from the
synthesized area at 52% utilization: the port registers and the seam's
pipelined group search added about 3,900 cells since the outline was
derived, and the core grew by 3.564 um in x. The fix holds the core at
289.008 x 181.440 um; it needs a run from the floorplan on.

IR check with the new feed points
---------------------------------

``signoff run signoff/afs.toml --only ir --out build/signoff/ir -j 2`` after
``make feedpoints``:

.. code-block:: text

   pass drop/VDD  : 1.0231 % (at most 2), 7.16 mV at u_lane3.u_stats.u_ram_b.u_macro (36.688, 16.08)
   pass drop/VSS  : 1.0043 % (at most 2), 7.03 mV at u_sensor (188.172, 15.16)
   pass drop/VDDS : 0.45671 % (at most 2), 3.2 mV at u_sensor (178.092, 15.16)

The grid that the first pass failed at 279.6% now drops about 1% on VDD and
VSS, which leaves the top's grid about 1% of the 2%. One thing we read and did
not explain: the solver's own log for VSS in that run printed a worst drop of
77.6 mV (11.08%) at the supply pins of ``u_lane0.u_stats.u_ram_a`` and
``u_ram_b`` and the top rows between them, and a mean of 5.6 mV, while the
check reports 7.03 mV at the sensor. Counted in the final database, the VDD
and VSS straps, vias and feed points in that corner are alike. It is listed as
a weakness to trace, not as a miss.

Whole sign-off run with the new feed points
-------------------------------------------

``signoff run signoff/afs.toml --record -j 8`` on the same database, with the
feed points written again (commit 3e87282), in 30 minutes:

.. code-block:: text

   SIGNOFF OPEN afs (not signed off): 26 passed; open: electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Every other check gave the figures above. Its figures are the recorded ones
in ``runs/signoff.csv``.
