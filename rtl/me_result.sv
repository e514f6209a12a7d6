// Result unit: seven held beats for each of eight blocks, delivered in block order.
module me_result (
  input  logic        clk,
  input  logic        reset,
  input  logic         port_reset,     // copy of reset for the handshake output
  input  logic        scan_en,
  input  logic        frame_start,
  output logic        busy,

  // beat writes
  input  logic        wr_en,
  input  logic [2:0]  wr_tag,
  input  logic [2:0]  wr_index,      // 0 for reference 0, j for rank j
  input  logic [15:0] wr_cost,
  input  logic [11:0] wr_vec_x,      // full pel
  input  logic [11:0] wr_vec_y,
  input  logic [2:0]  wr_ref,
  input  logic        wr_searched,

  // result slots, one for each block tag
  input  logic        alloc_en,
  input  logic [2:0]  alloc_tag,
  input  logic        alloc_last,
  output logic [7:0]  room,
  output logic        frame_done,

  // result pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  localparam int BEAT = 44;

  // BEAT STORE
  logic [BEAT-1:0] beat_q  [8][7];
  logic [6:0]      held_q  [8];
  logic [BEAT-1:0] wr_beat;

  assign wr_beat = {wr_searched, wr_ref, wr_vec_y, wr_vec_x, wr_cost};

  for (genvar t = 0; t < 8; t++) begin : g_slot
    logic            slot_clk;
    logic [BEAT-1:0] store_q [7];

    me_clock_gate u_gate (.clk(clk), .enable(wr_en && wr_tag == 3'(t)), .scan_en(scan_en), .gclk(slot_clk));

    always_ff @(posedge slot_clk)
      for (int i = 0; i < 7; i++)
        if (wr_index == 3'(i))
          store_q[i] <= wr_beat;

    for (genvar i = 0; i < 7; i++) begin : g_beat
      assign beat_q[t][i] = store_q[i];
    end
  end

  // SLOT OCCUPANCY
  // A slot is taken by its block's descriptor and freed by its last beat.
  logic [7:0] used_q;
  logic [7:0] last_q;

  // DELIVERY
  logic [2:0]      read_tag_q;
  logic [2:0]      read_index_q;
  logic            load, valid_next;
  logic [BEAT-1:0] head;
  logic            res_valid_q, shown_q, frame_last_q;

  assign head       = beat_q[read_tag_q][read_index_q];
  assign load       = held_q[read_tag_q][read_index_q] && !res_valid_q;
  assign valid_next = res_valid_q ? !res_ready : load;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < 8; t++)
        held_q[t] <= '0;
      used_q       <= '0;
      read_tag_q   <= '0;
      read_index_q <= '0;
      res_valid_q  <= 1'b0;
      res_data     <= '0;
      shown_q      <= 1'b0;
      frame_last_q <= 1'b0;
      frame_done   <= 1'b0;
      busy         <= 1'b0;
    end else begin
      if (wr_en)
        for (int t = 0; t < 8; t++)
          for (int i = 0; i < 7; i++)
            if (wr_tag == 3'(t) && wr_index == 3'(i))
              held_q[t][i] <= 1'b1;
      if (alloc_en)
        for (int t = 0; t < 8; t++)
          if (alloc_tag == 3'(t))
            used_q[t] <= 1'b1;
      if (load) begin
        for (int t = 0; t < 8; t++)
          for (int i = 0; i < 7; i++)
            if (read_tag_q == 3'(t) && read_index_q == 3'(i))
              held_q[t][i] <= 1'b0;
        res_data <= {11'd0, read_index_q == 3'd6, head[43:40],
                     head[39], head[39:28], 3'd0, head[27], head[27:16], 3'd0, head[15:0]};
        frame_last_q <= read_index_q == 3'd6 && last_q[read_tag_q];
        if (read_index_q == 3'd6) begin
          for (int t = 0; t < 8; t++)
            if (read_tag_q == 3'(t))
              used_q[t] <= 1'b0;
          read_index_q <= '0;
          read_tag_q   <= read_tag_q + 3'd1;
        end else begin
          read_index_q <= read_index_q + 3'd1;
        end
      end
      res_valid_q <= valid_next;
      shown_q     <= res_valid_q;
      frame_done  <= shown_q && !res_valid_q && frame_last_q;
      if (frame_start)
        busy <= 1'b1;
      else if (frame_done)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (alloc_en)
      for (int t = 0; t < 8; t++)
        if (alloc_tag == 3'(t))
          last_q[t] <= alloc_last;

  assign room = ~used_q;

  assign res_valid = res_valid_q && !port_reset;

endmodule
