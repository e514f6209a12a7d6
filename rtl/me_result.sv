// Result unit: seven held beats per block entry, delivered in block order.
module me_result (
  input  logic        clk,
  input  logic        reset,
  input  logic         port_reset,     // copy of reset for the handshake output
  input  logic        scan_en,
  input  logic        frame_start,
  output logic        busy,

  // beat writes
  input  logic        wr_en,
  input  logic [1:0]  wr_entry,
  input  logic [2:0]  wr_index,      // 0 for reference 0, j for rank j
  input  logic [15:0] wr_cost,
  input  logic [11:0] wr_vec_x,      // full pel
  input  logic [11:0] wr_vec_y,
  input  logic [2:0]  wr_ref,
  input  logic        wr_searched,

  // blocks
  input  logic [3:0]  entry_last,
  output logic        release_en,
  output logic [1:0]  release_entry,
  output logic        frame_done,

  // result pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  localparam int BEAT = 44;

  // BEAT STORE
  logic [BEAT-1:0] beat_q  [4][7];
  logic [6:0]      held_q  [4];
  logic [BEAT-1:0] wr_beat;

  assign wr_beat = {wr_searched, wr_ref, wr_vec_y, wr_vec_x, wr_cost};

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic            entry_clk;
    logic [BEAT-1:0] store_q [7];

    me_clock_gate u_gate (.clk(clk), .enable(wr_en && wr_entry == 2'(e)), .scan_en(scan_en), .gclk(entry_clk));

    always_ff @(posedge entry_clk)
      store_q[wr_index] <= wr_beat;

    for (genvar i = 0; i < 7; i++) begin : g_beat
      assign beat_q[e][i] = store_q[i];
    end
  end

  // DELIVERY
  logic [1:0]      read_entry_q;
  logic [2:0]      read_index_q;
  logic            load, valid_next;
  logic [BEAT-1:0] head;
  logic            res_valid_q, shown_q, frame_last_q;

  assign head       = beat_q[read_entry_q][read_index_q];
  assign load       = held_q[read_entry_q][read_index_q] && !res_valid_q;
  assign valid_next = res_valid_q ? !res_ready : load;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < 4; e++)
        held_q[e] <= '0;
      read_entry_q <= '0;
      read_index_q <= '0;
      res_valid_q  <= 1'b0;
      res_data     <= '0;
      shown_q      <= 1'b0;
      frame_last_q <= 1'b0;
      release_en   <= 1'b0;
      frame_done   <= 1'b0;
      busy         <= 1'b0;
    end else begin
      if (wr_en)
        held_q[wr_entry][wr_index] <= 1'b1;
      if (load) begin
        held_q[read_entry_q][read_index_q] <= 1'b0;
        res_data <= {11'd0, read_index_q == 3'd6, head[43:40],
                     head[39], head[39:28], 3'd0, head[27], head[27:16], 3'd0, head[15:0]};
        frame_last_q <= read_index_q == 3'd6 && entry_last[read_entry_q];
        if (read_index_q == 3'd6) begin
          read_index_q <= '0;
          read_entry_q <= read_entry_q + 2'd1;
        end else begin
          read_index_q <= read_index_q + 3'd1;
        end
      end
      release_en  <= load && read_index_q == 3'd6;
      res_valid_q <= valid_next;
      shown_q     <= res_valid_q;
      frame_done  <= shown_q && !res_valid_q && frame_last_q;
      if (frame_start)
        busy <= 1'b1;
      else if (frame_done)
        busy <= 1'b0;
    end
    release_entry <= read_entry_q;
  end

  assign res_valid = res_valid_q && !port_reset;

endmodule
