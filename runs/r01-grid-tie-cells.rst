r01: grid check on the first full netlist
=========================================

The first floorplan of the full netlist (124,653 cells, 18,444 flops) stopped
in the grid stage, at our own supply check after pdngen:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_region_list.u_bank0_high.u_macro_54/VDD at location (1.809um, 76.074um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Diagnosis
---------

The instances are tie cells, not macros. Floorplan repair (repair_tie_fanout)
gives every constant input of a macro its own tie cell and places it beside
the load, but the macros are not placed yet at that step, so the ties stand in
a column at the core's west edge, partly over the register files, where there
are no rails. check_power_grid counts every placed instance, so it failed on
cells that global placement moves anyway.

Fix
---

The grid stage now checks the grid's own shapes and pins
(``check_power_grid -floorplanning``), and a separate loop fails on any supply
pin without a net. The same split is used after global placement.

.. list-table::
   :header-rows: 1

   * - run
     - grid check
   * - before
     - PSM-0069 on VDD
   * - after
     - PSM-0040 on VDD, VSS and VDDS

Not checked here: the rails under cells that are placed later, which
detailed placement and sign-off's grid check cover.
