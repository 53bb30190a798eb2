Antennas and the top's ring after release 1.7
=============================================

.. image:: antenna_66_port.png

The routed partition of the third run below, from its final database
(scripts/layout_png.py). The black frames are the spare clusters.

Release 1.7's GDS breaks two kit rules that sign-off passes (design review L1
and L2): antenna ratios at three partition nets into the table SRAM, and the
space between the top's TopMetal2 ring sides (TM2.bR). This record holds the
partition laid out three times with the mends, and checks of the top's ring
on its floorplan and on a trial route. The top has not been laid out again
with the mends, and nothing here is a release.

All runs are on one machine with an empty build folder at the start (15
cores; 8 threads for the partition's flow and each sign-off, 4 for the top's
flow and for each antenna check unless given).

Partition, first run
--------------------

``make rtr_port-eco-timing rtr_port-abstract`` with the diodes of
flow/common/diodes.tcl at a reach of 30 um (the flow of commit 2ea66af but
for that reach and the repair margin, which acts on partial ratios only).
Stages: synthesis 14 s, floorplan 9, global placement 64, placement 31,
clock tree 194, routing 1,516, final 77, ECO 2,711, views 552. The route
stage placed 246 diodes beside SRAM inputs (10 of the 256 untied SRAM inputs
share a net with another within reach) and 63 beside the loads of the
partition's inputs; the antenna repair after detailed routing added 84.

.. code-block:: text

   eco: antenna diodes added: 12 beside SRAM inputs, 7 beside other edge pins
   eco_load: antenna diodes added: 5 beside SRAM inputs, 0 beside other edge pins
   eco_shift: antenna diodes added: 5 beside SRAM inputs, 0 beside other edge pins
   eco_hold_fast: antenna diodes added: 5 beside SRAM inputs, 0 beside other edge pins

The same five crosspoint address inputs took a diode in each ECO route: with
every other cell locked, the nearest free site was 30 to 35 um away, beyond
the reach. Hence the reach of 50 um from the second run on.

``scripts/antenna_strict.py`` (the kit's antenna deck with each diode or
driver counted from its own join):

.. code-block:: text

   final stage's GDS:  ANTENNA FAIL rtr_port: 2 gates, 10 markers, Ant.b_Metal3 ratio 220.2,
                       a gate inside the table SRAM, 53 um in from its A_ADDR pins (347 s)
   ECO's GDS:          ANTENNA FAIL rtr_port: 2 gates, 10 markers, Ant.b_Metal3 ratio 202.0,
                       the input of hold11807 (sg13g2_dlygate4sd3_1) on
                       g_xp[0].u_xp.u_sram.a_wdata[2] (370 s)

The gate inside the SRAM lies behind its A_ADDR pins, and at the final stage
the nets of A_ADDR[3] and A_ADDR[7] had no diode: a repair buffer at global
route had split them from theirs (which input it is was not traced inside the
macro). The ECO's routes gave both a diode, and the ECO's GDS has no marker
there. check_antennas read hold11807's input at 198.1 on Metal3 against 200,
so no repair took it.

Partition, second run
---------------------

Commit 2ea66af: reach 50 um, and every antenna repair called with a ratio
margin of 10%. Route and ECO again from the clock-tree stage (routing
1,270 s, final 69, ECO 3,106, views 516).

.. code-block:: text

   eco: antenna diodes added: 6 beside SRAM inputs, 5 beside other edge pins
   eco: antenna rounds: 3, nets still over: 0
   eco_load: antenna diodes added: 5 beside SRAM inputs, 0 beside other edge pins
   eco_shift: antenna diodes added: 0 beside SRAM inputs, 0 beside other edge pins
   eco_hold_fast: antenna diodes added: 0 beside SRAM inputs, 0 beside other edge pins

   ECO's GDS:  ANTENNA FAIL rtr_port: 2 gates, 10 markers, Ant.b_Metal3 ratio 202.9 at
               hold11807's input again (387 s)

check_antennas read it at 199.0 now. The margin did not take it: OpenROAD's
antenna checker applies ``-ratio_margin`` to the partial ratios alone
(checkPAR), and a session that asked ``getAntennaViolations`` for this net
with margins of 0, 1, 10 and 50% got no violation from any. Its sign-off
(``signoff run -j 6 signoff/rtr_port.toml`` on a copy of the ECO's results,
1,367 s) passed every check but two: ``mutants`` (the pending row, 25 of 30)
and ``record``, whose ``excepted_endpoints`` read 154 against release 1.7's
190 (below).

The new stage of commit 191243c, run by make on this database, put a diode
beside hold11807 (and, through a fault of that commit, a second one on the
same net: it took its own first diode for the holder of the cell's second
gate), wrote the database and then stopped, since its script had been edited
while it ran. The final report and GDS, written from that database by hand
(``do-6_report do-gds``), passed: ``ANTENNA PASS rtr_port: 0 gates, 0
markers`` (398 s).

Partition, third run
--------------------

Commit 20f43e7, in a clone whose build folder held the second run's stages up
to the final stage (their inputs are unchanged, so scripts/flow_stamp.py
found them up to date): ``make rtr_port-eco-timing rtr_port-abstract`` from
the ECO on, which gives the second run's ECO again and then the new stage
``rtr_port-eco-antenna``.

Stages: ECO 3,223 s, whose four reports are byte-for-byte the second run's;
ECO antenna stage 1,137 s; timing 39 s; views 538 s. The stage's check of the
ECO's GDS and its mend:

.. code-block:: text

   ANTENNA FAIL rtr_port: 2 gates, 10 markers (Ant.b_Metal3 2, ...) in 433 s
   eco_antenna: gate at {706.7 509.29 706.83 509.71} in hold11807 (sg13g2_dlygate4sd3_1/A):
     antenna_diode_320 on g_xp\[0\].u_xp.u_sram.a_wdata\[2\]
   eco_antenna: gates over the limit: 2; diodes added: 1; gates left inside macros: 0
   eco_antenna: nets rerouted: 1 (wires destroyed: 1)

The flow's own timing of the final database (its extraction, 5% derate):
setup +0.343 ns at the slow corner, hold +0.100 ns at the fast corner
(second run +0.341 and +0.100).

``scripts/antenna_strict.py`` on the final GDS (3 threads):

.. code-block:: text

   ANTENNA PASS rtr_port: 0 gates, 0 markers (no markers) in 309 s

Then ``signoff run -j 6 --record signoff/rtr_port.toml`` in the clone
(1,233 s for its longest check, drc), which wrote the partition's rows of
runs/signoff.csv:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed (862 KLayout rules)
   PASS  lvs          11 of 11 items passed
   OPEN  mutants      1 of 2 items passed: 25 of 30 caught (at least 85%)
   figures: cell_area_um2=4.33e+05 setup_slack_ns=0.25715 hold_slack_ns=0.075902 excepted_endpoints=154
   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt,
     levels, faults, record

Against release 1.7's partition: setup +0.257 ns (was +0.205), hold
+0.076 ns (was +0.043), 432,999.3 um2 of cells (was 431,627.6; the diodes
are 5.44 um2 each). The own scripts (flat timing, clocks, hold buffers,
utilization, scan, reset, idle power, spares) were not run on this partition,
since they read both levels and the top was not laid out with it.

The top's ring
--------------

Release 1.7's ring has its VDD and VSS TopMetal2 sides 10 um wide and 4 um
apart along the whole die. ``scripts/wide_space.py`` on the TopMetal2 of the
top's floorplan (commit 2ea66af, on the partition's early abstract, written
to GDS from the database's special wires), with the sides moved back to
4 um, reports exactly the two markers of ``rtr_top:drc:rule/TM2.bR``:

.. code-block:: text

   space 4.0 um over 3789.12 um at [1912.32, 16.24]
   space 4.0 um over 3789.12 um at [1912.32, 1801.94]
   TM2.bR FAIL rtr_top: 2 spaces under 5.0 um ... (62 merged TopMetal2 polygons)

and none on the floorplan as the flow draws it now (VDD sides at y = 3.24 to
13.24 and 1,804.94 to 1,814.94 um, VSS at 18.24 to 28.24 and 1,789.94 to
1,799.94 um). The kit's deck (run_drc.py, table topmetal2, recommended rules
on) reports nothing for either, nor for two 10 um lines 4 um apart over
200 um (tests/test_scripts_wide_space.py).

A trial top, ``make rtr_top-final`` at commit 2ea66af on the first run's
partition views, in a build folder of its own (synthesis to final stage; its
ECO, supplies stage and sign-off were not run): the top's diodes

.. code-block:: text

   [INFO FLW-0935] antenna diodes: 0 of 0 SRAM inputs and 1067 of 1129 edge pins took one (reach 50.0 um)

and on its final stage's GDS:

.. code-block:: text

   TM2.bR PASS rtr_top: 0 spaces under 5.0 um ... (62 merged TopMetal2 polygons)
   kit deck, tables topmetal1, topmetal2, topvia1, topvia2: no violation (106 s)
   ANTENNA FAIL rtr_top: 2 gates, 10 markers, Ant.b_Metal3 ratio 202.0 (886 s)

The two gates are hold11807's inside the first run's partition; the top's own
nets have none. The top's ECO was not run, so its own repairs are not
measured.

Excepted endpoints
------------------

Sign-off counts the endpoints that each exception covers. In the second run
the reset ports' ``set_max_delay`` and ``set_false_path -hold`` cover 13
endpoints each in both modes and the rx_clk to clk_core pair 47 and 4 (154 in
all), where release 1.7 recorded 190. The count moves with the layout: on the
second run's placed database (``signoff run --early``) the reset ports cover
10. Which endpoints release 1.7 counted in addition was not traced.
