// Wrapper of the 256 x 32 dual-port SRAM macro with port A read/write, port B read-only and a clock gate for each used port.
module bsm_sram_256x32 #(
  parameter bit PORT_B_USED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  // PORT SELECTS
  // Both selects stay off in scan mode so that shift patterns never touch the array.
  logic a_select;
  logic b_select;

  assign a_select = a_en & ~scan_mode;
  assign b_select = PORT_B_USED ? (b_en & ~scan_mode) : 1'b0;

  // PORT CLOCKS
  // A port is clocked in every cycle it is selected and once more after each burst. The macro's select
  // flop drives the wordline while the clock is low, so a clock that stopped after a selected edge would
  // hold the last row open. The extra edge loads the deselect. The last-cycle flags reset to 1, so that
  // every port is clocked deselected through a reset, whatever a reset cut short or the macro powered up
  // with. An unused port B runs on port A's clock with its select off, so its select flop is cleared at
  // every port A edge.
  logic a_select_last;
  logic a_clk;
  logic b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_select_last <= 1'b1;
    end else begin
      a_select_last <= a_select;
    end
  end

  bsm_clock_gate u_clock_gate_port_a (
    .clk         (clk),
    .enable      ((a_select | a_select_last) & ~scan_mode),
    .test_enable (1'b0),
    .gated_clk   (a_clk)
  );

  if (PORT_B_USED) begin : g_port_b
    logic b_select_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_select_last <= 1'b1;
      end else begin
        b_select_last <= b_select;
      end
    end

    bsm_clock_gate u_clock_gate_port_b (
      .clk         (clk),
      .enable      ((b_select | b_select_last) & ~scan_mode),
      .test_enable (1'b0),
      .gated_clk   (b_clk)
    );
  end else begin : g_port_b_unused
    assign b_clk = a_clk;
  end

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (a_clk),
    .csb0   (~a_select),
    .web0   (~a_we),
    .wmask0 (4'b1111),
    .addr0  (a_addr),
    .din0   (a_wdata),
    .dout0  (a_rdata),
    .clk1   (b_clk),
    .csb1   (~b_select),
    .addr1  (b_addr),
    .dout1  (b_rdata)
  );

endmodule
