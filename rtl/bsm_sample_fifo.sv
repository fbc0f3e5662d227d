// Sample FIFO, 8 x 32, from the tuner domain into the core.
module bsm_sample_fifo (
  // TUNER END
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_en,
  input  logic [31:0] write_data,
  output logic        write_full,

  // CORE END
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_en,
  output logic        read_empty,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic [31:0] storage [8];
  logic [3:0]  write_gray;
  logic [2:0]  write_address;
  logic [3:0]  read_gray_tuner;
  logic [3:0]  read_gray;
  logic [2:0]  read_address;
  logic [3:0]  write_gray_core;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic logic [2:0] gray_to_address(input logic [3:0] gray);
    return 3'(gray_to_binary(gray));
  endfunction

  function automatic logic [3:0] gray_next(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray_to_binary(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // TUNER END
  bsm_sync2 #(.WIDTH(4)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_tuner)
  );

  assign write_address = gray_to_address(write_gray);
  assign write_full = (write_gray == {~read_gray_tuner[3:2], read_gray_tuner[1:0]});

  // The slot under the write pointer is rewritten at every edge and only the
  // pointer waits for write_en. A reset that races the edge can then delay
  // a sample but never publish a torn one.
  always_ff @(posedge write_clk) begin
    if (!write_full) begin
      storage[write_address] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= 4'd0;
    end else if (write_en && !write_full) begin
      write_gray <= gray_next(write_gray);
    end
  end

  // CORE END
  bsm_sync2 #(.WIDTH(4)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign read_address = gray_to_address(read_gray);
  assign read_empty = read_clear || (read_gray == write_gray_core);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else if (read_clear) begin
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_en && !read_empty;
      if (read_en && !read_empty) begin
        read_gray <= gray_next(read_gray);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_en && !read_empty) begin
      read_data <= storage[read_address];
    end
  end

  // A running reader must never see the write pointer jump, as it would if
  // the far end were cleared while this end is not being cleared.
  read_fill_bounded: assert property (@(posedge read_clk) disable iff (!read_rst_n || read_clear)
    4'(gray_to_binary(write_gray_core) - gray_to_binary(read_gray)) <= 4'd8);

endmodule
