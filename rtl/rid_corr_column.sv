// Correlator column
module rid_corr_column (
  input  logic                 clk,
  input  logic [3:0][16:0]     sum_in,
  input  logic [3:0][16:0]     diff_in,
  input  logic                 chip_a,
  input  logic                 chip_b,
  input  logic                 active,
  input  logic                 first,
  input  logic                 capture,
  input  logic                 shift,
  input  logic [3:0][1:0][16:0] shift_in,
  output logic [3:0][1:0][16:0] result
);

  // Term selection for one QPSK chip
  logic swap;
  logic negate_re;
  logic negate_im;

  assign swap = chip_a ^ chip_b;
  assign negate_re = chip_a;
  assign negate_im = ~chip_b;

  logic [3:0][1:0][25:0] acc;

  for (genvar p = 0; p < 4; p++) begin : g_port

    logic [16:0] term_re;
    logic [16:0] term_im;
    logic [25:0] base_re;
    logic [25:0] base_im;
    logic [25:0] addend_re;
    logic [25:0] addend_im;

    assign term_re = swap ? diff_in[p] : sum_in[p];
    assign term_im = swap ? sum_in[p] : diff_in[p];

    // Negate by inverting the term and carrying one in
    assign addend_re = {{9{term_re[16]}}, term_re} ^ {26{negate_re}};
    assign addend_im = {{9{term_im[16]}}, term_im} ^ {26{negate_im}};

    assign base_re = first ? '0 : acc[p][0];
    assign base_im = first ? '0 : acc[p][1];

    always_ff @(posedge clk) begin
      if (active) begin
        acc[p][0] <= base_re + addend_re + 26'(negate_re);
        acc[p][1] <= base_im + addend_im + 26'(negate_im);
      end
    end

    // Keep acc[25:9] for rounding at the head of the chain
    always_ff @(posedge clk) begin
      if (capture) begin
        result[p][0] <= acc[p][0][25:9];
        result[p][1] <= acc[p][1][25:9];
      end else if (shift) begin
        result[p] <= shift_in[p];
      end
    end

  end

endmodule
