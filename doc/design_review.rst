Design review
=============

The architecture plan was reviewed before design work began, by engineers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case (R1 to R13). A second review
of the plan found S1 to S6. A third review, of the spare cells and metal fix 1,
worked cases through the plan against the built block and found M1 to M4. A
fourth review, of the power recovery plan for release 1.3, read it against
the requirements and the built release 1.2 and found P1 to P5. A fifth
review, of the polyphase correlation delay line, read the plan against the
requirements and the built release 1.3 candidate and found L1 to L4.
Each fix below is part of the Hematite-ACQ specification or the Hematite-ACQ
interface. Later changes to the architecture get the same review and are
added here.

The cover column names the run that checks each fix. Runs of the top-level
testbench are written ``+test=NAME``, and each one named here passes in the
sign-off function check. A run of the flow or a check that has not been made
yet is marked planned. Results of the flow are recorded in the run records as
they come.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - ``pred_ready`` fed only a flip-flop, so the output stage acted on the
       ready of the previous cycle. Ready 1 then 0 lost a record, and ready 0,
       1, 1 sent one twice. A long low ready also overflowed the two-entry
       stage while grids kept ending.
     - high
     - ``pred_ready`` drives the load enable of the output stage (ready or
       not valid), about 130 enables within 4.9 ns in the base and 4.1 ns in
       revision B. A new prediction that finds the skid entry full replaces it
       and is counted as dropped.
     - ``+test=backpressure`` (random ready, then ready low for 2 ms while
       eight grids end, with the drop count and its event), ``+test=smp_reset``
       (the record held at the port across an smp restart)
   * - R2
     - With only a full flag and a release flag, the core still saw a stale
       full flag for 11 to 15 cycles after releasing a half. With no other
       half full it searched the same half again, giving 384 duplicate
       records and a second prediction.
     - high
     - Four-phase handshake per half. A half is eligible only while its full
       flag is high and its release flag is low.
     - ``+test=workload``, ``+test=overrun`` (halves back to back, each grid
       counted once against the model)
   * - R3
     - An smp reset in mid-grid left the writer owning both halves, and it
       rewrote the half under search within 10 us, about 33 words under the
       lanes. A short core reset raced the reclaim of the writer in the same
       way.
     - high
     - The core aborts a grid on a half that the writer takes back and writes
       none of its remaining records. A domain leaving reset waits for the
       acknowledge of the other before it fills or takes a half.
     - ``+test=smp_reset``, ``+test=core_reset`` (each in mid-grid, with an
       access in the first cycle after the reset ends)
   * - R4
     - A lane gate that followed the hypothesis assignment stopped with the
       last 11 samples still in the pipeline. The last records, the peak and
       the prediction then waited about 3.4 ms for the next grid. With five
       lanes the spare lane froze in the last pass of every grid.
     - medium
     - A pipeline gate stays enabled while any of its stages holds a valid
       pass tag.
     - ``+test=workload`` (one grid alone, timed to its interrupt, then
       grids back to back, timed by their predictions), ``+test=registers``
       (partial last passes)
   * - R5
     - The 256x64 has no reset and nothing wrote it before the first update.
       A netlist simulation that starts memories at all ones read full
       confidence at the first peak and sent a prediction that the model
       does not.
     - medium
     - Clear sweep of all 256 entries after each core reset and smp
       restart, with updates and readbacks held off until it ends.
     - ``+test=tracker`` (first updates after power-up at confidence 1,
       untouched entries read 0), ``+test=core_reset`` (updates after a core
       reset start again at confidence 1), and every run on the synthesized
       and final netlists from all ones and three random starts (sign-off
       gatesim, run F1 rerun)
   * - R6
     - A grid could start between two writes of a multi-register setup and
       search a mixed grid. A 64-bit tracker entry read as two words could mix
       two states.
     - medium
     - Shadow setup and thresholds with a ``COMMIT`` bit, latched at grid
       start. The high word of a tracker entry is latched when its low word is
       read. Grid-done count per channel, completed by S6.
     - ``+test=races`` (``COMMIT`` swept around the grid start, record and
       tracker reads racing their writes), ``+test=tracker`` (``TRACK_HI``
       follows the last ``TRACK_LO`` read), ``+test=registers`` (``COMMIT``
       with bit 0 clear or byte 0 not strobed copies nothing)
   * - R7
     - Only full flags crossed to the core, so the tracker dated a buffer by
       counting buffers. After an overrun or an smp reset every prediction was
       off by up to 512 samples.
     - medium
     - The first-sample index and window number travel with the full flag and
       are held until release. After an overrun the writer restarts at a
       window boundary. The smp reset is handled by S3.
     - ``+test=overrun``, ``+test=reset_smp``
   * - R8
     - The tracker applied the threshold at grid end, so an axi reset in
       mid-grid judged that grid's peak against the reset value. A reset value
       of 0 passed every peak, and a zero-bin grid then reported its initial
       peak.
     - medium
     - Thresholds are latched with the grid setup, reset values disable
       detection (``THRESHOLD`` 0x3FFF, ``DETECT`` 0), and a grid of zero
       hypotheses ends without a tracker update.
     - ``+test=axi_reset`` (a running grid keeps its latched threshold across
       an axi reset and makes its prediction), ``+test=registers`` (zero-bin
       grid counted, with no records and no prediction)
   * - R9
     - 17.391 ns is not twice 8.696 ns, so the timer found no short common
       period and checked paths between ``axi_clk`` and ``core_clk`` against
       an edge gap of about 1 ps.
     - high
     - Periods of exactly 8.696 ns and 17.392 ns in the locked limits and the
       constraints. The locked limits were read and hold both values.
     - Sign-off sdc and slack checks of run F1: both periods as locked, and
       the axi and core paths timed at one ``core_clk`` cycle with setup
       slack of +0.776 ns or more
   * - R10
     - The unit table reached about 35,600 cells against 31,000, because the
       metric unit needs a squarer per lane and placement adds repair
       buffers, ties and the ``scan_en`` and reset trees.
     - medium
     - Squarers budgeted per lane, a row for placement additions, a lower
       lane estimate, and ``LANES`` set from the first synthesis count.
     - First synthesis run record (cell count per unit) and the placement
       record (46,307 placed cells with three lanes, run P2)
   * - R11
     - Sizing the core from the synthesis area left out scan (11 to 13%) and
       tree and repair cells (15 to 20%), so the routed design would land at
       59 to 62% instead of 56%.
     - medium
     - Utilization is defined on the routed design. The core is sized from
       the synthesis area times 1.3 until RTL freeze, and the outline is then
       fixed from the first full pass.
     - Floorplan check on the placed design (CI) and the routed-area script
       on run F1 (55.89%)
   * - R12
     - The chip grid drops before the block pins and the drops add, so a
       block that uses the whole 3% leaves nothing for the chip.
     - medium
     - Partly adopted. The limit stays at 3%, because the Requirements sheet
       states it for this partition. The block grid is designed for 2% at its
       pins, which leaves 1% to the TopMetal2 grid of the chip.
     - Sign-off IR check of run F1: 0.13% at the workload's 72.0 mW
   * - R13
     - At a 0.19 ns clock slew the SRAM inputs need 1.00 ns to 1.11 ns of hold
       at the slow corner, so each of about 680 inputs needs about 0.75 ns,
       two delay cells and about 1,400 cells in all. The plan had not counted
       them.
     - low
     - A budget of 1,400 delay cells, counted apart from the placed cells and
       placed in the channels beside the pins.
     - Hold after the tree in run F1: +0.157 ns slow, +0.100 ns fast, with
       hold cells well under the 1,400 budgeted (about 850 in the trial
       route R1); sign-off hold +0.124 ns
   * - S1
     - A burst needs an 80-sample span. With windows that did not overlap, a
       burst starting at position 470 of a window ended at position 37 of the
       next, and neither grid could find it. 79 of every 512 start positions
       were blind.
     - high
     - Consecutive windows share 79 samples and advance by 433. The writer
       primes the free half with the last 79 words of the current window.
     - ``+test=tracker`` (bursts that straddle a window boundary are found in
       the window that holds them whole)
   * - S2
     - Nothing defined which beam a channel serves or how the time of a peak
       maps to a slot, so the tracker entry and the predicted time of a peak
       were undefined.
     - high
     - Committed beam per channel, frame origin, frame length and slot length.
       The slot follows from the burst time modulo the frame, and the
       prediction is for the next occurrence of that slot.
     - ``+test=tracker``
   * - S3
     - After an smp reset the sample count restarted at 0, but the tracker
       kept using entries dated by the old count, so the next update and its
       prediction mixed two time bases.
     - high
     - Restart handshake. On the smp restart request the core aborts its
       grid, clears the tracker and empties the prediction skid entry before
       it acknowledges.
     - ``+test=smp_reset`` (grid aborted in mid-search, tracker cleared,
       skid entry emptied, output register kept)
   * - S4
     - With asynchronous assertion, a core or axi reset changed registers
       between clock edges while the other domain sampled them on timed
       paths (status, readback handshake, committed setup). A capture could
       then hold a mixture of old and reset values or go metastable.
     - high
     - The assertion of the core and axi resets is synchronized as well as
       the release, so all registers of a domain change on one edge of its
       clock.
     - ``+test=core_reset``, ``+test=axi_reset`` (behaviour), clock-domain
       crossing check of sign-off (run F1, 9 of 9: the core and axi reset
       pins reach only their synchronizers)
   * - S5
     - A memory readback waits for the core. A core reset while a read was
       pending dropped the request, the read never completed and the AXI4-Lite
       port hung. After an axi reset, a late answer to an earlier read could
       complete a new read with the wrong data.
     - high
     - While the core is in reset, pending and new memory reads complete with
       SLVERR. Requests and answers use a toggle handshake that discards
       answers to requests made before an axi reset.
     - ``+test=core_reset`` (reads during a core reset, and one already
       waiting, end with SLVERR and 0), ``+test=axi_reset`` (a waiting tracker
       read and record reads cut off at eight phases, each followed by a read
       in the first cycle after the reset)
   * - S6
     - A readback during a grid returned a mix of old and new records while
       the grid-done count read the same before and after, so software could
       not tell which grid the records belonged to.
     - medium
     - A records-valid flag per channel, cleared at grid start and set at
       completion. A readback belongs to grid n when ``DONE`` reads n and the
       flag reads 1 both before and after it.
     - ``+test=registers`` (the flag returns only together with the new
       count), ``+test=smp_reset`` (an aborted grid leaves its flag clear)
   * - M1
     - A spare ``sg13g2_sdfrbp_1`` with its clock tied low is a scan
       flip-flop without a clock, and the scan stitching stops on it. Left
       out of the chains, it still fails the floorplan check's clock and
       chain items and the scan shift count. A metal fix could never use it
       either, because clocking it adds a sink to the frozen clock tree.
     - high
     - No spare flip-flop. A cluster holds combinational cells and a tie
       cell only.
     - Floorplan check in CI on the placed design with the spares in,
       its chain and cluster-content items included
   * - M2
     - 120 clusters of 200 um2 would add 24,000 um2 to a core of
       4,684,962 um2 that is 55.87% used. The routed utilization would
       become 56.39%, and the utilization check would fail on the base and on
       revision B.
     - high
     - The spare area comes from the headroom below 56%. Clusters of
       99.8 um2 stand where control fixes land, and the count was set from
       the routed figure: 33 clusters.
     - Routed-area script on all four databases: 55.991% with 40 clusters
       (run SP1), 55.942% with 33 (runs Q3 and Q5). The script fails above 56%, and
       a die 100 um narrower fails it (``make routed-area-cases``).
   * - M3
     - The saturation at 65,535 needs 65,536 drops at one per grid, about
       96 million core cycles, far beyond what the testbench runs, and the
       testbench may not reach inside the design. The saturation would go
       untested.
     - medium
     - A simulation of the tracker alone with ``pred_ready`` held low and a
       peak every 64 cycles, which reads 65,534, 65,535 and 65,535. The
       equivalence proof carries it to the netlist, and the top-level
       testbench checks the ID and the counting below saturation.
     - Tracker saturation simulation (CI), seen to fail on the unpatched
       tracker at drop 65,536. Equivalence of each MF1 netlist with the
       synthesis of the patched RTL (runs SP1, Q3 and Q5).
       ``+test=backpressure`` on the patched RTL (one step and one drop
       event per drop).
   * - M4
     - The spare plan asked for clusters beside the sequencer at the channel
       mouths and for none in a channel mouth. The sequencer is placed in
       the north-west region.
     - low
     - Plan text corrected. The sequencer's clusters are in the north-west
       region.
     - None needed
   * - P1
     - Downsizing judged against the base's 3.5 ns prediction budget could
       spend about 1.19 ns of the ``pred_ready`` cone, which is revision B's
       thinnest path (+0.348 ns in release 1.2, into
       ``u_tracker.drop_count[15]``). Revision B only moves the port buffers,
       so it would land near -0.8 ns; removing a port buffer would also stop
       its script.
     - high
     - Every recovery step times the prediction port at revision B's repair
       delay of 4.65 ns, and the port buffers and their pin nets are left
       alone. A base is taken only when revision B made on it keeps every
       port path at +0.10 ns or more.
     - Run W10 (the prediction input at 4.65 ns: +0.621 ns); revision B's
       port paths in runs Q7 and Q8 (``make eco-port-paths``: +0.612 ns in Q8)
   * - P2
     - Clock gating inferred on ``u_tracker.drop_count`` and
       ``u_regs.axil_rdata`` removes the structures that metal fix 1's
       script finds (the nand3 from ``skid_valid`` into the count, the o21ai
       read mux of ``axil_rdata[8]``), so the fix stops or wires the wrong
       function on the rebuilt base.
     - high
     - No gate or restructuring in metal fix 1's cones. The gated synthesis
       only lends its gates and enable logic to the plain synthesis, whose
       netlist is release 1.2's byte for byte (specification, Clock
       gating).
     - ``make mf1`` on the new base with ``eco/mf1.tcl`` unchanged, and its
       equivalence proofs (runs W10, Q7 and Q8)
   * - P3
     - The hold line and the gating line spend the same skew. With 0.265 ns
       of core skew, the macro clock pins may run early by about 0.335 ns,
       and coarsely balanced gated branches can take the rest, failing the
       clock report.
     - medium
     - Flip-flop spread per domain after gating at most 0.35 ns, macro
       offset bounded by a domain skew of 0.55 ns over flip-flops and
       macros, a leaf buffer below every gate, and skew, insertion and
       typical clock slew read after the tree, before routing.
     - The clock report on the tree in ``make signoff``
       (``clock-report-tree``, runs W11, Q7 and Q8), and on each final
       database (``clock-report``), where the clock leaf mend on the routed
       base takes out a tree buffer that drives only gates above flip-flops
       beyond the spread (``flow/clock_mend.tcl``, runs M1 and Q14)
   * - P4
     - Port registers are enabled banks. Gated, their clock moves away from
       the mean arrival that the port budgets count from, and revision B and
       metal fix 1 freeze the tree, so a miss could not be mended there.
     - medium
     - Port registers stay on ungated clocks. The inferred gates serve only
       the lanes' hypothesis registers, the metric unit and the sequencer;
       the prediction output stage and its skid entry, the AXI read data and
       the stream input register are clocked ungated. Their spread is read
       after the tree.
     - The sign-off's clocks check and the port-register rows of the clock
       report (runs Q7 and Q8)
   * - P5
     - Chains stitched by location before the tree join branches of
       different arrival, and hold repair fills those hops with buffers,
       where only about 2,670 um2 of headroom is left below 56%.
     - medium
     - Chains ordered by gated bank, and the hold cells counted against the
       headroom after the tree.
     - The routed-area script and the hold cell count on all four databases
       (runs Q7 and Q8)
   * - L1
     - A changed lane changes the flat synthesis of the whole block. Metal
       fix 1 found the carry gate of ``u_tracker.drop_count`` (a nand3 from
       ``skid_valid``) and the read multiplexer of ``u_regs.axil_rdata[8]``
       (an o21ai) by cell type, and every earlier synthesis that differed
       only in gated registers mapped those cones anew, so two of the four
       databases would not be made.
     - serious
     - The fix finds its cones by function. ``eco/mf1_cones.py`` simulates
       the parent's netlist and lists the nets equal to the register-word
       load and the address decodes, and the tracker-side pins whose gating
       gates the count's carry of every bit. The searches run straight
       after each synthesis, and two broken netlists must stop them.
     - ``make mf1-dry-run`` and ``make mf1-cones-cases`` in CI. The
       searches by cell type failed on the first synthesis with the phase
       banks (run V1), and those by function pass (runs V2 to V4, and on
       all four databases of run Q11)
   * - L2
     - The four-phase select (1,368 four-way multiplexers, about 52,000
       um2) with its select buffers, gates and hold cells does not fit the
       about 3,000 um2 left below 56%, while every flip-flop must be a scan
       flip-flop.
     - serious
     - Entries 1 to 18 of every bank bit are plain flip-flops with reset,
       as shift-register segments of the chains. The swap, the stitcher,
       the floorplan and scan check and the scan shift simulation follow
       the segments (specification, Modes and scan).
     - The routed-area script, ``make check-floorplan`` with its case of a
       plain flip-flop outside a segment, and ``make scan-shift`` through
       all eight chains (run V4); 55.721% routed in run Q11
   * - L3
     - The first estimate scaled the whole line by its share of clocked
       flip-flops (about 9 mW), but most of a line flip-flop's power is data,
       a bank entry toggles more per load, and the select adds about 5 mW.
     - minor
     - Estimate corrected to about 15 mW for line and select, about 50 mW
       for the base.
     - The sign-off's power and the breakdown by register (run V4; 48.36
       mW with line and select at about 14 mW in run Q11)
   * - L4
     - An enable register that loads the decode of the counter's present
       value shifts bank 0 on edge 2 with sample 1, so every tap reads one
       sample off.
     - minor
     - Each enable and select register loads the decode of the counter's
       next value (specification, Correlation delay line).
     - ``make lane-equivalence``, and its case with the present-value
       decode, which must fail (run LE1, CI and run Q11)

The first review also recomputed and found sound: 49,152 cycles per 96 x 4
grid with four lanes, the 32-bit record, the macro area and core size, the
vertical stack of bank, north-west region and grid row, the pin counts
against their edges, about +1.1 ns of SRAM read slack at the slow corner, the
port budgets, the wiring of a 120 um channel against its tracks and about
2.4 ns of ``core_clk`` insertion at the slow corner. Its comparison of four
grids (1.71 ms) with a 5.12 ms half fill no longer applies after S1. The
Hematite-ACQ specification, Windows and their timing, derives the deadlines
that replace it.

The third review checked and found sound the gating of the drop increment
on the tracker side, which leaves every arc of the ``pred_ready`` path of
revision B unchanged (the enable is the carry-in of the increment), and the
worst hold path, which the fix does not touch. The ID change is exact,
because no other register drives bits 8 and 9 of an ID read, and the ID
reads the same after every reset. Under the present event rule a saturated
drop raises no event. The script of revision B locks only placed cells, so
the fixed spares stay where they are, and its 3% cap and its over-cap case
still hold. The cell count of the sign-off reads the synthesized netlist,
which has no spares.
