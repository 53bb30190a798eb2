Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it. A second set of cases came from a
later reading of the plan, and more from the reference model and the RTL as
they were written. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back frames into one output: the header word and the next
       frame's first word need the merge register in one cycle, and a word is
       lost.
     - high
     - The crosspoint gives the header word first and a frame takes its word
       count plus one output cycle.
     - bench ``traffic`` (single destination, two lanes and two slots of one
       crosspoint), ``workload``
   * - R2
     - A bit error turns a SOF into an invalid code; the frame's credits never
       return, and two such errors stop the lane.
     - high
     - The header carries the transmitter's block count, and the framer's
       lost blocks are returned from it. Out-of-frame code errors are counted
       through a toggle synchronizer.
     - bench ``errors`` (one and two lost SOFs, full rate afterwards, counters)
   * - R3
     - AXI ports timed on an internal clk_cfg with no clock at the boundary; a
       master in the other phase has 1.4 ns.
     - high
     - ``clk_cfg_out`` is forwarded on the west edge and the AXI budgets count
       from it.
     - sign-off timing in ``func`` at both corners; every bench run clocks its
       AXI master from ``clk_cfg_out``
   * - R4
     - The throughput figure could not tell a loss-free design from a perfect
       one.
     - high
     - ``lane_mbps`` counts the symbols of delivered frames over the span
       from the first to the last SOF.
     - bench ``workload`` (FIGURE) and ``delayed`` (figure falls)
   * - R5
     - With two frame credits, 16-byte frames reach only 76% of line rate.
     - medium
     - Credits count 64-byte blocks, 16 per lane.
     - bench ``traffic`` (16-byte phase, FIGURE ``short_mbps``)
   * - R6
     - A core reset alone with frames waiting makes the Gray credit count jump
       and can overfill a crosspoint.
     - high
     - ``rx_linkN`` falls on any reset behind the lane and rises only once the
       lane is drained; the count is cleared while it is low.
     - bench ``reset_core``, ``reset_lane``, ``reset_mix`` (every cycle
       offset of a credit step)
   * - R7
     - A reset alone moves the live half while software rewrites the other.
     - high
     - ``tbl_live`` per partition in the top; swap is a write-1 command; a
       table write answers after its SRAM write; no half is live after a core
       reset until the next swap.
     - bench ``table``, ``reset_core``
   * - R8
     - A core reset alone sets the ring tail to 0 while software's head stays
       at 0x300.
     - high
     - Either reset clears the ring enable; after a core reset the tail is
       set to the head.
     - bench ``ring``, ``reset_core``, ``reset_cfg``
   * - R9
     - At a FIFO depth of 24 the Gray pointer wrap changes three bits.
     - high
     - Only depths 8, 16 and 32, asserted at elaboration.
     - RTL assertion in ``rx_fifo`` on every synchronized pointer, in every
       bench run; bench ``ppm`` at both rx clock extremes
   * - R10
     - The only vertical route past the crosspoint stack was a 127 um column
       at 133% of its tracks.
     - high
     - Crosspoint SRAMs turned R90 into two facing pairs with channels of at
       least 100 um.
     - trial route in the partition's first placement record; global-route
       overflow and DRC of the partition
   * - R11
     - A 180 um top band lacks horizontal tracks for the crossbar and queue
       registers.
     - high
     - The band is at least 260 um; queue registers sit in their
       destination's slice.
     - global-route congestion in the top's first placement record
   * - R12
     - A late offset of 1.5 ns on a 3.5 ns mean breaks the 5.1 ns insertion
       limit once derate and tolerance are added.
     - high
     - Late offsets capped at +1.2 ns, early at -1.5 ns, mean held to 3.5 ns
       under the late derate.
     - ``scripts/clock_report.py`` at the slow corner with the derate
   * - R13
     - Cell delays shrink 2.3 times from slow to fast, so one offset plan
       misses by 0.85 ns at the fast corner.
     - medium
     - The schedule gives each sink's offset at each corner.
     - ``scripts/clock_report.py`` at slow, typical and fast against
       ``constraints/skew_schedule.csv``

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two 512-byte frames whose SOFs are both corrupted spend all 16
       credits; no frame can be sent, so no header count ever returns them.
     - high
     - The transmitter sends a count set in idle at least every 32 cycles and
       the core returns missing blocks from it; the framer takes count sets
       after errors and resets.
     - bench ``errors``; model test of two lost 8-block frames
   * - C2
     - A flipped bit in the COUNT byte gives a valid code and returns credits
       that were never lost, before the CRC rejects the frame.
     - high
     - The count is carried with its frame through the FIFO and trusted only
       once the CRC is good; a count that goes backwards returns nothing and
       keeps E.
     - bench ``errors`` (corrupted COUNT, never more than 16 credits out);
       model credit tests
   * - C3
     - ``rst_core_n`` asserted just after ``clk_cfg`` rises cuts its high
       phase to 0.3 ns while the AXI side runs.
     - high
     - The divider is cleared synchronously from a synchronized copy of the
       reset; ``clk_cfg`` stops low during the reset.
     - bench ``reset_core`` (every phase of ``clk_cfg_out`` measured at many
       reset offsets)
   * - C4
     - After ``rst_cfg_n`` alone a reprogrammed smaller ring is written
       outside its range, or resumes in mid-frame.
     - high
     - Clearing the enable drops the rest of the frame in progress;
       re-enabling sets the write pointer and tail to the head; ring
       registers are reset by ``rst_cfg_n``.
     - bench ``reset_cfg``
   * - C5
     - ``rst_core_n`` during a table load mixes old and new routes.
     - high
     - ``rst_core_n`` alone clears only ``tbl_valid``; the live half is reset
       only when both resets are asserted.
     - bench ``reset_core``
   * - C6
     - The tail that software reads runs ahead of the words the memory port
       has accepted.
     - high
     - ``RING_TAIL`` advances only when the last word of a frame is accepted.
     - bench ``ring`` (``memN_ready`` held low, ``RING_TAIL`` polled)

Findings from the model and the RTL
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - After ``code_err`` or ``abort`` the framer dropped symbols until the
       next SOF, count sets included; two bad 8-block frames then deadlock
       the lane.
     - high
     - The framer is out of frame after an error and takes count sets.
     - model framing tests; bench ``errors``
   * - M2
     - A count set corrupted into a consistent older value moved E back, so
       a later true count returned the same blocks twice.
     - medium
     - A count more than 16 behind keeps E. A double symbol error that forms
       a consistent newer count is still not caught; count sets carry only
       a complement.
     - model credit tests
   * - M3
     - A core reset reset ``RING_HEAD`` with the other ring registers, which
       brought back R8 for software that keeps its own head.
     - high
     - Ring registers are software state and are reset only by
       ``rst_cfg_n``.
     - bench ``reset_core``; model ring tests
   * - M4
     - A decoder built from sub-block checks alone accepts codes such as
       ``100011 1110``.
     - medium
     - The full code table binds.
     - ``tests/test_decoder_table.py``: all 1,024 codes from both
       disparities in both slots, RTL against the model
   * - M7
     - The first specification updated the running disparity after an error
       by sub-block balance alone, while the decoder used the standard rule
       (``000111`` and ``0011`` end positive, ``111000`` and ``1100``
       negative). The exhaustive comparison found 272 cases where the two left
       different disparities after an errored symbol, so the next symbol's
       disparity-error flag could differ.
     - low
     - The specification and the model now state the standard rule.
     - ``tests/test_decoder_table.py``
   * - M5
     - Count sets sent before the transmitter saw the link rise carry its old
       count and would return blocks it never spent.
     - high
     - Count sets are ignored for 63 ``clk_core`` cycles after the link
       rises.
     - bench ``reset_lane``
   * - M6
     - Mixed frame sizes: a large frame, a small one and another large one
       stall the transmitter for about 1 us, because a frame's blocks return
       only after its last word is read.
     - low
     - None. The stated throughput is for uniform traffic, which runs at full
       rate.
     - bench ``traffic`` reports its figure
   * - M8
     - The partition flow placed each input's antenna diode at the diode's
       own unset location, so detailed placement put every one in the core's
       south-west corner. Each input net ran there: ``xp_gnt`` carried
       0.26 pF at the pin and the grant loop lost about 0.4 ns.
     - high
     - The diode's place is taken from the net's first cell before the diode
       joins the net.
     - partition run record on the 930 um outline (final): the grant loop
       passes and ``xp_gnt`` meets its budget; the read-gate path below is the
       only setup miss
   * - M9
     - The top's RTL checks and the bench's resets assumed a zero start.
       From a random start (``signoff`` gatesim) the checks fired at the first
       clock edge, before reset had acted, and uninitialised bench variables
       took random values.
     - medium
     - The resets start released and fall 1 ns in; every module-level bench
       variable has an initial value; the top's checks also wait for
       ``rst_n``.
     - ``signoff run signoff/rtr_port.toml``: gatesim 20 of 24 runs pass from
       three random starts and from all ones (was 0 of 24)
   * - M10
     - From the random start of seed 2, runs ``traffic`` and ``ring`` failed
       the bench's fixed-priority check (a later lane granted while lane 0 had
       a committed frame waiting). ``CTRL.arb_rr`` in ``axi_regs`` has an
       asynchronous reset and a gated clock whose enable is low during reset.
       From that start its reset synchronizer is already low, so no reset
       edge and no clock edge came, and the register kept a random 0111:
       outputs 0 to 2 ran round robin. Silicon resets on the level; the RTL
       and both netlists failed alike in simulation.
     - medium
     - The register file's and the ring queues' clock gates also open while
       their reset is asserted, as the crosspoint's and the ingress path's
       already did.
     - ``signoff`` gatesim ``traffic`` and ``ring`` from seed 2 (run record
       rtr_port_final_53: 24 of 24)
   * - M11
     - With no mutant on, sign-off's mutant check failed the workload run on
       the RTL as Yosys reads it: a CRC error on the first good frame, then
       no frame delivered. The framer's byte write ``word[8 * fill +: 8]`` is
       written out by Yosys as a select with a negative offset, which Verilator
       drops as out of range, so bytes 1 to 3 of every word were lost. Yosys's
       own reading is equal to the RTL.
     - medium
     - The framer writes each byte lane with a fixed index.
     - ``signoff`` mutants (run record rtr_port_final_53: the no-mutant runs
       pass and mutants are drawn)
   * - M12
     - At the top, the tree builder balanced the partitions' clock pins into
       the top's trees and padded the top's registers to them: clk_core's
       mean arrival came to 4.58 ns (slow), and clk_cfg, which starts at the
       divider register on the balanced tree, reached its sinks 4 ns after
       clk_core. Hold missed by up to 4.6 ns between the two clocks.
     - high
     - The partitions' pins are fed by trunks of our own, the divider is
       clocked at the core tree's root, and every group of sinks is padded to
       the latest. The partition's table port tree is no longer delayed to
       the core's mean, since clk_cfg reaches its pin later at the top.
     - run record rtr_top_final_53: every group within 0.05 ns of the 4.254 ns
       target; flat insertion 4.808 ns (scripts/clock_report.py)
   * - M13
     - ``global_connect`` skips cells marked do-not-touch, so the top's two
       clock buffers after the divider had no supply connections from the
       floorplan on.
     - high
     - The top's clock script releases every such cell while the supplies
       are joined, and the trunk and pad cells join before they are held.
     - ``signoff`` lvs on the top (run record rtr_top_final_53)
   * - M14
     - The partition's read-gate enable (five minimum-drive cells on long
       wires) missed setup by 1.323 ns at sign-off's slow corner, and one
       SRAM read-data pin carried 65.02 fF against 64; the flow repairs
       neither after routing.
     - medium
     - A scripted ECO on the routed database repairs on the block's
       extraction with a 0.5 ns setup margin and puts a buffer beside each
       SRAM output whose net runs over 150 um.
     - ``signoff`` slack and electrical on the partition (run record
       rtr_port_final_53)

Review of the root clock gates and shift-mode clocking
------------------------------------------------------

The idle-power change (plan, "Power and clock gating") changes the
architecture, so the revised plan went to one reviewer with no part in it,
who had only the plan and the interface specification and worked cases
through the gates' enable timing, wake-up latency, the insertion budget and
the skew schedule, scan, resets and the shift-mode clock entry.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A root gate at the top sees the clock about 4 ns before the sinks'
       mean, not 2 ns. With ``stat_event`` at its 5.0 ns output budget, the
       event gate's enable would miss by about 1 ns and a pulse would be
       lost.
     - high
     - The enable is taken from the partitions' ``stat_event`` registers
       (their arcs in the partition's view, not the budget), a frame's last
       word waiting at a memory port and the held events, never from the
       late tail pulse. Sign-off's gating check times it on the routed top.
     - ``signoff`` slack (gating) on the top, run record rtr_top_final_54
   * - G2
     - An isolated two-word frame into an idle output: the request drops
       after the second grant, and with only request and held words in the
       enable, the gate would close on the edges that capture both words.
     - high
     - The output gate stays open while a word is owed between its grant and
       the memory port.
     - bench gate checks (each tree runs on the cycle its group first acts)
       in every run; random lengths from 8 bytes in ``traffic`` and
       ``uniform``
   * - G3
     - Line errors and queued event pulses of an idle lane had no term in the
       partition's core gate enable; a noisy idle lane would count too few.
     - high
     - The ingress path's enable, which the core gate's includes, holds the
       line-error pulse, the pending event queue and its spacing.
     - bench ``errors`` (code errors in idle, counted) with the gate checks
   * - G4
     - The table swap registers (``tbl_live``, ``tbl_valid``) are in no group
       that opens for a ``TBL_CMD`` write; a swap on an idle block would be
       lost.
     - high
     - The table select stays on the free root (plan's free-group list).
     - bench ``table`` (swaps with the lanes idle)
   * - G5
     - Each gate adds about 0.26 ns to its group's insertion, which leaves
       almost nothing of the 4.6 ns mean budget and the 5.1 ns limit.
     - medium
     - Measured, not assumed: the first partition run with the gate beside
       its mux gave a ``clk_core`` mean of 3.99 ns (flow's session, slow)
       against 3.09 before. The mux now joins its single gate among the
       sinks, a ``buf_16`` beside each root gate drives the tree's root wire
       (the gate took 0.59 ns to drive it), and the tree's buffers stand
       200 um apart: 3.49 ns. The top's core root mux gets the same buffer.
     - scripts/clock_report.py on the routed top (insertion, mean), run
       record rtr_top_final_54
   * - G6
     - The partition's core gate moves its shift-mode offset between the
       table-port tree and the core tree from 1.05 ns to about 1.31 ns.
     - medium
     - None needed: the clock stage delays the table-port root to 1.05 ns
       ahead of the measured core mean, gate included.
     - ``signoff`` clocks (port skew in shift) on the partition, run record
       rtr_port_final_54
   * - G7
     - In shift at the fast corner, delay cells that stand for the divider
       shrink 2.3 times and the flop and buffer they replace less, so the
       top's ``clk_cfg`` tree runs up to 0.25 ns early against ``clk_core``.
     - medium
     - The flow reports every group's shift offset at the fast corner beside
       the slow one, and the top's shift-mode hold session repairs what is
       left.
     - ``signoff`` slack in shift at the fast corner on the top, run record
       rtr_top_final_54

Count sets beside the ingress path
----------------------------------

The count-set change (plan, "Power and clock gating", after release 1.3)
changes which clock a group of the partition's registers takes, so the
changed plan went to one fresh reviewer with no part in it, who had only the
plan and the interface specification and worked the cases named in the
change's brief: a count set's path to the trusted count against the guard,
the ingress gate opening before a SOF that follows a count set, scan with the
moved registers, and each reset alone. The reviewer read no RTL; each finding
was then checked against the RTL. "Seen to fail" names a scratch run of
scripts/gate_check.py on a copy of the RTL with the stated fault, which is not
kept.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A frame's LAST entry and the count set sent after its EOF can be read
       in consecutive ``clk_core`` cycles. If the count path were shorter
       than the frame's, or the frame's term taken an edge later, the two
       would meet at one edge or swap, and a credit would be returned twice
       and ``lost`` counted.
     - medium
     - None needed in the RTL: the count stages are three, as the ingress
       stages, and the trusted count takes both terms from stage 3. The plan
       now states the alignment.
     - Gate monitor (``make checks-gates``), every bench run: stage 3 never
       holds a count set and a frame entry together, and a count set is in
       stage 3 exactly three edges after its read; the monitor reports how
       often a count set reached stage 3 one edge after a LAST (138 times
       over the twelve runs, 32 in ``errors``). Seen to fail with the stages
       cut to two (``count stages 110 after reads 010``).
   * - C2
     - A count set in the count stages when the link falls or the lane is
       reset: the trusted count could be updated after its clear, or the
       core gate close before the clear, and the link rise with extra
       credits.
     - medium
     - None needed: a count is trusted only with the link up, so the clear
       wins, and the core gate stays open while the link is down (the credit
       return's term) and while the trusted count is not zero. The plan
       states it.
     - Gate monitor, every run: after an edge with the link down the trusted
       count is zero and no block is returned; bench ``reset_lane`` and
       ``reset_mix``. Seen to fail with the clear removed (run
       ``reset_lane``, ``trusted count 7 and 0 returned blocks after an edge
       with the link down``). Removing only the ingress path's own clear term from
       the core gate's enable is not seen, since the credit return's term
       already holds the gate open while the link is down.
   * - C3
     - The plan gave no reset for the moved registers; with the lane reset
       they would drop a queued ``abort`` or ``lost``.
     - medium
     - None needed: they keep the core reset they had. A lane reset is a
       flush for them, as before. The plan states it.
     - Bench ``reset_core``, ``reset_lane``, ``reset_mix`` on the RTL and on
       both netlists (sign-off bench); four-state reset simulation on the
       routed levels.
   * - C4
     - An event output register left high when the core gate closes would
       be counted by the top on every cycle.
     - medium
     - None needed: after each pulse the event's gap counter is loaded with
       three and is a term of the core gate's enable, so the edge that clears
       the pulse is passed.
     - Gate monitor, every run: no event output is high on two root edges in
       a row. Seen to fail with the gap term removed from the enable (run
       ``errors``, ``event output 00000100 high on two root edges in a
       row``; the bench failed too).
   * - C5
     - The synchronized line-error change must open the core gate, or two
       errors close together cancel and neither is counted.
     - medium
     - None needed: ``line_error`` is a term of the ingress path's core-gate
       enable.
     - Gate monitor: ``line_error`` is now one of the core gate's demand
       bits, so a closed gate on such an edge is an error; bench ``errors``.
   * - C6
     - A register below the ingress gate that counts freed blocks as pulses
       would miss frees that drain while the lane idles, and later frames
       would end as ``oversize``.
     - medium
     - None needed: the crosspoint's write side changes only with a write, a
       commit or a discard; freed blocks reach it as the read side's held
       count, a level.
     - Bench ``workload``, ``traffic`` and ``delayed`` (frames after
       crosspoints drain while lanes idle; the bench checks every frame and
       the counters).
   * - C7
     - The ingress gate's enable now decodes the FIFO head's kind through
       the read multiplexer, longer than an OR of registers; the plan gave it
       no budget.
     - low
     - The plan states the path; the kind is qualified by ``fifo_valid``
       from the synchronized pointer in the same AND.
     - ``signoff`` gating checks (slack) on the routed partition and top,
       release 1.4.
   * - C8
     - The core gate's row and the enable list did not name the stage-3 edge
       or the flush of an open frame.
     - low
     - Plan: the ingress gate's enable holds both, and the core gate's
       enable holds the ingress gate's.
     - Gate monitor: the ingress gate's probe demands an edge for stage 3
       and for a flush of an open frame.
   * - C9
     - Scan: the core tree's chain grows by the count stages, and shift hold
       between the two gated groups needs checking.
     - low
     - None needed: ``scan_en`` holds both gates open; the plan states the
       chain's growth.
     - scripts/scan_shift.py through every chain, and ``signoff`` slack in
       shift mode, release 1.4.
   * - C10
     - A COUNT inside a frame: the core could apply a count set while the
       frame is still open.
     - low
     - None needed: the framer's order of entries is unchanged, and for the
       ingress stages a count entry was a bubble before as now.
     - Bench ``errors`` (a COUNT inside a frame on every lane); gate monitor
       (never both in stage 3).
   * - C11
     - The change came with no test or power figure of its own.
     - low
     - Gate monitor probes for the ingress gate and the count stages, an
       idle judgement that no ingress gate opens, and the idle power of the
       release.
     - ``make checks-gates`` (the idle judgement is seen to fail on
       tests/cases/gate_ingress_open.sv, which leaves the ingress gates
       open); scripts/idle_power.py in release 1.4.
