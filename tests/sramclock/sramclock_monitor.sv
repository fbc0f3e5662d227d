`timescale 1ns/1ps

package sramclock_pkg;
  bit      in_reset = 1'b0;         // a core_clk rise with core_rst_n low has passed
  bit      armed = 1'b0;            // a whole core_clk cycle of reset has passed
  realtime armed_time = 0.0;
  realtime reset_start = 0.0;       // edges after this time close the ports for the current reset
endpackage

// The bench holds core_rst_n low from time 0 without an event, so the RTL's asynchronous resets
// act only at the first core_clk rise, and the gates' latches hold an unknown enable through that
// first high phase. The checks therefore start at the second rise in reset, and what is seen
// before it is counted and printed apart. For the same reason the power-up reset closes the ports
// only with edges after its first rise, while a later reset must close them from its assertion.
module sramclock_arm (
  input logic core_clk,
  input logic core_rst_n
);

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && sramclock_pkg::in_reset && !sramclock_pkg::armed) begin
      sramclock_pkg::armed = 1'b1;
      sramclock_pkg::armed_time = $realtime;
      $display("%12.1f ns  SRAMCLOCK armed at the second core_clk rise in reset", $realtime);
    end
    if (core_rst_n === 1'b0 && !sramclock_pkg::in_reset) begin
      sramclock_pkg::in_reset = 1'b1;
      sramclock_pkg::reset_start = $realtime;
    end
  end

  always @(negedge core_rst_n) begin
    if (sramclock_pkg::in_reset)
      sramclock_pkg::reset_start = $realtime;
  end

endmodule

module sramclock_port #(
  parameter real PERIOD_NS = 11.997,
  parameter int PORT = 0
) (
  input logic clk,
  input logic csb
);

  // A gap of more than one and a half periods between two rising edges is a stop. A select shorter
  // than a quarter period is a glitch of the zero-delay netlist and is not a selected cycle.
  localparam realtime LIMIT = 1.5 * PERIOD_NS;
  localparam realtime GLITCH = 0.25 * PERIOD_NS;
  localparam int PRINT_LIMIT = 10;

  string   macro_path;
  longint  edges = 0;
  longint  selected_edges = 0;
  longint  closing_edges = 0;
  longint  stops = 0;
  longint  stops_checked = 0;
  longint  stops_before_check = 0;  // stops whose last edge came before the checks started
  longint  resets_checked = 0;
  longint  set_at_reset = 0;        // core resets asserted with the select flop set
  longint  errors = 0;
  bit      edge_seen = 1'b0;
  realtime last_edge = 0.0;
  logic    last_loaded = 1'b1;
  realtime csb_rise = -1.0;
  realtime first_deselect = -1.0;   // first edge in reset or later that loaded csb = 1
  longint  early_unknowns = 0;
  realtime early_first = 0.0;
  realtime early_known = -1.0;

  // The instance sits two levels below the macro (u_sramclock.u_portN).
  initial begin
    string path;
    path = $sformatf("%m");
    macro_path = path;
    for (int k = path.len() - 12; k >= 0; k--) begin
      if (path.substr(k, k + 11) == ".u_sramclock") begin
        macro_path = path.substr(0, k - 1);
        break;
      end
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("%12.1f ns  SRAMCLOCK ERROR  %s port %0d: %s", $realtime, macro_path, PORT, message);
  endfunction

  // EDGES AND STOPS
  // In these zero-delay runs a macro edge comes with the core_clk rise. An edge while the bench's
  // core_clk is low means a gate that sees the clock inverted (a falling-edge macro clock).
  always @(posedge clk) begin
    realtime gap;
    if (sramclock_pkg::armed && bsm_tb.core_clk !== 1'b1)
      fail($sformatf("clk%0d rose while core_clk is %b", PORT, bsm_tb.core_clk));
    if (edge_seen) begin
      gap = $realtime - last_edge;
      if (gap > LIMIT) begin
        stops++;
        if (!sramclock_pkg::armed || last_edge < sramclock_pkg::armed_time)
          stops_before_check++;
        else if (last_loaded === 1'b1)
          stops_checked++;
        else
          fail($sformatf("clk%0d stopped after an edge at %.3f ns that loaded csb%0d = %b, next edge %.3f ns later",
                         PORT, last_edge, PORT, last_loaded, gap));
      end else if (last_loaded === 1'b0 && csb === 1'b1) begin
        closing_edges++;
      end
    end
    edges++;
    if (csb === 1'b0)
      selected_edges++;
    if (clk === 1'b1 && csb === 1'b1 && first_deselect < 0.0 && sramclock_pkg::in_reset)
      first_deselect = $realtime;
    last_edge = $realtime;
    last_loaded = csb;
    edge_seen = 1'b1;
  end

  // SELECTS WITHOUT AN EDGE
  // Every select must be taken by a rising edge within one and a half periods, whether the clock was
  // running or stopped when csb fell. An edge at the very time of the fall loaded the old value.
  task automatic watch_select(input realtime fall);
    #(LIMIT);
    if (last_edge <= fall && !(csb_rise > fall && csb_rise - fall < GLITCH))
      fail($sformatf("csb%0d fell at %.3f ns and no clk%0d edge followed within 1.5 periods", PORT, fall, PORT));
  endtask

  always @(negedge csb) begin
    if (sramclock_pkg::armed && csb === 1'b0) begin
      fork
        watch_select($realtime);
      join_none
    end
  end

  always @(posedge csb)
    csb_rise = $realtime;

  // CORE RESET
  // Every port must be clocked with its select off during a core reset, so that whatever a burst or
  // the power-up left in the select flop, the last edge before the release loaded csb = 1.
  always @(negedge bsm_tb.core_rst_n) begin
    if (sramclock_pkg::in_reset && edge_seen && last_loaded === 1'b0)
      set_at_reset++;
  end

  always @(posedge bsm_tb.core_rst_n) begin
    if (sramclock_pkg::in_reset) begin
      resets_checked++;
      if (!(edge_seen && last_edge > sramclock_pkg::reset_start && last_loaded === 1'b1))
        fail($sformatf("core_rst_n released with no clk%0d edge that loaded csb%0d = 1 after %.3f ns (%s)", PORT, PORT,
                       sramclock_pkg::reset_start,
                       edge_seen ? $sformatf("last edge at %.3f ns loaded csb%0d = %b", last_edge, PORT, last_loaded)
                                 : "no edge yet"));
    end
  end

  // UNKNOWN PINS
  always @(clk or csb or sramclock_pkg::armed or sramclock_pkg::in_reset) begin
    if ($isunknown({clk, csb})) begin
      if (sramclock_pkg::armed) begin
        fail($sformatf("clk%0d = %b, csb%0d = %b", PORT, clk, PORT, csb));
      end else if (sramclock_pkg::in_reset) begin
        if (early_unknowns == 0)
          early_first = $realtime;
        early_unknowns++;
        early_known = -1.0;
      end
    end else if (early_unknowns > 0 && early_known < 0.0) begin
      early_known = $realtime;
    end
  end

  // END OF RUN
  // A clock that rests at the end of the run is a stop like any other, checked by the last load.
  final begin
    if (!sramclock_pkg::armed)
      fail("the checks never started, no whole core_clk cycle in reset was seen");
    if (edge_seen && $realtime - last_edge > LIMIT) begin
      stops++;
      if (!sramclock_pkg::armed || last_edge < sramclock_pkg::armed_time)
        stops_before_check++;
      else if (last_loaded === 1'b1)
        stops_checked++;
    end
    if (edge_seen && last_loaded !== 1'b1)
      fail($sformatf("the run ends with csb%0d = %b loaded at %.3f ns", PORT, last_loaded, last_edge));
    if (csb !== 1'b1)
      fail($sformatf("the run ends with csb%0d = %b", PORT, csb));
    if (early_unknowns > 0)
      $display("SRAMCLOCK NOTE %s port %0d: clk%0d or csb%0d unknown in the first reset cycle, from %.3f ns until %.3f ns",
               macro_path, PORT, PORT, PORT, early_first, early_known);
    $display("SRAMCLOCK PORT %s port %0d edges %0d selected_edges %0d stops %0d closing_edges_checked %0d stops_checked %0d stops_before_check %0d resets_checked %0d set_at_reset %0d first_deselect_ns %.3f errors %0d",
             macro_path, PORT, edges, selected_edges, stops, closing_edges, stops_checked, stops_before_check,
             resets_checked, set_at_reset, first_deselect, errors);
  end

endmodule

module sramclock_monitor #(
  parameter real PERIOD_NS = 11.997
) (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  sramclock_port #(.PERIOD_NS(PERIOD_NS), .PORT(0)) u_port0 (.clk(clk0), .csb(csb0));
  sramclock_port #(.PERIOD_NS(PERIOD_NS), .PORT(1)) u_port1 (.clk(clk1), .csb(csb1));

endmodule

bind bsm_tb sramclock_arm u_sramclock_arm (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 sramclock_monitor #(.PERIOD_NS(`SRAMCLOCK_PERIOD_NS)) u_sramclock (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 sramclock_monitor #(.PERIOD_NS(`SRAMCLOCK_PERIOD_NS)) u_sramclock (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
