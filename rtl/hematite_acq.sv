// Burst acquisition engine: capture, hypothesis search, grid metrics and beam-and-slot tracking.
module hematite_acq
  import acq_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         smp_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         smp_rst_n,

  // SAMPLE STREAM
  input  logic         smp_tvalid,
  input  logic [31:0]  smp_tdata,
  input  logic [1:0]   smp_tid,

  // REGISTER ACCESS
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [13:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [13:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  // PREDICTION RECORD
  output logic         pred_valid,
  output logic [63:0]  pred_data,
  input  logic         pred_ready,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS

  // The register block also samples the core reset as status (core_in_reset),
  // a path timed with the synchronous axi clock.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n_s;
  /* verilator lint_on SYNCASYNCNET */
  logic axi_rst_n_s;
  logic smp_rst_n_s;

  acq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_s)
  );

  acq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_axi_reset (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_n_s)
  );

  acq_reset_sync #(.ASYNC_ASSERT(1'b1)) u_smp_reset (
    .clk       (smp_clk),
    .rst_pin_n (smp_rst_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n_s)
  );

  // Chains are stitched in layout; until then the outputs are held low.
  assign scan_out = 8'b0;

  // CAPTURE WRITER

  logic [CHANNELS-1:0]        capture_enable;
  logic [HALVES-1:0]          wr_en;
  logic [HALVES-1:0][8:0]     wr_addr;
  logic [31:0]                wr_data;
  logic [HALVES-1:0]          half_full;
  logic [HALVES-1:0][31:0]    half_first;
  logic [HALVES-1:0][15:0]    half_window;
  logic [HALVES-1:0]          half_release;
  logic                       smp_restart_req;
  logic                       smp_restart_ack;
  logic                       core_restart_req;
  logic                       core_restart_ack;
  logic [CHANNELS-1:0][15:0]  overrun_gray;

  acq_capture_writer u_writer (
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n_s),
    .smp_tvalid       (smp_tvalid),
    .smp_tdata        (smp_tdata),
    .smp_tid          (smp_tid),
    .capture_enable   (capture_enable),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .half_full        (half_full),
    .half_first       (half_first),
    .half_window      (half_window),
    .half_release     (half_release),
    .smp_restart_req  (smp_restart_req),
    .smp_restart_ack  (smp_restart_ack),
    .core_restart_req (core_restart_req),
    .core_restart_ack (core_restart_ack),
    .overrun_gray     (overrun_gray)
  );

  // REGISTER BLOCK

  grid_cfg_t                  cfg;
  logic [CHANNELS-1:0][15:0]  done_count;
  logic [CHANNELS-1:0][15:0]  done_window;
  logic [CHANNELS-1:0]        records_valid;
  logic [CHANNELS-1:0][31:0]  last_peak;
  logic [15:0]                drop_count;
  logic                       tracker_clearing;
  logic                       rd_req_toggle;
  logic [11:0]                rd_addr;
  logic                       rd_ack_toggle;
  logic [63:0]                rd_data;

  acq_regs u_regs (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n_s),
    .scan_en          (scan_en),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .irq              (irq),
    .capture_enable   (capture_enable),
    .cfg              (cfg),
    .overrun_gray     (overrun_gray),
    .done_count       (done_count),
    .done_window      (done_window),
    .records_valid    (records_valid),
    .last_peak        (last_peak),
    .drop_count       (drop_count),
    .tracker_clearing (tracker_clearing),
    .core_in_reset    (~core_rst_n_s),
    .rd_req_toggle    (rd_req_toggle),
    .rd_addr          (rd_addr),
    .rd_ack_toggle    (rd_ack_toggle),
    .rd_data          (rd_data)
  );

  // LANE SEQUENCER

  logic [HALVES-1:0]          rd_en;
  logic [8:0]                 rd_index;
  logic [1:0]                 rd_tag;
  logic [LANES-1:0]           rd_lanes;
  logic [LANES-1:0][15:0]     hyp_freq;
  logic [LANES-1:0][15:0]     hyp_rate;
  logic                       grid_start;
  logic                       grid_live;
  logic [1:0]                 grid_tag;
  logic [1:0]                 grid_channel;
  logic [6:0]                 grid_bins;
  logic [1:0]                 grid_rates_m1;
  logic [31:0]                grid_first;
  logic [15:0]                grid_window;
  logic [15:0]                grid_frame_len;
  logic [15:0]                grid_slot_len;
  logic [31:0]                grid_frame_origin;
  logic [3:0]                 grid_beam;
  logic                       grid_detect;
  logic [13:0]                grid_threshold;
  logic                       grid_done;
  logic                       tracker_restart;

  acq_lane_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n_s),
    .half_full         (half_full),
    .half_first        (half_first),
    .half_window       (half_window),
    .half_release      (half_release),
    .smp_restart_req   (smp_restart_req),
    .smp_restart_ack   (smp_restart_ack),
    .core_restart_req  (core_restart_req),
    .core_restart_ack  (core_restart_ack),
    .cfg               (cfg),
    .rd_en             (rd_en),
    .rd_addr           (rd_index),
    .rd_tag            (rd_tag),
    .rd_lanes          (rd_lanes),
    .hyp_freq          (hyp_freq),
    .hyp_rate          (hyp_rate),
    .grid_start        (grid_start),
    .grid_live         (grid_live),
    .grid_tag          (grid_tag),
    .grid_channel      (grid_channel),
    .grid_bins         (grid_bins),
    .grid_rates_m1     (grid_rates_m1),
    .grid_first        (grid_first),
    .grid_window       (grid_window),
    .grid_frame_len    (grid_frame_len),
    .grid_slot_len     (grid_slot_len),
    .grid_frame_origin (grid_frame_origin),
    .grid_beam         (grid_beam),
    .grid_detect       (grid_detect),
    .grid_threshold    (grid_threshold),
    .grid_done         (grid_done),
    .tracker_restart   (tracker_restart)
  );

  // BUFFER BANK

  logic               bc_valid;
  logic [8:0]         bc_index;
  logic [11:0]        bc_i;
  logic [11:0]        bc_q;
  logic [1:0]         bc_tag;
  logic [LANES-1:0]   bc_lanes;

  acq_buffer_bank u_bank (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_s),
    .smp_clk    (smp_clk),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_addr    (rd_index),
    .rd_tag     (rd_tag),
    .rd_lanes   (rd_lanes),
    .bc_valid   (bc_valid),
    .bc_index   (bc_index),
    .bc_i       (bc_i),
    .bc_q       (bc_q),
    .bc_tag     (bc_tag),
    .bc_lanes   (bc_lanes)
  );

  // HYPOTHESIS LANES

  logic [LANES-1:0]         lane_enable;
  logic [LANES-1:0]         cand_valid;
  logic [LANES-1:0][8:0]    cand_timing;
  logic [LANES-1:0][13:0]   cand_metric;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]         cand_last;    // lane 0 marks the pass end for all
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic lane_clk;

    acq_clock_gate u_lane_gate (
      .clk       (core_clk),
      .enable    (lane_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    acq_lane u_lane (
      .clk         (lane_clk),
      .rst_n       (core_rst_n_s),
      .scan_en     (scan_en),
      .bc_valid    (bc_valid),
      .bc_index    (bc_index),
      .bc_i        (bc_i),
      .bc_q        (bc_q),
      .hyp_freq    (hyp_freq[k]),
      .hyp_rate    (hyp_rate[k]),
      .cand_valid  (cand_valid[k]),
      .cand_timing (cand_timing[k]),
      .cand_metric (cand_metric[k]),
      .cand_last   (cand_last[k])
    );
  end

  // METRIC UNIT

  logic               rd_pending;
  logic               metric_ack_toggle;
  logic [31:0]        metric_rd_data;
  logic               tracker_ack_toggle;
  logic [63:0]        tracker_rd_data;
  logic               peak_valid;
  grid_record_t       peak;

  // Each unit flips its own toggle for the requests it serves, so the
  // exclusive OR flips once per request whichever unit answered it.
  assign rd_ack_toggle = metric_ack_toggle ^ tracker_ack_toggle;
  assign rd_pending = rd_req_toggle ^ rd_ack_toggle;
  assign rd_data = rd_addr[11] ? {32'b0, metric_rd_data} : tracker_rd_data;

  acq_metric_unit u_metric (
    .clk            (core_clk),
    .rst_n          (core_rst_n_s),
    .scan_en        (scan_en),
    .bc_valid       (bc_valid),
    .bc_tag         (bc_tag),
    .bc_lanes       (bc_lanes),
    .lane_enable    (lane_enable),
    .cand_valid     (cand_valid),
    .cand_timing    (cand_timing),
    .cand_metric    (cand_metric),
    .pass_last      (cand_last[0]),
    .grid_start     (grid_start),
    .grid_live      (grid_live),
    .grid_tag       (grid_tag),
    .grid_channel   (grid_channel),
    .grid_bins      (grid_bins),
    .grid_rates_m1  (grid_rates_m1),
    .grid_window    (grid_window),
    .grid_done      (grid_done),
    .peak_valid     (peak_valid),
    .peak           (peak),
    .done_count     (done_count),
    .done_window    (done_window),
    .records_valid  (records_valid),
    .last_peak      (last_peak),
    .rd_pending     (rd_pending),
    .rd_addr        (rd_addr),
    .rd_ack_toggle  (metric_ack_toggle),
    .rd_data        (metric_rd_data)
  );

  // TRACKER

  acq_tracker u_tracker (
    .clk               (core_clk),
    .rst_n             (core_rst_n_s),
    .scan_en           (scan_en),
    .restart           (tracker_restart),
    .peak_valid        (peak_valid),
    .peak              (peak),
    .grid_channel      (grid_channel),
    .grid_first        (grid_first),
    .grid_frame_len    (grid_frame_len),
    .grid_slot_len     (grid_slot_len),
    .grid_frame_origin (grid_frame_origin),
    .grid_beam         (grid_beam),
    .grid_detect       (grid_detect),
    .grid_threshold    (grid_threshold),
    .pred_valid        (pred_valid),
    .pred_data         (pred_data),
    .pred_ready        (pred_ready),
    .drop_count        (drop_count),
    .clearing          (tracker_clearing),
    .rd_pending        (rd_pending),
    .rd_addr           (rd_addr),
    .rd_ack_toggle     (tracker_ack_toggle),
    .rd_data           (tracker_rd_data)
  );

endmodule
