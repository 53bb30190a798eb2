Full run 64: the shift-mode hold margins from a clean checkout
==============================================================

.. image:: full_64_top.png

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**fa42c59**, in a folder of its own, with an empty HOME and an empty build
folder, 22:57:41 to 01:53:23 UTC (2 h 56 min, exit status 2). Both levels were
laid out from their sources. The run tested one change against release 1.1:

- the partition's shift-mode hold repair back at a margin of 0.08 ns for every
  endpoint, with its 20 ``rx_sym`` inputs alone repaired against a minimum
  input delay of 0.18 ns in place of the constraints' 0.3 ns
  (``ECO_HOLD_INPUT_DELAY``, flow/rtr_port/eco_hold.tcl);
- the top's shift-mode hold margin at 0.13 ns in place of 0.08 ns.

Stages (seconds): partition synthesis 13, floorplan 6, global placement 43,
placement 22, clock tree 193, routing 744, final 57, ECO 1,382, views 820; top
synthesis 17, floorplan 13, placement 162, clock tree 384, routing 1,098,
final 83, ECO 2,867.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rtr_top (not signed off): 25 passed; failed: routing, lvs, parasitics; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   FAIL  parasitics   fail slow_1p08V_125C: 1 of 20295 loaded nets have no or partial parasitics (unrouted or open?): balance_gate_net8251
   FAIL  routing      fail opens: 1 of 20307 signal nets open: balance_gate_net8251 (balance_gate_cell8546/X on Metal1 at 1941.315 1732.230 um does not reach g_dest[3].u_dest_gate.u_cell/CLK)
   FAIL  lvs          fail opens: 1 opens: balance_gate_net8251 is in 2 pieces, the smallest with g_dest[3].u_dest_gate.u_cell/CLK (1933.68, 1733.13)

The top's slack and clocks pass at every mode and corner: setup func slow
+0.549 ns, hold func fast +0.121 ns, hold shift fast +0.116 ns, clock slew
91.5 ps (typical).

Partition: utilization and the rx_sym inputs
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (shift margin 0.15 ns everywhere)
     - Run 64
   * - Shift-mode hold cells added by the ECO
     - (930 hold cells in all)
     - 21
   * - Hold cells in all, area share (scripts/hold_buffers.py)
     - 930, 3.47%
     - 356, 1.35%
   * - Standard-cell area
     - 438,009 um2
     - 428,636 um2
   * - Utilization (scripts/utilization.py)
     - **53.13%**
     - 51.99%
   * - Sign-off hold, shift, slow
     - +0.002 ns at ``rx_sym[14]``
     - +0.063 ns at ``rx_sym[10]``
   * - Sign-off hold, shift, typical / fast
     - +0.095 / +0.115 ns
     - +0.137 / +0.081 ns
   * - Sign-off output setup, func, slow
     - +0.103 ns
     - +0.109 ns at ``xp_last[2]``

.. code-block:: text

   eco_shift: input hold budget: 20 ports by rx_sym* at a minimum input delay of 0.18 ns from g_xp[0].u_xp.head_q[5]$_DFFE_PN0P_/CLK
   eco_shift: before  hold_worst_ns 0.036 hold_violations 0 setup_worst_ns 17.108
   eco_shift: cells added or resized: 21
   eco_shift: after   hold_worst_ns 0.080 hold_violations 0 setup_worst_ns 17.108

Sign-off read ``rx_sym[10]`` 0.14 ns below the ECO's session (0.20 ns of margin
in the session, +0.063 ns in sign-off), inside the 0.11 to 0.17 ns seen
before. The partition's utilization is back inside its band, and its only
open item is its mutants.

In a scratch session on release 1.1's partition the reference pin that the
constraints' ``at_mean_arrival`` chose was the same with the slow corner, the
fast corner or both loaded (``g_xp[0].u_xp.head_q[5]``), and the input path
read +0.17 ns on the flow's extraction at the slow corner either way; sign-off
chose ``g_xp[1].u_xp.desc_addr[0][6]`` and read +0.002 ns. The difference is
in the extraction and the reference register, not in the corners loaded.

Top: an open clock net
----------------------

``balance_gate_net8251`` joins ``balance_gate_cell8546``, the delay cell that
the ECO's tree step put in front of ``g_dest[3].u_dest_gate``'s clock pin, to
that pin. In the routed database it had no guide and no wire. The tree step
ran before ``global_route -start_incremental``; the incremental global route
takes only nets that a change after its start touched, and legalisation left
this cell where it was inserted, so nothing touched its net again. The other
three root gates' delay cells were moved by legalisation and were routed.

Fix (commit 52634e6): eco.tcl starts the incremental global route ahead of
every clock-tree edit, and eco_route.tcl stops the stage (FLW-986, FLW-987) on
any net it routes again that has no guide after the global route or no wire
after the detailed route. A scratch session on this run's routed top, with
the net made again after the start, routed it (5 guides, a wire); with the
first form of the fix (the net's pin connected again inside the incremental
route) the new check stopped the session with FLW-986, as it should.

The top's ECO stage was then run again at commit 52634e6 on this run's layout
(a clone of main with this run's build folder copied in, so that by the
stages' content stamps only the top's ECO ran, 3,462 s at 4 threads), and the
top's sign-off checked routing, parasitics, slack and clocks on it
(``signoff run signoff/rtr_top.toml -j 4 --only
routing,parasitics,slack,clocks``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 76 s
   PASS  slack        39 of 39 items passed, 76 s
   PASS  routing      6 of 6 items passed, 84 s
   PASS  clocks       13 of 13 items passed, 126 s

Top: flat clock skew
--------------------

scripts/clock_report.py failed on the flat design at the slow corner:

.. code-block:: text

   FAIL: slow: clk_core skew 0.642 ns among unscheduled sinks is over 0.6 ns
   FAIL: slow: u_port0/g_xp[1].u_xp.head_q[12]$_DFFE_PN0P_/CLK arrives +0.500 ns from the mean, planned +0.350 ns
   (and three more head_q sinks of u_port0, up to +0.510 ns)

Earliest sink 3.773 ns in u_port1, latest 4.415 ns in u_port0; the
partition's own spread is 0.557 ns. The ECO's tree step sets each partition's
pads (``clock_pad_cell*`` in front of its clock pin's tap) one partition and
one pad at a time, nearest the latest partition:

.. code-block:: text

   eco: top tree: partitions' sinks at 3.875, 3.974, 3.976, 3.907 ns, mean 3.933 ns
   eco: top tree: clock_pad_cell7390 sg13g2_buf_4 -> sg13g2_dlygate4sd1_1, u_port0's sinks +0.074 ns from the latest

u_port0 has one pad, and its only step that helps, a delay cell, overshot
from 0.101 ns early to 0.074 ns late.

Fix (commit 70c9c43): each partition's pads are timed in every combination
of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``sg13g2_dlygate4sd1_1``, with none,
one or two further ``sg13g2_buf_4`` pads in front of its tap, and one
candidate per partition is taken so that the four together span the least
time (5 ps counted for each pad changed or added). In a scratch session on
this run's routed top (the tree step alone, slow corner, the final stage's
extraction):

.. code-block:: text

   eco: top tree: partitions' sinks at 3.875, 3.974, 3.976, 3.907 ns, mean 3.933 ns
   eco: top tree: partitions' sinks to span 0.002 ns, from 0.101 ns
   eco: top tree: u_port0's sinks at 3.870 ns (planned 3.875 ns)
   eco: top tree: u_port1's sinks at 3.870 ns (planned 3.873 ns)
   eco: top tree: u_port2's sinks at 3.872 ns (planned 3.875 ns)
   eco: top tree: u_port3's sinks at 3.873 ns (planned 3.875 ns)

Six pads of u_port1, u_port2 and u_port3 became ``sg13g2_buf_8``; no pad was
added.

Top: flat shift-mode hold
-------------------------

.. code-block:: text

   FIGURE hold_wns_shift_fast_ns -0.0642
   FIGURE hold_violations_shift_fast 23
   shift_fast hold -0.0642 u_port2/g_xp[2].u_xp.header_word_q[23]$_DFF_PN0_/Q to g_dest[2].u_merge.out_data[23]$_DFF_P_/D

The top's own sign-off reads every shift-mode hold check at +0.116 ns or
more, and its ECO repaired them to 0.13 ns, so the raised margin did not reach
these paths. Cause: the partition's timing view carries one arc from
``scan_clk`` to each output, and it is the latest path. At the fast corner,
in a session of the partition alone (its own extraction, shift mode, source
latency 0):

.. list-table::
   :header-rows: 1

   * - ``scan_clk`` to ``xp_data2[23]``
     - Startpoint
     - Arrival
   * - earliest path (hold)
     - ``g_xp[2].u_xp.header_word_q[23]``
     - 1.659 ns
   * - latest path (setup)
     - ``g_xp[2].u_xp.header_sel_q``
     - 2.080 ns
   * - the view's arc (rtr_port_shift_fast.lib), 2 to 65 fF
     - 
     - 1.921 to 2.038 ns

So the top's hold analysis on the view sees these outputs change up to about
0.4 ns later than they do, and flat timing misses hold by 0.064 ns where the
top passes. Release 1.1's miss (-0.0014 ns, ``u_port2``'s
``g_xp[1].u_xp.header_word_q[28]`` to ``g_dest[1].u_merge.out_data[28]``) is a
path of the same kind; its view's arcs were not measured. The fix is to
give the view its earliest clock-to-output where the top checks hold (the
fast corner's view); it changes the partition's views and so both levels'
layouts, and is not made in this run. The top's margin of 0.13 ns (commit
fa42c59) stays; it removed nothing here.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
   * - flat_timing.py
     - **FAIL**
     - func setup +0.441 ns (slow), func hold +0.079 ns (fast), shift setup
       +15.10 ns (slow), shift hold +0.007 ns (slow), **-0.064 ns at 23
       endpoints (fast)**; and the open net without parasitics
   * - clock_report.py, rtr_top (flat)
     - **FAIL**
     - unscheduled skew **0.642** / 0.429 / 0.294 ns; insertion 4.627 ns;
       scheduled sinks from plan **0.160** / 0.087 / 0.074 ns; and the open net
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.557 / 0.359 / 0.244 ns; insertion 3.921 ns; scheduled sinks
       0.103 / 0.056 / 0.044 ns; rx_clk skew 0.191 / 0.110 / 0.084 ns
   * - hold_buffers.py
     - PASS
     - partition 356 cells, 1.35%; top 813 cells, 3.47%
   * - utilization.py
     - PASS
     - partition 51.99%; top 33.76% of the band
   * - scan_shift.py, reset_xsim.py
     - PASS
     - 3 and 14 chains shift; no unknown control output after reset
   * - idle_power.py
     - PASS
     - partition 2.009 of 12.580 mW (15.97%); top with its partitions 9.716
       of 61.320 mW (15.8%)
