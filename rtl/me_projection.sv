// Projection of the reference-0 vector to references 1 to 6 by order-hint distance.

module me_projection (
  input  logic          clk,
  input  logic          reset,
  input  logic          in_valid,
  input  logic [15:0]   mv0_x,
  input  logic [15:0]   mv0_y,
  input  logic [55:0]   distance,
  input  logic [3:0]    in_tag,
  output logic          out_valid,
  output logic [3:0]    out_tag,
  output logic [71:0]   centre_x,
  output logic [71:0]   centre_y,
  output logic [95:0]   mv_x,
  output logic [95:0]   mv_y
);

  localparam int REFERENCES = 6;
  localparam int STAGES = 6;

  // Both components are worked as magnitudes with a separate sign, because
  // the rounding and the vector clamp are symmetric about zero. The product
  // |mv0| * recip does not depend on the reference, so it is formed once per
  // component and only the 5-bit numerator multiply is repeated.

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

  // VALID AND TAG
  logic [STAGES-1:0] valid_q;
  logic [3:0]        tag_q [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag   = tag_q[STAGES-1];

  // STAGE 1: MAGNITUDES AND TABLE LOOKUP
  logic [7:0] dist0;
  logic [7:0] dist0_abs;
  logic [4:0] den;

  assign dist0     = distance[7:0];
  assign dist0_abs = dist0[7] ? -dist0 : dist0;
  assign den       = (dist0_abs > 8'd31) ? 5'd31 : dist0_abs[4:0];

  logic [13:0] abs_x1;
  logic [13:0] abs_y1;
  logic        sign_x1;
  logic        sign_y1;
  logic [14:0] recip1;
  logic [4:0]  num1 [REFERENCES];
  logic        num_sign1 [REFERENCES];

  always_ff @(posedge clk) begin
    abs_x1  <= 14'(mv0_x[15] ? -mv0_x : mv0_x);
    abs_y1  <= 14'(mv0_y[15] ? -mv0_y : mv0_y);
    sign_x1 <= mv0_x[15];
    sign_y1 <= mv0_y[15];
    recip1  <= RECIP[15*den +: 15];
  end

  // A zero dist[0] zeroes every numerator, which projects every vector to 0.
  logic [7:0] dist_k [REFERENCES];
  logic [7:0] dist_k_abs [REFERENCES];
  logic [4:0] num [REFERENCES];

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
    num1 <= num;
    for (int k = 0; k < REFERENCES; k++) begin
      num_sign1[k] <= dist_k[k][7] ^ dist0[7];
    end
  end

  // STAGE 2: PARTIAL PRODUCTS OF |MV0| * RECIP
  logic [18:0] part_x2 [3];
  logic [18:0] part_y2 [3];
  logic        sign_x2;
  logic        sign_y2;
  logic [4:0]  num2 [REFERENCES];
  logic        num_sign2 [REFERENCES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      part_x2[i] <= abs_x1 * recip1[5*i +: 5];
      part_y2[i] <= abs_y1 * recip1[5*i +: 5];
    end
    sign_x2   <= sign_x1;
    sign_y2   <= sign_y1;
    num2      <= num1;
    num_sign2 <= num_sign1;
  end

  // STAGE 3: SUM OF PARTIAL PRODUCTS
  // |mv0| * recip is below 2^28, so the sum is cut to 28 bits.
  logic [27:0] scaled_x3;
  logic [27:0] scaled_y3;
  logic        sign_x3 [REFERENCES];
  logic        sign_y3 [REFERENCES];
  logic [4:0]  num3 [REFERENCES];

  always_ff @(posedge clk) begin
    scaled_x3 <= 28'(part_x2[0]) + 28'({part_x2[1], 5'd0}) + 28'({part_x2[2], 10'd0});
    scaled_y3 <= 28'(part_y2[0]) + 28'({part_y2[1], 5'd0}) + 28'({part_y2[2], 10'd0});
    num3      <= num2;
    for (int k = 0; k < REFERENCES; k++) begin
      sign_x3[k] <= sign_x2 ^ num_sign2[k];
      sign_y3[k] <= sign_y2 ^ num_sign2[k];
    end
  end

  // STAGE 4: NUMERATOR MULTIPLY
  logic [32:0] product_x4 [REFERENCES];
  logic [32:0] product_y4 [REFERENCES];
  logic        sign_x4 [REFERENCES];
  logic        sign_y4 [REFERENCES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < REFERENCES; k++) begin
      product_x4[k] <= scaled_x3 * num3[k];
      product_y4[k] <= scaled_y3 * num3[k];
    end
    sign_x4 <= sign_x3;
    sign_y4 <= sign_y3;
  end

  // STAGE 5: ROUND BY 14 BITS AND CLAMP
  // The clamp is decided on the product itself, beside the rounding add and
  // not behind it. From 2^28 - 2^13 up the rounded value passes 16383.
  function automatic logic [13:0] round_clamp(input logic [32:0] product);
    if (product[32:28] != 5'd0 || product[27:13] == 15'h7FFF) begin
      return 14'd16383;
    end
    return product[27:14] + 14'(product[13]);
  endfunction

  logic [13:0] vector_x5 [REFERENCES];
  logic [13:0] vector_y5 [REFERENCES];
  logic        sign_x5 [REFERENCES];
  logic        sign_y5 [REFERENCES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < REFERENCES; k++) begin
      vector_x5[k] <= round_clamp(product_x4[k]);
      vector_y5[k] <= round_clamp(product_y4[k]);
    end
    sign_x5 <= sign_x4;
    sign_y5 <= sign_y4;
  end

  // STAGE 6: SIGN, FULL-PEL CENTRE AND ITS CLAMP
  // 16316 and 16324 are the smallest magnitudes that round past 2039 and 2040.
  function automatic logic [11:0] centre_clamp(input logic [13:0] vector, input logic negative);
    logic [11:0] rounded;
    rounded = {1'b0, vector[13:3]} + 12'(vector[2]);
    if (negative) begin
      return (vector >= 14'd16316) ? -12'd2039 : -rounded;
    end
    return (vector >= 14'd16324) ? 12'd2040 : rounded;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < REFERENCES; k++) begin
      mv_x[16*k +: 16]     <= sign_x5[k] ? -16'(vector_x5[k]) : 16'(vector_x5[k]);
      mv_y[16*k +: 16]     <= sign_y5[k] ? -16'(vector_y5[k]) : 16'(vector_y5[k]);
      centre_x[12*k +: 12] <= centre_clamp(vector_x5[k], sign_x5[k]);
      centre_y[12*k +: 12] <= centre_clamp(vector_y5[k], sign_y5[k]);
    end
  end

endmodule
