Release 1.1
===========

.. image:: release_1_1_top.png

.. image:: release_1_1_port.png

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**e3a5b1e**, in a folder of its own, with an empty HOME and an empty build
folder. Both levels were laid out from their sources in this run, and it ran
once from start to end, without a restart. Afterwards ``make handoff
RUN=release_1_1`` in the same checkout, and ``signoff run ... --release`` on
each level.

How it ran
----------

- 18:27:21 UTC: ``make signoff`` started (8 threads for the partition's flow
  and its sign-off, 4 for the top's flow, 4 for the own timing scripts).
- 21:21:53 UTC: ended with exit status 2 (the own scripts for flat timing and
  utilization failed, below): 174 min 31 s.

Stages (seconds): partition synthesis 14, floorplan 8, global placement 51,
placement 24, clock tree 298, routing 801, final 49, ECO 1,542, views 496; top
synthesis 15, floorplan 9, placement 125, clock tree 325, routing 844, final
95, ECO 2,715.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rtr_top (not signed off): 26 passed; failed: slack, clocks; open: levels; not applicable: lock, frozen, rebuilt, faults, record

.. code-block:: text

   rtr_port OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.032471 ns (at least 0), u_port3/xp_valid[0] to g_dest[0].u_dest_gate.u_cell/GATE; 1 of 6334 endpoints miss
   rtr_top  FAIL  clocks       fail slew/func/typ_1p20V_25C: 156.18 ps (at most 150), u_table_select.tbl_valid[1]$_DFF_PN0_/CLK; 4 of 3022 pins over
   rtr_top  OPEN  levels       fail rtr_port: build/signoff/rtr_port/report.json says OPEN

Release 1.1 is **not signed off**. ``lock`` is not applicable in a checkout
outside the project's home; the limits files are the project's committed
copies. The ``--release`` verdicts are below.

``signoff run ... --release`` on each level, in the same checkout after the
run (4 threads each; the top's levels check read the partition's release
report):

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: slack, clocks, levels; not applicable: lock, frozen, rebuilt, faults

The partition's ``record`` failed since that checkout's runs/signoff.csv had
been put back to the committed copy, release 1.0's row, before the release
run (cell area 438,009 against 428,186 um2, power 10.56 against 10.80 mW, wire
length 1,323,396 against 1,350,400 um); the run's own row, written by
``--record``, is the one committed with this record.

Causes of the three misses:

- Partition mutants: the five survivors of release 1.0 (signoff/pending).
- Top setup at ``g_dest[0].u_dest_gate``'s enable: the last gate of the path,
  ``_146_`` (``sg13g2_nand2_2``), drives 403 fF of wire to the root gate's
  GATE pin with a slew of 1.99 ns, and the gate's setup time at that slew is
  0.62 ns. The ECO's setup repair brought the path to +0.43 ns on the flow's
  extraction (its margin is 0.7 ns) without buffering that net; sign-off reads
  it 0.46 ns later. Fixed after the release in commit 287e91d, a buffer at
  each root gate's enable (runs/rtr_top_final_63: +0.377 ns).
- Top clock slew: the free-tree ECO step had made
  ``clkbuf_2_2__f_clock_group_0_net`` a ``sg13g2_buf_4``; its loads reach
  0.238 ns at the slow corner on the flow's extraction. Fixed in commit
  51aede9 and verified on this run's layout in runs/rtr_top_final_63.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
   * - flat_timing.py
     - **FAIL**
     - func setup -0.218 ns (slow) at 1 endpoint, the same enable path;
       shift hold -0.0014 ns (fast) at 1 endpoint,
       ``u_port2/g_xp[1].u_xp.header_word_q[28]`` to
       ``g_dest[1].u_merge.out_data[28]``; func hold and shift setup pass
   * - clock_report.py, rtr_top (flat)
     - PASS
     - clk_core insertion 4.672 ns (limit 5.1), mean 4.199 ns (budget 4.6);
       unscheduled skew 0.589 / 0.383 / 0.264 ns (slow / typical / fast,
       limit 0.6); scheduled sinks from plan at most 0.123 / 0.059 / 0.055 ns
       (limit 0.15); rx_clk skew 0.187 / 0.107 / 0.083 ns (limit 0.5)
   * - clock_report.py, rtr_port
     - PASS
     - insertion 3.921 ns, mean 3.468 ns; unscheduled skew 0.557 / 0.359 /
       0.244 ns; scheduled sinks at most 0.103 / 0.057 / 0.044 ns from plan;
       rx_clk skew 0.187 / 0.107 / 0.083 ns
   * - hold_buffers.py
     - PASS
     - partition 930 cells, 15,181 um2, 3.47% of 438,009 um2; top 774 cells,
       12,630 um2, 3.30% of 382,441 um2 (limit 10%)
   * - utilization.py
     - **FAIL**
     - partition 53.13% (438,009 of 824,403 um2 of free core) against 51% to
       53%; top 33.74% of the band
   * - scan_shift.py
     - PASS
     - partition 3 chains (2,811, 756, 2), 3,569 flops; top 14 chains, 17,297
       flops, every chain shifts
   * - reset_xsim.py
     - PASS
     - no unknown control output after reset, RTL and netlist, both levels
   * - idle_power.py
     - PASS
     - partition 2.010 of 12.610 mW, **15.9%**; top with its partitions
       9.732 of 61.420 mW (top 1.692 of 10.950 mW, each partition 2.010 of
       12.61 to 12.62 mW), **15.8%** (limit 16%; typical corner, the bench's
       ``idle`` and ``workload`` runs on the routed netlists and parasitics)

The partition's utilization moved from 52.07% (runs/rtr_port_final_59) to
53.13% with 8,700 um2 more cells: the shift-mode hold repair's margin of
0.15 ns, raised for the rx_sym inputs (runs/rtr_port_final_60), put 930 hold
cells in the partition (3.47% of its cell area, 1.28% in release 1.0).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtr_port
     - rtr_top
   * - Setup, func, slow / typical / fast
     - +0.103 / +0.550 / +0.800 ns
     - **-0.032** / +2.076 / +2.911 ns
   * - Hold, func, slow / typical / fast
     - +0.184 / +0.171 / +0.079 ns
     - +0.301 / +0.199 / +0.103 ns
   * - Setup, shift, slow
     - +17.229 ns
     - +1.130 ns
   * - Hold, shift, slow / typical / fast
     - +0.002 / +0.095 / +0.115 ns
     - +0.125 / +0.103 / +0.029 ns
   * - Port-register skew (func, slow)
     - 0.422 ns
     - 0.239 ns
   * - Clock slew (typical)
     - 64.7 ps
     - **156.2 ps**
   * - Standard-cell area
     - 438,009 um2
     - 382,441 um2
   * - Wire length
     - 1,323,396 um
     - 2,260,272 um
   * - Power (sign-off's workload)
     - 10.56 mW
     - 51.28 mW with the SRAMs of the partitions
   * - Static IR drop
     - 0.030%
     - 0.224%
   * - DRC, LVS, antenna
     - pass
     - pass
   * - Lines / branches covered
     - 99.05% / 96.98%
     - 99.30% / 97.96%
   * - Mutants, all / control
     - **83.3%** / 75.0%
     - 86.7% / 95.0%

The figures went into runs/signoff.csv with ``--record``.

Hand-off
--------

``make handoff RUN=release_1_1`` in the same checkout: ``PASS: views and
MANIFEST.txt``. The manifest's head (the views are not committed):

.. code-block:: text

   # commit e3a5b1e0628793aafce4536addfaafdcf2a98471
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 3d39f59c...bf21 run release_1_1
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb sha256 5d2338cf...c9e4 run release_1_1
   rtr_top/rtr_top.gds 72495836
   rtr_port/rtr_port.gds 34266398
   rtr_port/rtr_port.lef 37200
   rtr_port/rtr_port_slow.lib 401997
   rtr_port/rtr_port_typ.lib 401989
   rtr_port/rtr_port_fast.lib 401975
   rtr_port/rtr_port_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef 26311037 / 26311034 / 26311037
   rtr_port/rtr_port.func.sdc 4218, rtr_port.shift.sdc 1522
   rtr_top/rtr_top_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef 25488759 / 25488756 / 25488759
   rtr_top/rtr_top.func.sdc 5027, rtr_top.shift.sdc 3388
   rtr_port/rtr_port.v 3192873, rtr_port.pg.v 3928870
   rtr_top/rtr_top.v 3482118, rtr_top.pg.v 4095000
   rtr_port/rtr_port_scan_chains.txt 971, rtr_top/rtr_top_scan_chains.txt 2714

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
   * - Idle power, partition / top
     - 18.0% / 17.9%
     - **15.9% / 15.8%** (met)
   * - Unscheduled clk_core skew, flat, slow
     - 0.668 ns
     - **0.589 ns** (met)
   * - Scheduled sinks from plan, flat, slow
     - 0.269 ns
     - **0.123 ns** (met)
   * - Partition utilization
     - 50.45%
     - 53.13% (missed by 0.13 point)
   * - Top setup, func, slow (sign-off)
     - +0.045 ns
     - -0.032 ns
   * - Flat func setup, slow
     - +0.045 ns
     - -0.218 ns
   * - Top clock slew (sign-off, typical)
     - passed
     - 156.2 ps (fixed after the release, runs/rtr_top_final_63)
