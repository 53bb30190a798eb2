Release 1.5
===========

.. image:: release_1_5_top.png

.. image:: release_1_5_port.png

The black frames in both pictures are the spare clusters.

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**c5b9e93**, in a folder of its own, with an empty HOME and an empty build
folder, from 04:46:41 to 07:32:40 UTC (165 min 59 s, exit status 0), without
a stop. At 06:00:02 UTC, while the top was in its routing stage, the
checkout was brought to commit 70c2812. Between the two commits no input of
any flow stage changed: they remove the top's setup row from signoff/pending
(which the top's sign-off, begun at 07:01, read), teach scripts/spare_table.py a
fix's list of used spares (which ``make checks-spares`` ran without one), and
change the CI targets, tests and documents. Afterwards, in the same checkout:
``make doc-integration RUN=release_1_5``, ``make doc-schedule
RUN=release_1_5``, ``make handoff RUN=release_1_5`` and ``signoff run ... -j 4
--release`` of each level, each with its own output folder.

Against release 1.4 (commit 276c454) it carries:

- spare cells at both levels, made after global placement, with the top's
  band two rows taller to stay at 38% (commit 52c3adb; plan, section Spare
  cells), their table (scripts/spare_table.py, ``make checks-spares``) and
  the spare-aware own scripts and CI floorplan check (commit cf244ca);
- the partition ECO's setup guard for its functional hold repair (commit
  7e6ff3f; plan, section Port budgets), after the derivation of the
  partition's minimum input delays from the routed top (scripts/port_budget.py,
  commit edbb46a) showed that the grant's budget cannot be raised;
- the top ECO's chain step (commit 2c14514, flow/rtr_top/eco_chains.tcl),
  which takes out runs of rebuffer cells on near-critical paths, and its load
  step passing over open outputs (commit a651b7d);
- ``make signoff`` running the partition's sign-off beside the top's flow.

How it ran
----------

Stages (seconds, from the run's log): partition synthesis 10, floorplan 5,
global placement 47, placement 18, clock tree 92, routing 616, final 47, ECO
1,431, views 703; top synthesis 21, floorplan 16, placement 144, clock tree
313, routing 1,339, final 94, ECO 3,138. The partition's sign-off ran beside
the top's flow and ended at 05:51; the top's sign-off ended at 07:12 and the
own scripts at 07:32. 8 threads for the partition's flow and sign-off, 4 for
the top's flow, 4 for the own timing scripts.

The partition ECO (its eco.rpt, the flow's extraction, slow corner):

.. code-block:: text

   before  setup_worst_ns 0.093 setup_violations 0 hold_worst_ns 0.034 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   setup guard: 25 nets on the paths to 7 endpoints within 0.50 ns kept free of hold cells
   after   setup_worst_ns 0.279 setup_violations 0 hold_worst_ns 0.100 hold_violations 0 max_cap_violations 0 max_slew_violations 0

The top ECO (eco.rpt, then the chain step's eco_chains.rpt):

.. code-block:: text

   before  setup_worst_ns -0.192 setup_violations 2 hold_worst_ns 0.323 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   after   setup_worst_ns 0.109 setup_violations 0 hold_worst_ns 0.323 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco_chains: before  setup_worst_ns 0.053 setup_violations 0 hold_worst_ns 0.317
   eco_chains: chain of 44 from rebuffer7392 to rebuffer7349, slack 0.053 ns to g_dest[0].u_merge.in_body$_DFFE_PN0P_/D
   eco_chains: rebuffer cells removed: 44
   eco_chains: changed g_dest\[0\].u_stage._347_ sg13g2_nor3_2
   eco_chains: nets rerouted: 5 (wires destroyed: 0)
   eco_chains: after   setup_worst_ns 0.700 setup_violations 0 hold_worst_ns 0.317

The chain of 44 ``sg13g2_buf_1`` (4.8 ns) on the net from
``u_port3/xp_valid[0]`` to destination 0's merge register was left by the
global-route stage's setup repair, and the ECO's own repair could not
rebuffer past it (RSZ-0075). It made the first attempt fail (below).

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   rtr_port OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  OPEN  levels   fail rtr_port: build/signoff/rtr_port/report.json says OPEN

The release bars (``--release``, 07:35 to 07:54 UTC, both levels side by
side), where nothing may be open:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The record check passes at both levels there, against the rows that this
run's ``--record`` wrote. ``lock`` is not applicable in a checkout outside
the project's home; ``signoff lock`` in the project's home passes.

Release 1.5 is **not signed off**, on the partition's mutants alone (25 of 30
against 26, the same five survivors as in releases 1.0 to 1.4), which the
top's levels check follows. Every other check of both levels passes:
structure, equivalence, crossings, LVS, DRC, antennas and slack among them,
with the spares in both layouts and no entry for them in either
configuration. The top's worst setup at the slow corner is +0.467 ns
(``u_regs.ring_write_reg[1]`` to ``g_dest[2].u_queue.tail[17]``).

Spare cells (item 1)
--------------------

``make checks-spares`` (scripts/spare_table.py) on both routed levels:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - rtr_port
     - rtr_top
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 24, 1,524.1 um2
     - 30, 1,905.1 um2
   * - ``sg13g2_nand2_1``
     - 2
     - 48, 348.4 um2
     - 60, 435.5 um2
   * - ``sg13g2_nor2_1``
     - 2
     - 48, 348.4 um2
     - 60, 435.5 um2
   * - ``sg13g2_inv_1``
     - 2
     - 48, 261.3 um2
     - 60, 326.6 um2
   * - ``sg13g2_a21o_1``
     - 1
     - 24, 304.8 um2
     - 30, 381.0 um2
   * - ``sg13g2_mux2_1``
     - 1
     - 24, 435.5 um2
     - 30, 544.3 um2
   * - ``sg13g2_xor2_1``
     - 1
     - 24, 348.4 um2
     - 30, 435.5 um2
   * - ``sg13g2_buf_4``
     - 1
     - 24, 348.4 um2
     - 30, 435.5 um2
   * - ``sg13g2_tielo``
     - 3
     - 72, 522.5 um2
     - 90, 653.2 um2
   * - All
     - 14
     - 336 in 24 clusters, 4,441.7 um2, 1.04% (limit 2%)
     - 420 in 30 clusters, 5,552.1 um2, 1.45% (limit 2%)
   * - Farthest register from a cluster centre
     -
     - 261.8 um (reach 270 um); ingress and framer 147.0 um (150 um)
     - 289.1 um (reach 320 um); register block and output stages 204.5 um
       (200 um, with the checks' 5 um for a centre's offset from its point)

The cluster places are in the integration guide (section Spare cells). The
partition's clusters lie 16 on its 250 um grid and 8 more over the ingress
control and lane framer; the top's 13 on its 300 um grid, one for a register
beside a channel, and 16 more over the register block and the output stages
(global placement logs, FLW-0941 to FLW-0944). Every spare but the flops is
``dont_touch`` (312 and 390 cells). The clock reports left 24 and 126 spare
flops out (the top's count includes its partitions'), each with its clock pin
tied low. Spares count in utilization: 0.54 points of the partition's 52.38%
and 0.53 points of the top's 37.37%.

The metal-only fix script for the next release (flow/common/eco_spare.tcl,
``make rtr_port-spare-eco`` and ``rtr_top-spare-eco``) was run on a trial
partition with spares, routed from commit 52c3adb, not on this release's
databases: a sample fix that puts a spare inverter and a spare flop on an
ingress valid routed with no DRC violation in 312 s, the guards passed, and a
bad fix that moves one register stopped on its guard in 7 s. Since commit
54b8825 the targets end with the spare table of the fixed database, given the
fix report's list of used spares (``--used``). On that trial's fixed
partition it passes with the two used spares listed (24 complete clusters, 1
of 48 inverters and 1 of 24 flops used) and fails without the list, on the
seven pins that the fix moved. None of these runs is in CI.

The grant loop's hold budget (item 2)
-------------------------------------

Attempt 1, the budget. scripts/port_budget.py on release 1.4's routed top
(flat, fast corner, both modes) found the grant at the partition's pin as
early as 0.243 ns after the partition's mean clock arrival, from the
arbiter's ``owner`` register through ``gnt = req & owner & room``. The
derived minimum input delay, less the plan's 0.2 ns margin, is 0.0 ns, below
the 0.3 ns set, so the budget cannot be raised (plan, section Port budgets,
with every input's figure). No budget was changed in this release.

Attempt 2, the repair. Release 1.4's delay cell came from the partition
ECO's functional hold repair, which put it between the ``xp_gnt[1]`` port and
its buffer for a hold margin at the SRAM read enables. The repair now keeps
its cells off every net on the worst path to an endpoint within 0.5 ns of a
setup miss (25 nets, 7 endpoints in this run), so a hold cell stands on a
branch of its own.

.. list-table::
   :header-rows: 1

   * - Partition alone
     - Release 1.4
     - Release 1.5
   * - Hold delay cells on input ports
     - 29, slowest 1.577 ns (``tbl_wr_addr[3]``), one on ``xp_gnt[1]``
       (0.584 ns)
     - 28, slowest 1.676 ns (``tbl_wr_addr[1]``), none on an ``xp_gnt``
       input
   * - Grant loop setup, sign-off, slow
     - +0.023 ns (``xp_gnt[1]`` to ``g_xp[1].u_xp.xp_req``)
     - +0.302 ns (``xp_gnt[0]`` to ``g_xp[0].u_xp.xp_req``; ``xp_gnt[1]``
       +0.600 ns)
   * - Worst setup of the partition, sign-off, slow
     - +0.023 ns (the grant loop)
     - +0.237 ns (``g_xp[1].u_xp.xp_req`` to the ``xp_req[1]`` output
       budget)
   * - Hold from ``xp_gnt``, sign-off, slow
     - not read
     - +0.139 ns (``xp_gnt[1]`` to the SRAM ``B_REN``)
   * - Flat func hold, fast (scripts/flat_timing.py)
     - +0.079 ns
     - +0.079 ns

The delay-cell figures come from an sta session of the partition on this
run's sign-off netlist and slow-corner extraction (cell delay, late), run
after it; they equal those of the first attempt (below). The target
is met: no hold delay cell on a grant-loop input, and the grant loop at
+0.302 ns against +0.10 ns. The partition's worst setup is now the
``xp_req`` output budget, a register driving the port, at +0.237 ns.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
   * - flat_timing.py
     - PASS
     - func setup +0.467 ns (slow), func hold +0.079 ns (fast), shift setup
       +15.25 ns (slow), shift hold +0.028 ns (slow) and +0.067 ns (fast)
   * - clock_report.py, rtr_top (flat)
     - PASS
     - unscheduled clk_core skew 0.407 / 0.261 / 0.196 ns (slow / typical /
       fast, limit 0.6); insertion 4.301 ns (limit 5.1), mean 3.873 ns
       (budget 4.6); scheduled sinks from plan at most 0.078 / 0.068 /
       0.050 ns (limit 0.15); rx_clk skew 0.255 / 0.142 / 0.095 ns; 126 spare
       flops left out
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.401 / 0.241 / 0.173 ns; insertion 3.851 ns, mean 3.435 ns;
       scheduled sinks 0.073 / 0.061 / 0.042 ns; rx_clk skew 0.255 / 0.142 /
       0.095 ns; 24 spare flops left out
   * - hold_buffers.py
     - PASS
     - partition 273 cells, 1.03% of 431,388 um2; top 848 cells, 3.57% of
       388,274 um2 (limit 10%); spares told apart by name
   * - utilization.py
     - PASS
     - partition 52.38% (band 51% to 53%), die 922.56 x 1,474.20 um; top
       37.37%, die 3,824.64 x 1,815.24 um
   * - scan_shift.py
     - PASS
     - partition 3 chains, 3,569 flops; top 14 chains, 17,297 flops (the
       configuration divider off the chains by design); spares on no chain
   * - reset_xsim.py
     - PASS
     - no unknown control output after reset, RTL and netlist, both levels
   * - idle_power.py
     - PASS
     - partition 1.141 of 12.510 mW (9.12%); top with its partitions 6.282 of
       61.030 mW (10.29%); limit 15%
   * - spare_table.py (``make checks-spares``)
     - PASS
     - above

Idle power is below release 1.3's at both levels (2.009 and 9.737 mW), and
workload power is within 2% of release 1.4's (12.510 and 61.110 mW).
``make checks-gates`` was not run on this release: the RTL and testbench are
those of release 1.4, and CI runs it on every landing (it passed at commit
70c2812).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtr_port 1.4
     - rtr_port 1.5
     - rtr_top 1.4
     - rtr_top 1.5
   * - Outline (um)
     - 922.56 x 1,474.20
     - 922.56 x 1,474.20
     - 3,824.64 x 1,807.68
     - 3,824.64 x 1,815.24
   * - Setup, func, slow / typical / fast (ns)
     - +0.023 / +0.652 / +0.867
     - +0.237 / +0.642 / +0.864
     - +0.282 / +2.063 / +2.889
     - +0.467 / +2.140 / +2.937
   * - Hold, func, slow / typical / fast (ns)
     - +0.164 / +0.163 / +0.079
     - +0.139 / +0.152 / +0.079
     - +0.347 / +0.230 / +0.129
     - +0.369 / +0.217 / +0.108
   * - Setup, shift, slow (ns)
     - +16.805
     - +17.151
     - +0.866
     - +0.840
   * - Hold, shift, slow / typical / fast (ns)
     - +0.085 / +0.138 / +0.079
     - +0.035 / +0.100 / +0.087
     - +0.217 / +0.187 / +0.120
     - +0.149 / +0.128 / +0.089
   * - Port-register skew, func, slow (ns)
     - 0.405
     - 0.388
     - 0.125
     - 0.096
   * - Clock slew, typical (ps)
     - 93.6
     - 105.1
     - 130.7
     - 112.8
   * - Standard-cell area (um2)
     - 428,080
     - 431,388
     - 386,754
     - 388,274
   * - Utilization
     - 51.98%
     - 52.38%
     - 38.27%
     - 37.37%
   * - Wire length (um)
     - 1,319,988
     - 1,321,389
     - 2,246,700
     - 2,241,687
   * - Power, sign-off's workload (mW)
     - 10.30
     - 10.30
     - 50.36
     - 50.25
   * - Idle / workload, own script (mW)
     - 1.141 / 12.510
     - 1.141 / 12.510
     - 6.457 / 61.110
     - 6.282 / 61.030
   * - Static IR drop
     - 0.034%
     - 0.034%
     - 0.227%
     - 0.228%
   * - Mutants, all / control
     - **83.3%** / 75.0%
     - **83.3%** / 75.0%
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The figures went into runs/signoff.csv with ``--record``. The partition's
shift-mode hold at the slow corner fell from +0.085 to +0.035 ns (``scan_in[1]``
to ``u_decoder.sym_q[0]``'s scan input), and flat shift hold from +0.070 to
+0.028 ns; both pass.

Hand-off
--------

``make handoff RUN=release_1_5`` in the same checkout (2 min 4 s), with the
integration guide regenerated from this run (``make doc-integration``) and
its prose brought to it:

.. code-block:: text

   stand-alone SDC rtr_port func: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   stand-alone SDC rtr_port shift: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   stand-alone SDC rtr_top func: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   stand-alone SDC rtr_top shift: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   PASS: views and MANIFEST.txt in build/handoff

The manifest names commit 70c2812 with the regenerated guide, the skew
schedule and the recorded sign-off rows as uncommitted changes; they were
committed after it. doc/skew_schedule.rst comes from this run's clock report
(``make doc-schedule``).

The first attempt
-----------------

Release 1.5 was first run from commit 7e6ff3f (00:17 UTC). The top's ECO
stopped in its load step on the spares' open outputs; commit a651b7d fixed
that step and the same checkout was continued. That attempt's record
(committed at 390565b) gave the same partition and the same figures as this
run but for the top, which failed sign-off setup at the slow corner by
0.100 ns on the path behind the 44-buffer chain (flat timing -0.123 ns). The
top ECO's chain step was written from that path; on that attempt's routed
top it took the worst setup on the flow's extraction from +0.054 to
+0.70 ns, as it did here. Before this run reached its top, that attempt's
checkout was brought to commit c5b9e93, its top ECO ran again with the step
(04:47 to 05:39 UTC), and ``signoff run -j 3 signoff/rtr_top.toml`` read the result
(05:39 to 05:59 UTC): slack passed at +0.467 ns at the slow corner, and the
top failed only on the pending row for that miss, which no longer covered a
failure, and on the record. The row was then removed (commit 70c2812).

CI
--

``.ci/run`` on a clean clone with an empty HOME passed in 11 min 6 s at commit
70c2812, whose flow and scripts are this run's, and in 10 min 19 s at commit
18d5af2, which adds this record, the recorded sign-off rows, the regenerated
guide and schedule, and the pictures.

What is open
------------

- The partition's mutants (signoff/pending), and the top's levels check,
  which follows them.
- Thinner hold margins, all passing: the partition's shift hold at the slow
  corner (+0.035 ns) and flat shift hold (+0.028 ns).
- The partition's budgets for ``xp_gnt``, ``tbl_wr_data``, ``tbl_valid`` and
  ``scan_in`` chain 1 are later than the top's earliest arrival; flat timing
  covers those paths (plan, section Port budgets).
- No metal-only fix has yet been made on a release's database; the fix
  script and the spare table's ``--used`` reading were run on a trial
  partition only.
