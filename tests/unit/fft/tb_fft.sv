`timescale 1ns/1ps

module tb_fft;

  localparam int    SYMBOLS = 11;
  localparam int    POINTS = 2048;
  localparam real   PERIOD = 11.997;
  localparam int    BIN_LATENCY = 4;
  localparam int    CYCLE_LIMIT = 12000;
  localparam int    WATCHDOG = 400000;

  // SCENARIO
  typedef enum int {
    PLAIN,
    RESTART_RUN,
    RESTART_POST,
    HOLD_POST,
    RESTART_PENDING
  } action_t;

  int      length [SYMBOLS] = '{2160, 2160, 2159, 2161, 2160, 2160, 2160, 2160, 2160, 2160, 2160};
  int      gap_max [SYMBOLS] = '{8, 11, 8, 8, 8, 8, 14, 8, 9, 8, 8};
  int      read_gap [SYMBOLS] = '{0, 3, 0, 1, 0, 0, 2, 0, 0, 0, 0};
  bit      read_down [SYMBOLS] = '{0, 0, 1, 0, 0, 0, 0, 0, 1, 0, 0};   // bin 2047 was written last
  bit      post_last [SYMBOLS] = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0};   // post_done with the last request
  action_t action [SYMBOLS] = '{PLAIN, PLAIN, PLAIN, PLAIN, RESTART_RUN, HOLD_POST, PLAIN, RESTART_POST,
                                RESTART_PENDING, PLAIN, PLAIN};

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        acq_restart = 1'b0;
  logic        mix_valid = 1'b0;
  logic [31:0] mix_data = '0;
  logic        mix_last = 1'b0;
  logic        fft_ready;
  logic        fft_start;
  logic        ring_rd_en;
  logic [9:0]  ring_rd_offset;
  logic [31:0] ring_rd_low;
  logic [31:0] ring_rd_high;
  logic        fft_started;
  logic        twiddle_ready = 1'b0;
  logic        twiddle_fill_en = 1'b0;
  logic [7:0]  twiddle_fill_addr = '0;
  logic [31:0] twiddle_fill_data = '0;
  logic        fft_done;
  logic        bin_rd_en = 1'b0;
  logic [10:0] bin_rd_index = '0;
  logic        bin_rd_valid;
  logic [31:0] bin_rd_data;
  logic        post_done = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  bsm_input_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .acq_restart    (acq_restart),
    .mix_valid      (mix_valid),
    .mix_data       (mix_data),
    .mix_last       (mix_last),
    .fft_ready      (fft_ready),
    .fft_start      (fft_start),
    .ring_rd_en     (ring_rd_en),
    .ring_rd_offset (ring_rd_offset),
    .ring_rd_low    (ring_rd_low),
    .ring_rd_high   (ring_rd_high)
  );

  bsm_fft u_fft (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .acq_restart       (acq_restart),
    .fft_ready         (fft_ready),
    .fft_start         (fft_start),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_offset    (ring_rd_offset),
    .ring_rd_low       (ring_rd_low),
    .ring_rd_high      (ring_rd_high),
    .fft_started       (fft_started),
    .twiddle_ready     (twiddle_ready),
    .twiddle_fill_en   (twiddle_fill_en),
    .twiddle_fill_addr (twiddle_fill_addr),
    .twiddle_fill_data (twiddle_fill_data),
    .fft_done          (fft_done),
    .bin_rd_en         (bin_rd_en),
    .bin_rd_index      (bin_rd_index),
    .bin_rd_valid      (bin_rd_valid),
    .bin_rd_data       (bin_rd_data),
    .post_done         (post_done)
  );

  // VECTORS
  logic [31:0] twiddle_words [256];
  logic [31:0] window_words [SYMBOLS * POINTS];
  logic [31:0] expected_words [SYMBOLS * POINTS];

  // SHARED STATE
  int cycle = 0;
  int errors = 0;
  int window_queue [$];
  bit restart_flag = 1'b0;
  int compared_symbols = 0;
  int compared_bins = 0;
  int abandoned = 0;
  int fft_cycles = -1;
  int max_hold_wait = 0;
  int hold_wait = 0;
  int final_symbol_done = 0;
  int started_count = 0;
  bit reading = 1'b0;
  int done_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The ring's holding register must empty within eight cycles.
  always @(posedge clk) begin
    if (u_ring.hold_valid) begin
      hold_wait = hold_wait + 1;
      if (hold_wait > max_hold_wait) begin
        max_hold_wait = hold_wait;
      end
    end else begin
      hold_wait = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic pulse_restart();
    #1;
    acq_restart = 1'b1;
    window_queue.delete();
    restart_flag = 1'b1;
    @(posedge clk);
    #1;
    acq_restart = 1'b0;
  endtask

  // Requests outside the readout are ignored.
  task automatic stray_reads(input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge clk);
      #1;
      bin_rd_en = 1'b1;
      bin_rd_index = 11'($urandom());
    end
    @(posedge clk);
    #1;
    bin_rd_en = 1'b0;
    repeat (BIN_LATENCY + 2) @(posedge clk);
  endtask

  // TWIDDLE FILL
  task automatic fill_twiddles();
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #1;
      twiddle_fill_en = 1'b1;
      twiddle_fill_addr = 8'(address);
      twiddle_fill_data = twiddle_words[address];
      @(posedge clk);
      #1;
      twiddle_fill_en = 1'b0;
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    repeat (2) @(posedge clk);
    #1;
    twiddle_ready = 1'b1;
  endtask

  // MIXER SIDE
  task automatic feed();
    int symbol = 0;
    while (symbol < SYMBOLS) begin
      bit restarted = 1'b0;
      int n = 0;
      while (window_queue.size() > 0) begin
        @(posedge clk);
      end
      restart_flag = 1'b0;
      while (n < length[symbol]) begin
        int first_window = length[symbol] - POINTS;
        repeat ($urandom_range(6, gap_max[symbol] - 2)) @(posedge clk);
        if (restart_flag) begin
          restarted = 1'b1;
          break;
        end
        @(posedge clk);
        #1;
        mix_valid = 1'b1;
        mix_last = (n == length[symbol] - 1);
        if (n >= first_window) begin
          mix_data = window_words[symbol * POINTS + n - first_window];
        end else begin
          mix_data = $urandom();
        end
        if (mix_last) begin
          window_queue.push_back(symbol);
        end
        @(posedge clk);
        #1;
        mix_valid = 1'b0;
        mix_last = 1'b0;
        n++;
      end
      if (!restarted) begin
        symbol++;
      end
    end
  endtask

  // TRACKER SIDE
  // Reads `count` bins and compares them with the model. With `restart` set, acq_restart
  // follows the last request at once, and the reads still in flight must never return.
  // With `post` set, post_done comes with the last request, which must still return.
  task automatic read_bins(input int symbol, input int count, input bit restart, input bit post);
    int requested [$];
    int requested_bin [$];
    bit issued = 1'b0;
    reading = 1'b1;
    fork
      begin
        for (int k = 0; k < count; k++) begin
          int pause;
          @(posedge clk);
          #1;
          bin_rd_en = 1'b1;
          bin_rd_index = read_down[symbol] ? 11'(POINTS - 1 - k) : 11'(k);
          requested.push_back(cycle);
          requested_bin.push_back(int'(bin_rd_index));
          post_done = post && (k == count - 1);
          pause = (read_gap[symbol] > 0) ? $urandom_range(0, read_gap[symbol]) : 0;
          if (pause > 0) begin
            @(posedge clk);
            #1;
            bin_rd_en = 1'b0;
            post_done = 1'b0;
            repeat (pause - 1) @(posedge clk);
          end
        end
        @(posedge clk);
        #1;
        bin_rd_en = 1'b0;
        post_done = 1'b0;
        if (restart) begin
          acq_restart = 1'b1;
          window_queue.delete();
          restart_flag = 1'b1;
          @(posedge clk);
          #1;
          acq_restart = 1'b0;
        end
        issued = 1'b1;
      end
      begin
        int k = 0;
        while (k < count && !(restart && issued)) begin
          @(posedge clk);
          if (bin_rd_valid) begin
            logic [31:0] expected;
            expected = expected_words[symbol * POINTS + requested_bin[k]];
            if (cycle - requested[k] != BIN_LATENCY) begin
              fail($sformatf("symbol %0d bin %0d arrived %0d cycles after its request", symbol, requested_bin[k],
                             cycle - requested[k]));
            end
            if (bin_rd_data !== expected) begin
              fail($sformatf("symbol %0d bin %0d: %08h, model %08h", symbol, requested_bin[k], bin_rd_data, expected));
            end
            compared_bins++;
            k++;
          end
        end
      end
    join
    #1;
    reading = 1'b0;
  endtask

  task automatic serve();
    forever begin
      int symbol;
      int started_at;
      @(posedge clk iff fft_started);
      started_at = cycle;
      if (window_queue.size() == 0) begin
        fail("transform started without a finished window");
        continue;
      end
      symbol = window_queue.pop_front();
      if (symbol == 1) begin
        repeat (200) @(posedge clk);
        stray_reads(3);
      end

      if (action[symbol] == RESTART_RUN) begin
        repeat (5000) @(posedge clk);
        pulse_restart();
        abandoned++;
        continue;
      end

      @(posedge clk iff fft_done);
      if (fft_cycles < 0) begin
        fft_cycles = cycle - started_at;
        $display("FIGURE fft_cycles %0d", fft_cycles);
      end else if (cycle - started_at != fft_cycles) begin
        fail($sformatf("symbol %0d took %0d cycles", symbol, cycle - started_at));
      end

      if (action[symbol] == RESTART_POST) begin
        read_bins(symbol, 300, 1'b1, 1'b0);
        continue;
      end
      read_bins(symbol, POINTS, 1'b0, post_last[symbol]);
      compared_symbols++;
      if (post_last[symbol]) begin
        if (symbol == SYMBOLS - 1) begin
          final_symbol_done = 1;
        end
        continue;
      end

      // Hold the store until the next window waits, then release it or restart.
      if (action[symbol] == HOLD_POST || action[symbol] == RESTART_PENDING) begin
        while (window_queue.size() == 0) begin
          @(posedge clk);
        end
        repeat (100) @(posedge clk);
        if (action[symbol] == RESTART_PENDING) begin
          pulse_restart();
          continue;
        end
      end
      @(posedge clk);
      #1;
      post_done = 1'b1;
      @(posedge clk);
      #1;
      post_done = 1'b0;
      if (symbol == SYMBOLS - 1) begin
        final_symbol_done = 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (fft_started) begin
      started_count <= started_count + 1;
    end
    if (fft_done) begin
      done_count <= done_count + 1;
    end
  end

  // A store read must come at least two cycles after the last write of its address.
  int last_write [4][512];
  int closest_read = 1 << 30;
  int closest_readout = 1 << 30;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        last_write[bank][address] = -100;
      end
    end
  end

  task automatic watch_bank(input int bank, input logic a_en, input logic a_we, input logic [8:0] a_addr,
                            input logic b_en, input logic [8:0] b_addr);
    if (b_en && cycle - last_write[bank][b_addr] < closest_read) begin
      closest_read = cycle - last_write[bank][b_addr];
    end
    if (a_en && !a_we && cycle - last_write[bank][a_addr] < closest_readout) begin
      closest_readout = cycle - last_write[bank][a_addr];
    end
    if (b_en && cycle - last_write[bank][b_addr] < 2) begin
      fail($sformatf("store bank %0d address %0d read %0d cycles after its write", bank, b_addr,
                     cycle - last_write[bank][b_addr]));
    end
    if (a_en && !a_we && cycle - last_write[bank][a_addr] < 2) begin
      fail($sformatf("store bank %0d address %0d read out %0d cycles after its write", bank, a_addr,
                     cycle - last_write[bank][a_addr]));
    end
    if (a_en && a_we) begin
      last_write[bank][a_addr] = cycle;
    end
  endtask

  always @(posedge clk) begin
    watch_bank(0, u_fft.u_store_bank0.a_en, u_fft.u_store_bank0.a_we, u_fft.u_store_bank0.a_addr,
               u_fft.u_store_bank0.b_en, u_fft.u_store_bank0.b_addr);
    watch_bank(1, u_fft.u_store_bank1.a_en, u_fft.u_store_bank1.a_we, u_fft.u_store_bank1.a_addr,
               u_fft.u_store_bank1.b_en, u_fft.u_store_bank1.b_addr);
    watch_bank(2, u_fft.u_store_bank2.a_en, u_fft.u_store_bank2.a_we, u_fft.u_store_bank2.a_addr,
               u_fft.u_store_bank2.b_en, u_fft.u_store_bank2.b_addr);
    watch_bank(3, u_fft.u_store_bank3.a_en, u_fft.u_store_bank3.a_we, u_fft.u_store_bank3.a_addr,
               u_fft.u_store_bank3.b_en, u_fft.u_store_bank3.b_addr);
  end

  // Bin data returns only for requests taken between fft_done and post_done.
  always @(posedge clk) begin
    if (bin_rd_valid && !reading) begin
      fail("bin data without a request in the readout");
    end
  end

  // The store is held until post_done, so no start may come while bins are read.
  always @(posedge clk) begin
    if (fft_started && (bin_rd_en || bin_rd_valid)) begin
      fail("transform started during the bin readout");
    end
  end

  // MAIN
  initial begin
    string vectors;
    int expected_cycles;
    int file;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/fft/vectors";
    end
    $readmemh({vectors, "/twiddle.hex"}, twiddle_words);
    $readmemh({vectors, "/window.hex"}, window_words);
    $readmemh({vectors, "/expected.hex"}, expected_words);
    file = $fopen({vectors, "/fft_cycles.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", expected_cycles) != 1) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $finish;
    end
    $fclose(file);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    fill_twiddles();
    stray_reads(3);

    fork
      feed();
      serve();
    join_none

    fork
      begin
        wait (final_symbol_done == 1);
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail("watchdog expired");
      end
    join_any
    disable fork;

    if (fft_cycles != expected_cycles) begin
      fail($sformatf("transform took %0d cycles, model schedule %0d", fft_cycles, expected_cycles));
    end
    if (fft_cycles > CYCLE_LIMIT) begin
      fail($sformatf("transform took %0d cycles, limit %0d", fft_cycles, CYCLE_LIMIT));
    end
    if (max_hold_wait > 8) begin
      fail($sformatf("a sample waited %0d cycles for the ring", max_hold_wait));
    end
    if (started_count != SYMBOLS - 1 || done_count != SYMBOLS - 2) begin
      fail($sformatf("%0d starts and %0d ends, %0d and %0d expected", started_count, done_count, SYMBOLS - 1,
                     SYMBOLS - 2));
    end
    if (abandoned != 1) begin
      fail($sformatf("%0d transforms abandoned, 1 expected", abandoned));
    end
    $display("symbols compared %0d, bins compared %0d, abandoned %0d, %0d cycles simulated",
             compared_symbols, compared_bins, abandoned, cycle);
    $display("longest ring wait %0d cycles, closest store read after its write %0d cycles, closest bin read %0d cycles",
             max_hold_wait, closest_read, closest_readout);
    if (errors == 0 && compared_symbols == SYMBOLS - 3) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
