Releases
========

Release 1.3
-----------

RL6 is ``make release`` on commit 7265ea8, run in the work folder of run
Q11 after that commit was pulled; it holds Q11's figures in
``runs/signoff.csv``. ``make finish eco mf1 mf1-synth`` found every stage up
to date, so Q11's databases were taken as built (no synthesis or layout
step ran). The sign-off then ran with ``--release`` in two waves of two
configurations with five jobs each, from 11:07:44 (the base and revision B
to 11:37, the two metal fixes to 12:04:41; 3,417 s in all). Its verdict
lines:

::

   SIGNOFF PASS hematite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_mf1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco_mf1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  goals        4 of 4 items passed (the base)
   PASS  record       18 of 18 items passed (each of the four)

Release 1.3 is therefore made from commit 7265ea8, and its hand-off folders
were written by run H4 (``runs/handoff.rst``). Its targets table is in the
README.

Release 1.3's first candidate (not released)
--------------------------------------------

RL5 is ``make release`` on commit 0e02078, run in the work folder of run Q8
after that commit was pulled; it holds Q8's figures in ``runs/signoff.csv``.
``make finish eco mf1 mf1-synth`` found every stage up to date, so Q8's
databases were taken as built. The sign-off then ran with ``--release`` in
two waves of two configurations with four jobs each, from 20:47 (the base and
revision B to 21:41, the two metal fixes to 22:20; 5,542 s in all), slower than RL4 because other
runs shared the machine. Its verdict lines:

::

   SIGNOFF FAIL hematite_acq (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   FAIL  goals        3 of 4 items passed
           fail power_mw: 69.891 (at most 65.6) [open: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_mf1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco_mf1: 31 passed; not applicable: rebuilt, levels, faults

The release bars leave nothing open, so the base's missed power goal, which
the whole sign-off lists as pending, fails them; every other check of the
base passed, the record check included. ``make release`` therefore exits
with an error, and release 1.3 was not made from that candidate; release
1.2 stayed the delivered release until RL6.

Release 1.2
-----------

RL4 is ``make release`` on commit a9b3703, run in the work folder of run Q5
after that commit was pulled. ``make finish eco mf1 mf1-synth`` found every
stage up to date, so the databases of Q5, with the tap route of metal fix 1,
were taken as built. The sign-off then ran with ``--release`` in two waves
of two configurations, with four jobs each: the base and revision B from
04:51 to 05:13, the two metal fixes from 05:13 to 05:38.

::

   SIGNOFF PASS hematite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_mf1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco_mf1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1142 s   (hematite_acq_mf1)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s   (each of the four)

The record check compared every figure with ``runs/signoff.csv`` from Q5.
The release DRC runs the main rules; the extra rules passed on all four
databases in Q5. Commit a9b3703 is therefore release 1.2. The earlier
candidate, 2d761ad, passed the same bars in RL3 below with the metal fix
route of run Q3, and is superseded.

RL3 is ``make release`` on commit 2d761ad, run in the work folder of run Q3
after that commit was pulled. ``make finish eco mf1 mf1-synth`` found every
stage up to date, so the databases of Q3 were taken as built. The sign-off
then ran with ``--release`` in two waves of two configurations, with four
jobs each: the base and revision B from 01:25 to 01:47, the two metal fixes
from 01:47 to 02:13.

::

   SIGNOFF PASS hematite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_mf1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hematite_acq_eco_mf1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 896 s   (hematite_acq_mf1)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record      18 of 18 items passed, 0 s

The record check compared every figure with ``runs/signoff.csv`` from Q3.
The release DRC of the fix on the base ran the main rules, and passed. Its
extra rules, which Q3 lost to memory, were not part of this run.

B11 is ``make finish eco`` on a clean clone of a89aea9, the release 1.1
commit. It wrote the base and revision B ``final.def`` and the base
``final.v`` byte for byte as run L1 did (sha256 fe870d4d..., 2d96e951...,
720ecbdc...), so release 1.1 stays buildable.

Release 1.2 targets and results
-------------------------------

This is the targets table of the README as it stood for release 1.2. Its
figures come from run Q5 (commit be311a7, a clean clone). Port slack comes
from the project's port-path session on the sign-off's parasitics and library,
at the slow corner, against each database's own budgets. The clock rows come
from the project's clock report on the layout flow's parasitics, and the rest
from the sign-off command unless the row says otherwise. MF1 is metal fix 1.
``runs/index.rst`` lists every run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Revision B
     - MF1 on the base
     - MF1 on revision B
   * - Sign-off
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup, func, slow
     - no violation
     - +0.177 ns
     - +0.177 ns
     - +0.177 ns
     - +0.177 ns
   * - Setup, shift, slow
     - no violation
     - +4.677 ns
     - +4.677 ns
     - +4.205 ns
     - +4.205 ns
   * - Hold, every mode, fast
     - no violation
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
   * - Sample stream input delay
     - 10.0 ns
     - +12.775 ns
     - +12.775 ns
     - +12.775 ns
     - +12.775 ns
   * - AXI4-Lite input and output delay
     - 7.8 ns
     - +2.348 ns in, +7.181 ns out
     - same
     - +1.875 ns in, +7.176 ns out
     - +1.875 ns in, +7.176 ns out
   * - Prediction port input and output delay
     - 3.5 ns (base), 4.35 ns (revision B)
     - +1.288 ns in, +3.797 ns out
     - +0.348 ns in, +2.915 ns out
     - +1.262 ns in, +3.794 ns out
     - +0.322 ns in, +2.910 ns out
   * - Clock insertion
     - 3.0 ns or less
     - 1.705 ns latest arrival (core_clk, slow), clock report
     - same tree
     - same tree
     - same tree
   * - Clock skew per domain
     - 0.6 ns or less
     - 0.265 ns core_clk, 0.110 ns smp_clk, 0.085 ns axi_clk (slow), clock report
     - same
     - same
     - same
   * - core_clk and axi_clk mean insertion
     - within 0.15 ns
     - 0.052 ns (slow), clock report
     - same
     - same
     - same
   * - Static IR drop per rail
     - 3% or less (2% in the block)
     - 0.11% (1.29 mV) at 72.9 mW
     - same
     - same
     - same
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - no wire above Metal5, TopMetal2 empty
     - same
     - same; Metal1 to Metal3, Via1 and Via2 changed against the base
     - same; the same layers changed against revision B
   * - Outline, fixed at RTL freeze
     - 1.6:1, die_area_um2 4,781,000 to 4,782,500
     - die 2,756.16 x 1,735.02 um, 4,781,993 um2
     - same
     - same
     - same
   * - Utilization
     - 56% on the routed design
     - 55.943%, routed-area script
     - 55.943%
     - 55.943%
     - 55.943%
   * - Placed cells, spares among them
     - about 31,000 (plan)
     - 49,154, 396 spares in 33 clusters
     - 49,154
     - 49,154, 378 spares left
     - 49,154, 378 spares left
   * - Throughput, 196,608 / (grid_cycles x lanes)
     - at least 0.99
     - 0.99954 (65,566 cycles, 3 lanes)
     - same netlist
     - same
     - same
   * - DRC and LVS
     - no marker
     - 0 markers (main and extra rules), LVS pass
     - same
     - same
     - same
   * - Coverage, lines and branches
     - 90%
     - 99.79%, 99.49%
     - same RTL
     - 99.79%, 99.49% (patched RTL)
     - same
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 20 of 20
     - same RTL
     - 26 of 30, 20 of 20
     - same
   * - Scan chains
     - 8, one clock domain each
     - 6 x 1,430 core_clk, 816 axi_clk, 823 smp_clk
     - same chains
     - same chains
     - same chains
   * - ECO: cells added or moved
     - 3% of 49,154 (1,474)
     -
     - 0 added, 66 moved (0.13%)
     -
     -
   * - ECO: clock tree, SRAMs, other pins
     - unchanged
     -
     - unchanged (1,703 buffers, 19 gates, 13 SRAMs, 172 other pins)
     -
     -
   * - Metal fix: cells, pins, clock tree, base layers
     - unchanged against the parent
     -
     -
     - unchanged, and Via3 to TopMetal2 (frozen, 15 of 15)
     - unchanged, and Via3 to TopMetal2 (frozen, 15 of 15)
   * - Metal fix: spares used, nets rerouted
     -
     -
     -
     - 18, 48 (21 of them taps on kept wiring)
     - 18, 48 (21 taps)
   * - Metal fix: worst path through its new nets
     - no violation
     -
     -
     - +1.875 ns setup (slow), +0.373 ns hold (fast)
     - +1.875 ns setup, +0.373 ns hold
   * - Equivalence
     - proved
     -
     - with the base
     - with the patched RTL's synthesis
     - with the patched RTL's synthesis
   * - Power (workload)
     -
     - 72.90 mW
     - 72.91 mW
     - 72.91 mW
     - 72.91 mW

Release 1.1
-----------

RL2 is ``make release`` on commit a89aea9, run in the work folder of run L1
after that commit was pulled. ``make finish eco`` found every stage up to
date, because no input of any stage changed after commit 224d290, so the
databases of L1 were taken as built. The sign-off then ran with
``--release`` on both configurations, side by side, in 20 minutes (19:50 to
20:10), on the kit's own cell and SRAM Liberty.

::

   --- release.log, commit a89aea9
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record      18 of 18 items passed, 0 s
   SIGNOFF PASS hematite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --- release_eco.log, commit a89aea9
   PASS  frozen       9 of 9 items passed, 437 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record      18 of 18 items passed, 0 s
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check held each main figure within 2% of ``runs/signoff.csv``
as L1 wrote it (setup +0.368 ns base and +0.123 ns revision B, hold
+0.092 ns, 72.8 mW, 18 exceptions and 21,176 excepted endpoints). As for
release 1.0, the DRC ran the kit's main rules only, and the extra rules
stand on L1, where they passed on both databases. The mutant survivors 1, 9,
11 and 26 are listed as before.

Release 1.0 still builds from its own commit. ``make finish eco`` on a clean
clone of 378ff52 (run B10, 19:42 to 19:54) gave the same synthesized
netlist and the same base and revision B ``final.def`` as L1, byte for
byte. The GDS files differ only in their time stamps: KLayout's layout
comparison found the same 531 and 530 cells with the same shapes, and it
reported a difference when given the base against revision B.

Release 1.0
-----------

RL1 is ``make release`` on commit 378ff52, run in the work folder of run F3
after that commit was checked out. The databases of F3 were taken as built,
because no input of any stage had changed since commit 77f69f6 (the commits
between them touch documents, make targets that build nothing, and the tool
notes). The sign-off then ran with ``--release`` on both configurations,
side by side, in about 21 minutes.

::

   --- release.log, commit 378ff52
   PASS  goals        3 of 3 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS hematite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --- release_eco.log, commit 378ff52
   PASS  frozen       9 of 9 items passed
   PASS  goals        3 of 3 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars add the record check, which holds each run's main figures
within 2% of ``runs/signoff.csv`` (written by F3), and leave nothing open.
Every other check passed as in F3.

Notes of the release run that differ from F3:

* The DRC ran the kit's main rules only. The sign-off leaves the extra rules
  out of a release of over 10,000 cells, so they stand on F3, where they
  passed on both databases.
* The mutant survivors 1, 9, 11 and 26 are listed by the run as in F3, with
  the reasons given in the mutants record.
