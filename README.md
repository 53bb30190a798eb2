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

![Routed top with its four partitions, release 1.0](runs/release_1_0_top.png)

## Status: release 1.0

Release 1.0 is commit c506813. Its figures below come from one `make signoff`
in a checkout of its own with an empty build folder, and from `signoff run
--release` on each level afterwards (runs/release_1_0; the record says how the
run was restarted once at the top's ECO stage). The design is **not signed
off**:

```
SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
--release: SIGNOFF FAIL rtr_port (mutants), SIGNOFF FAIL rtr_top (levels)
```

Every check passes at both levels except the partition's mutants (25 of 30
caught, 26 needed) and the top's levels check, which follows the partition's
verdict. None of the five surviving mutants shows at the ports under traffic
and clocks that the specification allows (signoff/pending). Of the own
targets, flat timing across the hierarchy now passes; clock skew and the skew
schedule at the slow corner, idle power and the partition's utilization are
missed, each with its figure and cause in signoff/pending.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/); review of the root gates G1 to G7 |
| Reference model | 194 known-answer tests pass |
| RTL | root clock gates added after the freeze, for the idle-power report (plan) |
| Testbench | 12 runs, all pass on RTL and both netlists at both levels; root-gate monitor (`make checks-gates`) |
| Partition | routed, ECO, GDS; sign-off OPEN on mutants alone (25 of 30) |
| Top | routed, ECO, GDS; sign-off OPEN on its levels check alone |
| Hand-off | `make handoff` builds the views (doc/integration.rst) |

## Targets and results

All figures are from runs/release_1_0 (commit c506813).

| Target | Limit | Measured |
|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 (bench `workload`) |
| Setup, partition, sign-off | 0 | +0.208 ns func (slow), +16.99 ns shift |
| Hold, partition, sign-off | 0 | +0.050 ns func, +0.093 ns shift (fast) |
| Setup, top, sign-off | 0 | +0.045 ns func (slow), +0.942 ns shift (slow) |
| Hold, top, sign-off | 0 | +0.113 ns func, +0.106 ns shift (fast) |
| Flat timing across the hierarchy | 0 | func setup +0.045 ns (slow), hold +0.017 ns (fast); shift setup and hold pass |
| clk_core insertion, top port to any sink | 5.1 ns | 4.806 ns (slow); mean 4.186 ns against a 4.6 ns budget |
| Skew, unscheduled clk_core sinks | 0.6 ns | **0.668 ns** (slow), 0.448 ns (typical), flat; partition alone 0.322 ns |
| Skew within each rx_clk domain | 0.5 ns | 0.161 ns |
| Scheduled sinks against plan | 0.15 ns | **0.269 ns** (slow), 0.149 ns (typical), flat; partition alone 0.176 ns |
| Port-register skew (sign-off) | 0.5 ns | passes at both levels; top 0.291 ns |
| Partition utilization | 52% within a point | **50.45%**; 428,186 um2 of cells in the locked outline |
| Top utilization | | 37.56% of the band |
| Hold-buffer area | under 10% | 1.28% partition, 4.63% top |
| Idle power against full load | 16% | **18.0%** partition (2.312 of 12.830 mW), **17.9%** top with partitions (11.228 of 62.630 mW) |
| Static IR drop | 1.5% per level | partition 0.031%, top 0.240% |
| Mutants caught (sign-off) | 26 of 30 | **partition 25 of 30**; top 26 of 30 |
| Scan shift, every chain | all pass | 3 chains partition, 14 top |
| Four-state reset simulation | no unknown control output | pass at both levels |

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
