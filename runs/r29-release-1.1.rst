r29: release 1.1
================

Release 1.0 (commit 81839a3, r27) handed over functional timing models that
keep only the latest clock to output, and no model of scan shift. Commits
489a14e to f7802a4 add the early views and the shift models to ``make
views``; 6f11232 and 45f156e remove bytecode files that commits carried. No
input of a flow stage changed since r28's a892f3b (the Makefile's changes are
in its views and ``earlyview`` targets), so r28's build folder is the build
of this commit too.

r28's fresh clone, with its build folder and brought to
commit 45f156e, ran

.. code-block:: text

   signoff run signoff/afs.toml --release --out build/signoff/release -j 8

and beside it ``make views`` (two threads), then ``make check``, ``make
targets`` with the final SPEF, ``make scanshift`` on the final database and
``make fourstate``, one by one. A CI dry run (a fresh clone of 45f156e with
an empty home folder, ``.ci/run``) ran beside them as well.

Result
------

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true, nothing left out
   record       18 of 18 items passed (runs/signoff.csv against the run)
   figures: setup_slack_ns=0.002083 hold_slack_ns=0.001845 power_mw=152.07
            wire_length_um=9.9629e+05 cell_area_um2=16627 die_area_um2=54328
   the sign-off run took 37 min 39 s
   bench        15 of 15 items passed; the runs took 66 s in all, under load
   make views   passed in 16 min 29 s; views/README.txt names commit 45f156e
                without uncommitted changes; reports/figures.txt equal to
                the views of r28 (f7802a4) but for the sign-off folder's name
   make check   34 passed, 0 failed
   make targets all passed
   make scanshift  SCANSHIFT PASS (4,464 shift cycles)
   make fourstate  FOURSTATE PASS (6,039 cycles)
   CI dry run   6 passed, 0 failed, 1,809 s, exit 0

Every figure equals r26's and r28's. Release 1.1 is commit 45f156e.

What the release leaves open
----------------------------

* The plan's register skew of 50 ps: 78.2 ps at SS (``make clockreport`` on
  r25), the one row of ``signoff/pending``. Three attempts: r17, r19, r23.
* Setup at SS (+2.1 ps) and hold at FF (+1.8 ps) are met with little margin.
* The timing models and early views read 5.6 to 6.2 ps less clock to output
  than the block, for a cause not traced; the shift models were not compared
  with the block.
* The alarm and keep-out figures are our own measurements, which sign-off
  does not repeat.
