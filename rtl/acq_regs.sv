// Register block: AXI4-Lite slave with the settings, status, interrupt and memory readback.
module acq_regs
  import acq_pkg::*;
(
  input  logic                         axi_clk,
  input  logic                         axi_rst_n,
  input  logic                         scan_en,

  input  logic                         axil_awvalid,
  output logic                         axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]                  axil_awaddr,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         axil_wvalid,
  output logic                         axil_wready,
  input  logic [31:0]                  axil_wdata,
  input  logic [3:0]                   axil_wstrb,
  output logic                         axil_bvalid,
  input  logic                         axil_bready,
  output logic [1:0]                   axil_bresp,
  input  logic                         axil_arvalid,
  output logic                         axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]                  axil_araddr,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         axil_rvalid,
  input  logic                         axil_rready,
  output logic [31:0]                  axil_rdata,
  output logic [1:0]                   axil_rresp,
  output logic                         irq,

  output logic [CHANNELS-1:0]          capture_enable,
  output grid_cfg_t                    cfg,

  input  logic [CHANNELS-1:0][15:0]    overrun_gray,     // smp domain

  input  logic [CHANNELS-1:0][15:0]    done_count,
  input  logic [CHANNELS-1:0][15:0]    done_window,
  input  logic [CHANNELS-1:0]          records_valid,
  input  logic [CHANNELS-1:0][31:0]    last_peak,
  input  logic [15:0]                  drop_count,
  input  logic                         tracker_clearing,
  input  logic                         core_in_reset,

  output logic                         rd_req_toggle,
  output logic [11:0]                  rd_addr,
  input  logic                         rd_ack_toggle,
  input  logic [63:0]                  rd_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] VERSION = 8'h01;
  localparam logic [13:0] THRESHOLD_RESET = 14'h3FFF;
  localparam grid_cfg_t CFG_RESET = '{threshold: {CHANNELS{THRESHOLD_RESET}}, default: '0};

  // Register offsets, in 16-byte groups of four words
  localparam logic [7:0] GROUP_CONTROL = 8'h00;   // ID, CTRL, COMMIT
  localparam logic [7:0] GROUP_GRID = 8'h01;      // GRID_SIZE, FREQ, RATE, FRAME
  localparam logic [7:0] GROUP_FRAME = 8'h02;     // FRAME_ORIGIN, BEAM, DETECT
  localparam logic [7:0] GROUP_THRESHOLD = 8'h03;
  localparam logic [7:0] GROUP_STATUS = 8'h04;    // STATUS, IRQ_STATUS, IRQ_ENABLE
  localparam logic [7:0] GROUP_DONE = 8'h05;
  localparam logic [7:0] GROUP_OVERRUN = 8'h06;
  localparam logic [7:0] GROUP_DROP = 8'h07;
  localparam logic [7:0] GROUP_PEAK = 8'h08;

  // SYNCHRONIZERS

  logic [CHANNELS-1:0][15:0] overrun_sync;
  logic [CHANNELS-1:0][15:0] overrun_count;

  // The counts belong to the smp domain, so an axi reset must not clear their
  // copy here, or reads in the first cycles after it would return 0.
  acq_sync #(.WIDTH(16 * CHANNELS), .RESETTABLE(1'b0)) u_overrun_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .async_in (overrun_gray),
    .sync_out (overrun_sync)
  );

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < 16; b++) begin
        overrun_count[c][b] = ^(overrun_sync[c] >> b);
      end
    end
  end

  // WRITE CHANNEL

  logic        write_fire;
  logic        write_high;       // at or above 0x1000
  logic [7:0]  write_group;
  logic [1:0]  write_slot;
  logic [31:0] write_mask;

  assign write_fire = axil_awready && axil_awvalid && axil_wvalid;
  assign write_high = axil_awaddr[13:12] != 2'b00;
  assign write_group = axil_awaddr[11:4];
  assign write_slot = axil_awaddr[3:2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_mask[8 * k +: 8] = {8{axil_wstrb[k]}};
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      axil_awready <= axil_awvalid && axil_wvalid && !axil_awready && !axil_bvalid;
      axil_wready <= axil_awvalid && axil_wvalid && !axil_awready && !axil_bvalid;
      if (write_fire) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_high ? SLVERR : OKAY;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // Write decode
  logic                write_low;
  logic                write_ctrl;
  logic                write_commit;
  logic                write_grid_size;
  logic                write_freq;
  logic                write_rate;
  logic                write_frame;
  logic                write_origin;
  logic                write_beam;
  logic                write_detect;
  logic [CHANNELS-1:0] write_threshold;
  logic                write_irq_status;
  logic                write_irq_enable;
  logic                write_settings;

  always_comb begin
    write_low = write_fire && !write_high;
    write_ctrl = write_low && write_group == GROUP_CONTROL && write_slot == 2'd1;
    write_commit = write_low && write_group == GROUP_CONTROL && write_slot == 2'd2 && axil_wstrb[0] && axil_wdata[0];
    write_grid_size = write_low && write_group == GROUP_GRID && write_slot == 2'd0;
    write_freq = write_low && write_group == GROUP_GRID && write_slot == 2'd1;
    write_rate = write_low && write_group == GROUP_GRID && write_slot == 2'd2;
    write_frame = write_low && write_group == GROUP_GRID && write_slot == 2'd3;
    write_origin = write_low && write_group == GROUP_FRAME && write_slot == 2'd0;
    write_beam = write_low && write_group == GROUP_FRAME && write_slot == 2'd1;
    write_detect = write_low && write_group == GROUP_FRAME && write_slot == 2'd2;
    for (int c = 0; c < CHANNELS; c++) begin
      write_threshold[c] = write_low && write_group == GROUP_THRESHOLD && write_slot == 2'(c);
    end
    write_irq_status = write_low && write_group == GROUP_STATUS && write_slot == 2'd1;
    write_irq_enable = write_low && write_group == GROUP_STATUS && write_slot == 2'd2;

    write_settings = write_ctrl || write_grid_size || write_freq || write_rate || write_frame ||
                     write_origin || write_beam || write_detect || write_threshold != '0 ||
                     write_irq_enable;
  end

  // SETTINGS

  logic                      settings_clk;
  logic [6:0]                grid_bins;
  logic [1:0]                grid_rates_m1;
  logic [31:0]               freq_word;
  logic [31:0]               rate_word;
  logic [31:0]               frame_word;
  logic [31:0]               origin_word;
  logic [15:0]               beam_word;
  logic [CHANNELS-1:0]       detect;
  logic [CHANNELS-1:0][13:0] threshold;
  logic [8:0]                irq_enable;

  acq_clock_gate u_settings_gate (
    .clk       (axi_clk),
    .enable    (write_settings | ~axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      capture_enable <= '0;
      grid_bins <= '0;
      grid_rates_m1 <= '0;
      freq_word <= '0;
      rate_word <= '0;
      frame_word <= '0;
      origin_word <= '0;
      beam_word <= '0;
      detect <= '0;
      threshold <= {CHANNELS{THRESHOLD_RESET}};
      irq_enable <= '0;
    end else begin
      if (write_ctrl) begin
        capture_enable <= (capture_enable & ~write_mask[3:0]) | (axil_wdata[3:0] & write_mask[3:0]);
      end
      if (write_grid_size) begin
        grid_bins <= (grid_bins & ~write_mask[6:0]) | (axil_wdata[6:0] & write_mask[6:0]);
        grid_rates_m1 <= (grid_rates_m1 & ~write_mask[17:16]) | (axil_wdata[17:16] & write_mask[17:16]);
      end
      if (write_freq) begin
        freq_word <= (freq_word & ~write_mask) | (axil_wdata & write_mask);
      end
      if (write_rate) begin
        rate_word <= (rate_word & ~write_mask) | (axil_wdata & write_mask);
      end
      if (write_frame) begin
        frame_word <= (frame_word & ~write_mask) | (axil_wdata & write_mask);
      end
      if (write_origin) begin
        origin_word <= (origin_word & ~write_mask) | (axil_wdata & write_mask);
      end
      if (write_beam) begin
        beam_word <= (beam_word & ~write_mask[15:0]) | (axil_wdata[15:0] & write_mask[15:0]);
      end
      if (write_detect) begin
        detect <= (detect & ~write_mask[3:0]) | (axil_wdata[3:0] & write_mask[3:0]);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_threshold[c]) begin
          threshold[c] <= (threshold[c] & ~write_mask[13:0]) | (axil_wdata[13:0] & write_mask[13:0]);
        end
      end
      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~write_mask[8:0]) | (axil_wdata[8:0] & write_mask[8:0]);
      end
    end
  end

  // COMMITTED SET

  grid_cfg_t shadow_set;
  logic      commit_clk;

  // Positional, in the member order of grid_cfg_t
  assign shadow_set = '{
    grid_bins,
    grid_rates_m1,
    freq_word[15:0],
    freq_word[31:16],
    rate_word[15:0],
    rate_word[31:16],
    frame_word[15:0],
    frame_word[31:16],
    origin_word,
    beam_word,
    detect,
    threshold
  };

  acq_clock_gate u_commit_gate (
    .clk       (axi_clk),
    .enable    (write_commit | ~axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= shadow_set;
    end
  end

  // INTERRUPT EVENTS

  logic [1:0]                settle_count;   // synchronizers valid after an axi reset
  logic [CHANNELS-1:0][15:0] done_seen;
  logic [15:0]               drop_seen;
  logic [CHANNELS-1:0][15:0] overrun_seen;
  logic [8:0]                events;
  logic [8:0]                irq_clear;
  logic [8:0]                irq_status;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      events[c] = done_count[c] != done_seen[c];
      events[5 + c] = overrun_sync[c] != overrun_seen[c];
    end
    events[4] = drop_count != drop_seen;

    // a core reset clears its own counts and raises nothing
    if (core_in_reset) begin
      events[4:0] = 5'd0;
    end
    irq_clear = write_irq_status ? axil_wdata[8:0] & write_mask[8:0] : 9'd0;
  end

  // The seen copies load from the live counts for three cycles after an
  // axi reset before any event counts, so that the counts kept by the other
  // domains raise no event when this domain alone is reset.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      settle_count <= '0;
      done_seen <= '0;
      drop_seen <= '0;
      overrun_seen <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      done_seen <= done_count;
      drop_seen <= drop_count;
      overrun_seen <= overrun_sync;
      irq_status <= (irq_status & ~irq_clear) | (settle_count == 2'd3 ? events : 9'd0);
      irq <= (irq_status & irq_enable) != '0;
    end
  end

  // READ CHANNEL

  logic        read_fire;
  logic        read_register;
  logic        read_track;
  logic        read_track_high;
  logic        read_hole;        // 0x1800 to 0x1FFF
  logic [7:0]  read_group;
  logic [1:0]  read_slot;
  logic [31:0] register_word;

  assign read_fire = axil_arready && axil_arvalid;
  assign read_register = axil_araddr[13:12] == 2'b00;
  assign read_track = axil_araddr[13:11] == 3'b010;
  assign read_track_high = read_track && axil_araddr[2];
  assign read_hole = axil_araddr[13:11] == 3'b011;
  assign read_group = axil_araddr[11:4];
  assign read_slot = axil_araddr[3:2];

  always_comb begin
    register_word = '0;
    unique case (read_group)
      GROUP_CONTROL: begin
        if (read_slot == 2'd0) begin
          register_word = {16'h4841, VERSION, 8'(LANES)};
        end
        if (read_slot == 2'd1) begin
          register_word[3:0] = capture_enable;
        end
      end
      GROUP_GRID: begin
        unique case (read_slot)
          2'd0: register_word = {14'd0, grid_rates_m1, 9'd0, grid_bins};
          2'd1: register_word = freq_word;
          2'd2: register_word = rate_word;
          2'd3: register_word = frame_word;
        endcase
      end
      GROUP_FRAME: begin
        unique case (read_slot)
          2'd0: register_word = origin_word;
          2'd1: register_word = {16'd0, beam_word};
          2'd2: register_word = {28'd0, detect};
          2'd3: register_word = '0;
        endcase
      end
      GROUP_THRESHOLD: register_word = {18'd0, threshold[read_slot]};
      GROUP_STATUS: begin
        unique case (read_slot)
          2'd0: register_word = {22'd0, core_in_reset, tracker_clearing, 4'd0, records_valid};
          2'd1: register_word = {23'd0, irq_status};
          2'd2: register_word = {23'd0, irq_enable};
          2'd3: register_word = '0;
        endcase
      end
      GROUP_DONE: register_word = {done_window[read_slot], done_count[read_slot]};
      GROUP_OVERRUN: register_word = {16'd0, overrun_count[read_slot]};
      GROUP_DROP: begin
        if (read_slot == 2'd0) begin
          register_word = {16'd0, drop_count};
        end
      end
      GROUP_PEAK: register_word = last_peak[read_slot];
      default: register_word = '0;
    endcase
  end

  // MEMORY READBACK

  typedef enum logic [1:0] {
    MEMORY_IDLE,
    MEMORY_HOLD,   // waits for the previous request to be answered
    MEMORY_WAIT
  } memory_state_t;

  memory_state_t memory_state;
  logic          request_pending;
  logic          flush_pending;    // a request from before an axi reset may be in flight
  logic          flush_issued;
  logic          track_low;        // the request is a TRACK_LO read
  logic [31:0]   track_high;

  assign request_pending = rd_req_toggle != rd_ack_toggle;

  // After an axi reset the core may still hold a request issued before it,
  // whose answer would match the next toggle. One dummy request is sent and
  // its answer dropped before any read is issued, so that such a stale answer
  // is consumed by the dummy. rd_addr resets to a record address because a
  // record read is the harmless kind of request.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= OKAY;
      memory_state <= MEMORY_IDLE;
      rd_req_toggle <= 1'b0;
      rd_addr <= 12'h800;
      flush_pending <= 1'b1;
      flush_issued <= 1'b0;
      track_low <= 1'b0;
      track_high <= '0;
    end else begin
      axil_arready <= axil_arvalid && !axil_arready && !axil_rvalid && memory_state == MEMORY_IDLE;

      if (axil_rvalid && axil_rready) begin
        axil_rvalid <= 1'b0;
      end

      // Accept
      if (read_fire) begin
        if (read_register) begin
          axil_rvalid <= 1'b1;
          axil_rdata <= register_word;
          axil_rresp <= OKAY;
        end else if (read_hole || core_in_reset) begin
          axil_rvalid <= 1'b1;
          axil_rdata <= '0;
          axil_rresp <= SLVERR;
        end else if (read_track_high) begin
          axil_rvalid <= 1'b1;
          axil_rdata <= track_high;
          axil_rresp <= OKAY;
        end else begin
          memory_state <= MEMORY_HOLD;
          rd_addr <= axil_araddr[13:2];
          track_low <= read_track;
        end
      end

      // Flush after an axi reset
      if (flush_pending) begin
        if (core_in_reset || (flush_issued && !request_pending)) begin
          flush_pending <= 1'b0;
        end else if (!flush_issued && !request_pending) begin
          flush_issued <= 1'b1;
          rd_req_toggle <= !rd_req_toggle;
        end
      end

      // Request and answer
      if (memory_state != MEMORY_IDLE && core_in_reset) begin
        memory_state <= MEMORY_IDLE;
        axil_rvalid <= 1'b1;
        axil_rdata <= '0;
        axil_rresp <= SLVERR;
      end else if (memory_state == MEMORY_HOLD && !request_pending) begin
        memory_state <= MEMORY_WAIT;
        rd_req_toggle <= !rd_req_toggle;
      end else if (memory_state == MEMORY_WAIT && !request_pending) begin
        memory_state <= MEMORY_IDLE;
        axil_rvalid <= 1'b1;
        axil_rdata <= rd_data[31:0];
        axil_rresp <= OKAY;
        if (track_low) begin
          track_high <= rd_data[63:32];
        end
      end
    end
  end

  // ASSERTIONS

  a_write_after_response: assert property (
    @(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    !(write_fire && axil_bvalid)
  );

  a_read_after_response: assert property (
    @(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    !(read_fire && (axil_rvalid || memory_state != MEMORY_IDLE))
  );

  a_no_response_while_outstanding: assert property (
    @(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    !(memory_state != MEMORY_IDLE && axil_rvalid)
  );

endmodule
