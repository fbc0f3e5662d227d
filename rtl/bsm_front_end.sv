// Front end that picks tuner or injected samples for the mixer.
module bsm_front_end (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        source_host,     // 1: injected samples, 0: tuner
  input  logic        acq_restart,
  input  logic        twiddle_ready,
  input  logic        partial_word,

  // SAMPLE FIFO
  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,

  // INJECTION
  input  logic        inject_valid,
  output logic        inject_ready,
  input  logic [31:0] inject_data,

  // MIXER
  output logic        fe_valid,
  input  logic        fe_ready,
  output logic [31:0] fe_data,
  output logic        busy,            // a sample read or waiting for the mixer

  // COUNTERS
  output logic [31:0] accepted_count,
  output logic [15:0] partial_count,
  output logic [15:0] dropped_count,
  output logic [31:0] tuner_crc
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  // Reflected CRC-32, word bit 0 first, as a 32-bit parallel step.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 32; index++) begin
      if (value[0] ^ word[index]) begin
        value = (value >> 1) ^ CRC_POLYNOMIAL;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  logic running;
  logic tuner_take;
  logic read_take;
  logic read_drop;
  logic take_landing;
  logic drop_landing;
  logic inject_take;
  logic output_free;
  logic output_valid;
  logic held_host;
  logic held_stale;
  logic handshake;

  // READ DECISION
  // A tuner read is routed when it is issued, and it is issued only while
  // the output register is empty, so the sample always has a place to land.
  assign tuner_take = !source_host && twiddle_ready;
  assign output_free = !output_valid || fe_ready;
  assign fifo_read = running && !fifo_empty && !fifo_valid && (!tuner_take || !output_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_take <= 1'b0;
      read_drop <= 1'b0;
    end else begin
      running <= 1'b1;
      read_take <= fifo_read && tuner_take;
      read_drop <= fifo_read && !source_host && !twiddle_ready;
    end
  end

  assign take_landing = fifo_valid && read_take;
  assign drop_landing = fifo_valid && read_drop;

  // INJECTION
  // Injected samples wait while the twiddle table fills, since the host
  // stream is flow controlled. With the tuner selected they are taken and
  // discarded. Injection also pauses in the cycle a FIFO read lands, so that
  // the output register is never loaded twice.
  assign inject_ready = running && !fifo_valid && (!source_host || (twiddle_ready && output_free));
  assign inject_take = inject_valid && inject_ready && source_host;

  // OUTPUT REGISTER
  // A sample still waiting when acquisition restarts, or when its source has
  // just been deselected, belongs to the old acquisition. It is never offered
  // to the mixer, which would take it as the first sample of the new one.
  assign held_stale = output_valid && ((held_host != source_host) || acq_restart);
  assign fe_valid = output_valid && !held_stale;
  assign handshake = fe_valid && fe_ready;
  assign busy = output_valid || fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      held_host <= 1'b0;
    end else if (take_landing || inject_take) begin
      output_valid <= 1'b1;
      held_host <= inject_take;
    end else if (handshake || held_stale) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_landing) begin
      fe_data <= fifo_data;
    end else if (inject_take) begin
      fe_data <= inject_data;
    end
  end

  // COUNTERS
  // Count events are registered first, which keeps the transfer logic out
  // of the incrementers. A tuner sample counts as accepted when the mixer
  // takes it, and as dropped when it lands during initialization or is left
  // behind by a source change.
  logic        accept_event;
  logic [31:0] accept_word;
  logic        drop_event;
  logic        partial_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_event <= 1'b0;
      drop_event <= 1'b0;
      partial_event <= 1'b0;
    end else begin
      accept_event <= handshake && !held_host;
      drop_event <= drop_landing || (held_stale && !held_host);
      partial_event <= partial_word;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      accept_word <= fe_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= 32'd0;
      partial_count <= 16'd0;
      dropped_count <= 16'd0;
      tuner_crc <= 32'hFFFF_FFFF;
    end else begin
      if (accept_event) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (partial_event) begin
        partial_count <= partial_count + 16'd1;
      end
      if (drop_event) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (accept_event) begin
        tuner_crc <= crc_step(tuner_crc, accept_word);
      end
    end
  end

endmodule
