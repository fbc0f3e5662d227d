// Frequency-offset mixer with symbol counter, correction schedule and twiddle fill.
module bsm_mixer (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // FRONT END
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [31:0] fe_data,

  // RING
  output logic        mix_valid,
  output logic [31:0] mix_data,
  output logic        mix_first,
  output logic        mix_last,

  // CONTROL
  input  logic [31:0] nco_offset,
  input  logic        acq_restart,
  input  logic        corr_valid,
  input  logic [31:0] corr_freq,
  input  logic [1:0]  corr_slip,
  input  logic        fft_started,

  // TWIDDLE RAM
  output logic        twiddle_ready,
  output logic        fill_en,
  output logic [7:0]  fill_addr,
  output logic [31:0] fill_data
);

  localparam logic [11:0] SYMBOL_LENGTH = 12'd2160;
  localparam logic signed [17:0] FILL_RADIUS = 18'sd39797;   // 2^16 / CORDIC gain, in sample units

  logic        restart;
  logic        rotator_ready;
  logic        accept;
  logic        stall;
  logic        apply;
  logic [11:0] next_remaining;

  // Until the table is full the mixer sits in its restart state, so the
  // frequency word follows nco_offset and no sample is taken.
  assign restart = acq_restart || !twiddle_ready;

  // INPUT HANDSHAKE
  assign fe_ready = twiddle_ready && rotator_ready && !stall;
  assign accept = fe_valid && fe_ready;

  // SYMBOL COUNTER
  logic        at_first;       // next sample is index 0
  logic [11:0] remaining;      // samples after the next one in this symbol
  logic [1:0]  symbols_seen;   // saturates at 2
  logic        index_zero;
  logic        symbol_end;

  assign index_zero = restart || at_first;
  assign symbol_end = !index_zero && (remaining == 12'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      at_first <= 1'b1;
      remaining <= 12'd0;
      symbols_seen <= 2'd0;
    end else if (accept && index_zero) begin
      at_first <= 1'b0;
      remaining <= next_remaining;
      if (restart) begin
        symbols_seen <= 2'd0;
      end
    end else if (accept && symbol_end) begin
      at_first <= 1'b1;
      if (symbols_seen != 2'd2) begin
        symbols_seen <= symbols_seen + 2'd1;
      end
    end else if (accept) begin
      remaining <= remaining - 12'd1;
    end else if (restart) begin
      at_first <= 1'b1;
      symbols_seen <= 2'd0;
    end
  end

  // CORRECTION QUEUE
  logic        head_valid;
  logic [31:0] head_freq;
  logic [1:0]  head_slip;
  logic        tail_valid;
  logic [31:0] tail_freq;
  logic [1:0]  tail_slip;

  assign apply = accept && at_first && !restart && (symbols_seen == 2'd2) && head_valid;

  always_comb begin
    next_remaining = SYMBOL_LENGTH - 12'd2;
    if (apply && (head_slip == 2'b01)) begin
      next_remaining = SYMBOL_LENGTH - 12'd1;
    end else if (apply && (head_slip == 2'b11)) begin
      next_remaining = SYMBOL_LENGTH - 12'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply && corr_valid && tail_valid) begin
      head_freq <= tail_freq;
      head_slip <= tail_slip;
      tail_freq <= corr_freq;
      tail_slip <= corr_slip;
    end else if (apply && corr_valid) begin
      head_freq <= corr_freq;
      head_slip <= corr_slip;
    end else if (apply) begin
      head_freq <= tail_freq;
      head_slip <= tail_slip;
    end else if (corr_valid && !head_valid) begin
      head_freq <= corr_freq;
      head_slip <= corr_slip;
    end else if (corr_valid && !tail_valid) begin
      tail_freq <= corr_freq;
      tail_slip <= corr_slip;
    end
  end

  // With one correction per window no more than two are ever queued. A third
  // is dropped.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (restart) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (apply) begin
      head_valid <= tail_valid || corr_valid;
      tail_valid <= tail_valid && corr_valid;
    end else if (corr_valid) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  // OUTSTANDING FFTS
  // A finished window counts as outstanding from its last sample until the FFT
  // reports its start, so that a fast input cannot slip past the stall.
  logic [1:0] outstanding;
  logic       window_pending;
  logic [2:0] waiting;

  assign waiting = {1'b0, outstanding} + {2'b00, window_pending};
  assign stall = at_first && (waiting > 3'd1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= 2'd0;
      window_pending <= 1'b0;
    end else if (restart) begin
      outstanding <= 2'd0;
      window_pending <= 1'b0;
    end else begin
      if (fft_started && !corr_valid && (outstanding != 2'd3)) begin
        outstanding <= outstanding + 2'd1;
      end else if (corr_valid && !fft_started && (outstanding != 2'd0)) begin
        outstanding <= outstanding - 2'd1;
      end
      if (accept && symbol_end) begin
        window_pending <= 1'b1;
      end else if (fft_started) begin
        window_pending <= 1'b0;
      end
    end
  end

  // NCO
  // The accumulator holds the rotation angle, which is the negated phase, so
  // that no negation sits between it and the rotator.
  logic [31:0] angle;
  logic [31:0] frequency;
  logic [31:0] angle_now;
  logic [31:0] frequency_now;

  assign angle_now = restart ? 32'd0 : angle;

  always_comb begin
    frequency_now = frequency;
    if (restart) begin
      frequency_now = nco_offset;
    end else if (apply) begin
      frequency_now = head_freq;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      angle <= 32'd0;
      frequency <= 32'd0;
    end else begin
      frequency <= frequency_now;
      if (accept) begin
        angle <= angle_now - frequency_now;
      end else begin
        angle <= angle_now;
      end
    end
  end

  // TWIDDLE SEQUENCE
  logic [8:0] fill_step;    // k of the next entry, 1 to 256, then 257
  logic       fill_issue;

  assign fill_issue = !(fill_step[8] && fill_step[0]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_step <= 9'd1;
    end else if (fill_issue && rotator_ready) begin
      fill_step <= fill_step + 9'd1;
    end
  end

  // ROTATOR
  logic                rotator_valid;
  logic signed [17:0]  rotator_x;
  logic signed [17:0]  rotator_y;
  logic        [21:0]  rotator_angle;
  logic        [2:0]   rotator_tag;
  logic                result_valid;
  logic signed [17:0]  result_x;   // rotator output without its two low bits
  logic signed [17:0]  result_y;
  logic        [2:0]   result_tag;

  always_comb begin
    if (fill_issue) begin
      rotator_valid = 1'b1;
      rotator_x = FILL_RADIUS;
      rotator_y = 18'sd0;
      rotator_angle = {2'b00, fill_step, 11'd0};
      rotator_tag = 3'b001;
    end else begin
      rotator_valid = accept;
      rotator_x = {{2{fe_data[31]}}, fe_data[31:16]};
      rotator_y = {{2{fe_data[15]}}, fe_data[15:0]};
      rotator_angle = angle_now[31:10];
      rotator_tag = {index_zero, symbol_end, 1'b0};
    end
  end

  bsm_cordic #(
    .TAG_WIDTH (3)
  ) u_cordic (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (acq_restart && twiddle_ready),
    .in_valid  (rotator_valid),
    .in_ready  (rotator_ready),
    .in_x      (rotator_x),
    .in_y      (rotator_y),
    .in_angle  (rotator_angle),
    .in_tag    (rotator_tag),
    .out_valid (result_valid),
    .out_x     (result_x),
    .out_y     (result_y),
    .out_tag   (result_tag)
  );

  // OUTPUT ROUNDING
  // Samples keep rotator bits 19:4 rounded half up, table entries bits 18:3.
  // Both come from one 17-bit sum of bits 19:3: a sample adds 1 and drops the
  // low bit of the sum, an entry adds bit 2.
  logic [16:0] sum_x;
  logic [16:0] sum_y;
  logic [15:0] table_x;
  logic [15:0] table_y;
  logic [31:0] result_word;

  assign sum_x = result_x[17:1] + {16'd0, result_tag[0] ? result_x[0] : 1'b1};
  assign sum_y = result_y[17:1] + {16'd0, result_tag[0] ? result_y[0] : 1'b1};

  // Table values are never negative, and only the rounding of cos(2 pi / 2048)
  // reaches 1.0, which has no Q1.15 code.
  assign table_x = (sum_x[16:15] == 2'b01) ? 16'h7fff : sum_x[15:0];
  assign table_y = (sum_y[16:15] == 2'b01) ? 16'h7fff : sum_y[15:0];
  assign result_word = result_tag[0] ? {table_x, table_y} : {sum_x[16:1], sum_y[16:1]};

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mix_valid <= 1'b0;
      mix_first <= 1'b0;
      mix_last <= 1'b0;
      mix_data <= 32'd0;
      fill_en <= 1'b0;
      fill_addr <= 8'd0;
      twiddle_ready <= 1'b0;
    end else begin
      mix_valid <= result_valid && !result_tag[0] && !acq_restart;
      mix_first <= result_valid && result_tag[2];
      mix_last <= result_valid && result_tag[1];
      fill_en <= result_valid && result_tag[0];
      if (result_valid) begin
        mix_data <= result_word;
      end
      if (fill_en) begin
        fill_addr <= fill_addr + 8'd1;
      end
      if (fill_en && (fill_addr == 8'd255)) begin
        twiddle_ready <= 1'b1;
      end
    end
  end

  assign fill_data = mix_data;

endmodule
