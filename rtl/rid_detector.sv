// Sequential detector
module rid_detector (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        stat_valid,
  input  logic [35:0] stat_value,
  input  logic [2:0]  stat_seq,
  input  logic [7:0]  stat_lag,
  input  logic [15:0] stat_window,
  input  logic        stat_final,

  input  logic        qf_tag,
  input  logic [31:0] cfg_drift,
  input  logic [31:0] cfg_thresh,

  output logic        sweep_done,
  output logic        rpt_push,
  output logic [63:0] rpt_word,
  output logic        win_done
);

  // Keep each window's DRIFT and THRESH, since the engine moves on to the next window first.
  logic [1:0][31:0] drift_bank;
  logic [1:0][31:0] thresh_bank;

  always_ff @(posedge clk) begin
    drift_bank[qf_tag] <= cfg_drift;
    thresh_bank[qf_tag] <= cfg_thresh;
  end

  // Statistic less drift, and the read of its word
  logic [3:0]  valid;
  logic [3:0]  final_pipe;
  logic [3:0][2:0]  seq_pipe;
  logic [3:0][7:0]  lag_pipe;
  logic [3:0][15:0] window_pipe;
  logic [3:0][31:0] thresh_pipe;
  logic [37:0] excess_1;
  logic [37:0] excess_2;
  logic [37:0] excess_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], stat_valid};
    end
  end

  always_ff @(posedge clk) begin
    final_pipe <= {final_pipe[2:0], stat_final};
    seq_pipe <= {seq_pipe[2:0], stat_seq};
    lag_pipe <= {lag_pipe[2:0], stat_lag};
    window_pipe <= {window_pipe[2:0], stat_window};
    thresh_pipe <= {thresh_pipe[2:0], thresh_bank[stat_window[0]]};
    excess_1 <= 38'($signed(stat_value)) - 38'(drift_bank[stat_window[0]]);
    excess_2 <= excess_1;
    excess_3 <= excess_2;
  end

  // Word register after the macro
  logic [3:0][63:0] ram_rdata;
  logic [63:0]      word;

  always_ff @(posedge clk) begin
    word <= ram_rdata[seq_pipe[1][2:1]];
  end

  // New state, unclamped
  logic [31:0] state;
  logic [31:0] keep_4;
  logic [37:0] total;

  assign state = lag_pipe[2][0] ? word[63:32] : word[31:0];

  always_ff @(posedge clk) begin
    total <= 38'(state) + excess_3;
    keep_4 <= lag_pipe[2][0] ? word[31:0] : word[63:32];
  end

  // Saturate, compare and form the write-back and the report
  logic        below;
  logic        above;
  logic [31:0] state_new;
  logic        report;
  logic [31:0] state_stored;
  logic [63:0] word_new;

  assign below = total[37];
  assign above = !total[37] && (total[36:32] != '0);
  assign state_new = below ? '0 : (above ? '1 : total[31:0]);
  assign report = state_new >= thresh_pipe[3];
  assign state_stored = report ? '0 : state_new;
  assign word_new = lag_pipe[3][0] ? {state_stored, keep_4} : {keep_4, state_stored};

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_push <= 1'b0;
      rpt_word <= '0;
      win_done <= 1'b0;
    end else begin
      rpt_push <= valid[3] && report;
      win_done <= valid[3] && final_pipe[3];
      if (valid[3] && report) begin
        rpt_word <= {window_pipe[3], 5'd0, seq_pipe[3], lag_pipe[3], state_new};
      end
    end
  end

  // Power-up sweep that zeroes every word
  logic       sweep_active;
  logic [7:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweep_active;

  // Macro port registers for the sweep, the read and the write-back
  logic       read_request;
  logic       write_request;
  logic [3:0] ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;

  assign read_request = stat_valid;
  assign write_request = valid[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ram_ce[i] <= sweep_active
                   || (read_request && (stat_seq[2:1] == 2'(i)))
                   || (write_request && (seq_pipe[3][2:1] == 2'(i)));
      end
      ram_we <= sweep_active || write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      ram_addr <= sweep_addr;
    end else if (write_request) begin
      ram_addr <= {seq_pipe[3][0], lag_pipe[3][7:1]};
    end else begin
      ram_addr <= {stat_seq[0], stat_lag[7:1]};
    end
    ram_wdata <= sweep_active ? '0 : word_new;
  end

  // CUSUM SRAMs
  logic [3:0] ram_enable;

  // Hold every macro disabled in test mode, where the port registers shift scan data.
  assign ram_enable = ram_ce & {4{!test_mode}};

  rid_sram_256x64 u_ram0 (
    .clk   (clk),
    .ce    (ram_enable[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  rid_sram_256x64 u_ram1 (
    .clk   (clk),
    .ce    (ram_enable[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  rid_sram_256x64 u_ram2 (
    .clk   (clk),
    .ce    (ram_enable[2]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[2])
  );

  rid_sram_256x64 u_ram3 (
    .clk   (clk),
    .ce    (ram_enable[3]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[3])
  );

endmodule
