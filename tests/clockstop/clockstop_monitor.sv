`timescale 1ns/1ps
// Counts the tuner and audio clock stops at the pins and flags any unknown output after the first reset.
module clockstop_monitor #(
  parameter real CORE_PERIOD = 11.997,
  parameter real TUNER_PERIOD = 83.984,
  parameter real AUDIO_PERIOD = 88.577,
  parameter int STOPS_REQUIRED = 40,          // per clock
  parameter int WINDOW_CYCLES = 50000         // core cycles from the first stop to the last restart
) (
  input logic        core_clk,
  input logic        tuner_clk,
  input logic        audio_clk,
  input logic        core_rst_n,
  input logic        tuner_rst_n,
  input logic        audio_rst_n,
  input logic        tuner_sync,
  input logic        host_in_ready,
  input logic [31:0] host_out_data,
  input logic        host_out_valid,
  input logic [15:0] blend_quality,
  input logic        blend_valid,
  input logic [15:0] scan_out
);

  localparam int TUNER = 0;
  localparam int AUDIO = 1;
  localparam int PHASE_BINS = 4;
  localparam string CLOCK_NAME [2] = '{"tuner_clk", "audio_clk"};
  localparam real HALF_PERIOD [2] = '{TUNER_PERIOD / 2.0, AUDIO_PERIOD / 2.0};

  // CORE CYCLES
  longint core_cycles = 0;
  real    core_rise_time = 0.0;

  always @(posedge core_clk) begin
    core_cycles++;
    core_rise_time = $realtime;
  end

  // TUNER WORD POSITION
  // Bit 1 is the edge that takes tuner_sync high, bit 16 the edge that completes the word, 0 idle.
  int tuner_bit = 0;

  always @(posedge tuner_clk) begin
    if (tuner_sync === 1'b1)
      tuner_bit = 1;
    else if (tuner_bit >= 1 && tuner_bit < 16)
      tuner_bit++;
    else
      tuner_bit = 0;
  end

  // STOPS
  // A gap of more than one and a half half-periods between two edges is a stop. It is counted at the
  // edge that ends it, so the stop of every clock at the end of the run is not counted.
  bit     edge_seen [2] = '{1'b0, 1'b0};
  real    edge_time [2];
  real    edge_offset [2];                    // ns after the last core_clk rise
  longint edge_cycle [2];
  int     edge_bit [2];
  int     stops [2] = '{0, 0};
  int     stops_high [2] = '{0, 0};
  int     stop_bins [2][PHASE_BINS];
  real    offset_min [2] = '{1.0e9, 1.0e9};
  real    offset_max [2] = '{-1.0, -1.0};
  real    restart_min [2] = '{1.0e9, 1.0e9};
  real    restart_max [2] = '{-1.0, -1.0};
  longint length_min [2] = '{64'h7FFF_FFFF, 64'h7FFF_FFFF};
  longint length_max [2] = '{0, 0};
  int     bit_min = 99;
  int     bit_max = -1;
  int     mid_word_stops = 0;
  longint first_stop_cycle = -1;
  longint last_restart_cycle = -1;

  task automatic clock_edge(input int clock, input logic level);
    real gap;
    real restart_offset;
    longint length;
    int bin;
    gap = $realtime - edge_time[clock];
    if (edge_seen[clock] && gap > 1.5 * HALF_PERIOD[clock]) begin
      length = core_cycles - edge_cycle[clock];
      restart_offset = $realtime - core_rise_time;
      stops[clock]++;
      if (level === 1'b0)
        stops_high[clock]++;
      bin = int'($floor(edge_offset[clock] / CORE_PERIOD * PHASE_BINS));
      if (bin >= PHASE_BINS)
        bin = PHASE_BINS - 1;
      stop_bins[clock][bin]++;
      if (edge_offset[clock] < offset_min[clock])
        offset_min[clock] = edge_offset[clock];
      if (edge_offset[clock] > offset_max[clock])
        offset_max[clock] = edge_offset[clock];
      if (restart_offset < restart_min[clock])
        restart_min[clock] = restart_offset;
      if (restart_offset > restart_max[clock])
        restart_max[clock] = restart_offset;
      if (length < length_min[clock])
        length_min[clock] = length;
      if (length > length_max[clock])
        length_max[clock] = length;
      if (clock == TUNER) begin
        if (edge_bit[clock] < bit_min)
          bit_min = edge_bit[clock];
        if (edge_bit[clock] > bit_max)
          bit_max = edge_bit[clock];
        if (edge_bit[clock] >= 1 && edge_bit[clock] < 16)
          mid_word_stops++;
      end
      if (first_stop_cycle < 0 || edge_cycle[clock] < first_stop_cycle)
        first_stop_cycle = edge_cycle[clock];
      last_restart_cycle = core_cycles;
      $display("%12.1f ns  STOP %s %0d: held %b for %0d core cycles, last edge %5.2f ns and restart %5.2f ns after core_clk%s",
               $realtime, CLOCK_NAME[clock], stops[clock], !level, length, edge_offset[clock], restart_offset,
               clock == TUNER ? $sformatf(", at bit %0d", edge_bit[clock]) : "");
    end
    edge_seen[clock] = 1'b1;
    edge_time[clock] = $realtime;
    edge_offset[clock] = $realtime - core_rise_time;
    edge_cycle[clock] = core_cycles;
    edge_bit[clock] = tuner_bit;
  endtask

  // The word position is read after its own update at the same rising edge.
  always @(tuner_clk) begin
    #0;
    clock_edge(TUNER, tuner_clk);
  end

  always @(audio_clk)
    clock_edge(AUDIO, audio_clk);

  // UNKNOWN OUTPUTS
  // The bench holds the resets low from time 0, which gives no edge, so a domain counts as reset at
  // the first rising edge of its clock with its reset low. Checking starts 1 ps after the last
  // domain is reset and never stops. Each output change is judged 1 ps later, after the zero-delay
  // gates behind it have settled.
  bit     core_reset_seen = 1'b0;
  bit     tuner_reset_seen = 1'b0;
  bit     audio_reset_seen = 1'b0;
  bit     armed = 1'b0;
  real    armed_time = 0.0;
  int     unknown_events = 0;
  int     unknown_by_output [string];

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_reset_seen = 1'b1;

  always @(posedge tuner_clk)
    if (tuner_rst_n === 1'b0)
      tuner_reset_seen = 1'b1;

  always @(posedge audio_clk)
    if (audio_rst_n === 1'b0)
      audio_reset_seen = 1'b1;

  initial begin
    wait (core_reset_seen && tuner_reset_seen && audio_reset_seen);
    #0.001;
    armed = 1'b1;
    armed_time = $realtime;
    check_outputs();
  end

  task automatic report_unknown(input string name, input string value);
    unknown_events++;
    if (!unknown_by_output.exists(name))
      unknown_by_output[name] = 0;
    unknown_by_output[name]++;
    if (unknown_events <= 20)
      $display("%12.1f ns  CLOCKSTOP ERROR  %s is unknown (%s), tuner_clk %s, audio_clk %s", $realtime, name, value,
               clock_state(TUNER), clock_state(AUDIO));
  endtask

  function automatic string clock_state(input int clock);
    return $realtime - edge_time[clock] > 1.5 * HALF_PERIOD[clock] ? "stopped" : "running";
  endfunction

  task automatic check_outputs();
    if ($isunknown(host_in_ready))
      report_unknown("host_in_ready", $sformatf("%b", host_in_ready));
    if ($isunknown(host_out_valid))
      report_unknown("host_out_valid", $sformatf("%b", host_out_valid));
    if ($isunknown(host_out_data))
      report_unknown("host_out_data", $sformatf("%h", host_out_data));
    if ($isunknown(blend_valid))
      report_unknown("blend_valid", $sformatf("%b", blend_valid));
    if ($isunknown(blend_quality))
      report_unknown("blend_quality", $sformatf("%h", blend_quality));
    if ($isunknown(scan_out))
      report_unknown("scan_out", $sformatf("%h", scan_out));
  endtask

  function automatic bit outputs_unknown();
    return $isunknown({host_in_ready, host_out_valid, host_out_data, blend_valid, blend_quality, scan_out});
  endfunction

  // Before checking starts, only the time at which the outputs became known is kept.
  real known_from = -1.0;

  always @(host_in_ready or host_out_data or host_out_valid or blend_quality or blend_valid or scan_out) begin
    fork
      begin
        #0.001;
        if (armed)
          check_outputs();
        else if (outputs_unknown())
          known_from = -1.0;
        else if (known_from < 0.0)
          known_from = $realtime;
      end
    join_none
  end

  // SUMMARY
  final begin
    bit passed;
    longint span;
    span = last_restart_cycle - first_stop_cycle;
    passed = unknown_events == 0;
    $display("CLOCKSTOP outputs known from %0.1f ns, checked from %0.1f ns, %0d unknown events", known_from, armed_time,
             unknown_events);
    foreach (unknown_by_output[name])
      $display("CLOCKSTOP unknown %s: %0d times", name, unknown_by_output[name]);
    for (int clock = TUNER; clock <= AUDIO; clock++) begin
      if (stops[clock] > 0) begin
        $display("CLOCKSTOP %s: %0d stops (%0d held high), %0d to %0d core cycles long",
                 CLOCK_NAME[clock], stops[clock], stops_high[clock], length_min[clock], length_max[clock]);
        $display("CLOCKSTOP %s: last edge %0.2f to %0.2f ns after core_clk (by quarter %0d %0d %0d %0d), restart %0.2f to %0.2f ns",
                 CLOCK_NAME[clock], offset_min[clock], offset_max[clock], stop_bins[clock][0], stop_bins[clock][1],
                 stop_bins[clock][2], stop_bins[clock][3], restart_min[clock], restart_max[clock]);
      end
      if (stops[clock] < STOPS_REQUIRED) begin
        $display("CLOCKSTOP ERROR  %s stopped %0d times, %0d required", CLOCK_NAME[clock], stops[clock], STOPS_REQUIRED);
        passed = 1'b0;
      end
    end
    if (stops[TUNER] > 0)
      $display("CLOCKSTOP tuner_clk stopped at bits %0d to %0d of a word, %0d in mid-word", bit_min, bit_max, mid_word_stops);
    $display("CLOCKSTOP stops span %0d core cycles, %0d core cycles in the run", span, core_cycles);
    if (first_stop_cycle < 0 || span > WINDOW_CYCLES) begin
      $display("CLOCKSTOP ERROR  the stops span %0d core cycles, at most %0d allowed", span, WINDOW_CYCLES);
      passed = 1'b0;
    end
    $display("CLOCKSTOP %s", passed ? "PASS" : "FAIL");
  end

endmodule

bind bsm_tb clockstop_monitor monitor (
  .core_clk       (core_clk_pin),
  .tuner_clk      (tuner_clk),
  .audio_clk      (audio_clk),
  .core_rst_n     (core_rst_n),
  .tuner_rst_n    (tuner_rst_n),
  .audio_rst_n    (audio_rst_n),
  .tuner_sync     (tuner_sync),
  .host_in_ready  (host_in_ready),
  .host_out_data  (host_out_data),
  .host_out_valid (host_out_valid),
  .blend_quality  (blend_quality),
  .blend_valid    (blend_valid),
  .scan_out       (scan_out)
);
