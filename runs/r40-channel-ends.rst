r40: channel blockages past the macros, judged at global route
==============================================================

r38's synthesis in a second checkout whose floorplan generator extends each
register-file channel's soft blockage 8 um past the macros' open ends, then
``make groute NUM_CORES=6`` from the floorplan on.

.. code-block:: text

   overflowing edges      1,699 at the 5th iteration, 415 at the 10th,
                          448 at the 15th (r38: 2,125, 737, 784)

The same channels overflowed, fewer of their edges, and the count did not
fall after the 10th iteration. The run was stopped at the 19th. A copy with
both this and r41's adjustments was stopped before its first report once
r41 had routed.
