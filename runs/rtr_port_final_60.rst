rtr_port: free clock trees of sg13g2_buf_4
==========================================

The layout of runs/rtr_port_final_59 with one more ECO step at commit 264b5ef:
the buffers of the free register groups' trees (``clock_group_0``, the core
side's synchronizers and reset synchronizers, and ``clock_group_1``, the lane's
decoder and its synchronizers) became ``sg13g2_buf_4`` in place of the tree
builder's ``sg13g2_buf_16`` (flow/rtr_port/eco_free_tree.tcl). Built by
``make rtr_port-eco-timing`` on 8 threads in the working build, from the final
stage of run 59 (up to date by its content stamps).

Why
---

Idle power was 18.0% of the workload's at the partition against 16%
(runs/release_1_0). Power per instance on release 1.0's partition with its idle
activity (scratch session, the same script and corner as scripts/idle_power.py)
put 0.98 of the 2.31 mW idle in clock buffers, and the two free groups' trees
first among them: 60 sinks of ``clock_group_1`` hung on 34 ``buf_16``. Swapped
for ``buf_4`` in that session, the idle power fell from 2.298 to 1.985 mW.

ECO log:

.. code-block:: text

   eco: free trees: clock_group_0, 5 of 5 buffers made sg13g2_buf_4
   eco: free trees: clock_group_1, 18 of 40 buffers made sg13g2_buf_4
   eco: free trees: 23 buffers made sg13g2_buf_4, 0 left

Results
-------

scripts/idle_power.py (``make checks-idle-power-rtr_port``):

.. code-block:: text

   idle_rtr_port: 2.009 mW standard cells (internal 1.554, switching 0.452, leakage 0.0058), 99.8% of pins from the dump
   workload_rtr_port: 12.580 mW standard cells (internal 9.382, switching 3.188, leakage 0.0058), 99.8% of pins from the dump
   FIGURE idle_power_pct 16.0
   PASS

Sign-off, ``--only slack,clocks,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 54 s
   FAIL  slack        38 of 39 items passed, 54 s
           fail hold/shift/slow_1p08V_125C: -0.033558 ns (at least 0), rx_sym[10] to u_decoder.sym_q[10]$_DFF_PN0_/D; 8 of 7154 endpoints miss, by 0.141 ns in all
   PASS  clocks       13 of 13 items passed, 81 s

Diagnosis: in shift mode the rx_sym inputs count from a core-tree register's
clock (the constraints' reference pin) and are captured on the lane tree. The
smaller buffers made the decoder's group 0.09 ns later at the slow corner, and
the input hold of run 59, +0.004 ns in sign-off, became -0.034 ns. The ECO's
shift-mode session had read these paths at its margin of 0.08 ns or more,
about 0.08 ns better than sign-off.

Fix (commit 65ccf91, runs/rtr_port_final_61): after the swaps the tree
balance's delay cells above each free group take the masters that bring the
group's mean arrival back, never earlier than it was (in a scratch session on
this database: ``clock_group_0`` 3.313 -> 3.393 -> 3.310 ns, ``clock_group_1``
3.620 -> 3.710 -> 3.611 ns, slow corner), and the partition's shift-mode hold
margin goes from 0.08 to 0.15 ns.
