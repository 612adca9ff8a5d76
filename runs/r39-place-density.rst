r39: place density 0.56, judged at global route
===============================================

r38's synthesis and floorplan, copied into a second checkout with
``PLACE_DENSITY`` 0.56 instead of 0.62, then ``make groute NUM_CORES=6``.
The idea was to spread the lanes' logic away from the channel ends.

.. code-block:: text

   clock tree             +1.8 ps setup after repair, 932 hold buffers
   overflowing edges      3,511 at the 5th iteration, 1,848 at the 10th
                          (r38: 2,125 and 737)

The spread seam moved the overflow into the middle of the west half as
well. The run was stopped at the 10th iteration.
