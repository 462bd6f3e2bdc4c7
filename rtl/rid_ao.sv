// Always-on domain

module rid_ao #(
  parameter int COLUMNS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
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

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,

  output logic         pwr_req,
  input  logic         pwr_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         smp_ready,
  input  logic         rpt_push,
  input  logic [63:0]  rpt_word,
  input  logic         win_start,
  input  logic         win_tag,
  input  logic         qf_tag,
  input  logic         win_done,
  input  logic         slot_missed,

  output logic         iso_open,
  output logic         rim_clk_en,
  output logic         rim_rst,
  output logic [255:0] cfg_seed,
  output logic [255:0] cfg_w,
  output logic [31:0]  cfg_drift,
  output logic [31:0]  cfg_thresh
);

  logic         core_rst;
  logic         hclk_rst;
  logic         hclk_in_reset;
  logic         enable;
  logic         enable_sync;
  logic         ack_sync;

  logic         commit_req;
  logic         commit_ack;
  logic         clear_req;
  logic         clear_ack;
  logic         clear;
  logic         snap_req;
  logic         snap_ack;
  logic [101:0] snap_hold;
  logic [159:0] stage_seed;
  logic [319:0] stage_wdt;

  logic         cfg_valid;
  logic [2:0]   pwr_state;
  logic         running;
  logic         pwr_error;
  logic         report_dropped;

  // core reset
  rid_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(core_rst)
  );

  // hclk registers
  rid_ahb_regs #(
    .COLUMNS(COLUMNS)
  ) u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_rst(core_rst),
    .commit_ack(commit_ack),
    .clear_ack(clear_ack),
    .snap_ack(snap_ack),
    .snap_hold(snap_hold),
    .hclk_rst(hclk_rst),
    .enable(enable),
    .commit_req(commit_req),
    .clear_req(clear_req),
    .snap_req(snap_req),
    .stage_seed(stage_seed),
    .stage_wdt(stage_wdt)
  );

  // single-bit crossings into clk_core
  rid_sync #(
    .WIDTH(3),
    .STAGES(2)
  ) u_core_sync (
    .clk(clk_core),
    .d({pwr_ack, enable, hclk_rst}),
    .q({ack_sync, enable_sync, hclk_in_reset})
  );

  // configuration
  rid_cfg_bridge u_cfg (
    .clk(clk_core),
    .rst(core_rst),
    .hclk_in_reset(hclk_in_reset),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .stage_seed(stage_seed),
    .stage_wdt(stage_wdt),
    .win_start(win_start),
    .win_tag(win_tag),
    .qf_tag(qf_tag),
    .cfg_valid(cfg_valid),
    .cfg_seed(cfg_seed),
    .cfg_w(cfg_w),
    .cfg_drift(cfg_drift),
    .cfg_thresh(cfg_thresh)
  );

  // status and counters
  rid_status_bridge u_status (
    .clk(clk_core),
    .rst(core_rst),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_hold(snap_hold),
    .clear_req(clear_req),
    .clear_ack(clear_ack),
    .clear(clear),
    .win_done(win_done),
    .slot_missed(slot_missed),
    .report_dropped(report_dropped),
    .cfg_valid(cfg_valid),
    .pwr_state(pwr_state),
    .pwr_error(pwr_error),
    .rim_ready(smp_ready)
  );

  // power sequencer
  rid_pwr_seq u_seq (
    .clk(clk_core),
    .rst(core_rst),
    .enable(enable_sync && !hclk_in_reset),
    .cfg_valid(cfg_valid),
    .ack_sync(ack_sync),
    .clear(clear),
    .test_mode(test_mode),
    .pwr_req(pwr_req),
    .iso_open(iso_open),
    .rim_rst(rim_rst),
    .rim_clk_en(rim_clk_en),
    .state(pwr_state),
    .running(running),
    .pwr_error(pwr_error)
  );

  // report port
  rid_rpt_port u_rpt (
    .clk(clk_core),
    .rst(core_rst),
    .rpt_push(rpt_push),
    .rpt_word(rpt_word),
    .running(running),
    .ack_sync(ack_sync),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .dropped(report_dropped)
  );

  // The always-on chains are stitched by the flow.
  assign scan_out = 2'b00;

endmodule
