rtr_port: placement on the 930 um outline
=========================================

This run places the port partition on the outline that the plan grew for 52%
utilization, with the same turned-SRAM floorplan, and routes it globally and
one facing pair in detail. It was made with ``make rtr_port-place`` and
``make rtr_port-trial-route`` on 8 threads, with the functional-mode SDC.

.. figure:: rtr_port_placement_52.png
   :width: 360

   Placed partition, drawn by scripts/layout_png.py from 3_place.odb at
   1.5 um a pixel. SRAMs dark grey with their signal pins orange, scan flops
   blue, other cells green, clock gates and root multiplexers red, ports
   magenta, blockages light blue and TopMetal1 straps lilac.

Floorplan
---------

The die is 930.24 um by 1,489.32 um (1,938 tracks of 0.48 um by 394 rows of
3.78 um), and the core runs from (4.80, 3.78) to (925.44, 1,485.54). Both
channels are 175.99 um wide and the pairs stand 20.47 um apart.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``g_xp[0].u_xp.u_sram.u_macro``
     - R90
     - 4.80, 782.46
     - east, channel A
   * - ``g_xp[1].u_xp.u_sram.u_macro``
     - MXR90
     - 317.76, 782.46
     - west, channel A
   * - ``g_xp[2].u_xp.u_sram.u_macro``
     - R90
     - 475.20, 782.46
     - east, channel B
   * - ``g_xp[3].u_xp.u_sram.u_macro``
     - MXR90
     - 788.16, 782.46
     - west, channel B
   * - ``u_table.u_sram.u_macro``
     - MX
     - 522.72, 3.78
     - north, ingress logic

Each crosspoint's read port sits above its own half of its pair's channel.
The shared north pins now sit at the inner ends of the channels: the core's
(``clk_core``, ``rst_core_n``, ``tbl_live``, ``tbl_valid``, ``stat_event``)
over channel A, and the table port's (``clk_cfg``, ``rst_cfg_n``,
``tbl_wr_*``) over channel B, which leads down to the route table. No cell may
stand in the gap between the pairs.

Why the shared pins left the gap
--------------------------------

The global router gives Metal5, the only layer over a turned SRAM that runs
east to west, no capacity in one 7.2 um column of each SRAM. The column lies
over the SRAM's Metal4 obstruction band (47.3 um to 53.2 um from the master's
pin edge) and stays blocked with the supply straps taken out, so it comes from
the SRAM's abstract. A signal wire
from a channel to the gap can therefore not cross the middle SRAMs, and the
router has to lead it round the south end of the row.

With the shared pins over a blocked gap, their port buffers were legalized
into the channels, across an SRAM from their pins. Four free rows at the top
of a wider gap took the buffers, but the placer also pulled the
``stat_event`` registers into that pocket, and their clock, reset and scan
wires crossed the SRAMs again after the tree. Over the channels, each shared
pin's net runs straight down its channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed trial overflow
     - Overflow after the tree
   * - Pins over a 20 um gap, gap blocked
     - 11
     -
   * - Pins over a 40 um gap, four free rows at its top
     - 0
     - 4 after 30 rounds, and the reroute after repair stopped (GRT-0232)
   * - Pins over the channels, gap blocked
     - 0
     - 0 after 51 rounds

The scan chain in the row now goes up the western half of each channel and
down its eastern half, channel A first, so it passes from one channel to the
other south of the row instead of across the top.

Repair may now swap a cell for a wider one (``MATCH_CELL_FOOTPRINT=0`` on
make's command line, since the kit's config sets it after the block's). The
kit's same-width rule had left the grant loop's buffer trees at
``sg13g2_buf_1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (810 um)
     - This run
   * - Standard cells after placement
     - 21,326
     - 21,327
   * - Standard-cell area after placement
     - 374,784 um2
     - 374,826 um2
   * - Free core outside macros and halos
     - 513,400 um2
     - 848,763 um2
   * - Utilization after placement
     - 73.0%
     - 44.2%
   * - Utilization after the tree
     - 81%
     - 49.6% (420,660 um2)
   * - Setup WNS / TNS, slow corner, ideal clocks
     - -0.223 / -0.223 ns
     - +0.018 / 0 ns
   * - Global route overflow of the placed trial
     - 787
     - 0
   * - Violations of the detailed sample (one facing pair, 643 nets)
     - 0
     - 0

Utilization is from scripts/utilization.py. At the placed and tree stages it
stays under the 52% of the plan; the plan's 52% counts the final cell area.

.. code-block:: text

   FIGURE rtr_port_cell_area_um2 374826.0
   FIGURE rtr_port_free_core_um2 848762.6
   FIGURE rtr_port_utilization_pct 44.16
   setup_worst_slack_ns 0.018
   g_xp[2].u_xp.xp_req$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.71    7.70    0.02 (MET)
   xp_data3[6] (output)                    2.58    2.53    0.05 (MET)
   g_xp[1].u_xp.head_q[0]$_DFFE_PN1P_/D (sg13g2_sdfrbpq_1)    7.71    7.63    0.08 (MET)
   Total           677529        166269           24.54%             0 /  0 /  0
   sample_nets 643
   sample_unrouted_nets 0

The worst paths are still the grant loop, from ``xp_gnt[D]`` (5.3 ns input
budget) through the take decision and its fan-out to ``xp_req`` and the
one-hot ``head_q`` registers of crosspoint D. The placed trial needed 30 of
the global router's extra rounds to reach zero overflow.

Not checked
-----------

Hold, the clock tree and the shift mode are not timed at placement. The
detailed sample covers channel A only.
