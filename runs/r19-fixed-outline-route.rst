r19: the fixed outline to GDS, with slew repaired to a margin and the clock trunks on M5 to M7
==============================================================================================

r18's databases through the clock tree (RTL of commit ace7be3, the outline
held at 292.464 x 185.760 um by commit 1884981) went on from global route with
``make final NUM_CORES=8`` on the main checkout, with two changes of commit
2596a35 to the global-route hook:

* Slew is repaired to 80% of the 320 ps limit (``-slew_margin 20``). On r17's
  routed block, extraction read 7 to 17% more slew than the global-route
  estimate on the long nets that failed sign-off (for example
  ``_177498_/A1``, 307 ps estimated and 347.8 ps extracted).
* The clock nets above the leaves are routed on M5 to M7. In r17 the trunk
  nets in the west half were routed at about twice their half perimeter on
  M4 to M6 (``clknet_3_1_0_clk_regs``: 29.5 um half perimeter, 64.3 um
  routed), each level 13 to 17 ps slower than estimated, while the east
  trunks were routed at their half perimeter. The registers in the west
  arrived up to 386 ps and those in the east from 306 ps, which made r17's
  89 ps of skew; at the tree stage the same tree read 44 ps.

Stage by stage
--------------

.. code-block:: text

   global route     19 min 53 s   overflow 0
   setup_wns_ps -201.4 / setup_tns_ps -15948.3 / hold_wns_ps -13.6   (before repair; r18: -181.8 / -20324.9 / -10.5)
   repair_design -slew_margin 20: 323 slew violations, 565 buffers in 298 nets, 90 resized (r18: 168 buffers)
   [INFO RSZ-0032] Inserted 232 hold buffers.
   [INFO FLW-0009] Clock core_clk slack -19.474        (after the incremental route; r18: -28.956)
   nets_detoured_over_100um 886
   detailed route   73 min 59 s   0 violations after the passes, peak 44.4 GB

Clock tree
----------

``make clockreport`` on the final database (extracted, SS):

.. code-block:: text

   register clock pins  17599   min 288.1   mean 324.3   max 365.3   skew 77.3
   macro clock pins        36   min 294.8   mean 313.7   max 324.3   skew 29.6
   free branch           6827 registers, spread 68.0 ps
   gated branches        spread 19.3 to 39.8 ps, means -23.6 to +11.4 ps from the free one

Register skew fell from 89.0 to 77.3 ps and the free branch's spread from
86.4 to 68.0 ps. The plan's 50 ps is still not met. What remains is the
gated branches' offset against the free one (the tracker's 23.6 ps early,
lane 2's 11.4 ps late) on top of the free branch's own spread.

ECO stage
---------

.. code-block:: text

   eco before: setup -44.8 ps, hold -3.9 ps, slew 40, capacitance 0

* The 40 slew misses (up to 382.9 ps) are all loads of one net,
  ``net13571``: 99 loads behind a ``BUFx10`` in a 35 um box, routed on M2
  and M3 for 124 um, 3.5 times its half perimeter. The global-route repair
  had passed it. Two nets of 94 and 95 loads were routed alike and stayed
  under the limit. Commit dc5b38d splits every net of more than 64 loads
  (42 nets) in that repair.
* The hold misses are at FF only (10 endpoints), from ``u_input`` registers
  to the first registers of lanes 2 and 3, whose gated clock arrives 33 ps
  after the launching register's at FF. The worst path has one ``INVx1``
  between the registers. The ECO stage, which had swapped only for setup,
  now also gives one cell of each failing hold path its slower twin where
  every path through the cell keeps 100 ps of setup slack (commit dc5b38d).
  Its first version read the timer's paths after a swap and crashed the
  timer (``sta::Path::prevArc``); the version committed after it reads
  them first.

With the committed ECO stage (commit 142ba40) on r19's routed database:

.. code-block:: text

   eco before: setup -44.8 ps, hold -3.9 ps, slew 40, capacitance 0
   eco: 1 slew drivers swapped to their fastest twin, 0 pins not found
   eco: 15 cells on hold misses swapped to a slower twin
   eco: every instance kept its place and outline
   eco after: setup 1.1 ps, hold 2.2 ps, slew 40, capacitance 0
   eco: 64 swaps written

Own checks on the final database
--------------------------------

``make targets`` with the final SPEF passed every item: alarm path 41.3 ps at
SS, no cell and no M1 to M4 signal wire in the sensor's keep-out (nearest
cell 5.00 um, nearest wire 5.08 um), no supply shape and none of 870 signal
nets on M7 on a reserved track, with the clock trunks now on M7 too, VDDS
apart, SLVT 11.0%, utilization 50.7% of the 289.01 x 181.44 um core. ``make
views`` built every view and its abstract check passed (0 of 1,524 reserved
tracks blocked).

Whole sign-off run
------------------

After r20 (runs/r20-clean-checkout-fanout.rst) the split of high-fanout nets
was taken back, and r19's final database, with the ECO stage of commit
142ba40, went to the whole sign-off run, ``signoff run signoff/afs.toml
--record -j 8`` (about 40 minutes, beside a CI dry run), with the feed points
of this floorplan (commit 53ae5c9):

.. code-block:: text

   SIGNOFF OPEN afs (not signed off): 27 passed; open: electrical
   setup/func/SS   +1.1 ps     u_seam.key[4] to u_seam.group_map[1827]
   setup/func/TT   +197.5 ps   af_ready_i to u_tracker.af_valid_o
   setup/func/FF   +259.3 ps
   hold/func/SS    +25.4 ps    u_lane3.u_rowbuf.valid_buffer[49] to valid_buffer[57]/SI
   hold/func/TT    +11.1 ps    scan_in[4] to u_divide.stage_x_max[9]/SI
   hold/func/FF    +0.7 ps     scan_in[4] to u_divide.stage_x_max[9]/SI
   output setup/SS +86.4 ps; output hold/FF +34.6 ps
   clock slew      45.6 ps at TT (limit 60); port skew 32.7 ps at SS (limit 55.6), 0 of 251 port registers over
   slew            34 pins over at SS (worst 354.6 ps against 320), 34 at TT, 40 at FF, all on net13571; the same in shift
   routing         0 violations, 0 opens, 0 shorts, nothing above M7
   DRC             clean in 114 of 570 windows (50,669 markers in 15 rules that stock blocks break too)
   LVS             0 shorts, 0 of 117,493 nets open
   IR              VDD 1.01% at u_lane3.u_stats.u_ram_a, VSS 1.03% at u_sensor, VDDS 0.46%
   power           152.1 mW (workload, TT)
   goals           die 54,328 um2 (at most 54,330), frame 587,456 cycles, latency 322 cycles
   equiv, rtl      all outputs and registers proved, with scan_en = 0
   mutants         30 of 30, 16 of 20; coverage 99.841% of lines, 98.282% of branches

The outline goal passes, and the only open check is the slew of the one net.
The ECO stage read hold +2.2 ps after its swaps; sign-off reads +0.7 ps at
FF on a scan input path, so the ECO's 2 ps target is not a margin to count
on. The solvers' own logs of the IR check give the same worst drops as the
check, so the 11.08% that a solver log of r17 printed for VSS (runs/r17) does
not recur in r19.

The own checks on the same database, run one by one: ``make check`` 34
passed, 0 failed; ``make targets`` all passed (as above); ``make scanshift``
PASS, eight chains of 2,199 and 2,200 flops, 4,464 shift cycles; ``make
fourstate`` PASS, 6,039 cycles.

Not run
-------

``make signoff`` did not run as one target on r19: its build's record of the
global-route inputs had been rewritten by a start of ``make final`` with the
hook of commit dc5b38d, which was stopped, so make would have routed again.
The command and each own check were run by hand on the final database.
