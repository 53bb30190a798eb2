Kapfenberg-RTR implementation plan
==================================

Kapfenberg-RTR is the payload packet router slice of a spacecraft data-handling
chip in IHP SG13G2. Four 8b/10b lanes arrive from the lane PHYs on the south
side. Each frame is decoded, checked, routed by its 8-bit logical address and
held in a crosspoint buffer, one per source and destination. Four output ports
write the frames as SEC-DED-coded words into ring queues in external memory on
the north side. The core clock is 120 MHz. What is seen at the ports and
registers is specified in the interface specification (doc/interface.rst);
this note covers the structure, the floorplan, the clocks and the budgets.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Port partition
     - ``rtr_port``
     - ``u_port0`` to ``u_port3``
     - 12,000 each
     - four RM_IHPSG13_2P_256x32, one RM_IHPSG13_2P_512x16
   * - Top
     - ``rtr_top``
     - 1
     - 10,000 of its own
     - the four partitions

``rtr_port`` is hardened once and placed four times. It is instantiated with
no parameter override, so its only sizing parameter, ``RX_FIFO_DEPTH``, is a
package constant. Only 8, 16 and 32 are allowed because the FIFO's Gray
pointers must wrap on a power of two.

Partition units (``clk_core`` unless noted):

* ``lane_decoder`` (rx_clk): two symbols per cycle with the running disparity
  chained through both and on to the next cycle.
* ``lane_framer`` (rx_clk): frames on control characters, packs bytes into
  words, recognises count sets, marks errors, and counts out-of-frame code
  errors through a toggle and ``sync_2ff``.
* ``rx_fifo`` (rx_clk to clk_core): ``RX_FIFO_DEPTH`` words in flip-flops,
  Gray pointers, each entry clock-gated by its write.
* ``crc16_check``: CRC-16 over 32 bits a cycle with byte enables on the last
  word, a single-cycle loop.
* ``route_table``: the 2P 512x16. Port B looks up the live half on clk_core,
  port A writes the shadow half on clk_cfg.
* ``ingress_ctrl``: reads the FIFO, looks up the destination, delays the
  payload to line up with the lookup, writes the crosspoint, commits or
  discards, and recovers lost credits from trusted counts.
* ``xp_buffer`` (x4): the 2P 256x32 as a ring of sixteen 64-byte blocks with a
  16-entry descriptor FIFO in flip-flops. It gives the header word first, then
  the body.
* ``credit_return``: the Gray-coded credit count and ``rx_link``.

Top units: ``out_arbiter``, ``out_merge``, ``secded_enc``, ``queue_addr`` and
``out_stage`` for each destination, with ``axi_regs`` and ``cfg_clock_div``.
Wrappers used at both levels: ``sram_2p_256x32``, ``sram_2p_512x16``,
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (scan clock select),
``sync_2ff`` and ``reset_sync``. The SRAM wrappers tie A_DLY and B_DLY to 1
and the BIST inputs to 0, and hold MEN low while ``scan_mode`` is high.

Pipeline and latency
--------------------

Ingress, in ``clk_core`` cycles from the header leaving the receive FIFO:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - FIFO read, header registered
   * - 1
     - route table B_ADDR set up in the live half
   * - 2
     - table B_DOUT (6.4 ns at the slow corner) captured
   * - 3
     - destination decoded, crosspoint port A written

Output, from the grant:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``xp_req`` into the arbiter, grant back into the partition, header word
       selected or B_ADDR and B_REN set up
   * - 1
     - B_DOUT (5.3 ns) captured in the partition's read register
   * - 2
     - crosses to the top, captured in the merge register
   * - 3
     - source field filled, SEC-DED, registered
   * - 4
     - output register drives ``memN_*``

The cycle-0 path is the grant loop. It starts at a partition register, crosses
to the top's arbiter and back into the partition's SRAM port B in one cycle, so
that an output moves one word per cycle frame after frame. The CRC loop, the
SRAM reads, the queue-pointer loop in ``queue_addr`` and the grant loop are not
pipelined further. Where they are short at the slow corner, clock edges are
moved (see the skew schedule).

Flow control and throughput
---------------------------

The lane rate is 100 MHz x 20 bits, or 2.0 Gbaud and 1.6 Gb/s of bytes per
lane. One output carries 32 bits x 120 MHz = 3.84 Gb/s, so an output that
serves one lane at a time has 2.4 times the lane's rate.

Credits count 64-byte blocks, 16 per lane, which is one crosspoint's capacity,
so no mix of destinations can overflow a crosspoint. With 512-byte frames a
lane has two frames in flight. A frame takes 2.56 us to arrive and about 1.1 us
to leave, so its credits are back well before the transmitter needs them for
the frame after next. With 16-byte frames (90 ns each on the lane) the credit
round trip of about 150 ns covers fewer than two frames, and 16 one-block
credits cover 16 frames, so the lane keeps its full rate.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - port, north edge
     - 8.333 ns
     - everything not listed below
   * - ``clk_cfg``
     - divide-by-2 register in the top, generated clock on the buffer after it
     - 16.667 ns
     - ``axi_regs``, each partition's ``clk_cfg`` port and table port A
   * - ``clk_cfg_out``
     - ``clk_cfg`` forwarded to the west edge, generated clock on the port
     - 16.667 ns
     - the AXI master outside
   * - ``rx_clk0`` to ``rx_clk3``
     - ports, south edge (``rx_clk`` inside each partition)
     - 9.998 ns (100 MHz + 200 ppm)
     - decoder, framer, FIFO write side
   * - ``scan_clk``
     - port, south edge
     - 40 ns
     - every flop in shift mode

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock, and the
timing derate is 5% early and late on cells and nets. ``clk_cfg`` is
synchronous to ``clk_core`` and paths between them are timed. The rx clocks
are asynchronous to ``clk_core`` and to each other. Their crossings carry a
maximum delay of 8 ns with clock latency ignored and no hold check.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1, every domain's root ``clock_mux`` selects ``scan_clk``, and
the functional clocks are not defined. Each level has its own root mux per
domain, so a partition is timed alone in both modes. Scan chains stay inside
one clock tree, and no chain ends on a synchronizer's first stage.

Resets assert asynchronously and are released through a ``reset_sync`` in each
domain at each level. Their minimum lengths and what each clears are in the
interface specification. Two choices there differ from the first plan, each
because a case showed a fault:

* The ``clk_cfg`` divider is cleared synchronously from a synchronized copy of
  ``rst_core_n``, so ``clk_cfg`` stops low with no short phase. An
  asynchronous clear could cut a high phase to a fraction of a nanosecond
  while ``axi_regs`` and table port A run.
* ``tbl_live`` is reset only when ``rst_core_n`` and ``rst_cfg_n`` are
  asserted together; ``rst_core_n`` alone clears ``tbl_valid``. Otherwise a
  core reset during a table load moves the write half under software.

Crossings: the FIFO Gray pointers (synchronizer), the FIFO words (qualified by
the synchronized pointer), the out-of-frame error toggle (``sync_2ff``), the
resets (reset) and ``scan_mode`` (static). ``rx_creditN`` and ``rx_linkN``
leave the block on ``clk_core``.

Port budgets
------------

The top's budgets are the specification's. The partition's budgets are derived
from the top's paths, counting from the mean clock arrival at the partition's
registers, and are set in the partition's constraints:

.. list-table::
   :header-rows: 1

   * - Partition port
     - Budget
     - Derivation
   * - ``xp_req``, ``xp_last`` out
     - 6.8 ns output delay (1.5 ns inside)
     - grant loop: 1.5 ns in the partition to its pin, 3.8 ns for the band
       wires and the arbiter, 2.8 ns from ``xp_gnt`` to the SRAM pins
   * - ``xp_gnt`` in
     - 5.3 ns input delay
     - as above
   * - ``xp_dataD``, ``xp_valid`` out
     - 5.5 ns output delay
     - register to pin, then up to 2.5 ns of band wire into the merge register
   * - ``tbl_live``, ``tbl_valid`` in
     - 3.0 ns input delay
     - top register and wire
   * - ``tbl_wr_*`` in
     - 4.0 ns on ``clk_cfg``
     - top register and wire; port A has a 16.7 ns cycle
   * - ``stat_event`` out
     - 5.0 ns output delay
     - captured by a top register near ``axi_regs``
   * - ``rx_sym`` in
     - 4.6 ns from the ``rx_clk`` pin
     - the top's 4.5 ns plus 0.1 ns of wire from the die pin
   * - ``rx_credit``, ``rx_link`` out
     - 4.5 ns output delay
     - the top's 4.2 ns less 0.3 ns of wire to the die pin

The minimum input delays are 0.3 ns after the mean arrival, and the rx_sym
inputs keep the lane's own 4.5 ns. After release 1.4 we derived them from the
routed top (scripts/port_budget.py): the earliest arrival that the top makes
at each partition pin, in a flat timing session at the fast corner in both
modes, counted from that partition's mean clock arrival, less a margin of
0.2 ns, rounded down to 0.05 ns. The margin covers the layout's moves between
releases and the gap between sign-off's extraction and the flow's, which read
the rx_sym inputs' shift hold 0.11 to 0.17 ns apart. On release 1.4:

.. list-table::
   :header-rows: 1

   * - Partition input
     - Earliest arrival after the mean
     - From
     - Derived / set
   * - ``xp_gnt``
     - 0.243 ns
     - the arbiter's ``owner`` register (``gnt = req & owner & room``)
     - 0.0 / 0.3 ns
   * - ``tbl_live``
     - 1.052 ns
     - ``u_table_select``
     - 0.85 / 0.3 ns
   * - ``tbl_valid``
     - 0.006 ns
     - ``u_table_select``, straight to the pin
     - below 0 / 0.3 ns
   * - ``tbl_wr_addr``, ``tbl_wr_data``, ``tbl_wr_en``
     - 0.244 ns (``clk_cfg``)
     - ``u_regs``
     - 0.0 / 0.3 ns
   * - ``scan_in``
     - 0.089 ns (chain 1, ``rx_clk``)
     - the top's scan inputs
     - below 0 / 0.3 ns
   * - ``rx_sym`` (shift)
     - 0.569 ns (``scan_clk``)
     - the top's lane inputs
     - 0.35 / 0.3 ns
   * - ``rx_sym`` (func)
     - 4.743 ns from the ``rx_clk`` pin
     - the top's lane inputs
     - 4.5 / 4.5 ns

A grant can therefore reach the partition 0.243 ns after its mean arrival,
because the arbiter's own state ends a frame's grant, so the grant's 0.3 ns
cannot be raised to take the hold delay off the grant loop. The partition's
hold repair instead keeps its cells off the nets of paths within 0.5 ns of a
setup miss (flow/rtr_port/eco.tcl, setup guard), so that a hold cell for the
SRAM read enables stands on their own branch. Four budgets are later than the
top's earliest arrival (``xp_gnt`` by 0.057 ns, ``tbl_wr_data`` by 0.056 ns,
``tbl_valid`` by 0.294 ns, ``scan_in`` chain 1 by 0.211 ns). The partition's
own hold closure does not cover that difference, and flat timing across the
hierarchy holds those paths (release 1.4: ``xp_gnt`` +0.375 ns,
``tbl_wr_data`` +0.182 ns, ``tbl_valid`` +0.331 ns, ``scan_in`` chain 1
+0.332 ns at the fast corner). We left the budgets as they are for release
1.5; the two that could rise carry no hold cell (``tbl_live``) or are repaired
against 0.18 ns in the ECO on purpose (``rx_sym`` in shift mode, Floorplan).

Skew schedule
-------------

Every ``clk_core`` sink is balanced to one mean arrival, except the scheduled
sinks: the SRAM clock pins and the registers in the loops above. The 2P SRAMs
have separate A_CLK and B_CLK pins, so each port is a sink of its own. Offsets
are chosen from the placed slow-corner paths, each with its reason, within
-1.5 ns and +1.2 ns. The route table's B_CLK is expected to run early, since
its 6.4 ns read leaves little for the capture register. An SRAM's input hold
requirement is up to 1.03 ns at the slow corner, so no port A clock is
scheduled late.

The schedule is one table in the repository with the planned offset of each
sink at each corner, because a delay made of cells shrinks about 2.3 times from
slow to fast. The clock script reads it, and the measuring script checks each
routed sink against its corner's plan within 0.15 ns.

Insertion budget: measured with the 5% late derate at the slow corner, the
mean ``clk_core`` arrival is held to 3.5 ns. A +1.2 ns offset and the 0.15 ns
tolerance then reach 4.85 ns, within the 5.1 ns from the top's port. The
partition's own insertion is part of that, and the top feeds each partition's
``clk_core`` pin early by it.

The top delivers the clocks as follows. The tree builder builds the trees of
the top's own registers from the root multiplexers. The partitions' clock pins
are taken off those trees and fed by trunks of ``sg13g2_buf_16`` 450 um apart
along the south edge of the band, one for ``clk_core`` from the port and one
for ``clk_cfg`` from the buffer after the divider. The divider register is
clocked at the core tree's root, ahead of the tree. Each group of sinks (the
top's ``clk_core`` registers, its ``clk_cfg`` registers, and each partition
pin with the partition's own mean insertion from that pin) is then padded with
delay cells to the latest group's mean at the slow corner. ``clk_cfg`` reaches
a partition about 1.3 ns after ``clk_core`` (the divider's clock-to-output and
buffers), so the partition's table port tree runs 1.05 ns ahead of its core
tree instead of being padded to it; 1.05 ns keeps the table port's reset
synchronizer within sign-off's port-register skew in shift mode.

On the routed top the partitions' pins drift apart again (0.076 to 0.101 ns at
the slow corner after routing, runs/full_64 and release 1.2), and the
partition's own spread of 0.557 ns leaves only 0.043 ns of the 0.6 ns skew
target for them. The top's ECO therefore times every combination of masters
(``sg13g2_buf_2``, ``_4``, ``_8``, ``sg13g2_dlygate4sd1_1``) over each
partition's pads, with none, one or two further ``sg13g2_buf_4`` pads, and
takes the set of one candidate per partition that spans the least time
(flow/rtr_top/eco_tree.tcl). Pad by pad, nearest the latest partition, a
one-pad partition overshot by 0.074 ns and the flat skew came to 0.642 ns in
runs/full_64; together the four partitions come within 0.005 ns.

Clock trees. The tree builder runs without its latency balancer
(``-no_insertion_delay``) and without dummy loads. Up to
runs/rtr_port_final_54 that balancer padded the free registers and those
beside the root gates to the latest gated branch with chains of
``buf_16``, which overshot them by up to 0.6 ns and ran in idle, and the
buffer after each root gate, marked by ``insert_buffer`` as the tree
builder's own, stopped the tree builder below it: 62 loads hung on the core
gate's buffer and 117 on the lane gate's. Now that buffer counts as the
netlist's, and before the tree is built the registers of every net that
also feeds clock gates move to a buffer of their own
(flow/common/clock_tree.tcl, register groups). After the tree, each subtree
whose latest sink ends early gets delay cells in front of its top buffer,
sized from the cells' measured delays to bring that sink to the clock's
90th-percentile arrival, walking from the root down
(flow/common/clock_schedule.tcl, tree balance). On the partition's placed
database (trial in the flow's session, slow corner) ``clk_core`` sinks then
spread from 3.06 to 3.48 ns (3.21 to 4.15 before) and ``rx_clk`` sinks
from 2.02 to 2.12 ns (2.09 to 2.61), with 83 delay cells in place of 102
``buf_16`` delay buffers. Routed and measured flat by scripts/clock_report.py
(runs/rtr_port_final_55): unscheduled ``clk_core`` skew 0.321 ns at the slow
corner (0.957 ns in runs/rtr_port_final_54) and ``rx_clk`` skew 0.161 ns
(0.614 ns).

Routed arrivals. The clock stage sets the scheduled sinks on its parasitic
estimate, and routing moved them: in release 1.0 the grant loop's registers,
planned +0.35 ns, stood up to 0.176 ns later than planned on the partition
alone, and 0.491 ns after the mean among the port registers, against
sign-off's 0.5 ns (runs/release_1_0). The ECO therefore sets each scheduled
sink again on the routed database and the final stage's extraction: each
delay or tap cell that drives that sink alone takes the master that brings it
nearest its plan (flow/rtr_port/eco_schedule.tcl). A swap keeps every net and
its extracted parasitics, so each trial is timed as routed. In
runs/rtr_port_final_59 this brought the worst scheduled sink from 0.19 to
0.105 ns from plan (the flow's extraction, slow corner) and the port-register
skew to 0.423 ns in sign-off. The top's own registers are brought to the
partitions' mean sink arrival the same way in the top's ECO
(flow/rtr_top/eco_tree.tcl): a root gate whose registers are early gets a
delay cell in front of its clock pin, and that cell and each delay cell of
the tree balance take the master that brings the registers below it nearest
that mean, from the largest subtree down.

Early sinks. The tree builder hangs a few registers on a branch buffer one
level above the leaves. In release 1.2 two descriptor registers of
``g_xp[3]`` (``desc_addr[1][18]`` and ``desc_tag[1][63]``, on
``clkbuf_4_9__f_g_xp[3].u_xp.read_clk``) came at 3.151 and 3.177 ns at the
slow corner in sign-off, against 3.259 ns and later for every other
unscheduled sink and 3.708 ns for the latest: they alone made the partition's
unscheduled spread 0.556 ns, and the flat top's 0.605 ns against the 0.6 ns
target (runs/release_1_2). The ECO therefore puts a cell beside each
unscheduled sink more than 0.46 ns before the latest, after the schedule is
set, and gives it the master of ``sg13g2_buf_2``, ``_4`` and
``sg13g2_dlygate4sd1/2/3_1`` that brings the sink nearest the median without
passing the latest (flow/rtr_port/eco_early.tcl). The cell's own net is a few
microns long and the sink's old net still ends at the same place, so the
extraction, read again, times it as it will be routed. On release 1.2's
partition database (a scratch session of the ECO's clock steps, the flow's
extraction, slow corner) the two registers took ``sg13g2_dlygate4sd2_1`` and
the spread fell from 0.524 to 0.429 ns. Release 1.3 made the same choice; in
sign-off's extraction the partition's spread came to 0.448 ns and the flat
top's to 0.468 ns (runs/release_1_3).

With these trees the mean ``clk_core`` arrival at the slow corner is 4.3 ns
(the clock tree stage's balance, in the top's run record), not the 3.5 ns
budgeted above: the farthest partition pin is 1.3 ns from the port and the
partition's own insertion is 2.35 ns. The largest scheduled offset is
+0.35 ns, not +1.2 ns, so the mean budget is now 5.1 ns less that offset and
the 0.15 ns tolerance, 4.6 ns, and scripts/clock_report.py derives it from the
schedule. The 5.1 ns limit itself is measured at every sink, flat on the
routed top.

Power and clock gating
----------------------

Idle means every lane sends idle characters, with the count sets that the
transmitter puts between them. The idle run of the bench gives the activity
for the idle power figure, which must be at most 16% of the workload's
standard-cell power by the specification; scripts/idle_power.py holds 15%
since release 1.4, for a margin. Both are measured by scripts/idle_power.py on the routed
level with its own extracted parasitics (the flow's 6_final.spef), the typical
Liberty (1.20 V, 25 C), and the bench's idle and workload runs replayed on the
final netlist, over the same windows at both levels.

Measured before this section was revised, on the routed databases of
runs/rtr_port_final_53 and runs/rtr_top_final_53 (idle and workload, mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Idle
     - Workload
     - Share
     - Where the idle power goes
   * - ``rtr_port``
     - 4.65
     - 14.19
     - 32.8%
     - ``clk_core`` tree above the gates 1.26 (51 buffers), ``rx_clk`` tree
       1.25 (65 buffers) and its 180 free registers 0.75, the ingress gate's
       tree and registers 0.75 (open for count sets), 81 free ``clk_core``
       registers 0.39
   * - ``rtr_top`` (own cells)
     - 9.15
     - 17.65
     - 51.9%
     - ``clk_core`` tree above the gates 6.01 (219 ``buf_16``), its 235 free
       registers 1.10, event capture 0.64, ``clk_cfg`` tree 0.52, partition
       trunks 0.61
   * - ``rtr_top`` with four partitions
     - 27.76
     - 74.42
     - 37.3%
     -

The gates existed, but at the leaves: the trees above them, which the tree
builder spreads over the whole partition or band to reach the gates and the
free registers beside them, ran on every edge, and at the top every buffer of
that tree was a ``buf_16`` every 100 um.

Root gates. Each clock domain is split at its root mux into a small free group
and gated groups, each behind one ``clock_gate`` placed beside the root mux, so
that everything below a closed gate, wires and buffers included, stops:

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Below it
     - Open while
   * - ``rtr_port``
     - ``u_core_gate`` (``clk_core``)
     - the FIFO read pointer, the ingress path with its own gate, the four
       crosspoints with their read gates, the credit return
     - a FIFO entry waits, the ingress path or a crosspoint holds or moves a
       word, credits are pending or stepping, the link or count guard is
       changing, a flush, or the reset
   * - ``rtr_port``
     - ``u_lane_gate`` (``rx_clk``)
     - the framer's frame and count-set assembly, the FIFO write pointer and
       entries
     - the decoder delivers a symbol pair that is not two idle characters
       (with ``sym_valid`` low it delivers none), the framer is in a frame or
       count set or writes a FIFO entry, or the reset
   * - ``rtr_top``
     - ``g_dest[d].u_dest_gate`` (``clk_core``), one per output
     - the arbiter, merge, encoder, output stage and ring queue of output d
     - a lane requests output d, a word of output d is between its grant and
       the memory port, its ring registers are written, its ``CTRL.arb_rr``
       bit changes, or the reset
   * - ``rtr_top``
     - ``u_event_gate`` (``clk_core``)
     - the event capture
     - a partition's event register is set, a frame's last word waits at a
       memory port, or an event is pending

Free at their roots stay only the lane decoders and the framers' character
detection with the out-of-frame error toggle, the FIFO pointer synchronizers
and their step checks, the reset and flag synchronizers, the divider, the
table select and the trunks to the partitions. A ring register read needs no
edge, since the register file reads the ring registers as they stand, and its
read select holds between reads, so a read term would keep one output's gate
open. A tail pulse depends on ``memN_ready`` late in the cycle, so the event
gate opens for the last word waiting at the port instead. An enable is a
function of the free group's registers, of registers below the same gate and
of the registers that feed the group (the partitions' request, valid and event
registers, the register file's strobes), so a gate opens
on the edge on which its group must first act, with no added cycle: a frame's
first word reaches every stage in the cycle it did before, and the 5-cycle
header and 7-cycle grant budgets of the pipeline are unchanged. The leaf gates
(FIFO entries, ingress, crosspoint read side, output data, ring registers,
counters) stay below the root gates. In shift mode every gate is held open by
``scan_en`` at its test enable, as the leaf gates are.

Measured after the root gates, on the routed partition of
runs/rtr_port_final_54 (same method): idle 3.16 mW against 14.54 mW in the
workload, 21.8%, from 32.8%. What still ran in idle: the free ``clk_core``
and ``rx_clk`` trees, 0.73 and 0.71 mW, most of it chains of ``buf_16``
that the tree builder's latency balancing put ahead of the registers beside
the gates (75 delay buffers on ``clk_core`` and 26 on ``rx_clk``); the
ingress path's tree and registers, 0.73 mW, which open for each count set
(16.7% of the cycles); and the 83 free registers, 0.37 mW.

The trees are now built without that balancing (see "Clock trees" under
"Skew schedule"). Measured again on runs/rtr_port_final_55, same method:
idle 2.31 mW against 12.83 mW, 18.0%. The free registers now sit behind a
few small delay cells each, and the remaining idle power is the free trees'
buffers, the ingress path's count-set openings and the free registers
themselves; taking count sets without the whole ingress path needs an RTL
change, so the figure stays open.

Power per instance on release 1.0's partition, with the same idle activity,
put 0.98 of the 2.31 mW in clock buffers, first among them the trees of the
two free register groups (the core side's synchronizers and the lane's
decoder): the tree builder builds every tree of ``buf_16``, and 60 sinks of the
decoder's group hung on 34 of them. The ECO now gives every buffer of a free
group's tree ``buf_4`` where the slew limit allows, and the tree balance's
delay cells above the group then take the masters that bring the group's mean
arrival back, so that its paths keep their timing
(flow/rtr_port/eco_free_tree.tcl, at both levels). With the smaller buffers
alone the partition's idle power came to 2.009 of 12.580 mW, 16.0%
(runs/rtr_port_final_60); that run missed a shift-mode input hold at the
decoder by 0.034 ns, which the arrival restore and a larger shift-mode hold
margin answer (runs/rtr_port_final_61). In release 1.1 the idle power is
2.010 of 12.610 mW at the partition, 15.9%, and 9.732 of 61.420 mW at the top
with its four partitions, 15.8%, both within the 16% target (same script,
corner and activity; run record release_1_1). At the top the same step left
one free-tree buffer's loads at 0.238 ns of clock slew at the slow corner,
which sign-off read as 156 ps against 150 ps at the typical corner; the top's
ECO now makes such a buffer larger again until its loads are at 0.15 ns or
less at the slow corner (flow/rtr_top/eco_tree.tcl, runs/rtr_top_final_63).

Idle breakdown of release 1.3. scripts/idle_breakdown.py runs the power
sessions of scripts/idle_power.py again with a report per instance, on the
same databases, parasitics and activity, and puts each cell in the group of
the nearest clock gate above it, found by walking each clock from its port
(typical corner; run record release_1_3; mW):

.. list-table::
   :header-rows: 1

   * - Group (partition)
     - Idle
     - Workload
   * - ingress gate: tree / registers
     - 0.390 / 0.303
     - 2.284 / 1.789
   * - ``rx_clk`` free: tree / registers (decoder)
     - 0.301 / 0.272
     - 0.305 / 0.385
   * - ``clk_core`` free: tree / registers (synchronizers)
     - 0.157 / 0.088
     - 0.161 / 0.094
   * - core gate without the ingress gate: tree / registers
     - 0.115 / 0.049
     - 0.689 / 0.291
   * - lane gate: tree / registers
     - 0.087 / 0.071
     - 0.566 / 0.596
   * - ``clk_cfg``: tree / registers
     - 0.050 / 0.005
     - 0.050 / 0.005
   * - data logic
     - 0.087
     - 1.593
   * - total (standard cells)
     - 2.012
     - 12.589

In the idle run the core gate passes 400 of 2,403 root edges (16.6%), the
ingress gate every one of those 400, the lane gate 300 of 2,002 (15.0%), each
FIFO entry's gate 2.0 to 2.3% of the lane gate's edges and the crosspoints'
read gates none. The ingress gate's tree and its 272 registers (the stages,
the CRC, the frame registers, the events and the trusted counts) and the
crosspoints' write sides below it thus take 0.69 mW, a third of the idle
power, for count sets alone. At the top with its partitions (9.742 of
61.334 mW) the four ingress groups take 2.77 mW; the top's own ``clk_core``
free tree (the trunks to the partitions and the root of each output's gate)
0.750 mW, its ``clk_cfg`` tree 0.373 mW, its free registers 0.186 mW and the
event gate's group 0.006 mW; the top's four output gates, its event gate and
the register file's access and counter gates pass no edge in the idle run,
so what the top spends in idle is its free trees and registers, which run
the partitions' clocks and the divider. The free trees built by the ECO's swaps are part
of the free groups above and take 0.46 mW at the partition, most of it the
decoder's tree, which must run on every symbol.

Unchanged count sets dropped at the read. A count set changes nothing when
its count C equals the trusted count E: M = 0 returns no block, counts no
``lost`` and leaves E as it is, and a set that is not trusted changes nothing
either. E changes only at stage 3, by a frame with a good CRC or a trusted
count set, or by its clear while the link is down. So a count set read while
no entry is in stages 1 to 3 meets, when it reaches stage 3, the E that it
sees at the read: an entry read after it reaches stage 3 after it. Such a set
is now dropped at the FIFO read when C = E, and the ingress gate does not open
for it. Every other count set goes through the stages as before. An idle
lane's transmitter sends C = E, so in idle the ingress gate stays closed, and
the core gate opens only for the read. The decision is made from the FIFO
head, E and the stages' valid bits, all held still while the ingress gate is
closed; the ingress gate's enable takes it in place of the plain read. Cause:
the breakdown above (release 1.3).

A first form moved the count sets, the trusted count, the returned blocks and
the event counters onto the core gate's clock, with three count stages of
their own (commit 00f9fe0). In a trial of it on this outline
(runs/count_stages_trial) the partition's idle power fell to 1.476 mW, but its
workload power rose to 13.130 mW, 4.4% over release 1.3's: the core gate's
own tree grew from 23 to 51 ``sg13g2_buf_16`` to reach the 68 moved
registers among the ingress path's, where the ingress tree already ran, and
the two trees together cost 0.42 mW more in the workload. The form above
keeps every register on the clock that it had in release 1.3.

The ingress gate's enable is unchanged but for the read: it opens for a
FIFO entry that is taken, for an entry in a stage, for the flush of an open
frame, while an event waits or spaces its pulses, for a line error, while
returned blocks wait, while E is not zero with the link down (so E is
cleared at once when the link falls, whether or not count sets come), and
during the reset. A count set dropped one to three cycles before the link
falls would have met a cleared E at stage 3 in release 1.3, but a count is
trusted only with the link up, so it changed nothing there either. The
decision reads the FIFO head only behind ``fifo_valid``, from the
synchronized write pointer, as the header's table lookup always did, so the
word is settled whenever it can open the gate; sign-off's crossing check
judges the FIFO words as qualified, and its gating check times the enable
(design review D4, D5). After a reset the head word is unknown until written,
but the read is held off by ``fifo_valid`` and the reset term opens the gate
anyway (D8).

Where the dropped set differs from release 1.3 at a port: the ingress path's
``idle`` status, which the credit return reads to raise ``rx_linkN`` after a
flush, no longer goes low for the three cycles that an unchanged count set
took in the stages, so the link can rise up to three cycles sooner after a
lane reset; the specification asks only that it rise after the FIFO is empty,
no frame is held and 8 cycles have passed, which still holds. An abort event
for a flushed frame can come up to three cycles sooner for the same reason.

Measured on the partition of the trial run of commit 8dfc457
(runs/release_1_4_trial; scripts/idle_power.py, same method): idle 1.141 mW
against 12.500 mW in the workload, 9.13%, from 2.009 of 12.580 mW (15.97%) in release
1.3; the idle power fell by 43% and the workload's by 0.6%. The top with its
partitions was not measured in that run. In release 1.4 (runs/release_1_4,
same method) the partition draws 1.141 of 12.510 mW, 9.12%, and the top with
its partitions 6.457 of 61.110 mW, 10.57% (release 1.3: 9.737 of 61.320 mW,
15.88%). The run record's before-and-after tables by group show the ingress
group at 0.001 mW in idle, and one item that grew: the top's own clk_core
free tree, 0.750 to 0.935 mW, with 64 cells against 50 on the new band.

Timing of the gates. In a partition the root mux joins its one gate among
the gate's sinks; at the top the gates join the core root mux. Each root gate
and the top's core root mux drive a ``buf_16`` beside them, which takes the
tree's root wire. A root gate's clock pin sees the root's arrival: about
2 ns ahead of the sinks' mean in a partition and about 4 ns at the top, where
the mux stands by the port. Its enable is launched from sinks at the mean
and must arrive before that early edge. The enables are short (an OR of a
few registers); the top's come from the partitions' ``xp_req``, ``xp_valid``
and ``stat_event`` registers, with about 1 ns to spare at the slow corner by
the partition's arcs (not by the port budgets, which leave less), and
sign-off's gating check times each on the routed top (design review G1).
Each gate adds its delay to its group's insertion; the partition's first run
with a gate gave a ``clk_core`` mean of 3.99 ns against 3.09 (flow's session,
slow), and with the mux at the gate, the root buffer and the tree's buffers
200 um apart, 3.49 ns (design review G5). The top's clock script measures
and pads each group after the tree is built, and the mean budget and the
5.1 ns limit are checked on the routed design.

Shift-mode clocks at the top. In the first top run (runs/rtr_top_final_53)
``scan_clk`` reached the partitions' pins straight from the port, 1.3 ns or
more ahead of the top's trees, and the ``clk_cfg`` mux ahead of the
divider's delay: flat shift hold failed by 1.27 ns and the top's own shift
hold by 0.18 ns. Now ``scan_clk`` enters through one root buffer at its port
in the middle channel. A trunk of ``buf_16`` along the rows under the
partitions feeds their ``scan_clk`` pins on the south edges, and a chain up
the middle channel feeds the core root mux and, from there, the ``clk_cfg``
mux through cells that stand for the divider's clock-to-output and buffer.
Each group is then padded so that its arrival in shift, less its functional
arrival, is the same for all: a partition counts its own shift-mode
insertion to its core tree from the ``scan_clk`` pin (written beside its
views) against its functional one from ``clk_core``. The shift skew between
trees is then the functional skew at the slow corner; the flow reports the
fast corner's too. A partition's ``scan_clk`` pin stays on its south edge: on
the north edge beside ``clk_core`` it would put the lane tree 1.4 ns after the
mean of ``scan_clk`` in the partition alone, over the 1.2 ns port-register
bar (runs/rtr_port_final_53: +0.78 ns now).

Floorplan
---------

Utilization means standard-cell area (with taps, tree and repair buffers,
without fill and decap) over the core area outside the macros and their halos.

Partition. A crosspoint SRAM is 702.83 um by 136.97 um with every signal pin
on Metal2 along one long edge. Four of them side by side at R0 would need a
column of their pins' logic under a 703 um wide stack, so they are turned by
90 degrees into two facing pairs. Each pair shares a vertical channel that
holds its logic, and the pins of both face into it:

.. list-table::
   :header-rows: 1

   * - Item
     - Width
   * - two pairs of turned SRAMs, 4 x 136.97 um
     - 547.9 um
   * - two channels, at least 100 um each
     - 200 um
   * - margins at both edges and between the pairs
     - 62 um
   * - total
     - 810 um

The height follows from the 1:1.6 aspect: 810 um x 1.6 = 1,296 um, taken as
1,295 um. The SRAM row (703 um) lies along the north edge so that reads leave
through the north edge. The route table (402.61 um by 219.77 um), the ingress
path and the lane front end lie in the 590 um south of the row, by the south
pins. The macros cover 473,600 um2 of the 1,049,000 um2 outline, which leaves
about 575,000 um2 outside them, and 52% of that, less halos, is about
290,000 um2 of standard cells. The Metal1 to Metal4 area of an SRAM is
blocked, so the channels carry every vertical wire past the row. Signals use
Metal1 to Metal5. The grid is Metal5 and TopMetal1, with Metal5 straps across
the SRAMs' Metal4 supply pins. Pin access of the turned SRAMs is proved by a
trial route at the first placement.

Top. The four partitions sit in a row along the south, 25 um apart:
4 x 810 + 3 x 25 = 3,315 um, and 30 um at each end give a die 3,375 um wide.
The band above them is at least 260 um tall across the whole width, so the die
is about 1,630 um tall. Only Metal3 and Metal5 carry long horizontal wires in
the band, and the crossbar's read data alone is over 300 wires at the middle.
Destination N's arbiter, merge, encoder, queue registers, address generator
and output stage sit in the band above partition N, next to its memory port.
``axi_regs`` is at the west end, and the clock root and divider are at the
centre by ``clk_core``. The top routes signals up to TopMetal1 and uses
TopMetal2 for power, fed at the north and south die edges, joining each
partition's TopMetal1 straps from TopMetal2.

Static IR drop is limited to 3% per rail, split into 1.5% for the partition and
1.5% for the top, since the drops of the two levels add. The partition is fed,
in its own run, at the points where the top's TopMetal2 crosses its TopMetal1.

The top's supply ring has 10 um sides on TopMetal2 (north and south) and
TopMetal1 (east and west), 5 um apart, the kit's space beside a TopMetal2 line
wider than 5 um over a run of more than 50 um (TM2.bR). Release 1.7 had them
4 um apart, which the kit's deck as written does not report;
scripts/wide_space.py (``make checks-wide-space``) measures the rule on the
top's GDS.

Antennas. check_antennas sees neither the metal and gates inside an SRAM or a
partition nor the wire above a hardened level that reaches one of its inputs.
A diode therefore stands beside each such pin, placed before global routing
and added again by every ECO route whose repair splits the net
(flow/common/diodes.tcl): beside every SRAM input that no tie cell drives,
beside every cell input that one of the level's own inputs drives, and at the
top beside every partition input and every cell input that a partition output
drives. A pin counts as protected where a diode on its net stands within
50 um. check_antennas reads a routed net's metal a little under what the GDS
holds, and the antenna repair's ratio margin does not act on the cumulative
metal ratio that bounds every metal layer of the kit, so after each level's
ECO its GDS is measured with the check below and each standard cell with a
gate over the limit takes a diode beside it on each input, routed as the
ECO's own cells are (flow/rtr_port/eco_antenna.tcl; the stages
``rtr_port-eco-antenna`` and ``rtr_top-eco-antenna``, the top's ahead of its
supplies stage). scripts/antenna_strict.py (``make checks-antenna``) runs a copy of the
kit's antenna deck on each level's GDS in which a diode or driver protects only
the metal that joins it, against the kit's ratio of 200.

The first outline, 810 um by 1,295 um, came from the plan's 12,000 cells. The
first full synthesis gave 15,400 cells and the first clock-tree database of the
partition held 417,900 um2 of standard cells, 81% of the area outside the
macros and halos (run record of the partition's first placement). To bring the
partition back to 52% the outline grows, at the same 1:1.6 aspect, to
930.24 um by 1,489.32 um (a whole number of 0.48 um tracks and 3.78 um rows).
The channels widen with it, and the top's die becomes
4 x 930.24 + 3 x 24.96 + 2 x 29.76 = 3,855.36 um wide and about 1,824 um tall
with the same 270 um band. The outline is rederived again from the routed area
at RTL freeze and then locked as a die-area goal.

On the wider die the top's regular TopMetal1 straps, at a 75.6 um pitch, fell
on two channels' own VDD and VSS pair and the grid generator dropped one net
there (run record of the top's placement on the wider die). They now come
twelve to a partition pitch (79.6 um; 78.96 um on release 1.4's outline), so
each channel lies midway between two of them. The routed partition on the 930 um outline has 50.92% utilization on
its final database (run record of the final partition).

Later the routed cells came to 428,186 um2, 50.45% (runs/rtr_port_final_56).
An outline seven rows lower, the die-area goal's least in whole rows, gave
52.09%, but its layout missed sign-off on a functional output budget and on
port-register skew, for causes in the ECO's shift-mode hold stage and the
skew schedule's delay cells that the new placement brought out
(runs/rtr_port_preview_58). Both causes were then fixed in the ECO stage: the
shift-mode hold repair keeps its cells off the nets of endpoints within 1.0 ns
of a functional setup miss (flow/rtr_port/eco_guard.tcl), and the scheduled
sinks are set again on the routed tree (Skew schedule above). On that outline,
930.24 um by 1,462.86 um, the partition passes slack and clocks in sign-off at
52.07% utilization (runs/rtr_port_final_59), and the outline is now this one.
The top keeps its die; its band is 26.46 um taller. In release 1.1 the routed
cells came to 438,009 um2, 53.13%, over the band by 0.13 point: the
shift-mode hold margin of 0.15 ns, raised for the rx_sym inputs, put 930 hold
cells (3.47% of the cell area) in the partition. The outline stayed, and the
margin went back to 0.08 ns for every endpoint but the 20 rx_sym inputs,
which the ECO's shift-mode session repairs against a minimum input delay of
0.18 ns in place of the constraints' 0.3 ns (commit fa42c59): 356 hold cells
(1.35%), 428,636 um2 and 51.99% in runs/full_64 and release 1.2, with
sign-off's shift-mode hold at the rx_sym inputs at +0.062 ns.

Outline at 1.6:1 (after release 1.3). The seven-row cut above gave up the
aspect: 930.24 um by 1,462.86 um is 1.573:1. The outline is now derived again
at both targets from release 1.3's routed partition (scripts/floorplan_numbers.py
on its final database): 428,681 um2 of standard cells fill 52.0% of the
824,402 um2 outside the macros (473,548 um2) and their halos and blockages
(41,857 um2). With the core 9.60 um narrower and 7.56 um lower than the die,
52% with H = 1.6 W gives W = 922.24 um and H = 1,475.6 um. On the grid
(0.48 um sites, 3.78 um rows) the nearest outlines are:

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Aspect
     - Die area (um2)
     - Utilization at release 1.3's cells
   * - 922.56 x 1,474.20 (1,922 sites, 390 rows)
     - 1.5979:1 (-0.13%)
     - 1,360,038
     - 52.05%
   * - 922.08 x 1,477.98
     - 1.6029:1 (+0.18%)
     - 1,362,816
     - 51.88%
   * - 922.56 x 1,477.98
     - 1.6021:1 (+0.13%)
     - 1,363,524
     - 51.83%

The first is nearest both targets and within the die-area goal (1,359,900 to
1,392,200 um2), and is the outline now. The floorplan script places the
macros, channels, pins and halos from the core box as before, so the row of
crosspoints keeps its order and pin sides; each channel is 3.84 um narrower
(172.15 um) and the region south of the row three rows taller. The
partition's TopMetal1 straps keep their 50.4 um pitch with an offset of
9.84 um, so that no strap edge comes within 1.38 um of a row end or a halo
edge at the channels. The CI floorplan check holds the aspect to 1.6:1
within 0.3% (scripts/check_placed.py, outline); on release 1.3's placed
partition it fails (1.5726:1, -1.71%).

The top's die follows: four partitions 24.96 um apart (52 sites, within the
25 um channel) with 29.76 um margins give 3,824.64 um. Its height is the
partition, the two free rows under it, the 30.24 um and 27.30 um margins and
a band sized for the top's own cells. Release 1.3's top holds 383,655 um2 of
them in a band 298.62 um tall, 33.85%, and its global route used 48.6% of
Metal3, the band's main east-west layer. The band is sized so that the same
cells fill 38% of it: 71 rows, 268.38 um, above the 260 um floor that the
crossbar's wires set, at which the same east-west demand would fill about
54% of Metal3. The top's die is then 3,824.64 um by 1,807.68 um,
6,913,766 um2, within the 7,042,200 um2 goal.

The skew schedule's grant-loop registers that take ``xp_gnt`` directly
(``head_q`` and ``take_last_q``) were first planned 0.45 to 0.55 ns late.
These are port registers, and sign-off holds port registers to 0.5 ns of skew,
which the first tree broke (0.689 ns). They are now planned +0.35 ns late,
which the grant loop meets once the antenna diodes stand beside their loads
(design review M8).

Spare cells
-----------

Both levels carry clusters of unused cells, so that a fix found after the base
layers are made (a register bit, an inverted enable, a missing term) can be
made in metal alone. The mix follows the fixes that this design is likely to
need:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - For
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register bit, the design's own scan flop with its active-low
       asynchronous reset, so that a fixed bit resets like its neighbours
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a missing or wrong term
   * - ``sg13g2_inv_1``
     - 2
     - an inverted enable or reset
   * - ``sg13g2_a21o_1``
     - 1
     - an AND-OR, the shape of a qualified enable
   * - ``sg13g2_mux2_1``
     - 1
     - a selection, or a register's hold path
   * - ``sg13g2_xor2_1``
     - 1
     - a parity term of the CRC-16 check or the SEC-DED encoder
   * - ``sg13g2_buf_4``
     - 1
     - drive for a fix that adds load to a long net
   * - ``sg13g2_tielo``
     - 3
     - the cluster's own ties, at most eight inputs each (the Liberty fan-out
       limit)

A cluster is 14 cells and 185.07 um2. Every spare input, the flop's clock,
reset and scan pins included, is tied low, and outputs are left open. A spare
flop is then held in reset with no clock, so it is on no clock tree and no scan
chain and has no timing path, and neither timing nor hold repair sees it. The
gates and tie cells are ``dont_touch``. The flops are not, since a
``dont_touch`` flop stops the tree builder. Every spare, tie cell and tie net
is named ``spare_cNN_...``, and no other object starts with ``spare_``.

The clusters are made after global placement (flow/common/spares.tcl) and
legalized with the rest. A grid of pitch P over the core keeps each point that
is clear of the macros, halos and blockages and has a register within reach.
On a square grid no place is more than P from a grid point (Manhattan
distance), so the reach is P plus 20 um for the points that step aside from a
keep-out. Any register still beyond reach gets a point of its own, and the
registers of the units where fixes are likeliest are then covered again to a
shorter reach, each new point the one that reaches the most of them. These
units are found by their instance paths in the placed design, as the
floorplan finds its regions.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch / reach
     - Denser for
     - Clusters (run record release_1_5)
   * - Partition
     - 250 / 270 um
     - ingress control and lane framer, 150 um
     - 16 on the grid, 8 more, 24 in all (4,442 um2)
   * - Top
     - 300 / 320 um
     - AXI4-Lite register block and the four output stages, 200 um
     - 13 on the grid, 17 more, 30 in all (5,552 um2)

The pitch was chosen against the spare budget of 2% of each level's
standard-cell area. At the partition a 250 um grid over the 824,402 um2 outside
the macros gives 16 clusters, and the ingress control and framer need eight
more at 150 um: 1.04% of the partition's other routed cells. At the top the band is one row of points at 300 um, and the
register block and output stages, each strung 500 to 1,100 um along the band's
north edge, take 16 more at 200 um, and one register in a channel one more:
1.46%. The checks measure from each cluster's centre, which stands up to 5 um
from its point, and allow those 5 um.

CI counts the clusters and their cells and holds every register to its reach
on both placed levels: the partition in its floorplan check
(scripts/check_placed.py) and the top, placed on the partition's early
abstract, with scripts/spare_table.py. After a metal-only fix
(``make rtr_top-spare-eco FIX=file``) the same script reads the fixed database
with the fix report's list of the spares used (``--used``): a listed spare may
drive a net and take design nets on its inputs, but keeps its scan pins tied,
and a spare that the list does not name must still be free.

Spares count in utilization. The partition's 4,442 um2 raise it by about
0.5 point, which stays within 51% to 53% on the present outline. The top's
band is sized again at 38%: release 1.4's 386,754 um2 of top cells and
5,552 um2 of spares need 1,032,384 um2 outside the macros and halos, 21,901 um2
more than the band of 71 rows gives, so the band grows by two rows (7.56 um) to
73 rows, 37.76% at release 1.4's cells. The die becomes 3,824.64 um by
1,815.24 um, 6,942,640 um2, within the 7,042,200 um2 goal.

Metal-only fixes
----------------

Once a level's base layers are made, a change can reach it through the spare
cells and the lower metals alone. Release 1.6 was such a change: the register
block's change request of the interface specification (AXI4-Lite, register map
revision 2) on release 1.5's routed top, with the partitions as released. Its
fix is kept in ``eco/release_1_6/`` and runs at commit e24d0e1, where ``make
signoff`` rebuilds release 1.5's routed top from release 1.5's register block
and applies it. Release 1.7 changes registers at both levels (a deeper output
queue, a swap register and a table write register), which no metal fix can
add, so both levels are laid out again from ``rtl/`` and no target of the
present flow reads ``eco/``.

Release 1.6's sources
~~~~~~~~~~~~~~~~~~~~~

At commit e24d0e1 the top's flow read release 1.5's register block in place of
``rtl/axi_regs.sv``, so that ``make`` rebuilt release 1.5's routed top from the
one checkout, and kept the change apart in ``eco/release_1_6/``:

- ``axi_regs.patch``, the RTL change. ``make rtr_top-fix-synth`` applied it to
  a copy of the layout's sources, checked that the result equalled
  ``rtl/axi_regs.sv``, and synthesised the copy as the layout's sources were
  synthesised. This netlist was the fixed top's ``files.synth``: equivalence
  proved the fixed layout against it, and the RTL check against ``rtl/``.
- ``fix.tcl``, the metal fix, which ``make rtr_top-fix`` applied to the routed
  top through ``make rtr_top-spare-eco``.

Release 1.6's derivation
~~~~~~~~~~~~~~~~~~~~~~~~

Equivalence of release 1.5's routed top against the resynthesised netlist
names the registers whose next state differs: ``axi_rdata[0]`` and
``axi_rdata[1]`` (the ``ID`` value), ``write_error`` (SLVERR), and
``ring_write`` with the 29 registers that it enables (a ``RING_TAIL`` write no
longer strobes the ring bus). All 33 follow from two nets of the routed
netlist. ``u_regs._2151_`` is the write's region term (local, ring, counter or
table register), which gates the error bit and every write strobe, and its
local and ring inputs are narrowed to the writable registers. The read data's
bits 0 and 1 each have one term of the local registers that the ``ID`` read
(``u_regs._2688_``, ``read_word`` = 0) overrides. For bit 1 that is the term of
``LINK`` and ``CTRL``: the first mapping put the spare after the bit's whole
local term, on the path from ``tbl_live[1]`` (a ``clk_core`` register behind
3.2 ns of hold cells) to ``axi_rdata[1]``, and took that path's setup slack at
the slow corner to +0.365 ns, the top's worst. The decodes were found by
evaluating every net of the register block over the 2,048 values of
``write_word`` or ``read_word``.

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

Four nets are cut (``u_regs._0978_``, ``_2149_``, ``_3406_`` and ``_3360_``
each lose one load to a spare's output), seven are made, and the spares'
inputs join six existing nets and leave four of their clusters' tie nets. No
cell is added, removed, moved or resized. The mapping is proved, not trusted:
sign-off's equivalence compares every register of the fixed top with the
resynthesised netlist, and the bench runs on the fixed top's netlist.

Routing a fix
~~~~~~~~~~~~~

The detailed router moves neighbouring wires, the clock trunks among them,
whatever their status, so an ordinary ECO route changes masks that the fix has
no need of. The fix's nets are routed in a session of their own
(flow/common/eco_hold_route.py): the patched database is read from its DEF,
every other net becomes a special net whose shapes, patches included, are
special wires, and the touched nets are routed on Metal1 to Metal3. Their wires
are then copied into the patched database, which keeps every other wire
exactly. Guards stop the fix if a touched net's old wire reaches a held layer
(it would be lost with the old wire), if the route leaves a violation or an
antenna, if a touched net is left open or uses another layer, and if any other
net's wire differs after the copy. Release 1.6's sign-off configuration held
the result with ``[frozen]``: base layers, placement, pins, outline, ports and
the clock tree as released, and every layer from Via3 up unchanged.

The next fix
~~~~~~~~~~~~

A metal-only fix on release 1.7's routed top follows release 1.6's steps: the
RTL change as a patch in ``eco/`` on the layout's sources, the patched copy
synthesised as ``files.synth``, a fix file of ``spare_connect`` lines with the
nets and spares named, ``make rtr_top-spare-eco FIX=file HOLD="Metal1
Metal3"``, and the sign-off configuration's ``[frozen]`` table against the
database that was released. The targets that chained these steps for release
1.6 (``rtr_top-fix-synth`` and ``rtr_top-fix``, at commit e24d0e1) name its
files and are not in the present flow. The spares that a fix uses are read
from its report (``spare_eco.rpt``) by the spare table, which holds every
other spare to its ties.

RTL freeze
----------

The RTL is frozen since the partition's final run (run record
rtr_port_final_53). Its last changes were the clock gates that open during
reset (design review M10) and the framer's fixed byte-lane index (M11). A
later RTL change needs a reason from a report, a review or a failing test.
After release 1.3 the ingress path drops unchanged count sets at the FIFO
read, for the idle breakdown (see "Power and clock gating"), with a
design-review round of its own. Release 1.7 mends three faults at the ports that
legal input showed (design review P1 to P4): count sets read while counts are
not open are dropped at the FIFO read, the output queue holds six words, and
a table swap and a table write each pass one register of the sampling clock,
so that an ``rst_cfg_n`` assertion cannot tear them.

Verification and sign-off
-------------------------

The reference model (model/) and the interface specification came before the
RTL. The self-checking testbench of ``rtr_top`` is written from the
specification, independently of the RTL, and tests the partition where it
stands as ``dut.u_port0``. Sign-off is the installed ``signoff`` command,
configured in signoff/ for each level. The project's own scripts cover what it
does not measure: scan shift through every chain, a four-state reset
simulation, flat timing across the hierarchy, clock insertion, skew and the
skew schedule, hold-buffer area, idle power and utilization.

ECO stages. Each level ends with a scripted ECO on its routed database
(flow/rtr_port/eco.tcl): load and slew repair, SRAM output and input
buffers, fan-out buffers made ``buf_4`` on paths within 1.0 ns of failing
(and every fan-out buffer that the ECO's own repair added, whose new nets its
extraction does not hold, runs/release_1_4_trial),
hold cells bypassed on paths within the setup margin, setup and hold
repair, then only the new and resized cells legalised and their nets routed
again. Its database is then extracted in a session of its own and its hold
repaired one mode at a time (flow/rtr_port/eco_hold.tcl): the shift mode at
both levels, since the functional ECO does not see it (the partition's lane
tree lay 0.9 ns after its core tree in shift mode once routed,
runs/rtr_port_final_55), and at the top the functional mode at the fast
corner alone. The top's functional ECO runs at the slow corner alone: with
two corners in one session the divided ``clk_cfg`` took the slow corner's
latency up to its divider at the fast corner too, and the ECO put 3.1 ns of
hold cells on ``clk_core`` to ``clk_cfg`` paths that sign-off then missed
by 0.227 ns (runs/rtr_top_final_56). At the top a load step follows the
functional ECO on its own extraction (flow/rtr_top/eco_load.tcl): every
driver that this extraction loads past 80% of its Liberty limit takes the
next drive strength, since sign-off's slow corner reads a long band wire
about 12% heavier (308.6 fF against 275.7 fF on ``slice_read_data[26]``,
over the 300 fF limit of an ``and2_1``). Last, a supplies stage
(flow/rtr_top/eco_supplies.tcl) joins every supply pin left on no net: the
top-tree step's buffers take their tap's dont_touch before the route's
``global_connect``, which passes over such cells (runs/release_1_7).

Timing views. The top reads each partition through its timing view, written
by ``write_timing_model`` in a session of its own for each corner and mode
(flow/rtr_port/abstract.tcl). That command gives every setup and hold check of
an input one value, measured without the session's 5% derates and for an input
edge of no slew. In the top's routed database (runs/rtr_top_final_57) the
grant path from ``u_port3``'s ``xp_req[0]`` into ``u_port2``'s ``xp_gnt[0]``
read +0.558 ns in the top's sign-off and -0.006 ns in flat timing: the
partition's own derates moved its check by 0.23 ns, and the 0.45 ns of slew
with which the top drives the pin by 0.17 ns more. Every check of a view is
therefore measured again in the same session as the worst slack from its input
to its clock, once as ``write_timing_model`` saw it and then with the derates
at input slews of 0, 0.25, 0.5, 1 and 2 ns (flow/rtr_port/view_checks.tcl),
and scripts/view_checks.py adds the differences to the model's values as
tables over the input's transition. The top's slack on that pin then read
+0.049 ns, within 55 ps of flat timing. The top's derates apply to the
clock-to-output arcs as to any cell delay, but each output has one arc from
each clock edge, timed on its latest path: at the fast corner in shift mode the
view gave ``xp_data2[23]`` 1.92 to 2.04 ns after ``scan_clk`` where its
earliest path arrives at 1.66 ns, and the top passed a hold check at
+0.116 ns on the views that flat timing missed by 0.064 ns (runs/full_64).
Each abstract session therefore also writes every output's earliest and latest
arrival from each clock edge, without derates, and scripts/hold_view.py moves
each output arc's delay tables by the difference into a hold view of the
corner (``rtr_port_CORNER_hold.lib``). The top's hold repair, in shift mode at
the slow and fast corners and in func mode at the fast corner, reads the hold
views; its other stages and sign-off read the views themselves (commit
f22fa4e, after release 1.2). In release 1.3, the first full run with them,
flat shift hold came to +0.060 ns (slow) and +0.066 ns (fast), from -0.004 ns
in release 1.2 (runs/release_1_3).
