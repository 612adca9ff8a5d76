r31: ECO droop_seen on release 1.1's database, and its sign-off
================================================================

The ECO stage ran on r28's final database (release 1.1) at eight threads, as
``make eco-route`` and ``make eco-final`` with the scripts of r30's insertion
and the route session that routes the block again from its guides (r30
records why). Its sign-off run used the ECO's own configuration,
``signoff run signoff/afs_droop_seen.toml --record``.

Stage
-----

The insertion repeated r30's to the cell: 17 cells and 17 nets added, 18 of
the base's nets changed, leaves 530 and 393 of ``clk_regs``, and the same
two chain links. The route session then destroyed the wires of every signal
net and routed the block again:

.. code-block:: text

   eco: wires of 117491 nets destroyed, 35 of them touched by the ECO
   pin access      5 min 5 s
   pass 0   35,429 violations   21 min 22 s
   pass 1    4,453              25 min 55 s
   pass 2    2,984              14 min 53 s
   pass 3       68               7 min 23 s
   pass 4        1, pass 5  1, pass 6  0
   detailed route 1 h 10 min 36 s, peak 44.0 GB; whole make eco-route 1 h 25 min

The 117,491 destroyed wires are those of the nets that the ECO did not
touch. The 35 touched nets had no wires left (r30), although the session's
message reads as if they were among them. The passes follow the base's route of r25 and r28 (35,078, 4,220, 2,881, 65,
4, 4, 0). The base's timing repair (``flow/eco.tcl``) then found the new
wires 10.2 ps short at SS and mended it by two threshold-voltage swaps:

.. code-block:: text

   eco before: setup -10.2 ps, hold 1.1 ps, slew 0, capacitance 0
   eco: 1 cells on hold misses swapped to a slower twin
   eco after: setup 1.1 ps, hold 2.2 ps, slew 0, capacitance 0

Reading that extraction, the timer did not find 458 nodes of seven new nets
(``pin eco_droop_read17:18 not found``): OpenRCX writes node 18 of the net
``eco_droop_read17`` as ``eco_droop_read17:18``, which the reader takes for a
pin of the instance of the same name. ``make eco-final`` therefore first
renames every net that shares its name with an instance
(``eco/droop_seen_names.py``, seven nets); the sign-off extraction then
reads them whole. The swaps were chosen without those nodes.

Clock leaves (``make eco-leaves``, base against ECO):

.. code-block:: text

   clkbuf_leaf_393_clk_regs: 12 base sinks, arrival change up to 1.36 ps at SS and 0.79 ps at FF;
       least setup slack 514.95 -> 489.68 ps, hold 16.94 -> 16.66 ps
   clkbuf_leaf_530_clk_regs: 11 base sinks, arrival change up to 2.74 ps at SS and 1.81 ps at FF;
       least setup slack 104.66 -> 102.39 ps, hold 10.95 -> 10.32 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL afs_droop_seen (not signed off): 28 passed; failed: goals;
   not applicable: antenna, rebuilt, levels, faults, record
   FAIL  goals        6 of 7 items passed
         fail nets_rerouted: 48396 (at most 35)
   figures: cells_added=17 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=48396
            setup_slack_ns=0.001148 hold_slack_ns=0.001084 power_mw=152.08 ir_drop_pct=1.029
   38 min 18 s at eight threads

Every other check passed, among them ``bench`` (15 of 15), ``gatesim`` (24 of
24), ``mutants``, ``coverage`` (99.84% of lines, 98.29% of branches),
``equiv`` against the patched RTL synthesized again, ``rtl``, ``crossings``
(with the droop synchronizer), ``frozen`` (ports, pins, outline, placement
and clock tree kept, the five new flops excepted), ``slack``, ``drc``,
``lvs``, ``routing`` and ``ir``. The figures went to ``runs/signoff.csv`` as
the ECO's first record.

.. list-table:: Base (r26, r28) against the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - ECO
   * - Setup, register paths, SS / TT / FF
     - +2.1 / +196.8 / +259.5 ps
     - +1.1 / +197.2 / +258.9 ps
   * - Hold, SS / TT / FF
     - +24.3 / +11.7 / +1.8 ps
     - +24.4 / +11.8 / +1.1 ps
   * - Alarm path at SS (``make targets``, final SPEF)
     - 41.3 ps
     - 41.3 ps
   * - Static drop, worst rail
     - 1.03%
     - 1.03%
   * - Power, workload at TT
     - 152.1 mW
     - 152.1 mW
   * - Register skew (sign-off's figure, r28)
     - 71.7 ps
     - 72.1 ps
   * - Cells added, removed, resized, moved
     -
     - 17, 0, 2, 0
   * - Nets rerouted (goal: at most 35)
     -
     - 48,396

Our own checks on the ECO's database (``make eco-checks``): the floorplan and
scan targets 34 passed, 0 failed (chains of 2,199 to 2,203 flops); ``make
targets`` all passed (alarm path 41.3 ps at SS, no cell and no M1 to M4 wire in
the keep-out, nearest wire 5.07 um, 0 of 861 M7 signal nets on a reserved
track, SLVT 10.9%, utilization 50.7%); ``make scanshift`` SCANSHIFT PASS
(4,470 shift cycles); ``make fourstate`` on the patched RTL FOURSTATE PASS
(6,039 cycles).

The one failure is the goal on rerouted nets, which the method of r30 would
have met and this one cannot. It stands in ``signoff/pending``, and the same
sign-off run again on the same database, without ``--record``, then read:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF OPEN afs_droop_seen (not signed off): 29 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults

The ECO's hold at FF (+1.1 ps) and setup at SS (+1.1 ps) are met with less
margin than the base's.
