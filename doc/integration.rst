Hematite-ACQ integration notes
==============================

``hematite_acq`` is delivered as one flat hard block in IHP SG13G2, with 13
SRAM macros inside, in four databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Serves
     - Prediction port
     - ``ID``
     - Hand-off folder
   * - Base
     - the top floorplan as it is
     - north end of the east edge, 3.5 ns budgets
     - 0x4841_0103
     - ``base``
   * - Revision B
     - revision B of the top floorplan, pending the demodulator owner's
       approval; an ECO on the routed base
     - north edge, 4.35 ns budgets
     - 0x4841_0103
     - ``revision_b``
   * - Metal fix 1 on the base
     - the base, once its base layers are released
     - as the base
     - 0x4841_0203
     - ``mf1_base``
   * - Metal fix 1 on revision B
     - revision B, once its base layers are released
     - as revision B
     - 0x4841_0203
     - ``mf1_revision_b``

Metal fix 1 (MF1) changes Metal1 to Metal3, Via1 and Via2 only. It makes
``DROP`` hold at 65,535 and raises the ``ID`` version to 2 (Hematite-ACQ
interface, Databases). Each database carries 33 clusters of spare cells
(396 cells); after MF1, 378 spare cells in the 33 clusters are left for a
later metal fix, listed by region in the specification (Spare cells and
metal fix 1).

All other pins are on the west edge in every database. Signals inside the
block use Metal1 to Metal5, the power grid uses Metal5 and TopMetal1, and
TopMetal2 is free for the chip. All four have the same outline (die
2,756.16 x 1,735.02 um, core 2,736.00 x 1,712.34 um) and the same clock
tree, and the base and revision B the same netlist. The behaviour at the
pins and registers is defined in the Hematite-ACQ interface.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Clock
     - External delay (func)
   * - Sample stream
     - west
     - 35
     - ``smp_clk``
     - 10.0 ns in
   * - AXI4-Lite and ``irq``
     - west
     - 111
     - ``axi_clk``
     - 7.8 ns in and out
   * - Clocks and resets
     - west
     - 6
     -
     -
   * - Test
     - west
     - 18
     - per chain
     - 40% of the shift period
   * - Prediction record and ``pred_ready``
     - base: east, north end. Revision B: north
     - 66
     - ``core_clk``
     - base: 3.5 ns in and out. Revision B: 4.35 ns

External delays count from the mean clock arrival at the port registers, so
the insertion delay of the block trees is not taken from them. Inputs are
timed as driven by ``sg13g2_buf_4`` and outputs as loaded by 20 fF.

Clocks
------

``core_clk`` runs at 115 MHz (8.696 ns). ``axi_clk`` must be ``core_clk``
divided by two outside the block (17.392 ns), with the rising edges of the
two aligned at the block pins. The block times all paths between the two
domains as synchronous, with both rising edges at the same instant at the
pins, and balances its two trees to within 0.15 ns of each other.

An offset between the two edges at the pins is not modelled inside the
block. A late ``axi_clk`` adds to the setup slack of the paths from
``core_clk`` to ``axi_clk`` and takes from their hold slack, and the paths the
other way see the reverse. We measured the worst slack of each kind on the
signed-off base at every corner, with the sign-off's extracted parasitics and
the functional constraints (``make clock-offset``, run Q3 of the run
table):

.. list-table::
   :header-rows: 1

   * - Corner
     - core to axi setup
     - core to axi hold
     - axi to core setup
     - axi to core hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - slow
     - 0.774 ns
     - 0.543 ns
     - 3.338 ns
     - 0.565 ns
     - 0.543 ns
     - 0.565 ns
   * - typical
     - 3.728 ns
     - 0.371 ns
     - 5.447 ns
     - 0.280 ns
     - 0.371 ns
     - 0.280 ns
   * - fast
     - 5.394 ns
     - 0.265 ns
     - 6.613 ns
     - 0.129 ns
     - 0.265 ns
     - 0.129 ns

The block therefore tolerates ``axi_clk`` at its pin up to 0.265 ns after
``core_clk`` and up to 0.129 ns before it, both set by hold at the fast
corner. The script checks each figure by applying it as source latency of
``axi_clk``, which brings the binding slack to 0. Revision B leaves the paths
between the two clocks as they are, and ``make eco-clock-offset`` gives the
same table on its database (runs Q3 and Q5). The metal fixes add only
their taps to the count bits, which the register block reads across the
two clocks; the offset table was not measured on the fixed databases.

``smp_clk`` runs at 40 MHz from the front end and may have any phase against
the other two.

Every clock must run while its reset is low. The core and axi resets take
effect on clock edges, and the restart handshakes and the tracker clear sweep
need all three clocks.

Resets
------

Each domain has a separate active-low reset pin:

.. list-table::
   :header-rows: 1

   * - Pin
     - Assertion
     - Release
     - Minimum low time
   * - ``core_rst_n``
     - second rising edge of ``core_clk`` after the pin falls
     - second rising edge of ``core_clk`` after the pin rises
     - 4 ``core_clk`` cycles (35 ns)
   * - ``axi_rst_n``
     - second rising edge of ``axi_clk`` after the pin falls
     - second rising edge of ``axi_clk`` after the pin rises
     - 4 ``axi_clk`` cycles (70 ns)
   * - ``smp_rst_n``
     - at once
     - second rising edge of ``smp_clk`` after the pin rises
     -

The core and axi resets are synchronized on assertion as well as release, so
that no timed path between those two domains sees a partial reset. A reset
pin that is low for fewer cycles than shown may be missed.

At power-up all three resets are asserted with the clocks running. They may
be released in any order, because the restart handshakes between writer and
core hold off the buffers until both sides agree. After release:

* Register accesses are accepted once the axi domain is out of reset.
* Memory readbacks complete with SLVERR while the core is in reset
  (``STATUS`` bit 9 is 1). Tracker readbacks wait for the clear sweep, which
  takes 256 ``core_clk`` cycles (2.2 us) and shows in ``STATUS`` bit 8.
* Nothing is captured and nothing is detected until software writes ``CTRL``
  and commits a setup, because the register reset values disable both.

Any one domain can also be reset alone at any time, with the outcome given in
the Hematite-ACQ interface, Reset of one domain alone. Note that a core reset
drops ``pred_valid`` to 0 even when a record is waiting for ``pred_ready``.
The receiver must accept that withdrawal, or be reset together with the core.

``test_mode`` must be 0 in functional use. With ``test_mode`` at 1 the reset
pins drive the registers directly and the synchronizers are bypassed.

Prediction port
---------------

A record moves on a rising edge of ``core_clk`` where ``pred_valid`` and
``pred_ready`` are both 1. ``pred_valid`` and ``pred_data`` come straight from
flip-flops, and the record on the port does not change while ``pred_valid``
is 1 and ``pred_ready`` is 0. The receiver may derive ``pred_ready`` from
``pred_valid`` without forming a loop, since ``pred_valid`` is registered.

Inside the block ``pred_ready`` drives the load enable of the output register
and of the skid entry behind it, and the drop counter behind them, so it must
arrive within the input delay (3.5 ns in the base, 4.35 ns in revision B). The tracker does not wait for the port. While ``pred_ready`` stays low
the block holds the record on the port and the newest prediction in the skid
entry. Older predictions are replaced, counted in ``DROP`` and flagged in
``IRQ_STATUS`` bit 4. In the metal fix 1 databases ``DROP`` holds at 65,535,
and a drop at that count is neither counted nor flagged.

Power
-----

The supply pins of the block are TopMetal1 straps, 31 for ``VDD`` and 27 for
``VSS``, and the chip connects to them from its TopMetal2 grid. Nothing of
the block is on TopMetal2.

The specification's limit for static IR drop is 3% per rail. Because the
drop of the chip grid adds to that of the block, the block grid is designed
for 2% from the block pins to the cells, and 1% is left for the chip grid from
the supply to the block pins (12 mV at the nominal 1.2 V). The sign-off
measures the block alone, with ideal supplies at its pins, on the power of
the testbench's workload run. With the phase banks the worst drop is
0.107% (1.28 mV) on all four databases of release 1.3 (run Q11; 0.111% in
run Q8), so the chip grid may take up to 2.89% of the rail at the block pins
and still meet the specification.
Revision B and the metal fixes change no supply wire.

Power and rail current of each database, on the workload at the typical
corner (1.2 V, 25 C, 115 MHz), from the sign-off's power check. The current
is the workload's average, power over 1.2 V, drawn through ``VDD`` and
returned through ``VSS``; peaks within a cycle are not given by this
analysis.

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.2 (run Q5)
     - First candidate (run Q8)
     - Release 1.3 (run Q11)
     - Rail current, release 1.3 (run Q11)
   * - Base
     - 72.90 mW
     - 69.89 mW
     - 48.356 mW
     - 40.3 mA
   * - Revision B
     - 72.91 mW
     - 69.89 mW
     - 48.357 mW
     - 40.3 mA
   * - Metal fix 1 on the base
     - 72.91 mW
     - 69.89 mW
     - 48.358 mW
     - 40.3 mA
   * - Metal fix 1 on revision B
     - 72.91 mW
     - 69.89 mW
     - 48.359 mW
     - 40.3 mA

Release 1.2 drew 60.8 mA on the same workload. The power between frames,
with the lane gates shut, is not measured.

Pin order
---------

The pin order is the reference for the chip top. Each line gives the edge,
the position in order along that edge, the port, its layer and its centre in
micrometres. West and east pins are on Metal3, north pins on Metal2.

.. list-table::
   :header-rows: 1

   * - Database
     - Pin order
     - Written by
   * - base
     - ``doc/pin_order.txt``
     - the pin placement of the floorplan (``flow/pins.tcl``)
   * - revision B
     - ``doc/pin_order_revision_b.txt``
     - ``scripts/pin_order.py`` on the revision B database

The two files differ only in the 66 prediction pins. Each metal fix 1
database has the pin order of its parent. In revision B they sit
on Metal2 tracks at a 2.40 um pitch from x = 2,543.04 um to 2,699.04 um on the
north edge, from ``pred_valid`` in the west through ``pred_data[0]`` to
``pred_data[63]`` and ``pred_ready`` in the east. The build writes both files
again as ``pin_order.txt`` in the layout and ECO folders.

Scan hookup
-----------

The block has eight scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` and stays inside one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 5
     - ``core_clk``
     - 1,430
   * - 6
     - ``axi_clk``
     - 816
   * - 7
     - ``smp_clk``
     - 823

In shift, ``scan_en`` and ``test_mode`` are 1 and all three clock pins run at
20 ns (50 MHz). Scan inputs and outputs are timed with 40% of the shift period
(8.0 ns) outside the block. Reset pins should be held high during shift,
because ``test_mode`` connects them straight to the registers. Revision B
adds no flip-flop, so its chains are the base's.

The memories are not in the chains, and their BIST pins are tied inactive
inside the block, so the SRAMs cannot be tested from the block pins.

Hand-off
--------

``make signoff`` builds the four databases from a clean checkout and signs
off each, and ``make handoff`` then collects one folder per database under
``build/hematite_acq/handoff`` (``base``, ``revision_b``, ``mf1_base``,
``mf1_revision_b``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - layout with the kit's cell and SRAM layouts merged
   * - ``hematite_acq.lef``
     - abstract with pins and obstructions
   * - ``hematite_acq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, each written in a session of its own corner on the
       sign-off's parasitics of that corner
   * - ``final.v``
     - netlist without fill
   * - ``hematite_acq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the sign-off's extracted parasitics
   * - ``hematite_acq.sdc``
     - the block constraints of the database
   * - ``pin_order.txt``
     - pin order
   * - ``timing_*.rpt``
     - timing of each view's session, without port drivers
   * - ``signoff_setup_*.rpt``, ``signoff_hold_*.rpt``
     - the sign-off's setup and hold reports of both modes at each corner
   * - ``VDD.log``, ``VSS.log``
     - the sign-off's IR reports
   * - ``equivalence.log`` (all but the base)
     - proof that the revision B netlist equals the base's, or that a metal
       fix netlist equals the synthesis of the patched RTL

All of these come from one cell library, the kit's own Liberty in
``libs.ref`` (standard cells revision 0.1.4, SRAM views beside them), which
synthesis, the layout flow, the views and the sign-off read alike. The
sign-off configurations name these files for each corner. Release 1.0 was
signed off on the layout platform's older copy (revision 0.1.3) and is
superseded. Inside the block the views agree with the sign-off within 1 ps.
Input paths read up to 0.06 ns more slack in the views, because the views
leave the port drivers to the chip top. Short excerpts of the timing and IR
reports of both databases are kept in the run records.

Revision B
----------

Revision B of the top floorplan moves ``pred_valid``, ``pred_data[63:0]`` and
``pred_ready`` from the east edge to the north edge and raises their input and
output delays to 4.35 ns (50% of the period). The behaviour at the port does
not change. The revision is a script on the routed base database, so the
base RTL and scripts stay as they are. The ports move, the 66 port buffers
move below them, and the 132 nets on those buffers are routed again with all
other wires held. No cell is added, removed or resized.

The following are the same as in the base, and a project script measures
them on the revision B database: clock buffers and gates with their places,
every clock wire, the SRAM places, all pins other than the 66, and the
outline. The netlist is proved equal to the base's. Because revision B still
awaits the demodulator owner's approval, both databases are delivered, and
the chip top must use the pin order and timing views of the one it is built
for.

.. image:: layout_revision_b.png
   :width: 400

The picture shows the north-east corner of revision B, with the 66 pins on
the north edge and their wires down to the prediction stage.

Metal fix 1
-----------

Metal fix 1 is made on the routed base and on the routed revision B by the
same script. It reconnects 18 spare cells in four clusters, routes the new
nets on Metal1 to Metal3, and taps the nets that only gained a load on
their kept wiring. No cell, pin, clock buffer or clock wire moves. The
front-end layers and Via3 to TopMetal2 are those of the parent, and so is
every wire but those of the touched nets and of the one held net in each
database that was routed again to make room (run Q5). Only the masks of
Metal1, Via1, Metal2, Via2 and Metal3 are made again. The sign-off
of each fix compares it with its parent's routed database, and proves its
netlist equal to the synthesis of the patched RTL. Software tells the fixed
parts by the ``ID`` version, 2 in place of 1.

