// Scheduler: two blocks in flight, their seeds, ranking, drop decisions and the order of searches.
module me_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic [15:0]  margin,

  // block entries
  input  logic [3:0]   entry_rows_valid,
  input  logic [11:0]  entry_tag,
  output logic [1:0]   release_en,        // one port for each context
  output logic [3:0]   release_entry,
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
  output logic [11:0]  ctx_centre_valid,
  output logic [1:0]   ctx_first_now,      // the centre of reference 1 arrives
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
  input  logic         proj_out_valid,     // one reference a cycle
  input  logic         proj_out_first,
  input  logic [2:0]   proj_out_ref,
  input  logic [3:0]   proj_out_tag,
  input  logic [11:0]  proj_centre_x,
  input  logic [11:0]  proj_centre_y,

  // seeds
  input  logic         seed_valid,
  input  logic         seed_ctx,
  input  logic [2:0]   seed_ref,
  input  logic [15:0]  seed_cost,
  input  logic [15:0]  rank_cost,
  input  logic         look_ctx,
  input  logic [2:0]   look_ref,
  output logic [11:0]  look_centre_x,
  output logic [11:0]  look_centre_y,
  output logic [12:0]  look_pf_x,
  output logic [12:0]  look_pf_y,

  // result beats
  output logic         beat_en,
  output logic [2:0]   beat_tag,
  output logic [2:0]   beat_index,
  output logic [15:0]  beat_cost,
  output logic [11:0]  beat_vec_x,
  output logic [11:0]  beat_vec_y,
  output logic [2:0]   beat_ref,
  output logic         beat_searched
);

  // CONTEXTS
  // A block is known by its tag, which counts blocks modulo 8 and names its
  // result slot, and by the block entry that holds its rows.
  logic        busy_q      [2];
  logic [2:0]  entry_q     [2];     // tag
  logic [1:0]  block_entry_q    [2];     // block entry
  logic        r0_done_q   [2];
  logic [5:0]  proj_q      [2];     // projected centres known, by reference
  logic [15:0] best_q      [2];     // reference 0 and the ranks that a decision may use
  logic [16:0] limit_q     [2];     // best + margin
  logic        stale_q     [2];
  logic [5:0]  over_q      [2];     // seed above the limit, bit k for reference k+1
  logic        recheck_q   [2];     // over_q waits for a new limit
  logic [2:0]  next_q      [2];     // next rank to decide, 7 when all are decided
  logic [5:0]  cand_q      [2];     // reference at rank next_q, one-hot
  logic [2:0]  cand_ref_q  [2];
  logic [3:0]  open_q      [2];     // ranks 1 to 4 searched without a result yet
  logic        ready_q     [2];     // a decided survivor waits for the array
  logic [2:0]  ready_rank_q[2];
  logic [2:0]  ready_ref_q [2];
  logic [3:0]  ready_slot_q[2];
  logic [11:0] ready_cx_q  [2];
  logic [11:0] ready_cy_q  [2];
  logic        first_q     [2];
  logic        ranked_q    [2];
  logic [17:0] list_q      [2];
  logic [15:0] seed_q      [2][6];
  logic [11:0] centre_x_q  [2][6];
  logic [11:0] centre_y_q  [2][6];
  logic        closing_q   [2];     // a rank was dropped, so every later rank drops too
  logic        reserve_q   [2];     // an R0 search has taken the context while it closes
  logic [2:0]  reserve_entry_q [2];
  logic [1:0]  reserve_block_q     [2];
  logic        older_q;

  for (genvar c = 0; c < 2; c++) begin : g_ctx_out
    logic proj_now;

    assign ctx_busy[c]         = busy_q[c];
    assign ctx_entry[2*c +: 2] = block_entry_q[c];

    // The window of reference 1 may be requested in the cycle its centre arrives, so
    // fetch sees that centre at once. The others arrive a cycle apart and cannot be
    // requested before the cycle after, so fetch reads them from the registers.
    assign proj_now         = proj_out_first && proj_out_tag[0] == 1'(c);
    assign ctx_first_now[c] = proj_now;
    for (genvar k = 0; k < 6; k++) begin : g_centre
      if (k == 0) begin : g_first
        assign ctx_centre_valid[6*c+k] = proj_q[c][k] || proj_now;
      end else begin : g_later
        assign ctx_centre_valid[6*c+k] = proj_q[c][k];
      end
      assign ctx_centre_x[12*(6*c+k) +: 12] = centre_x_q[c][k];
      assign ctx_centre_y[12*(6*c+k) +: 12] = centre_y_q[c][k];
    end
  end

  assign ctx_older       = older_q;
  assign ctx_unranked[0] = busy_q[0] && next_q[0] == 3'd1;
  assign ctx_unranked[1] = busy_q[1] && next_q[1] == 3'd1;

  // SEARCH RECORDS
  // One per parity; a search's result comes back while the next search runs.
  logic        rec_r0_q    [2];
  logic        rec_ctx_q   [2];
  logic [2:0]  rec_entry_q [2];
  logic [1:0]  rec_block_q     [2];
  logic [2:0]  rec_rank_q  [2];
  logic [2:0]  rec_ref_q   [2];
  logic [11:0] rec_cx_q    [2];
  logic [11:0] rec_cy_q    [2];
  logic        parity_q;
  logic        current_r0_q, current_ctx_q;

  // RESULT STAGE
  // Results come back in launch order, so the parity of the next one is known, and its
  // block best and window centre are read a cycle ahead. Results are a search apart, so
  // no best changes in between. The vector adds dx - 8 to the low nibble only, and takes
  // the upper eight bits from three values formed ahead: centre - 1, centre and
  // centre + 1.
  logic        res_q, res_r0_q, res_ctx_q;
  logic [2:0]  res_entry_q;
  logic [2:0]  res_rank_q, res_ref_q;
  logic [15:0] res_cost_q;
  logic [11:0] res_vec_x_q, res_vec_y_q;
  logic        next_parity_q;
  logic [15:0] ahead_best_q;
  logic        res_better_q;     // the result is below the block best
  logic [3:0]  ahead_cx_q, ahead_cy_q;
  logic [7:0]  ahead_x_q [3];
  logic [7:0]  ahead_y_q [3];
  logic [3:0]  offset_x, offset_y;
  logic [4:0]  low_x, low_y;

  always_ff @(posedge clk) begin
    if (reset)
      next_parity_q <= 1'b0;
    else if (result_valid)
      next_parity_q <= !next_parity_q;
    ahead_best_q <= best_q[rec_ctx_q[next_parity_q]];
    ahead_cx_q   <= rec_cx_q[next_parity_q][3:0];
    ahead_cy_q   <= rec_cy_q[next_parity_q][3:0];
    ahead_x_q[0] <= rec_cx_q[next_parity_q][11:4] - 8'd1;
    ahead_x_q[1] <= rec_cx_q[next_parity_q][11:4];
    ahead_x_q[2] <= rec_cx_q[next_parity_q][11:4] + 8'd1;
    ahead_y_q[0] <= rec_cy_q[next_parity_q][11:4] - 8'd1;
    ahead_y_q[1] <= rec_cy_q[next_parity_q][11:4];
    ahead_y_q[2] <= rec_cy_q[next_parity_q][11:4] + 8'd1;
  end

  assign offset_x = {!result_pos[3], result_pos[2:0]};
  assign offset_y = {!result_pos[7], result_pos[6:4]};
  assign low_x    = {1'b0, ahead_cx_q} + {1'b0, offset_x};
  assign low_y    = {1'b0, ahead_cy_q} + {1'b0, offset_y};

  always_ff @(posedge clk) begin
    if (reset)
      res_q <= 1'b0;
    else
      res_q <= result_valid;
    res_r0_q     <= rec_r0_q[result_parity];
    res_ctx_q    <= rec_ctx_q[result_parity];
    res_entry_q  <= rec_entry_q[result_parity];
    res_rank_q   <= rec_rank_q[result_parity];
    res_ref_q    <= rec_ref_q[result_parity];
    res_cost_q   <= result_cost;
    res_better_q <= result_cost < ahead_best_q;
    res_vec_x_q  <= {ahead_x_q[2'd1 - 2'(offset_x[3]) + 2'(low_x[4])], low_x[3:0]};
    res_vec_y_q  <= {ahead_y_q[2'd1 - 2'(offset_y[3]) + 2'(low_y[4])], low_y[3:0]};
  end

  // The next result's parity is the one the cost unit reports.
  parity_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(result_valid && result_parity != next_parity_q));

  // RANKING
  logic        rank_ctx_q;
  logic        first_valid, list_valid;
  logic [2:0]  first_ref;
  logic [5:0]  first_sel;
  logic [17:0] list_ref;

  me_rank u_rank (
    .clk         (clk),
    .reset       (reset),
    .seed_valid  (seed_valid),
    .seed_ref    (seed_ref),
    .seed_cost   (rank_cost),
    .first_valid (first_valid),
    .first_ref   (first_ref),
    .first_sel   (first_sel),
    .list_valid  (list_valid),
    .list_ref    (list_ref)
  );

  always_ff @(posedge clk)
    if (seed_valid)
      rank_ctx_q <= seed_ctx;

  // DECISION
  // Rank j is held against reference 0 and ranks 1 to j-2; one decision a cycle. Each
  // context keeps the reference of its next rank one-hot, and over_q keeps every seed
  // compared with the limit, so a decision reads no seed by index.
  logic        can_decide [2];
  logic        win        [2];     // the context decides in this cycle
  logic        drop_now   [2];
  logic [5:0]  cand_sel   [2];
  logic [2:0]  cand_ref   [2];
  logic [2:0]  ref_stay   [2];     // candidate of the next cycle without a decision
  logic [2:0]  ref_next   [2];     // and after one
  logic        over_seed  [2];
  logic        decide_ctx;

  function automatic logic [3:0] below(input logic [2:0] rank);
    case (rank)
      3'd3:    return 4'b0001;
      3'd4:    return 4'b0011;
      3'd5:    return 4'b0111;
      3'd6:    return 4'b1111;
      default: return 4'b0000;
    endcase
  endfunction

  function automatic logic [2:0] at_rank(input logic [17:0] list, input logic [2:0] rank);
    case (rank)
      3'd1:    return list[2:0];
      3'd2:    return list[5:3];
      3'd3:    return list[8:6];
      3'd4:    return list[11:9];
      3'd5:    return list[14:12];
      3'd6:    return list[17:15];
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [5:0] one_hot(input logic [2:0] reference);
    for (int k = 0; k < 6; k++)
      one_hot[k] = reference == 3'(k + 1);
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_decide
    logic        first_now, first_known, list_now;
    logic [17:0] list_src;

    // Rank 1 is decided in the cycle the ranking unit finds it.
    assign first_now   = first_valid && rank_ctx_q == 1'(c);
    assign list_now    = list_valid && rank_ctx_q == 1'(c);
    assign first_known = first_q[c] || first_now;
    assign cand_sel[c] = first_now ? first_sel : cand_q[c];
    assign cand_ref[c] = first_now ? first_ref : cand_ref_q[c];
    assign drop_now[c] = closing_q[c] || (cand_sel[c] & over_q[c]) != '0;
    assign over_seed[c] = {1'b0, seed_cost} > limit_q[c];

    // After a drop every later rank drops too, since seeds rise with the rank and the
    // best only falls, so a closing context needs no results to decide.
    assign can_decide[c] = busy_q[c] && r0_done_q[c] && !ready_q[c] && next_q[c] <= 3'd6 &&
                           (next_q[c] == 3'd1 ? first_known : ranked_q[c]) && !res_q &&
                           (closing_q[c] || (!stale_q[c] && !recheck_q[c] && (open_q[c] & below(next_q[c])) == '0));
    assign win[c]      = can_decide[c] && (older_q == 1'(c) || !can_decide[1-c]);

    assign list_src    = list_now ? list_ref : list_q[c];
    assign ref_stay[c] = (next_q[c] == 3'd1 || !list_now) ? cand_ref[c] : at_rank(list_ref, next_q[c]);
    assign ref_next[c] = at_rank(list_src, next_q[c] + 3'd1);
  end

  assign decide_ctx = can_decide[older_q] ? older_q : !older_q;

  // Seed, centre and slot of each context's candidate
  logic [15:0] cand_seed [2];
  logic [11:0] cand_cx   [2];
  logic [11:0] cand_cy   [2];
  logic [3:0]  cand_slot [2];

  always_comb
    for (int c = 0; c < 2; c++) begin
      cand_seed[c] = '0;
      cand_cx[c]   = '0;
      cand_cy[c]   = '0;
      cand_slot[c] = '0;
      for (int k = 0; k < 6; k++)
        if (cand_sel[c][k]) begin
          cand_seed[c] = cand_seed[c] | seed_q[c][k];
          cand_cx[c]   = cand_cx[c] | centre_x_q[c][k];
          cand_cy[c]   = cand_cy[c] | centre_y_q[c][k];
          cand_slot[c] = cand_slot[c] | win_slot[4*(6*c+k) +: 4];
        end
    end

  // LAUNCH
  // An R0 search takes a free context, or reserves one whose remaining ranks all drop.
  logic        free_ctx;
  logic        any_free;
  logic        closing_free;
  logic [2:0]  r0_ptr_q;
  logic [3:0]  r0_hit_q, hit_now, hit_next;
  logic [1:0]  r0_block;
  logic [3:0]  r0_cand_slot;
  logic [3:0]  r0_ok;
  logic        r0_can;
  logic        surv_can [2];
  logic [3:0]  surv_slot [2];
  logic        take_r0, take_ctx;
  logic        launch_ctx;

  assign closing_free = (closing_q[0] && !reserve_q[0]) || (closing_q[1] && !reserve_q[1]);
  assign any_free     = !busy_q[0] || !busy_q[1] || closing_free;
  assign free_ctx     = (!busy_q[0] || !busy_q[1]) ? busy_q[0] : !(closing_q[0] && !reserve_q[0]);
  // The next reference-0 search is the oldest block's, found by its tag. The
  // match is registered, for the tag now and the one after it, to keep the
  // compare off the launch path. It sees a block's rows a cycle late.
  always_comb
    for (int e = 0; e < 4; e++) begin
      hit_now[e]  = entry_rows_valid[e] && entry_tag[3*e +: 3] == r0_ptr_q;
      hit_next[e] = entry_rows_valid[e] && entry_tag[3*e +: 3] == r0_ptr_q + 3'd1;
    end

  always_ff @(posedge clk)
    if (reset)
      r0_hit_q <= '0;
    else
      r0_hit_q <= take_r0 ? hit_next : hit_now;

  always_comb begin
    r0_block = '0;
    for (int e = 0; e < 4; e++)
      if (r0_hit_q[e])
        r0_block = 2'(e);
  end

  assign r0_cand_slot = r0_slot[4*r0_block +: 4];
  assign r0_can       = (r0_hit_q & r0_ok) != '0;

  for (genvar e = 0; e < 4; e++) begin : g_r0_ok
    assign r0_ok[e] = entry_rows_valid[e] && r0_full[e] && !slot_filling[r0_slot[4*e +: 4] ^ 4'd1];
  end

  // The slot and centre of a survivor are taken at its decision.
  for (genvar c = 0; c < 2; c++) begin : g_surv
    logic [3:0] index;

    assign index        = 4'(c * 6) + 4'(ready_ref_q[c]) - 4'd1;
    assign surv_slot[c] = ready_slot_q[c];
    assign surv_can[c]  = ready_q[c] && win_full[index] && !slot_filling[ready_slot_q[c] ^ 4'd1];
  end

  assign take_r0    = launch_ready && any_free && r0_can;
  assign take_ctx   = launch_ready && !take_r0 && (surv_can[0] || surv_can[1]);
  assign launch_ctx = surv_can[older_q] ? older_q : !older_q;
  assign launch     = take_r0 || take_ctx;

  // Launch fields
  logic [2:0]  l_entry;
  logic [1:0]  l_block;
  logic [2:0]  l_rank, l_ref;
  logic [11:0] l_cx, l_cy;

  assign l_entry = take_r0 ? r0_ptr_q : entry_q[launch_ctx];
  assign l_block     = take_r0 ? r0_block : block_entry_q[launch_ctx];
  assign l_rank  = take_r0 ? 3'd0 : ready_rank_q[launch_ctx];
  assign l_ref   = take_r0 ? 3'd0 : ready_ref_q[launch_ctx];
  assign l_cx    = take_r0 ? entry_c0_x[12*r0_block +: 12] : ready_cx_q[launch_ctx];
  assign l_cy    = take_r0 ? entry_c0_y[12*r0_block +: 12] : ready_cy_q[launch_ctx];

  assign launch_slot   = take_r0 ? r0_cand_slot : surv_slot[launch_ctx];
  assign launch_entry  = l_block;
  assign launch_parity = parity_q;

  // COST PARAMETERS
  // The operands are read from the search record a cycle after the launch, their
  // difference is formed in two halves of 7 bits a cycle later, and the base goes to the
  // cost unit a cycle after that, long before the first candidate.
  logic        param_stage_q, param_half_q;
  logic        stage_parity_q, half_parity_q, param_parity_q;
  logic [11:0] param_cx_q, param_cy_q;
  logic [12:0] param_pf_x_q, param_pf_y_q;
  logic [7:0]  base_low_x_q, base_low_y_q;       // bit 7 borrows from the upper half
  logic [6:0]  base_high_x_q, base_high_y_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      param_stage_q <= 1'b0;
      param_half_q  <= 1'b0;
      param_en      <= 1'b0;
    end else begin
      param_stage_q <= launch;
      param_half_q  <= param_stage_q;
      param_en      <= param_half_q;
    end
    stage_parity_q <= parity_q;
    half_parity_q  <= stage_parity_q;
    param_parity_q <= half_parity_q;
    param_cx_q     <= rec_cx_q[stage_parity_q];
    param_cy_q     <= rec_cy_q[stage_parity_q];
    param_pf_x_q   <= entry_pf_x[13*rec_block_q[stage_parity_q] +: 13];
    param_pf_y_q   <= entry_pf_y[13*rec_block_q[stage_parity_q] +: 13];
    base_low_x_q   <= {1'b0, param_cx_q[6:0]} - {1'b0, param_pf_x_q[6:0]};
    base_low_y_q   <= {1'b0, param_cy_q[6:0]} - {1'b0, param_pf_y_q[6:0]};
    base_high_x_q  <= 7'(signed'(param_cx_q[11:7])) - 7'(signed'(param_pf_x_q[12:7]));
    base_high_y_q  <= 7'(signed'(param_cy_q[11:7])) - 7'(signed'(param_pf_y_q[12:7]));
  end

  assign param_parity = param_parity_q;
  assign param_base_x = {base_high_x_q - 7'(base_low_x_q[7]), base_low_x_q[6:0]};
  assign param_base_y = {base_high_y_q - 7'(base_low_y_q[7]), base_low_y_q[6:0]};

  assign r0_launch       = take_r0;
  assign r0_launch_entry = r0_block;

  // Context update events
  logic       free_now    [2];
  logic       direct      [2];
  logic       reserve_set [2];
  logic       release_now [2];
  logic       alloc_now   [2];
  logic [2:0] alloc_entry [2];
  logic [1:0] alloc_block     [2];

  for (genvar c = 0; c < 2; c++) begin : g_alloc
    assign free_now[c]    = busy_q[c] && next_q[c] == 3'd7 && !ready_q[c];
    assign direct[c]      = take_r0 && free_ctx == 1'(c) && (!busy_q[c] || free_now[c]);
    assign reserve_set[c] = take_r0 && free_ctx == 1'(c) && busy_q[c] && !free_now[c];
    assign release_now[c] = free_now[c] && !reserve_q[c] && !direct[c];
    assign alloc_now[c]   = direct[c] || (free_now[c] && reserve_q[c]);
    assign alloc_entry[c] = direct[c] ? r0_ptr_q : reserve_entry_q[c];
    assign alloc_block[c]     = direct[c] ? r0_block : reserve_block_q[c];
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
        r0_ptr_q <= r0_ptr_q + 3'd1;
    end
    if (launch) begin
      rec_r0_q[parity_q]    <= take_r0;
      rec_ctx_q[parity_q]   <= take_r0 ? free_ctx : launch_ctx;
      rec_entry_q[parity_q] <= l_entry;
      rec_block_q[parity_q]     <= l_block;
      rec_rank_q[parity_q]  <= l_rank;
      rec_ref_q[parity_q]   <= l_ref;
      rec_cx_q[parity_q]    <= l_cx;
      rec_cy_q[parity_q]    <= l_cy;
    end
  end

  // SLOT HOLD AND RELEASE
  always_comb begin
    slot_hold = '0;
    for (int s = 0; s < 16; s++) begin
      if (search_active && search_slot == 4'(s))
        slot_hold[s] = 1'b1;
      if (r0_full[r0_block] && r0_hit_q[r0_block] && r0_cand_slot == 4'(s))
        slot_hold[s] = 1'b1;
      for (int c = 0; c < 2; c++)
        if (ready_q[c] && surv_slot[c] == 4'(s))
          slot_hold[s] = 1'b1;
    end
  end

  // Slots are freed a cycle after the search or the drop that frees them.
  logic [15:0] drop_slots;

  always_comb begin
    drop_slots = '0;
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 6; k++)
        for (int s = 0; s < 16; s++)
          if (win[c] && drop_now[c] && cand_sel[c][k] && win_slot[4*(6*c+k) +: 4] == 4'(s))
            drop_slots[s] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      slot_release <= '0;
    else
      for (int s = 0; s < 16; s++)
        slot_release[s] <= (search_done && search_done_slot == 4'(s)) || drop_slots[s];
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      older_q <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        busy_q[c]    <= 1'b0;
        r0_done_q[c] <= 1'b0;
        proj_q[c]    <= '0;
        stale_q[c]   <= 1'b0;
        recheck_q[c] <= 1'b0;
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
        // A new limit is compared with the seeds in the cycle after it is formed.
        if (recheck_q[c]) begin
          for (int k = 0; k < 6; k++)
            over_q[c][k] <= {1'b0, seed_q[c][k]} > limit_q[c];
          recheck_q[c] <= 1'b0;
        end
        if (stale_q[c]) begin
          limit_q[c]   <= 17'(best_q[c]) + 17'(margin);
          stale_q[c]   <= 1'b0;
          recheck_q[c] <= 1'b1;
        end
        if (release_now[c]) begin
          busy_q[c]    <= 1'b0;
          closing_q[c] <= 1'b0;
        end

        // new block
        if (alloc_now[c]) begin
          busy_q[c]    <= 1'b1;
          entry_q[c]   <= alloc_entry[c];
          block_entry_q[c]  <= alloc_block[c];
          r0_done_q[c] <= 1'b0;
          proj_q[c]    <= '0;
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
          reserve_block_q[c]     <= r0_block;
        end

      // older context
      if (alloc_now[0] || alloc_now[1])
        older_q <= (busy_q[!alloc_now[1]] && !release_now[!alloc_now[1]]) ? !alloc_now[1] : alloc_now[1];
      else if (release_now[older_q])
        older_q <= !older_q;

      // survivor launched
      if (take_ctx) begin
        ready_q[launch_ctx] <= 1'b0;
        for (int j = 0; j < 4; j++)
          if (ready_rank_q[launch_ctx] == 3'(j + 1))
            open_q[launch_ctx][j] <= 1'b1;
      end

      // search result
      if (res_q) begin
        if (res_r0_q) begin
          best_q[res_ctx_q]    <= res_cost_q;
          stale_q[res_ctx_q]   <= 1'b1;
          r0_done_q[res_ctx_q] <= 1'b1;
        end else if (res_rank_q <= 3'd4 && busy_q[res_ctx_q] && entry_q[res_ctx_q] == res_entry_q) begin
          // merge into the block best
          for (int j = 0; j < 4; j++)
            if (res_rank_q == 3'(j + 1))
              open_q[res_ctx_q][j] <= 1'b0;
          if (res_better_q) begin
            best_q[res_ctx_q]  <= res_cost_q;
            stale_q[res_ctx_q] <= 1'b1;
          end
        end
      end

      // projected centres
      if (proj_out_valid)
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 6; k++)
            if (proj_out_tag[0] == 1'(c) && proj_out_ref == 3'(k)) begin
              proj_q[c][k]     <= 1'b1;
              centre_x_q[c][k] <= proj_centre_x;
              centre_y_q[c][k] <= proj_centre_y;
            end

      // seeds and ranking
      if (seed_valid)
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 6; k++)
            if (seed_ctx == 1'(c) && seed_ref == 3'(k + 1)) begin
              seed_q[c][k] <= seed_cost;
              over_q[c][k] <= over_seed[c];
            end
      if (first_valid)
        first_q[rank_ctx_q] <= 1'b1;
      if (list_valid) begin
        ranked_q[rank_ctx_q] <= 1'b1;
        list_q[rank_ctx_q]   <= list_ref;
      end

      // decision
      for (int c = 0; c < 2; c++) begin
        cand_ref_q[c] <= win[c] ? ref_next[c] : ref_stay[c];
        cand_q[c]     <= one_hot(win[c] ? ref_next[c] : ref_stay[c]);
        if (win[c]) begin
          next_q[c]       <= next_q[c] + 3'd1;
          ready_rank_q[c] <= next_q[c];
          ready_ref_q[c]  <= cand_ref[c];
          ready_slot_q[c] <= cand_slot[c];
          ready_cx_q[c]   <= cand_cx[c];
          ready_cy_q[c]   <= cand_cy[c];
          if (drop_now[c])
            closing_q[c] <= 1'b1;
          else
            ready_q[c] <= 1'b1;
        end
      end
    end
  end

  // A rank's result comes long after the decision of the rank behind it, so it always
  // counts for the decisions that are still open. A closing context may have moved on.
  result_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(res_q && !res_r0_q && res_rank_q <= 3'd4 && busy_q[res_ctx_q] && entry_q[res_ctx_q] == res_entry_q &&
      res_rank_q + 3'd2 > next_q[res_ctx_q]));

  // ENTRY RELEASE
  // A block leaves its entry once it has nothing left to launch, that is when
  // its context frees with every rank decided and no survivor waiting. The array reads
  // the block's rows in the 16 cycles after a launch, so the entry is given
  // back RELEASE_DELAY cycles later, when the last launch has read them all.
  // The block's result slot stays taken until its last beat leaves.
  localparam int RELEASE_DELAY = 20;

  logic [4:0] release_count_q [2];
  logic [1:0] release_entry_q [2];

  for (genvar c = 0; c < 2; c++) begin : g_release
    always_ff @(posedge clk) begin
      if (reset) begin
        release_count_q[c] <= '0;
      end else if (free_now[c]) begin
        release_count_q[c] <= 5'(RELEASE_DELAY);
      end else if (release_count_q[c] != '0) begin
        release_count_q[c] <= release_count_q[c] - 5'd1;
      end
      if (free_now[c])
        release_entry_q[c] <= block_entry_q[c];
    end

    assign release_en[c]          = release_count_q[c] == 5'd1;
    assign release_entry[2*c +: 2] = release_entry_q[c];
  end

  // A context completes a block at most once in a search, far longer than the delay.
  release_spaced: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(free_now[0] && release_count_q[0] != '0) && !(free_now[1] && release_count_q[1] != '0));

  // PROJECTION REQUEST
  assign proj_valid = res_q && res_r0_q;
  assign proj_mv_x  = {res_vec_x_q[11], res_vec_x_q, 3'd0};
  assign proj_mv_y  = {res_vec_y_q[11], res_vec_y_q, 3'd0};
  assign proj_tag   = {3'd0, res_ctx_q};

  // SEED LOOK-UP
  assign look_centre_x = centre_x_q[look_ctx][look_ref - 3'd1];
  assign look_centre_y = centre_y_q[look_ctx][look_ref - 3'd1];
  assign look_pf_x     = entry_pf_x[13*block_entry_q[look_ctx] +: 13];
  assign look_pf_y     = entry_pf_y[13*block_entry_q[look_ctx] +: 13];

  // RESULT BEATS
  // The fields of both contexts' candidates are registered, and the context that decides
  // picks them behind the registers, so that the late choice drives one register.
  logic [2:0]  beat_entry_q [2];
  logic [2:0]  beat_index_q [2];
  logic [15:0] beat_cost_q  [2];
  logic [11:0] beat_vec_x_q [2];
  logic [11:0] beat_vec_y_q [2];
  logic [2:0]  beat_ref_q   [2];
  logic        beat_searched_q;
  logic        beat_ctx_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_en <= 1'b0;
    end else begin
      beat_en <= res_q || (win[0] && drop_now[0]) || (win[1] && drop_now[1]);
    end
    beat_searched_q <= res_q;
    beat_ctx_q      <= !res_q && decide_ctx;
    for (int c = 0; c < 2; c++)
      if (res_q) begin
        beat_entry_q[c] <= res_entry_q;
        beat_index_q[c] <= res_rank_q;
        beat_cost_q[c]  <= res_cost_q;
        beat_vec_x_q[c] <= res_vec_x_q;
        beat_vec_y_q[c] <= res_vec_y_q;
        beat_ref_q[c]   <= res_ref_q;
      end else begin
        beat_entry_q[c] <= entry_q[c];
        beat_index_q[c] <= next_q[c];
        beat_cost_q[c]  <= cand_seed[c];
        beat_vec_x_q[c] <= cand_cx[c];
        beat_vec_y_q[c] <= cand_cy[c];
        beat_ref_q[c]   <= cand_ref[c];
      end
  end

  assign beat_tag      = beat_entry_q[beat_ctx_q];
  assign beat_index    = beat_index_q[beat_ctx_q];
  assign beat_cost     = beat_cost_q[beat_ctx_q];
  assign beat_vec_x    = beat_vec_x_q[beat_ctx_q];
  assign beat_vec_y    = beat_vec_y_q[beat_ctx_q];
  assign beat_ref      = beat_ref_q[beat_ctx_q];
  assign beat_searched = beat_searched_q;

endmodule
