r16: port registers on the edge floorplan, stopped in detailed routing
======================================================================

The RTL with port registers on every input and output (commit 75a5816) went
through the r15 flow in a worktree of its own (``make final NUM_CORES=8``),
to see the detailed router on the edge floorplan. The run was stopped in the
router's second pass, when the seam unit's pipelined group search and the new
clock tree scripts were ready and the machine's memory could not hold a
second run beside the router.

What the tool printed
---------------------

.. code-block:: text

   port registers moved beside their pins: 237
   [INFO RSZ-0032] Inserted 6901 hold buffers.            (clock tree)
   setup_wns_ps -50.9                                     (global route, before repair)
   setup_tns_ps -2172.0
   hold_wns_ps -27.9
   hold_tns_ps -1370.0
   [INFO RSZ-0032] Inserted 558 hold buffers.             (global route)
   [INFO FLW-0009] Clock core_clk slack 0.134
   nets_detoured_over_100um 647
   [INFO DRT-0199]   Number of violations = 45388.        (first pass, 19 minutes, 40.5 GB)

The first pass of the detailed router left these violations:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    378      0    114      0
   EOL                  0      0   2959      0    540      0    254      0      7
   Metal Spacing      113      0   1200      0   1332      0    420      0     17
   Recheck             35      0   7139      0   4770      0   1237      0    181
   Short                0      3   4780    165   1040     21    564     23     75
   eolKeepOut           0      0  14859      0   1771      0   1088      0     25

Diagnosis and what followed
---------------------------

The violations sit on M2 and M3, where global routing had used 42.8% and
37.4% of the tracks against 31% and less on M4 to M7 (r15). The next run
raises the global router's derating of M2, M3 and M4 to 0.55, 0.45 and 0.35
(``flow/pre_global_route.tcl``), so that it moves wires up before the detailed
router starts. 45,388 first-pass violations are fewer than r13's 55,374, but
r13 needed three passes of 20 to 28 minutes each and still left 9,248.

The 6,901 hold buffers after the tree, up from 6,457 in r15, come from the
port registers, whose inputs have no logic in front of them and a minimum
input delay of 0.

Not run
-------

No detailed route was finished, so no sign-off check ran on this run.
