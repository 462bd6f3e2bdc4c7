// Configuration shadow and window banks

module rid_cfg_bridge (
  input  logic         clk,
  input  logic         rst,
  input  logic         hclk_in_reset,

  input  logic         commit_req,
  output logic         commit_ack,
  input  logic [159:0] stage_seed,
  input  logic [319:0] stage_wdt,

  input  logic         win_start,
  input  logic         win_tag,
  input  logic         qf_tag,

  output logic         cfg_valid,
  output logic [255:0] cfg_seed,
  output logic [255:0] cfg_w,
  output logic [31:0]  cfg_drift,
  output logic [31:0]  cfg_thresh
);

  logic         commit_req_sync;
  logic         copy;
  logic [159:0] shadow_seed;
  logic [319:0] shadow_wdt;
  logic [159:0] active_seed;
  logic [319:0] bank0;
  logic [319:0] bank1;
  logic [319:0] bank_selected;

  rid_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_commit_req_sync (
    .clk(clk),
    .d(commit_req),
    .q(commit_req_sync)
  );

  // Staging is still while the request is high, so it is copied once, in the
  // cycle the synchronized request is first seen. An hclk reset clears staging
  // under a raised request, so no copy is made while that reset is seen.
  assign copy = commit_req_sync && !commit_ack && !hclk_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req_sync && !hclk_in_reset;
    end
  end

  // A copy near an hclk reset may hold cleared or changing staging bits, and
  // is invalidated here because the reset indicator always follows it.
  always_ff @(posedge clk) begin
    if (rst || hclk_in_reset) begin
      cfg_valid <= 1'b0;
    end else if (copy) begin
      cfg_valid <= 1'b1;
    end
  end

  // shadow of the committed configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_seed <= '0;
      shadow_wdt <= '0;
    end else if (copy) begin
      shadow_seed <= stage_seed;
      shadow_wdt <= stage_wdt;
    end
  end

  // window copies, loaded as each window starts
  always_ff @(posedge clk) begin
    if (rst) begin
      active_seed <= '0;
      bank0 <= '0;
      bank1 <= '0;
    end else if (win_start) begin
      active_seed <= shadow_seed;
      if (win_tag) begin
        bank1 <= shadow_wdt;
      end else begin
        bank0 <= shadow_wdt;
      end
    end
  end

  // expand the seeds to the register layout
  for (genvar q = 0; q < 8; q++) begin : g_seed
    assign cfg_seed[32*q +: 32] = {6'd0, active_seed[20*q+10 +: 10], 6'd0, active_seed[20*q +: 10]};
  end

  // select the bank of the window in the quadratic-form engine
  assign bank_selected = qf_tag ? bank1 : bank0;
  assign cfg_w = bank_selected[255:0];
  assign cfg_drift = bank_selected[287:256];
  assign cfg_thresh = bank_selected[319:288];

endmodule
