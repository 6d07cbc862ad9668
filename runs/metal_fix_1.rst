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

