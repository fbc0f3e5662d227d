`timescale 1ns/1ps

module sram_pin_check #(
  parameter string NAME = "sram",
  parameter bit PORT_B_USED = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic armed,               // first clk rise after the reset was asserted
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  int errors = 0;

  // PORT FIGURES
  int edges [2] = '{0, 0};
  int selected_edges [2] = '{0, 0};
  int closing_edges [2] = '{0, 0};
  int stops [2] = '{0, 0};
  int single_gaps [2] = '{0, 0};   // closing edge followed at once by a selected edge
  int scan_cycles = 0;
  int resets_checked = 0;
  int set_at_reset [2] = '{0, 0};  // select flop set when the reset was asserted
  int scan_entries_in_reset = 0;
  int scan_entries_outside_reset = 0;
  int scan_entries_left_set = 0;   // ports whose select flop was set at a scan entry outside reset

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%12.1f ns  ERROR  %s %s%s", $realtime, NAME, message,
               rst_n !== 1'b1 ? " (rst_n low)" : scan_mode !== 1'b0 ? " (scan_mode high)" : "");
  endtask

  // MACRO EDGES
  realtime rise_time = -1.0;
  realtime edge_time [2] = '{-1.0, -1.0};
  logic    edge_loaded [2];

  task automatic macro_edge(input int port, input logic loaded);
    edges[port]++;
    edge_time[port] = $realtime;
    edge_loaded[port] = loaded;
    if (loaded === 1'b0)
      selected_edges[port]++;
    if (armed && scan_mode !== 1'b0)
      fail($sformatf("clk%0d rose in scan mode", port));
  endtask

  realtime rise_before = -1.0;

  always @(posedge clk) begin
    rise_before = rise_time;
    rise_time = $realtime;
  end

  always @(posedge clk0)
    macro_edge(0, csb0);

  always @(posedge clk1)
    macro_edge(1, csb1);

  function automatic string last_edge(input int port);
    if (edge_time[port] < 0.0)
      return "no edge yet";
    return $sformatf("last edge at %.1f ns loaded csb = %b", edge_time[port], edge_loaded[port]);
  endfunction

  // RESETS
  // Every port must be clocked with its select off while the reset is asserted, and its last edge
  // before the release must have loaded csb = 1.
  realtime reset_time = -1.0;

  always @(negedge rst_n) begin
    reset_time = $realtime;
    for (int port = 0; port < 2; port++)
      if (edge_time[port] >= 0.0 && edge_loaded[port] === 1'b0)
        set_at_reset[port]++;
  end

  always @(posedge rst_n) begin
    if (reset_time >= 0.0) begin
      resets_checked++;
      for (int port = 0; port < 2; port++)
        if (!(edge_time[port] > reset_time && edge_loaded[port] === 1'b1))
          fail($sformatf("reset from %.1f ns released before clk%0d loaded csb = 1 (%s)", reset_time, port, last_edge(port)));
    end
  end

  // SCAN ENTRY
  // Scan mode must be raised in reset after at least one edge, so that the reset has closed every
  // port. An entry outside reset is only counted, with the ports it leaves selected.
  bit scan_outside_reset = 1'b0;

  always @(posedge scan_mode) begin
    if (armed && rst_n === 1'b0) begin
      scan_entries_in_reset++;
      for (int port = 0; port < 2; port++)
        if (!(edge_time[port] > reset_time && edge_loaded[port] === 1'b1))
          fail($sformatf("scan mode raised before clk%0d loaded csb = 1 in the reset from %.1f ns (%s)", port, reset_time,
                         last_edge(port)));
    end else if (armed) begin
      scan_entries_outside_reset++;
      for (int port = 0; port < 2; port++) begin
        if (edge_loaded[port] !== 1'b1) begin
          scan_entries_left_set++;
          if (scan_entries_left_set <= 5)
            $display("%12.1f ns  NOTE   %s scan mode raised outside reset with the select flop of port %0d set", $realtime, NAME, port);
        end
      end
    end
  end

  always @(scan_mode or rst_n)
    scan_outside_reset = scan_mode === 1'b1 && rst_n === 1'b1;

  // CYCLE CHECKS
  // Each check runs in the middle of the cycle that follows a rise of clk, when the macro edge of
  // that rise (if any) has been seen and the selects of the new cycle have settled.
  bit   clocked_last [2] = '{1'b0, 1'b0};
  logic loaded_last [2] = '{1'b1, 1'b1};
  bit   closed_last [2] = '{1'b0, 1'b0};
  logic select_mid [2] = '{1'b1, 1'b1};   // csb in the middle of the cycle before

  always @(negedge clk) begin
    if (armed) begin
      for (int port = 0; port < 2; port++) begin
        bit clocked;
        bit closed;
        clocked = edge_time[port] == rise_time;
        closed = 1'b0;

        if (select_mid[port] === 1'b0 && !clocked)
          fail($sformatf("port %0d was selected in the cycle before the rise at %.1f ns and not clocked", port, rise_time));

        // A scan entry outside reset stops the clock wherever the port is. That breaks the entry rule,
        // not the wrapper, so it is counted at the entry and not failed here.
        if (clocked_last[port] && loaded_last[port] === 1'b0) begin
          if (!clocked) begin
            if (!scan_outside_reset)
              fail($sformatf("closing edge missing on clk%0d at %.1f ns after a selected edge at %.1f ns", port, rise_time, rise_before));
          end else if (edge_loaded[port] === 1'b1) begin
            closing_edges[port]++;
            closed = 1'b1;
          end
        end

        if (clocked_last[port] && !clocked) begin
          stops[port]++;
          if (loaded_last[port] !== 1'b1 && !scan_outside_reset)
            fail($sformatf("clk%0d stopped after an edge at %.1f ns that loaded csb = %b", port, rise_before, loaded_last[port]));
        end

        if (closed_last[port] && clocked && edge_loaded[port] === 1'b0)
          single_gaps[port]++;

        clocked_last[port] = clocked;
        closed_last[port] = closed;
        if (clocked)
          loaded_last[port] = edge_loaded[port];
        select_mid[port] = port == 0 ? csb0 : csb1;
      end

      if (scan_mode === 1'b1) begin
        scan_cycles++;
        if (csb0 !== 1'b1 || csb1 !== 1'b1)
          fail($sformatf("csb0 = %b and csb1 = %b in scan mode", csb0, csb1));
      end

      if (!PORT_B_USED) begin
        if (csb1 !== 1'b1)
          fail($sformatf("csb1 of the unused port B is %b", csb1));
        if (edges[1] != edges[0])
          fail($sformatf("clk1 does not follow clk0 (%0d edges on clk1, %0d on clk0)", edges[1], edges[0]));
      end
    end
  end

  // Port B of a macro without a second user must carry port A's clock at every level, not only at
  // the rising edges counted above.
  always @(clk) begin
    #1.0;
    if (armed && !PORT_B_USED && clk1 !== clk0)
      fail($sformatf("clk1 does not follow clk0 (clk0 = %b, clk1 = %b)", clk0, clk1));
  end

  // UNKNOWN PINS
  always @(armed or clk0 or csb0 or clk1 or csb1) begin
    if (armed && $isunknown({clk0, csb0, clk1, csb1}))
      fail($sformatf("unknown macro pin: clk0 = %b, csb0 = %b, clk1 = %b, csb1 = %b", clk0, csb0, clk1, csb1));
  end

  // END OF RUN
  // Called after the enables have been low for a few cycles, so every port must rest deselected.
  task automatic finish(output int port_errors);
    for (int port = 0; port < 2; port++) begin
      if (edges[port] > 0 && loaded_last[port] !== 1'b1)
        fail($sformatf("port %0d rests with csb = %b loaded", port, loaded_last[port]));
      $display("FIGURE %s_port%0d edges %0d selected %0d closing_edges_checked %0d stops_checked %0d single_cycle_gaps %0d",
               NAME, port, edges[port], selected_edges[port], closing_edges[port], stops[port], single_gaps[port]);
    end
    $display("FIGURE %s scan_cycles %0d resets_checked %0d set_at_reset %0d %0d scan_entries_in_reset %0d scan_entries_outside_reset %0d",
             NAME, scan_cycles, resets_checked, set_at_reset[0], set_at_reset[1], scan_entries_in_reset, scan_entries_outside_reset);
    port_errors = errors;
  endtask

endmodule
