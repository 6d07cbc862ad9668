Hand-off views
==============

``make handoff`` collects one folder per database under
``build/hematite_acq/handoff``, from the databases and sign-off runs of run F3
(clean clone of commit 77f69f6). The folders hold the GDS, the netlist, the
LEF, a Liberty view and a SPEF for each corner, the SDC, the pin order, the
layout flow's final timing reports and the sign-off's IR reports, and for
revision B the equivalence log. This record keeps short excerpts of the
timing and IR reports.

Timing
------

The sign-off's worst slack of each database in both modes, with its own
extraction at each corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Setup, func (ns)
     - Setup, shift (ns)
     - Hold, func / shift (ns)
   * - base
     - slow
     - +0.666
     - +4.804
     - +0.319 / +0.319
   * - base
     - typ
     - +2.588
     - +7.066
     - +0.208 / +0.208
   * - base
     - fast
     - +3.438
     - +7.729
     - +0.109 / +0.109
   * - revision B
     - slow
     - +0.264
     - +4.804
     - +0.319 / +0.319
   * - revision B
     - typ
     - +1.750
     - +7.066
     - +0.208 / +0.208
   * - revision B
     - fast
     - +2.595
     - +7.729
     - +0.109 / +0.109

Revision B loses setup in func mode on ``pred_ready`` alone, whose budget it
raises to 4.35 ns. Its shift-mode figures equal the base's.

The layout flow's final report of each corner (``final_timing_*.rpt``)
times the views' constraints, without port drivers, on the flow's own
extraction and the kit's cell Liberty. Its summary lines, worst slack per
path group, base then revision B:

::

   base, slow          hold     setup        revision B, slow     hold     setup
   asynchronous        1.107    1.520        asynchronous         1.107    1.520
   axi_clk             0.292    1.164        axi_clk              0.292    1.163
   core_clk            0.308    0.543        core_clk             0.308    0.224
   smp_clk             0.301   11.725        smp_clk              0.301   11.725

   base, fast          hold     setup        revision B, fast     hold     setup
   asynchronous        0.408    5.575        asynchronous         0.408    5.575
   axi_clk             0.097    5.241        axi_clk              0.097    5.240
   core_clk            0.086    3.338        core_clk             0.086    2.475
   smp_clk             0.112   13.361        smp_clk              0.112   13.361

   tns max 0.000, tns min 0.000 in every report

These figures are lower than the sign-off's by up to 0.12 ns in setup and
0.02 ns in hold. The flow reads the kit's Liberty (revision 0.1.4) where the
sign-off reads the layout platform's copy (revision 0.1.3), and the flow's
SPEF is its own extraction. The sign-off's figures are the ones that count.

Each Liberty view was written in a session that had only its own corner
loaded. The clock-to-output of ``pred_data[45]`` at the smallest load and
slew shows the corners apart:

.. list-table::
   :header-rows: 1

   * - View
     - base (ns)
     - revision B (ns)
   * - fast (1.32 V, -40 C)
     - 0.970
     - 0.937
   * - typ (1.20 V, 25 C)
     - 1.404
     - 1.353
   * - slow (1.08 V, 125 C)
     - 2.147
     - 2.065

IR drop
-------

The sign-off's static analysis, with ideal supplies at the TopMetal1 pins
and the power of the testbench's workload. Both databases read the same::

   Net              : VDD                     Net              : VSS
   Total power      : 7.18e-02 W              Total power      : 7.18e-02 W
   Supply voltage   : 1.20e+00 V              Supply voltage   : 1.20e+00 V
   Average IR drop  : 4.13e-04 V              Average IR drop  : 4.16e-04 V
   Worstcase IR drop: 1.31e-03 V              Worstcase IR drop: 1.24e-03 V
   Percentage drop  : 0.11 %                  Percentage drop  : 0.10 %

Against the 3% limit, 2.89% of the rail is left to the chip grid above the
block pins. The drop of that grid was not analysed.
