module tb_tracker;

  localparam int LATENCY = 4;
  localparam int SLOTS = 26;
  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_BROADCAST = MAX_SYMBOLS * SLOTS;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  // DEVICE
  logic        acq_restart = 1'b0;
  logic [31:0] nco_offset = 32'd0;
  logic        fft_done = 1'b0;
  logic        bin_rd_en;
  logic [10:0] bin_rd_index;
  logic        bin_rd_valid = 1'b0;
  logic [31:0] bin_rd_data = 32'd0;
  logic        post_done;
  logic        bc_valid;
  logic [10:0] bc_index;
  logic [31:0] bc_data;
  logic [31:0] bc_prev_data;
  logic        bc_symbol_end;
  logic        bc_locked;
  logic        bc_block_sync;
  logic [4:0]  bc_block_pos;
  logic        bc_bit;
  logic [35:0] bc_signal;
  logic [35:0] bc_energy;
  logic        corr_valid;
  logic [31:0] corr_freq;
  logic [1:0]  corr_slip;
  logic        event_valid;
  logic [3:0]  event_code;
  logic [27:0] event_data;
  logic        scch_valid;
  logic [31:0] scch_word;
  logic [15:0] threshold_high = 16'd0;
  logic [15:0] threshold_low = 16'd0;
  logic        force_enable = 1'b0;
  logic        force_value = 1'b0;
  logic        force_post = 1'b0;
  logic        qual_post;
  logic [15:0] qual_word;
  logic        report_valid;
  logic [31:0] report_word;

  bsm_tracker #(
    .BIN_READ_LATENCY (LATENCY)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .acq_restart   (acq_restart),
    .nco_offset    (nco_offset),
    .fft_done      (fft_done),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_index  (bin_rd_index),
    .bin_rd_valid  (bin_rd_valid),
    .bin_rd_data   (bin_rd_data),
    .post_done     (post_done),
    .bc_valid      (bc_valid),
    .bc_index      (bc_index),
    .bc_data       (bc_data),
    .bc_prev_data  (bc_prev_data),
    .bc_symbol_end (bc_symbol_end),
    .bc_locked     (bc_locked),
    .bc_block_sync (bc_block_sync),
    .bc_block_pos  (bc_block_pos),
    .bc_bit        (bc_bit),
    .bc_signal     (bc_signal),
    .bc_energy     (bc_energy),
    .corr_valid    (corr_valid),
    .corr_freq     (corr_freq),
    .corr_slip     (corr_slip),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_data    (event_data),
    .scch_valid    (scch_valid),
    .scch_word     (scch_word)
  );

  bsm_quality u_quality (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .acq_restart    (acq_restart),
    .bc_symbol_end  (bc_symbol_end),
    .bc_locked      (bc_locked),
    .bc_block_sync  (bc_block_sync),
    .bc_block_pos   (bc_block_pos),
    .bc_bit         (bc_bit),
    .bc_signal      (bc_signal),
    .bc_energy      (bc_energy),
    .threshold_high (threshold_high),
    .threshold_low  (threshold_low),
    .force_enable   (force_enable),
    .force_value    (force_value),
    .force_post     (force_post),
    .qual_post      (qual_post),
    .qual_word      (qual_word),
    .report_valid   (report_valid),
    .report_word    (report_word)
  );

  // EXPECTED RESULTS
  string       directory;
  logic [31:0] counts [8];
  logic [31:0] stimulus [MAX_BROADCAST];
  logic [31:0] control [MAX_SYMBOLS * 3];
  logic [31:0] broadcast [MAX_BROADCAST * 3];
  logic [31:0] ends [MAX_SYMBOLS * 4];
  logic [31:0] corrections [MAX_SYMBOLS * 2];
  logic [31:0] events [MAX_SYMBOLS * 2];
  logic [31:0] words [MAX_SYMBOLS];
  logic [31:0] posts [MAX_SYMBOLS * 2];
  logic [31:0] reports [MAX_SYMBOLS];

  int errors = 0;
  int seen_broadcast = 0;
  int seen_ends = 0;
  int seen_corrections = 0;
  int seen_events = 0;
  int seen_words = 0;
  int seen_posts = 0;
  int seen_reports = 0;
  int seen_posted_done = 0;
  bit dropping = 1'b0;
  bit jitter = 1'b0;

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  // FFT BIN PORT
  // A stand-in for the transform store: the current symbol's stimulus at their
  // natural index, returned a fixed number of cycles after the request.
  logic [31:0] store [2048];

  always @(posedge clk) begin
    if (bin_rd_en) begin
      automatic logic [10:0] index = bin_rd_index;
      automatic int          delay = LATENCY - 1;
      if (jitter) begin
        delay += $urandom_range(0, 2);
      end
      fork
        begin
          repeat (delay) @(posedge clk);
          bin_rd_valid <= 1'b1;
          bin_rd_data <= store[index];
          @(posedge clk);
          bin_rd_valid <= 1'b0;
          bin_rd_data <= 32'hdead_beef;
        end
      join_none
    end
  end

  // MONITORS
  always @(posedge clk) begin
    if (rst_n && bc_valid && !dropping) begin
      if (seen_broadcast >= counts[1]) begin
        fail($sformatf("extra broadcast of bin %0d", bc_index));
      end else if ({21'd0, bc_index} != broadcast[3 * seen_broadcast] || bc_data != broadcast[3 * seen_broadcast + 1]
                   || bc_prev_data != broadcast[3 * seen_broadcast + 2]) begin
        fail($sformatf("broadcast %0d: bin %0d %h %h, expected bin %0d %h %h", seen_broadcast, bc_index, bc_data,
                       bc_prev_data, broadcast[3 * seen_broadcast], broadcast[3 * seen_broadcast + 1],
                       broadcast[3 * seen_broadcast + 2]));
      end
      seen_broadcast++;
    end
    if (rst_n && bc_symbol_end) begin
      if (seen_ends >= counts[2]) begin
        fail("extra symbol end");
      end else if ({31'd0, bc_bit} != ends[4 * seen_ends] || {31'd0, bc_locked} != ends[4 * seen_ends + 1]
                   || {31'd0, bc_block_sync} != ends[4 * seen_ends + 2] || {27'd0, bc_block_pos} != ends[4 * seen_ends + 3]) begin
        fail($sformatf("symbol end %0d: bit %0d locked %0d sync %0d pos %0d, expected %0d %0d %0d %0d", seen_ends,
                       bc_bit, bc_locked, bc_block_sync, bc_block_pos, ends[4 * seen_ends], ends[4 * seen_ends + 1],
                       ends[4 * seen_ends + 2], ends[4 * seen_ends + 3]));
      end
      seen_ends++;
    end
    if (rst_n && corr_valid) begin
      if (!post_done) begin
        fail("corr_valid without post_done");
      end
      if (seen_corrections >= counts[3]) begin
        fail("extra correction");
      end else if (corr_freq != corrections[2 * seen_corrections] || {30'd0, corr_slip} != corrections[2 * seen_corrections + 1]) begin
        fail($sformatf("correction %0d: %h %b, expected %h %b", seen_corrections, corr_freq, corr_slip,
                       corrections[2 * seen_corrections], corrections[2 * seen_corrections + 1][1:0]));
      end
      seen_corrections++;
    end
    if (rst_n && post_done) begin
      seen_posted_done++;
    end
    if (rst_n && event_valid) begin
      if (seen_events >= counts[4]) begin
        fail($sformatf("extra event %0d %0d", event_code, event_data));
      end else if ({28'd0, event_code} != events[2 * seen_events] || {4'd0, event_data} != events[2 * seen_events + 1]) begin
        fail($sformatf("event %0d: %0d %0d, expected %0d %0d", seen_events, event_code, event_data,
                       events[2 * seen_events], events[2 * seen_events + 1]));
      end
      seen_events++;
    end
    if (rst_n && scch_valid) begin
      if (seen_words >= counts[5]) begin
        fail("extra control word");
      end else if (scch_word != words[seen_words]) begin
        fail($sformatf("control word %0d: %h, expected %h", seen_words, scch_word, words[seen_words]));
      end
      seen_words++;
    end
    if (rst_n && qual_post) begin
      if (seen_posts >= counts[6]) begin
        fail("extra quality word");
      end else if ({16'd0, qual_word} != posts[seen_posts]) begin
        fail($sformatf("quality word %0d: %h, expected %h", seen_posts, qual_word, posts[seen_posts][15:0]));
      end
      seen_posts++;
    end
    if (rst_n && report_valid) begin
      if (seen_reports >= counts[7]) begin
        fail("extra report");
      end else if (report_word != reports[seen_reports]) begin
        fail($sformatf("report %0d: %h, expected %h", seen_reports, report_word, reports[seen_reports]));
      end
      seen_reports++;
    end
  end

  // UNKNOWN OUTPUTS
  always @(posedge clk) begin
    if (rst_n && ($isunknown({bin_rd_en, post_done, bc_valid, bc_symbol_end, corr_valid, event_valid, scch_valid,
                              qual_post, report_valid}))) begin
      fail("unknown control output");
    end
    if (rst_n && bc_valid && $isunknown({bc_index, bc_data, bc_prev_data})) begin
      fail("unknown broadcast");
    end
    if (rst_n && corr_valid && $isunknown({corr_freq, corr_slip})) begin
      fail("unknown correction");
    end
  end

  // STIMULUS
  // Worst case from fft_done to post_done for a port that answers in LATENCY cycles, with both
  // divisions running their full 11 cycles.
  localparam int READ_SPACING = (LATENCY + 2 > 8) ? LATENCY + 2 : 8;
  localparam int SYMBOL_CYCLES = 22 * (READ_SPACING + 10) + 4 * (READ_SPACING + 1) + 38;

  int tracker_cycles = 0;
  int quality_cycles = 0;

  task automatic run_symbol(int symbol);
    automatic logic [31:0] flags = control[3 * symbol];
    automatic int          cycles = 0;

    threshold_high <= control[3 * symbol + 2][31:16];
    threshold_low <= control[3 * symbol + 2][15:0];
    force_enable <= flags[3];
    force_value <= flags[4];
    @(posedge clk);
    if (flags[0]) begin
      nco_offset <= control[3 * symbol + 1];
      @(posedge clk);
      acq_restart <= 1'b1;
      @(posedge clk);
      acq_restart <= 1'b0;
      repeat (4) @(posedge clk);
    end
    if (flags[2]) begin
      force_post <= 1'b1;
      @(posedge clk);
      force_post <= 1'b0;
      repeat (4) @(posedge clk);
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      store[broadcast_index(slot)] = stimulus[SLOTS * symbol + slot];
    end
    fft_done <= 1'b1;
    @(posedge clk);
    fft_done <= 1'b0;

    // A forced post in the cycle that the symbol's word waits to leave.
    if (flags[5]) begin
      fork
        begin
          @(negedge clk iff u_quality.symbol_pending);
          force_post <= 1'b1;
          @(negedge clk);
          force_post <= 1'b0;
        end
      join_none
    end

    if (flags[1]) begin
      dropping = 1'b1;
      repeat (40 + symbol) @(posedge clk);
      nco_offset <= control[3 * symbol + 1];
      acq_restart <= 1'b1;
      @(posedge clk);
      acq_restart <= 1'b0;
      repeat (8) @(posedge clk);
      dropping = 1'b0;
      return;
    end

    while (!post_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail("no post_done");
        return;
      end
    end
    tracker_cycles = (cycles > tracker_cycles) ? cycles : tracker_cycles;
    if (!jitter && cycles > SYMBOL_CYCLES) begin
      fail($sformatf("symbol %0d: post_done %0d cycles after fft_done, at most %0d", symbol, cycles, SYMBOL_CYCLES));
    end
    while (!report_valid) begin
      @(posedge clk);
      cycles++;
      if (cycles > 4000) begin
        fail("no quality report");
        return;
      end
    end
    quality_cycles = (cycles > quality_cycles) ? cycles : quality_cycles;
    repeat (5 + $urandom_range(0, 20)) @(posedge clk);
  endtask

  function automatic int broadcast_index(int slot);
    int table_index [SLOTS] = '{356, 357, 358, 375, 394, 413, 432, 451, 470, 489, 508, 527, 546,
                                1502, 1521, 1540, 1559, 1578, 1597, 1616, 1635, 1654, 1673, 1690, 1691, 1692};
    return table_index[slot];
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "missing +dir=");
    end
    jitter = $test$plusargs("jitter");
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/bins.hex"}, stimulus);
    $readmemh({directory, "/control.hex"}, control);
    if (counts[1] != 0) $readmemh({directory, "/broadcast.hex"}, broadcast);
    if (counts[2] != 0) $readmemh({directory, "/ends.hex"}, ends);
    if (counts[3] != 0) $readmemh({directory, "/corrections.hex"}, corrections);
    if (counts[4] != 0) $readmemh({directory, "/events.hex"}, events);
    if (counts[5] != 0) $readmemh({directory, "/words.hex"}, words);
    if (counts[6] != 0) $readmemh({directory, "/posts.hex"}, posts);
    if (counts[7] != 0) $readmemh({directory, "/reports.hex"}, reports);

    nco_offset <= control[1];
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int symbol = 0; symbol < counts[0]; symbol++) begin
      run_symbol(symbol);
    end
    repeat (50) @(posedge clk);

    if (seen_broadcast != counts[1]) fail($sformatf("broadcasts %0d of %0d", seen_broadcast, counts[1]));
    if (seen_ends != counts[2]) fail($sformatf("symbol ends %0d of %0d", seen_ends, counts[2]));
    if (seen_corrections != counts[3]) fail($sformatf("corrections %0d of %0d", seen_corrections, counts[3]));
    if (seen_posted_done != counts[3]) fail($sformatf("post_done %0d of %0d", seen_posted_done, counts[3]));
    if (seen_events != counts[4]) fail($sformatf("events %0d of %0d", seen_events, counts[4]));
    if (seen_words != counts[5]) fail($sformatf("control words %0d of %0d", seen_words, counts[5]));
    if (seen_posts != counts[6]) fail($sformatf("quality words %0d of %0d", seen_posts, counts[6]));
    if (seen_reports != counts[7]) fail($sformatf("reports %0d of %0d", seen_reports, counts[7]));

    $display("FIGURE tracker_cycles %0d", tracker_cycles);
    $display("FIGURE quality_cycles %0d", quality_cycles);
    $display("symbols %0d, broadcasts %0d, events %0d, control words %0d, quality words %0d",
             counts[0], seen_broadcast, seen_events, seen_words, seen_posts);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
