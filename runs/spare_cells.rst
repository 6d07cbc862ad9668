Spare cells in the base
=======================

Release 1.2 adds clusters of spare cells to the base layout
(``flow/spares.tcl``) and rebuilds the base and revision B with them. The
RTL and the synthesis netlist are those of release 1.1. Runs SP0 to SP4 were
made in the work tree while the scripts changed. The figures that count come
from run Q3, the clean rebuild and sign-off (``metal_fix_1.rst``).

SP0, clusters under the straps
------------------------------

The first placement put 40 clusters on an even grid in each region. The base
and revision B routed, but metal fix 1 failed to route on the base: after
three rounds one short stayed between two count bits at the pins of the
nand4 of cluster 22.

::

   violation type: Short
   	srcs: net:u_tracker.drop_count\[5\] net:u_tracker.drop_count\[6\]
   	bbox = (2559.3000, 1552.1750) - (2559.4600, 1552.8850) on Layer Metal2

Swapping the nand4's inputs and releasing the held nets around the short
changed nothing. The cluster spanned x = 2,544.48 to 2,570.88 um, and a
TopMetal1 strap stands at 2,560.08 um. Its via stacks close Metal2 to Metal4
over the rails, which leaves the nand4's inner pins no way up. The grid has
a strap every 50 um (VDD and VSS alternate at a 100 um pitch), so every
cluster now stands between two straps with 1 um to spare, and the clusters
are placed after the power grid so that the script finds the straps by
query.

SP1, 40 clusters between the straps
-----------------------------------

Base and revision B routed at 55.991% (routed-area script), 0.12 point over
release 1.1: 0.085 is the spares and about 0.04 the area that repair moved
after the new placement. A trial sign-off of all four databases (started at
21:08) gave SIGNOFF PASS for the base (30 passed) and failed the others:

::

   hematite_acq_eco  FAIL slack  setup/func/slow_1p08V_125C: -0.1185 ns, pred_ready to u_tracker.drop_count[11]
   hematite_acq_mf1  FAIL electrical  capacitance u_tracker.drop_count[9]/Q 351.8 fF (at most 300)
                                      slew spare_09_nand4_0/A 2.809 ns (at most 2.507)
                     FAIL frozen  layer/Metal1: 44 changes ... layer/Metal5: 16 changes
   hematite_acq_eco_mf1  FAIL slack  -0.45618 ns, pred_ready to u_tracker.drop_count[11]

Revision B's thinnest path, +0.123 ns in release 1.1, had gone negative: the
base's repair works to the base's 3.5 ns and never sees revision B's 4.35 ns,
so the new placement left the path where it fell. The metal fix failures are
in ``metal_fix_1.rst``.

SP2, repair at revision B's delay
---------------------------------

Setup repair in the base now takes the prediction port at revision B's
delay. The count was cut to 36 clusters (two rows in the north-west region)
for room. Two new faults came with the new placement:

* The base's own timing read -0.362 ns from ``u_sequencer.grid_first[0]`` to
  ``u_tracker.dividend[30]``. An ``sg13g2_xor2_1`` drove 154 fF over about
  900 um of detailed route (slew 1.98 ns, 1.58 ns of delay), which the
  global route had not foretold. The kit has no stronger xor2.
* Antenna repair put a diode on the net between ``pred_ready`` and its port
  buffer, and revision B's unchanged script stopped: ``ECO port pred_ready
  has no single port buffer: input68 ANTENNA_3``. In SP1 hold repair had
  also put 20 hold buffers between output buffers and their prediction pins.

SP3, repair on routed wires
---------------------------

The route stage now extracts the detailed routes, repairs setup and any hold
miss, places the changed cells and routes only their nets again. The nets
between the prediction pins and their buffers are dont-touch from the clock
tree on. Three tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Repair on routed wires
     - Base worst setup (flow)
     - Utilization
   * - 1
     - parasitics not yet timed (the session kept its estimates)
     - -0.362 ns
     - 55.957%
   * - 2
     - setup, and hold with a 0.05 ns margin: 159 buffers, 243 hold buffers
     - +0.185 ns
     - 56.016%, fails
   * - 3
     - setup, and hold only where it misses: 159 buffers, 14 hold buffers
     - +0.191 ns
     - 55.980%

Try 3 left revision B at -0.143 ns on ``pred_ready`` into
``u_tracker.drop_count[15]`` in the flow's own timing. The north pins put
about 0.3 ns more wire on that input than the base's east pins, so the
base's repair now takes the prediction port at 4.65 ns. With that, all four
databases read +0.229 ns or more in the flow's own timing and route at
55.967%, and revision B's script again finds ``input68`` and ``output155`` to
``output219`` beside the pins, the exceptions of release 1.1.

Q1, first clean rebuild of the four
-----------------------------------

Run Q1 (called M1 in the message of commit 3705d47) is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 35e151f (22:02 to 23:00, 57
minutes). Every project script passed (41
steps), and every sign-off check but one passed on the three configurations
that finished:

::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.021011 ns (at least 0),
         u_sequencer.grid_first[0]$_DFFE_PP0P_/Q to u_tracker.dividend[31]$_DFF_PP0_/D
   SIGNOFF FAIL hematite_acq (not signed off): 28 passed; failed: slack
   FAIL sign-off-eco-mf1, no verdict

The flow's own timing had the same path at +0.229 ns. On the path an
``sg13g2_xnor2_1`` drives 109 fF (slew 1.41 ns, 1.16 ns of delay), and the
sign-off times the slow corner with the kit's nominal extraction rules'
capacitance times 1.12. The repair on routed wires now times the slow corner
on a copy of the extracted SPEF scaled by 1.12 (``flow/scale_spef.py``) and
aims for 0.05 ns. Scaling the fast corner by 0.88 as well added 288 hold
buffers in a two-corner session and took the utilization to 56.02%, so the
fast corner keeps the nominal figures there. The lane stripes keep three
clusters each, 33 in all.

The fourth sign-off of Q1 was killed by the kernel for memory (a 6 GB
process of the sign-off, with four sign-offs of four jobs and eleven DRC
sessions at once on 48 GB). ``make signoff`` now runs each of the four with
two jobs.

SP4, 33 clusters
----------------

In the work tree, the rebuild with these changes routed all four databases
at 55.942%. The repair on routed wires changed 5 cells (scaled worst setup
-0.018 ns before it), and the flow's own timing reads +0.314 ns or more on
every database, with revision B's ``pred_ready`` path at +0.433 ns.

Q2, second clean rebuild
------------------------

Run Q2 (called M2 in the message of commit 15efaa4) is the same on a clean
clone of 95b1c19 (from 23:13). It rebuilt the
four databases as SP4 had them, bit for bit on the base's ``final.def``. The
sign-off's timing now passed with room on every database (func slow setup
+0.177 ns on the base, +0.174 ns on the fix on the base; fast hold +0.096
ns), but its antenna check failed on the base and on both fixes:

::

   FAIL  antenna  nets: 1 nets break an antenna rule: net34417 on Metal3 at
         u_bank.g_half[1].u_sram.u_macro/A_ADDR[2] (ratio 213.07, at most 200.00)

The net had been rerouted by the repair on routed wires, which ran no
antenna repair, and the flow's own check passed it. The reroute now runs the
first pass's antenna repair with its 30% margin (four diodes, 55.943%), and
the sign-off's antenna check passed on that base. Q2 was stopped there, and
run Q3 (``metal_fix_1.rst``) is the clean rebuild after the fix.

Not judged here: the flow's own timing is on the view constraints without
port drivers and at nominal capacitance; only the sign-off of run Q3 counts.
