// Gold sequence generators
module rid_seqgen (
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] seeds,
  output logic [7:0]   chip_a,
  output logic [7:0]   chip_b
);

  logic [9:0] state_a [8];
  logic [9:0] state_b [8];

  for (genvar q = 0; q < 8; q++) begin : g_seq

    logic [9:0] a;
    logic [9:0] b;
    logic [9:0] a_next;
    logic [9:0] b_next;

    assign a = state_a[q];
    assign b = state_b[q];

    // Advance both registers by two steps
    // Bit k holds stage r[k+1] of the specification's numbering.
    assign a_next[9:2] = a[7:0];
    assign a_next[1] = a[2] ^ a[9];
    assign a_next[0] = a[1] ^ a[8];
    assign b_next[9:2] = b[7:0];
    assign b_next[1] = b[1] ^ b[2] ^ b[5] ^ b[7] ^ b[8] ^ b[9];
    assign b_next[0] = b[0] ^ b[1] ^ b[4] ^ b[6] ^ b[7] ^ b[8];

    always_ff @(posedge clk) begin
      if (load) begin
        state_a[q] <= seeds[32*q +: 10];
        state_b[q] <= seeds[32*q + 16 +: 10];
      end else begin
        state_a[q] <= a_next;
        state_b[q] <= b_next;
      end
    end

    // Chip from the first and second output bits of the pair
    always_ff @(posedge clk) begin
      chip_a[q] <= a[9] ^ b[9];
      chip_b[q] <= a[8] ^ b[8];
    end

  end

endmodule
