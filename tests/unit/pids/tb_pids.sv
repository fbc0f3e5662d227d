`timescale 1ns/1ps

module tb_pids #(
  parameter int ACS_UNITS = 16
);

  localparam real PERIOD = 11.997;
  localparam int  CYCLES = 64 / ACS_UNITS;
  localparam int  MAX_SYMBOLS = 1024;
  localparam int  MAX_FRAMES = 64;
  localparam int  SYMBOL_WORDS = 10;               // control, 4 bins, 4 previous bins, soft values
  localparam int  STEPS = 128;
  localparam int  DEMAP_GAP = 330;
  localparam int  DECODE_GAP = 360 + 130 * CYCLES + 200;
  localparam int  ABORT_DELAY = 400;
  localparam int  WATCHDOG = 3000000;
  localparam int  DECODE_CYCLES = 128 * CYCLES + 175;
  localparam int  FRAME_LATENCY = 128 * CYCLES + 480;

  localparam int PRESENT_SHIFT = 0;
  localparam int POSITION_SHIFT = 4;
  localparam int SYNC_BIT = 9;
  localparam int LOCKED_BIT = 10;
  localparam int RESTART_BIT = 11;
  localparam int ABORT_BIT = 12;
  localparam int SOFT_BIT = 13;
  localparam int DECODE_BIT = 14;
  localparam int BIN_WORD = 1;
  localparam int PREVIOUS_WORD = 5;
  localparam int SOFT_WORD = 9;

  localparam logic [10:0] PIDS_BIN [4] = '{11'd357, 11'd358, 11'd1690, 11'd1691};

  // VECTORS
  logic [31:0] symbol_words [MAX_SYMBOLS*SYMBOL_WORDS];
  logic [31:0] frame_words [MAX_FRAMES*4];
  logic [31:0] decision_words [MAX_FRAMES*STEPS*2];
  logic [31:0] counts [2];
  int          symbol_count;
  int          decode_count;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        acq_restart = 1'b0;
  logic        bc_valid = 1'b0;
  logic [10:0] bc_index = '0;
  logic [31:0] bc_data = '0;
  logic [31:0] bc_prev_data = '0;
  logic        bc_symbol_end = 1'b0;
  logic        bc_locked = 1'b0;
  logic        bc_block_sync = 1'b0;
  logic [4:0]  bc_block_pos = '0;
  logic        pids_valid;
  logic [79:0] pids_frame;
  logic        pids_crc_ok;

  always #(PERIOD / 2.0) clk = ~clk;

  bsm_pids #(
    .ACS_UNITS (ACS_UNITS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .acq_restart   (acq_restart),
    .bc_valid      (bc_valid),
    .bc_index      (bc_index),
    .bc_data       (bc_data),
    .bc_prev_data  (bc_prev_data),
    .bc_symbol_end (bc_symbol_end),
    .bc_locked     (bc_locked),
    .bc_block_sync (bc_block_sync),
    .bc_block_pos  (bc_block_pos),
    .pids_valid    (pids_valid),
    .pids_frame    (pids_frame),
    .pids_crc_ok   (pids_crc_ok)
  );

  int errors = 0;
  longint cycle_number = 0;

  always @(posedge clk) begin
    cycle_number <= cycle_number + 1;
  end

  // SOFT VALUES
  logic [23:0] soft_expected [$];
  logic [23:0] soft_collected;
  int          soft_place = 0;
  int          soft_checked = 0;

  always @(posedge clk) begin
    if (rst_n && dut.emit) begin
      soft_collected[3*soft_place +: 3] = dut.soft_value;
      soft_place = soft_place + 1;
      if (soft_place == 8) begin
        soft_place = 0;
        if (soft_expected.size() == 0) begin
          $error("soft values of a symbol that should not be demapped");
          errors++;
        end else begin
          if (soft_collected !== soft_expected[0]) begin
            $error("soft values %h, model %h", soft_collected, soft_expected[0]);
            errors++;
          end
          void'(soft_expected.pop_front());
          soft_checked++;
        end
      end
    end
  end

  // DECISIONS AND STEP RATE
  int     decode_index = 0;
  int     step_writes = 0;
  int     ram_writes = 0;
  longint first_write;
  longint last_write;
  longint decode_started;
  longint frame_symbol_end;

  always @(posedge clk) begin
    if (rst_n && bc_symbol_end && bc_block_pos == 5'd31) begin
      frame_symbol_end = cycle_number;
    end
    if (rst_n && dut.decode_start) begin
      decode_index++;
      step_writes = 0;
      ram_writes = 0;
      decode_started = cycle_number;
    end
    if (rst_n && dut.u_viterbi.u_survivor_ram.a_en && dut.u_viterbi.u_survivor_ram.a_we) begin
      ram_writes++;
    end
    if (rst_n && dut.u_viterbi.write_low) begin
      int base;
      base = ((decode_index - 1) * STEPS + int'(dut.u_viterbi.write_position)) * 2;
      if (dut.u_viterbi.decision_word !== {decision_words[base+1], decision_words[base]}) begin
        $error("decode %0d step %0d decisions %h, model %h%h", decode_index, dut.u_viterbi.write_position,
               dut.u_viterbi.decision_word, decision_words[base+1], decision_words[base]);
        errors++;
      end
      if (step_writes == 0) begin
        first_write = cycle_number;
      end else if (cycle_number - last_write != longint'(CYCLES)) begin
        $error("trellis step after %0d cycles, expected %0d", cycle_number - last_write, CYCLES);
        errors++;
      end
      last_write = cycle_number;
      step_writes++;
    end
  end

  // FRAMES
  int frame_index = 0;
  int frames_received = 0;

  always @(posedge clk) begin
    if (rst_n && $isunknown(pids_valid)) begin
      $error("pids_valid unknown");
      errors++;
    end
    if (rst_n && pids_valid === 1'b1) begin
      logic [79:0] expected_frame;
      logic        expected_ok;
      while (frame_index < decode_count && frame_words[4*frame_index+3][0]) begin
        frame_index++;
      end
      if (frame_index >= decode_count) begin
        $error("frame that the model does not decode");
        errors++;
      end else begin
        expected_frame = {frame_words[4*frame_index], frame_words[4*frame_index+1], frame_words[4*frame_index+2][31:16]};
        expected_ok = frame_words[4*frame_index+2][0];
        if (pids_frame !== expected_frame || pids_crc_ok !== expected_ok) begin
          $error("frame %h crc_ok %b, model %h %b", pids_frame, pids_crc_ok, expected_frame, expected_ok);
          errors++;
        end
        if (step_writes != STEPS) begin
          $error("%0d trellis steps written, expected %0d", step_writes, STEPS);
          errors++;
        end
        if (ram_writes != STEPS * (ACS_UNITS == 64 ? 1 : 2)) begin
          $error("%0d survivor RAM writes in a frame", ram_writes);
          errors++;
        end
        if (cycle_number - decode_started != longint'(DECODE_CYCLES)
            || cycle_number - frame_symbol_end != longint'(FRAME_LATENCY)) begin
          $error("frame after %0d cycles from the start and %0d from the symbol end, expected %0d and %0d",
                 cycle_number - decode_started, cycle_number - frame_symbol_end, DECODE_CYCLES, FRAME_LATENCY);
          errors++;
        end
        if (frame_index == 0) begin
          $display("FIGURE pids_cycles_per_step %0.2f", real'(last_write - first_write) / real'(STEPS - 1));
          $display("FIGURE pids_decode_cycles %0d", cycle_number - decode_started);
          $display("FIGURE pids_frame_latency %0d", cycle_number - frame_symbol_end);
        end
        frame_index++;
      end
      frames_received++;
    end
  end

  // DRIVER
  // Inputs change 1 ns after the rising edge. The unit's gated clocks rise a few
  // deltas after clk, and Verilator lets them see an input that the testbench
  // changes at the edge itself.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic broadcast(input int symbol);
    logic [31:0] control;
    int          bin_list [$];
    control = symbol_words[SYMBOL_WORDS*symbol];
    for (int m = 0; m < 11; m++) begin
      bin_list.push_back(356 + 19 * m);
      bin_list.push_back(2048 - 356 - 19 * m);
    end
    for (int k = 0; k < 4; k++) begin
      bin_list.push_back(int'(PIDS_BIN[k]));
    end
    bin_list.sort();
    foreach (bin_list[i]) begin
      int k;
      k = -1;
      for (int p = 0; p < 4; p++) begin
        if (bin_list[i] == int'(PIDS_BIN[p])) begin
          k = p;
        end
      end
      if (k < 0 || control[PRESENT_SHIFT+k]) begin
        bc_valid <= 1'b1;
        bc_index <= 11'(bin_list[i]);
        bc_data <= (k < 0) ? $urandom : symbol_words[SYMBOL_WORDS*symbol+BIN_WORD+k];
        bc_prev_data <= (k < 0) ? $urandom : symbol_words[SYMBOL_WORDS*symbol+PREVIOUS_WORD+k];
        next_edge();
        bc_valid <= 1'b0;
        bc_index <= 11'($urandom);
        bc_data <= $urandom;
        bc_prev_data <= $urandom;
      end
      repeat ($urandom_range(0, 2)) next_edge();
    end
    if (control[SOFT_BIT]) begin
      soft_expected.push_back(symbol_words[SYMBOL_WORDS*symbol+SOFT_WORD][23:0]);
    end
    bc_symbol_end <= 1'b1;
    bc_locked <= control[LOCKED_BIT];
    bc_block_sync <= control[SYNC_BIT];
    bc_block_pos <= control[POSITION_SHIFT +: 5];
    next_edge();
    bc_symbol_end <= 1'b0;
    bc_locked <= 1'($urandom);
    bc_block_sync <= 1'($urandom);
    bc_block_pos <= 5'($urandom);
  endtask

  task automatic restart_pulse();
    acq_restart <= 1'b1;
    next_edge();
    acq_restart <= 1'b0;
    repeat (3) next_edge();
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/pids/vectors";
    end
    $readmemh({directory, "/symbols.hex"}, symbol_words);
    $readmemh({directory, "/frames.hex"}, frame_words);
    $readmemh({directory, "/decisions.hex"}, decision_words);
    $readmemh({directory, "/counts.hex"}, counts);
    symbol_count = int'(counts[0]);
    decode_count = int'(counts[1]);

    repeat (4) next_edge();
    rst_n <= 1'b1;
    repeat (4) next_edge();

    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      logic [31:0] control;
      control = symbol_words[SYMBOL_WORDS*symbol];
      if (control[RESTART_BIT]) begin
        restart_pulse();
      end
      broadcast(symbol);
      if (control[DECODE_BIT] && control[ABORT_BIT]) begin
        repeat (ABORT_DELAY) next_edge();
        restart_pulse();
        repeat (DECODE_GAP - ABORT_DELAY) next_edge();
      end else if (control[DECODE_BIT]) begin
        repeat (DECODE_GAP) next_edge();
      end else begin
        repeat (DEMAP_GAP) next_edge();
      end
    end
    repeat (100) next_edge();

    if (decode_index != decode_count) begin
      $error("%0d decodes started, model %0d", decode_index, decode_count);
      errors++;
    end
    while (frame_index < decode_count && frame_words[4*frame_index+3][0]) begin
      frame_index++;
    end
    if (frame_index != decode_count) begin
      $error("%0d frames decoded, model %0d", frame_index, decode_count);
      errors++;
    end
    if (soft_expected.size() != 0) begin
      $error("%0d symbols not demapped", soft_expected.size());
      errors++;
    end
    $display("ACS_UNITS %0d: %0d symbols, %0d soft checks, %0d decodes, %0d frames", ACS_UNITS, symbol_count,
             soft_checked, decode_index, frames_received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
