rtr_top: root gates, balanced scan_clk entry, to GDS and sign-off
=================================================================

This run takes the top from synthesis to GDS again on the views of
runs/rtr_port_final_54 (merged partition Liberty with its shift-mode arcs),
with the RTL's output and event root gates, and with the changes of issue
class 2 and 4 in the clock scripts: the scan_clk entry balanced against the
functional trees (plan, "Shift-mode clocks at the top"), a shift-mode hold
session after the tree, pads made of buffers, over-fan-out clock buffers
split, chains stitched one clock net at a time, and the divider left off the
chains. The flow ran with ``make rtr_top-final-timing`` on 4 threads (about
45 minutes), and sign-off with ``signoff run signoff/rtr_top.toml --record``
from a checkout of commit 275ead7. The top's scripts were first tried on the
earlier placement (a trial of the clock stage alone), which found the
register file's leaf gates being moved to the ``clk_cfg`` mux (0.7 ns late,
so root gates are now named), a fan-out split that reused a name, and the
divider's chain hop (3.5 ns of hold delay).

.. figure:: rtr_top_final_54.png
   :width: 640

   Top after the ECO, drawn by scripts/layout_png.py at 6 um a pixel:
   the band along the north with the output paths above each partition.

Clock stage (slow corner, flow's session)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Before padding
     - After padding
   * - top ``clk_core`` / ``clk_cfg`` registers
     - 2.72 / 3.33 ns
     - 3.98 / 3.99 ns
   * - partition ``clk_core`` pins with their insertion
     - 3.53 to 3.92 ns
     - 4.02 to 4.08 ns
   * - partition ``clk_cfg`` pins with their insertion
     - 3.71 to 4.09 ns (latest)
     - 4.04 to 4.09 ns

Scan_clk entry, shift arrival less functional arrival (``FLW-0965/0967``):

.. list-table::
   :header-rows: 1

   * - Group
     - Before padding, slow
     - After, slow
     - After, fast
   * - core root mux
     - 0.98 ns
     - 1.78 ns
     - 1.05 ns
   * - ``clk_cfg`` mux
     - 0.19 ns
     - 1.77 ns
     - 0.33 ns (a two-corner session gives the divided clock the slow
       latency at the fast corner, so this figure is not reliable)
   * - partitions' ``scan_clk`` pins
     - 1.82 to 2.25 ns
     - 1.74 to 1.77 ns
     - 1.21 to 1.25 ns

The shift-mode hold session then found -0.036 ns and left +0.042 ns. 46
clock buffers of the tree builder were split for fan-out. The ECO took setup
from -0.110 to +0.301 ns and hold from -0.066 to +0.101 ns on the flow's
extraction.

Sign-off
--------

.. code-block:: text

   PASS  drc, lvs, gatesim (24 of 24), bench, mutants (both draws), coverage, equiv, structure, crossings, ir, grid, power, routing, antenna, sdc, exceptions, corners, goals
   OPEN  slack        35 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.020429 ns, u_cfg_alive.q$_DFF_PN0_/Q to g_dest[0].u_dest_gate.u_cell/GATE; 2 endpoints
           fail hold/shift/slow_1p08V_125C: -0.127 ns, u_port1/stat_event[2] to u_event_capture.gather[10]$_DFF_PN0_/D; 5 endpoints
           fail hold/shift/typ_1p20V_25C: -0.01851 ns; 3 endpoints
           fail hold/shift/fast_1p32V_m40C: -0.040869 ns, u_port2/xp_last[2] to g_dest[2].u_merge.last_delay[0]$_DFF_PN0_/D; 3 endpoints
   OPEN  clocks       12 of 13 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.66935 ns (at most 0.5), g_dest[1].u_stage.mem_valid at 4.501, mean 3.832; 20 of 710
   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: g_dest[2].u_queue._1239_/X 302 fF (at most 300)
   OPEN  constrained  15 of 19 items passed (each mode sees the other mode's clock pins of the partition's view)
   FAIL  drc          a stale pending row (drc itself passes: 0 items); the row is removed
   FAIL  levels       build/signoff/rtr_port/report.json says FAIL
   SIGNOFF FAIL rtr_top (not signed off): 24 passed; failed: drc, levels; open: slack, clocks, electrical, constrained

drc ran without the kit's extra decks (signoff/rtr_top.toml, with the
reason): on the previous top's GDS its maximal set took 98 minutes for 0
items and its latch-up set had not finished after two hours.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func
     - -0.020 ns
     - +1.972 ns
     - +2.814 ns
   * - Hold slack, func
     - +0.303 ns
     - +0.217 ns
     - +0.093 ns
   * - Hold slack, shift
     - -0.127 ns
     - -0.019 ns
     - -0.041 ns

Power 58.99 mW in the workload, of it 5.00 mW the top's clock; static IR drop
0.357%; 2,247,688 um of wire.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/rtr_top_final_53
     - This run
   * - Shift hold, top sign-off (worst corner)
     - -0.180 ns, 6 to 23 endpoints
     - -0.127 ns, 3 to 5 endpoints
   * - Shift port skew
     - 1.279 ns (at most 1.2)
     - passes
   * - Flat shift hold (scripts/flat_timing.py)
     - -1.269 ns, 249 endpoints
     - -0.081 ns (fast), 16 endpoints
   * - Flat func setup
     - -0.043 ns (kit's later Liberty in the flat session)
     - -0.020 ns, the same as sign-off
   * - Hold buffers (scripts/hold_buffers.py)
     - 9.08% of cell area, 2,304 cells; 7,120 um2 ahead of scan inputs
     - 4.38%, 1,071 cells; 180 um2 ahead of scan inputs
   * - Clock fan-out over 8
     - 16 at one buffer
     - none
   * - Idle power, top with partitions (scripts/idle_power.py)
     - 37.3%
     - 21.1% (top's own cells 17.9%)
   * - clk_core insertion / mean (scripts/clock_report.py)
     - 4.808 / 4.280 ns
     - 4.806 / 4.078 ns
   * - Unscheduled clk_core skew, flat (slow)
     - 0.825 ns (divider left out by hand)
     - 1.234 ns (divider on its own line)
   * - rx_clk skew / scheduled sinks from plan
     - 0.091 / 0.178 ns
     - 0.614 / 0.182 ns

Own scripts on this database: scan shift passes on all 14 chains (the
divider is the one flop left off them, by the flow); the four-state reset
simulation passes; utilization 38.57% of the band.

What is left, and why
---------------------

* The skew figures rose: inside each partition the tree builder's latency
  balancing puts the registers beside the root gates up to 0.63 ns after the
  mean, and the top's output trees, which now start at the core root mux,
  reach their port registers 0.67 ns after the mean. The next step is to
  balance the free groups ourselves with delay cells at their roots, in place
  of the tree builder's chains of ``buf_16``, which also run in idle.
* The setup miss is the root gate's enable at the top (design review G1): the
  gate's clock pin sees the root's early edge.
* The shift hold misses come from partition output pins that the shift arcs
  of the partition's view now time; the ECO repairs in func mode only.
