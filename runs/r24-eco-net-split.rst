r24: net split in the ECO stage and make signoff
================================================

The slew row of ``signoff/pending`` (r22, r23) traced the last sign-off miss
to one net: a placement buffer (``BUFx10``) driving 88 ``AO21x1`` over
27 um, 318 to 321 ps at the farthest loads against the 320 ps limit, with
the driver, the cell before it and every load already on the threshold
voltage that helps. The net needs a buffer. This run put a net split into
the ECO stage, ahead of its threshold-voltage swaps:

* ``flow/split_choose.tcl`` extracts the routed database and lists the pins
  whose slew comes within ``SPLIT_SLEW_MARGIN`` (3%) of Liberty's 320 ps at
  any corner. For each net it parts the loads in two groups by k-means on
  their positions and plans a buffer, of the driver's cell where that is a
  buffer, at the centroid of the group that holds the worst pin (halfway to
  the load where the group is one load).
* ``flow/split_route.tcl`` inserts the buffers on the routed database,
  legalizes them with every other cell locked, routes the changed nets with
  the global router's incremental mode and the detailed router, and stops
  on any routing violation, antenna miss or unrouted net.
* ``flow/eco.tcl`` and ``flow/eco_apply.py`` then extract and swap as
  before, on the split database.

Both tries took a clone of the repository whose build
folder holds r23's stage databases (flow of 1e65bce); the inputs of every
stage up to the route are equal by content at the commits below, so ``make``
ran only the ECO stage and what follows.

Plan
----

On r22's and r23's routed database (equal), at 3%:

.. code-block:: text

   split: 23 pins within 3% of the slew limit
   split: net12660 (88 loads, worst _158091_/B at 323.0 ps): BUFx10_ASAP7_75t_L takes 56 loads at (114.3, 80.7) um, 19.1 um from the driver
   split: 1 nets planned
   split: split_buf_020431 legalized 0.24 um from its planned place

At 5% (a first trial) three single-load nets at 305 to 307 ps joined it,
each 73 to 78 um from its driver. The margin was set to 3% so that the stage
touches only the net that sign-off failed.

First try (commit 07c238d, stopped)
-----------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. The split session placed
the fillers again before the detailed route. The router read pin access for
the whole block (13 min) and went over every region in each pass, though it
kept the existing wires (total wire length 995,844 um after its first pass,
995,821 um in the routed database):

.. code-block:: text

   pass 0    36 min 32 s    146 violations   (spacing 98: M1 44, M2 50, M3 4; end of line 33;
                                              shorts 13; cut spacing 1; recheck 1)
   pass 1    38 min 5 s      96 violations
   pass 2     2 min 31 s     98 violations   (M1 spacing 44, M2 spacing 50, end of line 4)
   peak memory 46.3 GB of 47

The M1 and M2 spacing violations stayed from pass to pass. The routed
database had none, and the flow places fillers only after the detailed
route. The run was stopped after pass 2, and the split session now places
the fillers after the route. That the fillers caused the violations is not
shown: the router's violation report is written only at the end, and the
run did not reach it.

A first trial of the split session on the same database (outside ``make``,
stopped in pass 0 so that the make run could start) had read 0 violations at
10% of pass 0.

Second try (commit 1fdcc9a, stopped)
------------------------------------

The same command with the fillers placed after the route. Pin access took
11 min, and the first pass again went over the whole block:

.. code-block:: text

   pass 0    10%  0 violations     20%  0     30%  36     40%  36 (12 min 46 s)
   memory    41.3 GB at 30%

Violations came back at 30% of the first pass as in the first try (42
there), so the fillers were not their cause, or not the only one. The run was
stopped at 40% of pass 0, since two more passes of 36 to 38 minutes and the
stuck M1 and M2 spacing violations of the first try would not have left time
for the ECO swaps, the final stage and sign-off in the session.

Third try: route guides for the changed nets only (outside make)
----------------------------------------------------------------

The router takes every net that has route guides as a net to route, and the
global router's incremental mode had left guides on all 117,468 nets (the
router read over 700,000). ``flow/split_route.tcl`` now clears the guides
of every net but those of the new buffers:

.. code-block:: text

   split: route guides kept for 2 nets (net12660, split_net_020427), cleared for 117466

The session ran by hand on r23's routed database (``make split``'s scripts,
``SPLIT_DRT_ARGS="-droute_end_iter 3"``), at four threads beside a CI dry
run. Track assignment then took 126 vertical and 89 horizontal wires
(582,653 and 436,930 in the first try), but the first pass still went over
the whole block, at 8 min for each tenth at four threads:

.. code-block:: text

   pin access   25 min 13 s (four threads)
   pass 0       10%  0 violations (8 min 9 s, 20.7 GB)
                20%  0 violations (14 min 52 s, 34.9 GB)

A watchdog of ours stopped it at 20%, when the machine's free memory fell
under 6 GB with the CI run beside it. Run again alone at eight threads:

.. code-block:: text

   pin access   14 min 23 s
   pass 0       10%  0 violations     20%  0 (6 min 42 s, 35.8 GB)
                30%  34 violations (9 min 29 s, 41.2 GB)

The violations came back as in the first two tries (42 and 36 at 30%), so
the guides of the other nets are not their cause. The run was stopped there
and started once more with ``-droute_end_iter 1``, so that the router writes
its violation report after the first pass.

Outcome
-------

No final database and no sign-off run came of r24. The split was taken out
of the ECO stage again: ``make final`` runs the stage of r22 and r23, and
``make split`` runs the two split sessions on their own into
``5_4_split.odb``. The slew row of ``signoff/pending`` is back with r24 as
its fourth attempt.

What is known of the router here:

* It reads pin access for the whole block (11 to 13 min) and visits every
  region in each pass, so a two-net change costs as much as a pass of the
  full route (36 to 38 min, against 46 min for the first pass of r23's full
  route).
* It keeps the existing wires: total wire length 995,844 um after the first
  pass against 995,821 um in the routed database.
* With or without the guides of the other nets, it reports M1 and M2
  spacing violations that the routed database does not have (first seen at
  30% of the first pass, then at 60%, 80% and 100% in the first try) and
  does not clear them. Their report is
  written only at the end of the route, which neither try reached, so the
  shapes involved are not known.

For the next attempt, route only the changed nets with the others held: the
detailed router then sees the held nets as special wiring (a DEF round trip,
as ``signoff help closing``, section ECOs, describes it), or the buffer goes
in at global route where the flow's own detailed route then takes it.
