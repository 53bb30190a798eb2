rtr_port: clock tree, skew schedule and shift-mode hold
======================================================

This run builds the partition's clock trees on the 930 um placement, sets the
scheduled sinks to their planned offsets, repairs setup and hold in the
functional mode and then hold in the shift mode. It was made with
``make rtr_port-cts-timing`` on 8 threads. The tree has cluster size 8 for the
kit's fanout limit and a buffer every 100 um from the root.

Clock script
------------

flow/rtr_port/cts.tcl runs after the tree, ahead of any repair, with the
procedures of flow/common/clock_schedule.tcl:

1. The lane tree gets delay cells at its root until its mean arrival is
   within 0.1 ns of the core tree's mean plus 0.3 ns.
2. Each row of constraints/skew_schedule.csv sets its sink to the mean arrival
   of the unscheduled ``clk_core`` sinks plus the row's slow-corner offset. A
   sink that must come earlier is fed by a new buffer from the first net up
   its own branch that is early enough, so a gated sink stays behind its gate.
   A sink that must come later gets delay cells in front of its clock pin.
3. The functional SDC is read again, so that the port budgets count from the
   tree's mean arrival, and setup and hold are repaired at the slow and fast
   corners with a hold margin of 0.05 ns.

A second session, flow/rtr_port/shift_hold.tcl, loads the result with the
shift-mode SDC alone and repairs hold once more, with a margin of 0.02 ns.

Shift-mode hold
---------------

In the shift mode ``scan_clk`` drives the core, lane and table trees through
their root multiplexers, and the lane's crossings into the core are timed for
hold. The lane tree (756 sinks) reached its sinks 1.5 ns before the core tree
(2,820 sinks) at the slow corner. The first tree of this outline, built while
the shared pins still sat over the gap, therefore failed shift hold
by up to 1.0 ns on the synchronizer first stages and on the FIFO words into
``u_ingress.s1_q``. Repair put 331 delay cells on those paths, four of them in
series on the functional path from ``u_fifo.rd_bin_q`` to
``u_ingress.lookup_addr``, which then failed setup by 0.11 ns.

The lane tree is now delayed at its root instead. Only ports and the lane's
own inputs are left to repair in the shift mode, and none of their paths is
critical in the functional mode. ``rx_sym`` has 7 ns of setup slack there.

.. list-table::
   :header-rows: 1

   * - Shift-mode hold at the slow and fast corners
     - Lane tree as built
     - Lane tree 0.3 ns behind the core
   * - Worst slack before the shift repair
     - -0.997 ns (``u_fifo.g_wr_sync[3].u_sync.meta``)
     - -0.915 ns (``scan_out[2]``), -0.44 ns (``u_decoder.sym_q``)
   * - Endpoints repaired
     - 46
     - 26
   * - Delay cells added
     - 331
     - 27
   * - Worst slack after
     - 0.050 ns
     - 0.052 ns
   * - Setup slack of ``u_ingress.lookup_addr[1]``, slow corner
     - -0.107 ns
     - +1.70 ns

.. code-block:: text

   [INFO FLW-0926] root delay: rx_clk mean 1.545 ns, target 3.374 ns at the slow corner
   [INFO FLW-0927] root delay: rx_clk mean 3.405 ns after the delay cells
   worst slack min -0.915
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   worst slack min 0.052

The shift repair's margin is smaller than the functional one because a delay
cell added there for a few picoseconds can sit on a functional setup path that
its session does not see. With 0.05 ns it put a 0.7 ns delay cell on
``xp_last[2]`` for 0.01 ns of shift hold and broke that output's setup.

Skew schedule
-------------

The schedule was chosen from the placed slow-corner paths and the first tree.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Offset slow / typical / fast (ns)
     - Reason
   * - ``u_table.u_sram.u_macro/B_CLK``
     - -0.30 / -0.20 / -0.13
     - The 6.4 ns table read, captured in ``u_table``
   * - ``g_xp[D].u_xp.xp_req`` (4)
     - +0.25 / +0.13 to +0.19 / +0.08 to +0.14
     - Grant loop, ``xp_gnt`` 5.3 ns into the cycle
   * - ``g_xp[D].u_xp.head_q[0..15]`` (64)
     - +0.45 / +0.29 to +0.33 / +0.19 to +0.22
     - Grant loop, the one-hot head frame

The typical and fast offsets in the table are the ones measured after this
tree, row by row. They are 1.6 and 2.3 times smaller than the slow ones.

The plan expected the route table's ``B_CLK`` a full nanosecond early. It sits
behind ``u_ingress_gate``, whose output reaches 1.09 ns before the mean, and on
the first tree even a buffer fed straight from that output brought the pin
only to -0.27 ns, since the gate is near the root and the table in the
south-east corner. The table read had about 1 ns of slack with ideal clocks,
so -0.30 ns is enough. It is reached from the fourth delay buffer after the
gate, and the read then has 1.20 ns of slack.

``xp_req`` alone at +0.25 ns left the ``head_q`` registers 0.03 ns short.
Paths from ``head_q`` had 1.65 ns of slack, so they go to +0.45 ns (1.13 ns
is left). Paths from ``xp_req`` to its own output port have 0.15 ns, so
``xp_req`` stays at +0.25 ns. The 5% derate costs each input-to-register path about 0.3 ns here,
since the capture clock is derated early against a reference pin derated
late, and no reconvergence credit is given for a reference pin.

.. code-block:: text

   [INFO FLW-0922] skew schedule: mean clk_core arrival 3.074 ns at the slow corner
   [INFO FLW-0924] skew schedule: u_table.u_sram.u_macro/B_CLK planned -0.300, was +0.114, now -0.303 ns against a mean of 3.074 ns
   [INFO FLW-0924] skew schedule: g_xp[1].u_xp.xp_req$_DFF_PN0_/CLK planned +0.250, was -0.043, now +0.269 ns against a mean of 3.074 ns
   [INFO FLW-0924] skew schedule: g_xp[1].u_xp.head_q[13]$_DFFE_PN0P_/CLK planned +0.450, was -0.052, now +0.508 ns against a mean of 3.074 ns

The tree edits are one ``sg13g2_buf_8`` tap, 183 delay cells in front of
scheduled sinks (132 ``sg13g2_dlygate4sd1_1``, 51 ``sg13g2_buf_2``) and four
delay cells at the lane tree's root. They are held against later repair.

Timing after the tree
---------------------

Placement parasitics, propagated clocks, 5% derate early and late.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Mean ``clk_core`` arrival
   * - Slow, head_q at +0.30 ns
     - -0.030 ns
     - -0.106 ns
     - 0.052 ns
     - 3.074 ns
   * - Slow
     - +0.040 ns
     - 0
     - 0.052 ns
     - 3.074 ns
   * - Typical
     - +0.613 ns
     - 0
     - 0.065 ns
     - 2.068 ns
   * - Fast
     - +0.845 ns
     - 0
     - 0.052 ns
     - 1.485 ns

The functional repair added 99 hold buffers and the shift repair 27. The
standard-cell area is 420,660 um2, 49.6% of the free core.

Not checked
-----------

The skew among unscheduled sinks and the insertion are measured on the
routed design only, with scripts/clock_report.py. Hold at the typical corner
is not repaired, only read.
