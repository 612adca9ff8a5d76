r43: release 1.2 laid out again with the flow's timing mended
=============================================================

Release 1.2's RTL (unchanged since r42) laid out from a fresh clone with
``build`` a link to an empty folder, on a new machine that held no earlier
build, with the flow changes that r42's misses called for:

* ``flow/post_cts.tcl``: a flop more than 35 um from its leaf buffer moves to
  a nearer leaf of its branch, or gets a leaf buffer of its own (r42: 93.8 ps
  of clock slew at TT on such a flop);
* ``flow/afs_flow.sdc``: the paths from the data input ports are repaired
  for 25 ps more hold (r42: ``scan_in[3]``, -14.3 ps at FF);
* ``flow/pre_global_route.tcl``: the repair after global route aims at 20 ps
  of setup slack (commit 78ff5fe) and runs again on the rerouted estimate
  while the worst setup slack is under 10 ps (commit 8307927);
* the ECO stage: hold swaps at the fast corner alone in a session of their
  own (``flow/eco_hold.tcl``), the extraction read again after swaps
  (commit 2c92022), the setup swaps aimed at 5 ps (commit ddcd110), and a
  launching flop allowed a slower twin where its own inputs keep 10 ps of
  hold (commit 4015a0a).

.. code-block:: text

   git clone <main> src; cd src; ln -s <empty folder> build
   make final NUM_CORES=8

from 00:40 on 2026-12-26, at commit 78ff5fe. Twice a stage was stopped, its
input changed, and ``git pull`` and ``make final NUM_CORES=8`` run again in
the clone, which ran only the stages whose inputs had changed. The final
database is built by commit 4015a0a from the global route of 8307927 on,
and the stages before it have the same inputs at both commits. CI dry runs
(``.ci/run`` in a fresh clone with an empty HOME) passed at 78ff5fe and
8307927: 6 passed, 0 failed.

Layout
------

.. code-block:: text

   synthesis              114,039 cells (as r42)
   clock tree             3 far flops moved to another leaf, none needed a
                          buffer; 1 flop left on a net above the leaves;
                          1,202 hold buffers after the tree (r42: 959)
   global route, first    before repair: setup -341.9 ps, TNS -99,804.8 ps,
                          hold -19.7 ps; the repair ended at -3.7 ps of its
                          own reading, and the stage's rerouted estimate read
                          -46.0 ps, u_seam.key[3] to u_seam.keep_group[6].
                          The detailed route was stopped 8 minutes in.
   global route, second   (8307927) 38 min 59 s, 0 overflow, usage 35.69%;
                          repair after rerouting, pass 1: setup -46.0 ps,
                          hold +5.3 ps; pass 2: setup +20.8 ps, hold +6.1 ps
   detailed route         1 h 28 min 8 s, peak 45.7 GB; violations by pass
                          42,140, 6,042, 4,729, ..., 1, 0
   ECO stage, first       (2c92022) setup -52.4 ps before, +0.03 ps after 118
                          swaps aimed at 0 ps; stopped before its GDS
   ECO stage, second      (ddcd110) setup +5.0 ps after 167 swaps; the hold
                          session found nothing to swap and left -0.4 ps at
                          the fast corner, u_input.beat_cells[29] to
                          u_lane1.s1_conf[3], three RVT cells after an LVT
                          flop. Its database was signed off as a trial
                          (below) and replaced.
   ECO stage, third       (4015a0a) setup +5.0 ps after 167 swaps; hold at
                          the fast corner alone -0.4 ps before, +2.1 ps after
                          3 flop swaps to RVT (flow SDC with the input ports'
                          25 ps margin); 170 swaps made on the routed block

The routed block read -52.4 ps of setup before the ECO stage (r42: -68.7 ps),
73.2 ps below the global-route estimate of +20.8 ps: routing still takes
about 70 ps off the seam unit's worst paths.

Sign-off
--------

A trial sign-off run on the second ECO stage's database (a copy of the build
folder, ``signoff run signoff/afs.toml --out build/signoff/afs -j 12``):

.. code-block:: text

   FAIL  slack      34 of 36: hold/func/FF and hold/shift/FF -0.4 ps,
                    u_input.beat_cells[29] to u_lane1.s1_conf[3], 1 of
                    37,153 endpoints; setup passes at every corner
   FAIL  clocks     8 of 10: slew at TT 74.6 ps against 60 ps,
                    u_tracker.af_valid_o/CLK, 1 of 17,603 pins (func and
                    shift)
   PASS  every other check that ran

The sign-off run on the final database, with our own checks side by side, in
the clone at commit 4015a0a:

.. code-block:: text

   signoff run signoff/afs.toml --out build/signoff/afs -j 12 --record
   make check
   make targets NUM_CORES=2 TARGETS_DB=build/afs/results/6_final.odb TARGETS_SPEF=build/afs/results/6_final.spef
   make scanshift SCAN_DB=build/afs/results/6_final.odb
   make fourstate

.. code-block:: text

   PASS  slack      36 of 36: setup +5.0 ps at SS, +127.5 ps at TT, +132.7 ps
                    at FF; hold +22.3 ps at SS, +12.5 ps at TT, +2.1 ps at
                    FF (the same in func and shift)
   FAIL  clocks     8 of 10: slew at TT 74.6 ps against 60 ps,
                    u_tracker.af_valid_o/CLK, 1 of 17,603 pins (func and
                    shift)
   PASS  size, placement, structure, bench 15 of 15, design, coverage,
         crossings 6 of 6, equiv 6 of 6, grid, lvs 7 of 7, electrical 13 of
         13, parasitics, corners, power, gatesim 24 of 24, macros,
         exceptions, constrained, sdc, drc 3 of 3 (114 of 570 windows),
         mutants (30 of 30, 16 of 20), rtl 6 of 6, routing 6 of 6, ir, goals
   N/A   rebuilt, frozen, lock (the clone has no lock folder beside it),
         antenna, levels, faults, record (16 figures written to
         runs/signoff.csv, not compared)
   ir               VDD 1.01%, VSS 1.03%, VDDS 0.45% at TT
   power            151.6 mW on the workload at TT
   make check       34 passed, 0 failed
   make targets     all passed: alarm path 41.5 ps at SS, keep-out 0 cells and
                    0 wires (nearest cell 5.00 um, nearest wire 5.04 um), 0 of
                    931 M7 signal nets on a reserved track, SLVT 11.9% (14,311
                    of 120,375), utilization 51.4%
   make scanshift   SCANSHIFT PASS, 4,466 shift cycles, longest chain 2,201
                    flops
   make fourstate   FOURSTATE PASS

.. code-block:: text

   SIGNOFF FAIL afs (not signed off): 26 passed; failed: clocks; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off run took 2,520 s at -j 12, beside the own checks and a layout
picture (``make picture``, ``runs/layout.png``). The four mutants that
survive are all of the control draw.

What failed, and what next
--------------------------

* The clock pin of the port register ``u_tracker.af_valid_o`` at the south
  east corner hangs on a net above the tree's leaves (``clknet_6_42_0``),
  114 um from its ``BUFx16f`` driver; the tree stage found no leaf within
  40 um and left it there ("left: 1" in the tree stage's log). Commit
  f5998e0 gives such a flop a leaf buffer of its own. Its tree stage was run
  in a scratch build on r43's placement ("given a leaf buffer of their own:
  1, left: 0"); it has not been routed or signed off.
* ``make views``, ``make clockreport`` and the worst-path excerpt were not
  run on r43's database.
* Routing still costs about 70 ps of setup on the seam unit's worst paths
  against the global-route estimate; the ECO stage's swaps win it back
  with 5 ps to spare.
