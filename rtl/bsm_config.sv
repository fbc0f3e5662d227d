// Host register file, readback and acquisition restart.
module bsm_config #(
  // The high threshold resets above every 8-bit Cd/No code, so that the
  // blend flag stays low until the host writes THRESHOLDS.
  parameter logic [31:0] THRESHOLDS_RESET = 32'h0100_0000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // REGISTER ACCESS
  input  logic        reg_wr_en,
  input  logic [15:0] reg_wr_addr,
  input  logic [31:0] reg_wr_data,
  input  logic [15:0] reg_rd_addr,
  output logic [31:0] reg_rd_data,
  input  logic        read_request,    // READ taken from the input stream
  input  logic        read_start,      // its READ_DATA packet starts

  // STATUS
  input  logic        twiddle_ready,
  input  logic        tuner_clock,
  input  logic        locked,
  input  logic        block_sync,
  input  logic        audio_ready,

  // COUNTERS
  input  logic [31:0] samples_accepted,
  input  logic [31:0] partial_words,
  input  logic [31:0] samples_dropped,
  input  logic [31:0] sample_crc,
  input  logic [31:0] blend_overwrites,
  input  logic [31:0] blend_dropped,
  input  logic [31:0] results_dropped,
  input  logic [31:0] bad_packets,

  // ACQUISITION
  input  logic        tuner_restart,   // hold asserted after a tuner clock stop
  output logic        acq_restart,

  // CONTROLS
  output logic        source,
  output logic        report_enable,
  output logic        event_enable,
  output logic [31:0] nco_offset,
  output logic [15:0] threshold_high,
  output logic [15:0] threshold_low,
  output logic        force_enable,
  output logic        force_value,
  output logic        force_post
);

  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_STATUS           = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL          = 16'h0002;
  localparam logic [15:0] ADDR_NCO_OFFSET       = 16'h0003;
  localparam logic [15:0] ADDR_THRESHOLDS       = 16'h0004;
  localparam logic [15:0] ADDR_BLEND_FORCE      = 16'h0005;
  localparam logic [15:0] ADDR_SAMPLES_ACCEPTED = 16'h0010;
  localparam logic [15:0] ADDR_PARTIAL_WORDS    = 16'h0011;
  localparam logic [15:0] ADDR_SAMPLES_DROPPED  = 16'h0012;
  localparam logic [15:0] ADDR_SAMPLE_CRC       = 16'h0013;
  localparam logic [15:0] ADDR_BLEND_OVERWRITES = 16'h0014;
  localparam logic [15:0] ADDR_BLEND_DROPPED    = 16'h0015;
  localparam logic [15:0] ADDR_RESULTS_DROPPED  = 16'h0016;
  localparam logic [15:0] ADDR_BAD_PACKETS      = 16'h0017;

  localparam logic [23:0] ID_PREFIX = 24'h4253_4d;
  localparam logic [7:0]  REVISION  = 8'h01;

  // CLOCK GATE
  // The writable registers and the read images run only in write and read
  // cycles. The readback register follows the live counters in every cycle.
  // The gate is also open during reset, because a simulator that starts with
  // the reset already low sees no reset edge and loads the reset values only
  // on a clock edge.
  logic register_clk;

  bsm_clock_gate u_clock_gate_registers (
    .clk         (clk),
    .enable      (reg_wr_en | read_request | read_start | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (register_clk)
  );

  // WRITES
  logic write_control;
  logic write_nco_offset;
  logic write_thresholds;
  logic write_blend_force;
  logic source_change;

  assign write_control = reg_wr_en & (reg_wr_addr == ADDR_CONTROL);
  assign write_nco_offset = reg_wr_en & (reg_wr_addr == ADDR_NCO_OFFSET);
  assign write_thresholds = reg_wr_en & (reg_wr_addr == ADDR_THRESHOLDS);
  assign write_blend_force = reg_wr_en & (reg_wr_addr == ADDR_BLEND_FORCE);
  assign source_change = reg_wr_data[0] != source;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= 1'b0;
      report_enable <= 1'b1;
      event_enable <= 1'b1;
      nco_offset <= 32'd0;
      threshold_high <= THRESHOLDS_RESET[31:16];
      threshold_low <= THRESHOLDS_RESET[15:0];
      force_enable <= 1'b0;
      force_value <= 1'b0;
    end else begin
      if (write_control) begin
        source <= reg_wr_data[0];
        report_enable <= reg_wr_data[1];
        event_enable <= reg_wr_data[2];
      end
      if (write_nco_offset)
        nco_offset <= reg_wr_data;
      if (write_thresholds) begin
        threshold_high <= reg_wr_data[31:16];
        threshold_low <= reg_wr_data[15:0];
      end
      if (write_blend_force) begin
        force_enable <= reg_wr_data[0];
        force_value <= reg_wr_data[1];
      end
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_restart <= 1'b0;
      force_post <= 1'b0;
    end else begin
      acq_restart <= (write_control & (source_change | reg_wr_data[8])) | tuner_restart;
      force_post <= write_blend_force & reg_wr_data[0];
    end
  end

  // READ IMAGES
  // A READ returns the writable registers and BAD_PACKETS as they stood at
  // its place in the input stream, although later packets go on while it
  // waits for the output. The image is taken with the request and moves to
  // the active copy when the packet starts, because the next READ can be
  // taken while this one is still being sent.
  localparam int IMAGE_BITS = 101;

  logic [IMAGE_BITS-1:0] live_image;
  logic [IMAGE_BITS-1:0] taken_image;
  logic [IMAGE_BITS-1:0] active_image;
  logic [2:0]            image_control;
  logic [31:0]           image_nco_offset;
  logic [31:0]           image_thresholds;
  logic [1:0]            image_blend_force;
  logic [31:0]           image_bad_packets;

  assign live_image = {event_enable, report_enable, source, nco_offset, threshold_high, threshold_low, force_value, force_enable, bad_packets};

  always_ff @(posedge register_clk) begin
    if (read_request)
      taken_image <= live_image;
    if (read_start)
      active_image <= taken_image;
  end

  assign image_control = active_image[100:98];
  assign image_nco_offset = active_image[97:66];
  assign image_thresholds = active_image[65:34];
  assign image_blend_force = active_image[33:32];
  assign image_bad_packets = active_image[31:0];

  // METAL-PROGRAMMABLE CONSTANTS
  // The revision and the reserved STATUS bits come from tie cells of their own, so that a change in
  // the metal layers alone can give a bit another value or another source.
  logic [7:0] revision;
  logic [2:0] status_reserved;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    bsm_tie_constant #(.VALUE(REVISION[index])) u_tie (.value(revision[index]));
  end

  for (genvar index = 0; index < 3; index++) begin : g_status_reserved
    bsm_tie_constant #(.VALUE(1'b0)) u_tie (.value(status_reserved[index]));
  end

  // READBACK
  logic [31:0] status_word;

  assign status_word = {24'd0, status_reserved, audio_ready, block_sync, locked, tuner_clock, twiddle_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rd_data <= 32'd0;
    end else begin
      case (reg_rd_addr)
        ADDR_ID:               reg_rd_data <= {ID_PREFIX, revision};
        ADDR_STATUS:           reg_rd_data <= status_word;
        ADDR_CONTROL:          reg_rd_data <= {29'd0, image_control};
        ADDR_NCO_OFFSET:       reg_rd_data <= image_nco_offset;
        ADDR_THRESHOLDS:       reg_rd_data <= image_thresholds;
        ADDR_BLEND_FORCE:      reg_rd_data <= {30'd0, image_blend_force};
        ADDR_SAMPLES_ACCEPTED: reg_rd_data <= samples_accepted;
        ADDR_PARTIAL_WORDS:    reg_rd_data <= partial_words;
        ADDR_SAMPLES_DROPPED:  reg_rd_data <= samples_dropped;
        ADDR_SAMPLE_CRC:       reg_rd_data <= sample_crc;
        ADDR_BLEND_OVERWRITES: reg_rd_data <= blend_overwrites;
        ADDR_BLEND_DROPPED:    reg_rd_data <= blend_dropped;
        ADDR_RESULTS_DROPPED:  reg_rd_data <= results_dropped;
        ADDR_BAD_PACKETS:      reg_rd_data <= image_bad_packets;
        default:               reg_rd_data <= 32'd0;
      endcase
    end
  end

endmodule
