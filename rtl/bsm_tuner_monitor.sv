// Tuner clock monitor that holds the tuner domain while its clock is missing.
module bsm_tuner_monitor (
  // TUNER DOMAIN
  input  logic tuner_clk,
  input  logic tuner_rst_n,      // core reset released in the tuner domain
  input  logic word_active,

  // CORE DOMAIN
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fifo_empty,
  output logic hold,
  output logic acq_restart,
  output logic partial_word
);

  localparam logic [4:0] MISSING_CYCLES = 5'd16;

  // TOGGLE
  logic toggle;

  always_ff @(posedge tuner_clk or negedge tuner_rst_n) begin
    if (!tuner_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // CLOCK DETECTION
  logic toggle_core;
  logic toggle_last;
  logic toggle_seen;
  logic armed;
  logic [4:0] quiet_count;
  logic missing;

  bsm_sync2 u_sync_toggle (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (toggle),
    .q     (toggle_core)
  );

  // After core reset the toggle flop waits for two tuner edges of its own
  // release, up to 21 core cycles. The monitor counts only once it has seen
  // the first toggle, which avoids a false hold.
  assign toggle_seen = toggle_core ^ toggle_last;
  assign missing = armed && (quiet_count == MISSING_CYCLES);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
      armed <= 1'b0;
      quiet_count <= 5'd0;
    end else begin
      toggle_last <= toggle_core;
      if (toggle_seen) begin
        armed <= 1'b1;
      end
      if (toggle_seen) begin
        quiet_count <= 5'd0;
      end else if (quiet_count != MISSING_CYCLES) begin
        quiet_count <= quiet_count + 5'd1;
      end
    end
  end

  // WORD IN PROGRESS
  // The flag is static once the clock has stopped, and it is read only
  // after sixteen quiet cycles, long after the synchronizer has settled.
  logic word_active_core;

  bsm_sync2 u_sync_word_active (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (word_active),
    .q     (word_active_core)
  );

  // HOLD
  // The hold is raised as soon as the clock is found missing, so that a
  // clock that returns during a slow drain cannot finish the partial word
  // with new bits. Whole samples are still delivered, because the sample
  // FIFO core end drains before it clears. acq_restart waits for that drain.
  logic draining;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
      draining <= 1'b0;
      acq_restart <= 1'b0;
      partial_word <= 1'b0;
    end else begin
      partial_word <= 1'b0;
      acq_restart <= 1'b0;
      if (missing && !hold) begin
        hold <= 1'b1;
        draining <= 1'b1;
        partial_word <= word_active_core;
      end else if (toggle_seen) begin
        hold <= 1'b0;
      end
      if (draining && fifo_empty) begin
        draining <= 1'b0;
        acq_restart <= 1'b1;
      end
    end
  end

endmodule
