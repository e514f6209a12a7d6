// Window buffer: 16 slots of 32 rows in eight single-port macros, one read and one write per cycle.
module me_window_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // window data pins
  input  logic         wdat_valid,
  input  logic [255:0] wdat_data,
  output logic         row_valid,
  output logic [255:0] row_data,

  // row write, in the cycle the row is in the pin register
  input  logic         wr_en,
  input  logic [3:0]   wr_slot,
  input  logic [4:0]   wr_row,

  // row read, data two cycles later
  input  logic         rd_en,
  input  logic [3:0]   rd_slot,
  input  logic [4:0]   rd_row,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      row_valid <= 1'b0;
    else
      row_valid <= wdat_valid;
    row_data <= wdat_data;
  end

  // MACROS
  // Slot s is macro s/2, words (s%2)*32 + row.
  logic [255:0] macro_rdata [8];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic       wr_here, rd_here;
    logic [5:0] addr;

    assign wr_here = wr_en && wr_slot[3:1] == 3'(m);
    assign rd_here = rd_en && rd_slot[3:1] == 3'(m);
    assign addr    = wr_here ? {wr_slot[0], wr_row} : {rd_slot[0], rd_row};

    me_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (wr_here || rd_here),
      .we    (wr_here),
      .addr  (addr),
      .wdata (row_data),
      .rdata (macro_rdata[m])
    );
  end

  // READ SELECT
  logic       macro_valid_q;
  logic [2:0] macro_q;
  logic       rd_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid_q <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      macro_valid_q <= rd_en;
      rd_valid      <= macro_valid_q;
    end
    macro_q <= rd_slot[3:1];
  end

  me_clock_gate u_rd_gate (.clk(clk), .enable(macro_valid_q), .scan_en(scan_en), .gclk(rd_clk));

  always_ff @(posedge rd_clk)
    rd_data <= macro_rdata[macro_q];

  // The slot rules keep a read and a write off the same macro; unknown reset counts as reset.
  macro_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(rd_en && wr_en && rd_slot[3:1] == wr_slot[3:1]));

endmodule
