r43: release 1.2 laid out again with the flow's timing mended
=============================================================

Release 1.2's RTL (unchanged since r42) laid out from a fresh clone with
``build`` a link to an empty folder, on a new machine, with the flow changes
that r42's misses called for:

* ``flow/post_cts.tcl``: a flop more than 35 um from its leaf buffer moves to
  a nearer leaf of its branch, or gets a leaf buffer of its own (r42: 93.8 ps
  of clock slew at TT on such a flop);
* ``flow/afs_flow.sdc``: the paths from the data input ports are repaired
  for 25 ps more hold (r42: ``scan_in[3]``, -14.3 ps at FF);
* ``flow/pre_global_route.tcl``: the repair after global route aims at 20 ps
  of setup slack (commit 78ff5fe) and runs again on the rerouted estimate
  while the worst setup slack is under 10 ps (commit 8307927);
* the ECO stage: hold swaps at the fast corner alone in a session of their
  own (``flow/eco_hold.tcl``), the extraction read again after swaps
  (commit 2c92022), and the setup swaps aimed at 5 ps (commit ddcd110).

.. code-block:: text

   git clone <main> src; cd src; ln -s <empty folder> build
   make final NUM_CORES=8

from 00:40 on 2026-12-26, at commit 78ff5fe. A CI dry run ran beside
placement (6 passed). The runs below were stopped and the stage that changed
was run again from its input database, after ``git pull`` in the clone.

Layout
------

.. code-block:: text

   synthesis              114,039 cells (as r42)
   clock tree             3 far flops moved to another leaf, none needed a
                          buffer; 1,202 hold buffers after the tree (r42: 959)
   global route, first    before repair: setup -341.9 ps, TNS -99,804.8 ps,
                          hold -19.7 ps; the repair ended at -3.7 ps of its
                          own reading, and the stage's rerouted estimate read
                          -46.0 ps on u_seam.key[3] to u_seam.keep_group[6].
                          The detailed route was stopped after 8 minutes.
   global route, second   (commit 8307927) 38 min 59 s, 0 overflow, usage
                          35.69%; the repair after rerouting, pass 1: setup
                          -46.0 ps, hold 5.3 ps; pass 2: setup +20.8 ps,
                          hold +6.1 ps
   detailed route         1 h 28 min 8 s, peak 44.6 GB; violations by pass
                          42,140, 6,042, 4,729, ..., 1, 0
   ECO stage, first       setup -52.4 ps before, +0.03 ps after 118 swaps
                          aimed at 0 ps; stopped before the GDS (commit
                          ddcd110 aims at 5 ps)
   ECO stage, second      setup -52.4 ps before, +5.0 ps after 167 swaps;
                          hold at the fast corner alone: ECO_HOLD
