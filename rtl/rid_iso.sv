// Switched domain isolation

module rid_iso (
  input  logic        iso_open,
  input  logic        pwr_ack,
  input  logic        test_mode,

  input  logic        rim_smp_ready,
  input  logic        rim_rpt_push,
  input  logic [63:0] rim_rpt_word,
  input  logic        rim_win_start,
  input  logic        rim_win_tag,
  input  logic        rim_qf_tag,
  input  logic        rim_win_done,
  input  logic        rim_slot_missed,
  input  logic [5:0]  rim_scan_out,

  output logic        smp_ready,
  output logic        rpt_push,
  output logic [63:0] rpt_word,
  output logic        win_start,
  output logic        win_tag,
  output logic        qf_tag,
  output logic        win_done,
  output logic        slot_missed,
  output logic [5:0]  scan_out
);

  logic clamp_open;

  // A low pwr_ack closes the clamps here without waiting for a synchronizer.
  rid_clamp_ctrl u_ctrl (
    .iso_open(iso_open),
    .pwr_ack(pwr_ack),
    .test_mode(test_mode),
    .clamp_open(clamp_open)
  );

  // single-bit outputs
  rid_clamp u_clamp_smp_ready (
    .data_in(rim_smp_ready),
    .clamp_open(clamp_open),
    .data_out(smp_ready)
  );

  rid_clamp u_clamp_rpt_push (
    .data_in(rim_rpt_push),
    .clamp_open(clamp_open),
    .data_out(rpt_push)
  );

  rid_clamp u_clamp_win_start (
    .data_in(rim_win_start),
    .clamp_open(clamp_open),
    .data_out(win_start)
  );

  rid_clamp u_clamp_win_tag (
    .data_in(rim_win_tag),
    .clamp_open(clamp_open),
    .data_out(win_tag)
  );

  rid_clamp u_clamp_qf_tag (
    .data_in(rim_qf_tag),
    .clamp_open(clamp_open),
    .data_out(qf_tag)
  );

  rid_clamp u_clamp_win_done (
    .data_in(rim_win_done),
    .clamp_open(clamp_open),
    .data_out(win_done)
  );

  rid_clamp u_clamp_slot_missed (
    .data_in(rim_slot_missed),
    .clamp_open(clamp_open),
    .data_out(slot_missed)
  );

  // report word
  for (genvar i = 0; i < 64; i++) begin : g_rpt_word
    rid_clamp u_clamp (
      .data_in(rim_rpt_word[i]),
      .clamp_open(clamp_open),
      .data_out(rpt_word[i])
    );
  end

  // switched scan chains
  for (genvar i = 0; i < 6; i++) begin : g_scan_out
    rid_clamp u_clamp (
      .data_in(rim_scan_out[i]),
      .clamp_open(clamp_open),
      .data_out(scan_out[i])
    );
  end

endmodule
