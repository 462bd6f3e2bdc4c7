// Correlator bank
module rid_corr_bank #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  window_ready,
  input  logic                  window_buffer,
  output logic                  window_take,
  output logic                  release_valid,
  output logic                  release_buffer,

  output logic                  read_valid,
  output logic                  read_buffer,
  output logic [8:0]            read_index,
  input  logic [127:0]          read_data,

  output logic                  seq_load,
  input  logic [7:0]            chip_a,
  input  logic [7:0]            chip_b,

  output logic                  win_start,
  output logic                  win_tag,
  output logic                  qf_tag,

  output logic                  vec_valid,
  output logic [3:0][1:0][15:0] vec_data,
  output logic [2:0]            vec_seq,
  output logic [7:0]            vec_lag,
  output logic [15:0]           vec_window,
  output logic                  vec_final
);

  localparam int LAGS = COLUMNS / 8;
  localparam int GROUPS = COLUMNS / 4;
  localparam int PASS_CYCLES = 256 + LAGS - 1;
  localparam int PASSES = (256 + LAGS - 1) / LAGS;
  localparam int LAST_BASE = (PASSES - 1) * LAGS;
  localparam int CLAIM_CYCLE = PASS_CYCLES - 3;

  // Replay control

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    PASS
  } replay_state_t;

  replay_state_t state;
  logic          lead_wait;
  logic [8:0]    cycle;
  logic [7:0]    base;
  logic          pass_buffer;
  logic [15:0]   pass_window;
  logic          next_pending;
  logic          pending_buffer;
  logic [15:0]   pending_window;
  logic [15:0]   window_next;
  logic          last_pass;
  logic          pass_end;
  logic          claim;

  assign last_pass = base == 8'(LAST_BASE);
  assign pass_end = cycle == 9'(PASS_CYCLES - 1);

  // Claim a waiting window from idle, or three cycles before the last pass ends so that the passes run back to back.
  assign claim = window_ready & ((state == IDLE) | ((state == PASS) & last_pass & (cycle == 9'(CLAIM_CYCLE))));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      lead_wait <= 1'b0;
      cycle <= '0;
      base <= '0;
      read_index <= '0;
      pass_buffer <= 1'b0;
      pass_window <= '0;
      next_pending <= 1'b0;
      pending_buffer <= 1'b0;
      pending_window <= '0;
      window_next <= '0;
      win_start <= 1'b0;
      window_take <= 1'b0;
      release_valid <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      win_start <= claim;
      window_take <= claim;
      release_valid <= 1'b0;

      if (claim) begin
        pending_buffer <= window_buffer;
        pending_window <= window_next;
        window_next <= window_next + 16'd1;
      end

      unique case (state)
        IDLE: begin
          if (claim) begin
            state <= LEAD;
            lead_wait <= 1'b1;
          end
        end
        LEAD: begin
          lead_wait <= 1'b0;
          if (!lead_wait) begin
            state <= PASS;
            cycle <= '0;
            base <= '0;
            read_index <= '0;
            pass_buffer <= pending_buffer;
            pass_window <= pending_window;
          end
        end
        default: begin
          if (claim) begin
            next_pending <= 1'b1;
          end
          if (!pass_end) begin
            cycle <= cycle + 9'd1;
            read_index <= read_index + 9'(read_index != 9'd511);
          end else if (!last_pass) begin
            cycle <= '0;
            base <= base + 8'(LAGS);
            read_index <= 9'(base) + 9'(LAGS);
          end else begin
            release_valid <= 1'b1;
            release_buffer <= pass_buffer;
            next_pending <= 1'b0;
            cycle <= '0;
            base <= '0;
            read_index <= '0;
            pass_buffer <= pending_buffer;
            pass_window <= pending_window;
            if (!next_pending) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign read_valid = state == PASS;
  assign read_buffer = pass_buffer;
  assign win_tag = pending_window[0];

  // Pass record for the drain
  logic [7:0]  done_base;
  logic [15:0] done_window;

  always_ff @(posedge clk) begin
    if ((state == PASS) && pass_end) begin
      done_base <= base;
      done_window <= pass_window;
    end
  end

  // Issue tokens, delayed to the broadcast source
  logic       issue_first;
  logic       issue_active;
  logic       issue_end;
  logic [2:0] first_pipe;
  logic [2:0] active_pipe;
  logic [5:0] end_pipe;

  assign issue_first = (state == PASS) && (cycle == '0);
  assign issue_active = (state == PASS) && !cycle[8];
  assign issue_end = (state == PASS) && pass_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pipe <= '0;
      active_pipe <= '0;
      end_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[1:0], issue_first};
      active_pipe <= {active_pipe[1:0], issue_active};
      end_pipe <= {end_pipe[4:0], issue_end};
    end
  end

  assign seq_load = first_pipe[0];

  // Broadcast source
  logic [3:0][16:0] source_sum;
  logic [3:0][16:0] source_diff;

  for (genvar p = 0; p < 4; p++) begin : g_source
    logic [16:0] sample_i;
    logic [16:0] sample_q;

    assign sample_i = {read_data[32*p + 15], read_data[32*p +: 16]};
    assign sample_q = {read_data[32*p + 31], read_data[32*p + 16 +: 16]};

    always_ff @(posedge clk) begin
      source_sum[p] <= sample_i + sample_q;
      source_diff[p] <= sample_i - sample_q;
    end
  end

  // Chip and flag delay lines, one stage per lag offset
  logic [LAGS-1:0][7:0] line_a;
  logic [LAGS-1:0][7:0] line_b;
  logic [LAGS-1:0]      line_active;
  logic [LAGS-1:0]      line_first;

  for (genvar b = 0; b < LAGS; b++) begin : g_line
    logic [7:0] stage_a;
    logic [7:0] stage_b;
    logic       stage_active;
    logic       stage_first;

    if (b == 0) begin : g_head
      always_ff @(posedge clk) begin
        stage_a <= chip_a;
        stage_b <= chip_b;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          stage_active <= 1'b0;
          stage_first <= 1'b0;
        end else begin
          stage_active <= active_pipe[2];
          stage_first <= first_pipe[2];
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        stage_a <= line_a[b-1];
        stage_b <= line_b[b-1];
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          stage_active <= 1'b0;
          stage_first <= 1'b0;
        end else begin
          stage_active <= line_active[b-1];
          stage_first <= line_first[b-1];
        end
      end
    end

    assign line_a[b] = stage_a;
    assign line_b[b] = stage_b;
    assign line_active[b] = stage_active;
    assign line_first[b] = stage_first;
  end

  // Drain of the result chain
  logic                              capture_source;
  logic                              shift_source;
  logic                              drain_active;
  logic [3:0]                        drain_slot;
  logic [4:0]                        drain_column;
  logic [2:0]                        drain_seq;
  logic [1:0]                        drain_offset;
  logic [7:0]                        drain_base;
  logic [15:0]                       drain_window;
  logic [8:0]                        drain_lag;
  logic                              emit;
  logic [COLUMNS-1:0][3:0][1:0][16:0] chain;

  assign capture_source = end_pipe[3];
  assign drain_seq = 3'(drain_column / 5'(LAGS));
  assign drain_offset = 2'(drain_column % 5'(LAGS));
  assign drain_lag = 9'(drain_base) + 9'(drain_offset);
  assign emit = drain_active && (drain_slot == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_slot <= '0;
      drain_column <= '0;
      drain_base <= '0;
      drain_window <= '0;
      shift_source <= 1'b0;
    end else begin
      shift_source <= emit;
      if (end_pipe[5]) begin
        drain_active <= 1'b1;
        drain_slot <= '0;
        drain_column <= '0;
        drain_base <= done_base;
        drain_window <= done_window;
      end else if (drain_active) begin
        drain_slot <= (drain_slot == 4'd9) ? '0 : drain_slot + 4'd1;
        if (emit) begin
          drain_column <= drain_column + 5'd1;
          if (drain_column == 5'(COLUMNS - 1)) begin
            drain_active <= 1'b0;
          end
        end
      end
    end
  end

  assign qf_tag = drain_window[0];

  // Round the head of the chain into the vector register
  always_ff @(posedge clk) begin
    if (reset) begin
      vec_valid <= 1'b0;
    end else begin
      // Send nothing for the masked lags above 255.
      vec_valid <= emit && !drain_lag[8];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 2; i++) begin
          vec_data[p][i] <= chain[0][p][i][16:1] + 16'(chain[0][p][i][0]);
        end
      end
      vec_seq <= drain_seq;
      vec_lag <= drain_lag[7:0];
      vec_window <= drain_window;
      vec_final <= (drain_seq == 3'd7) && (drain_lag == 9'd255);
    end
  end

  // Columns, with the broadcast registered again for every group of four
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0][16:0] group_sum;
    logic [3:0][16:0] group_diff;
    logic             group_capture;
    logic             group_shift;

    always_ff @(posedge clk) begin
      group_sum <= source_sum;
      group_diff <= source_diff;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        group_capture <= 1'b0;
        group_shift <= 1'b0;
      end else begin
        group_capture <= capture_source;
        group_shift <= shift_source;
      end
    end

    for (genvar m = 0; m < 4; m++) begin : g_column
      localparam int K = 4 * g + m;
      localparam int Q = K / LAGS;
      localparam int B = K % LAGS;

      logic [3:0][1:0][16:0] next_result;

      if (K == COLUMNS - 1) begin : g_tail
        assign next_result = '0;
      end else begin : g_link
        assign next_result = chain[K+1];
      end

      rid_corr_column u_column (
        .clk      (clk),
        .reset    (reset),
        .sum_in   (group_sum),
        .diff_in  (group_diff),
        .chip_a   (line_a[B][Q]),
        .chip_b   (line_b[B][Q]),
        .active   (line_active[B]),
        .first    (line_first[B]),
        .capture  (group_capture),
        .shift    (group_shift),
        .shift_in (next_result),
        .result   (chain[K])
      );
    end
  end

endmodule
