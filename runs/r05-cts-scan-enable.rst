r05: first clock tree, and the scan enable in the flow
======================================================

The first tree on the r04 placement ran its post-tree repair with the flow's
SDC, which leaves the scan enable free. Repair started from 11,047 failing
endpoints and, after ten minutes, still had all of them:

.. code-block:: text

   [INFO RSZ-0094] Found 11047 endpoints with setup violations.
        0* | ... | -290.617 |   -12994.7 |  -382560.5 |  11047 | u_lane1.u_clock_gate.u_cell/ENA
      190* | ... | -223.076 |   -12704.0 |  -252989.2 |  11047 | u_regs.frame_count\[31\]$_SDFFE_PN0P_/D

We stopped it and built the tree again without repair, to read it.

Diagnosis
---------

With the flow's SDC, 9,428 endpoints fail, and all but a few hundred are scan
enable pins: the enable has 555 ps outside and then a buffer tree to 18,900
flops and five clock gates within one core period. Sign-off never times that.
In the functional mode the enable is held low, and in shift the scan clock
leaves 7 ns inside the block. With the functional SDC of sign-off the same
database has 204 failing endpoints, which are the r04 paths again, now with
the clock tree:

.. list-table::
   :header-rows: 1

   * - endpoints
     - start
   * - u_tracker.af_result (94), u_regs.frame_count (16), u_tracker (9), u_input.ready
     - af_ready_i
   * - u_lane0 to u_lane3 held_losers (66), af_result_o (12), the lane clock gates' ENA (4), pd_ready_o
     - the synchronized reset, u_reset_sync.stage[1]
   * - u_input.frame_config (1)
     - pd_frame_start_i

The tree itself is slow and uneven: register clock pins see up to 590 ps, the
region-list SRAMs 219 ps, and the clock gates of the lanes 154 ps. The
synchronized reset leaves a flop clocked at 579 ps and must reach the lane
clock gates' enables before their 154 ps clock, which is the worst path
(-290.6 ps).

Fix
---

* The flow's SDC bounds the scan enable to the 7 ns of shift
  (``set_max_delay 7000 -from scan_en``) and keeps its hold check.
* Open, for the RTL: the synchronized reset needs a register stage in each
  unit, and the clock gates' enables a copy of their own, so that no port or
  gate waits for an 18,000-flop reset tree. The r04 changes to the
  ``af_ready_i`` paths stand.
* Open, for the tree: the SRAM clock pins and the clock gates sit early on the
  tree. Taking the SRAMs off the macro tree and hanging them on the register
  tree is the next step.

.. list-table::
   :header-rows: 1

   * - SDC
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold WNS (ps)
   * - flow, scan enable free at the core period
     - -290.6
     - -306,124
     - 9,428
     - -99.7
   * - sign-off func
     - -290.6
     - -9,381
     - 204
     - -99.7

Not run: hold repair and routing. The tree was built once, with the stock
clustering.
