// Toggle synchronizer that turns each change of a foreign toggle into one pulse.

module me_sync_toggle (
  input  logic clk,
  input  logic reset,
  input  logic toggle_in,
  input  logic mask,
  output logic pulse
);

  logic [1:0] sync_q;
  logic [1:0] delay_q;
  logic       edge_q;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], toggle_in};
  end

  // The two delay stages let a reset level from the sender, which has only
  // the synchronizer to pass, arrive before the toggle that the reset moved.
  always_ff @(posedge clk) begin
    delay_q <= {delay_q[0], sync_q[1]};
  end

  // EDGE DETECT
  always_ff @(posedge clk) begin
    edge_q <= delay_q[1];
  end

  assign pulse = ~(mask | reset) & (delay_q[1] ^ edge_q);

endmodule
