`timescale 1ns/1ps
// Test fault: blend_quality reads unknown for 50 ns while audio_clk is stopped.
module clockstop_fault_unknown;

  localparam real AUDIO_PERIOD = 88.577;

  real audio_edge_time = 0.0;

  always @(bsm_tb.audio_clk)
    audio_edge_time = $realtime;

  // The fault goes in at the first audio_clk stop after 100 us, where the bench samples no blend pin.
  initial begin
    #100000.0;
    while ($realtime - audio_edge_time < AUDIO_PERIOD)
      #1.0;
    $display("%12.1f ns  FAULT blend_quality forced unknown for 50 ns", $realtime);
    force bsm_tb.blend_quality = 16'hxxxx;
    #50.0;
    release bsm_tb.blend_quality;
  end

endmodule

bind bsm_tb clockstop_fault_unknown fault ();
