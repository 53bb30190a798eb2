rtr_top: placement on the wider die
===================================

This run places the top on the die that the plan widened for the partition's
930.24 um by 1,489.32 um outline. It was made with ``make NUM_CORES=6
rtr_top-port-early rtr_top-place rtr_top-timing`` on commit "Top grid:
TopMetal1 straps twelve to a partition pitch". The partition is read through
the early abstract that ``rtr_top-port-early`` writes from the partition placed
in the top's own build folder, so every figure that crosses a partition edge is
an estimate.

.. figure:: rtr_top_placement_52.png

   Placed top, drawn by scripts/layout_png.py from 3_place.odb at 4 um a
   pixel. Partitions grey with their signal pins orange, flops blue, other
   cells green, ports magenta, TopMetal1 straps lilac.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 3,855.36 um by 1,826.58 um
   * - Core
     - (29.76, 30.24) to (3,825.60, 1,799.28)
   * - Partitions
     - x = 29.76, 984.96, 1,940.16 and 2,895.36, all at y = 37.80
   * - Band
     - 272.16 um, above y = 1,527.12

The first floorplan on this die stopped in the grid (PDN-0179): the regular
TopMetal1 straps, at a 75.6 um pitch, fell on the middle and east channels'
own VDD and VSS pair, and pdngen dropped the pair's other net there, leaving
the channels' rows on one supply. The regular straps now come twelve to a
partition pitch (79.6 um) and each channel lies midway between two of them.

Results
-------

.. code-block:: text

   [INFO FLW-0005] floorplan: band 272.16 um tall above y = 1527.12
   Design area 5812044 um^2 87% utilization.
   setup_worst_slack_ns 0.459
   g_dest[0].u_queue.next_offset[20]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    7.87    7.41    0.46 (MET)

The design area counts the four partitions (5,541,720 um2), so the top's own
standard cells take about 270,300 um2. Worst placed setup slack at the slow
corner with ideal clocks is +0.459 ns, in the queue address generator of
destination 0; the first placement's +0.282 ns was in the grant loop.

Not checked
-----------

Hold, the clock tree and routing of the top are not run on this die. The top
was not taken further in this run, because its clock tree must be built
against the routed partition's views.
