// Checks inside the design

`ifndef RID_TOP
`define RID_TOP rid
`endif

// Clamped outputs of the switched domain
module clamp_check (
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        pwr_ack,
  input  logic        iso_open,
  input  logic        rim_win_start,
  input  logic        smp_ready,
  input  logic        rpt_push,
  input  logic [63:0] rpt_word,
  input  logic        win_start,
  input  logic        win_tag,
  input  logic        qf_tag,
  input  logic        win_done,
  input  logic        slot_missed,
  input  logic [5:0]  scan_out
);

  int closed_cycles = 0;
  int closed_starts = 0;
  int errors = 0;

  logic [70:0] clamped;

  assign clamped = {smp_ready, rpt_push, rpt_word, win_start, win_tag, qf_tag, win_done, slot_missed};

  // Check mid-cycle, once the switched side has settled
  always @(negedge clk_core) begin
    if (test_mode === 1'b0 && (pwr_ack === 1'b0 || iso_open === 1'b0)) begin
      closed_cycles++;
      if (rim_win_start === 1'b1) begin
        closed_starts++;
      end
      if (win_start !== 1'b0) begin
        errors++;
        survivors_tb.fail($sformatf("clamp: win_start is %b while the clamps are closed", win_start));
      end
      if (clamped !== '0 || scan_out[5:0] !== '0) begin
        errors++;
        survivors_tb.fail($sformatf("clamp: a switched output is %h, scan %h, while the clamps are closed",
                                    clamped, scan_out[5:0]));
      end
    end
  end

endmodule

// Switched clock in test mode
module clock_check (
  input  logic clk_core,
  input  logic test_mode,
  input  logic clk
);

  int core_edges = 0;
  int rim_edges = 0;
  int errors = 0;

  always @(posedge clk_core) begin
    if (test_mode === 1'b1) begin
      core_edges++;
    end
  end

  always @(posedge clk) begin
    if (test_mode === 1'b1) begin
      rim_edges++;
    end
  end

  // Resynchronize after a miss, so that each missed edge is reported once
  always @(negedge clk_core) begin
    if (rim_edges != core_edges) begin
      errors++;
      survivors_tb.fail($sformatf("clock: the switched clock gave %0d edges for %0d clk_core edges in test mode",
                                  rim_edges, core_edges));
      rim_edges = core_edges;
    end
  end

endmodule

// Result chain after each drain
module chain_check #(
  parameter int COLUMNS = 8
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               emit,
  input  logic [4:0]                         drain_column,
  input  logic [COLUMNS-1:0][3:0][1:0][16:0] chain
);

  int drains = 0;
  int errors = 0;
  int left = 0;

  // The last shift of a drain lands four edges after the last column's emit, so look one edge later.
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      left <= 0;
    end else if (emit === 1'b1 && drain_column == 5'(COLUMNS - 1)) begin
      left <= 5;
    end else if (left > 0) begin
      left <= left - 1;
      if (left == 1) begin
        drains++;
        for (int k = 0; k < COLUMNS; k++) begin
          if (chain[k] !== '0) begin
            errors++;
            survivors_tb.fail($sformatf("chain: column %0d holds %h after drain %0d", k, chain[k], drains));
          end
        end
      end
    end
  end

endmodule

bind `RID_TOP clamp_check u_clamp_check (
  .clk_core      (clk_core),
  .test_mode     (test_mode),
  .pwr_ack       (pwr_ack),
  .iso_open      (iso_open),
  .rim_win_start (rim_win_start),
  .smp_ready     (smp_ready),
  .rpt_push      (rpt_push),
  .rpt_word      (rpt_word),
  .win_start     (win_start),
  .win_tag       (win_tag),
  .qf_tag        (qf_tag),
  .win_done      (win_done),
  .slot_missed   (slot_missed),
  .scan_out      (scan_out[5:0])
);

bind rid_rim clock_check u_clock_check (
  .clk_core  (clk_core),
  .test_mode (test_mode),
  .clk       (clk)
);

bind rid_corr_bank chain_check #(.COLUMNS(COLUMNS)) u_chain_check (
  .clk          (clk),
  .reset        (reset),
  .emit         (emit),
  .drain_column (drain_column),
  .chain        (chain)
);
