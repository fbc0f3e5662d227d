`timescale 1ns/1ps

module tb_sram;

  localparam realtime PERIOD = 11.997;
  localparam int RANDOM_CYCLES = 24000;
  localparam int HAZARD_EVENTS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'bx;                // unknown until the first reset, as at power-up
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic idle = 1'b0;
  logic armed = 1'b0;
  int   cycles = 0;
  int   errors = 0;
  int   scan_phases = 0;
  int   resets = 0;
  string test_name = "random";

  always #(PERIOD / 2.0) clk = ~clk;

  // The bench's own timing draws come from stream 0, the units' from 1 to 4.
  int unsigned random_state;

  function automatic int random_range(input int high, input int low);
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return low + int'(x % (high - low + 1));
  endfunction

  always @(posedge clk)
    cycles++;

  // UNITS UNDER TEST
  // Ring bank and store bank (512 x 32), twiddle RAM and a 256 x 32 with both ports in use.
  sram_unit #(.NAME("ring"), .STREAM(1), .ADDR_WIDTH(9), .PORT_B_USED(1'b0)) u_ring (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en), .idle(idle), .armed(armed)
  );

  sram_unit #(.NAME("store"), .STREAM(2), .ADDR_WIDTH(9), .PORT_B_USED(1'b1)) u_store (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en), .idle(idle), .armed(armed)
  );

  sram_unit #(.NAME("twiddle"), .STREAM(3), .ADDR_WIDTH(8), .PORT_B_USED(1'b0)) u_twiddle (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en), .idle(idle), .armed(armed)
  );

  sram_unit #(.NAME("dual256"), .STREAM(4), .ADDR_WIDTH(8), .PORT_B_USED(1'b1)) u_dual256 (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en), .idle(idle), .armed(armed)
  );

  // SCAN ENABLE
  // Shift and capture cycles follow each other at random while scan_mode is high.
  int unsigned scan_en_state = 32'h2545_F491;

  always @(posedge clk) begin
    scan_en_state = scan_en_state ^ (scan_en_state << 13);
    scan_en_state = scan_en_state ^ (scan_en_state >> 17);
    scan_en_state = scan_en_state ^ (scan_en_state << 5);
    scan_en <= scan_mode === 1'b1 && scan_en_state[7:5] != 3'd0;
  end

  // SCAN PHASES
  // In the random run every port is deselected for one cycle before scan_mode rises, so that the
  // closing edge of a burst comes before the gates are held closed.
  task automatic scan_phase(input int length);
    @(posedge clk);
    idle <= 1'b1;
    @(posedge clk);
    idle <= 1'b0;
    @(posedge clk);
    scan_mode <= 1'b1;
    scan_phases++;
    repeat (length) @(posedge clk);
    scan_mode <= 1'b0;
  endtask

  task automatic wait_for_store_select();
    do
      @(posedge clk);
    while (!(u_store.a_en === 1'b1 || u_store.b_en === 1'b1));
  endtask

  // TESTS
  task automatic test_random();
    while (cycles < RANDOM_CYCLES) begin
      repeat (random_range(900, 300)) @(posedge clk);
      scan_phase(random_range(80, 10));
    end
  endtask

  // A reset that cuts a burst short. The selects fall with the reset, and the rules still ask for
  // a closing edge before the port clock stops.
  task automatic test_reset_in_burst();
    repeat (HAZARD_EVENTS) begin
      repeat (random_range(300, 100)) @(posedge clk);
      wait_for_store_select();
      #2.0;
      rst_n = 1'b0;
      resets++;
      repeat (random_range(6, 2)) @(posedge clk);
      #2.0;
      rst_n = 1'b1;
    end
  endtask

  // Scan entry by the design's rule. A reset cuts a burst of the store short, and scan_mode rises
  // after one to four edges in reset. The reset is then released in scan mode, so that the port
  // registers see traffic and shift data while every macro clock must stay still.
  task automatic test_scan_in_burst();
    repeat (HAZARD_EVENTS) begin
      repeat (random_range(300, 100)) @(posedge clk);
      wait_for_store_select();
      #2.0;
      rst_n = 1'b0;
      resets++;
      repeat (random_range(4, 1)) @(posedge clk);
      #2.0;
      scan_mode = 1'b1;
      scan_phases++;
      repeat (random_range(6, 2)) @(posedge clk);
      #2.0;
      rst_n = 1'b1;
      repeat (random_range(60, 20)) @(posedge clk);
      scan_mode <= 1'b0;
    end
  endtask

  // RUN
  initial begin
    int unit_errors;
    int short_ports;
    int total_short;
    int shift_cycles;
    int scan_cycles;
    int entries_in_reset;
    int entries_outside_reset;
    int entries_left_set;
    int store_set_at_reset;
    int seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) | 1;
    $display("tb_sram: test %s, seed %0d", test_name, seed);

    #2.0;
    rst_n = 1'b0;
    @(posedge clk);
    armed = 1'b1;
    repeat (3) @(posedge clk);
    #2.0;
    rst_n = 1'b1;

    case (test_name)
      "random": test_random();
      "reset_in_burst": test_reset_in_burst();
      "scan_in_burst": test_scan_in_burst();
      default: begin
        $display("ERROR  unknown test %s", test_name);
        errors++;
      end
    endcase

    // Every port rests deselected before the figures are taken.
    @(posedge clk);
    idle <= 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);

    total_short = 0;
    u_ring.finish(unit_errors, short_ports);
    errors += unit_errors;
    total_short += short_ports;
    u_store.finish(unit_errors, short_ports);
    errors += unit_errors;
    total_short += short_ports;
    u_twiddle.finish(unit_errors, short_ports);
    errors += unit_errors;
    total_short += short_ports;
    u_dual256.finish(unit_errors, short_ports);
    errors += unit_errors;
    total_short += short_ports;

    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE scan_phases %0d", scan_phases);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE bursts_drawn %0d", u_ring.u_traffic.bursts[0] + u_store.u_traffic.bursts[0]
             + u_store.u_traffic.bursts[1] + u_twiddle.u_traffic.bursts[0]
             + u_dual256.u_traffic.bursts[0] + u_dual256.u_traffic.bursts[1]);
    $display("FIGURE single_cycle_gaps_checked %0d", u_ring.u_check.single_gaps[0] + u_store.u_check.single_gaps[0]
             + u_store.u_check.single_gaps[1] + u_twiddle.u_check.single_gaps[0]
             + u_dual256.u_check.single_gaps[0] + u_dual256.u_check.single_gaps[1]);
    $display("FIGURE closing_edges_checked %0d", u_ring.u_check.closing_edges[0] + u_store.u_check.closing_edges[0]
             + u_store.u_check.closing_edges[1] + u_twiddle.u_check.closing_edges[0]
             + u_dual256.u_check.closing_edges[0] + u_dual256.u_check.closing_edges[1]);
    $display("FIGURE stops_checked %0d", u_ring.u_check.stops[0] + u_ring.u_check.stops[1] + u_store.u_check.stops[0]
             + u_store.u_check.stops[1] + u_twiddle.u_check.stops[0] + u_twiddle.u_check.stops[1]
             + u_dual256.u_check.stops[0] + u_dual256.u_check.stops[1]);

    shift_cycles = u_ring.u_traffic.shift_cycles + u_store.u_traffic.shift_cycles
                   + u_twiddle.u_traffic.shift_cycles + u_dual256.u_traffic.shift_cycles;
    scan_cycles = u_ring.u_check.scan_cycles + u_store.u_check.scan_cycles
                  + u_twiddle.u_check.scan_cycles + u_dual256.u_check.scan_cycles;
    entries_in_reset = u_ring.u_check.scan_entries_in_reset + u_store.u_check.scan_entries_in_reset
                       + u_twiddle.u_check.scan_entries_in_reset + u_dual256.u_check.scan_entries_in_reset;
    entries_outside_reset = u_ring.u_check.scan_entries_outside_reset + u_store.u_check.scan_entries_outside_reset
                            + u_twiddle.u_check.scan_entries_outside_reset + u_dual256.u_check.scan_entries_outside_reset;
    entries_left_set = u_ring.u_check.scan_entries_left_set + u_store.u_check.scan_entries_left_set
                       + u_twiddle.u_check.scan_entries_left_set + u_dual256.u_check.scan_entries_left_set;
    store_set_at_reset = u_store.u_check.set_at_reset[0] + u_store.u_check.set_at_reset[1];
    $display("FIGURE shift_cycles %0d", shift_cycles);
    $display("FIGURE store_set_at_reset %0d", store_set_at_reset);
    $display("FIGURE scan_entries_in_reset %0d", entries_in_reset);
    $display("FIGURE scan_entries_outside_reset %0d", entries_outside_reset);
    $display("FIGURE scan_entries_left_set %0d", entries_left_set);

    // A scan entry outside reset breaks the design's entry rule, and the wrapper cannot close a port then.
    $display("NOTE   a scan entry outside reset leaves the select flop of a port selected at the entry set, and its row open until the port's next access after scan mode (%0d ports left set in this run)",
             entries_left_set);

    // COVERAGE
    case (test_name)
      "random": begin
        if (total_short > 0 || scan_phases < 10 || shift_cycles == 0) begin
          $display("ERROR  coverage: %0d used ports short of bursts, stops, single-cycle gaps or reads, %0d scan phases, %0d shift cycles",
                   total_short, scan_phases, shift_cycles);
          errors++;
        end
      end
      "reset_in_burst": begin
        if (resets != HAZARD_EVENTS || store_set_at_reset < HAZARD_EVENTS) begin
          $display("ERROR  coverage: %0d resets, %0d of them with a store port selected", resets, store_set_at_reset);
          errors++;
        end
      end
      "scan_in_burst": begin
        if (entries_in_reset != 4 * HAZARD_EVENTS || store_set_at_reset < HAZARD_EVENTS || shift_cycles == 0
            || scan_cycles == 0) begin
          $display("ERROR  coverage: %0d scan entries in reset over four units, %0d resets with a store port selected, %0d shift cycles, %0d scan cycles",
                   entries_in_reset, store_set_at_reset, shift_cycles, scan_cycles);
          errors++;
        end
      end
      default: ;
    endcase

    $display("FIGURE errors %0d", errors);
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
