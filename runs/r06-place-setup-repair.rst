r06: setup repair before legalization
=====================================

This run took the RTL as it stood (109,542 cells, 16,668 flops), the
floorplan with the sensor at exactly 62% of the core width (the M5 straps now
move to clear its pins, see r04), and the flow's SDC with the scan enable
bounded to the shift budget (r05). The ``af_ready_i`` and ``pd_ready_o``
paths of r04 no longer fail. Through detailed placement, with no setup repair
yet, 44 endpoints failed, all but one in the seam unit:

.. code-block:: text

   wns max -84.51
   tns max -1362.61
   PATH -84.5 u_seam.key[3]$_DFFE_PP_/QN -> u_seam.target[0]$_DFFE_PP_/D

Diagnosis
---------

The key register of the seam unit's shared comparator array drives its
comparators through four buffer levels (fanout 4, 11, 30, 16). Buffering left
a BUFx2 at the last level, driving 21.6 fF into 16 loads with a 141 ps slew,
and that one buffer cost 197 ps of the 352 ps from the key to the first
comparator. The flow repairs setup only after the tree, so nothing had sized
it.

Fix
---

``flow/post_resize.tcl`` runs setup repair after buffering, before detailed
placement legalizes:

.. code-block:: text

   [INFO RSZ-0094] Found 43 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 58 instances: 9 up, 0 up match, 0 down, 49 VT
   Took 41 seconds: repair_timing -repair_tns 100 -setup -verbose

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold WNS (ps)
     - SLVT
     - utilization
   * - before
     - -84.5
     - -1362.6
     - 44
     - -12.1
     - not read
     - not read
   * - after
     - +3.9
     - 0
     - 0
     - -11.7
     - 9.9%
     - 47.9%

The worst path is now ``u_lane2.u_stats.update_from_macro`` to
``u_lane2.u_stats.drain_data[120]`` (+3.9 ps). The seam's key still drives
its comparators through four levels of buffers; a copy of the key for each
group of comparators would give the tree stage back most of that margin.

Timing is estimated from placement with ideal clocks. The tree (r05) adds up
to 370 ps of skew, which is open.
