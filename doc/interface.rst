Hematite-ACQ interface
======================

This note defines what is seen at the ports and registers of ``hematite_acq``.
It is written to verify from: every number and rule that a testbench or the
reference model needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``core_clk``
     - in
     - 115 MHz (8.696 ns). Buffer read side, lanes, metric unit, tracker.
   * - ``axi_clk``
     - in
     - 57.5 MHz (17.392 ns), divided from ``core_clk`` outside the block with
       rising edges aligned. Register block and AXI4-Lite port.
   * - ``smp_clk``
     - in
     - 40 MHz (25.0 ns), asynchronous to both. Sample stream and capture writer.
   * - ``core_rst_n``
     - in
     - Active low. Resets the ``core_clk`` domain.
   * - ``axi_rst_n``
     - in
     - Active low. Resets the ``axi_clk`` domain.
   * - ``smp_rst_n``
     - in
     - Active low. Resets the ``smp_clk`` domain.

Every clock runs while its reset is low. ``core_rst_n`` and ``axi_rst_n`` are
sampled by a two-flop synchronizer, so their assertion and release both take
effect on the second rising edge of their own clock after the pin changes.
The pin must stay low for at least four cycles of its clock. ``smp_rst_n``
asserts asynchronously and is released on the second rising edge of
``smp_clk`` after the pin rises. The synchronous assertion of the core and axi
resets keeps every timed crossing between those two domains clean, so the
other domain sees either the old values or the reset values, never a mixture.

In ``test_mode`` the three reset pins drive the registers directly and the
synchronizers are bypassed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_tvalid``
     - in
     - 1
     - smp_clk
     - Sample valid. There is no TREADY.
   * - ``smp_tdata``
     - in
     - 32
     - smp_clk
     - Sample word. I in bits 11:0, Q in bits 27:16, both two's complement.
       The whole word is stored; bits 15:12 and 31:28 are kept but not used.
   * - ``smp_tid``
     - in
     - 2
     - smp_clk
     - Channel number.
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - axi_clk
     - Write address handshake.
   * - ``axil_awaddr``
     - in
     - 14
     - axi_clk
     - Byte address. Bits 1:0 are ignored.
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - axi_clk
     - Write data handshake.
   * - ``axil_wdata``
     - in
     - 32
     - axi_clk
     - Write data.
   * - ``axil_wstrb``
     - in
     - 4
     - axi_clk
     - Byte strobes. A register byte is written only where its strobe is 1.
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - axi_clk
     - Write response handshake.
   * - ``axil_bresp``
     - out
     - 2
     - axi_clk
     - OKAY (0) or SLVERR (2).
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - axi_clk
     - Read address handshake.
   * - ``axil_araddr``
     - in
     - 14
     - axi_clk
     - Byte address. Bits 1:0 are ignored.
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - axi_clk
     - Read data handshake.
   * - ``axil_rdata``
     - out
     - 32
     - axi_clk
     - Read data.
   * - ``axil_rresp``
     - out
     - 2
     - axi_clk
     - OKAY (0) or SLVERR (2).
   * - ``irq``
     - out
     - 1
     - axi_clk
     - Interrupt, active high, from a register.
   * - ``pred_valid``
     - out
     - 1
     - core_clk
     - Prediction record valid, from a register.
   * - ``pred_data``
     - out
     - 64
     - core_clk
     - Prediction record, from registers.
   * - ``pred_ready``
     - in
     - 1
     - core_clk
     - Prediction record accepted when high with ``pred_valid``.
   * - ``scan_en``
     - in
     - 1
     - any
     - Scan shift enable. 0 in functional use.
   * - ``test_mode``
     - in
     - 1
     - any
     - Test mode. 0 in functional use.
   * - ``scan_in``
     - in
     - 8
     - per chain
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - per chain
     - Scan chain outputs. Driven low until the chains are stitched.

Sample stream
-------------

A word is taken on every rising edge of ``smp_clk`` where ``smp_tvalid`` is 1.
Channels may interleave in any order, at most one word a cycle. Nothing in the
block can stall the stream. While ``smp_rst_n`` holds the writer in reset,
and until the restart handshake that follows it has finished, words are
ignored and are not counted.

Sample count
   Each channel has a 32-bit sample count that starts at 0 after a reset of
   the smp domain (with the first word after the restart handshake) and
   counts every word taken for that channel, whether it is stored or
   dropped. The sample index of a word is the count before the word.
   This is the block's time base.

Windows
   Each channel has two buffer halves of 512 words. A window is 512
   consecutive samples of one channel stored in one half at addresses 0 to
   511 (address = position in the window). Consecutive windows overlap by
   79 samples, so that every 80-sample burst span lies wholly inside at least
   one window:

   * While the writer stores addresses 433 to 511 of a window in half h, and
     the other half was free when address 433 was stored, it also stores each
     of those words at address (a - 433) of the other half.
   * When address 511 is stored, half h is handed over to the core with the
     window's header. If the other half was primed that way, the next window
     continues in it at address 79, with a first-sample index 433 above the
     previous one.
   * Otherwise, if the other half is free, the next window starts in it at
     address 0 with the next word.
   * Otherwise the channel overruns: the overrun count is incremented once,
     and every word is dropped until a half is free. The word that finds a free
     half starts a new window at address 0 in that half (half 0 if both are
     free).

   A half is free when the writer owns it: its full flag is low and the core's
   release flag for it, as seen through the synchronizer, is low. The release
   crosses the handshake three times, so a half is free again at most 7
   ``smp_clk`` cycles and 4 ``core_clk`` cycles after the ``core_clk`` edge
   on which ``DONE`` counts its grid.

Capture enable
   A channel whose capture enable (``CTRL``) is 0 stores nothing. Its partial
   window is discarded, and when the enable returns to 1 the next word starts
   a new window at address 0 in a free half. If no half is free, words are
   dropped until one is, and no overrun is counted. Halves already handed
   over are not affected. The sample count still counts every word.

Window header
   Travels with the half's full flag and is held until the core releases the
   half: the first-sample index (32 bits, the sample index of address 0) and
   the window number (16 bits, per channel, incremented at each hand-over and
   starting at 0 after an smp reset).

Hypothesis search
-----------------

The core takes a full half, runs the committed grid over it, writes one record
per hypothesis to the channel's grid-metric memory, forwards the grid peak to
the tracker and releases the half.

Buffer order
   When the core is idle it takes a full half that it has not yet released.
   Channels are served round-robin, starting with the channel after the one
   served last. After a core reset the order starts at channel 0. Within a
   channel, the half with the older window number is taken first.

Grid setup
   Latched from the committed registers at the cycle the half is taken. A
   commit in that same axi cycle applies to the next grid. A grid therefore
   uses either the whole old or the whole new committed setup.

Hypotheses
   With ``B`` bins and ``R`` rates (``GRID_SIZE``) there are ``B * R``
   hypotheses, numbered ``h = b * R + r`` for bin ``b`` in 0 to B-1 and rate
   index ``r`` in 0 to R-1. They run in passes of ``LANES`` hypotheses:
   hypothesis h runs in lane ``h mod LANES`` of pass ``h div LANES``. The last
   pass may leave lanes idle. A pass reads the 512 samples of the half in
   address order, one per ``core_clk`` cycle, and passes follow each other
   with no gap. A grid with B = 0 ends at once, writes no record and makes no
   tracker update.

NCO
   For hypothesis (b, r), all arithmetic two's complement and wrapping:

   * ``F = (FREQ_START + b * FREQ_STEP) mod 2^16`` as a signed 16-bit word,
   * ``Q = (RATE_START + r * RATE_STEP) mod 2^16`` as a signed 16-bit word,
   * a 24-bit frequency accumulator ``f`` starts at ``F * 256``, a 24-bit
     phase accumulator ``p`` starts at 0,
   * for sample n = 0 to 511: the table address is ``p[23:18]``, then
     ``p = p + f`` and ``f = f + Q`` (Q sign-extended), both mod 2^24.

Sine and cosine
   A table of 64 entries gives ``c[k] = round(511 * cos(2 * pi * k / 64))`` and
   ``s[k] = round(511 * sin(2 * pi * k / 64))``, rounding half away from zero.
   Both are 10-bit signed values.

Derotation
   With sample I and Q (12-bit signed) and table entry k:
   ``y_i = (I * c + Q * s) >>> 9`` and ``y_q = (Q * c - I * s) >>> 9``, where
   ``>>>`` is an arithmetic shift (floor). Both fit 14 bits signed.

Symbol sums
   ``S[n] = y[n] + y[n-1] + y[n-2] + y[n-3]`` (4 samples per symbol), then
   truncated to ``T[n] = S[n] >>> 3`` (12 bits signed, I and Q apart). Terms
   before sample 0 of the pass do not exist; the candidates below never use
   them.

Correlation
   The burst starts with an 8-symbol tone preamble followed by the 12-symbol
   unique word ``u = + + + + + - - + + - + -`` (first symbol first, BPSK). The
   weights are ``w[0..7] = +1`` for the preamble and ``w[8+j] = u[j]``. The
   candidate that ends at sample n (n = 79 to 511) has timing ``t = n - 79``
   and correlation ``C[n] = sum over k = 0 to 19 of w[k] * T[n - 4 * (19 - k)]``,
   I and Q apart (17 bits signed).

Metric
   ``M = C_i^2 + C_q^2`` (unsigned, below 2^32) is coded as a 14-bit
   float that keeps order. Let e be the index of the highest set bit of M and
   ``x = max(0, e - 8)`` (x = 0 when M < 512). The code is ``{x[4:0], m}``
   with ``m = (M >> x) mod 512``. For x > 0 bit 8 of m is always 1. Codes
   compare as unsigned integers in the same order as the metrics.

Best over timing
   Each lane keeps the best candidate of its hypothesis: the candidate with
   t = 0 is loaded, and a later candidate replaces the best only when its
   metric code is strictly greater. Ties keep the earlier timing.

Grid record
   One 32-bit word per hypothesis, written to address ``b * 4 + r`` of the
   channel's grid-metric memory:

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 31:25
        - frequency bin b
      * - 24:23
        - rate index r
      * - 22:14
        - timing t (0 to 432)
      * - 13:0
        - metric code

   Records of one pass are written one per cycle in lane order. Addresses that
   the grid does not cover keep their old contents.

Grid peak
   The record with the greatest metric code in hypothesis order; the first
   record is loaded and a later one replaces it only when strictly greater.

Grid completion
   When the last record is written, the channel's grid-done count is
   incremented, its records-valid flag is set (cleared at the grid's start),
   the peak is stored in ``LAST_PEAK``, the half is released and the peak goes
   to the tracker. A grid with B = 0 increments the count, leaves the
   records-valid flag clear and leaves ``LAST_PEAK`` unchanged.

Beam-and-slot tracker
---------------------

The tracker memory has 256 entries of 64 bits, addressed ``{beam, slot}``
(4 bits each). An entry is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:59
     - confidence (0 to 15)
   * - 58:52
     - frequency bin
   * - 51:50
     - rate index
   * - 49:36
     - metric code
   * - 35:32
     - 0
   * - 31:0
     - burst time (sample index)

Update
   A grid peak updates the tracker only when the grid had at least one
   hypothesis, the channel's detect enable is 1, ``FRAME_LEN`` and
   ``SLOT_LEN`` are both non-zero, and the peak's metric code is at least the
   channel's threshold. All of these settings are the ones latched at the
   grid's start. Then:

   * burst time ``T = (first-sample index + t) mod 2^32``,
   * frame position ``P = ((T - FRAME_ORIGIN) mod 2^32) mod FRAME_LEN``,
   * slot ``S = (P div SLOT_LEN) mod 16``, address ``{BEAM[channel], S}``,
   * the entry is read. If it is valid and its bin differs from the peak's by
     at most 1, the confidence becomes the old one plus 1 (at most 15);
     otherwise it becomes 1,
   * the entry is written with valid 1, the new confidence, the peak's bin,
     rate and metric code, and time T,
   * a prediction record is sent.

Prediction record
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63:62
        - channel
      * - 61:58
        - beam
      * - 57:54
        - slot
      * - 53:50
        - confidence
      * - 49:43
        - frequency bin
      * - 42:41
        - rate index
      * - 40:32
        - metric code bits 13:5
      * - 31:0
        - predicted time ``(T + FRAME_LEN) mod 2^32``, the slot's next
          occurrence

Clear sweep
   After every core reset, and whenever the core acknowledges an smp restart,
   the tracker writes zero to all 256 entries (256 cycles). A grid peak or a
   tracker readback that arrives during the sweep waits for its end.

Prediction port
---------------

``pred_valid`` and ``pred_data`` come straight from the output register.
Behind it is one skid entry. The output register loads when ``pred_ready`` is
1 or ``pred_valid`` is 0: it then takes the skid entry (which empties) or, if
the skid is empty, goes invalid. A new prediction goes into the skid entry. If
the skid entry is full and is not being moved to the output register in that
cycle, the new prediction replaces it and the drop is counted in ``DROP``.
How a drop at a count of 65,535 is counted depends on the database
(Databases). The record on the port never changes while ``pred_valid`` is 1
and ``pred_ready`` is 0. The tracker never waits for the port.

While the core is in reset ``pred_valid`` is 0. An smp restart empties the
skid entry but leaves the output register, which waits for ``pred_ready`` as
usual.

AXI4-Lite port
--------------

One write and one read can be in progress at a time. A write is accepted when
both ``axil_awvalid`` and ``axil_wvalid`` are high and no write response is
waiting; ``axil_awready`` and ``axil_wready`` are then high together for one
cycle. A read is accepted when ``axil_arvalid`` is high and no read response
is waiting. Responses hold until their ready. While the axi domain is in reset
all ready and valid outputs are 0 and nothing is accepted.

The readies are registered: ``axil_awready`` and ``axil_wready`` rise in the
cycle after both valids are high with no write response waiting, and
``axil_arready`` in the cycle after ``axil_arvalid`` is high with no read
response waiting and no memory read in progress. A write and a register read
are answered in the cycle after they are accepted.

Register map
   Offsets in bytes. Settings marked "shadow" are copied to the committed set
   by ``COMMIT``; the hardware uses only the committed set. Reads of a shadow
   register return the shadow value. Reserved bits read 0. Offsets below
   0x1000 that are not listed read 0 and ignore writes, with OKAY. A write to
   a read-only register changes nothing and completes with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4841_VVLL
     - [31:16] 0x4841, [15:8] version VV of the database (Databases),
       [7:0] LANES
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [3:0] capture enable per channel. Acts on the words taken from the
       second or third rising edge of ``smp_clk`` after the write is
       accepted.
   * - 0x008
     - ``COMMIT``
     - WO
     - 0
     - Writing 1 to bit 0 copies every shadow setting to the committed set in
       the same cycle. Reads 0.
   * - 0x010
     - ``GRID_SIZE``
     - shadow
     - 0
     - [6:0] bins B (0 to 127), [17:16] rates R minus 1
   * - 0x014
     - ``FREQ``
     - shadow
     - 0
     - [15:0] FREQ_START, [31:16] FREQ_STEP (signed)
   * - 0x018
     - ``RATE``
     - shadow
     - 0
     - [15:0] RATE_START, [31:16] RATE_STEP (signed)
   * - 0x01C
     - ``FRAME``
     - shadow
     - 0
     - [15:0] FRAME_LEN, [31:16] SLOT_LEN (samples)
   * - 0x020
     - ``FRAME_ORIGIN``
     - shadow
     - 0
     - [31:0] sample index of a frame start
   * - 0x024
     - ``BEAM``
     - shadow
     - 0
     - [4c+3:4c] beam of channel c
   * - 0x028
     - ``DETECT``
     - shadow
     - 0
     - [3:0] detect enable per channel
   * - 0x030 + 4 × c
     - ``THRESHOLD``\ c
     - shadow
     - 0x3FFF
     - [13:0] metric code threshold of channel c
   * - 0x040
     - ``STATUS``
     - RO
     - 
     - [3:0] records valid per channel, [8] tracker clear sweep running,
       [9] core domain in reset
   * - 0x044
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [3:0] grid done per channel, [4] prediction dropped, [8:5] overrun per
       channel
   * - 0x048
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x050 + 4 × c
     - ``DONE``\ c
     - RO
     - 0
     - [15:0] grid-done count, [31:16] window number of the last completed
       grid, channel c
   * - 0x060 + 4 × c
     - ``OVERRUN``\ c
     - RO
     - 0
     - [15:0] overrun count of channel c
   * - 0x070
     - ``DROP``
     - RO
     - 0
     - [15:0] predictions dropped. At 65,535 the count wraps or holds, by
       database (Databases).
   * - 0x080 + 4 × c
     - ``LAST_PEAK``\ c
     - RO
     - 0
     - grid record of the last peak of channel c
   * - 0x1000 + 8 × e
     - ``TRACK_LO``\ e
     - RO
     - 
     - bits 31:0 of tracker entry e; latches bits 63:32 of the same read
   * - 0x1004 + 8 × e
     - ``TRACK_HI``\ e
     - RO
     - 0
     - bits 63:32 latched by the last ``TRACK_LO`` read (of any entry)
   * - 0x2000 + 0x800 × c + 4 × i
     - ``RECORD``\ c,i
     - RO
     - 
     - word i (0 to 511) of the grid-metric memory of channel c

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered. An event bit is
set when the channel's grid-done count changes, when the drop count changes,
or when the channel's overrun count changes, and a W1C write in the same cycle
loses to the event. The counts (``DONE``, ``DROP``) belong to the core domain
and the overrun counts to the smp domain, so an axi reset alone leaves them as
they are and does not set event bits from their old values. A core reset
returns ``DONE`` and ``DROP`` to 0 and sets no event. An smp reset returns
the overrun counts to 0; because they cross bit by bit, it may set the
overrun event of a channel whose count was not 0.

Read and write together
   A read and a write accepted in the same cycle are independent. When they
   meet on one register, the read returns the value from before the write.

Memory readback
   ``TRACK_LO`` and ``RECORD`` reads go to the core. A ``TRACK_HI`` read is
   answered from the latch in the cycle after it is accepted, with SLVERR and
   0 while the core domain is in reset. A record write always wins the memory,
   so a read can wait up to ``LANES`` cycles behind a pass's records. A
   ``TRACK_LO`` read waits for the clear sweep, and for a tracker update in
   progress, up to 52 ``core_clk`` cycles (two divisions of 32 and 16 steps,
   three memory cycles and the cycle that starts them). A memory read that
   waits for nothing is answered on the third rising edge of ``axi_clk`` after
   the one that accepts it. A read that races a record write to the same
   address returns either the old or the new word, never a mixture. A
   ``TRACK_LO`` read that races a tracker update returns the entry wholly
   before or wholly after the update, and the matching ``TRACK_HI`` read
   returns the high half of that same state. While the core domain is in
   reset, every memory read, the ones already waiting included, completes with
   SLVERR and ``axil_rdata`` 0. After an axi reset alone, answers to reads
   issued before it are discarded. A write to an address at or above 0x1000,
   and a read from 0x1800 to 0x1FFF, completes with SLVERR and changes nothing
   (such a read returns 0).

Identifying a grid
   A readback belongs to grid ``n`` of channel c when ``DONEc`` reads ``n``
   before and after it and the channel's records-valid bit is 1 both times.

Reset of one domain alone
-------------------------

smp reset
   The writer stops and discards every window and half. It leaves reset with
   a restart request raised and stores nothing until the core has acknowledged
   it. On the request the core aborts a running grid whose half belongs to any
   channel, writes none of its remaining records, makes no tracker update
   from it and does not count it; it drops all its release flags, starts the
   tracker clear sweep, empties the prediction skid entry and then
   acknowledges. The writer then starts each enabled channel at address 0
   with sample count 0. The records-valid flag of an aborted grid's channel
   stays 0.

   The request is raised as the reset takes effect, so the core aborts a
   running grid, starts the clear sweep and empties the skid entry within 5
   ``core_clk`` cycles of ``smp_rst_n`` falling, however long the reset
   lasts. The window headers are not reset. A half that the core takes
   before it sees the request keeps its header, so a grid on it that ends
   first (B = 0) is counted with that half's window number. With the core
   out of reset, the first word counted after the release is taken at most 9
   ``smp_clk`` cycles and 4 ``core_clk`` cycles after ``smp_rst_n``
   rises.

core reset
   The sequencer, lanes, metric unit and tracker return to idle, the
   grid-done counts, drop count, ``LAST_PEAK`` and records-valid flags return
   to 0, and the tracker runs its clear sweep. The core raises a restart
   request as the reset takes effect. The writer, on seeing it, takes back
   every half it had handed over and acknowledges. The takeback happens once,
   at most 4 ``smp_clk`` cycles after the reset takes effect (with the smp
   domain out of reset). Halves that the
   writer hands over later in the reset are kept and are searched, older
   window first, once the handshake has finished. The core takes no half
   until then. The writer goes on storing throughout.

Both restarts at once
   The two handshakes are independent. Each side answers the other's request
   without waiting for its own to finish, so an smp and a core reset together
   end with both handshakes complete.

axi reset
   Every register of the map and the committed set return to their reset
   values, so capture and detection stop. A grid that is running keeps the setup it latched at its
   start and finishes. Core-domain counts are kept.

Test access
-----------

With ``test_mode`` at 1 the reset synchronizers are bypassed and each reset
pin drives its domain directly, and every clock gate is open while
``scan_en`` is 1. There are eight scan chains, each inside one clock domain:
chains 0 to 5 on ``core_clk``, chain 6 on ``axi_clk`` and chain 7 on
``smp_clk``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

Databases
---------

Four databases are built: the base, revision B, and metal fix 1 (MF1) made
on each of them. Revision B moves the prediction pins to the north edge and
widens their budgets, and behaves as the base at the ports and registers.
MF1 changes the version in ``ID`` and the drop count at its maximum.
Everything else in this note holds for all four.

.. list-table::
   :header-rows: 1

   * - Database
     - ``ID``
     - Version, ``ID`` [15:8]
     - A drop with ``DROP`` at 65,535
   * - Base
     - 0x4841_01LL
     - 1
     - ``DROP`` wraps to 0, and the drop event is set
   * - Revision B
     - 0x4841_01LL
     - 1
     - ``DROP`` wraps to 0, and the drop event is set
   * - MF1 on the base
     - 0x4841_02LL
     - 2
     - ``DROP`` stays at 65,535, the drop is not counted and no drop event is
       set
   * - MF1 on revision B
     - 0x4841_02LL
     - 2
     - ``DROP`` stays at 65,535, the drop is not counted and no drop event is
       set

LL is the lane count (0x03 with three lanes). In every database the dropped
prediction is lost in the same way, replaced in the skid entry by the new
one. Below 65,535 all four count each drop and set the event, since the
event follows any change of the count. A testbench can tell the databases
apart by the version and should expect the drop behaviour of that row.
