// Correlator column
module rid_corr_column (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [3:0][16:0]      sum_in,
  input  logic [3:0][16:0]      diff_in,
  input  logic                  chip_a,
  input  logic                  chip_b,
  input  logic                  active,
  input  logic                  first,
  input  logic                  capture,
  input  logic                  shift,
  input  logic [3:0][1:0][16:0] shift_in,
  output logic [3:0][1:0][16:0] result
);

  // Register one copy of each control per port, to keep the fan-out of the selects low. The controls arrive one cycle ahead of the broadcast.
  logic [3:0] swap;
  logic [3:0] negate_re;
  logic [3:0] negate_im;
  logic [3:0] accumulate;
  logic [3:0] restart;
  logic [3:0] load;
  logic [3:0] move;

  always_ff @(posedge clk) begin
    swap <= {4{chip_a ^ chip_b}};
    negate_re <= {4{chip_a}};
    negate_im <= {4{!chip_b}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate <= '0;
      restart <= '0;
      load <= '0;
      move <= '0;
    end else begin
      accumulate <= {4{active}};
      restart <= {4{first}};
      load <= {4{capture}};
      move <= {4{shift}};
    end
  end

  logic [3:0][1:0][25:0] acc;

  for (genvar p = 0; p < 4; p++) begin : g_port

    logic [16:0] term_re;
    logic [16:0] term_im;
    logic [25:0] base_re;
    logic [25:0] base_im;
    logic [25:0] addend_re;
    logic [25:0] addend_im;

    assign term_re = swap[p] ? diff_in[p] : sum_in[p];
    assign term_im = swap[p] ? sum_in[p] : diff_in[p];

    // Negate by inverting the term and carrying one in
    assign addend_re = {{9{term_re[16]}}, term_re} ^ {26{negate_re[p]}};
    assign addend_im = {{9{term_im[16]}}, term_im} ^ {26{negate_im[p]}};

    assign base_re = restart[p] ? '0 : acc[p][0];
    assign base_im = restart[p] ? '0 : acc[p][1];

    always_ff @(posedge clk) begin
      if (accumulate[p]) begin
        acc[p][0] <= base_re + addend_re + 26'(negate_re[p]);
        acc[p][1] <= base_im + addend_im + 26'(negate_im[p]);
      end
    end

    // Keep acc[25:9] for rounding at the head of the chain
    always_ff @(posedge clk) begin
      if (load[p]) begin
        result[p][0] <= acc[p][0][25:9];
        result[p][1] <= acc[p][1][25:9];
      end else if (move[p]) begin
        result[p] <= shift_in[p];
      end
    end

  end

endmodule
