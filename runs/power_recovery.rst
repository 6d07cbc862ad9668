Power recovery
==============

Release 1.3 lowers the workload power of the base at the same function,
period, outline, lanes, SRAMs and spare clusters. The figure is the sign-off's
``power_mw``: the testbench's ``workload`` run on the final netlist, with the
extracted parasitics, at the typical corner. Release 1.2's base read
72.90 mW (run Q5). The aim was 65.6 mW or less.

Every trial below is a base layout built with ``make finish`` and judged with
``signoff run --only power`` in a folder of its own, on the commit or work
tree named. The class table comes from ``scripts/power_breakdown.py`` for Q5.
For the trials the columns are read from the cell and instance names of each
power table (scan flip-flops, ``clkbuf``/``clock_leaf`` cells, gates, and all
other cells but the SRAMs), so their last column also holds repair buffers
and ties.

The breakdown before
--------------------

``runs/power_breakdown_q5.txt`` holds the whole table of Q5's base. Its
classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Share
   * - Flip-flops
     - 10,219
     - 51.61
     - 70.8%
   * - Clock buffers
     - 1,703
     - 11.31
     - 15.5%
   * - Other logic
     - 27,339
     - 8.19
     - 11.2%
   * - SRAM macros
     - 13
     - 0.95
     - 1.3%
   * - Repair buffers
     - 4,660
     - 0.78
     - 1.1%
   * - Clock gates
     - 19
     - 0.05
     -
   * - Hold delay cells
     - 245
     - 0.02
     -
   * - Tie cells, scan_en buffers, spares
     - 2,706, 1,854, 396
     - 0.0004 (leakage only)
     -

The three lanes hold 6,973 of the flip-flops and draw 44 mW of the 51.6. Of
these, 5,544 are the delay lines (16.4 mW each for I and Q over the three
lanes) and 1,219 the lane pipeline. The lane gates are open in 92% of the
workload's core cycles, so these flip-flops are clocked nearly all the time,
and neither the delay lines nor the pipeline registers have an enable. The
enabled banks outside the lanes (metric unit, sequencer, capture writer,
tracker, register block) and the lanes' hypothesis registers draw 6.7 mW,
most of it clock power: an enabled flip-flop that holds its value draws
4.3 to 4.9 uW at 115 MHz.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Line aimed at
     - Change
     - Power (mW)
     - Flip-flops / clock buffers / gates / other (mW)
     - Result
   * - Q5
     - (before)
     - release 1.2, be311a7
     - 72.904
     - 51.61 / 11.31 / 0.05 / 9.00
     -
   * - W1
     - flip-flops
     - clock gates inferred in synthesis on enabled banks of four bits or more: 168 gates for 929 bits in the metric unit, the sequencer and the lanes' hypothesis registers; a buf_4 leaf below each gate
     - 71.159
     - 48.26 / 12.22 / 0.40 / 9.32
     - flip-flops -3.35 mW, but the tree builder drove the sink clusters with buffers, +0.92 mW
   * - W2
     - clock buffers, ties
     - buf_2 leaves below the new gates; ties shared
     - 70.364
     - 48.27 / 11.54 / 0.39 / 9.21
     - repair gave every pin its own tie again (RSZ-9912)
   * - W3
     - clock buffers
     - inverters (inv_2) drive the sink clusters
     - 69.873
     - 48.27 / 10.97 / 0.39 / 9.28
     - -0.49 mW: an inv_2 leaf draws half the internal power of a buf_2 leaf at the same load
   * - W4
     - clock buffers
     - a tree of inverters only
     - stopped after the tree
     -
     - core_clk skew 724 ps and 721 ps of slew at a register
   * - W5
     - ties
     - shared ties held dont_touch, up to 8 pins within 20 um
     - 69.920
     - 48.30 / 11.03 / 0.39 / 9.25
     - 2,707 ties to 778, 19,646 to 5,646 um2; metal fix 1 stopped, see below
   * - W6
     - oversized cells
     - ``repair_timing -recover_power 100`` on the routed wires, keeping 0.2 ns of setup slack
     - 69.921
     - 48.29 / 11.02 / 0.39 / 9.25
     - no gain
   * - W7
     - clock buffers
     - sink clusters of 50 um in place of 100 um
     - stopped at global route
     -
     - 1,493 leaf drivers in place of 1,140, 5,300 um more clock wire, one gcell edge over capacity
   * - W8
     - other logic
     - synthesis with a power weight (``-power 1``)
     - 70.620
     - 48.25 / 11.64 / 0.55 / 9.22
     - 239 gates, more clock buffers
   * - W9
     - clock buffers
     - slew aim of the tree 0.24 ns in place of 0.18 ns
     - 69.891
     - 48.29 / 10.96 / 0.39 / 9.28
     - -0.03 mW, within the spread of two builds; 0.179 ns at the slow corner, not taken
   * - W10
     - flip-flops
     - gates and their enables merged into the plain netlist (below); W3 and W5 kept
     - 69.892
     - 48.30 / 11.11 / 0.39 / 9.15
     - metal fix 1 builds again; 301.7 fF on one flop output in the sign-off's electrical check
   * - W11
     - (repair)
     - loads repaired on the extracted routes
     - 69.891
     - 
     - electrical, slack and power pass; the base of release 1.3 (bbf3fc7)
   * - W12
     - flip-flops
     - the writer's 676 bits gated, from a gated build whose ``smp_clk`` synchronizer has ``test_mode`` tied low (run S3, below)
     - stopped at global route
     - 
     - 296 gates for 1,605 bits; 114 gcell edges over capacity at the east mouth of the buffer bank's upper channel

W1 to W9 were work trees on bb50025 with the change named, W10 the work tree
of 1aa3399 and W11 commit bbf3fc7.

Metal fix 1 on a new synthesis
------------------------------

W5 kept the tracker and the register block out of clock gating, as the
review of the plan asks, yet ``eco/mf1.tcl`` stopped on it:

::

   Error: mf1.tcl, 320 MF1 finds no gate from skid_valid into the drop count alone

The gates changed the timing that synthesis saw elsewhere, and it mapped the
tracker's and register block's logic anew. In release 1.2's netlist
``skid_valid`` drives a nand2 and the nand3 that starts the count's carry,
and an o21ai drives ``axil_rdata[8]``. Sixteen syntheses with other sets of
gated registers (the cones' source registers left out too, only the lanes,
only the sequencer, four or eight bits at least), with the operators of
release 1.2's run followed (``-like``) and with the two modules kept apart,
all gave another structure in at least one of the two places (run S1). A
mapping that changes with every gate cannot carry a fix that is found by
structure.

The synthesis now runs twice. The plain run is release 1.2's, and its netlist
is byte for byte release 1.2's synthesized netlist. The gated run infers the
gates, and ``scripts/merge_clock_gates.py`` copies each gate with its enable
logic (356 cells, cut at register outputs, ports and constants) into the
plain netlist and moves the 929 flip-flops behind the gates to them. The
enable multiplexers of the plain netlist stay in front of the gated
flip-flops, so the merged netlist computes exactly what the plain one does
whenever a gate is open, and the proof does not need the gated run: the
synthesized and placed netlists proved equal to the RTL with the plain run's
hints, and ``eco/mf1.tcl`` found the same carry gate (``_31688_/C``) and read
mux as on release 1.2. The multiplexers cost about 15,500 um2 against W5,
which the shared ties pay for (55.936% routed in W11).

The capture writer's 690 enabled bits (1.14 mW) get no gate from the gated
run in the full design, although a run of the writer alone, with its reset
synchronizer and a crossing input, gates 676 of them. Ten gated syntheses of
the full design (run S2, work tree of 9d7372c, scratch copies of the synthesis
script) looked for the cause; each changed one thing against the gated run of
``tools/synth.tcl``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - S2a
     - the stream input registers taken off the list of registers kept ungated
     - the same netlist (same cell report), 168 gates for 929 bits
   * - S2b
     - the constraints without the exceptions from ``core_clk`` and ``axi_clk`` into ``smp_clk``
     - 168 gates for 929 bits, none in the writer
   * - S2c
     - gating asked for the writer's registers alone
     - no gate: the synthesis reports that no enable can be taken
   * - S2d
     - S2c, and the constraints without any clock-crossing exception
     - no gate, same report
   * - S2e
     - S2c, and constraints of three clocks, the mode's case analysis, the reset and stream input delays and asynchronous clock groups only
     - no gate, same report
   * - S2f
     - S2c, and the three reset ports named as resets
     - no gate, same report
   * - S2g
     - S2c, on a copy of the RTL whose ``smp_clk`` reset synchronizer asserts synchronously, as the other two do
     - no gate, same report
   * - S2h
     - S2c, with a weight on power (``-power 1``)
     - no gate, same report
   * - S2i
     - S2c, without the register policy that pairs registers by name
     - no gate, same report
   * - S2k
     - S2c, with gates that the writer's asynchronous reset shuts
     - no gate, same report

So neither the constraints, the synchronizer's assertion style, the register
policy nor a weight on power decides it. S2g kept the synchronizer's
test-mode bypass, which run S3 found to be the cause.

Run S3 (work tree of a9584ec, scratch copies of the synthesis script with the
top, the constraints and the gated names replaced) narrowed it down. Each
trial is the gated synthesis with gating asked for the writer's registers;
``tests/cases/writer_gating/wtop.sv`` is the wrapper that S3c to S3g build,
and its defines choose the reset:

.. list-table::
   :header-rows: 1

   * - Trial
     - Design
     - Result
   * - S3a
     - the whole top with every unit but the writer and the reset
       synchronizers as black boxes; with the project's constraints, with
       three clocks in asynchronous groups, and with ``smp_clk`` alone, for
       the names ``u_writer.*``, ``u_writer`` and all registers (six builds)
     - no gate in any
   * - S3b
     - the writer as the top, ``smp_clk`` and the stream input delay only
     - 128 gates for 676 bits
   * - S3c
     - the wrapper, the writer's clear straight from the reset port
     - 128 gates for 676 bits
   * - S3d
     - the wrapper with the project's ``smp_clk`` reset synchronizer
       (asynchronous assertion, test-mode bypass ``rst_n = test_mode ?
       rst_pin_n : sync``), ``test_mode`` held at 0 by case analysis; also
       with synchronous assertion, and each with the reset port timed to
       ``smp_clk`` (four builds)
     - no gate in any
   * - S3e
     - the wrapper with a copy of the synchronizer whose bypass is left out
     - 128 gates for 676 bits
   * - S3f
     - the wrapper with that copy and its bypass
     - no gate
   * - S3g
     - the whole design's gated build on a copy of the top whose ``smp_clk``
       synchronizer has ``test_mode`` tied low, with the gated names of
       ``tools/synth.tcl``
     - 296 gates for 1,605 bits: the 168 gates and 929 bits of before, and
       128 gates for the writer's 676 bits

So the synthesis takes no enable in the writer while the test-mode bypass
multiplexer stands before the registers' clear, although the case analysis
holds ``test_mode`` at 0. Why the core-domain registers behind the same kind
of multiplexer still get their gates was not found. Attempt W12 below uses
this.

Attempt W12: the writer's gates
-------------------------------

Line aimed at: flip-flops, the capture writer's 690 enabled bits (1.14 mW).
Change (work tree of a9584ec): the gated build reads a copy of the top with
``test_mode`` tied low at the ``smp_clk`` synchronizer, as in S3g, and the
merge pairs a register of the gated netlist with the plain one of the same
RTL name, since the tie changes the tag that synthesis appends to the
writer's registers (``$_DFF_PN0_`` against ``$_DFF_PP0_``). The plain
netlist, and with it metal fix 1's cones, stays as it was; the tie could
reach the merged netlist only through an enable that reads the writer's
reset, which the equivalence proofs, with ``test_mode`` free, would show.

The merge gave 296 gates, 563 cells of enable logic and 1,605 flip-flops
moved to gates. The run was stopped at global route: 114 gcell edges stayed
over capacity (146 edges and 188 tracks in the last round; Q8's base ended
with none), all horizontal, at the east mouth of the buffer bank's upper
channel (x 1,400 to 1,500 um, y 750 to 920 um), on the bank's sample nets and
the metric unit's nets. The new cells lie in the writer's region in the
north-west, and the region around the mouth holds fewer cells than in Q8
(238 against 307 cell origins, after the tree), so the overflow comes from
nets that the new placement routes through the mouth. Q8's global route
started from 13,407 tracks of overflow (W12: 14,429) and cleared them in its
rounds, so the block routes close to its limit, and a fix would be floorplan
work on the channel for 1.14 mW, which cannot close the goal. W12 is not taken, and the flow keeps Q8's synthesis.

What limits the goal
--------------------

``runs/power_breakdown_q8.txt`` is the breakdown of Q8's base, written by
``make power-breakdown`` at commit 4650c77 (which adds the table of
flip-flops by register) from Q8's ``power/instances.tsv`` and final netlist;
its unit and class tables are byte for byte those of
``runs/power_breakdown_q7.txt``. Its figures, in mW of the 69.891 mW total:

=====================================================  ========  ===========
part of the base (run Q8)                              power     cells
=====================================================  ========  ===========
lane delay lines, ``symbol_i`` and ``symbol_q``        34.842    5,544 flops
rest of the three lanes (pipeline, hypothesis, gates)   8.989    1,432
clock buffers and inverters (all domains)              11.107    2,028
other logic, named ``_N_`` by synthesis                 8.230    27,687
flip-flops outside the lanes                            4.483    3,246
SRAM macros, repair buffers, clock gates, the rest      2.240    8,762
=====================================================  ========  ===========

The delay lines alone draw half of the block's power (72.1% of the
flip-flop power): 6.3 uW a flip-flop, of which the clock pin takes about
2.2 uW (21.2 fJ a cycle in the typical Liberty, in 92% of the cycles) and
the data the rest, since a new word enters every cycle of a pass. They are
held as they are, and so is the rest of the lanes, whose registers have no
enable and load in every cycle of a pass. The leaves' charge of the delay
lines' own clock pins, about 2.5 mW (2.94 fF a pin at 1.2 V and 115 MHz in
92% of the cycles; an estimate from the Liberty, not a sign-off figure), is
fixed by them as well.

The goal needs 4.291 mW less. Outside the lanes' own cells the block draws
26.06 mW, so the goal asks 16.5% of it, or about 18% of what remains beside
the delay lines' clock pins. The attempts show what that part gives:

* flip-flops outside the lanes, 4.48 mW, about the 4.29 mW missing, so the
  goal would need nearly all of them never clocked. Among them the capture
  writer's 690 enabled bits (1.14 mW) get no gate while the ``smp_clk``
  reset synchronizer's test-mode bypass stands before their clear (run S3),
  and W12, which gates them, was stopped at global route,
  ``u_regs.u_overrun_sync`` (0.31 mW) is a synchronizer, and
  ``u_tracker.pred_data`` and ``skid_data`` (0.28 mW each) are the
  prediction output stage and metal fix 1's skid stage, which the plan's
  review keeps on ungated clocks,
* the clock tree: inverters at the sink clusters (W3) gave 0.49 mW, which
  Q8 holds; an all-inverter tree (W4) and smaller clusters (W7) were stopped
  for skew and overflow, and a slower slew aim (W9) gave 0.03 mW,
* other logic and repair buffers: downsizing on the routed wires (W6) gave
  nothing.

So the missing 4.3 mW could come only from the delay lines and the rest of
the lanes, which the plan holds as they are, and the goal is out of reach of
the fixes that it allows. The best
figure, 69.89 mW (-4.1%), stands in ``signoff/pending`` against the goal of
65.6 mW. Since the release bars allow nothing open, ``make release`` fails
on the base and release 1.3 cannot be made. The power between frames, with
the lane gates shut, is not measured by the sign-off and is not judged
here.

Release 1.2 rebuilt: runs B12, B13 and B14
------------------------------------------

Run B12, in an earlier session, built ``make finish eco mf1`` on a clean
clone of a9b3703 and compared the four DEFs with those of run Q5: byte for
byte equal. Q5's files were not kept and their hashes were not recorded, so
runs B13 and B14 record them now. Each is ``make finish eco mf1`` on its own
clean clone of a9b3703 (B13 from 17:40, B14 from 18:15, four threads). Their
four DEFs are equal byte for byte:

======================  ==================================================================
database                ``final.def`` sha256 (B13 and B14)
======================  ==================================================================
base                    81ed597212f2618bed61f7ad5bbb29d9e0fabacd4f2b2f6c7f43302441522430
revision B              161b09d27fd90ee03ac0737ddc1dc37b3fa92e2d38874da83133d50fa3d815ea
metal fix 1, base       6e47ab43ab3ba5a749c3a4db371a716ffe6b684fe3bf33f73dc964fce2cc72f0
metal fix 1, rev. B     356ec7c46c919535c8f28cfd52618250f174d8db5b8701f1cd2815954f404aa5
======================  ==================================================================

The synthesized netlist of both (sha256 d21bfaf5...) is byte for byte the
plain synthesis of release 1.3's flow. On B13's base and revision B,
``signoff run --only slack,clocks`` (own output folders) passed 39 of 39
slack items each, with release 1.2's figures: setup func +0.177 ns and shift
+4.677 ns at slow, hold +0.096 ns at fast, as Q5 recorded. Their worst
paths, the "before" of this record, are ``runs/paths/b13_base.txt`` and
``runs/paths/b13_revision_b.txt`` (``make path-excerpts``):

=================  =======  =========================================================================
report             slack    start point -> end point (B13, base and revision B alike)
=================  =======  =========================================================================
setup func slow    +0.1771  ``u_sequencer.grid_first[4]`` -> ``u_tracker.dividend[30]``
setup shift slow   +4.6765  ``axil_araddr[3]`` (input) -> ``u_regs.axil_rdata[16]``
hold func fast     +0.0962  ``u_bank.issued_index[3]`` -> ``u_bank.captured_index[2]``
hold shift fast    +0.0962  ``u_bank.issued_index[3]`` -> ``u_bank.captured_index[2]``
=================  =======  =========================================================================

Run Q7: whole sign-off of b24ede3
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of b24ede3
(5125 s for the sign-off waves). Verdicts: base SIGNOFF OPEN (27 passed, open:
goals, the ``power_mw`` row of ``signoff/pending``); revision B, metal fix 1 on
the base and metal fix 1 on revision B SIGNOFF PASS (29 passed each). Every
project script of ``make signoff`` passed (49 lines PASS). The lock check was
not applicable in the clone's folder and was not run there.

=========================  ========  ========  ========  ===========
figure (Q7)                base      rev B     MF1       rev B + MF1
=========================  ========  ========  ========  ===========
power, mW                  69.891    69.892    69.891    69.893
internal, mW               52.123    52.123    52.123    52.122
switching, mW              17.752    17.754    17.753    17.755
leakage, mW                0.0157    0.0157    0.0157    0.0157
clock network, mW          11.500    11.501    11.501    11.502
sequential, mW             48.295    48.295    48.295    48.295
combinational, mW          9.150     9.150     9.150     9.150
macro, mW                  0.945     0.945     0.945     0.945
workload energy, nJ        173799    173802    173800    173804
setup func slow, ns        +0.474    +0.474    +0.474    +0.474
setup shift slow, ns       +4.472    +4.472    +4.412    +4.412
hold (fast), ns            +0.097    +0.097    +0.097    +0.097
utilization, %             55.936    55.936    55.936    55.936
IR drop, %                 0.111     0.111     0.111     0.111
=========================  ========  ========  ========  ===========

Against Q5 (72.904 mW) the base draws 4.1% less. The breakdown of Q7's base
is ``runs/power_breakdown_q7.txt`` (written by ``make power-breakdown``).
Not done in this run: ``make release`` (the base cannot pass ``--release``
while its goal is open), the redrawn pictures, and the per-interface port
slack and per-domain skew tables, which stand in Q7's reports but are not
copied here.

Run Q8: whole sign-off of a6b4a3f
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of a6b4a3f, whose
design files are those of b24ede3, in a folder beside the project's own so
that the lock check runs (17:39 to 20:41; build 575 s, revision B 79 s, metal
fix 1 220 s, sign-off waves 9,312 s, slower than Q7 because other runs
shared the machine). Verdicts:

* ``hematite_acq``: SIGNOFF OPEN, 28 passed, open: goals (``power_mw``
  69.891 mW against 65.6, the row of ``signoff/pending``); the lock check
  passed.
* ``hematite_acq_eco``, ``hematite_acq_mf1``, ``hematite_acq_eco_mf1``:
  SIGNOFF PASS, 30 passed each.
* Every project script of ``make signoff`` passed: 49 of the 50 lines of its
  verdict list are PASS, and the one FAIL is the base's OPEN verdict.

Every figure of Q8 equals Q7's, and the base's breakdown is byte for byte
``runs/power_breakdown_q7.txt``. ``runs/q8_excerpts.txt`` holds the verdict
lines, the clock reports and the port paths, and ``runs/paths/q8_*.txt`` the
worst paths of each database (``make path-excerpts``).

Before and after
~~~~~~~~~~~~~~~~

Each cell gives release 1.2 (run Q5, or B13 where Q5 recorded no such
figure), then release 1.3's candidate (run Q8). B13's power on revision B and
both metal fixes comes from ``signoff run --only power`` on its databases,
whose totals equal Q5's to the last digit recorded (72.9062, 72.9078 and
72.9099 mW). Power is the sign-off's, at
the typical corner on the workload. Setup and hold are the sign-off's worst
in each mode. Port slack is the project's port-path session on the
sign-off's parasitics against each database's own budgets (setup at slow).
Clock rows are the project's clock report on the extracted base, at slow.
Cell classes are those of ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
     - MF1 on the base
     - MF1 on revision B
   * - Power, mW
     - 72.904 -> 69.891 (-4.13%)
     - 72.906 -> 69.892
     - 72.908 -> 69.891
     - 72.910 -> 69.893
   * - Switching, internal, mW
     - 17.800, 55.089 -> 17.752, 52.123
     - 17.802, 55.088 -> 17.754, 52.123
     - 17.804, 55.089 -> 17.753, 52.123
     - 17.806, 55.088 -> 17.755, 52.122
   * - Leakage, mW
     - 0.0156 -> 0.0157
     - 0.0156 -> 0.0157
     - 0.0156 -> 0.0157
     - 0.0156 -> 0.0157
   * - Clock network, mW
     - 11.353 -> 11.500
     - 11.355 -> 11.501
     - 11.357 -> 11.501
     - 11.359 -> 11.502
   * - Sequential, combinational, macro, mW
     - 51.608, 8.997, 0.946 -> 48.295, 9.150, 0.945
     - 51.608, 8.997, 0.946 -> 48.295, 9.150, 0.945
     - 51.608, 8.997, 0.946 -> 48.295, 9.150, 0.945
     - 51.608, 8.997, 0.946 -> 48.295, 9.150, 0.945
   * - Workload energy, nJ
     - 181,292 -> 173,799
     - 181,297 -> 173,802
     - 181,301 -> 173,800
     - 181,306 -> 173,804
   * - Setup func, slow, ns
     - +0.177 -> +0.474
     - +0.177 -> +0.474
     - +0.177 -> +0.474
     - +0.177 -> +0.474
   * - Setup shift, slow, ns
     - +4.677 -> +4.472
     - +4.677 -> +4.472
     - +4.205 -> +4.412
     - +4.205 -> +4.412
   * - Hold, every mode, fast, ns
     - +0.096 -> +0.097
     - +0.096 -> +0.097
     - +0.096 -> +0.097
     - +0.096 -> +0.097
   * - Sample stream in, ns
     - +12.775 -> +12.642
     - +12.775 -> +12.642
     - +12.775 -> +12.642
     - +12.775 -> +12.642
   * - AXI4-Lite in / out, ns
     - +2.348 / +7.181 -> +2.141 / +7.242
     - +2.348 / +7.181 -> +2.141 / +7.242
     - +1.875 / +7.176 -> +2.080 / +7.240
     - +1.875 / +7.176 -> +2.080 / +7.240
   * - ``pred_ready`` in / prediction out, ns
     - +1.288 / +3.797 -> +1.452 / +3.788
     - +0.348 / +2.915 -> +0.612 / +2.814
     - +1.262 / +3.794 -> +1.444 / +3.789
     - +0.322 / +2.910 -> +0.602 / +2.813
   * - Port hold, worst interface, fast, ns
     - not recorded -> +0.106 (AXI out)
     - not recorded -> +0.106 (AXI out)
     - not recorded -> +0.105 (AXI out)
     - not recorded -> +0.105 (AXI out)
   * - Clock insertion, latest (slow), ns
     - 1.705 -> 1.983 (core_clk)
     - same tree
     - same tree
     - same tree
   * - Skew core_clk, smp_clk, axi_clk (slow), ns
     - 0.265, 0.110, 0.085 -> 0.281, 0.164, 0.069
     - same tree
     - same tree
     - same tree
   * - Utilization (routed-area script), %
     - 55.943 -> 55.936
     - 55.943 -> 55.936
     - 55.943 -> 55.936
     - 55.943 -> 55.936
   * - Placed cells
     - 49,154 -> 48,705
     - 49,154 -> 48,705
     - 49,154 -> 48,705
     - 49,154 -> 48,705
   * - Clock buffers and inverters, clock gates
     - 1,703, 19 -> 2,028, 187
     - same
     - same
     - same
   * - Hold delay cells, ties, ``scan_en`` buffers
     - 245, 2,706, 1,854 -> 159, 777, 1,936
     - same
     - same
     - same
   * - Spare cells (unused)
     - 396 -> 396
     - 396 -> 396
     - 378 -> 378
     - 378 -> 378
   * - Static IR drop
     - 0.11% (1.29 mV) -> 0.111% (1.336 mV)
     - same
     - same
     - same

Insertion rose by 0.28 ns, because the gated registers sit one gate and one
leaf deeper and the sink clusters are driven by inverters; it stays under
the 3.0 ns target. Revision B's ``pred_ready`` path, the thinnest port path,
gained 0.26 ns (P1), since repair on the extracted routes times the
prediction port at revision B's delay.

The review rows in Q8: P1, revision B's port paths +0.612 ns in and
+2.814 ns out; P2, ``eco/mf1.tcl`` found the same carry gate
(``_31688_/C``) and read mux and both metal fix equivalence steps passed;
P3, on the tree core_clk skew 0.222 ns with a flip-flop spread of 0.156 ns,
typical clock pin slew 0.119 ns, insertion 1.785 ns at slow; P4, the
sign-off's clocks check passed on all four (port skew 0.142 ns) and the
port registers' offsets stand in the clock report's last column; P5,
routed utilization 55.936% on all four with 159 hold delay cells.

Run Q9: whole sign-off of 4650c77
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 4650c77 (the
design of b24ede3, with the breakdown's table by register), beside the
project's folder so that the lock check runs, from 23:06 for 2 h 59 min
(build 519 s, revision B 84 s, metal fix 1 209 s, sign-off waves 9,407 s,
while runs S3 and W12 shared the machine). Verdicts, as in Q8:

* ``hematite_acq``: SIGNOFF OPEN, 28 passed, open: goals (``power_mw``
  69.891 mW against 65.6); the lock check passed.
* ``hematite_acq_eco``, ``hematite_acq_mf1``, ``hematite_acq_eco_mf1``:
  SIGNOFF PASS, 30 passed each.
* 49 of the 50 lines of the verdict list are PASS; the one FAIL is the
  base's OPEN verdict.

The four DEFs equal Q8's byte for byte:

======================  ==================================================================
database                ``final.def`` sha256 (Q8 and Q9)
======================  ==================================================================
base                    140d0823b755ee374e75b362e392c72fc1069efceb71503f02484de6b303e8c5
revision B              2f362439f3560d919e97501a6e68a830961b2aca75fb6e6e55888825473d636c
metal fix 1, base       b3d216a1a6724f68375cd74339af8813e2161a8bd3bef28e9a0158940a611b27
metal fix 1, rev. B     3fb308fc07baaffe519ae8ecf30d65d9ac278a9507414cf52eacae8141535f4a
======================  ==================================================================

The ``figures:`` line of each of the four sign-off logs equals Q8's, the
``--record`` run left ``runs/signoff.csv`` unchanged, and the base's
breakdown, now with its table by register, is byte for byte
``runs/power_breakdown_q8.txt``. Every figure of the before and after table
above therefore stands for Q9 as well.
Phase banks: the second attempt
-------------------------------

Line aimed at: the lanes' delay lines, 34.842 mW of Q8's 69.891 mW, in the
table by register of ``runs/power_breakdown_q8.txt``. Change: each lane's
line becomes the newest register and four clock-gated phase banks of 19
entries (specification, Correlation delay line), at the same 1,848
flip-flops a lane. The RTL change is in ``rtl/acq_lane.sv`` and the lane
gains the input ``scan_en``; the testbench and its case folders are
unchanged.

Stage 8 before the change. ``scripts/stage8_paths.tcl`` read Q8's base
with the sign-off's slow parasitics: 192 stage 8 endpoints, worst setup
slack +1.482 ns, from ``g_lane[1].u_lane.symbol_i[0][1]`` to
``g_lane[1].u_lane.word_i_s8[15]``. That is above the 1.3 ns at which the
plan asks for registered select lines, but the select registers were made
copies of the bank enables anyway, so that no decode stands before the
select.

Runs, each a base layout in a build folder of its own:

* V1 (four select copies, hold margin 0.1 ns everywhere) was stopped at
  global route with 8 gcell edges over at the east end of the upper bank
  channel. Hold repair after the tree added 5,305 hold cells, almost all
  on the segments' direct Q-to-D hops, which met hold at +0.029 ns or more
  with no repair (a probe that took the hold cells out again). Stage 8 was
  at +0.108 ns after the tree: a select copy with 114 loads sat behind a
  chain of seven buf_1 (2.0 ns). Metal fix 1's searches by cell type
  failed on its synthesis: ``axil_rdata[8]`` was driven by a nand2.
* V2 (eight select copies, 0.06 ns margin on register hops and 0.1 ns on
  SRAM inputs) took 701 hold cells and reached 55.9% after the tree; global
  route ended with 16 edges one or two tracks over in one gcell column of
  the same channel end. The metric unit's stage 12 registers (80) and
  their logic sat in that channel end and sent about 250 nets across it.
  The searches by cell type failed again (no nand3 from ``skid_valid``
  into the count alone); the searches by function passed.
* V3 added the segment stitching and a region adjustment of the channel
  ends, which cut their capacity to 2 to 6 tracks instead of raising it:
  129 edges over. Taken back.
* V4 holds the metric unit in its band under the grid row. Global route
  had no overflow, the routed utilization was 55.718%, and
  ``signoff run --only power`` read 48.285 mW. Metal fix 1 on the base
  then broke the antenna rule on ``drop_count[13]``: its flip-flop leaves
  Metal4 straight from its pin, so the tap went to a Metal3 run 1,120 um
  away (ratio 282 against 200). The tap now grows a Metal3 stub out of the
  driver's via stack, and metal fix 1 on the base then passed. Revision B
  stopped because 18 prediction port buffers had been sized into delay
  cells, and the stream input's hold was +0.093 ns.
* V5 restored the 0.1 ns hold margin on every path but the segment hops;
  the sizing before detailed routing still made port buffers delay cells.
  V6 holds the port buffers themselves from the tree on; its incremental
  global route after repair left one edge one track over in the metric
  band. V7 routes the whole design again in that case: global route ended
  with no overflow, revision B moved 66 cells and added none, metal fix 1
  was made on both databases and proved equal to the patched RTL's
  synthesis on the base, the routed utilization was 55.702% with 1,570
  hold cells, and the port paths' hold at the fast corner was +0.138 ns or
  more.
* Q10a, ``make signoff`` on a clean clone of 649ee56 (the design of V7),
  was stopped during the sign-off after its first results: the
  electrical check of the base and of revision B failed on
  ``port_buffers``, since ``smp_rst_n`` met the reset synchronizer's clears
  with no buffer between. A repair after the tree had taken out the
  buffer behind the pin. The flow now holds the net between every port
  and its buffer from the tree on (350b3a6), and Q10 is the run of record
  of that commit.
* V8 is the same layout as Q10, built beside it: the sign-off's slack
  check read +0.093 ns of setup, 7 ps under the plan's +0.10 ns, on a path
  from ``u_sequencer.grid_first[1]`` into the tracker's divider
  (``u_tracker.dividend[31]``), where an xor2_1 drove 103 fF with a 1.33 ns
  slew and took 1.09 ns. The first repair on the routed wires changes about
  a thousand cells, and the reroute of their nets had lengthened that one.
  The flow's own report after the views, at nominal capacitance, read
  +0.274 ns and did not show it.
* V9 (0dd2498) repairs on the routed wires in two passes, the second an ECO
  on the routed database (30 cells changed and 62 nets rerouted). Its
  sign-off slack check read +0.170 ns of setup and +0.063 ns of hold; the
  routed utilization was 55.716% with 1,555 hold cells, and revision B
  again added no cell and moved 66. V9 has no whole sign-off.

Sequential equivalence (run LE1). ``make lane-equivalence`` proves the
lane equal to release 1.2's lane at the lane's ports in every cycle from
reset, by 1-induction with the mapping from banks to old entries as the
invariant (``tests/cases/lane_equivalence/README.rst``). It passed in 151 s
on 6d5278f. Its bad cases fail as they should: with the enables loading
the present phase decode (L4) the inductive step fails in 9 s and a run of
four cycles from reset finds a counterexample in step 1, and a clock gate
whose latch is open while the clock is high fails the gate lemma. The
miter first named four of the eight select copies, and the proof passed
then too, possibly because the model merges registers with equal inputs;
that was not checked. The miter now names all eight, and LE1 is that run.


Run Q10: whole sign-off of 350b3a6
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 350b3a6, placed
beside the project so that the lock check ran, from 05:26. The base's
``final.def`` is byte for byte V8's (sha256 00629f2172c356bd...), so the
figures of V8's partial runs hold for Q10. The sign-off of the base and of
revision B:

::

   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 150.34 ps (at most 150), g_lane[0].u_lane.phase_next[15]$_DFFE_PP0P_/CLK; 12 of 10333 pins over
   FAIL  goals        4 of 5 items passed
           fail pending/power_mw: nothing fails under the pending row hematite_acq:goals:power_mw: remove the row
   SIGNOFF FAIL hematite_acq (not signed off): 27 passed; failed: clocks, goals
   SIGNOFF FAIL hematite_acq_eco (not signed off): 29 passed; failed: clocks

Every other check passed on both, DRC, LVS, equivalence, the rtl and
gate-level simulations and the mutants among them. The pending row went in
566b976. Metal fix 1 on the base and on revision B failed the frozen check
and, with the same tree, the clocks check:

::

   FAIL  frozen       11 of 15 items passed
           fail layer/Via3: 1 changes: u_tracker.drop_count[8] (Via3_XY gone from 2091.36 1445.64)
           fail layer/Via4: 1 changes: u_tracker.drop_count[8] (Via4_YX gone from 2091.36 1446.06)

The stub tap of ``drop_count[8]`` met another net's wire, the router
reported the tap in violation, and the route step sent the net to a whole
route on Metal1 to Metal3, which took away its vias up to Metal5. Their
power check passed; the sums of their power tables read 48.281 mW (metal
fix 1 on the base) and 48.282 mW (on revision B). Their mutants and DRC
checks and the project's scripts after the sign-off had not ended when
this record was written.

Power before (Q8) and after (Q10), base, from the sign-off's power check
and ``runs/power_breakdown_q10.txt``:

==========================================  ==========  ==========
figure                                      Q8          Q10
==========================================  ==========  ==========
power, mW                                   69.891      48.280
switching, internal, leakage, mW            17.752,     15.904,
                                            52.123,     32.360,
                                            0.016       0.016
clock network, mW                           11.500      8.051
sequential, combinational, macro, mW        48.295,     26.467,
                                            9.150,      12.796,
                                            0.945       0.965
workload energy, nJ                         173,799     120,059
delay line flip-flops, mW                   34.842      12.158
flip-flops in all, mW                       48.30       26.47
clock buffers and inverters, mW             11.107      7.613
setup func, shift (slow), ns                +0.474,     +0.093,
                                            +4.472      +4.096
hold (fast), ns                             +0.097      +0.063
insertion, skew, port skew, ns              1.810,      2.332,
                                            0.219,      0.315,
                                            0.142       0.153
routed utilization                          55.936%     55.713%
placed cells                                48,705      54,337
IR drop                                     0.111%      0.106%
==========================================  ==========  ==========

The delay line of Q10 is the 5,472 bank flip-flops (11.67 mW) and the 72
newest-register flip-flops (0.49 mW). The tap select adds its 96 select
registers (0.78 mW), 890 select buffers and inverters and 1,368 AND-OR
terms, which synthesis names ``_N_`` so that the breakdown counts them in
other logic (10.22 mW in all, against 8.23 mW in Q8). The line and its
select come to about 14 mW, near the plan's 15 mW, and the base to 48.28 mW
against the plan's estimate of about 50 mW. Revision B reads 48.281 mW.

Area account of the base (Q10 against Q8, routed-area script and the final
netlist): 5,184 plain flip-flops in the segments, 890 select buffers and
inverters, twelve bank gates, 1,570 hold cells of 15,259 um2 in V7's
layout (159 in Q8), and a routed utilization of 55.713%.

Run V11: the mends on the base
------------------------------

V11 is the base of 6bb4853 built in the layout folder of V7 to V10: the
second repair pass on the routed wires (the ECO of V9) also makes the leaf
buf_1 of the clock tree buf_2 and the inverter alone before an SRAM clock
pin inv_4 (98 cells). Made at the tree stage instead (V10), the larger
cells moved the placement enough for the first global route to run one
edge one track over at the east end of the metric band, and neither 100
router rounds nor a metric region ending at the lanes cleared it; all three
were taken back. The second pass changed 133 cells and routed 247 nets
again. ``signoff run --only clocks,slack,electrical`` on V11's base:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=8.696 setup_slack_ns=0.1531 hold_slack_ns=0.062649

The slowest clock pin reads 104.6 ps at the typical corner (150.34 ps in
Q10), the skew 0.314 ns and the insertion 2.336 ns. The project's clock
report on V11 passes at all three corners (slowest pin 0.111 ns at the
typical corner, with the SRAM pins). Revision B and metal fix 1 were made
again on V11 by ``make mf1``; they have no sign-off run, nor has V11's
power been measured.

Run V12: metal fix 1 on V11
---------------------------

V12 makes metal fix 1 again on V11's base and revision B with d938b59,
whose stubs keep clear of every other net's Metal2 and Metal3 wiring.
Both routes ended in their first round with no net released, the
changed-layers report names Metal1 to Metal3, Via1 and Via2 only on both,
17 spare cells were used on each, both equivalence proofs with the patched
RTL's synthesis passed, and the sign-off's frozen check of metal fix 1 on
the base passed 15 of 15 items. No other sign-off check was run on V12.

Run Q11: whole sign-off of bad9385
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of bad9385, placed
beside the project so that the lock check ran, from 08:13 to 10:43 (build
352 s, the two sign-off waves 7,548 s). Its four ``final.def`` files are
byte for byte those of V11 and V12 (base sha256 44a56ed4fb6c706e...), so the
mends of V11 and V12 are what the sign-off judged. The verdicts:

::

   SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hematite_acq_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hematite_acq_eco_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed (metal fix 1 on the base and on revision B)
   PASS  goals        4 of 4 items passed (the base, power_mw 48.356 against 65.6)

All 52 steps of ``make signoff`` passed: the build, the lane proof and its
cases, revision B and metal fix 1 on each, the four sign-offs and every
project script after them. The run wrote ``runs/signoff.csv`` (commit
7265ea8). The breakdown of the base is ``runs/power_breakdown_q11.txt``,
and the worst-path excerpts of the four databases are
``runs/paths/q11_*.txt``.

Before (Q8, commit a6b4a3f) and after (Q11), per database. Power, slack,
insertion, skew and IR drop come from the sign-off; port slack from the
port-path script on the sign-off's parasitics, setup at the slow corner and
hold at the fast one, each database against its own budgets; the clock
domains from the clock report on the final database at the slow corner; the
cell classes from the breakdown's class table and the final netlist. The
metal fixes' Q8 figures are those of the README's table of Q8.

==========================================  =================  =================  =================  =================
figure                                      base               revision B         MF1 on base        MF1 on rev. B
==========================================  =================  =================  =================  =================
power, mW, Q8                               69.891             69.892             69.891             69.893
power, mW, Q11                              48.356             48.357             48.358             48.359
switching, internal, Q8                     17.752, 52.123     17.754, 52.123     17.753, 52.123     17.755, 52.122
switching, internal, Q11                    15.923, 32.417     15.924, 32.417     15.925, 32.417     15.926, 32.417
clock network, mW, Q8                       11.500             11.501             11.501             11.502
clock network, mW, Q11                      8.122              8.123              8.124              8.124
sequential, combinational, Q8               48.295, 9.150      48.295, 9.150      48.295, 9.150      48.295, 9.150
sequential, combinational, Q11              26.473, 12.796     26.473, 12.796     26.473, 12.796     26.473, 12.796
workload energy, nJ, Q8                     173,799            173,802            173,800            173,804
workload energy, nJ, Q11                    120,248            120,251            120,252            120,254
delay line, mW, Q8                          34.842             not read           not read           not read
delay line, mW, Q11 (banks + newest)        11.670 + 0.489     11.670 + 0.489     11.670 + 0.489     11.670 + 0.489
setup func, shift, ns, Q8                   +0.474, +4.472     +0.474, +4.472     +0.474, +4.412     +0.474, +4.412
setup func, shift, ns, Q11                  +0.153, +4.084     +0.153, +4.084     +0.143, +3.481     +0.143, +3.481
hold, ns, Q8                                +0.097             +0.097             +0.097             +0.097
hold, ns, Q11                               +0.063             +0.063             +0.063             +0.063
sample stream in, setup / hold, Q11         +12.693/+0.108     +12.693/+0.108     +12.695/+0.108     +12.695/+0.108
AXI4-Lite in, setup / hold, Q11             +1.754/+0.146      +1.754/+0.146      +1.151/+0.146      +1.151/+0.146
AXI4-Lite and irq out, setup / hold, Q11    +7.307/+0.126      +7.307/+0.126      +7.306/+0.126      +7.306/+0.126
pred_ready in, setup / hold, Q11            +1.345/+0.139      +0.331/+0.195      +1.318/+0.142      +0.302/+0.199
prediction record out, setup / hold, Q11    +3.299/+0.253      +2.077/+0.271      +3.303/+0.254      +2.078/+0.272
insertion (latest), skew, ns, Q8            1.983, 0.281       same tree          same tree          same tree
core_clk latest, skew, flop spread, Q11     2.483, 0.287,      same tree          same tree          same tree
                                            0.287
axi_clk, smp_clk skew, ns, Q11              0.107, 0.135       same               same               same
clock slew at the typical corner, ps, Q11   104.6              104.6              104.6              104.6
routed utilization, Q8                      55.936%            55.936%            55.936%            55.936%
routed utilization, Q11                     55.721%            55.721%            55.721%            55.721%
placed cells, Q8 / Q11                      48,705 / 54,361    same               same               same
IR drop, Q8 / Q11                           0.111% / 0.107%    same               same               same
==========================================  =================  =================  =================  =================

Q8's port slack per interface is in the README's table of Q8; every
interface of Q11 keeps +0.10 ns or more against its budget (the thinnest
are the sample stream's hold, +0.108 ns, and revision B's ``pred_ready``
setup at its 4.35 ns budget, +0.302 ns with metal fix 1). The setup and
hold slack of the metal fixes' new nets are +2.274 ns and +0.371 ns.

Placed cells of Q11 by class, the same on all four databases (Q8 in
brackets): 5,149 scan flip-flops (10,333) and 5,184 plain flip-flops in the
delay-line segments (0); 2,355 clock buffers and inverters (2,028); 199
clock gates (187); 489 hold delay cells (159), of 1,555 cells that hold
repair added; 890 select buffers and inverters (0); 970 ``scan_en``
buffers (1,936); 777 ties (777); 396 spares (396), of which metal fix 1
uses 17 (18 in Q8). Revision B added no cell and moved 66 (0.12%, against
1,630 allowed), and left the 2,557 clock nets, 13 SRAMs and 172 other pins
as they were. Metal fix 1 changed 0 cells, rerouted 46 nets and changed
Metal1 to Metal3, Via1 and Via2 only, on both parents.
