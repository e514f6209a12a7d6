// Seed unit: cost of the centre candidate of each projected window while its rows stream in.
module me_seed (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   lambda,
  input  logic [511:0] cost_table,

  // block copy
  input  logic         copy_start,
  input  logic [1:0]   copy_entry,
  output logic         copy_ready,
  output logic         copy_rd_en,
  output logic [5:0]   copy_rd_addr,
  input  logic         copy_rd_grant,
  input  logic [127:0] rd_data,

  // window rows from the pin register
  input  logic         row_valid,
  input  logic [255:0] row_data,
  input  logic         row_seed,
  input  logic [4:0]   row_index,
  input  logic         row_ctx,
  input  logic [2:0]   row_ref,

  // vector difference of the window centre
  output logic         look_ctx,
  output logic [2:0]   look_ref,
  input  logic [13:0]  look_diff_x,
  input  logic [13:0]  look_diff_y,

  // seed costs
  output logic         seed_valid,
  output logic         seed_ctx,
  output logic [2:0]   seed_ref,
  output logic [15:0]  seed_cost
);

  // Both differences in parallel, chosen by the borrow of one.
  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;
    forward  = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[8] ? backward : forward[7:0];
  endfunction

  function automatic logic [5:0] cost_index(input logic signed [13:0] v);
    logic [13:0] magnitude;
    magnitude = v[13] ? 14'(-v) : 14'(v);
    return (magnitude > 14'd63) ? 6'd63 : 6'(magnitude);
  endfunction

  // COPY LOAD
  logic [4:0] load_count_q;     // rows requested
  logic [4:0] fill_count_q;     // rows shifted in
  logic       loading_q, data_q;
  logic [1:0] copy_entry_q;
  logic       shift_in, rotate;

  assign copy_rd_en   = loading_q && !load_count_q[4];
  assign copy_rd_addr = {copy_entry_q, load_count_q[3:0]};
  assign shift_in     = data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading_q    <= 1'b0;
      load_count_q <= '0;
      fill_count_q <= '0;
      data_q       <= 1'b0;
      copy_ready   <= 1'b0;
    end else begin
      data_q <= copy_rd_en && copy_rd_grant;
      if (copy_start) begin
        loading_q    <= 1'b1;
        load_count_q <= '0;
        fill_count_q <= '0;
        copy_ready   <= 1'b0;
      end else begin
        if (copy_rd_en && copy_rd_grant)
          load_count_q <= load_count_q + 5'd1;
        if (shift_in)
          fill_count_q <= fill_count_q + 5'd1;
        if (shift_in && fill_count_q == 5'd15) begin
          loading_q  <= 1'b0;
          copy_ready <= 1'b1;
        end
      end
    end
    if (copy_start)
      copy_entry_q <= copy_entry;
  end

  // BLOCK COPY
  // Rows shift up on a load and rotate on every seed row, so row r-8 sits at the bottom.
  logic [127:0] copy_q [16];
  logic         copy_clk;
  logic         seed_row;

  assign seed_row = row_valid && row_seed && row_index >= 5'd8 && row_index <= 5'd23;
  assign rotate   = seed_row;

  me_clock_gate u_copy_gate (.clk(clk), .enable(shift_in || rotate), .scan_en(scan_en), .gclk(copy_clk));

  always_ff @(posedge copy_clk) begin
    for (int r = 0; r < 15; r++)
      copy_q[r] <= copy_q[r+1];
    copy_q[15] <= shift_in ? rd_data : copy_q[0];
  end

  // ABSOLUTE DIFFERENCES
  logic [7:0] ad_q [16];
  logic       valid1_q, first1_q, last1_q, ctx1_q;
  logic [2:0] ref1_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid1_q <= 1'b0;
    else
      valid1_q <= seed_row;
    first1_q <= row_index == 5'd8;
    last1_q  <= row_index == 5'd23;
    ctx1_q   <= row_ctx;
    ref1_q   <= row_ref;
    for (int j = 0; j < 16; j++)
      ad_q[j] <= abs_diff(row_data[8*(j+8) +: 8], copy_q[0][8*j +: 8]);
  end

  // ADDER TREE
  logic [9:0]  quad_q [4];
  logic [11:0] sum_q;
  logic        valid2_q, first2_q, last2_q, ctx2_q;
  logic        valid3_q, first3_q, last3_q, ctx3_q;
  logic [2:0]  ref2_q, ref3_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
    {first2_q, last2_q, ctx2_q, ref2_q} <= {first1_q, last1_q, ctx1_q, ref1_q};
    {first3_q, last3_q, ctx3_q, ref3_q} <= {first2_q, last2_q, ctx2_q, ref2_q};
    for (int q = 0; q < 4; q++)
      quad_q[q] <= 10'(ad_q[4*q]) + 10'(ad_q[4*q+1]) + 10'(ad_q[4*q+2]) + 10'(ad_q[4*q+3]);
    sum_q <= 12'(quad_q[0]) + 12'(quad_q[1]) + 12'(quad_q[2]) + 12'(quad_q[3]);
  end

  // VECTOR COST OF THE CENTRE
  // Starts on row 0 of the window and is ready well before row 8.
  logic              look_q, index_q, table_q, sum_v_q, part_q;
  logic signed [13:0] diff_x_q, diff_y_q;
  logic [5:0]        index_x_q, index_y_q;
  logic [7:0]        cost_x_q, cost_y_q;
  logic [8:0]        vcost_q;
  logic [12:0]       part_low_q;
  logic [11:0]       part_high_q;
  logic [16:0]       weighted_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_q  <= 1'b0;
      index_q <= 1'b0;
      table_q <= 1'b0;
      sum_v_q <= 1'b0;
      part_q  <= 1'b0;
    end else begin
      look_q  <= row_valid && row_seed && row_index == 5'd0;
      index_q <= look_q;
      table_q <= index_q;
      sum_v_q <= table_q;
      part_q  <= sum_v_q;
    end
    if (row_valid && row_seed && row_index == 5'd0) begin
      look_ctx <= row_ctx;
      look_ref <= row_ref;
    end
    if (look_q) begin
      diff_x_q <= look_diff_x;
      diff_y_q <= look_diff_y;
    end
    if (index_q) begin
      index_x_q <= cost_index(diff_x_q);
      index_y_q <= cost_index(diff_y_q);
    end
    if (table_q) begin
      cost_x_q <= cost_table[8*index_x_q +: 8];
      cost_y_q <= cost_table[8*index_y_q +: 8];
    end
    if (sum_v_q)
      vcost_q <= 9'(cost_x_q) + 9'(cost_y_q);
    if (part_q) begin
      part_low_q  <= 13'(lambda) * 13'(vcost_q[4:0]);
      part_high_q <= 12'(lambda) * 12'(vcost_q[8:5]);
    end
    weighted_q <= 17'(part_low_q) + {part_high_q, 5'd0};
  end

  // ACCUMULATE
  // The accumulator starts at the weighted vector cost, so the last row gives the seed.
  logic [17:0] acc_q;

  always_ff @(posedge clk) begin
    if (reset)
      seed_valid <= 1'b0;
    else
      seed_valid <= valid3_q && last3_q;
    if (valid3_q)
      acc_q <= (first3_q ? 18'(weighted_q) : acc_q) + 18'(sum_q);
    seed_ctx <= ctx3_q;
    seed_ref <= ref3_q;
  end

  assign seed_cost = (acc_q > 18'd65535) ? 16'hffff : acc_q[15:0];

endmodule
