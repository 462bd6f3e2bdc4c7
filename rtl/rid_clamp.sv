// Isolation clamp

module rid_clamp (
  input  logic data_in,
  input  logic clamp_open,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_cell (
    .A(data_in),
    .B(clamp_open),
    .Y(data_out)
  );

endmodule
