// A flop behind the lane's bank gate beside a flop with an enable, on any clock waveform.
module lane_equivalence_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable_next,
  input  logic data
);

  // ENABLE REGISTER
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  // GATED AND ENABLED FLOPS
  logic gated_clk;
  logic gated_state;
  logic enabled_state;

  acq_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_state <= 1'b0;
    end else begin
      gated_state <= data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_state <= 1'b0;
    end else if (enable || scan_en) begin
      enabled_state <= data;
    end
  end

  // RESET AT THE START
  logic clocked = 1'b0;                                 // a rising edge was seen

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    same_state: assert (gated_state == enabled_state);
  end

endmodule
