// Radix-2 decimation-in-frequency transform of 2,048 points with its in-place store and twiddle table.
module bsm_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        acq_restart,

  // RING
  output logic        fft_ready,
  input  logic        fft_start,
  output logic        ring_rd_en,
  output logic [9:0]  ring_rd_offset,
  input  logic [31:0] ring_rd_low,
  input  logic [31:0] ring_rd_high,

  // MIXER
  output logic        fft_started,
  input  logic        twiddle_ready,
  input  logic        twiddle_fill_en,
  input  logic [7:0]  twiddle_fill_addr,
  input  logic [31:0] twiddle_fill_data,

  // TRACKER
  output logic        fft_done,
  input  logic        bin_rd_en,
  input  logic [10:0] bin_rd_index,
  output logic        bin_rd_valid,
  output logic [31:0] bin_rd_data,
  input  logic        post_done
);

  localparam logic [3:0] LAST_STAGE = 4'd10;
  localparam logic [9:0] DRAIN_LAST = 10'd8; // nine cycles from the last issue to fft_done
  localparam int         DEPTH = 8;          // issue to write request

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_POST
  } state_t;

  // CONTROL
  state_t     state;
  logic       issuing;
  logic [3:0] stage;
  logic [9:0] index;

  assign fft_ready = (state == STATE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      issuing <= 1'b0;
      stage <= '0;
      index <= '0;
      fft_started <= 1'b0;
      fft_done <= 1'b0;
    end else if (acq_restart) begin
      state <= STATE_IDLE;
      issuing <= 1'b0;
      fft_started <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      fft_started <= 1'b0;
      fft_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (fft_start) begin
            state <= STATE_RUN;
            issuing <= 1'b1;
            stage <= '0;
            index <= '0;
            fft_started <= 1'b1;
          end
        end
        STATE_RUN: begin
          // Stages follow back to back. The index then counts the drain of the last stage.
          index <= index + 10'd1;
          if (issuing) begin
            if (index == 10'h3FF) begin
              stage <= stage + 4'd1;
              issuing <= (stage != LAST_STAGE);
            end
          end else begin
            if (index == DRAIN_LAST) begin
              state <= STATE_POST;
              fft_done <= 1'b1;
            end
          end
        end
        default: begin
          if (post_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // CLOCK GATES
  // The datapath clock runs from the first issue until the last butterfly
  // leaves the pipeline, and during the table fill. The port A side runs for
  // the butterfly writes and for the readout with its reads in flight.
  logic [DEPTH:1] pipe_valid;
  logic [3:1]     bin_pending;
  logic           datapath_active;
  logic           store_port_active;
  logic           datapath_clk;
  logic           store_port_clk;

  assign datapath_active = issuing | (|pipe_valid) | ~twiddle_ready;
  assign store_port_active = pipe_valid[DEPTH] | (state == STATE_POST) | (|bin_pending);

  bsm_clock_gate u_clock_gate_datapath (
    .clk         (clk),
    .enable      (datapath_active),
    .test_enable (scan_mode),
    .gated_clk   (datapath_clk)
  );

  bsm_clock_gate u_clock_gate_store_port (
    .clk         (clk),
    .enable      (store_port_active),
    .test_enable (scan_mode),
    .gated_clk   (store_port_clk)
  );

  // ISSUE
  logic [10:0] issue_low;
  logic [10:0] issue_high;
  logic [1:0]  issue_bank_low;
  logic [1:0]  issue_bank_high;
  logic        issue_store;
  logic [9:0]  exponent;
  logic [9:0]  exponent_less_one;
  logic [1:0]  region;
  logic        twiddle_read;
  logic [7:0]  twiddle_address;
  logic [1:0]  twiddle_mode;

  assign issue_low = low_address(stage, index);
  assign issue_high = issue_low | butterfly_bit(stage);
  assign issue_bank_low = store_bank(issue_low);
  assign issue_bank_high = store_bank(issue_high);
  assign issue_store = issuing & (stage != 4'd0);

  assign ring_rd_en = issuing & (stage == 4'd0);
  assign ring_rd_offset = index;

  // Exponents 1 to 256 read the table directly. The other three eighths of the half
  // circle swap cosine and sine or negate the cosine; 0 and 512 need no product.
  assign exponent = index << stage;
  assign exponent_less_one = exponent - 10'd1;
  assign region = exponent_less_one[9:8];
  assign twiddle_address = region[0] ? ~exponent[7:0] : exponent_less_one[7:0];
  assign twiddle_read = issuing & (exponent[8:0] != 9'd0);
  assign twiddle_mode = (exponent == 10'd0) ? 2'd1 : (exponent == 10'd512) ? 2'd2 : 2'd0;

  // PIPELINE TAGS
  logic [3:0]     pipe_stage [1:DEPTH];
  logic [9:0]     pipe_index [1:DEPTH];
  logic [1:0]     pipe_bank_low [1:3];
  logic [1:0]     pipe_bank_high [1:3];
  logic [1:0]     pipe_mode [1:3];
  logic [1:0]     pipe_region [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], issuing};
    end
  end

  always_ff @(posedge datapath_clk) begin
    pipe_stage[1] <= stage;
    pipe_index[1] <= index;
    for (int step = 2; step <= DEPTH; step++) begin
      pipe_stage[step] <= pipe_stage[step-1];
      pipe_index[step] <= pipe_index[step-1];
    end
    pipe_bank_low[1] <= issue_bank_low;
    pipe_bank_high[1] <= issue_bank_high;
    pipe_mode[1] <= twiddle_mode;
    pipe_region[1] <= region;
    for (int step = 2; step <= 3; step++) begin
      pipe_bank_low[step] <= pipe_bank_low[step-1];
      pipe_bank_high[step] <= pipe_bank_high[step-1];
      pipe_mode[step] <= pipe_mode[step-1];
      pipe_region[step] <= pipe_region[step-1];
    end
  end

  // STORE READ REQUESTS
  logic [3:0]  read_en;
  logic [8:0]  read_addr [4];
  logic [3:0]  read_en_delay;
  logic [31:0] read_rdata [4];
  logic [31:0] read_capture [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= '0;
      read_en_delay <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_en[bank] <= issue_store & (issue_bank_low == 2'(bank) | issue_bank_high == 2'(bank));
      end
      read_en_delay <= read_en;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_addr[bank] <= (issue_bank_low == 2'(bank)) ? issue_low[10:2] : issue_high[10:2];
      if (read_en_delay[bank]) begin
        read_capture[bank] <= read_rdata[bank];
      end
    end
  end

  // TWIDDLE TABLE PORT
  // The mixer fills the table until twiddle_ready rises, and the transform reads it afterwards.
  logic        twiddle_en;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wdata;
  logic [31:0] twiddle_rdata;
  logic        twiddle_read_delay;
  logic [31:0] twiddle_capture;
  logic [31:0] unused_twiddle_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_en <= 1'b0;
      twiddle_we <= 1'b0;
      twiddle_read_delay <= 1'b0;
    end else begin
      twiddle_en <= twiddle_ready ? twiddle_read : twiddle_fill_en;
      twiddle_we <= ~twiddle_ready;
      twiddle_read_delay <= twiddle_en & ~twiddle_we;
    end
  end

  always_ff @(posedge datapath_clk) begin
    twiddle_addr <= twiddle_ready ? twiddle_address : twiddle_fill_addr;
    if (!twiddle_ready) begin
      twiddle_wdata <= twiddle_fill_data;
    end
    if (twiddle_read_delay) begin
      twiddle_capture <= twiddle_rdata;
    end
  end

  bsm_sram_256x32 #(.PORT_B_USED(1'b0)) u_twiddle_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (twiddle_en),
    .a_we      (twiddle_we),
    .a_addr    (twiddle_addr),
    .a_wdata   (twiddle_wdata),
    .a_rdata   (twiddle_rdata),
    .b_en      (1'b0),
    .b_addr    (8'd0),
    .b_rdata   (unused_twiddle_rdata)
  );

  // OPERANDS
  logic [31:0] operand_low;
  logic [31:0] operand_high;
  logic [15:0] coef_cos;
  logic [15:0] coef_sin;
  logic [1:0]  coef_mode;
  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [15:0] picked_cos;
  logic        swap;
  logic        negate;

  assign table_cos = twiddle_capture[31:16];
  assign table_sin = twiddle_capture[15:0];
  assign swap = pipe_region[3][1] ^ pipe_region[3][0];
  assign negate = pipe_region[3][1];
  assign picked_cos = swap ? table_sin : table_cos;

  always_ff @(posedge datapath_clk) begin
    if (pipe_stage[3] == 4'd0) begin
      operand_low <= ring_rd_low;
      operand_high <= ring_rd_high;
    end else begin
      operand_low <= read_capture[pipe_bank_low[3]];
      operand_high <= read_capture[pipe_bank_high[3]];
    end
    coef_cos <= negate ? -picked_cos : picked_cos;
    coef_sin <= swap ? table_cos : table_sin;
    coef_mode <= pipe_mode[3];
  end

  // BUTTERFLY
  logic [31:0] result_top;
  logic [31:0] result_bottom;

  bsm_fft_butterfly u_butterfly (
    .clk           (datapath_clk),
    .operand_low   (operand_low),
    .operand_high  (operand_high),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .mode          (coef_mode),
    .result_top    (result_top),
    .result_bottom (result_bottom)
  );

  // WRITE ADDRESSES
  // Computed one cycle ahead so that the port A request only compares banks.
  logic [10:2] write_low;
  logic [10:2] write_high;
  logic [1:0]  write_bank_low;
  logic [1:0]  write_bank_high;
  logic [10:0] next_write_low;
  logic [10:0] next_write_high;

  assign next_write_low = low_address(pipe_stage[DEPTH-1], pipe_index[DEPTH-1]);
  assign next_write_high = next_write_low | butterfly_bit(pipe_stage[DEPTH-1]);

  always_ff @(posedge datapath_clk) begin
    write_low <= next_write_low[10:2];
    write_high <= next_write_high[10:2];
    write_bank_low <= store_bank(next_write_low);
    write_bank_high <= store_bank(next_write_high);
  end

  // BIN READ REQUESTS
  logic        bin_request;
  logic [10:0] bin_address;
  logic [1:0]  bin_bank;
  logic [1:0]  bin_pending_bank [1:3];

  assign bin_request = bin_rd_en & (state == STATE_POST);
  assign bin_address = bit_reverse(bin_rd_index);
  assign bin_bank = store_bank(bin_address);

  // STORE PORT A
  // Butterfly writes and bin reads never meet, because bin reads are taken only
  // between fft_done and post_done.
  logic [3:0]  write_en;
  logic [3:0]  write_we;
  logic [8:0]  write_addr [4];
  logic [31:0] write_wdata [4];
  logic [31:0] write_rdata [4];
  logic [3:0]  bin_read_delay;
  logic [31:0] bin_capture [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
      write_we <= '0;
      bin_read_delay <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (pipe_valid[DEPTH] && (write_bank_low == 2'(bank) || write_bank_high == 2'(bank))) begin
          write_en[bank] <= 1'b1;
          write_we[bank] <= 1'b1;
        end else begin
          write_en[bank] <= bin_request & (bin_bank == 2'(bank));
          write_we[bank] <= 1'b0;
        end
      end
      bin_read_delay <= write_en & ~write_we;
    end
  end

  always_ff @(posedge store_port_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (pipe_valid[DEPTH] && write_bank_low == 2'(bank)) begin
        write_addr[bank] <= write_low;
        write_wdata[bank] <= result_top;
      end else if (pipe_valid[DEPTH] && write_bank_high == 2'(bank)) begin
        write_addr[bank] <= write_high;
        write_wdata[bank] <= result_bottom;
      end else begin
        write_addr[bank] <= bin_address[10:2];
      end
      if (bin_read_delay[bank]) begin
        bin_capture[bank] <= write_rdata[bank];
      end
    end
  end

  // STORE BANKS
  bsm_sram_512x32 u_store_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (write_en[0]),
    .a_we      (write_we[0]),
    .a_addr    (write_addr[0]),
    .a_wdata   (write_wdata[0]),
    .a_rdata   (write_rdata[0]),
    .b_en      (read_en[0]),
    .b_addr    (read_addr[0]),
    .b_rdata   (read_rdata[0])
  );

  bsm_sram_512x32 u_store_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (write_en[1]),
    .a_we      (write_we[1]),
    .a_addr    (write_addr[1]),
    .a_wdata   (write_wdata[1]),
    .a_rdata   (write_rdata[1]),
    .b_en      (read_en[1]),
    .b_addr    (read_addr[1]),
    .b_rdata   (read_rdata[1])
  );

  bsm_sram_512x32 u_store_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (write_en[2]),
    .a_we      (write_we[2]),
    .a_addr    (write_addr[2]),
    .a_wdata   (write_wdata[2]),
    .a_rdata   (write_rdata[2]),
    .b_en      (read_en[2]),
    .b_addr    (read_addr[2]),
    .b_rdata   (read_rdata[2])
  );

  bsm_sram_512x32 u_store_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (write_en[3]),
    .a_we      (write_we[3]),
    .a_addr    (write_addr[3]),
    .a_wdata   (write_wdata[3]),
    .a_rdata   (write_rdata[3]),
    .b_en      (read_en[3]),
    .b_addr    (read_addr[3]),
    .b_rdata   (read_rdata[3])
  );

  // BIN READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_pending <= '0;
      bin_rd_valid <= 1'b0;
    end else if (acq_restart) begin
      bin_pending <= '0;
      bin_rd_valid <= 1'b0;
    end else begin
      bin_pending <= {bin_pending[2:1], bin_request};
      bin_rd_valid <= bin_pending[3];
    end
  end

  always_ff @(posedge store_port_clk) begin
    bin_pending_bank[1] <= bin_bank;
    bin_pending_bank[2] <= bin_pending_bank[1];
    bin_pending_bank[3] <= bin_pending_bank[2];
    if (bin_pending[3]) begin
      bin_rd_data <= bin_capture[bin_pending_bank[3]];
    end
  end

  // ADDRESS FUNCTIONS
  // Butterfly `position` of `step` pairs two addresses that differ in bit 10 - step.
  function automatic logic [10:0] low_address(input logic [3:0] step, input logic [9:0] position);
    logic [9:0] below;
    below = 10'h3FF >> step;
    return {position & ~below, 1'b0} | {1'b0, position & below};
  endfunction

  function automatic logic [10:0] butterfly_bit(input logic [3:0] step);
    return 11'h400 >> step;
  endfunction

  // Bank is {parity of the address, address bit 0}. Bit 1 follows from the others.
  function automatic logic [1:0] store_bank(input logic [10:0] address);
    return {^address, address[0]};
  endfunction

  function automatic logic [10:0] bit_reverse(input logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      bit_reverse[bit_index] = value[10 - bit_index];
    end
  endfunction

endmodule
