r15: macros on the north and south edges, judged at global route
================================================================

The revised floorplan (plan, section Floorplan) puts every memory against the
north or the south edge: each lane's four register files as one group of two
facing pairs (lanes 0 and 1 north, lanes 3 and 2 south, from the west), the
region-list SRAMs as two facing pairs in the north-east, and the interior free
of macros. ``make groute NUM_CORES=8`` ran it from synthesis of the frozen RTL
to global route with the flow's repair after it, in 31 minutes. The pins,
soft blockages over the pin channels, the port-register placement and the
report ahead of repair (``flow/pre_global_route.tcl``) came with it. The grid
was still the r13 one with memory straps added (M7 pairs every 2.688 um),
which does not change routing resources below M7 much.

What the tool printed
---------------------

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 112.8593
   [INFO GPL-0042] Number of overflowed tiles: 1083 (0.65%)
   [INFO RSZ-0032] Inserted 6457 hold buffers.            (clock tree)
   setup_wns_ps -61.6                                     (global route, before repair)
   setup_tns_ps -2807.2
   hold_wns_ps -17.5
   hold_tns_ps -421.9
   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0046] Found 417 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 356 hold buffers.
   [INFO FLW-0009] Clock core_clk slack 5.244
   nets_detoured_over_100um 644

Against r12
-----------

Both are the same measures on the same RTL: timing at SS with global-route
parasitics before any repair (for r12 from the scratch session of its
record), the nets more than 100 um longer than their half perimeter by
``flow/detours.py``, and the router's overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (columns)
     - r15 (edges)
   * - Setup WNS / TNS before repair
     - -1,170 ps / -252 ns
     - -61.6 ps / -2.8 ns
   * - Hold WNS before repair
     - -168.8 ps
     - -17.5 ps
   * - Nets detoured by more than 100 um
     - 2,000
     - 644
   * - Placer's routability overflow
     - 198.2 on 1.81% of tiles
     - 112.9 on 0.65% of tiles
   * - Global route extra iterations to zero overflow
     - 30
     - 24
   * - Overflow after global route, every layer
     - 0
     - 0
   * - Slew repair after global route
     - 713 nets, 17 minutes
     - 35 nets, 38 s
   * - Setup after repair
     - -250.5 ps after 40 minutes
     - +5.2 ps
   * - Hold buffers, tree / after global route
     - 7,462 / stopped
     - 6,457 / 356
   * - Global-route stage
     - 101 minutes, stopped
     - 11 minutes

Usage after global routing was 42.8% on M2, 37.4% on M3, 31.2% on M4, 21.5%
on M5, 19.5% on M6 and 5.8% on M7. The floorplan beats r12 on every figure,
so it goes on to detailed routing. The longest detours left (up to 227 um)
are nets near the middle of the block, not round macros.

Not judged here
---------------

The RTL was the frozen one, without the port registers, so the port-register
placement found no register at 249 ports. The grid's drop was estimated in a
scratch session only (plan, section Feed points). No detailed route was run
on this database.
