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

  // window centre and predicted vector of the seed window
  output logic         look_ctx,
  output logic [2:0]   look_ref,
  input  logic [11:0]  look_centre_x,
  input  logic [11:0]  look_centre_y,
  input  logic [12:0]  look_pf_x,
  input  logic [12:0]  look_pf_y,

  // seed costs
  output logic         seed_valid,
  output logic         seed_ctx,
  output logic [2:0]   seed_ref,
  output logic [15:0]  seed_cost,
  output logic [15:0]  rank_cost         // copy of seed_cost for the ranking unit
);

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
  // A negative difference is kept as its complement, and its +1 joins the tree below.
  logic [7:0]  ad_d [16];
  logic [15:0] neg_d;
  logic [7:0]  ad_q [16];
  logic [15:0] neg_q;
  logic        valid1_q, first1_q, last1_q, ctx1_q, row0_q;
  logic [2:0]  ref1_q;

  always_comb
    for (int j = 0; j < 16; j++) begin
      logic [8:0] diff;
      diff     = {1'b0, row_data[8*(j+8) +: 8]} - {1'b0, copy_q[0][8*j +: 8]};
      ad_d[j]  = diff[7:0] ^ {8{diff[8]}};
      neg_d[j] = diff[8];
    end

  always_ff @(posedge clk) begin
    if (reset)
      valid1_q <= 1'b0;
    else
      valid1_q <= seed_row;
    first1_q <= row_index == 5'd8;
    last1_q  <= row_index == 5'd23;
    row0_q   <= row_valid && row_seed && row_index == 5'd0;
    ctx1_q   <= row_ctx;
    ref1_q   <= row_ref;
    ad_q     <= ad_d;
    neg_q    <= neg_d;
  end

  // 3:2 COMPRESSOR
  // Sum and carry words of three words; the carry word's bit 0 takes a spare bit.
  localparam int WIDTH = 18;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c, input logic carry_in);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], carry_in, a ^ b ^ c};
  endfunction

  // ADDER TREE
  // As in the array rows: four levels to four words, with the +1 of each negative
  // difference in bit 0 of a carry word or in a first-level half adder.
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] quad_d [4];
  logic [WIDTH-1:0] pair_a, pair_b;
  logic [11:0]      quad_q [4];
  logic             valid2_q, first2_q, last2_q, ctx2_q;
  logic [2:0]       ref2_q;

  assign pair_a = {16'd0, neg_q[12] & neg_q[13], neg_q[12] ^ neg_q[13]};
  assign pair_b = {16'd0, neg_q[14] & neg_q[15], neg_q[14] ^ neg_q[15]};

  always_comb begin
    for (int t = 0; t < 5; t++)
      {level1[2*t+1], level1[2*t]} = compress(WIDTH'(ad_q[3*t]), WIDTH'(ad_q[3*t+1]), WIDTH'(ad_q[3*t+2]), neg_q[t]);
    {level1[11], level1[10]} = compress(WIDTH'(ad_q[15]), pair_a, pair_b, neg_q[5]);
    for (int t = 0; t < 4; t++)
      {level2[2*t+1], level2[2*t]} = compress(level1[3*t], level1[3*t+1], level1[3*t+2], neg_q[6+t]);
    for (int t = 0; t < 2; t++)
      {level3[2*t+1], level3[2*t]} = compress(level2[3*t], level2[3*t+1], level2[3*t+2], neg_q[10+t]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int t = 0; t < 2; t++)
      {quad_d[2*t+1], quad_d[2*t]} = compress(level3[3*t], level3[3*t+1], level3[3*t+2], 1'b0);
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid2_q <= 1'b0;
    else
      valid2_q <= valid1_q;
    {first2_q, last2_q, ctx2_q, ref2_q} <= {first1_q, last1_q, ctx1_q, ref1_q};
    for (int w = 0; w < 4; w++)
      quad_q[w] <= quad_d[w][11:0];
  end

  // VECTOR COST OF THE CENTRE
  // Starts a cycle after row 0 of the window and is ready before row 8 reaches the
  // accumulator. The look-up starts from the registered row fields, its operands are
  // taken a stage ahead of the difference, and the difference is formed in two halves of
  // 7 bits.
  logic               look_q, diff_q, join_q, index_q, table_q, sum_v_q, part_q;
  logic signed [11:0] centre_x_q, centre_y_q;
  logic signed [12:0] pf_x_q, pf_y_q;
  logic [7:0]         low_x_q, low_y_q;       // bit 7 borrows from the upper half
  logic [6:0]         high_x_q, high_y_q;
  logic signed [13:0] diff_x_q, diff_y_q;
  logic [5:0]         index_x_q, index_y_q;
  logic [7:0]         cost_x_q, cost_y_q;
  logic [8:0]         vcost_q;
  logic [16:0]        part_words_q [2];       // lambda x vcost as two words
  logic [7:0]         lambda_q;               // local copy, the configuration holds for a frame

  logic [WIDTH-1:0] row    [9];
  logic [WIDTH-1:0] part1  [6];
  logic [WIDTH-1:0] part2  [4];
  logic [WIDTH-1:0] part3  [3];
  logic [WIDTH-1:0] part_d [2];

  always_comb begin
    for (int i = 0; i < 9; i++)
      row[i] = vcost_q[i] ? WIDTH'(lambda_q) << i : '0;
    for (int t = 0; t < 3; t++)
      {part1[2*t+1], part1[2*t]} = compress(row[3*t], row[3*t+1], row[3*t+2], 1'b0);
    for (int t = 0; t < 2; t++)
      {part2[2*t+1], part2[2*t]} = compress(part1[3*t], part1[3*t+1], part1[3*t+2], 1'b0);
    {part3[1], part3[0]} = compress(part2[0], part2[1], part2[2], 1'b0);
    part3[2] = part2[3];
    {part_d[1], part_d[0]} = compress(part3[0], part3[1], part3[2], 1'b0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      look_q  <= 1'b0;
      diff_q  <= 1'b0;
      join_q  <= 1'b0;
      index_q <= 1'b0;
      table_q <= 1'b0;
      sum_v_q <= 1'b0;
      part_q  <= 1'b0;
    end else begin
      look_q  <= row0_q;
      diff_q  <= look_q;
      join_q  <= diff_q;
      index_q <= join_q;
      table_q <= index_q;
      sum_v_q <= table_q;
      part_q  <= sum_v_q;
    end
    lambda_q <= lambda;
    if (row0_q) begin
      look_ctx <= ctx1_q;
      look_ref <= ref1_q;
    end
    if (look_q) begin
      centre_x_q <= look_centre_x;
      centre_y_q <= look_centre_y;
      pf_x_q     <= look_pf_x;
      pf_y_q     <= look_pf_y;
    end
    if (diff_q) begin
      low_x_q  <= {1'b0, centre_x_q[6:0]} - {1'b0, pf_x_q[6:0]};
      low_y_q  <= {1'b0, centre_y_q[6:0]} - {1'b0, pf_y_q[6:0]};
      high_x_q <= 7'(signed'(centre_x_q[11:7])) - 7'(signed'(pf_x_q[12:7]));
      high_y_q <= 7'(signed'(centre_y_q[11:7])) - 7'(signed'(pf_y_q[12:7]));
    end
    if (join_q) begin
      diff_x_q <= {high_x_q - 7'(low_x_q[7]), low_x_q[6:0]};
      diff_y_q <= {high_y_q - 7'(low_y_q[7]), low_y_q[6:0]};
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
    if (part_q)
      for (int w = 0; w < 2; w++)
        part_words_q[w] <= part_d[w][16:0];
  end

  // ACCUMULATE
  // The accumulator is two words, started at the vector cost, and takes a row with three
  // levels of compressors.
  logic [WIDTH-1:0] acc_q [2];
  logic [WIDTH-1:0] base  [2];
  logic [WIDTH-1:0] add1  [4];
  logic [WIDTH-1:0] add2  [3];
  logic [WIDTH-1:0] acc_d [2];
  logic             valid3_q, last3_q, ctx3_q;
  logic [2:0]       ref3_q;

  always_comb begin
    base[0] = first2_q ? WIDTH'(part_words_q[0]) : acc_q[0];
    base[1] = first2_q ? WIDTH'(part_words_q[1]) : acc_q[1];
    {add1[1], add1[0]} = compress(base[0], base[1], WIDTH'(quad_q[0]), 1'b0);
    {add1[3], add1[2]} = compress(WIDTH'(quad_q[1]), WIDTH'(quad_q[2]), WIDTH'(quad_q[3]), 1'b0);
    {add2[1], add2[0]} = compress(add1[0], add1[1], add1[2], 1'b0);
    add2[2] = add1[3];
    {acc_d[1], acc_d[0]} = compress(add2[0], add2[1], add2[2], 1'b0);
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid3_q <= 1'b0;
    else
      valid3_q <= valid2_q;
    if (valid2_q)
      acc_q <= acc_d;
    {last3_q, ctx3_q, ref3_q} <= {last2_q, ctx2_q, ref2_q};
  end

  // SEED
  // The two words are added in groups of three bits, each with its sum for a carry in of
  // 0 and of 1, so that only the carries from group to group form a chain. The ranking
  // unit reads its own copy of the result, which halves the load on each register.
  logic [2:0]  group_sum0 [6];
  logic [2:0]  group_sum1 [6];
  logic [5:0]  group_gen, group_prop;
  logic [17:0] seed_sum;
  logic [15:0] seed_limited;

  always_comb begin
    logic carry;
    for (int j = 0; j < 6; j++) begin
      {group_gen[j], group_sum0[j]} = {1'b0, acc_q[0][3*j +: 3]} + {1'b0, acc_q[1][3*j +: 3]};
      group_sum1[j] = acc_q[0][3*j +: 3] + acc_q[1][3*j +: 3] + 3'd1;
      group_prop[j] = (acc_q[0][3*j +: 3] ^ acc_q[1][3*j +: 3]) == 3'b111;
    end
    carry = 1'b0;
    for (int j = 0; j < 6; j++) begin
      seed_sum[3*j +: 3] = carry ? group_sum1[j] : group_sum0[j];
      carry              = group_gen[j] | (group_prop[j] & carry);
    end
  end

  assign seed_limited = seed_sum[15:0] | {16{seed_sum[17:16] != 2'd0}};

  always_ff @(posedge clk) begin
    if (reset)
      seed_valid <= 1'b0;
    else
      seed_valid <= valid3_q && last3_q;
    seed_ctx  <= ctx3_q;
    seed_ref  <= ref3_q;
    seed_cost <= seed_limited;
    rank_cost <= seed_limited;
  end

endmodule
