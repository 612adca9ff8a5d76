r26: whole sign-off of r25's final database, SIGNOFF PASS
=========================================================

r25's clone kept its build folder (``make final`` from an
empty build folder at commit 3987873) and was brought to commit a922304,
which changes only ``signoff/pending`` (the stale slew row removed), the
documents and the runs records; no input of a flow stage changed, so ``make``
rebuilt nothing. It then ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``. Beside it, ``make views`` (two threads) and ``make
picture`` ran on the same final database.

Result
------

.. code-block:: text

   SIGNOFF PASS afs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001845 power_mw=152.07
            wire_length_um=9.9629e+05 cell_area_um2=16627 die_area_um2=54328
   sign-off checks took 3,384 s (56 min); with the own checks about 78 min
   make check            34 passed, 0 failed
   make targets          all passed
   make scanshift        SCANSHIFT PASS (8 chains, 4,464 shift cycles)
   make fourstate        FOURSTATE PASS (6,039 cycles, none with an unknown control output)

Figures of the sign-off report (``build/signoff/afs/report.json``):

.. code-block:: text

   slack, func       setup SS +2.1 ps, TT +196.8 ps, FF +259.5 ps
                     hold  SS +24.3 ps, TT +11.7 ps, FF +1.8 ps (scan_in[4] to u_divide.stage_x_max[9]/SI)
   clocks            clock pin slew 46.0 ps at TT (limit 60); port-register skew 32.9, 23.6, 18.1 ps
                     at SS, TT, FF (limit 55.6), 0 of 251 port registers over
   electrical        0 pins over a slew or capacitance limit at any corner (worst slew 306 ps at SS, limit 320)
   ir                VDD 1.01% (7.07 mV), VSS 1.03% (7.2 mV), VDDS 0.46% (3.19 mV), limit 2%
   power             152.1 mW on the workload at TT
   routing, lvs      0 violations, 0 opens, 0 shorts; LVS 0 shorts, 0 opens of 117,543 nets
   drc               deck clean on 114 of the die's 570 windows
   goals             frame 587,456 cycles (590,000), worst AF latency 322 cycles (400), die 54,328 um2 (54,330)
   bench, gatesim    12 of 12 runs on the RTL; 24 of 24 on the synthesized and final netlists, four starts each
   coverage          99.8% of lines, 98.3% of branches
   mutants           30 of 30, 16 of 20 (survivors afs_seam.sv:551 and :462, afs_stats.sv:230,
                     afs_rowbuf.sv:77: the four of doc/verification.rst, section Mutants)
   size              104,650 cells, buffers and ties aside (100,000 planned)

``runs/signoff.csv`` holds the run's recorded figures. ``make clockreport`` on
the same database (r25) read 78.2 ps of register skew, the one row of
``signoff/pending``, which is a target of the plan rather than a sign-off
check. The worst paths (``runs/worst_paths.txt``, ``make worstpaths``) and the
layout picture (``runs/layout.png``, ``make picture``) come from this run and
its database.

Views
-----

``make views`` passed on the same database in 16 min: the LEF check found
none of the 1,524 reserved M7 tracks blocked by the 3,940 M7 shapes and
nothing above M7, and the three timing models were written and compared with
the block (doc/integration.rst, section Timing models).

What this run is not
--------------------

The sign-off ran on the databases of r25, not on a new build: r25 is the
clean-checkout build, and r26 repeats only its sign-off with the pending list
of a922304. The bench note read 117 s for the twelve runs, with ``make
views`` beside the run; the bench check passed.
