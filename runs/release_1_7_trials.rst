Release 1.7 trials
==================

.. image:: release_1_7_port.png

The routed partition of commit b93712c, laid out from the mended RTL.

Two clean runs of ``make signoff SIGNOFF_FLAGS=--record``, each on a clone of
main in a folder of its own, with an empty HOME and an empty build folder.
Neither reached the top's sign-off: the first was stopped after the partition,
and the second by the end of the working session while the top was in
detailed routing. The same partition was also built in the working build
folder from the same inputs; its ``6_final.def`` equals the second run's byte
for byte. CI (``.ci/run``, clean clone, empty HOME) passed at b93712c in
20 min 34 s, beside the second run.

Both runs lay the levels out again from ``rtl/``, which mends three faults at
the ports (design review P1 to P4). Release 1.6's metal-only fix is not part
of them.

The mends
---------

Each was run on the RTL before and after its mend (the bench on the RTL of
e24d0e1 and of a5c18a3, and the reset-domain check on both):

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
     - FAIL, 20 problems: ``tbl_swap[N]`` reaches ``tbl_live[N]`` and
       ``tbl_valid[N]``; ``tbl_wr_en[N]`` and each partition's
       ``u_cfg_reset.released`` reach the table SRAM's ``A_MEN`` and
       ``A_WEN``
     - PASS, 595 register bits that ``rst_cfg_n`` clears asynchronously

Lane throughput
---------------

The workload measures three mixes (bench ``workload``), and ``lane_mbps`` is
the lowest. The figures are the same on release 1.6's RTL.

.. list-table::
   :header-rows: 1

   * - Mix
     - Mb/s
   * - long frames, 400 to 512 bytes, each round into a permutation of the
       outputs
     - 6,400.0
   * - lengths uniform over 8 to 512 bytes, each lane into its own output
     - 6,344.4
   * - one 512-byte frame and sixteen 8-byte frames, repeated, each lane into
       its own output
     - 5,051.3

The goal of 6,399 is missed and listed in signoff/pending. A frame's blocks
return only after its last word is read, and each short frame takes a whole
block and credit, so the short frames behind a long one hold the lane's other
eight blocks until the long frame is read out, and the next long frame waits
for credits.

First run: partition hold
-------------------------

The first run, of commit 616d7bd, was stopped after the partition. Sign-off's
timing checks on that partition (``--only corners,parasitics,slack``) missed
hold in func at the fast corner:

::

    fail hold/func/fast_1p32V_m40C: -0.037355 ns (at least 0), u_ingress.xp_wdata[30]$_DFF_PN0_/Q to
      g_xp[0].u_xp.u_sram.u_macro/A_DIN[30]; 5 of 7393 endpoints miss, by 0.08257 ns in all

The ECO's early-sink step had put a ``sg13g2_dlygate4sd2_1`` in front of that
SRAM's ``A_CLK`` (3.131 to 3.416 ns at the slow corner), and the ECO's hold
repair, which times the new cell before it is routed, left the SRAM's data
inputs at +0.101 ns; the flow's final report read -0.017 ns. Commit b93712c
repairs functional hold once more at the fast corner on the extraction of the
ECO's routed database, as the top's ECO already did:

::

    eco_hold_fast: before  hold_worst_ns -0.017 hold_violations 1 setup_worst_ns 0.874
    eco_hold_fast: cells added or resized: 14
    eco_hold_fast: after   hold_worst_ns 0.102 hold_violations 0 setup_worst_ns 0.874

.. list-table::
   :header-rows: 1

   * - Partition, sign-off
     - 616d7bd
     - b93712c
     - Release 1.6
   * - Setup, worst of every mode and corner
     - +0.204 ns
     - +0.205 ns
     - +0.237 ns
   * - Hold, worst of every mode and corner
     - **-0.037 ns** (func, fast)
     - +0.043 ns (func, fast)
     - +0.035 ns
   * - Hold, shift, fast and slow
     - +0.078 and +0.323 ns
     - +0.077 and +0.323 ns
     - not in its record

Second run: partition load
--------------------------

The second run, of commit b93712c, completed the partition's sign-off:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _20157_/Y 325.7 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _20157_/Y 325.7 fF (at most 300)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

``_20157_`` is a ``sg13g2_inv_1`` on the inverted ``commit_tag[2]`` that
drives the descriptor stores. The flow's extraction reads 292.9 fF there,
under the ECO's repair threshold of 80% of the limit, and the partition ECO
had no load step on its own extraction, which the top's ECO has
(flow/rtr_top/eco_load.tcl, for the 12% that sign-off reads above the flow on
a long net). Commit a8318a1 adds that step to the partition ECO. On a copy of
this run's routed partition the step made ``_20157_`` a ``sg13g2_inv_2`` and
rerouted 2 nets with no DRC or antenna, and sign-off's parasitics, electrical
and slack checks then passed (19 of 19 electrical items, setup +0.205 ns, hold
+0.043 ns). The step has not yet been part of a full run.

Every other check of the partition passes there: bench and gate-level bench,
coverage, equivalence, the RTL check, structure, crossings, placement, grid,
routing, antennas, IR drop, DRC and LVS. The mutants are 25 of 30 against 26,
the same five survivors as in every release since 1.0; the control draw passes
(16 of 20). Cell area 431,636.7 um2 (release 1.6: 431,388), sign-off power
10.130 mW.

The top
-------

The second run's top was placed on that partition's views and reached
detailed routing before the run ended. Its global route had no overflow
(27.16% of the resources, Metal3 at 48.00%) and the flow's worst setup slack
there was +0.32 ns with no negative slack. The top was not routed, its ECO not
run, and it has no sign-off figure from the mended RTL.

Open
----

- A full run of ``make signoff`` at or after a8318a1: the partition with its
  load step, the top from the mended RTL, and sign-off of both levels.
- Lane throughput, 5,051.3 Mb/s against 6,399 on the burst mix
  (signoff/pending).
- Partition mutants, 25 of 30 against 26 (signoff/pending).
- The reset-domain check follows ``rst_cfg_n`` alone (design review, section
  Faults at the ports of release 1.7).
