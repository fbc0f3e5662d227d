// Blend FIFO, 8 x 16, from the core into the audio domain.
module bsm_blend_fifo (
  // CORE END
  input  logic        write_clk,
  input  logic        write_rst_n,      // pointer and holding register
  input  logic        core_rst_n,       // counters
  input  logic        write_open,
  input  logic        write_clear,
  input  logic        qual_post,
  input  logic [15:0] qual_word,
  output logic [15:0] overwrite_count,
  output logic [15:0] drop_count,

  // AUDIO END
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_stop,
  output logic        read_valid,
  output logic [15:0] read_data
);

  logic [15:0] storage [8];
  logic [15:0] hold_word;
  logic        hold_valid;
  logic [3:0]  write_gray;
  logic [2:0]  write_address;
  logic [3:0]  read_gray_core;
  logic        write_full;
  logic        publish;
  logic        post_taken;
  logic [3:0]  read_gray;
  logic [2:0]  read_address;
  logic [3:0]  write_gray_audio;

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

  // CORE END
  bsm_sync2 #(.WIDTH(4)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign write_address = gray_to_address(write_gray);
  assign write_full = (write_gray == {~read_gray_core[3:2], read_gray_core[1:0]});

  // Every post goes to the holding register first and is published from
  // there a cycle later. The slot under the write pointer follows the
  // holding register, so a core reset that races an edge cannot publish a
  // torn word.
  assign publish = write_open && hold_valid && !write_full;
  assign post_taken = qual_post && write_open;

  always_ff @(posedge write_clk) begin
    if (!write_full) begin
      storage[write_address] <= hold_word;
    end
  end

  always_ff @(posedge write_clk) begin
    if (post_taken) begin
      hold_word <= qual_word;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= 4'd0;
      hold_valid <= 1'b0;
    end else if (write_clear) begin
      write_gray <= 4'd0;
      hold_valid <= 1'b0;
    end else begin
      if (publish) begin
        write_gray <= gray_next(write_gray);
      end
      if (post_taken) begin
        hold_valid <= 1'b1;
      end else if (publish) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overwrite_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      if (post_taken && hold_valid && !publish) begin
        overwrite_count <= overwrite_count + 16'd1;
      end
      if (qual_post && !write_open) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // AUDIO END
  bsm_sync2 #(.WIDTH(4)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_audio)
  );

  assign read_address = gray_to_address(read_gray);
  assign read_valid = !read_stop && (read_gray != write_gray_audio);
  assign read_data = storage[read_address];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= 4'd0;
    end else if (read_valid) begin
      read_gray <= gray_next(read_gray);
    end
  end

  // A running reader must never see the write pointer jump, as it would if
  // the core end were cleared while the audio end is still reading.
  read_fill_bounded: assert property (@(posedge read_clk) disable iff (!read_rst_n || read_stop)
    4'(gray_to_binary(write_gray_audio) - gray_to_binary(read_gray)) <= 4'd8);

endmodule
