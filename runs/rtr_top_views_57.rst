rtr_top: partition views against flat timing
============================================

A measurement on the routed databases of runs/rtr_port_final_56 and
runs/rtr_top_final_57, in OpenSTA sessions of our own at the slow corner with
sign-off's parasitics of the top and the top's functional SDC. No layout was
changed. It explains why flat timing (scripts/flat_timing.py) missed by
6 ps on a path that the top's sign-off passed by 0.558 ns.

The path runs from ``u_port3``'s ``g_xp[0].u_xp.xp_req`` through
``g_dest[0].u_arbiter`` to ``u_port2``'s ``g_xp[0].u_xp.head_q[13]``.

.. list-table::
   :header-rows: 1

   * - Session
     - Check of ``u_port2/xp_gnt[0]`` (rise)
     - Slack
   * - top, sign-off's parasitics, the view as written
     - ``setup_rising`` -0.644 ns
     - +0.558 ns
   * - partition alone, the path from the pin at no slew, derates off
     - implied check -0.644 ns
     -
   * - partition alone, derates on (0.95 early, 1.05 late)
     - implied check -0.414 ns to this register; -0.298 ns worst over the
       pin's registers
     -
   * - flat timing (both netlists, 0.449 ns of slew at the pin)
     - -
     - -0.006 ns
   * - top, sign-off's parasitics, the view with tables over input slew
     - table read at 0.449 ns
     - +0.049 ns
   * - top, the flow's own extraction, the same view
     - the same table
     - +0.436 ns

``write_timing_model`` measured the view's checks without the session's
derates and for an input of no slew. The top drives the partitions' inputs
with up to 2.0 ns of slew (``tbl_wr_data``) and the grant inputs with up to
1.43 ns. The fix: every setup and hold check of each view is measured again
in its session with the derates and at five input slews, and written as a
table over the input's transition (commit 1108cc0; plan, "Verification and
sign-off", timing views). The top's ECO repairs setup to 0.7 ns on its own
extraction, which reads this path 0.39 ns better than sign-off (commit
3322d8d).

Measured differences on ``xp_gnt[0]`` (slow, functional view), added to the
model's values:

.. list-table::
   :header-rows: 1

   * - Input slew
     - 0
     - 0.25 ns
     - 0.5 ns
     - 1 ns
     - 2 ns
   * - setup, rise
     - +0.346
     - +0.458
     - +0.522
     - +0.610
     - +0.731
   * - hold, rise
     - +0.283
     - +0.181
     - +0.123
     - +0.043
     - -0.066

The hold checks grow too: the top now sees the partition's own OCV on every
path into it, which runs/rtr_top_final_57 left to flat timing alone.
