r09: memory leaf buffers and scan input buffers
===============================================

This run rebuilt the tree of r08 on the same placement, with a BUFx12 leaf
beside each memory's clock pins and a BUFx2 on each scan input. Both fixes
took: the hold miss at the region-list SRAMs' write data and the stuck scan
input left the top of the list, and repair started from half the worst slack
of r08:

.. code-block:: text

   memory leaf buffers: 20
   [INFO RSZ-0046] Found 12239 endpoints with hold violations.
        0 | 0 |    0 | 0 | +0.0% | -80.581 | -59684.191 | u_lane0.u_stats.u_ram_a.u_macro/wdata_in[28]
     3880 | 1 | 6514 | 0 | +1.8% | -59.150 | -10267.385 | u_lane0.u_stats.u_ram_a.u_macro/wdata_in[28]

We stopped it after 3,880 rounds and 6,514 buffers, since the total fell by
less than 1% in the last 250 rounds and the worst endpoint had not moved in
3,600.

Diagnosis
---------

The number of failing endpoints did not change with the fix (12,203 in r08,
12,239 here), while the total halved. At a margin of 20 ps the mean miss is
4.9 ps, so most of these endpoints have a true hold slack between 0 and
20 ps, and each costs repair a buffer. The repair was heading for 12,000
buffers, four times what the memories alone should need.

.. list-table::
   :header-rows: 1

   * - run
     - worst hold (ps)
     - total hold (ps)
     - failing endpoints
     - worst endpoint
   * - r08, before repair
     - -150.3
     - -86,163
     - 12,203
     - ``u_region_list.u_bank1_high.u_macro/wd_in[13]``
   * - r09, before repair
     - -80.6
     - -59,684
     - 12,239
     - ``u_lane0.u_stats.u_ram_a.u_macro/wdata_in[28]``
   * - r09, stopped
     - -59.2
     - -10,267
     - not read
     - ``u_lane0.u_stats.u_ram_a.u_macro/wdata_in[28]``

Fix
---

The hold margin of the flow goes from 20 to 6 ps, the loss that flat timing
showed inside a block against the block alone. The sign-off constraints
already carry 8 ps of hold uncertainty.

Open: the register file's ``wdata_in[28]`` in lane 0 stayed at -59.2 ps
through 3,600 rounds. Why repair does not delay it was not found in this run.
