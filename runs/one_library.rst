One cell library
================

Release 1.0 was signed off on the layout platform's copy of the cell
Liberty (revision 0.1.3), while synthesis, the layout flow, the hand-off
views and the project's timing sessions read the kit's own (revision 0.1.4).
Both sign-off configurations now name the kit's files for every corner, with
``[[corner]]`` entries for the cells and ``lib`` in each ``[[macro]]`` entry
for the SRAMs. Nothing else that builds a database changed, so the layouts
are those of release 1.0.

L1 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
224d290, started at 18:30. It rebuilt both databases, and both came out bit
for bit those of F3 (base ``final.def`` sha256 fe870d4d..., revision B
2d96e951...). The sign-off gave SIGNOFF PASS for both, and every project
step passed:

::

   PASS build (111 s)
   PASS eco-build (554 s)
   PASS sign-off, SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (3211 s)
   PASS sign-off-eco, SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record (3211 s)
   PASS clock-report (10 s)
   PASS clock-offset (11 s)
   PASS port-paths (15 s)
   PASS exception-endpoints (5 s)
   PASS scan-shift (4 s)
   PASS floorplan (6 s)
   PASS floorplan-cases (1 s)
   PASS routed-area (8 s)
   PASS eco-clock-report (11 s)
   PASS eco-clock-offset (11 s)
   PASS eco-port-paths (17 s)
   PASS eco-scan-shift (6 s)
   PASS eco-floorplan (12 s)
   PASS eco-routed-area (10 s)
   PASS eco-measure (22 s)
   PASS eco-measure-cases (138 s)
   PASS eco-equivalence (5 s)
   PASS reset-state (0 s)

The run took 70 minutes, most of them in the sign-off's DRC. ``runs/signoff.csv``
is the file that L1 wrote.

Before the full run, each configuration passed ``signoff validate`` and
``--only slack,clocks`` on F3's databases with its own output folder (setup
+0.368 ns base, +0.123 ns revision B, hold +0.092 ns, the figures of X1).

What reads the library
----------------------

In L1 every timing session, the clock and electrical checks, and the power
and IR analysis read ``libs.ref/sg13g2_stdcell/lib`` and
``libs.ref/sg13g2_sram/lib`` at their corner (power and IR at typ), as the
scripts that the sign-off wrote show. The sign-off's gate-level simulation
takes cell functions from Liberty without delays, and its logs do not name
the file. The functions of the two revisions differ only in notation
(``!RESET_B`` against ``RESET_B'``), so the result cannot depend on it. Its
SRAM model of the 256x64 macro still comes from the layout platform, a file
byte for byte equal to the kit's.

Before and after
----------------

F3 is release 1.0 (revision 0.1.3 in the sign-off), L1 this run. Port slack
is from the project's port-path session on the sign-off's parasitics, which
read revision 0.1.4 in both runs, so it does not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, F3
     - Base, L1
     - Revision B, F3
     - Revision B, L1
   * - Setup, func slow (ns)
     - +0.666
     - +0.368
     - +0.264
     - +0.123
   * - Setup, func typ / fast (ns)
     - +2.588 / +3.438
     - +2.485 / +3.360
     - +1.750 / +2.595
     - +1.647 / +2.527
   * - Setup, shift slow (ns)
     - +4.804
     - +4.666
     - +4.804
     - +4.666
   * - Hold, fast, func and shift (ns)
     - +0.109
     - +0.092
     - +0.109
     - +0.092
   * - Sample stream in, setup / hold (ns)
     - +12.685 / +0.108
     - +12.685 / +0.108
     - +12.685 / +0.108
     - +12.685 / +0.108
   * - AXI4-Lite in, setup / hold (ns)
     - +2.335 / +0.120
     - +2.335 / +0.120
     - +2.335 / +0.120
     - +2.335 / +0.120
   * - AXI4-Lite and ``irq`` out, setup / hold (ns)
     - +7.255 / +0.120
     - +7.255 / +0.120
     - +7.255 / +0.120
     - +7.255 / +0.120
   * - ``pred_ready`` in, setup / hold (ns)
     - +0.952 / +0.141
     - +0.952 / +0.141
     - +0.125 / +0.132
     - +0.125 / +0.132
   * - Prediction record out, setup / hold (ns)
     - +3.847 / +0.137
     - +3.847 / +0.137
     - +2.972 / +0.143
     - +2.972 / +0.143
   * - Power, workload (mW)
     - 71.77
     - 72.85
     - 71.77
     - 72.85
   * - Switching / internal / clock power (mW)
     - 16.69 / 55.07 / 10.91
     - 17.81 / 55.03 / 11.39
     - 16.69 / 55.07 / 10.92
     - 17.81 / 55.03 / 11.39
   * - IR drop, VDD / VSS
     - 0.11% / 0.10% (1.31 / 1.24 mV)
     - 0.11% / 0.10% (1.35 / 1.26 mV)
     - 0.11% / 0.10%
     - 0.11% / 0.10% (1.35 / 1.26 mV)
   * - Clock skew, port skew (ns)
     - 0.198, 0.073
     - 0.197, 0.073
     - 0.198, 0.073
     - 0.198, 0.073
   * - Clock slew at registers, typ (ps)
     - 133
     - 137
     - 133
     - 137

The newer library is slower on every path that binds, by 0.30 ns on the
lane frequency add and 0.14 ns on ``pred_ready`` of revision B, and its pins
load their nets a little more, which adds 1.1 mW of switching and clock
power. On ``pred_ready`` of revision B the sign-off now reads +0.123 ns and
the port-path session +0.125 ns, where release 1.0 had +0.264 ns against
+0.125 ns.

Worst paths
-----------

The excerpts are from L1's sign-off timing reports, with the clock paths cut
to their first and last lines.

Setup, func, slow, base. The lane frequency add, fed by the single-drive
``hyp_freq`` broadcast:

::

   Startpoint: u_sequencer.hyp_freq[1]$_DFFE_PP0P_
   Endpoint: g_lane[0].u_lane.frequency_next[23]$_DFFE_PP0P_
      Fanout  Cap      Slew    Delay    Time
                       0.0773  0.0015   1.6372 ^ u_sequencer.hyp_freq[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      5  133.1946      0.8429  0.9275   2.5647 ^ u_sequencer.hyp_freq[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
      2    7.1129      0.1757  0.3357   2.9003 v _56487_/Y (sg13g2_xnor2_1)
      ... 20 stages of the carry chain ...
      1   17.5960      0.4890  0.3330   7.6724 ^ _56617_/Y (sg13g2_a221oi_1)
      1   80.8006      1.1049  1.0444   8.7169 ^ _56618_/X (sg13g2_xor2_1)
      1    4.1254      0.2655  0.3021   9.0190 v _56619_/Y (sg13g2_a22oi_1)
      1    5.5248      0.1777  0.1468   9.1658 ^ _56620_/Y (sg13g2_o21ai_1)
                                        9.1661   data arrival time
                       0.1115  0.0015  10.0901 ^ g_lane[0].u_lane.frequency_next[23]$_DFFE_PP0P_/CLK
                              -0.2610   9.8291   clock uncertainty
                               0.0600   9.8890   clock reconvergence pessimism
                              -0.3546   9.5344   library setup time
                                        0.3683   slack (MET)

The next group is lane rotation, +0.462 ns (``g_lane[1].u_lane.cosine_s5[1]``
to ``rotated_q_s6[12]``). Two single-drive cells carry most of its loss: an
``a221oi_1`` driving 51 fF at a 1.05 ns slew (0.78 ns) and the ``inv_1``
behind it driving seven loads (0.65 ns). The tracker's dividend
(+0.464 ns) and the AXI readback into ``u_regs.axil_rdata[23]`` (+0.732 ns)
follow.

Setup, func, slow, revision B. ``pred_ready`` into the drop counter at the
4.35 ns budget:

::

   Startpoint: pred_ready (input port clocked by core_clk)
   Endpoint: u_tracker.drop_count[15]$_DFFE_PP0P_
                       0.1193  0.0017   1.6111 ^ g_lane[0].u_lane.earlier_pair_q[2][0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                               4.3500   5.9611 v input external delay
      1    4.9450      0.0298  0.0059   5.9669 v pred_ready (in)
      1   56.9688      0.0943  0.1631   6.1300 v input68/X (sg13g2_buf_4)
      3   10.5924      0.1015  0.1329   6.2629 ^ _31685_/Y (sg13g2_nor2b_2)
      ... 13 stages of the counter's enable and carry ...
      1    4.2857      0.1625  0.1547   8.9729 v _31721_/Y (sg13g2_nand2_1)
      1   34.8919      0.0679  0.2108   9.1836 v rebuffer44876/X (sg13g2_buf_4)
      1   11.1025      0.2095  0.2144   9.3981 v _31722_/Y (sg13g2_xnor2_1)
                                        9.3990   data arrival time
                       0.1471  0.0009  10.1436 ^ u_tracker.drop_count[15]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                              -0.2610   9.8826   clock uncertainty
                              -0.3605   9.5220   library setup time
                                        0.1231   slack (MET)

The next paths of revision B are the other bits of the same counter
(+0.251 ns on ``drop_count[11]``), and then the base's lane add.

Hold, fast, func and shift, both databases. The same scan hop is worst in
both modes:

::

   Startpoint: u_metric.stage_lanes[22]$_DFF_PP0_
   Endpoint: u_metric.stage_lanes[20]$_DFF_PP0_
                       0.0755  0.0015   0.5987 ^ u_metric.stage_lanes[22]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      2    8.4317      0.0299  0.1508   0.7495 v u_metric.stage_lanes[22]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.0300  0.0004   0.7500 v u_metric.stage_lanes[20]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                        0.7500   data arrival time
                       0.0792  0.0014   0.7231 ^ u_metric.stage_lanes[20]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                               0.0500   0.7731   clock uncertainty
                              -0.0298   0.7433   clock reconvergence pessimism
                              -0.0851   0.6583   library hold time
                                        0.0917   slack (MET)

The next hold paths are a second hop in the metric unit (+0.097 ns) and a
chain hop between lanes 2 and 1 (+0.098 ns).

Port interfaces, from ``make port-paths`` in L1 on the sign-off's parasitics
and library. The sample stream and AXI4-Lite rows hold for both databases,
and the prediction budgets are 3.5 ns on the base and 4.35 ns on revision B.
The sign-off's own report of revision B reads +0.123 ns on ``pred_ready``,
2 ps below this session:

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
     - ``axil_araddr[3]`` to ``u_regs.axil_rdata[23]``
     - +0.120
   * - AXI4-Lite and ``irq`` out
     - 7.8 ns
     - +7.255
     - ``u_regs.axil_rdata[6]`` to ``axil_rdata[6]``
     - +0.120
   * - ``pred_ready`` in, base
     - 3.5 ns
     - +0.952
     - ``pred_ready`` to ``u_tracker.drop_count[15]``
     - +0.141
   * - Prediction record out, base
     - 3.5 ns
     - +3.847
     - ``u_tracker.pred_data[45]`` to ``pred_data[45]``
     - +0.137
   * - ``pred_ready`` in, revision B
     - 4.35 ns
     - +0.125
     - ``pred_ready`` to ``u_tracker.drop_count[15]``
     - +0.132
   * - Prediction record out, revision B
     - 4.35 ns
     - +2.972
     - ``u_tracker.pred_data[38]`` to ``pred_data[38]``
     - +0.143

Thinnest margins
----------------

* Revision B, ``pred_ready`` into ``drop_count[15]``, +0.123 ns. The drop
  counter's increment is enabled by ``pred_ready`` and ripples through 16
  bits behind the port, and the 4.35 ns budget leaves 4.1 ns inside the
  block for it. The RTL is frozen, so the next step would be sizing within
  the ECO's 3% cap. The three ``and3_1`` of the carry take 0.82 ns together,
  so they would be sized up first, and the counter's other bits checked
  after each step, because they follow within 0.13 ns.
* Base, the lane frequency add, +0.368 ns. ``hyp_freq`` is broadcast to
  the three lanes from one ``sdfrbpq_1`` (133 fF, 0.84 ns slew, 0.93 ns
  clock to output), and the last ``xor2_1`` drives 81 fF of wire (1.04 ns).
  Next would be a stronger flop or a buffer after it, and a stronger cell
  for the long net, both in the base flow's repair. These two stages take
  almost 2 ns of the path between them.
* Hold, the scan hop in the metric unit at fast, +0.092 ns. The two flops
  hang on leaves that arrive 0.12 ns apart and the hop has no cell between
  them. A delay cell on ``SCD`` or stitching that chain in leaf order would
  add margin without touching the tree.

None of the three fails, so no repair was made.

Project scripts added
---------------------

``scripts/exception_endpoints.tcl`` (``make exception-endpoints``) and
``scripts/handoff_views.tcl`` (``make handoff``) are reports. Each was seen
to fail on a bad input in L1's work folder: the first, given an empty
constraint file, stopped with "no path for from the reset pins in func"
(exit 1), and the second, given a missing SPEF, stopped with STA-1640
(exit 1), which fails the hand-off.
