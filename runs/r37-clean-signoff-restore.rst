r37: make signoff from a fresh clone of fe0fc77, base and ECO droop_seen
=======================================================================

A fresh clone of commit fe0fc77 (the new cells on free sites of r36, and
the restore step after the route's rounds), with ``build`` a link to an
empty folder, ran

.. code-block:: text

   make signoff NUM_CORES=8

from 03:36 on 2026-12-25. A first start on fa90dd5 (free sites without the
restore step) was stopped four minutes in, during synthesis, and its
folder deleted, so that the run starts from one commit. Nothing else ran
beside the base's detailed route. While the base's sign-off ran, the ECO's
stage was also run ahead in a second checkout of the same scripts, on a
copy of this run's base database (below, "ahead").

Base
----

.. code-block:: text

   detailed route         1 h 9 min 55 s, peak 44.0 GB (time -v)
     passes               35,078, 4,220, 2,881, 65, 4, 4, 0 violations (r28, r33: equal)
   ECO stage              before: setup -34.8 ps, hold -4.0 ps
                          after: setup 2.1 ps, hold 2.3 ps (45 swaps)
   sign-off               SIGNOFF PASS afs: 29 passed; not applicable: frozen,
                          antenna, rebuilt, levels, faults
                          record 18 of 18; setup +2.1 ps at SS, hold +1.8 ps at FF
   make check             34 passed, 0 failed
   make targets           all passed: alarm path 41.3 ps at SS, keep-out 0 cells
                          and 0 M1 to M4 wires (nearest cell 5.00 um, nearest
                          wire 5.08 um), 0 of 879 M7 signal nets on a reserved
                          track, SLVT 10.9% (12,815 of 117,252), utilization 50.7%
   make scanshift         SCANSHIFT PASS
   make fourstate         FOURSTATE PASS

Release 1.1's database was built again from a clean checkout with every
figure as in r28 and r33.

ECO: placement
--------------

The placement repeated r36's to the cell. Each new cell's distance from its
planned place (all 17 on sites with no other net's wire within 0.2 um):

.. code-block:: text

   u_regs.u_droop_sync.stage[0], stage[1], eco_droop_sync_inv, _buf   0.04 to 0.05 um
   eco_droop_read17 4.24, eco_droop_taken_inv 4.28, eco_droop_quiet 11.37,
   eco_droop_read3 12.43, eco_droop_frame_next 12.85, eco_droop_open_next 13.03,
   eco_droop_status_keep 13.06, eco_droop_status_next 13.25, eco_droop_taken 13.40,
   u_regs.droop_open 13.46, u_regs.frame_droop 15.38, u_regs.status[3] 15.51,
   eco_droop_status_select 16.75 um
   leaves       clkbuf_leaf_530_clk_regs (19.4 um, worst sink slack 11.0 ps),
                clkbuf_leaf_402_clk_regs (3.1 um, worst sink slack 12.1 ps)
   23 fillers removed; 17 cells added, 17 nets added, 35 nets to route

ECO: route in rounds, then restore
----------------------------------

.. code-block:: text

   round  nets routed  router violations per pass   peak     confirmed markers
   1      35           109, 7, 6, 4, 4, 0           7.1 GB   9 (14 not confirmed)
   2      15           70, 2, 0                     5.9 GB   10 (4 not confirmed)
   3      15           47, 0                        5.9 GB   7
   4      10           49, 2, 0                     5.4 GB   1
   5      2            0                            5.2 GB   0

The rounds repeated r36's. They left 22 base nets with a wire other than
their base wire (r36 counted 23 base nets routed; one of them came back to
its base wire). Every confirmed marker of rounds 2 to 5 was corner spacing
on M2 or M3, several of them between two base nets that earlier rounds had
both routed again.

.. code-block:: text

   restore pass  base nets given their base wire  keep their new wire  confirmed markers
   1             22                               0                    18, naming 9 of them
   2             13                               9                    10
   3             9                                13                   3
   4             8                                14                   0

Nine base nets have a corner-spacing marker against a touched net's final
wire where their base wire lies; five more met the new wires that those
nine keep. The 14 that keep a new wire: ``_000001_ _000003_ _012953_
_044940_ _047888_ _051203_ _081337_ _081388_ _081389_ _090518_ _093368_
net17900 net17911 net18033``. The timing repair found nothing to do
(setup 2.1 ps, hold 2.3 ps, 0 swaps).

ECO: sign-off and own checks
----------------------------

.. code-block:: text

   SIGNOFF OPEN afs_droop_seen (not signed off): 29 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults
   OPEN  goals      6 of 7: nets_rerouted 49 (at most 35), pending;
                    cells_added 17 (at most 34), cells_moved 0, cells_removed 0
   PASS  routing 6 of 6 (0 violations), drc 3 of 3, lvs 7 of 7, equiv 6 of 6,
         rtl 6 of 6, bench 15 of 15, gatesim 24 of 24, crossings 6 of 6,
         frozen 6 of 6 (0 changes to ports, pins, outline, placement, clock
         tree), slack 36 of 36, ir 3 of 3, mutants 2 of 2, record 18 of 18
   slack            setup +2.1, +196.8, +258.9 ps at SS, TT, FF (register paths);
                    hold +24.3, +11.7, +1.3 ps at SS, TT, FF (func)
   figures          wire_length_um=996,989 power_mw=152.08 cell_area_um2=16630
                    placed_cells=117,269 logic_cells=105,384 ir_drop 1.03%
   make eco-checks  floorplan and scan targets 34 passed, 0 failed;
                    make targets all passed (alarm path 41.4 ps at SS, keep-out
                    0 cells and 0 wires, nearest cell 5.00 um, nearest wire
                    5.07 um, 0 of 881 M7 signal nets on a reserved track, SLVT
                    10.9%, utilization 50.7%); SCANSHIFT PASS (17,604 flops,
                    4,474 shift cycles, longest chain 2,205 flops); FOURSTATE PASS

``make eco-leaves`` afterwards, in this clone: passed.

.. code-block:: text

   clkbuf_leaf_402_clk_regs: 6 base sinks, arrival change up to 1.57 ps at SS and
     0.80 ps at FF; least setup slack 411.75 -> 413.58 ps, hold 12.09 -> 13.04 ps
   clkbuf_leaf_530_clk_regs: 11 base sinks, arrival change up to 4.41 ps at SS and
     3.09 ps at FF; least setup slack 104.66 -> 101.48 ps, hold 10.95 -> 8.34 ps

``make signoff`` took 4 h 36 min 36 s and exited 0 (an OPEN verdict exits
0), peak 44.0 GB in the base's detailed route.

Hold at FF is +1.3 ps against r34's +1.8 ps; the path was not read in this
run.

.. list-table:: The ECO, r34, r36 and r37
   :header-rows: 1

   * - figure
     - r34
     - r36
     - r37
   * - route rounds
     - 6
     - 5
     - 5, then 4 restore passes
   * - base nets routed again
     - 104 (sign-off's 139 less the 35 touched)
     - 23
     - 22, of which 14 keep a new wire
   * - nets rerouted (sign-off)
     - 139
     - not run
     - 49
   * - router violations, DRC markers (sign-off)
     - 0, 0
     - not run
     - 0, 0
   * - setup at SS, hold at FF
     - +2.1, +1.8 ps
     - not run
     - +2.1, +1.3 ps
   * - alarm path at SS
     - 41.3 ps
     - not run
     - 41.4 ps

Run ahead in a second checkout
------------------------------

The ECO's stage ran ahead of this run in a second checkout of fe0fc77 on a
copy of this run's base folder. Its ``5_route.odb``, ``6_1_fill.odb``,
``6_final.odb`` and ``6_final.v`` have the same SHA-1 as this run's, and its
``6_final.spef`` differs only in its date line. ``make views`` and ``make
views-check`` ran there: every model and view was written, the figures step
stopped on the static drop that no sign-off had written in that checkout and
was run again by hand with this run's ECO sign-off folder, and ``make
views-check`` passed (port slacks of the hand-off constraints equal to the
block's, shift models compared at SS, TT and FF). ``make eco-picture``, run in this run's own clone after it ended, drew
``runs/layout_droop_seen.png``. The table "Models against the
block" of doc/integration.rst (r34) was compared row by row with these
views' figures: 6 of its 36 values differ, each by 0.1 ps (for example
hold at ``reg_wdata_i[2]`` at FF, model 145.8 ps against r34's 145.9). The
note's other tables were not compared.

Not done in this run
--------------------

* The goal of at most 35 rerouted nets: 49 (pending).
* The integration note's tables still give r34's views (above).
