`ifndef BSM_SRAM_MODELS
`define BSM_SRAM_MODELS
// Both macro entries of the sign-off configuration name this file, so it may be read twice.
`timescale 1ns/1ps

// PIN RULE CONTEXT AND RESULTS
// A testbench that sets watched gives the core reset, scan mode and core period. Without it the
// models only store data.
package bsm_sram_pins;
  bit      watched = 1'b0;
  bit      core_reset = 1'b1;
  bit      scan_mode = 1'b0;
  bit      armed = 1'b0;                // a whole core_clk cycle of the first reset has passed
  realtime armed_time = 0.0;
  real     period_ns = 0.0;
  longint  reset_rises = 0;             // core_clk rises outside scan mode in the current core reset
  bit      run_ended = 1'b0;

  int      errors = 0;
  int      ports = 0;
  int      ports_selected = 0;
  longint  edges = 0;
  longint  closing_edges = 0;
  longint  releases = 0;
  longint  scan_edges = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%12.1f ns  ERROR  %s", $realtime, message);
  endfunction

  // The ten macros have two clocked ports each, port B of the unused ones on port A's clock.
  function automatic int summary();
    if (!watched)
      fail("macro pins: no testbench context was given");
    if (ports != 20)
      fail($sformatf("macro pins: %0d ports reported, expected 20", ports));
    $display("macro pins: %0d ports (%0d selected), %0d edges, %0d closing edges, %0d reset releases, %0d edges in scan mode, %0d errors",
             ports, ports_selected, edges, closing_edges, releases, scan_edges, errors);
    return errors;
  endfunction
endpackage

// PORT CLOCK RULES
// The macro drives its wordline from the select flop while its clock is low, so a port may stop only
// after an edge that loaded csb = 1. A gap of more than one and a half core periods is a stop. Outside
// scan mode a port is clocked at every core_clk rise of a core reset, and otherwise only in selected
// cycles and once after each burst. The reset synchronizer holds the ports in reset for two edges
// after the pin is released, and the flag of the cycle before adds one more. A port whose select
// never falls in a run is port B of a single-port RAM or a RAM that the run leaves idle, and is not
// held to the last rule. Scan mode clocks no port.
module bsm_sram_port_rules #(
  parameter int PORT = 0
) (
  input clk,
  input csb
);

  bit      open = 1'b1;                 // the last edge loaded csb low, or no edge yet
  bit      edge_seen = 1'b0;
  bit      selected_seen = 1'b0;
  int      release_edges = 0;           // edges still due to a reset release
  realtime last_edge = 0.0;
  longint  reset_edges = 0;
  longint  idle_edges = 0;
  realtime first_idle = 0.0;
  string   name;

  initial begin
    name = $sformatf("%m");
    bsm_sram_pins::ports++;
  end

  always @(posedge clk) begin
    if (bsm_sram_pins::watched) begin
      if (bsm_sram_pins::scan_mode) begin
        bsm_sram_pins::scan_edges++;
        bsm_sram_pins::fail($sformatf("%s: clk%0d rose in scan mode", name, PORT));
      end else if (bsm_sram_pins::armed && $realtime > bsm_sram_pins::armed_time) begin
        if ($isunknown(csb))
          bsm_sram_pins::fail($sformatf("%s: clk%0d rose with csb%0d = %b", name, PORT, PORT, csb));
        if (open && edge_seen) begin
          if ($realtime - last_edge > 1.5 * bsm_sram_pins::period_ns)
            bsm_sram_pins::fail($sformatf("%s: clk%0d stopped for %.1f ns after the edge at %.1f ns loaded csb%0d low",
                                          name, PORT, $realtime - last_edge, last_edge, PORT));
          else if (csb === 1'b1)
            bsm_sram_pins::closing_edges++;
        end
        if (csb === 1'b0)
          selected_seen = 1'b1;
        if (bsm_sram_pins::core_reset) begin
          reset_edges++;
        end else if (!open && csb === 1'b1 && release_edges == 0) begin
          if (idle_edges == 0)
            first_idle = $realtime;
          idle_edges++;
        end
      end
    end
    open = csb !== 1'b1;
    if (release_edges > 0)
      release_edges--;
    edge_seen = 1'b1;
    last_edge = $realtime;
    bsm_sram_pins::edges++;
  end

  always @(posedge bsm_sram_pins::core_reset)
    reset_edges = 0;

  always @(negedge bsm_sram_pins::core_reset) begin
    if (bsm_sram_pins::watched && bsm_sram_pins::armed) begin
      bsm_sram_pins::releases++;
      if (open)
        bsm_sram_pins::fail($sformatf("%s: core_rst_n released while the last clk%0d edge (%.1f ns) loaded csb%0d low",
                                      name, PORT, last_edge, PORT));
      if (reset_edges != bsm_sram_pins::reset_rises)
        bsm_sram_pins::fail($sformatf("%s: clk%0d rose at %0d of the %0d core_clk rises of the core reset released now",
                                      name, PORT, reset_edges, bsm_sram_pins::reset_rises));
    end
    release_edges = 3;
  end

  always @(posedge bsm_sram_pins::run_ended) begin
    if (open)
      bsm_sram_pins::fail($sformatf("%s: the run ends with clk%0d stopped after an edge (%.1f ns) that loaded csb%0d low",
                                    name, PORT, last_edge, PORT));
    if (selected_seen && idle_edges > 0)
      bsm_sram_pins::fail($sformatf("%s: clk%0d rose in %0d idle cycles, the first at %.1f ns", name, PORT, idle_edges,
                                    first_idle));
    if (selected_seen)
      bsm_sram_pins::ports_selected++;
  end

endmodule

// ARRAY
// Inputs are registered at the rising edge, the data output turns unknown 1 ns later, and a read
// returns its word 3 ns after the falling edge, as in the kit's model.
module bsm_sram_array #(
  parameter int ADDR_WIDTH = 9
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [3:0]            wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [31:0]           din0,
  output reg [31:0]           dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]           dout1
);

  localparam int DELAY = 3;
  localparam int T_HOLD = 1;

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [3:0]            wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [31:0]           din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [31:0]           mem [0:(1 << ADDR_WIDTH) - 1];

  // PORT 0
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(T_HOLD) dout0 = 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] = din0_reg[31:24];
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // PORT 1
  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = 32'bx;
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(DELAY) mem[addr1_reg];
  end

  // PIN RULES
  bsm_sram_port_rules #(.PORT(0)) u_rules0 (.clk(clk0), .csb(csb0));
  bsm_sram_port_rules #(.PORT(1)) u_rules1 (.clk(clk1), .csb(csb1));

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  bsm_sram_array #(.ADDR_WIDTH(9)) u_array (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0), .dout0 (dout0),
    .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  bsm_sram_array #(.ADDR_WIDTH(8)) u_array (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0), .dout0 (dout0),
    .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule

`endif
