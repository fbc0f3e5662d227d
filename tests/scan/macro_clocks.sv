// Counts the rising edges at every SRAM clock pin during the scan test.
package scan_macro_clocks;
  int bound = 0;
  int edges = 0;
endpackage

module scan_macro_clock_monitor (
  input logic clk0,
  input logic clk1
);

  initial scan_macro_clocks::bound++;

  always @(posedge clk0) scan_macro_clocks::edges++;
  always @(posedge clk1) scan_macro_clocks::edges++;

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 scan_macro_clock_monitor u_scan_macro_clocks (.clk0(clk0), .clk1(clk1));
bind sky130_sram_1kbyte_1rw1r_32x256_8 scan_macro_clock_monitor u_scan_macro_clocks (.clk0(clk0), .clk1(clk1));
