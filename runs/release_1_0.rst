Release 1.0
===========

.. image:: release_1_0_top.png

.. image:: release_1_0_port.png

``make signoff SIGNOFF_FLAGS=--record`` on a checkout of main in a folder of
its own, with an empty HOME and an empty build folder, then ``signoff run
... --release`` on each level. Both levels were laid out from their sources
in this run; nothing was taken from earlier builds.

How it ran
----------

- 10:19:55 UTC: clone of commit 67cfcef, ``make signoff`` started.
- 12:18 UTC: stopped by hand in the top's ECO stage. A preview of the same
  layout in another checkout had shown one pin over its capacitance limit at
  the top (sign-off 308.6 fF against 300 fF at
  ``g_dest[2].u_queue._1234_/X``). Commit c506813 adds a load step to the
  top's ECO (flow/rtr_top/eco_load.tcl) and changes nothing else that a stage
  reads.
- 12:18:33 UTC: the checkout fast-forwarded to **c506813** and ``make
  signoff`` started again. By the stages' content stamps, every stage up to
  the top's final stage was up to date; the top's ECO stage and everything
  after it ran again. The partition's layout is bit-identical to the one
  that a third checkout built from 67cfcef (equal ``6_final.v`` and
  ``6_final.def``), and its sign-off figures equal those of
  runs/rtr_port_final_56.
- 13:54:04 UTC: ``make signoff`` ended, with exit status 2, since the own
  scripts for clock skew and idle power failed (below); 95 minutes after the
  restart, 3 h 34 min after the first start. The two ``--release`` runs ran
  beside the own scripts.

Stages (seconds): partition synthesis 13, floorplan 8, global placement 58,
placement 28, clock tree 197, routing 1,187, final 79, ECO 736, views 609;
top synthesis 22, floorplan 17, placement 213, clock tree 590, routing
1,858, final 115, ECO with the load step 2,357 (after the restart). The
partition's sign-off took 19 minutes and the top's 12, on 8 threads each.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

   --release:
   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a checkout outside the project's home, where
the locked limits are not beside it; the limits files themselves are the
project's committed copies. Release 1.0 is **not signed off**: the
partition's mutants stand at 25 of 30 (26 needed), and the top's levels
check follows the partition's verdict. Everything else passes at both levels.

.. code-block:: text

   rtr_port mutants: fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  levels:  fail rtr_port: build/signoff/rtr_port/report.json says OPEN

Before the release a bench phase with ``clk_core`` at 12.5 ns was written to
reach survivor 8 (an inverted port A enable of one crosspoint SRAM, which
loses only the second of two payload words written in consecutive cycles).
At that period two receive FIFO entries written 10 ns apart crossed in one
``clk_core`` cycle and the FIFO's pointer assertion failed on general traffic;
with chosen frame lengths the phase passed and caught the mutant (26 of 30),
but only outside the clocks the design supports. The interface specification
now requires ``clk_core`` faster than every rx clock (commit 67cfcef), and the
phase was not kept.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtr_port``
     - ``rtr_top``
   * - Setup, func, slow / typical / fast
     - +0.208 / +0.614 / +0.831 ns
     - +0.045 / +2.057 / +2.833 ns
   * - Hold, func, slow / typical / fast
     - +0.163 / +0.158 / +0.050 ns
     - +0.370 / +0.215 / +0.113 ns
   * - Setup, shift, slow
     - +16.989 ns
     - +0.942 ns
   * - Hold, shift, slow / typical / fast
     - +0.296 / +0.177 / +0.093 ns
     - +0.187 / +0.187 / +0.106 ns
   * - Power (sign-off, workload)
     - 10.80 mW
     - 52.56 mW with the partitions' SRAMs
   * - Static IR drop
     - 0.031% (0.368 mV)
     - 0.240% (2.881 mV)
   * - Standard-cell area
     - 428,186 um2
     - 387,984 um2
   * - Detailed-route and DRC violations
     - 0 and 0
     - 0 and 0
   * - Mutants, all / control
     - 25 of 30 / 15 of 20
     - 26 of 30 / 19 of 20
   * - Line and branch coverage
     - 99.1% / 97.0%
     - 99.3% / 98.0%
   * - ``lane_mbps`` (workload)
     - 6,400
     - 6,400

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
     - Verdict
   * - scripts/flat_timing.py
     - func setup +0.045 ns (slow), hold +0.164 ns (slow) and +0.017 ns
       (fast); shift setup +15.13 ns, hold +0.133 ns (slow) and +0.017 ns
       (fast)
     - PASS
   * - scripts/clock_report.py, top flat
     - insertion 4.806 ns (limit 5.1), mean 4.186 ns (budget 4.6); rx_clk
       skew 0.161 ns (limit 0.5); unscheduled ``clk_core`` skew 0.668 ns
       slow, 0.448 typical, 0.335 fast (limit 0.6); scheduled sinks up to
       0.269 ns from plan slow, 0.149 typical, 0.095 fast (limit 0.15)
     - FAIL (skew and schedule at the slow corner)
   * - scripts/clock_report.py, partition alone
     - skew 0.322 ns slow; rx_clk 0.161 ns; scheduled sinks up to 0.176 ns
       from plan slow (0.088 typical, 0.059 fast)
     - FAIL (schedule at the slow corner)
   * - scripts/hold_buffers.py
     - partition 336 cells, 1.28%; top 1,100 cells, 4.63% (under 10%)
     - PASS
   * - scripts/utilization.py
     - partition 50.45% of 848,763 um2 of free core (target 52% within a
       point); top 37.56% of the band
     - the script measures and does not judge the target; 50.45% misses it
   * - scripts/scan_shift.py
     - partition 3 chains, 3,569 flops; top 14 chains, 17,297 flops, one
       flop off the chains as in runs/rtr_top_final_57; no chain failed
     - PASS
   * - scripts/reset_xsim.py
     - no unknown control output after reset on RTL and netlist, at both
       levels
     - PASS
   * - scripts/idle_power.py
     - partition 2.312 of 12.830 mW, 18.0%; top with its partitions 11.228
       of 62.630 mW, 17.9% (limit 16%); typical corner, the bench's idle and
       workload runs
     - FAIL

Hand-off
--------

``make handoff RUN="release_1_0 release_1_0"`` in the same checkout after
the run; its manifest is below.

.. code-block:: text

   # Hand-off views of rtr_top and its partition, written by scripts/handoff.py
   # commit c5068136479e29fd8dab53791905a4353ec1e2a5, with uncommitted changes to runs/signoff.csv
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 27de4fee39497a835aa7cb0068a77a91c90a1eb06de5d358f48c2fe8b9b92fc6 run release_1_0
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb sha256 cbd1bbe1ba792a3e700df1e909921b7cdde023abef60b055187341cbe69af750 run release_1_0
   # file bytes sha256 commit run
   rtr_top/rtr_top.gds 71411470 cb0191b0b0fae196 c506813 release_1_0
   rtr_port/rtr_port.gds 34805716 a85feca53289edcf c506813 release_1_0
   rtr_port/rtr_port.lef 37231 fc11bc0d22bc1c31 c506813 release_1_0
   rtr_port/rtr_port_slow.lib 401939 74d82b68d80fff92 c506813 release_1_0
   rtr_port/rtr_port_typ.lib 401922 8fea753dcbe9b672 c506813 release_1_0
   rtr_port/rtr_port_fast.lib 401924 9d7f2736c247822e c506813 release_1_0
   rtr_port/rtr_port_slow_1p08V_125C.spef 26387100 d47a9b9d815f5717 c506813 release_1_0
   rtr_port/rtr_port_typ_1p20V_25C.spef 26387097 5b834dc31096a6f7 c506813 release_1_0
   rtr_port/rtr_port_fast_1p32V_m40C.spef 26387100 c486be67a2faa886 c506813 release_1_0
   rtr_port/rtr_port.func.sdc 4218 2e65393369f3b17e c506813 release_1_0
   rtr_port/rtr_port.shift.sdc 1522 8ed71d4dbdfb6d52 c506813 release_1_0
   rtr_top/rtr_top_slow_1p08V_125C.spef 25137307 1a6c9d150c2f59de c506813 release_1_0
   rtr_top/rtr_top_typ_1p20V_25C.spef 25137304 ea87eacea26fafc7 c506813 release_1_0
   rtr_top/rtr_top_fast_1p32V_m40C.spef 25137307 737681add6d63a4c c506813 release_1_0
   rtr_top/rtr_top.func.sdc 5027 17f8f2c4f51b624f c506813 release_1_0
   rtr_top/rtr_top.shift.sdc 3388 f892e00f3fe87963 c506813 release_1_0
   rtr_port/rtr_port.v 3142502 120425f33715a270 c506813 release_1_0
   rtr_port/rtr_port.pg.v 3863139 e0ff05368d9c9d86 c506813 release_1_0
   rtr_top/rtr_top.v 3513582 1e2111216bbcc356 c506813 release_1_0
   rtr_top/rtr_top.pg.v 4137324 346d7a5aa2bf4441 c506813 release_1_0
   rtr_port/rtr_port_scan_chains.txt 970 383ee28d1c0736de c506813 release_1_0
   rtr_top/rtr_top_scan_chains.txt 2711 85d455e3c6d33865 c506813 release_1_0

The manifest names runs/signoff.csv as changed in that checkout: the run's
``--record`` wrote it, and it is committed with this record.
