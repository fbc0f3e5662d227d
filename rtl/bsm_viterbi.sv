// Tail-biting Viterbi decoder of the 80-bit PIDS frame, K = 7, rate 1/3 mother code.
module bsm_viterbi #(
  parameter int ACS_UNITS = 16                    // 8, 16, 32 or 64
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic       start,
  input  logic       abort,

  output logic [6:0] soft_step,                   // frame step whose soft values are wanted
  input  logic [8:0] soft_values,                 // {165, 171, 133} soft values of that step
  input  logic [2:0] soft_erased,                 // punctured values of that step

  output logic       bit_valid,
  output logic       bit_value,
  output logic       bit_last
);

  localparam int STATES = 64;
  localparam int HALF = 32;
  localparam int WIDTH = 9;
  localparam int BRANCH_WIDTH = 5;
  localparam int CYCLES = STATES / ACS_UNITS;
  localparam int BUTTERFLIES = ACS_UNITS / 2;
  localparam int TAIL = STATES - ACS_UNITS;

  localparam logic [6:0] G133 = 7'o133;
  localparam logic [6:0] G171 = 7'o171;
  localparam logic [6:0] G165 = 7'o165;

  localparam logic [6:0] START_STEP = 7'd56;
  localparam logic [6:0] FRAME_LAST = 7'd79;
  localparam logic [6:0] LAST_POSITION = 7'd127;
  localparam logic [6:0] SEARCH_LAST = 7'd64;
  localparam logic [6:0] ISSUE_LAST = 7'd103;
  localparam logic [6:0] TRACE_LAST = 7'd105;
  localparam logic [6:0] OUTPUT_FIRST = 7'd24;
  localparam logic [6:0] OUTPUT_LAST = 7'd103;

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    RUN,
    SEARCH,
    TRACE
  } mode_t;

  // SEQUENCE
  mode_t      mode;
  logic [2:0] cycle;                              // cycle within a trellis step
  logic [6:0] position;                           // trellis step in the ACS units
  logic [6:0] count;                              // cycle of the search or traceback
  logic [6:0] fetch_step;
  logic       prime_done;
  logic       last_cycle;
  logic       step_done;
  logic       advance;

  assign last_cycle = cycle == 3'(CYCLES - 1);
  assign step_done = (mode == RUN) && last_cycle;
  assign advance = (mode == PRIME) || step_done;
  assign soft_step = fetch_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      cycle <= 3'd0;
      position <= 7'd0;
      count <= 7'd0;
      fetch_step <= START_STEP;
      prime_done <= 1'b0;
    end else if (abort) begin
      mode <= IDLE;
      cycle <= 3'd0;
    end else begin
      case (mode)
        IDLE: begin
          if (start) begin
            mode <= PRIME;
            cycle <= 3'd0;
            position <= 7'd0;
            fetch_step <= START_STEP;
            prime_done <= 1'b0;
          end
        end
        PRIME: begin
          prime_done <= 1'b1;
          if (prime_done) begin
            mode <= RUN;
          end
        end
        RUN: begin
          cycle <= last_cycle ? 3'd0 : cycle + 3'd1;
          if (last_cycle) begin
            position <= position + 7'd1;
            if (position == LAST_POSITION) begin
              mode <= SEARCH;
              count <= 7'd0;
            end
          end
        end
        SEARCH: begin
          count <= count + 7'd1;
          if (count == SEARCH_LAST) begin
            mode <= TRACE;
            count <= 7'd0;
          end
        end
        TRACE: begin
          count <= count + 7'd1;
          if (count == TRACE_LAST) begin
            mode <= IDLE;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
      if (advance) begin
        fetch_step <= (fetch_step == FRAME_LAST) ? 7'd0 : fetch_step + 7'd1;
      end
    end
  end

  // CLOCK GATE
  // Every data register of the decoder, survivor read capture included, is
  // clocked only from the start of a decode until it returns to idle.
  logic decoder_clk;

  bsm_clock_gate u_clock_gate_decoder (
    .clk         (clk),
    .enable      (start | (mode != IDLE)),
    .test_enable (scan_mode),
    .gated_clk   (decoder_clk)
  );

  // BRANCH METRICS
  // The soft values of a step are fetched one step ahead, and the eight branch
  // metrics are formed from them while the step before runs.
  logic [8:0]              fetched_values;
  logic [2:0]              fetched_erased;
  logic [BRANCH_WIDTH-1:0] branch_metric [8];

  always_ff @(posedge decoder_clk) begin
    if (advance) begin
      fetched_values <= soft_values;
      fetched_erased <= soft_erased;
      for (int label = 0; label < 8; label++) begin
        branch_metric[label] <= label_metric(3'(label), fetched_values, fetched_erased);
      end
    end
  end

  // ADD-COMPARE-SELECT
  // In cycle c of a step, butterfly b handles j = c * BUTTERFLIES + b. It reads
  // states 2j and 2j+1 from the first two places of the metric register and
  // makes states j (unit b) and j + 32 (unit BUTTERFLIES + b).
  logic [WIDTH-1:0]     metric [STATES];
  logic [WIDTH-1:0]     acs_metric [ACS_UNITS];
  logic [ACS_UNITS-1:0] acs_decision;

  for (genvar b = 0; b < BUTTERFLIES; b++) begin : g_butterfly
    logic [4:0]              index;
    logic [2:0]              label;
    logic [BRANCH_WIDTH-1:0] same_branch;
    logic [BRANCH_WIDTH-1:0] flip_branch;

    assign index = 5'(int'(cycle) * BUTTERFLIES + b);
    assign label = butterfly_label(index);
    assign same_branch = branch_metric[label];
    assign flip_branch = branch_metric[~label];

    bsm_acs #(
      .WIDTH        (WIDTH),
      .BRANCH_WIDTH (BRANCH_WIDTH)
    ) u_acs_low (
      .even_metric (metric[2*b]),
      .odd_metric  (metric[2*b+1]),
      .even_branch (same_branch),
      .odd_branch  (flip_branch),
      .metric      (acs_metric[b]),
      .decision    (acs_decision[b])
    );

    bsm_acs #(
      .WIDTH        (WIDTH),
      .BRANCH_WIDTH (BRANCH_WIDTH)
    ) u_acs_high (
      .even_metric (metric[2*b]),
      .odd_metric  (metric[2*b+1]),
      .even_branch (flip_branch),
      .odd_branch  (same_branch),
      .metric      (acs_metric[BUTTERFLIES+b]),
      .decision    (acs_decision[BUTTERFLIES+b])
    );
  end

  // PATH METRICS
  // Every cycle the register moves down by ACS_UNITS places and the new metrics
  // enter at the top. In the last cycle of a step the move also reorders the
  // register into state order, so the next step reads it from the bottom again.
  logic [WIDTH-1:0] metric_next [STATES];

  for (genvar q = 0; q < STATES; q++) begin : g_metric_next
    localparam int SETTLE = settle_place(q);
    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] settled;

    if (q < TAIL) begin : g_shift_from_register
      assign shifted = metric[q+ACS_UNITS];
    end else begin : g_shift_from_acs
      assign shifted = acs_metric[q-TAIL];
    end

    if (SETTLE < TAIL) begin : g_settle_from_register
      assign settled = metric[SETTLE+ACS_UNITS];
    end else begin : g_settle_from_acs
      assign settled = acs_metric[SETTLE-TAIL];
    end

    assign metric_next[q] = last_cycle ? settled : shifted;
  end

  always_ff @(posedge decoder_clk) begin
    if (mode == IDLE && start) begin
      for (int q = 0; q < STATES; q++) begin
        metric[q] <= '0;
      end
    end else if (mode == RUN) begin
      for (int q = 0; q < STATES; q++) begin
        metric[q] <= metric_next[q];
      end
    end
  end

  // DECISIONS
  logic [STATES-1:0] decision_word;               // bit s is the decision of state s

  always_ff @(posedge decoder_clk) begin
    if (mode == RUN) begin
      for (int s = 0; s < STATES; s++) begin
        if (cycle == 3'((s % HALF) / BUTTERFLIES)) begin
          decision_word[s] <= acs_decision[(s / HALF) * BUTTERFLIES + (s % HALF) % BUTTERFLIES];
        end
      end
    end
  end

  // SURVIVOR WRITES
  // Word 0 of a finished step (states 0 to 31) is written in the next cycle and
  // word 1 in the one after, at address {position, word}.
  logic       write_low;
  logic       write_high;
  logic [6:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
      write_position <= 7'd0;
    end else begin
      write_low <= step_done && !abort;
      write_high <= write_low && (ACS_UNITS < STATES) && !abort;
      if (step_done) begin
        write_position <= position;
      end
    end
  end

  // BEST STATE
  // The search reads one final metric a cycle. The best state register then
  // carries the traceback state.
  logic [WIDTH-1:0] candidate_metric;
  logic [5:0]       candidate_state;
  logic             candidate_valid;
  logic [WIDTH-1:0] best_metric;
  logic [WIDTH-1:0] best_difference;
  logic [5:0]       trace_state;
  logic             trace_bit;
  logic             trace_use;
  logic [6:0]       use_position;

  assign best_difference = candidate_metric - best_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (mode == SEARCH) && !count[6] && !abort;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (mode == SEARCH) begin
      candidate_metric <= metric[count[5:0]];
      candidate_state <= count[5:0];
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (candidate_valid && (candidate_state == 6'd0 || best_difference[WIDTH-1])) begin
      best_metric <= candidate_metric;
      trace_state <= candidate_state;
    end else if (trace_use) begin
      trace_state <= {trace_state[4:0], trace_bit};
    end
  end

  // TRACEBACK
  // A read is issued two cycles before its word is used. The word of step p is
  // picked by bit 5 of its state, which is bit 3 of the state two steps later,
  // so the address never waits for a decision.
  logic       issue_active;
  logic [6:0] issue_position;
  logic       issue_word;
  logic [31:0] read_data;
  logic [31:0] read_word;

  assign issue_active = (mode == TRACE) && (count <= ISSUE_LAST);
  assign issue_position = LAST_POSITION - count;
  assign trace_use = (mode == TRACE) && (count >= 7'd2);
  assign use_position = issue_position + 7'd2;
  assign trace_bit = read_word[trace_state[4:0]];

  always_comb begin
    if (count == 7'd0) begin
      issue_word = trace_state[5];
    end else if (count == 7'd1) begin
      issue_word = trace_state[4];
    end else begin
      issue_word = trace_state[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      bit_last <= 1'b0;
    end else begin
      bit_valid <= trace_use && (use_position <= OUTPUT_LAST) && !abort;
      bit_value <= trace_state[5];
      bit_last <= trace_use && (use_position == OUTPUT_FIRST) && !abort;
    end
  end

  // SURVIVOR RAM
  logic        ram_en;
  logic        ram_write;
  logic        ram_read;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] unused_rdata;

  assign ram_write = write_low || write_high;
  assign ram_en = ram_write || ram_read;

  always_comb begin
    if (write_low) begin
      ram_addr = {write_position, 1'b0};
    end else if (write_high) begin
      ram_addr = {write_position, 1'b1};
    end else begin
      ram_addr = {issue_position, issue_word};
    end
  end

  always_ff @(posedge decoder_clk) begin
    read_data <= ram_rdata;
  end

  bsm_sram_256x32 #(.PORT_B_USED(1'b0)) u_survivor_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (ram_en),
    .a_we      (ram_write),
    .a_addr    (ram_addr),
    .a_wdata   (ram_wdata),
    .a_rdata   (ram_rdata),
    .b_en      (1'b0),
    .b_addr    (8'd0),
    .b_rdata   (unused_rdata)
  );

  // SECOND DECISION WORD
  // At 64 units a step ends every cycle and the RAM takes one word a cycle, so
  // word 1 goes to a register buffer instead.
  if (ACS_UNITS == STATES) begin : g_high_buffer
    logic [31:0] high_buffer [128];
    logic [6:0]  read_position;
    logic [31:0] buffer_word;

    always_ff @(posedge decoder_clk) begin
      if (write_low) begin
        high_buffer[write_position] <= decision_word[63:32];
      end
    end

    always_ff @(posedge decoder_clk) begin
      read_position <= issue_position;
      buffer_word <= high_buffer[read_position];
    end

    assign ram_wdata = decision_word[31:0];
    assign ram_read = issue_active && !issue_word;
    assign read_word = trace_state[5] ? buffer_word : read_data;
  end else begin : g_high_ram
    logic [31:0] high_word;

    always_ff @(posedge decoder_clk) begin
      if (write_low) begin
        high_word <= decision_word[63:32];
      end
    end

    assign ram_wdata = write_low ? decision_word[31:0] : high_word;
    assign ram_read = issue_active;
    assign read_word = read_data;
  end

  // FUNCTIONS
  function automatic logic [BRANCH_WIDTH-1:0] label_metric(
    input logic [2:0] label,
    input logic [8:0] values,
    input logic [2:0] erased
  );
    logic [BRANCH_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < 3; k++) begin
      if (!erased[k]) begin
        total = total + BRANCH_WIDTH'(values[3*k +: 3] ^ {3{label[k]}});
      end
    end
    return total;
  endfunction

  // Code bits of the branch from state 2j with input 0. The three generators
  // tap both ends of the register, so the other branches of the butterfly carry
  // this label or its complement.
  function automatic logic [2:0] butterfly_label(input logic [4:0] j);
    logic [6:0] register_bits;
    register_bits = {1'b0, j, 1'b0};
    return {^(register_bits & G165), ^(register_bits & G171), ^(register_bits & G133)};
  endfunction

  // Place of state s in the metric register after a step of plain moves.
  function automatic int settle_place(input int s);
    if (s < HALF) begin
      return (s / BUTTERFLIES) * ACS_UNITS + s % BUTTERFLIES;
    end
    return ((s - HALF) / BUTTERFLIES) * ACS_UNITS + BUTTERFLIES + (s - HALF) % BUTTERFLIES;
  endfunction

endmodule
