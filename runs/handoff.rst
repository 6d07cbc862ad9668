Hand-off views
==============

``make handoff`` collects one folder per database under
``build/hematite_acq/handoff``, from the databases and sign-off runs of run
L1 (clean clone of commit 224d290, hand-off from commit 2a087bc on the same
databases). Each folder holds the GDS, the netlist, the LEF, the block
constraints and the pin order, and for each corner the sign-off's SPEF, a
Liberty view with its timing report, and the sign-off's setup and hold
reports of both modes. The sign-off's IR reports and, for revision B, the
equivalence log complete it.

Every file that carries a delay comes from one library and one extraction:
the kit's cell and SRAM Liberty in ``libs.ref`` (cell revision 0.1.4), and
the sign-off's parasitics of that corner. The views are written by
``scripts/handoff_views.tcl``, one corner a session, on the sign-off's SPEF.
Release 1.0 handed off views that the flow wrote on its own extraction,
which is nominal at every corner, where the sign-off scales the capacitance
by 1.12 at slow and 0.88 at fast.

Timing
------

The sign-off's worst slack of each database in both modes:

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Setup, func (ns)
     - Setup, shift (ns)
     - Hold, func / shift (ns)
   * - base
     - slow
     - +0.368
     - +4.666
     - +0.285 / +0.285
   * - base
     - typ
     - +2.485
     - +7.056
     - +0.182 / +0.182
   * - base
     - fast
     - +3.360
     - +7.722
     - +0.092 / +0.092
   * - revision B
     - slow
     - +0.123
     - +4.666
     - +0.285 / +0.285
   * - revision B
     - typ
     - +1.647
     - +7.056
     - +0.182 / +0.182
   * - revision B
     - fast
     - +2.527
     - +7.722
     - +0.092 / +0.092

The views' own timing reports (``timing_*.rpt``) time the view constraints,
which leave out the port drivers, on the same parasitics. Their worst slack
per path group, base then revision B:

::

   base, slow          hold     setup        revision B, slow     hold     setup
   asynchronous        1.154    1.345        asynchronous         1.154    1.345
   axi_clk             0.264    0.767        axi_clk              0.264    0.766
   core_clk            0.293    0.367        core_clk             0.299    0.156
   smp_clk             0.320   11.549        smp_clk              0.320   11.549

   base, fast          hold     setup        revision B, fast     hold     setup
   asynchronous        0.389    5.684        asynchronous         0.389    5.684
   axi_clk             0.111    5.432        axi_clk              0.111    5.432
   core_clk            0.091    3.392        core_clk             0.091    2.530
   smp_clk             0.109   13.432        smp_clk              0.109   13.432

   tns max 0.000, tns min 0.000 in every report

Inside the block the two agree: the base's worst setup path at slow reads
+0.367 ns against the sign-off's +0.368 ns, and hold at fast +0.091 ns
against +0.092 ns. Paths from an input read more slack in the views, up to
0.06 ns at typ on ``pred_ready`` and 0.03 ns on revision B's ``pred_ready``
at slow, because the view constraints leave the port drivers to the chip
top. In release 1.0 the flow's reports differed from the sign-off by up to
0.12 ns in setup.

The clock-to-output of ``pred_data[45]`` at the smallest load and slew shows
the corners apart, and how the corner scaling of the parasitics moved it:

.. list-table::
   :header-rows: 1

   * - View
     - base, L1 (ns)
     - revision B, L1 (ns)
     - base, release 1.0 (ns)
   * - fast (1.32 V, -40 C)
     - 0.913
     - 0.882
     - 0.970
   * - typ (1.20 V, 25 C)
     - 1.387
     - 1.333
     - 1.404
   * - slow (1.08 V, 125 C)
     - 2.232
     - 2.134
     - 2.147

Each view session warns that ``write_timing_model`` leaves out path
exceptions with ``-to``. In these constraints those are the bounds of the
clock crossings, and leaving one out can only make a view tighter than the
block. We did not check which arcs of the views, if any, it touches.

IR drop
-------

The sign-off's static analysis, with ideal supplies at the TopMetal1 pins
and the power of the testbench's workload. Both databases read the same::

   Net              : VDD                     Net              : VSS
   Total power      : 7.28e-02 W              Total power      : 7.28e-02 W
   Supply voltage   : 1.20e+00 V              Supply voltage   : 1.20e+00 V
   Average IR drop  : 4.20e-04 V              Average IR drop  : 4.23e-04 V
   Worstcase IR drop: 1.35e-03 V              Worstcase IR drop: 1.26e-03 V
   Percentage drop  : 0.11 %                  Percentage drop  : 0.10 %

Against the 3% limit, 2.89% of the rail is left to the chip grid above the
block pins. The drop of that grid was not analysed.

Release 1.2
-----------

Run H2 is ``make handoff`` on commit 15efaa4 in the work folder of run Q3,
after that run, and took 63 s. It wrote four folders, ``base``,
``revision_b``, ``mf1_base`` and ``mf1_revision_b``, each with the files
above; the metal fix folders carry the equivalence logs of their netlists
against the patched RTL's synthesis. In the view of the fix on the base,
the slow corner's worst core_clk setup slack is +0.175 ns against the
sign-off's +0.174 ns. The other views were not compared line by line with
the sign-off in this release.

Release 1.2 with the tap route
------------------------------

Run H3 is ``make handoff`` on commit a9b3703 in the work folder of run Q5,
after that run, and took 64 s. It wrote the same four folders from Q5's
databases and sign-off folders. In the view of the fix on the base, the
slow corner's worst core_clk setup slack is +0.177 ns, equal to the
sign-off's. The other views were not compared line by line with the
sign-off.

Release 1.3
-----------

Run H4 is ``make handoff`` on commit 7265ea8 in the work folder of run
Q11, after that run, from 11:11 to 11:13 while the release bars of run RL6
were running. It wrote the same four folders from Q11's databases and
sign-off folders; the equivalence proofs of revision B and of both metal
fixes passed again on the way. Each folder's view gives the same worst slack
as the sign-off of its database: core_clk setup at the slow corner +0.153 ns
(base and revision B) and +0.143 ns (both metal fixes), and core_clk hold at
the fast corner +0.063 ns on all four. The other views were not compared
line by line with the sign-off.
