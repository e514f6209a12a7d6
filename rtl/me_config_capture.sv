// Engine side of the crossings: frame start, configuration capture and frame done.

module me_config_capture (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [7:0]   cfg_lambda_in,
  input  logic [15:0]  cfg_margin_in,
  input  logic [55:0]  cfg_dist_in,
  input  logic [511:0] cfg_table_in,
  input  logic         start_toggle,
  input  logic         apb_reset_level,
  input  logic         core_reset_ack,
  input  logic         scan_en,
  output logic [7:0]   lambda,
  output logic [15:0]  margin,
  output logic [55:0]  distance,
  output logic [511:0] cost_table,
  output logic         frame_start,
  input  logic         frame_done,
  input  logic         engine_busy,
  output logic         done_toggle,
  output logic         core_busy,
  output logic         core_reset_level,
  output logic         apb_reset_ack
);

  // CROSSINGS IN
  logic apb_reset_seen;
  logic ack_seen;
  logic start_pulse;
  logic start_mask;

  me_sync_level u_sync_apb_reset (
    .clk      (core_clk),
    .async_in (apb_reset_level),
    .sync_out (apb_reset_seen)
  );

  me_sync_level u_sync_reset_ack (
    .clk      (core_clk),
    .async_in (core_reset_ack),
    .sync_out (ack_seen)
  );

  me_sync_toggle u_sync_start (
    .clk       (core_clk),
    .reset     (core_reset),
    .toggle_in (start_toggle),
    .mask      (start_mask),
    .pulse     (start_pulse)
  );

  // RESET MASKS
  logic [1:0] own_count;
  logic [1:0] peer_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      own_count <= 2'd3;
    end else if (own_count != 2'd0) begin
      own_count <= own_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      peer_count <= 2'd0;
    end else if (apb_reset_seen) begin
      peer_count <= 2'd3;
    end else if (peer_count != 2'd0) begin
      peer_count <= peer_count - 2'd1;
    end
  end

  assign start_mask = apb_reset_seen | (peer_count != 2'd0) | (own_count != 2'd0);

  // RESET HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_reset_level <= 1'b1;
    end else if (own_count == 2'd0 && ack_seen) begin
      core_reset_level <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      apb_reset_ack <= 1'b0;
    end else begin
      apb_reset_ack <= apb_reset_seen;
    end
  end

  // CONFIGURATION CAPTURE
  // The APB registers cannot move for two APB cycles after the start toggle,
  // and the capture lands about five core cycles after it.
  logic capture_clk;

  me_clock_gate u_capture_gate (
    .clk     (core_clk),
    .enable  (start_pulse),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    lambda     <= cfg_lambda_in;
    margin     <= cfg_margin_in;
    distance   <= cfg_dist_in;
    cost_table <= cfg_table_in;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start_pulse;
    end
  end

  // FRAME STATE
  // The busy level sent to the APB side falls one cycle after the done
  // toggle moves, never before it.
  logic in_frame;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_frame <= 1'b0;
    end else if (start_pulse) begin
      in_frame <= 1'b1;
    end else if (frame_done) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= in_frame | engine_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done_toggle <= 1'b0;
    end else if (frame_done) begin
      done_toggle <= ~done_toggle;
    end
  end

endmodule
