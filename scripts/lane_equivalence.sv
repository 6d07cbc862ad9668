// Release 1.2's lane and the present lane side by side, with the invariant that relates their states.
module lane_equivalence
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_valid,
  input  logic [8:0]  bc_index,
  input  logic [11:0] bc_i,
  input  logic [11:0] bc_q,

  input  logic [15:0] hyp_freq,
  input  logic [15:0] hyp_rate
);

  localparam int PHASES = 4;
  localparam int BANK_DEPTH = 19;
  localparam int SELECT_COPIES = 8;

  // LANES
  logic        reference_valid;
  logic [8:0]  reference_timing;
  logic [13:0] reference_metric;
  logic        reference_last;
  logic        revised_valid;
  logic [8:0]  revised_timing;
  logic [13:0] revised_metric;
  logic        revised_last;

  acq_lane_release_1_2 u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_index    (bc_index),
    .bc_i        (bc_i),
    .bc_q        (bc_q),
    .hyp_freq    (hyp_freq),
    .hyp_rate    (hyp_rate),
    .cand_valid  (reference_valid),
    .cand_timing (reference_timing),
    .cand_metric (reference_metric),
    .cand_last   (reference_last)
  );

  acq_lane u_revised (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bc_valid    (bc_valid),
    .bc_index    (bc_index),
    .bc_i        (bc_i),
    .bc_q        (bc_q),
    .hyp_freq    (hyp_freq),
    .hyp_rate    (hyp_rate),
    .cand_valid  (revised_valid),
    .cand_timing (revised_timing),
    .cand_metric (revised_metric),
    .cand_last   (revised_last)
  );

  // PORTS
  always_comb begin
    port_valid: assert (revised_valid == reference_valid);
    port_timing: assert (revised_timing == reference_timing);
    port_metric: assert (revised_metric == reference_metric);
    port_last: assert (revised_last == reference_last);
  end

  // PHASE DECODE
  logic [1:0]        phase;
  logic [PHASES-1:0] phase_decode;

  assign phase = u_revised.bank_phase;
  assign phase_decode = PHASES'(1) << phase;

  always_comb begin
    enable_decode: assert (u_revised.bank_enable == phase_decode);
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    always_comb begin
      select_decode: assert (u_revised.tap_select[copy] == phase_decode);
    end
  end

  // LINE MAPPING
  // Old entry 0 is the newest register, old entry 4j is entry j - 1 of bank
  // c, and old entry 4j + r is entry j of bank (c - r) mod 4, with c the phase.
  always_comb begin
    newest_entry: assert (u_revised.newest == {u_reference.symbol_i[0], u_reference.symbol_q[0]});
  end

  for (genvar c = 0; c < PHASES; c++) begin : g_phase
    for (genvar j = 1; j <= BANK_DEPTH; j++) begin : g_same_phase
      always_comb begin
        same_phase_entry: assert (phase != c ||
                                  u_revised.bank[c][j - 1] ==
                                  {u_reference.symbol_i[4 * j], u_reference.symbol_q[4 * j]});
      end
    end

    for (genvar r = 1; r < PHASES; r++) begin : g_earlier_phase
      for (genvar j = 0; j < BANK_DEPTH; j++) begin : g_entry
        always_comb begin
          earlier_phase_entry: assert (phase != c ||
                                       u_revised.bank[(c - r + PHASES) % PHASES][j] ==
                                       {u_reference.symbol_i[4 * j + r], u_reference.symbol_q[4 * j + r]});
        end
      end
    end
  end

  // TAPS AND EQUAL REGISTERS
  // Tap k of the revised lane and entry 4k of the reference line, which the
  // mapping makes equal through the selects. The model script cuts the taps
  // and every revised register whose name the reference lane also has: each
  // is asserted equal to its reference signal, which then drives its readers.
  logic [23:0] tap_revised [1:BANK_DEPTH];
  logic [23:0] tap_reference [1:BANK_DEPTH];

  for (genvar k = 1; k <= BANK_DEPTH; k++) begin : g_tap
    assign tap_revised[k] = {u_revised.tap_i[k], u_revised.tap_q[k]};
    assign tap_reference[k] = {u_reference.symbol_i[4 * k], u_reference.symbol_q[4 * k]};
  end

endmodule
