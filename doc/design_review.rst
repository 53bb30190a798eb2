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
     - Mixed frame sizes: short frames behind a long one hold the lane's
       other blocks, a whole 64-byte block and credit each, until the long
       frame has been read out, and the next long frame waits for credits.
       Requirement 4 holds for every legal mix of lengths.
     - high
     - None in this architecture: it needs more crosspoint capacity or
       frames packed within blocks. The lane throughput goal is missed and
       listed in signoff/pending (long frames 6,400.0 Mb/s, uniform 8 to 512
       bytes 6,344.4, one 512-byte and sixteen 8-byte frames 5,051.3; the
       goal is 6,399).
     - bench ``workload`` measures the three mixes, each lane into its own
       output, and gives the lowest as ``lane_mbps``
   * - M8
     - The partition flow placed each input's antenna diode at the diode's
       own unset location, so detailed placement put every one in the core's
       south-west corner. Each input net ran there: ``xp_gnt`` carried
       0.26 pF at the pin and the grant loop lost about 0.4 ns.
     - high
     - Each diode is placed at the pin that it protects before it joins the
       net (flow/common/diodes.tcl).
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

Unchanged count sets dropped at the read
----------------------------------------

The idle-power change after release 1.3 (plan, "Power and clock gating")
went to a fresh reviewer with no part in it, who had only the plan and the
interface specification and worked the cases that the change called for: a
count set's path to the trusted count against the guard, the ingress gate
opening before a SOF that follows a count set, scan, and each reset alone.
The reviewer read no RTL; each finding was then checked against the RTL.
The change's first form (count stages on the core gate's clock) had a round
of its own, whose eleven findings went with that form when its trial
(runs/count_stages_trial) replaced it; they are in commit fd5bc75. "Seen to
fail" names a scratch run of scripts/gate_check.py on a copy of the RTL with
the stated fault, which is not kept. The gate monitor's probes read the
registers themselves, not the enables that the RTL makes of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - After a lane reset in idle the transmitter keeps sending C equal to
       the old E, so every set is dropped; if nothing else opened the
       ingress gate, E would never be cleared, and after the link rises a
       count of zero would return up to 16 blocks too many or count
       ``lost`` on every trusted count.
     - high
     - None needed in the RTL: the ingress gate's enable keeps its term of
       release 1.3 for E not zero with the link down, so E is cleared on the
       first edge after the link falls. The plan now lists the enable's
       terms.
     - Gate monitor (``make checks-gates``), every run: the ingress gate's
       demand holds E not zero with the link down, and after an ingress edge
       with the link down E is zero and no block is returned. Seen to fail
       with that term removed from the enable (run ``reset_lane``: ``closed
       on an edge where its group must act (demand 00000010)``; the bench
       failed too, 20 errors) and with the clear removed (run
       ``reset_lane``: ``E = 7 and 0 returned blocks after an edge with the
       link down``).
   * - D2
     - A set dropped one to three cycles before the link falls: in release
       1.3 it met the cleared E at stage 3 and might have counted ``lost``.
     - low
     - None needed: a count is trusted only with the link up, so in release
       1.3 it changed nothing either. The plan states it.
     - Bench ``reset_lane`` and ``reset_mix`` (link and counters checked
       against the bench's model).
   * - D3
     - State below the ingress gate that relied on the count sets' openings
       (the event queue, line errors, a flushed frame's abort, the event
       pulse's clear) would be late or lost in idle.
     - medium
     - None needed: each has its own term in the ingress gate's enable,
       kept from release 1.3; the plan lists them.
     - Gate monitor, every run: the ingress gate's demand is built from
       those registers (a waiting event or gap, a line error, returned
       blocks, a flushed open frame), and no event output is high on two
       root edges in a row. Seen to fail with the gap term removed from the
       enable (run ``errors``: ``closed on an edge where its group must act
       (demand 00001000)`` and ``event output 01000001 high on two root
       edges in a row``).
   * - D4
     - The FIFO head word, written from the rx side, now reaches a clock
       gate's enable; when the FIFO is empty it may change at any time.
     - medium
     - None needed: the decision reads the word only behind ``fifo_valid``
       from the synchronized write pointer, as the header's lookup register
       has always done; the ICG's latch takes its enable only at the clock's
       rising edge, so a settled masked term cannot open it.
     - ``signoff`` crossings (the FIFO words as a qualified crossing) on the
       routed partition: passes in run record ``release_1_4``.
   * - D5
     - The enable path (read pointer, FIFO multiplexer, compare with E, gate)
       is longer than an OR of registers and has no stated budget.
     - low
     - The plan names the path; sign-off times it.
     - ``signoff`` slack (clock-gating checks) on the routed partition:
       passes in run record ``release_1_4``.
   * - D6
     - E must change only at the stage-3 edge and by its clear, and every
       kind of entry but a dropped count set must enter stage 1, or a set
       dropped just after a frame misses a ``lost``.
     - low
     - Holds in the RTL: E has no other writer, and stage 1 takes every
       read entry but the dropped set.
     - Gate monitor, every run: three root edges after a dropped set's read
       E still equals its count unless the link is down. Seen to fail with
       every count set dropped (run ``errors``: ``a dropped count set of 22
       would have met E = 20 in stage 3``).
   * - D7
     - Only a count set may be dropped; a frame cut by a COUNT must still
       end as ``code_err``.
     - low
     - Holds: the decision requires the entry's kind to be a count set, and
       the framer's entries are unchanged.
     - Bench ``errors`` (a COUNT inside a frame on every lane).
   * - D8
     - FIFO entries have no reset, so an unknown head word could make the
       gate's enable unknown in the four-state reset simulation.
     - low
     - None needed: the read is held off by ``fifo_valid``, which the reset
       clears, and the reset term opens the gate anyway.
     - scripts/reset_xsim.py (four-state reset simulation) on the routed
       partition and top: passes in run record ``release_1_4``.
   * - D9
     - Scan: the decision logic in shift and capture.
     - low
     - None needed: no register changed clock, and ``scan_en`` holds the
       gates open in shift as before.
     - scripts/scan_shift.py through every chain and ``signoff`` slack in
       shift mode: both pass in run record ``release_1_4``.
   * - D10
     - The link rises up to three cycles sooner after a reset (also after a
       core reset and after a disabled ring's wait).
     - holds
     - Within the interface specification's "Credits and the link", which
       bounds the rise only from below.
     - Bench ``reset_core``, ``reset_lane`` and ``reset_mix``.
   * - D11
     - A flushed frame's abort event comes up to three cycles sooner.
     - holds
     - No latency is specified for it; it is still counted once (D3).
     - Bench ``reset_lane`` (abort counters against the model).
   * - D12
     - The change's claim of no other port difference has no check of its
       own; the reviewer proposed a sequential equivalence check against
       release 1.3 with resets held off, or a differential simulation.
     - low
     - A differential simulation was run (scratch, not kept): the twelve
       bench runs on this RTL and on the same RTL with release 1.3's ingress
       path, every partition output compared at each ``clk_core`` cycle.
       The sequential equivalence check was not run.
     - Scratch differential simulation: identical outputs in eight runs; in
       ``table``, ``reset_core``, ``reset_lane`` and ``reset_mix`` the first
       difference is ``rx_linkN`` rising one to three cycles sooner on a
       lane (D10), and the other lanes' differences come later (their frames
       share the outputs); both sides pass the bench in every run.

Release 1.4 review
------------------

Two items came from reading release 1.4 as a hand-off before tape-out. Both
move the layout, so release 1.5 carries them. A third (S3) came from reading
the failed top of release 1.5's first attempt.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Neither level holds a spare cell, so a fix found after the base
       layers are made needs new masks for every layer.
     - medium
     - Spare clusters at both levels (plan, section Spare cells), and a
       metal-only ECO script for the routed databases
       (flow/common/eco_spare.tcl).
     - CI checks on the placed partition and the placed top: clusters,
       their cells and every register within reach, seen to fail with a
       cluster taken out (tests/test_scripts_spares.py). ``make checks-spares`` on both
       routed levels and ``signoff`` (structure, equivalence, crossings,
       LVS) in run record ``release_1_5``. A sample fix routed to no DRC
       violation on a trial partition with spares, not run in CI.
   * - S2
     - The partition's hold repair put a 0.584 ns delay cell between the
       ``xp_gnt[1]`` port and its buffer, on the grant loop, whose setup
       fell to +0.023 ns.
     - medium
     - The minimum input delay could not be raised: the top's grant reaches
       the pin 0.243 ns after the partition's mean clock arrival, from the
       arbiter's ``owner`` register (plan, section Port budgets). The
       partition ECO's hold repair now keeps its cells off the nets of
       paths within 0.5 ns of a setup miss.
     - Run record ``release_1_5``: no delay cell on an ``xp_gnt`` input, and
       the grant loop's sign-off setup at the slow corner +0.302 ns.
   * - S3
     - The top's global-route stage's setup repair left 44 ``sg13g2_buf_1``
       in a row (4.8 ns) on the net from ``u_port3/xp_valid[0]`` to
       destination 0's merge register, and the ECO's repair could not
       rebuffer past them (RSZ-0075): the first attempt of release 1.5
       missed sign-off setup by 0.100 ns there.
     - high
     - A step of the top's ECO (flow/rtr_top/eco_chains.tcl) takes out every
       run of four or more rebuffer cells on a path within the setup margin,
       moves the run's loads to the net that feeds it, repairs setup again
       and routes the changed nets.
     - Run record ``release_1_5``: the step removed that chain, the ECO's
       worst setup went from +0.053 to +0.700 ns on the flow's extraction,
       and the top's sign-off setup at the slow corner is +0.467 ns. No unit
       test: the step is judged on the routed top alone.

Register map revision 2
-----------------------

The change request of release 1.6 (interface specification, AXI4-Lite) and its
metal-only fix on release 1.5's routed top. Each row's failing case was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Software writes ``ID``, ``LINK`` or a ``RING_TAIL`` and is answered
       OKAY, so it cannot tell that the write did not take effect.
     - medium
     - Such a write is answered SLVERR and strobes nothing (register map
       revision 2). The RTL change is eco/release_1_6/axi_regs.patch.
     - bench ``table`` register checks, whole and partial strobes with a
       read after each write; they fail on release 1.5's RTL (sign-off fault
       ``release_1_5_register_block``) and on release 1.5's top netlist at
       gate level.
   * - C2
     - Software cannot tell the fixed block from release 1.5's.
     - medium
     - ``ID`` reads 0x5254_5202.
     - the ``ID`` read after reset in every bench run, and bench ``table``,
       failing on release 1.5's RTL and top netlist as above.
   * - C3
     - An ordinary ECO route of the fix moves neighbouring wires on every
       layer, so masks that the fix does not need change.
     - high
     - The fix's nets are routed alone on Metal1 to Metal3 with every other
       net held as special wiring (plan, section Metal-only fixes).
     - ``signoff`` ``frozen``: every layer from Via3 up, the base layers,
       placement, pins and clock tree as in release 1.5.
   * - C4
     - A touched net whose old wire reaches a held layer loses those shapes
       when it is routed again. The first mapping took ``spare_c14_nor2_0``,
       whose tie net has a Via3 to Metal4, and ``frozen`` failed on Via3 and
       Metal4.
     - medium
     - The fix stops before routing when a touched net's wire leaves the
       fix's layers (FLW-1220), and the mapping takes ``spare_c14_mux2_0``,
       whose tie net stays on Metal3.
     - tests/cases/spare_fix_held_layer.tcl on release 1.5's top stops with
       FLW-1220.
   * - C5
     - A spare mapping that is wrong in one term passes every layout check.
     - high
     - The fixed top is proved against the resynthesised RTL.
     - ``signoff`` ``equiv`` (3,022 registers equal). On release 1.5's top the
       same check names the 33 registers that the change request alters.

Faults at the ports of release 1.7
----------------------------------

Three faults were found with input that the specification allows, after
release 1.6. Each row's test or check was run on the RTL before and after its
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After a lane reset the transmitter keeps its count C (1 to 3) while
       ``rx_linkN`` is low and repeats count sets 0 to 3 IDLEs apart. E is
       cleared while the link is low, so each set differs from E and is taken
       into the ingress stages, which never drain, and the link never rises.
     - high
     - A count set read while counts are not open is dropped at the FIFO
       read. Stage 3 could never trust it, so the count window is unchanged.
     - bench ``reset_lane`` (each lane with gaps of 0 to 3 IDLEs and held
       counts of 1 to 3: the link rises within 40 ``clk_core`` cycles, 13 to
       15 seen, and the lane then delivers frames and holds 16 credits); on
       the RTL before the fix the link stays low for 2,000 cycles. The gate
       monitor takes these sets as needing no ingress edge.
   * - P2
     - ``memD_ready`` low for one cycle in every 8 to 40 while committed
       frames wait: seven cycles later the output has a ready cycle with no
       word, since the five-word queue covered only the grant-to-port latency
       and the registered room, and the arbiter skipped the grant that the
       stall withheld.
     - medium
     - The output queue holds six words.
     - bench ``traffic`` (output 0 fed by every lane with 506-byte frames,
       one stall in every 40, 20, 10, 8, 5 and 3 cycles: no idle ready cycle
       in 2,000); on the RTL before the fix each isolated stall costs one.
   * - P3
     - ``rst_cfg_n`` clears ``tbl_swap`` at any point of a cycle, and
       ``tbl_live`` and ``tbl_valid`` sample it through separate paths, so
       they can settle apart (valid with the old half live). ``rst_cfg_n``
       keeps both, so frames follow the wrong half until the next swap.
     - high
     - One ``clk_core`` register takes the swap request, and both follow it
       alone.
     - scripts/reset_domains.py (``make checks-reset-domains``, in CI):
       ``tbl_swap[N]`` reaches ``tbl_live[N]`` and ``tbl_valid[N]`` on the
       RTL before the fix. Sign-off's crossing check follows a reset only to
       its synchronizers and does not judge reset domains, and a zero-delay
       simulation cannot show the race.
   * - P4
     - A table write that meets an ``rst_cfg_n`` assertion: the strobe and
       the partition's ``cfg_rst_n`` gate the table SRAM's port A enable,
       and both fall at any point of a ``clk_cfg`` cycle, so the entry being
       written can be torn. The table is state that ``rst_cfg_n`` keeps.
     - medium
     - One ``clk_cfg`` register takes the gated enable ahead of port A.
     - scripts/reset_domains.py: ``tbl_wr_en[N]`` and each partition's
       ``u_cfg_reset.released`` reach ``A_MEN`` and ``A_WEN`` on the RTL
       before the fix.

The reset-domain check follows ``rst_cfg_n`` alone. Run by hand for
``rst_core_n``, it names only crosspoint SRAM writes and AXI read-data
registers, whose contents ``rst_core_n`` does not keep as state (it empties
the crosspoints, and a read returns one value), so it has no rule for that
reset and is not in CI for it. Run for ``rx_rst_n0``, it names only
``rx_link0`` into the AXI read data. Neither run is part of CI or of ``make
signoff``.

A gate that stays open
----------------------

The bench judges the block at its ports alone (sign-off's design check refuses
a bench that reads inside the design), so a change that only keeps a clock gate
open passes it. The gate monitor reads inside the design and had checked only
that each root gate opens when its group must act.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Sign-off's mutant with ``sym_valid`` stuck at 1 in the framer's idle
       term opens the lane gate on the two rx clock edges after each rx reset
       release, when the decoder delivers no symbol, and changes no register
       or port. It survived every release. The plan's row for the lane gate
       read "the decoder's output holds anything but an idle character",
       which that mutant also meets.
     - low
     - No RTL change: the RTL closes the gate as the plan intends. The plan's
       row now says that the gate opens for a delivered symbol pair that is
       not two idle characters, a frame or count set, a FIFO entry written,
       or the reset.
     - Gate monitor (``make checks-gates``, in CI), the lane-gate closing
       check: on the RTL the lane gates pass none of the 374,544 edges on
       which they are to be closed in the 12 runs (runs/release_1_7_trials); with
       that mutant applied by hand to a copy it fails every run tried (all
       12 in the monitor alone; ``idle`` and ``reset_lane`` through
       scripts/gate_check.py, 26 edges a port in ``reset_lane``), and so it
       does with the top's surviving mutant that holds a count-set state bit
       at 1 in the same enable. Sign-off's own proof leaves the mutant a
       survivor (the pending row of the partition's mutants).


Layout faults of release 1.7
----------------------------

Two faults in release 1.7's GDS break the kit's rules while sign-off passes
them. Each row names the check that measures it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Antenna: three partition nets into the table SRAM (``B_ADDR[7]``
       and ``B_ADDR[4]`` on Metal3, ``A_DIN[2]`` on Metal4) carry more metal
       over gate area than the technology LEF's 200 once the SRAM's own wire
       and gates are counted and a driver or diode counts only from the
       metal that joins it. check_antennas sees no metal or gate inside a
       macro, and the kit's antenna deck takes a net as protected on every
       layer once any diffusion joins it.
     - high
     - A diode beside every SRAM input that no tie cell drives, beside every
       cell input that an input of the level drives, and at the top beside
       every partition input and every cell input that a partition output
       drives; each ECO route adds those that its repairs left without one
       within 50 um (flow/common/diodes.tcl). After the partition's ECO its
       GDS is measured, and each standard cell with a gate over the limit
       takes a diode beside it (flow/rtr_port/eco_antenna.tcl).
     - scripts/antenna_strict.py (``make checks-antenna``), which fails on a
       gate with a long Metal1 wire alone and with a diode joined only
       through Metal2 (tests/test_scripts_antenna.py). Run record
       antenna_66: the first run's ECO left one cell input at 202.0; the
       third run, with the ECO antenna stage, passes with no gate over the
       limit. Run record antenna_70: the top laid out again on that
       partition, with an ECO antenna stage of its own (no gate over the
       limit on its ECO's GDS), passes on its final GDS, which holds the
       four partitions and twenty SRAMs: ``ANTENNA PASS rtr_top: 0 gates,
       0 markers``. Release 1.7's own GDS was not measured here.
   * - L2
     - ``rtr_top:drc:rule/TM2.bR``: the supply ring's two 10 um TopMetal2
       sides stood 4 um apart along the whole die, against 5 um beside a
       line wider than 5 um over more than 50 um; two markers, at
       (1912.32, 16.24) and (1912.32, 1801.94). The kit's deck writes the
       rule as a separation between TopMetal2 and its own wide part and
       reports nothing for such a pair.
     - medium
     - The ring's sides stand 5 um apart (flow/rtr_top/pdn.tcl).
     - scripts/wide_space.py (``make checks-wide-space``): on the
       TopMetal2 of the top's floorplan with the sides 4 um apart it reports
       exactly the two markers above, and none with them 5 um apart
       (run record antenna_66), and none on a trial top's final GDS;
       tests/test_scripts_wide_space.py
       shows the kit's rule passing a failing pair. The top laid out again
       with the fix (run record antenna_70): ``TM2.bR PASS rtr_top: 0
       spaces`` on the final GDS that its sign-off read, whose drc passes.
