r28: make signoff from a fresh clone with an empty build folder
===============================================================

r25 built the final database from an empty build folder, and r26 and r27
signed it off at later commits that change no input of the flow. r28 does it
all in one command. A fresh clone of commit a892f3b, whose
flow inputs are those of 3987873 (r25) and of the release 81839a3 (r27), with
``build`` a link to an empty folder, ran

.. code-block:: text

   make signoff NUM_CORES=8

at 8 threads, as r25. Beside it ran a CI dry run (a fresh clone of 489a14e
with an empty home folder, ``.ci/run`` at 4 threads: 6 passed, 0 failed, in
1,566 s), and, once the final database was written, ``make views`` from the
main checkout on r28's final database (commits 86a0f41 and f7802a4).

Stage by stage
--------------

.. code-block:: text

   synthesis                    3 min 38 s
   floorplan to detailed place  about 10 min
   clock tree                   2 min 52 s
   global route                 18 min 40 s  [INFO RSZ-0032] Inserted 231 hold buffers. (r25: 231)
                                             2 slew violations, 3 buffers in 2 nets (r25: equal)
                                             [INFO FLW-0009] Clock core_clk slack -35.698 (r25: equal)
   detailed route               1 h 1 min 52 s, peak 43.8 GB
     passes                     35,078, 4,220, 2,881, 65, 4, 4, 0 violations (r25: equal)
   ECO stage                    before: setup -34.8 ps, hold -4.0 ps, slew 0, capacitance 0
                                17 cells on hold misses swapped to a slower twin (45 swaps)
                                after: setup 2.1 ps, hold 2.3 ps, slew 0, capacitance 0 (r25: equal)
   final report and GDS         5 min 39 s
   to GDS                       1 h 48 min (r25: about 4 h on the machine of then)
   sign-off and own checks      42 min
   whole command                2 h 30 min 8 s, exit 0

Every stage figure that r25's record gives is repeated. The machine is faster
than r25's: detailed routing took 62 minutes against 2 h 26 min.

Result
------

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record       18 of 18 items passed (runs/signoff.csv, r26's figures, against the run)
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001845 power_mw=152.07
            wire_length_um=9.9629e+05 cell_area_um2=16627 die_area_um2=54328
   bench        15 of 15 items passed; the runs took 51 s in all
   make check      34 passed, 0 failed
   make targets    all passed (alarm path 41.3 ps at SS, keep-out 0 cells and
                   0 wires, 0 of 879 M7 signal nets on a reserved track, SLVT 10.9%)
   make scanshift  SCANSHIFT PASS (4,464 shift cycles, longest chain 2,200 flops)
   make fourstate  FOURSTATE PASS (6,039 cycles)

Every figure equals r26's and r27's. ``make worstpaths`` on r28's sign-off
reports gives the same two paths as on r26's (setup at SS +2.1 ps from
``u_seam.key[2]`` to ``key[1]``, hold at FF +1.8 ps from ``scan_in[4]``);
``runs/worst_paths.txt`` now names r28. The layout picture stays r25's; it
was not drawn again from r28's database.

Views
-----

``make views`` (two threads, 15 min 24 s) on r28's final database wrote, for
the first time, the shift models and the early views of every model
(doc/integration.rst, section Timing models). Its first run failed as it
should: the sign-off run had not yet reached its IR check, and the static
drop, until then a line of text when missing, now fails the figures. Run
again after sign-off, every check passed. The models' figures against the
block equal r25's to 0.1 ps. Latest minus earliest clock to output, what the
models alone hide of hold at the top: 22.1, 16.1 and 12.5 ps at SS, TT and
FF, on ``af_result_o[89]``, and 19.7, 14.7 and 11.5 ps on ``af_valid_o``.
