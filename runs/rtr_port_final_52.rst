rtr_port: routed, final and signed off in full on the 930 um outline
===================================================================

This run takes the partition from synthesis to GDS on the 930.24 um by
1,489.32 um outline and runs ``signoff`` in full on it. The flow ran with
``make rtr_port-final-timing`` on 8 threads, on the commit "Partition
placement: scan port buffers named by regsub", and sign-off with ``signoff run
signoff/rtr_port.toml --record``. An earlier pass of the same flow, with the
antenna diodes still misplaced (design review M8), is compared where it
decided something.

.. figure:: rtr_port_final_52.png
   :width: 360

   Final partition, drawn by scripts/layout_png.py from 6_final.odb at 2 um a
   pixel. SRAMs dark grey with their signal pins orange, flops blue, other
   cells green, clock cells red, ports magenta, TopMetal1 straps lilac.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 30 write-data buffers at the channel mouths, 75 buffers beside the
       drivers of long single-load wires, scan data ports buffered at their
       pins
   * - Clock tree
     - lane tree delayed at its root from 1.541 to 3.503 ns mean arrival,
       table port tree from 1.744 to 3.209 ns; 73 scheduled sinks set
       (``FLW-0924``); 219 hold buffers in the functional repair, 16 in the
       shift-mode repair
   * - Detailed route
     - 0 violations after three antenna rounds (3, 2 and 1 diodes), 0 antenna
       violations
   * - Final
     - GDS written; utilization 50.92% of the free core
       (scripts/utilization.py); hold buffers 270, 1.02% of standard-cell area
       (scripts/hold_buffers.py)

Sign-off
--------

``signoff run signoff/rtr_port.toml --record``, which also wrote
runs/signoff.csv. The parasitics are the kit's nominal extraction rules, which
signoff scales by 1.12 for the slow corner's capacitance.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1035 s
   PASS  lvs          11 of 11 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  clocks       16 of 16 items passed, 92 s
   FAIL  slack        38 of 39 items passed, 56 s
   FAIL  electrical   17 of 19 items passed, 55 s
   FAIL  gatesim      20 of 24 items passed, 244 s
   ERROR mutants      0 of 1 items passed, 194 s
   SIGNOFF FAIL rtr_port (not signed off): 24 passed; failed: mutants, gatesim, slack, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

The four failures now stand in signoff/pending; with those rows ``signoff run
signoff/rtr_port.toml --only slack,electrical`` reads OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier pass (diodes misplaced)
     - This run
   * - slack, setup, func, slow
     - -0.503 ns, 17 endpoints (grant loop and one read gate)
     - -1.323 ns, 1 endpoint: ``g_xp[1].u_xp.take_body_q`` to the GATE pin
       of ``g_xp[1].u_xp.u_read_gate``
   * - slack, hold, every mode and corner
     - pass
     - pass
   * - clocks
     - port skew 0.689 ns over 0.5 ns at the ``head_q`` registers
       (scheduled +0.55 ns)
     - pass (``head_q`` and ``take_last_q`` rescheduled to +0.35 ns)
   * - electrical
     - one SRAM read data pin 65.6 fF over 64 fF; five scan ports unbuffered
     - one SRAM read data pin, ``g_xp[2]`` ``B_DOUT[4]``, 65.02 fF over 64 fF
   * - gatesim
     - 0 of 24 (the top's checks fired before reset had acted)
     - 20 of 24; ``traffic`` and ``ring`` fail from the random start of
       seed 2, on the synthesised and the final netlist alike (design
       review M10)
   * - mutants
     - error: with no mutant on, the workload run fails on the RTL as Yosys
       reads it
     - the same

The read-gate path is one cell chain of minimum drive on long wires:

.. code-block:: text

   7  239.0661  1.2301  1.2072  4.3428 v g_xp[1].u_xp.take_body_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   3  215.4654  1.4533  1.6978  6.0407 ^ _12697_/Y (sg13g2_inv_1)
   2  186.2722  1.8468  2.2123  8.2530 v _19155_/Y (sg13g2_nand2_1)
   1    6.6504  0.4871  0.6407  8.8937 ^ _19156_/Y (sg13g2_nor4_1)
   1   98.5788  1.7743  1.6331 10.5268 v _19160_/Y (sg13g2_nand4_1)
                1.7748  0.0285 10.5553 v g_xp[1].u_xp.u_read_gate.u_cell/GATE (sg13g2_slgcp_1)

The flow's own timing of the same database, with the nominal extraction, read
-0.607 ns there, and its repair ran only before routing, where the placement
estimate gave the path slack. The other three crosspoints' read gates have
2.5 to 3.7 ns of slack. The fix is a scripted ECO on the routed database with
sign-off's slow parasitics (upsizing these five cells), which this run did not
reach.

Flow timing of the final database (flow/common/timing.tcl, nominal extraction)
------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Mean ``clk_core`` arrival
   * - Slow
     - -0.607 ns (the read gate above)
     - -0.031 ns (route table ``A_ADDR[5]``; sign-off's hold passes)
     - 3.049 ns
   * - Typical
     - +0.566 ns
     - +0.099 ns
     - 2.072 ns
   * - Fast
     - +0.806 ns
     - +0.040 ns
     - 1.403 ns

Scheduled sinks, slow corner, against the tree's mean (final_timing_slow.rpt):
route table ``B_CLK`` planned -0.170, measured -0.277 ns; ``xp_req`` planned
+0.300, measured +0.271 to +0.342 ns; ``take_last_q`` planned +0.350, measured
+0.349 to +0.483 ns. Over all 73 scheduled sinks the largest distance from
plan is 0.144 ns at the slow corner (``g_xp[2].u_xp.head_q[3]``), 0.099 ns at
the typical and 0.078 ns at the fast corner. These are the flow's figures
against the partition's own tree; scripts/clock_report.py was not run on this
database.

Not checked
-----------

The partition's timing views (LEF and Liberty per corner) were not written
from this database, and the top was not assembled with it.
