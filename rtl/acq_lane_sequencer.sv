// Takes full buffer halves, steps the grid over them pass by pass and releases them.
module acq_lane_sequencer
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // CAPTURE WRITER, SMP DOMAIN
  input  logic [HALVES-1:0]         half_full,
  input  logic [HALVES-1:0][31:0]   half_first,
  input  logic [HALVES-1:0][15:0]   half_window,
  output logic [HALVES-1:0]         half_release,
  input  logic                      smp_restart_req,
  output logic                      smp_restart_ack,
  output logic                      core_restart_req,
  input  logic                      core_restart_ack,

  // COMMITTED SETUP
  input  grid_cfg_t                 cfg,

  // BUFFER READ, PIPELINE STAGE 1
  output logic [HALVES-1:0]         rd_en,
  output logic [8:0]                rd_addr,
  output logic [1:0]                rd_tag,
  output logic [LANES-1:0]          rd_lanes,

  // HYPOTHESES
  output logic [LANES-1:0][15:0]    hyp_freq,
  output logic [LANES-1:0][15:0]    hyp_rate,

  // RUNNING GRID
  output logic                      grid_start,  // one cycle after the half is taken
  output logic                      grid_live,
  output logic [1:0]                grid_tag,
  output logic [1:0]                grid_channel,
  output logic [6:0]                grid_bins,
  output logic [1:0]                grid_rates_m1,
  output logic [31:0]               grid_first,
  output logic [15:0]               grid_window,
  output logic [15:0]               grid_frame_len,
  output logic [15:0]               grid_slot_len,
  output logic [31:0]               grid_frame_origin,
  output logic [3:0]                grid_beam,
  output logic                      grid_detect,
  output logic [13:0]               grid_threshold,
  input  logic                      grid_done,
  output logic                      tracker_restart  // clear sweep and skid flush
);

  // The first pass starts early enough that the walk has written every lane
  // before sample 0 reaches the broadcast register.
  localparam int START_LANE = (LANES > 4) ? LANES - 4 : 0;

  // SYNCHRONIZERS

  logic [HALVES-1:0] full;
  logic              smp_request;
  logic              core_acknowledge;

  acq_sync #(.WIDTH(HALVES)) u_full_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (half_full),
    .sync_out (full)
  );

  acq_sync u_smp_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (smp_restart_req),
    .sync_out (smp_request)
  );

  acq_sync u_core_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_restart_ack),
    .sync_out (core_acknowledge)
  );

  // RESTART HANDSHAKES

  logic core_restart_done;
  logic smp_abort;

  assign smp_abort = smp_request & ~smp_restart_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_restart_req <= 1'b1;
      core_restart_done <= 1'b0;
      smp_restart_ack <= 1'b0;
      tracker_restart <= 1'b0;
    end else begin
      if (core_acknowledge) begin
        core_restart_req <= 1'b0;
      end
      if (!core_restart_req && !core_acknowledge) begin
        core_restart_done <= 1'b1;
      end
      smp_restart_ack <= smp_request;
      tracker_restart <= smp_abort;
    end
  end

  // HALF SELECTION

  logic [CHANNELS-1:0]  older;          // half 1 holds the older window
  logic [1:0]           last_channel;
  logic [HALVES-1:0]    eligible;
  logic                 take;
  logic [2:0]           take_half;

  assign eligible = full & ~half_release;

  // Of two full halves the one with the older window number is taken first.
  // Numbers count modulo 2^16, and both headers are steady while both full
  // flags are high, so the order needs no state that a core reset could lose.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      older[c] = $signed(half_window[2 * c + 1] - half_window[2 * c]) < 16'sd0;
    end
  end

  always_comb begin
    logic [1:0] channel;
    logic       found;
    take_half = '0;
    found = 1'b0;
    for (int step = 1; step <= CHANNELS; step++) begin
      channel = last_channel + 2'(step);
      if (!found && (eligible[2 * channel] || eligible[2 * channel + 1])) begin
        found = 1'b1;
        if (eligible[2 * channel] && eligible[2 * channel + 1]) begin
          take_half = {channel, older[channel]};
        end else begin
          take_half = {channel, eligible[2 * channel + 1]};
        end
      end
    end
  end

  assign take = !grid_live && core_restart_done && !smp_request && !smp_restart_ack && (|eligible);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_channel <= 2'd3;
    end else begin
      if (take) begin
        last_channel <= take_half[2:1];
      end
    end
  end

  // GRID SETUP AND WINDOW HEADER

  // The header is held by the writer from before full rises until release, so
  // it is sampled directly, qualified by the synchronized full flag.
  logic [2:0]   grid_half;
  logic [15:0]  freq_step;
  logic [15:0]  rate_start;
  logic [15:0]  rate_step;
  logic [8:0]   hypotheses;

  assign grid_channel = grid_half[2:1];

  always_comb begin
    hypotheses = {2'b00, cfg.bin_count};
    if (cfg.rates_m1[0]) begin
      hypotheses = hypotheses + {2'b00, cfg.bin_count};
    end
    if (cfg.rates_m1[1]) begin
      hypotheses = hypotheses + {1'b0, cfg.bin_count, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_half <= '0;
      grid_bins <= '0;
      grid_rates_m1 <= '0;
      freq_step <= '0;
      rate_start <= '0;
      rate_step <= '0;
      grid_first <= '0;
      grid_window <= '0;
      grid_frame_len <= '0;
      grid_slot_len <= '0;
      grid_frame_origin <= '0;
      grid_beam <= '0;
      grid_detect <= 1'b0;
      grid_threshold <= '0;
    end else if (take) begin
      grid_half <= take_half;
      grid_bins <= cfg.bin_count;
      grid_rates_m1 <= cfg.rates_m1;
      freq_step <= cfg.freq_step;
      rate_start <= cfg.rate_start;
      rate_step <= cfg.rate_step;
      grid_first <= half_first[take_half];
      grid_window <= half_window[take_half];
      grid_frame_len <= cfg.frame_len;
      grid_slot_len <= cfg.slot_len;
      grid_frame_origin <= cfg.frame_origin;
      grid_beam <= cfg.beam[take_half[2:1]];
      grid_detect <= cfg.detect[take_half[2:1]];
      grid_threshold <= cfg.threshold[take_half[2:1]];
    end
  end

  // GRID CONTROL

  logic [8:0]   remaining;      // hypotheses not yet started
  logic         reading;
  logic         pass_start;
  logic         pass_end;
  logic         walk_active;
  logic [2:0]   walk_lane;

  assign pass_end = reading && (rd_addr == 9'd511);
  assign pass_start = (grid_live && !reading && remaining != 0 && walk_lane == 3'(START_LANE))
                   || (pass_end && remaining != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_live <= 1'b0;
      grid_tag <= '0;
      grid_start <= 1'b0;
      half_release <= '0;
    end else begin
      grid_start <= take;
      if (take) begin
        grid_live <= 1'b1;
        grid_tag <= grid_tag + 2'd1;
      end else if (smp_abort || grid_done) begin
        grid_live <= 1'b0;
      end
      for (int h = 0; h < HALVES; h++) begin
        if (smp_abort || !full[h]) begin
          half_release[h] <= 1'b0;
        end else if (grid_done && grid_live && grid_half == 3'(h)) begin
          half_release[h] <= 1'b1;
        end
      end
    end
  end

  // PASS ISSUE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      reading <= 1'b0;
      rd_en <= '0;
      rd_addr <= '0;
      rd_tag <= '0;
      rd_lanes <= '0;
    end else if (take) begin
      remaining <= hypotheses;
    end else if (smp_abort) begin
      remaining <= '0;
      reading <= 1'b0;
      rd_en <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      rd_en <= HALVES'(1) << grid_half;
      rd_addr <= '0;
      rd_tag <= grid_tag;
      for (int k = 0; k < LANES; k++) begin
        rd_lanes[k] <= remaining > 9'(k);
      end
      remaining <= (remaining > 9'(LANES)) ? remaining - 9'(LANES) : '0;
    end else if (pass_end) begin
      reading <= 1'b0;
      rd_en <= '0;
    end else if (reading) begin
      rd_addr <= rd_addr + 9'd1;
    end
  end

  // HYPOTHESIS WALK

  // One lane's words are written per cycle. The walk for the next pass starts
  // once the lanes have latched the current pass at its sample 0.
  logic [1:0]   walk_rate;
  logic [15:0]  walk_freq;
  logic [15:0]  walk_rate_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_lane <= '0;
      walk_rate <= '0;
      walk_freq <= '0;
      walk_rate_word <= '0;
      hyp_freq <= '0;
      hyp_rate <= '0;
    end else if (take) begin
      walk_active <= cfg.bin_count != 0;
      walk_lane <= '0;
      walk_rate <= '0;
      walk_freq <= cfg.freq_start;
      walk_rate_word <= cfg.rate_start;
    end else if (smp_abort) begin
      walk_active <= 1'b0;
    end else begin
      if (reading && rd_addr == 9'd3 && remaining != 0) begin
        walk_active <= 1'b1;
        walk_lane <= '0;
      end else if (walk_active) begin
        hyp_freq[walk_lane] <= walk_freq;
        hyp_rate[walk_lane] <= walk_rate_word;
        if (walk_rate == grid_rates_m1) begin
          walk_rate <= '0;
          walk_freq <= walk_freq + freq_step;
          walk_rate_word <= rate_start;
        end else begin
          walk_rate <= walk_rate + 2'd1;
          walk_rate_word <= walk_rate_word + rate_step;
        end
        walk_lane <= walk_lane + 3'd1;
        if (walk_lane == 3'(LANES - 1)) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  // CHECKS

  rd_en_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rd_en & (rd_en - 1'b1)) == '0);
  take_eligible : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> eligible[take_half]);

endmodule
