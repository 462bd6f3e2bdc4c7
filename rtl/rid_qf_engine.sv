// Quadratic-form engine
module rid_qf_engine (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  vec_valid,
  input  logic [3:0][1:0][15:0] vec_data,
  input  logic [2:0]            vec_seq,
  input  logic [7:0]            vec_lag,
  input  logic [15:0]           vec_window,
  input  logic                  vec_final,

  input  logic [255:0]          cfg_w,

  output logic                  stat_valid,
  output logic [35:0]           stat_value,
  output logic [2:0]            stat_seq,
  output logic [7:0]            stat_lag,
  output logic [15:0]           stat_window,
  output logic                  stat_final
);

  // Slot tokens, one bit per cycle of a hypothesis from its arrival
  logic [26:0] token;
  logic [26:1] token_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_q <= '0;
    end else begin
      token_q <= token[25:0];
    end
  end

  assign token = {token_q, vec_valid};

  // Vector and tag registers for the two phases in flight
  logic [3:0][1:0][15:0] vec_now;
  logic [3:0][1:0][15:0] vec_prev;
  logic [27:0]           meta_now;
  logic [27:0]           meta_prev;
  logic [27:0]           meta_last;

  always_ff @(posedge clk) begin
    if (vec_valid) begin
      vec_now <= vec_data;
      meta_now <= {vec_final, vec_window, vec_seq, vec_lag};
    end
    if (token[10]) begin
      vec_prev <= vec_now;
      meta_prev <= meta_now;
    end
    if (token[20]) begin
      meta_last <= meta_prev;
    end
  end

  // Lanes
  logic [35:0] z_rows_01;
  logic [35:0] z_rows_23;

  rid_qf_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk      (clk),
    .token    (token),
    .vec_now  (vec_now),
    .vec_prev (vec_prev),
    .cfg_w    (cfg_w),
    .z        (z_rows_01)
  );

  rid_qf_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk      (clk),
    .token    (token),
    .vec_now  (vec_now),
    .vec_prev (vec_prev),
    .cfg_w    (cfg_w),
    .z        (z_rows_23)
  );

  // Statistic
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= token[26];
    end
  end

  always_ff @(posedge clk) begin
    if (token[26]) begin
      stat_value <= z_rows_01 + z_rows_23;
      {stat_final, stat_window, stat_seq, stat_lag} <= meta_last;
    end
  end

endmodule
