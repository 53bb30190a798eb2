Release 1.6
===========

.. image:: release_1_6_top.png

.. image:: release_1_6_regs.png

The top, and a close-up of the register block's corner of it (x 20 to 720 um,
y 1,500 to 1,700 um): the seven spares that the fix used are magenta, the wires
that it routed again orange, the other spare clusters black.

``make signoff SIGNOFF_FLAGS=--record`` on a clone of main at commit
**a3b579e**, in a folder of its own, with an empty HOME and an empty build
folder, from 09:04:46 to 12:33:22 UTC (208 min 35 s, exit status 0). The
checkout was not touched while it ran. Afterwards, in the same checkout:
``make doc-integration RUN=release_1_6``, ``make doc-schedule
RUN=release_1_6``, ``make handoff RUN=release_1_6``, ``make checks-gates`` and
``signoff run ... -j 4 --release`` of each level, each with its own output
folder. CI (``.ci/run``, clean clone, empty HOME) passed at a3b579e in
15 min 30 s, beside this run, and at f894fd9, which adds this record, in
11 min 54 s.

Release 1.6 is release 1.5's routed top with a metal-only fix: register map
revision 2 of the interface specification (AXI4-Lite). ``ID`` reads
0x5254_5202, and a write to ``ID``, ``LINK`` or a ring's ``RING_TAIL`` is
answered SLVERR and strobes nothing. The partitions are release 1.5's.

The change
----------

The change is in ``rtl/axi_regs.sv`` and, as a patch on the layout's sources,
in eco/release_1_6/axi_regs.patch: ``ID_VALUE`` and a ``write_read_only``
term that ``write_ok`` excludes, so the error bit and every write strobe see
it. The queue already ignored a ``RING_TAIL`` write, so the ring bus strobe
that no longer comes for one changes nothing outside the register block. The
specification, the reference model and the bench were changed with it.

The bench's difference against release 1.5 (``git diff c5b9e93 -- tb``, 48
lines added, 8 removed):

- ``ID_VALUE`` is 0x5254_5202.
- The write of ``ID`` that expected OKAY expects SLVERR.
- New: each of the six read-only registers takes four writes (whole strobes
  with all ones and with the register's complement, wstrb 0011 and 1100), each
  answered SLVERR and followed by a read that returns the value from before.
  A frame into each ring first moves every ``RING_TAIL`` off its head.
- The writes of ``RING_BASE`` and ``RING_SIZE`` while the ring is enabled,
  ring 1 alone before, are now made to all four rings, with their OKAY
  checked and both read back as before.

No check was removed or weakened. On release 1.5's RTL the bench fails every
run, and only on these checks (``ID: read 52545201, expected 52545202`` after
reset in every run, and in ``table`` the ``ID`` reads and the whole-strobe
writes answered OKAY), and so it does at gate level on release 1.5's routed top
(both netlists, 12 runs, 4 starts each): run by hand from a copy of the
project with release 1.5's register block. The sign-off fault
``release_1_5_register_block`` plants that block in every top sign-off run
since; it failed the bench here (``faults`` PASS, 90 s).

The bench was never in the locked files, which hold the specification's
limits alone; it changed without a change to them.

The fix
-------

Equivalence of release 1.5's routed top against the resynthesised netlist
names 33 registers whose next state differs: ``axi_rdata[0]`` and ``[1]``,
``write_error``, ``ring_write`` and the 29 ``ring_write_data``, ``_dest``
and ``_reg`` registers that it enables. The fix (eco/release_1_6/fix.tcl, 25
pin changes) narrows the region term's local and ring inputs to the writable
registers and overrides the two read-data terms while ``ID`` is read; the
plan (section Metal-only fixes) gives the mapping, spare by spare.

.. code-block:: text

   spare eco: guard, after the fix: placement unchanged, 199238 cells
   spare eco: guard, after the fix: 25 pin changes, each named by the fix
   spare eco: guard, before the held route: every touched net's old wire lies within Metal1 to Metal3
   spare eco: held route: 20346 nets held as special wires, 20 touched nets routed on Metal1 to Metal3
   spare eco: held route: detailed route violations 0
   spare eco: guard, after the splice: 20 touched nets copied, every other net's wire as before
   rtr_top fix: done in 179.1 s

The mapping:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output to
   * - ``spare_c14_mux2_0``
     - ``ID`` or ``LINK`` written
     - ``u_regs._1074_`` (register 0) on S and A1, ``u_regs._0882_``
       (register 5) on A0
     - ``fix_id_or_link``
   * - ``spare_c16_inv0``
     - not ``ID`` or ``LINK``
     - ``fix_id_or_link``
     - ``fix_writable_local``
   * - ``spare_c16_ao21_0``
     - writable local register
     - ``u_regs._0978_`` (local region), ``fix_writable_local``, B1 tied low
     - ``fix_local_write``, to ``u_regs._5358_/A_N`` in place of
       ``u_regs._0978_``
   * - ``spare_c15_buf4_0``
     - ``RING_TAIL`` written, driven over 530 um
     - ``u_regs._0695_`` (register 3)
     - ``fix_tail_write``
   * - ``spare_c16_mux2_0``
     - writable ring register
     - ``fix_tail_write`` on S, ``u_regs._2149_`` (ring region) on A0, A1 tied
       low
     - ``fix_ring_write``, to ``u_regs._5357_/C`` in place of
       ``u_regs._2149_``
   * - ``spare_c15_ao21_0``
     - read data bit 0 without ``ID``'s 1
     - ``u_regs._3406_`` on A1 and A2, ``u_regs._2688_`` on B1
     - ``fix_read_bit0``, to ``u_regs._6876_/C`` in place of
       ``u_regs._3406_``
   * - ``spare_c15_mux2_0``
     - read data bit 1 with ``ID``'s 1
     - ``u_regs._3360_`` (the ``LINK`` and ``CTRL`` term) on A0,
       ``u_regs._2688_`` on S, A1 tied low
     - ``fix_read_bit1``, to ``u_regs._6830_/A`` in place of
       ``u_regs._3360_``

Release 1.5's routed top was rebuilt first, from the same checkout: its
``6_final.def`` and ``6_final.v`` equal those of release 1.5's run byte for
byte, and so do the partition's.

The first mapping, tried on release 1.5's databases before this run, is
recorded in design review C4 and in the plan: one spare's tie net reached
Metal4, and ``frozen`` failed on Via3 and Metal4 (FLW-1220 now stops such a
fix before routing), and the spare on bit 1's whole local term took that
path's setup to +0.365 ns, the top's worst (the spare now takes only the
``LINK`` and ``CTRL`` term).

The frozen check
----------------

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 20
   base_layers, placement, pins, outline, ports, clock_tree: 0 changes
   layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes

The five-mask target is met: Metal1 to Metal3, Via1 and Via2 change, and
nothing else. ``[frozen]`` has no ``except``: with these keeps no item names
the used spares, and sign-off fails an ``except`` name that matches no change
(run on release 1.5's top with the first mapping's six spares listed:
``listed: 6 frozen.except names that match no change``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.5
     - Release 1.6
   * - Setup, func, slow / typical / fast (ns)
     - +0.467 / +2.140 / +2.937
     - +0.446 / +2.140 / +2.937
   * - Hold, func, slow / typical / fast (ns)
     - +0.369 / +0.217 / +0.108
     - +0.369 / +0.217 / +0.108
   * - Setup, shift, slow (ns)
     - +0.840
     - +0.840
   * - Hold, shift, slow / typical / fast (ns)
     - +0.149 / +0.128 / +0.089
     - +0.147 / +0.127 / +0.088
   * - The 33 changed registers, func setup slow / fast (ns)
     - +0.921 / +5.485 (``axi_rdata[1]``)
     - +0.935 / +5.490 (``axi_rdata[1]``)
   * - The 33 changed registers, func hold slow / fast (ns)
     - +0.715 / +0.256 (``write_error``)
     - +0.715 / +0.256 (``write_error``)
   * - Signal wire, Metal1 / Metal2 / Metal3 (um)
     - 0.00 / 336,825.84 / 784,114.78
     - 0.88 / 337,175.50 / 785,880.76
   * - Signal wire, Metal4 / Metal5 / TopMetal1 (um)
     - 233,316.16 / 886,089.56 / 1,201.78
     - the same
   * - Vias, Via1 / Via2 / Via3 / Via4 / TopVia1
     - 66,201 / 65,937 / 11,022 / 8,936 / 102
     - 66,208 / 66,013 / 11,022 / 8,936 / 102
   * - Power, sign-off workload (mW)
     - 50.254
     - 50.256
   * - Cell area (um2)
     - 388,274.3
     - 388,274.3

Slacks are sign-off's; the changed registers' come from sign-off's own sta
session of each run (``find_timing_paths`` to their D pins), wire and vias
from scripts/wire_layers.py on the two routed databases. The top's worst
setup path (``u_regs.ring_write_reg[1]`` to ``g_dest[2].u_queue.tail[17]``)
has the same cells and data wires as in release 1.5; its launch clock arrives
21 ps later, since the fix's Metal3 wires run beside the register block's
``clk_cfg`` tree (``clock_group_1``) and add coupling to it. The same 24 ps
later capture takes the hold of ``axi_arvalid`` into ``u_regs.ar_held`` in
shift mode from +0.201 to +0.178 ns in sign-off, and from +0.028 to
+0.002 ns in flat timing (below).

Spares
------

``make checks-spares`` and the fix's own spare table read the fixed top with
the fix report's list:

.. code-block:: text

   rtr_top: 7 spares used by the fix, 413 cells left (tie cells among them)
   rtr_top spare sg13g2_a21o_1: 2 of 30 used
   rtr_top spare sg13g2_buf_4: 1 of 30 used
   rtr_top spare sg13g2_inv_1: 1 of 60 used
   rtr_top spare sg13g2_mux2_1: 3 of 30 used

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Cluster, spares left of 11
   * - ``spare_c14_mux2_0``
     - ``sg13g2_mux2_1``
     - 14, 10
   * - ``spare_c15_ao21_0``, ``spare_c15_buf4_0``, ``spare_c15_mux2_0``
     - ``sg13g2_a21o_1``, ``sg13g2_buf_4``, ``sg13g2_mux2_1``
     - 15, 8
   * - ``spare_c16_ao21_0``, ``spare_c16_inv0``, ``spare_c16_mux2_0``
     - ``sg13g2_a21o_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``
     - 16, 8

Clusters 15 and 16 have no ``a21o`` or ``mux2`` left, and cluster 14 no
``mux2``. Clusters 00, 01, 26, 28 and 29, also beside the register block, are
whole, as are the other 22. The integration guide gives every cluster's
count.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_top (not signed off): 30 passed; open: levels; not applicable: lock, rebuilt, record

   rtr_port OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   rtr_top  OPEN  levels   fail rtr_port: build/signoff/rtr_port/report.json says OPEN

The release bars (``--release``, 12:18 to 12:41 UTC, both levels side by
side, beside the run's last own scripts), where nothing may be open:

.. code-block:: text

   SIGNOFF FAIL rtr_port (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rtr_top (not signed off): 31 passed; failed: levels; not applicable: lock, rebuilt

The record check passes at both levels there (20 of 20 items each), against
the rows that this run's ``--record`` wrote. ``lock`` is not applicable in a
checkout outside the project's home; ``signoff lock`` in the project's home
passes.

``make handoff RUN=release_1_6`` passed with the fixed top's views; the head
of its manifest:

.. code-block:: text

   # commit a3b579e7a8c9c30c22552895d2354ab909d8f934, with uncommitted changes to doc/integration.rst, doc/skew_schedule.rst, runs/signoff.csv
   # database rtr_port build/rtr_port/results/ihp-sg13g2/rtr_port/eco/6_final.odb sha256 f17dc67e33451f9f1d82ea38816590f0d36e2fddd86e96a3bc0897d834262071 run release_1_6
   # database rtr_top build/rtr_top/results/ihp-sg13g2/rtr_top/spare/6_final.odb sha256 786723f79ff9d8b67803f81a966f8c0cb336f69169554bafa21acfbbd15e9ff3 run release_1_6
   # stand-alone SDC rtr_top func: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)
   # stand-alone SDC rtr_top shift: 516 ports at slow, typ, fast, largest worst-slack difference 0.000 ps (limit 5)

The partition's database has the same sha256 as release 1.5's. The
uncommitted changes are the generated guide, the skew schedule table and the
recorded figures, committed after the run with this record.

Release 1.6 is **not signed off**, on the partition's mutants alone (25 of 30
against 26, the same five survivors since release 1.0), which the top's levels
check follows. At the top every other check passes on the fixed layout and the
changed RTL, ``frozen``, ``faults``, equivalence against the resynthesised
netlist, the RTL check, the bench and the gate-level bench among them; the
top's mutants are 26 of 30 (control 19 of 20) and coverage passes.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figures (release 1.5 in brackets where they differ)
   * - flat_timing.py
     - PASS
     - func setup +0.446 ns (+0.467), func hold +0.079 ns (fast), shift setup
       +15.25 ns, shift hold +0.002 ns (+0.028) slow and +0.067 ns fast
   * - clock_report.py, rtr_top (flat)
     - PASS
     - unscheduled clk_core skew 0.407 / 0.261 / 0.196 ns (limit 0.6);
       insertion 4.301 ns (limit 5.1), mean 3.873 ns (budget 4.6); scheduled
       sinks 0.078 / 0.068 / 0.050 ns (limit 0.15); rx_clk skew 0.255 ns
   * - clock_report.py, rtr_port
     - PASS
     - skew 0.401 / 0.241 / 0.173 ns; insertion 3.851 ns, mean 3.435 ns;
       scheduled sinks 0.073 / 0.061 / 0.042 ns
   * - hold_buffers.py
     - PASS
     - partition 273 cells, 1.03%; top 848 cells, 3.57% (limit 10%); the
       used spares are told apart by name
   * - utilization.py
     - PASS
     - partition 52.38%, top 37.37%
   * - scan_shift.py
     - PASS
     - partition 3 chains, 3,569 flops; top 14 chains, 17,297 flops; no spare
       on a chain
   * - reset_xsim.py
     - PASS
     - no unknown control output after reset, RTL and netlist, both levels
   * - idle_power.py
     - PASS
     - partition 1.141 of 12.510 mW (9.12%); top with its partitions 6.282 of
       61.030 mW (10.29%); limit 15%, workload power equal to release 1.5's
   * - spare_table.py (``make checks-spares``)
     - PASS
     - above; the top's registers within 289 um of a cluster (320 um), the
       register block and output stages within 204.5 um (200 um plus 5 um)
   * - ``make checks-gates``
     - PASS
     - the root gates' monitor over every bench run, on the changed RTL

Every limit that release 1.5 met is met again. The margins that fell, all by
coupling of the fix's Metal3 wires to the register block's ``clk_cfg`` tree:
the top's setup by 21 ps, its shift-mode hold at ``u_regs.ar_held`` by 24 ps
in sign-off, and flat shift-mode hold to +0.002 ns. The held route does not
keep the fix's wires off clock nets; it should (see below).

Stages
------

Stages (seconds, from the run's log): partition synthesis 10, floorplan 7,
global placement 248, placement 26, clock tree 160, routing 781, final 64, ECO
2,137, views 1,080; top synthesis 15, floorplan 12, placement 145, clock tree
367, routing 1,356, final 75, ECO 3,860, resynthesis of the fix 10, fix 179.
CI and sta sessions for the fix's figures ran beside the partition's flow and
the top's ECO, which took longer than in release 1.5 (ECOs 1,431 and 3,138 s
there). The fix was done at 12:01, the top's sign-off, with the fault's bench
run, at 12:12, and the own scripts at 12:33.

Open
----

- The partition's mutants (pending row ``rtr_port:mutants``) and the top's
  levels check that follows.
- Margins thinned by the fix's coupling to the ``clk_cfg`` tree: flat
  shift-mode hold at ``u_regs.ar_held`` +0.002 ns (slow), sign-off +0.178 ns.
  A next fix should route with spacing to clock nets, or check hold on the
  fixed top before the route is accepted.
- The issue asked for a ``[frozen]`` ``except`` entry naming the used spares;
  sign-off fails one that matches no change, so there is none.
- Thin but passing as before: the partition's shift-mode hold +0.035 ns.
