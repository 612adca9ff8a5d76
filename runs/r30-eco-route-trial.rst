r30: ECO droop_seen, route trial with guides on the touched nets only
======================================================================

Before the ECO stage was written into ``make``, its insertion session and the
routing method of r24's third try were tried on r28's final database (release
1.1, commit 45f156e) at eight threads: route guides only on the nets that the
ECO adds or changes, every other net taken as routed.

Insertion
---------

``eco/droop_seen_plan.py`` found every net that the new cells reuse and
checked its function against the Liberty cells (1 min 11 s). The insertion
session (``eco/droop_seen_insert.tcl``) then added the cells, placed them with
every base cell locked, and joined them to the clock tree and the chains:

.. code-block:: text

   eco: 628 fillers removed around the new cells
   eco: u_regs.u_droop_sync.stage\[0\]$_DFF_P_   SDFHx1_ASAP7_75t_L  at (181.116, 29.700) um, 0.04 um from its planned place
   eco: u_regs.status\[3\]$_SDFF_PP0_            SDFHx1_ASAP7_75t_L  at (167.022, 131.220) um, 2.06 um from its planned place
   eco: leaf clkbuf_leaf_530_clk_regs at 19.4 um, worst sink slack 11.0 ps
   eco: leaf clkbuf_leaf_385_clk_regs at 2.2 um, worst sink slack 7.5 ps
   eco: leaf clkbuf_leaf_393_clk_regs at 3.0 um, worst sink slack 16.9 ps
   eco: scan chain u_input.frame_config\[26\]$_SDFFE_PP0P_ -> u_regs.u_droop_sync.stage\[0\]$_DFF_P_
        -> u_regs.u_droop_sync.stage\[1\]$_DFF_P_ -> u_input.frame_config\[27\]$_SDFFE_PP0P_
   eco: 17 cells added, 17 nets added, 35 nets to route

The synchronizer's leaf is the nearest ungated leaf to the halo. For the
records the nearest leaf (385) was refused, since a sink of it holds only
7.5 ps, and the next (393, 3.0 um away, 16.9 ps) was taken. The global
router's incremental update removed the wires of the 18 base nets that the
session changed, so the route session found no wire on any touched net.

Route
-----

.. code-block:: text

   eco: route guides kept for 35 nets, cleared for 117491
   pin access          6 min 32 s
   pass 0   10%   0 violations   1 min 46 s   21.8 GB
            20%   0 violations   3 min 18 s   35.2 GB
            30%  90 violations   4 min 47 s   40.5 GB
            40%  90 violations   6 min 36 s   40.5 GB
   [ERROR DRT-1231] Pin u_tracker.g_slot\[2\].u_slot.track\[73\]$_DFFE_PP_/SE does not have access point
   whole session 15 min 36 s, peak 42.6 GB (time -v)

The pin belongs to ``net18081``, a scan-enable net of 44 pins at (235.2,
62.4) um that the ECO did not touch and that kept its wires and no guide.
As in r24, the router met violations that the routed database does not have
(here by 30% of the first pass) and, mending them, ripped up nets that had
no guide. The pins of such nets have no access point, since their nets kept
their wires when pin access ran, and the router stopped. The violation
report is written only after a pass, which the session did not reach, so
the violations' shapes are not known.

Outcome
-------

The method does not route this block: the detailed router visits every
region whether or not a net there has a guide (the 10% steps of its first
pass took as long as in a full route), needs 40 GB, and meets violations
far from the change. The ECO's route session (``eco/droop_seen_route.tcl``)
therefore destroys the wires of every signal net and routes the block again
from the guides that the placed database holds: the base's own global route
for the nets the ECO did not touch, and the incremental route for the 35
that it did. This is the second way out that the sign-off tool's notes on
ECO routing give (routing again from the kept guides). It costs a whole
detailed route, and the base's threshold-voltage repair
(``flow/eco.tcl``) follows it to mend what the new wires cost in slack.
