// Unit testbench of the host parser, register file and packetizer.
`timescale 1ns/1ps

module tb_host;

  localparam real PERIOD = 12.0;
  localparam int COMMANDS_MAX = 65536;
  localparam longint WATCHDOG_CYCLES = 400000;

  // COMMAND CODES
  localparam logic [7:0] SEND              = 8'h00;
  localparam logic [7:0] RESET             = 8'h01;
  localparam logic [7:0] WAIT              = 8'h02;
  localparam logic [7:0] DRAIN             = 8'h03;
  localparam logic [7:0] OUT_MODE          = 8'h04;
  localparam logic [7:0] INJECT_MODE       = 8'h05;
  localparam logic [7:0] IN_MODE           = 8'h06;
  localparam logic [7:0] STAGE_EVENT       = 8'h10;
  localparam logic [7:0] STAGE_SCCH        = 8'h11;
  localparam logic [7:0] STAGE_PIDS_HIGH   = 8'h12;
  localparam logic [7:0] STAGE_PIDS_MIDDLE = 8'h13;
  localparam logic [7:0] STAGE_PIDS_LOW    = 8'h14;
  localparam logic [7:0] STAGE_REPORT      = 8'h15;
  localparam logic [7:0] FIRE              = 8'h20;
  localparam logic [7:0] TUNER_RESTART     = 8'h21;
  localparam logic [7:0] END               = 8'hff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  function automatic longint cycle();
    return longint'($realtime / PERIOD);
  endfunction

  // DEVICE UNDER TEST
  logic [31:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b1;

  logic        reg_wr_en;
  logic [15:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [15:0] reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic        read_request;
  logic [15:0] read_addr;
  logic [7:0]  read_length;
  logic        read_free;
  logic        read_start;
  logic        inject_valid;
  logic        inject_ready = 1'b0;
  logic [31:0] inject_data;
  logic [31:0] bad_packets;
  logic [31:0] results_dropped;

  logic        source;
  logic        report_enable;
  logic        event_enable;
  logic [31:0] nco_offset;
  logic [15:0] threshold_high;
  logic [15:0] threshold_low;
  logic        force_enable;
  logic        force_value;
  logic        force_post;
  logic        acq_restart;
  logic        tuner_restart = 1'b0;

  logic        event_valid = 1'b0;
  logic [31:0] event_word = '0;
  logic        scch_valid = 1'b0;
  logic [31:0] scch_word = '0;
  logic        pids_valid = 1'b0;
  logic [95:0] pids_words = '0;
  logic        report_valid = 1'b0;
  logic [31:0] report_word = '0;

  bsm_host_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_in_data  (host_in_data),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .reg_wr_en     (reg_wr_en),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .source        (source),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_length   (read_length),
    .read_free     (read_free),
    .inject_valid  (inject_valid),
    .inject_ready  (inject_ready),
    .inject_data   (inject_data),
    .bad_packets   (bad_packets)
  );

  bsm_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .reg_wr_en        (reg_wr_en),
    .reg_wr_addr      (reg_wr_addr),
    .reg_wr_data      (reg_wr_data),
    .reg_rd_addr      (reg_rd_addr),
    .reg_rd_data      (reg_rd_data),
    .read_request     (read_request),
    .read_start       (read_start),
    .twiddle_ready    (1'b1),
    .tuner_clock      (1'b0),
    .locked           (1'b1),
    .block_sync       (1'b0),
    .audio_ready      (1'b1),
    .samples_accepted (32'h0001_0010),
    .partial_words    (32'h0001_0011),
    .samples_dropped  (32'h0001_0012),
    .sample_crc       (32'h0001_0013),
    .blend_overwrites (32'h0001_0014),
    .blend_dropped    (32'h0001_0015),
    .results_dropped  (results_dropped),
    .bad_packets      (bad_packets),
    .tuner_restart    (tuner_restart),
    .acq_restart      (acq_restart),
    .source           (source),
    .report_enable    (report_enable),
    .event_enable     (event_enable),
    .nco_offset       (nco_offset),
    .threshold_high   (threshold_high),
    .threshold_low    (threshold_low),
    .force_enable     (force_enable),
    .force_value      (force_value),
    .force_post       (force_post)
  );

  bsm_host_tx u_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .read_length     (read_length),
    .read_free       (read_free),
    .read_start      (read_start),
    .reg_rd_addr     (reg_rd_addr),
    .reg_rd_data     (reg_rd_data),
    .event_enable    (event_enable),
    .report_enable   (report_enable),
    .event_valid     (event_valid),
    .event_code      (event_word[31:28]),
    .event_data      (event_word[27:0]),
    .scch_valid      (scch_valid),
    .scch_word       (scch_word),
    .pids_valid      (pids_valid),
    .pids_frame      ({pids_words[95:32], pids_words[31:16]}),
    .pids_crc_ok     (pids_words[0]),
    .report_valid    (report_valid),
    .report_word     (report_word),
    .results_dropped (results_dropped)
  );

  // TRANSCRIPT
  always @(posedge clk) begin
    if (host_in_valid & host_in_ready)
      $display("IN %0d %08x", cycle(), host_in_data);
    if (host_out_valid & host_out_ready)
      $display("OUT %0d %08x", cycle(), host_out_data);
    if (inject_valid & inject_ready)
      $display("INJ %0d %08x %0d", cycle(), inject_data, source);
    if (reg_wr_en)
      $display("WR %0d %04x %08x", cycle(), reg_wr_addr, reg_wr_data);
    if (acq_restart)
      $display("RESTART %0d", cycle());
    if (force_post)
      $display("FORCE %0d %0d %0d", cycle(), force_enable, force_value);
    if (tuner_restart)
      $display("TUNER %0d", cycle());
    if (event_valid)
      $display("RES %0d 2 %08x", cycle(), event_word);
    if (scch_valid)
      $display("RES %0d 3 %08x", cycle(), scch_word);
    if (pids_valid)
      $display("RES %0d 4 %08x %08x %08x", cycle(), pids_words[95:64], pids_words[63:32], pids_words[31:0]);
    if (report_valid)
      $display("RES %0d 5 %08x", cycle(), report_word);
  end

  // PORT RULES
  logic        out_stalled = 1'b0;
  logic [31:0] out_stalled_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (host_in_ready)
        $error("host_in_ready high during reset");
      if (host_out_valid)
        $error("host_out_valid high during reset");
      out_stalled <= 1'b0;
    end else begin
      if (out_stalled & !(host_out_valid & (host_out_data == out_stalled_data)))
        $error("output word changed before it was taken");
      out_stalled <= host_out_valid & !host_out_ready;
      out_stalled_data <= host_out_data;
    end
  end

  // HOST OUTPUT READY
  int out_mode = 0;

  always @(negedge clk) begin
    case (out_mode)
      0:       host_out_ready <= 1'b1;
      1:       host_out_ready <= ($urandom_range(0, 1) == 1);
      default: host_out_ready <= 1'b0;
    endcase
  end

  // FRONT END
  // Mode 0 takes a sample every 8th cycle, mode 1 adds long stalls like the
  // mixer's wait at the first sample of a symbol, mode 2 is always ready.
  int inject_mode = 0;
  int inject_phase = 0;
  int inject_stall = 0;

  always @(negedge clk) begin
    inject_phase <= (inject_phase + 1) % 8;
    case (inject_mode)
      0: inject_ready <= (inject_phase == 0);
      1: begin
        if (inject_stall > 0) begin
          inject_stall <= inject_stall - 1;
          inject_ready <= 1'b0;
        end else begin
          if ($urandom_range(0, 15) == 0)
            inject_stall <= $urandom_range(20, 200);
          inject_ready <= (inject_phase == 0);
        end
      end
      default: inject_ready <= 1'b1;
    endcase
  end

  // COMMAND PLAYER
  logic [39:0] commands [COMMANDS_MAX];
  int          in_mode = 0;
  logic        staged_event = 1'b0;
  logic        staged_scch = 1'b0;
  logic        staged_pids = 1'b0;
  logic        staged_report = 1'b0;

  task automatic send_word(input logic [31:0] word);
    if (in_mode == 1 && $urandom_range(0, 3) == 0)
      repeat ($urandom_range(1, 5)) @(negedge clk);
    host_in_data = word;
    host_in_valid = 1'b1;
    do
      @(posedge clk);
    while (!host_in_ready);
    @(negedge clk);
    host_in_valid = 1'b0;
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (host_out_valid | inject_valid | u_rx.head_valid | u_tx.read_full | (u_tx.state != 2'd1))
        quiet = 0;
      else
        quiet = quiet + 1;
    end
    @(negedge clk);
  endtask

  task automatic fire();
    @(negedge clk);
    event_valid = staged_event;
    scch_valid = staged_scch;
    pids_valid = staged_pids;
    report_valid = staged_report;
    @(negedge clk);
    event_valid = 1'b0;
    scch_valid = 1'b0;
    pids_valid = 1'b0;
    report_valid = 1'b0;
    staged_event = 1'b0;
    staged_scch = 1'b0;
    staged_pids = 1'b0;
    staged_report = 1'b0;
  endtask

  task automatic core_reset(input int hold);
    repeat (40) @(negedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    $display("RESET %0d", cycle());
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE %0d", cycle());
  endtask

  initial begin
    string path;
    int    count;
    logic [7:0]  op;
    logic [31:0] value;

    if (!$value$plusargs("commands=%s", path))
      path = "commands.hex";
    for (int i = 0; i < COMMANDS_MAX; i++)
      commands[i] = {8'hff, 32'd0};
    $readmemh(path, commands);

    $display("RESET 0");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE %0d", cycle());

    count = 0;
    forever begin
      op = commands[count][39:32];
      value = commands[count][31:0];
      count = count + 1;
      case (op)
        SEND:              send_word(value);
        RESET:             core_reset(int'(value));
        WAIT:              repeat (value) @(negedge clk);
        DRAIN:             drain();
        OUT_MODE:          out_mode = int'(value);
        INJECT_MODE:       inject_mode = int'(value);
        IN_MODE:           in_mode = int'(value);
        STAGE_EVENT:       begin event_word = value; staged_event = 1'b1; end
        STAGE_SCCH:        begin scch_word = value; staged_scch = 1'b1; end
        STAGE_PIDS_HIGH:   pids_words[95:64] = value;
        STAGE_PIDS_MIDDLE: pids_words[63:32] = value;
        STAGE_PIDS_LOW:    begin pids_words[31:0] = value; staged_pids = 1'b1; end
        STAGE_REPORT:      begin report_word = value; staged_report = 1'b1; end
        FIRE:              fire();
        TUNER_RESTART: begin
          tuner_restart = 1'b1;
          @(negedge clk);
          tuner_restart = 1'b0;
        end
        END: begin
          drain();
          $display("DONE %0d commands", count);
          $finish;
        end
        default: $error("unknown command %02x", op);
      endcase
    end
  end

  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $error("watchdog: the command list did not finish");
    $finish;
  end

endmodule
