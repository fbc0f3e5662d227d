// A parent that joins every port of the block straight to its own.
module bsm_parent (
    input core_clk,
    input core_rst_n,
    input tuner_clk,
    input tuner_rst_n,
    input tuner_i,
    input tuner_q,
    input tuner_sync,
    input [31:0] host_in_data,
    input host_in_valid,
    output host_in_ready,
    output [31:0] host_out_data,
    output host_out_valid,
    input host_out_ready,
    input audio_clk,
    input audio_rst_n,
    output [15:0] blend_quality,
    output blend_valid,
    input scan_clk,
    input scan_mode,
    input scan_en,
    input [15:0] scan_in,
    output [15:0] scan_out
);

    bsm_top u_bsm (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .tuner_clk(tuner_clk),
        .tuner_rst_n(tuner_rst_n),
        .tuner_i(tuner_i),
        .tuner_q(tuner_q),
        .tuner_sync(tuner_sync),
        .host_in_data(host_in_data),
        .host_in_valid(host_in_valid),
        .host_in_ready(host_in_ready),
        .host_out_data(host_out_data),
        .host_out_valid(host_out_valid),
        .host_out_ready(host_out_ready),
        .audio_clk(audio_clk),
        .audio_rst_n(audio_rst_n),
        .blend_quality(blend_quality),
        .blend_valid(blend_valid),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
