// Reset synchronizer with two retiming flip-flops behind it.

module me_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset   // copy for the handshake outputs at the pins
);

  logic [1:0] sync_q;
  logic [1:0] retime_q;
  logic       port_q;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Two plain flip-flops follow, so that the domain's logic and its handshake
  // outputs all leave the same timed register.
  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], sync_q[1]};
    port_q   <= retime_q[0];
  end

  // SCAN BYPASS
  // The select is made of kit cells. In functional mode test_mode is held at 0,
  // so the raw reset stops at a gate whose output is constant.
  logic raw_reset;

  assign raw_reset = ~rst_n;

  me_test_mux u_reset_select (
    .test_mode  (test_mode),
    .test_value (raw_reset),
    .func_value (~retime_q[1]),
    .out        (reset)
  );

  me_test_mux u_port_select (
    .test_mode  (test_mode),
    .test_value (raw_reset),
    .func_value (~port_q),
    .out        (port_reset)
  );

endmodule
