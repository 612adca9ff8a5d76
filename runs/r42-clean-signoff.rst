r42: release 1.2 laid out from a fresh clone of 318d618
=======================================================

A fresh clone of commit 318d618 (the droop records, the seam unit's two map
read ports with the keep side's solo flag cleared at the write, and the
global router's adjustments of 76aa9c6), with ``build`` a link to an empty
folder, ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from 20:10 on 2026-12-25. A CI dry run and a mutant run of the bench ran
beside its first hour. Once ``make final`` had written the GDS, ``make
signoff`` was stopped as its sign-off run started, and the same steps were
run side by side to save time:

.. code-block:: text

   signoff run signoff/afs.toml --out build/signoff/afs -j 12 --record
   make check
   make targets NUM_CORES=2 TARGETS_DB=build/afs/results/6_final.odb TARGETS_SPEF=build/afs/results/6_final.spef
   make scanshift SCAN_DB=build/afs/results/6_final.odb
   make fourstate

Layout
------

.. code-block:: text

   synthesis              3 min 57 s, 114,039 cells (r38: 114,425)
   placement              repair to +3.2 ps setup (placement parasitics)
   clock tree             +7.4 ps setup after repair, 959 hold buffers
   global route           28 min 6 s, 0 overflow, usage 35.66%
     before repair        setup -315.0 ps, TNS -66,303.7 ps; hold -18.5 ps
                          (r41: -303.7 ps, TNS -144,799.5 ps; r25: -201.4 ps,
                          TNS -15,948.3 ps)
     after repair         +0.1 ps setup, +6.0 ps hold (the router's estimate)
   detailed route         1 h 26 min 56 s, peak 45.5 GB
     violations by pass   41,852, 6,295, 4,942, 163, ..., 1, 0
   ECO stage              before: setup -68.7 ps, hold -23.8 ps
                          after: setup -10.9 ps, hold -23.8 ps (319 swaps,
                          77 of them on hold misses); "Unable to repair all
                          setup violations"

The worst endpoints before repair moved from ``u_seam.draining`` (r41) to
``u_seam.keep_group``, the keep side's read port, and the global route's TNS
fell to less than half of r41's. After the ECO stage the worst setup paths
end in the seam unit's group search (``unclaimed``, ``draining``,
``group_key``, ``group_fold``), 10.9 ps short at SS on the flow's own
estimate. The worst hold endpoints are a scan input of ``group_open`` in the
functional mode (-23.8 ps), which sign-off's functional mode holds by
``scan_en = 0``, and the input port registers of ``pd_*`` (-8 to -12 ps).

Sign-off
--------

.. code-block:: text

   FAIL  slack      31 of 36: setup/func/SS -10.9 ps, u_seam.draining[219] to
                    u_seam.unclaimed[2], 23 of 37,155 endpoints miss (96.4 ps
                    in all); hold/func and hold/shift at TT -6.6 ps and at FF
                    -14.3 ps, scan_in[3] to u_seam.group_open[254]/SI (1 and
                    5 endpoints)
   FAIL  clocks     8 of 10: slew at TT 93.8 ps against 60 ps,
                    u_lane1.s3_join_up/CLK, 2 of 17,603 pins (func and shift)
   PASS  placement, size, structure, design, bench 15 of 15, crossings 6 of 6,
         coverage, equiv 6 of 6, grid, lvs 7 of 7, electrical 13 of 13,
         parasitics, corners, gatesim 24 of 24, power, constrained, exceptions,
         sdc, macros, drc 3 of 3 (114 of 570 windows), mutants (29 of 30,
         16 of 20), rtl 6 of 6, routing 6 of 6
   N/A   lock (the clone has no lock folder beside it), frozen, antenna, rebuilt
   make check       34 passed, 0 failed (no chain ends on a synchronizer's
                    first stage)
   make targets     all passed: alarm path 41.5 ps at SS, keep-out 0 cells and
                    0 wires (nearest cell 5.00 um, nearest wire 5.04 um), 0 of
                    877 M7 signal nets on a reserved track, SLVT 11.9%,
                    utilization 51.3%
   make scanshift   SCANSHIFT PASS, 8 chains of 2,200 to 2,201 flops, 4,466
                    shift cycles
   make fourstate   FOURSTATE PASS

.. code-block:: text

   SIGNOFF FAIL afs (not signed off): 25 passed; failed: slack, clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  ir         VDD 1.01%, VSS 1.03%, VDDS 0.45% at TT
   PASS  power      151.7 mW on the workload at TT
   PASS  goals      3 of 3
   record           16 figures written to runs/signoff.csv (--record)

The sign-off run took 1,725 s at -j 12.

The mutant that survived here (a select of the decode that clears the keep
side's solo flag) is caught by the seam frames of commit 5c20b09.

What failed, and what next
--------------------------

* Setup at SS: the seam unit's group search is 10.9 ps short after the ECO
  stage's threshold-voltage swaps. A scripted ECO on the routed database that
  sizes the gates of these 23 paths is the next step; the keep side's read
  port (``u_seam.keep_group``) was the worst endpoint before repair at
  global route, so a register after the read is the RTL alternative.
* Hold at TT and FF: the path from ``scan_in[3]`` to the first flop of chain 3
  needs a delay cell after the port.
* Clock slew at TT on two clock pins of lane 1.
* The hand-off views of this database were not built.
