// Clamp control gate

module rid_clamp_ctrl (
  input  logic iso_open,
  input  logic pwr_ack,
  input  logic test_mode,
  output logic clamp_open
);

  AO21x1_ASAP7_75t_R u_cell (
    .A1(iso_open),
    .A2(pwr_ack),
    .B(test_mode),
    .Y(clamp_open)
  );

endmodule
