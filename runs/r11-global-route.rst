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
ended, about 35 minutes after it started. The second (8 threads) ran all 30
extra iterations and removed the overflow, in 22.5 minutes of routing:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1125732        481599           42.78%             0 /  0 /  0
   M3             1511462        564696           37.36%             0 /  0 /  0
   M4             1177212        366961           31.17%             0 /  0 /  0
   M5             1243430        266847           21.46%             0 /  0 /  0
   M6              906552        176983           19.52%             0 /  0 /  0
   M7              634427         36943            5.82%             0 /  0 /  0
   Total          6598815       1894029           28.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1340923 um
   [INFO GRT-0014] Routed nets: 118760

The flow's repair after global routing (``repair_design``, then timing
repair) was still running when the session ended, so ``5_1_grt.odb`` was not
written and timing after global routing was not read.

What we know
------------

* The route closes with no overflow on any layer. The overflow of the first
  pass sat where the router needed its extra iterations, which the log does
  not break down by layer, and the congestion map was not drawn.
* M6 carries 19.5% of its resource and M7 5.8%, so the buses over the
  register-file columns and the M7 reservation leave room.

Next
----

Run ``make groute`` again to its end (about 30 minutes on 8 threads, pin
access included), read timing after global routing, and start detailed
routing only if setup is nearly met.
