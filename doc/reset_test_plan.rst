Reset test plan
===============

Each requirement on the resets, with the bench run that covers it and the
check in that run which would fail. Runs are named by their ``+test``
argument; the same twelve runs stand in the design descriptions of both
levels, the partition's with ``rtr_port`` at ``dut.u_port0``. Checks are named
by the message they fail with, or by the task of the bench that makes them.
The minimum lengths and what each reset clears are the interface
specification's (section Clocks and resets).

Where the checks run
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Checks
     - RTL
     - Netlists
   * - The bench: its top and its lane, memory port and AXI models, in every
       run
     - ``signoff`` bench at both levels, in CI and at sign-off; the gate
       check runs the same runs again
     - ``signoff`` gatesim, on the synthesized and the final netlist, from
       three random starts and from all ones: at the partition's sign-off
       the partition's netlists in place of ``rtr_port`` inside the top's
       RTL, at the top's the top's own netlists with the partitions as
       their RTL
   * - The gate monitor (tb/gate_monitor.sv), through scripts/gate_check.py
       (``make checks-gates``, also in ``make ci``)
     - every run of the top's design description, in Verilator, from its
       zero start
     - none: the monitor reaches into the design by hierarchical names,
       which only the RTL keeps
   * - scripts/reset_xsim.py (``make checks-reset``, in ``make signoff``)
     - both levels, four-state, in Icarus
     - the final netlist of both levels; not the synthesized netlist

The twelve runs passed in the sign-off of both levels (run records
``rtr_port_final_53`` and ``rtr_top_final_53``), on the RTL and, in
``signoff`` gatesim, on the synthesized and the final netlist from three
random starts and from all ones (24 of 24 at each level), and
``rtr_top_final_53`` gives scripts/reset_xsim.py a pass at both levels.
Those records are of the RTL before the root clock gates and of the bench
before the checks of outputs in reset, the link's rise bound, the scan phase
of ``reset_mix`` and the gate monitor; no run record holds the present RTL
and bench yet.

Checks that every run makes
---------------------------

These run whenever a reset is asserted, in every run (the power-on of each
run included), and are what most rows below rely on. The scan phase of
``reset_mix`` turns some of them off (section Resets in scan mode).

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Check
     - Where
   * - Outputs in reset, sampled at every falling edge of ``clk_core``, from
       a reset's assertion through the first clock edge after its release
       (an edge at the instant of the release is not counted):
       ``rx_linkN`` low under ``rst_core_n`` or ``rx_rst_nN`` ("rx_linkN is
       high in reset or in the first cycle after it"); ``rx_creditN`` zero
       under ``rst_core_n``, and under ``rx_rst_nN`` from one ``clk_core``
       edge after it asserts ("rx_creditN is ... in reset or in the first
       cycle after it"); ``memN_valid`` low under ``rst_core_n`` ("memN_valid
       is high in rst_core_n or in the first cycle after it");
       ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid`` and ``irq`` low under ``rst_cfg_n``, through the first
       rising edge of ``clk_cfg_out`` after the release ("AXI ready, valid or
       irq (...) high in rst_cfg_n or in the first clk_cfg cycle after it").
       Edges are counted on ``clk_core``, and on ``clk_cfg_out`` for
       ``rst_cfg_n``. At the power-on each domain is judged from its first
       clock edge in reset, since from a random start a synchronizer that
       already reads low sees no reset edge.
     - bench top, outputs in reset
   * - ``rx_linkN`` low within two ``clk_core`` cycles of ``rst_core_n`` and
       three of ``rx_rst_nN`` ("rx_link is high while a reset behind the lane
       is asserted"), never falling without a reset ("rx_link fell with no
       reset asserted"), ``rx_creditN`` cleared while the link is low, zero
       when it rises (except in ``delayed``), Gray steps at most once in
       four cycles
     - lane transmitter model
   * - ``rx_linkN`` rises no earlier than 13 ``clk_core`` edges after the
       later release of ``rst_core_n`` and ``rx_rst_nN`` ("rx_link rose N
       clk_core edges after the reset's release, before 13"). The bound is
       the design's own: the lane reset's synchronizer, the flush
       synchronizer, the 8 settle cycles and the link register. The
       specification fixes only the 8 cycles.
     - lane transmitter model, link rise after a reset
   * - ``memN_valid`` low from the second falling edge of ``clk_core`` in
       ``rst_core_n``; valid, address and data held while ready is low
     - memory port model
   * - Every word written to memory belongs to a frame that was sent, in
       its lane's order, with the right header, payload and check bits, at
       the ring's write pointer in an enabled ring; a frame that must arrive
       and never does fails at the end of the phase ("frame never
       delivered")
     - memory port model, ``drain``
   * - No AXI ready high from the second falling edge of ``clk_cfg_out`` in
       ``rst_cfg_n`` ("AXI: a ready is high while rst_cfg_n is asserted"), no
       response without a request, responses held until taken
     - AXI master model
   * - ``clk_cfg_out`` stopped low while ``rst_core_n`` is asserted, rising
       only on a rising edge of ``clk_core`` (of ``scan_clk`` in scan mode),
       no phase shorter than a ``clk_core`` period, restarting within four
       ``clk_core`` cycles
     - bench top, configuration clock checks

Each reset alone in mid-traffic
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Run
     - What the run does and checks
   * - ``rst_core_n``
     - ``reset_core``
     - Eight resets, each after three random frames per lane have run for
       0.8 to 2.5 us. An AXI read of ``ID`` waits across the reset and must
       return the ID ("a read of ID across rst_core_n returned"). After it the
       ring registers read as kept with the tail at the head and the enable
       clear ("... after rst_core_n alone"), ``TBL_CMD`` shows no table valid
       and the live halves kept ("TBL_CMD after rst_core_n alone"); traffic
       then drains and every lane ends with 16 credits ("holds N credits at
       the end, not 16").
   * - ``rst_cfg_n``
     - ``reset_cfg``
     - Eight resets during random traffic (long frames in every fourth), with
       an AXI write of ``IRQ_ENABLE`` in flight. After each, ``CTRL`` reads 0
       ("CTRL after rst_cfg_n"), the ring registers read as reset
       ("... after rst_cfg_n alone"), ``RING_DROPS`` reads 0, ``TBL_CMD`` is
       unchanged ("TBL_CMD after rst_cfg_n alone"); every fourth time a
       256-word ring is programmed before the rings are enabled again and
       must take the frames that wait ("ring N was full and takes no word
       ..."); ``rings_check`` at the end.
   * - ``rx_rst_nN``
     - ``reset_lane``
     - Twelve resets, three on each lane, during random traffic: frames not
       surely committed when the reset asserts may be lost, every other frame
       must arrive. Then, on each lane, a frame committed after the lane's
       reset waits behind a disabled ring, and ``rx_linkN`` must stay low
       until it has left ("rx_link rose while a frame committed after the
       lane reset waited") and the frame must arrive ("... sent with the link
       low after the lane reset, was not delivered").

The ``table`` run also asserts ``rst_cfg_n``, ``rx_rst_n1`` and
``rst_core_n``, each alone, half way through a table rewrite: the rewrite
goes on into the shadow half, and frames after the next swap must route by
the new table. After ``rst_core_n`` ``TBL_CMD`` must show no table valid with
the live halves kept ("TBL_CMD after rst_core_n alone"), the ring registers
read as kept, and frames sent before the swap find no route
("rst_core_n during a rewrite" counters). Last, both resets together half way
through a rewrite must leave ``TBL_CMD`` at 0 ("TBL_CMD after both resets").

An access in the first cycle after each reset
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Run
     - What the run does and checks
   * - ``rst_core_n``
     - ``reset_core``
     - At the release, the AXI master drives a write of ``IRQ_ENABLE`` at once,
       and a 40-byte frame goes to the front of the lane's queue, which its
       transmitter starts at once, ahead of the link. The write must complete with OKAY
       ("an AXI write in the first cycle after rst_core_n did not complete")
       and read back ("IRQ_ENABLE written in the first cycle after
       rst_core_n"). The frame's outcome is open, but any word it leaves must
       be right, ``memN_valid`` and ``rx_linkN`` must stay low through the
       first ``clk_core`` edge after the release (outputs in reset), and the
       lane must end with 16 credits.
   * - ``rst_cfg_n``
     - ``reset_cfg``
     - At the release, a write of ``IRQ_ENABLE``, which must complete with
       OKAY ("an AXI write in the first cycle after rst_cfg_n did not
       complete"), be accepted within five ``clk_cfg`` cycles ("an AXI write
       waited ... after rst_cfg_n") and read back. ``axi_awready`` and
       ``axi_wready`` must stay low through the first rising edge of
       ``clk_cfg_out`` after the release (outputs in reset).
   * - ``rx_rst_nN``
     - ``reset_lane``
     - A 24-byte frame starts in the first ``rx_clk`` cycle after the
       release, ahead of the link; its outcome is open, its words are checked
       if it arrives, ``rx_linkN`` must stay low through the first
       ``clk_core`` edge after the release and rise no earlier than 13
       ``clk_core`` edges after it, and the link and credit checks apply.

Each reset at its minimum length, alone and together
-----------------------------------------------------

The bench holds a reset for a number of cycles times the period, from
wherever in the cycle it asserts, so it spans that many rising edges of its
clock.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Case
     - Run
     - Length and checks
   * - ``rst_core_n`` alone
     - ``reset_core``
     - 16 ``clk_core`` cycles in the first four of its eight resets (20 to
       23 in the others), with the checks above
   * - ``rst_cfg_n`` alone
     - ``reset_cfg``
     - 8 ``clk_cfg`` cycles in all eight resets
   * - ``rx_rst_nN`` alone
     - ``reset_lane``
     - 16 ``rx_clkN`` cycles in every reset
   * - All together
     - ``reset_mix``
     - ``rst_core_n`` and ``rst_cfg_n`` asserted and released together after
       16 ``clk_core`` cycles, each ``rx_rst_nN`` for 16 of its own cycles,
       during traffic. After it ``TBL_CMD`` reads 0 ("TBL_CMD after every
       reset together"), ``CTRL`` and lane 0's ``frame_ok`` counter read 0
       and the ring registers read as reset; traffic then runs again.
   * - Some together
     - ``reset_mix``
     - six rounds of a random set of resets, at random times, each held
       from its minimum to 20 (``rst_core_n``) or 10 (the others) cycles more

Two kinds of case lie below a stated minimum. The specification gives no
outcome there, and the bench holds them to the same checks:

* In the first of its two all-together cases, ``reset_mix`` releases the
  lane resets with ``rst_core_n`` after 16 ``clk_core`` cycles, 133 ns,
  shorter than their 16 ``rx_clkN`` cycles.
* Wherever the bench asserts ``rst_cfg_n`` with ``rst_core_n`` after the
  power-on (the all-together cases, the random rounds, the ``table`` run's
  last rewrite) it releases the two together. The divider stops ``clk_cfg``
  low within three ``clk_core`` edges of ``rst_core_n``'s assertion and
  restarts it only after the release, so ``rst_cfg_n`` spans at most one
  rising edge of a running ``clk_cfg``, not the 8 that the integration guide
  asks for (section Resets).

Outside the bench, scripts/reset_xsim.py asserts every reset of a level
together, before the first clock edge, from an unknown four-state start, and
releases each after exactly its minimum in rising edges of its own clock,
counted while that clock runs (at the top ``rst_cfg_n`` counts
``clk_cfg_out``, which runs only once ``rst_core_n`` is released). From the
last release on, for 256 ``clk_core`` cycles, no control output may be
unknown ("unknown after reset"): ``xp_req``, ``xp_last``, ``xp_valid``,
``rx_credit``, ``rx_link`` and ``stat_event`` of the partition;
``memN_valid``, ``rx_linkN``, ``rx_creditN``, the AXI ready and valid
outputs, ``irq`` and ``clk_cfg_out`` of the top. It reads no output during
the reset and compares none with its reset value.

From a random start state
-------------------------

Every run begins with the same power-on: the resets start released and fall
1 ns in, all together, so that their falling edge clears whatever state the
simulation started in; ``rst_core_n`` and the lane resets are released after
200 to 260 ns, ``rst_cfg_n`` after 10 more rising edges of ``clk_cfg_out``.
``signoff`` gatesim runs all twelve runs from three random starts and from
all ones on both netlists, and every check of every run must pass from each
(design review M9 and M10); the outputs in reset are judged from each
domain's first clock edge in the power-on reset. The random rounds of
``reset_mix`` then reset from the random states that traffic leaves.

In each cycle of a transfer between clocks
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Transfer and reset
     - Run
     - Timing and checks
   * - Table swap, ``clk_cfg`` into ``clk_core``, with ``rst_cfg_n``
     - ``reset_mix``
     - ``rst_cfg_n`` at each of the ``clk_core`` cycles 0 to 3 after the
       swap's write data is accepted. The bench reads back which halves are live
       and the traffic after must route by them.
   * - The same with ``rst_core_n``
     - ``reset_mix``
     - ``rst_core_n`` at the same four offsets, with the same checks.
   * - Lane FIFO words and write pointer, ``rx_clk`` into ``clk_core``, with
       ``rx_rst_nN``
     - ``reset_mix``, ``reset_lane``
     - ``rx_rst_nN`` at each of the ``rx_clk`` cycles 0 to 3 after a frame's
       end, while its last words cross, one lane to each offset: in
       ``reset_mix`` after a 64-byte frame alone, in ``reset_lane`` (its
       fifth to eighth resets) during random traffic and 0 to 9 ns later in
       the cycle. The link and credit checks, and the frame arrives or is
       lost by the commit rule.
   * - Credit steps, ``clk_core`` out to the transmitter's synchronizer, with
       ``rx_rst_nN``
     - ``reset_lane``
     - ``rx_rst_nN`` at ``clk_core`` cycles 0 to 3 after a credit step of its
       lane, one offset on each lane (its first four resets), 0 to 9 ns into
       the cycle; the Gray and credit checks, 16 credits at the end.
   * - The same with ``rst_core_n``
     - ``reset_core``
     - ``rst_core_n`` 0 to 3 ``clk_core`` edges after a credit step, then at
       the next edge of ``clk_cfg_out`` and 1 to 17 ns after it; the eight
       resets land between the step and about seven cycles after it, spread
       by the phase of ``clk_cfg_out`` rather than one to each cycle. Same
       checks.
   * - ``clk_cfg`` phases, with ``rst_core_n``
     - ``reset_core``
     - ``rst_core_n`` at eight offsets of 1 to 17 ns after an edge of
       ``clk_cfg_out``, four after rising and four after falling edges; the
       configuration clock checks.
   * - ``clk_cfg`` cycle of an AXI write, with ``rst_cfg_n``
     - ``reset_cfg``
     - ``rst_cfg_n`` at each of the ``clk_core`` cycles 0 to 7 after a rising
       edge of ``clk_cfg_out`` while a write is in flight (a register of
       ``clk_cfg`` alone, so no crossing).

Resets in scan mode
-------------------

``reset_mix`` starts with a scan phase. The functional clocks stop low,
``scan_mode`` rises and ``scan_clk`` runs at 40 ns; ``rst_core_n``,
``rst_cfg_n``, ``rx_rst_n2`` and ``rx_rst_n3`` are asserted, which every
reset synchronizer must pass by in scan mode, and each lane sends a frame
whose SOF is lost.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Check
   * - Every partition's ``clk_core`` and lane logic stays out of reset:
       each lane's credits come back through a count set
     - "scan mode: lane N holds N credits after N scan_clk cycles, not 16",
       within 400 ``scan_clk`` cycles
   * - ``rx_linkN`` stays high with ``rst_core_n`` asserted, and on lanes 2
       and 3 with their rx resets asserted as well
     - "scan mode: rx_linkN fell" ("... with its rx reset bypassed" on lanes
       2 and 3)
   * - ``clk_cfg_out`` runs on ``scan_clk`` once ``rst_core_n`` is released
       (the divider takes the raw reset as data, so it stops while the reset
       is asserted, in scan mode too)
     - "scan mode: clk_cfg_out rose N times in 16 scan_clk cycles after
       rst_core_n", at least 5

The outputs in reset, the link's rise bound, the lane model's reset check of
``rx_link`` and the AXI master's ready check are off in the phase; the
memory port model, on the stopped ``clk_core``, checks nothing. On the RTL
the gate monitor also holds the SRAM enables low in scan mode.

Root clock gates in reset
-------------------------

In every run of the gate check the monitor requires each root gate to pass every edge of
its root clock while its group must act ("NAME: closed on an edge where its
group must act (demand BITS)"). Resets are among the demands: a partition's
``u_core_gate`` while its core or lane core reset is on or the lane is being
flushed, its ``u_lane_gate`` while the lane's rx-side reset is on, and each
output's ``g_dest[D].u_dest_gate`` while the top's core reset is on.
``u_event_gate`` has no reset demand, and the leaf gates of the register file
and the ring queues, which open in reset since design review M10, are not
probed. These checks run on the RTL only.

Not covered yet
---------------

No run covers these:

* ``rst_core_n`` at each cycle of a lane FIFO transfer from ``rx_clk`` into
  ``clk_core``: ``reset_core`` is timed from credit steps and ``clk_cfg_out``
  edges, not from the FIFO.
* ``rst_core_n`` at each cycle after a credit step in turn: ``reset_core``'s
  offsets from the step are spread by the phase of ``clk_cfg_out``.
* ``rx_rst_nN`` or ``rst_core_n`` at each cycle of the FIFO read pointer's
  return from ``clk_core`` into ``rx_clk``.
* ``rx_rst_nN`` at each cycle of the out-of-frame code-error toggle's crossing
  into ``clk_core``.
* Any reset at each cycle of an event crossing from ``clk_core`` into
  ``clk_cfg``: the frame outcome pulses into the counters, the interrupt
  status bits, ``RING_TAIL``.
* ``rst_cfg_n`` at each cycle of a ring register write crossing into
  ``clk_core``, and in the two ``clk_core`` cycles before the ring logic sees
  it, with words in flight.
* Two resets together, each at its minimum length (``rst_core_n`` with a
  lane reset, ``rst_cfg_n`` with a lane reset, ``rst_core_n`` with
  ``rst_cfg_n`` but no lane reset): only ``reset_mix``'s random rounds, at
  random lengths from the minimum up.
* ``rst_cfg_n`` at its minimum of 8 running ``clk_cfg`` cycles together
  with ``rst_core_n``: the power-on holds it for 10 rising edges of
  ``clk_cfg_out`` after ``rst_core_n``'s release, and later the bench
  releases the two together. Only scripts/reset_xsim.py holds it for exactly
  8, and judges only that the outputs become known.
* A reset alone from a random start: the power-on always asserts every reset
  together.
* A reset at its minimum length from a random start: the power-on holds them
  for 200 ns or more. Only scripts/reset_xsim.py, outside the bench, starts
  unknown and holds each reset for its minimum, and it asserts them all
  together.
* The RTL runs from a random start: random starts are run on the two
  netlists only, and the gate monitor, on the RTL alone, never starts from
  one.
* The partition's own control outputs (``xp_req``, ``xp_last``,
  ``xp_valid``, ``stat_event``) in reset and in the first cycle after it:
  the bench sees only the top's ports, and scripts/reset_xsim.py judges them
  only after the last release, and only for being known.
* ``rst_cfg_n`` bypassed in scan mode, at either level: the scan phase
  asserts it, but none of its checks reads a register, the AXI port or a
  ring. The same holds for the top's own reset synchronizers: the phase
  judges the partitions' credits and links and ``clk_cfg_out`` only.
* The bypass of the rx-side synchronizer that ``rx_rst_nN`` alone drives,
  in partitions 0 and 1: the scan phase asserts only lanes 2 and 3's rx
  resets (``rst_core_n`` reaches the other lane synchronizers of every
  partition).
* The root gates of a netlist in reset: the gate monitor runs on the RTL
  only.
