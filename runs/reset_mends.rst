Resets of one domain alone
==========================

Three faults showed at a reset of one domain alone, each where one domain
cleared or lost state that another domain still read. The RTL mends all
three (commit d06579f), the bench has a run for each (commits d4c2180,
fcda295 and e427a51), and the four databases were laid out again and signed
off in run Q14, after a clock leaf mend on the routed base (run M1).

Faults and fixes
----------------

OVERRUN read after an axi reset
   The register block's synchronizer of the Gray-coded overrun counts was
   cleared by the axi reset, and ``OVERRUNc`` is read from its output. For
   two ``axi_clk`` edges after the release a read returned 0 instead of the
   count that the smp domain kept. The seen copies that raise the events
   were held off by the settle counter, but the read path was not. The
   synchronizer now has no reset (``acq_sync`` has a ``RESETTABLE``
   parameter), since it carries smp-domain state. ``+test=axi_reset_overrun``
   overruns all four channels, then ends four axi resets of 4 to 14 cycles
   with an ``OVERRUN`` read presented in the first cycle after the pin rises.

Buffer order after a long core reset
   The sequencer chose between a channel's two full halves by a flag that
   remembered which full flag rose first. A core reset cleared the flag and
   the full synchronizers, so two halves handed over during the reset left
   the synchronizer together and half 0 was taken first, whatever window it
   held. The sequencer now compares the two window numbers modulo 2^16,
   which are steady while both full flags are high. ``+test=core_reset_long``
   holds the core in reset for 40 us twice while channel 1 hands over two
   windows, once into halves 1 then 0 and once the other way round, and
   expects the older window in ``DONE1`` first.

Header cleared by an smp reset
   The writer cleared ``half_first`` and ``half_window`` with the smp reset,
   while for two more ``core_clk`` edges the core still saw the half full and
   had not yet seen the restart request. A take in that window sampled a
   cleared or half-cleared header, and a B = 0 grid, which ends two cycles
   after its take, was counted with window 0, a number that no half held.
   The header registers now have no reset, and the metric unit counts a grid
   (count, window, records-valid, ``LAST_PEAK``, tracker update) only while
   it is live, the rule by which the sequencer releases its half, so a grid
   that the abort meets is not counted. ``+test=smp_reset_handover`` places
   eight smp resets 0.5 to 20 ns after the core edge that first samples the
   full flag of window 1, and accepts only "not counted" or "counted with
   window 1".

On the RTL before the mend the three runs fail, and on the mended RTL they
pass (the simulator, seed 1):

::

   ERROR axi_reset_overrun: OVERRUN0 in the first cycle after an axi reset = 00000000, kept 00000001
   ERROR core_reset_long: first grid after the core reset: DONE1 00020001, expected window 1
   ERROR smp_reset_handover: smp reset 0.5 ns after the core edge: DONE0 00000002, expected 00000001 or 00010002
   smp reset sweep: 7 of 8 restarts counted a grid with a wrong window          (before)
   smp reset sweep: 0 of 8 restarts counted a grid with a wrong window          (after: 3 not counted, 5 with window 1)

The qualified crossing entry of the headers now names
``u_sequencer.grid_half``, which the window comparison reaches, and says that
the headers have no reset. The nine earlier bench runs pass unchanged, and
metal fix 1's RTL and bench patches apply to the mended sources.

Layout
------

The mended RTL synthesizes to 10,329 registers (10,333 before, the four
order flags gone) and 44,307 cells. Run G1 (commit d06579f, the flow
unchanged) stopped at the first global route: two vertical gcell edges at
x 1,656 to 1,678 um, y 1,080 um, between lane 2 and the metric unit, were
one track over their adjusted capacity each::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1785.6, 1036.8) (1814.4, 1065.6) um: 101% of what detailed routing can fill

The placement's own trial route already showed three such edges in other
places, tightest 103%, so the placement as a whole sat at the routing limit
and the new netlist only moved where it broke. Run G2 added
``-routability_driven`` to the timing-driven placement, so that cells swell
where the trial routes overflow (commit c3c3aa9). The trial route fell to
one track over on one edge, tightest 92%, the first global route had no
overflow and the detailed route ended with 0 violations. A partial sign-off
of G2's base (placement, electrical, slack, routing, clocks) passed, with
setup +0.177 ns and hold +0.063 ns, 54,974 cells and 55.818% utilization.

Run Q12: whole sign-off of 0507195
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0507195, placed
beside the project so that the lock check ran, from 00:51. Its base and
revision B ``final.def`` files are byte for byte those of G2. The verdicts of
the first wave:

::

   SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed (the base, power_mw 48.339 against 65.6)

In the second wave the frozen check of both metal-fix databases failed::

   FAIL  frozen       13 of 15 items passed, 550 s
           fail layer/Via3: 1 changes: _00010_ (Via3_XY gone from 958.56 1258.74)
           fail layer/Metal4: 1 changes: _00010_ (Via3_XY gone from 958.56 1258.74)

The metal fix's route had released net ``_00010_`` to a whole route in its
second round, because it lay in a violation of the first. Its parent wiring
has a Via3 and a Metal4 run, and the whole route may lay only Metal1 to
Metal3, so it dropped them. Both metal-fix sign-offs were stopped there, and
the route now keeps such a net held, as it keeps clock nets, and releases
the held nets near it instead (commit de868d5).

The project's clock report on the final base and on revision B failed::

   CLOCK core_clk      8703     2.168     2.310     2.572     0.403     0.403     82 +0.038/+0.104
   CLOCK MISS core_clk flip-flop spread 0.403 ns over 0.350 ns

The report on the tree passed (spread 0.188 ns at the slow corner). On the
final base the six flops of ``u_sequencer.hyp_freq[43:38]`` behind one
sequencer gate and the six of ``u_metric.best_metric[5:0]`` behind one
metric-unit gate arrive at 2.567 and 2.572 ns, 0.07 ns after the next latest
flop (2.495 ns, in the buffer bank). Without those two leaves the spread is
0.327 ns. Each leaf is a ``sg13g2_buf_2`` beside its gate
(``sg13g2_slgcp_1``) and its flops, at x 1,588 um, y 1,289 um and x 1,558 um,
y 1,372 um, so the lateness comes from above the gates and not from the leaf
wires. Where on the way down it arises was not traced. The sign-off's clock
check passes (skew 0.427 ns against 0.6 ns). The miss
stood in ``signoff/pending`` under the script's name until the clock leaf
mend below (run M1) and run Q14.

Every other step of Q12 passed on the base and revision B, the project's
scripts among them: port paths, clock offset, exception endpoints, scan
shift, floorplan, routed area, power breakdown, revision B's measurement and
equivalence, lane equivalence and the reset-state simulation.

Run Q13: metal fix 1 with the route fix
---------------------------------------

Q13 ran in the folder of G2, checked out at de868d5, whose base and revision
B ``final.def`` files are byte for byte Q12's. ``make mf1 mf1-synth`` rebuilt
both metal-fix databases with the route fix: round 2 released ``_00110_``
alone, and round 3 ended with no violation on both parents. The two
sign-offs then ran with ``--record``, followed by the metal-fix scripts of
``make signoff`` (power breakdown, equivalence, floorplan, routed area, scan
shift, changed layers, new logic, port paths and clock report):

::

   SIGNOFF PASS hematite_acq_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hematite_acq_eco_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed (both)
   LAYERS changed Metal1 Metal2 Metal3 Via1 Via2 (both)
   CLOCK MISS core_clk flip-flop spread 0.403 ns over 0.350 ns (both, the parents' tree)

Each fix used 19 spare cells and rerouted 53 nets, with no cell changed or
added. The worst paths through its new logic have +1.715 ns of setup and
+0.301 ns of hold. Every script passed except the clock report, which
misses as on the parents. Q12's changed-layers report had named Via3 and
Metal4 as changed, but it is a report and does not fail, so only the
frozen check stopped that database.

Clock leaf mend (run M1)
------------------------

The trace of Q12's final base at the slow corner, one corner loaded with the
view's parasitics as the clock report loads them, found where the two leaves
lose their time. Both gates, ``clockgate$_103`` (sequencer) and
``clockgate$_88`` (metric unit), hang on ``clkbuf_leaf_35_core_clk``, a
``sg13g2_buf_2`` that drives nothing but those two gates, under
``clkbuf_leaf_22_core_clk``. The six other gates under that buffer hang on
it directly, so these two sat one stage deeper than their neighbours, and
that stage took 0.189 ns. Above them the trunk net
``clknet_2_0__f_core_clk`` runs 4.1 mm of wire from one ``sg13g2_buf_16``
to seven tree buffers, and its wire to ``clkbuf_leaf_7_core_clk`` took
0.155 ns on the extracted wires against 0.054 ns on the tree's placement
estimates (slew 0.334 against 0.203 ns). That is why the tree stage read a
spread of 0.188 ns and the final database 0.403 ns:

::

   database         wire to clkbuf_leaf_7  clkbuf_leaf_35  latest flop (rise)
   tree, cts.odb    0.054 ns               0.163 ns        2.291 ns
   final, Q12       0.155 ns               0.189 ns        2.567 ns

(wire and buffer delays from the falling-edge trace, arrival as the clock
report reads it).

``flow/clock_mend.tcl`` is a stage of its own on the routed base, between
the route and the final database (``make clock-mend``). At the slow corner
alone, on its own extraction, it takes each flip-flop later than the 0.35 ns
target over the earliest one of its clock, walks up its clock path to the
first buffer that drives only clock gates and whose input net keeps within
the fanout limit of 8 with the gates moved up, takes that buffer out, hangs
the gates on its input net and routes that net again. Flip-flops beyond the
target with no such buffer above them are listed and left to the clock
report. On Q12's routed database it took out ``clkbuf_leaf_35_core_clk``
alone; ``clknet_leaf_22_core_clk`` then drives eight gates and was the only
net routed again (the detailed route took 3 s, with no violation and no
antenna):

::

   CLOCK MEND core_clk flip-flop spread 0.403 ns before
   CLOCK MEND u_metric.best_metric[3]$_DFFE_PP0P_/CLK at 2.572 ns: clkbuf_leaf_35_core_clk comes out
   CLOCK MEND 1 buffers out, nets routed again: clknet_leaf_22_core_clk
   CLOCK MEND core_clk flip-flop spread 0.327 ns after

Run M1 was ``make clock-report-final`` at e98c546 in Q12's folder, where the
route stage was up to date, so it ran the mend, the final database, the
views and the clock report. The clock report passed at all three corners:

::

   CLOCK core_clk      8703     2.168     2.310     2.495     0.327     0.327     82 +0.038/+0.105   (slow)
   CLOCK core_clk      8703     1.426     1.537     1.722     0.295     0.295     82 +0.086/+0.131   (typ)
   CLOCK core_clk      8703     0.995     1.084     1.267     0.272     0.272     82 +0.120/+0.151   (fast)
   CLOCK PASS

The latest flops are now those of ``u_bank.g_half[2].sample`` (2.495 ns),
under a gate with a tree of three stages below it, so the mend leaves
0.023 ns of the target at the slow corner. The pending row was taken out
(4bcfba1).

Run Q14: whole sign-off of 4bcfba1
----------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` on a clean clone of
4bcfba1 rebuilt every stage. Its route database is byte for byte Q12's, and
its mended database byte for byte M1's. All 52 steps passed in 3 h 28 min:

::

   PASS sign-off, SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS sign-off-eco, SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS sign-off-mf1, SIGNOFF PASS hematite_acq_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS sign-off-eco-mf1, SIGNOFF PASS hematite_acq_eco_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed (both metal fixes)
   CLOCK core_clk      8703     2.168     2.310     2.495     0.327     0.327     82 +0.038/+0.105   (base, slow)
   CLOCK PASS (all four databases, all three corners)
   LAYERS changed Metal1 Metal2 Metal3 Via1 Via2 (both metal fixes)

Each metal fix used 19 spare cells and rerouted 53 nets. The worst paths
through its new logic have +1.714 ns of setup and +0.301 ns of hold.
Revision B moved 66 port buffers and rerouted 132 nets, with 2,511 clock
buffers and inverters, 199 gates, 2,713 clock nets and 13 SRAMs unchanged
against the base. ``runs/signoff.csv`` holds the record, ``runs/paths/q14_*``
the worst paths, and the pictures in ``doc/`` are drawn from Q14's base and
revision B.

The worst functional setup path of the base was
``u_metric.best_metric[0]`` to ``best_metric[6]`` in Q12 (+0.177 ns), with
both ends behind the late leaf. It is now ``best_metric[0]`` to itself
(+0.274 ns). The sign-off's own clock skew fell from 0.427 to 0.356 ns.

Before and after
----------------

Release 1.3 (run Q11, commit bad9385) against main (run Q14, commit
4bcfba1). Power, slack and IR drop come from the sign-off, port slack from
the port-path script on the sign-off's parasitics, the clock figures from
the clock report on the final database at the slow corner.

==========================================  =================  =================  =================  =================
figure                                      base               revision B         MF1 on base        MF1 on rev. B
==========================================  =================  =================  =================  =================
power, mW, Q11                              48.356             48.357             48.358             48.359
power, mW, Q14                              48.334             48.334             48.336             48.336
clock network, mW, Q11 / Q14                8.122 / 7.993      8.123 / 7.994      8.124 / 7.995      8.124 / 7.996
setup func, shift, ns, Q11                  +0.153, +4.084     +0.153, +4.084     +0.143, +3.481     +0.143, +3.481
setup func, shift, ns, Q14                  +0.274, +0.946     +0.231, +0.946     +0.274, +0.946     +0.216, +0.946
hold, ns, Q11 / Q14                         +0.063 / +0.063    +0.063 / +0.063    +0.063 / +0.063    +0.063 / +0.063
AXI4-Lite in, setup, Q11 / Q14              +1.754 / +1.488    +1.754 / +1.488    +1.151 / +1.363    +1.151 / +1.363
pred_ready in, setup, Q11 / Q14             +1.345 / +1.198    +0.331 / +0.237    +1.318 / +1.180    +0.302 / +0.218
sample stream in, hold, Q11 / Q14           +0.108 / +0.113    same               same               same
core_clk latest, flop spread, Q11           2.483, 0.287       same tree          same tree          same tree
core_clk latest, flop spread, Q12           2.572, 0.403       same tree          same tree          same tree
core_clk latest, flop spread, Q14           2.495, 0.327       same tree          same tree          same tree
IR drop, Q11 / Q14                          0.107% / 0.121%    same               same               same
routed utilization, Q11 / Q14               55.721% / 55.817%  same               same               same
placed cells, Q11 / Q14                     54,361 / 54,973    same               same               same
==========================================  =================  =================  =================  =================

The setup slack in the shift mode fell from +4.084 ns to +0.946 ns because
its worst path now runs from the window headers into ``grid_window`` under
the 8.696 ns bound of the smp crossing, which the window comparison
lengthens. Every port keeps +0.10 ns or more against its own budget; the
thinnest are the sample stream's hold (+0.113 ns) and revision B's
``pred_ready`` setup with metal fix 1 (+0.218 ns).

Not done
--------

- The core_clk flip-flop spread keeps 0.023 ns of the 0.35 ns target at the
  slow corner (Q14). The flops of ``u_bank.g_half[2].sample`` now set it.
  The mend acts only on flops beyond the target, and a trial session with
  an aim of 0.30 ns found no gate-only buffer above these.
- The bench runs were taken with one seed each.
