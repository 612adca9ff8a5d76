r33: make signoff from a fresh clone, base and ECO droop_seen
=============================================================

A fresh clone of commit a02a005, with ``build`` a link to an empty folder on
a new machine, ran

.. code-block:: text

   make signoff NUM_CORES=8

which builds release 1.1's database from the RTL, signs it off with our own
checks, then runs the ECO droop_seen's stage on it and its sign-off. The
flow inputs of the base are those of release 1.1 (45f156e, r28). While it
ran, the ECO's route stage was tried on its base database in the main
checkout (r32, third to fifth tries), and the clone was moved forward twice
before its ECO route: once paused in the ECO's first session, to 7681d66
(the hold step's route scripts; the Makefile unchanged), and once to
afd273e (the pending row of the rerouted-nets goal taken out), before the
ECO's sign-off began.

Base
----

.. code-block:: text

   synthesis to global route     about 31 min (global route 17 min 5 s)
   detailed route                1 h 34 min 36 s, peak 43.6 GB
     passes                      35,078, 4,220, 2,881, 65, 4, 4, 0 violations (r28: equal)
   ECO stage                     before: setup -34.8 ps, hold -4.0 ps
                                 17 cells on hold misses swapped to a slower twin
                                 after: setup 2.1 ps, hold 2.3 ps (r28: equal)
   to GDS                        2 h 17 min
   SIGNOFF PASS afs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record                        18 of 18 items passed (r26's figures)
   make check                    34 passed, 0 failed
   make targets                  all passed (alarm path 41.3 ps at SS, keep-out 0 cells,
                                 0 wires, nearest wire 5.08 um, 0 of 879 M7 nets on a
                                 reserved track, SLVT 10.9%, utilization 50.7%)
   make scanshift                SCANSHIFT PASS
   make fourstate                FOURSTATE PASS

Every figure of the base equals r28's. The detailed route took 1 h 35 min
against r28's 62 minutes on a machine of the same kind; nothing else ran
beside it.

ECO, first stage and sign-off (commit afd273e)
----------------------------------------------

The insertion repeated r31's to the cell. The route stage held 117,491
untouched nets as special wires and routed the 35 touched nets alone:

.. code-block:: text

   hold: 35 touched nets; 117491 nets held as 2378333 special shapes
   violations per pass    106, 21, 11, 4, 4, 0; detailed route 1 min 20 s, peak 7.0 GB
   hold: 117491 held nets released, every wire as before the route
   eco before: setup 2.1 ps, hold 2.3 ps; 0 swaps

The ECO's sign-off then failed on the wires:

.. code-block:: text

   FAIL  lvs       6 of 7: 4 shorts, among them net18302 to the inside of u_regs.droop_open$_SDFF_PP0_
   FAIL  drc       3 of 5: M2.S.6 and M3.S.6 corner-to-corner spacing, 5 markers
   FAIL  routing   4 of 10: 26 violations (corner spacing on M2 and M3,
                   end-of-line keep-out on M2, 6 shorts on M2), all between a
                   touched net or a new cell and a held net

All 26 lie along the touched nets, most of them beside the new cells of the
records. Two causes were found in the database and the stage's script.
The path iterator that copied each held wire into special wires leaves out
the wire's patches (RECT): ``_081327_`` has two patches in its stream and
none among the iterator's 13 shapes, so the router did not see them. And a
held wire over a new cell meets its pins and obstructions, which are fixed
to the router as the held wire is, so it neither reports nor mends the
conflict (the short of ``net18302`` with the inside of a new flop). Whether
the router also reports less against special wires than against regular
ones was not looked into.

ECO, second stage and sign-off (commit 8c0bec5)
-----------------------------------------------

The hold step now copies the patches as well (and adds them to the
signature), and destroys the wire of every net that runs up to M3 within
0.2 um of a cell that the ECO adds or resizes, which the router then routes
again from its guides. ``make eco-signoff`` in the same clone:

.. code-block:: text

   hold: 17 cells added or resized against the base
   hold: 35 touched nets; 78 nets over changed cells to route again;
         117413 nets held as 2597509 special shapes
   violations per pass    266, 33, 9, 5, 5, 0; detailed route 2 min 57 s, peak 9.5 GB
   new wire               2,285 um
   hold: 117413 held nets released, every wire as before the route
   eco before: setup 2.1 ps, hold 2.3 ps; 0 swaps

Its sign-off (``make eco-signoff`` at eight threads, beside ``make views``
at two):

.. code-block:: text

   SIGNOFF FAIL afs_droop_seen (not signed off): 27 passed; failed: routing, drc;
   open: goals; not applicable: antenna, rebuilt, levels, faults
   FAIL  routing   5 of 7: 19 corner-spacing violations, 8 on M2 and 11 on M3,
                   each between a rerouted net and a held one, such as
                   _000001_ and _000002_ at 196.081 35.235 um
   FAIL  drc       3 of 5: M2.S.6 (5) and M3.S.6 (2) corner-to-corner spacing
   OPEN  goals     6 of 7: nets_rerouted 103 (at most 35), pending
   PASS  lvs 7 of 7, equiv, rtl, bench 15 of 15, gatesim 24 of 24, crossings 6 of 6,
         frozen 6 of 6, slack 36 of 36, ir, record 18 of 18 and the rest
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001844 cell_area_um2=16630
            wire_length_um=9.9663e+05 power_mw=152.08

The shorts, the end-of-line violations and the short with the new flop are
gone, and LVS passes. What is left is corner spacing, on the rerouted nets'
side of a held wire: 15 in the region of the records (x 165 to 184 um,
y 111 to 133 um), 3 in that of the synchronizer and its clock leaf (x 188
to 197 um, y 35 to 47 um), and one at (81.8, 122.5) um. The router counted none of them; it reports
no corner-spacing violation against the held special wires, so the held
route cannot be judged by the router's count alone. Timing is the base's to
0.01 ps. Sign-off counts 103 rerouted nets, 10 fewer than the 113 that the
route session routed.

Our own checks on this database (``make eco-checks``, run by ``make
eco-signoff`` after the sign-off): the floorplan and scan targets 34 passed,
0 failed; ``make targets`` all passed (alarm path 41.3 ps at SS, 0 cells and
0 M1 to M4 wires in the keep-out, nearest wire 5.07 um, 0 of 879 M7 signal
nets on a reserved track, SLVT 10.9%, utilization 50.7%); SCANSHIFT PASS
(4,470 shift cycles, longest chain 2,203 flops); FOURSTATE PASS on the
patched RTL (6,039 cycles). The command exited 2, on the sign-off.

``make views`` ran on this database beside the sign-off (27 min 25 s); its
last step, the figures, failed at first on the static drop that sign-off had
not yet written, and passed when run again after it.

The two misses then got rows of ``signoff/pending`` with their figures.
``signoff run signoff/afs_droop_seen.toml --only routing,drc,goals`` on the
same database, with its own output folder, read ``OPEN drc`` and ``OPEN
routing`` on those rows (19 and 7 as before), and ``goals`` could not be
judged: a run of those checks alone measures no cell or bench figure.

Outcome
-------

The base of release 1.1 is rebuilt and signed off from a fresh clone with
every figure of r28. The ECO's held route leaves far fewer nets rerouted
than r31 (103 against 48,396) and closes shorts and LVS, but not corner
spacing against the held wires. Release 1.2 is not signed off.
