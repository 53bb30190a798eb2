rtr_port: clean run of the free-tree ECO, and the guard on whole paths
======================================================================

Two clean runs of the partition, each ``make signoff SIGNOFF_FLAGS=--record``
in a checkout of its own with an empty build folder and an empty HOME:

- run 61: commit a0c9788 (the free-tree ECO of runs/rtr_port_final_60 with the
  balance cells that restore each free group's arrival, and a shift-mode hold
  margin of 0.15 ns);
- run 62: commit e3a5b1e, the same with the shift-mode hold repair's guard
  widened from each endpoint's net to every net on its worst path.

The partition's sign-off below was started on each checkout's database as soon
as the partition's views were written (``signoff run signoff/rtr_port.toml -j
6`` with an ``--out`` of its own), while the run went on with the top.

Run 61
------

The ECO's free-tree step did what the scratch session of run 60 had shown:

.. code-block:: text

   eco: free trees: clock_group_0, 5 of 5 buffers made sg13g2_buf_4; its 19 sinks at 3.313 ns, 3.393 with the smaller buffers, 3.310 after 4 balance cells above it (slow corner)
   eco: free trees: clock_group_1, 18 of 40 buffers made sg13g2_buf_4; its 60 sinks at 3.620 ns, 3.710 with the smaller buffers, 3.611 after 3 balance cells above it (slow corner)

Idle power (scripts/idle_power.py on the run's database and parasitics,
typical corner, the bench's ``idle`` and ``workload`` runs):

.. code-block:: text

   idle_rtr_port: 2.010 mW standard cells (internal 1.553, switching 0.453, leakage 0.0060), 99.8% of pins from the dump
   workload_rtr_port: 12.610 mW standard cells (internal 9.402, switching 3.206, leakage 0.0061), 99.8% of pins from the dump
   FIGURE idle_power_pct 15.9
   PASS

The shift-mode hold of the rx_sym inputs, -0.034 ns in run 60, came back to
+0.002 ns (slow corner, ``rx_sym[14]``). Sign-off failed one item:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 164 s
           fail output_setup/func/slow_1p08V_125C: -0.18344 ns (at least 0), g_xp[3].u_xp.xp_last$_DFFE_PN0P_/Q to xp_last[3]; 3 of 157 endpoints miss, by 0.4841 ns in all

Diagnosis: the path is the register, a ``sg13g2_dlygate4sd3_1`` (0.747 ns),
and the port's ``sg13g2_buf_8``. The delay cell (``hold11984``) was put there by
the ECO's shift-mode hold repair, whose margin had gone from 0.08 to 0.15 ns:
the output's shift-mode hold was positive before, and the margin asked for
more. The functional guard (flow/rtr_port/eco_guard.tcl) had listed the net of
the endpoint, between the port buffer and the port, and the repair put the cell
on the net above it, between the register and the buffer. The same cause as
runs/rtr_port_preview_58, one net further up.

Fix (commit e3a5b1e): the guard lists every net on the worst path to each
endpoint within 1.0 ns of a functional setup miss, under the database's own
names. On run 61's database it listed 487 nets on 134 paths, each found by
name in the database (a scratch session); in run 62, 309 nets on 106 paths.

Run 62
------

.. code-block:: text

   eco_guard: 106 endpoints within 1.00 ns of a functional setup miss, 309 nets on their paths written to .../eco_guard.txt
   eco_shift: before  hold_worst_ns 0.036 hold_violations 0 setup_worst_ns 17.108
   eco_shift: after   hold_worst_ns 0.085 hold_violations 0 setup_worst_ns 17.108

The repair stopped at +0.085 ns, short of its 0.15 ns margin, at
``xp_last[1]``, on a guarded path. Sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 159 s
   PASS  clocks       13 of 13 items passed, 320 s
   OPEN  mutants      1 of 2 items passed
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL rtr_port (not signed off): 27 passed; failed: record; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compares against release 1.0's row of runs/signoff.csv (cell area,
power and wire length moved with the ECO); the run itself writes the new row.

.. list-table:: Before and after (sign-off, slow corner unless named)
   :header-rows: 1

   * - Figure
     - Run 59
     - Run 60
     - Run 61
     - Run 62
   * - Func setup (output budget)
     - +0.109 ns
     - passed (``--only slack``)
     - **-0.183 ns**
     - +0.103 ns
   * - Func hold (fast)
     - +0.078 ns
     - passed (``--only slack``)
     - +0.079 ns
     - +0.079 ns
   * - Shift hold (slow)
     - +0.004 ns
     - **-0.034 ns**
     - +0.002 ns
     - +0.002 ns
   * - Port-register skew, clk_core
     - 0.423 ns
     - passed (``--only clocks``)
     - 0.422 ns
     - 0.422 ns
   * - Idle power against the workload
     - not measured (18.0% in release 1.0)
     - 16.0%
     - 15.9%
     - 15.9%

Run 62's idle power is the same script on its database: 2.010 of 12.610 mW,
15.9%. The layout picture is run 62's (runs/rtr_port_final_62.png).
