// seaward_me: integer motion search engine of one AV1 encode pipe.
module seaward_me #(
  parameter int ARRAY_ROWS = 16
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // window data
  input  logic         wdat_valid,
  input  logic [255:0] wdat_data,

  // block input
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,

  // window requests
  output logic         wreq_valid,
  input  logic         wreq_ready,
  output logic [31:0]  wreq_addr,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // registers
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic core_reset, apb_reset;
  logic core_port_reset, apb_port_reset;

  me_reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .reset(core_reset), .port_reset(core_port_reset));
  me_reset_sync u_apb_reset  (.clk(apb_clk),  .rst_n(apb_rst_n),  .test_mode(test_mode), .reset(apb_reset), .port_reset(apb_port_reset));

  // REGISTERS AND CONFIGURATION
  logic [7:0]   cfg_lambda, lambda;
  logic [15:0]  cfg_margin, margin;
  logic [55:0]  cfg_dist, distance;
  logic [511:0] cfg_table, cost_table;
  logic         start_toggle, done_toggle;
  logic         apb_reset_level, apb_reset_ack;
  logic         core_reset_level, core_reset_ack;
  logic         core_busy;
  logic         frame_start, frame_done, engine_busy;

  me_regs #(.ARRAY_ROWS(ARRAY_ROWS)) u_regs (
    .apb_clk          (apb_clk),
    .apb_reset        (apb_reset),
    .apb_port_reset   (apb_port_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_lambda       (cfg_lambda),
    .cfg_margin       (cfg_margin),
    .cfg_dist         (cfg_dist),
    .cfg_table        (cfg_table),
    .start_toggle     (start_toggle),
    .apb_reset_level  (apb_reset_level),
    .core_reset_ack   (core_reset_ack),
    .done_toggle      (done_toggle),
    .core_busy        (core_busy),
    .core_reset_level (core_reset_level),
    .apb_reset_ack    (apb_reset_ack)
  );

  me_config_capture u_config (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .cfg_lambda_in    (cfg_lambda),
    .cfg_margin_in    (cfg_margin),
    .cfg_dist_in      (cfg_dist),
    .cfg_table_in     (cfg_table),
    .start_toggle     (start_toggle),
    .apb_reset_level  (apb_reset_level),
    .core_reset_ack   (core_reset_ack),
    .scan_en          (scan_en),
    .lambda           (lambda),
    .margin           (margin),
    .distance         (distance),
    .cost_table       (cost_table),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .engine_busy      (engine_busy),
    .done_toggle      (done_toggle),
    .core_busy        (core_busy),
    .core_reset_level (core_reset_level),
    .apb_reset_ack    (apb_reset_ack)
  );

  // BLOCK BUFFER
  logic [3:0]   entry_desc_valid, entry_rows_valid;
  logic [11:0]  entry_tag;
  logic [47:0]  entry_pos_x, entry_pos_y, entry_c0_x, entry_c0_y;
  logic [51:0]  entry_pf_x, entry_pf_y;
  logic [1:0]   entry_release;
  logic [3:0]   entry_release_index;
  logic [7:0]   result_room;
  logic         result_alloc, result_alloc_last;
  logic [2:0]   result_alloc_tag;
  logic         blk_rd_en, copy_rd_en, copy_rd_grant;
  logic [5:0]   blk_rd_addr, copy_rd_addr;
  logic [127:0] blk_rd_data;

  me_block_buffer u_block (
    .clk              (core_clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .frame_start      (frame_start),
    .blk_valid        (blk_valid),
    .blk_data         (blk_data),
    .blk_ready        (blk_ready),
    .entry_desc_valid (entry_desc_valid),
    .entry_rows_valid (entry_rows_valid),
    .entry_tag        (entry_tag),
    .entry_pos_x      (entry_pos_x),
    .entry_pos_y      (entry_pos_y),
    .entry_pf_x       (entry_pf_x),
    .entry_pf_y       (entry_pf_y),
    .entry_c0_x       (entry_c0_x),
    .entry_c0_y       (entry_c0_y),
    .release_en       (entry_release),
    .release_entry    (entry_release_index),
    .result_room      (result_room),
    .alloc_en         (result_alloc),
    .alloc_tag        (result_alloc_tag),
    .alloc_last       (result_alloc_last),
    .array_rd_en      (blk_rd_en),
    .array_rd_addr    (blk_rd_addr),
    .copy_rd_en       (copy_rd_en),
    .copy_rd_addr     (copy_rd_addr),
    .copy_rd_grant    (copy_rd_grant),
    .rd_data          (blk_rd_data)
  );

  // WINDOW BUFFER
  logic         row_valid;
  logic [255:0] row_data;
  logic         wr_en, win_rd_en, win_rd_valid;
  logic [3:0]   wr_slot, win_rd_slot;
  logic [4:0]   wr_row, win_rd_row;
  logic [255:0] win_rd_data;

  me_window_buffer u_window (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wdat_valid (wdat_valid),
    .wdat_data  (wdat_data),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .wr_en      (wr_en),
    .wr_slot    (wr_slot),
    .wr_row     (wr_row),
    .rd_en      (win_rd_en),
    .rd_slot    (win_rd_slot),
    .rd_row     (win_rd_row),
    .rd_valid   (win_rd_valid),
    .rd_data    (win_rd_data)
  );

  // ARRAY AND COST
  logic        launch, launch_ready, launch_parity;
  logic [3:0]  launch_slot;
  logic [1:0]  launch_entry;
  logic        search_active, search_done;
  logic [9:0]  search_left;
  logic [3:0]  search_slot, search_done_slot;
  logic        cand_valid, cand_first, cand_parity, cand_parity_next;
  logic [33:0] weighted;
  logic [47:0] total;
  logic        param_en, param_parity;
  logic [13:0] param_base_x, param_base_y;
  logic        result_valid, result_parity;
  logic [15:0] result_cost;
  logic [7:0]  result_pos;

  me_array #(.ARRAY_ROWS(ARRAY_ROWS)) u_array (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .launch           (launch),
    .launch_slot      (launch_slot),
    .launch_entry     (launch_entry),
    .launch_parity    (launch_parity),
    .launch_ready     (launch_ready),
    .search_active    (search_active),
    .search_left      (search_left),
    .search_slot      (search_slot),
    .search_done      (search_done),
    .search_done_slot (search_done_slot),
    .win_rd_en        (win_rd_en),
    .win_rd_slot      (win_rd_slot),
    .win_rd_row       (win_rd_row),
    .win_rd_valid     (win_rd_valid),
    .win_rd_data      (win_rd_data),
    .blk_rd_en        (blk_rd_en),
    .blk_rd_addr      (blk_rd_addr),
    .blk_rd_data      (blk_rd_data),
    .cand_valid       (cand_valid),
    .cand_first       (cand_first),
    .cand_parity      (cand_parity),
    .cand_parity_next (cand_parity_next),
    .weighted         (weighted),
    .total            (total)
  );

  me_cost u_cost (
    .clk              (core_clk),
    .reset            (core_reset),
    .lambda           (lambda),
    .cost_table       (cost_table),
    .param_en         (param_en),
    .param_parity     (param_parity),
    .param_base_x     (param_base_x),
    .param_base_y     (param_base_y),
    .cand_valid       (cand_valid),
    .cand_first       (cand_first),
    .cand_parity      (cand_parity),
    .cand_parity_next (cand_parity_next),
    .weighted         (weighted),
    .total            (total),
    .result_valid     (result_valid),
    .result_parity    (result_parity),
    .result_cost      (result_cost),
    .result_pos       (result_pos)
  );

  // SEEDS
  logic        copy_start, copy_ready;
  logic [1:0]  copy_entry;
  logic        row_seed, row_ctx;
  logic [4:0]  row_index;
  logic [2:0]  row_ref;
  logic        look_ctx;
  logic [2:0]  look_ref;
  logic [11:0] look_centre_x, look_centre_y;
  logic [12:0] look_pf_x, look_pf_y;
  logic        seed_valid, seed_ctx;
  logic [2:0]  seed_ref;
  logic [15:0] seed_cost, rank_cost;

  me_seed u_seed (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lambda        (lambda),
    .cost_table    (cost_table),
    .copy_start    (copy_start),
    .copy_entry    (copy_entry),
    .copy_ready    (copy_ready),
    .copy_rd_en    (copy_rd_en),
    .copy_rd_addr  (copy_rd_addr),
    .copy_rd_grant (copy_rd_grant),
    .rd_data       (blk_rd_data),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_seed      (row_seed),
    .row_index     (row_index),
    .row_ctx       (row_ctx),
    .row_ref       (row_ref),
    .look_ctx      (look_ctx),
    .look_ref      (look_ref),
    .look_centre_x (look_centre_x),
    .look_centre_y (look_centre_y),
    .look_pf_x     (look_pf_x),
    .look_pf_y     (look_pf_y),
    .seed_valid    (seed_valid),
    .seed_ctx      (seed_ctx),
    .seed_ref      (seed_ref),
    .seed_cost     (seed_cost),
    .rank_cost     (rank_cost)
  );

  // PROJECTION
  logic        proj_valid, proj_out_valid, proj_out_first;
  logic [15:0] proj_mv_x, proj_mv_y;
  logic [3:0]  proj_tag, proj_out_tag;
  logic [2:0]  proj_out_ref;
  logic [11:0] proj_centre_x, proj_centre_y;

  me_projection u_projection (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_valid  (proj_valid),
    .mv0_x     (proj_mv_x),
    .mv0_y     (proj_mv_y),
    .distance  (distance),
    .in_tag    (proj_tag),
    .out_valid (proj_out_valid),
    .out_first (proj_out_first),
    .out_ref   (proj_out_ref),
    .out_tag   (proj_out_tag),
    .centre_x  (proj_centre_x),
    .centre_y  (proj_centre_y)
  );

  // FETCH
  logic         r0_launch;
  logic [1:0]   r0_launch_entry;
  logic [3:0]   r0_full;
  logic [15:0]  r0_slot;
  logic [1:0]   ctx_busy, ctx_alloc, ctx_r0_running, ctx_unranked;
  logic [11:0]  ctx_centre_valid;
  logic [1:0]   ctx_first_now;
  logic         ctx_older;
  logic [3:0]   ctx_entry;
  logic [143:0] ctx_centre_x, ctx_centre_y;
  logic [11:0]  win_full;
  logic [47:0]  win_slot;
  logic [15:0]  slot_hold, slot_release, slot_filling;

  me_fetch u_fetch (
    .clk              (core_clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .wreq_valid       (wreq_valid),
    .wreq_ready       (wreq_ready),
    .wreq_addr        (wreq_addr),
    .row_valid        (row_valid),
    .wr_en            (wr_en),
    .wr_slot          (wr_slot),
    .wr_row           (wr_row),
    .row_seed         (row_seed),
    .row_index        (row_index),
    .row_ctx          (row_ctx),
    .row_ref          (row_ref),
    .entry_desc_valid (entry_desc_valid),
    .entry_tag        (entry_tag),
    .entry_pos_x      (entry_pos_x),
    .entry_pos_y      (entry_pos_y),
    .entry_c0_x       (entry_c0_x),
    .entry_c0_y       (entry_c0_y),
    .r0_launch        (r0_launch),
    .r0_launch_entry  (r0_launch_entry),
    .r0_full          (r0_full),
    .r0_slot          (r0_slot),
    .ctx_busy         (ctx_busy),
    .ctx_alloc        (ctx_alloc),
    .ctx_older        (ctx_older),
    .ctx_entry        (ctx_entry),
    .ctx_centre_valid (ctx_centre_valid),
    .ctx_first_now    (ctx_first_now),
    .first_centre_x   (proj_centre_x),
    .first_centre_y   (proj_centre_y),
    .ctx_r0_running   (ctx_r0_running),
    .search_left      (search_left),
    .ctx_unranked     (ctx_unranked),
    .ctx_centre_x     (ctx_centre_x),
    .ctx_centre_y     (ctx_centre_y),
    .win_full         (win_full),
    .win_slot         (win_slot),
    .slot_hold        (slot_hold),
    .slot_release     (slot_release),
    .slot_filling     (slot_filling),
    .copy_start       (copy_start),
    .copy_entry       (copy_entry),
    .copy_ready       (copy_ready)
  );

  // SCHEDULER
  logic        beat_en, beat_searched;
  logic [2:0]  beat_tag;
  logic [2:0]  beat_index, beat_ref;
  logic [15:0] beat_cost;
  logic [11:0] beat_vec_x, beat_vec_y;

  me_scheduler u_scheduler (
    .clk              (core_clk),
    .reset            (core_reset),
    .margin           (margin),
    .entry_rows_valid (entry_rows_valid),
    .entry_tag        (entry_tag),
    .release_en       (entry_release),
    .release_entry    (entry_release_index),
    .entry_pf_x       (entry_pf_x),
    .entry_pf_y       (entry_pf_y),
    .entry_c0_x       (entry_c0_x),
    .entry_c0_y       (entry_c0_y),
    .r0_full          (r0_full),
    .r0_slot          (r0_slot),
    .win_full         (win_full),
    .win_slot         (win_slot),
    .slot_filling     (slot_filling),
    .slot_hold        (slot_hold),
    .slot_release     (slot_release),
    .r0_launch        (r0_launch),
    .r0_launch_entry  (r0_launch_entry),
    .ctx_busy         (ctx_busy),
    .ctx_alloc        (ctx_alloc),
    .ctx_older        (ctx_older),
    .ctx_entry        (ctx_entry),
    .ctx_centre_valid (ctx_centre_valid),
    .ctx_first_now    (ctx_first_now),
    .ctx_r0_running   (ctx_r0_running),
    .ctx_unranked     (ctx_unranked),
    .ctx_centre_x     (ctx_centre_x),
    .ctx_centre_y     (ctx_centre_y),
    .launch_ready     (launch_ready),
    .launch           (launch),
    .launch_slot      (launch_slot),
    .launch_entry     (launch_entry),
    .launch_parity    (launch_parity),
    .search_active    (search_active),
    .search_slot      (search_slot),
    .search_done      (search_done),
    .search_done_slot (search_done_slot),
    .param_en         (param_en),
    .param_parity     (param_parity),
    .param_base_x     (param_base_x),
    .param_base_y     (param_base_y),
    .result_valid     (result_valid),
    .result_parity    (result_parity),
    .result_cost      (result_cost),
    .result_pos       (result_pos),
    .proj_valid       (proj_valid),
    .proj_mv_x        (proj_mv_x),
    .proj_mv_y        (proj_mv_y),
    .proj_tag         (proj_tag),
    .proj_out_valid   (proj_out_valid),
    .proj_out_first   (proj_out_first),
    .proj_out_ref     (proj_out_ref),
    .proj_out_tag     (proj_out_tag),
    .proj_centre_x    (proj_centre_x),
    .proj_centre_y    (proj_centre_y),
    .seed_valid       (seed_valid),
    .seed_ctx         (seed_ctx),
    .seed_ref         (seed_ref),
    .seed_cost        (seed_cost),
    .rank_cost        (rank_cost),
    .look_ctx         (look_ctx),
    .look_ref         (look_ref),
    .look_centre_x    (look_centre_x),
    .look_centre_y    (look_centre_y),
    .look_pf_x        (look_pf_x),
    .look_pf_y        (look_pf_y),
    .beat_en          (beat_en),
    .beat_tag         (beat_tag),
    .beat_index       (beat_index),
    .beat_cost        (beat_cost),
    .beat_vec_x       (beat_vec_x),
    .beat_vec_y       (beat_vec_y),
    .beat_ref         (beat_ref),
    .beat_searched    (beat_searched)
  );

  // RESULTS
  me_result u_result (
    .clk           (core_clk),
    .reset         (core_reset),
    .port_reset    (core_port_reset),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .busy          (engine_busy),
    .wr_en         (beat_en),
    .wr_tag        (beat_tag),
    .wr_index      (beat_index),
    .wr_cost       (beat_cost),
    .wr_vec_x      (beat_vec_x),
    .wr_vec_y      (beat_vec_y),
    .wr_ref        (beat_ref),
    .wr_searched   (beat_searched),
    .alloc_en      (result_alloc),
    .alloc_tag     (result_alloc_tag),
    .alloc_last    (result_alloc_last),
    .room          (result_room),
    .frame_done    (frame_done),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule
