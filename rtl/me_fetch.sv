// Window fetch: slot reservation, window requests and the writes of returning rows.
module me_fetch (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,     // copy of reset for the handshake output

  // request pins
  output logic         wreq_valid,
  input  logic         wreq_ready,
  output logic [31:0]  wreq_addr,

  // returning rows, from the window pin register
  input  logic         row_valid,
  output logic         wr_en,
  output logic [3:0]   wr_slot,
  output logic [4:0]   wr_row,
  output logic         row_seed,
  output logic [4:0]   row_index,
  output logic         row_ctx,
  output logic [2:0]   row_ref,

  // block entries
  input  logic [3:0]   entry_desc_valid,
  input  logic [11:0]  entry_tag,
  input  logic [47:0]  entry_pos_x,
  input  logic [47:0]  entry_pos_y,
  input  logic [47:0]  entry_c0_x,
  input  logic [47:0]  entry_c0_y,
  input  logic         r0_launch,
  input  logic [1:0]   r0_launch_entry,
  output logic [3:0]   r0_full,
  output logic [15:0]  r0_slot,          // 4 bits each

  // contexts
  input  logic [1:0]   ctx_busy,
  input  logic [1:0]   ctx_alloc,
  input  logic         ctx_older,
  input  logic [3:0]   ctx_entry,
  input  logic [11:0]  ctx_centre_valid,  // projected centre known, context c and reference k at 6c + k - 1
  input  logic [1:0]   ctx_first_now,     // the centre of reference 1 arrives, on first_centre
  input  logic [11:0]  first_centre_x,
  input  logic [11:0]  first_centre_y,
  input  logic [1:0]   ctx_r0_running,
  input  logic [9:0]   search_left,
  input  logic [1:0]   ctx_unranked,      // rank 1 not decided, any window may be searched first
  input  logic [143:0] ctx_centre_x,     // 12 bits for context c, reference k at 6c + k - 1
  input  logic [143:0] ctx_centre_y,
  output logic [11:0]  win_full,
  output logic [47:0]  win_slot,

  // slots
  input  logic [15:0]  slot_hold,        // searched or next to be searched
  input  logic [15:0]  slot_release,
  output logic [15:0]  slot_filling,

  // seed copy
  output logic         copy_start,
  output logic [1:0]   copy_entry,
  input  logic         copy_ready
);

  localparam int DEPTH = 8;

  // SLOT STATE
  logic [15:0] free_q, fill_q, drop_q;
  logic [15:0] protect;          // windows of a block whose rank 1 is still open
  logic [15:0] own;              // windows of the block whose projected requests go out
  logic        own_ok;
  logic [15:0] partner_free, partner_ok, partner_safe;
  logic [15:0] paired, opened, spare;
  logic        slot_found;
  logic [3:0]  slot_pick;

  for (genvar s = 0; s < 16; s++) begin : g_partner
    assign partner_free[s] = free_q[s ^ 1];
    assign partner_ok[s]   = !slot_hold[s ^ 1];
    assign partner_safe[s] = !protect[s ^ 1] || (own_ok && own[s ^ 1]);
  end

  // Any projected window may be searched as soon as its block is ranked, so a fill is kept
  // off its macro when there is a choice: first a pair whose other window is settled, then
  // an empty pair, then any slot the pair rule allows. Projected windows 1 to 5 of a block
  // may share pairs, since all of them are in before the block is ranked.
  assign paired = free_q & partner_ok & partner_safe & ~partner_free;
  assign opened = free_q & partner_free;
  assign spare  = free_q & partner_ok;

  always_comb begin
    slot_found = |spare;
    slot_pick  = '0;
    for (int s = 15; s >= 0; s--)
      if (spare[s])
        slot_pick = 4'(s);
    for (int s = 15; s >= 0; s--)
      if (opened[s])
        slot_pick = 4'(s);
    for (int s = 15; s >= 0; s--)
      if (paired[s])
        slot_pick = 4'(s);
  end

  assign slot_filling = fill_q;

  // SEED WINDOWS
  typedef enum logic [1:0] {SEED_IDLE, SEED_LOAD, SEED_ISSUE, SEED_WAIT} seed_state_t;

  seed_state_t seed_state_q;
  logic        owner_q;
  logic [1:0]  seeded_q;
  logic [2:0]  issued_q;
  logic [1:0]  all_issued_q;    // the six projected requests of the context are out
  logic        r0_hold;
  logic [3:0]  pending_q;       // seed windows whose row 23 has not arrived
  logic        pick_ctx;
  logic        want_first, want_second;

  assign want_first  = ctx_busy[ctx_older] && !seeded_q[ctx_older];
  assign want_second = ctx_busy[!ctx_older] && !seeded_q[!ctx_older];
  assign pick_ctx    = want_first ? ctx_older : !ctx_older;

  // R0 WINDOWS
  // Per entry: none, requested, full, launched. At most two are fetched ahead of their search.
  // Requests go in block order, so the next one is the entry that holds the next tag.
  logic [1:0] r0_state_q [4];
  logic [3:0] r0_slot_q  [4];
  logic [2:0] r0_next_tag_q;
  logic [3:0] r0_next_hit_q, next_hit_now, next_hit_after;
  logic [1:0] r0_next_q;
  logic       r0_next_found;
  logic [2:0] r0_ahead;

  // The match is registered, for the tag now and the one after it, so that it
  // sees a descriptor a cycle late.
  always_comb
    for (int e = 0; e < 4; e++) begin
      next_hit_now[e]   = entry_desc_valid[e] && entry_tag[3*e +: 3] == r0_next_tag_q;
      next_hit_after[e] = entry_desc_valid[e] && entry_tag[3*e +: 3] == r0_next_tag_q + 3'd1;
    end

  always_comb begin
    r0_next_q = '0;
    for (int e = 0; e < 4; e++)
      if (r0_next_hit_q[e])
        r0_next_q = 2'(e);
  end

  assign r0_next_found = r0_next_hit_q != '0;

  always_comb begin
    r0_ahead = '0;
    for (int e = 0; e < 4; e++)
      if (r0_state_q[e] == 2'd1 || r0_state_q[e] == 2'd2)
        r0_ahead = r0_ahead + 3'd1;
  end

  // REQUEST CHOICE
  logic        port_free, fifo_full, can_issue;
  logic        want_seed, want_r0, issue_seed, issue_r0, issue;
  logic [2:0]  seed_ref;
  logic [1:0]  block;
  logic signed [11:0] centre_x, centre_y;
  logic signed [13:0] addr_x, addr_y;
  logic [3:0]  win_index;

  assign seed_ref  = issued_q + 3'd1;
  assign win_index = 4'(owner_q ? 6 : 0) + 4'(issued_q);
  assign want_seed  = seed_state_q == SEED_ISSUE && ctx_centre_valid[win_index];
  assign can_issue  = port_free && !fifo_full && slot_found;
  assign issue_seed = can_issue && want_seed;
  assign issue_r0   = can_issue && !want_seed && want_r0;
  assign issue      = issue_seed || issue_r0;

  assign block    = want_seed ? ctx_entry[2*owner_q +: 2] : r0_next_q;
  assign centre_x = !want_seed ? entry_c0_x[12*r0_next_q +: 12] :
                    ctx_first_now[owner_q] ? first_centre_x : ctx_centre_x[12*win_index +: 12];
  assign centre_y = !want_seed ? entry_c0_y[12*r0_next_q +: 12] :
                    ctx_first_now[owner_q] ? first_centre_y : ctx_centre_y[12*win_index +: 12];

  // Reference 1 is the first request of its block, so its centre arrives at issued_q 0.
  first_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(want_seed && ctx_first_now[owner_q] && issued_q != 3'd0));
  assign addr_x   = 14'(entry_pos_x[12*block +: 12]) + 14'(centre_x) - 14'sd8;
  assign addr_y   = 14'(entry_pos_y[12*block +: 12]) + 14'(centre_y) - 14'sd8;

  // REQUEST PORT
  logic wreq_valid_q;

  assign port_free = !wreq_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wreq_valid_q <= 1'b0;
      wreq_addr    <= '0;
    end else begin
      wreq_valid_q <= wreq_valid_q ? !wreq_ready : issue;
      if (issue)
        wreq_addr <= {1'b0, want_seed ? seed_ref : 3'd0, addr_y, addr_x};
    end
  end

  assign wreq_valid = wreq_valid_q && !port_reset;

  // REQUEST QUEUE
  // Rows return in request order, so the head entry owns the incoming row.
  logic [3:0] q_slot  [DEPTH];
  logic       q_seed  [DEPTH];
  logic       q_ctx   [DEPTH];
  logic [2:0] q_ref   [DEPTH];
  logic [1:0] q_entry [DEPTH];
  logic [2:0] q_head_q, q_tail_q;
  logic [3:0] q_count_q;
  logic [4:0] row_q;
  logic       head_valid, row_take, row_last, row_done;

  assign fifo_full  = q_count_q == 4'(DEPTH);
  assign head_valid = q_count_q != '0;
  assign row_take   = row_valid && head_valid;
  assign row_last   = row_take && row_q == 5'd31;
  assign row_done   = row_take && row_q == 5'd30;

  // No candidate reaches row 31, so it is not stored and a window is complete after row 30.
  assign wr_en     = row_take && !row_last;
  assign wr_slot   = q_slot[q_head_q];
  assign wr_row    = row_q;
  assign row_seed  = head_valid && q_seed[q_head_q];
  assign row_index = row_q;
  assign row_ctx   = q_ctx[q_head_q];
  assign row_ref   = q_ref[q_head_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      q_head_q  <= '0;
      q_tail_q  <= '0;
      q_count_q <= '0;
      row_q     <= '0;
    end else begin
      if (issue)
        q_tail_q <= q_tail_q + 3'd1;
      if (row_last)
        q_head_q <= q_head_q + 3'd1;
      q_count_q <= q_count_q + 4'(issue) - 4'(row_last);
      if (row_take)
        row_q <= row_q + 5'd1;
    end
    if (issue) begin
      q_slot[q_tail_q]  <= slot_pick;
      q_seed[q_tail_q]  <= want_seed;
      q_ctx[q_tail_q]   <= owner_q;
      q_ref[q_tail_q]   <= seed_ref;
      q_entry[q_tail_q] <= r0_next_q;
    end
  end

  // R0 REQUEST HOLD
  // The projected rows of a block start about 61 cycles after its R0 search ends. An R0
  // window whose rows would not be in by then waits until the projected requests are out,
  // so that it cannot delay the seeds.
  logic [8:0]  pending_rows;
  logic [9:0]  rows_ahead;
  logic        r0_late [2];

  assign pending_rows = 9'({q_count_q, 5'd0}) - 9'(row_q);
  assign rows_ahead   = (pending_rows > 9'd32) ? 10'(pending_rows) : 10'd32;

  for (genvar c = 0; c < 2; c++) begin : g_late
    assign r0_late[c] = ctx_busy[c] && !all_issued_q[c] &&
                        !(ctx_r0_running[c] && search_left + 10'd25 >= rows_ahead);
  end

  assign r0_hold = r0_late[0] || r0_late[1];
  assign want_r0 = r0_next_found && r0_state_q[r0_next_q] == 2'd0 &&
                   r0_ahead < 3'd2 && !r0_hold;

  // WINDOW RECORDS
  logic [1:0] win_state_q [12];     // none, requested, full
  logic [3:0] win_slot_q  [12];
  logic [3:0] done_index;
  logic       win_done, r0_done;

  assign done_index = 4'(q_ctx[q_head_q] ? 6 : 0) + 4'(q_ref[q_head_q]) - 4'd1;
  assign win_done   = row_done && q_seed[q_head_q] && win_state_q[done_index] == 2'd1 &&
                      win_slot_q[done_index] == q_slot[q_head_q];
  assign r0_done    = row_done && !q_seed[q_head_q];

  // The completing window, known a row ahead, so the search can start on its last write.
  logic [11:0] win_next_q;
  logic [3:0]  r0_next_full_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      win_next_q     <= '0;
      r0_next_full_q <= '0;
    end else begin
      win_next_q     <= '0;
      r0_next_full_q <= '0;
      if (row_take && row_q == 5'd29 && q_seed[q_head_q] && win_state_q[done_index] == 2'd1 &&
          win_slot_q[done_index] == q_slot[q_head_q])
        win_next_q[done_index] <= 1'b1;
      if (row_take && row_q == 5'd29 && !q_seed[q_head_q])
        r0_next_full_q[q_entry[q_head_q]] <= 1'b1;
      if (!row_take) begin
        win_next_q     <= win_next_q;
        r0_next_full_q <= r0_next_full_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int w = 0; w < 12; w++)
        win_state_q[w] <= '0;
      for (int e = 0; e < 4; e++)
        r0_state_q[e] <= '0;
      r0_next_tag_q <= '0;
      r0_next_hit_q <= '0;
    end else begin
      r0_next_hit_q <= issue_r0 ? next_hit_after : next_hit_now;
      for (int c = 0; c < 2; c++)
        if (ctx_alloc[c])
          for (int k = 0; k < 6; k++)
            win_state_q[6*c + k] <= '0;
      if (issue_seed)
        win_state_q[win_index] <= 2'd1;
      if (win_done)
        win_state_q[done_index] <= 2'd2;

      if (issue_r0) begin
        r0_state_q[r0_next_q] <= 2'd1;
        r0_next_tag_q <= r0_next_tag_q + 3'd1;
      end
      if (r0_done)
        r0_state_q[q_entry[q_head_q]] <= 2'd2;
      if (r0_launch)
        r0_state_q[r0_launch_entry] <= 2'd3;
      for (int e = 0; e < 4; e++)
        if (!entry_desc_valid[e])
          r0_state_q[e] <= '0;
    end
    if (issue_seed)
      win_slot_q[win_index] <= slot_pick;
    if (issue_r0)
      r0_slot_q[r0_next_q] <= slot_pick;
  end

  // A search may start in the cycle of the last write, since its first read is a cycle later.
  always_comb begin
    protect = '0;
    own     = '0;
    for (int w = 0; w < 12; w++) begin
      if (ctx_unranked[w / 6] && win_state_q[w] != 2'd0)
        protect[win_slot_q[w]] = 1'b1;
      if (owner_q == 1'(w / 6) && win_state_q[w] != 2'd0)
        own[win_slot_q[w]] = 1'b1;
    end
  end

  assign own_ok = want_seed && issued_q != 3'd5;

  for (genvar w = 0; w < 12; w++) begin : g_win
    assign win_full[w]          = win_state_q[w] == 2'd2 || (row_valid && win_next_q[w]);
    assign win_slot[4*w +: 4]   = win_slot_q[w];
  end

  for (genvar e = 0; e < 4; e++) begin : g_r0
    assign r0_full[e]           = r0_state_q[e] == 2'd2 || (row_valid && r0_next_full_q[e]);
    assign r0_slot[4*e +: 4]    = r0_slot_q[e];
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      fill_q <= '0;
      drop_q <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (slot_release[s]) begin
          if (fill_q[s])
            drop_q[s] <= 1'b1;
          else
            free_q[s] <= 1'b1;
        end
      end
      if (issue) begin
        free_q[slot_pick] <= 1'b0;
        fill_q[slot_pick] <= 1'b1;
      end
      if (row_last) begin
        fill_q[q_slot[q_head_q]] <= 1'b0;
        drop_q[q_slot[q_head_q]] <= 1'b0;
        if (drop_q[q_slot[q_head_q]] || slot_release[q_slot[q_head_q]])
          free_q[q_slot[q_head_q]] <= 1'b1;
      end
    end
  end

  // SEED SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      seed_state_q <= SEED_IDLE;
      owner_q      <= 1'b0;
      seeded_q     <= '0;
      all_issued_q <= '0;
      issued_q     <= '0;
      pending_q    <= '0;
      copy_start   <= 1'b0;
    end else begin
      copy_start <= 1'b0;
      for (int c = 0; c < 2; c++)
        if (ctx_alloc[c]) begin
          seeded_q[c]     <= 1'b0;
          all_issued_q[c] <= 1'b0;
        end
      case (seed_state_q)
        SEED_IDLE:
          if (want_first || want_second) begin
            owner_q          <= pick_ctx;
            seeded_q[pick_ctx] <= 1'b1;
            copy_start       <= 1'b1;
            seed_state_q     <= SEED_LOAD;
          end
        SEED_LOAD:
          if (copy_ready && !copy_start) begin
            issued_q     <= '0;
            seed_state_q <= SEED_ISSUE;
          end
        SEED_ISSUE:
          if (issue_seed) begin
            issued_q <= issued_q + 3'd1;
            if (issued_q == 3'd5) begin
              all_issued_q[owner_q] <= 1'b1;
              seed_state_q          <= SEED_WAIT;
            end
          end
        SEED_WAIT:
          if (pending_q == '0)
            seed_state_q <= SEED_IDLE;
      endcase
      pending_q <= pending_q + 4'(issue_seed) - 4'(row_take && row_seed && row_q == 5'd23);
    end
    if (seed_state_q == SEED_IDLE)
      copy_entry <= ctx_entry[2*pick_ctx +: 2];
  end

endmodule
