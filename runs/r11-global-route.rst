r11: first global route, not finished
=====================================

Global routing of the r10 database (``make groute``) was started twice, and
neither run finished. Pin access took about 15 minutes on 3 threads and 7 on
8. The router then found overflow after its first pass and went into its
extra iterations:

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
             Routing      Original      Derated      Resource
   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1564072       1125732          28.03%
   M3         Vertical      2034852       1511462          25.72%
   M4         Horizontal    1579740       1177212          25.48%
   M5         Vertical      1694306       1243430          26.61%
   M6         Horizontal    1341961        906552          32.45%
   M7         Vertical       950985        634427          33.29%
   [INFO GRT-0101] Running extra iterations to remove overflow.

The first run (3 threads) stopped at extra iteration 21 of 30 when its shell
ended, about 35 minutes after it started. The second (8 threads) was at
iteration 6 of 30 when the session ended, and its result was not read.

What we know
------------

* M6 and M7 lose the most resource: M6 to the power straps and the macros'
  blockages, M7 to the straps and the reserved third of its tracks. M6 is the
  only layer for the buses over the register-file columns.
* The overflow itself, its layers and the congestion map were not read, since
  the router prints them only at the end.

Next
----

Run ``make groute`` to its end, read the congestion report and the map, and
find where the overflow sits before changing any setting. Detailed routing
waits for zero overflow.
