Runs
====

One row per run that decided something. Slack is at the slow corner with the
5% derate and 0.25 ns of setup uncertainty, ideal clocks before the tree.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Standard-cell area
   * - rtr_port_first_placement
     - rtr_port, 810 x 1,295 um
     - placement, trial route
     - -0.223
     - -0.223
     - not timed
     - 787 (global route)
     - 0 in the routed pair
     - 374,800 um2 (73% of the free core)
   * - rtr_port_first_route
     - rtr_port, 810 x 1,295 um
     - clock tree, detailed route
     - -0.567 (after the tree)
     - -1.307
     - +0.051 slow, +0.053 fast (65 hold buffers)
     - 1,424 (0.8%, left to the detailed router)
     - 0
     - 81.5% of the free core
   * - rtr_top_first_placement
     - rtr_top, 3,375 x 1,630 um
     - placement, trial route
     - +0.282 (worst slack)
     - 0
     - not timed
     - 0
     - not routed
     - 268,900 um2 (30% of the band)
   * - rtr_port_placement_52
     - rtr_port, 930 x 1,489 um
     - placement, trial route
     - +0.018
     - 0
     - not timed
     - 0 (global route)
     - 0 in the routed pair
     - 374,826 um2 (44.2% of the free core)
   * - rtr_port_clock_tree
     - rtr_port, 930 x 1,489 um
     - clock tree with the skew schedule
     - +0.040 (placement parasitics)
     - 0
     - +0.052 slow and fast
     - not routed
     - not routed
     - 420,660 um2 (49.6%)
   * - rtr_port_final_52
     - rtr_port, 930 x 1,489 um
     - detailed route, final, full sign-off
     - -1.323 (sign-off, one endpoint); -0.607 in the flow's nominal extraction
     - -1.323
     - sign-off passes every mode and corner
     - 0
     - 0 (sign-off drc and lvs)
     - 432,177 um2 (50.92%)
   * - rtr_top_placement_52
     - rtr_top, 3,855 x 1,827 um
     - placement
     - +0.459 (worst slack)
     - 0
     - not timed
     - not routed
     - not routed
     - about 270,300 um2
   * - rtr_port_final_53
     - rtr_port, 930 x 1,489 um
     - ECO on the routed database, sign-off
     - +0.234 (sign-off, func)
     - 0
     - +0.060 fast func, +0.014 fast shift (sign-off)
     - 0
     - 0 (sign-off drc and lvs)
     - 436,327 um2 (51.41%)
   * - rtr_top_final_53
     - rtr_top, 3,855 x 1,827 um
     - clock trunks, scan, route, ECO, GDS, sign-off
     - passes in func (sign-off); -0.043 flat
     - 0 in func
     - func passes; shift -0.180 (sign-off), -1.269 flat
     - 0
     - see the record
     - 413,725 um2 (40.05% of the band)
   * - rtr_port_final_54
     - rtr_port, 930 x 1,489 um, root clock gates
     - ECO, GDS, sign-off
     - +0.160 (sign-off, propagated)
     - 0
     - +0.059 func, +0.039 shift (fast); 1.68% hold buffers
     - 0
     - 0
     - 452,034 um2 (53.26%)
   * - rtr_top_final_54
     - rtr_top, 3,855 x 1,827 um, root gates, balanced scan_clk entry
     - ECO, GDS, sign-off
     - -0.020 (sign-off, propagated)
     - -0.023
     - +0.093 func; -0.127 shift (slow); 4.38% hold buffers
     - 0
     - 0 (without the kit's extra decks)
     - 398,451 um2 (38.57% of the band)
   * - rtr_port_final_55
     - rtr_port, 930 x 1,489 um, trees without the tree builder's balancer
     - ECO, GDS, sign-off
     - +0.208 (sign-off, propagated)
     - 0
     - shift -0.066 (typical) at 2 endpoints
     - 0
     - 0
     - 428,153 um2 (50.44%)
   * - rtr_port_final_56
     - rtr_port, the same with the shift-mode hold stage
     - ECO, GDS, sign-off (OPEN on mutants)
     - +0.208 (sign-off, propagated)
     - 0
     - +0.050 func, +0.093 shift (fast); 1.28% hold buffers
     - 0
     - 0
     - 428,186 um2 (50.45%)
   * - rtr_top_trial_55
     - rtr_top, reworked trees, partition views of rtr_port_final_55
     - ECO, partial sign-off
     - -0.035 (sign-off, propagated)
     - -0.035
     - shift -0.117 (slow)
     - 0
     - not run
     - not measured
   * - rtr_top_final_56
     - rtr_top, partition views of rtr_port_final_56
     - ECO, GDS, sign-off
     - -0.227 (sign-off, propagated)
     - -1.139
     - +0.120 func, +0.112 shift (fast); 4.67% hold buffers
     - 0
     - 0 (without the kit's extra decks)
     - 387,872 um2 (37.55% of the band)
   * - rtr_top_final_57
     - rtr_top, ECO of rtr_top_final_56 again, one corner a session
     - ECO, GDS, sign-off (OPEN on levels)
     - +0.077 (sign-off, propagated)
     - 0
     - +0.120 func, +0.112 shift (fast); 4.01% hold buffers
     - 0
     - 0 (without the kit's extra decks)
     - 385,116 um2 (37.28% of the band)
   * - rtr_top_views_57
     - rtr_top and rtr_port of runs 57 and 56, partition views against flat
     - timing sessions only, no layout
     - +0.049 at ``u_port2/xp_gnt[0]`` with the new view (+0.558 before; flat -0.006)
     - -
     - the views' hold checks grow by up to 0.28 ns
     - -
     - -
     - -
   * - rtr_port_preview_58
     - rtr_port, outline seven rows lower (930.24 x 1,462.86 um)
     - ECO, views, partial sign-off (reverted)
     - -0.157 (sign-off, output xp_last[1])
     - -0.157
     - +0.004 (sign-off); port skew 0.530 ns
     - 0
     - 0
     - 429,434 um2 (52.09%)
   * - release_1_0
     - rtr_port and rtr_top from their sources, commit c506813
     - every stage, sign-off of both levels, own scripts, --release
     - +0.208 partition, +0.045 top (sign-off); flat +0.045
     - 0
     - +0.050 partition, +0.106 top (fast); 1.28% and 4.63% hold buffers
     - 0
     - 0 at both levels
     - 428,186 um2 (50.45%); top 387,984 um2 (37.56% of the band)
   * - rtr_port_final_59
     - rtr_port, outline 930.24 x 1,462.86 um, routed schedule, shift-hold guard
     - ECO, views, sign-off
     - +0.109 (sign-off, output xp_last[2])
     - 0
     - +0.004 shift (slow); port skew 0.423 ns
     - 0
     - 0
     - 429,302 um2 (52.07%)
   * - rtr_port_final_60
     - rtr_port of run 59, free trees of sg13g2_buf_4
     - ECO, ``--only slack,clocks,electrical``, idle power
     - passed
     - -
     - -0.034 shift (slow) at rx_sym[10]; idle power 16.0%
     - -
     - -
     - -
   * - rtr_port_final_61
     - rtr_port from its sources, commits a0c9788 (run 61) and e3a5b1e (run 62)
     - every stage, partition sign-off, idle power
     - run 61 -0.183 (output xp_last[3]); run 62 +0.103
     - -0.484 / 0
     - +0.002 shift (slow); idle power 15.9%
     - 0
     - 0
     - 438,009 um2 (53.13%)
   * - release_1_1
     - rtr_port and rtr_top from their sources, commit e3a5b1e
     - every stage, sign-off of both levels, own scripts, hand-off, --release
     - +0.103 partition, -0.032 top (sign-off); flat -0.218
     - -0.032 top
     - +0.079 partition, +0.029 top (fast); 3.47% and 3.30% hold buffers
     - 0
     - 0 at both levels
     - 438,009 um2 (53.13%); top 382,441 um2 (33.74% of the band)
   * - rtr_top_final_63
     - rtr_top of release 1.1, top ECO again (commits 51aede9 and 287e91d)
     - top ECO, top sign-off, flat timing
     - +0.377 top (sign-off); flat +0.377
     - 0
     - +0.102 func, +0.029 shift (fast); flat shift hold -0.0022
     - 0
     - 0
     - 382,588 um2
   * - full_64
     - rtr_port and rtr_top from their sources, commit fa42c59 (shift-mode hold margins)
     - every stage, sign-off of both levels, own scripts
     - +0.109 partition, +0.549 top (sign-off); flat +0.441
     - 0
     - +0.063 partition shift (slow); flat shift hold -0.064 (fast, 23 endpoints); 1.35% and 3.47% hold buffers
     - 0
     - one open net at the top (routing, lvs)
     - 428,636 um2 (51.99%); top 382,679 um2
   * - rtr_top_final_65
     - rtr_top of run 64, top ECO again (commits 52634e6, 70c9c43, f22fa4e)
     - top ECO, top sign-off (routing, parasitics, slack, clocks), flat timing, clock report
     - +0.303 top (sign-off); flat +0.303
     - 0
     - +0.095 func, +0.120 shift (fast); flat shift hold +0.044; 3.38% hold buffers
     - 0
     - not run (routing check passes)
     - 382,260 um2
   * - release_1_2
     - rtr_port and rtr_top from their sources, commit 70c9c43
     - every stage, sign-off of both levels, own scripts, hand-off
     - +0.108 partition, +0.344 top (sign-off); flat +0.344
     - 0
     - +0.062 partition shift (slow), +0.088 top shift (fast); flat shift hold -0.004; 1.35% and 4.01% hold buffers
     - 0
     - 0 at both levels
     - 428,636 um2 (51.99%); top 384,816 um2 (33.95% of the band)
   * - release_1_3
     - rtr_port and rtr_top from their sources, commit 5fdd5a2
     - every stage, sign-off of both levels, own scripts, hand-off
     - +0.109 partition, +0.363 top (sign-off); flat +0.363
     - 0
     - +0.062 partition shift (slow), +0.129 top shift (fast); flat shift hold +0.060; 1.36% and 3.87% hold buffers
     - 0
     - 0 at both levels
     - 428,681 um2 (52.00%); top 383,655 um2 (33.85% of the band)
   * - count_stages_trial
     - rtr_port, 922.56 x 1,474.20 um, commit db74b3f
     - through the ECO (partial run; its form was replaced)
     - +0.132 (flow extraction)
     - 0
     - +0.100 func (fast)
     - 0
     - 0
     - 430,512 um2 (52.3%)
   * - release_1_4_trial
     - rtr_port and rtr_top, commit 8dfc457; the partition's ECO again on 22bb6ec
     - partition through sign-off (slack missed, then fixed); top through routing
     - -0.090 partition (sign-off), +0.023 after the fix
     - 0
     - +0.079 partition (sign-off, after the fix)
     - 0 (top: Metal3 45.9%)
     - 0 (partition)
     - 427,952 um2 (52.0%)
   * - release_1_4
     - rtr_port and rtr_top from their sources, commit 276c454
     - every stage, sign-off of both levels, own scripts, hand-off
     - +0.023 partition, +0.282 top (sign-off); flat +0.277
     - 0
     - +0.079 partition func and shift (fast), +0.120 top shift (fast); flat func hold +0.079; 1.24% and 4.44% hold buffers
     - 0
     - 0 at both levels
     - 428,080 um2 (51.98%); top 386,754 um2 (38.27% of the band)
   * - release_1_5_first
     - rtr_port and rtr_top with spares, commit 7e6ff3f, continued at a651b7d (its record is in runs/release_1_5, section The first attempt)
     - every stage, sign-off of both levels, own scripts, hand-off
     - +0.237 partition, **-0.100** top (sign-off, one endpoint); flat -0.123
     - -0.100 top
     - +0.079 partition func (fast), +0.035 partition shift (slow), +0.089 top shift (fast); flat func hold +0.079; 1.03% and 3.56% hold buffers
     - 0
     - 0 at both levels
     - 431,388 um2 (52.38%); top 388,592 um2 (37.40% of the band)
   * - release_1_5
     - rtr_port and rtr_top with spares from their sources, commit c5b9e93 (brought to 70c2812 mid-run, no flow input changed)
     - every stage, sign-off of both levels, own scripts, hand-off
     - +0.237 partition, +0.467 top (sign-off); flat +0.467
     - 0
     - +0.079 partition func (fast), +0.035 partition shift (slow), +0.089 top shift (fast); flat func hold +0.079; 1.03% and 3.57% hold buffers
     - 0
     - 0 at both levels
     - 431,388 um2 (52.38%); top 388,274 um2 (37.37% of the band)
   * - release_1_6_trial
     - the fix of release 1.6 on release 1.5's databases (no record of its own; runs/release_1_6, section The fix, and design review C4)
     - fix, sign-off of the top by groups
     - first mapping: frozen failed on Via3 and Metal4, top setup +0.365; second: +0.446 top
     - 0
     - +0.088 top shift (fast)
     - 0
     - 0 (top)
     - as release_1_5
   * - release_1_6
     - release 1.5's routed levels rebuilt, with release 1.6's metal-only fix on the top, commit a3b579e
     - every stage, fix, sign-off of both levels, own scripts, hand-off
     - +0.237 partition, +0.446 top (sign-off); flat +0.446
     - 0
     - +0.079 partition func (fast), +0.035 partition shift (slow), +0.088 top shift (fast); flat func hold +0.079, flat shift hold +0.002; 1.03% and 3.57% hold buffers
     - 0
     - 0 at both levels
     - 431,388 um2 (52.38%); top 388,274 um2 (37.37% of the band)
   * - release_1_7_trials, first run
     - rtr_port from the mended RTL, commit 616d7bd (clean clone, stopped after the partition; runs/release_1_7_trials)
     - partition to ECO and views, its sign-off's timing checks
     - +0.204 partition (sign-off)
     - 0
     - **-0.037** partition func (fast), 5 endpoints at g_xp[0]'s SRAM data inputs; +0.078 partition shift (fast)
     - 0
     - 0 (partition)
     - not recorded
   * - release_1_7_trials, second run
     - rtr_port and rtr_top from the mended RTL, commit b93712c (clean clone, ended by the session while the top was in detailed routing)
     - partition to GDS and its sign-off; top to detailed routing
     - +0.205 partition (sign-off); top +0.32 at global route (flow)
     - 0
     - +0.043 partition func (fast), +0.077 partition shift (fast); partition electrical **1 pin over** (325.7 fF against 300), mended on a copy by a8318a1
     - 0 (partition and top global route)
     - 0 (partition)
     - 431,636.7 um2 partition
   * - release_1_7_trials, third run
     - rtr_port and rtr_top from the mended RTL, commit e8118a8 (clean clone, ended with the session while the top was in its ECO)
     - partition to GDS, its sign-off (OPEN on mutants alone) and own scripts; top routed
     - +0.205 partition (sign-off); top -0.98 before its ECO (flow, recovery)
     - 0
     - +0.043 partition func (fast), +0.078 partition shift (fast); partition electrical 19 of 19
     - 0 (partition and top)
     - 0 (partition)
     - 431,627.6 um2 partition
   * - release_1_7
     - rtr_port and rtr_top from the mended RTL: make signoff --record of main at commit 9a56a06 (the partition as rebuilt at 800430a, the top from synthesis), then make handoff
     - every stage, sign-off of both levels (OPEN: partition mutants; top levels and goals), own scripts, hand-off; figures as in the third start on the lost machine
     - +0.205 partition, +0.514 top (sign-off); flat +0.122
     - 0
     - +0.043 partition func (fast), +0.078 partition shift (fast), +0.097 top func (fast), +0.123 top shift (fast); flat func hold +0.043, flat shift hold +0.045; 1.26% and 4.48% hold buffers
     - 0
     - 0 at both levels
     - 431,627.6 um2 (52.41%); top 413,516.3 um2 (39.80% of the band)
   * - release_1_7, partition rebuilt
     - rtr_port alone from an empty build folder on a new machine, commit 800430a (runs/release_1_7)
     - partition to ECO and views, sign-off twice (the second with --record)
     - +0.205 partition (sign-off), every figure as in release_1_7
     - 0
     - +0.043 partition func (fast), +0.078 partition shift (fast)
     - 0
     - 0 (partition)
     - 431,627.6 um2 partition
   * - antenna_66
     - rtr_port with antenna diodes, three runs; trial rtr_top to its final stage; the top's ring on its floorplan
     - route, ECO, ECO antenna stage, views, sign-off (partition); route and final (trial top)
     - +0.257 partition (sign-off, third run)
     - 0
     - +0.076 partition (sign-off, third run)
     - 0
     - 0 (partition sign-off drc and lvs); antenna check 0 gates; trial top TM2.bR 0
     - 432,999.3 um2 partition
   * - antenna_70
     - rtr_top laid out again with the ring and the diodes, on antenna_66's third partition; both levels signed off, own scripts, hand-off
     - synthesis to ECO, ECO antenna stage, supplies, sign-off (top); sign-off (partition)
     - +0.435 top, +0.257 partition (sign-off)
     - 0
     - +0.118 top, +0.076 partition (sign-off)
     - 0
     - 0 (sign-off drc and lvs, both levels); antenna check 0 gates at both levels; TM2.bR 0
     - 417,781.9 um2 top, 432,999.3 um2 partition

The bench's figures come from ``signoff run signoff/rtr_port.toml --only
lock,design,bench`` on commit of this table's landing: ``lane_mbps`` 5,051.3,
the lowest of ``lane_mbps_long`` 6,400, ``lane_mbps_mixed`` 6,344.4 and
``lane_mbps_burst`` 5,051.3; ``uniform_mbps`` 6,335.6, ``single_mbps``
4,614.2, ``short_mbps`` 6,400, ``delayed_mbps`` 5,386.9.

The partition's own measurement scripts were run on the first clock-tree
database (``4_cts.odb`` of the 810 x 1,295 um outline): utilization 81.4%,
hold buffers 0.29% of standard-cell area, insertion 3.29 ns, mean arrival
2.95 ns, unscheduled skew 0.58 ns, rx_clk skew 0.21 ns. The route table's
B_CLK was not yet scheduled (+0.16 ns against a planned -1.0 ns). These
figures led to the larger outline in the plan. The same outline later routed
to zero detailed-route violations (rtr_port_first_route), so its size is set
by the specification's 52% and not by routability.

runs/signoff.csv is written by ``signoff run signoff/rtr_port.toml --record``
(both levels' rows last by run record antenna_70, the partition's at commit
b72bab4 on antenna_66's third partition and the top's at commit b72bab4);
signoff's record check compares later runs' main figures with it.
