r03: placed database against the early sign-off and our checks
==============================================================

With the supply fix of r02, global placement of the full netlist passed our
flow checks (no unmatched constraint, no unconstrained endpoint, macros fixed,
inside the core and apart, every supply pin on a net). The lane channels were
still 70 um wide, from the plan's share of the lanes.

.. code-block:: text

   placed database: 0 faults
   PASS  placement    2 of 2 items passed, 17 s
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  constrained  19 of 19 items passed, 122 s
   PASS  sdc          22 of 22 items passed, 122 s
   SIGNOFF PARTIAL afs (not signed off): 5 passed

Our floorplan check first failed on this database, on ``scan chain ends``,
although the stitcher had kept every chain off a synchronizer's first stage.
Two faults were in the check itself:

* Without Liberty, ``dbMaster.isSequential`` is false for every cell, so the
  cone search ran through flops. Sequential cells are now told by name.
* The last flop of each chain reads its own output through its enable mux,
  and that net now drives a scan output port, so the flop looked like a first
  stage. Only input ports count now, in the check and in the stitcher.

After both, the check passed 32 items on this database and failed on a copy of
the settings with M8 as the top routing layer
(``tests/cases/config_top_layer_m8.mk``).

The global placement itself took 8 min 47 s on 4 threads.
