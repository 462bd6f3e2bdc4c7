// Switched compute domain
module rid_rim #(
  parameter int COLUMNS = 8
) (
  input  logic         clk_core,
  input  logic         rim_clk_en,
  input  logic         rim_rst,
  input  logic [255:0] cfg_seed,
  input  logic [255:0] cfg_w,
  input  logic [31:0]  cfg_drift,
  input  logic [31:0]  cfg_thresh,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         smp_strobe,
  output logic         smp_ready,
  output logic         rpt_push,
  output logic [63:0]  rpt_word,
  output logic         win_start,
  output logic         win_tag,
  output logic         qf_tag,
  output logic         win_done,
  output logic         slot_missed,
  output logic [5:0]   scan_out
);

  // Domain clock gate
  logic clk;

  rid_clock_gate u_cg (
    .clk         (clk_core),
    .enable      (rim_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // Reset register for each unit
  logic reset_ingest;
  logic reset_corr;
  logic reset_qf;
  logic reset_det;

  always_ff @(posedge clk) begin
    reset_ingest <= rim_rst;
    reset_corr <= rim_rst;
    reset_qf <= rim_rst;
    reset_det <= rim_rst;
  end

  // Tie the scan outputs low until the flow stitches the chains
  assign scan_out = '0;

  // Sample ingest
  logic         sweep_done;
  logic         window_ready;
  logic         window_buffer;
  logic         window_take;
  logic         release_valid;
  logic         release_buffer;
  logic         read_valid;
  logic         read_buffer;
  logic [8:0]   read_index;
  logic [127:0] read_data;

  rid_ingest u_ingest (
    .clk            (clk),
    .reset          (reset_ingest),
    .test_mode      (test_mode),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_strobe     (smp_strobe),
    .smp_ready      (smp_ready),
    .slot_missed    (slot_missed),
    .sweep_done     (sweep_done),
    .window_ready   (window_ready),
    .window_buffer  (window_buffer),
    .window_take    (window_take),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_valid     (read_valid),
    .read_buffer    (read_buffer),
    .read_index     (read_index),
    .read_data      (read_data)
  );

  // Sequence generator
  logic       seq_load;
  logic [7:0] chip_a;
  logic [7:0] chip_b;

  rid_seqgen u_seqgen (
    .clk    (clk),
    .load   (seq_load),
    .seeds  (cfg_seed),
    .chip_a (chip_a),
    .chip_b (chip_b)
  );

  // Correlator bank
  logic                  vec_valid;
  logic [3:0][1:0][15:0] vec_data;
  logic [2:0]            vec_seq;
  logic [7:0]            vec_lag;
  logic [15:0]           vec_window;
  logic                  vec_final;

  rid_corr_bank #(
    .COLUMNS (COLUMNS)
  ) u_corr (
    .clk            (clk),
    .reset          (reset_corr),
    .window_ready   (window_ready),
    .window_buffer  (window_buffer),
    .window_take    (window_take),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_valid     (read_valid),
    .read_buffer    (read_buffer),
    .read_index     (read_index),
    .read_data      (read_data),
    .seq_load       (seq_load),
    .chip_a         (chip_a),
    .chip_b         (chip_b),
    .win_start      (win_start),
    .win_tag        (win_tag),
    .qf_tag         (qf_tag),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_seq        (vec_seq),
    .vec_lag        (vec_lag),
    .vec_window     (vec_window),
    .vec_final      (vec_final)
  );

  // Quadratic-form engine
  logic        stat_valid;
  logic [35:0] stat_value;
  logic [2:0]  stat_seq;
  logic [7:0]  stat_lag;
  logic [15:0] stat_window;
  logic        stat_final;

  rid_qf_engine u_qf (
    .clk         (clk),
    .reset       (reset_qf),
    .vec_valid   (vec_valid),
    .vec_data    (vec_data),
    .vec_seq     (vec_seq),
    .vec_lag     (vec_lag),
    .vec_window  (vec_window),
    .vec_final   (vec_final),
    .cfg_w       (cfg_w),
    .stat_valid  (stat_valid),
    .stat_value  (stat_value),
    .stat_seq    (stat_seq),
    .stat_lag    (stat_lag),
    .stat_window (stat_window),
    .stat_final  (stat_final)
  );

  // Sequential detector
  rid_detector u_det (
    .clk         (clk),
    .reset       (reset_det),
    .test_mode   (test_mode),
    .stat_valid  (stat_valid),
    .stat_value  (stat_value),
    .stat_seq    (stat_seq),
    .stat_lag    (stat_lag),
    .stat_window (stat_window),
    .stat_final  (stat_final),
    .qf_tag      (qf_tag),
    .cfg_drift   (cfg_drift),
    .cfg_thresh  (cfg_thresh),
    .sweep_done  (sweep_done),
    .rpt_push    (rpt_push),
    .rpt_word    (rpt_word),
    .win_done    (win_done)
  );

endmodule
