// Ranking of the six projected references by seed cost, ties to the lower reference.
module me_rank (
  input  logic        clk,
  input  logic        reset,

  // seeds of one block, one at a time, references 1 to 6 in any order
  input  logic        seed_valid,
  input  logic [2:0]  seed_ref,
  input  logic [15:0] seed_cost,

  // rank 1, a cycle after the sixth seed
  output logic        first_valid,
  output logic [2:0]  first_ref,
  output logic [5:0]  first_sel,     // one-hot, bit k for reference k+1

  // all ranks, two cycles after the sixth seed; rank j at [3(j-1)+:3]
  output logic        list_valid,
  output logic [17:0] list_ref
);

  // PAIR ORDER
  // ahead_q[a][b] is set when reference a+1 ranks ahead of reference b+1; each pair is
  // compared once, when the later of the two arrives.
  logic [15:0] cost_q [6];
  logic        ahead_q [6][6];
  logic [2:0]  count_q;
  logic [2:0]  index;
  logic        sixth;

  assign index = seed_ref - 3'd1;
  assign sixth = seed_valid && count_q == 3'd5;

  always_ff @(posedge clk) begin
    if (reset)
      count_q <= '0;
    else if (seed_valid)
      count_q <= sixth ? 3'd0 : count_q + 3'd1;

    if (seed_valid) begin
      cost_q[index] <= seed_cost;
      for (int m = 0; m < 6; m++) begin
        if (3'(m) != index) begin
          ahead_q[index][m] <= seed_cost < cost_q[m] || (seed_cost == cost_q[m] && index < 3'(m));
          ahead_q[m][index] <= cost_q[m] < seed_cost || (seed_cost == cost_q[m] && 3'(m) < index);
        end
      end
    end
  end

  // RANK 1
  logic        min_ahead;
  logic [2:0]  min_index_q;
  logic [5:0]  min_sel_q;
  logic [15:0] min_cost_q;

  assign min_ahead = seed_cost < min_cost_q || (seed_cost == min_cost_q && index < min_index_q);

  always_ff @(posedge clk) begin
    if (reset)
      first_valid <= 1'b0;
    else
      first_valid <= sixth;
    if (seed_valid && (count_q == 3'd0 || min_ahead)) begin
      min_cost_q  <= seed_cost;
      min_index_q <= index;
      for (int k = 0; k < 6; k++)
        min_sel_q[k] <= index == 3'(k);
    end
  end

  assign first_ref = min_index_q + 3'd1;
  assign first_sel = min_sel_q;

  // ALL RANKS
  logic [2:0] place [6];

  always_comb
    for (int a = 0; a < 6; a++) begin
      place[a] = '0;
      for (int b = 0; b < 6; b++)
        if (b != a && ahead_q[b][a])
          place[a] = place[a] + 3'd1;
    end

  always_ff @(posedge clk) begin
    if (reset)
      list_valid <= 1'b0;
    else
      list_valid <= first_valid;
    for (int p = 0; p < 6; p++) begin
      list_ref[3*p +: 3] <= '0;
      for (int a = 0; a < 6; a++)
        if (place[a] == 3'(p))
          list_ref[3*p +: 3] <= 3'(a + 1);
    end
  end

endmodule
