r21: a second slew repair after the timing repair, judged at global route
=========================================================================

r19's global-route database already held its one sign-off slew miss: timed on
the global-route estimate, ``net13571`` (99 loads) read 345 ps at
``_199218_/A2`` and 26 pins were over 320 ps, 101 over 256 ps. The flow
repairs slew before its timing repair and routes the nets that the repairs
change only afterwards, so a net that was rerouted longer, or lost a buffer
to the timing repair, is not looked at again. The global-route hook of the
commit that adds this record routes the changed nets after the timing repair
and repairs slew once more, with the same 20% margin.

r19's clock-tree database (``4_cts.odb``) ran the global-route stage alone in
a scratch build (``do-5_1_grt``, 8 threads, 16 min 47 s):

.. code-block:: text

   [INFO RSZ-0034] Found 323 slew violations.          (first repair, as r19)
   [INFO RSZ-0038] Inserted 565 buffers in 298 nets.
   [INFO RSZ-0032] Inserted 232 hold buffers.
   repair_design -verbose -slew_margin 20              (second repair)
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
   [INFO FLW-0009] Clock core_clk slack -19.474        (r19: -19.474)

.. list-table:: Pins over a slew limit, global-route estimate at SS after the stage
   :header-rows: 1

   * - Limit
     - r19
     - r21
   * - 320 ps
     - 26
     - 0
   * - 256 ps
     - 101
     - 0

The loads of r19's failing net now hang on a net of their own at 128.7 ps.

Not run
-------

No detailed route, ECO or sign-off ran on r21. Whether extraction of the
routed block agrees with the estimate is not known; in r17 it read 7 to 17%
more slew on long nets, which the 20% margin covers.
