The top laid out again with the antenna diodes and the ring
==============================================================

.. image:: antenna_70_top.png

The routed top with its four partitions, from the final database
(scripts/layout_png.py at 5 um a pixel). The black frames are the spare
clusters.

Release 1.7's GDS breaks two kit rules that sign-off passes (design review L1
and L2). Run record antenna_66 laid the partition out again with the mends;
this record lays the top out again on that partition and signs both levels
off, with the own scripts, the antenna check of both levels, the TopMetal2
wide-line space check and the hand-off. It is not a release: the release
bars (``--release``) were not run.

One machine (15 cores), 2026-12-30, main's checkout at /work/main with its
build folder kept from run record antenna_66.

The partition
-------------

The partition is antenna_66's third run (commit 20f43e7), copied with its
stamps into this build folder. Commit 17252be, later on main, changed only
comments in flow/common/diodes.tcl, which the route, ECO and ECO antenna
stages read, so scripts/flow_stamp.py found those stages and the ones after
them out of date. Since ``git diff 20f43e7 17252be`` changes no command, their
stamps were written again without running them (scripts/flow_stamp.py with
the command ``true``, for each stage in the order make runs them; each
reported as its reason ``flow/common/diodes.tcl`` or its upstream stage
alone). The partition's database, GDS and views are byte for byte those
that antenna_66's third run signed off: the SHA-256 of ``6_final.gds`` and
``6_final.odb`` equal the inputs of that sign-off's report, which was copied
to build/signoff/rtr_port for the top's levels check.

Since that report's parasitics name the other clone's database, which the
hand-off refuses, the partition was signed off again here after the top:
``signoff run -j 8 --record signoff/rtr_port.toml``, 04:51 to 05:26 UTC
(drc 1,424 s). Its figures are the third run's to the last digit, so the
partition's rows of runs/signoff.csv did not change:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns 0.257148, hold_slack_ns 0.075902, cell_area_um2 432999.3,
     excepted_endpoints 154, port_skew_ns 1.1717 (scan_clk, limit 1.2)
   SIGNOFF OPEN rtr_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
     levels, faults, record

The mutants row is the pending ``tool:`` row, tried again with signoff 1.6d:
the same 25 of 30. The top's sign-off above read the copied report; both
reports judge the same GDS and RTL.

The top
-------

Commit 09bb2fa gives the top's flow 8 threads (it had 4; release 1.7's top
ECO took 11,925 s on them), and commit b72bab4 adds the top's ECO antenna
stage (``make rtr_top-eco-antenna``, the partition's stage on the top's
ECO GDS), after which the supplies stage runs. ``make rtr_top-final-timing``
at 09bb2fa, from an empty top build folder, 01:17 to 03:26 UTC; then the same
target at b72bab4, which found every stage up to the ECO up to date and ran
the ECO antenna stage, the supplies stage and the final timing, 03:27 to
03:49 UTC.

Stages (seconds, from scripts/flow_stamp.py): synthesis 21, floorplan 16,
placement 197, clock tree 542, routing 919, final 101, ECO 5,746, ECO antenna
1,012, supplies 22, final timing 27. Release 1.7's top took 318, 815, 2,986,
178 and 11,925 s for placement, tree, routing, final and ECO on 4 threads.

The route stage's diodes:

.. code-block:: text

   [INFO FLW-0935] antenna diodes: 0 of 0 SRAM inputs and 1068 of 1131 edge pins took one (reach 50.0 um)

The ECO (the flow's own extraction, slow corner unless named):

.. code-block:: text

   eco: before  setup_worst_ns 0.042 setup_violations 0 hold_worst_ns 0.118 hold_violations 0 max_cap_violations 1
   eco: top tree: partitions' sinks to span 0.001 ns, from 0.091 ns
   eco: antenna diodes added: 0 beside SRAM inputs, 11 beside other edge pins
   eco: cells added or resized: 226
   eco: after   setup_worst_ns 0.636 setup_violations 0 hold_worst_ns 0.118 hold_violations 0
   eco_load: root gate enables buffered: 4
   eco_chains: cells added or resized: 0
   eco_shift: before  hold_worst_ns -0.088 hold_violations 8 setup_worst_ns 1.372
   eco_shift: antenna diodes added: 0 beside SRAM inputs, 45 beside other edge pins
   eco_shift: cells added or resized: 147
   eco_shift: after   hold_worst_ns 0.129 hold_violations 0 setup_worst_ns 1.372
   eco_hold_fast: before  hold_worst_ns 0.117 hold_violations 0 setup_worst_ns 2.856
   eco_hold_fast: cells added or resized: 0

Each ECO route ended with no detailed-route violation and no net over the
antenna limit in check_antennas. The ECO antenna stage's check of the ECO's
GDS (the top with the four partitions and the SRAMs, 8 threads):

.. code-block:: text

   ANTENNA PASS rtr_top: 0 gates, 0 markers (no markers) in 882 s

so it added no diode and wrote the final report and GDS again from the ECO's
database. The supplies stage found no open supply pin. The flow's own timing
of the final database: setup +0.629 ns and hold +0.118 ns at the slow
corner, setup +2.855 ns and hold +0.117 ns at the fast corner.

Sign-off
--------

``signoff run -j 8 --record signoff/rtr_top.toml`` (signoff 1.6d), 03:49 to
04:09 UTC, which wrote the top's rows of runs/signoff.csv:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 806 s (590 KLayout rules)
   OPEN  levels       0 of 1 items passed (the partition's sign-off says OPEN on its mutants)
   OPEN  goals        1 of 2 items passed (bench_lane_mbps 5051.3, at least 6399)
   SIGNOFF OPEN rtr_top (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, record

Figures against release 1.7's top: setup +0.435 ns at the slow corner in
the functional mode (was +0.514), hold +0.118 ns at the fast corner in the
shift mode (was +0.097), 417,781.9 um2 of cells (was 413,516; the top's
1,068 route diodes and 56 ECO diodes are among them), 49.80 mW (was 49.74),
IR drop 2.69 mV (0.22%), 2,205 excepted endpoints (was 2,181). The partition
keeps antenna_66's verdict: ``SIGNOFF OPEN rtr_port (not signed off): 27
passed; open: mutants``, which the top's levels check follows.

Kit rules that sign-off does not show
-------------------------------------

On the final GDS that sign-off read (``make checks-antenna-rtr_top
checks-antenna-rtr_port checks-wide-space``, 4 threads each):

.. code-block:: text

   ANTENNA PASS rtr_top: 0 gates, 0 markers (no markers) in 1058 s
   ANTENNA PASS rtr_port: 0 gates, 0 markers (no markers) in 453 s
   TM2.bR PASS rtr_top: 0 spaces under 5.0 um beside a line wider than 5.0 um over more than 50.0 um
     (62 merged TopMetal2 polygons)

The top's antenna check reads the top with its four partitions and twenty
SRAMs in one GDS, so the three nets of design review L1 and every other net
into the SRAMs and across the partitions' edges are measured there.

Own scripts
-----------

``make -k checks-flat-timing checks-clock checks-hold checks-utilization
checks-scan checks-reset checks-idle-power checks-spares
checks-reset-domains`` after the top's sign-off, 04:10 to 04:46 UTC, exit
status 0; each script says PASS:

.. code-block:: text

   flat timing   func setup +0.4347 (slow), func hold +0.0759 (fast), shift setup +15.3361 (slow),
                 shift hold +0.0169 (fast), 0 violations in each
   clock, top    clk_core insertion 4.933 ns (slow), mean 4.480 (budget 4.600); unscheduled skew 0.575 (slow),
                 0.390 (typ), 0.298 (fast); rx_clk skew 0.152 (slow); schedule error 0.103 / 0.077 / 0.048 ns
   clock, port   clk_core mean 3.465 ns, skew 0.414 ns, schedule error 0.083 ns (slow)
   hold buffers  rtr_port 329 (1.25% of cell area), rtr_top 1361 (5.32%)
   utilization   rtr_port 52.58% (51% to 53%), rtr_top 40.21%
   scan shift    rtr_port 3 chains, rtr_top 14 chains (17,465 flops), 0 failed
   reset xsim    0 unknown bits at both levels, RTL and netlist
   idle power    rtr_port 9.20% (1.165 of 12.660 mW), rtr_top 10.42% (6.457 of 61.980 mW)
   spares        rtr_port 322 cells in 23 clusters (0.99%), rtr_top 392 in 28 (1.26%), all free
   reset domains 595 register bits, 0 torn

Against release 1.7 the top's flat unscheduled ``clk_core`` skew rose from
0.431 to 0.575 ns at the slow corner (limit 0.6 ns), flat shift-mode hold
fell from +0.045 to +0.017 ns, and the top has one spare cluster fewer (28,
was 29); the cause of each was not traced. Flat functional setup rose from
+0.122 to +0.435 ns.

Hand-off
--------

``make doc-integration RUN=antenna_70`` and ``make doc-schedule
RUN=antenna_70`` wrote the integration guide's ten tables and
doc/skew_schedule.rst from this run; the guide's hold-buffer and idle-power
tables and its prose naming the run were written by hand from the figures
above. The supply table moves the top's ring: VDD sides at y = 3.24 to 13.24
and 1,804.94 to 1,814.94 um (release 1.7: 4.24 to 14.24 and 1,803.94 to
1,813.94). ``make handoff RUN=antenna_70`` then passed (204 s, and again at commit cd4964f, which
holds this record's first version, with a clean checkout): ``PASS:
views and MANIFEST.txt in build/handoff``, every stand-alone SDC of both
levels and modes within 0.000 ps of the project's at slow, typical and fast
(limit 5 ps).

The head of the manifest at commit cd4964f:

.. code-block:: text

   # Hand-off views of rtr_top and its partition, written by scripts/handoff.py
   # commit cd4964f15b1d42141e9d5092751402ba85c97f36
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 68368cb975f69ea2b09a4eee0e041d3ca90e8246319ef43f0e2dee9013c1afed run antenna_70
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb sha256 6d35ec6bf0f66b43348677ce0332d0c623d67c8a2fedffa4609e591a3e036f42 run antenna_70
   # stand-alone SDC rtr_port func: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_port shift: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_top func: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_top shift: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # file bytes sha256 commit run
   rtr_top/rtr_top.gds 72245900 18c7d585e92f7c5f61143c5e8d1f75fd6eba2748a5a48396877c28e63fed88cb cd4964f15b1d42141e9d5092751402ba85c97f36 antenna_70
   rtr_port/rtr_port.gds 34383054 1c5d01bd78b60512f461d0bcc8e4dfd3509c1192589e6595e5f3d409e5e66cc3 cd4964f15b1d42141e9d5092751402ba85c97f36 antenna_70
   rtr_port/rtr_port.lef 36825 dc17b443d12f30d22412a2ba883c0184d6b11a53a48c773a3ee61d4bd709b870 cd4964f15b1d42141e9d5092751402ba85c97f36 antenna_70
