`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 11.997;
  localparam real TUNER_PERIOD = 83.984;
  localparam real AUDIO_PERIOD = 88.577;
  localparam int ZERO_RUN = 256;
  localparam int REPLY_LIMIT = 3000;       // core cycles
  localparam logic [31:0] ID_VALUE = 32'h4253_4D01;
  localparam logic [31:0] NCO_VALUE = 32'h0123_4567;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_NCO_OFFSET = 16'h0003;
  localparam logic [15:0] ADDR_BLEND_FORCE = 16'h0005;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0010;

  // PORTS
  logic        core_clk = 1'b0;
  logic        tuner_clk = 1'b0;
  logic        audio_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;                 // X until the first reset
  logic        tuner_rst_n;
  logic        audio_rst_n;
  logic        tuner_i = 1'b0;
  logic        tuner_q = 1'b0;
  logic        tuner_sync = 1'b0;
  logic [31:0] host_in_data = 32'd0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b1;
  logic [15:0] blend_quality;
  logic        blend_valid;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'ha5c3;
  logic [15:0] scan_out;

  bsm_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tuner_clk      (tuner_clk),
    .tuner_rst_n    (tuner_rst_n),
    .tuner_i        (tuner_i),
    .tuner_q        (tuner_q),
    .tuner_sync     (tuner_sync),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .audio_clk      (audio_clk),
    .audio_rst_n    (audio_rst_n),
    .blend_quality  (blend_quality),
    .blend_valid    (blend_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The tuner and audio clocks start at odd phases against the core clock.
  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial begin
    #(TUNER_PERIOD * 0.37);
    forever #(TUNER_PERIOD / 2.0) tuner_clk = !tuner_clk;
  end
  initial begin
    #(AUDIO_PERIOD * 0.61);
    forever #(AUDIO_PERIOD / 2.0) audio_clk = !audio_clk;
  end

  // FAILURES
  int failures = 0;
  int unknown_count = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("%0.1f ns  FAIL  %s", $realtime, message);
  endtask

  task automatic unknown(input string what, input string value);
    unknown_count++;
    fail($sformatf("%s is unknown (%s)", what, value));
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their own clock, where every
  // register and gate behind them has settled.
  int blend_words = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(host_in_ready))
        unknown("host_in_ready", $sformatf("%b", host_in_ready));
      if ($isunknown(host_out_valid))
        unknown("host_out_valid", $sformatf("%b", host_out_valid));
      else if (host_out_valid && $isunknown(host_out_data))
        unknown("host_out_data", $sformatf("%h", host_out_data));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
      else if (scan_out !== 16'd0)
        fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
  end

  always @(negedge audio_clk) begin
    if (checking) begin
      if ($isunknown(blend_valid)) begin
        unknown("blend_valid", $sformatf("%b", blend_valid));
      end else if (blend_valid) begin
        blend_words++;
        if ($isunknown(blend_quality))
          unknown("blend_quality", $sformatf("%b", blend_quality));
      end
    end
  end

  // TUNER SERIAL STREAM
  // Bits change 20 ns after the rising edge, inside the pin window.
  logic [15:0] tuner_word_i;
  logic [15:0] tuner_word_q;
  int tuner_bit = 0;

  always @(posedge tuner_clk) begin
    #20.0;
    if (tuner_bit == 0) begin
      tuner_word_i = 16'($urandom);
      tuner_word_q = 16'($urandom);
    end
    tuner_i = tuner_word_i[15 - tuner_bit];
    tuner_q = tuner_word_q[15 - tuner_bit];
    tuner_sync = tuner_bit == 0;
    tuner_bit = (tuner_bit + 1) % 16;
  end

  // HOST OUTPUT
  // host_out_ready stays high, so every word shown at a falling edge is taken
  // at the next rising edge.
  logic [31:0] reply [$];
  int reply_length = -1;
  int reply_count = 0;
  bit reply_done = 1'b0;
  int packet_words = 0;

  // A core reset cuts any packet short.
  always @(negedge core_rst_n) begin
    packet_words = 0;
    reply_length = -1;
  end

  always @(negedge core_clk) begin
    if (checking && host_out_valid === 1'b1) begin
      if (packet_words > 0) begin
        packet_words--;
        if (reply_length >= 0) begin
          reply.push_back(host_out_data);
          if (reply.size() == reply_length) begin
            reply_done = 1'b1;
            reply_length = -1;
          end
        end
      end else if (!$isunknown(host_out_data) && host_out_data != 32'd0) begin
        packet_words = host_out_data[27:20];
        if (host_out_data[31:28] == 4'd1) begin
          reply_count++;
          reply.delete();
          reply_length = packet_words;
          reply_done = packet_words == 0;
        end
      end
    end
  end

  // HOST INPUT
  // Called at a falling edge. host_in_ready is a register, so its value at the
  // falling edge holds for the next rising edge.
  task automatic send(input logic [31:0] word);
    bit taken;
    host_in_data = word;
    host_in_valid = 1'b1;
    do begin
      taken = host_in_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    host_in_valid = 1'b0;
    host_in_data = 32'd0;
  endtask

  task automatic resynchronize();
    repeat (ZERO_RUN + 8) send(32'd0);
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input int length, input logic [15:0] address);
    return {kind, 8'(length), 4'd0, address};
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    send(header(4'd1, 1, address));
    send(value);
  endtask

  // Sends a READ and waits for its READ_DATA, which must be fully known.
  task automatic read_registers(input logic [15:0] address, input int length, output logic [31:0] values [$]);
    int waited = 0;
    int count_before = reply_count;
    send(header(4'd2, length, address));
    while (!(reply_count > count_before && reply_done) && waited < REPLY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    values = reply;
    if (waited >= REPLY_LIMIT) begin
      fail($sformatf("no READ_DATA for READ of %0d words at %h", length, address));
    end else begin
      string text = "";
      foreach (values[index])
        text = {text, $sformatf(" %h", values[index])};
      $display("%0.1f ns  READ_DATA %h x %0d after %0d cycles:%s", $realtime, address, length, waited, text);
      foreach (values[index])
        if ($isunknown(values[index]))
          unknown($sformatf("READ_DATA word %0d of %h", index, address), $sformatf("%h", values[index]));
    end
  endtask

  // Resynchronizes the input, writes two registers and reads back the
  // configuration and the counters. Each BLEND_FORCE write posts one word.
  task automatic host_session(input string label);
    logic [31:0] values [$];
    int words_before = blend_words;
    resynchronize();
    write_register(ADDR_NCO_OFFSET, NCO_VALUE);
    write_register(ADDR_BLEND_FORCE, 32'h3);
    read_registers(ADDR_ID, 6, values);
    if (values.size() == 6) begin
      if (values[0] !== ID_VALUE)
        fail($sformatf("%s: ID reads %h", label, values[0]));
      if (values[1][0] !== 1'b1)
        fail($sformatf("%s: the twiddle fill has not ended (STATUS %h)", label, values[1]));
      if (values[ADDR_NCO_OFFSET] !== NCO_VALUE)
        fail($sformatf("%s: NCO_OFFSET reads %h", label, values[ADDR_NCO_OFFSET]));
    end
    read_registers(ADDR_COUNTERS, 8, values);
    if (values.size() == 8 && values[0] == 32'd0)
      fail($sformatf("%s: no tuner sample reached the mixer", label));
    write_register(ADDR_BLEND_FORCE, 32'h1);
    repeat (100) @(negedge core_clk);
    if (blend_words < words_before + 2)
      fail($sformatf("%s: %0d blend words delivered, 2 expected", label, blend_words - words_before));
    $display("%0.1f ns  %s done", $realtime, label);
  endtask

  task automatic pulse_reset(ref logic reset_n, input real width);
    reset_n = 1'b0;
    #(width);
    reset_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    $display("xcheck: four-state run from unknown registers and memories");

    // Power-on reset, all three together
    #1.0;
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #(CORE_PERIOD * 10.3);
    core_rst_n = 1'b1;
    #(TUNER_PERIOD * 2.2);
    tuner_rst_n = 1'b1;
    #(AUDIO_PERIOD * 1.7);
    audio_rst_n = 1'b1;

    // The twiddle fill takes about 2,050 cycles, and tuner samples must reach
    // the mixer before the registers are read.
    repeat (3000) @(negedge core_clk);
    host_session("power-on reset");

    // Each reset alone, in traffic
    pulse_reset(tuner_rst_n, TUNER_PERIOD * 2.5);
    repeat (600) @(negedge core_clk);
    pulse_reset(audio_rst_n, AUDIO_PERIOD * 1.5);
    repeat (600) @(negedge core_clk);
    write_register(ADDR_BLEND_FORCE, 32'h3);
    pulse_reset(core_rst_n, CORE_PERIOD * 3.4);
    repeat (3000) @(negedge core_clk);
    host_session("core reset alone");
    pulse_reset(audio_rst_n, AUDIO_PERIOD * 0.3);
    @(negedge core_clk);
    host_session("short audio reset");

    repeat (300) @(negedge core_clk);
    $display("%0.1f ns  %0d core cycles, %0d blend words, %0d READ_DATA packets, %0d unknown samples",
             $realtime, int'($realtime / CORE_PERIOD), blend_words, reply_count, unknown_count);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d failures", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 40000);
    $error("watchdog: the run did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
