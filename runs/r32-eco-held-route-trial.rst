r32: ECO droop_seen, route trial with every untouched wire held
================================================================

r31 met every sign-off check of the ECO but the goal on rerouted nets: its
route session routed the block again (48,396 nets changed wires), since with
guides on the touched nets alone the router ripped up untouched nets and
stopped (r30). r32 tried a third method on r31's placed ECO database
(``6_2_eco_placed.odb`` of r31's stage, from r28's final database) at four
threads, in a build folder of its own, before the stage was changed.

Method
------

``eco/droop_seen_hold.py hold`` copies each routed signal net that the ECO
does not touch into special wires of the same shapes, marks it special and
clears its route guides; it destroys the wires of the 35 touched nets and
writes a signature of each held wire. The detailed router takes special
wires as fixed shapes: it can neither rip them up nor move them, and it
reads no guide of a special net (with the guides kept it stopped at once on
DRT-0218). ``eco/droop_seen_route.tcl`` then routes the held database, and
``eco/droop_seen_hold.py release`` takes the special wires off again and
fails if any held wire's signature changed.

.. code-block:: text

   hold: 35 touched nets; 117491 nets held as 2378333 special shapes
   hold session     about 45 s, 0.9 GB

First try
---------

.. code-block:: text

   violations after pass 0: 11, pass 1: 4, pass 2: 4; 0 by pass 4
   routing of the 35 nets   about 3 min, peak 6.2 GB, 639 um of new wire
   then signal 11 in dbITerm::setAccessPoint (updateDbAccessPoints), no database written

The router routed the touched nets alone, in a few minutes and a seventh of
r31's memory, and reached 0 violations. It then crashed while writing the
access points that it had computed back into the database, where the base's
access points still stood. The hold step therefore now clears every access
point (of the instances, their pins, the masters' pin patterns and the port
pins) before the route, so that the router computes them all again.

Second try
----------

With the access points cleared, the first pass reported 106 violations. The
machine was then shut down, and the try's end is not known.

Third to fifth tries
--------------------

On the new machine the base was built again from an empty build folder (r33)
and the stage ran as ``make eco-place eco-route`` at four threads on r33's
final database, in the main checkout's build folder, while r33 signed off
the base. The insertion repeated r31's to the cell (17 cells, 35 touched
nets, leaves 530 and 393, the same chain links).

.. code-block:: text

   commit a02a005: hold 117491 nets as 2378333 special shapes
   pin access             2 min 13 s (every access point computed again)
   violations per pass    106, 21, 11, 4, 4, 0 (passes 0 to 5)
   detailed route         2 min 25 s, peak 6.2 GB, 639 um of new wire
   [WARNING DPL-0010] Blocked layers check failed (17633).
   [ERROR DPL-0033] detailed placement checks failed.
   whole make eco-route   8 min 55 s, peak 6.4 GB (time -v)

The router routed the touched nets alone and reached 0 violations; the
fillers went in, and the placement check then took the held nets' special
wires over the cells' pins for blocked layers. At commit 61b9093 the route
session makes the held nets regular again before the fillers, and the
session passed; its release step then read

.. code-block:: text

   hold: FAIL 117491 held nets have a changed wire, such as _000000_

Every held net had lost its regular wire: the router writes no regular wire
back for a special net. At commit 7681d66 the hold step detaches each held
net's wire, which stays in the block out of the router's sight, and the
release step attaches it again and checks its signature.

The fifth try (commit 7681d66) ran the stage to its end:

.. code-block:: text

   violations per pass    as in the third try, 0 after pass 5
   hold: 117491 held nets released, every wire as before the route
   eco before: setup 2.1 ps, hold 2.3 ps, slew 0, capacitance 0
   whole make eco-route   8 min 14 s, peak 6.4 GB (time -v)

Setup and hold after the route equal the base's after its own repair (r33's
base: ``eco after: setup 2.1 ps, hold 2.3 ps``), so the timing repair had
nothing to swap. Its release step's signature check was then seen to fail on
the same routed database with one signature of its file replaced by zeros.
The stage keeps this method; r33 runs it from ``make signoff``.
