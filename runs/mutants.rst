Mutants
=======

The sign-off function group draws 30 mutants over all modules and 20 more in
control logic. The first run with coverage and mutants in CI (commit
6faad83) caught 26 of 30 and 19 of 20, with coverage at 99.58% of lines and
99.24% of branches. After the testbench additions of commit b10b8d1 the run
in ``build/hematite_acq/signoff/function_v2`` gives:

.. list-table::
   :header-rows: 1

   * - Check
     - 6faad83
     - b10b8d1
   * - Bench runs
     - 9 of 9, 16.9 s
     - 9 of 9, 19.5 s
   * - Lines covered
     - 99.58%
     - 99.79%
   * - Branches covered
     - 99.24%
     - 99.49%
   * - Mutants, all
     - 26 of 30
     - 26 of 30
   * - Mutants, control
     - 19 of 20
     - 20 of 20

Survivors
---------

99, hypothesis count (``acq_lane_sequencer``, bit 6 of the count stuck at 1)
   The metric unit stops at the grid's last record, so no record lands
   outside the grid; the sequencer only keeps reading for up to one more
   pass and delays the next grid. The workload run now requires 128 x 512
   to 128 x 512 + 32 core cycles between back-to-back predictions of
   consecutive channels. The RTL gives 65,553 cycles and the mutant 66,049,
   so it is caught.

1, dummy request after an axi reset (``acq_regs``)
   The core answers a request it has taken within two core cycles and
   treats any mismatch of the request and answer toggles as a new request.
   A late answer after the reset is served at once, and a new read is not
   sent until the toggles agree, which the minimum reset of 8 core cycles
   already allows. Every read after an axi reset therefore gets its own
   answer with or without the dummy. The ``axi_reset`` run cuts reads off 0
   to 7 cycles after issue and passes on the mutant. The flush is redundant
   with this core; it is kept because it protects against a slower core.

9, first stage of the smp reset synchronizer stuck at 1
   The smp domain leaves reset one edge early. Words are ignored until the
   restart handshake ends, so the only effect is that sample 0 is one smp
   cycle earlier. The interface gives the handshake only an upper bound,
   which the early release also meets, so no test at the ports can tell.

11, first stage of the writer's core-restart synchronizer not reset
   This matters only when a core restart request is high while the smp
   domain is in reset; the writer then acknowledges one smp cycle early.
   After an smp reset no half can be full for at least 512 words (12.8 us),
   so no half is taken at another time and no port changes.

26, ``rd_addr[8]`` cleared on a refused read (``acq_regs``)
   The core reads ``rd_addr`` only while a request is outstanding, and when a
   read is refused the only outstanding request can be one orphaned by a
   core reset, whose answer is discarded. Bit 8 selects neither the memory
   kind nor the channel, so no timing or data at a port changes.

These four are listed here with the reason no port can see them; the bars
allow for them and nothing in the design or the draw was changed.
