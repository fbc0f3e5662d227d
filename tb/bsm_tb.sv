`timescale 1ns/1ps
// Top-level testbench of the background-scan monitor, checked against the reference model.
module bsm_tb;

  // CLOCKS
  localparam real TUNER_PERIOD = 83.984;
  localparam real AUDIO_PERIOD = 88.577;
  localparam real DRIVE_DELAY = 1.0;          // host inputs change this long after core_clk rises

  real core_period = 11.997;

  // SPECIFICATION FIGURES
  localparam int ZERO_RUN = 256;
  localparam int TUNER_FIRST_EDGE_RESTART = 4;      // edge that captures a bit again after a clock restart
  localparam int TUNER_FIRST_EDGE_TUNER_RESET = 4;  // after a tuner_rst_n release
  localparam int TUNER_FIRST_EDGE_SHORT_PULSE = 6;  // after the assertion of a short tuner_rst_n pulse
  localparam int TUNER_FIRST_EDGE_CORE_RESET = 4;   // after a core_rst_n release
  localparam int TUNER_RESTART_STOP = 40;           // core cycles of stop for the restart figure
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int BLEND_DEPTH = 8;
  localparam int BLEND_FLAG_BIT = 15;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_NCO_OFFSET = 16'h0003;
  localparam logic [15:0] REG_THRESHOLDS = 16'h0004;
  localparam logic [15:0] REG_BLEND_FORCE = 16'h0005;
  localparam logic [15:0] REG_SAMPLES_ACCEPTED = 16'h0010;
  localparam logic [15:0] REG_PARTIAL_WORDS = 16'h0011;
  localparam logic [15:0] REG_SAMPLES_DROPPED = 16'h0012;
  localparam logic [15:0] REG_SAMPLE_CRC = 16'h0013;
  localparam logic [15:0] REG_BLEND_OVERWRITES = 16'h0014;
  localparam logic [15:0] REG_BLEND_DROPPED = 16'h0015;
  localparam logic [15:0] REG_RESULTS_DROPPED = 16'h0016;
  localparam logic [15:0] REG_BAD_PACKETS = 16'h0017;

  localparam logic [31:0] ID_VALUE = 32'h4253_4D01;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
  localparam logic [31:0] THRESHOLDS_RESET = 32'h0100_0000;  // high above every 8-bit code: no flag until written

  localparam int STATUS_READY = 0;
  localparam int STATUS_TUNER_CLOCK = 1;
  localparam int STATUS_LOCKED = 2;
  localparam int STATUS_AUDIO_READY = 4;

  // PACKET TYPES
  localparam int PACKET_WRITE = 1;
  localparam int PACKET_READ = 2;
  localparam int PACKET_INJECT = 3;
  localparam int RESULT_READ_DATA = 1;
  localparam int RESULT_EVENT = 2;
  localparam int RESULT_CONTROL_WORD = 3;
  localparam int RESULT_PIDS = 4;
  localparam int RESULT_QUALITY = 5;

  localparam int EVENT_LOCK = 1;
  localparam int EVENT_LOSS_OF_LOCK = 2;
  localparam int EVENT_BLOCK_SYNC = 3;
  localparam int EVENT_BLOCK_SYNC_LOST = 4;

  // CASE FILES
  localparam int TUNER_SOURCE_WORDS = 4096;
  localparam int CRC_VECTORS = 16;
  localparam int INJECT_MAX = 160000;
  localparam int RESULT_MAX = 4096;
  localparam int SYMBOL_MAX = 128;
  localparam int SYMBOL_SAMPLES = 2160;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tuner_clk = 1'b0;
  logic        tuner_rst_n = 1'b0;
  logic        tuner_i = 1'b0;
  logic        tuner_q = 1'b0;
  logic        tuner_sync = 1'b0;
  logic [31:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b0;
  logic        audio_clk = 1'b0;
  logic        audio_rst_n = 1'b0;
  logic [15:0] blend_quality;
  logic        blend_valid;
  logic        scan_clk;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // In scan mode scan_clk runs as a copy of the bench's core clock, so that the host driver and the
  // monitors keep their edges, and core_clk is held low at the pin.
  logic core_clk_pin;
  logic tuner_side_clk;                        // clock of the tuner pins: tuner_clk, or scan_clk in scan mode
  logic audio_side_clk;                        // clock of the blend pins

  assign scan_clk = scan_mode && core_clk;
  assign core_clk_pin = core_clk && !scan_mode;
  assign tuner_side_clk = scan_mode ? scan_clk : tuner_clk;
  assign audio_side_clk = scan_mode ? scan_clk : audio_clk;

  bsm_top dut (
    .core_clk      (core_clk_pin),
    .core_rst_n    (core_rst_n),
    .tuner_clk     (tuner_clk),
    .tuner_rst_n   (tuner_rst_n),
    .tuner_i       (tuner_i),
    .tuner_q       (tuner_q),
    .tuner_sync    (tuner_sync),
    .host_in_data  (host_in_data),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_out_data (host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .audio_clk     (audio_clk),
    .audio_rst_n   (audio_rst_n),
    .blend_quality (blend_quality),
    .blend_valid   (blend_valid),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM STREAMS
  // A private xorshift generator per stream keeps the stimulus the same in every simulator.
  localparam int RANDOM_TEST = 0;
  localparam int RANDOM_HOST_IN = 1;
  localparam int RANDOM_HOST_OUT = 2;
  localparam int RANDOM_TUNER = 3;
  localparam int RANDOM_SCAN = 4;
  int unsigned random_state [5];

  function automatic int unsigned random_next(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_next(stream) % span);
  endfunction

  // CHECKING
  int errors = 0;
  int checks = 0;
  string test_name = "workload";
  logic [31:0] config_expected [4] = '{CONTROL_RESET, 32'd0, THRESHOLDS_RESET, 32'd0};  // CONTROL to BLEND_FORCE

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%12.1f ns  ERROR  %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s is %08h, expected %08h", what, actual, expected));
  endtask

  task automatic note(input string message);
    $display("%12.1f ns  %s", $realtime, message);
  endtask

  // CLOCK GENERATION
  // A stopped clock completes its current half period and then holds its level.
  bit core_run = 1'b1;
  bit tuner_run = 1'b1;
  bit audio_run = 1'b1;
  bit tuner_stopped = 1'b0;
  bit audio_stopped = 1'b0;
  longint unsigned cycle = 0;
  event tuner_stop_event;

  initial begin
    forever begin
      #(core_period / 2.0);
      if (core_run)
        core_clk = ~core_clk;
      else
        wait (core_run);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    #(TUNER_PERIOD / 3.0);
    forever begin
      #(TUNER_PERIOD / 2.0);
      if (tuner_run) begin
        tuner_clk = ~tuner_clk;
      end else begin
        tuner_stopped = 1'b1;
        -> tuner_stop_event;
        wait (tuner_run);
        tuner_stopped = 1'b0;
      end
    end
  end

  initial begin
    #(AUDIO_PERIOD / 7.0);
    forever begin
      #(AUDIO_PERIOD / 2.0);
      if (audio_run) begin
        audio_clk = ~audio_clk;
      end else begin
        audio_stopped = 1'b1;
        wait (audio_run);
        audio_stopped = 1'b0;
      end
    end
  end

  task automatic stop_tuner_clock();
    tuner_run = 1'b0;
    wait (tuner_stopped);
  endtask

  task automatic start_tuner_clock();
    tuner_run = 1'b1;
    wait (!tuner_stopped);
  endtask

  task automatic stop_audio_clock();
    audio_run = 1'b0;
    wait (audio_stopped);
  endtask

  task automatic start_audio_clock();
    audio_run = 1'b1;
    wait (!audio_stopped);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // PIN CHECKS
  bsm_pin_checks u_pin_checks (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tuner_rst_n (tuner_rst_n),
    .audio_rst_n (audio_rst_n),
    .core_run    (core_run),
    .core_period (core_period),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SAMPLE CRC
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] sample);
    logic [31:0] c;
    c = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      c = c ^ {24'd0, sample[8 * byte_index +: 8]};
      for (int b = 0; b < 8; b++)
        c = c[0] ? ((c >> 1) ^ CRC_POLY) : (c >> 1);
    end
    return c;
  endfunction

  logic [31:0] crc_vectors [0:2 * CRC_VECTORS - 1];

  task automatic check_crc_function();
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int k = 0; k < CRC_VECTORS; k++) begin
      crc = crc_update(crc, crc_vectors[2 * k]);
      check_value(crc, crc_vectors[2 * k + 1], $sformatf("bench CRC after %0d model samples", k + 1));
    end
  endtask

  // TUNER SERIALIZER
  // Pins change 6 ns to 38 ns after each rising edge. A word starts with tuner_sync at its MSB
  // no earlier than tuner_start_edge, the first edge at which the block may capture a bit again.
  logic [31:0] tuner_source [0:TUNER_SOURCE_WORDS - 1];
  int          tuner_source_next = 0;
  bit          tuner_enable = 1'b0;
  bit          tuner_busy = 1'b0;
  logic [31:0] tuner_word;
  int          tuner_captured = 0;
  longint      tuner_edges = 0;
  longint      tuner_start_edge = NEVER;
  int          tuner_epoch = 0;
  logic [31:0] tuner_sent [$];                 // whole words the block must take
  real         tuner_sent_time [$];
  int          tuner_partials = 0;
  int          tuner_phase = 0;                // bits captured at the last edge, 16 when it completed a word

  task automatic tuner_pins_later(input logic i_bit, input logic q_bit, input logic sync_bit);
    int epoch;
    real delay_i;
    real delay_q;
    real delay_sync;
    epoch = tuner_epoch;
    delay_i = 6.0 + random_range(RANDOM_TUNER, 0, 3200) / 100.0;
    delay_q = 6.0 + random_range(RANDOM_TUNER, 0, 3200) / 100.0;
    delay_sync = 6.0 + random_range(RANDOM_TUNER, 0, 3200) / 100.0;
    fork
      begin
        #(delay_i);
        if (epoch == tuner_epoch)
          tuner_i = i_bit;
      end
      begin
        #(delay_q);
        if (epoch == tuner_epoch)
          tuner_q = q_bit;
      end
      begin
        #(delay_sync);
        if (epoch == tuner_epoch)
          tuner_sync = sync_bit;
      end
    join_none
  endtask

  always @(posedge tuner_side_clk) begin
    tuner_edges++;
    tuner_phase = 0;
    if (tuner_busy) begin
      tuner_captured++;
      tuner_phase = tuner_captured;
      if (tuner_captured == 16) begin
        tuner_sent.push_back(tuner_word);
        tuner_sent_time.push_back($realtime);
        tuner_busy = 1'b0;
      end
    end
    if (tuner_busy) begin
      tuner_pins_later(tuner_word[31 - tuner_captured], tuner_word[15 - tuner_captured], 1'b0);
    end else if (tuner_enable && tuner_edges + 1 >= tuner_start_edge) begin
      tuner_word = tuner_source[tuner_source_next];
      tuner_source_next = (tuner_source_next + 1) % TUNER_SOURCE_WORDS;
      tuner_busy = 1'b1;
      tuner_captured = 0;
      tuner_pins_later(tuner_word[31], tuner_word[15], 1'b1);
    end else begin
      tuner_pins_later(random_next(RANDOM_TUNER) % 2 == 1, random_next(RANDOM_TUNER) % 2 == 1, 1'b0);
    end
  end

  // The word in progress is given up at a stop or a reset, and the pins go idle at once. No word
  // starts again until the release or restart sets the start edge.
  task automatic tuner_abandon(input bit at_clock_stop);
    if (tuner_busy && at_clock_stop && tuner_captured >= 1)
      tuner_partials++;
    tuner_busy = 1'b0;
    tuner_start_edge = NEVER;
    tuner_epoch++;
    tuner_sync = 1'b0;
  endtask

  // Tuner clock stop seen by the serializer
  always @(tuner_stop_event)
    tuner_abandon(1'b1);

  always @(negedge tuner_rst_n)
    tuner_abandon(1'b0);

  always @(negedge core_rst_n)
    tuner_abandon(1'b0);

  // HOST INPUT DRIVER
  // Once offered, a word stays on the port until it is taken, through a core reset as well.
  logic [31:0] host_queue [$];
  bit          host_queue_last [$];
  int          host_queue_tag [$];
  int          host_gap_percent = 0;
  bit          host_in_taken = 1'b0;
  longint      host_words_taken = 0;
  longint      inject_take_cycle [INJECT_MAX];
  bit          host_in_packet = 1'b0;          // the last word taken was not a packet end

  always @(negedge core_clk)
    host_in_taken <= host_in_valid && host_in_ready === 1'b1 && core_rst_n;

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (host_in_valid && host_in_taken && core_rst_n) begin
        if (host_queue_tag[0] >= 0)
          inject_take_cycle[host_queue_tag[0]] = longint'(cycle);
        host_in_packet = !host_queue_last[0];
        void'(host_queue.pop_front());
        void'(host_queue_last.pop_front());
        void'(host_queue_tag.pop_front());
        host_words_taken++;
        host_in_valid = 1'b0;
      end
      if (!host_in_valid && host_queue.size() > 0) begin
        if (random_range(RANDOM_HOST_IN, 0, 99) >= host_gap_percent) begin
          host_in_valid = 1'b1;
          host_in_data = host_queue[0];
        end
      end
      if (!host_in_valid)
        host_in_data = '0;
    end
  end

  function automatic logic [31:0] header(input int kind, input int length, input int address);
    return {4'(kind), 8'(length), 4'd0, 16'(address)};
  endfunction

  task automatic host_push(input logic [31:0] word, input bit last, input int tag);
    host_queue.push_back(word);
    host_queue_last.push_back(last);
    host_queue_tag.push_back(tag);
  endtask

  task automatic host_zero_run(input int count);
    for (int k = 0; k < count; k++)
      host_push(32'd0, 1'b1, -1);
  endtask

  task automatic host_wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(host_queue.size() == 0, $sformatf("host input still holds %0d words after %0d cycles", host_queue.size(), limit));
  endtask

  // Drop the packets behind the one on the port, which a host does after a core reset.
  task automatic host_flush_after_current();
    int keep;
    keep = 0;
    if (host_queue.size() > 0 && (host_in_packet || host_in_valid)) begin
      while (keep < host_queue.size() && !host_queue_last[keep])
        keep++;
      keep++;
    end
    while (host_queue.size() > keep) begin
      void'(host_queue.pop_back());
      void'(host_queue_last.pop_back());
      void'(host_queue_tag.pop_back());
    end
  endtask

  // HOST OUTPUT MONITOR
  localparam int RX_ZERO_RUN = 0;
  localparam int RX_HEADER = 1;
  localparam int RX_PAYLOAD = 2;

  int          host_ready_percent = 100;
  int          rx_state = RX_ZERO_RUN;
  int          rx_zeros = 0;
  logic [31:0] rx_header;
  logic [31:0] rx_payload [$];
  int          rx_remaining = 0;
  longint      rx_header_cycle = -1;           // first cycle the next header showed valid
  longint      rx_packet_cycle = -1;
  bit          rx_prev_stalled = 1'b0;
  logic [31:0] rx_prev_data;
  int          rx_cut_packets = 0;
  bit          rx_force_ready_low = 1'b0;

  logic [31:0] rx_read [$];                   // READ_DATA headers and payloads
  logic [31:0] rx_event [$];
  logic [31:0] rx_control [$];
  logic [31:0] rx_pids [$];
  logic [31:0] rx_quality [$];
  longint      rx_quality_cycle [$];

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      host_out_ready = !rx_force_ready_low && random_range(RANDOM_HOST_OUT, 0, 99) < host_ready_percent;
    end
  end

  task automatic rx_deliver();
    int kind;
    kind = int'(rx_header[31:28]);
    case (kind)
      RESULT_READ_DATA: begin
        rx_read.push_back(rx_header);
        foreach (rx_payload[k])
          rx_read.push_back(rx_payload[k]);
      end
      RESULT_EVENT: rx_event.push_back(rx_payload[0]);
      RESULT_CONTROL_WORD: rx_control.push_back(rx_payload[0]);
      RESULT_PIDS: begin
        foreach (rx_payload[k])
          rx_pids.push_back(rx_payload[k]);
      end
      RESULT_QUALITY: begin
        rx_quality.push_back(rx_payload[0]);
        rx_quality_cycle.push_back(rx_packet_cycle);
      end
      default: ;
    endcase
  endtask

  task automatic rx_take_header(input logic [31:0] word);
    int kind;
    int length;
    kind = int'(word[31:28]);
    length = int'(word[27:20]);
    rx_header = word;
    rx_packet_cycle = rx_header_cycle;
    rx_header_cycle = -1;
    check(word[19:16] == 4'd0, $sformatf("result header %08h has reserved bits set", word));
    case (kind)
      RESULT_READ_DATA: ;
      RESULT_EVENT, RESULT_CONTROL_WORD, RESULT_QUALITY:
        check(length == 1 && word[15:0] == 16'd0, $sformatf("result header %08h has a wrong length or address", word));
      RESULT_PIDS:
        check(length == 3 && word[15:0] == 16'd0, $sformatf("PIDS header %08h has a wrong length or address", word));
      default:
        fail($sformatf("result header %08h has an unknown type", word));
    endcase
    rx_payload.delete();
    rx_remaining = length;
    if (length == 0) begin
      rx_deliver();
      rx_state = RX_HEADER;
    end else begin
      rx_state = RX_PAYLOAD;
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n && cycle >= 2) begin
      check(host_out_valid === 1'b0, "host_out_valid high during core reset");
      check(host_in_ready === 1'b0, "host_in_ready high during core reset");
      rx_prev_stalled = 1'b0;
    end else if (scan_en) begin
      rx_prev_stalled = 1'b0;
    end else begin
      if (rx_prev_stalled) begin
        check(host_out_valid === 1'b1, "host_out_valid fell before its word was taken");
        check(host_out_data === rx_prev_data, "host_out_data changed before it was taken");
      end
      if (host_out_valid === 1'b1 && rx_state != RX_PAYLOAD && host_out_data != 32'd0 && rx_header_cycle < 0)
        rx_header_cycle = longint'(cycle);
      rx_prev_stalled = host_out_valid === 1'b1 && !host_out_ready;
      rx_prev_data = host_out_data;
      if (host_out_valid === 1'b1 && host_out_ready) begin
        case (rx_state)
          RX_ZERO_RUN: begin
            if (host_out_data == 32'd0) begin
              rx_zeros++;
            end else begin
              check(rx_zeros >= ZERO_RUN, $sformatf("only %0d zero words before the first result after reset", rx_zeros));
              rx_take_header(host_out_data);
            end
          end
          RX_HEADER: begin
            if (host_out_data != 32'd0)
              rx_take_header(host_out_data);
          end
          default: begin
            rx_payload.push_back(host_out_data);
            rx_remaining--;
            if (rx_remaining == 0) begin
              rx_deliver();
              rx_state = RX_HEADER;
            end
          end
        endcase
      end
    end
  end

  always @(negedge core_rst_n) begin
    if (rx_state == RX_PAYLOAD)
      rx_cut_packets++;
    rx_state = RX_ZERO_RUN;
    rx_zeros = 0;
    rx_payload.delete();
    rx_header_cycle = -1;
  end

  // BLEND MONITOR
  // Every audio_clk cycle with blend_valid is one delivered word. blend_quality may change only
  // with blend_valid or through an audio reset, so a torn word shows as a change without valid.
  logic [15:0] blend_received [$];
  logic [15:0] blend_previous = '0;
  bit          blend_audio_reset_seen = 1'b0;
  bit          outputs_checked = 1'b0;
  bit          audio_checked = 1'b0;

  always @(negedge audio_side_clk) begin
    if (audio_checked) begin
      check_known(!$isunknown(blend_valid), "blend_valid", "");
      check_known(!$isunknown(blend_quality), "blend_quality", "");
      if (!audio_rst_n) begin
        check(blend_valid === 1'b0, "blend_valid high during audio reset");
      end else begin
        if (blend_valid === 1'b1)
          blend_received.push_back(blend_quality);
        else if (!blend_audio_reset_seen)
          check(blend_quality === blend_previous,
                $sformatf("blend_quality changed from %04h to %04h without blend_valid", blend_previous, blend_quality));
      end
    end
    blend_previous = blend_quality;
    blend_audio_reset_seen = !audio_rst_n;
  end

  always @(negedge audio_rst_n)
    blend_audio_reset_seen = 1'b1;

  // UNKNOWN OUTPUTS
  // Each output is reported the first time it is unknown and counted every time.
  int unknown_count [string];

  task automatic check_known(input bit known, input string name, input string detail);
    checks++;
    if (!known) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        fail({name, " unknown", detail});
      end else begin
        errors++;
      end
      unknown_count[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (outputs_checked) begin
      check_known(!$isunknown(host_in_ready), "host_in_ready", "");
      check_known(!$isunknown(host_out_valid), "host_out_valid", "");
      check_known(!$isunknown(host_out_data), "host_out_data", $sformatf(" (%08h with host_out_valid %b)", host_out_data, host_out_valid));
      if (!scan_mode) begin
        check_known(!$isunknown(scan_out), "scan_out", "");
        check(scan_out === 16'd0 || $isunknown(scan_out), "scan_out not 0 in functional mode");
      end
    end
  end

  // SCAN MODE CLOCK PHASE
  // In scan mode every domain runs on the rising edge of scan_clk, so an output read a quarter
  // period after a falling edge must still show what it showed a quarter period after the rising
  // edge before. A reset pin that moves in between asserts outputs at once, so that pair is skipped.
  int scan_phase_errors = 0;

  initial begin
    logic [50:0] after_rise;
    logic [2:0] resets_after_rise;
    forever begin
      @(posedge scan_clk);
      #(core_period / 4.0);
      after_rise = {host_in_ready, host_out_valid, host_out_data, blend_valid, blend_quality};
      resets_after_rise = {core_rst_n, tuner_rst_n, audio_rst_n};
      @(negedge scan_clk);
      #(core_period / 4.0);
      if (scan_mode && outputs_checked && resets_after_rise === {core_rst_n, tuner_rst_n, audio_rst_n}) begin
        checks++;
        if (after_rise !== {host_in_ready, host_out_valid, host_out_data, blend_valid, blend_quality}) begin
          scan_phase_errors++;
          if (scan_phase_errors <= 3)
            fail($sformatf("scan mode: outputs changed between the edges of scan_clk (host_in_ready, host_out_valid, host_out_data, blend_valid, blend_quality %h, then %h)",
                           after_rise, {host_in_ready, host_out_valid, host_out_data, blend_valid, blend_quality}));
          else
            errors++;
        end
      end
    end
  end

  // SCAN INPUTS
  // scan_in carries random bits, which must not reach scan_out outside scan mode.
  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      scan_in = 16'(random_next(RANDOM_SCAN));
    end
  end

  // RESETS
  // host_in_ready is a register behind the core reset synchronizer, so after a release 2 ns past a
  // core_clk edge it can rise at the third edge at the earliest, or at the first in scan mode.
  task automatic check_core_release(input int earliest, input int latest);
    int edges;
    edges = 0;
    @(negedge core_clk);
    while (host_in_ready !== 1'b1 && edges < 16) begin
      @(negedge core_clk);
      edges++;
    end
    check(edges >= earliest && edges <= latest,
          $sformatf("host_in_ready rose %0d core_clk edges after the core reset release, expected %0d to %0d",
                    edges, earliest, latest));
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    wait_cycles(4);
    @(posedge audio_clk);
    @(posedge tuner_clk);
    #(TUNER_PERIOD * 0.3);
    audio_rst_n = 1'b1;
    #(TUNER_PERIOD * 0.4);
    tuner_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b1;
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_CORE_RESET;
    fork
      check_core_release(3, 16);
    join_none
    wait_cycles(2);
    outputs_checked = 1'b1;
    audio_checked = 1'b1;
    host_zero_run(ZERO_RUN);
  endtask

  // Core reset alone, asserted just after a core_clk edge
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b0;
    config_expected = '{CONTROL_RESET, 32'd0, THRESHOLDS_RESET, 32'd0};
    tuner_sent.delete();
    tuner_sent_time.delete();
    tuner_partials = 0;
    wait_cycles(cycles);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b1;
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_CORE_RESET;
    fork
      check_core_release(3, 16);
    join_none
  endtask

  // REGISTER ACCESS
  logic [31:0] read_result [$];

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    host_push(header(PACKET_WRITE, 1, address), 1'b0, -1);
    host_push(value, 1'b1, -1);
  endtask

  task automatic write_regs(input logic [15:0] address, input logic [31:0] values [$]);
    host_push(header(PACKET_WRITE, values.size(), address), values.size() == 0, -1);
    foreach (values[k])
      host_push(values[k], k == values.size() - 1, -1);
  endtask

  task automatic wait_read_data(input int limit);
    int waited;
    waited = 0;
    while (rx_read.size() == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Takes the next READ_DATA packet into read_result and checks its header
  task automatic take_read_data(input logic [15:0] address, input int length);
    logic [31:0] head;
    read_result.delete();
    wait_read_data(20000);
    if (rx_read.size() == 0) begin
      fail($sformatf("no READ_DATA for address %04h", address));
      for (int k = 0; k < length; k++)
        read_result.push_back(32'hDEAD_DEAD);
      return;
    end
    head = rx_read.pop_front();
    check_value(head, header(RESULT_READ_DATA, length, address), "READ_DATA header");
    for (int k = 0; k < int'(head[27:20]); k++)
      read_result.push_back(rx_read.size() > 0 ? rx_read.pop_front() : 32'hDEAD_DEAD);
  endtask

  task automatic read_regs(input logic [15:0] address, input int length);
    host_push(header(PACKET_READ, length, address), 1'b1, -1);
    take_read_data(address, length);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    read_regs(address, 1);
    value = read_result[0];
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(address, value);
    check_value(value, expected, name);
  endtask

  task automatic wait_ready(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[STATUS_READY] && polls < limit) begin
      read_reg(REG_STATUS, status);
      if (polls == 0)
        check(!status[STATUS_READY], "STATUS.ready already set at the first read after reset");
      polls++;
      if (!status[STATUS_READY])
        wait_cycles(64);
    end
    check(status[STATUS_READY], "STATUS.ready never rose after reset");
  endtask

  // BLEND POSTING
  // Each BLEND_FORCE write with force set posts one quality word.
  bit blend_posted_value [$];

  task automatic post_blend(input bit value);
    write_reg(REG_BLEND_FORCE, {30'd0, value, 1'b1});
    blend_posted_value.push_back(value);
  endtask

  // WATCHDOG
  real watchdog_ns = 2.0e7;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    core_run = 1'b0;
    tuner_run = 1'b0;
    audio_run = 1'b0;
    #500;
    foreach (unknown_count[name])
      $display("%s unknown at %0d checks", name, unknown_count[name]);
    errors += u_pin_checks.summary();
    $display("%s: %0d checks, %0d errors, %0d core cycles", test_name, checks, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TUNER BOOKKEEPING
  // A word whose last bit is captured at the edge where tuner_rst_n asserts may or may not be
  // delivered, so such a word may be missing from the count and the CRC.
  localparam real UNCERTAIN_NS = 1.0;

  int tuner_uncertain [$];

  task automatic mark_uncertain();
    for (int k = tuner_sent.size() - 1; k >= 0; k--) begin
      if (tuner_sent_time[k] < $realtime - UNCERTAIN_NS)
        break;
      tuner_uncertain.push_back(k);
    end
  endtask

  task automatic wait_tuner_phase(input int target);
    int edges;
    edges = 0;
    do begin
      @(posedge tuner_side_clk);
      #0.5;
      edges++;
    end while (tuner_phase != target && edges < 200);
    check(tuner_phase == target, $sformatf("tuner serializer never reached bit %0d", target));
  endtask

  task automatic wait_tuner_words(input int count);
    int target;
    int waited;
    target = tuner_sent.size() + count;
    waited = 0;
    while (tuner_sent.size() < target && waited < count * 200 + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(tuner_sent.size() >= target, "tuner serializer stalled");
  endtask

  // Stops the serializer, lets the last words through and checks the front-end counters
  task automatic check_tuner_counters(input string what);
    logic [31:0] accepted;
    logic [31:0] partial;
    logic [31:0] dropped;
    logic [31:0] crc;
    logic [31:0] kept [$];
    logic [31:0] expected_crc;
    bit found;
    int uncertain;
    tuner_enable = 1'b0;
    while (tuner_busy)
      @(posedge tuner_side_clk);
    wait_cycles(200);
    read_regs(REG_SAMPLES_ACCEPTED, 4);
    accepted = read_result[0];
    partial = read_result[1];
    dropped = read_result[2];
    crc = read_result[3];
    check_value(partial, tuner_partials, {what, ": PARTIAL_WORDS"});
    uncertain = tuner_uncertain.size();
    found = 1'b0;
    for (int mask = 0; mask < (1 << uncertain) && !found; mask++) begin
      kept.delete();
      foreach (tuner_sent[k]) begin
        bit lost;
        lost = 1'b0;
        for (int u = 0; u < uncertain; u++)
          if (tuner_uncertain[u] == k && mask[u])
            lost = 1'b1;
        if (!lost)
          kept.push_back(tuner_sent[k]);
      end
      if (accepted + dropped == kept.size()) begin
        expected_crc = CRC_INIT;
        for (int k = int'(dropped); k < kept.size(); k++)
          expected_crc = crc_update(expected_crc, kept[k]);
        found = crc == expected_crc;
      end
    end
    checks++;
    if (!found) begin
      fail($sformatf("%s: SAMPLES_ACCEPTED %0d + SAMPLES_DROPPED %0d and SAMPLE_CRC %08h do not match the %0d words sent (%0d of them may be lost)",
                     what, accepted, dropped, crc, tuner_sent.size(), uncertain));
      for (int missing = 0; missing < tuner_sent.size(); missing++) begin
        expected_crc = CRC_INIT;
        for (int k = 0, n = 0; k < tuner_sent.size(); k++) begin
          if (k == missing)
            continue;
          if (n >= int'(dropped))
            expected_crc = crc_update(expected_crc, tuner_sent[k]);
          n++;
        end
        if (accepted + dropped + 1 == tuner_sent.size() && expected_crc == crc)
          note($sformatf("%s: the counters match the words sent without word %0d (completed at %0.1f ns)", what, missing,
                         tuner_sent_time[missing]));
      end
    end
    note($sformatf("%s: %0d words sent, %0d accepted, %0d dropped, %0d partial, CRC %08h", what,
                   tuner_sent.size(), accepted, dropped, partial, crc));
  endtask

  // BLEND CHECKS
  task automatic wait_blend_quiet();
    int last;
    do begin
      last = blend_received.size();
      repeat (40) @(posedge audio_side_clk);
    end while (blend_received.size() != last);
  endtask

  function automatic bit blend_matches(input logic [15:0] word, input bit value);
    return word[BLEND_FLAG_BIT] == value && word[14] == 1'b1;
  endfunction

  // Words delivered from first_delivered on must be the posts from first_posted on, in order,
  // with at most `skipped` of them missing.
  task automatic check_blend_sequence(input int first_delivered, input int first_posted, input int skipped, input string what);
    int posted;
    int delivered;
    int position;
    bit ordered;
    posted = blend_posted_value.size() - first_posted;
    delivered = blend_received.size() - first_delivered;
    check(delivered + skipped == posted,
          $sformatf("%s: %0d posted, %0d delivered, %0d counted as lost", what, posted, delivered, skipped));
    position = first_posted;
    ordered = 1'b1;
    for (int k = first_delivered; k < blend_received.size(); k++) begin
      while (position < blend_posted_value.size() && !blend_matches(blend_received[k], blend_posted_value[position]))
        position++;
      if (position >= blend_posted_value.size())
        ordered = 1'b0;
      position++;
    end
    check(ordered, {what, ": delivered blend words are not the posted ones in order"});
    if (delivered > 0 && posted > 0)
      check(blend_matches(blend_received[blend_received.size() - 1], blend_posted_value[blend_posted_value.size() - 1]),
            {what, ": the newest posted blend word was not delivered last"});
  endtask

  // CONFIGURATION

  task automatic write_config(input logic [31:0] control, input logic [31:0] nco, input logic [31:0] thresholds,
                              input logic [31:0] blend_force);
    write_regs(REG_NCO_OFFSET, '{nco, thresholds, blend_force});
    write_regs(REG_CONTROL, '{control});
    config_expected[0] = control & 32'h7;
    config_expected[1] = nco;
    config_expected[2] = thresholds;
    config_expected[3] = blend_force & 32'h3;
    if (blend_force[0])
      blend_posted_value.push_back(blend_force[1]);
  endtask

  // The configuration with THRESHOLDS left at its reset value. NCO_OFFSET and BLEND_FORCE go in
  // packets of their own, so the stream is as long as that of write_config.
  task automatic write_config_keep_thresholds(input logic [31:0] control, input logic [31:0] nco);
    write_regs(REG_NCO_OFFSET, '{nco});
    write_regs(REG_BLEND_FORCE, '{32'd0});
    write_regs(REG_CONTROL, '{control});
    config_expected[0] = control & 32'h7;
    config_expected[1] = nco;
    config_expected[3] = 32'd0;
  endtask

  task automatic check_config(input string what);
    read_regs(REG_CONTROL, 4);
    check_value(read_result[0], config_expected[0], {what, ": CONTROL"});
    check_value(read_result[1], config_expected[1], {what, ": NCO_OFFSET"});
    check_value(read_result[2], config_expected[2], {what, ": THRESHOLDS"});
    check_value(read_result[3], config_expected[3], {what, ": BLEND_FORCE"});
  endtask

  task automatic post_blend_value(input bit value);
    post_blend(value);
    config_expected[3] = {30'd0, value, 1'b1};
  endtask

  task automatic check_reset_values(input string what, input bit expect_tuner_clock);
    logic [31:0] status_expected;
    read_regs(REG_ID, 24);
    status_expected = 32'h11 | (expect_tuner_clock ? 32'h2 : 32'h0);
    check_value(read_result[0], ID_VALUE, {what, ": ID"});
    check_value(read_result[1], status_expected, {what, ": STATUS"});
    check_value(read_result[2], CONTROL_RESET, {what, ": CONTROL"});
    check_value(read_result[3], 32'h0, {what, ": NCO_OFFSET"});
    check_value(read_result[4], THRESHOLDS_RESET, {what, ": THRESHOLDS"});
    check_value(read_result[5], 32'h0, {what, ": BLEND_FORCE"});
    for (int a = 6; a < 16; a++)
      check_value(read_result[a], 32'h0, $sformatf("%s: unlisted address %04h", what, a));
    for (int a = 20; a < 24; a++)
      check_value(read_result[a], 32'h0, $sformatf("%s: counter at %04h", what, a));
    config_expected[0] = CONTROL_RESET;
    config_expected[1] = 32'h0;
    config_expected[2] = THRESHOLDS_RESET;
    config_expected[3] = 32'h0;
  endtask

  // CASE FILES FROM THE MODEL
  localparam int META_SAMPLES = 0;
  localparam int META_SYMBOLS = 1;
  localparam int META_RESULT_WORDS = 2;
  localparam int META_REPORTS = 3;
  localparam int META_BLEND_WORDS = 4;
  localparam int META_CONTROL = 5;
  localparam int META_NCO_OFFSET = 6;
  localparam int META_THRESHOLDS = 7;
  localparam int META_CONTROL_WORD = 8;
  localparam int META_PIDS = 9;
  localparam int META_STATUS = 12;
  localparam int META_RESTART_RESULT_WORDS = 13;
  localparam int META_SECOND_CONTROL_WORD = 14;
  localparam int META_SECOND_PIDS = 15;

  logic [31:0] case_meta [0:31];
  logic [31:0] case_samples [0:INJECT_MAX - 1];
  logic [31:0] case_results [0:RESULT_MAX - 1];
  logic [31:0] case_reports [0:SYMBOL_MAX - 1];
  logic [31:0] case_blend [0:SYMBOL_MAX - 1];

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_meta.hex"}, case_meta);
    $readmemh({"tests/cases/", name, "_samples.hex"}, case_samples);
    $readmemh({"tests/cases/", name, "_results.hex"}, case_results);
    $readmemh({"tests/cases/", name, "_reports.hex"}, case_reports);
    $readmemh({"tests/cases/", name, "_blend.hex"}, case_blend);
    for (int k = 0; k < int'(case_meta[META_SAMPLES]); k++)
      inject_take_cycle[k] = -1;
    note($sformatf("case %s: %0d samples, %0d symbols, %0d quality reports", name,
                   case_meta[META_SAMPLES], case_meta[META_SYMBOLS], case_meta[META_REPORTS]));
  endtask

  // A CONTROL write of the value it already holds can go between two INJECT packets. It must not
  // restart acquisition.
  int inject_control_write_at = -1;
  int inject_thresholds_write_at = -1;         // the case's THRESHOLDS go in here, before sample thresholds_written_sample
  int thresholds_written_sample = -1;

  task automatic inject_case();
    int total;
    int sent;
    int length;
    total = int'(case_meta[META_SAMPLES]);
    sent = 0;
    while (sent < total) begin
      length = total - sent > 255 ? 255 : total - sent;
      host_push(header(PACKET_INJECT, length, 0), 1'b0, -1);
      for (int k = 0; k < length; k++)
        host_push(case_samples[sent + k], k == length - 1, sent + k);
      sent += length;
      if (inject_control_write_at >= 0 && sent >= inject_control_write_at) begin
        write_reg(REG_CONTROL, config_expected[0]);
        inject_control_write_at = -1;
      end
      if (inject_thresholds_write_at >= 0 && sent >= inject_thresholds_write_at) begin
        write_reg(REG_THRESHOLDS, case_meta[META_THRESHOLDS]);
        config_expected[2] = case_meta[META_THRESHOLDS];
        thresholds_written_sample = sent;
        inject_thresholds_write_at = -1;
      end
    end
  endtask

  task automatic clear_results();
    rx_event.delete();
    rx_control.delete();
    rx_pids.delete();
    rx_quality.delete();
    rx_quality_cycle.delete();
    blend_received.delete();
  endtask

  // Splits the expected packets by type; a restart's packets follow at META_RESULT_WORDS.
  logic [31:0] expected_event [$];
  logic [31:0] expected_control [$];
  logic [31:0] expected_pids [$];
  logic [31:0] expected_quality [$];

  task automatic split_expected(input int first, input int words);
    int position;
    int length;
    position = first;
    while (position < first + words) begin
      length = int'(case_results[position][27:20]);
      for (int k = 1; k <= length; k++) begin
        case (int'(case_results[position][31:28]))
          RESULT_EVENT: expected_event.push_back(case_results[position + k]);
          RESULT_CONTROL_WORD: expected_control.push_back(case_results[position + k]);
          RESULT_PIDS: expected_pids.push_back(case_results[position + k]);
          RESULT_QUALITY: expected_quality.push_back(case_results[position + k]);
          default: fail($sformatf("case file holds a packet of type %0d", case_results[position][31:28]));
        endcase
      end
      position += 1 + length;
    end
  endtask

  // Every symbol posts one blend word, so the blend count shows that the last symbol is done.
  task automatic wait_results(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (rx_event.size() < expected_event.size() || rx_control.size() < expected_control.size()
           || rx_pids.size() < expected_pids.size() || rx_quality.size() < expected_quality.size()
           || blend_received.size() < int'(case_meta[META_BLEND_WORDS]))) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic compare_list(input logic [31:0] actual [$], input logic [31:0] expected [$], input string what);
    int shown;
    check(actual.size() == expected.size(),
          $sformatf("%s: %0d words received, the model gives %0d", what, actual.size(), expected.size()));
    shown = 0;
    for (int k = 0; k < actual.size() && k < expected.size(); k++) begin
      checks++;
      if (actual[k] !== expected[k]) begin
        if (shown < 4)
          fail($sformatf("%s word %0d is %08h, the model gives %08h", what, k, actual[k], expected[k]));
        else
          errors++;
        shown++;
      end
    end
  endtask

  // With THRESHOLDS at its reset value the flag of every unforced word is 0. The flag feeds nothing
  // else, so the words are the model's for the case thresholds with bit 15 cleared.
  bit case_flags_held = 1'b0;

  function automatic logic [31:0] held_flag(input logic [31:0] word);
    return case_flags_held && !word[14] ? word & ~32'h8000 : word;
  endfunction

  // The release 1.0 hysteresis on the delivered words: the flag of an unforced word rises at
  // code >= high, falls at code < low and is 0 unless locked with an estimate. The first `written`
  // words were made with THRESHOLDS at its reset value, and those locked with an estimate are
  // counted as held.
  task automatic check_blend_flags(input int written, input logic [31:0] thresholds, input string what);
    logic [31:0] in_force;
    logic [15:0] word;
    bit flag;
    int held;
    int above;
    flag = 1'b0;
    held = 0;
    above = 0;
    foreach (blend_received[k]) begin
      word = blend_received[k];
      in_force = k < written ? THRESHOLDS_RESET : thresholds;
      if (word[14])
        continue;
      flag = word[13] && word[11] && word[7:0] >= (flag ? in_force[15:0] : in_force[31:16]);
      check(word[BLEND_FLAG_BIT] == flag, $sformatf("%s: blend word %0d is %04h, the flag must be %0d with THRESHOLDS %08h",
                                                   what, k, word, flag, in_force));
      if (k < written && word[13] && word[11]) begin
        held++;
        above += word[7:0] >= thresholds[31:16] ? 1 : 0;
      end
    end
    check(held > 0, {what, ": no locked word with an estimate before THRESHOLDS was written"});
    note($sformatf("%s: %0d locked words with an estimate held at flag 0 by the reset THRESHOLDS, %0d of them at code >= %02h",
                   what, held, above, thresholds[31:16]));
  endtask

  task automatic compare_results(input string what);
    logic [31:0] blend_actual [$];
    logic [31:0] blend_expected [$];
    compare_list(rx_event, expected_event, {what, " EVENT"});
    compare_list(rx_control, expected_control, {what, " CONTROL_WORD"});
    compare_list(rx_pids, expected_pids, {what, " PIDS"});
    compare_list(rx_quality, expected_quality, {what, " QUALITY"});
    foreach (blend_received[k])
      blend_actual.push_back({16'd0, blend_received[k]});
    for (int k = 0; k < int'(case_meta[META_BLEND_WORDS]); k++)
      blend_expected.push_back(held_flag(case_blend[k]));
    compare_list(blend_actual, blend_expected, {what, " blend"});
    note($sformatf("%s: %0d events, %0d control words, %0d PIDS frames, %0d quality reports, %0d blend words compared with the model",
                   what, rx_event.size(), rx_control.size(), rx_pids.size() / 3, rx_quality.size(), blend_received.size()));
  endtask

  // With drops allowed the QUALITY reports are checked against RESULTS_DROPPED: those received
  // must be the model's in order, and with the dropped ones they must make up the whole list.
  task automatic run_case(input string what, input int limit, input bit drops = 1'b0);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int position;
    bit ordered;
    expected_event.delete();
    expected_control.delete();
    expected_pids.delete();
    expected_quality.delete();
    split_expected(0, int'(case_meta[META_RESULT_WORDS]));
    foreach (expected_quality[k])
      expected_quality[k] = held_flag(expected_quality[k]);
    read_reg(REG_RESULTS_DROPPED, dropped_before);
    inject_case();
    host_wait_idle(int'(case_meta[META_SAMPLES]) * 12 + 40000);
    wait_results(limit);
    wait_cycles(2000);
    wait_blend_quiet();
    read_reg(REG_RESULTS_DROPPED, dropped_after);
    if (!drops) begin
      check_value(dropped_after, dropped_before, {what, ": RESULTS_DROPPED"});
      compare_results(what);
      return;
    end
    check(dropped_after > dropped_before, {what, ": no result dropped behind the held output"});
    check(rx_quality.size() + int'(dropped_after - dropped_before) == expected_quality.size(),
          $sformatf("%s: %0d QUALITY reports received and %0d dropped, the model gives %0d", what, rx_quality.size(),
                    dropped_after - dropped_before, expected_quality.size()));
    position = 0;
    ordered = 1'b1;
    foreach (rx_quality[k]) begin
      while (position < expected_quality.size() && rx_quality[k] !== expected_quality[position])
        position++;
      ordered &= position < expected_quality.size();
      position++;
    end
    check(ordered, {what, ": QUALITY reports received are not the model's in order"});
    note($sformatf("%s: %0d QUALITY reports received in order, %0d dropped and counted", what, rx_quality.size(),
                   dropped_after - dropped_before));
    expected_quality = rx_quality;
    compare_results(what);
  endtask

  function automatic bit has_event(input int code);
    foreach (rx_event[k])
      if (int'(rx_event[k][31:28]) == code)
        return 1'b1;
    return 1'b0;
  endfunction

  // RUN: WORKLOAD
  localparam int HELD_REPORT = 32;             // report of the symbol that ends block 0
  localparam int FLAG_RISE_SYMBOL = 28;        // the model's flag rises here, at a code equal to high

  task automatic test_workload();
    longint span;
    longint worst;
    logic [31:0] status;
    int held_words;
    load_case("workload");
    tuner_enable = 1'b1;
    host_gap_percent = 0;
    host_ready_percent = 95;
    reset_all();
    wait_ready(400);
    write_config_keep_thresholds(case_meta[META_CONTROL], case_meta[META_NCO_OFFSET]);
    clear_results();
    inject_control_write_at = 20 * SYMBOL_SAMPLES + 1000;

    // THRESHOLDS keeps its reset value through the locked symbols 4 to 27, whose flag must stay 0,
    // and is written at the first packet boundary 400 samples after the window of symbol 28 (601
    // samples), between the quality words of symbols 27 and 28. The model's flag is 0 up to symbol
    // 27, so its words stand as they are.
    inject_thresholds_write_at = (FLAG_RISE_SYMBOL + 1) * SYMBOL_SAMPLES + 400;
    thresholds_written_sample = -1;
    held_words = -1;
    fork
      begin
        wait (thresholds_written_sample >= 0);
        while (inject_take_cycle[thresholds_written_sample] < 0)
          @(posedge core_clk);
        held_words = blend_received.size();
      end
    join_none

    // The output is held from before the results of block 0 until long after its PIDS frame, so
    // that the frame waits in its source behind the EVENT and CONTROL_WORD packets.
    fork
      begin
        while (inject_take_cycle[case_reports[HELD_REPORT]] < 0)
          @(posedge core_clk);
        wait_cycles(4000);
        rx_force_ready_low = 1'b1;
        wait_cycles(14000);
        rx_force_ready_low = 1'b0;
      end
    join_none
    run_case("workload", 60000);
    check(held_words == FLAG_RISE_SYMBOL, $sformatf("%0d blend words delivered before the THRESHOLDS write, expected %0d",
                                                    held_words, FLAG_RISE_SYMBOL));
    check_blend_flags(held_words, case_meta[META_THRESHOLDS], "workload");

    check(has_event(EVENT_LOCK) && has_event(EVENT_BLOCK_SYNC), "no lock or block sync event");
    check(expected_control.size() > 0 && rx_control.size() > 0 && rx_control[0] == case_meta[META_CONTROL_WORD],
          "the transmitted control word was not decoded");
    check(rx_pids.size() >= 3 && rx_pids[0] == case_meta[META_PIDS] && rx_pids[1] == case_meta[META_PIDS + 1]
          && rx_pids[2] == case_meta[META_PIDS + 2], "the transmitted PIDS frame was not decoded with a good CRC");

    // Block 1: a control word that fails its check is still reported and costs no block sync, and
    // a frame sent with a wrong CRC is decoded through 10% raw bit errors with the CRC flagged bad.
    check(rx_control.size() == 2 && rx_control[1] == case_meta[META_SECOND_CONTROL_WORD],
          "the control word of block 1 was not reported");
    check(rx_pids.size() == 6 && rx_pids[3] == case_meta[META_SECOND_PIDS] && rx_pids[4] == case_meta[META_SECOND_PIDS + 1]
          && rx_pids[5] == case_meta[META_SECOND_PIDS + 2] && rx_pids[5][0] == 1'b0,
          "the PIDS frame of block 1 was not decoded with a bad CRC");

    // Noise after block 1 ends the lock while block sync holds. Block sync must end in the same
    // symbol, with a loss-of-lock event and no block-sync-lost event.
    check(rx_event.size() > 0 && int'(rx_event[rx_event.size() - 1][31:28]) == EVENT_LOSS_OF_LOCK,
          "the noise after block 1 did not end the lock");
    check(!has_event(EVENT_BLOCK_SYNC_LOST), "loss of lock in block sync also reported block sync lost");
    read_reg(REG_STATUS, status);
    check_value(status & 32'hC, case_meta[META_STATUS] & 32'hC, "STATUS locked and block_sync");
    check_value(status & 32'hC, 32'h0, "STATUS locked and block_sync after the noise");
    expect_reg(REG_RESULTS_DROPPED, 32'd0, "RESULTS_DROPPED");
    expect_reg(REG_BAD_PACKETS, 32'd0, "BAD_PACKETS");

    worst = 0;
    for (int r = 0; r < rx_quality_cycle.size() && r < int'(case_meta[META_REPORTS]); r++) begin
      span = rx_quality_cycle[r] - inject_take_cycle[case_reports[r]];
      check(span > 0, $sformatf("QUALITY packet %0d came before the last sample of its window", r));
      if (span > worst && r != HELD_REPORT)
        worst = span;
    end
    note($sformatf("%0d symbols injected in %0d core cycles", case_meta[META_SYMBOLS], cycle));
    $display("FIGURE fft_cycles %0d", worst);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: RETUNE
  localparam int INJECT_BEFORE_RESTART = 3000;  // station B samples taken before tuner_clk returns

  task automatic test_retune();
    logic [31:0] status;
    logic [15:0] locked_word;
    int waited;
    tuner_enable = 1'b0;
    host_gap_percent = 5;
    host_ready_percent = 90;
    reset_all();
    wait_ready(400);

    // Station A with both result kinds disabled: no packet, nothing counted. THRESHOLDS is not
    // written in this run until station B is done, so the flag of every locked word stays 0.
    load_case("retune_a");
    write_config_keep_thresholds(case_meta[META_CONTROL], case_meta[META_NCO_OFFSET]);
    clear_results();
    case_flags_held = 1'b1;
    run_case("station A", 30000);
    check_blend_flags(SYMBOL_MAX, case_meta[META_THRESHOLDS], "station A");
    read_reg(REG_STATUS, status);
    check(status[STATUS_LOCKED], "station A: STATUS.locked not set");

    // Events enabled without a change of source, which must not restart acquisition
    write_regs(REG_CONTROL, '{32'h0000_0005});
    config_expected[0] = 32'h5;
    wait_cycles(300);
    check(rx_event.size() == 0, "a CONTROL write that keeps the source gave an event");
    read_reg(REG_STATUS, status);
    check(status[STATUS_LOCKED], "STATUS.locked cleared by a CONTROL write that keeps the source");

    // BLEND_FORCE at the reset THRESHOLDS forces the flag of the locked state as before
    locked_word = 16'(held_flag(case_blend[case_meta[META_BLEND_WORDS] - 1]));
    post_blend_value(1'b1);
    post_blend_value(1'b0);
    write_regs(REG_BLEND_FORCE, '{32'd0});
    config_expected[3] = 32'd0;
    host_wait_idle(200);
    wait_blend_quiet();
    check(blend_received.size() >= 2 && blend_received[blend_received.size() - 2] === {2'b11, locked_word[13:0]}
          && blend_received[blend_received.size() - 1] === {2'b01, locked_word[13:0]},
          $sformatf("forced blend words after the locked word %04h of station A are not %04h and %04h", locked_word,
                    {2'b11, locked_word[13:0]}, {2'b01, locked_word[13:0]}));

    // tuner clock stop after lock
    clear_results();
    expected_event.delete();
    expected_quality.delete();
    split_expected(int'(case_meta[META_RESULT_WORDS]), int'(case_meta[META_RESTART_RESULT_WORDS]));
    stop_tuner_clock();
    waited = 0;
    while (rx_event.size() == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    compare_list(rx_event, expected_event, "loss of lock at the tuner clock stop");
    check(has_event(EVENT_LOSS_OF_LOCK), "no loss-of-lock event at the tuner clock stop");
    read_reg(REG_STATUS, status);
    check(!status[STATUS_TUNER_CLOCK] && !status[STATUS_LOCKED], $sformatf("STATUS %08h during the tuner clock stop", status));
    note($sformatf("tuner clock stopped after lock: loss-of-lock event after %0d cycles", waited));
    check_config("after the restart at the tuner clock stop");
    wait_cycles(300);

    // Station B with every result enabled, the output held from before the report of symbol 1
    // until after that of symbol 3, so that the QUALITY source has to drop a report. Noise after
    // the signal ends the lock. Injection starts while the tuner clock is still stopped, and the
    // clock returning in symbol 1 must not disturb it.
    load_case("retune_b");
    write_regs(REG_CONTROL, '{case_meta[META_CONTROL]});
    config_expected[0] = case_meta[META_CONTROL];
    clear_results();
    fork
      begin
        waited = 0;
        while (inject_take_cycle[INJECT_BEFORE_RESTART] < 0 && waited < 40000) begin
          @(posedge core_clk);
          waited++;
        end
        check(inject_take_cycle[INJECT_BEFORE_RESTART] >= 0, "injected samples not taken while the tuner clock is stopped");
        start_tuner_clock();
        tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
      end
    join_none
    fork
      begin
        while (inject_take_cycle[case_reports[1]] < 0)
          @(posedge core_clk);
        wait_cycles(2000);
        rx_force_ready_low = 1'b1;
        while (inject_take_cycle[case_reports[3]] < 0)
          @(posedge core_clk);
        wait_cycles(14000);
        rx_force_ready_low = 1'b0;
      end
    join_none
    run_case("station B after the retune", 30000, 1'b1);
    check_blend_flags(SYMBOL_MAX, case_meta[META_THRESHOLDS], "station B");
    case_flags_held = 1'b0;

    // Host restart command, with nothing locked
    clear_results();
    expected_event.delete();
    split_expected(int'(case_meta[META_RESULT_WORDS]), int'(case_meta[META_RESTART_RESULT_WORDS]));
    write_regs(REG_CONTROL, '{32'h0000_0107});
    wait_cycles(200);
    compare_list(rx_event, expected_event, "events at the host's restart");
    read_reg(REG_CONTROL, status);
    check_value(status, 32'h7, "CONTROL after restart (restart reads 0)");
    check_config("after the host's restart");
    run_threshold_station();

    // A restart leaves a written THRESHOLDS as it is too
    write_regs(REG_THRESHOLDS, '{case_meta[META_THRESHOLDS]});
    write_regs(REG_CONTROL, '{32'h0000_0107});
    config_expected[2] = case_meta[META_THRESHOLDS];
    check_config("after a restart behind a THRESHOLDS write");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // THRESHOLD STATION
  // The case sends its references alone, so its filtered code is 0xFF up to symbol 5. THRESHOLDS
  // keeps its reset value through the lock at symbol 4 and is written at the first packet boundary
  // 1,800 samples into the window of symbol 5, about 2,000 cycles after the word of symbol 4 and
  // 1,700 before that window ends. Written below 0xFF, the flag then sets, holds while the code
  // falls into the band at its low edge, and clears below it.
  localparam int THRESHOLD_WRITE_SYMBOL = 5;

  task automatic run_threshold_station();
    int held_words;
    load_case("threshold");
    write_config_keep_thresholds(32'h0000_0100 | case_meta[META_CONTROL], case_meta[META_NCO_OFFSET]);
    clear_results();
    inject_thresholds_write_at = THRESHOLD_WRITE_SYMBOL * SYMBOL_SAMPLES + 1800;
    thresholds_written_sample = -1;
    held_words = -1;
    fork
      begin
        wait (thresholds_written_sample >= 0);
        while (inject_take_cycle[thresholds_written_sample] < 0)
          @(posedge core_clk);
        held_words = blend_received.size();
      end
    join_none
    run_case("threshold station", 30000);
    check(held_words == THRESHOLD_WRITE_SYMBOL, $sformatf("threshold station: %0d blend words before the THRESHOLDS write, expected %0d",
                                                         held_words, THRESHOLD_WRITE_SYMBOL));
    check_blend_flags(held_words, case_meta[META_THRESHOLDS], "threshold station");
  endtask

  // RUN: CLOCK STOP
  bit stops_done = 1'b0;
  int traffic_reads = 0;
  int tuner_stops = 0;
  int audio_stops = 0;
  int tuner_mid_word_stops = 0;

  task automatic tuner_stop_at_random(input int hold_cycles);
    int target;
    target = random_range(RANDOM_TEST, 1, 16);
    wait_tuner_phase(target);
    #(random_range(RANDOM_TEST, 0, 8000) / 100.0);
    stop_tuner_clock();
    tuner_stops++;
    if (target < 16)
      tuner_mid_word_stops++;
    wait_cycles(hold_cycles);
    #(random_range(RANDOM_TEST, 0, 1199) / 100.0);  // restart at a random phase of core_clk
    start_tuner_clock();
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
  endtask

  task automatic test_clock_stop();
    int first_cycle;
    int first_posted;
    int first_delivered;
    logic [31:0] overwrites;
    logic [31:0] dropped;
    tuner_enable = 1'b1;
    host_gap_percent = 20;
    host_ready_percent = 70;
    reset_all();
    wait_ready(400);
    write_config({29'd0, 2'(random_range(RANDOM_TEST, 0, 3)), 1'b0}, random_next(RANDOM_TEST),
                 random_next(RANDOM_TEST), 32'd0);
    wait_tuner_words(4);
    first_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    first_cycle = int'(cycle);
    stops_done = 1'b0;
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          wait_cycles(random_range(RANDOM_TEST, 150, 900));
          tuner_stop_at_random(random_range(RANDOM_TEST, TUNER_RESTART_STOP, 300));
        end
      end
      begin
        for (int k = 0; k < 40; k++) begin
          wait_cycles(random_range(RANDOM_TEST, 200, 900));
          #(random_range(RANDOM_TEST, 0, 8857) / 100.0);
          stop_audio_clock();
          audio_stops++;
          if (k % 8 == 3)
            for (int p = 0; p < BLEND_DEPTH + 4; p++)
              post_blend_value(random_range(RANDOM_TEST, 0, 1));
          wait_cycles(random_range(RANDOM_TEST, 20, 300));
          #(random_range(RANDOM_TEST, 0, 1199) / 100.0);  // restart at a random phase of core_clk
          start_audio_clock();
        end
      end
    join
    stops_done = 1'b1;
    host_wait_idle(2000);
    while (traffic_reads > 0)
      @(posedge core_clk);
    note($sformatf("%0d tuner_clk stops (%0d in mid-word) and %0d audio_clk stops in %0d core cycles",
                   tuner_stops, tuner_mid_word_stops, audio_stops, int'(cycle) - first_cycle));
    check(int'(cycle) - first_cycle <= 50000, "the stops took more than 50,000 core cycles");
    fill_sample_fifo(8);
    check_tuner_counters("clock_stop");
    wait_blend_quiet();
    read_regs(REG_BLEND_OVERWRITES, 2);
    overwrites = read_result[0];
    dropped = read_result[1];
    check_value(dropped, 32'd0, "BLEND_DROPPED");
    check_blend_sequence(first_delivered, first_posted, int'(overwrites), "clock_stop blend");
    note($sformatf("blend: %0d words posted, %0d delivered, %0d overwritten",
                   blend_posted_value.size() - first_posted, blend_received.size() - first_delivered, overwrites));
    check_config("configuration after the stops");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Host traffic during the stops: forced blend words and configuration reads, checked as they
  // arrive. BLEND_FORCE is left out of the check because later posts change it.

  always @(posedge core_clk) begin
    if (test_name == "clock_stop" && outputs_checked && !stops_done && host_queue.size() == 0
        && random_range(RANDOM_HOST_IN, 0, 999) < 4) begin
      if (random_range(RANDOM_HOST_IN, 0, 3) == 0) begin
        host_push(header(PACKET_READ, 3, REG_CONTROL), 1'b1, -1);
        traffic_reads++;
      end else begin
        post_blend_value(random_range(RANDOM_HOST_IN, 0, 1));
      end
    end
    if (traffic_reads > 0 && rx_read.size() >= 4) begin
      check_value(rx_read[0], header(RESULT_READ_DATA, 3, REG_CONTROL), "READ_DATA header during the stops");
      for (int k = 0; k < 3; k++)
        check_value(rx_read[1 + k], config_expected[k], "configuration read during the stops");
      for (int k = 0; k < 4; k++)
        void'(rx_read.pop_front());
      traffic_reads--;
    end
  end

  // RUN: RING STOP
  task automatic test_ring_stop();
    int base;
    tuner_enable = 1'b1;
    host_gap_percent = 10;
    host_ready_percent = 80;
    reset_all();
    wait_ready(400);
    wait_tuner_words(2);

    // A first stop restarts acquisition, so the next word accepted is sample 0 of a symbol.
    tuner_stop_at_random(60);
    base = tuner_sent.size();
    clear_results();
    wait_tuner_words(SYMBOL_SAMPLES + 2 - (tuner_sent.size() - base));
    note("window complete: FFT first stage running");

    // Stop just after a word completes, while the first stage holds the ring port.
    wait_tuner_phase(16);
    #(random_range(RANDOM_TEST, 0, 2000) / 100.0);
    stop_tuner_clock();
    wait_cycles(200);
    start_tuner_clock();
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
    wait_tuner_words(4);
    check_tuner_counters("ring_stop");
    check(rx_quality.size() == 0, "a QUALITY report came from the window abandoned at the stop");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: TUNER RESET
  task automatic tuner_reset_pulse(input real width);
    longint asserted_edges;
    mark_uncertain();
    asserted_edges = tuner_edges;
    tuner_rst_n = 1'b0;
    #(width);
    tuner_rst_n = 1'b1;
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_TUNER_RESET;
    if (width < TUNER_PERIOD && asserted_edges + TUNER_FIRST_EDGE_SHORT_PULSE > tuner_start_edge)
      tuner_start_edge = asserted_edges + TUNER_FIRST_EDGE_SHORT_PULSE;
  endtask

  task automatic test_reset_tuner();
    tuner_enable = 1'b1;
    host_gap_percent = 10;
    host_ready_percent = 80;
    reset_all();
    wait_ready(400);
    write_config(32'h6, random_next(RANDOM_TEST), random_next(RANDOM_TEST), 32'd0);
    wait_tuner_words(10);

    wait_tuner_phase(random_range(RANDOM_TEST, 3, 13));
    #(random_range(RANDOM_TEST, 600, 7000) / 100.0);
    tuner_reset_pulse(5.0);
    note("5 ns tuner_rst_n pulse in mid-word");
    wait_tuner_words(8);

    wait_tuner_phase(16);
    #(random_range(RANDOM_TEST, 0, 3000) / 100.0);
    tuner_reset_pulse(5.0);
    note("5 ns tuner_rst_n pulse at the edge that completes a word");
    wait_tuner_words(8);

    wait_tuner_phase(random_range(RANDOM_TEST, 1, 15));
    #(random_range(RANDOM_TEST, 0, 8000) / 100.0);
    tuner_reset_pulse(TUNER_PERIOD * 7.3);
    note("tuner_rst_n for 7 tuner cycles with the clock running");
    wait_tuner_words(8);

    wait_tuner_phase(random_range(RANDOM_TEST, 1, 15));
    #(random_range(RANDOM_TEST, 0, 8000) / 100.0);
    stop_tuner_clock();
    tuner_stops++;
    wait_cycles(40);
    tuner_rst_n = 1'b0;
    wait_cycles(30);
    tuner_rst_n = 1'b1;
    wait_cycles(30);
    start_tuner_clock();
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
    note("tuner_rst_n asserted and released during a clock stop");
    wait_tuner_words(8);

    wait_tuner_phase(random_range(RANDOM_TEST, 1, 15));
    stop_tuner_clock();
    tuner_stops++;
    wait_cycles(40);
    tuner_rst_n = 1'b0;
    wait_cycles(30);
    start_tuner_clock();
    #(TUNER_PERIOD * 4.6);
    tuner_rst_n = 1'b1;
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_TUNER_RESET;
    note("tuner_rst_n asserted during a clock stop and released after the restart");
    wait_tuner_words(8);

    check_tuner_counters("reset_tuner");
    check_config("configuration after the tuner resets");
    expect_reg(REG_STATUS, 32'h13, "STATUS after the tuner resets");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: AUDIO RESET
  task automatic test_reset_audio();
    int first_posted;
    int first_delivered;
    int during_posted;
    logic [31:0] counters [$];
    logic [31:0] status;
    tuner_enable = 1'b0;
    host_gap_percent = 0;
    host_ready_percent = 100;
    reset_all();
    wait_ready(400);
    write_config(32'h6, random_next(RANDOM_TEST), random_next(RANDOM_TEST), 32'd0);

    // Three forced words back to back, audio reset while they are queued
    first_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    post_blend_value(1'b1);
    post_blend_value(1'b0);
    post_blend_value(1'b1);
    host_wait_idle(100);
    wait_cycles(random_range(RANDOM_TEST, 0, 4));
    #(random_range(RANDOM_TEST, 0, 1100) / 100.0);
    audio_rst_n = 1'b0;
    #1;
    check(blend_valid === 1'b0 && blend_quality === 16'd0, "blend output not cleared at once by audio_rst_n");
    check(blend_received.size() - first_delivered <= 3, "more blend words than were queued");
    for (int k = first_delivered; k < blend_received.size(); k++)
      check(blend_matches(blend_received[k], blend_posted_value[first_posted + k - first_delivered]),
            "a blend word delivered before the audio reset is not the posted one");
    note($sformatf("audio_rst_n with 3 words queued: %0d delivered before the reset", blend_received.size() - first_delivered));

    // Posts during the reset are dropped and counted
    post_blend_value(1'b0);
    post_blend_value(1'b1);
    host_wait_idle(100);
    wait_cycles(20);
    read_reg(REG_STATUS, status);
    check(!status[STATUS_AUDIO_READY], "STATUS.audio_ready set during the audio reset");
    read_regs(REG_BLEND_OVERWRITES, 2);
    check_value(read_result[1], 32'd2, "BLEND_DROPPED after two posts during the reset");

    // Posts back to back across the release: a suffix is delivered, the rest is dropped
    during_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    for (int k = 0; k < 24; k++)
      post_blend_value(k % 3 == 1);
    wait_cycles(random_range(RANDOM_TEST, 2, 10));
    #(random_range(RANDOM_TEST, 0, 1100) / 100.0);
    audio_rst_n = 1'b1;
    host_wait_idle(200);
    wait_blend_quiet();
    read_regs(REG_BLEND_OVERWRITES, 2);
    check_value(read_result[0], 32'd0, "BLEND_OVERWRITES after the audio reset");
    check(blend_received.size() - first_delivered > 0, "no blend word delivered after the audio reset ends");
    check_value(read_result[1], 32'd2 + 32'(24 - (blend_received.size() - first_delivered)),
                "BLEND_DROPPED after posts across the release");
    for (int k = first_delivered; k < blend_received.size(); k++)
      check(blend_matches(blend_received[k], blend_posted_value[blend_posted_value.size() - (blend_received.size() - k)]),
            "blend words after the audio reset are not the newest posts in order");
    note($sformatf("posts across the release: %0d dropped, %0d delivered", 24 - (blend_received.size() - first_delivered),
                   blend_received.size() - first_delivered));
    read_reg(REG_STATUS, status);
    check(status[STATUS_AUDIO_READY], "STATUS.audio_ready clear after the audio reset");

    // Full FIFO with the audio clock stopped
    stop_audio_clock();
    first_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    for (int k = 0; k < BLEND_DEPTH + 4; k++)
      post_blend_value(k >= BLEND_DEPTH && k < BLEND_DEPTH + 3 ? 1'b0 : (k % 2 == 0 || k == BLEND_DEPTH + 3));
    host_wait_idle(200);
    wait_cycles(40);
    start_audio_clock();
    wait_blend_quiet();
    read_regs(REG_BLEND_OVERWRITES, 2);
    check_value(read_result[0], 32'd3, "BLEND_OVERWRITES after 12 posts into a stopped blend");
    check(blend_received.size() - first_delivered == BLEND_DEPTH + 1,
          $sformatf("%0d words delivered from a full blend FIFO, expected %0d", blend_received.size() - first_delivered, BLEND_DEPTH + 1));
    for (int k = 0; k < BLEND_DEPTH + 1 && first_delivered + k < blend_received.size(); k++)
      check(blend_matches(blend_received[first_delivered + k], blend_posted_value[first_posted + (k < BLEND_DEPTH ? k : BLEND_DEPTH + 3)]),
            $sformatf("full blend FIFO: delivered word %0d is not the expected post", k));
    note("full blend FIFO: 8 words and the newest held word delivered, 3 overwrites counted");

    // Audio reset with the clock stopped and the FIFO full
    stop_audio_clock();
    for (int k = 0; k < BLEND_DEPTH + 2; k++)
      post_blend_value(k % 2);
    host_wait_idle(200);
    wait_cycles(30);
    first_delivered = blend_received.size();
    audio_rst_n = 1'b0;
    #1;
    check(blend_valid === 1'b0, "blend_valid not low at once under audio_rst_n with the clock stopped");
    wait_cycles(30);
    start_audio_clock();
    repeat (3) @(posedge audio_clk);
    #(random_range(RANDOM_TEST, 0, 8000) / 100.0);
    audio_rst_n = 1'b1;
    wait_cycles(60);
    post_blend_value(1'b1);
    host_wait_idle(100);
    wait_blend_quiet();
    check(blend_received.size() - first_delivered == 1, $sformatf("%0d words delivered after a reset of a full blend FIFO, expected 1",
          blend_received.size() - first_delivered));
    if (blend_received.size() > first_delivered)
      check(blend_matches(blend_received[first_delivered], 1'b1), "the word posted after the reset was not the one delivered");
    read_regs(REG_BLEND_OVERWRITES, 2);
    check_value(read_result[0], 32'd4, "BLEND_OVERWRITES after the full reset");
    note("audio_rst_n with a full FIFO and the clock stopped: queue discarded, next post delivered once");

    // audio_rst_n again while the core end reopens: the post between the two resets is dropped
    // and counted, and the end opens once after the second release.
    read_regs(REG_BLEND_OVERWRITES, 2);
    counters = read_result;
    @(posedge core_clk);
    #(random_range(RANDOM_TEST, 0, 1100) / 100.0);
    audio_rst_n = 1'b0;
    wait_cycles(30);
    audio_rst_n = 1'b1;
    post_blend_value(1'b0);
    wait_cycles(random_range(RANDOM_TEST, 18, 24));
    audio_rst_n = 1'b0;
    wait_cycles(30);
    audio_rst_n = 1'b1;
    wait_cycles(60);
    first_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    post_blend_value(1'b1);
    post_blend_value(1'b0);
    host_wait_idle(100);
    wait_blend_quiet();
    check_blend_sequence(first_delivered, first_posted, 0, "blend after an audio reset in the reopen phase");
    read_regs(REG_BLEND_OVERWRITES, 2);
    check_value(read_result[0], counters[0], "BLEND_OVERWRITES after an audio reset in the reopen phase");
    check_value(read_result[1], counters[1] + 32'd1, "BLEND_DROPPED after a post between two audio resets");
    note("audio_rst_n again while the blend FIFO reopens: one post dropped, the end opens once");
    check_config("configuration after the audio resets");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: CORE RESET
  task automatic test_reset_core();
    logic [15:0] blend_before;
    logic [31:0] payload [$];
    longint taken_target;
    int delivered;
    tuner_enable = 1'b1;
    host_gap_percent = 10;
    host_ready_percent = 60;
    reset_all();
    wait_ready(400);
    write_config(32'h7, random_next(RANDOM_TEST), random_next(RANDOM_TEST), 32'd0);
    post_blend_value(1'b1);
    host_wait_idle(100);
    wait_blend_quiet();
    blend_before = blend_quality;

    // Blend words queued behind a stopped audio clock
    stop_audio_clock();
    post_blend_value(1'b0);
    post_blend_value(1'b1);
    post_blend_value(1'b0);
    host_wait_idle(100);
    delivered = blend_received.size();

    // A long READ_DATA on a slow output, then an INJECT packet whose payload looks like packets
    host_ready_percent = 30;
    host_push(header(PACKET_READ, 24, REG_ID), 1'b1, -1);
    payload.delete();
    for (int k = 0; k < 200; k++) begin
      case (k % 8)
        0: payload.push_back(header(PACKET_WRITE, 1, REG_CONTROL));
        1: payload.push_back(32'h0000_0100);
        2: payload.push_back(header(PACKET_WRITE, 2, REG_NCO_OFFSET));
        3: payload.push_back(32'h1234_5678);
        4: payload.push_back(32'h8765_4321);
        5: payload.push_back(header(PACKET_READ, 8, REG_ID));
        6: payload.push_back(header(4'hF, 3, 16'h0));
        default: payload.push_back(random_next(RANDOM_TEST));
      endcase
    end
    host_push(header(PACKET_INJECT, payload.size(), 0), 1'b0, -1);
    foreach (payload[k])
      host_push(payload[k], k == payload.size() - 1, -1);
    while (rx_state != RX_PAYLOAD)
      @(posedge core_clk);
    rx_force_ready_low = 1'b1;
    taken_target = host_words_taken + 1 + 1 + 100;
    while (host_words_taken < taken_target)
      @(posedge core_clk);
    pulse_core_reset(6);
    rx_force_ready_low = 1'b0;
    @(negedge core_clk);
    check(host_in_valid === 1'b1, "no host word offered in the first cycle after the core reset");
    host_flush_after_current();
    host_zero_run(ZERO_RUN);
    host_ready_percent = 60;
    note("core reset after 100 words of an INJECT packet, READ_DATA cut short");
    wait_cycles(40);
    start_audio_clock();
    repeat (60) @(posedge audio_clk);
    check(blend_received.size() - delivered <= 3, "more blend words delivered after the core reset than were queued");
    for (int k = delivered; k < blend_received.size(); k++)
      check(blend_matches(blend_received[k], blend_posted_value[blend_posted_value.size() - 3 + k - delivered]),
            "a queued blend word delivered after the core reset is not the next posted one");
    check(blend_quality === (blend_received.size() > delivered ? blend_received[blend_received.size() - 1] : blend_before),
          "blend_quality is not the last delivered word after the core reset");
    note($sformatf("core reset with 3 blend words queued behind a stopped audio_clk: %0d delivered whole, the rest discarded",
                   blend_received.size() - delivered));

    wait_ready(400);
    check(rx_cut_packets >= 1, "the output packet was not cut by the reset");
    check_reset_values("after the core reset", 1'b1);
    expect_reg(REG_BAD_PACKETS, 32'd0, "BAD_PACKETS after resynchronization");
    note("configuration back at reset values, payload words after the reset not taken as packets");

    // Tuner words after the reset, the first at the first edge allowed
    wait_tuner_words(20);
    check_tuner_counters("after the first core reset");

    // Core reset between a WRITE header and its payload, while a blend word crosses to the audio side
    tuner_enable = 1'b1;
    write_config(32'h6, 32'hCAFE_0001, 32'h0010_0008, 32'd0);
    host_wait_idle(100);
    wait_blend_quiet();
    delivered = blend_received.size();
    host_gap_percent = 0;
    post_blend_value(1'b0);
    host_wait_idle(100);
    wait_cycles(random_range(RANDOM_TEST, 0, 30));
    host_push(header(PACKET_WRITE, 3, REG_NCO_OFFSET), 1'b0, -1);
    host_push(32'h1111_1111, 1'b0, -1);
    host_push(32'h2222_2222, 1'b0, -1);
    host_push(32'h0000_0000, 1'b1, -1);
    taken_target = host_words_taken + 2;
    while (host_words_taken < taken_target)
      @(posedge core_clk);
    pulse_core_reset(3);
    host_flush_after_current();
    host_zero_run(ZERO_RUN + 57);
    host_gap_percent = 10;
    note("core reset inside a WRITE packet, longer zero run from the host");
    wait_ready(400);
    check_reset_values("after the second core reset", 1'b1);
    write_config(32'h6, 32'h0BAD_F00D, 32'h0020_0010, 32'd0);
    check_config("configuration written after the second core reset");
    wait_blend_quiet();
    check(blend_received.size() - delivered <= 1, "more than the one posted blend word delivered around the core reset");
    if (blend_received.size() > delivered)
      check(blend_matches(blend_received[delivered], 1'b0), "the blend word delivered around the core reset is not the posted one");
    note($sformatf("blend word posted just before the second core reset: %s",
                   blend_received.size() > delivered ? "delivered whole" : "discarded"));
    wait_tuner_words(20);
    check_tuner_counters("after the second core reset");

    // Core reset during a tuner_clk stop. The monitor arms only at the first toggle after the reset,
    // so no hold is raised while the clock stays stopped. The two stops differ in the parity of the
    // tuner edge count, so the toggle flop stands at 1 before one of the resets.
    for (int attempt = 0; attempt < 2; attempt++) begin
      do
        @(posedge tuner_clk);
      while (tuner_edges % 2 != attempt);
      #1;
      stop_tuner_clock();
      wait_cycles(40);
      pulse_core_reset(4);
      host_flush_after_current();
      host_zero_run(ZERO_RUN);
      wait_ready(400);
      wait_cycles(200);
      check_reset_values($sformatf("core reset during tuner clock stop %0d", attempt), 1'b1);
      start_tuner_clock();
      tuner_enable = 1'b1;
      wait_tuner_words(8);
      check_tuner_counters($sformatf("after the core reset during tuner clock stop %0d", attempt));
    end
    note("core reset during a tuner clock stop: no hold until the clock returns");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: HOST
  task automatic test_host();
    logic [31:0] values [$];
    logic [31:0] value;
    int bad;
    longint taken_before;
    int stalled;
    tuner_enable = 1'b0;
    host_gap_percent = 30;
    host_ready_percent = 60;
    reset_all();
    wait_ready(400);
    check_reset_values("reset values", 1'b1);
    read_regs(16'hFFF0, 16);
    foreach (read_result[k])
      check_value(read_result[k], 32'd0, $sformatf("unlisted address %04h", 16'hFFF0 + k));
    note("reset value of every register, unlisted addresses read 0");

    // BLEND_FORCE with THRESHOLDS at its reset value: the flag follows the value, and forcing
    // leaves THRESHOLDS as it is
    post_blend_value(1'b1);
    post_blend_value(1'b0);
    write_regs(REG_BLEND_FORCE, '{32'd0});
    config_expected[3] = 32'd0;
    check_config("BLEND_FORCE at the reset THRESHOLDS");
    wait_blend_quiet();
    check(blend_received.size() == 2 && blend_received[0] === 16'hC000 && blend_received[1] === 16'h4000,
          "forced blend words after reset are not C000 and 4000");

    // Read-write registers, written and read back in one stream
    for (int round = 0; round < 4; round++) begin
      write_config({23'd0, 1'(round == 2), 5'd0, 2'(random_range(RANDOM_TEST, 0, 3)), 1'b0},
                   random_next(RANDOM_TEST), random_next(RANDOM_TEST), {30'd0, 2'(random_range(RANDOM_TEST, 0, 3))});
      check_config($sformatf("read-write round %0d", round));
    end
    write_reg(REG_NCO_OFFSET, 32'hFFFF_FFFF);
    write_reg(REG_THRESHOLDS, 32'h8000_0001);
    config_expected[1] = 32'hFFFF_FFFF;
    config_expected[2] = 32'h8000_0001;
    check_config("all-ones NCO_OFFSET");
    note("read-write registers written and read back, restart reads 0");

    // Writes to read-only and unlisted registers are ignored
    values.delete();
    for (int k = 0; k < 24; k++)
      values.push_back(random_next(RANDOM_TEST));
    write_regs(REG_SAMPLES_ACCEPTED, values);
    write_regs(REG_ID, '{values[0], values[1]});
    write_regs(16'h0006, '{values[2], values[3], values[4]});
    write_regs(16'h1234, '{values[5]});
    read_regs(REG_ID, 2);
    check_value(read_result[0], ID_VALUE, "ID after a write");
    check_value(read_result[1], 32'h13, "STATUS after a write");
    read_regs(16'h0006, 10);
    foreach (read_result[k])
      check_value(read_result[k], 32'd0, "unlisted register after a write");
    read_regs(REG_SAMPLES_ACCEPTED, 8);
    foreach (read_result[k])
      check_value(read_result[k], k == 3 ? CRC_INIT : 32'd0, $sformatf("counter %04h after a write", REG_SAMPLES_ACCEPTED + k));
    expect_reg(16'h1234, 32'd0, "unlisted address 1234 after a write");
    check_config("configuration after writes elsewhere");
    note("read-only and unlisted registers ignore writes");

    // READ of length 0 gives no packet; the next READ_DATA belongs to the next READ
    host_push(header(PACKET_READ, 0, REG_ID), 1'b1, -1);
    expect_reg(REG_CONTROL, config_expected[0], "READ after a zero-length READ");
    check(rx_read.size() == 0, "a zero-length READ gave a packet");

    // Unknown packet types with payloads that look like packets
    bad = 0;
    for (int kind = 4; kind < 16; kind++) begin
      int length;
      length = random_range(RANDOM_TEST, 0, 6);
      host_push(header(kind, length, random_range(RANDOM_TEST, 0, 65535)), length == 0, -1);
      for (int k = 0; k < length; k++)
        host_push(k % 2 == 0 ? header(PACKET_WRITE, 1, REG_CONTROL) : header(PACKET_READ, 2, REG_ID), k == length - 1, -1);
      bad++;
    end
    host_push(header(PACKET_INJECT, 5, 0), 1'b0, -1);
    for (int k = 0; k < 5; k++)
      host_push(header(PACKET_READ, 1, REG_ID), k == 4, -1);
    expect_reg(REG_BAD_PACKETS, 32'(bad), "BAD_PACKETS after unknown types");
    check(rx_read.size() == 0, "a payload word of a discarded packet was taken as a READ");
    check_config("configuration after unknown packets");
    note($sformatf("%0d packets of unknown type counted, payloads discarded", bad));

    // A WRITE of 255 words to unlisted addresses
    values.delete();
    for (int k = 0; k < 255; k++)
      values.push_back(random_next(RANDOM_TEST));
    write_regs(16'h0100, values);
    read_regs(16'h0100, 255);
    foreach (read_result[k])
      check_value(read_result[k], 32'd0, "unlisted register after a 255-word WRITE");

    // READ stall: with the output held, a second READ waits and host_in_ready falls
    rx_force_ready_low = 1'b1;
    host_wait_idle(100);
    taken_before = host_words_taken;
    for (int k = 0; k < 4; k++)
      host_push(header(PACKET_READ, 8, REG_ID), 1'b1, -1);
    write_reg(REG_THRESHOLDS, 32'h0042_0024);
    stalled = 0;
    repeat (400) begin
      @(negedge core_clk);
      if (host_in_valid && !host_in_ready)
        stalled++;
    end
    check(host_words_taken - taken_before < 6, "the WRITE behind four READs was taken while READ_DATA could not start");
    check(stalled > 300, "host_in_ready did not fall while a READ waited");
    rx_force_ready_low = 1'b0;
    for (int k = 0; k < 4; k++) begin
      take_read_data(REG_ID, 8);
      check_value(read_result[0], ID_VALUE, "stalled READ_DATA");
      check_value(read_result[2], config_expected[0], "stalled READ_DATA CONTROL");
      check_value(read_result[4], config_expected[2], "stalled READ_DATA THRESHOLDS (earlier value)");
    end
    config_expected[2] = 32'h0042_0024;
    check_config("configuration after the READ stall");
    note("READ waits for the previous READ_DATA, host_in_ready low meanwhile");

    // Random back-pressure on both streams
    host_ready_percent = 15;
    host_gap_percent = 50;
    for (int k = 0; k < 30; k++) begin
      int address;
      int length;
      address = random_range(RANDOM_TEST, 0, 23);
      length = random_range(RANDOM_TEST, 1, 24 - address);
      read_regs(16'(address), length);
      if (address <= 2 && address + length > 2)
        check_value(read_result[2 - address], config_expected[0], "CONTROL under back-pressure");
    end
    host_ready_percent = 60;
    host_gap_percent = 30;
    expect_reg(REG_RESULTS_DROPPED, 32'd0, "RESULTS_DROPPED");
    note("30 READs under back-pressure on both streams");

    // Forced blend words from the writes above
    wait_blend_quiet();
    check_blend_sequence(0, 0, 0, "blend words of BLEND_FORCE writes");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // SCAN ENTRY AND SHIFT
  // The core reset cuts the twiddle fill that follows every release, and scan_mode rises after
  // exactly one core_clk edge in it, the fewest that the interface allows. The shift then runs with
  // every reset released, as on a tester, and ends by asserting them again, because in a netlist
  // it leaves every flop at a random value.
  localparam int SCAN_SHIFTS = 700;

  task automatic scan_entry_and_shift();
    int ready_percent;
    wait_cycles(4);
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b1;
    wait_cycles(random_range(RANDOM_TEST, 100, 1500));
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    scan_mode = 1'b1;
    note("scan mode raised after one core_clk edge in a core reset cut into the twiddle fill");

    ready_percent = host_ready_percent;
    host_ready_percent = 0;
    wait_cycles(2);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b1;
    tuner_rst_n = 1'b1;
    audio_rst_n = 1'b1;
    wait_cycles(2);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    wait_cycles(SCAN_SHIFTS);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    host_ready_percent = ready_percent;
  endtask

  // RUN: SCAN MODE
  // Scan entry and a shift, then functional traffic with scan_mode high and scan_en low. scan_clk
  // (40 ns) clocks all three domains and every reset synchronizer passes its pin straight through.
  // Tuner words, host packets and blend words all move on scan_clk, and the counters are checked as
  // in functional mode.
  task automatic test_scan_mode();
    int first_posted;
    int first_delivered;
    logic [31:0] status;
    core_period = 40.0;
    tuner_run = 1'b0;
    audio_run = 1'b0;
    tuner_enable = 1'b0;
    host_gap_percent = 10;
    host_ready_percent = 80;
    scan_entry_and_shift();
    wait_cycles(4);

    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b1;
    tuner_rst_n = 1'b1;
    audio_rst_n = 1'b1;
    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_CORE_RESET;
    check_core_release(1, 2);
    outputs_checked = 1'b1;
    audio_checked = 1'b1;
    host_zero_run(ZERO_RUN);
    wait_ready(400);
    check_reset_values("scan mode", 1'b1);
    write_config(32'h6, random_next(RANDOM_TEST), random_next(RANDOM_TEST), 32'd0);
    check_config("scan mode");
    note("scan mode: resets released at once, registers written and read on scan_clk");

    // Tuner words on scan_clk
    tuner_enable = 1'b1;
    wait_tuner_words(24);
    check_tuner_counters("scan mode");

    // Blend words on scan_clk, then audio_rst_n alone
    first_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    for (int k = 0; k < 5; k++)
      post_blend_value(k % 2);
    host_wait_idle(200);
    wait_blend_quiet();
    check_blend_sequence(first_delivered, first_posted, 0, "scan mode blend");
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    audio_rst_n = 1'b0;
    #1;
    check(blend_valid === 1'b0 && blend_quality === 16'd0, "blend output not cleared at once by audio_rst_n in scan mode");
    post_blend_value(1'b1);
    host_wait_idle(100);
    wait_cycles(20);
    read_regs(REG_BLEND_OVERWRITES, 2);
    check_value(read_result[1], 32'd1, "BLEND_DROPPED after a post during audio_rst_n in scan mode");
    audio_rst_n = 1'b1;
    wait_cycles(60);
    first_posted = blend_posted_value.size();
    first_delivered = blend_received.size();
    post_blend_value(1'b0);
    post_blend_value(1'b1);
    host_wait_idle(100);
    wait_blend_quiet();
    check_blend_sequence(first_delivered, first_posted, 0, "scan mode blend after audio_rst_n");
    read_reg(REG_STATUS, status);
    check_value(status, 32'h13, "STATUS in scan mode");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: RESTART ORDER
  // A restart command behind an INJECT packet: packets take effect in stream order, so the first
  // symbol of the new acquisition is made of the samples sent after the command. 2,159 of them
  // must give no QUALITY report, and one more must give the first.
  task automatic test_restart_order();
    int reports;
    tuner_enable = 1'b0;
    host_gap_percent = 0;
    host_ready_percent = 100;
    reset_all();
    wait_ready(400);
    write_config(32'h3, 32'd0, 32'd0, 32'd0);
    for (int attempt = 0; attempt < 2; attempt++) begin
      host_push(header(PACKET_INJECT, 40 + attempt, 0), 1'b0, -1);
      for (int k = 0; k < 40 + attempt; k++)
        host_push(random_next(RANDOM_TEST), k == 40 + attempt - 1, -1);
      write_regs(REG_CONTROL, '{32'h0000_0103});
      host_wait_idle(1000);
      wait_cycles(100);
      clear_results();
      for (int sent = 0; sent < SYMBOL_SAMPLES - 1; sent += 255) begin
        int length;
        length = SYMBOL_SAMPLES - 1 - sent > 255 ? 255 : SYMBOL_SAMPLES - 1 - sent;
        host_push(header(PACKET_INJECT, length, 0), 1'b0, -1);
        for (int k = 0; k < length; k++)
          host_push(random_next(RANDOM_TEST), k == length - 1, -1);
      end
      host_wait_idle(40000);
      wait_cycles(16000);
      reports = rx_quality.size();
      host_push(header(PACKET_INJECT, 1, 0), 1'b0, -1);
      host_push(random_next(RANDOM_TEST), 1'b1, -1);
      host_wait_idle(100);
      wait_cycles(16000);
      check(reports == 0 && rx_quality.size() == 1,
            $sformatf("restart behind %0d injected samples: %0d QUALITY reports after %0d samples, %0d after one more",
                      40 + attempt, reports, SYMBOL_SAMPLES - 1, rx_quality.size()));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  `include "tb/bsm_tb_fifo_fill.svh"
  `include "tb/bsm_tb_written_reset.svh"

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "clock_stop": test_clock_stop();
      "ring_stop": test_ring_stop();
      "reset_core": begin
        test_reset_core();
        test_reset_written_state();
      end
      "reset_tuner": test_reset_tuner();
      "reset_audio": test_reset_audio();
      "host": test_host();
      "retune": test_retune();
      "scan_mode": test_scan_mode();
      "restart_order": test_restart_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    int seed;
    real period;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("test=%s", test_name))
      ;
    for (int k = 0; k < 5; k++)
      random_state[k] = 32'h9E37_79B9 * (k + 1) ^ (seed * 32'h85EB_CA6B) | 1;
    $readmemh("tests/cases/tuner_samples.hex", tuner_source);
    $readmemh("tests/cases/sample_crc.hex", crc_vectors);
    check_crc_function();
    run_test();
    finish_run();
  end

endmodule
