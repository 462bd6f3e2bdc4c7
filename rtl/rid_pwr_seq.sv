// Power sequencer

module rid_pwr_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       cfg_valid,
  input  logic       ack_sync,
  input  logic       clear,
  input  logic       test_mode,

  output logic       pwr_req,
  output logic       iso_open,
  output logic       rim_rst,
  output logic       rim_clk_en,
  output logic [2:0] state,
  output logic       running,
  output logic       pwr_error
);

  localparam logic [2:0] STATE_OFF      = 3'd0;
  localparam logic [2:0] STATE_WAIT_ON  = 3'd1;
  localparam logic [2:0] STATE_RESET    = 3'd2;
  localparam logic [2:0] STATE_RUN      = 3'd3;
  localparam logic [2:0] STATE_WAIT_OFF = 3'd4;

  localparam logic [10:0] HOLDOFF_CYCLES = 11'd1024;

  logic [2:0]  state_next;
  logic [3:0]  step;
  logic [10:0] holdoff;
  logic        request;
  logic        request_next;
  logic        rail_lost;
  logic        iso_open_q;
  logic        rim_rst_q;
  logic        rim_clk_en_q;

  assign rail_lost = !ack_sync && ((state == STATE_RESET) || (state == STATE_RUN));

  // next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (enable && cfg_valid && !ack_sync && (holdoff == 11'd0)) begin
          state_next = STATE_WAIT_ON;
        end
      end
      STATE_WAIT_ON: begin
        if (!enable) begin
          state_next = STATE_WAIT_OFF;
        end else if (ack_sync) begin
          state_next = STATE_RESET;
        end
      end
      STATE_RESET: begin
        if (!enable || !ack_sync) begin
          state_next = STATE_WAIT_OFF;
        end else if (step == 4'd15) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (!enable || !ack_sync) begin
          state_next = STATE_WAIT_OFF;
        end
      end
      default: begin
        if (!ack_sync && !rim_clk_en_q) begin
          state_next = STATE_OFF;
        end
      end
    endcase
  end

  assign request_next = (state_next == STATE_WAIT_ON) || (state_next == STATE_RESET) || (state_next == STATE_RUN);

  // state, step counter and domain controls
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_OFF;
      step <= 4'd0;
      request <= 1'b0;
      iso_open_q <= 1'b0;
      rim_rst_q <= 1'b1;
      rim_clk_en_q <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        step <= 4'd0;
      end else if (step != 4'd15) begin
        step <= step + 4'd1;
      end
      request <= request_next;
      iso_open_q <= (state_next == STATE_RUN) || ((state == STATE_RESET) && (state_next == STATE_RESET) && (step >= 4'd7));
      rim_rst_q <= (state_next != STATE_RUN);
      rim_clk_en_q <= (state_next == STATE_RESET) || (state_next == STATE_RUN) || ((state_next == STATE_WAIT_OFF) && rim_clk_en_q && !((state == STATE_WAIT_OFF) && (step == 4'd3)));
    end
  end

  // Every fall of the request, a core reset included, restarts the holdoff,
  // which gives the board time to see the fall before a new request.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (request && !request_next) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (holdoff != 11'd0) begin
      holdoff <= holdoff - 11'd1;
    end
  end

  // sticky rail error
  always_ff @(posedge clk) begin
    if (rst) begin
      pwr_error <= 1'b0;
    end else if (rail_lost) begin
      pwr_error <= 1'b1;
    end else if (clear) begin
      pwr_error <= 1'b0;
    end
  end

  // Pass a core reset to the switched domain in its first cycle
  // The clamps close at once, and the domain is clocked while the core reset lasts, so that its own reset
  // registers take the reset instead of holding whatever state they had when the clock stopped.
  assign iso_open = iso_open_q && !rst;
  assign rim_rst = rim_rst_q || rst;
  assign rim_clk_en = rim_clk_en_q || rst;

  // Scan shift holds the request high so that shifting these flops cannot
  // drop the rail.
  assign pwr_req = request || test_mode;
  assign running = (state == STATE_RUN);

endmodule
