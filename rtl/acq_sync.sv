// Two-flop synchronizer for single-bit signals from another clock domain.
module acq_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RESETTABLE = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;

  if (RESETTABLE) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= RESET_VALUE;
        sync_out <= RESET_VALUE;
      end else begin
        meta <= async_in;
        sync_out <= meta;
      end
    end
  end else begin : g_held
    // State of the sending domain, which a reset of this one must not clear.
    always_ff @(posedge clk) begin
      meta <= async_in;
      sync_out <= meta;
    end
  end

endmodule
