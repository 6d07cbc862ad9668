Metal fix 1
===========

Metal fix 1 (MF1) makes ``DROP`` saturate at 65,535 and raises the ``ID``
version to 2, on spare cells and on metal and via layers only. The RTL and
bench change by the patches in ``eco/``, and ``eco/mf1.tcl`` makes the
change on the routed base and on the routed revision B. Each result has its
own sign-off configuration against its parent (``signoff/hematite_acq_mf1.toml``,
``signoff/hematite_acq_eco_mf1.toml``).

The logic
---------

Both parts were first checked on the base of SP0 before any routing: the
script's netlist was proved equal to the patched RTL's synthesis, and the
unchanged base netlist was proved not equal to it (exit 1), so the proof
sees the change. The drop count gates ``skid_valid`` at the input of the
nand3 that starts the count's carry. The script finds that gate as the
``skid_valid`` load whose outputs reach ``drop_count[0]`` and no register
outside the count, so ``pred_ready``'s input keeps its arc. The ID clears
bit 8 and sets bit 9 of the read data after the read mux, on the load of
word 0 of the register group. Neither part could be a change inside the
read mux or the incrementer: the incrementer's carry holds the increment's
enable from its first stage, so a saturation term taken from it would close
a loop.

SP1, the touched nets routed with every other wire held
-------------------------------------------------------

The first route of the fix held every other wire, as revision B does. It
routed with no violation, and both netlists were proved equal to the
patched RTL's synthesis, but the sign-off failed on both databases:

::

   FAIL electrical  capacitance/func/slow_1p08V_125C: u_tracker.drop_count[9]$_DFFE_PP0P_/Q 351.8 fF (at most 300)
                    slew/func/slow_1p08V_125C: spare_09_nand4_0/A 2.809 ns (at most 2.507), _30318_/C 2.809 ns
   FAIL slack       setup/func/slow_1p08V_125C: -0.45618 ns, pred_ready to u_tracker.drop_count[11]   (revision B)
   FAIL frozen      layer/Metal1: 44 changes ... layer/Metal5: 16 changes

The count bits run about 1.5 mm from the tracker to the register block. With
every other wire held, the router moved their long runs from Metal5 to
Metal3 and detoured the short nets around the held wiring:

.. list-table::
   :header-rows: 1

   * - Net
     - Parent
     - Held route
     - Route around the parent
   * - ``drop_count[9]``, Metal3 / Metal5
     - 276 / 911 um, 189 fF of wire
     - 1,024 / 298 um, 293 fF
     - 398 / 921 um
   * - ``_01580_`` (address bits 3:2 zero)
     - 9.6 um
     - 177.5 um
     - 177 um (the spare stood 150 um away)

The extra capacitance on the count bits also loaded the carry chain next to
them, which cost revision B's ``pred_ready`` path 0.34 ns. The slew miss was
the decode of address bits 11:8, a weak ``sg13g2_nor4_1`` 300 um west of the
register block, which the fix loaded further.

Fixes:

* The router lays the touched nets around the parent's wiring
  (``eco/mf1_route.tcl``). It may move a neighbouring signal wire to make
  room. In a trial on the SP1 base, 59 nets changed: the 46 touched ones and
  13 neighbours, no clock net, and ``drop_count[9]`` kept its Metal5 run.
* The ID reads the decode's inverter beside the register block, inverted
  again in a spare, and each part of the fix takes the two free clusters
  nearest to all the cells that it joins.
* The frozen check holds every layer named in ``layers`` unchanged, so the
  tables name the layers that must stay (TopVia1 to TopMetal2). The layers
  that the fix changes are named by the changed-layers report.

With the base of SP3, the fix reconnects 18 spares in clusters 03, 09, 14 and
15 and creates 18 nets. Its new nets are 2 to 280 um long (``mf1.log``), and
the flow's own timing of both fixed databases is within 7 ps of its parent.

Q3, the four databases from a clean clone
-----------------------------------------

Run Q3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
15efaa4, from 23:39 to 01:25. Builds took 96, 63 and 67 s, the four
sign-offs ran side by side with two jobs each for 96 minutes, and all 43
project steps passed.

::

   PASS sign-off, SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (5742 s)
   PASS sign-off-eco, SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record (5742 s)
   FAIL sign-off-mf1, SIGNOFF FAIL hematite_acq_mf1 (not signed off): 29 passed; failed: drc; ... (5742 s)
   PASS sign-off-eco-mf1, SIGNOFF PASS hematite_acq_eco_mf1: 30 passed; ... (5742 s)
   PASS mf1-base-equivalence (5 s)           PASS mf1-eco-equivalence (5 s)
   PASS mf1-base-layers (22 s)               PASS mf1-eco-layers (24 s)
   PASS mf1-base-new-logic (7 s)             PASS mf1-eco-new-logic (8 s)
   PASS mf1-saturation (10 s)                PASS mf1-saturation-unpatched (11 s)

The fix on the base lost its DRC to memory, not to a marker:

::

   ERROR drc  2 of 3 items passed, 4788 s
         error run: klayout exited with -9: no output; see build/hematite_acq/signoff/mf1/drc/extra.log

Four sign-offs each held a 5 GB process and a 5 GB KLayout session for the
extra rules at once, and the kernel killed one session. ``make signoff`` now
runs the sign-offs two at a time. A run of that check alone on the same
database (run Q3D) is recorded below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (L1 in release 1.1)
     - Base
     - Revision B (L1)
     - Revision B
     - MF1 on the base
     - MF1 on revision B
   * - Setup, func, slow
     - +0.368 ns
     - +0.177 ns
     - +0.123 ns
     - +0.177 ns
     - +0.174 ns
     - +0.178 ns
   * - Hold, fast
     - +0.092 ns
     - +0.096 ns
     - +0.092 ns
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
   * - Sample stream in (slow / fast)
     - +12.685 / +0.108 ns
     - +12.775 / +0.110 ns
     - same as base
     - +12.775 / +0.110 ns
     - +12.774 / +0.109 ns
     - +12.774 / +0.109 ns
   * - AXI in, AXI and irq out
     - +2.335, +7.255 ns
     - +2.348, +7.181 ns
     - same as base
     - +2.348, +7.181 ns
     - +2.132, +7.179 ns
     - +2.165, +7.179 ns
   * - ``pred_ready`` in, record out, at the database's budget
     - +0.952, +3.847 ns
     - +1.288, +3.797 ns
     - +0.125, +2.972 ns
     - +0.348, +2.915 ns
     - +1.235, +3.797 ns
     - +0.285, +2.914 ns
   * - Utilization
     - 55.87%
     - 55.943%
     - 55.87%
     - 55.943%
     - 55.943%
     - 55.943%
   * - Placed cells, spares
     - 48,766, none
     - 49,154, 396
     - 48,766, none
     - 49,154, 396
     - 49,154, 378 left
     - 49,154, 378 left
   * - Power (workload)
     - 72.85 mW
     - 72.90 mW
     - 72.85 mW
     - 72.91 mW
     - 72.91 mW
     - 72.91 mW
   * - IR, worst rail
     - 0.11% (1.35 mV)
     - 0.11% (1.29 mV)
     - 0.11%
     - 0.11% (1.29 mV)
     - 0.11% (1.29 mV)
     - 0.11% (1.29 mV)

Each fix used 18 spare cells, created 18 nets and changed the wiring of 54
nets on the base and 50 on revision B: Metal1 to Metal5 and Via1 to Via4
(changed-layers report). The frozen check passed 11 of 11 on both, and both
netlists were proved equal to the patched RTL's synthesis. The worst path
through the new nets has +2.132 ns of setup (``axil_araddr[9]`` into
``axil_rdata[8]``, slow) and +0.368 ns of hold (fast) on the base's fix,
and +2.165 and +0.347 ns on revision B's. Against their parents the fixes
cost the AXI input 0.18 to 0.22 ns, through the ID logic, and ``pred_ready``
0.05 to 0.06 ns, from the extra load of the rerouted count bits near the
carry chain. Power and IR did not move.

Q3D, the DRC of the fix on the base alone
-----------------------------------------

Run Q3D is ``signoff run signoff/hematite_acq_mf1.toml --only drc`` on Q3's
database of the fix on the base, in Q3's work folder, started at 01:18 with
two jobs. By 02:26 its front-end, back-end and well decks had written their
reports with no marker (``front.lyrdb``, ``back.lyrdb``, ``wells.lyrdb``:
0 items each). The extra rules were still running, so this run gave no
verdict before the release was recorded. The extra rules of that database
are therefore not judged. The release DRC of run RL3, main rules, passed on
it.


T1, taps on the held parent wiring
----------------------------------

Run Q3's fixes changed every layer from Metal1 to Metal5, because each
touched net was routed again whole and the router moved neighbours. Run T1
tried, in a work tree on Q3's databases (``placed.def`` of each fix and the
parents' ``final.def``), a route that keeps the parent wiring of every net
that only gained a load:

* every routed net of the fixed database is held as fixed special wiring
  (``eco/hold_wires.py hold``, as for revision B);
* a net that only gained loads gets its parent wiring back, held, with a cut
  of 1.6 um in one Metal1 to Metal3 run and a pin of 0.8 um in the cut. A
  tap net joins the new loads to that pin;
* the router lays the new nets, the nets that lost a load and the taps on
  Metal1 to Metal3 only (``eco/mf1_route.tcl``), and the splice adds each
  tap's wiring to its net's parent wiring.

The first try took the run nearest the new load. It routed with one
violation (Metal2 spacing between ``net36198``, held, and ``_01580_``,
routed whole), and a second round with ``net36198`` released ended with
none. The antenna check then failed on ``drop_count[8]``: the tap hung the
new nand2 on a Metal3 piece of 277 um that reaches the driver only over
Metal5, a cumulative ratio of 246 on Metal3 and 268 on Metal4 against 200.
The tap now lands on the piece that joins the driver below Metal4, and on
the nearest run only where that piece is the driver's via stack alone (the
two address inputs, driven by port buffers at the west edge). With that,
both fixes routed in two rounds with no violation and no antenna fault:

::

   HOLD 49271 routed nets held as special wiring, 371 nets left to route, 21 of them taps on parent wiring, 0 released from their base wiring
   RELEASE 1 more held nets to route again: ['net36198']
   SPLICE 48 nets take their new wiring, 49573 keep the base's or have none
   LAYERS changed Metal1 Metal2 Metal3 Via1 Via2

The 21 taps are 0.9 to 280 um from their new loads (``taps.txt``); 16 land
on Metal3, 4 on Metal1 and 1 on Metal2. ``_01580_``, a decode with no run
long enough for the cut, was routed whole. On each fix the sign-off's
antenna, frozen (15 of 15, with Via3 to TopMetal2 held), routing,
parasitics, electrical and slack checks passed, with setup +0.177 ns and
hold +0.096 ns on both (``--only`` runs, not a sign-off). The tap cases
(``make check-taps``) were seen to fail, 3 of 10, on a copy of the script
that ignores the driver's piece.

Q4, stopped
-----------

Run Q4 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
2d31087, started at 02:33 to give the fix on the base its DRC in the
two-wave sign-off. It was stopped at 02:49, in the first wave, once T1 had
shown the tap route, so that the run of record would carry it. It gave no
verdict.

Q5, the four databases with the tap route, from a clean clone
-------------------------------------------------------------

Run Q5 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
be311a7, from 02:50 to 04:43 (1 h 53 min). Builds took 110, 80 and 198 s.
The sign-offs ran two at a time with four jobs each, 5,966 s for both waves,
and all 45 steps passed: 3 builds, 4 sign-offs and 38 project scripts, the
tap cases among them. The base and
revision B came out as in Q3 (same sign-off figures).

::

   PASS sign-off, SIGNOFF PASS hematite_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS sign-off-eco, SIGNOFF PASS hematite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS sign-off-mf1, SIGNOFF PASS hematite_acq_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS sign-off-eco-mf1, SIGNOFF PASS hematite_acq_eco_mf1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed, 546 s        (hematite_acq_mf1)
   PASS  drc          3 of 3 items passed, 2678 s         (hematite_acq_mf1, main and extra rules)
   LAYERS changed Metal1 Metal2 Metal3 Via1 Via2          (mf1-base-layers and mf1-eco-layers)
   PASS mf1-tap-cases (2 s)

Each fix used 18 spare cells in clusters 03, 09, 14 and 15, and its route
changed 48 nets: 18 new, 21 tapped (16 on Metal3, 4 on Metal1, 1 on
Metal2), 8 routed whole (four tie nets, ``skid_valid``, the two old D nets
of the read data and the decode ``_01580_``) and one held neighbour,
``net36198``, routed again on Metal2 and Metal3 in the second round. Only
Metal1 to Metal3, Via1 and Via2 changed, and the frozen check held Via3,
Metal4, Via4, Metal5 and TopVia1 to TopMetal2 unchanged on both. Both
netlists were proved equal to the patched RTL's synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (L1)
     - Base
     - Revision B (L1)
     - Revision B
     - MF1 on the base, Q3
     - MF1 on the base
     - MF1 on revision B, Q3
     - MF1 on revision B
   * - Setup, func, slow
     - +0.368 ns
     - +0.177 ns
     - +0.123 ns
     - +0.177 ns
     - +0.174 ns
     - +0.177 ns
     - +0.178 ns
     - +0.177 ns
   * - Setup, shift, slow
     -
     - +4.677 ns
     -
     - +4.677 ns
     - +4.463 ns
     - +4.205 ns
     - +4.497 ns
     - +4.205 ns
   * - Hold, fast
     - +0.092 ns
     - +0.096 ns
     - +0.092 ns
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
   * - Sample stream in (slow / fast)
     - +12.685 / +0.108 ns
     - +12.775 / +0.110 ns
     - same as base
     - +12.775 / +0.110 ns
     - +12.774 / +0.109 ns
     - +12.775 / +0.110 ns
     - +12.774 / +0.109 ns
     - +12.775 / +0.110 ns
   * - AXI in, AXI and irq out
     - +2.335, +7.255 ns
     - +2.348, +7.181 ns
     - same as base
     - +2.348, +7.181 ns
     - +2.132, +7.179 ns
     - +1.875, +7.176 ns
     - +2.165, +7.179 ns
     - +1.875, +7.176 ns
   * - ``pred_ready`` in, record out, at the database's budget
     - +0.952, +3.847 ns
     - +1.288, +3.797 ns
     - +0.125, +2.972 ns
     - +0.348, +2.915 ns
     - +1.235, +3.797 ns
     - +1.262, +3.794 ns
     - +0.285, +2.914 ns
     - +0.322, +2.910 ns
   * - Worst path through the new nets, setup (slow) and hold (fast)
     -
     -
     -
     -
     - +2.132, +0.368 ns
     - +1.875, +0.373 ns
     - +2.165, +0.347 ns
     - +1.875, +0.373 ns
   * - Nets rerouted, layers changed
     -
     -
     -
     -
     - 54, Metal1 to Metal5, Via1 to Via4
     - 48, Metal1 to Metal3, Via1, Via2
     - 50, the same as on the base
     - 48, Metal1 to Metal3, Via1, Via2
   * - Utilization, placed cells, spares
     - 55.87%, 48,766, none
     - 55.943%, 49,154, 396
     - 55.87%, 48,766, none
     - 55.943%, 49,154, 396
     - 55.943%, 49,154, 378 left
     - 55.943%, 49,154, 378 left
     - 55.943%, 49,154, 378 left
     - 55.943%, 49,154, 378 left
   * - Power (workload), IR worst rail
     - 72.85 mW, 0.11% (1.35 mV)
     - 72.90 mW, 0.11% (1.29 mV)
     - 72.85 mW, 0.11%
     - 72.91 mW, 0.11% (1.29 mV)
     - 72.91 mW, 0.11% (1.29 mV)
     - 72.91 mW, 0.11% (1.29 mV)
     - 72.91 mW, 0.11% (1.29 mV)
     - 72.91 mW, 0.11% (1.29 mV)

Against Q3's route, the count bits keep their parent wiring, so
``pred_ready`` lost only 0.026 ns against each parent (0.05 to 0.06 ns in
Q3), and revision B's thinnest path is +0.322 ns. The ID logic now runs on
Metal2 and Metal3 around the held wiring: its worst path, ``axil_araddr[9]``
into ``axil_rdata[8]`` through ``mf1_id_next_8``, has +1.875 ns of setup,
0.47 ns below the parent's AXI input slack and 0.26 ns below Q3's. The
shift mode's worst path lost 0.47 ns against the parents (+4.205 ns). The
same figures on both fixes follow from the same cells and wires: the fix
touches nothing that revision B moved.
