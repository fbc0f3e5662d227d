`timescale 1ns/1ps
// Test fault: the tuner deserializer loses one whole word, on the RTL only.
module clockstop_fault_drop;

  // The write strobe of a word is held low across the edge that would write it. The word in
  // progress stays open until the next tuner_sync, so no later word is harmed.
  initial begin
    #150000.0;
    @(posedge bsm_tb.dut.u_tuner_rx.write_en);
    force bsm_tb.dut.u_tuner_rx.write_en = 1'b0;
    @(posedge bsm_tb.tuner_clk);
    #1.0;
    release bsm_tb.dut.u_tuner_rx.write_en;
    $display("%12.1f ns  FAULT one tuner word dropped", $realtime);
  end

endmodule

bind bsm_tb clockstop_fault_drop fault ();
