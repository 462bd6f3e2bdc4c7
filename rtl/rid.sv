// Belfort-RID top

module rid #(
  parameter int COLUMNS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         smp_strobe,
  output logic         smp_ready,

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,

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

  output logic         pwr_req,
  input  logic         pwr_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         iso_open;
  logic         rim_clk_en;
  logic         rim_rst;
  logic [255:0] cfg_seed;
  logic [255:0] cfg_w;
  logic [31:0]  cfg_drift;
  logic [31:0]  cfg_thresh;

  logic         rim_smp_ready;
  logic         rim_rpt_push;
  logic [63:0]  rim_rpt_word;
  logic         rim_win_start;
  logic         rim_win_tag;
  logic         rim_qf_tag;
  logic         rim_win_done;
  logic         rim_slot_missed;
  logic [5:0]   rim_scan_out;

  logic         rpt_push;
  logic [63:0]  rpt_word;
  logic         win_start;
  logic         win_tag;
  logic         qf_tag;
  logic         win_done;
  logic         slot_missed;

  // always-on control
  rid_ao #(
    .COLUMNS(COLUMNS)
  ) u_ao (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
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
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .smp_ready(smp_ready),
    .rpt_push(rpt_push),
    .rpt_word(rpt_word),
    .win_start(win_start),
    .win_tag(win_tag),
    .qf_tag(qf_tag),
    .win_done(win_done),
    .slot_missed(slot_missed),
    .iso_open(iso_open),
    .rim_clk_en(rim_clk_en),
    .rim_rst(rim_rst),
    .cfg_seed(cfg_seed),
    .cfg_w(cfg_w),
    .cfg_drift(cfg_drift),
    .cfg_thresh(cfg_thresh)
  );

  // clamps on the switched domain's outputs
  rid_iso u_iso (
    .iso_open(iso_open),
    .pwr_ack(pwr_ack),
    .test_mode(test_mode),
    .rim_smp_ready(rim_smp_ready),
    .rim_rpt_push(rim_rpt_push),
    .rim_rpt_word(rim_rpt_word),
    .rim_win_start(rim_win_start),
    .rim_win_tag(rim_win_tag),
    .rim_qf_tag(rim_qf_tag),
    .rim_win_done(rim_win_done),
    .rim_slot_missed(rim_slot_missed),
    .rim_scan_out(rim_scan_out),
    .smp_ready(smp_ready),
    .rpt_push(rpt_push),
    .rpt_word(rpt_word),
    .win_start(win_start),
    .win_tag(win_tag),
    .qf_tag(qf_tag),
    .win_done(win_done),
    .slot_missed(slot_missed),
    .scan_out(scan_out[5:0])
  );

  // switched compute domain
  rid_rim #(
    .COLUMNS(COLUMNS)
  ) u_rim (
    .clk_core(clk_core),
    .rim_clk_en(rim_clk_en),
    .rim_rst(rim_rst),
    .cfg_seed(cfg_seed),
    .cfg_w(cfg_w),
    .cfg_drift(cfg_drift),
    .cfg_thresh(cfg_thresh),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_strobe(smp_strobe),
    .smp_ready(rim_smp_ready),
    .rpt_push(rim_rpt_push),
    .rpt_word(rim_rpt_word),
    .win_start(rim_win_start),
    .win_tag(rim_win_tag),
    .qf_tag(rim_qf_tag),
    .win_done(rim_win_done),
    .slot_missed(rim_slot_missed),
    .scan_out(rim_scan_out)
  );

endmodule
