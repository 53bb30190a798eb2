rtr_top: clock slew of the free trees and the root gates' enables
=================================================================

Two reruns of the top's ECO stage on release 1.1's layout, each in a clone of
main of its own into which release 1.1's build folder was copied. By the
stages' content stamps every stage up to the top's final stage was up to date,
and only the top's ECO and what follows it ran again (``make
rtr_top-final-timing``, 4 threads), then the top's sign-off (``signoff run
signoff/rtr_top.toml -j 6``) beside release 1.1's partition sign-off.

- Run 63a: commit 51aede9, the free-tree slew step.
- Run 63b: commit 287e91d, the same and the root gates' enable buffers.

Release 1.1 failed two items at the top (runs/release_1_1):

.. code-block:: text

   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.032471 ns (at least 0), u_port3/xp_valid[0] to g_dest[0].u_dest_gate.u_cell/GATE; 1 of 6334 endpoints miss
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 156.18 ps (at most 150), u_table_select.tbl_valid[1]$_DFF_PN0_/CLK; 4 of 3022 pins over

Clock slew
----------

Diagnosis: the four pins hang on ``clkbuf_2_2__f_clock_group_0_net``, a
buffer of a free register group's tree that the ECO had made
``sg13g2_buf_4`` (flow/rtr_port/eco_free_tree.tcl). That step undoes a
group's swaps only where they add misses of the kit's own slew limits, which
lie far above the clock pins' 150 ps. On the flow's extraction at the slow
corner those loads were at 0.238 ns.

Fix (commit 51aede9, flow/rtr_top/eco_tree.tcl): each free-tree
``sg13g2_buf_4`` at the top takes the smallest of ``sg13g2_buf_4``, ``_8`` and
``_16`` that brings every pin it drives to 0.15 ns or less at the slow corner,
as the specification asks the tree to be built, before the tree is retuned.

.. code-block:: text

   eco: free tree slew: clkbuf_2_2__f_clock_group_0_net sg13g2_buf_4 -> sg13g2_buf_8 for clock_group_0, its loads at 0.132 ns (slow corner)
   eco: free tree slew: 1 buffers made larger; worst load slew under the free trees' sg13g2_buf_4 0.142 ns (limit 0.150 ns, slow corner)

Run 63a's sign-off:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 287 s
         slew/func/typ_1p20V_25C: 140.99 ps (at most 150), u_event_capture.gather[2]$_DFF_PN0_/CLK; 0 of 3022 pins over
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.032544 ns (at least 0), u_port3/xp_valid[0] to g_dest[0].u_dest_gate.u_cell/GATE
   FAIL  record       fail excepted_endpoints: 2173, recorded as 2253; fail power_mw: 51.291, recorded as 52.561
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: slack, record; open: levels

``record`` compared with release 1.0's row, which that clone's
runs/signoff.csv still held; release 1.1's row has since replaced it.

Root gate enables
-----------------

Diagnosis: the path's last gate, ``_146_`` (``sg13g2_nand2_2``), drives 403 fF
of wire (sign-off's slow corner) to ``g_dest[0].u_dest_gate``'s GATE pin at a
slew of 1.99 ns: 1.43 ns of delay, and the gate's setup time at that slew is
0.62 ns. The ECO's setup repair brought the path to +0.43 ns on the flow's
extraction, short of its 0.7 ns margin, without buffering that net.

Fix (commit 287e91d, flow/rtr_top/eco_load.tcl): each clock gate's enable net
that the ECO's extraction loads past 100 fF gets a ``sg13g2_buf_8`` beside its
driver. In a scratch session on release 1.1's routed top (the load step
alone) all four root gates' enables were over the bound:

.. code-block:: text

   eco_load: enable of g_dest\[0\].u_dest_gate.u_cell: 361.0 fF from _146_, eco_gate_buffer_0 beside it
   eco_load: enable of g_dest\[1\].u_dest_gate.u_cell: 138.9 fF from _154_, eco_gate_buffer_1 beside it
   eco_load: enable of g_dest\[3\].u_dest_gate.u_cell: 217.8 fF from _101_, eco_gate_buffer_2 beside it
   eco_load: enable of u_event_gate.u_cell: 177.5 fF from _142_, eco_gate_buffer_3 beside it
   eco_load: after   max_cap_violations 0 max_slew_violations 0 setup_worst_ns 0.547 hold_worst_ns 0.256

(+0.331 ns before, on the same extraction.)

Run 63b's sign-off (commit 287e91d):

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 71 s
           fail pending/*: nothing fails under the pending row rtr_top:slack: remove the row
   PASS  clocks       13 of 13 items passed, 211 s
   OPEN  levels       fail rtr_port: build/signoff/rtr_port/report.json says OPEN
   FAIL  record       fail setup_slack_ns: 0.37738, recorded as -0.032471 (within 0.167)
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: slack, record; open: levels

Every timing item passes; ``slack`` failed only on the pending row that this
run made stale, which is now removed, and ``record`` on the setup figure that
the fix moved from release 1.1's row.

.. list-table:: Top sign-off, before and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 63a
     - Run 63b
   * - Setup, func, slow
     - **-0.032 ns**
     - **-0.033 ns**
     - +0.377 ns
   * - Hold, func, fast
     - +0.103 ns
     - +0.102 ns
     - +0.102 ns
   * - Setup, shift, slow
     - +1.130 ns
     - +1.130 ns
     - +1.128 ns
   * - Hold, shift, fast
     - +0.029 ns
     - +0.029 ns
     - +0.029 ns
   * - Clock slew (typical)
     - **156.2 ps**
     - 141.0 ps
     - 141.0 ps
   * - Port-register skew
     - 0.239 ns
     - 0.239 ns
     - 0.238 ns
   * - Standard-cell area
     - 382,441 um2
     - 382,494 um2
     - 382,588 um2
   * - Power (sign-off's workload)
     - 51.28 mW
     - 51.29 mW
     - 51.29 mW

scripts/flat_timing.py on run 63b (4 threads, the partition's own netlist and
parasitics under the top's):

.. code-block:: text

   FIGURE setup_wns_func_slow_ns 0.3774
   FIGURE hold_wns_func_fast_ns 0.0792
   FIGURE setup_wns_shift_slow_ns 15.0496
   FIGURE hold_wns_shift_fast_ns -0.0022
   FAIL: shift_fast: hold WNS -0.0022 ns over 1 endpoints

Flat func setup went from -0.218 ns (release 1.1) to +0.377 ns. The one flat
shift-mode hold miss, at a partition output into the top's merge register,
stays (-0.0014 ns in release 1.1), in signoff/pending.

Not run on these two layouts: the own clock, hold-buffer, utilization, scan,
reset and idle-power scripts (release 1.1's figures stand for them; the two
steps add five buffers and resize one), and a full ``make signoff`` from a
clean checkout of 287e91d.
