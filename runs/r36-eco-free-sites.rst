r36: the ECO's new cells on free sites, route in rounds
=======================================================

r34's route in rounds reached 0 markers, but sign-off counted 139 rerouted
nets against the goal of 35. Of r34's first round, 78 of the 113 nets routed
were base nets whose wires ran up to M3 within 0.2 um of a new cell, where
the cells had been put at their planned places among the base's wires; the
later rounds routed again the nets on both sides of each corner-spacing
marker. This trial places each new cell on a site that no other net's wire
reaches, so that the first round routes the touched nets alone.

It ran in a clone of b18c5aa with the change below uncommitted, at eight
threads, on r33's base database (release 1.1 rebuilt from a fresh clone,
whose figures equal r28's). The change was committed as fa90dd5 with two
comment lines renamed to this run.

The change
----------

* ``eco/droop_seen_hold.py wires`` lists the shapes up to M3 (vias up to
  V2) of every routed signal net of the base within 25 um of the plan's
  places: 228,593 shapes.
* ``eco/droop_seen_insert.tcl`` gives each new cell, in name order, the site
  nearest its planned place within 20 um that fillers alone cover, that no
  other new cell takes, and whose surround of 0.2 um holds no such shape of
  a net that the ECO leaves unconnected to the cell. A cell with no such
  site would take the one that meets the fewest nets, with a note in the
  log. The fillers under the new cells are removed (23), the detailed
  placer runs with every base cell locked, and the stage fails if it moved
  a new cell.

Placement
---------

All 17 new cells found a site with no other net's wire within 0.2 um:

.. code-block:: text

   distance from the planned place  synchronizer about 0 um, read path 12.4
                                    and 4.2 um, the records' cells up to 15.5 um
                                    (as noted from the log; r37's record lists
                                    each cell's distance from its own run)
   clock leaves                    clkbuf_leaf_530 (synchronizer),
                                   clkbuf_leaf_402 (records: 3.1 um away, worst
                                   sink slack 12.1 ps)
   scan chains                     u_input.frame_config[26] -> sync stage 0 ->
                                   stage 1 -> u_input.frame_config[27];
                                   u_divide.quotient_y[131] -> status[3] ->
                                   droop_open -> frame_droop -> u_divide.result[10]
   nets to route in round 1        35 (the touched nets alone)

Route in rounds
---------------

``make eco-route NUM_CORES=8`` (the eco-place stage run again first): 2,670 s
in all, exit 0. No round routed a net over a new or resized cell.

.. code-block:: text

   round  nets routed  router violations per pass   peak     confirmed markers
   1      35           109, 7, 6, 4, 4, 0           7.2 GB   9
   2      15           70, 2, 0                     6.0 GB   10
   3      15           47, 0                        5.9 GB   7
   4      10           49, 2, 0                     5.5 GB   1
   5      2            0                            5.2 GB   0

The rounds routed 58 distinct nets: the 35 touched nets and 23 base nets
named by corner-spacing markers against the touched nets' new wires
(r34: 139 in sign-off's count). The 23 base nets:

.. code-block:: text

   _000001_ _000003_ _002663_ _012887_ _012953_ _044940_ _047888_ _047889_
   _051203_ _054291_ _056100_ _056256_ _081337_ _081388_ _081389_ _090518_
   _093368_ clknet_leaf_396_clk_regs net17900 net17911 net18033
   u_divide.g_stage[5].bits_x[9] u_region_list.u_bank0_high.read_data[89]

The timing repair found nothing to do: setup 2.1 ps, hold 2.3 ps, 0 swaps.
Sign-off counts rerouted nets in its own way (r33: 113 routed, 103 counted),
so 58 is the stage's count, not sign-off's.

Tried and dropped: markers as obstructions
------------------------------------------

To route again only the ECO's side of each marker, each confirmed marker's
box, grown by 0.04 um, became a routing obstruction for the next round, and
the check named only the ECO's nets. A first try had a name clash of two
Tcl variables that made every net count as the ECO's; after the fix, round
2 (6 nets, 9 obstructions) stayed at 10 to 14 violations from pass to pass
up to pass 35 and was stopped. The violations left were shorts against the
obstructions at pins of ``_012798_``, ``_000002_`` and ``_081265_``: the
ECO's nets need those places to reach their pins. The router did report
metal spacing and end-of-line spacing against the held special wires, but
not corner spacing. The change was reverted and is not in the repository.

Sign-off
--------

``make eco-signoff NUM_CORES=8`` started on this database and was stopped,
while in extraction, when the machine was stopped; the trial's build folder
was lost with it. r37 runs the same scripts from a clean checkout, through
the ECO's sign-off.

What follows from it
--------------------

The 23 base nets were named by markers against the touched nets' wires of
one round; later rounds moved those wires again, so a base net's new wire
may not be needed at the end. Commit fe0fc77 adds a restore step after the
rounds: each base net that a round routed again gets its base wire back
unless the router's checker then names it in a marker (doc/plan.rst,
section ECO droop_seen). It was tried on the flow's ``gcd`` design routed
for ASAP7 (431 wires copied between two databases with equal signatures,
changed wires given back, a net without its wire failing the step), not on
this block; r37 runs it from a clean checkout.
