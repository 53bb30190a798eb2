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

![Routed top with its four partitions, release 1.4](runs/release_1_4_top.png)

## Status: release 1.4

Release 1.4 is commit 276c454. Its figures below come from one `make signoff`
in a checkout of its own with an empty build folder, run once from start to
end in 3 h 1 min, and from `make handoff` in that checkout (runs/release_1_4).
The design is **not signed off**:

```
SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
```

Every sign-off check of both levels passes but the partition's mutants, and
the top's levels check, which follows the partition's verdict. Every own
script passes. What is open, with its figure and cause in signoff/pending:

- the partition's mutants, 25 of 30 caught against 26; none of the five
  survivors shows at the ports under traffic and clocks that the
  specification allows (the same five since release 1.0).

Against release 1.3 (commit 5fdd5a2, runs/release_1_3):

- **Outline.** The partition is 922.56 x 1,474.20 um, 1.598:1 at 51.98%
  (release 1.3: 930.24 x 1,462.86 um, 1.573:1), and the top's die
  3,824.64 x 1,807.68 um with a band for its own cells at 38.27%; the CI
  floorplan check holds the aspect.
- **Idle power.** An idle breakdown of release 1.3 (scripts/idle_breakdown.py,
  plan "Power and clock gating") found a third of the partition's idle power
  in its ingress gate's tree and registers, opened by count sets. The ingress
  path now drops a count set equal to its trusted count at the FIFO read, so
  the gate stays closed in idle; one design-review round (D1 to D12) and the
  gate monitor's probes cover it. Idle power is 9.12% of the workload's at
  the partition (1.141 of 12.510 mW; release 1.3 15.97%) and 10.57% at the
  top with its partitions (6.457 of 61.110 mW; release 1.3 15.88%).
- **ECO.** Fan-out buffers that the ECO's own repair adds are sized up, since
  the ECO times them without their wire (runs/release_1_4_trial).
- **Hand-off.** `make handoff RUN=...` also writes a stand-alone SDC per level,
  mode and corner for the chip's timer, checked port by port against the
  project's SDC (0.000 ps largest difference), and fails on an integration
  guide of another run; the guide's tables are generated from the release
  (`make doc-integration`).

Margins that fell against release 1.3, all within their limits, are listed
at the end of runs/release_1_4.

Release 1.3 (commit 5fdd5a2), 1.2 (commit 70c9c43), 1.1 (commit e3a5b1e) and
1.0 (commit c506813) are recorded in runs/release_1_3, runs/release_1_2,
runs/release_1_1 and runs/release_1_0.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/); review of the root gates G1 to G7 |
| Reference model | 194 known-answer tests pass |
| RTL | root clock gates added after the freeze, for the idle-power report (plan) |
| Testbench | 12 runs, all pass on RTL and both netlists at both levels; root-gate monitor (`make checks-gates`) |
| Partition | routed, ECO, GDS; sign-off OPEN on mutants alone (25 of 30) |
| Top | routed, ECO, GDS; sign-off OPEN on levels alone |
| Hand-off | `make handoff RUN=...` builds the views and stand-alone SDC (doc/integration.rst) |

## Targets and results

All figures are from runs/release_1_4 (commit 276c454).

| Target | Limit | Measured |
|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 (bench `workload`) |
| Setup, partition, sign-off | 0 | +0.023 ns func (slow), +16.805 ns shift |
| Hold, partition, sign-off | 0 | +0.079 ns func (fast), +0.079 ns shift (fast) |
| Setup, top, sign-off | 0 | +0.282 ns func (slow), +0.866 ns shift (slow) |
| Hold, top, sign-off | 0 | +0.129 ns func (fast), +0.120 ns shift (fast) |
| Flat timing across the hierarchy | 0 | func setup +0.277 ns (slow), func hold +0.079 ns (fast), shift setup +15.28 ns, shift hold +0.070 ns (slow) |
| clk_core insertion, top port to any sink | 5.1 ns | 4.641 ns (slow); mean 4.161 ns against a 4.6 ns budget |
| Skew, unscheduled clk_core sinks | 0.6 ns | 0.518 ns (slow), 0.348 ns (typical), 0.259 ns (fast), flat; partition alone 0.472 ns |
| Skew within each rx_clk domain | 0.5 ns | 0.238 ns |
| Scheduled sinks against plan | 0.15 ns | 0.130 ns (slow), 0.090 ns (typical), 0.063 ns (fast), flat; partition alone 0.085 ns |
| Port-register skew (sign-off) | 0.5 ns | passes at both levels; partition 0.405 ns, top 0.125 ns |
| Clock slew (sign-off, typical) | 150 ps | partition 93.6 ps, top 130.7 ps |
| Partition utilization | 52% within a point | 51.98%; 428,080 um2 of cells |
| Partition aspect | 1.6:1 within 0.3% | 922.56 x 1,474.20 um, 1.598:1 (-0.13%) |
| Die area, partition / top | 1,359,900 to 1,392,200 / at most 7,042,200 um2 | 1,360,038 / 6,913,725 um2 |
| Top utilization | | 38.27% of the band |
| Hold-buffer area | under 10% | 1.24% partition, 4.44% top |
| Idle power against full load | 16% (project target 15%) | 9.12% partition (1.141 of 12.510 mW), 10.57% top with partitions (6.457 of 61.110 mW) |
| Idle power, mW, against release 1.3 | below 2.009 / 9.737 | 1.141 / 6.457 (partition / top with partitions) |
| Workload power, mW, against release 1.3 | at most +2% (12.832 / 62.546) | 12.510 / 61.110 |
| Static IR drop | 1.5% per level | partition 0.034%, top 0.227% |
| Mutants caught (sign-off) | 26 of 30 | **partition 25 of 30**; top 26 of 30 (27 in the `--release` run; runs/release_1_4) |
| Scan shift, every chain | all pass | 3 chains partition, 14 top |
| Four-state reset simulation | no unknown control output | pass at both levels |
| Root gates (`make checks-gates`) | monitor passes | pass; idle: ingress gate closed, core gate open 4.17% |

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
clock gating"), after a review of the changed plan (design review G1 to G7),
and so did the dropped count sets, for the idle breakdown of release 1.3,
after a review of their own (D1 to D12); any further change needs such a
reason too.
