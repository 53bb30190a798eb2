rtr_port: outline seven rows lower, with the routed schedule and the shift-hold guard
=====================================================================================

.. image:: rtr_port_final_59.png

The partition on the outline of runs/rtr_port_preview_58 (930.24 um by
1,462.86 um, the die-area goal's least outline in whole rows), laid out with
two changes to the ECO stage that answer that run's two sign-off misses. Built
by ``make rtr_port-eco-timing rtr_port-abstract`` on 8 threads in the working
build: every stage up to the final one was up to date by its content stamps
from the preview 58 layout, whose inputs it shares; the ECO, its timing and the
views ran again. Sign-off: ``signoff run signoff/rtr_port.toml -j 6`` into a
folder of its own.

Changes
-------

- **Scheduled sinks set again on the routed tree** (flow/rtr_port/eco_schedule.tcl).
  In the ECO session, on the final stage's extraction, each delay or tap cell
  that drives one scheduled sink alone takes the master (``sg13g2_buf_2``,
  ``buf_4``, ``dlygate4sd1_1`` to ``sd3_1``) that brings the sink nearest its
  plan. A swap keeps the nets and their extracted parasitics, so each trial is
  timed as routed (checked on the release 1.0 database: the same arrival after a
  swap as after reading the extraction again). The ECO's routing then legalises
  the swapped cells and routes their nets.
- **Functional guard for the shift-mode hold repair** (flow/rtr_port/eco_guard.tcl,
  flow/rtr_port/eco_hold.tcl). After the ECO's extraction a session in the
  functional mode writes the net of every endpoint within 1.0 ns of a setup
  miss at the slow corner; the shift-mode hold repair holds those nets
  dont_touch, and frees them after it.

Flow figures
------------

ECO log (slow corner, the flow's extraction, 5% late derate):

.. code-block:: text

   eco: before  setup_worst_ns -0.030 setup_violations 3 hold_worst_ns 0.009 hold_violations 0 max_cap_violations 1 max_slew_violations 0
   eco: schedule: 69 swaps; mean 3.262 ns, was 3.262; worst sink 0.105 ns from plan at the slow corner
   eco: after   setup_worst_ns 0.323 setup_violations 0 hold_worst_ns 0.100 hold_violations 0 max_cap_violations 1 max_slew_violations 0
   eco_guard: 107 endpoints within 1.00 ns of a functional setup miss, 105 nets written to .../eco/eco_guard.txt
   eco_shift: functional guard: 105 nets kept free of hold cells
   eco_shift: after   hold_worst_ns 0.080 hold_violations 0 setup_worst_ns 17.104

Before the swaps the grant loop's scheduled registers stood up to 0.19 ns
after their plan (``g_xp[1].u_xp.head_q[15]`` at +0.549 ns against +0.35 ns);
after them up to 0.085 ns. Those still over the 0.04 ns tolerance are the
``g_xp[1]`` head frame's registers, whose own cells are all at the smallest
master: what is left comes from the shared tree above them. The route table's
``B_CLK``, planned -0.17 ns, stands at -0.275 ns on its tap buffer.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 410 s
   PASS  clocks       13 of 13 items passed, 588 s
   PASS  electrical   19 of 19 items passed, 409 s
   PASS  drc          3 of 3 items passed, 1166 s
   OPEN  mutants      1 of 2 items passed, 1092 s
   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 1.3176e+06, recorded as 1.3504e+06 (within 2.7e+04)
   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

``record`` compares the run with runs/signoff.csv, recorded from release 1.0
on the old outline: the shorter outline has 2.4% less wire. It passes again
once a full run on this outline is recorded. ``mutants`` is the open item of
release 1.0 (25 of 30), unchanged by a layout.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - release 1.0 (old outline)
     - preview 58 (this outline)
     - this run
   * - utilization (scripts/utilization.py)
     - 50.45%
     - 52.09%
     - **52.07%** (429,302 um2 of 824,403 um2)
   * - output setup, func, slow
     - +0.208 ns
     - -0.157 ns at ``xp_last[1]``
     - +0.109 ns at ``xp_last[2]``
   * - port-register skew, clk_core, slow
     - 0.491 ns
     - 0.530 ns
     - 0.423 ns
   * - hold, func, fast
     - +0.050 ns
     - not run
     - +0.078 ns
   * - hold, shift, slow / fast
     - not listed / +0.093 ns
     - not run
     - +0.004 ns / +0.083 ns
   * - scheduled sinks from plan, slow (flow's extraction)
     - up to 0.19 ns
     - not measured
     - up to 0.105 ns
   * - power (sign-off's workload)
     - 10.80 mW
     - not run
     - 10.85 mW
   * - IR drop
     - 0.031%
     - not run
     - 0.030%

The shift-mode hold at the slow corner, +0.004 ns, is at the input
``rx_sym[14]`` into ``u_decoder.sym_q[14]``. It passes with little to spare.
Its net is not among the guarded ones; the flow's shift-mode session, which
loads the slow and fast corners, read every shift-mode hold check at +0.080 ns
or more after its repair, so sign-off reads this input path about 0.08 ns
worse than the flow does. Not investigated further in this run.
