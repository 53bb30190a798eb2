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

![Routed partition](runs/rtr_port_final_53.png)

## Status

The design is **not signed off**. The partition `rtr_port` is routed to GDS on
its 930 x 1,489 um outline, through a scripted ECO on the routed database, and
its full `signoff` run (runs/rtr_port_final_53) passes every check but the
mutant check, which stands in signoff/pending. The top is routed to GDS with the partitions' views and GDS merged, through the same ECO, and has had its first full `signoff` run (runs/rtr_top_final_53), whose drc did not finish; its open items (shift-mode hold and port skew, one clock buffer's fan-out, the skew schedule measured flat) stand in signoff/pending. The RTL
is frozen (see below). Figures name their run record in runs/.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/) |
| Reference model | 194 known-answer tests pass |
| RTL | frozen |
| Testbench | 12 runs, all pass at both levels; coverage 99.05% of lines and 96.96% of branches (partition) |
| Partition | routed, ECO, final; sign-off passes all but mutants (22 of 30 caught, 26 needed) |
| Top | routed, ECO, GDS; scan chains 12 and 13; sign-off open in shift mode (hold, port skew) and on one fan-out |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 | bench `workload` |
| Setup, partition, sign-off (func, slow) | 0 | +0.234 ns | runs/rtr_port_final_53 |
| Hold, partition, sign-off | 0 | +0.060 ns func, +0.014 ns shift (fast) | runs/rtr_port_final_53 |
| Partition utilization | 52% | 51.41%; 436,327 um2 of cells, 52% outline 926.96 x 1,484.07 um | runs/rtr_port_final_53 (scripts/utilization.py) |
| Setup, top, sign-off (func, slow) | 0 | passes in func at every corner | runs/rtr_top_final_53 |
| Hold, top, sign-off | 0 | func passes; shift -0.166 to -0.180 ns at 6 to 23 endpoints | runs/rtr_top_final_53 |
| Flat timing across the hierarchy | 0 | func setup -0.043 ns (2 endpoints), func hold +0.030 ns; shift hold -1.269 ns | runs/rtr_top_final_53 (scripts/flat_timing.py) |
| clk_core insertion, top port to any sink | 5.1 ns | 4.808 ns (slow), mean 4.280 ns against a 4.6 ns budget | runs/rtr_top_final_53 (scripts/clock_report.py) |
| Skew, unscheduled clk_core sinks | 0.6 ns | 4.188 ns with the divider register (clocked at the root by design), 0.825 ns without | runs/rtr_top_final_53 |
| Skew within each rx_clk domain | 0.5 ns | 0.091 ns | runs/rtr_top_final_53 |
| Scheduled sinks against plan | 0.15 ns | 0.178 ns (slow), 0.123 (typical), 0.101 (fast), flat; partition alone 0.094 ns | runs/rtr_top_final_53 |
| Top utilization | 52% | 40.05% of the band; 413,725 um2 of cells, 52% die 3,788.20 x 1,794.76 um | runs/rtr_top_final_53 (scripts/utilization.py) |
| Hold-buffer area | under 10% | 1.10% partition, 9.08% top | runs/rtr_port_final_53 (scripts/hold_buffers.py) |
| Idle power against full load | 16% | 31.5% partition at the clock tree (earlier outline) | runs/index |
| Static IR drop | 1.5% per level | partition 0.036%, top: signoff ir passes | runs/rtr_port_final_53, runs/rtr_top_final_53 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 control | partition 22 of 30 (control passes); top passes both | runs/rtr_port_final_53, runs/rtr_top_final_53 |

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
lock,design,bench,coverage` at both levels, the partition flow through global placement
with its checks, and `signoff run --early` on every level. `make signoff`
rebuilds every level from a clean checkout and runs the full sign-off and the
own scripts (flat timing across the hierarchy, clock insertion and skew
against the skew schedule, hold-buffer area, utilization, scan shift through
every chain, the four-state reset simulation and idle power); it takes hours
and runs outside CI.

The RTL is frozen: after the changes of design review M10 and M11 the runs
call for no further RTL change, and any later change needs a reason from a
report, a review or a failing test.
