Release 1.2
===========

.. image:: release_1_2_top.png

.. image:: release_1_2_port.png

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**70c9c43**, in a folder of its own, with an empty HOME and an empty build
folder. Both levels were laid out from their sources in this run, and it ran
once from start to end, without a restart. Afterwards ``make handoff
RUN=release_1_2`` in the same checkout. ``signoff run ... --release`` was not
run on this release.

Against release 1.1 (commit e3a5b1e) it carries the top's ECO fixes that
runs/rtr_top_final_63 checked on release 1.1's layout (the free-tree slew
step, the root gates' enable buffers), the shift-mode hold margins of commit
fa42c59 (runs/full_64), the ECO's routing fix of commit 52634e6 and the
partitions' pads chosen together (commit 70c9c43).

How it ran
----------

- 02:09:50 UTC: ``make signoff`` started (8 threads for the partition's flow
  and its sign-off, 4 for the top's flow, 4 for the own timing scripts).
- 05:20:59 UTC: ended with exit status 2 (the own scripts for flat timing and the
  top's clock report failed, below): 191 min 9 s.

Stages (seconds): partition synthesis 11, floorplan 6, global placement 32,
placement 18, clock tree 183, routing 1,079, final 103, ECO 1,743, views 679;
top synthesis 11, floorplan 9, placement 149, clock tree 412, routing 962,
final 123, ECO 3,014.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   rtr_port OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  OPEN  levels       fail rtr_port: build/signoff/rtr_port/report.json says OPEN

Release 1.2 is **not signed off**: the partition's mutants (25 of 30 against
26, signoff/pending) hold both levels open. Every other check of both levels
passes, slack and clocks at every mode and corner among them. ``lock`` is not
applicable in a checkout outside the project's home; the limits files are the
project's committed copies.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures
   * - flat_timing.py
     - **FAIL**
     - func setup +0.344 ns (slow), func hold +0.079 ns (fast), shift setup
       +15.10 ns (slow), shift hold +0.020 ns (slow); **shift hold -0.004 ns
       (fast) at one endpoint**, ``u_port2/g_xp[2].u_xp.header_word_q[23]``
       to ``g_dest[2].u_merge.out_data[23]``
   * - clock_report.py, rtr_top (flat)
     - **FAIL**
     - unscheduled clk_core skew **0.605** / 0.426 / 0.311 ns (slow /
       typical / fast, limit 0.6), earliest 3.721 ns in u_port2, latest
       4.326 ns in u_port0; insertion 4.536 ns (limit 5.1), mean 4.051 ns
       (budget 4.6); scheduled sinks from plan at most 0.135 / 0.086 /
       0.088 ns (limit 0.15)
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.556 / 0.359 / 0.244 ns; insertion 3.918 ns, mean 3.467 ns;
       scheduled sinks 0.101 / 0.056 / 0.044 ns; rx_clk skew 0.191 / 0.110 /
       0.084 ns
   * - hold_buffers.py
     - PASS
     - partition 356 cells, 1.35% of 428,636 um2; top 946 cells, 4.01% of
       384,816 um2 (limit 10%)
   * - utilization.py
     - PASS
     - partition 51.99% (band 51% to 53%); top 33.95% of the band
   * - scan_shift.py
     - PASS
     - partition 3 chains, 3,569 flops; top 14 chains, 17,297 flops
   * - reset_xsim.py
     - PASS
     - no unknown control output after reset, RTL and netlist, both levels
   * - idle_power.py
     - PASS
     - partition 2.009 of 12.580 mW (15.97%); top with its partitions 9.808 of 61.480 mW (15.95%; top 1.769 of 11.110 mW)

Causes of the two misses:

- Flat shift hold, -0.004 ns: the partition's timing view times each output
  on its latest path, so the top's hold repair did not see this output's
  earliest change (runs/full_64). Fixed after the release by the hold views
  (commit f22fa4e); on run 64's layout the top's ECO with them gave +0.044 ns
  flat (runs/rtr_top_final_65). Not yet in a full run.
- Flat clk_core skew, 0.605 ns: the ECO's tree step brought the four
  partitions' sinks within 0.004 ns of each other on the flow's extraction
  (3.929 to 3.933 ns, slow), and the partition's own spread is 0.556 ns; on
  sign-off's extraction, which the flat report reads, the latest sink (in
  u_port0) and the earliest (in u_port2) stand 0.049 ns further apart than
  within one partition. The same ECO on run 64's layout gave
  0.576 ns (runs/rtr_top_final_65). The 0.044 ns left to the top by the
  partition's own spread is less than the two extractions differ at the
  partitions' pins.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtr_port
     - rtr_top
   * - Setup, func, slow / typical / fast
     - +0.108 / +0.553 / +0.802 ns
     - +0.344 / +2.091 / +2.908 ns
   * - Hold, func, slow / typical / fast
     - +0.184 / +0.170 / +0.079 ns
     - +0.381 / +0.227 / +0.094 ns
   * - Setup, shift, slow
     - +17.215 ns
     - +0.439 ns
   * - Hold, shift, slow / typical / fast
     - +0.062 / +0.136 / +0.081 ns
     - +0.172 / +0.170 / +0.088 ns
   * - Port-register skew (func, slow)
     - 0.420 ns
     - 0.194 ns
   * - Clock slew (typical)
     - 65.5 ps
     - 98.1 ps
   * - Standard-cell area
     - 428,636 um2
     - 384,816 um2
   * - Wire length
     - 1,317,438 um
     - 2,259,950 um
   * - Power (sign-off's workload)
     - 10.54 mW
     - 51.35 mW with the SRAMs of the partitions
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

``make handoff RUN=release_1_2`` in the same checkout (13 s): ``PASS: views
and MANIFEST.txt``. The manifest's head (the views are not committed):

.. code-block:: text

   # commit 70c9c43e1ec6bd6d16e4a974ebad25dd870a43a2, with uncommitted changes to runs/signoff.csv
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 bc2b8e2d...d0e2 run release_1_2
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb sha256 bd6ee768...19e2 run release_1_2
   rtr_top/rtr_top.gds 72358900
   rtr_port/rtr_port.gds 34107766
   rtr_port/rtr_port.lef 37200
   rtr_port/rtr_port_slow.lib 401997, rtr_port_typ.lib 401990, rtr_port_fast.lib 401975
   rtr_port/rtr_port_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef 26010303 / 26010300 / 26010303
   rtr_top/rtr_top_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef 25433396 / 25433393 / 25433396

The uncommitted change is the row that ``--record`` wrote, committed with
this record.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - Sign-off, partition / top
     - OPEN / **FAIL** (slack, clocks)
     - OPEN / OPEN (mutants, and levels after them)
   * - Top setup, func, slow (sign-off)
     - **-0.032 ns**
     - +0.344 ns
   * - Top clock slew (sign-off, typical)
     - **156.2 ps**
     - 98.1 ps
   * - Partition utilization
     - **53.13%**
     - 51.99%
   * - Partition shift hold at the rx_sym inputs (sign-off, slow)
     - +0.002 ns
     - +0.062 ns
   * - Flat func setup, slow
     - **-0.218 ns**
     - +0.344 ns
   * - Flat shift hold, fast
     - **-0.0014 ns**
     - **-0.004 ns**
   * - Flat unscheduled clk_core skew, slow
     - 0.589 ns
     - **0.605 ns**
   * - Scheduled sinks from plan, flat, slow
     - 0.123 ns
     - 0.135 ns
   * - Idle power, partition
     - 15.9%
     - 15.97%
