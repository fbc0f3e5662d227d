// Host input stream parser: register writes, read requests and sample injection.
module bsm_host_rx (
  input  logic        clk,
  input  logic        rst_n,

  // HOST INPUT STREAM
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,

  // REGISTER WRITES
  output logic        reg_wr_en,
  output logic [15:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  input  logic        source,          // CONTROL.source

  // READ REQUESTS
  output logic        read_request,
  output logic [15:0] read_addr,
  output logic [7:0]  read_length,
  input  logic        read_free,

  // INJECTION
  output logic        inject_valid,
  input  logic        inject_ready,
  output logic [31:0] inject_data,

  // COUNTER
  output logic [31:0] bad_packets
);

  localparam logic [3:0] TYPE_WRITE  = 4'd1;
  localparam logic [3:0] TYPE_READ   = 4'd2;
  localparam logic [3:0] TYPE_INJECT = 4'd3;

  typedef enum logic [2:0] {
    RESYNC,
    HEADER,
    WRITE,
    INJECT,
    DISCARD
  } parser_state_t;

  // INPUT BUFFER
  // host_in_ready is a register, so one more word can arrive in the cycle
  // after the parser stalls; the spare entry takes it.
  logic        head_valid;
  logic [31:0] head_data;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        take;
  logic        pop;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign take = host_in_valid & host_in_ready;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid | take;
      spare_valid_next = spare_valid & take;
    end else if (take) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      host_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      host_in_ready <= !(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (spare_valid)
        head_data <= spare_data;
      else
        head_data <= host_in_data;
    end else if (!head_valid) begin
      head_data <= host_in_data;
    end
    if (take)
      spare_data <= host_in_data;
  end

  // HEADER FIELDS
  logic [3:0]  header_type;
  logic [7:0]  header_length;
  logic [15:0] header_addr;
  logic        word_zero;
  logic        header_write;
  logic        header_read;
  logic        header_inject;
  logic        header_unknown;
  logic        length_zero;

  assign header_type = head_data[31:28];
  assign header_length = head_data[27:20];
  assign header_addr = head_data[15:0];
  assign word_zero = head_data == 32'd0;
  assign header_write = header_type == TYPE_WRITE;
  assign header_read = header_type == TYPE_READ;
  assign header_inject = header_type == TYPE_INJECT;
  assign header_unknown = !(header_write | header_read | header_inject);
  assign length_zero = header_length == 8'd0;

  // STALLS
  // A write waits for the last injected sample to be taken, because it may
  // change the source under it. The cycle after a read request is held too,
  // since read_free falls only then.
  parser_state_t state;
  logic          header_hold;
  logic          inject_free;

  assign header_hold = (header_write & inject_valid) | (header_read & !length_zero & (!read_free | read_request));
  assign inject_free = !inject_valid | inject_ready;

  always_comb begin
    case (state)
      HEADER:  pop = head_valid & (word_zero | !header_hold);
      INJECT:  pop = head_valid & (!source | inject_free);
      default: pop = head_valid;
    endcase
  end

  // PARSER STATE
  logic [7:0]  zero_count;
  logic [7:0]  remaining;
  logic [15:0] write_addr;
  logic        header_taken;
  logic        payload_taken;
  logic        last_payload;

  assign header_taken = (state == HEADER) & pop & !word_zero;
  assign payload_taken = pop & ((state == WRITE) | (state == INJECT) | (state == DISCARD));
  assign last_payload = remaining == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESYNC;
      zero_count <= 8'd0;
      remaining <= 8'd0;
      write_addr <= 16'd0;
    end else begin
      if ((state == RESYNC) & pop) begin
        if (!word_zero)
          zero_count <= 8'd0;
        else if (zero_count != 8'd255)
          zero_count <= zero_count + 8'd1;
        else
          state <= HEADER;
      end

      if (header_taken) begin
        remaining <= header_length;
        write_addr <= header_addr;
        if (!length_zero & header_write)
          state <= WRITE;
        else if (!length_zero & header_inject)
          state <= INJECT;
        else if (!length_zero & header_unknown)
          state <= DISCARD;
      end

      if (payload_taken) begin
        remaining <= remaining - 8'd1;
        write_addr <= write_addr + 16'd1;
        if (last_payload)
          state <= HEADER;
      end
    end
  end

  // REGISTER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_wr_en <= 1'b0;
    else
      reg_wr_en <= pop & (state == WRITE);
  end

  always_ff @(posedge clk) begin
    if (pop & (state == WRITE)) begin
      reg_wr_addr <= write_addr;
      reg_wr_data <= head_data;
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_addr <= 16'd0;
      read_length <= 8'd0;
    end else begin
      read_request <= header_taken & header_read & !length_zero;
      if (header_taken & header_read) begin
        read_addr <= header_addr;
        read_length <= header_length;
      end
    end
  end

  // INJECTION
  logic inject_load;

  assign inject_load = pop & (state == INJECT) & source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inject_valid <= 1'b0;
    else if (inject_load)
      inject_valid <= 1'b1;
    else if (inject_ready)
      inject_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (inject_load)
      inject_data <= head_data;
  end

  // UNKNOWN PACKETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bad_packets <= 32'd0;
    else if (header_taken & header_unknown & (bad_packets != 32'hffff_ffff))
      bad_packets <= bad_packets + 32'd1;
  end

endmodule
