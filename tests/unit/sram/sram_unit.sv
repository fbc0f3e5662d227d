`timescale 1ns/1ps

module sram_unit #(
  parameter string NAME = "sram",
  parameter int ADDR_WIDTH = 9,
  parameter bit PORT_B_USED = 1'b1,
  parameter int STREAM = 0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic scan_en,
  input logic idle,
  input logic armed
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic                  a_en;
  logic                  a_we;
  logic [ADDR_WIDTH-1:0] a_addr;
  logic [31:0]           a_wdata;
  logic [31:0]           a_rdata;
  logic                  b_en;
  logic [ADDR_WIDTH-1:0] b_addr;
  logic [31:0]           b_rdata;

  // MACRO PINS
  logic clk0;
  logic csb0;
  logic clk1;
  logic csb1;
  logic test_enable_a;
  logic test_enable_b;

  sram_traffic #(
    .NAME        (NAME),
    .ADDR_WIDTH  (ADDR_WIDTH),
    .PORT_B_USED (PORT_B_USED),
    .STREAM      (STREAM)
  ) u_traffic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .idle      (idle),
    .a_en      (a_en),
    .a_we      (a_we),
    .a_addr    (a_addr),
    .a_wdata   (a_wdata),
    .a_rdata   (a_rdata),
    .b_en      (b_en),
    .b_addr    (b_addr),
    .b_rdata   (b_rdata)
  );

  // WRAPPER UNDER TEST
  if (ADDR_WIDTH == 9) begin : g_512
    bsm_sram_512x32 #(.PORT_B_USED(PORT_B_USED)) u_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .a_en      (a_en),
      .a_we      (a_we),
      .a_addr    (a_addr),
      .a_wdata   (a_wdata),
      .a_rdata   (a_rdata),
      .b_en      (b_en),
      .b_addr    (b_addr),
      .b_rdata   (b_rdata)
    );

    assign clk0 = u_dut.u_macro.clk0;
    assign csb0 = u_dut.u_macro.csb0;
    assign clk1 = u_dut.u_macro.clk1;
    assign csb1 = u_dut.u_macro.csb1;
    assign test_enable_a = u_dut.u_clock_gate_port_a.test_enable;
    if (PORT_B_USED) begin : g_gate_b
      assign test_enable_b = u_dut.g_port_b.u_clock_gate_port_b.test_enable;
    end else begin : g_no_gate_b
      assign test_enable_b = 1'b0;
    end

    initial begin
      wait (u_traffic.memory_ready);
      for (int address = 0; address < DEPTH; address++)
        u_dut.u_macro.mem[address] = u_traffic.memory[address];
    end
  end else begin : g_256
    bsm_sram_256x32 #(.PORT_B_USED(PORT_B_USED)) u_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .a_en      (a_en),
      .a_we      (a_we),
      .a_addr    (a_addr),
      .a_wdata   (a_wdata),
      .a_rdata   (a_rdata),
      .b_en      (b_en),
      .b_addr    (b_addr),
      .b_rdata   (b_rdata)
    );

    assign clk0 = u_dut.u_macro.clk0;
    assign csb0 = u_dut.u_macro.csb0;
    assign clk1 = u_dut.u_macro.clk1;
    assign csb1 = u_dut.u_macro.csb1;
    assign test_enable_a = u_dut.u_clock_gate_port_a.test_enable;
    if (PORT_B_USED) begin : g_gate_b
      assign test_enable_b = u_dut.g_port_b.u_clock_gate_port_b.test_enable;
    end else begin : g_no_gate_b
      assign test_enable_b = 1'b0;
    end

    initial begin
      wait (u_traffic.memory_ready);
      for (int address = 0; address < DEPTH; address++)
        u_dut.u_macro.mem[address] = u_traffic.memory[address];
    end
  end

  // PIN CHECKS
  sram_pin_check #(
    .NAME        (NAME),
    .PORT_B_USED (PORT_B_USED)
  ) u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .armed     (armed),
    .clk0      (clk0),
    .csb0      (csb0),
    .clk1      (clk1),
    .csb1      (csb1)
  );

  int errors = 0;

  always @(negedge clk) begin
    if (armed && (test_enable_a !== 1'b0 || test_enable_b !== 1'b0)) begin
      errors++;
      if (errors <= 5)
        $display("%12.1f ns  ERROR  %s a port gate's test enable is %b %b, not held off", $realtime, NAME,
                 test_enable_a, test_enable_b);
    end
  end

  // FIGURES
  task automatic finish(output int unit_errors, output int used_ports_short);
    int check_errors;
    u_check.finish(check_errors);
    $display("FIGURE %s bursts_a %0d bursts_b %0d back_to_back %0d single_gaps_drawn %0d writes %0d reads_checked_a %0d reads_checked_b %0d scan_enable_cycles %0d shift_cycles %0d",
             NAME, u_traffic.bursts[0], u_traffic.bursts[1], u_traffic.back_to_back[0] + u_traffic.back_to_back[1],
             u_traffic.single_gaps[0] + u_traffic.single_gaps[1], u_traffic.writes,
             u_traffic.reads_checked[0], u_traffic.reads_checked[1], u_traffic.scan_enable_cycles,
             u_traffic.shift_cycles);
    unit_errors = errors + check_errors + u_traffic.errors;

    // A used port that saw too few bursts, closing edges, quick restarts or reads has not been tested.
    used_ports_short = 0;
    for (int port = 0; port < (PORT_B_USED ? 2 : 1); port++) begin
      if (u_check.closing_edges[port] < 100 || u_check.stops[port] < 20 || u_check.single_gaps[port] < 10
          || u_traffic.reads_checked[port] < 100)
        used_ports_short++;
    end
  endtask

endmodule
