Runs
====

One row per run that decided something. Slack figures are the functional
mode at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup
uncertainty; hold is the worst hold slack at the same corner. "Ideal" means
ideal clocks before the tree. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1 first synthesis
     - 5fb2684 (RTL), scratch script
     - 4
     - synthesis
     - +0.37 (estimate)
     - 
     - 
     - 
     - 
     - 47,868 cells
     - first_synthesis
   * - P1 first placement
     - 5fb2684 (RTL), flow under development
     - 4
     - detailed placement
     - +1.072 (ideal)
     - 0
     - -0.564 (ideal)
     - 5 edges (trial)
     - 
     - 56,294 cells, 0.955 mm2 synthesized, 55.1%
     - placement
   * - S2, P2 CI flow
     - 56a8520
     - 3
     - detailed placement
     - +1.112 (ideal)
     - 0
     - -0.467 (ideal)
     - 1 edge (trial)
     - 
     - 46,307 cells, 0.773 mm2 synthesized, 55.7%
     - placement
   * - R1 trial route
     - flow under development, LANES = 3
     - 3
     - detailed route, outside make
     - +0.344 (extracted)
     - 0
     - +0.304 slow, +0.082 fast
     - 4 edges, check removed
     - 0
     - 48,377 cells after the tree
     - trial_route
   * - F1 first full pass
     - 7e8acb4 (flow), 6faad83 (RTL)
     - 3
     - GDS, whole sign-off
     - +0.776 (sign-off)
     - 0
     - +0.124 (fast)
     - 0
     - 0
     - 48,977 cells, 1.002 mm2, 55.89%
     - first_full_pass
   * - F2 sign-off pass
     - aaeba91 (clean rebuild)
     - 3
     - GDS, SIGNOFF PASS
     - +0.776 (sign-off)
     - 0
     - +0.124 (fast)
     - 0
     - 0
     - 48,977 cells, 1.002 mm2, 55.89%
     - signoff_pass
   * - C1 fixed outline
     - 6133a66 (clean clone, base only)
     - 3
     - GDS, sign-off cut off during DRC
     - +0.666 (sign-off)
     - 0
     - +0.109 (fast)
     - 0
     - not known
     - 48,766 cells, 1.000 mm2, 55.87%
     - fixed_outline
   * - E1 revision B
     - 77f69f6 (ECO on the base of C1)
     - 3
     - ECO to GDS, partial sign-off
     - +0.264 (sign-off)
     - 0
     - +0.109 (fast)
     - 0
     - 0 router violations
     - 48,766 cells, 66 moved
     - revision_b
   * - F3 both databases
     - 77f69f6 (clean clone)
     - 3
     - GDS, SIGNOFF PASS for both
     - +0.666 base, +0.264 revision B (sign-off)
     - 0
     - +0.109 (fast), both
     - 0
     - 0, both
     - 48,766 cells, 1.000 mm2, 55.87%
     - fixed_outline, revision_b
   * - RL1 release bars
     - 378ff52 (databases of F3)
     - 3
     - release sign-off of both, SIGNOFF PASS
     - +0.666 base, +0.264 revision B (sign-off)
     - 0
     - +0.109 (fast), both
     - 0
     - 0, both (main rules)
     - 48,766 cells, 1.000 mm2, 55.87%
     - release
   * - X1 kit Liberty 0.1.4
     - 378ff52 (databases of F3)
     - 3
     - sign-off timing only, both databases
     - +0.368 base, +0.123 revision B (sign-off)
     - 0
     - +0.092 (fast), both
     - 
     - 
     - 48,766 cells
     - liberty_revision
   * - L1 one library
     - 224d290 (clean clone)
     - 3
     - GDS, SIGNOFF PASS for both on the kit's Liberty
     - +0.368 base, +0.123 revision B (sign-off)
     - 0
     - +0.092 (fast), both
     - 0
     - 0, both
     - 48,766 cells, 1.000 mm2, 55.87%
     - one_library, handoff
   * - RL2 release bars
     - a89aea9 (databases of L1)
     - 3
     - release sign-off of both, SIGNOFF PASS
     - +0.368 base, +0.123 revision B (sign-off)
     - 0
     - +0.092 (fast), both
     - 0
     - 0, both (main rules)
     - 48,766 cells, 1.000 mm2, 55.87%
     - release
   * - B10 release 1.0 rebuilt
     - 378ff52 (clean clone)
     - 3
     - GDS of both databases, no sign-off
     - 
     - 
     - 
     - 
     - 
     - same DEF and netlist as L1
     - release
   * - SP0 spares under straps
     - work tree after 9abce03
     - 3
     - GDS of base and revision B; metal fix route failed
     - 
     - 
     - 
     - 0
     - 4 router markers (fix on the base)
     - 40 clusters
     - spare_cells
   * - SP1 spares between straps
     - work tree at cd1c414
     - 3
     - GDS of all four, trial sign-off: base SIGNOFF PASS, others fail
     - +0.486 base, +0.078 fix on the base, -0.119 revision B, -0.456 fix on revision B (sign-off)
     - 
     - +0.100 base, +0.101 fix (fast)
     - 0
     - 0 (fixes, main rules)
     - 40 clusters, 1.006 mm2, 55.991%
     - spare_cells, metal_fix_1
   * - SP2 repair at revision B's delay
     - work tree between 57e2a52 and its parent
     - 3
     - GDS of the base; revision B script stopped
     - -0.362 (flow)
     - 
     - +0.095 (fast, flow)
     - 0
     - 
     - 36 clusters, 55.950%
     - spare_cells
   * - SP3 repair on routed wires
     - work tree, as 35e151f
     - 3
     - GDS of all four, no sign-off
     - +0.229 all four (flow)
     - 0
     - +0.094 (fast, flow)
     - 0
     - 0 router markers
     - 36 clusters, 55.967%
     - spare_cells
   * - Q1 four databases, first clean rebuild
     - 35e151f (clean clone)
     - 3
     - GDS of all four, whole sign-off: setup miss on three, fourth killed for memory
     - -0.021 (sign-off, all three)
     - -0.021
     - 
     - 0
     - 0 (main and extra rules)
     - 36 clusters, 55.967%
     - spare_cells
   * - SP4 33 clusters, scaled repair
     - work tree, as 95b1c19
     - 3
     - GDS of all four, no sign-off
     - +0.314 all four (flow)
     - 0
     - +0.081 (fast, flow)
     - 0
     - 0 router markers
     - 33 clusters, 55.942%
     - spare_cells
   * - Q2 four databases, second clean rebuild
     - 95b1c19 (clean clone)
     - 3
     - GDS of all four, sign-off stopped after the antenna check failed
     - +0.174 (sign-off, worst of the four)
     - 0
     - +0.096 (fast)
     - 0
     - 
     - 33 clusters, 55.942%
     - spare_cells
   * - Q3 four databases, release 1.2 candidate
     - 15efaa4 (clean clone)
     - 3
     - GDS of all four, whole sign-off: SIGNOFF PASS for base, revision B and the fix on revision B; fix on the base lost DRC to memory
     - +0.174 (fix on the base) to +0.178 (sign-off)
     - 0
     - +0.096 (fast), all four
     - 0
     - 0 (main and extra rules) on three
     - 49,154 cells, 1.004 mm2, 55.943%, 33 clusters
     - metal_fix_1
   * - B11 release 1.1 rebuilt
     - a89aea9 (clean clone)
     - 3
     - GDS of base and revision B, no sign-off
     - 
     - 
     - 
     - 
     - 
     - same DEF and netlist as L1
     - release
   * - RL3 release bars
     - 2d761ad (databases of Q3)
     - 3
     - release sign-off of all four, SIGNOFF PASS
     - +0.174 to +0.178 (sign-off)
     - 0
     - +0.096 (fast), all four
     - 0
     - 0, all four (main rules)
     - 49,154 cells, 55.943%
     - release
   * - T1 tap route on Q3's databases
     - work tree of be311a7's changes, databases of Q3
     - 3
     - fix on both databases, sign-off checks with ``--only`` (frozen, routing, antenna, slack, electrical, parasitics)
     - +0.177 (sign-off), both fixes
     - 0
     - +0.096 (fast)
     - 0
     - not run
     - 48 nets rerouted, Metal1 to Metal3 and Via1, Via2 changed
     - metal_fix_1
   * - Q4 four databases (stopped)
     - 2d31087 (clean clone)
     - 3
     - stopped in the first sign-off wave once T1 had shown the tap route; no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - metal_fix_1
   * - Q5 four databases, tap route
     - be311a7 (clean clone)
     - 3
     - GDS of all four, whole sign-off: SIGNOFF PASS for all four, 45 of 45 steps
     - +0.177 (sign-off), all four
     - 0
     - +0.096 (fast), all four
     - 0
     - 0 (main and extra rules), all four
     - 49,154 cells, 1.004 mm2, 55.943%, 33 clusters
     - metal_fix_1
   * - RL4 release bars, release 1.2
     - a9b3703 (databases of Q5)
     - 3
     - release sign-off of all four, SIGNOFF PASS
     - +0.177 (sign-off), all four
     - 0
     - +0.096 (fast), all four
     - 0
     - 0, all four (main rules)
     - 49,154 cells, 55.943%
     - release
   * - H3 hand-off, release 1.2
     - a9b3703 (databases of Q5)
     - 3
     - four hand-off folders
     - +0.177 (view of the fix on the base, slow)
     - 
     - 
     - 
     - 
     - 
     - handoff
   * - W1 clock gates inferred
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 71.159 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W2 buf_2 leaves, shared ties
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 70.364 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W3 inverter sink clusters
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 69.873 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W4 inverter-only tree (stopped)
     - work tree on bb50025
     - 3
     - stopped after the tree: core_clk skew 724 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W5 shared ties held
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 69.920 mW; metal fix 1 stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W6 power recovery on routes
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 69.921 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W7 50 um sink clusters (stopped)
     - work tree on bb50025
     - 3
     - stopped at global route: one gcell edge over capacity
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W8 synthesis power weight
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 70.620 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W9 tree slew aim 0.24 ns
     - work tree on bb50025
     - 3
     - GDS, sign-off power only: 69.891 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W10 gates merged into the plain netlist
     - work tree of 1aa3399
     - 3
     - GDS, sign-off power and electrical: 69.892 mW; one flop at 301.7 fF
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W11 repair on extracted routes
     - bbf3fc7
     - 3
     - GDS, sign-off power, slack and electrical pass: 69.891 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - S1 gated syntheses for metal fix 1
     - work trees on bb50025
     - 3
     - 16 syntheses: every one changed metal fix 1's cones
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - S2 writer gating syntheses
     - work tree of 9d7372c
     - 3
     - 10 gated syntheses: no gate in the capture writer in any
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - S3 writer gating trials
     - work tree of a9584ec, wrapper in tests/cases/writer_gating
     - 3
     - 15 gated syntheses: the writer's 676 bits gated without the smp_clk reset synchronizer's test-mode bypass, none with it; 296 gates for 1,605 bits with test_mode tied low in a copy of the top
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - W12 the writer's gates
     - work tree of a9584ec
     - 3
     - stopped at global route: 296 gates, 114 gcell edges over capacity at the buffer bank's upper channel mouth
     - 
     - 
     - 
     - 114 edges
     - 
     - 
     - power_recovery
   * - B12 rebuild of release 1.2
     - a9b3703 (clean clone)
     - 3
     - GDS of all four: the four DEFs of release 1.2 byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - B13 rebuild of release 1.2, paths
     - a9b3703 (clean clone)
     - 3
     - GDS of all four; sign-off slack and clocks only on the base and revision B
     - +0.177 (sign-off), both
     - 0
     - +0.096 (fast), both
     - 
     - 
     - 
     - power_recovery
   * - B14 second rebuild of release 1.2
     - a9b3703 (clean clone)
     - 3
     - GDS of all four: the four DEFs of B13 byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - Q7 four databases, release 1.3 candidate
     - b24ede3 (clean clone)
     - 3
     - GDS of all four, whole sign-off: base SIGNOFF OPEN (power goal), three SIGNOFF PASS, 49 of 49 steps
     - +0.474 (sign-off), all four
     - 0
     - +0.097 (fast), all four
     - 0
     - 0, all four
     - 48,705 cells, 55.936%, 33 clusters
     - power_recovery
   * - Q8 four databases, release 1.3 candidate
     - a6b4a3f (clean clone, design of b24ede3)
     - 3
     - GDS of all four, whole sign-off: base SIGNOFF OPEN (power goal), three SIGNOFF PASS, 49 of 50 steps (the FAIL is the base's OPEN verdict); lock passed
     - +0.474 (sign-off), all four
     - 0
     - +0.097 (fast), all four
     - 0
     - 0, all four
     - 48,705 cells, 55.936%, 33 clusters; 69.891 mW
     - power_recovery
   * - RL5 release bars, release 1.3 candidate
     - 0e02078 (databases of Q8)
     - 3
     - release sign-off of all four: revision B and both metal fixes SIGNOFF PASS, the base SIGNOFF FAIL on its power goal alone
     - +0.474 (sign-off), all four
     - 0
     - +0.097 (fast), all four
     - 0
     - 0, all four
     - 48,705 cells, 55.936%
     - release
   * - Q9 four databases, release 1.3 candidate
     - 4650c77 (clean clone, design of b24ede3)
     - 3
     - GDS of all four, whole sign-off: base SIGNOFF OPEN (power goal), three SIGNOFF PASS, 49 of 50 steps (the FAIL is the base's OPEN verdict); lock passed; DEFs and figures equal to Q8's
     - +0.474 (sign-off), all four
     - 0
     - +0.097 (fast), all four
     - 0
     - 0, all four
     - 48,705 cells, 55.936%, 33 clusters; 69.891 mW
     - power_recovery
   * - V1 phase banks, first layout
     - 9556344
     - 3
     - global route, stopped: 8 gcell edges over at the upper channel's east end; 5,305 hold cells on the segment hops; metal fix 1's searches by cell type failed
     - +0.108 into stage 8 after the tree (placement wires)
     - 
     - 
     - 8 edges
     - 
     - 
     - power_recovery
   * - V2 eight select copies, split hold margin
     - 66cbea6
     - 3
     - global route, stopped: 16 edges one or two tracks over at the same channel end
     - +0.262 (core_clk after the tree)
     - 0
     - 
     - 16 edges
     - 
     - 701 hold cells
     - power_recovery
   * - V3 segment stitching, channel-end adjustment
     - ccbcffa
     - 3
     - global route, stopped: 129 edges over, the region adjustment cut the channel ends' capacity; taken back
     - 
     - 
     - 
     - 129 edges
     - 
     - 
     - power_recovery
   * - V4 metric unit in its band
     - 13485ce
     - 3
     - GDS; ``signoff run --only power`` 48.285 mW; metal fix 1 on the base stopped on an antenna ratio (drop_count[13]), passed with the stub tap (55f7ab4); revision B stopped on 18 port buffers sized into delay cells
     - +0.293 (flow, slow)
     - 0
     - +0.064 (flow, fast); stream input +0.093
     - 0
     - 
     - 55.718%
     - power_recovery
   * - V5, V6 hold margin 0.1 ns but on the segments; port buffers held
     - 371a333, 1a2d206
     - 3
     - V5: revision B stopped again (port buffers sized before detailed routing); V6: global route after repair left one edge one track over in the metric band
     - 
     - 
     - 
     - 1 edge (V6)
     - 
     - 
     - power_recovery
   * - V7 whole global route again after repair
     - 9ff2aa2
     - 3
     - GDS of all four; revision B 0 added, 66 moved; metal fix 1 on both, its equivalence with the patched RTL's synthesis passed on the base
     - +0.299 (flow, slow)
     - 0
     - +0.064 (flow, fast)
     - 0
     - 
     - 55.702%, 1,570 hold cells
     - power_recovery
   * - LE1 lane sequential equivalence
     - 6d5278f
     - 3
     - ``make lane-equivalence`` proved in 151 s; its three bad cases fail (failed step, counterexamples from reset)
     - 
     - 
     - 
     - 
     - 
     - 
     - power_recovery
   * - Q10a four databases, phase banks
     - 649ee56 (clean clone)
     - 3
     - stopped in the sign-off: the electrical check of the base and revision B failed on ``port_buffers`` (smp_rst_n met the synchronizer's clears with no buffer)
     - 
     - 
     - 
     - 0
     - 
     - 
     - power_recovery
   * - V8 the layout of Q10, built beside it
     - 350b3a6
     - 3
     - GDS of all four; sign-off electrical and slack checks pass, setup +0.093 ns (under the plan's +0.10 ns) into the tracker's divider
     - +0.093 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 
     - 
     - power_recovery
   * - V9 second repair pass on the routed wires (ECO)
     - 0dd2498
     - 3
     - GDS of all four; revision B 0 added, 66 moved; sign-off slack check +0.170 ns setup; the flow's clock report read 0.179 ns of clock slew at the typical corner on the tracker memory
     - +0.170 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 
     - 55.716%, 1,555 hold cells
     - power_recovery
   * - V10 clock leaves strengthened at the tree stage
     - 2313420 and its parents
     - 3
     - global route, stopped: one edge one track over at the east end of the metric band; with 100 rounds the same, and with the metric region ended at the lanes the edge moved to its new east end; all three taken back
     - 
     - 
     - 
     - 1 edge
     - 
     - 
     - power_recovery
   * - V11 second repair pass with stronger clock leaves
     - 6bb4853
     - 3
     - GDS of all four; sign-off clocks, slack and electrical checks of the base pass (clock slew 104.6 ps at the typical corner)
     - +0.153 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 
     - 
     - power_recovery
   * - Q10 four databases, phase banks
     - 350b3a6 (clean clone)
     - 3
     - GDS of all four; base SIGNOFF FAIL (clocks: 150.34 ps of clock slew at the typical corner on 12 pins; a stale pending row), revision B SIGNOFF FAIL (clocks); both metal fixes fail frozen (drop_count[8] rerouted whole) and clocks; every other check of the base and revision B passed; 48.280 mW
     - +0.093 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 54,337 cells, 55.713%
     - power_recovery
   * - V12 metal fix 1 on V11 with clear stubs
     - d938b59
     - 3
     - both metal fixes routed in one round with no net released; Metal1 to Metal3, Via1 and Via2 changed only; both equivalence proofs pass; sign-off frozen check of metal fix 1 on the base passes
     - 
     - 
     - 
     - 
     - 
     - 17 spare cells each
     - power_recovery
   * - Q11 four databases, release 1.3
     - bad9385 (clean clone)
     - 3
     - GDS of all four, whole sign-off: SIGNOFF PASS for all four, 52 of 52 steps, lock passed; record written (7265ea8); DEFs byte for byte V11's and V12's; 48.356 mW
     - +0.153 (sign-off), +0.143 with metal fix 1
     - 0
     - +0.063 (fast), all four
     - 0
     - 0, all four
     - 54,361 cells, 55.721%, 33 clusters
     - power_recovery
   * - RL6 release bars, release 1.3
     - 7265ea8 (databases of Q11)
     - 3
     - release sign-off of all four: SIGNOFF PASS for each, record check 18 of 18 on each, goals passed on the base; 3,417 s
     - +0.153 (sign-off), +0.143 with metal fix 1
     - 0
     - +0.063 (fast), all four
     - 0
     - 0, all four
     - 54,361 cells, 55.721%; 48.356 mW
     - release
   * - H4 hand-off, release 1.3
     - 7265ea8 (databases of Q11)
     - 3
     - four hand-off folders; the views' worst core_clk setup (slow) and hold (fast) equal the sign-off's
     - +0.153, +0.143 with metal fix 1 (views)
     - 
     - +0.063 (views)
     - 
     - 
     - 
     - handoff
   * - G1 reset mends, first layout
     - d06579f (scratch clone)
     - 3
     - first global route: 2 vertical gcell edges one track over their adjusted capacity (x 1,656 to 1,678 um, y 1,080 um); stopped
     - 
     - 
     - 
     - 2 edges
     - 
     - 44,307 cells synthesized
     - reset_mends
   * - G2 routability-driven placement
     - c3c3aa9 (scratch clone)
     - 3
     - base routed, 0 router violations; partial sign-off (placement, electrical, slack, routing, clocks) passed
     - +0.177 (sign-off)
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 54,974 cells, 55.818%
     - reset_mends
   * - Q12 four databases, reset mends
     - 0507195 (clean clone)
     - 3
     - SIGNOFF PASS for the base and revision B; metal fix 1 frozen check failed on both (Via3, Metal4 of one released net), sign-offs stopped; clock report on the final base and revision B missed the 0.35 ns flop spread (0.403 ns)
     - +0.177 (sign-off)
     - 0
     - +0.063 (fast)
     - 0
     - 0, base and revision B
     - 54,974 cells, 55.818%; 48.339 mW
     - reset_mends
   * - Q13 metal fix 1 with the route fix
     - de868d5 (G2's folder, base and revision B byte for byte Q12's)
     - 3
     - SIGNOFF PASS for both metal fix databases, frozen 15 of 15; clock report missed the flop spread as on the parents (0.403 ns)
     - +0.177 (sign-off)
     - 0
     - +0.063 (fast)
     - 0
     - 0, both metal fixes
     - 19 spares used, 53 nets rerouted each; 48.341, 48.342 mW
     - reset_mends
   * - M1 clock leaf mend
     - e98c546 (Q12's folder, route up to date)
     - 3
     - mend on the routed base (one gate-only tree buffer out), final database, views; clock report passed at all three corners, core_clk flop spread 0.327, 0.295, 0.272 ns
     - 
     - 
     - 
     - 0
     - 0 (router, one net rerouted)
     - 
     - reset_mends
   * - Q14 four databases, clock leaf mend
     - 4bcfba1 (clean clone)
     - 3
     - SIGNOFF PASS for all four with ``--record``; all 52 steps passed, the clock report at 0.327 ns flop spread
     - +0.274 base, +0.231 revision B, +0.216 metal fix 1 on revision B (sign-off)
     - 0
     - +0.063 (fast)
     - 0
     - 0, all four
     - 54,973 cells, 55.817%; 48.334 mW
     - reset_mends
