`timescale 1ns/1ps

module bsm_pin_checks (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        tuner_rst_n,
  input logic        audio_rst_n,
  input logic        core_run,
  input real         core_period,
  input logic        scan_clk,
  input logic        scan_mode,
  input logic        scan_en,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  // CONTEXT FOR THE SRAM MODELS
  // The bench holds core_rst_n low from time 0 without an event, so the asynchronous resets act only
  // at the first core_clk rise, and the port gates hold an unknown enable through that first high
  // phase. The checks therefore start after the second rise in reset.
  bit in_reset = 1'b0;

  initial
    bsm_sram_pins::watched = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      if (in_reset && !bsm_sram_pins::armed) begin
        bsm_sram_pins::armed = 1'b1;
        bsm_sram_pins::armed_time = $realtime;
      end else if (bsm_sram_pins::armed && scan_mode !== 1'b1) begin
        bsm_sram_pins::reset_rises++;
      end
      in_reset = 1'b1;
    end
  end

  always @(negedge core_rst_n)
    bsm_sram_pins::reset_asserted();

  always @(posedge core_rst_n)
    bsm_sram_pins::reset_released();

  always @(scan_mode)
    bsm_sram_pins::scan_mode = scan_mode === 1'b1;

  always @(core_period)
    bsm_sram_pins::period_ns = core_period;

  initial
    bsm_sram_pins::period_ns = core_period;

  // The bench stops its clocks 500 ns before its verdict.
  always @(negedge core_run) begin
    #400;
    bsm_sram_pins::run_ended();
  end

  // SCAN OUT STREAM
  // Every chain must return scan_in's bits at scan_out, delayed by the same number of shifts
  // throughout. The RTL passes scan_in straight to the output gate, so its delay is 0, and a stitched
  // netlist delays each chain by its length (518 flops at most), which the search allows for.
  localparam int MAX_DELAY = 600;
  localparam int MIN_COMPARED = 64;

  logic [15:0] sent [$];
  logic [15:0] seen [$];
  int          shifts = 0;
  string       delays = "";

  always @(negedge scan_clk) begin
    if (scan_mode === 1'b1 && scan_en === 1'b1 && core_rst_n === 1'b1 && tuner_rst_n === 1'b1 && audio_rst_n === 1'b1) begin
      sent.push_back(scan_in);
      seen.push_back(scan_out);
    end
  end

  always @(negedge scan_en) begin
    if (scan_mode === 1'b1) begin
      shifts += sent.size();
      if (sent.size() < MAX_DELAY + MIN_COMPARED)
        bsm_sram_pins::fail($sformatf("scan shift: %0d shifts recorded, at least %0d needed", sent.size(),
                                      MAX_DELAY + MIN_COMPARED));
      for (int chain = 0; chain < 16; chain++) begin
        int found;
        found = -1;
        for (int delay = 0; delay <= MAX_DELAY && delay + MIN_COMPARED <= sent.size() && found < 0; delay++) begin
          bit match;
          match = 1'b1;
          for (int t = delay; t < sent.size() && match; t++)
            match = seen[t][chain] === sent[t - delay][chain];
          if (match)
            found = delay;
        end
        if (found < 0)
          bsm_sram_pins::fail($sformatf("scan shift: scan_out[%0d] does not return scan_in[%0d] at any delay up to %0d shifts",
                                        chain, chain, MAX_DELAY));
        delays = {delays, $sformatf(" %0d", found)};
      end
      sent.delete();
      seen.delete();
    end
  end

  function automatic int summary();
    if (shifts > 0)
      $display("scan shift: %0d shifts, scan_out delay per chain%s", shifts, delays);
    return bsm_sram_pins::summary();
  endfunction

endmodule
