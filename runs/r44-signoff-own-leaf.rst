r44: release 1.2 laid out from the tree stage on, signed off
=============================================================

Release 1.2's RTL (unchanged since r42) laid out again from the tree stage
on, with the tree stage's rule of commit f5998e0 (a flop hung on a net above
the leaves with no leaf within 40 um gets a leaf buffer of its own), which
r43's miss called for: the port register ``u_tracker.af_valid_o`` saw
74.6 ps of clock slew at TT there. The stages before the tree have the same
inputs at r43's commit 4015a0a and at this run's commit 4f5e784, so r43's
synthesis, floorplan and placement (``build/afs/results/1_*`` to ``3_*``,
with the stage sums and the floorplan files) were copied into the clone's
empty build folder, and ``make`` ran only the stages from the tree on.

.. code-block:: text

   git clone <main> src; cd src     (commit 4f5e784)
   build/afs: r43's results 1_* to 3_*, floorplan/, objects/, and the sums
              of synth, floorplan, place and legalize
   make final NUM_CORES=8

from 08:26 to 10:39 on 2026-12-26.

Layout
------

.. code-block:: text

   clock tree             3 min 59 s; 1 flop given a leaf buffer of its own
                          (af_valid_o's), 0 left on a net above the leaves;
                          3 far flops moved to another leaf; 1,200 hold
                          buffers after the tree (r43: 1,202)
   global route           33 min 53 s, 0 overflow, usage 35.47%; repair
                          after rerouting, pass 1: setup -23.2 ps, hold
                          +5.4 ps; pass 2: setup +20.3 ps, hold +6.0 ps
   detailed route         1 h 17 min 30 s, peak 45.8 GB; violations by
                          pass 42,204, 6,253, 4,606, 122, 2, 1, 1, 0
   ECO stage              setup -43.8 ps before, +5.6 ps after 195 swaps;
                          the hold session (fast corner alone, flow SDC with
                          the input ports' 25 ps margin) read -20.5 ps on
                          u_input.pd_cell_port[48] from a scan input port
                          and left -17.3 ps after 70 swaps; 265 swaps made
                          on the routed block

The routed block read -43.8 ps of setup before the ECO stage, 64.1 ps below
the global-route estimate of +20.3 ps (r43: 73.2 ps).

The hold session's last reading is the flow's, with 25 ps of margin on the
input ports' paths: its worst path, from a scan input port, is the port
margin less 17.3 ps. Sign-off read +2.5 ps of hold at FF on an internal
path (below).

Sign-off
--------

In the clone, side by side:

.. code-block:: text

   signoff run signoff/afs.toml --out build/signoff/afs -j 12 --record
   make check
   make targets NUM_CORES=2 TARGETS_DB=build/afs/results/6_final.odb TARGETS_SPEF=build/afs/results/6_final.spef
   make scanshift SCAN_DB=build/afs/results/6_final.odb
   make fourstate
   make picture PICTURE_DB=build/afs/results/6_final.odb

.. code-block:: text

   PASS  slack      36 of 36: setup +5.6 ps at SS (u_seam.key[0] to
                    u_seam.group_fold), +127.6 ps at TT, +132.7 ps at FF;
                    hold +22.8 ps at SS, +12.6 ps at TT, +2.5 ps at FF
                    (u_seam.fold_data[18] to u_seam.group_map[387]/SI),
                    the same in func and shift
   PASS  clocks     10 of 10: clock slew at most 20.9 ps at TT
                    (u_lane3.label_table[25][4]/CLK), 0 of 17,603 pins over
                    60 ps; port-register skew 34.3 ps at SS against 55.6 ps
   PASS  size, placement, structure, design, bench 15 of 15, grid,
         crossings 6 of 6, equiv 6 of 6, coverage, electrical 13 of 13,
         parasitics, corners, lvs 7 of 7, macros, gatesim 24 of 24,
         constrained, exceptions, sdc, power, mutants (30 of 30, 16 of
         20), drc 3 of 3 (114 of 570 windows), rtl 6 of 6, routing 6 of 6,
         ir, goals
   N/A   rebuilt, frozen, lock (the clone has no lock folder beside it),
         antenna, levels, faults, record (16 figures written to
         runs/signoff.csv, not compared)
   ir               VDD 1.01%, VSS 1.03%, VDDS 0.45% at TT
   power            151.7 mW on the workload at TT
   make check       34 passed, 0 failed
   make targets     all passed: alarm path 41.5 ps at SS, keep-out 0 cells and
                    0 wires (nearest cell 5.00 um, nearest wire 5.04 um), 0 of
                    839 M7 signal nets on a reserved track, SLVT 11.9% (14,375
                    of 120,366), utilization 51.3%
   make scanshift   SCANSHIFT PASS, 4,466 shift cycles, longest chain 2,201
                    flops
   make fourstate   FOURSTATE PASS

.. code-block:: text

   SIGNOFF PASS afs: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The sign-off run took 2,085 s at -j 12 (its last check, ir, ended at
2,085 s), beside the own checks and the picture. The four control mutants
that survive are those of r43.

Views, clock tree and worst paths
---------------------------------

Then, in the clone, after the sign-off run:

.. code-block:: text

   make views            (2 threads, beside make clockreport; 11:14 to 12:00)
   make views-check      (12:00 to 12:23)
   make clockreport NUM_CORES=4
   make worstpaths WORST_SOURCE="Final database of run r44 (commit 4f5e784), its sign-off run"

.. code-block:: text

   make views            passed; the abstract's check: 0 of 1,524 reserved M7
                         tracks blocked by 3,940 M7 shapes, nothing above M7;
                         insertion from clk (mean at the registers) 300.5 ps
                         at SS, 237.2 at TT, 203.1 at FF; models equal the
                         bare block within 0.1 ps; latest minus earliest
                         clock to output at most 22.6 ps (SS, scan_out[1]
                         fall). Its README.txt names commit 4f5e784 "with
                         uncommitted changes": the clone held this run's
                         picture and --record figures, not yet committed.
   make views-check      PORTS PASS: every port within 0.01 ps in 2 modes at
                         3 corners; shift models compared at SS, TT and FF,
                         model minus block -52.5 to -21.0 ps
   make clockreport      at SS, extracted: 17,603 register clock pins, 308.8
                         to 379.2 ps, mean 336.6 ps, register skew 70.4 ps
                         (r25: 78.2 ps); 36 memory clock pins 306.1 to
                         346.3 ps; free branch spread 68.2 ps, lane 1's gated
                         branch mean +26.8 ps against the free branch;
                         1,769 hold buffers (106 at macro inputs, 48 at scan
                         inputs only)
   make worstpaths       runs/worst_paths.txt: setup at SS u_seam.key[0] to
                         u_seam.group_fold (+5.6 ps), hold at FF
                         u_seam.fold_data[18] to u_seam.group_map[387]/SI
                         (+2.5 ps)

The integration note's tables were taken from these reports.

What is left
------------

* The ECO hold session's fast-corner reading and sign-off's differ on an
  internal shift path: after its swaps the session listed
  ``u_seam.group_map[1574]/SI`` at -10.95 ps among its ten worst (no port
  margin on that path), while sign-off's worst hold at FF, in either mode,
  was +2.5 ps on another endpoint. The cause of the difference, at least
  13 ps, was not traced.
* Setup at SS keeps 5.6 ps and hold at FF 2.5 ps: the ECO stage's swaps aim
  at 5 ps of setup, and routing still takes about 64 ps off the seam unit's
  worst paths against the global-route estimate.
