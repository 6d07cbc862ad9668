module wtop
  import acq_pkg::*;
(
  input  logic smp_clk, smp_rst_n, test_mode,
  input  logic smp_tvalid, input logic [31:0] smp_tdata, input logic [1:0] smp_tid,
  input  logic [CHANNELS-1:0] capture_enable,
  output logic [HALVES-1:0] wr_en, output logic [HALVES-1:0][8:0] wr_addr, output logic [31:0] wr_data,
  output logic [HALVES-1:0] half_full, output logic [HALVES-1:0][31:0] half_first,
  output logic [HALVES-1:0][15:0] half_window, input logic [HALVES-1:0] half_release,
  output logic smp_restart_req, input logic smp_restart_ack, input logic core_restart_req,
  output logic core_restart_ack, output logic [CHANNELS-1:0][15:0] overrun_gray
);
  logic rst_n_s;
`ifndef ASYNC
`define ASYNC 1'b1
`endif
`ifdef WITH_WSYNC
  wsync u_w (.clk(smp_clk), .rst_pin_n(smp_rst_n), .test_mode(test_mode), .rst_n(rst_n_s));
`elsif WITH_SYNC
  acq_reset_sync #(.ASYNC_ASSERT(`ASYNC)) u_smp_reset (.clk(smp_clk), .rst_pin_n(smp_rst_n), .test_mode(test_mode), .rst_n(rst_n_s));
`else
  assign rst_n_s = smp_rst_n;
`endif
  acq_capture_writer u_writer (.smp_clk, .smp_rst_n(rst_n_s), .smp_tvalid, .smp_tdata, .smp_tid, .capture_enable,
    .wr_en, .wr_addr, .wr_data, .half_full, .half_first, .half_window, .half_release, .smp_restart_req,
    .smp_restart_ack, .core_restart_req, .core_restart_ack, .overrun_gray);
endmodule
module wsync (input logic clk, rst_pin_n, test_mode, output logic rst_n);
  logic meta, sync;
  always_ff @(posedge clk or negedge rst_pin_n)
    if (!rst_pin_n) begin meta <= 1'b0; sync <= 1'b0; end
    else begin meta <= 1'b1; sync <= meta; end
`ifdef NO_MUX
  assign rst_n = sync;
`else
  assign rst_n = test_mode ? rst_pin_n : sync;
`endif
endmodule
