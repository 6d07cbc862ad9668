# Hematite-ACQ

Hematite-ACQ is the burst-TDMA downlink acquisition engine of a low-orbit
satellite IoT terminal chip. It captures four 100 ksps channels of 12-bit I/Q
into ping-pong SRAM buffers, searches each full buffer over a grid of Doppler
frequency and rate hypotheses in parallel lanes, writes the best timing and
metric of every hypothesis to a grid-metric memory, and tracks the grid peak
per beam and slot to predict the next burst. It is one flat block,
`hematite_acq`, in IHP SG13G2 at 115 MHz with 13 SRAM macros.

<img src="doc/layout.png" width="480" alt="Routed base layout">

The picture is the routed base layout at the fixed outline: the buffer bank
in the west with its two channels, the grid-metric row on the north edge, the
tracker memory on the south edge, the lanes in stripes in the east region and
the register block, writer and sequencer in the north-west.

## Release 1.1

This is release 1.1 of the block. Two databases are delivered, and both are
signed off:

- the base, with the prediction port on the east edge at 3.5 ns budgets,
- revision B, the same block with the prediction port on the north edge at
  4.35 ns budgets, made as an ECO on the routed base. It is delivered
  pending the demodulator owner's approval of revision B of the top
  floorplan.

Every step reads one cell library, the kit's own Liberty in `libs.ref`
(standard cells revision 0.1.4, with the SRAM views beside them), from
synthesis through the layout flow and the hand-off views to the sign-off.
`make signoff` on a clean clone of commit 224d290 rebuilt both databases
from the committed files and the sign-off command gave SIGNOFF PASS for
`hematite_acq` and for `hematite_acq_eco`, with every project script passing
(run L1, `runs/one_library.rst`).

The release commit is a89aea9. `make release` on it passed the sign-off's
release bars on both configurations (run RL2, `runs/release.rst`), with the
databases of L1, since no stage input changed between the two commits.
Later commits change only the documents.

Release 1.0 (commit 378ff52, runs F3 and RL1) is the previous release.
`make finish eco` on a clean clone of 378ff52 still gives both databases
with the same DEF as release 1.1 (run B10). Release 1.1 changes no RTL, layout script or
constraint of the flow, and both databases are bit for bit those of release
1.0. What changed:

- The sign-off reads the kit's cell and SRAM Liberty for every corner,
  where release 1.0 took the layout platform's copy (cell revision 0.1.3).
  The newer library is slower, so setup fell from +0.666 ns to +0.368 ns on
  the base and from +0.264 ns to +0.123 ns on revision B, and hold from
  +0.109 ns to +0.092 ns. Power rose from 71.8 mW to 72.8 mW.
- The hand-off views are written on the sign-off's parasitics of each corner,
  and the hand-off carries the sign-off's SPEF and timing reports, so the
  views and the signed figures agree.
- The shift-mode reset exception is split into clear pins and data pins,
  each with its own reason. The specification lists every exception with its
  endpoint count, and `make exception-endpoints` lists the endpoints.

## Targets and results

Figures come from run L1 (commit 224d290). Port slack comes from the
project's port-path session on the sign-off's parasitics and library, at the
slow corner. The clock rows come from the project's clock report on the layout
flow's parasitics, and the rest from the sign-off command unless the row
says otherwise. `runs/index.rst` lists every run.

| Target | Specification | Base | Revision B |
|---|---|---|---|
| Setup, every mode and corner | no violation | +0.368 ns (func, slow); shift +4.666 ns | +0.123 ns (func, slow, `pred_ready` at 4.35 ns); shift +4.666 ns |
| Hold, every mode and corner | no violation | +0.092 ns (fast) | +0.092 ns (fast) |
| Sample stream input delay | 10.0 ns | +12.685 ns | +12.685 ns |
| AXI4-Lite input and output delay | 7.8 ns | +2.335 ns in, +7.255 ns out | +2.335 ns in, +7.255 ns out |
| Prediction port input and output delay | 3.5 ns (base), 4.35 ns (revision B) | +0.952 ns in, +3.847 ns out | +0.125 ns in, +2.972 ns out |
| Clock insertion | 3.0 ns or less | 1.721 ns latest arrival (axi_clk, slow), clock report | unchanged tree, same figure |
| Clock skew per domain | 0.6 ns or less | 0.230 ns core_clk, 0.164 ns smp_clk, 0.095 ns axi_clk (slow), clock report | unchanged tree, same figure |
| core_clk and axi_clk mean insertion | within 0.15 ns | 0.084 / 0.004 / 0.055 ns (slow / typ / fast), clock report | unchanged tree, same figure |
| Static IR drop per rail | 3% or less (2% in the block) | 0.11% VDD, 0.10% VSS at 72.8 mW | 0.11% VDD, 0.10% VSS at 72.8 mW |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | same |
| Outline, fixed at RTL freeze | 1.6:1, die_area_um2 4,781,000 to 4,782,500 | die 2,756.16 x 1,735.02 um, 4,781,993 um2 | same outline |
| Utilization | 56% on the routed design | 55.87%, routed-area script | 55.87% |
| Throughput, 196,608 / (grid_cycles x lanes) | at least 0.99 | 0.99954 (65,566 cycles, 3 lanes) | same netlist |
| Placed standard cells | about 31,000 (plan) | 48,766 with LANES = 3 | 48,766 |
| DRC and LVS | no marker | 0 markers (main and extra rules), LVS pass | 0 markers, LVS pass |
| Coverage, lines and branches | 90% | 99.79%, 99.49% | same RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | same RTL |
| Scan chains | 8, one clock domain each | 6 x 1,430 core_clk, 816 axi_clk, 823 smp_clk | same chains |
| ECO: cells added or moved | 3% of 48,766 (1,462) | | 0 added, 66 moved (0.14%) |
| ECO: clock tree, SRAMs, other pins | unchanged | | unchanged (1,723 buffers, 19 gates, 1,745 nets, 13 SRAMs, 172 other pins) |
| ECO: equivalence with the base | proved | | equivalent, 54,672 compare points |

The size came out above the plan: one lane synthesizes to about 8,700 cells,
against 4,300 planned, because its correlation span is a 1,848-flop delay
line and the kit has no full-adder cell. LANES was set to 3, the accepted
value nearest 31,000 placed cells (`runs/first_synthesis.rst`).

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`).
- Reference model and generated test cases (`model/`, `tests/cases/`).
- RTL of every unit at full size, with 13 SRAM macros (`rtl/`), frozen at
  commit 6faad83.
- Self-checking testbench with nine runs; coverage and mutants in CI.
- Constraints for the func and shift modes (`constraints/`).
- Synthesis, floorplan at the fixed outline, power grid, scan, placement,
  clock trees, routing, GDS and the hand-off views from make.
- Revision B as a script on the routed base (`eco/`), with its own sign-off
  configuration, the project's disturbance and clock-tree measurement and
  the equivalence proof against the base.
- Whole sign-off of both databases on the kit's own library: SIGNOFF PASS
  (run L1).
- Release bars of both databases: SIGNOFF PASS with `--release` (run RL2,
  commit a89aea9). Release 1.0 passed them in run RL1 on commit 378ff52.
- Timing exceptions listed with their reasons and endpoint counts in the
  specification, Sign-off.

Open:

- Mutant survivors 1, 9, 11 and 26 have no test, because no port can see
  them (`runs/mutants.rst`).
- The placed size is 48,766 cells against the plan's "about 31,000"; no
  LANES value reaches it without cutting function.

Not run or not judged by any run:

- The density rules, because no metal or active fill is drawn. The release
  run checked the kit's main DRC rules only; the extra rules passed in L1.
- The drop of the chip grid above the block (the sign-off holds the supply
  pins ideal), and glitch power.
- 353 of 34,166 compare points of the sign-off's rtl check rest on 20,000
  random cycles rather than a proof (the lanes' squarer and adder registers).
- The inside of the SRAM macros, which the kit gives as abstracts.
- The shift mode was timed but not searched for crossings.
- The view writer leaves out path exceptions with `-to`, which can only make
  the hand-off views tighter; which arcs that touches was not checked.

## Building and testing

The test command is `make check`; CI runs it through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutants checks, then
synthesis and placement, both equivalence proofs, the early sign-off on the
placed DEF and the floorplan check with its bad cases, and ends with a
`N passed, N failed` line. It took 463 s on a clean clone of c004951. The
revision B checks need the routed base, so they run in `make signoff`.

| Target | What it does |
|---|---|
| `make signoff` | on a clean work tree, rebuilds the base and revision B, runs the whole sign-off of both side by side and the project's scripts for both (clock report, clock offset, port paths, exception endpoints, scan shift, floorplan, routed area, reset state, the revision B measurement and equivalence); about 70 minutes |
| `make release` | the sign-off's release bars on both databases |
| `make eco` | revision B from the base's final database |
| `make handoff` | one folder per database with GDS, LEF, netlist, SDC, pin order, and per corner the sign-off's SPEF, a Liberty view written on it, and the sign-off's timing and IR reports |
| `make exception-endpoints` | every endpoint behind the reset and crossing exceptions of both modes, by pin and register group |
| `make pictures` | the layout pictures in `doc/`, drawn offscreen from both final databases |
| `make synth`, `place`, `cts`, `route`, `finish` | the base flow stage by stage |

Results go to `build/`. Each stage is rebuilt when the content of its
inputs changes.

## What the project needs

- The `signoff` command (1.6d), which is the project's sign-off: only
  SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools; their
  versions, and which one runs each step, are in `tools/README.rst`.
- OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3.
- The IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and reset-state benches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test inputs and the bad cases of the floorplan and revision B checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow scripts and their make includes |
| `eco/` | revision B: constraint patch, ECO scripts and make include |
| `scripts/` | project checks: floorplan, revision B, clock report and offset, port paths, exception endpoints, hand-off views, pictures, CI steps |
| `signoff/` | sign-off configurations of both databases and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, pin orders |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
