Release 1.4 trial: the partition's core-gate enable in sign-off
===============================================================

.. image:: release_1_4_trial_port.png

.. image:: release_1_4_trial_top.png

The partition after the fix's ECO (below), and the top's routed database
before its ECO, on the 3,824.64 x 1,807.68 um die.

``make signoff SIGNOFF_FLAGS=--record`` of commit 8dfc457 (unchanged count
sets dropped at the FIFO read, the 922.56 x 1,474.20 um outline), in a
checkout of its own with an empty build folder and an empty HOME, from
14:58 UTC. The partition's sign-off was started beside it on the partition's
views (``signoff run signoff/rtr_port.toml -j 4`` with an output folder of its
own). It was the release candidate; a miss in that sign-off made commit
9191acb, and release 1.4 is a new run of that commit (runs/release_1_4).

Partition after the ECO (the flow's extraction, ``final_timing_*.rpt``):
setup +0.176 ns (slow), hold +0.101 ns (fast), no detailed-route violation,
427,952 um2 of standard cells, 52.0% (scripts/floorplan_numbers.py).

Idle power, scripts/idle_power.py on the partition's final database and
parasitics, typical corner (the count stages' trial gave 1.476 and
13.130 mW, release 1.3 2.009 and 12.580 mW):

.. code-block:: text

   idle_rtr_port: 1.141 mW standard cells (internal 0.879, switching 0.257, leakage 0.0058), 99.8% of pins from the dump
   workload_rtr_port: 12.500 mW standard cells (internal 9.369, switching 3.132, leakage 0.0058), 99.8% of pins from the dump
   FIGURE idle_power_pct 9.13

Sign-off of the partition: every check passed but slack, at one endpoint,
the core gate's enable:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 514 s
           fail setup/func/slow_1p08V_125C: -0.090324 ns (at least 0), g_xp[1].u_xp.take_body_q$_DFF_PN0_/Q to u_core_gate.u_cell/GATE; 1 of 7404 endpoints miss, by 0.09032 ns in all

The path (sign-off's report, slow corner):

.. code-block:: text

        4   34.1962    0.1918    0.4637    3.9634 v g_xp[1].u_xp.take_body_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8  234.7581    1.2065    1.0179    4.9813 v fanout11682/X (sg13g2_buf_1)
        3  195.8205    1.3378    1.6868    6.6682 ^ _12899_/Y (sg13g2_inv_1)
        2   20.8318    0.4925    0.6566    7.3248 v _18659_/Y (sg13g2_nand2_1)
        ...
                       0.1932    0.0002    9.2046 v u_core_gate.u_cell/GATE (sg13g2_slgcp_1)
                                          -0.0903   slack (VIOLATED)

Diagnosis: ``fanout11682`` is a single-strength fan-out buffer that the ECO's
first ``repair_design`` added (one of its 14; eco.rpt lists it among the
cells added, as ``sg13g2_buf_1``). The ECO's next step makes such buffers
``buf_4`` on paths within 1.0 ns of failing, by their slack in the ECO's
session; that session times on the extraction of the routed database, which
holds no wire for a net that ``repair_design`` has just made, so the new
buffer looked fast and was left. On the flow's final extraction the same
endpoint had +0.43 ns (``final_timing_slow.rpt``), within the ECO's 0.5 ns
setup margin, but the ECO's setup repair had already run by then. Fix (commit
after 9191acb, flow/rtr_port/eco.tcl): a fan-out buffer that ``repair_design``
added in the ECO's own session becomes ``buf_4`` whatever its slack there,
and the step runs again on what the next ``repair_design`` leaves (9191acb
added the rounds alone, which changed nothing: round 1 made no buffer
``buf_4`` on this database).

The run was stopped during the top's ECO, when the fix was ready; the
top's routed database before its ECO had no global-route overflow (Metal3
45.9%, Metal5 32.5% on the 268.38 um band).

Check of the fix on the trial's partition: the trial's partition build
folder copied to a folder of its own, and ``make rtr_port-eco-timing
rtr_port-abstract`` run there on commit 22bb6ec, so that only the ECO and the
views were made again (synthesis to the final stage up to date by content).
The ECO made the 14 fan-out buffers of its own repair ``buf_4``:

.. code-block:: text

   eco: fan-out buffers, round 0: left as they are, with more than 1.0 ns of slack: 2236
   eco: fan-out buffers, round 0: made buf_4: 48, of them added by repair_design here: 14
   eco: fan-out buffers, round 1: made buf_4: 0, of them added by repair_design here: 0

Flow's extraction after it: setup +0.177 ns (slow), hold +0.100 ns (fast).
Sign-off of that partition, ``signoff run signoff/rtr_port.toml -j 6 --only
slack,clocks,electrical,parasitics,corners,routing,antenna,drc,lvs,equiv``
with an output folder of its own (12 min): all ten pass.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 35 s
   figures: wire_length_um=1.32e+06 period_ns=8.333 setup_slack_ns=0.022601 hold_slack_ns=0.079425

The worst setup path is now the grant loop, ``xp_gnt[1]`` to
``g_xp[1].u_xp.xp_req`` at +0.023 ns (slow; release 1.3's partition had
+0.109 ns); the core gate's enable no longer appears among the worst. This
is not a release: the partition was not laid out from its sources in this
folder, and the top was not run on it by the time of this record.

In the same folder ``make signoff`` then built the top on the fixed
partition's views. Its ECO session's own summary (slow corner, the ECO's
parasitics, eco.rpt):

.. code-block:: text

   before  setup_worst_ns -0.042 setup_violations 2 hold_worst_ns 0.334 hold_violations 0 max_cap_violations 0 max_slew_violations 0
   after   setup_worst_ns 0.443 setup_violations 0 hold_worst_ns 0.334 hold_violations 0 max_cap_violations 0 max_slew_violations 0

The run was stopped there, at the end of the working session, before the
top's shift-mode hold repair, its views and sign-off; the top on the new die
has no sign-off figure yet.
