// Background-scan and digital-quality monitor, top level.
module bsm_top #(
  parameter int ACS_UNITS = 16
) (
  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // TUNER
  input  logic        tuner_clk,
  input  logic        tuner_rst_n,
  input  logic        tuner_i,
  input  logic        tuner_q,
  input  logic        tuner_sync,

  // HOST INPUT STREAM
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,

  // HOST OUTPUT STREAM
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,

  // BLEND
  input  logic        audio_clk,
  input  logic        audio_rst_n,
  output logic [15:0] blend_quality,
  output logic        blend_valid,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
