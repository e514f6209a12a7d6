// Scheduler: two blocks in flight, their seeds, ranking, drop decisions and the order of searches.
module me_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic [15:0]  margin,

  // block entries
  input  logic [3:0]   entry_rows_valid,
  input  logic [51:0]  entry_pf_x,
  input  logic [51:0]  entry_pf_y,
  input  logic [47:0]  entry_c0_x,
  input  logic [47:0]  entry_c0_y,

  // window slots
  input  logic [3:0]   r0_full,
  input  logic [15:0]  r0_slot,
  input  logic [11:0]  win_full,
  input  logic [47:0]  win_slot,
  input  logic [15:0]  slot_filling,
  output logic [15:0]  slot_hold,
  output logic [15:0]  slot_release,
  output logic         r0_launch,
  output logic [1:0]   r0_launch_entry,

  // contexts
  output logic [1:0]   ctx_busy,
  output logic [1:0]   ctx_alloc,
  output logic         ctx_older,
  output logic [3:0]   ctx_entry,
  output logic [1:0]   ctx_proj_valid,
  output logic [1:0]   ctx_r0_running,
  output logic [1:0]   ctx_unranked,
  output logic [143:0] ctx_centre_x,
  output logic [143:0] ctx_centre_y,

  // array
  input  logic         launch_ready,
  output logic         launch,
  output logic [3:0]   launch_slot,
  output logic [1:0]   launch_entry,
  output logic         launch_parity,
  input  logic         search_active,
  input  logic [3:0]   search_slot,
  input  logic         search_done,
  input  logic [3:0]   search_done_slot,

  // cost unit
  output logic         param_en,
  output logic         param_parity,
  output logic [13:0]  param_base_x,
  output logic [13:0]  param_base_y,
  input  logic         result_valid,
  input  logic         result_parity,
  input  logic [15:0]  result_cost,
  input  logic [7:0]   result_pos,

  // projection
  output logic         proj_valid,
  output logic [15:0]  proj_mv_x,
  output logic [15:0]  proj_mv_y,
  output logic [3:0]   proj_tag,
  input  logic         proj_out_valid,
  input  logic [3:0]   proj_out_tag,
  input  logic [71:0]  proj_centre_x,
  input  logic [71:0]  proj_centre_y,

  // seeds
  input  logic         seed_valid,
  input  logic         seed_ctx,
  input  logic [2:0]   seed_ref,
  input  logic [15:0]  seed_cost,
  input  logic         look_ctx,
  input  logic [2:0]   look_ref,
  output logic [13:0]  look_diff_x,
  output logic [13:0]  look_diff_y,

  // result beats
  output logic         beat_en,
  output logic [1:0]   beat_entry,
  output logic [2:0]   beat_index,
  output logic [15:0]  beat_cost,
  output logic [11:0]  beat_vec_x,
  output logic [11:0]  beat_vec_y,
  output logic [2:0]   beat_ref,
  output logic         beat_searched
);

  // CONTEXTS
  logic        busy_q      [2];
  logic [1:0]  entry_q     [2];
  logic        r0_done_q   [2];
  logic        proj_q      [2];
  logic [15:0] best_q      [2];     // reference 0 and the ranks that a decision may use
  logic [16:0] limit_q     [2];     // best + margin
  logic        stale_q     [2];
  logic [2:0]  next_q      [2];     // next rank to decide, 7 when all are decided
  logic [3:0]  open_q      [2];     // ranks 1 to 4 searched without a result yet
  logic        ready_q     [2];     // a decided survivor waits for the array
  logic [2:0]  ready_rank_q[2];
  logic [2:0]  ready_ref_q [2];
  logic        first_q     [2];
  logic [2:0]  first_ref_q [2];
  logic        ranked_q    [2];
  logic [17:0] list_q      [2];
  logic [15:0] seed_q      [2][6];
  logic [11:0] centre_x_q  [2][6];
  logic [11:0] centre_y_q  [2][6];
  logic        closing_q   [2];     // a rank was dropped, so every later rank drops too
  logic        reserve_q   [2];     // an R0 search has taken the context while it closes
  logic [1:0]  reserve_entry_q [2];
  logic        older_q;

  for (genvar c = 0; c < 2; c++) begin : g_ctx_out
    logic proj_now;

    assign ctx_busy[c]         = busy_q[c];
    assign ctx_entry[2*c +: 2] = entry_q[c];

    // Fetch sees the projected centres in the cycle they arrive.
    assign proj_now          = proj_out_valid && proj_out_tag[0] == 1'(c);
    assign ctx_proj_valid[c] = proj_q[c] || proj_now;
    for (genvar k = 0; k < 6; k++) begin : g_centre
      assign ctx_centre_x[12*(6*c+k) +: 12] = proj_now ? proj_centre_x[12*k +: 12] : centre_x_q[c][k];
      assign ctx_centre_y[12*(6*c+k) +: 12] = proj_now ? proj_centre_y[12*k +: 12] : centre_y_q[c][k];
    end
  end

  assign ctx_older       = older_q;
  assign ctx_unranked[0] = busy_q[0] && next_q[0] == 3'd1;
  assign ctx_unranked[1] = busy_q[1] && next_q[1] == 3'd1;

  // SEARCH RECORDS
  // One per parity; a search's result comes back while the next search runs.
  logic        rec_r0_q    [2];
  logic        rec_ctx_q   [2];
  logic [1:0]  rec_entry_q [2];
  logic [2:0]  rec_rank_q  [2];
  logic [2:0]  rec_ref_q   [2];
  logic [11:0] rec_cx_q    [2];
  logic [11:0] rec_cy_q    [2];
  logic        parity_q;
  logic        current_r0_q, current_ctx_q;

  // RESULT STAGE
  logic        res_q, res_r0_q, res_ctx_q;
  logic [1:0]  res_entry_q;
  logic [2:0]  res_rank_q, res_ref_q;
  logic [15:0] res_cost_q;
  logic [11:0] res_vec_x_q, res_vec_y_q;

  always_ff @(posedge clk) begin
    if (reset)
      res_q <= 1'b0;
    else
      res_q <= result_valid;
    res_r0_q    <= rec_r0_q[result_parity];
    res_ctx_q   <= rec_ctx_q[result_parity];
    res_entry_q <= rec_entry_q[result_parity];
    res_rank_q  <= rec_rank_q[result_parity];
    res_ref_q   <= rec_ref_q[result_parity];
    res_cost_q  <= result_cost;
    res_vec_x_q <= rec_cx_q[result_parity] + 12'(result_pos[3:0]) - 12'd8;
    res_vec_y_q <= rec_cy_q[result_parity] + 12'(result_pos[7:4]) - 12'd8;
  end

  // RANKING
  logic        rank_ctx_q;
  logic        first_valid, list_valid;
  logic [2:0]  first_ref;
  logic [17:0] list_ref;

  me_rank u_rank (
    .clk         (clk),
    .reset       (reset),
    .seed_valid  (seed_valid),
    .seed_ref    (seed_ref),
    .seed_cost   (seed_cost),
    .first_valid (first_valid),
    .first_ref   (first_ref),
    .list_valid  (list_valid),
    .list_ref    (list_ref)
  );

  always_ff @(posedge clk)
    if (seed_valid)
      rank_ctx_q <= seed_ctx;

  // DECISION
  // Rank j is held against reference 0 and ranks 1 to j-2; one decision a cycle.
  logic        can_decide [2];
  logic [2:0]  cand_ref   [2];
  logic        decide, decide_ctx, drop;
  logic [2:0]  decide_ref, decide_rank;
  logic [15:0] decide_seed;

  function automatic logic [3:0] below(input logic [2:0] rank);
    case (rank)
      3'd3:    return 4'b0001;
      3'd4:    return 4'b0011;
      3'd5:    return 4'b0111;
      3'd6:    return 4'b1111;
      default: return 4'b0000;
    endcase
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_decide
    logic first_now, first_known;
    logic [2:0] rank1_ref;

    // Rank 1 is decided in the cycle the ranking unit finds it.
    assign first_now     = first_valid && rank_ctx_q == 1'(c);
    assign first_known   = first_q[c] || first_now;
    assign rank1_ref     = first_q[c] ? first_ref_q[c] : first_ref;
    assign cand_ref[c]   = (next_q[c] == 3'd1) ? rank1_ref : list_q[c][3*(next_q[c]-3'd1) +: 3];
    // After a drop every later rank drops too, since seeds rise with the rank and the
    // best only falls, so a closing context needs no results to decide.
    assign can_decide[c] = busy_q[c] && r0_done_q[c] && !ready_q[c] && next_q[c] <= 3'd6 &&
                           (next_q[c] == 3'd1 ? first_known : ranked_q[c]) && !res_q &&
                           (closing_q[c] || (!stale_q[c] && (open_q[c] & below(next_q[c])) == '0));
  end

  assign decide      = can_decide[0] || can_decide[1];
  assign decide_ctx  = can_decide[older_q] ? older_q : !older_q;
  assign decide_ref  = cand_ref[decide_ctx];
  assign decide_rank = next_q[decide_ctx];
  assign decide_seed = seed_q[decide_ctx][decide_ref - 3'd1];
  assign drop        = closing_q[decide_ctx] || {1'b0, decide_seed} > limit_q[decide_ctx];

  // LAUNCH
  // An R0 search takes a free context, or reserves one whose remaining ranks all drop.
  logic        free_ctx;
  logic        any_free;
  logic        closing_free;
  logic [1:0]  r0_ptr_q;
  logic [3:0]  r0_cand_slot;
  logic        r0_can;
  logic        surv_can [2];
  logic [3:0]  surv_slot [2];
  logic        take_r0, take_ctx;
  logic        launch_ctx;

  assign closing_free = (closing_q[0] && !reserve_q[0]) || (closing_q[1] && !reserve_q[1]);
  assign any_free     = !busy_q[0] || !busy_q[1] || closing_free;
  assign free_ctx     = (!busy_q[0] || !busy_q[1]) ? busy_q[0] : !(closing_q[0] && !reserve_q[0]);
  assign r0_cand_slot = r0_slot[4*r0_ptr_q +: 4];
  assign r0_can       = entry_rows_valid[r0_ptr_q] && r0_full[r0_ptr_q] && !slot_filling[r0_cand_slot ^ 4'd1];

  for (genvar c = 0; c < 2; c++) begin : g_surv
    logic [3:0] index;

    assign index        = 4'(c * 6) + 4'(ready_ref_q[c]) - 4'd1;
    assign surv_slot[c] = win_slot[4*index +: 4];
    assign surv_can[c]  = ready_q[c] && win_full[index] && !slot_filling[surv_slot[c] ^ 4'd1];
  end

  assign take_r0    = launch_ready && any_free && r0_can;
  assign take_ctx   = launch_ready && !take_r0 && (surv_can[0] || surv_can[1]);
  assign launch_ctx = surv_can[older_q] ? older_q : !older_q;
  assign launch     = take_r0 || take_ctx;

  // Launch fields
  logic [1:0]  l_entry;
  logic [2:0]  l_rank, l_ref;
  logic [11:0] l_cx, l_cy;

  assign l_entry = take_r0 ? r0_ptr_q : entry_q[launch_ctx];
  assign l_rank  = take_r0 ? 3'd0 : ready_rank_q[launch_ctx];
  assign l_ref   = take_r0 ? 3'd0 : ready_ref_q[launch_ctx];
  assign l_cx    = take_r0 ? entry_c0_x[12*r0_ptr_q +: 12] : centre_x_q[launch_ctx][ready_ref_q[launch_ctx] - 3'd1];
  assign l_cy    = take_r0 ? entry_c0_y[12*r0_ptr_q +: 12] : centre_y_q[launch_ctx][ready_ref_q[launch_ctx] - 3'd1];

  assign launch_slot   = take_r0 ? r0_cand_slot : surv_slot[launch_ctx];
  assign launch_entry  = l_entry;
  assign launch_parity = parity_q;

  // Cost parameters follow a cycle after the launch, from the search record.
  logic param_parity_q;

  always_ff @(posedge clk) begin
    if (reset)
      param_en <= 1'b0;
    else
      param_en <= launch;
    param_parity_q <= parity_q;
  end

  assign param_parity = param_parity_q;
  assign param_base_x = 14'(signed'(rec_cx_q[param_parity_q])) -
                        14'(signed'(entry_pf_x[13*rec_entry_q[param_parity_q] +: 13])) - 14'sd8;
  assign param_base_y = 14'(signed'(rec_cy_q[param_parity_q])) -
                        14'(signed'(entry_pf_y[13*rec_entry_q[param_parity_q] +: 13])) - 14'sd8;

  assign r0_launch       = take_r0;
  assign r0_launch_entry = r0_ptr_q;

  // Context update events
  logic       free_now    [2];
  logic       direct      [2];
  logic       reserve_set [2];
  logic       release_now [2];
  logic       alloc_now   [2];
  logic [1:0] alloc_entry [2];

  for (genvar c = 0; c < 2; c++) begin : g_alloc
    assign free_now[c]    = busy_q[c] && next_q[c] == 3'd7 && !ready_q[c];
    assign direct[c]      = take_r0 && free_ctx == 1'(c) && (!busy_q[c] || free_now[c]);
    assign reserve_set[c] = take_r0 && free_ctx == 1'(c) && busy_q[c] && !free_now[c];
    assign release_now[c] = free_now[c] && !reserve_q[c] && !direct[c];
    assign alloc_now[c]   = direct[c] || (free_now[c] && reserve_q[c]);
    assign alloc_entry[c] = direct[c] ? r0_ptr_q : reserve_entry_q[c];
    assign ctx_alloc[c]   = alloc_now[c];
  end

  assign ctx_r0_running[0] = search_active && current_r0_q && !current_ctx_q;
  assign ctx_r0_running[1] = search_active && current_r0_q && current_ctx_q;

  always_ff @(posedge clk) begin
    if (launch) begin
      current_r0_q  <= take_r0;
      current_ctx_q <= take_r0 ? free_ctx : launch_ctx;
    end
    if (reset) begin
      parity_q <= 1'b0;
      r0_ptr_q <= '0;
    end else if (launch) begin
      parity_q <= !parity_q;
      if (take_r0)
        r0_ptr_q <= r0_ptr_q + 2'd1;
    end
    if (launch) begin
      rec_r0_q[parity_q]    <= take_r0;
      rec_ctx_q[parity_q]   <= take_r0 ? free_ctx : launch_ctx;
      rec_entry_q[parity_q] <= l_entry;
      rec_rank_q[parity_q]  <= l_rank;
      rec_ref_q[parity_q]   <= l_ref;
      rec_cx_q[parity_q]    <= l_cx;
      rec_cy_q[parity_q]    <= l_cy;
    end
  end

  // SLOT HOLD AND RELEASE
  always_comb begin
    slot_hold = '0;
    if (search_active)
      slot_hold[search_slot] = 1'b1;
    if (r0_full[r0_ptr_q])
      slot_hold[r0_cand_slot] = 1'b1;
    for (int c = 0; c < 2; c++)
      if (ready_q[c])
        slot_hold[surv_slot[c]] = 1'b1;
  end

  // Slots are freed a cycle after the search or the drop that frees them.
  always_ff @(posedge clk) begin
    if (reset)
      slot_release <= '0;
    else begin
      slot_release <= '0;
      if (search_done)
        slot_release[search_done_slot] <= 1'b1;
      if (decide && drop)
        slot_release[win_slot[4*(4'(decide_ctx ? 6 : 0) + 4'(decide_ref) - 4'd1) +: 4]] <= 1'b1;
    end
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      older_q <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        busy_q[c]    <= 1'b0;
        r0_done_q[c] <= 1'b0;
        proj_q[c]    <= 1'b0;
        stale_q[c]   <= 1'b0;
        next_q[c]    <= 3'd1;
        open_q[c]    <= '0;
        ready_q[c]   <= 1'b0;
        first_q[c]   <= 1'b0;
        ranked_q[c]  <= 1'b0;
        closing_q[c] <= 1'b0;
        reserve_q[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (stale_q[c]) begin
          limit_q[c] <= 17'(best_q[c]) + 17'(margin);
          stale_q[c] <= 1'b0;
        end
        if (release_now[c]) begin
          busy_q[c]    <= 1'b0;
          closing_q[c] <= 1'b0;
        end

        // new block
        if (alloc_now[c]) begin
          busy_q[c]    <= 1'b1;
          entry_q[c]   <= alloc_entry[c];
          r0_done_q[c] <= 1'b0;
          proj_q[c]    <= 1'b0;
          next_q[c]    <= 3'd1;
          open_q[c]    <= '0;
          ready_q[c]   <= 1'b0;
          first_q[c]   <= 1'b0;
          ranked_q[c]  <= 1'b0;
          closing_q[c] <= 1'b0;
          reserve_q[c] <= 1'b0;
        end
      end

      for (int c = 0; c < 2; c++)
        if (reserve_set[c]) begin
          reserve_q[c]       <= 1'b1;
          reserve_entry_q[c] <= r0_ptr_q;
        end

      // older context
      if (alloc_now[0] || alloc_now[1])
        older_q <= (busy_q[!alloc_now[1]] && !release_now[!alloc_now[1]]) ? !alloc_now[1] : alloc_now[1];
      else if (release_now[older_q])
        older_q <= !older_q;

      // survivor launched
      if (take_ctx) begin
        ready_q[launch_ctx] <= 1'b0;
        if (ready_rank_q[launch_ctx] <= 3'd4)
          open_q[launch_ctx][2'(ready_rank_q[launch_ctx] - 3'd1)] <= 1'b1;
      end

      // search result
      if (res_q) begin
        if (res_r0_q) begin
          best_q[res_ctx_q]    <= res_cost_q;
          stale_q[res_ctx_q]   <= 1'b1;
          r0_done_q[res_ctx_q] <= 1'b1;
        end else if (res_rank_q <= 3'd4 && busy_q[res_ctx_q] && entry_q[res_ctx_q] == res_entry_q) begin
          // merge into the block best
          open_q[res_ctx_q][2'(res_rank_q - 3'd1)] <= 1'b0;
          if (res_cost_q < best_q[res_ctx_q]) begin
            best_q[res_ctx_q]  <= res_cost_q;
            stale_q[res_ctx_q] <= 1'b1;
          end
        end
      end

      // projected centres
      if (proj_out_valid) begin
        proj_q[proj_out_tag[0]] <= 1'b1;
        for (int k = 0; k < 6; k++) begin
          centre_x_q[proj_out_tag[0]][k] <= proj_centre_x[12*k +: 12];
          centre_y_q[proj_out_tag[0]][k] <= proj_centre_y[12*k +: 12];
        end
      end

      // seeds and ranking
      if (seed_valid)
        seed_q[seed_ctx][seed_ref - 3'd1] <= seed_cost;
      if (first_valid) begin
        first_q[rank_ctx_q]     <= 1'b1;
        first_ref_q[rank_ctx_q] <= first_ref;
      end
      if (list_valid) begin
        ranked_q[rank_ctx_q] <= 1'b1;
        list_q[rank_ctx_q]   <= list_ref;
      end

      // decision
      if (decide) begin
        next_q[decide_ctx] <= decide_rank + 3'd1;
        if (drop)
          closing_q[decide_ctx] <= 1'b1;
        else begin
          ready_q[decide_ctx]      <= 1'b1;
          ready_rank_q[decide_ctx] <= decide_rank;
          ready_ref_q[decide_ctx]  <= decide_ref;
        end
      end
    end
  end

  // A rank's result comes long after the decision of the rank behind it, so it always
  // counts for the decisions that are still open. A closing context may have moved on.
  result_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(res_q && !res_r0_q && res_rank_q <= 3'd4 && busy_q[res_ctx_q] && entry_q[res_ctx_q] == res_entry_q &&
      res_rank_q + 3'd2 > next_q[res_ctx_q]));

  // PROJECTION REQUEST
  assign proj_valid = res_q && res_r0_q;
  assign proj_mv_x  = {res_vec_x_q[11], res_vec_x_q, 3'd0};
  assign proj_mv_y  = {res_vec_y_q[11], res_vec_y_q, 3'd0};
  assign proj_tag   = {3'd0, res_ctx_q};

  // SEED LOOK-UP
  assign look_diff_x = 14'(signed'(centre_x_q[look_ctx][look_ref - 3'd1])) -
                       14'(signed'(entry_pf_x[13*entry_q[look_ctx] +: 13]));
  assign look_diff_y = 14'(signed'(centre_y_q[look_ctx][look_ref - 3'd1])) -
                       14'(signed'(entry_pf_y[13*entry_q[look_ctx] +: 13]));

  // RESULT BEATS
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_en <= 1'b0;
    end else begin
      beat_en <= res_q || (decide && drop);
    end
    if (res_q) begin
      beat_entry    <= res_entry_q;
      beat_index    <= res_rank_q;
      beat_cost     <= res_cost_q;
      beat_vec_x    <= res_vec_x_q;
      beat_vec_y    <= res_vec_y_q;
      beat_ref      <= res_ref_q;
      beat_searched <= 1'b1;
    end else begin
      beat_entry    <= entry_q[decide_ctx];
      beat_index    <= decide_rank;
      beat_cost     <= decide_seed;
      beat_vec_x    <= centre_x_q[decide_ctx][decide_ref - 3'd1];
      beat_vec_y    <= centre_y_q[decide_ctx][decide_ref - 3'd1];
      beat_ref      <= decide_ref;
      beat_searched <= 1'b0;
    end
  end

endmodule
