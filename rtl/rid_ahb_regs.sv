// AHB-Lite register slave

module rid_ahb_regs #(
  parameter int COLUMNS = 16
) (
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         core_rst,
  input  logic         commit_ack,
  input  logic         clear_ack,
  input  logic         snap_ack,
  input  logic [101:0] snap_hold,

  output logic         hclk_rst,
  output logic         enable,
  output logic         commit_req,
  output logic         clear_req,
  output logic         snap_req,
  output logic [159:0] stage_seed,
  output logic [319:0] stage_wdt
);

  localparam logic [31:0] ID_VALUE = 32'h5249_4401;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'd3, 4'd8, 8'(COLUMNS)};

  localparam logic [5:0] WORD_ID      = 6'd0;
  localparam logic [5:0] WORD_CONFIG  = 6'd1;
  localparam logic [5:0] WORD_CTRL    = 6'd2;
  localparam logic [5:0] WORD_COMMIT  = 6'd3;
  localparam logic [5:0] WORD_CLEAR   = 6'd4;
  localparam logic [5:0] WORD_STATUS  = 6'd5;
  localparam logic [5:0] WORD_WINDOWS = 6'd6;
  localparam logic [5:0] WORD_MISSED  = 6'd7;
  localparam logic [5:0] WORD_DROPPED = 6'd8;
  localparam logic [5:0] WORD_DRIFT   = 6'd9;
  localparam logic [5:0] WORD_THRESH  = 6'd10;

  logic         core_in_reset;

  logic         select;
  logic [5:0]   addr_word;
  logic         addr_low;
  logic         is_control;
  logic         is_seed;
  logic         is_w;
  logic         is_guarded;
  logic         bad;

  logic         wr_valid;
  logic [5:0]   wr_word;
  logic         wr_ctrl;
  logic         wr_commit;
  logic         wr_clear;
  logic         wr_drift;
  logic         wr_thresh;

  logic         commit_busy_next;
  logic         commit_confirmed;
  logic         clear_busy_next;

  logic         snap_ack_sync;
  logic         snap_start;
  logic         snap_copy;
  logic [101:0] snapshot;
  logic [101:0] snapshot_next;

  logic         enable_next;
  logic [31:0]  drift;
  logic [31:0]  drift_next;
  logic [31:0]  thresh;
  logic [31:0]  thresh_next;
  logic [9:0]   seed_a [8];
  logic [9:0]   seed_a_next [8];
  logic [9:0]   seed_b [8];
  logic [9:0]   seed_b_next [8];
  logic [15:0]  w_diag [4];
  logic [15:0]  w_diag_next [4];
  logic [31:0]  w_cross [6];
  logic [31:0]  w_cross_next [6];

  logic [31:0]  w_read;
  logic [31:0]  read_value;

  // hclk reset indicator for the core
  always_ff @(posedge hclk) begin
    hclk_rst <= !hresetn;
  end

  // live view of the core reset
  rid_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_rst_sync (
    .clk(hclk),
    .d(core_rst),
    .q(core_in_reset)
  );

  // decode the address phase
  assign select = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign addr_word = ahb_haddr[7:2];
  assign addr_low = (ahb_haddr[11:8] == 4'd0);
  assign is_control = addr_low && (addr_word[5:4] == 2'b00) && (addr_word[3:0] <= 4'd10);
  assign is_seed = addr_low && (addr_word[5:3] == 3'b010);
  assign is_w = addr_low && (addr_word[5:4] == 2'b10) && (addr_word[3:0] <= 4'd9);
  assign is_guarded = is_seed || is_w || (addr_word == WORD_DRIFT) || (addr_word == WORD_THRESH) || (addr_word == WORD_COMMIT);

  // A staging or COMMIT write is refused when its data phase would meet a
  // busy commit, so the decision uses the busy flag of the next cycle.
  assign bad = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || !(is_control || is_seed || is_w) || (ahb_hwrite && is_guarded && commit_busy_next);

  // register the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      wr_valid <= 1'b0;
      wr_word <= 6'd0;
    end else begin
      wr_valid <= select && ahb_hwrite && !bad;
      wr_word <= addr_word;
    end
  end

  assign wr_ctrl = wr_valid && (wr_word == WORD_CTRL);
  assign wr_commit = wr_valid && (wr_word == WORD_COMMIT);
  assign wr_clear = wr_valid && (wr_word == WORD_CLEAR);
  assign wr_drift = wr_valid && (wr_word == WORD_DRIFT);
  assign wr_thresh = wr_valid && (wr_word == WORD_THRESH);

  // two-cycle error response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= !(select && bad);
      ahb_hresp <= (select && bad) || !ahb_hreadyout;
    end
  end

  // status snapshot loop
  rid_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_snap_ack_sync (
    .clk(hclk),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  assign snap_start = !snap_req && !snap_ack_sync;
  assign snap_copy = snap_req && snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= !snap_ack_sync;
    end
  end

  // The snapshot reads as reset values while the core is in reset.
  always_comb begin
    snapshot_next = snapshot;
    if (core_in_reset) begin
      snapshot_next = '0;
    end else if (snap_copy) begin
      snapshot_next = snap_hold;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot <= '0;
    end else begin
      snapshot <= snapshot_next;
    end
  end

  // commit and clear handshakes
  // A commit is confirmed by CFG_VALID in the snapshot as it reads in this
  // cycle: in a cycle in which the reset view is 1 the snapshot reads as reset
  // values, so a commit that a core reset has overtaken is requested again.
  assign commit_confirmed = snapshot[96] && !core_in_reset;

  rid_req_source u_commit (
    .hclk(hclk),
    .hresetn(hresetn),
    .start(wr_commit && ahb_hwdata[0]),
    .ack(commit_ack),
    .snap_start(snap_start),
    .snap_copy(snap_copy),
    .confirmed(commit_confirmed),
    .req(commit_req),
    .busy_next(commit_busy_next)
  );

  rid_req_source u_clear (
    .hclk(hclk),
    .hresetn(hresetn),
    .start(wr_clear && ahb_hwdata[0]),
    .ack(clear_ack),
    .snap_start(snap_start),
    .snap_copy(snap_copy),
    .confirmed(1'b1),
    .req(clear_req),
    .busy_next(clear_busy_next)
  );

  // CTRL, cleared while the core is in reset
  always_comb begin
    enable_next = enable;
    if (core_in_reset) begin
      enable_next = 1'b0;
    end else if (wr_ctrl) begin
      enable_next = ahb_hwdata[0];
    end
  end

  // staging registers
  assign drift_next = wr_drift ? ahb_hwdata : drift;
  assign thresh_next = wr_thresh ? ahb_hwdata : thresh;

  for (genvar q = 0; q < 8; q++) begin : g_seed
    logic wr_seed;

    assign wr_seed = wr_valid && (wr_word == 6'(16 + q));
    assign seed_a_next[q] = wr_seed ? ahb_hwdata[9:0] : seed_a[q];
    assign seed_b_next[q] = wr_seed ? ahb_hwdata[25:16] : seed_b[q];
    assign stage_seed[20*q +: 20] = {seed_b[q], seed_a[q]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_w_diag
    logic wr_diag;

    assign wr_diag = wr_valid && (wr_word == 6'(32 + i));
    assign w_diag_next[i] = wr_diag ? ahb_hwdata[15:0] : w_diag[i];
    assign stage_wdt[16*i +: 16] = w_diag[i];
  end

  for (genvar i = 0; i < 6; i++) begin : g_w_cross
    logic wr_cross;

    assign wr_cross = wr_valid && (wr_word == 6'(36 + i));
    assign w_cross_next[i] = wr_cross ? ahb_hwdata : w_cross[i];
    assign stage_wdt[64 + 32*i +: 32] = w_cross[i];
  end

  assign stage_wdt[287:256] = drift;
  assign stage_wdt[319:288] = thresh;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
      drift <= '0;
      thresh <= '0;
      seed_a <= '{default: '0};
      seed_b <= '{default: '0};
      w_diag <= '{default: '0};
      w_cross <= '{default: '0};
    end else begin
      enable <= enable_next;
      drift <= drift_next;
      thresh <= thresh_next;
      seed_a <= seed_a_next;
      seed_b <= seed_b_next;
      w_diag <= w_diag_next;
      w_cross <= w_cross_next;
    end
  end

  // Reads see the values after a write in the current data phase, so a read
  // right behind a write to the same register returns the new value.
  always_comb begin
    case (addr_word[3:0])
      4'd0: w_read = {16'd0, w_diag_next[0]};
      4'd1: w_read = {16'd0, w_diag_next[1]};
      4'd2: w_read = {16'd0, w_diag_next[2]};
      4'd3: w_read = {16'd0, w_diag_next[3]};
      4'd4: w_read = w_cross_next[0];
      4'd5: w_read = w_cross_next[1];
      4'd6: w_read = w_cross_next[2];
      4'd7: w_read = w_cross_next[3];
      4'd8: w_read = w_cross_next[4];
      4'd9: w_read = w_cross_next[5];
      default: w_read = 32'd0;
    endcase
  end

  always_comb begin
    case (addr_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = CONFIG_VALUE;
      WORD_CTRL: read_value = {31'd0, enable_next};
      WORD_STATUS: read_value = {23'd0, snapshot_next[101:96], core_in_reset, clear_busy_next, commit_busy_next};
      WORD_WINDOWS: read_value = snapshot_next[31:0];
      WORD_MISSED: read_value = snapshot_next[63:32];
      WORD_DROPPED: read_value = snapshot_next[95:64];
      WORD_DRIFT: read_value = drift_next;
      WORD_THRESH: read_value = thresh_next;
      default: begin
        if (is_seed) begin
          read_value = {6'd0, seed_b_next[addr_word[2:0]], 6'd0, seed_a_next[addr_word[2:0]]};
        end else if (is_w) begin
          read_value = w_read;
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  // registered read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (select && !ahb_hwrite && !bad) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
