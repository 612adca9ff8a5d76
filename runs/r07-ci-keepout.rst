r07: keep-out judged before legalization
========================================

A run of CI from a clean copy of the tree (109,476 cells) passed the bench,
the flow's checks after global placement and the early sign-off run, and then
failed the floorplan check:

.. code-block:: text

   FAIL  keep-out cells: 3 cells in the sensor halo, such as place15945
   32 passed, 1 failed

Diagnosis
---------

The three cells straddle the halo's edge by 0.3 to 1.0 um: two scan flops of
lane 3 at its west edge and a buffer of timing-driven placement at its north
edge. Global placement treats the hard blockage as density, not as a wall, and
only detailed placement keeps cells out of it. The same check had found no
cell in the halo on every legalized database (r04, r06).

Fix
---

CI now builds through detailed placement (``make place``), which still stops
on the flow's own checks after global placement, and runs the early sign-off
and the floorplan check on the legalized ``3_place.odb``. Taps are then judged
on legal positions as well. This adds about four minutes.

.. list-table::
   :header-rows: 1

   * - database checked
     - cells in the halo
   * - after global placement (this run)
     - 3
   * - after detailed placement (r06)
     - 0
