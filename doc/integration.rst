Kapfenberg-RTR integration guide
================================

This note is for the chip lead who places ``rtr_top`` in the spacecraft
data-handling chip. It says where the block's pins, supplies and clocks are,
what the chip must give them, which views come with the block and how they are
rebuilt, and what is not signed off. Behaviour at the ports is the interface
specification's; the reasons for the floorplan, clocks and budgets are the
implementation plan's. Each figure names its run: release 1.3 (run record
``release_1_3``, commit 5fdd5a2) for the clock insertion, hold buffers, idle
power and what is not signed off; release 1.0 (run record ``release_1_0``,
commit c506813) where a table or paragraph names that run, since this document
was not measured again in full on the later releases. A later run's hand-off carries
its own views.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,855.36 um by 1,826.58 um, origin at the lower left
   * - Core
     - 29.76, 30.24 to 3,825.60, 1,799.28 um
   * - Partitions
     - four ``rtr_port`` (``u_port0`` to ``u_port3``, west to east), each
       930.24 um by 1,489.32 um, at y = 37.80 um and x = 29.76, 984.96,
       1,940.16 and 2,895.36 um, unrotated; 24.96 um channels between them
   * - Band of the top's own logic
     - y = 1,527.12 to 1,799.28 um across the core; destination N's output
       path above partition N, ``axi_regs`` at the west end, the clock root
       and divider at the centre
   * - Utilization
     - 37.56% of the band (run record ``release_1_0``)

Keep-outs. The top routes signals on Metal2 to TopMetal1 and carries its
supply grid on TopMetal2 over the whole die, partitions included, so the
chip routes nothing across the block. Inside it, TopMetal1 over each
partition belongs to the partition (the top blocks it there), the channels
hold no cells, two rows above the partitions' north edge are kept free for
their pins, and two rows below them are left to the repeaters of the nets
along the south edge. The supply ring lies between the core and the die edge
(see below); the east edge has no pins.

Pins
----

Signal pins are 0.2 um by 0.8 um on Metal4 on the north and south edges, and
0.72 um by 0.2 um on Metal3 on the west edge. North and south pins are placed
by the top's floorplan script; the west pins by the I/O placer within the
band's span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Where
   * - North
     - Metal4
     - ``memN_valid``, ``memN_ready``, ``memN_addr[23:0]``,
       ``memN_data[38:0]``
     - above partition N, between 20 um inside its edges (x = 56.6 to
       933.1 um for N = 0, the others one partition pitch of 955.2 um on)
   * - North
     - Metal4
     - ``clk_core``, ``rst_core_n``
     - at the centre, x = 1,925.28 and 1,930.08 um
   * - South
     - Metal4
     - ``rx_rst_nN``, ``rx_symN[19:0]``, ``rx_clkN``, ``rx_creditN[4:0]``,
       ``rx_linkN``
     - right under partition N's own lane pins (x = 100.8 to 426.2 um for
       N = 0), so each wire runs straight up
   * - South
     - Metal4
     - ``scan_in[3N+k]``, ``scan_out[3N+k]``
     - right under partition N's ``scan_in[k]`` and ``scan_out[k]``
       (x = 473.8 to 517.9 um for N = 0)
   * - South
     - Metal4
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[12]``,
       ``scan_in[13]``, ``scan_out[12]``, ``scan_out[13]``
     - in the middle channel, x = 1,919.52 to 1,935.84 um
   * - West
     - Metal3
     - AXI4-Lite, ``irq``, ``rst_cfg_n``, ``clk_cfg_out``
     - y = 1,551.1 to 1,798.9 um; ``clk_cfg_out`` at 1,771.98 um and
       ``rst_cfg_n`` at 1,788.78 um
   * - North and south
     - TopMetal2
     - ``VDD``, ``VSS``
     - the supply ring's north and south sides, below

The partition's own abstract (in the hand-off, for timing the top with its
views) has every signal pin on Metal4: the crosspoint and core pins on its
north edge at x = 154.5 to 305 um and 625 to 775 um, the table port's pins
over the middle gap at x = 455.9 to 473.9 um, and the lane and test pins on
its south edge at x = 70.9 to 488.3 um. Its supply pins are its TopMetal1
straps, 3 um wide at a 50.4 um pitch, 19 each of ``VDD`` and ``VSS``.

Power
-----

Each supply is fed at the die's north and south edges only, on TopMetal2:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin shapes (10 um wide, TopMetal2)
   * - ``VDD``
     - x = 3.76 to 3,851.60 um, at y = 4.24 to 14.24 um and 1,815.28 to
       1,825.28 um
   * - ``VSS``
     - x = 17.76 to 3,837.60 um, at y = 18.24 to 28.24 um and 1,801.28 to
       1,811.28 um

The ring's east and west sides are TopMetal1. Between them TopMetal2 straps,
10 um wide, run east to west across the whole die at a 60 um pitch for each
net, partitions included. Vertical TopMetal1 straps join them to the north and
south feed: 4 um wide in the band, twelve to a partition pitch (79.6 um),
where they also bring the supply down to the rows, and a pair 6 um wide in
each channel, which carries the south feed up past the partitions. Where a
TopMetal2 strap crosses a partition's TopMetal1 strap the two are joined by
vias: that is each partition's only supply connection.

Static IR drop is held to 3% of the supply per rail, split into 1.5% for the
partition and 1.5% for the top, since the two add. Sign-off reads the top's
drop with the feed at the ring's north and south sides as above, and the
partition's with the feed where the top's TopMetal2 crosses its straps.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Measured
     - Run
   * - ``rtr_port``
     - 1.5%
     - 0.031% (0.368 mV)
     - ``release_1_0`` (sign-off ir)
   * - ``rtr_top``
     - 1.5%
     - 0.240% (2.881 mV)
     - ``release_1_0`` (sign-off ir)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - What the chip gives or takes
   * - ``clk_core``
     - 8.333 ns
     - port, north edge
     - the core clock; balanced as below
   * - ``clk_cfg``
     - 16.667 ns
     - inside: ``clk_core`` divided by two in ``u_cfg_div``, clocked at the
       core tree's root
     - nothing; leaves as ``clk_cfg_out``
   * - ``clk_cfg_out``
     - 16.667 ns
     - port, west edge: ``clk_cfg`` forwarded
     - clocks the chip's AXI master
   * - ``rx_clk0`` to ``rx_clk3``
     - 9.998 ns (100 MHz + 200 ppm; 9.998 to 10.002 ns)
     - ports, south edge, from the lane PHYs
     - source synchronous with ``rx_symN``; asynchronous to everything else
   * - ``scan_clk``
     - 40 ns
     - port, south edge
     - shift mode only

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% early
and late derate in the constraints.

``clk_core`` insertion. The top's port budgets count from the mean arrival
of ``clk_core`` at the top's registers, so a chip register that talks to a
port of the block must see its edge when the block's registers do: the chip
balances its own ``clk_core`` tree to the mean below, early at the block's
pin by that much. The latest sink may be at most 5.1 ns from the top's port
(slow corner, late derate), measured flat on the routed top by
scripts/clock_report.py:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean of the unscheduled sinks
     - Latest sink (limit 5.1 ns)
     - Run
   * - slow
     - 4.006 ns (budget 4.6 ns)
     - 4.471 ns
     - ``release_1_3``
   * - typical
     - 2.543 ns
     - not reported at this corner
     - ``release_1_3``
   * - fast
     - 1.708 ns
     - not reported at this corner
     - ``release_1_3``

The report states the latest sink at the slow corner only. The clock
divider's register is clocked at the root and is reported on its own line as
the source of the ``clk_cfg`` tree, outside the unscheduled sinks (0.450 ns
slow, 0.283 ns typical, 0.184 ns fast after the pin). Their skew is 0.468 ns
at the slow corner, within the 0.6 ns target (0.316 ns typical, 0.224 ns
fast; 0.605 ns slow in release 1.2, 0.589 ns in release 1.1, 0.668 ns in
release 1.0). Each scheduled sink against its plan is
listed in the document
Skew schedule measured on the routed rtr_top.

``clk_cfg_out``. The divider is cleared synchronously from a synchronized
copy of ``rst_core_n``, so ``clk_cfg_out`` rises only on a rising edge of
``clk_core``, never has a phase shorter than a ``clk_core`` period, stops low
while ``rst_core_n`` is asserted and restarts within four ``clk_core``
cycles after it is released (interface specification, section Clocks and
resets). It leaves the west edge behind ``clk_core`` at the top's pin by the
root mux, the divider, its output buffer and two repeaters. Sign-off's
timing reports give the edge at ``clk_cfg_out``, counted from the clock's
source edge at the input of the constraints' ``sg13g2_buf_2`` driver on
``clk_core``, once with the 5% early derate (as a capture edge in the setup
reports) and once with the 5% late derate (as a capture edge in the hold
reports):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_cfg_out`` after ``clk_core``, early (x0.95)
     - late (x1.05)
     - Run
   * - slow
     - 2.047 ns
     - 2.272 ns
     - ``release_1_0`` (sign-off timing, func)
   * - typical
     - 1.260 ns
     - 1.398 ns
     - ``release_1_0`` (sign-off timing, func)
   * - fast
     - 0.798 ns
     - 0.885 ns
     - ``release_1_0`` (sign-off timing, func)

The AXI budgets below count from ``clk_cfg_out`` as it leaves the block, so
the chip's AXI master is clocked from that pin and the delay above does not
enter them; it matters only for a path between the AXI master and a chip
register on ``clk_core``.

``rx_clkN``. Lane symbols are counted from the ``rx_clkN`` edge at the
block's pin, so the chip keeps ``rx_clkN`` and ``rx_symN`` matched from the
PHY to the pins. Inside, the partition's ``rx_clk`` tree reaches its 756 sinks
3.452 to 3.612 ns after the pin at the slow corner, 2.186 to 2.277 ns at the
typical and 1.463 to 1.536 ns at the fast corner (scripts/clock_report.py on
the partition alone, run record ``release_1_0``).

Port budgets
------------

An input delay is the time after the reference edge at which the chip changes
the input (at the latest for max, at the earliest for min). An output delay is
what the chip needs of the cycle after the block's output: its setup (max) and
its hold (min). Every input is driven by ``sg13g2_buf_2`` and every output
drives 30 fF in the constraints. The values are those of the top's func and
shift SDC and the top's limits file, which sign-off reads.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Reference
     - Input max / min (ns)
     - Output max / min (ns)
   * - Lanes
     - ``rx_symN``
     - ``rx_clkN`` at the pin
     - 4.5 / 4.5
     -
   * - Lanes
     - ``rx_creditN``, ``rx_linkN``
     - ``clk_core``, mean arrival
     -
     - 4.2 / 0.0
   * - Memory ports
     - ``memN_valid``, ``memN_addr``, ``memN_data``
     - ``clk_core``, mean arrival
     -
     - 4.2 / 0.0
   * - Memory ports
     - ``memN_ready``
     - ``clk_core``, mean arrival
     - 3.8 / 3.8
     -
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wdata``,
       ``axi_wstrb``, ``axi_bready``, ``axi_arvalid``, ``axi_araddr``,
       ``axi_rready``
     - ``clk_cfg_out`` at the pin
     - 6.7 / 6.7
     -
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``,
       ``irq``
     - ``clk_cfg_out`` at the pin
     -
     - 6.7 / 0.0
   * - Scan, held
     - ``scan_in[i]``, ``scan_out[i]``
     - mean arrival of the chain's clock
     - 4.0 / 0.3
     - 4.0 / 0.0
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``, ``rx_rst_nN``
     - none: at most 5.0 ns to the synchronizers, clock latency ignored, no
       hold check
     -
     -

.. list-table:: Shift mode
   :header-rows: 1

   * - Interface
     - Ports
     - Reference
     - Input max / min (ns)
     - Output max / min (ns)
   * - All data
     - every input but the clocks, ``scan_mode``, ``scan_en`` and the
       resets; every output but ``clk_cfg_out``
     - ``scan_clk``, mean arrival
     - 20.0 / 0.3
     - 20.0 / 0.0
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``, ``rx_rst_nN``
     - none: at most 20.0 ns, clock latency ignored, no hold check
     -
     -
   * - Forwarded clock
     - ``clk_cfg_out``
     - not timed in shift
     -
     -

The constraints source the ``sdc.tcl`` helper of the ``signoff``
installation for ``at_mean_arrival``, which finds the mean clock arrival in
the layout: a tool that reads them needs that helper beside them.

Resets
------

Every reset is active low and asynchronous in assertion, and is released
through a two-stage synchronizer in every domain it clears (interface
specification, section Clocks and resets). The minimum lengths hold with all
clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the longest clock period
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - 133.3 ns
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - 133.3 ns
   * - ``rx_rst_nN``
     - 16 ``rx_clkN`` cycles
     - 160.0 ns

Order at power-up, as the specification's rules give it and as every bench
run starts:

#. Assert all resets together, with ``clk_core`` and the lane clocks running.
   The table's live half select is cleared only when ``rst_core_n`` and
   ``rst_cfg_n`` are asserted together.
#. Release ``rst_core_n`` and each ``rx_rst_nN`` after their minimum lengths,
   in any order. ``clk_cfg_out`` is stopped low while ``rst_core_n`` is
   asserted and restarts within four ``clk_core`` cycles after.
#. Keep ``rst_cfg_n`` asserted for at least 8 cycles of the running
   ``clk_cfg_out``, since its minimum counts running clocks; the bench holds
   it for 10 rising edges.
#. The AXI slave takes no transfer for up to three ``clk_cfg`` cycles after
   ``rst_cfg_n``; ``memN_valid`` is low while ``rst_core_n`` is asserted;
   ``rx_linkN`` rises once both sides of lane N are out of reset and drained,
   and the transmitter starts only then.

Later, each reset may be asserted alone. ``rst_core_n`` alone keeps the live
half and clears ``tbl_valid``, clears the ring enables and sets each ring's
tail to its head; ``rst_cfg_n`` alone resets the AXI slave and every register
but the table state, ring registers included; ``rx_rst_nN`` alone flushes
lane N. The document Reset test plan
names the bench runs that cover each case.

Scan
----

``rtr_top`` has 14 chains. Chain 3N+k is partition N's chain k, passed
through the top's ports in the RTL; chains 12 and 13 are the top's own,
stitched by the flow after global placement. The hand-off's scan chain list
gives each chain's clock, length, ports and first and last flop, traced in the
final database from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Run
   * - 0, 3, 6, 9
     - ``clk_core``
     - 2,811
     - ``release_1_0``
   * - 1, 4, 7, 10
     - ``rx_clk0`` to ``rx_clk3``
     - 756
     - ``release_1_0``
   * - 2, 5, 8, 11
     - ``clk_cfg``
     - 2
     - ``release_1_0``
   * - 12
     - ``clk_core``
     - 2,341
     - ``release_1_0``
   * - 13
     - ``clk_cfg``
     - 680
     - ``release_1_0``

Shift mode: ``scan_mode`` and ``scan_en`` at 1 for the whole shift, every
domain's root mux then selects ``scan_clk`` and the functional clocks are not
clocks, the clock gates are held open through their test enables, and the
resets are held inactive by the tester. ``scan_clk`` runs at 40 ns, with every
scan port held to 20 ns against it. In functional use ``scan_mode`` and
``scan_en`` are 0. Only shift is constrained: no capture mode is timed or
signed off. scripts/scan_shift.py shifted a pattern through every chain of the
final netlist of both levels (run record ``release_1_0``); the top's
shift-mode timing passes sign-off there.

Views and how to rebuild them
-----------------------------

``make handoff RUN=release_1_0`` writes the views
into build/handoff (``OUT=...`` puts them elsewhere). It takes the databases,
partition views and SDC that the sign-off configurations of both levels name,
and the parasitics that sign-off extracted, so both levels' final runs and
both sign-off runs come first.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtr_top/rtr_top.gds``
     - the top's GDS with the partitions' GDS merged
   * - ``rtr_port/rtr_port.lef``, ``rtr_port.gds``
     - the partition's abstract and GDS
   * - ``rtr_port/rtr_port_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's timing view at each corner, with func and shift arcs
   * - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL.pg.v``
     - each level's final netlist without and with power pins, written from
       its database; cells with no signal pin (fill) are left out
   * - ``LEVEL/LEVEL_slow_1p08V_125C.spef`` and the typical and fast corners
     - sign-off's extraction of each level at each corner
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - the SDC that sign-off reads for each mode
   * - ``LEVEL/LEVEL_scan_chains.txt``
     - the scan chains, as above; the flow's own lists name no ports, so
       the ports come from the database, and the file says which fields of
       a chain were so derived
   * - ``MANIFEST.txt``
     - each file with its size, sha256, the commit and the run it came from,
       and the sha256 of both databases

The target fails, and leaves ``FAULTS.txt`` in place of the manifest, when a
view is missing, older than its database, or not what its database holds: a
timing view without the arcs of both modes or of another corner, parasitics
that sign-off extracted from another database, a top GDS whose partition is
not the partition's final GDS, a master of a database with no cell in its GDS,
or a scan chain in the database that differs from the flow's list. On the
databases of release 1.0 it passed; its manifest is in run record
``release_1_0``. The partition's timing views carry each setup and hold check
as a table over the input's slew, with the partition's own derates (plan,
section Verification and sign-off, timing views).

A view's clock-to-output arcs are timed on each output's latest path, so a
hold check from a partition output into chip logic reads up to 0.37 ns
(fast corner) too late an output change on the view (runs/full_64). The flow
writes a hold view of each corner beside the views, the same model with each
output arc moved to its earliest path (``rtr_port_CORNER_hold.lib`` in the
partition's results, scripts/hold_view.py), and the top's hold repair reads
it since commit f22fa4e; the hand-off does not carry it yet. Chip-level hold
into or out of ``rtr_top`` should be checked flat or on those hold views.

Hold buffers
------------

scripts/hold_buffers.py counts, in each level's final database, the cells that
the flow's hold repair added (named ``holdN``) and the delay cells on data
nets, and sets their area against the level's standard-cell area, fill and
decap left out and delay cells in the clock trees listed apart. It reads no
corner and no activity: it counts cells. The repairs that placed them ran at
the flow's slow and fast corners in func mode with a 0.1 ns hold margin, after
the tree, after global route and in the ECO, and at the partition also once in
shift mode with a 0.08 ns margin (0.2 ns at the ``rx_sym`` inputs); the top
repairs shift-mode hold the same way with a 0.13 ns margin, and functional
hold once more at the fast corner alone. The budget is under 10% of the standard-cell
area at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share of standard-cell area
     - Run
   * - ``rtr_port``
     - 357
     - 1.36%
     - ``release_1_3``
   * - ``rtr_top``
     - 911
     - 3.87%
     - ``release_1_3``

Idle power
----------

scripts/idle_power.py replays the bench's ``idle`` and ``workload`` runs on
each level's final netlist and reads standard-cell power (sequential,
combinational and clock; macros left out) in OpenROAD at the typical corner
(typ_1p20V_25C Liberty of the cells and SRAMs), with the level's own
extraction of the flow and its functional SDC. Activity comes from the
replay over one window in both runs, from the answer to the write that
clears the last lane counter to the first counter read, and at least 95% of
the pins must take theirs from it. Idle power may be at most 16% of the
workload's.

.. list-table::
   :header-rows: 1

   * - Level
     - Idle (mW)
     - Workload (mW)
     - Share
     - Run
   * - ``rtr_port``
     - 2.009
     - 12.580
     - 15.97%
     - ``release_1_3``
   * - ``rtr_top`` with four partitions
     - 9.737
     - 61.320
     - 15.88%
     - ``release_1_3``

The partition's idle power is 1.553 mW internal, 0.453 mW switching and
0.006 mW leakage; the top's own cells draw 1.698 mW in idle. What still runs
in idle is the free trees, now of ``sg13g2_buf_4``, the ingress path's tree,
which opens for each count set, and the free registers (plan, section Power
and clock gating). Release 1.0 drew 18.0% at the partition and 17.9% at the
top.

Not signed off
--------------

The block is not signed off. Release 1.3 (run record ``release_1_3``) says
SIGNOFF OPEN for both levels, on the two items below, each in the sign-off
pending list. Every other sign-off check and every own script passes there.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Partition mutants
     - 25 of 30 caught, 26 needed; the control draw passes (15 of 20). None
       of the five survivors shows at the ports under traffic and clocks
       that the specification allows.
   * - Top levels
     - follows the partition's verdict
