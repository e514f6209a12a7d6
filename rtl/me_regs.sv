// APB3 register file and the APB side of the engine crossings.

module me_regs #(
  parameter int ARRAY_ROWS = 16
) (
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic         apb_port_reset,   // copy of apb_reset for apb_pready
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [7:0]   cfg_lambda,
  output logic [15:0]  cfg_margin,
  output logic [55:0]  cfg_dist,
  output logic [511:0] cfg_table,
  output logic         start_toggle,
  output logic         apb_reset_level,
  output logic         core_reset_ack,
  input  logic         done_toggle,
  input  logic         core_busy,
  input  logic         core_reset_level,
  input  logic         apb_reset_ack
);

  // ADDRESS MAP
  localparam logic [9:0] WORD_CTRL   = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_LAMBDA = 10'h002;
  localparam logic [9:0] WORD_MARGIN = 10'h003;
  localparam logic [9:0] WORD_DIST0  = 10'h004;
  localparam logic [9:0] WORD_DIST6  = 10'h00A;
  localparam logic [9:0] WORD_PARAMS = 10'h00B;

  logic [9:0] word;
  logic       dist_hit;
  logic       table_hit;
  logic [5:0] table_index;
  logic [2:0] dist_index;

  assign word        = apb_paddr[11:2];
  assign dist_hit    = (word >= WORD_DIST0) && (word <= WORD_DIST6);
  assign table_hit   = (apb_paddr[11:8] == 4'h1);
  assign table_index = apb_paddr[7:2];
  assign dist_index  = 3'(word - WORD_DIST0);

  // CROSSINGS IN
  logic done_pulse;
  logic busy_seen;
  logic core_reset_seen;
  logic ack_seen;
  logic done_mask;

  me_sync_level u_sync_core_busy (
    .clk      (apb_clk),
    .async_in (core_busy),
    .sync_out (busy_seen)
  );

  me_sync_level u_sync_core_reset (
    .clk      (apb_clk),
    .async_in (core_reset_level),
    .sync_out (core_reset_seen)
  );

  me_sync_level u_sync_reset_ack (
    .clk      (apb_clk),
    .async_in (apb_reset_ack),
    .sync_out (ack_seen)
  );

  me_sync_toggle u_sync_done (
    .clk       (apb_clk),
    .reset     (apb_reset),
    .toggle_in (done_toggle),
    .mask      (done_mask),
    .pulse     (done_pulse)
  );

  // RESET MASKS
  logic [1:0] own_count;
  logic [1:0] peer_count;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      own_count <= 2'd3;
    end else if (own_count != 2'd0) begin
      own_count <= own_count - 2'd1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      peer_count <= 2'd0;
    end else if (core_reset_seen) begin
      peer_count <= 2'd3;
    end else if (peer_count != 2'd0) begin
      peer_count <= peer_count - 2'd1;
    end
  end

  assign done_mask = core_reset_seen | (peer_count != 2'd0) | (own_count != 2'd0);

  // RESET HANDSHAKE
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_reset_level <= 1'b1;
    end else if (own_count == 2'd0 && ack_seen) begin
      apb_reset_level <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_reset_seen;
    end
  end

  // ENGINE BUSY
  // Hold the engine's busy level for three cycles after it falls. The done
  // toggle passes two more flip-flops than the level, so without the hold a
  // START taken in that gap after an APB reset is cleared by the old done.
  logic [1:0] busy_hold;
  logic       engine_busy;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      busy_hold <= 2'd0;
    end else if (busy_seen) begin
      busy_hold <= 2'd3;
    end else if (busy_hold != 2'd0) begin
      busy_hold <= busy_hold - 2'd1;
    end
  end

  assign engine_busy = busy_seen | (busy_hold != 2'd0);

  // TRANSFER PHASES
  // Read data and the refusal are sampled in every selected cycle that does
  // not end a transfer, so that an access held over a reset still sees the
  // registers as they leave it.
  logic sample;
  logic access;
  logic write;

  assign apb_pready = ~apb_port_reset;
  assign sample     = apb_psel & ~(apb_penable & apb_pready);
  assign access     = apb_psel & apb_penable & apb_pready;
  assign write      = access & apb_pwrite & ~apb_pslverr;

  // STATUS
  logic local_busy;
  logic status_done;
  logic status_abort;
  logic core_reset_last;
  logic busy;
  logic start_write;
  logic status_write;

  assign busy         = local_busy | engine_busy;
  assign start_write  = write & (word == WORD_CTRL) & apb_pwdata[0];
  assign status_write = write & (word == WORD_STATUS);

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      local_busy <= 1'b0;
    end else if (done_pulse || core_reset_seen) begin
      local_busy <= 1'b0;
    end else if (start_write) begin
      local_busy <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_done <= 1'b0;
    end else if (done_pulse) begin
      status_done <= 1'b1;
    end else if (start_write || (status_write && apb_pwdata[1])) begin
      status_done <= 1'b0;
    end
  end

  // Reset to 1, so that an engine reset that was already seen when the APB
  // reset ended is not taken as a new one.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      core_reset_last <= 1'b1;
    end else begin
      core_reset_last <= core_reset_seen;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_abort <= 1'b0;
    end else if (core_reset_seen && !core_reset_last) begin
      status_abort <= 1'b1;
    end else if (start_write || (status_write && apb_pwdata[2])) begin
      status_abort <= 1'b0;
    end
  end

  // START TOGGLE
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      start_toggle <= 1'b0;
    end else if (start_write) begin
      start_toggle <= ~start_toggle;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      cfg_lambda <= '0;
      cfg_margin <= '0;
      cfg_dist   <= '0;
      cfg_table  <= '0;
    end else if (write) begin
      if (word == WORD_LAMBDA) begin
        cfg_lambda <= apb_pwdata[7:0];
      end
      if (word == WORD_MARGIN) begin
        cfg_margin <= apb_pwdata[15:0];
      end
      for (int k = 0; k < 7; k++) begin
        if (dist_hit && dist_index == 3'(k)) begin
          cfg_dist[8*k +: 8] <= apb_pwdata[7:0];
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (table_hit && table_index == 6'(i)) begin
          cfg_table[8*i +: 8] <= apb_pwdata[7:0];
        end
      end
    end
  end

  // READ DATA AND REFUSAL
  logic [63:0] dist_padded;
  logic [31:0] read_data;
  logic        refuse;

  assign dist_padded = {8'd0, cfg_dist};

  always_comb begin
    read_data = '0;
    refuse    = 1'b0;
    if (table_hit) begin
      read_data[7:0] = cfg_table[8*table_index +: 8];
    end else if (dist_hit) begin
      read_data[7:0] = dist_padded[8*dist_index +: 8];
    end else begin
      case (word)
        WORD_CTRL: begin
          refuse = apb_pwrite & apb_pwdata[0] & (busy | core_reset_seen);
        end
        WORD_STATUS: begin
          read_data[3:0] = {core_reset_seen, status_abort, status_done, busy};
        end
        WORD_LAMBDA: begin
          read_data[7:0] = cfg_lambda;
        end
        WORD_MARGIN: begin
          read_data[15:0] = cfg_margin;
        end
        WORD_PARAMS: begin
          read_data[4:0] = 5'(ARRAY_ROWS);
        end
        default: begin
          refuse = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (sample) begin
      apb_prdata  <= read_data;
      apb_pslverr <= refuse;
    end else if (apb_reset) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
