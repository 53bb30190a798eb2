Release 1.3
===========

.. image:: release_1_3_top.png

.. image:: release_1_3_port.png

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**5fdd5a2**, in a folder of its own, with an empty HOME and an empty build
folder. Both levels were laid out from their sources in this run, and it ran
once from start to end, without a restart. Afterwards ``make handoff
RUN=release_1_3`` in the same checkout, and then ``signoff run ... -j 4
--release`` of each level in that checkout, each with its own output folder.

Against release 1.2 (commit 70c9c43) it carries the partition's hold views
for the top's hold repair (commit f22fa4e, checked on run 64's layout in
runs/rtr_top_final_65) and the partition ECO's early-sink step (commit
5fdd5a2, flow/rtr_port/eco_early.tcl): the two descriptor registers of
``g_xp[3]`` that the tree builder hung one level above the leaves each get a
delay cell.

How it ran
----------

- 06:24:54 UTC: ``make signoff`` started (8 threads for the partition's flow
  and its sign-off, 4 for the top's flow, 4 for the own timing scripts).
- 09:07:38 UTC: ended with exit status 0: 162 min 44 s.
- Beside it, from 07:27 UTC, a second sign-off of the partition in the same
  checkout with its own output folder (``signoff run signoff/rtr_port.toml -j
  4 --out ...``, 22 min), and scripts/clock_report.py on that run's
  extraction; their figures equal the release's below.

Stages (seconds): partition synthesis 19, floorplan 8, global placement 65,
placement 32, clock tree 341, routing 740, final 53, ECO 1,322, views 964;
top synthesis 12, floorplan 10, placement 114, clock tree 322, routing 946,
final 84, ECO 2,023. Up to the partition's final stage the results are the
same files as release 1.2's (6_final.def, 6_final.v and 5_route.odb have the
same checksums).

The partition ECO's new step (excerpt of its eco.rpt, the flow's extraction,
slow corner):

.. code-block:: text

   early sinks: 2747 unscheduled clk_core sinks from 2.959 to 3.483 ns, median 3.259 ns; floor 3.023 ns at the slow corner
   early sinks: balance_early_0_cell11782 sg13g2_dlygate4sd2_1 in front of g_xp[3].u_xp.desc_addr[1][18]$_DFFE_PP_/CLK, 3.247 ns, was 2.959
   early sinks: balance_early_1_cell11783 sg13g2_dlygate4sd2_1 in front of g_xp[3].u_xp.desc_tag[1][63]$_DFFE_PP_/CLK, 3.299 ns, was 2.984
   early sinks: 2 cells; unscheduled sinks from 3.054 to 3.483 ns, a spread of 0.429 ns (was 0.524)

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   rtr_port OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  OPEN  levels       fail rtr_port: build/signoff/rtr_port/report.json says OPEN

The release bars (``--release``, 09:23 to 09:43 UTC, both levels side by
side), where nothing may be open:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The record check passes at both levels there, against the row that this
run's ``--record`` wrote.

Release 1.3 is **not signed off**: the partition's mutants (25 of 30 against
26, the same five survivors as in releases 1.0 to 1.2, signoff/pending) hold
both levels open. Every other check of both levels passes, slack and clocks at
every mode and corner among them. ``lock`` is not applicable in a checkout
outside the project's home; the limits files are the project's committed
copies, and ``signoff lock`` in the project's home passes (2 files).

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
     - func setup +0.363 ns (slow), func hold +0.079 ns (fast), shift setup
       +15.11 ns (slow), shift hold +0.060 ns (slow) and +0.066 ns (fast)
   * - clock_report.py, rtr_top (flat)
     - PASS
     - unscheduled clk_core skew 0.468 / 0.316 / 0.224 ns (slow / typical /
       fast, limit 0.6), earliest 3.793 ns in u_port3 (an SRAM's A_CLK),
       latest 4.261 ns in u_port0; insertion 4.471 ns (limit 5.1), mean
       4.006 ns (budget 4.6); scheduled sinks from plan at most 0.115 /
       0.060 / 0.060 ns (limit 0.15); rx_clk skew 0.191 ns
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.448 / 0.290 / 0.198 ns; insertion 3.918 ns, mean 3.468 ns;
       scheduled sinks 0.100 / 0.054 / 0.043 ns; rx_clk skew 0.191 / 0.110 /
       0.084 ns
   * - hold_buffers.py
     - PASS
     - partition 357 cells, 1.36% of 428,681 um2; top 911 cells, 3.87% of
       383,655 um2 (limit 10%)
   * - utilization.py
     - PASS
     - partition 52.00% (band 51% to 53%); top 33.85% of the band
   * - scan_shift.py
     - PASS
     - partition 3 chains, 3,569 flops; top 14 chains, 17,297 flops
   * - reset_xsim.py
     - PASS
     - no unknown control output after reset, RTL and netlist, both levels
   * - idle_power.py
     - PASS
     - partition 2.009 of 12.580 mW (15.97%); top with its partitions 9.737
       of 61.320 mW (15.88%; top 1.698 of 10.950 mW)

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtr_port
     - rtr_top
   * - Setup, func, slow / typical / fast
     - +0.109 / +0.554 / +0.802 ns
     - +0.363 / +2.000 / +2.875 ns
   * - Hold, func, slow / typical / fast
     - +0.184 / +0.167 / +0.079 ns
     - +0.365 / +0.231 / +0.081 ns
   * - Setup, shift, slow
     - +17.232 ns
     - +0.403 ns
   * - Hold, shift, slow / typical / fast
     - +0.062 / +0.136 / +0.081 ns
     - +0.226 / +0.230 / +0.129 ns
   * - Port-register skew (func, slow)
     - 0.419 ns
     - 0.157 ns
   * - Clock slew (typical)
     - 65.5 ps
     - 107.8 ps
   * - Standard-cell area
     - 428,681 um2
     - 383,655 um2
   * - Wire length
     - 1,317,404 um
     - 2,245,197 um
   * - Power (sign-off's workload)
     - 10.54 mW
     - 51.22 mW with the SRAMs of the partitions
   * - Static IR drop
     - 0.030%
     - 0.223%
   * - DRC, LVS, antenna
     - pass
     - pass
   * - Lines / branches covered
     - 99.05% / 96.98%
     - 99.30% / 97.96%
   * - Mutants, all / control
     - **83.3%** / 75.0%
     - 90.0% / 95.0%

The figures went into runs/signoff.csv with ``--record``.

Hand-off
--------

``make handoff RUN=release_1_3`` in the same checkout (13 s): ``PASS: views
and MANIFEST.txt``. The manifest's head (the views are not committed):

.. code-block:: text

   # commit 5fdd5a2912d7d8b96a7baaca63f79ebb143246a9, with uncommitted changes to runs/signoff.csv
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 37ca881c...6b93 run release_1_3
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb sha256 42c0791c...71ae run release_1_3
   rtr_top/rtr_top.gds 72145462
   rtr_port/rtr_port.gds 34105014
   rtr_port/rtr_port.lef 37200
   rtr_port/rtr_port_slow.lib 401997, rtr_port_typ.lib 401990, rtr_port_fast.lib 401975
   rtr_port/rtr_port_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef 26010112 / 26010109 / 26010112
   rtr_top/rtr_top_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef 25224843 / 25224840 / 25224843

The uncommitted change is the row that ``--record`` wrote, committed with
this record.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.3
   * - Sign-off, partition / top
     - OPEN / OPEN (mutants, and levels after them)
     - OPEN / OPEN (the same)
   * - Flat shift hold, fast
     - **-0.004 ns**
     - +0.066 ns
   * - Flat unscheduled clk_core skew, slow
     - **0.605 ns**
     - 0.468 ns
   * - Partition's own unscheduled clk_core skew, slow
     - 0.556 ns
     - 0.448 ns
   * - Scheduled sinks from plan, flat, slow
     - 0.135 ns
     - 0.115 ns
   * - Top setup, func, slow (sign-off)
     - +0.344 ns
     - +0.363 ns
   * - Top hold, shift, fast (sign-off)
     - +0.088 ns
     - +0.129 ns
   * - Top clock slew (sign-off, typical)
     - 98.1 ps
     - 107.8 ps
   * - Hold buffers, top
     - 946 cells, 4.01%
     - 911 cells, 3.87%
   * - Idle power, top with partitions
     - 15.95%
     - 15.88%
   * - Run time
     - 191 min
     - 163 min

What is open: the partition's mutants (signoff/pending), and with them the
top's levels check. No own script misses.
