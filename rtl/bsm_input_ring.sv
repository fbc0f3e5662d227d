// Input ring of 2,048 mixed samples in four banks, window tracking and the transform's first-stage reads.
module bsm_input_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        acq_restart,

  // MIXER
  input  logic        mix_valid,
  input  logic [31:0] mix_data,
  input  logic        mix_last,

  // TRANSFORM
  input  logic        fft_ready,
  output logic        fft_start,
  input  logic        ring_rd_en,
  input  logic [9:0]  ring_rd_offset,
  output logic [31:0] ring_rd_low,
  output logic [31:0] ring_rd_high
);

  // SAMPLE HOLDING REGISTER
  logic        hold_valid;
  logic        hold_last;
  logic [10:0] hold_position;
  logic [31:0] hold_data;
  logic [10:0] write_position;           // ring position of the next sample
  logic        hold_write;

  // WINDOW
  logic        window_pending;
  logic [10:0] window_first;             // ring position of window sample 0

  // READ REQUEST
  logic [10:0] read_position;
  logic        read_odd;

  // BANK PORTS
  logic [3:0]  bank_en;
  logic [3:0]  bank_we;
  logic [8:0]  bank_addr [4];
  logic [31:0] write_data;
  logic [31:0] bank_rdata [4];
  logic [31:0] bank_capture [4];
  logic [31:0] unused_rdata [4];
  logic [3:0]  read_en_delay;
  logic [2:0]  read_swap;                // window sample j sits in banks 2 and 3
  logic [2:0]  read_parity;

  // READ ADDRESS
  assign read_position = window_first + {1'b0, ring_rd_offset};
  assign read_odd = read_position[0];

  // A waiting sample is written whenever the transform leaves its bank pair alone this cycle.
  assign hold_write = hold_valid & ~(ring_rd_en & (read_odd == hold_position[0]));

  // SAMPLE HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
      hold_position <= '0;
      write_position <= '0;
    end else if (mix_valid) begin
      hold_valid <= 1'b1;
      hold_last <= mix_last;
      hold_position <= write_position;
      write_position <= write_position + 11'd1;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mix_valid) begin
      hold_data <= mix_data;
    end
  end

  // WINDOW START
  assign fft_start = window_pending & fft_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_first <= '0;
    end else if (acq_restart) begin
      window_pending <= 1'b0;
    end else if (hold_write & hold_last) begin
      window_pending <= 1'b1;
      window_first <= hold_position + 11'd1;
    end else if (fft_start) begin
      window_pending <= 1'b0;
    end
  end

  // A window that still waits for the store loses sample 0 to the next write.
  window_intact: assert property (@(posedge clk) disable iff (!rst_n) !(window_pending === 1'b1 && hold_write === 1'b1));

  // BANK REQUESTS
  // Bank number is {position[10], position[0]}, so samples j and j + 1024 share an
  // in-bank address and sit in the two banks of one pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (ring_rd_en && read_odd == bank[0]) begin
          bank_en[bank] <= 1'b1;
          bank_we[bank] <= 1'b0;
        end else if (hold_write && hold_position[0] == bank[0] && hold_position[10] == bank[1]) begin
          bank_en[bank] <= 1'b1;
          bank_we[bank] <= 1'b1;
        end else begin
          bank_en[bank] <= 1'b0;
          bank_we[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (ring_rd_en && read_odd == bank[0]) begin
        bank_addr[bank] <= read_position[9:1];
      end else begin
        bank_addr[bank] <= hold_position[9:1];
      end
    end
    if (hold_write) begin
      write_data <= hold_data;
    end
  end

  // RING BANKS
  bsm_sram_512x32 #(.PORT_B_USED(1'b0)) u_ring_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (bank_en[0]),
    .a_we      (bank_we[0]),
    .a_addr    (bank_addr[0]),
    .a_wdata   (write_data),
    .a_rdata   (bank_rdata[0]),
    .b_en      (1'b0),
    .b_addr    (9'd0),
    .b_rdata   (unused_rdata[0])
  );

  bsm_sram_512x32 #(.PORT_B_USED(1'b0)) u_ring_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (bank_en[1]),
    .a_we      (bank_we[1]),
    .a_addr    (bank_addr[1]),
    .a_wdata   (write_data),
    .a_rdata   (bank_rdata[1]),
    .b_en      (1'b0),
    .b_addr    (9'd0),
    .b_rdata   (unused_rdata[1])
  );

  bsm_sram_512x32 #(.PORT_B_USED(1'b0)) u_ring_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (bank_en[2]),
    .a_we      (bank_we[2]),
    .a_addr    (bank_addr[2]),
    .a_wdata   (write_data),
    .a_rdata   (bank_rdata[2]),
    .b_en      (1'b0),
    .b_addr    (9'd0),
    .b_rdata   (unused_rdata[2])
  );

  bsm_sram_512x32 #(.PORT_B_USED(1'b0)) u_ring_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .a_en      (bank_en[3]),
    .a_we      (bank_we[3]),
    .a_addr    (bank_addr[3]),
    .a_wdata   (write_data),
    .a_rdata   (bank_rdata[3]),
    .b_en      (1'b0),
    .b_addr    (9'd0),
    .b_rdata   (unused_rdata[3])
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_delay <= '0;
      read_swap <= '0;
      read_parity <= '0;
    end else begin
      read_en_delay <= bank_en & ~bank_we;
      read_swap <= {read_swap[1:0], read_position[10]};
      read_parity <= {read_parity[1:0], read_odd};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_en_delay[bank]) begin
        bank_capture[bank] <= bank_rdata[bank];
      end
    end
  end

  // OPERANDS
  always_comb begin
    case ({read_swap[2], read_parity[2]})
      2'b00: begin
        ring_rd_low = bank_capture[0];
        ring_rd_high = bank_capture[2];
      end
      2'b01: begin
        ring_rd_low = bank_capture[1];
        ring_rd_high = bank_capture[3];
      end
      2'b10: begin
        ring_rd_low = bank_capture[2];
        ring_rd_high = bank_capture[0];
      end
      default: begin
        ring_rd_low = bank_capture[3];
        ring_rd_high = bank_capture[1];
      end
    endcase
  end

endmodule
