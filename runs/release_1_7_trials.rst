Release 1.7 trials
==================

.. image:: release_1_7_port.png

The routed partition of the third run (commit e8118a8), laid out from the
mended RTL. The black frames are the spare clusters.

Three clean runs of ``make signoff SIGNOFF_FLAGS=--record``, each on a clone of
main in a folder of its own, with an empty HOME and an empty build folder.
None reached the top's sign-off: the first was stopped after the partition,
the second and the third by the end of their working sessions, the second
with the top in detailed routing and the third with the top in its ECO. The
partition was also built in the working build folder from the second run's
inputs; its ``6_final.def`` equals the second run's byte for byte, and
the third run's routed partition before its ECO equals both. CI (``.ci/run``,
clean clone, empty HOME) passed at b93712c in 20 min 34 s, beside the second
run, and at f71b3de, which has the gate monitor's check and this run's flow, in
18 min 15 s, beside the third run.

All three runs lay the levels out again from ``rtl/``, which mends three
faults at the ports (design review P1 to P4). Release 1.6's metal-only fix is not part
of them.

The mends
---------

Each was run on the RTL before and after its mend (the bench on the RTL of
e24d0e1 and of a5c18a3, and the reset-domain check on both):

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - Lane reset with held count sets (``reset_lane``, 16 cases of held
       count 1 to 3 and gaps of 0 to 3 IDLEs)
     - every case: ``rx_link`` stays low 2,000 ``clk_core`` cycles
     - the link rises after 13 to 15 cycles, frames delivered, 16 credits
   * - One-cycle stall of ``mem0_ready`` in every N cycles (``traffic``,
       2,000 cycles each)
     - 50, 100, 200 and 250 ready cycles without a word for N = 40, 20, 10
       and 8; none for N = 5 and 3
     - none for every N
   * - ``rst_cfg_n`` into the table state (scripts/reset_domains.py)
     - FAIL, 20 problems: ``tbl_swap[N]`` reaches ``tbl_live[N]`` and
       ``tbl_valid[N]``; ``tbl_wr_en[N]`` and each partition's
       ``u_cfg_reset.released`` reach the table SRAM's ``A_MEN`` and
       ``A_WEN``
     - PASS, 595 register bits that ``rst_cfg_n`` clears asynchronously

Lane throughput
---------------

The workload measures three mixes (bench ``workload``), and ``lane_mbps`` is
the lowest. The figures are the same on release 1.6's RTL.

.. list-table::
   :header-rows: 1

   * - Mix
     - Mb/s
   * - long frames, 400 to 512 bytes, each round into a permutation of the
       outputs
     - 6,400.0
   * - lengths uniform over 8 to 512 bytes, each lane into its own output
     - 6,344.4
   * - one 512-byte frame and sixteen 8-byte frames, repeated, each lane into
       its own output
     - 5,051.3

The goal of 6,399 is missed and listed in signoff/pending. A frame's blocks
return only after its last word is read, and each short frame takes a whole
block and credit, so the short frames behind a long one hold the lane's other
eight blocks until the long frame is read out, and the next long frame waits
for credits.

First run: partition hold
-------------------------

The first run, of commit 616d7bd, was stopped after the partition. Sign-off's
timing checks on that partition (``--only corners,parasitics,slack``) missed
hold in func at the fast corner:

::

    fail hold/func/fast_1p32V_m40C: -0.037355 ns (at least 0), u_ingress.xp_wdata[30]$_DFF_PN0_/Q to
      g_xp[0].u_xp.u_sram.u_macro/A_DIN[30]; 5 of 7393 endpoints miss, by 0.08257 ns in all

The ECO's early-sink step had put a ``sg13g2_dlygate4sd2_1`` in front of that
SRAM's ``A_CLK`` (3.131 to 3.416 ns at the slow corner), and the ECO's hold
repair, which times the new cell before it is routed, left the SRAM's data
inputs at +0.101 ns; the flow's final report read -0.017 ns. Commit b93712c
repairs functional hold once more at the fast corner on the extraction of the
ECO's routed database, as the top's ECO already did:

::

    eco_hold_fast: before  hold_worst_ns -0.017 hold_violations 1 setup_worst_ns 0.874
    eco_hold_fast: cells added or resized: 14
    eco_hold_fast: after   hold_worst_ns 0.102 hold_violations 0 setup_worst_ns 0.874

.. list-table::
   :header-rows: 1

   * - Partition, sign-off
     - 616d7bd
     - b93712c
     - Release 1.6
   * - Setup, worst of every mode and corner
     - +0.204 ns
     - +0.205 ns
     - +0.237 ns
   * - Hold, worst of every mode and corner
     - **-0.037 ns** (func, fast)
     - +0.043 ns (func, fast)
     - +0.035 ns
   * - Hold, shift, fast and slow
     - +0.078 and +0.323 ns
     - +0.077 and +0.323 ns
     - not in its record

Second run: partition load
--------------------------

The second run, of commit b93712c, completed the partition's sign-off:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _20157_/Y 325.7 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _20157_/Y 325.7 fF (at most 300)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

``_20157_`` is a ``sg13g2_inv_1`` on the inverted ``commit_tag[2]`` that
drives the descriptor stores. The flow's extraction reads 292.9 fF there,
under the ECO's repair threshold of 80% of the limit, and the partition ECO
had no load step on its own extraction, which the top's ECO has
(flow/rtr_top/eco_load.tcl, for the 12% that sign-off reads above the flow on
a long net). Commit a8318a1 adds that step to the partition ECO. On a copy of
this run's routed partition the step made ``_20157_`` a ``sg13g2_inv_2`` and
rerouted 2 nets with no DRC or antenna, and sign-off's parasitics, electrical
and slack checks then passed (19 of 19 electrical items, setup +0.205 ns, hold
+0.043 ns). The step has not yet been part of a full run.

Every other check of the partition passes there: bench and gate-level bench,
coverage, equivalence, the RTL check, structure, crossings, placement, grid,
routing, antennas, IR drop, DRC and LVS. The mutants are 25 of 30 against 26,
the same five survivors as in every release since 1.0; the control draw passes
(16 of 20). Cell area 431,636.7 um2 (release 1.6: 431,388), sign-off power
10.130 mW.

The second run's top
--------------------

The second run's top was placed on that partition's views and reached
detailed routing before the run ended. Its global route had no overflow
(27.16% of the resources, Metal3 at 48.00%) and the flow's worst setup slack
there was +0.32 ns with no negative slack. The top was not routed, its ECO not
run, and it has no sign-off figure from the mended RTL.

Third run: the partition passes but for its mutants
---------------------------------------------------

The third run, of commit e8118a8, started at 03:33:13 UTC. At 05:07:39 UTC,
while the partition was in its ECO, its checkout was brought to commit
7c7a2fc, and at 08:01:28 UTC to f71b3de. No input of any flow stage changed
between them: they add the gate monitor's lane-gate closing check
(tb/gate_monitor.sv, scripts/gate_check.py and its tests), change the plan's
and the design review's text, and change the reason of the partition's mutant
row in signoff/pending, which the partition's sign-off, begun at 05:56, read.

Stages (seconds, from the run's log): partition synthesis 28, floorplan 14,
global placement 88, placement 42, clock tree 327, routing 2,029, final 102,
ECO 5,221, views 706; top synthesis 32, floorplan 27, placement 297, clock
tree 892, routing 3,491, final 185; the top's ECO began at 07:20 UTC and was
in its first step, the trees' balance and timing repair (flow/rtr_port/eco.tcl),
when the run ended. The stages took 2.1 to 3.6 times as long as
release 1.5's, on this machine's cores (Xeon at 2.0 GHz) and with other work
beside them: until 07:24 UTC a build of the top on the second run's partition
in the working build folder, on 4 threads (its ECO's first step alone took
2 h 5 min, and it was stopped then), and until about 05:00 bench and mutant
runs of sign-off on 3 threads.

The partition ECO, from its reports (the flow's extraction):

.. code-block:: text

   eco:           before  setup_worst_ns 0.106 setup_violations 0 hold_worst_ns 0.043 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco:           cells added or resized: 233; nets rerouted: 430 (wires destroyed: 314); antenna rounds: 1, nets still over: 0
   eco:           after   setup_worst_ns 0.348 setup_violations 0 hold_worst_ns 0.101 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco_load:      _20157_ sg13g2_inv_1 drives 292.8 fF (limit 300 fF): sg13g2_inv_2
   eco_load:      nets rerouted: 2 (wires destroyed: 2); antenna rounds: 0, nets still over: 0
   eco_load:      after   max_cap_violations 0 max_slew_violations 0 setup_worst_ns 0.333 hold_worst_ns 0.040
   eco_shift:     before  hold_worst_ns -0.248 hold_violations 17 setup_worst_ns 16.958
   eco_shift:     cells added or resized: 23; nets rerouted: 46
   eco_shift:     after   hold_worst_ns 0.052 hold_violations 0 setup_worst_ns 16.958
   eco_hold_fast: before  hold_worst_ns -0.016 hold_violations 1 setup_worst_ns 0.874
   eco_hold_fast: cells added or resized: 14; nets rerouted: 28; antenna rounds: 1, nets still over: 0
   eco_hold_fast: after   hold_worst_ns 0.102 hold_violations 0 setup_worst_ns 0.874

The load step of commit a8318a1 made ``_20157_`` a ``sg13g2_inv_2``, as it did
on the second run's copy. The partition's sign-off, 05:56 to 06:38 UTC on 8
threads beside the top's flow (its DRC 2,473 s of it):

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
                      pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Partition, sign-off
     - Second run (b93712c)
     - Third run (e8118a8)
     - Release 1.6
   * - Setup, func, slow / typical / fast (ns)
     - +0.205 / not read / not read
     - +0.205 / +0.703 / +0.894
     - +0.237 / +0.642 / +0.864
   * - Hold, func, slow / typical / fast (ns)
     - not read / not read / +0.043
     - +0.174 / +0.160 / +0.043
     - +0.139 / +0.152 / +0.079
   * - Setup, shift, slow (ns)
     - not read
     - +16.944
     - +17.151
   * - Hold, shift, slow / typical / fast (ns)
     - +0.323 / not read / +0.077
     - +0.324 / +0.169 / +0.078
     - +0.035 / +0.100 / +0.087
   * - Worst load against its limit, slow
     - **325.7 fF** against 300 (``_20157_``)
     - all 19 electrical items pass
     - all pass
   * - Port-register skew, func, slow (ns)
     - not read
     - 0.388
     - 0.388
   * - Standard-cell area (um2)
     - 431,636.7
     - 431,627.6
     - 431,388
   * - Wire length (um)
     - not read
     - 1,347,966
     - 1,321,389
   * - Power, sign-off's workload (mW)
     - 10.130
     - 10.129
     - 10.30
   * - Static IR drop
     - not read
     - 0.027%
     - 0.034%
   * - Mutants, all / control
     - **83.3%** / 80.0%
     - **83.3%** / 80.0%
     - **83.3%** / 75.0%

The worst setup is the grant loop, ``xp_gnt[3]`` to ``g_xp[3].u_xp.xp_req``
(+0.205 ns), and the worst hold the SRAM data inputs of ``g_xp[2]`` from the
ingress stage at the fast corner (+0.043 ns). Every check but the mutants
passes: bench and gate-level bench, coverage (99.1% of lines, 97.0% of
branches), equivalence, the RTL check, structure, crossings, placement, grid,
routing, antennas, power, IR drop, DRC and LVS.

The partition's own scripts were run by hand on this partition from the same
checkout (08:07 to 08:19 UTC, each with its own output folder), since the
run's own last step comes after the top:

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
     - Release 1.6
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.396 / 0.268 / 0.214 ns (slow / typical / fast); insertion
       3.919 ns, mean 3.503 ns; scheduled sinks from plan at most 0.066 /
       0.049 / 0.038 ns; rx_clk skew 0.177 / 0.101 / 0.078 ns
     - skew 0.401 ns, insertion 3.851 ns, scheduled 0.073 ns (slow)
   * - scan_shift.py, rtr_port
     - PASS
     - 3 chains (2,811, 756 and 3 flops), 3,570 flops, none off a chain
     - 3 chains, 3,569 flops
   * - reset_xsim.py, rtr_port
     - PASS
     - no unknown bit after reset, RTL and netlist
     - pass
   * - idle_power.py, rtr_port
     - PASS
     - 1.168 of 12.640 mW (9.24%), 99.8% of pins annotated
     - 1.141 of 12.510 mW (9.12%)
   * - spare_table.py, rtr_port
     - PASS
     - 322 spares in 23 clusters, 4,256.6 um2, 1.00%
     - 336 in 24 clusters, 1.04%
   * - hold_buffers.py
     - FAIL, on the top's missing database; partition figures
     - partition 333 cells, 5,443.2 um2, 1.26% of 431,627.6 um2
     - 273 cells, 1.03%
   * - utilization.py
     - FAIL, on the top's missing database; partition figures
     - partition 52.41% (band 51% to 53%), die 922.56 x 1,474.20 um
     - 52.38%
   * - reset_domains.py
     - PASS
     - 595 register bits that ``rst_cfg_n`` clears asynchronously, none
       reaching kept state but through one register
     - not run (fails on release 1.6's RTL)

Flat timing across the hierarchy, and the top's clock, scan, reset and idle
figures, need the top's final database and were not run.

The mutants' five survivors are those of every release since 1.0. One of
them, ``sym_valid`` stuck at 1 in the framer's idle term, changes only the
lane clock gate's enable, whose net reaches no cell but the gate: the mutant
opens the gate on the two rx clock edges after each rx reset release and
changes no register. Sign-off's mutant check says in its help that its proof
replaces such a power-saving enable; its proof log for this mutant reads
"Networks are not equivalent", in frame 0, so it stays a survivor and is not
replaced by a new draw. signoff/pending now gives that as a tool reason. The
bench judges the block at its ports, so it cannot catch the mutant, and a
bench that reads inside the design fails sign-off's design check (tried: 48
places where the bench reaches inside the design). The gate monitor's
lane-gate closing check (design review V1) stands in:

.. code-block:: text

   scripts/gate_check.py, RTL of ebe8d3f, 12 runs:  LANE CLOSED 0 of 374,544 closed edges passed; PASS
   the same with the mutant by hand, idle:           u_port0.u_lane_gate passed 2 closed edges (each port 2); FAIL
   the same with the mutant by hand, reset_lane:     u_port0 to u_port3 each passed 26 of 6,736 to 7,026 closed edges; FAIL
   a gate model that never closes, idle:             each lane gate passed 3,113 of 3,113 closed edges; FAIL

The top's surviving mutant that holds a count-set state bit at 1 in the same
enable fails it too (3,113 of 3,113 edges in ``idle``). CI runs it in every
landing (``make checks-gates``).

The third run's top
-------------------

The top was placed on the third run's partition views and routed with no
overflow and no DRC violation (routing stage 3,491 s). The flow's report of
the routed top before its ECO (slow corner, the flow's extraction):

.. code-block:: text

   worst slack max -0.98
   tns max -45.92
   setup violation count 89
   hold violation count 13

   Startpoint: u_cfg_alive.q$_DFF_PN0_ (clk_core)
   Endpoint: g_dest[0].u_queue.head[17]$_DFF_PN0_ (recovery check against clk_core)
      4.12 ^ u_cfg_alive.q$_DFF_PN0_/CLK
      4.68 ^ _143_/X (sg13g2_or2_1)
      5.18 ^ place6634/X (sg13g2_buf_4)
      ... 2 sg13g2_buf_2 and 8 sg13g2_buf_1 (place6599 to place6584)
     10.26 ^ g_dest[0].u_queue.head[17]$_DFF_PN0_/RESET_B

The worst path is the ring registers' clear from ``u_cfg_alive`` (the
``rst_cfg_n`` synchronizer into ``clk_core``) across the band to output 0's
queue, 5.6 ns of placement buffers, eight of them ``sg13g2_buf_1``. The build
of the top on the second run's partition, in the working build folder, read
-0.26 ns as its worst there, and its ECO's first step ended at +0.640 ns setup
and +0.331 ns hold (flow). The ECO's first step read -0.921 ns and 88 setup
violations on its own extraction before its repair
(``eco: before setup_worst_ns -0.921 setup_violations 88 hold_worst_ns 0.258``).
The path's launch is late by its clock: ``u_cfg_alive`` is a register of the
free group ``clock_group_0``, whose branch runs through three balance delay
cells (1.48 ns) to match the gated branches, and that step's free-tree
changes rework that branch first. After them and the top tree's balance the
step's timing repair began at +0.303 ns worst setup slack and ended at
+0.626 ns (14 cells resized, 2 pin swaps; 5 endpoints left inside the top
ECO's 0.7 ns setup margin, worst ``scan_out[4]``), on the ECO's own
extraction. The step was in its detailed routing when the run ended, so no
routed figure of the top's ECO exists.

Open
----

- The top from the mended RTL: its ECO, with the recovery path from
  ``u_cfg_alive`` above, its sign-off, the own scripts on both levels, and
  the hand-off. A full ``make signoff`` repeats the partition, whose stages
  are not redone in a build folder that keeps them.
- Lane throughput, 5,051.3 Mb/s against 6,399 on the burst mix
  (signoff/pending).
- Partition mutants, 25 of 30 against 26 (signoff/pending, a tool reason
  for the lane gate's survivor, with the gate monitor standing in).
- The reset-domain check follows ``rst_cfg_n`` alone (design review, section
  Faults at the ports of release 1.7).
