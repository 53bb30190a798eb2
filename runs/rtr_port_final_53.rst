rtr_port: ECO on the routed partition, table port tree, final sign-off
=====================================================================

This run takes the partition from synthesis to GDS again, on the 930.24 um by
1,489.32 um outline, after the last RTL changes (design review M10 and M11)
and with the table port tree no longer padded to the core tree (M12), and
then through the new ECO stage (M14). The flow ran with ``make
rtr_port-eco-timing rtr_port-abstract`` on 8 threads, and sign-off with
``signoff run signoff/rtr_port.toml --record`` on the ECO's database (the
``eco`` variant's results).

.. figure:: rtr_port_final_53.png
   :width: 360

   Partition after the ECO, drawn by scripts/layout_png.py from the ECO's
   6_final.odb at 2 um a pixel. SRAMs dark grey with their signal pins
   orange, flops blue, other cells green, clock cells red, ports magenta,
   TopMetal1 straps lilac.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - slow-corner WNS +0.035 ns (ideal clocks)
   * - Clock tree
     - lane tree delayed at its root from 1.516 to 3.481 ns mean arrival;
       table port tree from 1.741 to 2.041 ns only, 1.05 ns ahead of the
       core tree's 3.092 ns (``FLW-0926``, ``FLW-0927``); setup -0.035 ns at
       three grant-loop registers, hold +0.112 ns (slow)
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - ECO
     - 59 buffers beside SRAM outputs whose nets run over 150 um, 26 SRAM
       input drivers made ``sg13g2_buf_4``, 140 cells added or resized in
       all; the touched nets rerouted with 0 violations after one antenna
       round
   * - Final
     - GDS written; utilization 51.41% of the free core
       (scripts/utilization.py); 295 hold buffers, 1.10% of standard-cell
       area (scripts/hold_buffers.py)

The ECO reads the block's own extraction, on which the read-gate enable of
the earlier run (``take_body_q`` to ``u_read_gate``) had -0.607 ns where
sign-off read -1.323 ns. A first ECO with a 0.3 ns setup margin took the flow's
figure to +0.284 ns and sign-off's to +0.161 ns; after the table port change
the same margin left sign-off at -0.058 ns on that path, so the margin is now
0.5 ns.

.. list-table::
   :header-rows: 1

   * - Flow timing (flow/common/timing.tcl, nominal extraction)
     - Before the ECO
     - After the ECO
   * - Setup WNS, slow
     - +0.165 ns
     - +0.382 ns
   * - Hold WNS, slow / typical / fast
     - -0.070 ns (2 endpoints) at the worst corner
     - +0.137 / +0.158 / +0.083 ns

Sign-off
--------

The first sign-off of this partition (before the ECO's last round) passed
every check but two: electrical, on one route-table address pin
(``u_table.u_sram.u_macro/B_ADDR[0]``, 1.017 ns of slew against 0.595 ns),
driven by a ``sg13g2_buf_1`` that the ECO's own ``repair_design`` had added
for fan-out, and mutants. The ECO now makes every single- or double-strength
buffer on an SRAM input a ``sg13g2_buf_4`` after ``repair_design`` and ahead
of the setup and hold repair. Sign-off of that database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  lvs          11 of 11 items passed, 418 s
   OPEN  mutants      1 of 2 items passed, 1157 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - Setup slack, func
     - +0.234 ns
     - +0.663 ns
     - +0.896 ns
   * - Hold slack, func
     - +0.203 ns
     - +0.159 ns
     - +0.060 ns
   * - Hold slack, shift
     - +0.055 ns
     - +0.121 ns
     - +0.014 ns
   * - Mean clock arrival (sign-off, with the port's driver): clk_core, clk_cfg, rx_clk
     - 2.984, 1.874, 3.277 ns
     - 1.859, 1.130, 2.063 ns
     - 1.218, 0.703, 1.388 ns

Other figures: power 12.33 mW in the workload (6.14 mW of it clock), static IR
drop 0.036%, 0 DRC violations, 1,328,908 um of wire, coverage 99.05% of lines
and 96.96% of branches, ``lane_mbps`` 6,400.

The clk_cfg reset synchronizer is a port register that the shorter table port
tree puts 1.26 ns ahead of scan_clk's mean in shift mode (at most 1.2 ns). It
is listed under ``[[timing.offset]]`` in signoff/rtr_port.toml with that
reason.

Mutants
-------

The mutant check now runs: with no mutant on, every run passes on the RTL as
Yosys reads it (M11). Of 30 mutants drawn over all modules 22 are caught (26
needed); the control draw passes. The survivors include a lane reset
synchronizer's first stage stuck at 1, an SRAM port A enable inverted, a
settle counter and the flush synchronizer left unreset, and the clk_cfg root
mux's scan input stuck at 0. They stand in signoff/pending (rtr_*:mutants)
until the bench has tests for them.

Partition views for the top
---------------------------

``make rtr_port-abstract`` writes the LEF and one Liberty view a corner, each
in a session of its own and without the SDC's driving cells, and each
clock's insertion from its pin (rtr_port_insertion_CORNER.txt). At the slow
corner: clk_core mean 2.346 ns (2.120 to 2.770), clk_cfg 1.273 ns, rx_clk
3.298 ns.

Routed standard-cell area: 436,327 um2. At 52% of the free core the outline
would be 926.96 um by 1,484.07 um (scripts/utilization.py).
