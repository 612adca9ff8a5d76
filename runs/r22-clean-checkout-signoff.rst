r22: make signoff from a clean checkout
=======================================

A fresh clone of commit 3fad21f, with an empty build folder, ran
``make final NUM_CORES=8`` and then ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``. This is the first run that takes the second slew
repair at global route (r21) through detailed routing and sign-off, and the
one whose figures the README now gives.

.. code-block:: text

   synthesis to clock tree     18 min
   global route                18 min 5 s    overflow 0
     first slew repair         323 violations, 565 buffers in 298 nets
     second slew repair        6 violations, 8 buffers in 6 nets
   detailed route              66 min 4 s    0 violations, peak 43.0 GB
   ECO stage                   setup -43.4 ps to +2.2 ps, hold -3.8 ps to +2.1 ps,
                               46 threshold-voltage swaps, slew misses 10 to 8
   sign-off command            SIGNOFF OPEN afs: 27 passed; open: electrical
   make check, targets, scanshift, fourstate   all pass

The global-route figures before repair match r19 and r20, so the stages up
to the tree repeat exactly from a clean checkout.

.. list-table:: Sign-off figures, r19 against r22
   :header-rows: 1

   * - Figure
     - r19
     - r22
   * - setup at SS, TT, FF (ps)
     - +1.1, +197.5, +259.3
     - +2.2, +127.9, +133.0
   * - hold at SS, TT, FF (ps)
     - +25.4, +11.1, +0.7
     - +24.2, +11.9, +1.9
   * - pins over the slew limit at SS, TT, FF
     - 34, 34, 40 (worst 354.6 ps)
     - 0, 0, 8 (worst 320.9 ps)
   * - clock slew, port skew (ps)
     - 45.6, 32.7
     - 42.3, 32.7
   * - static IR drop, worst supply
     - 1.03%
     - 1.03%
   * - power (mW)
     - 152.1
     - 152.1
   * - register skew at SS, ``make clockreport`` (ps)
     - 77.3
     - 78.2

The eight slew misses are loads of one net (``_158091_/B`` and seven
others), 0.9 ps over 320 ps at FF in both modes. The ECO stage read ten and
left eight after swapping the driver to its fastest twin. The net of r19's
34 misses is no longer on the list.

Not run
-------

* ``signoff run --release``, since the verdict is not SIGNOFF PASS. No tag is
  made.
* ``make views``, ``make picture`` and the worst-path excerpt were not redone
  on this database. The committed layout and congestion pictures, the worst
  paths and the integration note's views remain those of r19.
* No third attempt at register skew ran.
