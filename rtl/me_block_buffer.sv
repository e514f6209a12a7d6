// Block buffer: block input handshake, four block entries in two register files and their descriptors.
module me_block_buffer (
  input  logic          clk,
  input  logic          reset,
  input  logic         port_reset,     // copy of reset for the handshake output
  input  logic          frame_start,

  // block input pins
  input  logic          blk_valid,
  input  logic [127:0]  blk_data,
  output logic          blk_ready,

  // entries
  output logic [3:0]    entry_desc_valid,
  output logic [3:0]    entry_rows_valid,
  output logic [11:0]   entry_tag,       // 3 bits each
  output logic [47:0]   entry_pos_x,     // 12 bits each
  output logic [47:0]   entry_pos_y,
  output logic [51:0]   entry_pf_x,      // predicted vector in full pel, 13 bits each
  output logic [51:0]   entry_pf_y,
  output logic [47:0]   entry_c0_x,      // reference 0 window centre, 12 bits each
  output logic [47:0]   entry_c0_y,
  input  logic [1:0]    release_en,      // one port for each scheduler context
  input  logic [3:0]    release_entry,

  // result slots
  input  logic [7:0]    result_room,
  output logic          alloc_en,
  output logic [2:0]    alloc_tag,
  output logic          alloc_last,

  // row reads, the array first
  input  logic          array_rd_en,
  input  logic [5:0]    array_rd_addr,
  input  logic          copy_rd_en,
  input  logic [5:0]    copy_rd_addr,
  output logic          copy_rd_grant,
  output logic [127:0]  rd_data
);

  // PIN REGISTERS
  logic         blk_valid_q, ready_q, ready_seen_q;
  logic [127:0] blk_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      blk_valid_q  <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      blk_valid_q  <= blk_valid;
      ready_seen_q <= ready_q;
    end
    blk_data_q <= blk_data;
  end

  assign blk_ready = ready_q && !port_reset;

  // BEAT POSITION
  // The next ready must hold whether or not the beat offered now is taken.
  // A block's tag counts blocks modulo 8 and names its result slot. A block
  // takes the lowest free entry, since blocks leave their entries out of order.
  logic [2:0] write_tag_q, write_tag;
  logic [1:0] write_entry_q, free_entry;
  logic [3:0] open_entries;
  logic       free_any;
  logic [4:0] beat_q, beat;
  logic [3:0] busy_q, busy;
  logic       in_frame_q, in_frame;
  logic       last_q, last;
  logic       taken, descriptor, frame_end;
  logic       take_now, take_next, ready;

  assign taken      = blk_valid_q && ready_seen_q;
  assign descriptor = taken && beat_q == 5'd0;
  assign frame_end  = taken && beat_q == 5'd16 && last_q;
  assign last       = descriptor ? blk_data_q[64] : last_q;
  assign in_frame   = frame_start || (in_frame_q && !frame_end);

  always_comb begin
    write_tag = write_tag_q;
    beat      = beat_q;
    if (taken) begin
      if (beat_q == 5'd16) begin
        write_tag = write_tag_q + 3'd1;
        beat      = 5'd0;
      end else begin
        beat = beat_q + 5'd1;
      end
    end

    open_entries = ~busy_q;
    for (int p = 0; p < 2; p++)
      if (release_en[p])
        open_entries[release_entry[2*p +: 2]] = 1'b1;
    free_entry = '0;
    for (int e = 3; e >= 0; e--)
      if (open_entries[e])
        free_entry = 2'(e);

    busy = ~open_entries;
    if (descriptor)
      busy[free_entry] = 1'b1;
  end

  // Releases only add room, so room seen at ready still holds at the descriptor.
  // A result slot is freed only by its block's last beat, long after that block
  // left its entry, so its room is read from the register.
  assign free_any  = busy != 4'hF;
  assign take_now  = beat != 5'd0 || (free_any && result_room[write_tag]);
  assign take_next = beat != 5'd16 || (free_any && result_room[write_tag + 3'd1] && !last);
  assign ready     = in_frame && take_now && (!ready_q || take_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_tag_q   <= '0;
      write_entry_q <= '0;
      beat_q        <= '0;
      busy_q        <= '0;
      in_frame_q    <= 1'b0;
      last_q        <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      write_tag_q   <= write_tag;
      beat_q        <= beat;
      if (descriptor)
        write_entry_q <= free_entry;
      busy_q        <= busy;
      in_frame_q    <= in_frame;
      last_q        <= last;
      ready_q       <= ready;
    end
  end

  // ROW STORE
  logic       row_write;
  logic [5:0] row_addr;
  logic [5:0] rd_addr;
  logic       rd_en;

  assign row_write = taken && beat_q != 5'd0;
  assign row_addr  = {write_entry_q, 4'(beat_q - 5'd1)};
  assign rd_en     = array_rd_en || copy_rd_en;
  assign rd_addr   = array_rd_en ? array_rd_addr : copy_rd_addr;
  assign copy_rd_grant = copy_rd_en && !array_rd_en;

  me_rf_64x64 u_rf_left (
    .clk   (clk),
    .wen   (row_write),
    .waddr (row_addr),
    .wdata (blk_data_q[63:0]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data[63:0])
  );

  me_rf_64x64 u_rf_right (
    .clk   (clk),
    .wen   (row_write),
    .waddr (row_addr),
    .wdata (blk_data_q[127:64]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data[127:64])
  );

  // DESCRIPTOR PIPELINE
  // Clamp the predicted vector, round it to full pel, then clamp the window centre.
  logic               stage1_q, stage2_q, stage3_q;
  logic [1:0]         desc_entry_q;
  logic [11:0]        pos_x_q, pos_y_q;
  logic signed [15:0] pred_x_q, pred_y_q;
  logic signed [14:0] clamp_x_q, clamp_y_q;
  logic signed [12:0] pf_x_q, pf_y_q;

  function automatic logic signed [14:0] clamp_pred(input logic signed [15:0] v);
    if (v > 16'sd16383)
      return 15'sd16383;
    else if (v < -16'sd16383)
      return -15'sd16383;
    else
      return 15'(v);
  endfunction

  // rnd(v, 3) is (v + 4) >> 3 for v >= 0 and (v + 3) >> 3, taken arithmetically, for
  // v < 0: one addition for either sign.
  function automatic logic signed [12:0] round_eighth(input logic signed [14:0] v);
    logic signed [15:0] biased;
    biased = 16'(v) + (v[14] ? 16'sd3 : 16'sd4);
    return 13'(biased >>> 3);
  endfunction

  function automatic logic signed [11:0] clamp_centre(input logic signed [12:0] v);
    if (v > 13'sd2040)
      return 12'sd2040;
    else if (v < -13'sd2039)
      return -12'sd2039;
    else
      return 12'(v);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      stage1_q <= descriptor;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
    if (descriptor) begin
      desc_entry_q <= free_entry;
      pos_x_q      <= blk_data_q[11:0];
      pos_y_q      <= blk_data_q[27:16];
      pred_x_q     <= blk_data_q[47:32];
      pred_y_q     <= blk_data_q[63:48];
    end
    clamp_x_q <= clamp_pred(pred_x_q);
    clamp_y_q <= clamp_pred(pred_y_q);
    pf_x_q    <= round_eighth(clamp_x_q);
    pf_y_q    <= round_eighth(clamp_y_q);
  end

  // ENTRY REGISTERS
  logic [3:0] desc_valid_q, rows_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid_q <= '0;
      rows_valid_q <= '0;
    end else begin
      if (stage3_q)
        desc_valid_q[desc_entry_q] <= 1'b1;
      if (taken && beat_q == 5'd16)
        rows_valid_q[write_entry_q] <= 1'b1;
      for (int p = 0; p < 2; p++)
        if (release_en[p]) begin
          desc_valid_q[release_entry[2*p +: 2]] <= 1'b0;
          rows_valid_q[release_entry[2*p +: 2]] <= 1'b0;
        end
    end
    for (int e = 0; e < 4; e++) begin
      if (stage3_q && desc_entry_q == 2'(e)) begin
        entry_pos_x[12*e +: 12] <= pos_x_q;
        entry_pos_y[12*e +: 12] <= pos_y_q;
        entry_pf_x[13*e +: 13]  <= pf_x_q;
        entry_pf_y[13*e +: 13]  <= pf_y_q;
        entry_c0_x[12*e +: 12]  <= clamp_centre(pf_x_q);
        entry_c0_y[12*e +: 12]  <= clamp_centre(pf_y_q);
      end
    end
  end

  assign entry_desc_valid = desc_valid_q;
  assign entry_rows_valid = rows_valid_q;

  // TAGS
  logic [2:0] tag_q [4];

  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++)
      if (descriptor && free_entry == 2'(e))
        tag_q[e] <= write_tag_q;

  for (genvar e = 0; e < 4; e++) begin : g_tag
    assign entry_tag[3*e +: 3] = tag_q[e];
  end

  // RESULT SLOT
  assign alloc_en   = descriptor;
  assign alloc_tag  = write_tag_q;
  assign alloc_last = blk_data_q[64];

endmodule
