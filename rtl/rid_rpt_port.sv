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
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [63:0] mem [8];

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

  // FIFO store and pointers
  always_ff @(posedge clk) begin
    if (write) begin
      mem[wr_ptr] <= hold_word;
    end
  end

  assign count_next = count + {3'd0, write} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count <= 4'd0;
      rpt_valid <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      count <= count_next;
      rpt_valid <= (count_next != 4'd0);
    end
  end

  // The store has no reset, so the read port is masked while it is empty.
  assign rpt_data = mem[rd_ptr] & {64{rpt_valid}};

endmodule
