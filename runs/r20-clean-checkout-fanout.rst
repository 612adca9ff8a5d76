r20: from a clean checkout, with high-fanout nets split after global routing
============================================================================

A clean clone of commit dc5b38d, with ``build/`` linked to an empty folder,
ran ``make final NUM_CORES=8`` as the release candidate. Its global-route
hook added, to r19's, the splitting of nets of more than 64 loads; its ECO
stage swapped cells on hold misses to slower twins. Before the ECO stage was
reached, the clone was brought to commit 142ba40, which changes only
``flow/eco.tcl`` (the hold step as tested on r19); make reads each stage's
inputs when it reaches the stage, so the ECO stage ran with that version.

Stage by stage
--------------

.. code-block:: text

   synthesis                 4 min 4 s
   global placement          6 min 29 s
   resize, detailed place    2 min 23 s
   clock tree                3 min 38 s   [INFO RSZ-0032] Inserted 976 hold buffers.
   global route             22 min 17 s   overflow 0
   detailed route           70 min 46 s   0 violations, peak 44.0 GB

At global route before repair the figures equal r19's to the last digit
(setup -201.4 ps, TNS -15,948.3 ps, hold -13.6 ps, TNS -408.9 ps), although
r19's synthesis, placement and tree had run with 4 threads and these with 8.

.. code-block:: text

   [INFO RSZ-0034] Found 321 slew violations.
   [INFO RSZ-0035] Found 44 fanout violations.
   [INFO RSZ-0038] Inserted 619 buffers in 340 nets.    (r19: 565 in 298)
   [INFO RSZ-0032] Inserted 231 hold buffers.
   [INFO FLW-0009] Clock core_clk slack -36.752         (r19: -19.474)

ECO stage
---------

.. code-block:: text

   eco before: setup -36.8 ps, hold -2.5 ps, slew 1007, capacitance 0
   eco: 13 slew drivers swapped to their fastest twin, 0 pins not found
   eco: 12 cells on hold misses swapped to a slower twin
   eco after: setup 1.5 ps, hold 2.2 ps, slew 523, capacitance 0

The hold step did what it did on r19. The slew misses come from the split:
the repair put the 44 nets behind 45 ``BUFx2`` buffers, and the ten worst
nets each drive exactly 64 loads with 55 to 136 um of wire in a box of about
15 x 15 um. Extraction read up to 447 ps at their loads
(``net20123``: 64 loads, 77 um, 59 pins over the limit), which the
global-route estimate had passed with the 20% margin. Splitting at 64 loads
with the repair's smallest buffer moves the miss from one net to dozens.

Decision
--------

The split is taken back (commit 49202db), so that the flow is again r19's,
and r19's database goes to the whole sign-off run. r20 reproduced r19's
figures up to global route before repair from a clean checkout. A split that works would need a
lower load count per buffer or a larger buffer, and a detailed route to
judge it, which this session has no time left for.

Not run
-------

No sign-off run, ``make views`` or own check ran on r20.
