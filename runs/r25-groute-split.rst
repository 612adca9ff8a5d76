r25: wide nets split at global route, from a clean build folder
===============================================================

The machine of r24 was replaced, and the stage databases with it. A clone of
the repository, brought to commit 3987873 with an empty build folder, ran ``make cts NUM_CORES=8`` and then ``make final
NUM_CORES=8``. Its global-route stage adds, to r22's, the split of every net
of 64 loads or more (``flow/groute_split.tcl``, doc/plan.rst, section Routing
layers and tracks), the fourth attempt at the slew miss of r22 and r23: the
router then routes the new nets with all the others, where r24's split on the
routed database could not be routed.

Before the run, the split was tried on r25's clock-tree database in a scratch
session with placement parasitics (the global router's calls left out): 50
nets of 64 loads or more, and on ``net12660`` (88 loads, the one net of the
sign-off miss) the worst load fell from 177.0 to 70.3 ps, 64.8 ps on the new
buffer's 56 loads. That session also showed two faults of the first version,
mended before the run: pins whose names hold a bracket were not found, and a
buffer name ``..._1`` followed by the number that the command appends matched
``..._1x`` as well.

Stage by stage
--------------

.. code-block:: text

   synthesis to clock tree     33 min        [INFO RSZ-0032] Inserted 976 hold buffers. (r20: 976)
   global route                37 min 17 s   overflow 0
     before repair             setup -201.4 ps, TNS -15,948.3 ps, hold -13.6 ps (r19, r20: equal)
     first slew repair         323 violations, 565 buffers in 298 nets (r22: equal)
     wide-net split            48 nets of 64 loads or more
     timing repair             setup -119.2 to +0.6 ps, 231 hold buffers (r22: 232)
     second slew repair        2 violations, 3 buffers in 2 nets (r22: 6 and 8 in 6)
     after the stage           [INFO FLW-0009] Clock core_clk slack -35.698
   detailed route              2 h 26 min    0 violations, peak 44.1 GB
     passes                    35,078, 4,220, 2,881, 65, 4, 4, 0 violations
   ECO stage                   before: setup -34.8 ps, hold -4.0 ps, slew 0, capacitance 0
                               17 cells on hold misses swapped to a slower twin (45 swaps)
                               after: setup +2.1 ps, hold +2.3 ps, slew 0, capacitance 0
   final report and GDS        11 min 26 s

The stages up to the tree, and the global-route figures before repair,
repeat r19, r20 and r22. The machine is slower than r22's: the detailed
route took 2 h 26 min against 66 min there, pass 0 alone 39 min 49 s.

The ECO stage's own extraction (OpenRCX, SPEF read for each corner) finds no
pin over a slew or capacitance limit at any corner, where r22 and r23 had
eight at FF. Setup before the swaps is 8.6 ps better than r22's (-43.4 ps).
The split buffers are ``groute_split_buf_*``; ``net12660``'s, at (114.3,
80.7) um with 56 loads, was planned where r24's plan put it; where it was
legalized was not read.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the same clone, with
``signoff/pending`` as at 3987873 (slew row still in; the clone was brought
to 3934058, which removes the row, while the run went on, and the run kept
the row it had read), and beside it
``signoff run signoff/afs.toml --only timing`` into its own folder:

.. code-block:: text

   SIGNOFF FAIL afs (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row afs:electrical: remove the row
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001845 power_mw=152.07 wire_length_um=9.9629e+05
   make check            34 passed, 0 failed
   make targets          all passed (alarm path 41.3 ps at SS, keep-out 0 cells and 0 wires,
                         0 of 879 M7 signal nets on a reserved track, SLVT 10.9%)
   make scanshift        SCANSHIFT PASS
   make fourstate        FOURSTATE PASS

The one failed item is the stale pending row: no pin over a slew or
capacitance limit at any corner (no fanout limit is set). Commit 3934058 removes the row. A whole sign-off
run with it removed has not run; that run, and on SIGNOFF PASS the release
run, the tag, ``make views`` and the pictures, come next. ``make
clockreport`` on the final database: register skew 78.2 ps (as r22, r23),
mean insertion 324.3 ps, 1,207 hold buffers.
