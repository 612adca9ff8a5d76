r23: third register-skew attempt and slew repair in the ECO stage
=================================================================

A fresh clone of commit 1e65bce, with an empty build folder on a new
machine, ran ``make final NUM_CORES=8``. Commits 95c3e16 and 13ae96d, which
change only ``flow/eco.tcl``, were pulled into the clone while detailed
routing ran, so the ECO stage ran at 13ae96d. Every stage before it has the
same inputs at both commits. The run is the third attempt at register skew
that the clock-tree row of ``signoff/pending`` asks for, and the first run of
the extended slew repair.

.. code-block:: text

   synthesis to clock tree     45 min
   global route                51 min        overflow 0
     first slew repair         323 violations, 565 buffers in 298 nets
     second slew repair        6 violations, 8 buffers in 6 nets
   detailed route              2 h 57 min    0 violations, peak 43.6 GB
                               (iterations 0 to 2: 46, 60 and about 32 min)
   ECO stage                   10 min, 98 threshold-voltage swaps
   final stage and GDS         17 min

This machine took two to three times r22's time for each stage (18 min,
18 min and 66 min there). Every figure that the two runs share is equal,
from the global-route repairs to the ECO stage's reading before its swaps
(setup -43.4 ps, hold -3.8 ps), so the flow repeats exactly on another
machine.

Register skew
-------------

The ECO stage now walks the clock tree from the port and, from the leaves
upwards, gives a tree cell its slower threshold-voltage twin where every
register below it arrives more than 10 ps before the mean, or its faster
twin where every one arrives more than 10 ps after. A cell moves only where
the registers keep 20 ps of hold and setup slack on the side that the move
takes slack from. Two passes allow SLVT to LVT to RVT.

.. code-block:: text

   skew before: 17599 registers, 1830 tree cells, arrivals 288.1 to 366.3 ps, mean 324.3, skew 78.2
   skew pass 0, level 9: 13 cells swapped, arrivals 288.1 to 366.3 ps, mean 324.3, skew 78.2
   skew pass 0, level 8: 38 cells swapped, arrivals 288.1 to 366.3 ps, mean 324.4, skew 78.2
   skew pass 1, level 9: 9 cells swapped, arrivals 288.1 to 366.3 ps, mean 324.5, skew 78.2
   skew pass 1, level 8: 26 cells swapped, arrivals 288.1 to 366.3 ps, mean 324.6, skew 78.2
   skew after: 86 cells slower, 0 faster, arrivals 288.1 to 366.3 ps, mean 324.6, skew 78.2

Fifty-two leaf buffers (``BUFx12``) kept a slower twin in the written
swaps: 38 in the tracker's gated branch, 13 in the free branch and one in
lane 0's. ``make clockreport`` on the final
database reads the same tree as r22 at its extremes:

.. code-block:: text

   register clock pins   17599   288.1   324.6   366.3   skew 78.2
   free                   6827   288.1   329.6   356.4   spread 68.3   mean-free  +0.0
   u_tracker gate         3744   293.5   306.9   323.3   spread 29.7   mean-free -22.6 (r22 -23.6)
   u_lane2 gate           1764   326.2   341.9   366.3   spread 40.1   mean-free +12.3
   worst clock pin slew 47.5 ps

The earliest register is in the free branch and the latest in lane 2's
gated branch. Neither group lies wholly outside the 10 ps window around the
mean: lane 2's branch spans 326.2 to 366.3 ps, so its gate never qualified
for a faster twin, and the free branch's leaves mix early and late
registers. The rule moved only groups that do not set the skew. A rule
aimed at the skew itself would move a group that holds the latest register
earlier as long as its own earliest register stays above the global
earliest, and the same for the earliest register. That is the next attempt;
it was not run.

Right after the skew swaps the session's own worst setup slack read
-872.6 ps, while the setup repair that followed started from -43.4 ps and
the final database times as r22 did. The -872.6 ps reading is not explained.

Slew
----

The repair now aims 2% under the 320 ps limit, swaps the drivers of each
failing net and the cells that drive their inputs to the fastest twin, and
swaps loads with 50 ps of setup slack to RVT. It read 22 pins over 313.6 ps
before and after, and changed one cell. The eight pins over 320 ps at FF are
the same as in r22 (``_158091_/B`` at 320.91 ps), all on one net, read out on
the ECO database:

.. code-block:: text

   net12660  driver place12661/Y BUFx10_ASAP7_75t_SL, 70.9 ps at its output
             input slew 57.9 ps from _157777_/Y AO21x2_ASAP7_75t_SL
             88 loads, every one AO21x1_ASAP7_75t_R

The driver is a placement buffer already at SLVT, its input is sharp and
every load is RVT, so no threshold-voltage swap reaches the 1 ps. The slew
comes from the wire to 88 loads, and only a buffer that splits the net can
mend it, at global route or in an ECO that routes the new nets.

Since neither change improved anything, both were taken back: ``flow/eco.tcl``
is again the version of r22.

Timing on the ECO database
--------------------------

Read on the ECO stage's database with the flow's SDC, both corners and the
extracted wires, by a scratch script that is not part of the flow:

.. code-block:: text

   setup at SS  +2.2 ps (u_seam.group_fold)      hold at SS  +24.2 ps
   setup at FF  +133.0 ps                        hold at FF  +2.1 ps
   slew         8 pins over 320 ps, net12660

Not run
-------

* ``make signoff`` did not run: on this machine it would have ended after
  the session. Only the sign-off command's timing and electrical groups ran
  on the final database (``signoff run signoff/afs.toml --only
  timing,electrical``, in its own output folder). Electrical is open on the
  same eight pins at FF (320.9 ps) in both modes; parasitics, slack and
  corners passed, with setup +2.2, +127.9 and +133.0 ps and hold +24.2,
  +11.9 and +2.1 ps at SS, TT and FF in both modes (r22: hold +1.9 ps at FF).
  Exceptions, constrained, clocks and sdc passed as well. The verdict was
  ``SIGNOFF PARTIAL afs (not signed off): 7 passed; open: electrical``; the
  layout, function and release checks were not run on this database.
* ``make views``, ``make picture`` and the worst-path excerpt were not run.
