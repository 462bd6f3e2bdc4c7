// Report staging and FIFO

module rid_rpt_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        rpt_push,
  input  logic [63:0] rpt_word,
  input  logic        running,
  input  logic        ack_sync,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        dropped
);

  logic        hold_valid;
  logic [1:0]  hold_age;
  logic [63:0] hold_word;
  logic        release_report;
  logic        write;
  logic        pop;
  logic        full;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [63:0] entry [8];
  logic [63:0] shifted [8];
  logic [63:0] kept [8];
  logic [63:0] popped [8];

  // A pushed report waits three cycles, longer than the pwr_ack synchronizer,
  // and is kept only if the rail is still good then. A rail drop closes the
  // clamps without synchronization and can tear the word it was pushing.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_age <= 2'd0;
    end else if (rpt_push) begin
      hold_valid <= 1'b1;
      hold_age <= 2'd0;
    end else if (release_report) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_age <= hold_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rpt_push) begin
      hold_word <= rpt_word;
    end
  end

  assign release_report = hold_valid && (hold_age == 2'd2);
  assign full = count[3];
  assign write = release_report && running && ack_sync && !full;
  assign dropped = release_report && running && ack_sync && full;
  assign pop = rpt_valid && rpt_ready;

  // The FIFO shifts towards entry 0, which drives rpt_data directly to meet
  // the output budget. Entries above the count are kept at zero, so the
  // port reads zero while it is empty. rpt_ready selects only in the last
  // mux of each entry, because it arrives late.
  assign count_next = count + {3'd0, write} - {3'd0, pop};

  for (genvar i = 0; i < 8; i++) begin : g_entry
    if (i < 7) begin : g_inner
      assign shifted[i] = entry[i+1];
    end else begin : g_last
      assign shifted[i] = 64'd0;
    end
    assign kept[i] = (write && (count == 4'(i))) ? hold_word : entry[i];
    assign popped[i] = (write && (count == 4'(i + 1))) ? hold_word : shifted[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry <= '{default: '0};
    end else if (pop) begin
      entry <= popped;
    end else begin
      entry <= kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      rpt_valid <= 1'b0;
    end else begin
      count <= count_next;
      rpt_valid <= (count_next != 4'd0);
    end
  end

  assign rpt_data = entry[0];

endmodule
