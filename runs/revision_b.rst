Revision B
==========

Revision B moves the 66 prediction ports to the north edge and raises their
budgets from 3.5 ns to 4.35 ns. It is built by ``make eco`` from the base's
final database and signed off with its own configuration
(``signoff/hematite_acq_eco.toml``). Run E1 was the first ``make eco``, on
the base of run C1, with a partial sign-off. Run F3 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 77f69f6: it rebuilt the
base and then revision B, and signed off both side by side. E1 and F3 wrote
the same revision B ``final.def`` (sha256 2d96e951...), and every figure
below is from F3 unless it says otherwise.

::

   PASS  lock         1 of 1       PASS  slack        39 of 39
   PASS  design      14 of 14      PASS  frozen        9 of 9
   PASS  size         2 of 2       PASS  clocks       22 of 22
   PASS  structure    7 of 7       PASS  exceptions    3 of 3
   PASS  bench       14 of 14      PASS  constrained  19 of 19
   PASS  equiv        6 of 6       PASS  sdc          22 of 22
   PASS  crossings    9 of 9       PASS  routing       6 of 6
   PASS  coverage     3 of 3       PASS  macros       15 of 15
   PASS  placement    3 of 3       PASS  power         5 of 5
   PASS  antenna      1 of 1       PASS  gatesim      18 of 18
   PASS  grid         7 of 7       PASS  ir            2 of 2
   PASS  parasitics   3 of 3       PASS  rtl           7 of 7
   PASS  electrical  19 of 19      PASS  lvs          12 of 12
   PASS  corners     12 of 12      PASS  mutants       2 of 2
   PASS  drc          3 of 3       PASS  goals         3 of 3
   SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS eco-build (517 s)
   PASS sign-off-eco, SIGNOFF PASS hematite_acq_eco (3237 s, DRC 3228 s)
   PASS eco-clock-report (10 s)
   PASS eco-clock-offset (10 s)
   PASS eco-port-paths (15 s)
   PASS eco-scan-shift (5 s)
   PASS eco-floorplan (12 s)
   PASS eco-routed-area (8 s)
   PASS eco-measure (20 s)
   PASS eco-measure-cases (136 s)
   PASS eco-equivalence (4 s)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - Revision B
   * - Setup, func slow / typ / fast
     - +0.666 / +2.588 / +3.438 ns
     - +0.264 / +1.750 / +2.595 ns
   * - Hold, fast (func and shift)
     - +0.109 ns
     - +0.109 ns
   * - Clock skew, port skew
     - 0.198 ns, 0.073 ns
     - 0.198 ns, 0.073 ns
   * - Power (workload), worst IR drop
     - 71.77 mW, 0.11% VDD, 0.10% VSS
     - 71.77 mW, 0.11% VDD, 0.10% VSS
   * - Wire, vias
     - 3,060,079 um, 349,524
     - 3,060,826 um, 349,436
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

What moved
-----------

* 66 pins, from Metal3 on the east edge (y = 1,552.3 um to 1,716.1 um) to
  Metal2 on the north edge, x = 2,543.04 um to 2,699.04 um at a 2.40 um
  pitch, each centred on a Metal2 track.
* 66 port buffers (``input68`` for ``pred_ready``, ``output155`` to
  ``output219`` for the record), each into the top row below its pin. With
  every other cell locked and the fill taken out, the legalizer found a free
  site for each, at most 0.5 um from its target.
* 132 nets lost their wires: the port nets and the nets between the buffers
  and the output stage. Held fixed, the base's wires left one Metal2
  spacing violation after the first route, between the new ``net194`` and the
  held ``_28804_`` at (2,562.62, 1,521.81) um. The second round released
  ``_28804_``, a two-pin signal net in the prediction stage, and routed
  the 133 nets with no violation and no antenna violation. Global routing of
  the 20,370 um of new wire had no overflow. The two detailed routes took
  227 s and 208 s in F3.

Nothing was added, removed or resized, and the fill came back around the
moved buffers.

.. image:: ../doc/layout_revision_b.png
   :width: 400

The picture (``make pictures``) shows the north-east corner of revision B:
the 66 pins on the north edge east of the grid-metric row, and their wires
down to the prediction stage.

Disturbance and frozen design
-----------------------------

``scripts/check_eco.py`` on the final DEFs of the base and revision B
(``make check-eco``)::

   PASS clock cells: base 1723 buffers and inverters, 19 gates (core_clk 1441 cells 8610 sinks,
        axi_clk 151 cells 818 sinks, smp_clk 150 cells 831 sinks), ECO 1723 and 19; 0 missing,
        0 moved or changed, 0 off the clock network, 0 added
   PASS clock wires: 1745 nets and 63961 wiring elements of the base compared, 0 leaf nets
        joined by new flops, 0 differ
   PASS sram placement: 13 SRAMs in the base, 13 in the ECO, 0 differ in master, place or orientation
   PASS pins: 172 ports frozen, 0 differ in their entry (shapes, place, orientation, status)
   PASS disturbance cap: 0 added and 66 moved of 48766 standard cells, 0.14% against 3%
        (1462 cells); 0 removed, 0 resized, 0 components unplaced

The denominator is the base's placed standard cells without fill (48,766).
The script fails on each of the six bad cases in ``tests/cases/eco``
(``make check-eco-cases``: a moved clock buffer, a shifted clock wire, a new
flop on a leaf net whose wire was also changed, a moved SRAM, a moved west
pin, and 2,000 moved cells).

The sign-off's frozen check against the base's ``final.def`` keeps the ports,
netlist, clock tree, logic, placement, pins, pin order and outline. The 66
ports and their buffers are its exceptions. It passed with 9 of 9 items and
the figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 66
and nets_rerouted 132.

Equivalence
-----------

``make eco-equivalence`` proves the revision B netlist equal to the base's
final netlist with ``scan_en`` held at 0 and the scan outputs left out. In
F3 the proof ended EQUIVALENT: 54,672 compare points in each netlist, all
compared, no difference and none left open. The SRAMs and antenna diodes
were compared at their pins, and the registers were left free rather than
paired by name. The verdict lines are kept with the tool notes
(``tools/README.rst``, Equivalence), and the hand-off copies the log as
``equivalence.log``.

Three instances of the base's netlist were left out of the proof. They are decap cells
(``FILLER_ANT_1``, ``_3`` and ``_9``) that the base's antenna repair placed as
fill. They have no signal pin, and the ECO's fill step replaced them with
ordinary fill. The sign-off's equiv and rtl checks also pass on revision B.

Port paths
----------

Worst setup path of each prediction port group at the slow corner, on the
sign-off's extracted parasitics of each database, with the base's and
revision B's budgets (``make port-paths``, ``make eco-port-paths``, run F3).
The project's session times with the kit's cell Liberty (revision 0.1.4) and
the sign-off with the copy in the layout flow's platform (revision 0.1.3). On
``pred_ready`` of revision B the first reads +0.125 ns and the second
+0.264 ns.

.. list-table::
   :header-rows: 1

   * - Database
     - Budget
     - ``pred_ready`` in (ns)
     - record out (ns)
     - fast-corner hold, in / out (ns)
   * - base
     - 3.5 ns
     - +0.952
     - +3.847
     - +0.141 / +0.137
   * - base
     - 4.35 ns
     - +0.102
     - +2.997
     - +0.141 / +0.137
   * - revision B
     - 3.5 ns
     - +0.975
     - +3.822
     - +0.132 / +0.143
   * - revision B
     - 4.35 ns
     - +0.125
     - +2.972
     - +0.132 / +0.143

The new pins did not cost slack. Under the same budget, revision B reads
0.02 ns more on ``pred_ready`` and 0.03 ns less on the record outputs than
the base. The input pin's own wire fell from 50 fF to 5 fF, and the port
buffer now drives 57 fF down to the prediction stage instead of 19 fF.

The binding path is the drop counter's increment, whose enable depends on
``pred_ready`` and which synthesis made the carry-in of the 16-bit
increment. The sign-off's own report of it under revision B::

   Startpoint: pred_ready (input port clocked by core_clk)
   Endpoint: u_tracker.drop_count[15]$_DFFE_PP0P_
                                 4.3500    5.9276 v input external delay
        1    4.7087    0.0295    0.0056    5.9332 v pred_ready (in)
        1   56.4204    0.0935    0.1624    6.0956 v input68/X (sg13g2_buf_4)
        3    9.8128    0.0970    0.1285    6.2241 ^ _31685_/Y (sg13g2_nor2b_2)
        ... 16 cells of the carry chain ...
        1   10.9182    0.2067    0.2126    9.2761 v _31722_/Y (sg13g2_xnor2_1)
                                           9.2769   data arrival time
                                 -0.2610    9.8989   clock uncertainty
                                 -0.3578    9.5411   library setup time
                                           0.2642   slack (MET)

No repair was needed, so the ECO has no sizing or buffering. If the budget
tightened further, the first step would be to size up the carry chain of the
drop counter, which has several single-drive stages, and the ECO may do that
without touching the trees.

What was not run or judged
--------------------------

* The held base wires are shown to the detailed router only. Global routing
  of the opened nets did not count them, and the route closed anyway.
* The clock report, clock offset, scan shift, floorplan and routed-area
  scripts ran on revision B. Their figures equal the base's except where
  this record says otherwise (clock report within 0.001 ns).
* Revision B adds no flop, so no new leaf connection or scan stitch was
  exercised. The measurement script's case with a joined leaf net shows
  that such a change is judged.
