`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;

  // PORTS
  logic                scan_clk = 1'b0;
  logic                scan_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [31:0]         host_out_data;
  logic                host_out_valid;
  logic                host_in_ready;
  logic [15:0]         blend_quality;
  logic                blend_valid;

  // Functional clocks stay low and every reset pin stays released, because
  // scan_mode takes the reset synchronizers out of the path.
  bsm_top dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .tuner_clk      (1'b0),
    .tuner_rst_n    (1'b1),
    .tuner_i        (1'b0),
    .tuner_q        (1'b0),
    .tuner_sync     (1'b0),
    .host_in_data   (32'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b0),
    .audio_clk      (1'b0),
    .audio_rst_n    (1'b1),
    .blend_quality  (blend_quality),
    .blend_valid    (blend_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // scan_in changes 10 ns after the rising edge and scan_out is sampled 5 ns
  // later, before the falling edge. A flop that shifts on the falling edge at
  // the end of a chain then counts as one shift, like any other flop.
  logic [CHAINS-1:0] stimulus [$];
  logic [CHAINS-1:0] response [$];

  task automatic shift(input logic [CHAINS-1:0] bits);
    #10.0;
    scan_in = bits;
    #5.0;
    stimulus.push_back(bits);
    response.push_back(scan_out);
    @(posedge scan_clk);
  endtask

  function automatic logic expected(input int chain, input int length, input int index);
    if (index < length)
      return 1'bx;
    return stimulus[index - length][chain];
  endfunction

  // RESULTS
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL  %s", message);
  endtask

  int max_length = 0;
  int macros = -1;
  int scan_flops = -1;
  int seed = 1;
  int lengths [CHAINS];
  bit broken [CHAINS];
  bit polarity [CHAINS];

  // Loop variables are automatic, so that their initializers run on every pass.
  task automatic check_chains();
    int flush_end;
    int longest;
    int pattern_bits;
    int pattern_start;
    int total;

    if (!$value$plusargs("max_length=%d", max_length) || max_length < 1) begin
      $error("+max_length=N is required");
      $finish;
    end
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      forever #(PERIOD / 2.0) scan_clk = !scan_clk;
    join_none
    @(posedge scan_clk);

    // FLUSH
    // max_length zeros fill every chain, then a single 1 measures each length.
    // A chain that shows 1 after the zeros is followed with its polarity
    // inverted, so that the report can tell an inversion from a break.
    repeat (max_length) shift('0);
    flush_end = stimulus.size();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      if ($isunknown(response[flush_end - 1][chain])) begin
        fail($sformatf("chain %0d is broken: scan_out is unknown after %0d shifts of 0", chain, max_length - 1));
        broken[chain] = 1'b1;
      end
      polarity[chain] = response[flush_end - 1][chain] === 1'b1;
    end
    shift('1);
    for (int index = 1; index <= max_length + 1; index++) begin
      bit pending = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!broken[chain] && lengths[chain] < 0) begin
          logic value = response[flush_end + index - 1][chain] ^ polarity[chain];
          if (value === 1'b1) begin
            lengths[chain] = index - 1;
          end else if (value !== 1'b0) begin
            fail($sformatf("chain %0d is broken: scan_out is unknown %0d shifts after the 1", chain, index - 1));
            broken[chain] = 1'b1;
          end else begin
            pending = 1'b1;
          end
        end
      end
      if (!pending)
        break;
      shift('0);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (broken[chain])
        continue;
      if (lengths[chain] < 0) begin
        fail($sformatf("chain %0d is broken: the 1 did not reach scan_out within %0d shifts", chain, max_length));
        broken[chain] = 1'b1;
      end else if (lengths[chain] == 0) begin
        fail($sformatf("chain %0d holds no flop: scan_out follows scan_in", chain));
        broken[chain] = 1'b1;
      end else begin
        $display("chain %2d  length %5d%s", chain, lengths[chain], polarity[chain] ? "  inverted" : "");
        longest = lengths[chain] > longest ? lengths[chain] : longest;
      end
    end

    // PATTERNS
    // Each chain gets its own walking 1, walking 0, 0011 phase and random
    // bits, so that a chain that takes another's data shows it.
    pattern_bits = longest + 8;
    pattern_start = stimulus.size();
    for (int index = 0; index < pattern_bits; index++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = index == (3 * chain + 1) % pattern_bits;
      shift(bits);
    end
    for (int index = 0; index < pattern_bits; index++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = index != (5 * chain + 2) % pattern_bits;
      shift(bits);
    end
    for (int index = 0; index < pattern_bits; index++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = ((index + chain) >> 1) & 1;
      shift(bits);
    end
    for (int index = 0; index < pattern_bits; index++)
      shift(CHAINS'($urandom));
    repeat (longest + 1) shift('0);
    total = stimulus.size();

    // COMPARE
    // Every shift from the chain's length on is compared, the flush included.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      int first = -1;
      int other = -1;
      if (broken[chain])
        continue;
      for (int index = lengths[chain]; index < total; index++) begin
        if ((response[index][chain] ^ polarity[chain]) !== expected(chain, lengths[chain], index)) begin
          errors++;
          if (first < 0)
            first = index;
        end
      end
      if (errors == 0) begin
        if (polarity[chain])
          fail($sformatf("chain %0d is inverted: scan_out shows the complement of scan_in %0d shifts later", chain, lengths[chain]));
        continue;
      end

      // Name the chain whose data shows up instead, if there is one.
      for (int source = 0; source < CHAINS && other < 0; source++) begin
        bit same = source != chain;
        for (int index = pattern_start + lengths[chain]; index < total && same; index++)
          same = (response[index][chain] ^ polarity[chain]) === expected(source, lengths[chain], index);
        if (same)
          other = source;
      end
      if (other >= 0)
        fail($sformatf("chain %0d is shorted: its scan_out shows the pattern of chain %0d", chain, other));
      else
        fail($sformatf("chain %0d is broken: %0d of %0d shifts differ, first at shift %0d (scan_out %b, expected %b)",
                       chain, errors, total - lengths[chain], first,
                       response[first][chain], expected(chain, lengths[chain], first) ^ polarity[chain]));
    end

    // FLOP COUNT
    if (scan_flops >= 0) begin
      int sum = 0;
      foreach (lengths[chain])
        sum += broken[chain] ? 0 : lengths[chain];
      $display("scan flops in the netlist %0d, on the chains %0d", scan_flops, sum);
      if (failures == 0 && sum != scan_flops)
        fail($sformatf("the chains shift through %0d flops, but the netlist holds %0d scan flops", sum, scan_flops));
    end

    // SRAM CLOCKS
    // Every macro clock pin must stay still through the shifts, because its port gate is closed in
    // scan mode. A monitor that did not bind is a failure, not a pass.
    if (!$value$plusargs("macros=%d", macros))
      fail("+macros=N is required");
    else if (scan_macro_clocks::bound != macros)
      fail($sformatf("%0d macro clock monitors bound, %0d macros in the netlist", scan_macro_clocks::bound, macros));
    else if (scan_macro_clocks::edges != 0)
      fail($sformatf("macro clock pins rose %0d times during the shifts", scan_macro_clocks::edges));
    $display("macro clock pins: %0d macros, %0d rising edges", scan_macro_clocks::bound, scan_macro_clocks::edges);

    $display("%0d shifts at %0.1f ns", total, PERIOD);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d chain failures", failures);
      $display("SCAN FAIL");
    end
    $finish;
  endtask

  initial check_chains();

endmodule
