# Kapfenberg-RTR

Kapfenberg-RTR is the payload packet router slice of a spacecraft data-handling
chip, built in IHP SG13G2 at 120 MHz. Four 8b/10b lanes come in on the south
side. Each frame is decoded, checked by CRC-16, routed by its 8-bit logical
address through a double-buffered table and held in a crosspoint buffer, one
per source and destination. Four output ports write the frames as
SEC-DED-coded words into ring queues in external memory on the north side. An
AXI4-Lite register block on the west edge sets up tables and rings.

The block is four hardened port partitions (`rtr_port`, five SRAMs each) under
a top (`rtr_top`).

![Routed top with its four partitions](runs/rtr_top_final_54.png)

## Status

The design is **not signed off**. Both levels were laid out again to GDS after
the root clock gates that cut idle power (plan, "Power and clock gating";
design review G1 to G7) and the balanced scan_clk entry at the top, and both
had a full `signoff` run on commit 275ead7 (runs/rtr_port_final_54,
runs/rtr_top_final_54). The partition passes 26 checks, setup and hold in both
modes among them, and fails clocks (port-register skew 0.626 ns, one clock
pin's slew) and electrical (loads left by the ECO); its mutants stand open at
25 of 30. The top passes 24 checks, drc, lvs, gatesim and mutants among them,
and stays open on 0.020 ns of setup at one root gate's enable, shift-mode hold
at up to 5 endpoints (-0.127 ns), output-stage port skew, one pin 2 fF over its
load, and the constrained rows that the two-mode partition view brings; its
levels check fails with the partition. Every miss stands in signoff/pending
with its figure and cause. Figures name their run record in runs/.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/); review of the root gates G1 to G7 |
| Reference model | 194 known-answer tests pass |
| RTL | root clock gates added after the freeze, for the idle-power report (plan) |
| Testbench | 12 runs, all pass on RTL and both netlists at both levels; root-gate monitor (`make checks-gates`) |
| Partition | routed, ECO, GDS; sign-off fails clocks and electrical, mutants open (25 of 30) |
| Top | routed, ECO, GDS; sign-off passes drc (without the kit's extra decks, as at a release), lvs, gatesim, mutants; open as above |
| Hand-off | `make handoff` builds the views (doc/integration.rst) |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 | bench `workload`, runs/rtr_port_final_54 |
| Setup, partition, sign-off | 0 | +0.160 ns func (slow), +16.9 ns shift | runs/rtr_port_final_54 |
| Hold, partition, sign-off | 0 | +0.059 ns func, +0.039 ns shift (fast) | runs/rtr_port_final_54 |
| Setup, top, sign-off | 0 | -0.020 ns func (slow), 2 endpoints at one root gate's enable | runs/rtr_top_final_54 |
| Hold, top, sign-off | 0 | func passes; shift -0.127 ns (slow), -0.019 (typical), -0.041 (fast) | runs/rtr_top_final_54 |
| Flat timing across the hierarchy | 0 | func setup -0.020 ns, func hold +0.059 ns; shift hold -0.081 ns (fast, 16 endpoints; -1.269 ns before) | runs/rtr_top_final_54 (scripts/flat_timing.py) |
| clk_core insertion, top port to any sink | 5.1 ns | 4.806 ns (slow); mean 4.078 ns against a 4.6 ns budget | runs/rtr_top_final_54 (scripts/clock_report.py) |
| Skew, unscheduled clk_core sinks | 0.6 ns | 1.234 ns (slow), 0.804 ns (typical), flat; the divider reported on its own line | runs/rtr_top_final_54 |
| Skew within each rx_clk domain | 0.5 ns | 0.614 ns | runs/rtr_top_final_54 |
| Scheduled sinks against plan | 0.15 ns | 0.182 ns (slow), flat; partition alone 0.121 ns | runs/rtr_top_final_54 |
| Partition utilization | 52% within a point | 53.26%; 452,034 um2 of cells | runs/rtr_port_final_54 (scripts/utilization.py) |
| Top utilization | | 38.57% of the band; 398,451 um2 of cells | runs/rtr_top_final_54 |
| Hold-buffer area | under 10% | 1.68% partition, 4.38% top (9.08% before) | runs/rtr_port_final_54, runs/rtr_top_final_54 (scripts/hold_buffers.py) |
| Idle power against full load | 16% | 21.8% partition, 21.1% top with partitions (32.8% and 37.3% before) | runs/rtr_port_final_54, runs/rtr_top_final_54 (scripts/idle_power.py) |
| Static IR drop | 1.5% per level | partition 0.055%; top passes | runs/rtr_port_final_54, runs/rtr_top_final_54 |
| Mutants caught (sign-off) | 26 of 30 | partition 25 of 30; top passes both draws | runs/rtr_port_final_54, runs/rtr_top_final_54 |
| Scan shift, every chain | all pass | 3 chains partition, 14 top; pass | scripts/scan_shift.py |
| Four-state reset simulation | no unknown control output | pass at both levels | scripts/reset_xsim.py |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of `rtr_top` |
| `model/` | Python reference model |
| `constraints/` | SDC per level and mode, and the skew schedule |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts, one folder per level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks and flow utilities (Python) |
| `tests/` | pytest suites; `tests/cases/` holds the inputs the project writes |
| `doc/` | plan, interface specification, design review |
| `runs/` | run records with layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off; only
`SIGNOFF PASS` counts as signed off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, OpenSTA, Verilator, Icarus Verilog,
KLayout, Magic, Netgen, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Test command

```
make ci
```

runs the model tests and the own scripts' tests, `signoff run ... --only
lock,design,bench,mutants,coverage` at both levels, the root-gate monitor
over every bench run (`make checks-gates`), the partition flow through global placement
with its checks, and `signoff run --early` on every level. `make signoff`
rebuilds every level from a clean checkout and runs the full sign-off and the
own scripts (flat timing across the hierarchy, clock insertion and skew
against the skew schedule, hold-buffer area, utilization, scan shift through
every chain, the four-state reset simulation and idle power); it takes hours
and runs outside CI.

The RTL was frozen after design review M10 and M11. The root clock gates
changed it since, for the reason the idle-power report gives (plan, "Power and
clock gating"), after a review of the changed plan (design review G1 to G7);
any further change needs such a reason too.
