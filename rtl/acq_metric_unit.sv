// Best candidate per lane, grid records, grid peak and completion status.
module acq_metric_unit
  import acq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // BROADCAST SIDEBAND, PIPELINE STAGE 3
  input  logic                          bc_valid,
  input  logic [1:0]                    bc_tag,
  input  logic [LANES-1:0]              bc_lanes,
  output logic [LANES-1:0]              lane_enable,

  // LANE CANDIDATES, PIPELINE STAGE 11
  input  logic [LANES-1:0]              cand_valid,
  input  logic [LANES-1:0][8:0]         cand_timing,
  input  logic [LANES-1:0][13:0]        cand_metric,
  input  logic                          pass_last,

  // RUNNING GRID
  input  logic                          grid_start,
  input  logic                          grid_live,
  input  logic [1:0]                    grid_tag,
  input  logic [1:0]                    grid_channel,
  input  logic [6:0]                    grid_bins,
  input  logic [1:0]                    grid_rates_m1,
  input  logic [15:0]                   grid_window,
  output logic                          grid_done,
  output logic                          peak_valid,
  output grid_record_t                  peak,

  // STATUS
  output logic [CHANNELS-1:0][15:0]     done_count,
  output logic [CHANNELS-1:0][15:0]     done_window,
  output logic [CHANNELS-1:0]           records_valid,
  output logic [CHANNELS-1:0][31:0]     last_peak,

  // READBACK
  input  logic                          rd_pending,
  input  logic [11:0]                   rd_addr,
  output logic                          rd_ack_toggle,
  output logic [31:0]                   rd_data
);

  localparam int FIRST_STAGE = 4;
  localparam int LAST_STAGE = 11;

  // PASS TAGS ALONG THE LANES

  logic [LAST_STAGE:FIRST_STAGE]                 stage_valid;
  logic [LAST_STAGE:FIRST_STAGE][1:0]            stage_tag;
  logic [LAST_STAGE:FIRST_STAGE][LANES-1:0]      stage_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
      stage_lanes <= '0;
    end else begin
      stage_valid[FIRST_STAGE] <= bc_valid;
      stage_tag[FIRST_STAGE] <= bc_tag;
      stage_lanes[FIRST_STAGE] <= bc_lanes;
      for (int s = FIRST_STAGE + 1; s <= LAST_STAGE; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_tag[s] <= stage_tag[s - 1];
        stage_lanes[s] <= stage_lanes[s - 1];
      end
    end
  end

  // A lane clock runs while any of its stages holds a sample of a pass it
  // takes part in, so the tail of the last pass always drains.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_enable[k] = bc_valid & bc_lanes[k];
      for (int s = FIRST_STAGE; s <= LAST_STAGE; s++) begin
        lane_enable[k] = lane_enable[k] | (stage_valid[s] & stage_lanes[s][k]);
      end
    end
  end

  // BEST OVER TIMING

  logic [LANES-1:0][13:0]  best_metric;
  logic [LANES-1:0][8:0]   best_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_timing <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (cand_valid[k] && (cand_timing[k] == '0 || cand_metric[k] > best_metric[k])) begin
          best_metric[k] <= cand_metric[k];
          best_timing[k] <= cand_timing[k];
        end
      end
    end
  end

  // RECORD QUEUE

  logic           pass_done;
  logic           queue_active;
  logic [2:0]     queue_lane;
  logic [1:0]     queue_tag;
  logic           write_record;
  logic [6:0]     record_bin;
  logic [1:0]     record_rate;
  logic           last_record;
  logic           first_record;
  grid_record_t   record;

  assign pass_done = pass_last && cand_valid[0] && stage_valid[LAST_STAGE]
                  && stage_tag[LAST_STAGE] == grid_tag && grid_live;
  assign write_record = queue_active && grid_live && queue_tag == grid_tag;
  assign last_record = record_bin == grid_bins - 7'd1 && record_rate == grid_rates_m1;

  always_comb begin
    record.bin = record_bin;
    record.rate = record_rate;
    record.timing = best_timing[0];
    record.metric = best_metric[0];
    for (int k = 1; k < LANES; k++) begin
      if (queue_lane == 3'(k)) begin
        record.timing = best_timing[k];
        record.metric = best_metric[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_active <= 1'b0;
      queue_lane <= '0;
      queue_tag <= '0;
      record_bin <= '0;
      record_rate <= '0;
      first_record <= 1'b0;
      peak <= '0;
      grid_done <= 1'b0;
    end else begin
      grid_done <= (write_record && last_record) || (grid_start && grid_bins == '0);
      if (grid_start) begin
        record_bin <= '0;
        record_rate <= '0;
        first_record <= 1'b1;
      end
      if (pass_done) begin
        queue_active <= 1'b1;
        queue_lane <= '0;
        queue_tag <= stage_tag[LAST_STAGE];
      end else if (write_record) begin
        queue_lane <= queue_lane + 3'd1;
        if (last_record || queue_lane == 3'(LANES - 1)) begin
          queue_active <= 1'b0;
        end
        if (record_rate == grid_rates_m1) begin
          record_rate <= '0;
          record_bin <= record_bin + 7'd1;
        end else begin
          record_rate <= record_rate + 2'd1;
        end
        first_record <= 1'b0;
        if (first_record || record.metric > peak.metric) begin
          peak <= record;
        end
      end else begin
        queue_active <= 1'b0;
      end
    end
  end

  // A grid counts only if it is still live as it completes, the same rule by
  // which its half is released, so a grid that an abort meets is not counted.
  logic grid_counted;

  assign grid_counted = grid_done && grid_live;
  assign peak_valid = grid_counted && grid_bins != '0;

  // COMPLETION STATUS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      done_window <= '0;
      records_valid <= '0;
      last_peak <= '0;
    end else begin
      if (grid_start) begin
        records_valid[grid_channel] <= 1'b0;
      end
      if (grid_counted) begin
        done_count[grid_channel] <= done_count[grid_channel] + 16'd1;
        done_window[grid_channel] <= grid_window;
      end
      if (peak_valid) begin
        records_valid[grid_channel] <= 1'b1;
        last_peak[grid_channel] <= peak;
      end
    end
  end

  // GRID-METRIC MEMORIES

  logic [1:0]                     read_channel;
  logic                           read_go;
  logic [CHANNELS-1:0]            read_issued;
  logic [CHANNELS-1:0][31:0]      capture;

  // Record writes always take the memory, and a readback waits for a free cycle.
  assign read_channel = rd_addr[10:9];
  assign read_go = rd_pending && rd_addr[11] && read_issued == '0
                && !(write_record && grid_channel == read_channel);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        write_here;
    logic        read_here;
    logic [31:0] rd_word;
    logic [31:0] word;
    logic        capture_clk;

    assign write_here = write_record && grid_channel == 2'(c);
    assign read_here = read_go && read_channel == 2'(c);

    acq_sram_1p_512x32 u_sram (
      .clk     (clk),
      .en      (write_here | read_here),
      .wr      (write_here),
      .addr    (write_here ? {record_bin, record_rate} : rd_addr[8:0]),
      .wr_data (record),
      .rd_data (rd_word)
    );

    acq_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_issued[c]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= rd_word;
      end
    end

    assign capture[c] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      rd_ack_toggle <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_issued[c] <= read_go && read_channel == 2'(c);
      end
      if (read_issued != '0) begin
        rd_ack_toggle <= ~rd_ack_toggle;
      end
    end
  end

  assign rd_data = capture[read_channel];

  // CHECKS

  queue_empty_at_pass_end : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pass_done |-> !queue_active);

endmodule
