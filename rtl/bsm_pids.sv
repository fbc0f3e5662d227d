// PIDS decoder: demaps the four PIDS subcarriers to soft values, keeps a frame of them and decodes it.
module bsm_pids #(
  parameter int ACS_UNITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        acq_restart,

  // BIN BROADCAST
  input  logic        bc_valid,
  input  logic [10:0] bc_index,
  input  logic [31:0] bc_data,                    // {re, im}
  input  logic [31:0] bc_prev_data,               // same bin of the previous symbol, turned on a slip
  input  logic        bc_symbol_end,
  input  logic        bc_locked,
  input  logic        bc_block_sync,
  input  logic [4:0]  bc_block_pos,

  // FRAME
  output logic        pids_valid,
  output logic [79:0] pids_frame,
  output logic        pids_crc_ok
);

  localparam logic [10:0] PIDS_BIN [4] = '{11'd357, 11'd358, 11'd1690, 11'd1691};
  localparam int          FRAME_SYMBOLS = 25;
  localparam int          SYMBOL_VALUES = 8;
  localparam int          BUFFER_VALUES = FRAME_SYMBOLS * SYMBOL_VALUES;
  localparam int          FRAME_STEPS = 80;
  localparam logic [4:0]  BLOCK_LAST = 5'd31;
  localparam logic [4:0]  SYMBOLS_FULL = 5'd25;
  localparam logic [4:0]  SUM_LAST = 5'd16;
  localparam logic [4:0]  QUANTIZE_LAST = 5'd20;
  localparam int          THRESHOLD_SHIFT = 4;

  // CLOCK GATES
  // The demapper's registers are clocked while bins arrive and the demap runs,
  // the soft buffer only in its eight shift cycles per symbol.
  logic demap_busy;
  logic emit;
  logic demapper_clk;
  logic soft_buffer_clk;

  bsm_clock_gate u_clock_gate_demapper (
    .clk         (clk),
    .enable      (bc_valid | bc_symbol_end | demap_busy),
    .test_enable (scan_mode),
    .gated_clk   (demapper_clk)
  );

  bsm_clock_gate u_clock_gate_soft_buffer (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_mode),
    .gated_clk   (soft_buffer_clk)
  );

  // CAPTURE
  // The previous symbol's bin comes with the current one from the tracker,
  // which turns it after a timing slip, so a slip leaves the phase step intact.
  logic [31:0] current_bin [4];
  logic [31:0] previous_bin [4];
  logic [3:0]  bin_hit;
  logic [3:0]  current_seen;
  logic        previous_valid;

  for (genvar k = 0; k < 4; k++) begin : g_hit
    assign bin_hit[k] = bc_valid && (bc_index == PIDS_BIN[k]);
  end

  always_ff @(posedge demapper_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (bin_hit[k]) begin
        current_bin[k] <= bc_data;
        previous_bin[k] <= bc_prev_data;
      end
    end
  end

  // SYMBOL CONTROL
  // A symbol is demapped when it is locked and both it and the symbol before
  // brought all four bins. Any other symbol end empties the frame.
  logic       demap_finish;
  logic       symbol_end;
  logic       symbol_good;
  logic       retire;
  logic [4:0] valid_symbols;
  logic       decode_pending;
  logic       decode_start;

  assign symbol_end = bc_symbol_end && !demap_busy;
  assign symbol_good = bc_locked && (&current_seen) && previous_valid;
  assign retire = (symbol_end && !symbol_good) || demap_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_seen <= 4'd0;
      previous_valid <= 1'b0;
      valid_symbols <= 5'd0;
      decode_pending <= 1'b0;
      decode_start <= 1'b0;
    end else if (acq_restart) begin
      current_seen <= 4'd0;
      previous_valid <= 1'b0;
      valid_symbols <= 5'd0;
      decode_pending <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      current_seen <= bin_hit | (current_seen & {4{!retire}});
      decode_start <= 1'b0;
      if (retire) begin
        previous_valid <= &current_seen;
      end
      if (symbol_end && symbol_good) begin
        decode_pending <= bc_block_sync && (bc_block_pos == BLOCK_LAST) && (valid_symbols >= SYMBOLS_FULL - 5'd1);
      end else if (symbol_end) begin
        valid_symbols <= 5'd0;
      end
      if (demap_finish) begin
        valid_symbols <= (valid_symbols == SYMBOLS_FULL) ? SYMBOLS_FULL : valid_symbols + 5'd1;
        decode_start <= decode_pending;
        decode_pending <= 1'b0;
      end
    end
  end

  // DEMAP SEQUENCE
  // Two passes over the eight components of the products current x conj(previous).
  // The first sums their magnitudes, the second quantizes each against that sum.
  // Every component takes 16 cycles of multiplication, then one cycle in the
  // first pass and five in the second.
  logic       demap_pass;                         // 0 sums, 1 quantizes
  logic [2:0] demap_component;                    // subcarrier * 2 + (0 re, 1 im)
  logic [4:0] demap_phase;
  logic [4:0] phase_last;

  assign phase_last = demap_pass ? QUANTIZE_LAST : SUM_LAST;
  assign emit = demap_busy && demap_pass && (demap_phase == QUANTIZE_LAST);
  assign demap_finish = emit && (demap_component == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demap_busy <= 1'b0;
      demap_pass <= 1'b0;
      demap_component <= 3'd0;
      demap_phase <= 5'd0;
    end else if (acq_restart) begin
      demap_busy <= 1'b0;
    end else if (symbol_end && symbol_good) begin
      demap_busy <= 1'b1;
      demap_pass <= 1'b0;
      demap_component <= 3'd0;
      demap_phase <= 5'd0;
    end else if (demap_busy) begin
      if (demap_phase == phase_last) begin
        demap_phase <= 5'd0;
        demap_component <= demap_component + 3'd1;
        if (demap_component == 3'd7) begin
          demap_pass <= 1'b1;
          demap_busy <= !demap_pass;
        end
      end else begin
        demap_phase <= demap_phase + 5'd1;
      end
    end
  end

  // SERIAL MULTIPLIER
  // re = pr cr + pi ci and im = pr ci - pi cr, one bit of pr and pi a cycle from
  // the LSB. The sign bits weigh -2^15, so their terms are subtracted.
  logic [31:0]        current_word;
  logic [31:0]        previous_word;
  logic               imaginary;
  logic [3:0]         bit_index;
  logic [15:0]        first_factor;
  logic [15:0]        second_factor;
  logic               first_bit;
  logic               second_bit;
  logic               sign_step;
  logic               first_negate;
  logic               second_negate;
  logic [18:0]        first_addend;
  logic [18:0]        second_addend;
  logic [18:0]        partial;
  logic [18:0]        partial_sum;
  logic signed [17:0] product_high;
  logic [15:0]        product_low;

  assign current_word = current_bin[demap_component[2:1]];
  assign previous_word = previous_bin[demap_component[2:1]];
  assign imaginary = demap_component[0];
  assign bit_index = demap_phase[3:0];
  assign first_factor = imaginary ? current_word[15:0] : current_word[31:16];
  assign second_factor = imaginary ? current_word[31:16] : current_word[15:0];
  assign first_bit = previous_word[16 + bit_index];
  assign second_bit = previous_word[{1'b0, bit_index}];
  assign sign_step = bit_index == 4'd15;
  assign first_negate = sign_step;
  assign second_negate = sign_step ^ imaginary;

  assign first_addend = {19{first_bit}} & ({{3{first_factor[15]}}, first_factor} ^ {19{first_negate}});
  assign second_addend = {19{second_bit}} & ({{3{second_factor[15]}}, second_factor} ^ {19{second_negate}});
  assign partial = (demap_phase == 5'd0) ? 19'd0 : {product_high[17], product_high};
  assign partial_sum = partial + first_addend + second_addend
                     + 19'(first_bit & first_negate) + 19'(second_bit & second_negate);

  always_ff @(posedge demapper_clk) begin
    if (demap_busy && !demap_phase[4]) begin
      product_high <= partial_sum[18:1];
      product_low <= {partial_sum[0], product_low[15:1]};
    end
  end

  // QUANTIZER
  // The magnitude sum starts at 1, so an all-zero symbol gives weak values. In
  // the second pass 16 |v| is reduced by the sum up to three times, and each
  // reduction that leaves no borrow raises the level.
  logic [33:0] product;
  logic        product_negative;
  logic [31:0] magnitude;
  logic [34:0] magnitude_sum;
  logic [35:0] remainder;
  logic [36:0] reduced;
  logic [1:0]  level;
  logic        negative;
  logic [2:0]  soft_value;

  assign product = {product_high, product_low};
  assign product_negative = product_high[17];
  assign magnitude = 32'(product_negative ? ~product + 34'd1 : product);
  assign reduced = {1'b0, remainder} - {2'b00, magnitude_sum};
  assign soft_value = negative ? {1'b1, level} : {1'b0, ~level};

  always_ff @(posedge demapper_clk) begin
    if (symbol_end && symbol_good) begin
      magnitude_sum <= 35'd1;
    end else if (demap_busy && !demap_pass && (demap_phase == SUM_LAST)) begin
      magnitude_sum <= magnitude_sum + 35'(magnitude);
    end
  end

  always_ff @(posedge demapper_clk) begin
    if (demap_busy && demap_pass) begin
      if (demap_phase == SUM_LAST) begin
        remainder <= {magnitude, THRESHOLD_SHIFT'(0)};
        level <= 2'd0;
        negative <= product_negative;
      end else if (demap_phase[4] && (demap_phase != QUANTIZE_LAST) && !reduced[36]) begin
        remainder <= reduced[35:0];
        level <= level + 2'd1;
      end
    end
  end

  // SOFT BUFFER
  // The last 25 symbols' soft values, newest in place 0. Component c of the
  // symbol at block position p sits in place 8 (31 - p) + 7 - c once the symbol
  // at position 31 is in. Its gated clock runs only in cycles that emit a soft
  // value, and the buffer moves at every edge of it.
  logic [2:0] soft_buffer [BUFFER_VALUES];

  always_ff @(posedge soft_buffer_clk) begin
    soft_buffer[0] <= soft_value;
    for (int place = 1; place < BUFFER_VALUES; place++) begin
      soft_buffer[place] <= soft_buffer[place-1];
    end
  end

  // DEINTERLEAVER AND DEPUNCTURER
  // Pure wiring from the buffer to the three mother-code values of each frame
  // step. The decoder selects one step at a time.
  logic [8:0] step_values [128];
  logic [6:0] soft_step;
  logic [8:0] soft_values;
  logic [2:0] soft_erased;

  for (genvar step = 0; step < 128; step++) begin : g_step
    logic [2:0] value [3];
    for (genvar k = 0; k < 3; k++) begin : g_value
      localparam int SENT = sent_index(step, k);
      if (SENT >= 0) begin : g_sent
        assign value[k] = soft_buffer[buffer_place(SENT)];
      end else begin : g_punctured
        assign value[k] = 3'd0;
      end
    end
    assign step_values[step] = {value[2], value[1], value[0]};
  end

  assign soft_values = step_values[soft_step];
  assign soft_erased = {1'b0, soft_step[0], 1'b0};

  // DECODER
  logic bit_valid;
  logic bit_value;
  logic bit_last;

  bsm_viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .start       (decode_start),
    .abort       (acq_restart),
    .soft_step   (soft_step),
    .soft_values (soft_values),
    .soft_erased (soft_erased),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .bit_last    (bit_last)
  );

  bsm_crc12 u_crc12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort       (acq_restart),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .bit_last    (bit_last),
    .pids_valid  (pids_valid),
    .pids_frame  (pids_frame),
    .pids_crc_ok (pids_crc_ok)
  );

  // FUNCTIONS
  // Sent bit of mother bit k (0 for 133, 1 for 171, 2 for 165) of a frame step,
  // or -1. Each pair of steps sends five bits, and the odd step's 171 bit is
  // punctured.
  function automatic int sent_index(input int step, input int k);
    if (step >= FRAME_STEPS) begin
      return -1;
    end
    if (step % 2 == 0) begin
      return 5 * (step / 2) + k;
    end
    if (k == 1) begin
      return -1;
    end
    return 5 * (step / 2) + 3 + k / 2;
  endfunction

  // Sent bit n travels in frame symbol n mod 25 as its component n div 25.
  function automatic int buffer_place(input int sent);
    return SYMBOL_VALUES * (FRAME_SYMBOLS - 1 - sent % FRAME_SYMBOLS) + SYMBOL_VALUES - 1 - sent / FRAME_SYMBOLS;
  endfunction

endmodule
