// Request side of a core handshake

module rid_req_source (
  input  logic hclk,
  input  logic hresetn,
  input  logic start,
  input  logic ack,
  input  logic snap_start,
  input  logic snap_copy,
  input  logic confirmed,
  output logic req,
  output logic busy_next
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    RELEASE = 3'd2,
    REFRESH = 3'd3,
    CONFIRM = 3'd4
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_sync;
  logic   marked;

  rid_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_ack_sync (
    .clk(hclk),
    .d(ack),
    .q(ack_sync)
  );

  // The handshake stays busy until a status snapshot taken after the core's
  // action has arrived, so that a read after busy falls shows its effect.
  // A snapshot that does not confirm the action means that a reset of the
  // core undid it after the acknowledge, so the request is made again.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_sync) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_sync) begin
          state_next = REFRESH;
        end
      end
      REFRESH: begin
        if (marked && snap_copy) begin
          state_next = CONFIRM;
        end
      end
      default: begin
        if (confirmed) begin
          state_next = IDLE;
        end else begin
          state_next = REQUEST;
        end
      end
    endcase
  end

  // state and request flop
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      state <= state_next;
      req <= (state_next == REQUEST);
    end
  end

  // mark the first snapshot requested in REFRESH
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      marked <= 1'b0;
    end else if (state != REFRESH) begin
      marked <= 1'b0;
    end else if (snap_start) begin
      marked <= 1'b1;
    end
  end

  assign busy_next = (state_next != IDLE);

endmodule
