r34: the ECO's route in rounds, checked by the router's checker
==============================================================

r33's held route left 19 corner-spacing violations between rerouted and
held wires, which the router had not reported, so its ECO sign-off failed
routing and DRC. This run adds a check of each routed database and routes
again what it finds. It ran in the main checkout on r33's base database
(release 1.1, rebuilt in r33 from a fresh clone) and r33's placed ECO
database, whose stage inputs are unchanged, at eight threads.

What did not work
-----------------

Two tries were stopped before the method below (commits not kept; the
stage as tried is described here).

* Route the whole set again from the placed database, adding the nets that
  each round's markers named to the nets routed from their guides. Markers
  per round: 25, 20, 28, stopped in the fourth. Each round routed every
  net again, so the new routes met other held wires.
* Keep every wire that lies inside a routed net's guide as a regular wire
  with its guides (2,652 nets), so that the router sees it in full. The
  router assigned tracks to all of them again and rerouted them, at 30 GB;
  stopped at 90% of its first pass.

The method
----------

The route stage (``make eco-route``) now runs in rounds:

1. Round 1 is r33's route: the 35 touched nets and the 78 nets over new
   cells are routed, every other wire held as special wires.
2. After each round the held nets are released and checked unchanged, and
   ``eco/droop_seen_check.tcl`` runs the router's checker on 30 um tiles
   around the round's nets and the new cells. A marker that names a routed
   net or a new cell is checked again on a 6 um box centred on it, and set
   apart if the checker does not find it there.
3. The next round starts from that routed database, destroys the wires of
   the nets on both sides of each confirmed marker (a held net gets its
   guides from the placed database) and routes them, every other wire held.
   The stage fails after twelve rounds with markers left.

.. code-block:: text

   round  nets routed  router passes       route    peak     confirmed markers
   1      113          266, 33, 9, 5, 5, 0 2 min 31 s  9.5 GB   19 (and 6 not confirmed)
   2      31           95, 16, 17, 0       2 min 8 s   8.3 GB   13
   3      20           103, 12, 0          1 min 19 s  7.8 GB   11 (and 5 not confirmed)
   4      15           94, 6, 1, 0         50 s        6.1 GB   2
   5      3            26, 1, 0            27 s        5.4 GB   4
   6      6            30, 1, 0            27 s        5.5 GB   0

The stage took 44 minutes (hold, route, release and check take 4 to 10
minutes a round). Round 1's 19 confirmed markers are the 19 of r33's
sign-off, and the 6 it set apart are not in that list. Every marker of
every round was corner spacing on M2 or M3 between a routed net and a held
one. The timing repair found nothing to do (setup 2.1 ps, hold 2.3 ps, 0
swaps).

Sign-off
--------

``make eco-signoff`` (commit efa1af3 with the pending list of 68fbb38):

.. code-block:: text

   SIGNOFF FAIL afs_droop_seen (not signed off): 27 passed; failed: routing, drc;
   open: goals; not applicable: antenna, rebuilt, levels, faults
   FAIL  routing  6 of 7: nothing fails under the pending row
                  afs_droop_seen:routing:rules/Corner_Spacing/*: remove the row
   FAIL  drc      3 of 4: nothing fails under the pending row
                  afs_droop_seen:drc:rule/M*.S.6: remove the row
   OPEN  goals    6 of 7: nets_rerouted 139 (at most 35), pending
   PASS  lvs 7 of 7, equiv, bench 15 of 15, gatesim 24 of 24, crossings 6 of 6,
         frozen 6 of 6, slack 36 of 36, ir, record 18 of 18 and the rest
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001844 router_violations=0
            wire_length_um=996,646 power_mw=152.08 cell_area_um2=16630

Routing and DRC failed only on their own pending rows, which had nothing
left under them, so both rows were taken out (commit d72dd5e), and the
rerouted-nets row now gives r34's count. The same sign-off then ran again
on the same database (``signoff run signoff/afs_droop_seen.toml`` with its
usual output folder, at eight threads beside ``make views-check``):

.. code-block:: text

   SIGNOFF OPEN afs_droop_seen (not signed off): 29 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults
   PASS  routing  6 of 6: 0 violations, 0 opens of 117,557 signal nets, 0 shorts
   PASS  drc      3 of 3: the deck ran 258 rules and passed
   OPEN  goals    6 of 7: nets_rerouted 139 (at most 35), pending
   slack          setup +2.1, +196.8, +259.5 ps and hold +24.3, +11.7, +1.8 ps
                  at SS, TT, FF (func)

The DRC deck ran on 114 of the die's 570 windows, as sign-off draws them
(a note of the check), so DRC is clean on those windows.

Our own checks (``make eco-checks``, run by ``make eco-signoff``): the
floorplan and scan targets 34 passed, 0 failed; ``make targets`` all passed
(alarm path 41.3 ps at SS, 0 cells and 0 M1 to M4 wires in the keep-out,
nearest wire 5.07 um, 0 of 879 M7 signal nets on a reserved track, SLVT
10.9%, utilization 50.7%); SCANSHIFT PASS (4,470 shift cycles, longest
chain 2,203 flops); FOURSTATE PASS.

.. list-table:: The ECO, r33 against r34
   :header-rows: 1

   * - figure
     - r33
     - r34
   * - route rounds
     - 1
     - 6
   * - router violations (sign-off)
     - 19
     - 0
   * - DRC markers
     - 7
     - 0
   * - nets rerouted (sign-off)
     - 103
     - 139
   * - cells added, moved
     - 17, 0
     - 17, 0
   * - setup at SS, hold at FF
     - +2.1, +1.8 ps
     - +2.1, +1.8 ps
   * - alarm path at SS
     - 41.3 ps
     - 41.3 ps

Hand-off views
--------------

``make views`` on this database wrote every model and view; its last step,
the figures, stopped on the static drop that the sign-off had not yet
written, and was run again by hand (``flow/views/figures.py``, the same
command) once it had. ``make views-check`` then passed (port slacks of the
hand-off constraints equal to the block's, shift models compared at SS, TT
and FF). doc/integration.rst gives these figures.

Not done in this run
--------------------

* The route stage has not run from a clean checkout; ``make signoff`` in a
  fresh clone, which builds the base and then the ECO, is still to run.
* The goal of at most 35 rerouted nets stays open (139).
