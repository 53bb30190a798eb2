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

![Routed top with its four partitions and spare clusters, release 1.5](runs/release_1_5_top.png)

## Status: release 1.5

Release 1.5 is commit c5b9e93: one `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder on a clean clone (runs/release_1_5, which says
how it ran). The design is **not signed off**:

```
SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
```

What is open, with its figure and cause in signoff/pending: the partition's
mutants, 25 of 30 caught against 26. None of the five survivors shows at the
ports under traffic and clocks that the specification allows (the same five
since release 1.0). The top's levels check follows the partition's verdict.

Against release 1.4 (commit 276c454, runs/release_1_4):

- **Spare cells.** Both levels carry clusters of a scan flop, NAND2, NOR2,
  inverters, an AND-OR, a MUX2, an XOR2, a `buf_4` and their own tie cells,
  every input tied low and every output open, named `spare_cNN_...`: 24
  clusters (4,442 um2, 1.04%) in the partition and 30 (5,552 um2, 1.45%) at
  the top, every register within 270 / 320 um of one, denser over the
  ingress control, lane framer, register block and output stages (plan,
  "Spare cells"). Sign-off needed no entry for them. The top's band is two
  rows taller, so the die is 3,824.64 x 1,815.24 um. `make rtr_top-spare-eco
  FIX=...` makes a metal-only fix with them.
- **Grant loop.** The grant can reach a partition 0.243 ns after its mean
  clock arrival, so its 0.3 ns minimum input delay stays (scripts/port_budget.py).
  The partition ECO's hold repair instead keeps its cells off nets of paths
  near a setup miss: no delay cell on an `xp_gnt` input (release 1.4: 0.584
  ns on `xp_gnt[1]`), and the grant loop's setup is +0.302 ns (release 1.4:
  +0.023 ns).
- **Rebuffer chains.** The top's ECO takes out runs of rebuffer cells that the
  global-route stage's repair leaves on near-critical paths
  (flow/rtr_top/eco_chains.tcl). The first attempt of release 1.5 missed
  setup by 0.100 ns behind 44 of them; this run's top has +0.467 ns.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/); release 1.4 review S1 to S3 |
| Reference model | 194 known-answer tests pass |
| RTL | unchanged since release 1.4 |
| Testbench | 12 runs, all pass on RTL and both netlists at both levels; root-gate monitor (`make checks-gates`) |
| Partition | routed, ECO, GDS, spares; sign-off OPEN on mutants alone (25 of 30) |
| Top | routed, ECO, GDS, spares; sign-off OPEN on levels alone (follows the partition) |
| Hand-off | `make handoff RUN=...` builds the views and stand-alone SDC (doc/integration.rst) |

## Targets and results

All figures are from runs/release_1_5.

| Target | Limit | Measured |
|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 (bench `workload`) |
| Setup, partition, sign-off | 0 | +0.237 ns func (slow), +17.151 ns shift |
| Hold, partition, sign-off | 0 | +0.079 ns func (fast), +0.035 ns shift (slow) |
| Setup, top, sign-off | 0 | +0.467 ns func (slow), +0.840 ns shift (slow) |
| Hold, top, sign-off | 0 | +0.108 ns func (fast), +0.089 ns shift (fast) |
| Flat timing across the hierarchy | 0 | func setup +0.467 ns (slow), func hold +0.079 ns (fast), shift setup +15.25 ns, shift hold +0.028 ns (slow) |
| clk_core insertion, top port to any sink | 5.1 ns | 4.301 ns (slow); mean 3.873 ns against a 4.6 ns budget |
| Skew, unscheduled clk_core sinks | 0.6 ns | 0.407 ns (slow), 0.261 ns (typical), 0.196 ns (fast), flat; partition alone 0.401 ns |
| Skew within each rx_clk domain | 0.5 ns | 0.255 ns |
| Scheduled sinks against plan | 0.15 ns | 0.078 ns (slow), 0.068 ns (typical), 0.050 ns (fast), flat; partition alone 0.073 ns |
| Port-register skew (sign-off) | 0.5 ns | passes at both levels; partition 0.388 ns, top 0.096 ns |
| Clock slew (sign-off, typical) | 150 ps | partition 105.1 ps, top 112.8 ps |
| Partition utilization | 52% within a point | 52.38%; 431,388 um2 of cells, spares included |
| Partition aspect | 1.6:1 within 0.3% | 922.56 x 1,474.20 um, 1.598:1 (-0.13%) |
| Die area, partition / top | 1,359,900 to 1,392,200 / at most 7,042,200 um2 | 1,360,038 / 6,942,640 um2 |
| Top utilization | 38% (plan) | 37.37% of the band |
| Spare cells | at most 2% of standard-cell area | partition 1.04%, top 1.45% |
| Hold-buffer area | under 10% | 1.03% partition, 3.57% top |
| Idle power against full load | 16% (project target 15%) | 9.12% partition (1.141 of 12.510 mW), 10.29% top with partitions (6.282 of 61.030 mW) |
| Workload power, mW, against release 1.4 | at most +2% (12.760 / 62.332) | 12.510 / 61.030 |
| Static IR drop | 1.5% per level | partition 0.034%, top 0.228% |
| Mutants caught (sign-off) | 26 of 30 | **partition 25 of 30**; top 26 of 30 |
| Scan shift, every chain | all pass | 3 chains partition, 14 top |
| Four-state reset simulation | no unknown control output | pass at both levels |
| Root gates (`make checks-gates`) | monitor passes | passes in CI; not run again in the release (RTL and bench as in release 1.4) |

Releases 1.4 (commit 276c454), 1.3 (5fdd5a2), 1.2 (70c9c43), 1.1 (e3a5b1e) and
1.0 (c506813) are recorded in runs/release_1_4 to runs/release_1_0.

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
with its checks, the top's placement with its spare check, and `signoff run --early` on every level. `make signoff`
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
