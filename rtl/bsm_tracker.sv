// Reference-subcarrier tracker: differential correlation, frequency and timing loops, lock and block sync.
module bsm_tracker #(
  parameter int BIN_READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // ACQUISITION
  input  logic        acq_restart,
  input  logic [31:0] nco_offset,

  // FFT
  input  logic        fft_done,
  output logic        bin_rd_en,
  output logic [10:0] bin_rd_index,
  input  logic        bin_rd_valid,
  input  logic [31:0] bin_rd_data,
  output logic        post_done,

  // BROADCAST
  output logic        bc_valid,
  output logic [10:0] bc_index,
  output logic [31:0] bc_data,
  output logic [31:0] bc_prev_data,
  output logic        bc_symbol_end,
  output logic        bc_locked,
  output logic        bc_block_sync,
  output logic [4:0]  bc_block_pos,
  output logic        bc_bit,
  output logic [35:0] bc_signal,
  output logic [35:0] bc_energy,

  // MIXER
  output logic        corr_valid,
  output logic [31:0] corr_freq,
  output logic [1:0]  corr_slip,

  // HOST
  output logic        event_valid,
  output logic [3:0]  event_code,
  output logic [27:0] event_data,
  output logic        scch_valid,
  output logic [31:0] scch_word
);

  localparam int SLOTS = 26;
  localparam int READ_STEP = BIN_READ_LATENCY + 1;     // the request leaves a cycle after step 0
  localparam int BROADCAST_STEP = (READ_STEP + 1 > 8) ? READ_STEP + 1 : 8;
  localparam int LAST_STEP = BROADCAST_STEP + 9;

  localparam logic [1:0] SLIP_NONE = 2'b00;
  localparam logic [1:0] SLIP_LONGER = 2'b01;
  localparam logic [1:0] SLIP_SHORTER = 2'b11;

  localparam logic [3:0] EVENT_LOCK = 4'd1;
  localparam logic [3:0] EVENT_LOSS_OF_LOCK = 4'd2;
  localparam logic [3:0] EVENT_BLOCK_SYNC = 4'd3;
  localparam logic [3:0] EVENT_BLOCK_SYNC_LOST = 4'd4;

  localparam logic [2:0] LOCK_GOOD = 3'd4;
  localparam logic [3:0] LOSS_BAD = 4'd8;
  localparam logic [2:0] TIMING_LAST = 3'd7;    // eight symbols a window
  localparam logic [10:0] SLIP_THRESHOLD = 11'd30;
  localparam logic [10:0] SYNC_PATTERN = 11'b111_0001_0010;

  // SLOT TABLE
  // Bins in ascending order. Rotation constants are cos and sin of
  // 2 pi bin / 2048 in Q1.15, and turns align a pair of neighbouring
  // references for the phases they are sent with.
  typedef struct packed {
    logic [10:0]        index;
    logic               is_reference;
    logic               first;
    logic [1:0]         turns;
    logic signed [15:0] cos;
    logic signed [15:0] sin;
  } slot_t;

  logic [4:0] slot_number;
  slot_t      slot;

  always_comb begin
    case (slot_number)
      5'd0:    slot = '{11'd356, 1'b1, 1'b1, 2'd0, 16'sd15091, 16'sd29086};
      5'd1:    slot = '{11'd357, 1'b0, 1'b0, 2'd0, 16'sd15002, 16'sd29132};
      5'd2:    slot = '{11'd358, 1'b0, 1'b0, 2'd0, 16'sd14912, 16'sd29178};
      5'd3:    slot = '{11'd375, 1'b1, 1'b0, 2'd3, 16'sd13371, 16'sd29916};
      5'd4:    slot = '{11'd394, 1'b1, 1'b0, 2'd2, 16'sd11605, 16'sd30644};
      5'd5:    slot = '{11'd413, 1'b1, 1'b0, 2'd1, 16'sd9800, 16'sd31268};
      5'd6:    slot = '{11'd432, 1'b1, 1'b0, 2'd0, 16'sd7962, 16'sd31786};
      5'd7:    slot = '{11'd451, 1'b1, 1'b0, 2'd3, 16'sd6097, 16'sd32196};
      5'd8:    slot = '{11'd470, 1'b1, 1'b0, 2'd2, 16'sd4211, 16'sd32496};
      5'd9:    slot = '{11'd489, 1'b1, 1'b0, 2'd1, 16'sd2310, 16'sd32686};
      5'd10:   slot = '{11'd508, 1'b1, 1'b0, 2'd0, 16'sd402, 16'sd32766};
      5'd11:   slot = '{11'd527, 1'b1, 1'b0, 2'd3, -16'sd1507, 16'sd32733};
      5'd12:   slot = '{11'd546, 1'b1, 1'b0, 2'd2, -16'sd3412, 16'sd32590};
      5'd13:   slot = '{11'd1502, 1'b1, 1'b1, 2'd0, -16'sd3412, -16'sd32590};
      5'd14:   slot = '{11'd1521, 1'b1, 1'b0, 2'd3, -16'sd1507, -16'sd32733};
      5'd15:   slot = '{11'd1540, 1'b1, 1'b0, 2'd2, 16'sd402, -16'sd32766};
      5'd16:   slot = '{11'd1559, 1'b1, 1'b0, 2'd1, 16'sd2310, -16'sd32686};
      5'd17:   slot = '{11'd1578, 1'b1, 1'b0, 2'd0, 16'sd4211, -16'sd32496};
      5'd18:   slot = '{11'd1597, 1'b1, 1'b0, 2'd3, 16'sd6097, -16'sd32196};
      5'd19:   slot = '{11'd1616, 1'b1, 1'b0, 2'd2, 16'sd7962, -16'sd31786};
      5'd20:   slot = '{11'd1635, 1'b1, 1'b0, 2'd1, 16'sd9800, -16'sd31268};
      5'd21:   slot = '{11'd1654, 1'b1, 1'b0, 2'd0, 16'sd11605, -16'sd30644};
      5'd22:   slot = '{11'd1673, 1'b1, 1'b0, 2'd3, 16'sd13371, -16'sd29916};
      5'd23:   slot = '{11'd1690, 1'b0, 1'b0, 2'd0, 16'sd14912, -16'sd29178};
      5'd24:   slot = '{11'd1691, 1'b0, 1'b0, 2'd0, 16'sd15002, -16'sd29132};
      default: slot = '{11'd1692, 1'b1, 1'b0, 2'd2, 16'sd15091, -16'sd29086};
    endcase
  end

  // SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    BINS,
    DRAIN,
    ABSOLUTE,
    EXCESS_REAL,
    EXCESS_IMAG,
    JUDGE,
    UPDATE,
    FREQUENCY_START,
    FREQUENCY_WAIT,
    TIMING_START,
    TIMING_WAIT,
    SYNC,
    FINISH,
    POST
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic       measured;            // the previous symbol's bins are held
  logic       rotate;              // this symbol's window moved by one sample
  logic       timing_on;           // this symbol's phase slope joins the window
  logic       bin_ready;
  logic       bin_done;
  logic       pipe_busy;
  logic       divider_done;
  logic       good;                // the symbol passes the correlation test
  logic       locked;
  logic       timing_full;         // a timing window is complete
  logic [1:0] slip_prior;          // slip decided two symbols ago

  logic signed [15:0] bin_real;    // current bin
  logic signed [15:0] bin_imag;

  assign bin_ready = (step != 5'(READ_STEP)) || bin_rd_valid;
  assign bin_done = (step == 5'(LAST_STEP)) || ((step == 5'(BROADCAST_STEP)) && !slot.is_reference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      slot_number <= 5'd0;
    end else if (acq_restart) begin
      state <= IDLE;
      step <= 5'd0;
      slot_number <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (fft_done) begin
            state <= BINS;
          end
          step <= 5'd0;
          slot_number <= 5'd0;
        end
        BINS: begin
          if (bin_done) begin
            step <= 5'd0;
            slot_number <= slot_number + 5'd1;
            if (slot_number == 5'(SLOTS - 1)) begin
              state <= DRAIN;
            end
          end else if (bin_ready) begin
            step <= step + 5'd1;
          end
        end
        DRAIN: begin
          if (!pipe_busy) begin
            state <= ABSOLUTE;
          end
        end
        ABSOLUTE: state <= EXCESS_REAL;
        EXCESS_REAL: state <= EXCESS_IMAG;
        EXCESS_IMAG: state <= JUDGE;
        JUDGE: state <= UPDATE;
        UPDATE: state <= FREQUENCY_START;
        FREQUENCY_START: state <= good ? FREQUENCY_WAIT : TIMING_START;
        FREQUENCY_WAIT: begin
          if (divider_done) begin
            state <= TIMING_START;
          end
        end
        TIMING_START: state <= (timing_full && locked) ? TIMING_WAIT : SYNC;
        TIMING_WAIT: begin
          if (divider_done) begin
            state <= SYNC;
          end
        end
        SYNC: state <= FINISH;
        FINISH: state <= POST;
        default: state <= IDLE;
      endcase
    end
  end

  // CLOCK GATES
  // The symbol registers run from fft_done until the sequence is idle again,
  // and while the frequency loop is unseeded, which covers reset and the first
  // cycle after it. A restart can load the operands in its own cycle, so they
  // also run for the four edges that the multiplier pipeline takes to settle.
  logic       shift;
  logic       frequency_seeded;
  logic [3:0] restart_drain;
  logic       symbol_active;
  logic       history_clk;
  logic       symbol_clk;

  assign shift = (state == BINS) && bin_done;
  assign symbol_active = (state != IDLE) || fft_done || acq_restart || (restart_drain != 4'd0) || !frequency_seeded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_drain <= 4'd0;
    end else begin
      restart_drain <= {restart_drain[2:0], acq_restart};
    end
  end

  bsm_clock_gate u_clock_gate_history (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_mode),
    .gated_clk   (history_clk)
  );

  bsm_clock_gate u_clock_gate_symbol (
    .clk         (clk),
    .enable      (symbol_active),
    .test_enable (scan_mode),
    .gated_clk   (symbol_clk)
  );

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_rd_en <= 1'b0;
      bin_rd_index <= 11'd0;
    end else begin
      bin_rd_en <= (state == BINS) && (step == 5'd0) && !acq_restart;
      bin_rd_index <= slot.index;
    end
  end

  // HISTORY
  // Bins of the previous symbol in slot order. Slot 0 is always the bin
  // that the current step works on, because every symbol shifts all 26.
  logic [31:0]        history [SLOTS];
  logic signed [15:0] head_real;
  logic signed [15:0] head_imag;

  assign head_real = history[0][31:16];
  assign head_imag = history[0][15:0];

  always_ff @(posedge history_clk) begin
    if (shift) begin
      for (int position = 0; position < SLOTS - 1; position++) begin
        history[position] <= history[position + 1];
      end
      history[SLOTS - 1] <= {bin_real, bin_imag};
    end
  end

  // OPERATIONS
  // One product a cycle. An operation's two products are summed, so each
  // completes a real or imaginary part: A names the first product, B the
  // second, which also gives the sign of the sum.
  typedef enum logic [3:0] {
    OP_NONE,
    OP_ROTATE_REAL_A,
    OP_ROTATE_REAL_B,
    OP_ROTATE_IMAG_A,
    OP_ROTATE_IMAG_B,
    OP_CORR_REAL_A,
    OP_CORR_REAL_B,
    OP_CORR_IMAG_A,
    OP_CORR_IMAG_B,
    OP_PAIR_REAL_A,
    OP_PAIR_REAL_B,
    OP_PAIR_IMAG_A,
    OP_PAIR_IMAG_B,
    OP_ENERGY_A,
    OP_ENERGY_B
  } operation_t;

  logic signed [15:0] previous_real;     // previous symbol's bin, turned on a slip
  logic signed [15:0] previous_imag;
  logic signed [15:0] neighbour_real;    // previous reference of this symbol
  logic signed [15:0] neighbour_imag;
  logic signed [15:0] rotate_sin;
  logic [4:0]         op_step;
  operation_t         issue;

  assign rotate_sin = (slip_prior == SLIP_SHORTER) ? -slot.sin : slot.sin;
  assign op_step = step - 5'(BROADCAST_STEP);

  always_comb begin
    issue = OP_NONE;
    if ((state == BINS) && rotate && (step < 5'd4)) begin
      case (step[1:0])
        2'd0:    issue = OP_ROTATE_REAL_A;
        2'd1:    issue = OP_ROTATE_REAL_B;
        2'd2:    issue = OP_ROTATE_IMAG_A;
        default: issue = OP_ROTATE_IMAG_B;
      endcase
    end else if ((state == BINS) && slot.is_reference && (step >= 5'(BROADCAST_STEP))) begin
      case (op_step)
        5'd0:    issue = measured ? OP_CORR_REAL_A : OP_NONE;
        5'd1:    issue = measured ? OP_CORR_REAL_B : OP_NONE;
        5'd2:    issue = measured ? OP_CORR_IMAG_A : OP_NONE;
        5'd3:    issue = measured ? OP_CORR_IMAG_B : OP_NONE;
        5'd4:    issue = slot.first ? OP_NONE : OP_PAIR_REAL_A;
        5'd5:    issue = slot.first ? OP_NONE : OP_PAIR_REAL_B;
        5'd6:    issue = slot.first ? OP_NONE : OP_PAIR_IMAG_A;
        5'd7:    issue = slot.first ? OP_NONE : OP_PAIR_IMAG_B;
        5'd8:    issue = OP_ENERGY_A;
        default: issue = OP_ENERGY_B;
      endcase
    end
  end

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;

  always_ff @(posedge symbol_clk) begin
    case (issue)
      OP_ROTATE_REAL_A: begin
        operand_a <= head_real;
        operand_b <= slot.cos;
      end
      OP_ROTATE_REAL_B: begin
        operand_a <= head_imag;
        operand_b <= rotate_sin;
      end
      OP_ROTATE_IMAG_A: begin
        operand_a <= head_real;
        operand_b <= rotate_sin;
      end
      OP_ROTATE_IMAG_B: begin
        operand_a <= head_imag;
        operand_b <= slot.cos;
      end
      OP_CORR_REAL_A: begin
        operand_a <= bin_real;
        operand_b <= previous_real;
      end
      OP_CORR_REAL_B: begin
        operand_a <= bin_imag;
        operand_b <= previous_imag;
      end
      OP_CORR_IMAG_A: begin
        operand_a <= bin_imag;
        operand_b <= previous_real;
      end
      OP_CORR_IMAG_B: begin
        operand_a <= bin_real;
        operand_b <= previous_imag;
      end
      OP_PAIR_REAL_A: begin
        operand_a <= bin_real;
        operand_b <= neighbour_real;
      end
      OP_PAIR_REAL_B: begin
        operand_a <= bin_imag;
        operand_b <= neighbour_imag;
      end
      OP_PAIR_IMAG_A: begin
        operand_a <= bin_imag;
        operand_b <= neighbour_real;
      end
      OP_PAIR_IMAG_B: begin
        operand_a <= bin_real;
        operand_b <= neighbour_imag;
      end
      OP_ENERGY_A: begin
        operand_a <= bin_real;
        operand_b <= bin_real;
      end
      OP_ENERGY_B: begin
        operand_a <= bin_imag;
        operand_b <= bin_imag;
      end
      default: begin
      end
    endcase
  end

  // MULTIPLIER
  logic signed [31:0] product;

  bsm_multiplier_16x16 u_multiplier (
    .clk     (symbol_clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // OPERATION PIPELINE
  // Tags follow the operands through the multiplier and the pair sum, so
  // that results land whatever the step counter does meanwhile.
  operation_t operation [4];
  logic [1:0] operation_turns [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        operation[stage] <= OP_NONE;
        operation_turns[stage] <= 2'd0;
      end
    end else if (acq_restart) begin
      for (int stage = 0; stage < 4; stage++) begin
        operation[stage] <= OP_NONE;
      end
    end else begin
      operation[0] <= issue;
      operation_turns[0] <= slot.turns;
      for (int stage = 1; stage < 4; stage++) begin
        operation[stage] <= operation[stage - 1];
        operation_turns[stage] <= operation_turns[stage - 1];
      end
    end
  end

  logic signed [31:0] first_product;
  logic signed [32:0] pair_sum;
  logic               pair_subtract;

  assign pair_subtract = (operation[2] == OP_ROTATE_REAL_B) || (operation[2] == OP_CORR_IMAG_B) || (operation[2] == OP_PAIR_IMAG_B);
  assign pipe_busy = (operation[0] != OP_NONE) || (operation[1] != OP_NONE) || (operation[2] != OP_NONE) || (operation[3] != OP_NONE);

  always_ff @(posedge symbol_clk) begin
    first_product <= product;
    if (pair_subtract) begin
      pair_sum <= 33'(first_product) - 33'(product);
    end else begin
      pair_sum <= 33'(first_product) + 33'(product);
    end
  end

  // ROTATED PREVIOUS BIN
  logic signed [18:0] rounded;
  logic signed [15:0] turned;

  assign rounded = 19'((34'(pair_sum) + 34'sd16384) >>> 15);

  always_comb begin
    if (rounded > 19'sd32767) begin
      turned = 16'sd32767;
    end else if (rounded < -19'sd32768) begin
      turned = -16'sd32768;
    end else begin
      turned = rounded[15:0];
    end
  end

  // BIN REGISTERS
  always_ff @(posedge symbol_clk) begin
    if ((state == BINS) && (step == 5'(READ_STEP)) && bin_rd_valid) begin
      bin_real <= bin_rd_data[31:16];
      bin_imag <= bin_rd_data[15:0];
    end
    if ((state == BINS) && (step == 5'd0) && !rotate) begin
      previous_real <= measured ? head_real : 16'sd0;
      previous_imag <= measured ? head_imag : 16'sd0;
    end else if (operation[3] == OP_ROTATE_REAL_B) begin
      previous_real <= turned;
    end else if (operation[3] == OP_ROTATE_IMAG_B) begin
      previous_imag <= turned;
    end
    if (shift && slot.is_reference) begin
      neighbour_real <= bin_real;
      neighbour_imag <= bin_imag;
    end
  end

  // SYMBOL SUMS
  // The magnitude register is reused at the end as the excess of the sum of
  // magnitudes over twice the magnitude of the sum.
  logic signed [37:0] corr_real;
  logic signed [37:0] corr_imag;
  logic signed [39:0] magnitude;
  logic               corr_done;
  logic        [39:0] magnitude_flip;
  logic        [35:0] energy;
  logic signed [40:0] timing_real;
  logic signed [40:0] timing_imag;
  logic               magnitude_nonzero;
  logic               pair_to_imag;
  logic               pair_negate;
  logic signed [40:0] pair_term;
  logic               pair_done;
  logic               clear_sums;
  logic               bit_now;
  logic               aligned_negative;  // sign of the phase step after the bit is taken out

  assign clear_sums = (state == IDLE) && fft_done;
  assign corr_done = (operation[3] == OP_CORR_REAL_B) || (operation[3] == OP_CORR_IMAG_B);
  assign magnitude_flip = {40{pair_sum[32]}};
  assign pair_done = (operation[3] == OP_PAIR_REAL_B) || (operation[3] == OP_PAIR_IMAG_B);
  assign pair_to_imag = (operation[3] == OP_PAIR_REAL_B) ? operation_turns[3][0] : !operation_turns[3][0];
  assign pair_negate = (operation[3] == OP_PAIR_REAL_B) ? operation_turns[3][1] : (operation_turns[3][1] ^ operation_turns[3][0]);
  assign pair_term = pair_negate ? -41'(pair_sum) : 41'(pair_sum);

  // The absolute value of a part is added as its ones' complement plus a
  // carry in, so that the accumulate stays one adder deep.
  always_ff @(posedge symbol_clk) begin
    if (clear_sums) begin
      corr_real <= 38'sd0;
      corr_imag <= 38'sd0;
      magnitude <= 40'sd0;
      energy <= 36'd0;
    end else if (state == ABSOLUTE) begin
      corr_real <= corr_real[37] ? -corr_real : corr_real;
      corr_imag <= corr_imag[37] ? -corr_imag : corr_imag;
      magnitude_nonzero <= magnitude != 40'sd0;
    end else if (state == EXCESS_REAL) begin
      magnitude <= magnitude - 40'({corr_real, 1'b0});
    end else if (state == EXCESS_IMAG) begin
      magnitude <= magnitude - 40'({corr_imag, 1'b0});
    end else begin
      if (operation[3] == OP_CORR_REAL_B) begin
        corr_real <= corr_real + 38'(pair_sum);
      end
      if (operation[3] == OP_CORR_IMAG_B) begin
        corr_imag <= corr_imag + 38'(pair_sum);
      end
      if (corr_done) begin
        magnitude <= magnitude + (40'(pair_sum) ^ magnitude_flip) + 40'(pair_sum[32]);
      end
      if (operation[3] == OP_ENERGY_B) begin
        energy <= energy + 36'(pair_sum);
      end
    end
  end

  // DECISION
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_now <= 1'b0;
      aligned_negative <= 1'b0;
      good <= 1'b0;
    end else if (state == ABSOLUTE) begin
      bit_now <= measured && corr_real[37];
      aligned_negative <= corr_imag[37] ^ corr_real[37];
      good <= 1'b0;
    end else if (state == JUDGE) begin
      good <= measured && magnitude_nonzero && (magnitude <= 40'sd0);
    end
  end

  // LOCK
  // Lock needs consecutive good symbols. Loss counts bad symbols up and good
  // ones down, because noise alone passes the correlation test now and then.
  logic       locked_before;
  logic [2:0] good_run;
  logic [3:0] bad_count;
  logic [2:0] good_next;
  logic [3:0] bad_next;

  always_comb begin
    if (good) begin
      good_next = (good_run == LOCK_GOOD) ? LOCK_GOOD : good_run + 3'd1;
      bad_next = (bad_count == 4'd0) ? 4'd0 : bad_count - 4'd1;
    end else begin
      good_next = 3'd0;
      bad_next = (bad_count == LOSS_BAD) ? LOSS_BAD : bad_count + 4'd1;
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_before <= 1'b0;
      good_run <= 3'd0;
      bad_count <= 4'd0;
    end else if (acq_restart) begin
      locked <= 1'b0;
      locked_before <= 1'b0;
      good_run <= 3'd0;
      bad_count <= 4'd0;
    end else if ((state == UPDATE) && measured) begin
      locked_before <= locked;
      good_run <= good_next;
      bad_count <= bad_next;
      if (!locked && (good_next == LOCK_GOOD)) begin
        locked <= 1'b1;
        bad_count <= 4'd0;
      end else if (locked && (bad_next == LOSS_BAD)) begin
        locked <= 1'b0;
      end
    end else if (state == UPDATE) begin
      locked_before <= locked;
    end
  end

  // DIVIDER
  logic               divider_start;
  logic        [40:0] divider_numerator;
  logic signed [40:0] divider_denominator;
  logic        [10:0] quotient;

  assign divider_start = ((state == FREQUENCY_START) && good) || ((state == TIMING_START) && timing_full && locked);

  always_comb begin
    if (state == TIMING_START) begin
      divider_numerator = timing_imag[40] ? 41'(-timing_imag) : 41'(timing_imag);
      divider_denominator = timing_real;
    end else begin
      divider_numerator = 41'(corr_imag);
      divider_denominator = 41'(corr_real);
    end
  end

  bsm_tracker_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .start       (divider_start),
    .numerator   (divider_numerator),
    .denominator (divider_denominator),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // FREQUENCY LOOP
  logic [31:0] frequency_step;

  assign frequency_step = {15'd0, quotient, 6'd0};

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_seeded <= 1'b0;
      corr_freq <= 32'd0;
    end else if (acq_restart || !frequency_seeded) begin
      frequency_seeded <= 1'b1;
      corr_freq <= nco_offset;
    end else if ((state == FREQUENCY_WAIT) && divider_done) begin
      if (aligned_negative) begin
        corr_freq <= corr_freq - frequency_step;
      end else begin
        corr_freq <= corr_freq + frequency_step;
      end
    end
  end

  // TIMING LOOP
  // Phase slopes add up over a window of eight symbols. The symbol after a
  // slip decision still has the old window, so it is left out.
  logic [2:0] timing_count;
  logic       holdoff;
  logic [1:0] slip_now;
  logic [1:0] slip_last;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_real <= 41'sd0;
      timing_imag <= 41'sd0;
      timing_count <= 3'd0;
      timing_full <= 1'b0;
      holdoff <= 1'b0;
      slip_now <= SLIP_NONE;
      slip_last <= SLIP_NONE;
      slip_prior <= SLIP_NONE;
    end else if (acq_restart) begin
      timing_real <= 41'sd0;
      timing_imag <= 41'sd0;
      timing_count <= 3'd0;
      timing_full <= 1'b0;
      holdoff <= 1'b0;
      slip_now <= SLIP_NONE;
      slip_last <= SLIP_NONE;
      slip_prior <= SLIP_NONE;
    end else begin
      if (pair_done && timing_on && !pair_to_imag) begin
        timing_real <= timing_real + pair_term;
      end
      if (pair_done && timing_on && pair_to_imag) begin
        timing_imag <= timing_imag + pair_term;
      end
      if (state == ABSOLUTE) begin
        slip_now <= SLIP_NONE;
        timing_full <= 1'b0;
      end
      if ((state == UPDATE) && measured && holdoff) begin
        holdoff <= 1'b0;
      end else if ((state == UPDATE) && measured) begin
        timing_count <= timing_count + 3'd1;
        timing_full <= timing_count == TIMING_LAST;
      end
      if ((state == TIMING_START) && timing_full && !locked) begin
        timing_real <= 41'sd0;
        timing_imag <= 41'sd0;
      end
      if ((state == TIMING_WAIT) && divider_done) begin
        timing_real <= 41'sd0;
        timing_imag <= 41'sd0;
        if (quotient >= SLIP_THRESHOLD) begin
          slip_now <= timing_imag[40] ? SLIP_LONGER : SLIP_SHORTER;
          holdoff <= 1'b1;
        end
      end
      if (state == POST) begin
        slip_last <= slip_now;
        slip_prior <= slip_last;
      end
    end
  end

  // BLOCK SYNC
  logic [31:0] control_shift;
  logic        block_sync;
  logic [4:0]  block_pos;
  logic        missed;
  logic        word_ok;
  logic [7:0]  check;
  logic        block_event;
  logic [3:0]  block_event_code;
  logic        block_end;

  always_comb begin
    check = 8'hff;
    for (int position = 31; position >= 8; position--) begin
      if (check[7] ^ control_shift[position]) begin
        check = {check[6:0], 1'b0} ^ 8'h07;
      end else begin
        check = {check[6:0], 1'b0};
      end
    end
  end

  // The register is cleared at a restart and the sync field starts with a
  // 1, so no word can pass before 32 bits have arrived.
  assign word_ok = (control_shift[31:21] == SYNC_PATTERN) && (check == control_shift[7:0]);

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_shift <= 32'd0;
    end else if (acq_restart) begin
      control_shift <= 32'd0;
    end else if ((state == UPDATE) && measured) begin
      control_shift <= {control_shift[30:0], bit_now};
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sync <= 1'b0;
      block_pos <= 5'd0;
      missed <= 1'b0;
      block_event <= 1'b0;
      block_event_code <= EVENT_BLOCK_SYNC;
      block_end <= 1'b0;
    end else if (acq_restart) begin
      block_sync <= 1'b0;
      block_pos <= 5'd0;
      missed <= 1'b0;
      block_event <= 1'b0;
      block_end <= 1'b0;
    end else if (state == SYNC) begin
      block_event <= 1'b0;
      block_end <= 1'b0;
      if (locked_before && !locked) begin
        block_sync <= 1'b0;
        block_pos <= 5'd0;
      end else if (block_sync) begin
        block_pos <= block_pos + 5'd1;
        if (block_pos == 5'd30) begin
          block_end <= 1'b1;
          missed <= !word_ok;
          if (!word_ok && missed) begin
            block_sync <= 1'b0;
            block_event <= 1'b1;
            block_event_code <= EVENT_BLOCK_SYNC_LOST;
          end
        end
      end else if (measured && locked_before && locked && word_ok) begin
        block_sync <= 1'b1;
        block_pos <= 5'd31;
        missed <= 1'b0;
        block_end <= 1'b1;
        block_event <= 1'b1;
        block_event_code <= EVENT_BLOCK_SYNC;
      end
    end
  end

  // SYMBOL STATE
  logic [27:0] symbol_count;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 28'd0;
      measured <= 1'b0;
      rotate <= 1'b0;
      timing_on <= 1'b0;
    end else if (acq_restart) begin
      symbol_count <= 28'd0;
      measured <= 1'b0;
      rotate <= 1'b0;
      timing_on <= 1'b0;
    end else begin
      if ((state == IDLE) && fft_done) begin
        rotate <= measured && (slip_prior != SLIP_NONE);
        timing_on <= measured && !holdoff;
      end
      if (state == POST) begin
        measured <= 1'b1;
        if (symbol_count != 28'hfff_ffff) begin
          symbol_count <= symbol_count + 28'd1;
        end
      end
    end
  end

  // LOCK EVENTS
  logic       lock_event;
  logic [3:0] lock_event_code;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_event <= 1'b0;
      lock_event_code <= EVENT_LOCK;
    end else if (acq_restart) begin
      lock_event <= 1'b0;
    end else if (state == SYNC) begin
      lock_event <= locked != locked_before;
      lock_event_code <= locked ? EVENT_LOCK : EVENT_LOSS_OF_LOCK;
    end
  end

  // OUTPUTS
  // A restart reports the loss of a lock that it ends and clears the held
  // lock and block sync. The symbol in progress is dropped without symbol
  // end, post_done or correction. Broadcast data, the symbol sums and the
  // control word come straight from their registers, which hold still while
  // their strobes are high and, for the sums, until the next fft_done.
  assign bc_index = bin_rd_index;
  assign bc_data = {bin_real, bin_imag};
  assign bc_prev_data = {previous_real, previous_imag};
  assign bc_signal = corr_real[35:0];
  assign bc_energy = energy;
  assign scch_word = control_shift;

  // Strobes clear in idle and stay on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_symbol_end <= 1'b0;
      event_valid <= 1'b0;
      scch_valid <= 1'b0;
      post_done <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      bc_valid <= (state == BINS) && (step == 5'(BROADCAST_STEP)) && !acq_restart;
      bc_symbol_end <= (state == FINISH) && !acq_restart;
      event_valid <= acq_restart ? locked : ((state == FINISH) && (lock_event || block_event));
      scch_valid <= (state == FINISH) && block_end && !acq_restart;
      post_done <= (state == POST) && !acq_restart;
      corr_valid <= (state == POST) && !acq_restart;
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_locked <= 1'b0;
      bc_block_sync <= 1'b0;
      bc_block_pos <= 5'd0;
      bc_bit <= 1'b0;
      event_code <= 4'd0;
      event_data <= 28'd0;
      corr_slip <= SLIP_NONE;
    end else begin
      if (acq_restart) begin
        event_code <= EVENT_LOSS_OF_LOCK;
        event_data <= symbol_count;
        bc_locked <= 1'b0;
        bc_block_sync <= 1'b0;
        bc_block_pos <= 5'd0;
      end else if (state == FINISH) begin
        event_code <= lock_event ? lock_event_code : block_event_code;
        event_data <= symbol_count;
        bc_locked <= locked;
        bc_block_sync <= block_sync;
        bc_block_pos <= block_sync ? block_pos : 5'd0;
        bc_bit <= bit_now;
      end
      if (state == POST) begin
        corr_slip <= slip_now;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (bin_rd_valid && (state == BINS)) begin
      bin_port_latency: assert (step == 5'(READ_STEP))
        else $error("bin read data outside the expected cycle");
    end
    if (fft_done && !acq_restart) begin
      fft_done_idle: assert (state == IDLE)
        else $error("fft_done while the tracker is busy");
    end
  end

endmodule
