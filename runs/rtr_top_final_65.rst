rtr_top: the partitions' pads together, and the hold views
==========================================================

.. image:: rtr_top_final_65.png

The top's ECO stage run again at commit **f22fa4e** on the layout of
runs/full_64 (commit fa42c59), in a clone of main into which that run's top
build folder was copied. The partition is run 64's, with its views written
again for the slow and fast corners by the new abstract sessions, which add
the tables of earliest and latest clock-to-output, and its hold views made by
scripts/hold_view.py from them; its merged views and LEF came out equal to run
64's by content, so by the stages' content stamps only the top's ECO ran
(4 threads). Then the top's sign-off for routing, parasitics, slack and clocks
(``signoff run signoff/rtr_top.toml -j 4 --only
routing,parasitics,slack,clocks``), and scripts/flat_timing.py and
scripts/clock_report.py on its netlist and parasitics with run 64's partition
(4 threads). This is not a full run, and not a release.

Against run 64's top, the ECO brings three changes:

- the incremental global route starts ahead of the tree edits, and the stage
  stops on a net left without guide or wire (commit 52634e6);
- the partitions' pads are chosen together (commit 70c9c43);
- the top's hold repair reads the partition's hold views (commit f22fa4e).

The tree step on this layout:

.. code-block:: text

   eco: top tree: partitions' sinks at 3.875, 3.974, 3.976, 3.907 ns, mean 3.933 ns
   eco: top tree: partitions' sinks to span 0.002 ns, from 0.101 ns
   eco: top tree: u_port0's sinks at 3.870 ns (planned 3.875 ns)
   eco: top tree: u_port1's sinks at 3.870 ns (planned 3.873 ns)
   eco: top tree: u_port2's sinks at 3.872 ns (planned 3.875 ns)
   eco: top tree: u_port3's sinks at 3.873 ns (planned 3.875 ns)

and the shift-mode hold repair on the hold views:

.. code-block:: text

   eco_shift: before  hold_worst_ns 0.029 hold_violations 0 setup_worst_ns 0.971
   eco_shift: cells added or resized: 65
   eco_shift: after   hold_worst_ns 0.131 hold_violations 0 setup_worst_ns 0.971

Sign-off (the four checks run):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  slack        39 of 39 items passed, 131 s
   PASS  clocks       13 of 13 items passed, 176 s

.. list-table:: Run 64's top against this ECO
   :header-rows: 1

   * - Figure
     - Run 64
     - Run 65
   * - Sign-off routing, parasitics
     - **one open net**
     - pass
   * - Sign-off setup, func, slow
     - +0.549 ns
     - +0.303 ns
   * - Sign-off hold, func, fast
     - +0.121 ns
     - +0.095 ns
   * - Sign-off hold, shift, fast
     - +0.116 ns
     - +0.120 ns
   * - Flat setup, func, slow
     - +0.441 ns
     - +0.303 ns
   * - Flat hold, func, fast
     - +0.079 ns
     - +0.079 ns
   * - Flat hold, shift, slow / fast
     - +0.007 / **-0.064 ns** (23 endpoints)
     - +0.090 / +0.044 ns
   * - Flat unscheduled clk_core skew, slow / typical / fast
     - **0.642** / 0.429 / 0.294 ns
     - 0.576 / 0.387 / 0.270 ns
   * - Scheduled sinks from plan, slow / typical / fast
     - **0.160** / 0.087 / 0.074 ns
     - 0.122 / 0.062 / 0.060 ns
   * - clk_core insertion, slow
     - 4.627 ns
     - 4.464 ns
   * - Hold cells at the top (scripts/hold_buffers.py)
     - 813, 3.47%
     - 792, 3.38%

scripts/flat_timing.py and scripts/clock_report.py pass on this top:

.. code-block:: text

   FIGURE hold_wns_shift_fast_ns 0.0443
   shift_fast hold 0.0443 u_port2/g_xp[2].u_xp.read_q[8]$_DFF_P_/Q to g_dest[2].u_merge.out_data[8]$_DFF_P_/D
   FIGURE clk_core_skew_slow_ns 0.576
   FIGURE schedule_worst_error_slow_ns 0.122

The worst flat setup at the slow corner moved from the partitions' own path
to ``u_core_gate``'s enable (+0.441 ns in run 64) to a path inside the top,
``u_regs.ring_write_reg[1]`` to ``g_dest[0].u_queue.offset[8]`` (+0.303 ns,
the same figure as the top's sign-off): the ECO's repair and the retuned tree
at the top moved it, and it still passes. Not run on this ECO: the top's drc, lvs, antenna, power, ir and the
other sign-off checks, the partition's sign-off (run 64's stands), scan,
reset and idle-power scripts.
