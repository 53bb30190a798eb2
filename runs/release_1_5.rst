Release 1.5
===========

.. image:: release_1_5_top.png

.. image:: release_1_5_port.png

The black frames in both pictures are the spare clusters.

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**7e6ff3f**, in a folder of its own, with an empty HOME and an empty build
folder. The run stopped once, in the top's ECO, and was continued in the same
checkout at commit **a651b7d** (How it ran). It is therefore not the one
clean run from an empty build folder that a release needs. Afterwards, in the
same checkout: ``make doc-integration RUN=release_1_5``, ``make doc-schedule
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
- ``make signoff`` running the partition's sign-off beside the top's flow;
- the top ECO's load step passing over open outputs (commit a651b7d).

How it ran
----------

- 00:17:37 UTC: ``make signoff`` started (8 threads for the partition's flow
  and sign-off, 4 for the top's flow, 4 for the own timing scripts).
- The partition's flow, views and sign-off, and the top's flow up to its
  final stage, ran to their end.
- The top's ECO stopped in its load step after 1,107 s: ``Error:
  eco_load.tcl, 113 invalid command name "NULL"``. The step walks every
  output pin, and ``get_nets`` gives the word NULL for an open output, which
  every spare has. The own scripts then failed for want of the top's
  database, and ``make`` ended with exit status 2 after 122 min 38 s.
- Commit a651b7d passes over such pins. The checkout was brought to it, and
  at 02:39:20 UTC ``make signoff SIGNOFF_FLAGS=--record`` ran again. Every
  stage whose inputs had not changed was kept by content (the partition's
  whole flow and views, and the top's flow up to its final stage), and the
  top's ECO and everything after it ran again. The partition's sign-off ran
  again as well, with the same figures.
- 03:55:04 UTC: ended with exit status 2 after 75 min 44 s, on the top's
  sign-off slack and flat timing (below).

Stages (seconds): partition synthesis 10, floorplan 5, global placement 46,
placement 18, clock tree 90, routing 740, final 75, ECO 1,918, views 1,051;
top synthesis 14, floorplan 11, placement 103, clock tree 285, routing 1,182,
final 71, ECO 3,094 (the second time).

The partition ECO (its eco.rpt, the flow's extraction, slow corner):

.. code-block:: text

   before  setup_worst_ns 0.093 setup_violations 0 hold_worst_ns 0.034 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   setup guard: 25 nets on the paths to 7 endpoints within 0.50 ns kept free of hold cells
   after   setup_worst_ns 0.279 setup_violations 0 hold_worst_ns 0.100 hold_violations 0 max_cap_violations 0 max_slew_violations 0

The top ECO:

.. code-block:: text

   before  setup_worst_ns -0.192 setup_violations 2 hold_worst_ns 0.323 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   eco_load: after   max_cap_violations 0 max_slew_violations 0 setup_worst_ns 0.053 hold_worst_ns 0.318

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: slack; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   rtr_port OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  FAIL  slack    setup/func/slow_1p08V_125C -0.099616 ns (at least 0), u_port3/xp_valid[0] to g_dest[0].u_merge.in_body$_DFFE_PN0P_/D; 1 of 6344 endpoints miss

The release bars (``--release``, 04:00 to 04:23 UTC, both levels side by
side), where nothing may be open:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 28 passed; failed: slack, levels; not applicable: lock, frozen, rebuilt, faults

The record check passes at both levels there, against the rows that this
run's ``--record`` wrote. ``lock`` is not applicable in a checkout outside
the project's home; ``signoff lock`` in the project's home passes.

Release 1.5 is **not signed off**. The partition's mutants (25 of 30 against
26, the same five survivors as in releases 1.0 to 1.4) hold the partition
open, and the top fails setup at the slow corner on one endpoint by
0.100 ns. Every other check of both levels passes: structure, equivalence,
crossings, LVS, DRC and antennas among them, with the spares in both
layouts and no entry for them in either configuration.

The top's miss
~~~~~~~~~~~~~~

The path runs from ``u_port3/xp_valid[0]``, at the east end, to destination
0's merge register at the west end. After 1.3 ns of band wire it passes
``g_dest[0].u_merge._176_`` and then 44 ``sg13g2_buf_1`` in a row
(``rebuffer7392`` to ``rebuffer7349``), each 0.10 to 0.14 ns with 3 to 9 fF
of load, 4.8 ns in all. The global-route stage's setup repair
(``repair_timing -setup_margin 0.3``) made them. The ECO's setup repair could
not rebuffer past them (``RSZ-0075 makeBufferedNet failed for driver
rebuffer7349/X``), so the ECO ended at +0.053 ns on its own extraction, and
sign-off's slow corner read -0.100 ns.

Fix (commit 2c14514, flow/rtr_top/eco_chains.tcl): a step of the top's ECO,
after its load step, takes out every run of four or more rebuffer cells on a
path within the setup margin, moves the run's loads back to the net that
feeds it, repairs setup again and routes the changed nets. It was run as a
scratch stage on this run's routed top, then extracted and timed in the
flow's own session at the slow corner:

.. list-table::
   :header-rows: 1

   * - Flow's extraction, slow corner
     - Before
     - After the step
   * - Path to ``g_dest[0].u_merge.in_body``
     - +0.054 ns
     - +4.17 ns
   * - Worst setup of the top
     - +0.054 ns
     - +0.70 ns (``g_dest[0].u_queue.tail[18]``)
   * - Worst hold
     - +0.317 ns
     - +0.317 ns

No release run has the step yet, and sign-off has not read its result.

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
and 0.53 points of the top's 37.40%.

The metal-only fix script for the next release (flow/common/eco_spare.tcl,
``make rtr_port-spare-eco`` and ``rtr_top-spare-eco``) was run on a trial
partition with spares, routed from commit 52c3adb, not on this release's
databases: a sample fix that puts a spare inverter and a spare flop on an
ingress valid routed with no DRC violation in 312 s, the guards passed, and a
bad fix that moves one register stopped on its guard in 7 s. Neither run is
in CI.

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

The delay-cell figures come from an sta session of each partition on
sign-off's netlist and slow-corner extraction (cell delay, late). The target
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
     - **FAIL**
     - func setup **-0.123 ns** (slow, the top's miss above), func hold
       +0.079 ns (fast), shift setup +15.25 ns (slow), shift hold +0.028 ns
       (slow) and +0.067 ns (fast)
   * - clock_report.py, rtr_top (flat)
     - PASS
     - unscheduled clk_core skew 0.407 / 0.261 / 0.196 ns (slow / typical /
       fast, limit 0.6); insertion 4.301 ns (limit 5.1), mean 3.873 ns
       (budget 4.6); scheduled sinks from plan at most 0.079 / 0.068 /
       0.050 ns (limit 0.15); 126 spare flops left out
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.401 / 0.241 / 0.173 ns; insertion 3.851 ns, mean 3.435 ns;
       scheduled sinks 0.073 / 0.061 / 0.042 ns; rx_clk skew 0.255 / 0.142 /
       0.095 ns; 24 spare flops left out
   * - hold_buffers.py
     - PASS
     - partition 273 cells, 1.03% of 431,388 um2; top 848 cells, 3.56% of
       388,592 um2 (limit 10%); spares told apart by name
   * - utilization.py
     - PASS
     - partition 52.38% (band 51% to 53%), die 922.56 x 1,474.20 um; top
       37.40%, die 3,824.64 x 1,815.24 um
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
those of release 1.4, where it passed.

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
     - **-0.100** / +2.044 / +2.871
   * - Hold, func, slow / typical / fast (ns)
     - +0.164 / +0.163 / +0.079
     - +0.139 / +0.152 / +0.079
     - +0.347 / +0.230 / +0.129
     - +0.370 / +0.218 / +0.106
   * - Setup, shift, slow (ns)
     - +16.805
     - +17.151
     - +0.866
     - +0.840
   * - Hold, shift, slow / typical / fast (ns)
     - +0.085 / +0.138 / +0.079
     - +0.035 / +0.100 / +0.087
     - +0.217 / +0.187 / +0.120
     - +0.149 / +0.129 / +0.089
   * - Port-register skew, func, slow (ns)
     - 0.405
     - 0.388
     - 0.125
     - 0.169
   * - Clock slew, typical (ps)
     - 93.6
     - 105.1
     - 130.7
     - 112.8
   * - Standard-cell area (um2)
     - 428,080
     - 431,388
     - 386,754
     - 388,592
   * - Utilization
     - 51.98%
     - 52.38%
     - 38.27%
     - 37.40%
   * - Wire length (um)
     - 1,319,988
     - 1,321,389
     - 2,246,700
     - 2,242,286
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
     - 90.0% / 95.0%

The figures went into runs/signoff.csv with ``--record``. The partition's
shift-mode hold at the slow corner fell from +0.085 to +0.035 ns (``scan_in[1]``
to ``u_decoder.sym_q[0]``'s scan input), and flat shift hold from +0.070 to
+0.028 ns; both pass.

Hand-off
--------

``make handoff RUN=release_1_5`` in the same checkout (2 min 29 s), with the
integration guide regenerated from this run (``make doc-integration``) and
its prose brought to it:

.. code-block:: text

   stand-alone SDC rtr_port func: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   stand-alone SDC rtr_port shift: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   stand-alone SDC rtr_top func: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   stand-alone SDC rtr_top shift: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   PASS: views and MANIFEST.txt in build/handoff

The manifest names commit 17c049a with the regenerated guide, the skew
schedule and the recorded sign-off rows as uncommitted changes; they were
committed after it. doc/skew_schedule.rst comes from this run's clock report
(``make doc-schedule``).

CI
--

``.ci/run`` on a clean clone with an empty HOME passed in 11 min 7 s at commit
a651b7d, whose flow and scripts are this run's, and in 10 min 2 s at commit
390565b, which adds the top ECO's chain step, the cluster places in the guide
and the documents.

What is open
------------

- The top's setup miss (-0.100 ns in sign-off, -0.123 ns flat), with its fix
  in the top's ECO since commit 2c14514 and not yet in a release run. It is
  listed in signoff/pending.
- One clean ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
  folder at a commit with that fix, then the hand-off and release bars again.
- The partition's mutants (signoff/pending), and the top's levels check.
- Thinner hold margins, all passing: the partition's shift hold at the slow
  corner (+0.035 ns) and flat shift hold (+0.028 ns).
- scripts/spare_table.py fails on a used spare (an input off its tie, an
  output connected). The first metal-only fix needs it to read the fix's list
  of used spares.
- The partition's budgets for ``xp_gnt``, ``tbl_wr_data``, ``tbl_valid`` and
  ``scan_in`` chain 1 are later than the top's earliest arrival; flat timing
  covers those paths (plan, section Port budgets).
- Only the partition's placed database has the spare check in CI; the top's
  spares are checked on the routed top by ``make checks-spares`` alone.
