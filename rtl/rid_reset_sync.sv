// Core reset synchronizer

module rid_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  // synchronize both edges of the port
  rid_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  // The active-high reset is registered once more, so that its large fan-out
  // and the crossing into hclk both start at a flop.
  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

endmodule
