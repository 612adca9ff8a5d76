r18: the fixed outline, judged at global route
==============================================

The floorplan script with the outline held at the goal's die (292.464 x
185.760 um; commit 1884981) ran on r17's RTL from synthesis to global route
with ``make place NUM_CORES=4`` and ``make groute NUM_CORES=6`` in a worktree
of its own, beside r17's sign-off run, to see what the 3.564 um narrower core
does before any long run is spent on it.

What the tool printed
---------------------

.. code-block:: text

   [INFO IFP-0104] Effective utilization:                0.463
   make check: utilization 49.2% of the core, cells, taps and macros (placed range 47% to 57%); 34 passed, 0 failed
   signoff run signoff/afs.toml --early 3_place.odb: lock, placement, constrained, exceptions, sdc pass
   setup_wns_ps -181.8                                     (global route, before repair)
   setup_tns_ps -20324.9
   hold_wns_ps -10.5
   hold_tns_ps -240.3
   Layer   Resource   Demand   Usage (%)   Overflow
   M2        620286   300739     48.48%        0
   M3       1029912   419403     40.72%        0
   M4        939504   410986     43.74%        0
   M5       1230569   283384     23.03%        0
   M6        883428   252249     28.55%        0
   M7        575580    55541      9.65%        0
   overflow 0 after 10 extra iterations (r17: 9)
   [INFO RSZ-0032] Inserted 976 hold buffers.              (clock tree; r17: 980)
   [INFO RSZ-0038] Inserted 168 buffers in 107 nets.       (slew, global route)
   repair_timing ... final WNS 0.826                       (its own estimate)
   [INFO RSZ-0032] Inserted 156 hold buffers.              (global route; r17: 353)
   [INFO FLW-0009] Clock core_clk slack -28.956            (after the incremental route; r17: -107.023)
   global route stage 16 min 37 s

Against r17 on the same measures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (die 296.028 um wide)
     - r18 (die 292.464 um wide)
   * - Setup WNS / TNS before repair
     - -200.1 ps / -35.8 ns
     - -181.8 ps / -20.3 ns
   * - Hold WNS before repair
     - -31.0 ps
     - -10.5 ps
   * - Usage M2 / M3 / M4
     - 47.1% / 40.0% / 42.9%
     - 48.5% / 40.7% / 43.7%
   * - Extra iterations to zero overflow
     - 9
     - 10

The narrower core costs about one point of usage on M2 to M4 and nothing in
timing: after repair and the incremental route the clock's slack is -29.0 ps
against r17's -107.0 ps, which r17's ECO closed from -102 ps after the
detailed route. The fixed outline goes on to the full flow.

Not run
-------

No detailed route, ECO or whole sign-off check ran on this floorplan.
