// Gold sequence generators
module rid_seqgen (
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] seeds,
  output logic [7:0]   chip_a,
  output logic [7:0]   chip_b
);

  logic [10:1] state_a [8];
  logic [10:1] state_b [8];

  for (genvar q = 0; q < 8; q++) begin : g_seq

    logic [10:1] a;
    logic [10:1] b;
    logic [10:1] a_next;
    logic [10:1] b_next;

    assign a = state_a[q];
    assign b = state_b[q];

    // Advance both registers by two steps
    assign a_next[10:3] = a[8:1];
    assign a_next[2] = a[3] ^ a[10];
    assign a_next[1] = a[2] ^ a[9];
    assign b_next[10:3] = b[8:1];
    assign b_next[2] = b[2] ^ b[3] ^ b[6] ^ b[8] ^ b[9] ^ b[10];
    assign b_next[1] = b[1] ^ b[2] ^ b[5] ^ b[7] ^ b[8] ^ b[9];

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
      chip_a[q] <= a[10] ^ b[10];
      chip_b[q] <= a[9] ^ b[9];
    end

  end

endmodule
