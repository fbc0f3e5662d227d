// Pilot-derived Cd/No estimate, blend flag with hysteresis and the quality word.
module bsm_quality (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // ACQUISITION
  input  logic        acq_restart,

  // SYMBOL END
  input  logic        bc_symbol_end,
  input  logic        bc_locked,
  input  logic        bc_block_sync,
  input  logic [4:0]  bc_block_pos,
  input  logic        bc_bit,
  input  logic [35:0] bc_signal,
  input  logic [35:0] bc_energy,

  // CONFIGURATION
  input  logic [15:0] threshold_high,
  input  logic [15:0] threshold_low,
  input  logic        force_enable,
  input  logic        force_value,
  input  logic        force_post,

  // RESULTS
  output logic        qual_post,
  output logic [15:0] qual_word,
  output logic        report_valid,
  output logic [31:0] report_word
);

  localparam logic signed [10:0] CODE_OFFSET = 11'sd76;
  localparam logic [7:0] CODE_MAX = 8'd255;

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    NOISE,
    LOG_LOAD,
    LOG_SHIFT,
    FILTER,
    ASSEMBLE
  } state_t;

  state_t     state;
  logic [1:0] log_select;       // signal, noise, filtered signal, filtered noise
  logic       log_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      log_select <= 2'd0;
    end else if (acq_restart) begin
      state <= IDLE;
      log_select <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bc_symbol_end) begin
            state <= NOISE;
          end
          log_select <= 2'd0;
        end
        NOISE: state <= LOG_LOAD;
        LOG_LOAD: state <= LOG_SHIFT;
        LOG_SHIFT: begin
          if (log_done) begin
            log_select <= log_select + 2'd1;
            if (log_select == 2'd1) begin
              state <= FILTER;
            end else if (log_select == 2'd3) begin
              state <= ASSEMBLE;
            end else begin
              state <= LOG_LOAD;
            end
          end
        end
        FILTER: state <= LOG_LOAD;
        default: state <= IDLE;
      endcase
    end
  end

  // CLOCK GATE
  // Everything but the sequence and the posts runs from the symbol end until
  // the sequence is idle again, at a restart for the clears, and during reset
  // so that a simulator that starts in reset still loads the reset values.
  logic estimate_clk;

  bsm_clock_gate u_clock_gate_estimate (
    .clk         (clk),
    .enable      ((state != IDLE) | bc_symbol_end | acq_restart | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (estimate_clk)
  );

  // SYMBOL INPUTS
  // The tracker holds its sums from the symbol end until its next symbol
  // starts, far longer than this sequence, so they are read in place.
  logic        symbol_bit;
  logic        symbol_locked;
  logic        symbol_sync;
  logic [4:0]  symbol_pos;
  logic [35:0] previous_energy;
  logic        have_previous;
  logic        measured;          // this symbol has a previous one

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_bit <= 1'b0;
      symbol_locked <= 1'b0;
      symbol_sync <= 1'b0;
      symbol_pos <= 5'd0;
      measured <= 1'b0;
    end else if ((state == IDLE) && bc_symbol_end && !acq_restart) begin
      symbol_bit <= bc_bit;
      symbol_locked <= bc_locked;
      symbol_sync <= bc_block_sync;
      symbol_pos <= bc_block_pos;
      measured <= have_previous;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_energy <= 36'd0;
      have_previous <= 1'b0;
    end else if (acq_restart) begin
      previous_energy <= 36'd0;
      have_previous <= 1'b0;
    end else if (state == ASSEMBLE) begin
      previous_energy <= bc_energy;
      have_previous <= 1'b1;
    end
  end

  // ESTIMATE
  // Signal is the sign-corrected correlation with the previous symbol and
  // noise the energy of the difference, sum |X s - Y|^2 = A + B - 2 S.
  logic        [36:0] noise;
  logic signed [37:0] noise_term;

  assign noise_term = 38'(bc_energy) + 38'(previous_energy) - 38'({bc_signal, 1'b0});

  always_ff @(posedge estimate_clk) begin
    if (state == NOISE) begin
      noise <= noise_term[37] ? 37'd0 : noise_term[36:0];
    end
  end

  // FILTER
  // First order, F = F - F / 16 + x. The filters hold 16 times the average,
  // which leaves their ratio as it is.
  logic [39:0] signal_filter;
  logic [40:0] noise_filter;
  logic        valid;

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_filter <= 40'd0;
      noise_filter <= 41'd0;
      valid <= 1'b0;
    end else if (acq_restart) begin
      signal_filter <= 40'd0;
      noise_filter <= 41'd0;
      valid <= 1'b0;
    end else if ((state == FILTER) && measured) begin
      signal_filter <= signal_filter - (signal_filter >> 4) + 40'(bc_signal);
      noise_filter <= noise_filter - (noise_filter >> 4) + 41'(noise);
      valid <= 1'b1;
    end
  end

  // LOG2 CODES
  // One normalizer serves the four values in turn: 8 e + m, where e is the
  // leading one's position and m the three bits below it. The code of a
  // ratio follows from the second value of each pair.
  logic [40:0]        normal;
  logic [5:0]         exponent;
  logic [40:0]        log_source;
  logic [8:0]         log_value;
  logic [8:0]         log_first;
  logic               zero_first;
  logic signed [10:0] difference;
  logic [7:0]         ratio_code;
  logic [7:0]         instant_code;
  logic [7:0]         code_next;

  always_comb begin
    case (log_select)
      2'd0:    log_source = 41'(bc_signal);
      2'd1:    log_source = 41'(noise);
      2'd2:    log_source = 41'(signal_filter);
      default: log_source = noise_filter;
    endcase
  end

  assign log_done = normal[40] || (normal == 41'd0);
  assign log_value = {exponent, normal[39:37]};
  assign difference = 11'(log_first) - 11'(log_value) + CODE_OFFSET;

  always_comb begin
    if (zero_first) begin
      ratio_code = 8'd0;
    end else if (!normal[40]) begin
      ratio_code = CODE_MAX;
    end else if (difference < 0) begin
      ratio_code = 8'd0;
    end else if (difference > 11'sd255) begin
      ratio_code = CODE_MAX;
    end else begin
      ratio_code = difference[7:0];
    end
  end

  always_ff @(posedge estimate_clk) begin
    if (state == LOG_LOAD) begin
      normal <= log_source;
      exponent <= 6'd40;
    end else if ((state == LOG_SHIFT) && !log_done) begin
      if (normal[40:33] == 8'd0) begin
        normal <= {normal[32:0], 8'd0};
        exponent <= exponent - 6'd8;
      end else begin
        normal <= {normal[39:0], 1'b0};
        exponent <= exponent - 6'd1;
      end
    end
    if ((state == LOG_SHIFT) && log_done && !log_select[0]) begin
      log_first <= log_value;
      zero_first <= !normal[40];
    end
    if ((state == LOG_SHIFT) && log_done && (log_select == 2'd1)) begin
      instant_code <= measured ? ratio_code : 8'd0;
    end
    if ((state == LOG_SHIFT) && log_done && (log_select == 2'd3)) begin
      code_next <= valid ? ratio_code : 8'd0;
    end
  end

  // BLEND FLAG
  // The posted state changes in one cycle, so that a forced word never
  // mixes two symbols.
  logic       audio;
  logic       audio_next;
  logic       locked;
  logic       block_sync;
  logic       word_valid;
  logic [7:0] code;

  always_comb begin
    if (!(symbol_locked && valid)) begin
      audio_next = 1'b0;
    end else if (audio) begin
      audio_next = {8'd0, code_next} >= threshold_low;
    end else begin
      audio_next = {8'd0, code_next} >= threshold_high;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      audio <= 1'b0;
      locked <= 1'b0;
      block_sync <= 1'b0;
      word_valid <= 1'b0;
      code <= 8'd0;
    end else if (acq_restart) begin
      audio <= 1'b0;
      locked <= 1'b0;
      block_sync <= 1'b0;
      word_valid <= 1'b0;
      code <= 8'd0;
    end else if (state == ASSEMBLE) begin
      audio <= audio_next;
      locked <= symbol_locked;
      block_sync <= symbol_sync;
      word_valid <= valid;
      code <= code_next;
    end
  end

  // POSTS
  // A word is built from the posted state when it leaves, so a forced word
  // carries the last symbol's state. A forced word and a symbol's word that
  // meet go out in that order, one cycle apart.
  logic symbol_pending;

  assign qual_word = {force_enable ? force_value : audio, force_enable, locked, block_sync, word_valid, 3'd0, code};
  assign report_word = {instant_code, symbol_bit, symbol_sync, symbol_pos, measured, qual_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_pending <= 1'b0;
      qual_post <= 1'b0;
      report_valid <= 1'b0;
    end else if (acq_restart) begin
      symbol_pending <= 1'b0;
      qual_post <= force_post;
      report_valid <= 1'b0;
    end else begin
      qual_post <= force_post || symbol_pending;
      report_valid <= symbol_pending && !force_post;
      if (state == ASSEMBLE) begin
        symbol_pending <= 1'b1;
      end else if (!force_post) begin
        symbol_pending <= 1'b0;
      end
    end
  end

endmodule
