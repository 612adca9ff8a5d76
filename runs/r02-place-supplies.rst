r02: supplies of the placement buffers
======================================

The first run through global placement stitched eight chains of 2,362 flops
and then failed our placed-database checks:

.. code-block:: text

   unconnected supply: place19508/VDD
   unconnected supply: place19508/VSS
   placed database: 14176 faults

Diagnosis
---------

All 14,176 faults are the VDD and VSS pins of the 7,088 buffers that port
buffering and timing-driven placement add. The flow runs ``global_connect``
only in its final report, so every database between global placement and the
end holds cells on no supply. The same check listed one endpoint as
unconstrained by OpenSTA, the first stage of the reset synchronizer, which a
set_max_delay bounds (finite slack), so it was rightly not counted.

Fix
---

The global placement hook (``flow/post_global_place.tcl``) stitches the chains
and then runs ``global_connect``.

.. list-table::
   :header-rows: 1

   * - run
     - unconnected supply pins
     - placed-database faults
   * - before
     - 14,176
     - 14,176
   * - after (r03)
     - 0
     - 0
