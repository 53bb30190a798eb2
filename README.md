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

![Routed top with its four partitions and spare clusters, main's layout of run record antenna_70](runs/antenna_70_top.png)

## Status: release 1.7

Release 1.7 is `make signoff SIGNOFF_FLAGS=--record` of main at commit
9a56a06 through both levels, then `make handoff RUN=release_1_7`
(runs/release_1_7). It lays both levels out again from `rtl/`, which mends
three faults at the ports (design review P1 to P4), each with a test or check
that fails before its mend:

- **Lane reset.** A count set read while counts are not open is dropped at
  the receive FIFO's read, so `rx_linkN` rises 13 to 15 `clk_core` cycles
  after a lane reset whatever count sets the transmitter repeats (bench
  `reset_lane`).
- **Memory stall.** The output queue holds six words, so every ready cycle
  carries a word while frames wait, with one stall in every 3 to 40 cycles
  (bench `traffic`).
- **Table state.** A swap and a table write each pass one register of the
  sampling clock, so an `rst_cfg_n` assertion leaves them made or not made.
  Sign-off's crossing check does not judge reset domains, so
  scripts/reset_domains.py (`make checks-reset-domains`, in CI) stands in: it
  fails on release 1.6's RTL and passes on this one.

Release 1.6's metal-only fix is not part of it; its files stay in
`eco/release_1_6/` and run at commit e24d0e1. The design is **not signed
off**:

```
SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rtr_top (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, record
```

Every other sign-off check passes at both levels, DRC, LVS, slack at every
corner and mode, electrical and IR drop among them, and so does every own
script: flat timing across the hierarchy, clock insertion, skew and
schedule, hold-buffer area, utilization, scan shift through every chain, the
four-state reset simulation, idle power, spares and the reset domains of
`rst_cfg_n`.

Open, with figure and cause in signoff/pending:

- **Lane throughput.** Requirement 4 holds for every legal mix of frame
  lengths, and the bench's workload now measures three: long frames
  6,400.0 Mb/s, lengths uniform over 8 to 512 bytes 6,344.4 Mb/s, and one
  512-byte frame followed by sixteen 8-byte frames 5,051.3 Mb/s (the same on
  release 1.6's RTL). The lowest is `lane_mbps`, against the goal of 6,399. A
  frame's blocks return only after its last word is read and each short frame
  takes a whole block and credit, so short frames behind a long one hold the
  lane's other blocks until the long frame is read out. Meeting it needs more
  crosspoint capacity or frames packed within blocks, a change of the
  architecture's buffers, so it is listed as a miss.
- **Partition mutants.** 25 of 30 caught against 26, the same five
  survivors since release 1.0. One of them only keeps the lane clock gate
  open on two edges after a lane reset; sign-off's proof, which by its help
  replaces such a power-saving enable by a new draw, reports it unequal, so
  its row's reason is a `tool:` one, and the gate monitor's lane-gate closing
  check (`make checks-gates`, in CI) stands in and fails on that mutant. None
  of the other four shows at the ports under traffic and clocks that the
  specification allows. The top's levels check follows the partition's
  verdict.

| Item | State |
|---|---|
| Specification, plan, design review | written (doc/); release 1.4 review S1 to S3, change request C1 to C5, port faults P1 to P4, lane gate V1 |
| Reference model | 233 tests pass (tests/test_model*.py), register map revision 2 among them |
| RTL | register map revision 2, and the port faults P1 to P4 mended |
| Testbench | 12 runs, all pass on the RTL and on both netlists at both levels (release 1.7); `reset_lane` and `traffic` fail on release 1.6's RTL, and the bench on release 1.5's register block (sign-off fault); root-gate monitor with the lane-gate closing check (`make checks-gates`) |
| Partition | main: routed with the antenna diodes, ECO, ECO antenna stage, GDS, spares, sign-off OPEN on mutants alone (25 of 30) (runs/antenna_66, third run; signed off again in runs/antenna_70); release 1.7's carries the antenna fault (Known issues) |
| Top | main: routed with the ring sides 5 um apart and the diodes, ECO, ECO antenna stage, supplies stage, GDS, spares, sign-off OPEN on levels and goals (lane throughput) (runs/antenna_70); release 1.7's carries both faults (Known issues) |
| Hand-off | `make handoff RUN=...` builds the views and stand-alone SDC (doc/integration.rst); main's from runs/antenna_70, release 1.7's from runs/release_1_7 |

## Since release 1.7

Release 1.7's GDS breaks two of the kit's rules that sign-off passes (design
review L1 and L2; both under Known issues below). Main's flow mends both:

- **Antenna diodes** (flow/common/diodes.tcl): a diode beside every SRAM
  input that no tie cell drives, beside every cell input that a level's own
  input drives, and at the top beside every partition input and every cell
  input that a partition output drives, placed before global routing and
  added again by each ECO route that splits such a net. After each level's
  ECO its GDS is measured by `scripts/antenna_strict.py`, and each standard
  cell with a gate over the limit takes a diode beside it by a scripted ECO
  step (`make rtr_port-eco-antenna`, `make rtr_top-eco-antenna`).
- **Ring spacing**: the top's supply ring has its 10 um sides 5 um apart.

The top's flow now runs on 8 threads (it had 4).

Both levels are laid out with the mends (runs/antenna_70): the top at commit
b72bab4 on the partition of runs/antenna_66's third run, laid out at commit
20f43e7, whose flow differs from main's in comments only. On the final GDS
that sign-off reads, the top's holding the four partitions and the twenty
SRAMs:

```
ANTENNA PASS rtr_top: 0 gates, 0 markers
ANTENNA PASS rtr_port: 0 gates, 0 markers
TM2.bR PASS rtr_top: 0 spaces under 5.0 um beside a line wider than 5.0 um over more than 50.0 um
SIGNOFF OPEN rtr_port (not signed off): 27 passed; open: mutants
SIGNOFF OPEN rtr_top (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, record
```

The verdicts are release 1.7's, on the same open items; every own script
passes, and `make handoff RUN=antenna_70` builds the hand-off from this run.
It is not a release: the release bars (`--release`) were not run. Two
margins are thinner than release 1.7's, their causes not traced: the top's
flat unscheduled `clk_core` skew is 0.575 ns at the slow corner against
0.6 ns (was 0.431), and flat shift-mode hold is +0.017 ns at the fast corner
(was +0.045).

## Known issues

Faults of release 1.7's GDS and hand-off that break the kit's rules while
`signoff` passes them. Both are measured by own checks, `make checks-antenna`
and `make checks-wide-space`, which `make signoff` runs after the sign-off.
Main's layout and its hand-off (runs/antenna_70) have neither, and no miss of
either remains there.

- **`rtr_port` antenna** (release 1.7): three partition nets into the table
  SRAM, `u_table.u_sram.u_macro/B_ADDR[7]` and `B_ADDR[4]` on Metal3 and
  `A_DIN[2]` on Metal4, carry more metal over gate area than the technology
  LEF's 200 once the SRAM's own metal and gates are counted and a diode
  counts only from the metal that joins it. The same partition stands four
  times in release 1.7's top. Release 1.7's partition was not rebuilt on
  this machine, so these three were not measured here. Main's partition and
  top pass: `ANTENNA PASS rtr_port: 0 gates, 0 markers` and `ANTENNA PASS
  rtr_top: 0 gates, 0 markers`, the latter on the top's GDS with the four
  partitions and the twenty SRAMs in it (runs/antenna_70).
- **`rtr_top:drc:rule/TM2.bR`** (release 1.7): 2 markers, at
  (1912.32, 16.24) and (1912.32, 1801.94) in `rtr_top`: the ring's VDD and
  VSS TopMetal2 sides stand 4 um apart, against 5 um beside a line wider
  than 5 um over more than 50 um. `scripts/wide_space.py` gives exactly these
  two on the floorplan's TopMetal2 with the sides 4 um apart (runs/antenna_66);
  the kit's own deck reports neither. Main's top draws them 5 um apart and
  passes on its final GDS: `TM2.bR PASS rtr_top: 0 spaces` (runs/antenna_70).

## Targets and results

Figures are main's layout's (runs/antenna_70, whose partition is runs/antenna_66's third run); the root-gate row is release 1.7's.

| Target | Limit | Measured |
|---|---|---|
| Lane throughput (`lane_mbps`), lowest of three mixes | at least 6,399 | **5,051.3** (bench `workload`: long 6,400.0, uniform 8 to 512 bytes 6,344.4, one 512-byte and sixteen 8-byte frames 5,051.3) |
| Setup, partition, sign-off | 0 | +0.257 ns func (slow), +16.861 ns shift (slow) |
| Hold, partition, sign-off | 0 | +0.076 ns func (fast), +0.087 ns shift (fast) |
| Setup, top, sign-off | 0 | +0.435 ns func (slow), +1.037 ns shift (slow) |
| Hold, top, sign-off | 0 | +0.118 ns func (fast), +0.118 ns shift (fast) |
| Flat timing across the hierarchy | 0 | func setup +0.435 ns (slow), func hold +0.076 ns (fast), shift setup +15.34 ns (slow), shift hold +0.017 ns (fast) |
| clk_core insertion, top port to any sink | 5.1 ns | 4.933 ns (slow); mean 4.480 ns against a 4.6 ns budget |
| Skew, unscheduled clk_core sinks | 0.6 ns | 0.575 ns (slow), 0.390 ns (typical), 0.298 ns (fast), flat; partition alone 0.414 ns |
| Skew within each rx_clk domain | 0.5 ns | 0.152 ns (slow) |
| Scheduled sinks against plan | 0.15 ns | 0.103 ns (slow), 0.077 ns (typical), 0.048 ns (fast), flat; partition alone 0.083 ns |
| Port-register skew (sign-off) | 0.5 ns (1.2 ns for scan_clk) | passes at both levels; clk_core partition 0.398 ns, top 0.184 ns (slow); scan_clk partition 1.172 ns, top 0.358 ns (slow) |
| Clock slew (sign-off, typical) | 150 ps | partition 60.9 ps, top 89.1 ps |
| Partition utilization | 52% within a point | 52.58%; 432,999.3 um2 of cells, spares included |
| Partition aspect | 1.6:1 within 0.3% | 922.56 x 1,474.20 um, 1.598:1 (-0.13%) |
| Die area, partition / top | 1,359,900 to 1,392,200 / at most 7,042,200 um2 | 1,360,038 / 6,942,640 um2 |
| Top utilization | 38% (plan) | 40.21% of the band, 2.2 points above the plan's figure (39.80% in release 1.7, 37.37% in release 1.6; the growth was not broken down) |
| Spare cells | at most 2% of standard-cell area | partition 0.99% (322 cells, 23 clusters), top 1.26% (392 cells, 28 clusters; 29 in release 1.7); every spare free |
| Hold-buffer area | under 10% | 1.25% partition, 5.32% top |
| Idle power against full load | 16% (project target 15%) | 9.20% partition (1.165 of 12.660 mW), 10.42% top with partitions (6.457 of 61.980 mW), on the bench's `workload` run |
| Workload power, mW, against release 1.5 | at most +2% (12.760 / 62.251) | 12.660 / 61.980 |
| Static IR drop | 1.5% per level | partition 0.028%, top 0.224% |
| Mutants caught (sign-off) | 26 of 30 | **partition 25 of 30**; top 26 of 30 |
| Scan shift, every chain | all pass | 3 chains partition, 14 top |
| Four-state reset simulation | no unknown control output | pass at both levels |
| Root gates (`make checks-gates`) | monitor passes, no lane gate passes a closed edge | passes in CI; lane gates 0 of 374,544 closed edges passed over the 12 runs (runs/release_1_7) |
| Reset domains of `rst_cfg_n` (`make checks-reset-domains`) | no torn strobe | passes (595 register bits); fails on release 1.6's RTL |

Releases 1.6 (commit a3b579e), 1.5 (c5b9e93), 1.4 (276c454), 1.3 (5fdd5a2), 1.2 (70c9c43), 1.1
(e3a5b1e) and 1.0 (c506813) are recorded in runs/release_1_6 to runs/release_1_0.

## Metal-only fixes

A later change can reach a routed top through its spare cells and the lower
metals alone (plan, "Metal-only fixes"). Release 1.6 was made that way, and its
RTL patch and fix file stay in `eco/release_1_6/`; they run at commit e24d0e1,
where `make signoff` rebuilds release 1.5's routed top and applies them. The
mends of release 1.7 add registers at both levels, so its levels are laid out
again from `rtl/`. A fix of a later released top follows release 1.6's steps:

1. Change `rtl/`, the specification, the model and the bench, and put the RTL
   change as a patch on the layout's sources in `eco/`; synthesise the patched
   copy as the fixed top's `files.synth`.
2. `signoff run signoff/rtr_top.toml --only equiv` of the released top
   against that netlist lists the registers whose next state differs
   (`equiv/points.txt`); trace their cones in the routed netlist.
3. Write the fix as `spare_connect CELL PIN NET` lines on the free spares
   nearest to the change (the integration guide lists them by cluster).
4. `make rtr_top-spare-eco FIX=file HOLD="Metal1 Metal3"` routes only the
   fix's nets, on Metal1 to Metal3, and stops if a touched net's old wire
   reaches a held layer. Hold the result to the released database with a
   `[frozen]` table in the top's sign-off configuration.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | metal-only fixes: release 1.6's RTL patch and fix file, which run at commit e24d0e1 |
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
KLayout, Magic, Netgen, Python 3 with pytest and the klayout module, and the IHP SG13G2 kit in
`$PDK_ROOT`.

One item of sign-off is open for the command itself: its mutant check keeps as
a survivor a mutant of the framer's idle term that changes only the lane clock
gate's enable, which its help says its proof replaces (signoff/pending,
`rtr_port:mutants`, a `tool:` reason). The gate monitor's lane-gate closing
check (`make checks-gates`) stands in for it.

## Test command

```
make ci
```

runs the model tests and the own scripts' tests, `signoff run ... --only
lock,design,bench,mutants,coverage` at both levels, the root-gate monitor
over every bench run (`make checks-gates`), the reset-domain check of the RTL
(`make checks-reset-domains`), the partition flow through global placement
with its checks, the top's placement with its spare check, and `signoff run --early` on every level. `make signoff`
rebuilds every level from a clean checkout and runs the full sign-off and the
own scripts (flat timing across the hierarchy, clock insertion and skew
against the skew schedule, hold-buffer area, utilization, scan shift through
every chain, the four-state reset simulation, idle power and the reset domains
of `rst_cfg_n`), then the TopMetal2 wide-line space of the top
(`make checks-wide-space`) and the antenna check of both levels' GDS
(`make checks-antenna`), two kit rules that sign-off does not show; it takes
hours and runs outside CI. The tests of both checks run KLayout on small
layouts drawn in the tests, among them one that the kit's own TM2.bR passes.

The RTL was frozen after design review M10 and M11. The root clock gates
changed it since, for the reason the idle-power report gives (plan, "Power and
clock gating"), after a review of the changed plan (design review G1 to G7),
and so did the dropped count sets, for the idle breakdown of release 1.3,
after a review of their own (D1 to D12), and the mends of release 1.7, each
with a test that fails before it (P1 to P4); any further change needs such a
reason too.
