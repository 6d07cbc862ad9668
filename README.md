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

## Power recovery (release 1.3, open)

Release 1.3 is not made. Run Q7 (`make signoff`, clean clone of b24ede3)
gives SIGNOFF PASS for `hematite_acq_eco`, `hematite_acq_mf1` and
`hematite_acq_eco_mf1` and SIGNOFF OPEN for `hematite_acq`: its power is
69.89 mW against the 65.6 mW goal (72.90 mW in release 1.2, run Q5), listed
in `signoff/pending` after three attempts. Margins in Q7: setup func +0.474 ns,
shift +4.41 ns at slow, hold +0.097 ns at fast, utilization 55.94%, IR drop
0.11%, on all four databases. Open: the power goal, `make release` (cannot
pass while the goal is open), the redrawn pictures and the README's release
1.3 tables. The attempts and Q7's figures are in `runs/power_recovery.rst`.
Release 1.2 below stays the delivered release; run B12 rebuilt its four DEFs
byte for byte from a9b3703.

## Release 1.2

This is release 1.2 of the block. Four databases are delivered:

- the base, with the prediction port on the east edge at 3.5 ns budgets,
- revision B, the same block with the prediction port on the north edge at
  4.35 ns budgets, made as an ECO on the routed base. It is delivered
  pending the demodulator owner's approval of revision B of the top
  floorplan,
- metal fix 1 (MF1) on the base and MF1 on revision B. MF1 makes the
  prediction drop count `DROP` hold at 65,535 and raises the `ID` version
  to 2. It reconnects 18 spare cells, keeps the parent wiring of every net
  that only gained a load and taps it, and changes Metal1 to Metal3, Via1
  and Via2 only, so five masks are made again and every other layer of each
  parent stays as released.

Every database carries 33 clusters of spare cells (396 cells, 12 in each
cluster) placed with the floorplan, so that later functional changes can be
made on metal alone; 378 remain after MF1. `make signoff` on a clean clone
of commit be311a7 rebuilt all four databases from the committed files, and
the sign-off command gave SIGNOFF PASS for `hematite_acq`,
`hematite_acq_eco`, `hematite_acq_mf1` and `hematite_acq_eco_mf1`, with all
38 project scripts passing (run Q5, `runs/metal_fix_1.rst`). Later commits
change only the documents and the sign-off record.

The release commit is a9b3703. `make release` on it, with the databases of
Q5 and every stage up to date, gave SIGNOFF PASS with `--release` for all
four configurations (run RL4, `runs/release.rst`), and `make handoff` wrote
the four hand-off folders from them (run H3, `runs/handoff.rst`). An
earlier candidate, commit 2d761ad, passed the same bars in run RL3 with MF1
databases from run Q3's route, which rerouted each touched net whole and
changed Metal1 to Metal5 and Via1 to Via4; a9b3703 supersedes it.

Release 1.1 (commit a89aea9, runs L1 and RL2) and release 1.0 (commit
378ff52, runs F3 and RL1) are the previous releases. `make finish eco` on a
clean clone of a89aea9 still gives release 1.1's DEFs and netlist byte for
byte (run B11). What changed in release 1.2:

- Spare cells in the base layout (`flow/spares.tcl`), held to the plan by
  the floorplan check, and the routed-area script now fails above 56%.
- The base flow repairs setup with the prediction port at revision B's
  delay plus 0.3 ns, keeps the prediction port nets free of repair cells,
  and repairs again on the extracted detailed routes at the sign-off's
  capacitance, with antenna repair on the rerouted nets. Revision B's
  thinnest path rose from +0.123 ns to +0.348 ns.
- MF1 as patches to a copy of the RTL and bench (`eco/`), a script on each
  routed database, a route that holds the parent's wiring and taps the kept
  nets, two sign-off configurations, and in CI a tracker simulation that
  shows the saturation and fails on the unpatched tracker and the tap cases
  of the route.

## Targets and results

Figures come from run Q5 (commit be311a7, a clean clone). Port slack comes
from the project's port-path session on the sign-off's parasitics and
library, at the slow corner, against each database's own budgets. The clock
rows come from the project's clock report on the layout flow's parasitics,
and the rest from the sign-off command unless the row says otherwise. MF1
is metal fix 1. `runs/index.rst` lists every run.

| Target | Specification | Base | Revision B | MF1 on the base | MF1 on revision B |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| Setup, func, slow | no violation | +0.177 ns | +0.177 ns | +0.177 ns | +0.177 ns |
| Setup, shift, slow | no violation | +4.677 ns | +4.677 ns | +4.205 ns | +4.205 ns |
| Hold, every mode, fast | no violation | +0.096 ns | +0.096 ns | +0.096 ns | +0.096 ns |
| Sample stream input delay | 10.0 ns | +12.775 ns | +12.775 ns | +12.775 ns | +12.775 ns |
| AXI4-Lite input and output delay | 7.8 ns | +2.348 ns in, +7.181 ns out | same | +1.875 ns in, +7.176 ns out | +1.875 ns in, +7.176 ns out |
| Prediction port input and output delay | 3.5 ns (base), 4.35 ns (revision B) | +1.288 ns in, +3.797 ns out | +0.348 ns in, +2.915 ns out | +1.262 ns in, +3.794 ns out | +0.322 ns in, +2.910 ns out |
| Clock insertion | 3.0 ns or less | 1.705 ns latest arrival (core_clk, slow), clock report | same tree | same tree | same tree |
| Clock skew per domain | 0.6 ns or less | 0.265 ns core_clk, 0.110 ns smp_clk, 0.085 ns axi_clk (slow), clock report | same | same | same |
| core_clk and axi_clk mean insertion | within 0.15 ns | 0.052 ns (slow), clock report | same | same | same |
| Static IR drop per rail | 3% or less (2% in the block) | 0.11% (1.29 mV) at 72.9 mW | same | same | same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | same | same; Metal1 to Metal3, Via1 and Via2 changed against the base | same; the same layers changed against revision B |
| Outline, fixed at RTL freeze | 1.6:1, die_area_um2 4,781,000 to 4,782,500 | die 2,756.16 x 1,735.02 um, 4,781,993 um2 | same | same | same |
| Utilization | 56% on the routed design | 55.943%, routed-area script | 55.943% | 55.943% | 55.943% |
| Placed cells, spares among them | about 31,000 (plan) | 49,154, 396 spares in 33 clusters | 49,154 | 49,154, 378 spares left | 49,154, 378 spares left |
| Throughput, 196,608 / (grid_cycles x lanes) | at least 0.99 | 0.99954 (65,566 cycles, 3 lanes) | same netlist | same | same |
| DRC and LVS | no marker | 0 markers (main and extra rules), LVS pass | same | same | same |
| Coverage, lines and branches | 90% | 99.79%, 99.49% | same RTL | 99.79%, 99.49% (patched RTL) | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | same RTL | 26 of 30, 20 of 20 | same |
| Scan chains | 8, one clock domain each | 6 x 1,430 core_clk, 816 axi_clk, 823 smp_clk | same chains | same chains | same chains |
| ECO: cells added or moved | 3% of 49,154 (1,474) | | 0 added, 66 moved (0.13%) | | |
| ECO: clock tree, SRAMs, other pins | unchanged | | unchanged (1,703 buffers, 19 gates, 13 SRAMs, 172 other pins) | | |
| Metal fix: cells, pins, clock tree, base layers | unchanged against the parent | | | unchanged, and Via3 to TopMetal2 (frozen, 15 of 15) | unchanged, and Via3 to TopMetal2 (frozen, 15 of 15) |
| Metal fix: spares used, nets rerouted | | | | 18, 48 (21 of them taps on kept wiring) | 18, 48 (21 taps) |
| Metal fix: worst path through its new nets | no violation | | | +1.875 ns setup (slow), +0.373 ns hold (fast) | +1.875 ns setup, +0.373 ns hold |
| Equivalence | proved | | with the base | with the patched RTL's synthesis | with the patched RTL's synthesis |
| Power (workload) | | 72.90 mW | 72.91 mW | 72.91 mW | 72.91 mW |

The size came out above the plan: one lane synthesizes to about 8,700 cells,
against 4,300 planned, because its correlation span is a 1,848-flop delay
line and the kit has no full-adder cell. LANES was set to 3, the accepted
value nearest 31,000 placed cells (`runs/first_synthesis.rst`).

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  with the spare plan and metal fix 1 (review items M1 to M4).
- Reference model and generated test cases (`model/`, `tests/cases/`).
- RTL of every unit at full size, with 13 SRAM macros (`rtl/`), frozen at
  commit 6faad83; metal fix 1's changes are patches in `eco/`.
- Self-checking testbench with nine runs; coverage and mutants in CI.
- Constraints for the func and shift modes (`constraints/`).
- Synthesis, floorplan at the fixed outline with spare clusters, power
  grid, scan, placement, clock trees, routing with repair on the extracted
  routes, GDS and the hand-off views from make.
- Revision B as a script on the routed base (`eco/`), with its own sign-off
  configuration, the project's disturbance and clock-tree measurement and
  the equivalence proof against the base.
- Metal fix 1 as a script on each routed database, routed as taps on the
  held parent wiring on Metal1 to Metal3, each with its own sign-off
  configuration, frozen against its parent with Via3 to TopMetal2 held, and
  proved equal to the patched RTL's synthesis.
- Whole sign-off of all four databases in one `make signoff`: SIGNOFF PASS
  for each, and all 38 project scripts passed (run Q5).
- Release bars of all four databases: SIGNOFF PASS with `--release` (run
  RL4, commit a9b3703, release 1.2). The earlier candidate 2d761ad passed
  them in run RL3, release 1.1 in run RL2 on a89aea9 and release 1.0 in run
  RL1 on 378ff52.
- Timing exceptions listed with their reasons and endpoint counts in the
  specification, Sign-off.

Open:

- Mutant survivors 1, 9, 11 and 26 have no test, because no port can see
  them (`runs/mutants.rst`); the patched RTL of metal fix 1 leaves the same
  four.
- The placed size is 49,154 cells, 396 of them spares, against the plan's
  "about 31,000"; no LANES value reaches it without cutting function.

Not run or not judged by any run:

- The density rules, because no metal or active fill is drawn.
- The drop of the chip grid above the block (the sign-off holds the supply
  pins ideal), and glitch power.
- 353 of 34,166 compare points of the sign-off's rtl check rest on 20,000
  random cycles rather than a proof (the lanes' squarer and adder registers).
- The inside of the SRAM macros, which the kit gives as abstracts.
- The shift mode was timed but not searched for crossings.
- The view writer leaves out path exceptions with `-to`, which can only make
  the hand-off views tighter; which arcs that touches was not checked.
- The drop count's saturation at 65,535 is shown only by the simulation of
  the tracker alone and carried to the netlists by the equivalence proofs;
  the top-level testbench reaches a few drops.
- Metal fix 1 routes again, besides the touched nets, one held net in each
  database (`net36198`, on Metal2 and Metal3) that blocked a net routed
  whole; and the ID logic, routed on Metal2 and Metal3 around the held
  wiring, costs the AXI input 0.47 ns against the parent (+1.875 ns left).
- The sign-off's frozen check holds unchanged every layer that `[frozen]`
  names in `layers`, so the two metal fix configurations name the layers
  that must stay (Via3 to TopMetal2) rather than the ones the fix changes;
  the changed ones (Metal1 to Metal3, Via1, Via2) are named by the
  changed-layers report of each run.

## Building and testing

The test command is `make check`; CI runs it through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutants checks, then
synthesis and placement, both equivalence proofs, the early sign-off on the
placed DEF, the floorplan check with its bad cases, the tracker
saturation simulation on the patched and on the base tracker, and the tap
cases of the metal fix route, and ends with
a `N passed, N failed` line, 10 steps with the tap cases of the metal
fix route. It took 381 s on a clean clone of be311a7, with an empty HOME.
The revision B and metal fix checks need the routed base, so they run in
`make signoff`.

| Target | What it does |
|---|---|
| `make signoff` | on a clean work tree, rebuilds the base, revision B and metal fix 1 on each, runs the whole sign-off of the four, two at a time, and the project's scripts for each (clock report, clock offset, port paths, exception endpoints, scan shift, floorplan, routed area, reset state, the revision B measurement and equivalence, and for each fix its equivalence, changed layers and paths through the new nets, then the tap cases); about two hours |
| `make release` | the sign-off's release bars on the four databases, two at a time |
| `make eco` | revision B from the base's final database |
| `make mf1` | metal fix 1 on the base and on revision B; `make mf1-src` and `make mf1-synth` give the patched sources and their synthesis |
| `make mf1-saturation`, `make mf1-saturation-unpatched` | the tracker alone to 65,535 drops, on the patched tracker and on the base one, which must fail |
| `make check-taps` | the hold, splice and release steps of the metal fix route on a small layout of its own (`tests/cases/taps/`) |
| `make handoff` | one folder per database with GDS, LEF, netlist, SDC, pin order, and per corner the sign-off's SPEF, a Liberty view written on it, and the sign-off's timing and IR reports |
| `make exception-endpoints` | every endpoint behind the reset and crossing exceptions of both modes, by pin and register group |
| `make pictures` | the layout pictures in `doc/`, drawn offscreen from the base and revision B |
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
| `tb/` | top-level testbench, scan shift, reset-state and tracker saturation benches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test inputs and the bad cases of the floorplan and revision B checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow scripts and their make includes |
| `eco/` | revision B (constraint patch, ECO scripts) and metal fix 1 (RTL and bench patches, fix and route scripts), with their make includes |
| `scripts/` | project checks: floorplan, revision B, clock report and offset, port paths, exception endpoints, hand-off views, pictures, CI steps |
| `signoff/` | sign-off configurations of the four databases and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, pin orders |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
