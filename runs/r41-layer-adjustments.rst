r41: global-route adjustments on M2 and M4, from r38's tree
===========================================================

r38's databases up to the clock tree, in a second checkout with the global
router's layer adjustments at 0.45 on M2 and 0.20 on M4 (0.55 and 0.35 in
r38; M3 keeps 0.45), then ``make groute NUM_CORES=3``.

.. code-block:: text

   overflowing edges      322 at the 5th iteration, 2 at the 10th
   global route           0 overflow after 8 min 27 s (pin access 13 min 28 s)
   usage                  36.31% of 5,708,686
   before repair          setup -303.7 ps, TNS -144,799.5 ps; hold -20.1 ps
                          (r25: -201.4 ps, TNS -15,948.3 ps; hold -13.6 ps)

The adjustments cleared the overflow and went into commit 76aa9c6. The
setup slack before repair was 100 ps and nine times the TNS worse than
release 1.1's. The worst endpoints were all ``u_seam.draining``: in cf7dbb7
the keep side's solo flag was cleared in the union's read cycle, gated by the
drop side's solo flag and its rename by the union being written, so the map
compare, the drop side's read and a 256-way OR stood in front of every solo
and draining flag. Commit 318d618 clears the keep side's flag with the write
instead. The run was stopped during the repair after global route.
