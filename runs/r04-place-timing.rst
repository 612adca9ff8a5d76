r04: timing after detailed placement
====================================

The floorplan now sizes the lane channels from the measured netlist: the
lanes hold 39.3% of the flops, against the plan's 57% of the cells, so the
channels went from 70 to 47 um and the east part, which holds the seam unit,
the divider and the tracker, got the difference. The netlist had 119,149
cells (17,901 flops) and the core is 302.8 x 190.1 um. Synthesis through
detailed placement took 17 min 30 s on 4 threads.

Timing is read at the slow corner, in the functional mode of sign-off
(``constraints/afs_func.sdc``, scan enable held low), with ideal clocks and
placement parasitics (``flow/report_timing.tcl``):

.. code-block:: text

   wns max -173.31
   tns max -1844.58
   wns min -12.13
   u_regs.frame_count[31]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1052.39 1225.71 -173.31 (VIOLATED)
   pd_ready_o (output)                   641.00  667.03  -26.03 (VIOLATED)

Diagnosis
---------

Every register-to-register path meets, the worst by +64 ps. Of the 59 failing
endpoints, 58 start at ``af_ready_i``, whose budget of 610 ps outside leaves
about 440 ps inside:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ps)
     - path after af_ready_i
   * - u_regs.frame_count (14)
     - -173.3
     - the handshake is the carry-in of a 32-bit increment, a ripple of 17 OR gates
   * - u_tracker.step (3)
     - -43.9
     - NOR2 and eight gates of next-state logic
   * - u_tracker.af_result (37)
     - -27.0
     - the load enable of the 96-bit result, through a BUFx24 to 67 loads
   * - u_tracker.frame_count (3), u_input.ready (1)
     - above -27
     - handshake into an increment and into the ready logic

The last, ``pd_ready_o`` at -26.0 ps, starts at the reset synchronizer's
second stage: the synchronized reset reaches 18,000 flops through a buffer
tree, and the port is decoded from that tree (280 ps) before its 440 ps budget
outside.

None of these can be closed by sizing. ABC maps the increment without the
late arrival of the port, so it keeps the ripple. The changes belong in the
RTL:

* keep the handshake to a select: hold ``frame_count + 1`` in the counters (or
  take the handshake into a flop where the specification allows a cycle), and
  load the AF result only while ``af_valid_o`` is low;
* drive ``pd_ready_o`` from a flop, or from a copy of the synchronized reset
  that feeds nothing else.

.. list-table::
   :header-rows: 1

   * - run
     - lane channel
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - SLVT
     - cell area (um2)
     - utilization
   * - r04
     - 47.4 um
     - -173.3
     - -1844.6
     - -12.1
     - 10.3%
     - 16,611
     - 47.8%

In this run the floorplan moved the sensor by 1.8 um, to 61.4% of the core
width, to keep its M5 pins clear of the core's M5 straps. The straps now move
instead, and the floorplan check holds the sensor's centre to 62%.

Not checked: the tree and its hold repair (the hold miss of -12.1 ps is at a
register file's data input, which the tree stage repairs), and routing.
