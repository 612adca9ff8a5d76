r08: clock tree with the memories off the macro tree
====================================================

This run started from a fresh synthesis, which took the new sensor views and
constraints (no clock on ``u_sensor/sample_clk``). The netlist has 109,497
cells, of which 16,669 are flops and 21 are macros (20 memories and the
sensor). Placement met timing with the estimate of r06: setup repair after
buffering found 5 endpoints at -14.6 ps and closed them with 2 buffers.

Before the tree, ``flow/pre_cts.tcl`` took the 36 clock pins of the memories
(``clk`` of the four SRAMs, ``rclk`` and ``wclk`` of the 16 register files)
off their nets, and ``flow/post_cts.tcl`` joined each to the leaf net of the
nearest register of the same clock net. The macro tree then had only the
five clock gates:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5897 sinks.
   [INFO CTS-0010]  Clock net "u_tracker.g_slot\[0\].u_slot.clk" has 3744 sinks.
   [INFO CTS-0010]  Clock net "u_lane3.gated_clk" has 1747 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 3 delay buffers

Hold repair then found 12,203 failing endpoints and was stopped after 8,440
rounds and 11,869 buffers, with its total stuck at -5,701 ps:

.. code-block:: text

        0 |  0 |     0 | 0 | +0.0% | -150.312 | -86163.156 | u_region_list.u_bank1_high.u_macro/wd_in[13]
     1200 |  1 |  3470 | 0 | +1.0% |  -58.547 | -25728.084 | u_lane3.s1_disp[9]$_DFF_P_/SI
     8440 |  1 | 11869 | 0 | +3.4% |  -58.547 |  -5701.162 | u_lane3.s1_disp[9]$_DFF_P_/SI

Diagnosis
---------

The tree was rebuilt in a separate session, without repair, and the arrival
at every clock pin was read at the slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - free registers
     - 6,647
     - 426.0
     - 447.2
     - 468.8
   * - lane registers (four lanes)
     - 7,028
     - 399.2
     - 421 to 449
     - 500.7
   * - tracker registers
     - 2,994
     - 425.8
     - 437.7
     - 448.8
   * - register files
     - 32
     - 438.7
     - 462 to 481
     - 497.3
   * - region-list SRAMs
     - 4
     - 559.6
     - 599.8
     - 634.0
   * - clock gates
     - 5
     - 197.0
     - 208.8
     - 242.7

The gated branches are balanced against the free one (means within 26 ps),
and the register files sit with their lanes. The region-list SRAMs are not:
their pins are on the far edge of the macro from the registers, so the leaf
wire added 150 ps, and their write data failed hold by up to -149.3 ps at the
fast corner.

The stuck endpoint is the first flop of chain 0. The stitcher joins
``scan_in[0]`` straight to its SI pin, so no cell drives the path, and repair
cannot delay it:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_lane3.s1_disp[9]$_DFF_P_
     219.99   u_lane2.allocated[2]$_SDFF_PP0_/CLK (mean arrival, reference pin)
     239.36 v u_lane3.s1_disp[9]$_DFF_P_/SI
     283.27 ^ u_lane3.s1_disp[9]$_DFF_P_/CLK
     -57.29   slack (VIOLATED)

Fix
---

* Each memory now gets a BUFx12 leaf of its own, 3 um beside its clock pins,
  fed from the net above the nearest register's leaf (20 buffers).
* Each scan input gets a BUFx2 at its pin before repair, so that hold repair
  can add delay after it.

Hold repair was not read to its end in this run, so the buffer count for the
memories' inputs is open until r09.
