rtr_top: clock trunks, scan, routing, ECO, GDS and the first full sign-off
=========================================================================

This run takes the top from synthesis to GDS on the 3,855.36 um by
1,826.58 um die with the partition's final views (run record
rtr_port_final_53), and runs ``signoff`` in full on it (its drc did not finish; see below). The flow ran with
``make rtr_top-final-timing`` on 4 threads, and sign-off with ``signoff run
signoff/rtr_top.toml --record`` on the ECO's database. A trial of the same
flow on earlier partition views, without scan, found the clock and
constraint problems that this run fixes (design review M12 and M13).

.. figure:: rtr_top_final_53.png
   :width: 720

   Top after the ECO, drawn by scripts/layout_png.py from the ECO's
   6_final.odb at 4 um a pixel. The four partitions along the south (dark
   grey, their pins orange), the band of the top's logic along the north,
   ``axi_regs`` at the west end, TopMetal1 straps lilac.

Clock trees
-----------

The first tree (before M12) built the partitions' clock pins into the top's
trees: the clk_core mean came to 4.58 ns at the slow corner, clk_cfg, which
started at a divider on the balanced tree, reached its sinks about 4 ns after
clk_core, and hold missed by up to 4.6 ns between them. The partition pins are
now fed by trunks of our own, the divider is clocked at the core root, and
each group is padded to the latest (``FLW-0953`` to ``FLW-0955``, slow
corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Before padding
     - After padding
   * - Top's clk_core registers
     - 3.077 ns
     - 4.283 ns
   * - Top's clk_cfg registers
     - 4.099 ns
     - 4.266 ns
   * - Partition clk_core pins with 2.346 ns of insertion
     - 3.250 to 3.641 ns
     - 4.223 to 4.265 ns
   * - Partition clk_cfg pins with 1.273 ns of insertion
     - 3.926 to 4.309 ns
     - 4.218 to 4.304 ns

The target was 4.254 ns, set by the farthest partition's clk_cfg pin.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan and placement
     - 3,014 flops swapped for scan flops; chains 12 (clk_core, 2,334 flops)
       and 13 (clk_cfg, 680 flops) stitched after global placement; scan_en
       and scan_mode buffer trees
   * - Clock tree and repair
     - trunks and padding as above; the repair after the tree ended at
       +0.088 ns of setup and left -3.238 ns of hold at
       ``u_cfg_div.u_reset_sync.meta`` SCD, a scan-data input, which global
       route's repair then met
   * - Global route and repair
     - 0 overflow (Metal3 43%, Metal5 29%); setup +0.307 ns; hold +0.100 ns
       after 225 more hold buffers
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - ECO (0.5 ns setup margin)
     - before: setup -0.113 ns (29 endpoints), hold -0.086 ns (10); 211 cells
       added or resized; after: setup +0.052 ns, hold +0.100 ns on the
       pre-route estimate, and +0.562 ns (slow) and +0.100 ns (fast) on the
       final extraction
   * - Final
     - GDS with the partitions' GDS merged; utilization 40.05% of the band
       (scripts/utilization.py); 2,304 hold buffers, 9.08% of standard-cell
       area (scripts/hold_buffers.py)

The hold buffers are close to their 10% budget. Most sit in chains of delay
cells ahead of scan-data and data pins in the band; their cause (skew between
the padded roots and the gated branches at the fast corner, and the divider's
early clock) is not yet taken apart.

Sign-off
--------

``signoff run signoff/rtr_top.toml --record`` on the ECO's database, with
the partition's views and GDS from run record rtr_port_final_53:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 43 s
   PASS  lvs          10 of 10 items passed, 565 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  bench        20 of 20 items passed, 393 s
   PASS  power, ir, grid, routing, antenna, placement, macros, sdc, exceptions, rtl, coverage
   FAIL  slack        36 of 39 items passed: hold/shift -0.166 (slow), -0.180 (typical), -0.172 ns (fast)
   FAIL  clocks       12 of 13 items passed: port_skew/shift 1.279 ns (at most 1.2) at u_regs.axi_bvalid, 82 of 791
   FAIL  electrical   13 of 19 items passed: fanout 16 (at most 8) at clkbuf_0_u_regs.count_clk[2]/X
   FAIL  structure    6 of 7 items passed: four allowed scan-port names match nothing
   FAIL  crossings    5 of 8 items passed: the resets reach the partitions' pins, which are no flip-flops
   FAIL  mutants      2 of 3 items passed: both draws pass; the pending row for mutants matched nothing here
   OPEN  constrained  17 of 19 items passed (shift mode: the partition's view has no shift arcs)
   drc          not finished: five of seven decks done with 0 items, two still running after 44 min

The run's drc had not finished when this record was written: five of the
kit's seven decks had reported 0 items, and two had run 44 minutes without a
result, so drc at the top is not judged here. Setup and hold in func pass at
every corner. structure, crossings and the
mutant row were mended in the configuration after this run (the allowed scan
ports removed, the partitions' reset pins listed under scheme ``other``, the
pending row narrowed to the partition): ``signoff run signoff/rtr_top.toml
--only crossings,structure`` then passed both. The shift-mode hold and
port-skew misses share one cause: in shift mode the clk_cfg tree is fed from
scan_clk through its root mux, not behind the divider, so it runs ahead of the
core tree, and the top has no shift-mode hold repair yet. The fan-out miss is
a root buffer that the tree builder gave one counter group's gated clock. All
three stand in signoff/pending.

Own checks on the routed levels
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/flat_timing.py, func
     - setup -0.043 ns (slow) at 2 clk_cfg-to-clk_core endpoints
       (``u_regs.ring_write_data[0]`` to ``g_dest[2].u_queue.next_offset``);
       hold +0.208 ns (slow) and +0.030 ns (fast)
   * - scripts/flat_timing.py, shift
     - hold -1.269 ns (slow) at 249 endpoints and -0.572 ns (fast) at 288:
       scan_clk reaches the partitions unbalanced with the top's trees
   * - scripts/clock_report.py, rtr_top (slow)
     - insertion 4.808 ns (limit 5.1) at
       ``u_port1/g_xp[0].u_xp.head_q[8]``; mean 4.280 ns (budget 4.6);
       rx_clk skew 0.091 ns; unscheduled clk_core skew 4.188 ns, 0.825 ns
       without the divider register (0.448 ns); worst scheduled sink
       0.178 ns from plan
   * - scripts/clock_report.py, rtr_port alone
     - mean 3.162 ns, skew 0.442 ns, insertion 3.607 ns (slow); worst
       scheduled sink 0.094 (slow), 0.061 (typical), 0.054 ns (fast) from
       plan: pass
   * - scripts/scan_shift.py, rtr_port
     - 3,569 flops, every chain returns the pattern: pass
   * - scripts/reset_xsim.py, rtr_port
     - no control output unknown from 8.3 ns after reset: pass
   * - scripts/hold_buffers.py
     - 1.10% partition, 9.08% top: pass
   * - scripts/utilization.py
     - partition 51.41% (436,327 um2), top band 40.05% (413,725 um2): pass

   * - scripts/scan_shift.py, rtr_top
     - 14 chains (partition chains 2,811, 756 and 2 flops; top chains 12 and
       13 of 2,334 and 680), every chain returns the pattern: pass
   * - scripts/reset_xsim.py, rtr_top
     - no control output unknown from 25.0 ns after reset: pass

Not run in this record: idle power (scripts/idle_power.py) at either level;
the figure in signoff/pending is from an earlier outline.

Routed standard-cell area of the top: 413,725 um2. At 52% of the free core
the die would be 3,788.20 um by 1,794.76 um (scripts/utilization.py).
