r45: release 1.2
================

Release 1.2 is the database of r44 (built by commit 4f5e784, SIGNOFF PASS
afs: 27 passed). Commits ad7c479 and 9edcf1d change only documents, run
records, the runs tables, ``runs/signoff.csv`` (r44's ``--record``), the
layout picture, the worst paths and ``signoff/pending``; no input of a flow
stage changed, so r44's build folder is the build of commit 9edcf1d too.

A fresh clone of commit 9edcf1d beside the project's other checkouts, its
``build`` a link to r44's build folder, ran side by side, from 12:24 on
2026-12-26:

.. code-block:: text

   signoff run signoff/afs.toml --release --out build/signoff/release -j 8
   make views            (2 threads)

A CI dry run (a fresh clone of ad7c479 with an empty home folder,
``.ci/run``) had started at 11:52 and ended beside them.

Result
------

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true, nothing left out
   lock         2 of 2 items passed
   record       18 of 18 items passed (runs/signoff.csv against the run)
   figures: setup_slack_ns=0.005583 hold_slack_ns=0.002477 power_mw=151.66
            wire_length_um=1.1769e+06 cell_area_um2=16977 die_area_um2=54328
   the sign-off run's last check (ir) ended at 2,471 s
   make views   passed, 12:24 to 12:57; views/README.txt names commit 9edcf1d
                without uncommitted changes; reports/figures.txt gives the
                same models, insertion, shift models, alarm path and drop
                as r44's views of commit 4f5e784 (its static drop is read
                from r44's sign-off run in build/signoff/afs, of the same
                database)
   CI dry run   6 passed, 0 failed, 2,081 s, exit 0 (commit ad7c479)

Every figure of the sign-off run equals r44's. Release 1.2 is commit
9edcf1d.

What the release leaves open
----------------------------

* The plan's register skew of 50 ps: 70.4 ps at SS (``make clockreport`` on
  r44), the one row of ``signoff/pending``. Three attempts: r17, r19, r23.
* Setup at SS (+5.6 ps) and hold at FF (+2.5 ps) are met with little margin.
* The AF latency at 12 slots: 398 cycles in the slowest frame against 400.
* The ID register is unchanged, so firmware cannot tell release 1.2 from
  1.1 by it.
* The alarm and keep-out figures are our own measurements, which sign-off
  does not repeat.
