// Status counters and snapshot

module rid_status_bridge (
  input  logic         clk,
  input  logic         rst,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [101:0] snap_hold,
  input  logic         clear_req,
  output logic         clear_ack,
  output logic         clear,

  input  logic         win_done,
  input  logic         slot_missed,
  input  logic         report_dropped,
  input  logic         cfg_valid,
  input  logic [2:0]   pwr_state,
  input  logic         pwr_error,
  input  logic         rim_ready
);

  logic        snap_req_sync;
  logic        clear_req_sync;
  logic        win_done_q;
  logic        slot_missed_q;
  logic        report_dropped_q;
  logic [31:0] windows;
  logic [31:0] missed;
  logic [31:0] dropped;

  rid_sync #(
    .WIDTH(2),
    .STAGES(2)
  ) u_req_sync (
    .clk(clk),
    .d({clear_req, snap_req}),
    .q({clear_req_sync, snap_req_sync})
  );

  // clear once per request
  assign clear = clear_req_sync && !clear_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_sync;
    end
  end

  // register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      win_done_q <= 1'b0;
      slot_missed_q <= 1'b0;
      report_dropped_q <= 1'b0;
    end else begin
      win_done_q <= win_done;
      slot_missed_q <= slot_missed;
      report_dropped_q <= report_dropped;
    end
  end

  // saturating event counters
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      windows <= '0;
      missed <= '0;
      dropped <= '0;
    end else begin
      if (win_done_q && !(&windows)) begin
        windows <= windows + 32'd1;
      end
      if (slot_missed_q && !(&missed)) begin
        missed <= missed + 32'd1;
      end
      if (report_dropped_q && !(&dropped)) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  // The hold register has no reset and keeps still during a core reset,
  // because hclk can still be copying it on an acknowledge that the reset has
  // just withdrawn.
  always_ff @(posedge clk) begin
    if (!rst && snap_req_sync && !snap_ack) begin
      snap_hold <= {rim_ready, pwr_error, pwr_state, cfg_valid, dropped, missed, windows};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

endmodule
