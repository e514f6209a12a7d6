// SAD array: search sequencer, row buses and the chain of array rows.
module me_array #(
  parameter int ARRAY_ROWS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // search launch
  input  logic         launch,
  input  logic [3:0]   launch_slot,
  input  logic [1:0]   launch_entry,
  input  logic         launch_parity,
  output logic         launch_ready,
  output logic         search_active,     // reads of the search in progress
  output logic [9:0]   search_left,       // cycles to the last candidate at row 0
  output logic [3:0]   search_slot,
  output logic         search_done,       // pulse after the last read
  output logic [3:0]   search_done_slot,

  // window buffer read
  output logic         win_rd_en,
  output logic [3:0]   win_rd_slot,
  output logic [4:0]   win_rd_row,
  input  logic         win_rd_valid,
  input  logic [255:0] win_rd_data,

  // block buffer read
  output logic         blk_rd_en,
  output logic [5:0]   blk_rd_addr,
  input  logic [127:0] blk_rd_data,

  // candidates to the cost unit, and their vector cost back for the last row
  output logic         cand_valid,
  output logic         cand_first,
  output logic         cand_parity,
  output logic         cand_parity_next,   // parity of the token a cycle ahead
  input  logic [33:0]  weighted,           // two words of 17 bits
  output logic [47:0]  total              // SAD and vector cost in groups of three bits
);

  localparam int STEPS     = 16 / ARRAY_ROWS;
  localparam int SEARCH    = 256 * STEPS;    // cycles per search
  localparam int DY_SHIFT  = 3 + STEPS;      // log2 of 16 x STEPS
  localparam int COST_LEAD = 12;             // row 0 to the cost unit's first stage

  localparam logic signed [10:0] SEQ_END   = 11'(SEARCH - 6);                        // last count before a launch
  localparam logic signed [10:0] DY_FIRST  = 11'(15 * STEPS + 11);                   // read of window row 16
  localparam logic signed [10:0] DY_LAST   = 11'(14 * 16 * STEPS + 15 * STEPS + 11); // read of window row 30
  localparam logic        [10:0] DY_OFFSET = 11'(SEARCH - (15 * STEPS + 11));

  // SEQUENCER
  // The count is the cycle relative to row 0's first candidate, T0 = launch + 5.
  logic signed [10:0] count_q, count;
  logic               active_q, running;
  logic [3:0]         slot_q;
  logic [1:0]         entry_q;
  logic               parity_q;

  assign running = launch | active_q;
  assign count   = launch ? -11'sd5 : count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      count_q  <= '0;
      slot_q   <= '0;
      entry_q  <= '0;
      parity_q <= 1'b0;
    end else begin
      active_q <= running && count != SEQ_END;
      if (running)
        count_q <= count + 11'sd1;
      if (launch) begin
        slot_q   <= launch_slot;
        entry_q  <= launch_entry;
        parity_q <= launch_parity;
      end
    end
  end

  assign launch_ready  = !active_q;
  assign search_active = active_q;
  assign search_slot   = slot_q;

  // search_left is SEARCH - 1 - count_q while active, formed a cycle ahead.
  always_ff @(posedge clk)
    if (reset)
      search_left <= '0;
    else
      search_left <= (running && count != SEQ_END) ? 10'(SEARCH - 2) - 10'(count) : '0;

  always_ff @(posedge clk) begin
    if (reset)
      search_done <= 1'b0;
    else
      search_done <= active_q && count == SEQ_END;
    search_done_slot <= slot_q;
  end

  // WINDOW ROW READS
  // Rows 0 to 15 in the first 16 cycles, then one row for every dy step.
  logic [10:0] dy_count;
  logic        first_rows, dy_row;

  assign dy_count   = unsigned'(count) + DY_OFFSET;
  assign first_rows = count <= 11'sd10;
  assign dy_row     = count >= DY_FIRST && count <= DY_LAST && dy_count[DY_SHIFT-1:0] == '0;

  always_ff @(posedge clk) begin
    if (reset)
      win_rd_en <= 1'b0;
    else
      win_rd_en <= running && (first_rows || dy_row);
    win_rd_slot <= launch ? launch_slot : slot_q;
    win_rd_row  <= first_rows ? 5'(count + 11'sd5) : 5'(dy_count >> DY_SHIFT);
  end

  // BLOCK ROW READS
  logic blk_rows;

  assign blk_rows = count >= -11'sd4 && count <= 11'sd11;

  always_ff @(posedge clk) begin
    if (reset)
      blk_rd_en <= 1'b0;
    else
      blk_rd_en <= running && blk_rows;
    blk_rd_addr <= {entry_q, 4'(count + 11'sd4)};
  end

  // ROW 0 TOKENS
  // Candidates run on their own counter, so a search's last candidates overlap the next launch.
  logic [6+STEPS:0]   tick_q;
  logic               tick_on_q, tick_parity_q;
  logic               tick_start, tick_on;
  logic [6+STEPS:0]   tick;
  logic [7:0]         candidate;
  logic               phase_b;
  logic [5:0]         token_q;

  assign tick_start = running && count == -11'sd1;
  assign tick_on    = tick_start || (tick_on_q && tick_q != '1);
  assign tick       = tick_start ? '0 : tick_q + 1'b1;
  assign candidate  = tick[6+STEPS -: 8];
  assign phase_b    = (STEPS == 2) && tick[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_on_q     <= 1'b0;
      tick_q        <= '0;
      tick_parity_q <= 1'b0;
      token_q       <= '0;
    end else begin
      tick_on_q <= tick_on;
      if (tick_on)
        tick_q <= tick;
      if (tick_start)
        tick_parity_q <= parity_q;
      token_q[5] <= running && count == -11'sd2;
      token_q[4] <= (STEPS == 2) && running && count == -11'sd1;
      token_q[3] <= tick_on && !phase_b;
      token_q[2] <= tick_on && phase_b;
      token_q[1] <= tick_on && candidate[3:0] == 4'hf;
      token_q[0] <= tick_on && candidate[7:4] == 4'hf;
    end
  end

  // COST TOKENS
  logic [COST_LEAD-1:0] lead_valid_q, lead_first_q, lead_parity_q;
  logic                 token_first_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_valid_q  <= '0;
      token_first_q <= 1'b0;
    end else begin
      lead_valid_q  <= {lead_valid_q[COST_LEAD-2:0], token_q[3]};
      token_first_q <= tick_on && tick == '0;
    end
    lead_first_q  <= {lead_first_q[COST_LEAD-2:0], token_first_q};
    lead_parity_q <= {lead_parity_q[COST_LEAD-2:0], tick_parity_q};
  end

  assign cand_valid  = lead_valid_q[COST_LEAD-1];
  assign cand_first  = lead_first_q[COST_LEAD-1];
  assign cand_parity      = lead_parity_q[COST_LEAD-1];
  assign cand_parity_next = lead_parity_q[COST_LEAD-2];

  // ROW BUSES
  logic [255:0] win_bus_q;
  logic [127:0] cur_bus_q;
  logic         cur_load_q;
  logic         win_bus_clk, cur_bus_clk;

  always_ff @(posedge clk) begin
    if (reset)
      cur_load_q <= 1'b0;
    else
      cur_load_q <= blk_rd_en;
  end

  me_clock_gate u_win_bus_gate (.clk(clk), .enable(win_rd_valid), .scan_en(scan_en), .gclk(win_bus_clk));
  me_clock_gate u_cur_bus_gate (.clk(clk), .enable(cur_load_q),   .scan_en(scan_en), .gclk(cur_bus_clk));

  always_ff @(posedge win_bus_clk)
    win_bus_q <= win_rd_data;

  always_ff @(posedge cur_bus_clk)
    cur_bus_q <= blk_rd_data;

  // ROWS
  logic [5:0]   row_token   [ARRAY_ROWS+1];
  logic [255:0] row_window  [ARRAY_ROWS+1];
  logic [35:0]  row_partial [ARRAY_ROWS+1];
  logic [47:0]  row_total   [ARRAY_ROWS];

  assign row_token[0]           = token_q;
  assign row_partial[0]         = '0;
  assign row_window[ARRAY_ROWS] = win_bus_q;

  for (genvar i = 0; i < ARRAY_ROWS; i++) begin : g_row
    me_array_row #(
      .ARRAY_ROWS (ARRAY_ROWS),
      .LAST       (i == ARRAY_ROWS - 1)
    ) u_row (
      .clk         (clk),
      .scan_en     (scan_en),
      .token_in    (row_token[i]),
      .token_out   (row_token[i+1]),
      .win_bus     (win_bus_q),
      .cur_bus     (cur_bus_q),
      .win_next    (row_window[i+1]),
      .win_out     (row_window[i]),
      .weighted    (weighted),
      .partial_in  (row_partial[i]),
      .partial_out (row_partial[i+1]),
      .total       (row_total[i])
    );
  end

  assign total = row_total[ARRAY_ROWS-1];

endmodule
