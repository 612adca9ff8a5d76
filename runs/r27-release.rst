r27: release 1.0
================

r25's clone, with its build folder (``make final`` from an
empty build folder at commit 3987873), was brought to commit 81839a3, whose
changes since r25's 3987873 are the documents, the runs records and
pictures, ``signoff/pending`` (the stale slew row removed), the Makefile's
new ``worstpaths`` target and its script ``flow/worst_paths.py``: no input of
a flow stage (``make`` rebuilt nothing),
and ran

.. code-block:: text

   signoff run signoff/afs.toml --release --out build/signoff/release -j 8

Beside it ran ``make views`` (two threads) on the same final database, and
after it the project's own checks, one by one: ``make check``, ``make
targets`` with the final SPEF, ``make scanshift`` on the final database and
``make fourstate``.

Result
------

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true, nothing left out
   record       18 of 18 items passed (runs/signoff.csv of 81839a3 against the run)
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001845 power_mw=152.07
            wire_length_um=9.9629e+05 cell_area_um2=16627 die_area_um2=54328
   checks took 3,007 s (50 min)
   make views   passed in 17 min; views/README.txt names commit 81839a3
   make check   34 passed, 0 failed
   make targets all passed
   make scanshift  SCANSHIFT PASS (4,464 shift cycles)
   make fourstate  FOURSTATE PASS

Every figure equals r26's, which ran the same sign-off on the same database
at a922304 (runs/r26-signoff-pass.rst); the README's table is r26's. The
bench check noted 154 s for the twelve runs, with ``make views`` and a CI
dry run (a fresh clone of 81839a3 with an empty home folder, ``.ci/run``:
exit 0) beside it; the bench check passed.

Release 1.0 is commit 81839a3.

What the release leaves open
----------------------------

* The plan's register skew of 50 ps: 78.2 ps at SS (``make clockreport`` on
  r25), the one row of ``signoff/pending``, a row of the project's own that
  no sign-off check reads. Three attempts: r17, r19, r23.
* Setup at SS (+2.1 ps) and hold at FF (+1.8 ps) are met with little margin.
