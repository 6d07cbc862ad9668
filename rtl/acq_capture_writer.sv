// Capture writer: stores the sample stream into the ping-pong buffer halves.
module acq_capture_writer
  import acq_pkg::*;
(
  input  logic                         smp_clk,
  input  logic                         smp_rst_n,

  input  logic                         smp_tvalid,
  input  logic [31:0]                  smp_tdata,
  input  logic [1:0]                   smp_tid,

  input  logic [CHANNELS-1:0]          capture_enable,   // axi domain

  output logic [HALVES-1:0]            wr_en,
  output logic [HALVES-1:0][8:0]       wr_addr,
  output logic [31:0]                  wr_data,

  output logic [HALVES-1:0]            half_full,
  output logic [HALVES-1:0][31:0]      half_first,
  output logic [HALVES-1:0][15:0]      half_window,
  input  logic [HALVES-1:0]            half_release,     // core domain

  output logic                         smp_restart_req,
  input  logic                         smp_restart_ack,  // core domain
  input  logic                         core_restart_req, // core domain
  output logic                         core_restart_ack,

  output logic [CHANNELS-1:0][15:0]    overrun_gray
);

  localparam logic [8:0] PRIME_START = 9'(WINDOW - OVERLAP);
  localparam logic [8:0] LAST_ADDRESS = 9'(WINDOW - 1);
  localparam logic [8:0] RESUME_ADDRESS = 9'(OVERLAP);

  // SYNCHRONIZERS

  logic [CHANNELS-1:0] enable_sync;
  logic [HALVES-1:0]   release_sync;
  logic                smp_ack_sync;
  logic                core_req_sync;

  acq_sync #(.WIDTH(CHANNELS)) u_enable_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (capture_enable),
    .sync_out (enable_sync)
  );

  acq_sync #(.WIDTH(HALVES)) u_release_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (half_release),
    .sync_out (release_sync)
  );

  acq_sync u_smp_ack_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (smp_restart_ack),
    .sync_out (smp_ack_sync)
  );

  acq_sync u_core_req_sync (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (core_restart_req),
    .sync_out (core_req_sync)
  );

  // RESTART HANDSHAKES

  logic running;          // smp restart finished, words are taken
  logic take_back_done;
  logic take_back;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_restart_req <= 1'b1;
      running <= 1'b0;
    end else begin
      if (smp_ack_sync) begin
        smp_restart_req <= 1'b0;
      end
      if (!smp_restart_req && !smp_ack_sync) begin
        running <= 1'b1;
      end
    end
  end

  // The acknowledge rises one cycle after the full flags fall, so that the
  // core cannot see it ahead of the dropped flags through its synchronizers.
  assign take_back = core_req_sync && !take_back_done;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      take_back_done <= 1'b0;
      core_restart_ack <= 1'b0;
    end else begin
      take_back_done <= core_req_sync;
      core_restart_ack <= core_req_sync && take_back_done;
    end
  end

  // STREAM INPUT REGISTER

  logic        in_valid;
  logic [31:0] in_data;
  logic [1:0]  in_channel;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_channel <= '0;
    end else begin
      in_valid <= smp_tvalid;
      in_data <= smp_tdata;
      in_channel <= smp_tid;
    end
  end

  // CHANNEL STATE

  logic [CHANNELS-1:0]       active;          // a window is being filled
  logic [CHANNELS-1:0]       current_half;
  logic [CHANNELS-1:0]       primed;          // other half receives the overlap
  logic [CHANNELS-1:0][8:0]  address;         // next address in the current half
  logic [CHANNELS-1:0][31:0] sample_count;
  logic [CHANNELS-1:0][15:0] window_count;

  // Half ownership
  logic [HALVES-1:0] handing_over;
  logic [HALVES-1:0] half_free;
  logic [1:0][8:0]   half_address;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      handing_over[i] = wr_en[i] && half_address[i % 2] == LAST_ADDRESS;
    end
  end

  assign half_free = ~(half_full | handing_over | release_sync);

  // Decision for the word in the input register
  logic        word_taken;
  logic        word_stored;
  logic [1:0]  channel_free;
  logic        this_half;
  logic        other_half;
  logic        other_free;
  logic        starting;
  logic        start_half;
  logic        continuing;
  logic        prime_start;
  logic        priming;
  logic        window_end;
  logic        overrun;
  logic [8:0]  this_address;
  logic [8:0]  prime_address;
  logic [15:0] next_window;
  logic [15:0] overrun_binary;
  logic [15:0] overrun_sum;
  logic [15:0] overrun_next;

  always_comb begin
    word_taken = in_valid && running;
    word_stored = word_taken && enable_sync[in_channel];
    channel_free = half_free[2 * in_channel +: 2];

    starting = word_stored && !active[in_channel] && channel_free != 2'b00;
    start_half = !channel_free[0];
    continuing = word_stored && active[in_channel];

    this_half = active[in_channel] ? current_half[in_channel] : start_half;
    other_half = !this_half;
    other_free = channel_free[other_half];
    this_address = active[in_channel] ? address[in_channel] : 9'd0;
    prime_address = this_address - PRIME_START;

    prime_start = continuing && this_address == PRIME_START && other_free;
    priming = continuing && (primed[in_channel] || prime_start);
    window_end = continuing && this_address == LAST_ADDRESS;
    overrun = window_end && !primed[in_channel] && !other_free;
    next_window = window_count[in_channel] + 16'd1;
  end

  // Gray increment of the overrun count
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      overrun_binary[b] = ^(overrun_gray[in_channel] >> b);
    end
    overrun_sum = overrun_binary + 16'd1;
    overrun_next = overrun_sum ^ (overrun_sum >> 1);
  end

  // State update
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      active <= '0;
      current_half <= '0;
      primed <= '0;
      address <= '0;
      sample_count <= '0;
      window_count <= '0;
      overrun_gray <= '0;
    end else begin
      if (word_taken) begin
        sample_count[in_channel] <= sample_count[in_channel] + 32'd1;
      end

      if (starting) begin
        active[in_channel] <= 1'b1;
        current_half[in_channel] <= start_half;
        address[in_channel] <= 9'd1;
        primed[in_channel] <= 1'b0;
      end

      if (continuing) begin
        address[in_channel] <= address[in_channel] + 9'd1;
        if (prime_start) begin
          primed[in_channel] <= 1'b1;
        end
      end

      if (window_end) begin
        window_count[in_channel] <= next_window;
        primed[in_channel] <= 1'b0;
        if (primed[in_channel]) begin
          current_half[in_channel] <= other_half;
          address[in_channel] <= RESUME_ADDRESS;
        end else begin
          active[in_channel] <= 1'b0;
        end
      end

      if (overrun) begin
        overrun_gray[in_channel] <= overrun_next;
      end

      // A disabled channel drops its partial window at once.
      for (int c = 0; c < CHANNELS; c++) begin
        if (!enable_sync[c]) begin
          active[c] <= 1'b0;
          primed[c] <= 1'b0;
        end
      end
    end
  end

  // WINDOW HEADERS

  logic [HALVES-1:0] first_load;
  logic [HALVES-1:0] window_load;

  always_comb begin
    first_load = '0;
    window_load = '0;
    if (starting) begin
      first_load[2 * in_channel + start_half] = 1'b1;
      window_load[2 * in_channel + start_half] = 1'b1;
    end
    if (prime_start) begin
      first_load[2 * in_channel + other_half] = 1'b1;
    end
    if (window_end && primed[in_channel]) begin
      window_load[2 * in_channel + other_half] = 1'b1;
    end
  end

  // The headers have no reset. The core may still take a half in the cycles
  // before it sees an smp reset, and must then read the header that the half
  // was handed over with.
  always_ff @(posedge smp_clk) begin
    for (int i = 0; i < HALVES; i++) begin
      if (first_load[i]) begin
        half_first[i] <= sample_count[in_channel];
      end
      if (window_load[i]) begin
        half_window[i] <= starting ? window_count[in_channel] : next_window;
      end
    end
  end

  // FULL FLAGS

  // A flag rises on the edge that writes address 511 into the memory, and a
  // core restart request takes back only the flags raised before it.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      half_full <= '0;
    end else begin
      half_full <= (half_full & ~release_sync & ~{HALVES{take_back}}) | handing_over;
    end
  end

  // BUFFER WRITE PORTS

  logic [HALVES-1:0] write_next;

  always_comb begin
    write_next = '0;
    if (starting || continuing) begin
      write_next[2 * in_channel + this_half] = 1'b1;
    end
    if (priming) begin
      write_next[2 * in_channel + other_half] = 1'b1;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_en <= '0;
      half_address <= '0;
      wr_data <= '0;
    end else begin
      wr_en <= write_next;
      half_address[this_half] <= this_address;
      half_address[other_half] <= prime_address;
      wr_data <= in_data;
    end
  end

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      wr_addr[i] = half_address[i % 2];
    end
  end

  // ASSERTIONS

  logic [CHANNELS-1:0] channel_writes;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_writes[c] = wr_en[2 * c] || wr_en[2 * c + 1];
    end
  end

  a_one_channel_writes: assert property (
    @(posedge smp_clk) disable iff (smp_rst_n !== 1'b1)
    (channel_writes & (channel_writes - 1'b1)) == '0
  );

  a_header_held: assert property (
    @(posedge smp_clk) disable iff (smp_rst_n !== 1'b1)
    ((first_load | window_load) & (half_full | handing_over)) == '0
  );

  a_full_half_not_written: assert property (
    @(posedge smp_clk) disable iff (smp_rst_n !== 1'b1)
    (write_next & half_full) == '0
  );

endmodule
