Hematite-ACQ specification
==========================

Hematite-ACQ is the burst-TDMA downlink acquisition engine of the terminal
chip. It captures four 100 ksps channels of 12-bit I/Q into ping-pong buffers,
searches each full buffer over a grid of Doppler frequency and Doppler rate
hypotheses, writes the best timing and metric of each hypothesis to a
grid-metric memory, and tracks the grid peak per beam and slot to predict the
next burst. The block ``hematite_acq`` is built flat in IHP SG13G2 at 115 MHz,
with 13 SRAM macros and about 46,000 placed standard cells with three lanes.

Behaviour at the ports and registers is defined in the Hematite-ACQ interface,
and the targets are those of the Requirements sheet, Targets. Neither is
repeated here.

Units and data flow
-------------------

Samples enter on the west edge and are written into the buffer bank on
``smp_clk``. When a buffer half is full, the core reads it back on
``core_clk``, one sample per cycle, and broadcasts each sample to every lane.
Each lane runs one hypothesis over the whole half. The metric unit keeps the
best candidate of each lane, writes one record per hypothesis to the
channel's grid-metric memory and keeps the grid peak. The tracker takes the
peak, updates its beam-and-slot state and sends a prediction record from the
east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
     - Cells (estimate)
   * - Capture writer
     - ``acq_capture_writer``
     - smp_clk
     - Stream input register, write address, window count and sample count
       per channel, half ownership, overrun count
     - 1,000
   * - Buffer bank
     - ``acq_buffer_bank``
     - both
     - Eight 2P wrappers, a capture register on each read port, bank mux and
       broadcast register
     - 1,500
   * - Lane sequencer
     - ``acq_lane_sequencer``
     - core_clk
     - Picks the next full half, latches the committed setup, steps passes
       without draining, releases the half
     - 800
   * - Hypothesis lane (x LANES)
     - ``acq_lane``
     - core_clk
     - NCO, sine and cosine table, derotation, symbol sums, correlation over
       the preamble and unique word, squared magnitude and metric code
     - 4,300 each
   * - Metric unit
     - ``acq_metric_unit``
     - core_clk
     - Best over timing per lane, record queue, grid peak, four 1P
       wrappers
     - 900 + 800 per lane
   * - Beam-and-slot tracker
     - ``acq_tracker``
     - core_clk
     - Threshold, slot and frame arithmetic, entry update, prediction output
       stage, 256x64 wrapper
     - 2,500
   * - Register block
     - ``acq_regs``
     - axi_clk
     - AXI4-Lite slave, shadow and committed setup, status, interrupt,
       memory readback
     - 1,500
   * - Common
     - ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``
     - all
     - Clock gate, two-flop synchronizer and reset synchronizer wrappers
     - 200
   * - Placement additions
     -
     -
     - Repair buffers, tie cells for resets and SRAM pins, ``scan_en`` and
       reset buffer trees
     - 2,500

With four lanes the rows add up to 31,300 placed cells. Clock-tree buffers
(about 800), SRAM hold delay cells (about 1,400) and the 396 spare cells
(Spare cells and metal fix 1) are counted apart.
``LANES`` is a parameter of ``acq_pkg`` with a range of 3 to 6, set to the
value whose placed count comes nearest 31,000 cells.

The first synthesis missed these estimates by far. One lane is about 8,700
cells, because its correlation span is a delay line of 77 complex 12-bit
symbol sums (1,848 flip-flops) and the kit has no full-adder cell, so every
adder and multiplier bit costs three to five cells. With four lanes the block
synthesized to 47,868 cells and placed to 56,294. Three lanes is therefore the
value nearest 31,000, and the planned size is corrected to the measured one:
38,934 synthesized and 46,307 placed standard cells (runs S2 and P2 of the
run table). Narrowing the delay line would change the search arithmetic and
lose sensitivity, so the function is kept as specified.

.. list-table::
   :header-rows: 1

   * - Unit (LANES = 3)
     - Synthesized cells
   * - ``acq_lane`` (each)
     - 8,710
   * - ``acq_capture_writer``
     - 3,194
   * - ``acq_regs``
     - 3,139
   * - ``acq_metric_unit``
     - 2,069
   * - ``acq_lane_sequencer``
     - 1,986
   * - ``acq_tracker``
     - 1,794
   * - ``acq_buffer_bank``
     - 757

The unit counts come from a synthesis that keeps the unit borders and run
about 1% above the flat netlist.

Pipeline
--------

A pass reads the 512 words of a half in address order, one per cycle, while
``LANES`` hypotheses run side by side. The sequencer starts the next pass in
the cycle after the last read of the current one, without draining. Each
stage carries the pass tag of its sample, so the tail of one pass and the head
of the next share the pipeline.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - SRAM read, with address and enables registered at the sequencer
   * - 2
     - Capture register beside the read data pins of the macro, with no logic
       between ``DOUT`` and the register
   * - 3
     - Bank mux and broadcast register
   * - 4
     - Lane input register, NCO phase to table address
   * - 5 to 6
     - Sine and cosine lookup, complex multiply
   * - 7
     - Symbol sum
   * - 8 to 9
     - Correlation adder tree over the preamble and unique word
   * - 10 to 11
     - Squared magnitude and metric code
   * - 12
     - Compare-and-load of the best candidate of the lane
   * - 13
     - Record write to the grid-metric memory

The lanes finish a pass together. Their records are queued and written one per
cycle, lane k in cycle 13 + k. This queue is the only contention that the
13-cycle bound leaves out. Register readbacks of a grid-metric memory always
yield to record writes, so a readback waits at most ``LANES`` cycles.

Because passes are not drained, the 80-sample correlation span of a new pass
still holds samples of the previous hypothesis for its first 79 cycles. A
candidate therefore counts only from sample 79 of its pass, where the span
holds nothing but the current hypothesis.

Stage 12 is a loop that cannot be pipelined. The new metric code is compared
with the best and loaded when strictly greater, all in one cycle. The metric code
is registered before the compare, and the compare is only as wide as the
14-bit code.

Correlation delay line
----------------------

Stage 8 adds the symbol sums of ages 0, 4, ..., 76 samples. All twenty have
the phase (sample count modulo 4) of the newest sample, so in any cycle the
samples of the other three phases only wait. From release 1.3 the line is
held as a newest register and four phase banks, and each bank is clocked
only on the edge that shifts it. The reason is the power breakdown by
register of run Q8, in which the old line, 77 entries shifting on every
lane clock, drew 34.84 mW of the base's 69.89 mW.

.. list-table::
   :header-rows: 1

   * - Register
     - Content
     - Clock
   * - ``newest`` (24 bits)
     - ``{T_i, T_q}`` of the newest sample, age 0 (the stage 7 register)
     - lane clock
   * - ``bank[b][j]`` (b = 0 to 3, j = 0 to 18, 24 bits)
     - the phase-b sample of age 4 (j + 1) in the cycle in which ``newest``
       holds a phase-b sample
     - ``g_bank[b].u_bank_gate``, open on ``bank_enable[b]`` or ``scan_en``
   * - ``bank_phase`` (2 bits)
     - phase of the sample in ``newest``: lane clock edges since the lane
       reset, modulo 4
     - lane clock
   * - ``bank_enable`` (4 bits)
     - one-hot decode of ``bank_phase + 1``
     - lane clock
   * - ``tap_select[c]`` (c = 0 to 7, 4 bits)
     - one-hot decode of ``bank_phase + 1``, one copy per three bits of the
       word
     - lane clock

A bank shifts by one entry, entry 0 taking ``newest``, on the edge after a
sample of its phase reached ``newest``. Its enable register therefore loads
the decode of the phase's next value, so that ``bank_enable[b]`` is high in
exactly the cycle in which ``newest`` holds a phase-b sample. Loading the
decode of the present value would shift each bank one sample late, and
every tap would read the sample one younger than the old line's.

Stage 8 reads tap 0 from ``newest`` and tap k (k = 1 to 19, age 4k) from
entry k - 1 of the bank named by ``tap_select``. The select is an AND-OR of
the four banks under the one-hot select, 456 bits per lane. Its registers
are copies of the enable, so that no decode stands between a register and
the select, and each copy drives 114 select inputs.

The counter, enables and selects run on the lane clock below the lane gate,
so that the banks stand still whenever the old line did. Everything resets
to zero but the enable and select registers, which reset to phase 0. From
reset on, the banks hold the old line's entries in every cycle. With
``c = bank_phase``, old entry 4j (j = 1 to 19) is entry j - 1 of bank c, and
old entry 4j + r (r = 1 to 3, j = 0 to 18) is entry j of bank
(c - r) mod 4. Stage 8 therefore sees the old taps, and the 13-cycle
latency, the lane's ports and its reset behaviour are unchanged. The lane
gained one input, ``scan_en``, for the bank gates. ``make
lane-equivalence`` proves the new lane equal to release 1.2's lane at the
lane's ports in every cycle from reset, with the mapping above as the
inductive invariant (power recovery record, Phase banks: the second
attempt).

The flip-flop count stays 24 + 4 x 19 x 24 = 1,848 per lane. Entries 1 to
18 of every bank bit are plain flip-flops with reset (``sg13g2_dfrbpq_1``),
because they shift from their neighbour in both modes (Modes and scan).

Throughput
----------

A pass takes 512 cycles, and a grid of B bins and R rates needs
ceil(B R / LANES) passes. A 96 x 4 grid with four lanes needs 96 passes, that
is 49,152 cycles or 427 us at 115 MHz. The pipeline latency, the record queue
and taking the half add about 18 cycles, so ``grid_cycles`` is about
49,170.

.. list-table::
   :header-rows: 1

   * - LANES
     - Passes
     - Cycles per 96 x 4 grid
     - Time per grid
     - Four grids
   * - 3
     - 128
     - 65,536
     - 570 us
     - 2.28 ms
   * - 4
     - 96
     - 49,152
     - 427 us
     - 1.71 ms
   * - 5
     - 77
     - 39,424
     - 343 us
     - 1.37 ms
   * - 6
     - 64
     - 32,768
     - 285 us
     - 1.14 ms

The workload run of the testbench counts ``grid_cycles`` from the cycle after
the last sample of a half at the stream to the grid-done event, so the
hand-over through the synchronizers is included. The throughput goal,
196,608 / (grid_cycles x lanes) of at least 0.99, allows up to 49,648 cycles
with four lanes, about 480 cycles above the estimate. With five lanes the
last pass leaves one lane idle, and the goal still holds at 0.997 before
latency. With three lanes the workload run measures 65,566 cycles, which
gives 0.9995.

Windows and their timing
------------------------

The tone preamble and unique word of a burst cover 20 symbols of 4 samples,
80 samples in all. Consecutive windows of a channel share 79 samples. A span
that starts at one of the positions 0 to 432 of a window lies wholly inside
it, and a span that starts later lies wholly inside the next window. Without
the overlap, a burst starting in the last 79 positions of a window would be
split between two grids and found by neither. Each window thus brings 433 new
samples, which take 4.33 ms at 100 ksps.

The four channels hand over at most four halves every 4.33 ms. With three
lanes these grids take 4 x 570 us = 2.28 ms, so the core is busy about 53% of
the time. The writer rules in the Hematite-ACQ interface, Sample stream, set two
deadlines for the release of the half that holds window k:

* It must be free before window k+1 stores its address 433, 355 samples
  (3.55 ms) after the hand-over. Otherwise window k+2 starts at address 0
  without overlap.
* It must be free before window k+1 ends, 433 samples (4.33 ms) after the
  hand-over. Otherwise the channel overruns.

Channels are served round robin, so a half waits at most for the grids of the
three other channels before its own. It is released within 1.71 ms of its
hand-over, 1.84 ms inside the overlap deadline. With three lanes the release
comes within 2.28 ms, still 1.27 ms inside it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Ports
     - Placement
   * - Capture buffer, channel c, half h
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - A writes on smp_clk, B reads on core_clk
     - Buffer bank, four rows of two
   * - Grid-metric memory, channel c
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - core_clk
     - Grid row on the north edge
   * - Beam-and-slot state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - core_clk
     - South edge of the east region

Each macro sits behind a wrapper that ties the BIST pins inactive, ties
``A_DLY`` and ``B_DLY`` to 1 and offers a plain memory port. Half index
``channel * 2 + half`` is used throughout. The two ports of a capture buffer
do not meet on one address, because a half is read only after the writer has
handed it over and is written again only after the core has released it. Only
one of the eight read ports is active in a pass, and the seven idle capture
registers are clock-gated.

The tracker memory holds no valid state at power-up. After a core reset
and on an smp restart the tracker writes zero to all 256 entries, which
takes 256 cycles, before it takes a grid peak or answers a readback.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 8.696 ns (115 MHz)
     - Input port
     - Read side of the bank, lanes, metric unit, tracker, 13 macro clock
       pins
   * - ``axi_clk``
     - 17.392 ns (57.5 MHz)
     - Input port, divided from ``core_clk`` outside the block with rising
       edges aligned
     - Register block
   * - ``smp_clk``
     - 25.0 ns (40 MHz)
     - Input port, asynchronous to both
     - Capture writer, 8 write-port clock pins

``axi_clk`` has a separate port, so the AXI4-Lite port gets its clock at
the boundary. Both synchronous clocks are created with aligned edges and
periods of exactly 8.696 ns and 17.392 ns. The timer then finds one common
period of 17.392 ns and checks all paths between the two domains against a
full ``core_clk`` cycle. Those paths (core status read by the register block,
the memory readback handshake, the committed setup) are timed and not excepted.
We balance the two trees so that their mean insertion delays match within
0.15 ns, because the difference adds directly to the hold and setup of those
paths. Control signals cross to and from ``smp_clk`` through ``acq_sync``,
and the window header crosses as data held stable behind the synchronized full
flag.
Uncertainty is 3% of each period for setup and 50 ps for hold.

Resets
------

Each domain has a separate active-low reset (``core_rst_n``, ``axi_rst_n``,
``smp_rst_n``), and a reset of one domain alone is defined in the Hematite-ACQ
interface, Reset of one domain alone. No port accepts a transfer while the
logic behind it is in reset.

The core and axi resets are synchronized on assertion as well as on release
(``acq_reset_sync`` with ``ASYNC_ASSERT`` at 0). Every register of the domain
then changes on one edge of the domain clock, which the timer checks like any
other path. With an asynchronous assertion, a core register could change
between edges while an axi register samples it on a timed path, and the axi
side would see a mixture of old and reset values or a metastable one. The cost
is that both resets need a running clock and act two cycles late. The smp
reset keeps an asynchronous assertion, because all smp crossings already go
through a synchronizer.

Buffer-half handshake
   Each half has a four-phase handshake between writer and core:

   1. The writer raises full, with the window header (first-sample index and
      window number) held beside it.
   2. The core raises release when the grid on that half ends.
   3. The writer drops full.
   4. The core drops release.

   The sequencer takes a half only while its full flag is high and its
   release flag is low, so a half cannot be taken twice. Of a channel's two
   full halves it takes the one with the older window number, comparing the
   two headers modulo 2^16, so the order holds across a core reset without
   any state of its own. The writer treats a half as free while full is low
   and the synchronized release is low. The header is held until release
   returns, so the tracker dates each grid from the window header and not by
   counting buffers. The header registers have no reset, because the core
   can still take a half in the two cycles before it sees an smp reset, and
   a grid counts only while it is live, which an abort ends.

Restart handshakes
   A domain raises a restart request to the other as its reset takes effect,
   and once out of reset waits for the acknowledge before it fills or takes a
   half:

   * After an smp reset the writer stores nothing until the core has aborted
     any running grid, dropped its release flags, started the tracker clear
     sweep, emptied the prediction skid entry and acknowledged. The tracker
     is cleared because the sample count, and with it the time base, restarts
     at 0.
   * After a core reset the core takes no half until the writer has taken back
     every half it had handed over and acknowledged. The writer goes on
     storing throughout.

   Both handshakes can run at the same time after a power-up reset. Each side
   answers the request of the other without waiting for the answer to its own
   request, so the two cannot block each other.

After an axi reset alone, the registers return to values that disable capture
and detection. A running grid keeps the setup and thresholds that it latched at
its start, and the core-domain counts are kept. The register block's copy of
the overrun counts has no reset, because the counts belong to the smp domain
and a read in the first cycle after the axi reset must return them.

Modes and scan
--------------

Two modes are timed, ``func`` and ``shift``. In ``shift`` all three clock
ports run at 20 ns (50 MHz), and ``scan_en`` and ``test_mode`` are 1. The
reset synchronizers are bypassed by ``test_mode`` and the clock gates are
opened by ``scan_en``.

Every flip-flop is a scan flip-flop, except entries 1 to 18 of the lanes'
delay-line banks. The flops are stitched after placement, by location, into
eight chains, each inside one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 5
     - ``core_clk``
   * - 6
     - ``axi_clk``
   * - 7
     - ``smp_clk``

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The six ``core_clk``
chains are balanced against each other. ``scan_en`` has a separate buffer tree.
The memories are not in the chains, and their BIST pins are tied inactive.

Each bit of a delay-line bank is a shift-register segment of its chain
(288 segments, 5,184 plain flip-flops). Entry 0 is a scan flip-flop whose
scan input takes the previous chain element, and entries 1 to 18 shift from
their neighbour through ``D`` in both modes, since the bank gate opens on
``scan_en``. A segment is stitched as one element, entry 0 to entry 18 of one
bit and then entry 0 of the next bit, and the segments of a bank follow each
other. Chain lengths count the segment flip-flops, and a chain that a whole
segment would overfill is topped up with single flip-flops. The swap to scan
flip-flops leaves out the inner entries by their register names, and the
floorplan check counts them apart and allows no other plain flip-flop.

Clock gating
------------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``acq_clock_gate``. They gate
idle lanes, the four delay-line banks of each lane (twelve gates below the
three lane gates), the seven unread capture registers, the register file and
the tracker. A pipeline gate stays enabled while any of its stages holds a valid
pass tag. A gate that followed the hypothesis assignment alone would stop with
the last samples of a grid still inside the lane, and the last records, the
peak and the prediction would wait for the next grid. ``scan_en`` opens all
gates through its ``SCE`` pin.

From release 1.3, synthesis also gates enabled register banks of four bits
or more: 168 ``sg13g2_slgcp_1`` gates over 929 bits, in the lanes'
hypothesis registers (NCO rate, phase and frequency words, table address),
the metric unit's result and peak registers and the sequencer's grid and
walk registers. Each has ``SCE`` on ``scan_en`` like the gates of the RTL.
The tracker, the register block and the stream input register are left
out, so that metal fix 1's cones stay out of the gated banks and the port
registers stay on ungated clocks near the mean arrival that their budgets
count from. The capture writer's enabled banks (690 bits) get no gate from
the synthesis, for a cause that was not found (run S2 in the power recovery
record).

The gated synthesis only lends its gates: ``scripts/merge_clock_gates.py``
copies each inferred gate and its enable logic into the plain synthesis and
moves the flip-flops behind it, and the plain netlist keeps its enable
multiplexers in front of them. The netlist therefore computes what release
1.2's does whenever a gate is open, and the plain synthesis stays release
1.2's byte for byte. The clock tree drives its sink clusters with
inverters and puts a leaf buffer below every gate.

Power
-----

The sign-off measures the workload's power: the testbench's ``workload``
run on the final netlist, with the extracted parasitics, at the typical
corner (1.2 V, 25 C) and 115 MHz. Release 1.2's base drew 72.90 mW (run
Q5). The release 1.3 target is 65.6 mW, 10% less, as a goal of the base
configuration. The first attempt, with inferred clock gates and a tree
built for them, drew 69.89 mW (runs Q7 and Q8), because the lanes' delay
lines shifted all 77 entries on every cycle of a pass and drew 34.84 mW.
With the phase banks (Correlation delay line) only one bank in four is
clocked, and the base drew 48.28 mW in run Q10 and 48.36 mW in run Q11,
whose routed repair pass and stronger clock leaves release 1.3 carries.

The power between frames, with the lane gates shut, is not measured by the
sign-off and is not judged. The breakdown by unit, cell class and register
is written by ``make power-breakdown``; ``runs/power_recovery.rst`` has
each attempt.

Floorplan
---------

Macros are placed so that data flows from west to east and every channel
between macros is open at both ends. No macro is rotated, because all SRAM
pins lie on one long edge and the supply bars run north-south on Metal4.

* Buffer bank, west: two columns of 685.49 um and four rows of 219.77 um.
  Counting rows from the south, rows 1 and 2 face each other across channel A
  and rows 3 and 4 across channel B. Rows 1 and 3 are mirrored with pins up,
  rows 2 and 4 have pins down. Each channel is about 120 um high and runs the
  full width of the bank, open to the west spine and to the lanes. Capture
  registers, hold delay cells and write-side drivers are placed in the
  channels beside the pins.
* West spine: a column of cells about 80 um wide between the west edge and
  the bank. It carries the north-south wires, since nothing crosses a macro
  from north to south.
* North-west region, above the bank: the register block, the control of the
  capture writer and the synchronizers, next to the west-edge pins.
* Grid row: the four 1P 512x32 along the north edge, pins down, from the west
  spine eastward.
* East region: the bank mux in a column at the channel mouths, the lanes as
  horizontal stripes (three with LANES = 3), the metric unit in a band under
  the grid row, and the 256x64 on the south edge, pins up.
* Sequencer and tracker: the sequencer is placed in the north-west region
  beside the register block and the writer, not at the channel mouths. It
  exchanges about 600 nets with those two units, and placed at the mouths
  it overflowed 744 gcell edges at the bank's north-east corner. The tracker
  logic is placed in the band east of the grid row, next to the prediction
  stage, and reaches its memory on the south edge across the lane stripes.
* Slot between the bank columns: the two columns stand one halo apart,
  because the SRAM's Metal3 reaches its side edges and abutted columns would
  merge it. The slot is closed to Metal1 to Metal4 beside each row, so that
  north-south wires take the spine or the east region; the channels stay open
  across it.
* North-east corner: free of macros. The prediction output stage is placed
  here, within about 250 um of both the east-edge pins of the base and the
  north-edge pins of revision B.

Signals use Metal1 to Metal5. Over a macro only Metal5 (horizontal) is free,
so east-west wires may cross the bank on Metal5 and north-south wires may not
cross it. Soft blockages keep cells out of the channel mouths. Global
placement holds every unit in its region by placement regions; the regions
are removed before repair, so tree, repair and hold cells are placed freely.
With the regions and the closed slot, global route ends with no overflow
(run F1 of the run table), so the channels keep their planned 120 um.

Each channel carries the read data of four macros (128 bits) east to the bank
mux, the read address and enables west, and the write data and addresses from
the spine, about 180 wires in all. At the 0.42 um pitch a 120 um channel holds
about 285 horizontal tracks on Metal3 and as many on Metal5 less its straps.
The channels therefore start at about a third of their horizontal capacity,
before the overflow map is read.

Power grid
----------

The grid is Metal1 followpins and TopMetal1 vertical straps, joined by via
stacks of four columns, with Metal5 straps over the SRAMs. The supply pins of
the block are on TopMetal1, and TopMetal2 is left to the chip. Over the SRAMs
the Metal5 straps cross the Metal4 supply bars of each macro and no more, to
keep Metal5 tracks free for the signals that cross the bank.

The plan also had Metal5 straps over the standard cells. Running along the
Metal1 rails and joined to them over their length, they walled off Metal2 to
Metal4 across the block (34,878 overflowing edges at the first placement),
and set beside the rails they blocked the rails' own via stacks. Without
them the overflow fell to a few edges and the estimated drop stayed under
1%, so the core has none (run P1).

The specification's limit is 3% static drop per rail. The drops of the block
and of the chip grid above it add, so we design the block grid for 2% at the
block pins and leave 1% of the rail to the TopMetal2 grid of the chip. At the
nominal 1.2 V that is 24 mV in the block and 12 mV for the chip. The
sign-off run measures 0.13% with the workload's 72.0 mW, fed at the block's
TopMetal1 pins (run F1), 0.111% with the first candidate's 69.89 mW (run
Q8), and 0.107% with release 1.3's 48.36 mW (run Q11).

Sizes and margins
-----------------

The figures in this section are derived from the LEF sizes and the slow- and
fast-corner Liberty models in the IHP SG13G2 kit, and from the cell counts
above. Where a run has measured a figure, the run is named.

Macro area
   8 x 685.49 x 219.77 um2 (1.2052 mm2) for the capture buffers,
   4 x 416.64 x 191.34 um2 (0.3189 mm2) for the grid-metric memories and
   784.48 x 118.78 um2 (0.0932 mm2) for the tracker memory give 1.617 mm2.

Core size
   Utilization is macro area plus standard-cell area (scan, tree, repair,
   hold and spare cells included, fill and tap cells excluded) over core
   area, on the routed design. With a target utilization u of 56% and an
   aspect of 1.6:1, long side east-west:

   .. math::

      A_{core} = \frac{A_{macro} + A_{cells}}{u}, \qquad
      W = \sqrt{1.6\,A_{core}}, \qquad
      H = \sqrt{A_{core} / 1.6}

   Until RTL freeze, A_cells is the synthesis cell area times 1.3, which covers
   scan (11 to 13%) and tree and repair cells (15 to 20%). At RTL freeze the
   outline is fixed from the routed standard-cell area of the first full pass.
   The planning value of 0.60 mm2 gives the first column below.

   .. list-table::
      :header-rows: 1

      * - Quantity
        - Planning estimate
        - From synthesis (x 1.3)
        - At RTL freeze (first full pass)
      * - Standard-cell area
        - 0.60 mm2
        - 0.773 mm2 x 1.3 (run S2)
        - 1.002 mm2 routed (run F1)
      * - Core area
        - 3.96 mm2
        - 4.687 mm2 (run P2)
        - 4.685 mm2
      * - Core width x height
        - 2,517 um x 1,573 um
        - 2,737.44 um x 1,712.34 um (run P2)
        - 2,736.00 um x 1,712.34 um
      * - Die width x height
        - 
        - 2,757.60 um x 1,735.02 um (run P2)
        - 2,756.16 um x 1,735.02 um (4,781,993 um2)

   The routed design of run F1 has a utilization of 55.89% on the outline
   sized from synthesis, so the outline fixed at RTL freeze differs from it by
   1.44 um in width. From RTL freeze on, the floorplan takes this core and die
   as settings and no longer derives them from the netlist. A later netlist
   change therefore shows as a change of utilization, and the floorplan check
   holds every placed design to exactly this die and core.

   At the planning size the bank and its two channels are 1,119 um high and
   the grid row 191 um, which leaves 263 um for the north-west region and the
   halos. The spine and bank take 1,451 um of the width, which leaves 1,066 um
   for the east region and the 784 um wide tracker memory. The grid row ends
   1,747 um from the west edge, which leaves 770 um of north edge free of
   macros for revision B. The west edge (1,573 um) holds 170 pins: 35 for the
   sample stream, 111 for AXI4-Lite and ``irq``, 6 for clocks and resets and
   18 for test. These checks are repeated when the outline is fixed.

SRAM read
   The slow-corner model gives 6.61 ns from ``B_CLK`` to ``B_DOUT`` at a
   0.19 ns clock slew and a light load. With the 5% late derate this becomes
   6.94 ns. The period less 0.26 ns of setup uncertainty, the derated access
   time and about 0.35 ns of setup at the scan flip-flop leaves about 1.1 ns.
   The uncommon part of the launch and capture clock paths still comes off
   this, and it stays small because the register is placed beside the macro. The capture register sits beside the pins with nothing in between,
   and the bank mux waits one more cycle, because this is the tightest path of
   the design.

SRAM hold
   At a 0.19 ns clock slew the slow-corner models ask 1.00 ns to 1.11 ns of
   hold on address, data and enable inputs. A scan flip-flop launches in about
   0.4 ns at the slow corner and the hold uncertainty adds 0.05 ns, so each
   input needs about 0.75 ns of added delay. One ``sg13g2_dlygate4sd3_1`` gives
   about 0.6 ns at the slow corner, so two are needed per input. The inputs
   are counted below.

   .. list-table::
      :header-rows: 1

      * - Macros
        - Inputs each
        - Inputs
      * - 8 x 2P, write port A (address, data, two enables)
        - 43
        - 344
      * - 8 x 2P, read port B (address, two enables)
        - 11
        - 88
      * - 4 x 1P 512x32 (address, data, three enables)
        - 44
        - 176
      * - 1 x 1P 256x64 (address, data, three enables)
        - 75
        - 75
      * - Total
        -
        - 683

   Two cells on each of 683 inputs give about 1,370 cells, and we budget
   1,400, counted apart from the placed cells and placed in the channels
   beside the pins. The extra delay is harmless for setup, because each
   macro input comes from a register with most of a period to spare. The hold
   report at the slow and fast corners after the clock tree decides the
   count.

Port budgets
   Budgets count from the mean clock arrival at the port registers. Ports
   are driven by ``sg13g2_buf_4`` and outputs see 20 fF. The time left
   inside the block is the period less the external delay and the setup
   uncertainty.

   .. list-table::
      :header-rows: 1

      * - Interface
        - Clock
        - External delay
        - Left in the block
      * - Sample stream
        - smp_clk, 25.0 ns
        - 10.0 ns in
        - 14.25 ns
      * - AXI4-Lite and ``irq``
        - axi_clk, 17.392 ns
        - 7.8 ns in and out
        - 9.07 ns
      * - Prediction record and ``pred_ready``
        - core_clk, 8.696 ns
        - 3.5 ns in and out
        - 4.94 ns
      * - Same, revision B
        - core_clk, 8.696 ns
        - 4.35 ns in and out
        - 4.09 ns
      * - Scan ports in ``shift``
        - 20.0 ns
        - 8.0 ns (40%) in and out
        - 11.4 ns

   ``pred_valid`` and ``pred_data`` come straight from flip-flops. The
   critical port path is ``pred_ready``, which drives the load enables of the
   output register and the skid entry, about 130 flip-flops, through a buffer
   tree within 4.9 ns in the base and 4.1 ns in revision B. Placing the output
   stage in the north-east corner keeps the wire from either pin set short.

Clock insertion
   The specification's limits are 3.0 ns of insertion delay and 0.6 ns of skew
   per domain, measured by a project script over all register and macro clock
   pin at the slow corner. The ``core_clk`` tree is rooted near the sink
   centroid at the west side of the east region, so the feed from the
   west-edge pin runs about 1.45 mm past the spine and bank before the tree
   fans out. With IHP's fanout limit of 8, n sinks need ceil(log8 n) levels,
   four up to 4,096 sinks and five up to 32,768, plus the clock gates. We
   estimate about 2.4 ns at the slow corner, which leaves about 0.6 ns. The
   ``axi_clk`` domain is small and would settle well below that, so its tree
   is delayed until its mean insertion matches ``core_clk`` within 0.15 ns.
   The trial route R1 measured 1.777 ns of ``core_clk`` insertion at the slow
   corner, with placement-estimated wires, and a mean difference of 0.030 ns
   to ``axi_clk``.

Revision B
----------

Revision B moves ``pred_valid``, ``pred_data[63:0]`` and ``pred_ready`` to the
north edge and raises their budgets to 4.35 ns. It is made as an ECO on the
base's final database, so the base RTL, constraints and flow stay as they
are and make still rebuilds the base bit for bit. The revision's constraints
are the base's with a patch that changes those two budgets and nothing else.

* Pins: Metal2, on its 0.48 um tracks, at a 2.40 um pitch (five tracks), from
  x = 2,543.04 um to 2,699.04 um. This centres the group over the prediction
  stage, the 250 um corner region east of the grid-metric row, and keeps it
  47 um from the north-east corner of the core. The order along the edge, from
  west to east, is the base's order along the east edge from south to north.
* Port buffers: each of the 66 ports keeps its own buffer, which moves into
  the top row below its pin. Every other cell is locked while the buffers are
  legalized, and fill is laid again around them. The base's fill includes
  three decap cells that its antenna repair placed, and ordinary fill takes
  their place. No logic cell is added, resized or removed, so the netlist is
  the base's apart from those fill cells.
* Wires: the 132 nets on the moved buffers lose their wires. The base's other
  wires are held as fixed special wiring while the router lays the opened
  nets, and the new wiring is then spliced into the database. A held net that
  blocks a new wire is released and routed again with them. Clock nets are
  never released, so the clock tree keeps its cells, places and wires.

The output stage lies in the corner region below the new pins, so the port
paths gain little wire. ``pred_ready`` loses 0.85 ns of budget on a path with
0.95 ns of slack in the base, so the revision needs no repair as long as its
wire stays short.

Closing the base for revision B
   The base's own repair sees only the base's budgets, and revision B keeps
   the base's logic. When the base was rebuilt with the spare cells, revision
   B came out 0.12 ns short on ``pred_ready`` into the drop count (run SP1).
   The base flow therefore does three things for the revision:

   * Setup repair takes the prediction port at 4.65 ns of input and output
     delay, revision B's 4.35 ns and 0.3 ns for the longer wire from the
     north pins. The base is still timed and signed off at 3.5 ns.
   * From the clock tree on, the nets between the prediction pins and their
     buffers are dont-touch, so that no hold buffer or antenna diode joins
     them and revision B's script finds one buffer beside each pin.
   * After detailed routing, paths are timed on the extracted wires, with
     the slow corner's capacitance scaled by 1.12 as the sign-off scales it,
     and repaired to 0.05 ns. Only the nets of the changed cells are routed
     again. A weak xor2 driving 900 um of detailed route had lost 0.36 ns
     against its global route in one rebuild, and in run Q1 a weak xnor2
     missed the sign-off by 0.021 ns at the scaled capacitance.

Spare cells and metal fix 1
---------------------------

From release 1.2 on, the base layers of both databases are treated as
released to mask making, so a later functional change is made on the metal
and via layers only. The layout therefore carries clusters of spare cells,
and metal fix 1 (MF1) is the first change made with them.

Cluster contents
   A cluster holds the cells of a small combinational fix and one tie cell.
   Instances are named ``spare_NN_ROLE``, where NN is the cluster number (00
   to 39), for example ``spare_09_nand4_0``.

   .. list-table::
      :header-rows: 1

      * - Cell
        - Count
        - Roles
      * - ``sg13g2_inv_2``
        - 2
        - ``inv_0``, ``inv_1``
      * - ``sg13g2_nand2_1``
        - 2
        - ``nand2_0``, ``nand2_1``
      * - ``sg13g2_nor2_1``
        - 2
        - ``nor2_0``, ``nor2_1``
      * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_a21oi_1``,
          ``sg13g2_o21ai_1``, ``sg13g2_buf_2``
        - 1 each
        - ``nand4_0``, ``nor4_0``, ``a21oi_0``, ``o21ai_0``, ``buf_0``
      * - ``sg13g2_tielo``
        - 1
        - ``tie``, driving the net ``spare_NN_low``

   The tie cell holds every input of its cluster low on a net of its own, and
   the outputs are left open. The 12 cells stand side by side in one row,
   26.4 um long, and take 99.8 um2 by the Liberty areas.

   There is no spare flip-flop. A metal fix keeps the clock tree and the scan
   chains frozen, so a new register could be neither clocked nor chained. A
   scan flip-flop with its clock tied low would also stop the scan stitching
   and fail the chain checks (Design review, M1).

Placement
   The clusters are placed at the floorplan stage, after the power grid and
   before placement. Every spare cell is fixed, and the cells and their tie
   nets are marked dont-touch, so placement, repair, scan stitching and the
   tree builder leave them alone. The clusters stand where control fixes are
   likely to land:

   .. list-table::
      :header-rows: 1

      * - Region
        - Clusters
        - Numbers
        - Logic beside them
      * - North-west region
        - 12
        - 00 to 11
        - Register block, sequencer, capture writer
      * - Tracker band
        - 8
        - 12 to 19
        - Tracker
      * - Prediction corner
        - 4
        - 20 to 23
        - Prediction output stage
      * - Lane stripes
        - 3 in each of three
        - 24 to 32
        - Lanes

   In each placement region the clusters stand on an even grid, inset 30 um
   from the region's edges, in two rows in the north-west region, the
   tracker band and the prediction corner and in one row in each lane
   stripe, with these rules:

   * at least 25 um from every macro, so that none stands in an SRAM pin row,
   * none in the bank, its channels or the mouth column,
   * each cluster in one row between two TopMetal1 straps, with 1 um to
     spare on each side.

   The last rule comes from a first trial of the fix. The via stacks of a
   strap close Metal2 to Metal4 over the rails below it, and the router could
   not reach the pins of a nand4 that stood under a strap. The straps are
   6 um wide and one stands every 50 um, which leaves 42 um inside the
   margins for a cluster of 26.4 um.

   Both delivered databases carry the spares. Revision B is made by its
   script on the routed base with the spares. The script locks, and later
   unlocks, only cells with a placed status, so the fixed clusters keep their
   places and their status.

Count
   The spare area comes out of the headroom below 56% at the fixed outline
   (Sizes and margins, Core size). The core is 2,736.00 x 1,712.34 um, that
   is 4,684,962 um2. Release 1.1 (run L1) routed at 55.87%, which leaves
   about 6,200 um2 below 56%. Forty clusters take 3,992 um2, or 0.085 point.

   A new placement also changes what repair adds, so the count is set from
   the routed figure and not from this sum. With 40 clusters the base and
   revision B routed at 55.991% (run SP1, routed-area script). Of the
   0.12 point gained, 0.085 was the spares and about 0.04 the rest of the
   area, moved by repair after the new placement, and less than 0.01 point
   was left. The repair on routed wires that the base then needed (Revision
   B, Closing the base for revision B) adds cells of its own, so the count is
   33 clusters, 3,293 um2 or 0.070 point. All four databases route at
   55.942% (run Q3).

Checks
   The floorplan check on the placed design, in CI, holds the spares to the
   configured count and contents. Each cluster must be fixed in one row,
   clear of the macros' pin rows and out of the bank, its channels and the
   mouth column. At least three clusters must stand at the prediction
   corner, because a 16-input term alone takes two. Every input of an unused
   spare must be on its tie net and every output open. Two bad cases must
   fail it, one with a cluster moved into the mouth column and one with the
   corner's clusters moved west.

   The routed-area script fails above 56% and reports the spares as a kind
   of their own. They count in the utilization, because they take their
   sites. The final DEF with its die 100 um narrower must fail the script
   (``make routed-area-cases``).

Inventory after MF1
   MF1 uses 18 cells of clusters 03, 09, 14 and 15, and 378 spare cells
   remain in the 33 clusters. The counts include the tie cell of each
   cluster, which stays on its net.

   .. list-table::
      :header-rows: 1

      * - Region
        - Clusters
        - Cells placed
        - Used by MF1
        - Left
      * - North-west region
        - 12
        - 144
        - 8 (clusters 03 and 09)
        - 136
      * - Tracker band
        - 8
        - 96
        - 10 (clusters 14 and 15)
        - 86
      * - Prediction corner
        - 4
        - 48
        - 0
        - 48
      * - Lane stripes
        - 9
        - 108
        - 0
        - 108
      * - Total
        - 33
        - 396
        - 18
        - 378

   The other 29 clusters are untouched. Of the four used ones, cluster 03
   keeps 9 cells, 09 keeps 7, 14 keeps 8 and 15 keeps 6. Clusters 09, 14
   and 15 have no nand4 left, and cluster 15 has no nor4 or a21oi left.

Metal fix 1
   MF1 changes two things that software sees, and the Hematite-ACQ
   interface, Databases, gives both for each database:

   * ``DROP`` saturates at 65,535. A prediction dropped at that count is not
     counted and raises no drop event, because the event is raised on a
     change of the count. Without the fix the count wraps to 0, and that
     drop raises the event.
   * ``ID`` reads version 2 in bits [15:8].

   The RTL and the top-level testbench change by patches in ``eco/`` that
   make applies to a copy, so the base and revision B still rebuild as they
   are. The layout change is one script (``eco/mf1.tcl``), run on each
   routed database, base and revision B. It finds the gates and registers
   that it joins by their function, reconnects spare cells of four clusters
   (18 on release 1.2's base, 17 on the bases of runs Q10, V11 and Q11, where one
   decode is read in the polarity that needs no inverter), creates as many
   nets (``mf1_*``) and moves three pins. It adds, moves, resizes and removes
   no cell. Every other wire of the parent is held as fixed
   wiring, and the router lays on Metal1 to Metal3 only
   (``eco/mf1_route.tcl``, ``eco/hold_wires.py``):

   * whole: the 18 new nets, the nets that lost a load (the four clusters'
     tie nets, ``skid_valid`` and the old D nets of ``axil_rdata[8]`` and
     ``axil_rdata[9]``), and a decode with no run long enough for a tap;
   * for each other net that only gained a load (the count bits, the
     decodes and the address inputs), a tap from the new load to a pin cut
     into that net's parent wiring. The tap lands on the piece of wiring that
     joins the driver below Metal4, so that no new gate hangs on a long run
     without the driver's diffusion while the lower layers are made (the
     antenna rule). Where that piece is only the driver's via stack, a
     Metal3 stub grows out of the stack's pad toward the new load and the
     tap lands at its end. The parent wiring stays as it was, and the tap
     and any stub are added to it.

   Where a held wire blocks the route, that net alone is routed again on
   Metal1 to Metal3, up to three rounds, as for revision B, and a net whose
   tap is blocked is routed whole. The count bits keep their Metal5 runs,
   so their load grows only by the tap. Two earlier routes were tried (runs
   SP1 and Q3): holding every other wire and routing each touched net whole
   moved the long count bits from Metal5 to Metal3 and broke the
   capacitance limit of two count registers, and letting the router also
   move neighbouring wires changed every layer from Metal1 to Metal5.

   The fix finds the cells and nets that it reads by their function, because
   each new synthesis maps the tracker and register block anew.
   ``eco/mf1_cones.py`` simulates the parent's netlist on 65,536 random
   patterns and lists every net equal to the register-word load of
   ``axil_rdata`` (an accepted read of the register space that no memory
   answer or abort overrides) or to a decode of address bits 11:8, 7:6 or
   3:2, in either polarity, and every input pin on the tracker side of the
   count that gates the carry into all 16 bits and nothing else. The script
   takes the candidate nearest the cells that it serves and inverts in a
   spare where the polarity differs. The searches run on each synthesized
   netlist (``make mf1-dry-run``, in CI), and two broken netlists must stop
   them (``make mf1-cones-cases``).

   Each part of the fix takes the two free clusters nearest to the cells
   that it joins. Six NAND terms over the 16 count bits (two nand4 on bits
   7:0, four nand2 on bits 15:8) feed a nor4, which is high when bits 11:0
   are all ones, and a nor2 for bits 15:12. An a21oi with an inverter then
   gives the gated pin its old net AND NOT all-ones, or its old net OR
   all-ones where the pin is active low. The ``pred_ready`` arcs of the
   count's logic are not touched, because they lie on the thinnest port
   path of revision B.

   For the ID a new nor2 of address bits 5 and 4 and a nand4 with the
   design's own zero decodes of bits 11:8, 7:6 and 3:2 give "not word 0". A
   nor2 of "not word 0" with the inverse of the register-word load gives
   the ID load. The D input of ``axil_rdata[8]`` becomes its old D AND NOT
   the ID load (an inverter and a nor2), and that of ``axil_rdata[9]`` its
   old D OR the ID load (a nor2 and an inverter). Each decode read in the
   other polarity takes one more spare inverter.

   Equivalence of each MF1 netlist with the synthesis of the patched RTL
   passed in runs Q3 and Q5. Each MF1 database has its own sign-off configuration,
   with its parent's limits and a frozen table against the parent's routed
   database. The table keeps ports, pins, pin order, outline, clock tree,
   placement and base layers, and names the layers that must not change:
   Via3, Metal4, Via4, Metal5 and TopVia1 to TopMetal2. The sign-off's
   frozen check holds every layer named there unchanged, so the layers that
   the fix changes cannot be listed in it. They are Metal1, Via1, Metal2,
   Via2 and Metal3, the five masks to remake, and the changed-layers report
   of each run names them.

   The top-level testbench cannot reach 65,535 drops, because each drop
   needs a grid. A simulation of the tracker alone (``make mf1-saturation``,
   in CI) therefore holds ``pred_ready`` low, sends a peak every 64 cycles
   and reads 65,534, 65,535 and 65,535 after 65,534, 65,535 and 65,536
   drops, with no change of the count at the limit. On the unpatched tracker
   the same simulation fails (``make mf1-saturation-unpatched``), first at
   drop 65,536, where the count wraps to 0. The top-level testbench on the
   patched RTL expects version 2 in every ID read, and reads ID during each
   domain's reset and in the first cycle after each reset ends. Its
   ``+test=backpressure`` checks that ``DROP`` counts up by one, with one
   drop event per step.

Sign-off
--------

The block is flat, with ``hematite_acq`` as its only level, because 46,000
cells lay out quickly and a hardened lane would cut the sample broadcast for
no gain. The flat-timing script across a hierarchy therefore has nothing to
join, and the project has none. Both modes, ``func`` and ``shift``, are timed
at the slow and fast corners. The workload run prints
``FIGURE grid_cycles N`` and ``FIGURE lanes N`` for one 96 x 4 grid over one
full buffer, and the throughput goal above is computed from them. Revision B
has a separate sign-off configuration with the same limits and its 4.35 ns port
budgets.

Timing exceptions
   Every exception bounds a reset pin or a clock crossing. The sign-off's
   timing audit counts, for each exception, the endpoints whose paths it
   covers, and the figure ``excepted_endpoints`` is their sum over both
   modes. An endpoint under a bound and a hold false path counts once for
   each, so 21,176 stands for 143 distinct endpoints in ``func`` and 10,445 in
   ``shift``, of 62,933 timed ones. The counts are from run L1.

   .. list-table::
      :header-rows: 1

      * - Mode
        - Exception
        - Reason
        - Endpoints
      * - func
        - ``set_max_delay 8.696`` from the reset pins
        - The pins reach only their synchronizers: the first stage of the
          core and axi ones, both clear pins of the smp one and the three
          bypass multiplexers, which ``test_mode`` blocks
        - 7
      * - func
        - ``set_false_path -hold`` from the reset pins
        - Same paths, asynchronous
        - 7
      * - func, shift
        - ``set_max_delay 8.696`` from ``smp_clk`` to ``core_clk`` and
          ``axi_clk``
        - Two-flop synchronizers (full flags, restart handshake, 64 bits of
          Gray-coded overrun count) and the 48 header bits held under the
          synchronized full flag
        - 122 each
      * - func, shift
        - ``set_false_path -hold``, same clocks
        - Same paths
        - 122 each
      * - func, shift
        - ``set_max_delay 8.696`` from ``core_clk`` and ``axi_clk`` to
          ``smp_clk``
        - Two-flop synchronizers of the release flags, capture enables and
          restart handshakes
        - 14 each
      * - func, shift
        - ``set_false_path -hold``, same clocks
        - Same paths
        - 14 each
      * - shift
        - ``set_max_delay 20.0`` from the reset pins to the clear pins
        - With the synchronizers bypassed, each pin drives the clear pin of
          every flip-flop of its domain
        - 10,215
      * - shift
        - ``set_false_path -hold``, same pins
        - The tester holds the resets still while it shifts
        - 10,215
      * - shift
        - ``set_max_delay 20.0`` from the reset pins to data pins
        - The bypassed resets also arrive as data: 90 registers of the
          register block that act on the core's reset status (read data,
          interrupts, memory readback), the first stage of two synchronizers
          and the enables of two clock gates
        - 94
      * - shift
        - ``set_false_path -hold``, same pins
        - Same paths, held still
        - 94
      * - Total
        -
        -
        - 21,176

   The shift-mode reset bound once covered clear pins and data pins in one
   exception whose reason named only the clear pins. It is now split in two,
   which leaves the count as it was. ``make exception-endpoints`` lists every
   endpoint of these groups on the final database by pin and register group,
   and every one of them is a reset synchronizer, a clear pin, one of the
   data pins above or a crossing named in the sign-off's crossing entries.
