Release 1.7
===========

.. image:: release_1_7_top.png

.. image:: release_1_7_port.png

The routed top with its four partitions, and the routed partition. The black
frames are the spare clusters.

Release 1.7 lays both levels out again from ``rtl/``, which mends three faults
at the ports (design review P1 to P4). Release 1.6's metal-only fix is not part
of it; its files stay in eco/release_1_6/ and run at commit e24d0e1.

How it ran
----------

Release 1.7 is ``make signoff SIGNOFF_FLAGS=--record`` of main at commit
**9a56a06**, then ``make handoff RUN=release_1_7``, in one clone with an
empty HOME, 2026-12-29 from 01:29:44 UTC; ``make signoff`` ended with exit
status 0 at 07:08:17 UTC (20,313 s). The clone's build folder held the
partition as its rebuild at commit 800430a had left it, from an empty build
folder on this machine (below). The commits from 800430a to 9a56a06 change
CI, the kit's default root (which the run's environment sets to the same
folder) and documents, and no input of a flow stage, so
scripts/flow_stamp.py found each of the partition's stages up to date. The
top had no build folder and was laid out from synthesis. The partition's
sign-off ran beside the top's flow, then the top's sign-off and the own
scripts; ``make doc-integration``, ``make doc-schedule`` and the hand-off
followed in the same clone.

Stages (seconds, from the runs' logs): partition synthesis 29, floorplan 15,
global placement 113, placement 48, clock tree 274, routing 2,391, final 127,
ECO 4,800, views 748 (the rebuild at 800430a); top synthesis 31, floorplan
24, placement 318, clock tree 815, routing 2,986, final 178, ECO 11,925,
supplies 23 (with the GDS streamed again). 8 threads for the partition's flow and each sign-off, 4 for
the top's flow, on this machine's cores (Xeon at 2.0 GHz).

Earlier starts
~~~~~~~~~~~~~~

The same make was started four times before, in a clone on the machine that
this one replaced, from an empty build folder at commit e8118a8; each start
redid only the stages whose inputs' content had changed:

1. 2026-12-28 03:33 UTC, commit e8118a8: the partition, its sign-off, and the
   top through its final stage; stopped in the top's ECO.
2. 15:01 UTC, commit 3dda9d6: the top's ECO (10,922 s) and both sign-offs.
   The top's failed two checks (grid and crossings, below), mended at
   331a834.
3. 18:17 UTC, commit 331a834: the top's new supplies stage, both sign-offs
   and the own scripts, exit status 0; ``make handoff RUN=release_1_7``
   failed, since the supplies stage had left the top's GDS older than its
   database.
4. 20:06 UTC, commit 800430a, whose supplies stage also writes the DEF and
   streams the GDS again: the supplies stage and the top's final timing
   passed, and the machine was shut down during the top's sign-off. The
   clone's build folder and logs were lost with it.

Every stage report of the top, every figure and verdict of both
sign-offs and of the own scripts, both layout pictures and the generated
tables of doc/integration.rst and doc/skew_schedule.rst in this run are the
same as the third start's. The top's sign-off in this run reads the GDS that
the supplies stage streams. ``make handoff RUN=release_1_7`` passed in
272 s (``PASS: views and MANIFEST.txt in build/handoff``): the stand-alone
SDC of both levels and modes time every port within 0.000 ps of the
original at slow, typical and fast (limit 5 ps). ``--record`` wrote both
levels' rows of runs/signoff.csv; the top's replace release 1.6's.

The partition rebuilt on a new machine
--------------------------------------

A new clone of main at commit 800430a, on the machine that replaced the lost
one, with an empty HOME and an empty build folder, 2026-12-28 20:29 UTC to
00:01 UTC the next day: ``make rtr_port-eco-timing rtr_port-abstract``
(8,645 s, exit status 0), then ``signoff run -j 8 signoff/rtr_port.toml`` (2,035 s) and
``signoff run -j 8 --record signoff/rtr_port.toml`` (2,143 s), each with its
own output folder. Every stage's report and every sign-off figure is the
same as the first start's: the ECO's lines below (``eco: before
setup_worst_ns 0.106``, ``after 0.348``, ``eco_load: after 0.333 / 0.040``,
``eco_shift: after 0.052``, ``eco_hold_fast: after 0.102``), and sign-off's

.. code-block:: text

   setup_slack_func  slow 0.204626  typ 0.702575  fast 0.894195
   hold_slack_func   slow 0.173827  typ 0.160313  fast 0.043172
   setup_slack_shift slow 16.943588
   hold_slack_shift  slow 0.323945  typ 0.168919  fast 0.077532
   cell_area_um2 431627.616  wire_length_um 1347966.455  power_mw 10.129
   ir_drop_pct 0.027  clock_slew_ps 61.14  port_skew_ns 1.168
   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The first of the two sign-offs, without ``--record``, failed its record check
(``SIGNOFF FAIL``, 27 passed; failed: record), since runs/signoff.csv then
held release 1.6's partition figures: ``bench_lane_mbps`` 5,051.3 against
6,400 (the bench's burst mix, new since release 1.6), excepted endpoints
190 against 154 and wire length 1.348e+06 against 1.3214e+06 um. The second
wrote the partition's rows. The release run above signs off this
partition again.

The mends
---------

Each was run on the RTL before and after its mend (the bench on the RTL of
e24d0e1 and of a5c18a3, and the reset-domain check on both;
runs/release_1_7_trials):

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
     - FAIL, 20 problems
     - PASS, 595 register bits that ``rst_cfg_n`` clears asynchronously

In this run the bench passes all 12 runs at both levels, and on both netlists
of both levels (sign-off ``bench`` and ``gatesim``), and ``make
checks-reset-domains`` passes.

The partition ECO
-----------------

From its reports, on the flow's extraction:

.. code-block:: text

   eco:           before  setup_worst_ns 0.106 setup_violations 0 hold_worst_ns 0.043 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco:           after   setup_worst_ns 0.348 setup_violations 0 hold_worst_ns 0.101 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco_load:      _20157_ sg13g2_inv_1 drives 292.8 fF (limit 300 fF): sg13g2_inv_2
   eco_load:      after   max_cap_violations 0 max_slew_violations 0 setup_worst_ns 0.333 hold_worst_ns 0.040
   eco_shift:     before  hold_worst_ns -0.248 hold_violations 17 setup_worst_ns 16.958
   eco_shift:     after   hold_worst_ns 0.052 hold_violations 0 setup_worst_ns 16.958
   eco_hold_fast: before  hold_worst_ns -0.016 hold_violations 1 setup_worst_ns 0.874
   eco_hold_fast: after   hold_worst_ns 0.102 hold_violations 0 setup_worst_ns 0.874

The top ECO
-----------

The routed top before its ECO (the flow's report, slow corner) read -0.98 ns
worst setup, -45.92 ns TNS, 89 setup and 13 hold violations. The worst path
was the ring registers' clear from ``u_cfg_alive`` (the ``rst_cfg_n``
synchronizer into ``clk_core``) to output 0's queue, a recovery check: its
launch clock ran through three balance delay cells (1.48 ns) in the free
group ``clock_group_0``'s branch, and its data through eight ``sg13g2_buf_1``.
The ECO's free-tree step reworks that branch first:

.. code-block:: text

   eco:           before  setup_worst_ns -0.921 setup_violations 88 hold_worst_ns 0.258 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco:           free trees: balance_delay_cell7636 sg13g2_dlygate4sd1_1 -> sg13g2_buf_2 for clock_group_0
   eco:           free trees: 18 buffers made sg13g2_buf_4, 0 left
   eco:           top tree: partitions' sinks at 4.194, 4.311, 4.267, 4.185 ns, mean 4.239 ns
   eco:           cells added or resized: 187; nets rerouted: 276 (wires destroyed: 259); antenna rounds: 1, nets still over: 0
   eco:           after   setup_worst_ns 0.626 setup_violations 0 hold_worst_ns 0.335 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco_load:      drivers resized: 6, buffers added: 0
   eco_load:      after   max_cap_violations 0 max_slew_violations 0 setup_worst_ns 0.599 hold_worst_ns 0.335
   eco_chains:    cells added or resized: 0
   eco_shift:     before  hold_worst_ns 0.003 hold_violations 0 setup_worst_ns 1.245
   eco_shift:     cells added or resized: 47; nets rerouted: 94
   eco_shift:     after   hold_worst_ns 0.131 hold_violations 0 setup_worst_ns 1.245
   eco_hold_fast: before  hold_worst_ns 0.116 hold_violations 0 setup_worst_ns 2.898
   eco_hold_fast: cells added or resized: 0
   eco_supplies:  clock_pad_cell_eco_010095 VDD (sg13g2_buf_4) on no net
   eco_supplies:  clock_pad_cell_eco_010095 VSS (sg13g2_buf_4) on no net
   eco_supplies:  supply pins on no net: 2 before, 0 after, on 1 cells

The flow's final timing on the ECO's extraction: setup +0.633 ns (slow; the
worst endpoints are the scan outputs, ``scan_out[4]``), hold +0.337 ns (slow)
and +0.116 ns (fast).

Two of the top's sign-off checks failed at the second start, and were mended
at commit 331a834:

- **grid, pins.** ``clock_pad_cell_eco_010095``, the buffer that the ECO's
  top-tree step puts in front of a partition's clock pin, had its VDD and VSS
  pins on no net. The step gives it the tap's dont_touch before the route's
  ``global_connect``, which passes over dont_touch cells. The new stage
  ``eco_supplies`` (flow/rtr_top/eco_supplies.tcl), after the ECO, joins every
  supply pin that is on no net through the database's own global connections,
  with the cell's dont_touch lifted for the call, and fails if any stays open.
  It moves no cell and changes no wire, so the ECO's GDS and parasitics
  stand. On a copy of the ECO's database with the VSS rule removed it fails
  (``FLW-0981 eco supplies: 1 supply pins still on no net``). The top-tree
  step itself is unchanged, since a change there reruns the three-hour ECO.
- **crossings, unlisted.** ``u_regs.tbl_wr_en`` to ``u_port*.tbl_wr_en``.
  Since the table-state mend the partition takes the pin into one register
  (``table_write_q``), so its view has a check there in both modes' clocks,
  as ``tbl_valid`` and ``tbl_live`` have. signoff/rtr_top.toml lists it with
  the same reason: in func both ends are ``clk_cfg`` registers and
  ``scan_clk`` reaches neither.

Sign-off verdicts
-----------------

Sign-off version 1.6d, this run, both levels.

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, record

   rtr_port OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  OPEN  levels   fail rtr_port: build/signoff/rtr_port/report.json says OPEN
   rtr_top  OPEN  goals    fail bench_lane_mbps: 5051.3 (at least 6399)

Release 1.7 is **not signed off**: the partition's mutants (25 of 30 against
26), which the top's levels check follows, and the lane throughput on the
bench's burst mix. Every other check passes at both levels: bench and
gate-level bench, coverage, equivalence, the RTL check, structure, crossings,
placement, grid, routing, antennas, electrical, slack at every corner and
mode, power, IR drop, DRC and LVS; the top's mutants 26 of 30 (control 19 of
20) and its planted fault (``faults``). ``lock`` is not applicable in a
checkout outside the project's home; ``signoff lock`` in the project's home
passes. The release bars (``--release``) were not run: nothing may be open
there, and the three open items above stay open.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Partition
     - Top
     - Release 1.6 (partition / top)
   * - Setup, func, slow / typical / fast (ns)
     - +0.205 / +0.703 / +0.894
     - +0.514 / +2.079 / +2.912
     - +0.237 / +0.446 (slow)
   * - Hold, func, slow / typical / fast (ns)
     - +0.174 / +0.160 / +0.043
     - +0.347 / +0.214 / +0.097
     - +0.079 / +0.108 (fast)
   * - Setup, shift, slow (ns)
     - +16.944
     - +0.954
     - +17.151 / +0.840
   * - Hold, shift, slow / typical / fast (ns)
     - +0.324 / +0.169 / +0.078
     - +0.296 / +0.225 / +0.123
     - +0.035 (slow) / +0.088 (fast)
   * - Standard-cell area (um2)
     - 431,627.6
     - 413,516.3
     - 431,388 / not in this table
   * - Wire length (um)
     - 1,347,966
     - 2,301,734
     - 1,321,389 / not in this table
   * - Clock slew, sign-off's figure (ps)
     - 61.1
     - 108.5
     - not compared
   * - Power, sign-off's workload (mW)
     - 10.129
     - 49.743 (partitions' SRAMs 40.515 of it)
     - 10.30 / not in this table
   * - Static IR drop
     - 0.027%
     - 0.224%
     - 0.034% / 0.228%
   * - Mutants, all / control
     - **83.3%** / 80.0%
     - 86.7% / 95.0%
     - 83.3% / 75.0% and 86.7% / 95.0%

The partition's figures are those of every sign-off of its database, in
this run and in the rebuild (above) as in the first start.

The partition's mutants
-----------------------

The same five survivors as in every release since 1.0. One of them,
``sym_valid`` stuck at 1 in the framer's idle term (survivor 17), changes only
the lane clock gate's enable: the net reaches no cell but the gate, so the
mutant opens the gate on the two rx clock edges after each rx reset release
and changes no register. Sign-off's mutant check says in its help that its
proof replaces such a power-saving enable. Its proof log for this mutant reads
"Output 0 of miter ... was asserted in frame 0. Networks are not equivalent"
with sign-off 1.6d in this run, as with the version before, so the mutant
stays a survivor instead of being replaced by a new draw; signoff/pending
gives that as a tool reason. The gate monitor's lane-gate closing check
(``make checks-gates``, design review V1) stands in: it passes on the RTL (0 of
374,544 closed edges passed over the 12 runs) and fails with the mutant
applied by hand (runs/release_1_7_trials). The other four show nowhere at the
ports under the traffic and clocks that the specification allows
(signoff/pending). The control draw passes, 16 of 20.

Own scripts
-----------

Run by ``make signoff`` after the top's sign-off, this run, each with its
own output folder, but for ``make checks-gates``.

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures (release 1.6 in brackets)
   * - flat_timing.py
     - PASS
     - func setup +0.122 ns slow (+0.446), func hold +0.043 ns fast (+0.079),
       shift setup +14.74 ns slow (+15.25), shift hold +0.305 ns slow
       (+0.002) and +0.045 ns fast (+0.067)
   * - clock_report.py, rtr_top (flat)
     - PASS
     - unscheduled clk_core skew 0.431 / 0.353 / 0.301 ns, slow / typical /
       fast (0.407 / 0.261 / 0.196; limit 0.6); insertion 4.838 ns (4.301;
       limit 5.1), mean 4.399 ns (3.873; budget 4.6); scheduled sinks
       0.089 / 0.074 / 0.058 ns (0.078 / 0.068 / 0.050; limit 0.15); rx_clk
       skew 0.177 ns (0.255)
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.396 / 0.268 / 0.214 ns (0.401 / 0.241 / 0.173); insertion
       3.919 ns (3.851), mean 3.503 ns (3.435); scheduled sinks 0.066 /
       0.049 / 0.038 ns (0.073 / 0.061 / 0.042)
   * - hold_buffers.py
     - PASS
     - partition 333 cells, 5,443.2 um2, 1.26% (1.03%); top 1,136 cells,
       18,532.3 um2, 4.48% (3.57%); limit 10%
   * - utilization.py
     - PASS
     - partition 52.41% (52.38%; band 51% to 53%); top 39.80% (37.37%)
   * - scan_shift.py
     - PASS
     - partition 3 chains, 3,570 flops (3,569); top 14 chains, 17,465 flops
       (17,297), the clk_cfg divider's register off the chains as the flow
       leaves it; no spare on a chain
   * - reset_xsim.py
     - PASS
     - no unknown bit on the control outputs after reset, RTL and netlist,
       both levels
   * - idle_power.py
     - PASS
     - partition 1.168 of 12.640 mW (9.24%; 1.141 of 12.510, 9.12%); top
       with its partitions 6.495 of 61.850 mW (10.50%; 6.282 of 61.030,
       10.29%); limit 15%; workload power within release 1.5's plus 2%
       (12.760 / 62.251 mW)
   * - spare_table.py (``make checks-spares``)
     - PASS
     - partition 322 spares in 23 clusters, 4,256.6 um2, 1.00% (336 in 24,
       1.04%), farthest register 252.7 of 270 um; top 406 in 29 clusters,
       5,367.0 um2, 1.31% (420 in 30, 1.45%), farthest register 240.8 of
       320 um, the register block and output stages 197.6 of 200 um; every
       spare free
   * - reset_domains.py
     - PASS
     - 595 register bits that ``rst_cfg_n`` clears asynchronously, none
       reaching state that it keeps but through one register (not run in
       release 1.6: it fails on that RTL)
   * - ``make checks-gates``
     - PASS
     - third start, in the same checkout (``make signoff`` does not run it;
       CI does, and it passed there on this commit): the root gates' monitor over
       the 12 bench runs, and the lane gates 0 of 374,544 closed edges
       passed

Where the figures moved:

- Flat setup in func, +0.122 ns, is 0.39 ns below the top's sign-off
  (+0.514 ns). Its worst path is a scan input, ``scan_in[4]`` to
  ``u_port1/u_decoder.sym_q[0]`` (SCD), timed in func against ``rx_clk1``
  with 4 ns of input delay: the data passes seven ``sg13g2_dlygate4sd3_1``
  hold cells, five of the top's and two of the partition's, 4.60 ns in all.
  The top's sign-off reads the partition's input through its view; flat
  timing through its cells and clock tree.
- The top's clock insertion grew by 0.54 ns to 4.838 ns and its mean arrival
  by 0.53 ns to 4.399 ns, within 5.1 ns and the 4.6 ns budget. The ECO's top
  tree step brings the top's own clk_core registers to the partitions' mean
  sink arrival, which it read at 4.239 ns (slow); the partition's own
  insertion rose by 0.07 ns. How the rest divides between the top's tree
  and the free groups' branches was not analysed.
- The top's hold buffers rose from 848 to 1,136 cells (4.48% of the cell
  area against 3.57%), and its utilization from 37.37% to 39.80%, 1.8 points above the
  plan's 38%; the rest of the growth was not broken down.
- The partition's scan_clk port-register skew in shift mode is 1.168 ns
  against sign-off's 1.2 ns: the new clk_cfg register ``table_write_q``
  (the table-state mend) is clocked at 2.397 ns against a mean of 3.565 ns
  (slow).

Open
----

- The partition's mutants, 25 of 30 against 26 (signoff/pending, a tool row
  for survivor 17), which the top's levels check follows.
- Lane throughput, 5,051.3 Mb/s against 6,399 on the burst mix
  (signoff/pending, bench ``workload``).
- The reset-domain check follows ``rst_cfg_n`` alone (design review, section
  Faults at the ports of release 1.7).
- The ECO's top-tree step still gives its buffer dont_touch before the
  route's ``global_connect``; the ``eco_supplies`` stage mends the database
  after it.
- The top's flat func setup, +0.122 ns, on a scan input's path through the
  shift-mode hold cells.
