// Projection of the reference-0 vector to references 1 to 6 by order-hint distance.

module me_projection (
  input  logic          clk,
  input  logic          reset,
  input  logic          in_valid,
  input  logic [15:0]   mv0_x,
  input  logic [15:0]   mv0_y,
  input  logic [55:0]   distance,
  input  logic [3:0]    in_tag,
  output logic          out_valid,     // one reference a cycle, 1 to 6 in turn
  output logic          out_first,     // reference 1
  output logic [2:0]    out_ref,       // reference - 1
  output logic [3:0]    out_tag,
  output logic [11:0]   centre_x,
  output logic [11:0]   centre_y
);

  localparam int REFERENCES = 6;

  // Both components are worked as magnitudes with a separate sign, because the rounding
  // and the vector clamp are symmetric about zero. The vector is whole pels, so the
  // products below are those of |mv0| / 8, and the rounding drops 11 bits instead of 14.
  // recip x num depends only on the captured distances, so it is formed ahead for each
  // reference, and the references pass one a cycle through one multiplier per component.
  // Reference 1 leaves six cycles after the request, and the others follow it faster
  // than the window requests that read them.

  // 3:2 COMPRESSOR
  localparam int WIDTH = 30;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], 1'b0, a ^ b ^ c};
  endfunction

  // RECIPROCAL TABLE
  function automatic logic [32*15-1:0] recip_table();
    logic [32*15-1:0] entries;
    entries = '0;
    for (int n = 1; n < 32; n++) begin
      entries[15*n +: 15] = 15'(16384 / n);
    end
    return entries;
  endfunction

  localparam logic [32*15-1:0] RECIP = recip_table();

  // NUMERATORS
  // A zero dist[0] zeroes every numerator, which projects every vector to 0.
  logic [7:0]  dist0;
  logic [7:0]  dist0_abs;
  logic [4:0]  den;
  logic [7:0]  dist_k [REFERENCES];
  logic [7:0]  dist_k_abs [REFERENCES];
  logic [4:0]  num [REFERENCES];
  logic [14:0] recip_q;
  logic [4:0]  num_q [REFERENCES];
  logic        num_sign_q [REFERENCES];

  assign dist0     = distance[7:0];
  assign dist0_abs = dist0[7] ? -dist0 : dist0;
  assign den       = (dist0_abs > 8'd31) ? 5'd31 : dist0_abs[4:0];

  always_comb begin
    for (int k = 0; k < REFERENCES; k++) begin
      dist_k[k]     = distance[8*(k+1) +: 8];
      dist_k_abs[k] = dist_k[k][7] ? -dist_k[k] : dist_k[k];
      if (dist0 == 8'd0) begin
        num[k] = 5'd0;
      end else if (dist_k_abs[k] > 8'd31) begin
        num[k] = 5'd31;
      end else begin
        num[k] = dist_k_abs[k][4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    recip_q <= RECIP[15*den +: 15];
    num_q   <= num;
    for (int k = 0; k < REFERENCES; k++) begin
      num_sign_q[k] <= dist_k[k][7] ^ dist0[7];
    end
  end

  // SCALE OF EACH REFERENCE
  // recip x num, for one reference a cycle in turn: five rows to two words, then groups
  // of five bits with their sums for a carry in of 0 and of 1, then the carries from
  // group to group. The scales follow a change of the distances within ten cycles, long
  // before the first projection of a frame.
  logic [2:0]  scale_ref_q [3];
  logic [19:0] scale_word_q [2];
  logic [4:0]  scale_sum0_q [4];
  logic [4:0]  scale_sum1_q [4];
  logic [3:0]  scale_gen_q, scale_prop_q;
  logic [18:0] scale_q [REFERENCES];

  logic [4:0]       scale_num;
  logic [WIDTH-1:0] scale_row [5];
  logic [WIDTH-1:0] scale_a [2];
  logic [WIDTH-1:0] scale_b [2];
  logic [WIDTH-1:0] scale_d [2];
  logic [19:0]      scale_sum;

  always_comb begin
    scale_num = '0;
    for (int k = 0; k < REFERENCES; k++)
      if (scale_ref_q[0] == 3'(k))
        scale_num = num_q[k];
    for (int i = 0; i < 5; i++)
      scale_row[i] = scale_num[i] ? WIDTH'(recip_q) << i : '0;
    {scale_a[1], scale_a[0]} = compress(scale_row[0], scale_row[1], scale_row[2]);
    {scale_b[1], scale_b[0]} = compress(scale_row[3], scale_row[4], scale_a[0]);
    {scale_d[1], scale_d[0]} = compress(scale_a[1], scale_b[0], scale_b[1]);
  end

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int g = 0; g < 4; g++) begin
      scale_sum[5*g +: 5] = 5'(carry ? scale_sum1_q[g] : scale_sum0_q[g]);
      carry               = scale_gen_q[g] | (scale_prop_q[g] & carry);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      scale_ref_q[0] <= '0;
    else
      scale_ref_q[0] <= (scale_ref_q[0] == 3'(REFERENCES - 1)) ? 3'd0 : scale_ref_q[0] + 3'd1;
    scale_ref_q[1] <= scale_ref_q[0];
    scale_ref_q[2] <= scale_ref_q[1];
    for (int w = 0; w < 2; w++)
      scale_word_q[w] <= scale_d[w][19:0];
    for (int g = 0; g < 4; g++) begin
      {scale_gen_q[g], scale_sum0_q[g]} <= {1'b0, scale_word_q[0][5*g +: 5]} + {1'b0, scale_word_q[1][5*g +: 5]};
      scale_sum1_q[g] <= scale_word_q[0][5*g +: 5] + scale_word_q[1][5*g +: 5] + 5'd1;
      scale_prop_q[g] <= (scale_word_q[0][5*g +: 5] ^ scale_word_q[1][5*g +: 5]) == 5'h1f;
    end
    for (int k = 0; k < REFERENCES; k++)
      if (scale_ref_q[2] == 3'(k))
        scale_q[k] <= scale_sum[18:0];
  end

  // SEQUENCE OF REFERENCES
  // The request's magnitudes are held, and each cycle the scale of the next reference is
  // taken, reference 1 in the cycle of the request.
  logic               run_q;
  logic [2:0]         next_ref_q;
  logic [2:0]         pick;
  logic signed [11:0] pel_x, pel_y;
  logic [10:0]        abs_x_q, abs_y_q;
  logic               sign_x_q, sign_y_q;
  logic [3:0]         tag_q;
  logic [18:0]        pick_scale_q;
  logic               pick_sign_q;

  assign pel_x = mv0_x[14:3];
  assign pel_y = mv0_y[14:3];
  assign pick  = in_valid ? 3'd0 : (run_q && next_ref_q != 3'(REFERENCES - 1)) ? next_ref_q + 3'd1 : next_ref_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_q <= 1'b0;
    end else if (in_valid) begin
      run_q <= 1'b1;
    end else if (next_ref_q == 3'(REFERENCES - 1)) begin
      run_q <= 1'b0;
    end
    if (reset)
      next_ref_q <= '0;
    else
      next_ref_q <= pick;
    for (int k = 0; k < REFERENCES; k++)
      if (pick == 3'(k)) begin
        pick_scale_q <= scale_q[k];
        pick_sign_q  <= num_sign_q[k];
      end
    if (in_valid) begin
      abs_x_q  <= 11'(pel_x[11] ? -pel_x : pel_x);
      abs_y_q  <= 11'(pel_y[11] ? -pel_y : pel_y);
      sign_x_q <= mv0_x[15];
      sign_y_q <= mv0_y[15];
      tag_q    <= in_tag;
    end
  end

  // STAGE 2: ROWS OF |MV0| / 8 x SCALE
  // Eleven rows and the rounding constant 2^10, three levels to four words.
  logic        valid2_q;
  logic [2:0]  ref2_q;
  logic        sign_x2_q, sign_y2_q;
  logic [WIDTH-1:0] word_x2_q [4];
  logic [WIDTH-1:0] word_y2_q [4];

  function automatic logic [4*WIDTH-1:0] product_words(input logic [10:0] magnitude, input logic [18:0] scale);
    logic [WIDTH-1:0] row [12];
    logic [WIDTH-1:0] level1 [8];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    for (int i = 0; i < 11; i++)
      row[i] = magnitude[i] ? WIDTH'(scale) << i : '0;
    row[11] = WIDTH'(1024);
    for (int t = 0; t < 4; t++)
      {level1[2*t+1], level1[2*t]} = compress(row[3*t], row[3*t+1], row[3*t+2]);
    for (int t = 0; t < 2; t++)
      {level2[2*t+1], level2[2*t]} = compress(level1[3*t], level1[3*t+1], level1[3*t+2]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int t = 0; t < 2; t++)
      {level3[2*t+1], level3[2*t]} = compress(level2[3*t], level2[3*t+1], level2[3*t+2]);
    return {level3[3], level3[2], level3[1], level3[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset)
      valid2_q <= 1'b0;
    else
      valid2_q <= run_q;
    ref2_q    <= next_ref_q;
    sign_x2_q <= sign_x_q ^ pick_sign_q;
    sign_y2_q <= sign_y_q ^ pick_sign_q;
    {word_x2_q[3], word_x2_q[2], word_x2_q[1], word_x2_q[0]} <= product_words(abs_x_q, pick_scale_q);
    {word_y2_q[3], word_y2_q[2], word_y2_q[1], word_y2_q[0]} <= product_words(abs_y_q, pick_scale_q);
  end

  // STAGE 3: TWO WORDS
  logic        valid3_q;
  logic [2:0]  ref3_q;
  logic        sign_x3_q, sign_y3_q;
  logic [WIDTH-1:0] word_x3_q [2];
  logic [WIDTH-1:0] word_y3_q [2];

  function automatic logic [2*WIDTH-1:0] two_words(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c, input logic [WIDTH-1:0] d);
    logic [WIDTH-1:0] level [2];
    {level[1], level[0]} = compress(a, b, c);
    return compress(level[0], level[1], d);
  endfunction

  always_ff @(posedge clk) begin
    if (reset)
      valid3_q <= 1'b0;
    else
      valid3_q <= valid2_q;
    ref3_q    <= ref2_q;
    sign_x3_q <= sign_x2_q;
    sign_y3_q <= sign_y2_q;
    {word_x3_q[1], word_x3_q[0]} <= two_words(word_x2_q[0], word_x2_q[1], word_x2_q[2], word_x2_q[3]);
    {word_y3_q[1], word_y3_q[0]} <= two_words(word_y2_q[0], word_y2_q[1], word_y2_q[2], word_y2_q[3]);
  end

  // STAGE 4: GROUPS OF FIVE BITS
  // Each group's sum for a carry in of 0 and of 1, its carry out and its propagate.
  localparam int GROUPS = 6;

  logic        valid4_q;
  logic [2:0]  ref4_q;
  logic        sign_x4_q, sign_y4_q;
  logic [4:0]  sum0_x4_q [GROUPS];
  logic [4:0]  sum1_x4_q [GROUPS];
  logic [4:0]  sum0_y4_q [GROUPS];
  logic [4:0]  sum1_y4_q [GROUPS];
  logic [GROUPS-1:0] gen_x4_q, prop_x4_q, gen_y4_q, prop_y4_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid4_q <= 1'b0;
    else
      valid4_q <= valid3_q;
    ref4_q    <= ref3_q;
    sign_x4_q <= sign_x3_q;
    sign_y4_q <= sign_y3_q;
    for (int g = 0; g < GROUPS; g++) begin
      {gen_x4_q[g], sum0_x4_q[g]} <= {1'b0, word_x3_q[0][5*g +: 5]} + {1'b0, word_x3_q[1][5*g +: 5]};
      {gen_y4_q[g], sum0_y4_q[g]} <= {1'b0, word_y3_q[0][5*g +: 5]} + {1'b0, word_y3_q[1][5*g +: 5]};
      sum1_x4_q[g] <= word_x3_q[0][5*g +: 5] + word_x3_q[1][5*g +: 5] + 5'd1;
      sum1_y4_q[g] <= word_y3_q[0][5*g +: 5] + word_y3_q[1][5*g +: 5] + 5'd1;
      prop_x4_q[g] <= (word_x3_q[0][5*g +: 5] ^ word_x3_q[1][5*g +: 5]) == 5'h1f;
      prop_y4_q[g] <= (word_y3_q[0][5*g +: 5] ^ word_y3_q[1][5*g +: 5]) == 5'h1f;
    end
  end

  // STAGE 5: CARRIES, CLAMP AND SIGN
  // The product with the rounding constant passes 16383 after the shift from 2^25 up.
  // A negative vector is kept as its complement, so that the centre below is one
  // addition for either sign.
  logic        valid5_q;
  logic [2:0]  ref5_q;
  logic        sign_x5_q, sign_y5_q;
  logic [13:0] folded_x5_q, folded_y5_q;
  logic [WIDTH-1:0] product_x, product_y;
  logic [13:0] vector_x, vector_y;

  always_comb begin
    logic carry_x, carry_y;
    carry_x = 1'b0;
    carry_y = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      product_x[5*g +: 5] = carry_x ? sum1_x4_q[g] : sum0_x4_q[g];
      product_y[5*g +: 5] = carry_y ? sum1_y4_q[g] : sum0_y4_q[g];
      carry_x             = gen_x4_q[g] | (prop_x4_q[g] & carry_x);
      carry_y             = gen_y4_q[g] | (prop_y4_q[g] & carry_y);
    end
  end

  assign vector_x = (product_x[29:25] != 5'd0) ? 14'd16383 : product_x[24:11];
  assign vector_y = (product_y[29:25] != 5'd0) ? 14'd16383 : product_y[24:11];

  always_ff @(posedge clk) begin
    if (reset)
      valid5_q <= 1'b0;
    else
      valid5_q <= valid4_q;
    ref5_q      <= ref4_q;
    sign_x5_q   <= sign_x4_q;
    sign_y5_q   <= sign_y4_q;
    folded_x5_q <= vector_x ^ {14{sign_x4_q}};
    folded_y5_q <= vector_y ^ {14{sign_y4_q}};
  end

  // STAGE 6: FULL-PEL CENTRE AND ITS CLAMP
  // rnd(v, 3) is (v + 4) >> 3 for v >= 0, and for v < 0 it is (~|v| + 4) >> 3 taken
  // arithmetically. 16316 and 16324 are the smallest magnitudes that round past 2039
  // and 2040; for a negative vector the first is a complement of at most 67.
  function automatic logic [11:0] centre(input logic [13:0] folded, input logic negative);
    logic [14:0] shifted;
    shifted = {negative, folded} + 15'd4;
    if (negative) begin
      return (folded <= 14'd67) ? -12'sd2039 : shifted[14:3];
    end
    return (folded >= 14'd16324) ? 12'd2040 : shifted[14:3];
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= valid5_q;
      out_first <= valid5_q && ref5_q == 3'd0;
    end
    out_ref  <= ref5_q;
    out_tag  <= tag_q;
    centre_x <= centre(folded_x5_q, sign_x5_q);
    centre_y <= centre(folded_y5_q, sign_y5_q);
  end

endmodule
