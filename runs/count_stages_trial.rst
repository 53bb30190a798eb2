Count stages on the core gate's clock: trial of the first form
==============================================================

A partial run of commit db74b3f (count stages on the core gate's clock, the
922.56 x 1,474.20 um outline), ``make signoff SIGNOFF_FLAGS=--record`` in a
checkout of its own with an empty build folder and an empty HOME, read after
the partition's final stage; the form it tried was then replaced (plan,
"Power and clock gating").

Partition after the ECO (the flow's extraction, ``final_timing_*.rpt``):
setup +0.132 ns (slow), hold +0.100 ns (fast), no detailed-route violation,
430,512 um2 of standard cells, 52.3% (scripts/floorplan_numbers.py).

Idle power, scripts/idle_power.py on the run's final database and
parasitics, typical corner:

.. code-block:: text

   idle_rtr_port: 1.476 mW standard cells (internal 1.124, switching 0.347, leakage 0.0058), 99.8% of pins from the dump
   workload_rtr_port: 13.130 mW standard cells (internal 9.782, switching 3.333, leakage 0.0059), 99.8% of pins from the dump
   FIGURE idle_power_pct 11.24

Against release 1.3 (2.009 and 12.580 mW) idle power fell by 0.533 mW and
workload power rose by 0.550 mW, 4.4%, over the 2% that the power targets
allow. scripts/idle_breakdown.py on both (workload, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.3
     - trial
   * - core gate's own tree
     - 0.689 (23 ``buf_16``)
     - 1.439 (51 ``buf_16``)
   * - core gate's own registers
     - 0.291 (52)
     - 0.646 (120, with the 68 moved ingress registers)
   * - ingress gate's tree
     - 2.284
     - 1.957
   * - ingress gate's registers
     - 1.789
     - 1.526

The moved registers sit among the ingress path's, where the ingress tree
already ran; the tree builder reached them from the core gate with 28 more
``buf_16``, and the two trees together took 0.42 mW more in the workload.
Cause of the second form, which keeps every register on its clock of
release 1.3 and drops unchanged count sets at the FIFO read.
