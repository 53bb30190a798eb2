Release 1.4
===========

.. image:: release_1_4_top.png

.. image:: release_1_4_port.png

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**276c454**, in a folder of its own, with an empty HOME and an empty build
folder. Both levels were laid out from their sources in this run, and it ran
once from start to end, without a restart. Afterwards, in the same checkout:
``make doc-integration RUN=release_1_4``, ``make doc-schedule
RUN=release_1_4``, ``make handoff RUN=release_1_4``, ``make checks-gates``,
and ``signoff run ... -j 4 --release`` of each level, each with its own
output folder.

Against release 1.3 (commit 5fdd5a2) it carries:

- the partition outline at 1.6:1 and 52%, 922.56 x 1,474.20 um, and the top's
  die of 3,824.64 x 1,807.68 um with a band for its own cells sized at 38%
  (commit db74b3f; plan, section Floorplan);
- the dropped count sets: a count set equal to the trusted count, read while
  the ingress stages are empty, is dropped at the FIFO read, so the ingress
  gate stays closed in idle (commit 8dfc457; plan, section Power and clock
  gating; design review D1 to D12);
- the ECO's fan-out fix: buffers that the ECO's own repair_design adds are
  made ``sg13g2_buf_4`` (commits 9191acb and 22bb6ec; runs/release_1_4_trial);
- the hand-off's stand-alone SDC per level, mode and corner, and the
  integration guide's tables generated from the release (commits de191b9 to
  bb1e54a).

How it ran
----------

- 19:24:08 UTC: ``make signoff`` started (8 threads for the partition's flow
  and sign-off, 4 for the top's flow, 4 for the own timing scripts).
- 22:24:59 UTC: ended with exit status 0: 180 min 51 s.
- Beside it, in the same checkout, each with its own output folder: a second
  sign-off of the partition once its views were written (20:21 to 20:44 UTC,
  ``-j 4``), a second sign-off of the top once its ECO had ended (21:44 to
  22:07 UTC, ``-j 4``), and scripts/idle_power.py at both levels on the same
  databases (their figures equal the release's below). The sign-off figures
  below are those of ``make signoff``'s own runs unless a line says
  otherwise.

Stages (seconds): partition synthesis 11, floorplan 6, global placement 45,
placement 17, clock tree 84, routing 572, final 62, ECO 1,720, views 861;
top synthesis 21, floorplan 18, placement 163, clock tree 387, routing 1,165,
final 70, ECO 2,568.

The partition ECO (excerpt of its eco.rpt; the flow's extraction, slow
corner):

.. code-block:: text

   before  setup_worst_ns 0.058 setup_violations 0 hold_worst_ns -0.060 hold_violations 1 max_cap_violations 0 max_slew_violations 0
   fan-out buffers, round 0: made buf_4: 48, of them added by repair_design here: 14
   fan-out buffers, round 1: made buf_4: 0, of them added by repair_design here: 0
   after   setup_worst_ns 0.205 setup_violations 0 hold_worst_ns 0.104 hold_violations 0 max_cap_violations 0 max_slew_violations 0

The top ECO:

.. code-block:: text

   before  setup_worst_ns -0.042 setup_violations 2 hold_worst_ns 0.334 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   after   setup_worst_ns 0.443 setup_violations 0 hold_worst_ns 0.334 hold_violations 0 max_cap_violations 0 max_slew_violations 0

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   rtr_port OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  OPEN  levels       fail rtr_port: build/signoff/rtr_port/report.json says OPEN

The release bars (``--release``, 22:25 to 22:41 UTC, both levels side by
side), where nothing may be open:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The record check passes at both levels there, against the row that this
run's ``--record`` wrote.

Release 1.4 is **not signed off**: the partition's mutants (25 of 30 against
26, the same five survivors as in releases 1.0 to 1.3, signoff/pending) hold
both levels open. Every other check of both levels passes, slack and clocks at
every mode and corner among them. ``lock`` is not applicable in a checkout
outside the project's home; the limits files are the project's committed
copies, and ``signoff lock`` in the project's home passes.

The top's mutants pass in every run, but their figure moved between runs of
the same design. In ``make signoff``'s run 26 of 30 were caught, with one
mutant proved equivalent; in the top's ``--release`` run and in the second
top sign-off, 27 of 30, with two proved equivalent. The difference is mutant
5 (``rtl/out_arbiter.sv:30``, a bit of the arbiter's lane order): its
equivalence proof, which signoff runs under a CPU-time limit of 20 s, wrote
an empty log in ``make signoff``'s run, and the mutant was counted as a
survivor. The machine carried the second top sign-off and the top's idle-power
run beside it at that time. Release 1.3 proved the same mutant equivalent.
The top's other survivors are those of release 1.3 (lane framer 182,
ingress control's ``lookup``, an SRAM wrapper's ``scan_mode`` term; control:
``core_active``'s ``xp_active`` term).

Own scripts
-----------

All pass.

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
   * - flat_timing.py
     - PASS
     - func setup +0.277 ns (slow, ``rst_core_n`` to a partition's reset
       synchronizer; the first register path +0.282 ns), func hold +0.079
       ns (fast), shift setup +15.28 ns (slow), shift hold +0.070 ns (slow)
       and +0.076 ns (fast)
   * - clock_report.py, rtr_top (flat)
     - PASS
     - unscheduled clk_core skew 0.518 / 0.348 / 0.259 ns (slow / typical /
       fast, limit 0.6), earliest 3.880 ns in u_port2 (ingress CRC),
       latest 4.398 ns in u_port0; insertion 4.641 ns (limit 5.1), mean
       4.161 ns (budget 4.6); scheduled sinks from plan at most 0.130 /
       0.090 / 0.063 ns (limit 0.15); rx_clk skew 0.238 / 0.132 / 0.091 ns
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.472 / 0.304 / 0.208 ns; insertion 3.831 ns, mean 3.396 ns;
       scheduled sinks 0.085 / 0.047 / 0.033 ns; rx_clk skew 0.238 / 0.132 /
       0.091 ns
   * - hold_buffers.py
     - PASS
     - partition 325 cells, 1.24% of 428,080 um2; top 1,052 cells, 4.44% of
       386,754 um2 (limit 10%)
   * - utilization.py
     - PASS
     - partition 51.98% (band 51% to 53%), die 922.56 x 1,474.20 um (at
       exactly 52% and 1.6:1: 922.44 x 1,474.01 um); top 38.27% of the band,
       die 3,824.64 x 1,807.68 um
   * - scan_shift.py
     - PASS
     - partition 3 chains, 3,569 flops; top 14 chains, 17,297 flops (one
       flop, the configuration divider, off the chains by design, as in
       release 1.3)
   * - reset_xsim.py
     - PASS
     - no unknown control output after reset, RTL and netlist, both levels
   * - idle_power.py
     - PASS
     - partition 1.141 of 12.510 mW (9.12%); top with its partitions 6.457
       of 61.110 mW (10.57%; the top's own cells 1.894 of 11.040 mW);
       limit 15%; 99.8% and 98.5% of pins annotated
   * - gate_check.py (``make checks-gates``)
     - PASS
     - 12 of 12 bench runs with the gate monitor; idle: every partition's
       core gate open 100 of 2,400 cycles (4.17%), its ingress gate on no
       idle cycle, its lane gate 300 of 2,000 (15.00%); 728 of 728 count
       sets dropped in idle

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtr_port
     - rtr_top
   * - Outline
     - 922.56 x 1,474.20 um (1.598:1), 1,360,038 um2
     - 3,824.64 x 1,807.68 um, 6,913,725 um2
   * - Setup, func, slow / typical / fast
     - +0.023 / +0.652 / +0.867 ns
     - +0.282 / +2.063 / +2.889 ns
   * - Hold, func, slow / typical / fast
     - +0.164 / +0.163 / +0.079 ns
     - +0.347 / +0.230 / +0.129 ns
   * - Setup, shift, slow
     - +16.805 ns
     - +0.866 ns
   * - Hold, shift, slow / typical / fast
     - +0.085 / +0.138 / +0.079 ns
     - +0.217 / +0.187 / +0.120 ns
   * - Port-register skew (func, slow)
     - 0.405 ns
     - 0.125 ns
   * - Clock slew (typical)
     - 93.6 ps
     - 130.7 ps
   * - Standard-cell area
     - 428,080 um2
     - 386,754 um2
   * - Wire length
     - 1,319,988 um
     - 2,246,700 um
   * - Power (sign-off's workload)
     - 10.30 mW
     - 50.36 mW with the SRAMs of the partitions
   * - Static IR drop
     - 0.034%
     - 0.227%
   * - DRC, LVS, antenna
     - pass
     - pass
   * - Lines / branches covered
     - 99.05% / 96.98%
     - 99.30% / 97.96%
   * - Mutants, all / control
     - **83.3%** / 75.0%
     - 86.7% / 95.0% (90.0% / 95.0% in the ``--release`` run)

The figures went into runs/signoff.csv with ``--record``. The partition's
excepted endpoints rose from 148 to 154 with the same 12 exceptions; the
record check compared them only after this run's ``--record``.

The partition's worst setup path is the grant loop, as in the trial: the
input ``xp_gnt[1]``, budgeted at 5.3 ns after the mean clock arrival, passes a
hold delay cell of 0.584 ns (``hold11761``, ``sg13g2_dlygate4sd3_1``) that the
partition's hold repair put at the input for the port's hold budget, and
reaches ``g_xp[1].u_xp.xp_req`` with +0.023 ns. In release 1.3 the same
path had +0.109 ns. The margin is thin and passes at every corner.

Clock slew rose at both levels (partition 65.5 to 93.6 ps at
``u_ingress.stat_event[6]``; top 107.8 to 130.7 ps at
``u_table_select.tbl_valid[0]``), within the 150 ps limit.

Idle and workload power against release 1.3
-------------------------------------------

scripts/idle_power.py, release 1.3's method (typical corner, the level's own
extraction, the bench's idle and workload windows):

.. list-table::
   :header-rows: 1

   * - Level
     - Idle, 1.3 / 1.4 (mW)
     - Workload, 1.3 / 1.4 (mW)
     - Share, 1.3 / 1.4
     - Target
   * - rtr_port
     - 2.009 / **1.141** (-43.2%)
     - 12.580 / 12.510 (-0.6%)
     - 15.97% / **9.12%**
     - at most 15%; idle below 2.009; workload at most 12.832
   * - rtr_top with its partitions
     - 9.737 / **6.457** (-33.7%)
     - 61.320 / 61.110 (-0.3%)
     - 15.88% / **10.57%**
     - at most 15%; idle below 9.737; workload at most 62.546

All three targets of each level are met.

By group: scripts/idle_breakdown.py on the idle-power work folders of the
two releases' databases (runs/idle_breakdown/, written by its ``--out``;
the tables below by its ``--compare``). Its totals add the per-instance
reports and differ from idle_power.py's by up to 0.014 mW.

Partition:

.. Written by scripts/idle_breakdown.py --compare from release_1_3_rtr_port.json and release_1_4_rtr_port.json.

.. list-table::
   :header-rows: 1

   * - Group (clock port / gates passed)
     - Kind
     - Idle, release 1.3 (mW)
     - Idle, release 1.4 (mW)
     - Workload, release 1.3 (mW)
     - Workload, release 1.4 (mW)
   * - clk_core/u_core_gate.u_cell/u_ingress_gate.u_cell
     - tree
     - 0.390
     - 0.000
     - 2.284
     - 2.269
   * - clk_core/u_core_gate.u_cell/u_ingress_gate.u_cell
     - register
     - 0.303
     - 0.000
     - 1.789
     - 1.788
   * - rx_clk
     - tree
     - 0.301
     - 0.267
     - 0.305
     - 0.270
   * - rx_clk
     - register
     - 0.272
     - 0.272
     - 0.385
     - 0.388
   * - clk_core
     - tree
     - 0.157
     - 0.146
     - 0.161
     - 0.150
   * - clk_core/u_core_gate.u_cell
     - tree
     - 0.115
     - 0.029
     - 0.689
     - 0.700
   * - clk_core
     - register
     - 0.088
     - 0.088
     - 0.094
     - 0.094
   * - (data logic)
     - logic
     - 0.087
     - 0.085
     - 1.593
     - 1.579
   * - rx_clk/u_lane_gate.u_cell
     - tree
     - 0.087
     - 0.085
     - 0.566
     - 0.555
   * - rx_clk/u_lane_gate.u_cell
     - register
     - 0.071
     - 0.072
     - 0.596
     - 0.602
   * - clk_cfg
     - tree
     - 0.050
     - 0.043
     - 0.050
     - 0.043
   * - clk_core/u_core_gate.u_cell
     - register
     - 0.049
     - 0.014
     - 0.291
     - 0.291
   * - rx_clk/u_lane_gate.u_cell/u_fifo.g_entry[*].u_gate.u_cell
     - register
     - 0.021
     - 0.021
     - 1.083
     - 1.084
   * - rx_clk/u_lane_gate.u_cell/u_fifo.g_entry[*].u_gate.u_cell
     - tree
     - 0.012
     - 0.011
     - 0.114
     - 0.103
   * - clk_core/u_core_gate.u_cell/g_xp[*].u_xp.u_read_gate.u_cell
     - register
     - 0.002
     - 0.002
     - 1.301
     - 1.300
   * - clk_core/u_core_gate.u_cell/g_xp[*].u_xp.u_read_gate.u_cell
     - tree
     - 0.001
     - 0.001
     - 1.283
     - 1.287
   * - groups under 0.02 mW in both runs
     - 
     - 0.005
     - 0.005
     - 0.005
     - 0.005
   * - **Total**
     - 
     - 2.012
     - 1.141
     - 12.589
     - 12.510

Gate openings in the idle run, rising edges out / in, summed over the instances of a gate that differ only in an index; gates whose clock is stopped above them in both runs are left out:

- ``g_xp[*].u_xp.u_read_gate.u_cell``: release 1.3 0 / 1600 (0.00%); release 1.4 0 / 400 (0.00%)
- ``u_core_gate.u_cell``: release 1.3 400 / 2403 (16.65%); release 1.4 100 / 2403 (4.16%)
- ``u_fifo.g_entry[*].u_gate.u_cell``: release 1.3 100 / 4800 (2.08%); release 1.4 100 / 4800 (2.08%)
- ``u_ingress_gate.u_cell``: release 1.3 400 / 400 (100.00%); release 1.4 0 / 100 (0.00%)
- ``u_lane_gate.u_cell``: release 1.3 300 / 2002 (14.99%); release 1.4 300 / 2002 (14.99%)


Top with its partitions:

.. Written by scripts/idle_breakdown.py --compare from release_1_3_rtr_top.json and release_1_4_rtr_top.json.

.. list-table::
   :header-rows: 1

   * - Group (clock port / gates passed)
     - Kind
     - Idle, release 1.3 (mW)
     - Idle, release 1.4 (mW)
     - Workload, release 1.3 (mW)
     - Workload, release 1.4 (mW)
   * - partitions: clk_core/u_core_gate.u_cell/u_ingress_gate.u_cell
     - tree
     - 1.561
     - 0.001
     - 9.135
     - 9.074
   * - partitions: clk_core/u_core_gate.u_cell/u_ingress_gate.u_cell
     - register
     - 1.212
     - 0.001
     - 7.157
     - 7.155
   * - partitions: rx_clk
     - tree
     - 1.206
     - 1.069
     - 1.219
     - 1.082
   * - partitions: rx_clk
     - register
     - 1.088
     - 1.088
     - 1.542
     - 1.552
   * - clk_core
     - tree
     - 0.750
     - 0.935
     - 0.757
     - 0.942
   * - partitions: clk_core
     - tree
     - 0.627
     - 0.584
     - 0.643
     - 0.602
   * - partitions: clk_core/u_core_gate.u_cell
     - tree
     - 0.459
     - 0.115
     - 2.755
     - 2.801
   * - clk_cfg
     - tree
     - 0.373
     - 0.382
     - 0.373
     - 0.382
   * - (data logic)
     - logic
     - 0.376
     - 0.366
     - 1.528
     - 1.398
   * - partitions: clk_core
     - register
     - 0.352
     - 0.352
     - 0.377
     - 0.378
   * - partitions: 
     - logic
     - 0.349
     - 0.339
     - 6.381
     - 6.327
   * - partitions: rx_clk/u_lane_gate.u_cell
     - tree
     - 0.347
     - 0.341
     - 2.263
     - 2.220
   * - partitions: rx_clk/u_lane_gate.u_cell
     - register
     - 0.286
     - 0.288
     - 2.387
     - 2.408
   * - partitions: clk_cfg
     - tree
     - 0.199
     - 0.174
     - 0.199
     - 0.174
   * - partitions: clk_core/u_core_gate.u_cell
     - register
     - 0.198
     - 0.054
     - 1.164
     - 1.166
   * - clk_core
     - register
     - 0.110
     - 0.123
     - 0.110
     - 0.123
   * - partitions: rx_clk/u_lane_gate.u_cell/u_fifo.g_entry[*].u_gate.u_cell
     - register
     - 0.085
     - 0.085
     - 4.342
     - 4.346
   * - clk_cfg
     - register
     - 0.076
     - 0.076
     - 0.076
     - 0.076
   * - partitions: rx_clk/u_lane_gate.u_cell/u_fifo.g_entry[*].u_gate.u_cell
     - tree
     - 0.048
     - 0.043
     - 0.456
     - 0.412
   * - partitions: clk_cfg
     - register
     - 0.021
     - 0.021
     - 0.021
     - 0.021
   * - partitions: clk_core/u_core_gate.u_cell/g_xp[*].u_xp.u_read_gate.u_cell
     - register
     - 0.007
     - 0.006
     - 5.206
     - 5.202
   * - clk_core/u_event_gate.u_cell
     - tree
     - 0.006
     - 0.006
     - 0.022
     - 0.023
   * - partitions: clk_core/u_core_gate.u_cell/g_xp[*].u_xp.u_read_gate.u_cell
     - tree
     - 0.003
     - 0.003
     - 5.129
     - 5.147
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_stage.g_entry[*].u_entry_gate.u_cell
     - register
     - 0.001
     - 0.001
     - 1.180
     - 1.178
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_stage.g_entry[*].u_entry_gate.u_cell
     - tree
     - 0.000
     - 0.000
     - 0.415
     - 0.423
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_queue.u_pointer_gate.u_cell
     - register
     - 0.000
     - 0.000
     - 0.930
     - 0.930
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_data_gate.u_cell
     - register
     - 0.000
     - 0.000
     - 1.183
     - 1.177
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_stage.u_port_gate.u_cell
     - register
     - 0.000
     - 0.000
     - 0.805
     - 0.817
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_stage.u_port_gate.u_cell
     - tree
     - 0.000
     - 0.000
     - 0.866
     - 0.893
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_data_gate.u_cell
     - tree
     - 0.000
     - 0.000
     - 0.773
     - 0.737
   * - clk_core/g_dest[*].u_dest_gate.u_cell/g_dest[*].u_queue.u_pointer_gate.u_cell
     - tree
     - 0.000
     - 0.000
     - 0.828
     - 0.824
   * - clk_core/g_dest[*].u_dest_gate.u_cell
     - tree
     - 0.000
     - 0.000
     - 0.760
     - 0.761
   * - clk_core/g_dest[*].u_dest_gate.u_cell
     - register
     - 0.000
     - 0.000
     - 0.300
     - 0.301
   * - groups under 0.02 mW in both runs
     - 
     - 0.001
     - 0.001
     - 0.052
     - 0.049
   * - **Total**
     - 
     - 9.742
     - 6.453
     - 61.334
     - 61.100

Gate openings in the idle run, rising edges out / in, summed over the instances of a gate that differ only in an index; gates whose clock is stopped above them in both runs are left out:

- ``g_dest[*].u_dest_gate.u_cell``: release 1.3 0 / 9612 (0.00%); release 1.4 0 / 9612 (0.00%)
- ``u_event_gate.u_cell``: release 1.3 0 / 2403 (0.00%); release 1.4 0 / 2403 (0.00%)
- ``u_regs.g_count_gate[*].u_count_gate.u_cell``: release 1.3 0 / 4804 (0.00%); release 1.4 0 / 4804 (0.00%)
- ``u_regs.u_access_gate.u_cell``: release 1.3 0 / 1201 (0.00%); release 1.4 0 / 1201 (0.00%)


What moved, by the tables:

- The ingress gate's tree and registers fell from 0.693 to 0.001 mW in the
  partition's idle (2.773 to 0.002 mW over four partitions): the gate no
  longer opens in idle, since every idle count set is dropped at the read.
  The core gate's own group fell from 0.164 to 0.043 mW, as the core gate
  now opens for 4.2% of root edges in place of 16.7%.
- The free trees of the partition shrank a little on the new outline
  (rx_clk 0.301 to 0.267 mW, clk_core 0.157 to 0.146 mW).
- The top's own clk_core free tree rose from 0.750 to 0.935 mW: on the
  wider, lower band it has 64 cells against 50 (``sg13g2_buf_16`` 19 against
  16, ``sg13g2_buf_4`` 31 against 20, delay cells 6 against 5). It is the
  largest single item of the top's idle now, and the top's own idle power
  rose from 1.698 to 1.894 mW. Nothing in this release was done about it.
- What is left in the partition's idle: the rx_clk free tree and registers
  (0.539 mW), which run with the lane, the clk_core free group (0.234 mW),
  and the lane gate's group (0.157 mW), which opens for the count sets'
  symbols.

Hand-off
--------

``make handoff RUN=release_1_4`` in the same checkout (1 min 41 s): ``PASS:
views and MANIFEST.txt``. The manifest's head (the views are not committed):

.. code-block:: text

   # commit 276c454dd87d8b8fccea546800acd0f34f5bf7c6, with uncommitted changes to doc/integration.rst, runs/signoff.csv
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 6a538e02...d602 run release_1_4
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb sha256 b686ab6c...9a2d run release_1_4
   # stand-alone SDC rtr_port func: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_port shift: 220 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_top func: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_top shift: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   rtr_top/rtr_top.gds 70340342
   rtr_port/rtr_port.gds 34051194
   rtr_port/rtr_port.lef 36813
   rtr_port/rtr_port_slow.lib 402007, rtr_port_typ.lib 401992, rtr_port_fast.lib 401994

The uncommitted changes are the guide, regenerated by ``make
doc-integration RUN=release_1_4`` with its prose brought to this run, and the
row that ``--record`` wrote; both are committed with this record, with
doc/skew_schedule.rst from ``make doc-schedule RUN=release_1_4``.

CI
--

``.ci/run`` on a clean clone with an empty HOME: passed in 9 min 51 s at the
release commit 276c454, and in 9 min 27 s at commit 63a4e8b, which adds this
record's documents and the test of ``idle_breakdown.py --compare``.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.4
   * - Sign-off, partition / top
     - OPEN / OPEN (mutants, and levels after them)
     - OPEN / OPEN (the same)
   * - Partition outline
     - 930.24 x 1,462.86 um, **1.573:1**
     - 922.56 x 1,474.20 um, 1.598:1
   * - Top die
     - 3,855.36 x 1,826.58 um, 7,042,123 um2
     - 3,824.64 x 1,807.68 um, 6,913,725 um2
   * - Idle power, partition
     - 15.97%
     - 9.12%
   * - Idle power, top with partitions
     - 15.88%
     - 10.57%
   * - Partition setup, func, slow (sign-off)
     - +0.109 ns
     - +0.023 ns
   * - Top setup, func, slow (sign-off)
     - +0.363 ns
     - +0.282 ns
   * - Flat unscheduled clk_core skew, slow
     - 0.468 ns
     - 0.518 ns
   * - Flat clk_core insertion / mean
     - 4.471 / 4.006 ns
     - 4.641 / 4.161 ns
   * - Scheduled sinks from plan, flat, slow
     - 0.115 ns
     - 0.130 ns
   * - Top clock slew (sign-off, typical)
     - 107.8 ps
     - 130.7 ps
   * - Hold buffers, partition / top
     - 1.36% / 3.87%
     - 1.24% / 4.44%
   * - Run time
     - 163 min
     - 181 min

What is open: the partition's mutants (signoff/pending), and with them the
top's levels check. No own script misses. Margins that fell and are listed
here for the next release: the partition's grant-loop setup (+0.023 ns), the
top's flat clock figures (skew 0.518 of 0.6 ns, scheduled sinks 0.130 of
0.15 ns, mean 4.161 of 4.6 ns), the top's clock slew (130.7 of 150 ps), and
the top's clk_core free tree in idle.
