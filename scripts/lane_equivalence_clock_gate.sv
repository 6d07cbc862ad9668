// Latch-based integrated clock gate of the kit, as the proof models it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  // The latch is open while the clock is low, so the enable and the scan
  // enable are sampled before the rising edge and held while the clock is high.
  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
