// Wrapper of the 512 x 32 dual-port SRAM macro with port A read/write and port B read-only.
module bsm_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  // Both selects stay high in scan mode so that shift patterns never touch the array.
  logic a_select_n;
  logic b_select_n;
  logic a_write_n;

  assign a_select_n = ~(a_en & ~scan_mode);
  assign b_select_n = ~(b_en & ~scan_mode);
  assign a_write_n = ~a_we;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (a_select_n),
    .web0   (a_write_n),
    .wmask0 (4'b1111),
    .addr0  (a_addr),
    .din0   (a_wdata),
    .dout0  (a_rdata),
    .clk1   (clk),
    .csb1   (b_select_n),
    .addr1  (b_addr),
    .dout1  (b_rdata)
  );

endmodule
