rtr_port: root clock gates, to GDS and sign-off
===============================================

This run takes the partition from synthesis to GDS again after the root
clock gates (plan, "Power and clock gating"; design review G1 to G7): the RTL
of commit 68ac594 with ``u_core_gate`` and ``u_lane_gate``, the tree rooted
at each gate, and the ECO stage. The flow ran with ``make
rtr_port-eco-timing rtr_port-abstract`` on 8 threads. Four starts of the
clock stage and three of the ECO were needed; each row below names what the
earlier one showed.

.. figure:: rtr_port_final_54.png
   :width: 360

   Partition after the ECO, drawn by scripts/layout_png.py from the ECO's
   6_final.odb at 2 um a pixel. SRAMs dark grey with their signal pins
   orange, flops blue, other cells green, clock cells red, ports magenta,
   TopMetal1 straps lilac.

Clock stage
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - What it showed (flow's session, slow corner)
     - Change for the next
   * - 1: gate beside its mux, 100 um between the tree's buffers
     - ``clk_core`` mean 3.994 ns, against 3.092 ns before the gates
       (runs/rtr_port_final_53); the mux stood at (301, 393) um, south of
       the gated sinks' centre
     - the mux joins its one gate among the gate's sinks; buffers 200 um
       apart
   * - 2
     - mean 3.861 ns; the gate (``sg13g2_slgcp_1``) took 0.59 ns to drive the
       tree builder's first buffer
     - a ``buf_16`` beside each root gate takes the root wire
   * - 3
     - mean 3.490 ns; six clock nets over the kit's fan-out limit of 8 (up
       to 58 loads on the tree builder's delay-buffer nets)
     - fan-out split in the clock stage (flow/common/clock_tree.tcl)
   * - 4 (this run)
     - mean 3.490 ns; 25 nets split; no net over 8

ECO
---

.. list-table::
   :header-rows: 1

   * - ECO
     - What it showed
     - Change for the next
   * - 1
     - sign-off's output setup missed by 0.20 ns at 7 ``xp_data3`` pins:
       a ``sg13g2_buf_1`` fan-out buffer drove 8 loads at 0.65 ns; the ECO's
       two-corner session read the port budget 0.5 ns kinder than the
       single-corner timing and left it
     - fan-out buffers with four loads or more become ``buf_4``
   * - 2
     - sign-off electrical: 411 fF on the drivers of the larger buffers
     - the same, ahead of ``repair_design``
   * - 3
     - ``repair_design`` took those nets apart and buffered them with
       ``buf_1`` again: ``xp_data3[3]`` -0.28 ns in the flow's timing
     - the same after ``repair_design``, and ``repair_design`` again

Sign-off
--------

``signoff run signoff/rtr_port.toml --record`` on the third ECO's database,
from a checkout of commit 275ead7 (the bench's link-rise check no longer
counts a reset's step from X at time 0 as a release; before it, gatesim
failed every run at 0 ns from the netlist's random start):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  gatesim, bench, coverage, equiv, lvs, drc, routing, antenna, grid, ir, power, crossings, structure, constrained, sdc
   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst place9513/A 2.777 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _20249_/Y 420.1 fF (at most 300), hold11963/X 341.3 fF
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.62633 ns (at most 0.5), u_credit.rx_link$_DFF_PN0_/CLK at 3.963, mean 3.336
           fail slew/func/typ_1p20V_25C: 173.8 ps (at most 150), u_ingress.stat_event[7]$_DFF_PN0_/CLK
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL rtr_port (not signed off): 26 passed; failed: clocks, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - Setup slack, func
     - +0.160 ns
     - +0.663 ns
     - +0.869 ns
   * - Hold slack, func
     - +0.137 ns
     - +0.126 ns
     - +0.059 ns
   * - Hold slack, shift
     - +0.068 ns
     - +0.094 ns
     - +0.039 ns

Other sign-off figures: workload power 12.31 mW (6.05 mW of it clock), static
IR drop 0.055%, 0 DRC violations, 1,402,437 um of wire, ``lane_mbps`` 6,400.

Causes of what fails:

* electrical: the third ECO made 2,284 fan-out buffers ``buf_4`` and ran
  ``repair_design`` again, but the ECO's session still held the pre-ECO
  extraction for the nets it changed, so it saw no load over the limit; the
  kit's extraction then read 420 fF on one driver and 2.78 ns of slew on six
  pins.
* clocks: the tree builder balances the registers beside each root gate
  against the gated branches by latency, with chains of ``buf_16`` (75 delay
  buffers on ``clk_core``, 26 on ``rx_clk``). They overshoot: ``u_credit``'s
  registers, beside ``u_core_gate``, arrive up to 0.63 ns after the mean.
  One leaf of ``u_ingress`` has 174 ps of slew at the typical corner.

Own scripts on this database
----------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/clock_report.py --level rtr_port
     - FAIL: unscheduled ``clk_core`` skew 0.957 ns (slow; 0.621 typical),
       over 0.6; ``rx_clk`` skew 0.614 ns (slow), over 0.5; mean 3.495 ns,
       insertion 4.163 ns at ``u_credit.wait_q[0]``; scheduled sinks within
       0.121 ns (slow), 0.054 (typical), 0.038 (fast) of plan
   * - scripts/idle_power.py --level rtr_port
     - FAIL: 3.163 mW idle against 14.540 mW workload, 21.8% (at most 16%);
       32.8% before the gates
   * - scripts/hold_buffers.py
     - 464 hold buffers, 1.68% of standard-cell area
   * - scripts/utilization.py
     - 53.26% (452,034 um2 of cells); at 52% the outline would be
       937.16 x 1,500.40 um, outside the locked outline goal
