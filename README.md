# Hematite-ACQ

Hematite-ACQ is the burst-TDMA downlink acquisition engine of a low-orbit
satellite IoT terminal chip. It captures four 100 ksps channels of 12-bit I/Q
into ping-pong SRAM buffers, searches each full buffer over a grid of Doppler
frequency and rate hypotheses in parallel lanes, writes the best timing and
metric of every hypothesis to a grid-metric memory, and tracks the grid peak
per beam and slot to predict the next burst. It is one flat block,
`hematite_acq`, in IHP SG13G2 at 115 MHz with 13 SRAM macros.

<img src="doc/layout.png" width="480" alt="Routed base layout">

The picture is the routed base layout of run Q14 (commit 4bcfba1): the
buffer bank in the west with its two channels, the grid-metric row on the
north edge, the tracker memory on the south edge, the lanes in stripes in
the east region and the register block, writer and sequencer in the
north-west, with the metric unit in its band under the grid row.
`doc/gates.png` marks the 199 clock gates (yellow) and the 33 spare clusters
(green) of the same database. The twelve delay-line bank gates have a
highlight of their own, which at this scale is hard to tell from the
others; `scripts/gates_picture.tcl` counts them.

## Main: resets of one domain alone (signed off, run Q14)

Main holds the RTL of release 1.3 with three mends at a reset of one domain
alone (`runs/reset_mends.rst`) and four databases built from it: the base
`hematite_acq`, revision B `hematite_acq_eco`, and metal fix 1 on each,
`hematite_acq_mf1` and `hematite_acq_eco_mf1`. Run Q14 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 4bcfba1) rebuilt all four and
gave SIGNOFF PASS for each, with the lock check and all 52 steps of the run
passing; `runs/signoff.csv` holds its record. The commits after 4bcfba1
change a comment of the clock leaf mend stage (whose database stays byte
for byte Q14's), the documents and the run records.

What software sees differently from release 1.3: an `OVERRUN` read right
after an axi reset returns the kept count, after a long core reset the
older window of a channel is searched first, and an smp reset right after
a hand-over never counts a grid with a window number that no half held.
No release was cut from main: release 1.3 (commit 7265ea8) stays the
delivered release.

## Targets and results, main (run Q14)

All figures come from run Q14 (commit 4bcfba1). Port slack comes from the
project's port-path session on the sign-off's parasitics, setup at the slow
corner and hold at the fast one, against each database's own budgets. The
clock rows come from the project's clock report on the final database at
the slow corner, and the rest from the sign-off command.

| Target | Specification or plan | Base | Revision B | MF1 on the base | MF1 on revision B |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| Power (workload, typical) | goal 65.6 mW or less on the base | 48.334 mW (48.356 in release 1.3) | 48.334 mW | 48.336 mW | 48.336 mW |
| Switching, internal, leakage | | 16.164, 32.153, 0.016 mW | 16.165, 32.153, 0.016 mW | | |
| Clock network | | 7.993 mW | 7.994 mW | | |
| Setup, func, slow | +0.10 ns or more (plan) | +0.274 ns | +0.231 ns | +0.274 ns | +0.216 ns |
| Setup, shift, slow | +0.10 ns or more (plan) | +0.946 ns | +0.946 ns | +0.946 ns | +0.946 ns |
| Hold, every mode, fast | +0.05 ns or more (plan) | +0.063 ns | +0.063 ns | +0.063 ns | +0.063 ns |
| Sample stream input delay | 10.0 ns, +0.10 ns or more | +12.970 ns, hold +0.113 ns | same | +12.970 ns, hold +0.113 ns | same |
| AXI4-Lite input and output delay | 7.8 ns, +0.10 ns or more | +1.488 ns in, +7.286 ns out; hold +0.134, +0.185 ns | same | +1.363 ns in, +7.286 ns out; hold +0.134, +0.185 ns | same as MF1 on the base |
| Prediction port input and output delay | 3.5 ns (base), 4.35 ns (revision B) | +1.198 ns in, +3.677 ns out; hold +0.261, +0.209 ns | +0.237 ns in, +2.715 ns out; hold +0.298, +0.225 ns | +1.180 ns in, +3.667 ns out; hold +0.266, +0.208 ns | +0.218 ns in, +2.704 ns out; hold +0.305, +0.227 ns |
| Clock insertion | 3.0 ns or less | 2.536 ns latest arrival (axi_clk, slow); core_clk 2.495 ns | same tree | same tree | same tree |
| Clock flip-flop spread (P3) | 0.35 ns or less | 0.327 ns core_clk (0.188 ns on the tree; 0.295 typical, 0.272 fast) | 0.327 ns | 0.327 ns | 0.327 ns |
| Clock skew per domain | 0.6 ns or less | 0.327 ns core_clk, 0.148 ns smp_clk, 0.148 ns axi_clk (slow); sign-off 0.356 ns | same | same tree | same tree |
| core_clk and axi_clk mean insertion | within 0.15 ns | -0.127 ns (slow) | same | | |
| Clock pin slew, typical | 150 ps or less | 110.1 ps (sign-off) | same | | |
| Static IR drop per rail | 3% or less (2% in the block) | 0.121% (1.45 mV) | same | | |
| Utilization | 56% on the routed design | 55.817%, routed-area script | 55.817% | | |
| Placed cells | about 31,000 (plan) | 54,973 (44,392 synthesized) | 54,973 | | |
| Cells by class | | 10,329 flip-flops, 2,511 clock buffers and inverters, 199 clock gates, 394 hold delay cells, 978 `scan_en` buffers, 977 ties, 396 spares | same | same, 19 spares used, 53 nets rerouted | same, 19 spares used, 53 nets rerouted |
| Throughput, 196,608 / (grid_cycles x lanes) | at least 0.99 | 0.99954 (65,566 cycles, 3 lanes) | same netlist | same | same |
| DRC and LVS | no marker | 0 markers (density not checked), LVS pass | same | same | same |
| Coverage, lines and branches | 90% | 99.80%, 99.49% | same RTL | 99.80%, 99.49% (patched RTL) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | same RTL | 26 of 30, 20 of 20 | same |
| ECO: clock tree, SRAMs | unchanged | | unchanged (2,511 buffers and inverters, 199 gates, 2,713 clock nets, 13 SRAMs) | | |
| Metal fix: frozen layers | Via3 to TopMetal2 unchanged against the parent | | | 15 of 15; Metal1 to Metal3, Via1 and Via2 changed | 15 of 15; the same layers changed |
| Equivalence | proved | | with the base | with the patched RTL's synthesis | with the patched RTL's synthesis |

## Release 1.3: power recovery (delivered)

Release 1.3 lowers the block's power at the same function, period, outline,
lanes, SRAMs and spare clusters: the base draws 48.36 mW on the workload
against 72.90 mW in release 1.2, under the 65.6 mW goal. Four databases
make it, as in release 1.2: the base, revision B (delivered pending the
demodulator owner's approval of revision B of the top floorplan), and metal
fix 1 on each, which reconnects 17 of the 396 spare cells and changes
Metal1 to Metal3, Via1 and Via2 only against its parent.

Each lane's correlation delay line is a newest register and four phase
banks of 19 entries, each behind its own clock gate, since stage 8 reads
only the samples of one phase in any cycle (specification, Correlation
delay line). The flip-flop count per lane is unchanged. The inner entries of
each bank are plain flip-flops with reset, as shift-register segments of
the scan chains, which pays for the tap select's area. `make
lane-equivalence` proves the new lane equal to release 1.2's lane at its
ports in every cycle from reset, by induction on the mapping from banks to
old entries (run LE1). Metal fix 1 finds its two cones by function, because
every new synthesis maps the tracker and register block anew (review item
L1). The first attempt (inferred clock gates, a tree built for them, shared
ties, repair on the extracted routes; runs Q8 and Q9) had reached 69.89 mW,
because the old line shifted all 77 entries on every cycle of a pass and
drew 34.84 mW (run Q8's breakdown by register).

`make signoff SIGNOFF_FLAGS=--record` on a clean clone of bad9385 (run Q11)
rebuilt the four databases, and the sign-off command gave SIGNOFF PASS for
`hematite_acq`, `hematite_acq_eco`, `hematite_acq_mf1` and
`hematite_acq_eco_mf1`, with the lock check passing and all 52 steps of the
run passing, the project's scripts among them. Commit 7265ea8 holds its
record (`runs/signoff.csv`) and is the release commit: `make release` on
it, with Q11's databases and every stage up to date, gave SIGNOFF PASS with
`--release` for all four configurations, the record check included (run
RL6, `runs/release.rst`), and `make handoff` wrote the four hand-off
folders from them (run H4, `runs/handoff.rst`). The commits after it up to
06f26f4 change only the documents and the run records, and those from
d06579f on are the reset mends above.

Figures by database, before and after, are in `runs/power_recovery.rst`
(run Q11), the breakdown of the base in `runs/power_breakdown_q11.txt` and
the worst paths in `runs/paths/q11_*.txt`. `runs/index.rst` lists every
run.

## Targets and results, release 1.3 (run Q11)

Release 1.3 is the RTL and layout before the reset mends.

Figures come from run Q11 (commit bad9385, a clean clone). Port slack comes
from the project's port-path session on the sign-off's parasitics, setup at
the slow corner and hold at the fast one, against each database's own
budgets; the clock rows from the project's clock report on each final
database at the slow corner; the cell classes from the power breakdown and
the final netlist; the rest from the sign-off command. MF1 is metal fix 1.

| Target | Specification or plan | Base | Revision B | MF1 on the base | MF1 on revision B |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| Power (workload, typical) | goal 65.6 mW or less on the base | 48.356 mW (69.891 in Q8, 72.904 in release 1.2) | 48.357 mW | 48.358 mW | 48.359 mW |
| Switching, internal, leakage | | 15.923, 32.417, 0.016 mW | 15.924, 32.417, 0.016 mW | 15.925, 32.417, 0.016 mW | 15.926, 32.417, 0.016 mW |
| Clock network | | 8.122 mW | 8.123 mW | 8.124 mW | 8.124 mW |
| Sequential, combinational, macro | | 26.473, 12.796, 0.965 mW | same to 1 uW | same to 1 uW | same to 1 uW |
| Delay lines (banks, newest register) | | 11.670, 0.489 mW (34.842 in Q8) | same | same | same |
| Workload energy | | 120,248 nJ (173,799 in Q8) | 120,251 nJ | 120,252 nJ | 120,254 nJ |
| Rail current, workload average at 1.2 V | | 40.3 mA | 40.3 mA | 40.3 mA | 40.3 mA |
| Setup, func, slow | +0.10 ns or more (plan) | +0.153 ns | +0.153 ns | +0.143 ns | +0.143 ns |
| Setup, shift, slow | +0.10 ns or more (plan) | +4.084 ns | +4.084 ns | +3.481 ns | +3.481 ns |
| Hold, every mode, fast | +0.05 ns or more (plan) | +0.063 ns | +0.063 ns | +0.063 ns | +0.063 ns |
| Sample stream input delay | 10.0 ns, +0.10 ns or more | +12.693 ns, hold +0.108 ns | same | +12.695 ns, hold +0.108 ns | same |
| AXI4-Lite input and output delay | 7.8 ns, +0.10 ns or more | +1.754 ns in, +7.307 ns out; hold +0.146, +0.126 ns | same | +1.151 ns in, +7.306 ns out; hold +0.146, +0.126 ns | same as MF1 on the base |
| Prediction port input and output delay | 3.5 ns (base), 4.35 ns (revision B) | +1.345 ns in, +3.299 ns out; hold +0.139, +0.253 ns | +0.331 ns in, +2.077 ns out; hold +0.195, +0.271 ns | +1.318 ns in, +3.303 ns out | +0.302 ns in, +2.078 ns out |
| Clock insertion | 3.0 ns or less | 2.483 ns latest arrival (core_clk, slow) | same tree | same tree | same tree |
| Clock skew per domain | 0.6 ns or less | 0.287 ns core_clk (flop spread 0.287), 0.135 ns smp_clk, 0.107 ns axi_clk (slow) | same | same | same |
| core_clk and axi_clk mean insertion | within 0.15 ns | 0.107 ns (slow) | same | 0.108 ns | 0.108 ns |
| Clock pin slew, typical | 150 ps or less | 104.6 ps | same | same | same |
| Static IR drop per rail | 3% or less (2% in the block) | 0.107% (1.28 mV) | same | same | same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | same | same; Metal1 to Metal3, Via1 and Via2 changed against the base | same; the same layers changed against revision B |
| Outline, fixed at RTL freeze | 1.6:1, die_area_um2 4,781,000 to 4,782,500 | die 2,756.16 x 1,735.02 um, 4,781,993 um2 | same | same | same |
| Utilization | 56% on the routed design | 55.721%, routed-area script | 55.721% | 55.721% | 55.721% |
| Placed cells | about 31,000 (plan) | 54,361 (44,199 synthesized) | 54,361 | 54,361 | 54,361 |
| Cells by class | | 5,149 scan and 5,184 plain flip-flops (288 segments), 2,355 clock buffers and inverters, 199 clock gates, 489 hold delay cells, 890 select buffers and inverters, 970 `scan_en` buffers, 777 ties, 396 spares | same | same, 379 spares unused | same, 379 spares unused |
| Throughput, 196,608 / (grid_cycles x lanes) | at least 0.99 | 0.99954 (65,566 cycles, 3 lanes) | same netlist | same | same |
| DRC and LVS | no marker | 0 markers (density not checked), LVS pass | same | same | same |
| Coverage, lines and branches | 90% | 99.80%, 99.49% | same RTL | 99.80%, 99.49% (patched RTL) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | same RTL | 26 of 30, 20 of 20 | same |
| ECO: cells added or moved | 3% of 54,361 (1,630) | | 0 added, 66 moved (0.12%) | | |
| ECO: clock tree, SRAMs, other pins | unchanged | | unchanged (2,355 buffers and inverters, 199 gates, 13 SRAMs, 172 pins) | | |
| Metal fix: cells, pins, clock tree, base layers | unchanged against the parent | | | 0 added, 0 changed; Via3 to TopMetal2 unchanged (frozen check) | same |
| Metal fix: spares used, nets rerouted | | | | 17, 46 | 17, 46 |
| Metal fix: worst path through its new nets | no violation | | | +2.274 ns setup (slow), +0.371 ns hold (fast) | same |
| Equivalence | proved | | with the base | with the patched RTL's synthesis | with the patched RTL's synthesis |

The size came out above the plan: one lane synthesizes to about 8,700 cells,
against 4,300 planned, because its correlation span is a 1,848-flop delay
line and the kit has no full-adder cell; the tap select adds 1,368 AND-OR
terms and 890 select buffers and inverters. LANES was set to 3, the
accepted value nearest 31,000 placed cells (`runs/first_synthesis.rst`).

## Targets and results, release 1.3's first candidate (run Q8)

Figures come from run Q8 (commit a6b4a3f, a clean clone) unless a row says
otherwise; release 1.2's figures are in `runs/release.rst` and the before
and after table in `runs/power_recovery.rst`. Port slack comes from the
project's port-path session on the sign-off's parasitics, setup at the slow
corner and hold at the fast one, against each database's own budgets. The
clock rows come from the project's clock report on the extracted base, and
the rest from the sign-off command. MF1 is metal fix 1. `runs/index.rst`
lists every run.

| Target | Specification | Base | Revision B | MF1 on the base | MF1 on revision B |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN, 28 checks passed, power goal open | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| Power (workload, typical) | goal 65.6 mW or less on the base | 69.891 mW (72.904 in release 1.2) | 69.892 mW | 69.891 mW | 69.893 mW |
| Switching, internal, leakage | | 17.752, 52.123, 0.016 mW | 17.754, 52.123, 0.016 mW | 17.753, 52.123, 0.016 mW | 17.755, 52.122, 0.016 mW |
| Clock network | | 11.500 mW | 11.501 mW | 11.501 mW | 11.502 mW |
| Sequential, combinational, macro | | 48.295, 9.150, 0.945 mW | 48.295, 9.150, 0.945 mW | 48.295, 9.150, 0.945 mW | 48.295, 9.150, 0.945 mW |
| Workload energy | | 173,799 nJ (181,292 in release 1.2) | 173,802 nJ | 173,800 nJ | 173,804 nJ |
| Rail current, workload average at 1.2 V | | 58.2 mA | 58.2 mA | 58.2 mA | 58.2 mA |
| Setup, func, slow | +0.10 ns or more | +0.474 ns | +0.474 ns | +0.474 ns | +0.474 ns |
| Setup, shift, slow | +0.10 ns or more | +4.472 ns | +4.472 ns | +4.412 ns | +4.412 ns |
| Hold, every mode, fast | +0.05 ns or more | +0.097 ns | +0.097 ns | +0.097 ns | +0.097 ns |
| Sample stream input delay | 10.0 ns, +0.10 ns or more | +12.642 ns, hold +0.122 ns | same | same | same |
| AXI4-Lite input and output delay | 7.8 ns, +0.10 ns or more | +2.141 ns in, +7.242 ns out; hold +0.109, +0.106 ns | same | +2.080 ns in, +7.240 ns out; hold +0.108, +0.105 ns | same as MF1 on the base |
| Prediction port input and output delay | 3.5 ns (base), 4.35 ns (revision B) | +1.452 ns in, +3.788 ns out; hold +0.185, +0.131 ns | +0.612 ns in, +2.814 ns out; hold +0.180, +0.143 ns | +1.444 ns in, +3.789 ns out | +0.602 ns in, +2.813 ns out |
| Clock insertion | 3.0 ns or less | 1.983 ns latest arrival (core_clk, slow) | same tree | same tree | same tree |
| Clock skew per domain | 0.6 ns or less | 0.281 ns core_clk, 0.164 ns smp_clk, 0.069 ns axi_clk (slow) | same | same | same |
| core_clk and axi_clk mean insertion | within 0.15 ns | 0.033 ns (slow) | same | same | same |
| Clock tree after the tree stage (P3) | flop spread 0.35 ns, skew 0.55 ns | core_clk 0.222 ns skew, 0.156 ns flop spread, typical slew 0.119 ns | same tree | same tree | same tree |
| Static IR drop per rail | 3% or less (2% in the block) | 0.111% (1.336 mV) | same | same | same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | same | same; Metal1 to Metal3, Via1 and Via2 changed against the base | same; the same layers changed against revision B |
| Outline, fixed at RTL freeze | 1.6:1, die_area_um2 4,781,000 to 4,782,500 | die 2,756.16 x 1,735.02 um, 4,781,993 um2 | same | same | same |
| Utilization | 56% on the routed design | 55.936%, routed-area script | 55.936% | 55.936% | 55.936% |
| Placed cells | about 31,000 (plan) | 48,705 | 48,705 | 48,705 | 48,705 |
| Cells by class | | 2,028 clock buffers and inverters, 187 clock gates, 159 hold delay cells, 777 ties, 1,936 `scan_en` buffers, 396 spares | same | same, 378 spares unused | same, 378 spares unused |
| Throughput, 196,608 / (grid_cycles x lanes) | at least 0.99 | 0.99954 (65,566 cycles, 3 lanes) | same netlist | same | same |
| DRC and LVS | no marker | 0 markers (862 rules, density not checked), LVS pass | same | same | same |
| Coverage, lines and branches | 90% | 99.79%, 99.49% | same RTL | 99.79%, 99.49% (patched RTL) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | same RTL | 26 of 30, 20 of 20 | same |
| ECO: cells added or moved | 3% of 48,705 (1,461) | | 0 added, 66 moved (0.14%) | | |
| ECO: clock tree, SRAMs, other pins | unchanged | | unchanged (2,028 buffers and inverters, 187 gates, 13 SRAMs) | | |
| Metal fix: cells, pins, clock tree, base layers | unchanged against the parent | | | 0 added, 0 moved; Via3 to TopMetal2 unchanged | same |
| Metal fix: spares used, nets rerouted | | | | 18, 48 | 18, 48 |
| Metal fix: worst path through its new nets | no violation | | | +2.131 ns setup (slow), +0.291 ns hold (fast) | same |
| Equivalence | proved | | with the base | with the patched RTL's synthesis | with the patched RTL's synthesis |

The size came out above the plan: one lane synthesizes to about 8,700 cells,
against 4,300 planned, because its correlation span is a 1,848-flop delay
line and the kit has no full-adder cell. LANES was set to 3, the accepted
value nearest 31,000 placed cells (`runs/first_synthesis.rst`).

## Release 1.2

Release 1.2 was the delivered release before release 1.3. Its four databases:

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

Release 1.2's targets table is in `runs/release.rst`.

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  with the spare plan and metal fix 1 (review items M1 to M4) and the power
  recovery (P1 to P5).
- Reference model and generated test cases (`model/`, `tests/cases/`).
- RTL of every unit at full size, with 13 SRAM macros (`rtl/`), frozen at
  commit 6faad83 and changed since by the phase banks and the reset mends
  (d06579f); metal fix 1's changes are patches in `eco/`.
- Self-checking testbench with twelve runs, the sign-off's maximum, among
  them one for each reset mend; coverage and mutants in CI.
- The three faults at a reset of one domain alone, mended in the RTL, each
  with a bench run that fails without the mend (`runs/reset_mends.rst`),
  and the interface's open points on the AXI4-Lite port, memory reads,
  `CTRL`, capture enable, buffer order, grid completion and the restart
  handshakes, with their bounds.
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
- Whole sign-off of all four databases in one `make signoff`: release 1.2
  gave SIGNOFF PASS for each (run Q5), and release 1.3 for each with all
  52 steps and the lock check passing (run Q11, commit bad9385), and main
  the same (run Q14, commit 4bcfba1).
- A clock leaf mend as a stage on the routed base (`flow/clock_mend.tcl`,
  `make clock-mend`): a tree buffer that drives only clock gates, above
  flip-flops beyond the 0.35 ns spread of review item P3, is taken out and
  its gates hang on the net above (runs M1 and Q14).
- Power recovery: a breakdown of the sign-off's power by unit and cell
  class (`make power-breakdown`), inferred clock gates merged into the plain
  synthesis (`scripts/merge_clock_gates.py`, with bad cases in CI), an
  inverter-driven tree with a leaf below every gate, shared ties, chains by
  gated bank and repair on the extracted routes: 72.90 to 69.89 mW, with
  every margin of the plan kept on all four databases (run Q8).
- Worst-path excerpts of the sign-off before (run B13, release 1.2) and
  after (run Q8) for all databases (`runs/paths/`, `make path-excerpts`).
- Release 1.2 stays buildable: two clean rebuilds of a9b3703 (runs B13 and
  B14) gave the same four DEFs byte for byte, now recorded by hash; run B12
  had compared them with Q5's.
- Release bars of all four databases: SIGNOFF PASS with `--release` (run
  RL6, commit 7265ea8, release 1.3), with the hand-off folders of run H4;
  release 1.2 passed them in run RL4 on a9b3703. The earlier candidate 2d761ad passed
  them in run RL3, release 1.1 in run RL2 on a89aea9 and release 1.0 in run
  RL1 on 378ff52.
- Timing exceptions listed with their reasons and endpoint counts in the
  specification, Sign-off.
- The lanes' delay lines as a newest register and four clock-gated phase
  banks (`rtl/acq_lane.sv`), proved equal to release 1.2's lane at its
  ports by `make lane-equivalence` (run LE1, in CI), with the inner bank
  entries as plain flip-flops in shift-register segments of the chains
  (swap, stitcher, floorplan check and scan shift, in CI), and review items
  L1 to L4 in `doc/design_review.rst`.
- The power goal: 48.356 mW on the base against 65.6 mW (run Q11), and
  48.334 mW on main (run Q14).
- Metal fix 1's cones found by function on every synthesis, with a dry run
  and two broken netlists in CI, and its taps grown out of a driver's via
  stack where the driver's wiring leaves Metal3 at once (15 tap cases).

Open:

- The core_clk flip-flop spread keeps 0.023 ns of review item P3's
  0.35 ns at the slow corner (run Q14). The latest flops are now those of
  `u_bank.g_half[2].sample`, under a gate with three tree stages below it,
  which the mend does not touch.
- The bench's weaknesses for the reset mends: the four kept overrun counts
  are all 1, so a read that returned another channel's count would pass;
  the window comparison is not taken through the 16-bit wrap (it would need
  65,536 windows); the smp reset sweep places its resets from the full
  flag's latency in today's RTL, which the interface does not state, and
  it cannot tell a half that was taken and aborted from one never taken.
- The placement was made routability-driven for the new netlist (run G2),
  and the worst clock branches and the port paths moved with it. Its
  effect on power and the clock tree was not separated from that of the
  RTL change.

- The capture writer's 690 enabled bits (1.14 mW) get no clock gate from
  synthesis while the test-mode bypass multiplexer of the `smp_clk` reset
  synchronizer stands before their clear (run S3). Attempt W12 took the
  writer's gates from a gated build with `test_mode` tied low there (296
  gates for 1,605 bits) and was stopped at global route: 114 gcell edges
  stayed over capacity at the east mouth of the buffer bank's upper
  channel. Why the core domain's registers keep their gates behind the same
  kind of multiplexer was not found.
- Mutant survivors 1, 9, 11 and 26 have no test, because no port can see
  them (`runs/mutants.rst`); the patched RTL of metal fix 1 leaves the same
  four. With the phase banks the draw numbered them 2, 8, 11 and 28 (run
  Q11), and with the reset mends 2, 8, 11 and 27, the same four mutations
  (`make bench` on aef1cb3, runs Q12 and Q14).
- The placed size is 54,973 cells on main (run Q14; 54,361 in Q11), 396 of them
  spares, against the plan's "about 31,000"; the tap select adds 1,368
  AND-OR terms and 890 select buffers and inverters. No LANES value reaches
  the plan without cutting function.

Not run or not judged by any run:

- The density rules, because no metal or active fill is drawn.
- The power between frames, with the lane gates shut: the sign-off measures
  the workload only.
- The drop of the chip grid above the block (the sign-off holds the supply
  pins ideal), and glitch power.
- 347 of 34,760 compare points of the sign-off's rtl check rest on 20,000
  random cycles rather than a proof (the lanes' squarer and adder
  registers, runs Q10 and Q11).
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
  wiring, costs the AXI input 0.06 ns against the parent (+2.080 ns left,
  run Q8).
- The sign-off's frozen check holds unchanged every layer that `[frozen]`
  names in `layers`, so the two metal fix configurations name the layers
  that must stay (Via3 to TopMetal2) rather than the ones the fix changes;
  the changed ones (Metal1 to Metal3, Via1, Via2) are named by the
  changed-layers report of each run.

## Building and testing

The test command is `make check`; CI runs it through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutants checks, then
synthesis and placement, metal fix 1's cone searches on the synthesized
netlist with their broken netlists, the lane's sequential equivalence proof
with its bad cases, both equivalence proofs, the early sign-off on the
placed DEF, the floorplan check with its bad cases, the tracker saturation
simulation on the patched and on the base tracker, the tap cases of the
metal fix route, and the good and bad cases of the power breakdown, the
clock-gate merge and the worst-path excerpts, and ends with a
`N passed, N failed` line of 17 steps. It passed 17 of 17 in 1,039 s on a
clean clone of d191657 with an empty HOME on an idle machine (and in 825 s
on 1c13018); the commit after d191657 changes only this line.
The revision B and metal fix checks need the routed base, so they run in
`make signoff`.

| Target | What it does |
|---|---|
| `make signoff` | on a clean work tree, rebuilds the base, revision B and metal fix 1 on each, runs the whole sign-off of the four, two at a time, and the project's scripts for each (clock report, clock offset, port paths, exception endpoints, scan shift, floorplan, routed area, reset state, the revision B measurement and equivalence, and for each fix its equivalence, changed layers and paths through the new nets, then the tap cases); 3 h 28 min in run Q14 |
| `make release` | the sign-off's release bars on the four databases, two at a time |
| `make eco` | revision B from the base's final database |
| `make mf1` | metal fix 1 on the base and on revision B; `make mf1-src` and `make mf1-synth` give the patched sources and their synthesis |
| `make mf1-saturation`, `make mf1-saturation-unpatched` | the tracker alone to 65,535 drops, on the patched tracker and on the base one, which must fail |
| `make lane-equivalence`, `make lane-equivalence-cases` | the sequential proof of the lane against release 1.2's lane, and its three bad cases, which must fail |
| `make mf1-dry-run`, `make mf1-cones-cases` | metal fix 1's cone searches on the synthesized netlist and the fix on a copy of the placed database, and two broken netlists that must stop the searches |
| `make check-taps` | the hold, splice and release steps of the metal fix route on a small layout of its own (`tests/cases/taps/`) |
| `make handoff` | one folder per database with GDS, LEF, netlist, SDC, pin order, and per corner the sign-off's SPEF, a Liberty view written on it, and the sign-off's timing and IR reports |
| `make exception-endpoints` | every endpoint behind the reset and crossing exceptions of both modes, by pin and register group |
| `make pictures` | the layout pictures in `doc/`, drawn offscreen from the base and revision B, and `doc/gates.png` with the clock gates and spare clusters |
| `make power-breakdown` | the sign-off's workload power by unit, by cell class and, for the flip-flops, by register, from its `power/instances.tsv` and the final netlist |
| `make path-excerpts` | the worst setup and hold path of each mode from a sign-off's timing reports |
| `make merge-cases`, `make path-excerpts-cases`, `make power-breakdown-cases` | the good and bad cases of those scripts |
| `make synth`, `place`, `cts`, `route`, `clock-mend`, `finish` | the base flow stage by stage |

Results go to `build/`. Each stage is rebuilt when the content of its
inputs changes.

## What the project needs

- The `signoff` command (1.6d), which is the project's sign-off: only
  SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools; their
  versions, and which one runs each step, are in `tools/README.rst`.
- OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3.
- Yosys with its SystemVerilog reader, SymbiYosys and Yices for the lane's
  sequential equivalence proof.
- The IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift, reset-state and tracker saturation benches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test inputs and the good and bad cases of the project's scripts (floorplan, revision B, taps, power breakdown, merge, paths) and the wrapper of the writer gating trials |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow scripts and their make includes |
| `eco/` | revision B (constraint patch, ECO scripts) and metal fix 1 (RTL and bench patches, fix and route scripts), with their make includes |
| `scripts/` | project checks: floorplan, revision B, clock report and offset, port paths, exception endpoints, power breakdown, worst-path excerpts, the clock-gate merge, hand-off views, pictures, CI steps |
| `signoff/` | sign-off configurations of the four databases and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, pin orders |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
