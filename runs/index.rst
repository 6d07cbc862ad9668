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
