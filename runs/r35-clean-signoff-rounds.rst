r35: make signoff from a fresh clone of b18c5aa, stopped in the ECO's route
==========================================================================

A fresh clone of commit b18c5aa (r34's route in rounds), with ``build`` a
link to an empty folder, ran

.. code-block:: text

   make signoff NUM_CORES=8

from 23:51 on 2026-12-24, with nothing else running beside its base's
detailed route. The machine was stopped while the ECO's route stage ran its
fourth round, and the clone's build folder and log were lost with it. What
follows was read from the log while the run went on; no report of this run
is left to read again.

Base
----

.. code-block:: text

   detailed route         68 min, peak 44.4 GB
   sign-off               SIGNOFF PASS afs: 29 passed; not applicable: frozen,
                          antenna, rebuilt, levels, faults
   make targets           all passed: alarm path 41.3 ps at SS, keep-out 0 cells
                          and 0 M1 to M4 wires, nearest wire 5.08 um, 0 of 879 M7
                          signal nets on a reserved track, SLVT 10.9%,
                          utilization 50.7% (the figures of r28 and r33)
   make scanshift         started; its result was not read before the stop

The base's sign-off passed from a clean checkout again, with release 1.1's
flow inputs (45f156e) unchanged.

ECO
---

The ECO's stage (eco-place, then the route in rounds of r34) ran. The log
showed rounds 2 and 3 confirming 13 and 11 markers, r34's counts for those
rounds, and round 4 starting; the first round's count was not noted. The
stop came during round 4. The ECO's sign-off did not run.

Not done in this run
--------------------

* The ECO's route, sign-off and own checks from a clean checkout: the run
  was stopped before them. r37 repeats the whole run at a later commit.
* The base's ``make scanshift`` and ``make fourstate`` results were not
  read before the stop.
