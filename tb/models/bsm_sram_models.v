`ifndef BSM_SRAM_MODELS
`define BSM_SRAM_MODELS
// Both macro entries of the sign-off configuration name this file, so it may be read twice.
`timescale 1ns/1ps

// PIN RULE CONTEXT AND RESULTS
// A testbench that sets watched gives the core reset, scan mode and core period, and calls the
// release and end-of-run checks. Without it the models only store data.
//
// The macro drives its wordline from the select flop while its clock is low, so a port may stop only
// after an edge that loaded csb = 1. A gap of more than one and a half core periods is a stop. Outside
// scan mode a port is clocked at every core_clk rise of a core reset, and otherwise only in selected
// cycles and once after each burst. The reset synchronizer holds the ports in reset for two edges
// after the pin is released, and the flag of the cycle before adds one more. A port whose select
// never falls in a run is port B of a single-port RAM or a RAM that the run leaves idle, and is not
// held to the last rule. Scan mode clocks no port.
package bsm_sram_pins;
  localparam int MAX_PORTS = 32;

  bit      watched = 1'b0;
  bit      core_reset = 1'b1;
  bit      scan_mode = 1'b0;
  bit      armed = 1'b0;                // a whole core_clk cycle of the first reset has passed
  realtime armed_time = 0.0;
  real     period_ns = 0.0;
  longint  reset_rises = 0;             // core_clk rises outside scan mode in the current core reset

  int      errors = 0;
  int      ports = 0;
  int      ports_selected = 0;
  longint  edges = 0;
  longint  closing_edges = 0;
  longint  releases = 0;
  longint  scan_edges = 0;

  // PORT STATE
  // Kept here rather than in the model instances, so that the release and end checks run once per
  // event and not as a process of every port.
  string   name [MAX_PORTS];
  bit      open [MAX_PORTS];            // the last edge loaded csb low, or no edge yet
  bit      edge_seen [MAX_PORTS];
  bit      selected_seen [MAX_PORTS];
  int      release_edges [MAX_PORTS];   // edges still due to a reset release
  realtime last_edge [MAX_PORTS];
  longint  reset_edges [MAX_PORTS];
  longint  idle_edges [MAX_PORTS];
  realtime first_idle [MAX_PORTS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%12.1f ns  ERROR  %s", $realtime, message);
  endfunction

  function automatic int add_port(input string port_name);
    int id;
    id = ports;
    ports++;
    if (id >= MAX_PORTS) begin
      fail($sformatf("macro pins: more than %0d ports", MAX_PORTS));
      return MAX_PORTS - 1;
    end
    name[id] = port_name;
    open[id] = 1'b1;
    return id;
  endfunction

  function automatic void port_edge(input int id, input logic csb);
    if (watched) begin
      if (scan_mode) begin
        scan_edges++;
        fail($sformatf("%s: clock rose in scan mode", name[id]));
      end else if (armed && $realtime > armed_time) begin
        if ($isunknown(csb))
          fail($sformatf("%s: clock rose with csb = %b", name[id], csb));
        if (open[id] && edge_seen[id]) begin
          if ($realtime - last_edge[id] > 1.5 * period_ns)
            fail($sformatf("%s: clock stopped for %.1f ns after the edge at %.1f ns loaded csb low", name[id],
                           $realtime - last_edge[id], last_edge[id]));
          else if (csb === 1'b1)
            closing_edges++;
        end
        if (csb === 1'b0)
          selected_seen[id] = 1'b1;
        if (core_reset) begin
          reset_edges[id]++;
        end else if (!open[id] && csb === 1'b1 && release_edges[id] == 0) begin
          if (idle_edges[id] == 0)
            first_idle[id] = $realtime;
          idle_edges[id]++;
        end
      end
    end
    open[id] = csb !== 1'b1;
    if (release_edges[id] > 0)
      release_edges[id]--;
    edge_seen[id] = 1'b1;
    last_edge[id] = $realtime;
    edges++;
  endfunction

  function automatic void reset_asserted();
    reset_rises = 0;
    core_reset = 1'b1;
    for (int id = 0; id < ports && id < MAX_PORTS; id++)
      reset_edges[id] = 0;
  endfunction

  function automatic void reset_released();
    core_reset = 1'b0;
    for (int id = 0; id < ports && id < MAX_PORTS; id++) begin
      if (armed) begin
        releases++;
        if (open[id])
          fail($sformatf("%s: core_rst_n released while the last edge (%.1f ns) loaded csb low", name[id], last_edge[id]));
        if (reset_edges[id] != reset_rises)
          fail($sformatf("%s: clock rose at %0d of the %0d core_clk rises of the core reset released now", name[id],
                         reset_edges[id], reset_rises));
      end
      release_edges[id] = 3;
    end
  endfunction

  function automatic void run_ended();
    for (int id = 0; id < ports && id < MAX_PORTS; id++) begin
      if (open[id])
        fail($sformatf("%s: the run ends with the clock stopped after an edge (%.1f ns) that loaded csb low", name[id],
                       last_edge[id]));
      if (selected_seen[id] && idle_edges[id] > 0)
        fail($sformatf("%s: clock rose in %0d idle cycles, the first at %.1f ns", name[id], idle_edges[id], first_idle[id]));
      if (selected_seen[id])
        ports_selected++;
    end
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

module bsm_sram_port_rules #(
  parameter int PORT = 0
) (
  input clk,
  input csb
);

  int id;

  initial
    id = bsm_sram_pins::add_port($sformatf("%m (port %0d)", PORT));

  always @(posedge clk)
    bsm_sram_pins::port_edge(id, csb);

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
