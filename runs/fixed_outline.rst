Closure at the fixed outline
============================

The signed-off layout of run F2 had the outline sized from synthesis, 1.44 um
wider than the outline fixed at RTL freeze. The floorplan now takes the
frozen core (2,736.00 x 1,712.34 um) and die (2,756.16 x 1,735.02 um) as
settings in ``flow/config.tcl`` and no longer computes them from the
netlist's area, so a later netlist change shows as a change of utilization.
The floorplan check holds the placed DEF to exactly that die and core, and
fails on the case ``tests/cases/floorplan/other_die.def`` (the F2 die).

Two runs closed it:

* C1 is ``make signoff`` on a clean clone of commit 6133a66, the base alone,
  before revision B existed. Every check that had ended passed, and DRC was
  still running when the machine was shut down. Its log was lost with the
  machine, so C1 decided only that the fixed outline routes and meets timing.
* F3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
  77f69f6. It rebuilt the base and revision B and signed off both (run
  record of revision B). The base ``final.def`` of F3 is bit for bit that of
  C1 (sha256 fe870d4d...).

The base of F3 passed every check, the goals check judging ``die_area_um2``
and the throughput:

::

   PASS  lock         2 of 2       PASS  slack        39 of 39
   PASS  design      14 of 14      PASS  grid          7 of 7
   PASS  size         2 of 2       PASS  constrained  19 of 19
   PASS  structure    7 of 7       PASS  exceptions    3 of 3
   PASS  bench       14 of 14      PASS  clocks       22 of 22
   PASS  equiv        6 of 6       PASS  sdc          22 of 22
   PASS  crossings    9 of 9       PASS  routing       6 of 6
   PASS  coverage     3 of 3       PASS  power         5 of 5
   PASS  antenna      1 of 1       PASS  macros       15 of 15
   PASS  placement    3 of 3       PASS  gatesim      18 of 18
   PASS  parasitics   3 of 3       PASS  ir            2 of 2
   PASS  electrical  19 of 19      PASS  rtl           7 of 7
   PASS  corners     12 of 12      PASS  lvs          12 of 12
   PASS  mutants      2 of 2       PASS  drc           3 of 3
   PASS  goals        3 of 3       (die_area_um2 4.782e+06 within 4.781e+06 to 4.7825e+06,
                                    hypotheses_per_lane_cycle 0.99954, at least 0.99)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS build (132 s)
   PASS sign-off, SIGNOFF PASS hematite_acq (3237 s, DRC 3186 s)
   PASS clock-report (8 s)
   PASS clock-offset (9 s)
   PASS port-paths (14 s)
   PASS scan-shift (4 s)
   PASS floorplan (5 s)
   PASS floorplan-cases (1 s)
   PASS routed-area (6 s)
   PASS reset-state (0 s)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 (synthesis-sized outline)
     - F3 (fixed outline)
   * - Die
     - 2,757.60 x 1,735.02 um, 4,784,491 um2
     - 2,756.16 x 1,735.02 um, 4,781,993 um2
   * - Utilization (routed, fill excluded)
     - 55.89%
     - 55.87%
   * - Placed standard cells, fill and taps excluded
     - 48,977
     - 48,766
   * - Setup, func slow
     - +0.776 ns
     - +0.666 ns
   * - Hold, fast (func and shift)
     - +0.124 ns
     - +0.109 ns
   * - Global-route overflow
     - 0
     - 0
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Power (workload), worst IR drop
     - 72.0 mW, 0.13%
     - 71.8 mW, 0.11% (VDD), 0.10% (VSS)
   * - Wire, vias
     - 3.06 m, 354,332
     - 3.06 m, 349,524
   * - Setup, func typ / fast; shift slow
     - +2.682 / +3.508 ns; +4.638 ns
     - +2.588 / +3.438 ns; +4.804 ns

The 1.44 um narrower core changes every placement, so the worst paths of F3
are not the worst paths of F2. Setup lost 0.11 ns on a different path, hold
lost 0.015 ns, and repair and the tree used 211 fewer cells.

Worst paths
-----------

The excerpts are from the sign-off's timing reports of F3, with the clock
paths cut to their first and last lines.

Setup, func, slow corner. The lane's frequency step adds the hypothesis
frequency from the sequencer to the lane's accumulator:

::

   Startpoint: u_sequencer.hyp_freq[1]$_DFFE_PP0P_
   Endpoint: g_lane[0].u_lane.frequency_next[23]$_DFFE_PP0P_
      Fanout  Cap     Slew    Delay   Time
                      0.0754  0.0015  1.6216 ^ u_sequencer.hyp_freq[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      5  131.3083     0.8312  0.9179  2.5395 ^ u_sequencer.hyp_freq[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
      2    6.4985     0.1684  0.3250  2.8644 v _56487_/Y (sg13g2_xnor2_1)
      ... 20 stages of the carry chain ...
      1   16.9569     0.4760  0.3231  7.4215 ^ _56617_/Y (sg13g2_a221oi_1)
      1   80.5224     1.1002  1.0363  8.4578 ^ _56618_/X (sg13g2_xor2_1)
      1    3.8662     0.2625  0.2968  8.7546 v _56619_/Y (sg13g2_a22oi_1)
      1    5.3028     0.1739  0.1441  8.8987 ^ _56620_/Y (sg13g2_o21ai_1)
                                      8.8991   data arrival time
                      0.1174  0.0016 10.1277 ^ g_lane[0].u_lane.frequency_next[23]$_DFFE_PP0P_/CLK
                             -0.2610  9.8667   clock uncertainty
                             -0.3522  9.5646   library setup time
                                      0.6656   slack (MET)

What limits it: ``hyp_freq`` is broadcast to the three lanes from one
single-drive scan flop (131 fF, 0.92 ns clock to output), the sum ripples
through 24 bits, and the last ``xor2_1`` drives 80 fF of wire (1.04 ns). If
this path tightened, the first steps would be to size up the ``hyp_freq``
flops or give each lane its own copy, and to size the ``xor2_1`` on the long
net. Both are local to the sequencer and the lane.

The next group is the tracker's extrapolation, a subtraction from the grid's
first sample into the divider's dividend, behind a long rebuffered wire from
the sequencer in the north-west to the tracker in the south:

::

   Startpoint: u_sequencer.grid_first[0]$_DFFE_PP0P_
   Endpoint: u_tracker.dividend[31]$_DFF_PP0_
                      0.1201  0.0040  1.6212 ^ u_sequencer.grid_first[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      1   10.2889     0.0932  0.3937  2.0150 ^ u_sequencer.grid_first[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
      2  180.0607     0.1594  0.2217  2.2367 ^ rebuffer44186/X (sg13g2_buf_8)
      3  174.2242     0.1559  0.2659  2.5026 ^ rebuffer44187/X (sg13g2_buf_8)
      ... 32 stages of the subtractor ...
      1   17.6592     0.2975  0.3744  8.7558 ^ _34503_/Y (sg13g2_xnor2_1)
      1    3.6882     0.0962  0.1678  8.9236 v _34509_/Y (sg13g2_o21ai_1)
                                      8.9239   data arrival time
                             -0.2610  9.9144   clock uncertainty
                             -0.3311  9.6335   library setup time
                                      0.7096   slack (MET)

What limits it: the two buffers on the wire across the die take 0.49 ns,
and the subtraction ripples through 32 bits. ``grid_first`` is loaded once
a grid, so if this path tightened, a register copy of it beside the tracker
would take the wire out of the path. Lane
rotation (``cosine_s5`` to ``rotated_q_s6``, +0.851 ns) is the third group.

The worst path into ``axi_clk`` (+0.886 ns) is the tracker readback, from the
``rd_ack_toggle`` flop of the core side through the read-data mux into
``u_regs.axil_rdata[23]``, timed from core to axi edges as synchronous. Its
two single-drive stages (``a21oi_1`` and ``nand4_1`` on 60 fF) take 2.0 ns,
and they would be sized first.

Hold, func and shift, fast corner. The same path is worst in both modes, a
hop of a scan chain inside the metric unit from ``Q`` of one flop to ``SCD``
of the next:

::

   Startpoint: u_metric.stage_lanes[22]$_DFF_PP0_
   Endpoint: u_metric.stage_lanes[20]$_DFF_PP0_
                      0.0810  0.0016  0.6113 ^ u_metric.stage_lanes[22]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      2    9.0022     0.0311  0.1538  0.7651 v u_metric.stage_lanes[22]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                      0.0311  0.0005  0.7655 v u_metric.stage_lanes[20]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                      0.7655   data arrival time
                      0.0755  0.0014  0.7151 ^ u_metric.stage_lanes[20]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              0.0500  0.7651   clock uncertainty
                             -0.0859  0.6565   library hold time
                                      0.1090   slack (MET)

What limits it: the two flops hang on different leaves whose arrivals differ
by 0.10 ns, and the scan hop has no cell between them. The ``SCD`` arc is
timed in func mode as well, so the hop appears in both modes. If
it tightened, a delay cell on the ``SCD`` input, or stitching the chain in
leaf order, would fix it without touching the tree.

Port interfaces
---------------

``make port-paths`` times the worst path of each port interface on the base
database, with the sign-off's extracted parasitics of F3 and the functional
constraints, in a session of the layout tool for each corner. Note that this
session reads the kit's cell Liberty (revision 0.1.4) and the sign-off the
copy in the layout flow's platform (revision 0.1.3). On ``pred_ready`` of
revision B this session reads 0.14 ns less slack than the sign-off
(+0.125 ns against +0.264 ns), so the figures here are the tighter ones.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup, slow (ns)
     - Worst setup path
     - Hold, fast (ns)
   * - Sample stream in
     - 10.0 ns
     - +12.685
     - ``smp_tdata[30]`` to ``u_writer.in_data[30]``
     - +0.108
   * - AXI4-Lite in
     - 7.8 ns
     - +2.335
     - ``axil_araddr[3]`` through the read mux to ``u_regs.axil_rdata[23]``
     - +0.120
   * - AXI4-Lite and ``irq`` out
     - 7.8 ns
     - +7.255
     - ``u_regs.axil_rdata[6]`` to ``axil_rdata[6]``
     - +0.120
   * - ``pred_ready`` in
     - 3.5 ns
     - +0.952
     - ``pred_ready`` to ``u_tracker.drop_count[15]``
     - +0.141
   * - Prediction record out
     - 3.5 ns
     - +3.847
     - ``u_tracker.pred_data[45]`` to ``pred_data[45]``
     - +0.137

The prediction input, in full (``port_paths_base_slow.log``)::

   Startpoint: pred_ready (input port clocked by core_clk)
   Endpoint: u_tracker.drop_count[15]$_DFFE_PP0P_
   Fanout      Cap     Slew    Delay     Time   Description
                               0.000    0.000   clock core_clk (rise edge)
                               1.611    1.611   clock network delay (propagated)
                               3.500    5.111 v input external delay
        1    0.050    0.084    0.054    5.165 v pred_ready (in)
        1    0.019    0.047    0.164    5.329 v input68/X (sg13g2_buf_4)
        3    0.011    0.097    0.106    5.435 ^ _31685_/Y (sg13g2_nor2b_2)
        2    0.007    0.144    0.190    5.625 v _31688_/Y (sg13g2_nand3_1)
        1    0.007    0.232    0.174    5.799 ^ _31690_/Y (sg13g2_nor2_1)
        1    0.013    0.075    0.115    5.914 v rebuffer44655/Y (sg13g2_inv_2)
        2    0.036    0.073    0.087    6.001 ^ rebuffer44656/Y (sg13g2_inv_4)
        2    0.040    0.169    0.279    6.280 ^ _31693_/X (sg13g2_and2_2)
        2    0.011    0.193    0.152    6.432 v _31695_/Y (sg13g2_nand2_2)
        2    0.008    0.236    0.161    6.593 ^ _31696_/Y (sg13g2_nor2_2)
        2    0.012    0.125    0.301    6.893 ^ _31700_/X (sg13g2_and3_1)
        2    0.009    0.187    0.128    7.021 v _31703_/Y (sg13g2_nand2_2)
        2    0.011    0.171    0.158    7.179 ^ _31705_/Y (sg13g2_nor2_2)
        2    0.012    0.116    0.278    7.457 ^ _31708_/X (sg13g2_and3_1)
        2    0.009    0.084    0.238    7.695 ^ _31712_/X (sg13g2_and3_1)
        2    0.011    0.158    0.108    7.803 v _31716_/Y (sg13g2_nand2_2)
        3    0.015    0.234    0.186    7.989 ^ _31718_/Y (sg13g2_nor2_2)
        1    0.004    0.162    0.155    8.144 v _31721_/Y (sg13g2_nand2_1)
        1    0.035    0.068    0.211    8.354 v rebuffer44876/X (sg13g2_buf_4)
        1    0.011    0.209    0.214    8.569 v _31722_/Y (sg13g2_xnor2_1)
                      0.209    0.001    8.570 v u_tracker.drop_count[15]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                        8.570   data arrival time
                               8.696    8.696   clock core_clk (rise edge)
                               1.448   10.144   clock network delay (propagated)
                              -0.261    9.883   clock uncertainty
                              -0.360    9.522   library setup time
                                        9.522   data required time
                                        0.952   slack (MET)

The prediction output, in full::

   Startpoint: u_tracker.pred_data[45]$_DFFE_PP0P_
   Endpoint: pred_data[45] (output port clocked by core_clk)
   Fanout      Cap     Slew    Delay     Time   Description
                               0.000    0.000   clock core_clk (rise edge)
                               1.578    1.578   clock network delay (propagated)
                      0.114    0.000    1.578 ^ u_tracker.pred_data[45]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        3    0.051    0.335    0.591    2.169 ^ u_tracker.pred_data[45]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        1    0.035    0.230    0.368    2.537 ^ output194/X (sg13g2_buf_1)
                      0.230    0.004    2.541 ^ pred_data[45] (out)
                                        2.541   data arrival time
                               8.696    8.696   clock core_clk (rise edge)
                               1.393   10.089   clock network delay (propagated)
                              -0.261    9.828   clock uncertainty
                               0.060    9.888   clock reconvergence pessimism
                                        9.888 ^ g_lane[0].u_lane.earlier_pair_q[2][1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              -3.500    6.388   output external delay
                                        6.388   data required time
                                        3.847   slack (MET)

The input budget counts from the mean clock arrival at the port registers
(1.611 ns here), and the output budget from a register at that mean.

What this means for revision B. The output is a flop and one buffer, 0.96 ns
from the clock pin, so it has 2.6 ns left even at 4.35 ns. The input path
ends in the 16-bit drop counter. Its increment enable depends on
``pred_ready``, and synthesis made the enable the carry-in of the increment,
so the port ripples through 18 cells (3.24 ns after the input buffer). It
has 0.95 ns at 3.5 ns.
Raising the budget to 4.35 ns takes 0.85 ns of that, so the same path keeps
+0.10 ns on the base placement (``port_paths_revision_b_slow.log``). Revision
B therefore needs no repair if the moved pin does not lengthen the input
wire by more than about 0.1 ns. If it did, the first steps would be to size
the single-drive stages of the chain (``nand3_1``, ``nor2_1``, ``and3_1``)
and to buffer the pin's wire, both local to the tracker's output stage.

Clock offset at the pins
------------------------

``make clock-offset`` times the paths between ``core_clk`` and ``axi_clk`` on
the base database, with the sign-off's extracted parasitics of F3 and the
functional constraints, at each corner. It then applies the tolerated offset
as source latency of ``axi_clk`` and checks that the binding slack falls to 0.

.. list-table::
   :header-rows: 1

   * - Corner
     - core to axi setup (ns)
     - core to axi hold (ns)
     - axi to core setup (ns)
     - axi to core hold (ns)
     - ``axi_clk`` late by at most (ns)
     - ``axi_clk`` early by at most (ns)
   * - slow
     - 0.730
     - 0.340
     - 3.455
     - 0.492
     - 0.340
     - 0.492
   * - typ
     - 3.751
     - 0.241
     - 5.519
     - 0.252
     - 0.241
     - 0.252
   * - fast
     - 5.417
     - 0.186
     - 6.693
     - 0.125
     - 0.186
     - 0.125

A late ``axi_clk`` takes from the hold slack of core-to-axi paths and adds to
their setup slack, and an early one does the same to the axi-to-core paths.
The block tolerates ``axi_clk`` up to 0.186 ns late and 0.125 ns early at its
pins, both set by hold at the fast corner. The cross-check lines read, for
example at the fast corner::

   OFFSET tolerated fast axi_clk late 0.186 early 0.125
   OFFSET late fast core_clk to axi_clk hold -0.000
   OFFSET cross-check fast late binding slack -0.000
   OFFSET early fast axi_clk to core_clk hold -0.000
   OFFSET cross-check fast early binding slack -0.000

Revision B gives the same table (``make eco-clock-offset``, F3).

What was not run or judged
--------------------------

* C1's log and reports were lost with its machine. Its DRC verdict is not
  known, and F3 stands for the base in every figure above.
* The notes of F3 list what the sign-off did not judge: the density rules
  (no fill is drawn), the inside of the SRAMs, glitch power, and the drop of
  the chip grid above the block pins.
