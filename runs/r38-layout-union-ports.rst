r38: release 1.2 from its RTL, stopped in global route
=====================================================

The first layout of release 1.2 from its RTL (the droop records and the seam
unit's second map read port, the stage inputs of commit cf7dbb7), in the main
checkout with ``build`` a link to an empty folder:

.. code-block:: text

   make place NUM_CORES=8
   make groute NUM_CORES=8

.. code-block:: text

   synthesis              114,425 cells (r37's patched RTL: 114,090)
   placement              repair to +0.4 ps setup (placement parasitics)
   clock tree             +0.4 ps setup after repair, 954 hold buffers
   global route           30 extra iterations, then the router disabled the
                          non-default rule of clknet_0_u_lane3.gated_clk and
                          started again; stopped after 1 h 34 min

Overflowing edges at the router's reports, almost all horizontal:

.. code-block:: text

   iteration        5      10      15      20      25
   first round  2,125     737     784     703     323
   second round   672       -     425     552       -

The edges lay at the south register-file channels and their open ends (x 60
to 130 um, y 0 to 60 um, among them the channel between lane 2's row buffer
and its first statistics file) and west of the seam. The nets there were
lane 2 and lane 3 nets, the memories' read data and two gated clock trunks.
Release 1.1 routed the same floorplan without overflow in 18 min 40 s (r28).

Three changes were tried on copies of this run's databases and judged at
global route (r39, r40, r41). r41's layer adjustments went into commit
76aa9c6.
