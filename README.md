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

![Routed partition](runs/rtr_port_final_52.png)

## Status

The design is **not signed off**. The partition `rtr_port` is routed to GDS on
its 930 x 1,489 um outline and has had a full `signoff` run (runs/rtr_port_final_52):
its open items are one setup path, one SRAM pin's load, two gate-level runs
from one random start and the mutant check, all listed in signoff/pending. The
top is placed on the wider die against the partition's early abstract and has
no clock tree, routing or GDS yet. Figures name their run record in runs/.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/) |
| Reference model | 194 known-answer tests pass |
| RTL | complete, not frozen |
| Testbench | 12 runs, all pass at both levels (`signoff --only lock,design,bench`) |
| Partition | routed and final; sign-off passes drc, lvs, equiv, grid, ir, clocks, crossings, coverage and hold; open: slack (one endpoint), electrical (one pin), gatesim (2 of 24), mutants |
| Top | placed on the 3,855 x 1,827 um die with the partition's early abstract |
| Top clock tree, routing, GDS, full sign-off | not done |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 | bench `workload` |
| Placed setup WNS, partition (slow, ideal clocks) | -0.42 ns or better at placement | +0.018 ns | runs/rtr_port_placement_52 |
| Placed setup WNS, top (slow) | -0.42 ns or better at placement | +0.459 ns | runs/rtr_top_placement_52 |
| Setup, partition, routed, sign-off | 0 | -1.323 ns at one endpoint (func, slow); all other modes and corners pass | runs/rtr_port_final_52 |
| Hold, partition, routed, sign-off | 0 | passes in both modes at every corner | runs/rtr_port_final_52 |
| Partition utilization | 52% | 50.92% on the final database | runs/rtr_port_final_52 (scripts/utilization.py) |
| clk_core insertion | 5.1 ns | not measured across the hierarchy (top not routed) | |
| Scheduled sinks against plan | 0.15 ns | partition alone, flow's report: all 73 sinks within 0.144 ns (slow), 0.099 (typical), 0.078 (fast); not yet measured flat by scripts/clock_report.py | runs/rtr_port_final_52 |
| Hold-buffer area | under 10% | 1.02% partition, final | runs/rtr_port_final_52 (scripts/hold_buffers.py) |
| Idle power against full load | 16% | 31.5% partition at the clock tree (earlier outline) | runs/index |
| Static IR drop | 1.5% per level | partition: signoff ir passes | runs/rtr_port_final_52 |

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
lock,design,bench` at both levels, the partition flow through global placement
with its checks, and `signoff run --early` on every level. `make signoff`
rebuilds every level from a clean checkout and runs the full sign-off and the
own scripts; it takes hours and runs outside CI.
