Cell Liberty revision
=====================

The sign-off reads the standard-cell Liberty from the layout flow's
platform, which is revision 0.1.3 of the kit's library (dated June 2025).
The layout flow, the hand-off views and the project's timing scripts read
the kit's own copy in ``libs.ref``, revision 0.1.4 (November 2025). The two
differ in their tables. On revision B's ``pred_ready`` the project's
port-path session read +0.125 ns where the sign-off read +0.264 ns (run F3),
so we timed both databases of F3 again with the sign-off on the newer
library.

X1 is this experiment. It took copies of both sign-off configurations,
kept outside the repository, to which three corner entries were added in
the form below (typ and fast alike), and ran ``--only
slack,clocks,electrical,corners`` on the databases and parasitics of run F3
(commit 378ff52 checked out):

::

   [[corner]]
   name = "slow_1p08V_125C"
   lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

All four checks passed on both databases (slack 39 of 39, clocks 22 of 22,
electrical 19 of 19, corners 12 of 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.1.3 (F3)
     - Base, 0.1.4 (X1)
     - Revision B, 0.1.3 (F3)
     - Revision B, 0.1.4 (X1)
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
   * - Clock skew, port skew (ns)
     - 0.198, 0.073
     - 0.197, 0.073
     - 0.198, 0.073
     - 0.198, 0.073

The worst paths do not change. Setup binds on the lane's frequency add in
the base and on ``pred_ready`` into the drop counter in revision B, and hold
binds on the scan hop in the metric unit. The newer library is slower on
all of them, by 0.30 ns on the lane add.

Both databases therefore meet setup and hold on either revision of the
library. The recorded sign-off (F3, RL1) stays on the sign-off's default
library, and the figures on revision 0.1.4 are the ones to use if the chip
is timed with the kit's own files. X1 ran timing only. Power, IR and the
gate-level simulation were not repeated on the newer library.

Run L1
------

X1 was replaced by run L1, ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit 224d290, in which both committed sign-off
configurations name the kit's cell and SRAM Liberty for every corner. It
rebuilt both databases bit for bit, and the whole sign-off, power, IR and
the gate-level simulation included, gave SIGNOFF PASS for both, with every
project script passing. Its timing figures equal X1's to the picosecond
(setup +0.368 ns base, +0.123 ns revision B, hold +0.092 ns). Power rose
from 71.8 mW to 72.8 mW and the worst IR drop from 1.31 mV to 1.35 mV, both
well inside their limits. ``runs/signoff.csv`` is L1's, and the record of
the run is in the one-library record.
