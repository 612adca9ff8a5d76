r10: clock tree at a hold margin of 6 ps
========================================

This run built the tree of r09 on the same placement (109,497 cells after
synthesis), with the hold margin of the flow at 6 ps instead of 20. Hold
repair now started from 3,740 failing endpoints instead of 12,239 and
converged:

.. code-block:: text

   [INFO RSZ-0046] Found 3740 endpoints with hold violations.
        0 | 0 |    0 | 0 | +0.0% | -80.581 | -59684.191 | u_lane0.u_stats.u_ram_a.u_macro/wdata_in[28]
     4000 | 1 | 6240 | 0 | +1.8% | -18.081 |  -3328.473 | u_lane1.u_rowbuf.u_ram.u_macro/wdata_in[38]
    final | 1 | 7462 | 0 | +2.1% |   6.001 |      0.000 | u_lane1.u_rowbuf.u_ram.u_macro/wdata_in[29]
   [INFO RSZ-0032] Inserted 7462 hold buffers.

The stage took 5 min 0 s on 4 threads. The ``wdata_in[28]`` endpoint that
stopped r09 at -59.2 ps was mended in the end, after the other memory inputs.

The tree
--------

Arrivals at the slow corner, with placement parasitics. The register figures
are those read on the same tree in r08, since the memory leaves do not change
the register branches.

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion delay (ps)
   * - registers, free clock
     - 426 to 469 (mean 447)
   * - registers, four lanes behind their clock gates
     - 399 to 501
   * - registers, tracker behind its clock gate
     - 426 to 449
   * - register files (32 pins)
     - 463 to 510
   * - region-list SRAMs (4 pins)
     - 517 to 528
   * - clock gates (5 pins)
     - 197 to 243

The register skew is 102 ps, and the memories are clocked up to 81 ps after
the mean of the free registers, against 150 ps before their own leaves
(r08, r09). ``report_clock_skew`` reads 302 ps for setup, but that figure is
the lane 3 clock gate's enable check against the gate's own early clock, not
a skew between registers.

Timing
------

Read with the sign-off constraints of the functional mode
(``make timing TIMING_DB=4_cts.odb``):

.. code-block:: text

   wns max -4.04
   tns max -4.04
   wns min 0.00
   u_region_list.readable_bank$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1448.47 1452.51 -4.04 (VIOLATED)
   Design area 26270 um^2 50% utilization.

The one failing endpoint starts at ``af_ready_i``. Its input buffer is a BUFx2
driving 28.4 fF (189 ps slew), and the region list's flop is clocked 68 ps
before the mean arrival that the port budget counts from. The worst hold
slack is +4.0 ps, at an SRAM write-data pin.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin (ps)
     - failing hold endpoints
     - hold buffers
     - WNS (ps)
     - hold WNS (ps)
   * - r09
     - 20
     - 12,239
     - over 6,514 (stopped)
     - not read
     - -59.2
   * - r10
     - 6
     - 3,740
     - 7,462
     - -4.0
     - +4.0

The hold buffers are more than twice the 3,000 that the memories' inputs
were expected to need (64 or 128 data pins on each of 20 macros at 50 ps).
Where the other half went was not read in this run. Not checked here: the
shift mode and the fast corner's setup.
