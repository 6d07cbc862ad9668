// Hypothesis lane: derotation, symbol sums, burst correlation and metric coding.
module acq_lane
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,                          // opens the bank gates

  input  logic        bc_valid,
  input  logic [8:0]  bc_index,
  input  logic [11:0] bc_i,
  input  logic [11:0] bc_q,

  input  logic [15:0] hyp_freq,
  input  logic [15:0] hyp_rate,

  output logic        cand_valid,
  output logic [8:0]  cand_timing,
  output logic [13:0] cand_metric,
  output logic        cand_last
);

  localparam int SPAN_END = SPAN - 1;                   // first sample that ends a candidate
  localparam int SPAN_TAPS = SPAN / 4;                  // symbols in preamble and unique word
  localparam int PREAMBLE_TAPS = 8;
  localparam int DELAY_DEPTH = SPAN - 4;                // oldest tap, in samples
  localparam logic [11:0] UNIQUE_WORD = 12'b1111_1001_1010;   // first symbol in bit 11, 1 is plus

  // The unique word has 8 plus and 4 minus symbols, so 16 terms are added and
  // 4 subtracted. Each added term carries a bias of 2048 from the offset code
  // and each subtracted one a bias of 2047 from the inversion.
  localparam logic [16:0] CORRELATION_BIAS = 17'(-(16 * 2048 + 4 * 2047));

  // CANDIDATE TAG
  logic       tag_valid [4:10];
  logic [8:0] tag_timing [4:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 4; stage <= 10; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_timing[stage] <= '0;
      end
    end else begin
      tag_valid[4] <= bc_valid && (bc_index >= 9'(SPAN_END));
      tag_timing[4] <= bc_index - 9'(SPAN_END);
      for (int stage = 5; stage <= 10; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
        tag_timing[stage] <= tag_timing[stage - 1];
      end
    end
  end

  // STAGE 4: LANE INPUT AND NCO
  logic signed [11:0] sample_i_s4;
  logic signed [11:0] sample_q_s4;
  logic [5:0]         table_address_s4;
  logic [15:0]        rate;                             // Q word of the running pass
  logic [23:0]        phase_next;                       // p of the next sample
  logic [23:0]        frequency_next;                   // f of the next sample
  logic [23:0]        frequency_start;
  logic [23:0]        rate_extended;
  logic               pass_start;

  assign pass_start = bc_valid && (bc_index == '0);
  assign frequency_start = {hyp_freq, 8'd0};
  assign rate_extended = {{8{rate[15]}}, rate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i_s4 <= '0;
      sample_q_s4 <= '0;
    end else begin
      sample_i_s4 <= bc_i;
      sample_q_s4 <= bc_q;
    end
  end

  // Sample 0 uses address 0, so the accumulators are loaded one sample ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address_s4 <= '0;
      rate <= '0;
      phase_next <= '0;
      frequency_next <= '0;
    end else if (pass_start) begin
      table_address_s4 <= '0;
      rate <= hyp_rate;
      phase_next <= frequency_start;
      frequency_next <= frequency_start + {{8{hyp_rate[15]}}, hyp_rate};
    end else if (bc_valid) begin
      table_address_s4 <= phase_next[23:18];
      phase_next <= phase_next + frequency_next;
      frequency_next <= frequency_next + rate_extended;
    end
  end

  // STAGE 5: SINE AND COSINE LOOKUP
  logic signed [11:0] sample_i_s5;
  logic signed [11:0] sample_q_s5;
  logic signed [9:0]  cosine_s5;
  logic signed [9:0]  sine_s5;
  logic [19:0]        table_entry;                      // cosine, sine

  always_comb begin
    case (table_address_s4)
      6'd0:  table_entry = {10'sd511, 10'sd0};
      6'd1:  table_entry = {10'sd509, 10'sd50};
      6'd2:  table_entry = {10'sd501, 10'sd100};
      6'd3:  table_entry = {10'sd489, 10'sd148};
      6'd4:  table_entry = {10'sd472, 10'sd196};
      6'd5:  table_entry = {10'sd451, 10'sd241};
      6'd6:  table_entry = {10'sd425, 10'sd284};
      6'd7:  table_entry = {10'sd395, 10'sd324};
      6'd8:  table_entry = {10'sd361, 10'sd361};
      6'd9:  table_entry = {10'sd324, 10'sd395};
      6'd10: table_entry = {10'sd284, 10'sd425};
      6'd11: table_entry = {10'sd241, 10'sd451};
      6'd12: table_entry = {10'sd196, 10'sd472};
      6'd13: table_entry = {10'sd148, 10'sd489};
      6'd14: table_entry = {10'sd100, 10'sd501};
      6'd15: table_entry = {10'sd50, 10'sd509};
      6'd16: table_entry = {10'sd0, 10'sd511};
      6'd17: table_entry = {-10'sd50, 10'sd509};
      6'd18: table_entry = {-10'sd100, 10'sd501};
      6'd19: table_entry = {-10'sd148, 10'sd489};
      6'd20: table_entry = {-10'sd196, 10'sd472};
      6'd21: table_entry = {-10'sd241, 10'sd451};
      6'd22: table_entry = {-10'sd284, 10'sd425};
      6'd23: table_entry = {-10'sd324, 10'sd395};
      6'd24: table_entry = {-10'sd361, 10'sd361};
      6'd25: table_entry = {-10'sd395, 10'sd324};
      6'd26: table_entry = {-10'sd425, 10'sd284};
      6'd27: table_entry = {-10'sd451, 10'sd241};
      6'd28: table_entry = {-10'sd472, 10'sd196};
      6'd29: table_entry = {-10'sd489, 10'sd148};
      6'd30: table_entry = {-10'sd501, 10'sd100};
      6'd31: table_entry = {-10'sd509, 10'sd50};
      6'd32: table_entry = {-10'sd511, 10'sd0};
      6'd33: table_entry = {-10'sd509, -10'sd50};
      6'd34: table_entry = {-10'sd501, -10'sd100};
      6'd35: table_entry = {-10'sd489, -10'sd148};
      6'd36: table_entry = {-10'sd472, -10'sd196};
      6'd37: table_entry = {-10'sd451, -10'sd241};
      6'd38: table_entry = {-10'sd425, -10'sd284};
      6'd39: table_entry = {-10'sd395, -10'sd324};
      6'd40: table_entry = {-10'sd361, -10'sd361};
      6'd41: table_entry = {-10'sd324, -10'sd395};
      6'd42: table_entry = {-10'sd284, -10'sd425};
      6'd43: table_entry = {-10'sd241, -10'sd451};
      6'd44: table_entry = {-10'sd196, -10'sd472};
      6'd45: table_entry = {-10'sd148, -10'sd489};
      6'd46: table_entry = {-10'sd100, -10'sd501};
      6'd47: table_entry = {-10'sd50, -10'sd509};
      6'd48: table_entry = {10'sd0, -10'sd511};
      6'd49: table_entry = {10'sd50, -10'sd509};
      6'd50: table_entry = {10'sd100, -10'sd501};
      6'd51: table_entry = {10'sd148, -10'sd489};
      6'd52: table_entry = {10'sd196, -10'sd472};
      6'd53: table_entry = {10'sd241, -10'sd451};
      6'd54: table_entry = {10'sd284, -10'sd425};
      6'd55: table_entry = {10'sd324, -10'sd395};
      6'd56: table_entry = {10'sd361, -10'sd361};
      6'd57: table_entry = {10'sd395, -10'sd324};
      6'd58: table_entry = {10'sd425, -10'sd284};
      6'd59: table_entry = {10'sd451, -10'sd241};
      6'd60: table_entry = {10'sd472, -10'sd196};
      6'd61: table_entry = {10'sd489, -10'sd148};
      6'd62: table_entry = {10'sd501, -10'sd100};
      default: table_entry = {10'sd509, -10'sd50};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i_s5 <= '0;
      sample_q_s5 <= '0;
      cosine_s5 <= '0;
      sine_s5 <= '0;
    end else begin
      sample_i_s5 <= sample_i_s4;
      sample_q_s5 <= sample_q_s4;
      cosine_s5 <= table_entry[19:10];
      sine_s5 <= table_entry[9:0];
    end
  end

  // STAGE 6: DEROTATION
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;
  logic signed [13:0] rotated_i_s6;
  logic signed [13:0] rotated_q_s6;

  assign product_i = sample_i_s5 * cosine_s5 + sample_q_s5 * sine_s5;
  assign product_q = sample_q_s5 * cosine_s5 - sample_i_s5 * sine_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i_s6 <= '0;
      rotated_q_s6 <= '0;
    end else begin
      rotated_i_s6 <= product_i[22:9];
      rotated_q_s6 <= product_q[22:9];
    end
  end

  // STAGE 7: SYMBOL SUM
  // The four-sample sum is built from pair sums, y[n] + y[n-1] and the same
  // pair two samples earlier, which saves one adder per component.
  logic signed [13:0] previous_i;                       // y[n-1]
  logic signed [13:0] previous_q;
  logic signed [14:0] pair_i;
  logic signed [14:0] pair_q;
  logic signed [14:0] earlier_pair_i [1:2];             // pair sums of n-1 and n-2
  logic signed [14:0] earlier_pair_q [1:2];
  logic signed [14:0] symbol_sum_i;
  logic signed [14:0] symbol_sum_q;

  assign pair_i = rotated_i_s6 + previous_i;
  assign pair_q = rotated_q_s6 + previous_q;
  assign symbol_sum_i = pair_i + earlier_pair_i[2];
  assign symbol_sum_q = pair_q + earlier_pair_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      earlier_pair_i[1] <= '0;
      earlier_pair_q[1] <= '0;
      earlier_pair_i[2] <= '0;
      earlier_pair_q[2] <= '0;
    end else begin
      previous_i <= rotated_i_s6;
      previous_q <= rotated_q_s6;
      earlier_pair_i[1] <= pair_i;
      earlier_pair_q[1] <= pair_q;
      earlier_pair_i[2] <= earlier_pair_i[1];
      earlier_pair_q[2] <= earlier_pair_q[1];
    end
  end

  // CORRELATION DELAY LINE
  // Stage 8 reads the samples of ages 0, 4, ..., 76 only, which all have the
  // phase (sample count modulo 4) of the newest sample. The line is therefore
  // held as the newest register and four phase banks. Bank b holds the
  // phase-b samples of ages 4 to 76, entry j the sample of age 4 (j + 1) in
  // the cycle in which the newest register holds a phase-b sample, and shifts
  // by one entry on the edge after a phase-b sample reached the newest
  // register. The other three banks stand still behind their clock gates.
  // The banks replace release 1.2's single line, which shifted all 77 entries
  // on every clock, at the same flip-flop count (power breakdown by register
  // of run Q8: the line drew 34.84 mW of the block's 69.89 mW).
  //
  // The phase counts the lane clock edges from the lane reset, below the lane
  // gate, so the banks follow the old line also while that gate is closed.
  // The bank enables and the tap selects are registered: each loads the
  // decode of the phase's next value, so that it is high in the cycle in
  // which the newest register holds a sample of its phase. The selects are
  // copied per group of bits, so that each drives a short tree.
  localparam int PHASES = 4;
  localparam int BANK_DEPTH = DELAY_DEPTH / PHASES;     // 19 entries per bank
  localparam int WORD = 24;                             // {T_i, T_q}
  localparam int SELECT_COPIES = 8;
  localparam int COPY_WIDTH = WORD / SELECT_COPIES;

  logic [WORD-1:0]          newest;                     // age 0, the stage 7 register
  logic [WORD-1:0]          bank [PHASES][BANK_DEPTH];
  logic [1:0]               bank_phase;                 // of the newest sample
  logic [1:0]               bank_phase_next;
  logic [PHASES-1:0]        bank_phase_next_decode;
  logic [PHASES-1:0]        bank_enable;
  logic [PHASES-1:0]        tap_select [SELECT_COPIES];

  assign bank_phase_next = bank_phase + 2'd1;
  assign bank_phase_next_decode = PHASES'(1) << bank_phase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      bank_phase <= '0;
      bank_enable <= PHASES'(1);
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        tap_select[copy] <= PHASES'(1);
      end
    end else begin
      newest <= {symbol_sum_i[14:3], symbol_sum_q[14:3]};
      bank_phase <= bank_phase_next;
      bank_enable <= bank_phase_next_decode;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        tap_select[copy] <= bank_phase_next_decode;
      end
    end
  end

  // Each bank's gate opens on scan_en, so in shift mode every bank shifts on
  // every clock and each bit of a bank is a segment of its scan chain.
  for (genvar b = 0; b < PHASES; b++) begin : g_bank
    logic bank_clk;

    acq_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < BANK_DEPTH; entry++) begin
          bank[b][entry] <= '0;
        end
      end else begin
        bank[b][0] <= newest;
        for (int entry = 1; entry < BANK_DEPTH; entry++) begin
          bank[b][entry] <= bank[b][entry - 1];
        end
      end
    end
  end

  // TAP SELECT
  // Tap k is the sample of age 4k: the newest register for k = 0, else entry
  // k - 1 of the bank that the selects name.
  logic [11:0] tap_i [SPAN_TAPS];
  logic [11:0] tap_q [SPAN_TAPS];
  logic [WORD-1:0] selected [1:SPAN_TAPS-1];

  always_comb begin
    for (int k = 1; k < SPAN_TAPS; k++) begin
      selected[k] = '0;
      for (int position = 0; position < WORD; position++) begin
        for (int b = 0; b < PHASES; b++) begin
          selected[k][position] |= bank[b][k - 1][position] & tap_select[position / COPY_WIDTH][b];
        end
      end
    end
  end

  always_comb begin
    tap_i[0] = newest[23:12];
    tap_q[0] = newest[11:0];
    for (int k = 1; k < SPAN_TAPS; k++) begin
      tap_i[k] = selected[k][23:12];
      tap_q[k] = selected[k][11:0];
    end
  end

  // STAGE 8: PREAMBLE AND UNIQUE-WORD SUMS
  // Taps are added in offset binary (T + 2048, the sign bit inverted) so that
  // every operand is unsigned and the trees carry no sign extension. A minus
  // tap is the bitwise inverse of its offset code. The unique-word sum starts
  // from CORRELATION_BIAS, which removes both offsets, and wraps at 17 bits.
  logic [14:0] preamble_sum_i;
  logic [14:0] preamble_sum_q;
  logic [16:0] word_sum_i;
  logic [16:0] word_sum_q;
  logic [14:0] preamble_i_s8;
  logic [14:0] preamble_q_s8;
  logic [16:0] word_i_s8;
  logic [16:0] word_q_s8;

  function automatic logic [11:0] offset_code(input logic [11:0] value);
    return {~value[11], value[10:0]};
  endfunction

  always_comb begin
    preamble_sum_i = '0;
    preamble_sum_q = '0;
    for (int symbol = 0; symbol < PREAMBLE_TAPS; symbol++) begin
      preamble_sum_i += 15'(offset_code(tap_i[SPAN_TAPS - 1 - symbol]));
      preamble_sum_q += 15'(offset_code(tap_q[SPAN_TAPS - 1 - symbol]));
    end
  end

  always_comb begin
    word_sum_i = CORRELATION_BIAS;
    word_sum_q = CORRELATION_BIAS;
    for (int symbol = PREAMBLE_TAPS; symbol < SPAN_TAPS; symbol++) begin
      if (UNIQUE_WORD[SPAN_TAPS - 1 - symbol]) begin
        word_sum_i += 17'(offset_code(tap_i[SPAN_TAPS - 1 - symbol]));
        word_sum_q += 17'(offset_code(tap_q[SPAN_TAPS - 1 - symbol]));
      end else begin
        word_sum_i += 17'(12'(~offset_code(tap_i[SPAN_TAPS - 1 - symbol])));
        word_sum_q += 17'(12'(~offset_code(tap_q[SPAN_TAPS - 1 - symbol])));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_i_s8 <= '0;
      preamble_q_s8 <= '0;
      word_i_s8 <= '0;
      word_q_s8 <= '0;
    end else begin
      preamble_i_s8 <= preamble_sum_i;
      preamble_q_s8 <= preamble_sum_q;
      word_i_s8 <= word_sum_i;
      word_q_s8 <= word_sum_q;
    end
  end

  // STAGE 9: CORRELATION
  // Only the magnitude of C is kept, which leaves stage 10 unsigned squares.
  logic signed [16:0] correlation_i;
  logic signed [16:0] correlation_q;
  logic [15:0]        absolute_i_s9;                    // |C_i|, at most 40956
  logic [15:0]        absolute_q_s9;

  assign correlation_i = 17'(preamble_i_s8) + word_i_s8;
  assign correlation_q = 17'(preamble_q_s8) + word_q_s8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_i_s9 <= '0;
      absolute_q_s9 <= '0;
    end else begin
      absolute_i_s9 <= 16'(correlation_i[16] ? -correlation_i : correlation_i);
      absolute_q_s9 <= 16'(correlation_q[16] ? -correlation_q : correlation_q);
    end
  end

  // STAGE 10: SQUARED MAGNITUDE
  logic [31:0] magnitude_s10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_s10 <= '0;
    end else begin
      magnitude_s10 <= absolute_i_s9 * absolute_i_s9 + absolute_q_s9 * absolute_q_s9;
    end
  end

  // STAGE 11: FLOAT CODE AND OUTPUT
  logic [4:0] exponent;
  logic [8:0] mantissa;

  always_comb begin
    exponent = '0;
    for (int position = 9; position < 32; position++) begin
      if (magnitude_s10[position]) begin
        exponent = 5'(position - 8);
      end
    end
  end

  assign mantissa = 9'(magnitude_s10 >> exponent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_timing <= '0;
      cand_metric <= '0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= tag_valid[10];
      cand_timing <= tag_timing[10];
      cand_metric <= {exponent, mantissa};
      cand_last <= tag_valid[10] && (tag_timing[10] == 9'(CANDIDATES - 1));
    end
  end

endmodule
