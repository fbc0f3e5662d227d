`timescale 1ns/1ps

module sram_traffic #(
  parameter string NAME = "sram",
  parameter int ADDR_WIDTH = 9,
  parameter bit PORT_B_USED = 1'b1,
  parameter int STREAM = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic                  idle,          // hold both enables low in the next cycle
  output logic                  a_en,
  output logic                  a_we,
  output logic [ADDR_WIDTH-1:0] a_addr,
  output logic [31:0]           a_wdata,
  input  logic [31:0]           a_rdata,
  output logic                  b_en,
  output logic [ADDR_WIDTH-1:0] b_addr,
  input  logic [31:0]           b_rdata
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  int errors = 0;
  int bursts [2] = '{0, 0};
  int back_to_back [2] = '{0, 0};
  int single_gaps [2] = '{0, 0};
  int reads_checked [2] = '{0, 0};
  int writes = 0;
  int scan_enable_cycles = 0;
  int shift_cycles = 0;

  logic [31:0] memory [DEPTH];       // reference contents, also loaded into the macro at time 0
  bit          memory_ready = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%12.1f ns  ERROR  %s %s", $realtime, NAME, message);
  endtask

  // RANDOM STREAM
  // A private xorshift generator per unit, seeded from +seed, keeps the units apart and the
  // stimulus the same in every simulator.
  int unsigned random_state;

  function automatic int unsigned random_next();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(input int high, input int low = 0);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 32'h9E37_79B9 * (STREAM + 1) ^ (seed * 32'h85EB_CA6B) | 1;
    for (int address = 0; address < DEPTH; address++)
      memory[address] = random_next();
    memory_ready = 1'b1;
  end

  // BURST GENERATORS
  // Bursts of 1 to 20 cycles with gaps of 0 to 20. A gap of 0 starts the next burst at once, and
  // gaps of 0 and 1 are drawn more often than the rest because they are the cases around the
  // closing edge.
  int burst_left [2] = '{0, 0};
  int gap_left [2] = '{0, 0};

  function automatic bit next_enable(input int port);
    int length;
    int gap;
    if (burst_left[port] > 0) begin
      burst_left[port]--;
      return 1'b1;
    end
    if (gap_left[port] > 0) begin
      gap_left[port]--;
      return 1'b0;
    end
    length = random_range(3) == 0 ? 1 : random_range(20, 1);
    case (random_range(4))
      0: gap = 0;
      1: gap = 1;
      default: gap = random_range(20);
    endcase
    bursts[port]++;
    if (gap == 0)
      back_to_back[port]++;
    if (gap == 1)
      single_gaps[port]++;
    burst_left[port] = length - 1;
    gap_left[port] = gap;
    return 1'b1;
  endfunction

  // Most accesses fall in the lowest and highest 16 words, so that reads often meet fresh writes
  // and the last row (511 or 255), which the transform's last butterfly reads, is used often.
  function automatic logic [ADDR_WIDTH-1:0] pick_address();
    case (random_range(9))
      7, 8: return ADDR_WIDTH'(DEPTH - 1 - random_range(15));
      9: return ADDR_WIDTH'(random_range(DEPTH - 1));
      default: return ADDR_WIDTH'(random_range(15));
    endcase
  endfunction

  // PORT REGISTERS AND REFERENCE
  // Read data is compared at the rise after the read's own edge, as the capture registers beside
  // the macros take it. Accesses in scan mode must not reach the array, so the reference ignores them.
  bit                  a_pending = 1'b0;
  bit                  b_pending = 1'b0;
  logic [31:0]         a_expected;
  logic [31:0]         b_expected;
  logic [ADDR_WIDTH-1:0] a_read_addr;
  logic [ADDR_WIDTH-1:0] b_read_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en <= 1'b0;
      a_we <= 1'b0;
      b_en <= 1'b0;
      a_pending = 1'b0;
      b_pending = 1'b0;
      burst_left = '{0, 0};
      gap_left = '{0, 0};
    end else begin
      logic next_a;
      logic next_b;
      logic next_we;
      logic [ADDR_WIDTH-1:0] next_a_addr;
      logic [ADDR_WIDTH-1:0] next_b_addr;

      // Read data
      if (a_pending) begin
        reads_checked[0]++;
        if (a_rdata !== a_expected)
          fail($sformatf("port A read of address %0d returned %h, expected %h", a_read_addr, a_rdata, a_expected));
      end
      if (b_pending) begin
        reads_checked[1]++;
        if (b_rdata !== b_expected)
          fail($sformatf("port B read of address %0d returned %h, expected %h", b_read_addr, b_rdata, b_expected));
      end
      a_pending = 1'b0;
      b_pending = 1'b0;

      // Accesses of the cycle that ends here
      if (scan_mode === 1'b0) begin
        if (a_en && !a_we) begin
          a_pending = 1'b1;
          a_expected = memory[a_addr];
          a_read_addr = a_addr;
        end
        if (PORT_B_USED && b_en) begin
          b_pending = 1'b1;
          b_expected = memory[b_addr];
          b_read_addr = b_addr;
        end
        if (a_en && a_we) begin
          memory[a_addr] = a_wdata;
          writes++;
        end
      end else if (a_en || b_en) begin
        scan_enable_cycles++;
      end

      // Next cycle
      next_a = next_enable(0);
      next_b = next_enable(1);
      next_we = random_range(1);
      next_a_addr = pick_address();
      next_b_addr = pick_address();

      // Shift loads the port registers with scan data, so enables and addresses are random bits.
      if (scan_mode === 1'b1 && scan_en === 1'b1) begin
        shift_cycles++;
        next_a = random_range(1);
        next_b = random_range(1);
        next_a_addr = ADDR_WIDTH'(random_next());
        next_b_addr = ADDR_WIDTH'(random_next());
      end

      if (idle) begin
        next_a = 1'b0;
        next_b = 1'b0;
        burst_left = '{0, 0};
        gap_left = '{0, 0};
      end

      // A port B read of the word that port A writes in the same cycle has no defined result in
      // the macro model, so it is moved to the neighbouring word.
      if (next_a && next_we && next_b && next_b_addr == next_a_addr)
        next_b_addr[0] = ~next_b_addr[0];

      a_en <= next_a;
      a_we <= next_we;
      a_addr <= next_a_addr;
      a_wdata <= random_next();
      b_en <= next_b;
      b_addr <= next_b_addr;
    end
  end

endmodule
