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

![Routed top with its four partitions and spare clusters, release 1.6: the fix's used spares in magenta, its rerouted wires in orange](runs/release_1_6_top.png)

## Status: release 1.6

Release 1.6 is commit a3b579e: one `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder on a clean clone, whose checkout did not change
while it ran (runs/release_1_6). It is release 1.5's routed top with a
metal-only fix of the register block, register map revision 2 of the
interface specification: `ID` reads 0x5254_5202, and a write to `ID`, `LINK`
or a ring's `RING_TAIL` is answered SLVERR and changes nothing. The design is
**not signed off**:

```
SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rtr_top (not signed off): 30 passed; open: levels; not applicable: lock, rebuilt, record
```

What is open, with its figure and cause in signoff/pending: the partition's
mutants, 25 of 30 caught against 26. None of the five survivors shows at the
ports under traffic and clocks that the specification allows (the same five
since release 1.0). The top's levels check follows the partition's verdict.

Against release 1.5 (commit c5b9e93, runs/release_1_5):

- **Metal-only fix.** Seven spares beside the register block, joined to its
  nets on Metal1 to Metal3 (eco/release_1_6/fix.tcl, 25 pin changes). No
  cell was added, removed, moved or resized; base layers, placement, pins,
  clock tree and every layer from Via3 up are as in release 1.5 (sign-off
  `frozen`, 20 nets rerouted). The fix's nets are routed alone with every
  other net held (flow/common/eco_hold_route.py), and the fixed top is
  proved against the resynthesised RTL (equivalence, 3,022 registers).
- **Same base.** Release 1.5's routed top and partition were rebuilt from
  this checkout byte for byte (their DEF and netlists), the top from release
  1.5's register block in `rtl/release_1_5/`.
- **Margins.** The fix's Metal3 wires couple to the register block's
  `clk_cfg` tree: the top's setup fell from +0.467 to +0.446 ns, and flat
  shift-mode hold at `u_regs.ar_held` from +0.028 to +0.002 ns (sign-off
  +0.178 ns). Both pass.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/); release 1.4 review S1 to S3, change request C1 to C5 |
| Reference model | 233 tests pass (tests/test_model*.py), register map revision 2 among them |
| RTL | register map revision 2 (release 1.6); the layout is release 1.5's with a metal-only fix |
| Testbench | 12 runs, all pass on RTL and both netlists at both levels, fail on release 1.5's register block; root-gate monitor (`make checks-gates`) |
| Partition | routed, ECO, GDS, spares; sign-off OPEN on mutants alone (25 of 30) |
| Top | release 1.5's routed top with release 1.6's metal-only fix; sign-off OPEN on levels alone (follows the partition) |
| Hand-off | `make handoff RUN=...` builds the views and stand-alone SDC (doc/integration.rst) |

## Targets and results

All figures are from runs/release_1_6.

| Target | Limit | Measured |
|---|---|---|
| Lane throughput (`lane_mbps`) | at least 6,399 | 6,400 (bench `workload`) |
| Setup, partition, sign-off | 0 | +0.237 ns func (slow), +17.151 ns shift |
| Hold, partition, sign-off | 0 | +0.079 ns func (fast), +0.035 ns shift (slow) |
| Setup, top, sign-off | 0 | +0.446 ns func (slow), +0.840 ns shift (slow) |
| Hold, top, sign-off | 0 | +0.108 ns func (fast), +0.088 ns shift (fast) |
| Flat timing across the hierarchy | 0 | func setup +0.446 ns (slow), func hold +0.079 ns (fast), shift setup +15.25 ns, shift hold +0.002 ns (slow) |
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
| Workload power, mW, against release 1.5 | at most +2% (12.760 / 62.251) | 12.510 / 61.030 |
| Static IR drop | 1.5% per level | partition 0.034%, top 0.228% |
| Mutants caught (sign-off) | 26 of 30 | **partition 25 of 30**; top 26 of 30 |
| Scan shift, every chain | all pass | 3 chains partition, 14 top |
| Four-state reset simulation | no unknown control output | pass at both levels |
| Root gates (`make checks-gates`) | monitor passes | passes on the release's checkout and in CI |

Releases 1.5 (commit c5b9e93), 1.4 (276c454), 1.3 (5fdd5a2), 1.2 (70c9c43), 1.1
(e3a5b1e) and 1.0 (c506813) are recorded in runs/release_1_5 to runs/release_1_0.

## Metal-only fixes

The top's base layers are those of release 1.5, and later changes reach it
through its spare cells and the lower metals alone (plan, "Metal-only fixes").
`rtl/` holds the design as it now is; the top's layout flow reads release 1.5's
register block from `rtl/release_1_5/`, so `make` rebuilds release 1.5's
routed top from this checkout, and `eco/release_1_6/` holds release 1.6's RTL
patch and fix file. The next fix follows the same steps:

1. Change `rtl/`, the specification, the model and the bench, and put the RTL
   change as a patch on the layout's sources in `eco/`; `make
   rtr_top-fix-synth` checks that the patched copy equals `rtl/` and
   synthesises it.
2. `signoff run signoff/rtr_top.toml --only equiv` of the released top
   against that netlist lists the registers whose next state differs
   (`equiv/points.txt`); trace their cones in the routed netlist.
3. Write the fix as `spare_connect CELL PIN NET` lines on the free spares
   nearest to the change (the integration guide lists them by cluster), after
   release 1.6's lines, so that one make applies both to release 1.5's
   routed top.
4. `make rtr_top-fix` (or `make rtr_top-spare-eco FIX=file HOLD="Metal1
   Metal3"` by hand) routes only the fix's nets, on Metal1 to Metal3, and
   stops if a touched net's old wire reaches a held layer. The top's sign-off
   holds the result to the released database with `[frozen]`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/release_1_5/` the register block that the top's layout was made from |
| `eco/` | metal-only fixes: each release's RTL patch and fix file |
| `tb/` | self-checking testbench of `rtr_top` |
| `model/` | Python reference model |
| `constraints/` | SDC per level and mode, and the skew schedule |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts, one folder per level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks and flow utilities (Python) |
| `tests/` | pytest suites; `tests/cases/` holds the inputs the project writes, `tests/faults/` the sign-off's planted faults |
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
