Reset test plan
===============

Each requirement on the resets, with the bench run that covers it and the
check in that run which would fail. Runs are named by their ``+test``
argument; the same twelve runs stand in the design descriptions of both
levels, the partition's with ``rtr_port`` at ``dut.u_port0``. Checks are named
by the message they fail with, or by the task of the bench that makes them.
The minimum lengths and what each reset clears are the interface
specification's (section Clocks and resets).

The runs passed in the sign-off of both levels (run records
``rtr_port_final_53`` and ``rtr_top_final_53``), on the RTL and, in
``signoff`` gatesim, on the synthesized and the final netlist from three
random starts and from all ones (24 of 24 at each level).

Checks that every run makes
---------------------------

These run whenever a reset is asserted, in every run, and are what most rows
below rely on:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - ``rx_linkN`` low within two ``clk_core`` cycles of ``rst_core_n`` and
       three of ``rx_rst_nN`` ("rx_link is high while a reset behind the lane
       is asserted"), never falling without a reset, ``rx_creditN`` cleared while the link is low and
       zero when it rises, Gray steps at most once in four cycles
     - lane transmitter model
   * - ``memN_valid`` low while ``rst_core_n`` is asserted; valid, address and
       data held while ready is low
     - memory port model
   * - Every word written to memory belongs to a frame that was sent, in
       its lane's order, with the right header, payload and check bits, at
       the ring's write pointer in an enabled ring; a frame that must arrive
       and never does fails at the end of the phase ("frame never
       delivered")
     - memory port model, ``drain``
   * - No AXI ready high while ``rst_cfg_n`` is asserted, no response without
       a request, responses held until taken
     - AXI master model
   * - ``clk_cfg_out`` stopped low while ``rst_core_n`` is asserted, rising
       only on a rising edge of ``clk_core``, no phase shorter than a
       ``clk_core`` period, restarting within four ``clk_core`` cycles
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
       and the live halves kept; traffic then drains and every lane ends with
       16 credits ("holds N credits at the end, not 16").
   * - ``rst_cfg_n``
     - ``reset_cfg``
     - Eight resets during random traffic (long frames in every fourth), with
       an AXI write of ``IRQ_ENABLE`` in flight. After each, ``CTRL`` reads 0
       ("CTRL after rst_cfg_n"), the ring registers read as reset
       ("... after rst_cfg_n alone"), ``RING_DROPS`` reads 0, ``TBL_CMD`` is
       unchanged ("TBL_CMD after rst_cfg_n alone"); every fourth time a
       256-word ring is programmed before the rings are enabled again and
       must take the frames that wait; ``rings_check`` at the end.
   * - ``rx_rst_nN``
     - ``reset_lane``
     - Twelve resets, three on each lane, during random traffic: frames not
       surely committed when the reset asserts may be lost, every other frame
       must arrive. Then, on each lane, a frame committed after the lane's
       reset waits behind a disabled ring, and ``rx_linkN`` must stay low
       until it has left ("rx_link rose while a frame committed after the
       lane reset waited") and the frame must arrive.

The ``table`` run also asserts each reset alone half way through a table
rewrite: the rewrite goes on into the shadow half, frames after the next swap
must route by the new table, and after ``rst_core_n`` ``TBL_CMD`` must show no
table valid with the live halves kept.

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
       be right, and the lane must end with 16 credits.
   * - ``rst_cfg_n``
     - ``reset_cfg``
     - At the release, a write of ``IRQ_ENABLE``, which must complete with
       OKAY ("an AXI write in the first cycle after rst_cfg_n did not
       complete"), be accepted within five ``clk_cfg`` cycles ("an AXI write
       waited ... after rst_cfg_n") and read back.
   * - ``rx_rst_nN``
     - ``reset_lane``
     - A 24-byte frame starts in the first ``rx_clk`` cycle after the
       release, ahead of the link; its outcome is open, its words are checked
       if it arrives, and the link and credit checks apply.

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
     - ``rst_core_n`` and ``rst_cfg_n`` together for 16 ``clk_core`` cycles
       (8 ``clk_cfg`` cycles), each ``rx_rst_nN`` for 16 of its own cycles,
       during traffic. After it ``TBL_CMD`` reads 0 ("TBL_CMD after every
       reset together"), ``CTRL`` and lane 0's ``frame_ok`` counter read 0
       and the ring registers read as reset; traffic then runs again.
   * - Some together
     - ``reset_mix``
     - six rounds of a random set of resets, at random times, each held
       from its minimum to 20 (``rst_core_n``) or 10 (the others) cycles more

In the first of its two all-together cases, ``reset_mix`` releases the lane
resets with ``rst_core_n`` after 16 ``clk_core`` cycles, 133 ns, shorter
than their 16 ``rx_clkN`` cycles: that case lies below the specification's
minimum, where it states no outcome, and passes.

Outside the bench, scripts/reset_xsim.py asserts every reset of a level from
an unknown four-state start and releases each after exactly its minimum in
rising edges of its own clock, counted while that clock runs; no control
output may stay unknown. It passes on the RTL and the final netlist of both
levels (run record ``rtr_top_final_53``).

From a random start state
-------------------------

Every run begins with the same power-on: the resets start released and fall
1 ns in, all together, so that their falling edge clears whatever state the
simulation started in; ``rst_core_n`` and the lane resets are released after
200 to 260 ns, ``rst_cfg_n`` after 10 more rising edges of ``clk_cfg_out``.
``signoff`` gatesim runs all twelve runs from three random starts and from
all ones on both netlists, and every check of every run must pass from each
(design review M9 and M10). The random rounds of ``reset_mix`` then reset
from the random states that traffic leaves.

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
     - ``reset_mix``
     - ``rx_rst_nN`` at each of the ``rx_clk`` cycles 0 to 3 after a frame's
       end, while its last words cross; the link and credit checks, and the
       frame arrives or is lost by the commit rule.
   * - Credit steps, ``clk_core`` out to the transmitter's synchronizer, with
       ``rx_rst_nN``
     - ``reset_lane``
     - ``rx_rst_nN`` at ``clk_core`` cycles 0 to 3 after a credit step of its
       lane, one offset on each lane (its first four resets); the Gray and
       credit checks, 16 credits at the end.
   * - The same with ``rst_core_n``
     - ``reset_core``
     - ``rst_core_n`` 0 to 3 ``clk_core`` cycles after a credit step, then at
       the next edge of ``clk_cfg_out``, so the offsets from the step spread
       further; same checks.
   * - ``clk_cfg`` phases, with ``rst_core_n``
     - ``reset_core``
     - ``rst_core_n`` at both edges of ``clk_cfg_out`` and 0 to 16 ns after;
       the configuration clock checks.
   * - ``clk_cfg`` cycle of an AXI write, with ``rst_cfg_n``
     - ``reset_cfg``
     - ``rst_cfg_n`` at each of the ``clk_core`` cycles 0 to 7 after an edge of
       ``clk_cfg_out`` while a write is in flight (a register of ``clk_cfg``
       alone, so no crossing).

Not covered yet
---------------

No run covers these:

* ``rst_core_n`` at each cycle of a lane FIFO transfer from ``rx_clk`` into
  ``clk_core``: ``reset_core`` is timed from credit steps and ``clk_cfg_out``
  edges, not from the FIFO.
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
* A reset alone from a random start: the power-on always asserts every reset
  together.
* A reset at its minimum length from a random start: the power-on holds them
  for 200 ns or more. Only scripts/reset_xsim.py, outside the bench, starts
  unknown and holds each reset for its minimum, and it asserts them all
  together.
* The RTL runs from a random start: random starts are run on the two
  netlists only.
