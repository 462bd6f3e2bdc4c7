// Quadratic-form lane
module rid_qf_lane #(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic [26:0]           token,
  input  logic [3:0][1:0][15:0] vec_now,
  input  logic [3:0][1:0][15:0] vec_prev,
  input  logic [255:0]          cfg_w,
  output logic [35:0]           z
);

  localparam int ROW_A = 2 * LANE;
  localparam int ROW_B = 2 * LANE + 1;

  // Field of the real part of W(i, j) in the packed matrix
  localparam int FIELD [4][4] = '{
    '{0, 4, 6, 8},
    '{4, 1, 10, 12},
    '{6, 10, 2, 14},
    '{8, 12, 14, 3}
  };

  // Select the W entry one cycle ahead of its multiply
  logic [15:0] pick_re;
  logic [15:0] pick_im;
  logic        pick_conj;
  logic        pick_diag;

  always_comb begin
    pick_re = '0;
    pick_im = '0;
    pick_conj = 1'b0;
    pick_diag = 1'b0;
    for (int k = 0; k < 8; k++) begin
      pick_re = pick_re | ({16{token[k]}} & cfg_w[16 * FIELD[k < 4 ? ROW_A : ROW_B][k % 4] +: 16]);
      pick_im = pick_im | ({16{token[k]}} & cfg_w[16 * FIELD[k < 4 ? ROW_A : ROW_B][k % 4] + 16 +: 16]);
      pick_conj = pick_conj | (token[k] && ((k < 4 ? ROW_A : ROW_B) > (k % 4)));
      pick_diag = pick_diag | (token[k] && ((k < 4 ? ROW_A : ROW_B) == (k % 4)));
    end
  end

  logic [15:0] w_re;
  logic [15:0] w_im;
  logic        w_conj;
  logic        w_diag;

  always_ff @(posedge clk) begin
    w_re <= pick_re;
    w_im <= pick_im;
    w_conj <= pick_conj;
    w_diag <= pick_diag;
  end

  // Operand stage
  logic [16:0] w_re_ext;
  logic [16:0] w_im_ext;
  logic [16:0] w_im_neg;
  logic [16:0] im_plus;
  logic [16:0] im_minus;
  logic [3:0]  pick_column;
  logic [1:0][15:0] column;
  logic        phase_one;
  logic [1:0][18:0] ys_a;
  logic [1:0][18:0] ys_b;

  assign w_re_ext = {w_re[15], w_re};
  assign w_im_ext = {w_im[15], w_im};
  assign w_im_neg = -w_im_ext;
  assign im_plus = w_diag ? '0 : (w_conj ? w_im_neg : w_im_ext);
  assign im_minus = w_diag ? '0 : (w_conj ? w_im_ext : w_im_neg);

  for (genvar j = 0; j < 4; j++) begin : g_pick
    assign pick_column[j] = token[j + 1] | token[j + 5];
  end

  always_comb begin
    column = '0;
    for (int j = 0; j < 4; j++) begin
      column = column | ({32{pick_column[j]}} & vec_now[j]);
    end
  end

  assign phase_one = |token[8:1];

  logic [3:0][16:0] op_a;
  logic [3:0][18:0] op_b;
  logic             op_first;

  always_ff @(posedge clk) begin
    op_first <= token[1] | token[5] | token[19];
    if (phase_one) begin
      op_a[0] <= w_re_ext;
      op_b[0] <= 19'(signed'(column[0]));
      op_a[1] <= im_minus;
      op_b[1] <= 19'(signed'(column[1]));
      op_a[2] <= w_re_ext;
      op_b[2] <= 19'(signed'(column[1]));
      op_a[3] <= im_plus;
      op_b[3] <= 19'(signed'(column[0]));
    end else if (token[19]) begin
      op_a[0] <= 17'(signed'(vec_prev[ROW_A][0]));
      op_b[0] <= ys_a[0];
      op_a[1] <= 17'(signed'(vec_prev[ROW_A][1]));
      op_b[1] <= ys_a[1];
      op_a[2] <= '0;
      op_b[2] <= '0;
      op_a[3] <= '0;
      op_b[3] <= '0;
    end else if (token[20]) begin
      op_a[0] <= 17'(signed'(vec_prev[ROW_B][0]));
      op_b[0] <= ys_b[0];
      op_a[1] <= 17'(signed'(vec_prev[ROW_B][1]));
      op_b[1] <= ys_b[1];
      op_a[2] <= '0;
      op_b[2] <= '0;
      op_a[3] <= '0;
      op_b[3] <= '0;
    end else begin
      op_a <= '0;
      op_b <= '0;
    end
  end

  // Partial products of three parts of each B operand
  logic [3:0][24:0] part_low;
  logic [3:0][23:0] part_mid;
  logic [3:0][22:0] part_high;
  logic             part_first;

  always_ff @(posedge clk) begin
    part_first <= op_first;
    for (int i = 0; i < 4; i++) begin
      part_low[i] <= 25'($signed(op_a[i]) * $signed({1'b0, op_b[i][6:0]}));
      part_mid[i] <= 24'($signed(op_a[i]) * $signed({1'b0, op_b[i][12:7]}));
      part_high[i] <= 23'($signed(op_a[i]) * $signed(op_b[i][18:13]));
    end
  end

  // Whole products
  logic [3:0][35:0] product;
  logic             product_first;

  always_ff @(posedge clk) begin
    product_first <= part_first;
    for (int i = 0; i < 4; i++) begin
      product[i] <= 36'($signed(part_low[i])) + 36'($signed({part_mid[i], 7'd0})) + 36'($signed({part_high[i], 13'd0}));
    end
  end

  // Sum the products that feed each accumulator
  logic [35:0] sum_re;
  logic [33:0] sum_im;
  logic        sum_first;

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_re <= product[0] + product[1];
    sum_im <= product[2][33:0] + product[3][33:0];
  end

  // Accumulators, closed in one cycle
  logic [35:0] acc_re;
  logic [33:0] acc_im;

  always_ff @(posedge clk) begin
    acc_re <= sum_first ? sum_re : acc_re + sum_re;
    acc_im <= sum_first ? sum_im : acc_im + sum_im;
  end

  // Scale the finished row sums for the second phase
  logic [1:0][18:0] ys_next;

  assign ys_next[0] = acc_re[33:15] + 19'(acc_re[14]);
  assign ys_next[1] = acc_im[33:15] + 19'(acc_im[14]);

  always_ff @(posedge clk) begin
    if (token[9]) begin
      ys_a <= ys_next;
    end
    if (token[13]) begin
      ys_b <= ys_next;
    end
    if (token[25]) begin
      z <= acc_re;
    end
  end

endmodule
