// Sample ingest and window buffers
module rid_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         smp_strobe,
  output logic         smp_ready,
  output logic         slot_missed,
  input  logic         sweep_done,

  output logic         window_ready,
  output logic         window_buffer,
  input  logic         window_take,
  input  logic         release_valid,
  input  logic         release_buffer,

  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [8:0]   read_index,
  output logic [127:0] read_data
);

  // Port registers
  logic         in_valid;
  logic         in_strobe;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      in_valid <= smp_valid & smp_ready;
      smp_ready <= sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    in_strobe <= smp_strobe;
    in_data <= smp_data;
  end

  // Capture control
  logic       capturing;
  logic       fill_buffer;
  logic [8:0] fill_count;
  logic [1:0] full;
  logic [1:0] taken;
  logic [1:0] free;
  logic [1:0] queued;
  logic       start;
  logic       start_buffer;
  logic       missed;
  logic       write;
  logic       write_buffer;
  logic [8:0] write_index;
  logic       complete;

  assign free[0] = !full[0] && !(capturing && !fill_buffer);
  assign free[1] = !full[1] && !(capturing && fill_buffer);
  assign queued = full & ~taken;
  assign start_buffer = !free[0];
  assign start = in_valid && in_strobe && !capturing && (free != 2'b00);
  assign missed = in_valid && in_strobe && (capturing || (free == 2'b00));
  assign write = start || (in_valid && capturing);
  assign write_buffer = capturing ? fill_buffer : start_buffer;
  assign write_index = capturing ? fill_count : 9'd0;
  assign complete = in_valid && capturing && (fill_count == 9'd511);

  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
      fill_buffer <= 1'b0;
      fill_count <= '0;
      full <= '0;
      taken <= '0;
      slot_missed <= 1'b0;
    end else begin
      slot_missed <= missed;

      if (start) begin
        capturing <= 1'b1;
        fill_buffer <= start_buffer;
        fill_count <= 9'd1;
      end else if (in_valid && capturing) begin
        fill_count <= fill_count + 9'd1;
      end

      if (complete) begin
        capturing <= 1'b0;
        full[fill_buffer] <= 1'b1;
      end

      if (release_valid) begin
        full[release_buffer] <= 1'b0;
        taken[release_buffer] <= 1'b0;
      end

      if (window_take) begin
        taken[window_buffer] <= 1'b1;
      end
    end
  end

  // The replay claims a queued buffer before it releases the other one, so at most one waits.
  assign window_ready = queued != 2'b00;
  assign window_buffer = queued[1];

  // Arm the checks at the first reset
  // From a random start the capture state means nothing until the unit has been reset once, so the checks below
  // wait for that. Only assertions read the flag, and synthesis removes it.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked && !reset) begin
      assert (queued != 2'b11);
    end
  end

  // Macro port registers, written from the capture and read by the replay
  logic [1:0]      write_ram;
  logic [1:0]      read_ram;
  logic [3:0]      ram_ce;
  logic [3:0]      ram_we;
  logic [3:0][7:0] ram_addr;
  logic [127:0]    ram_wdata;
  logic [1:0]      read_ram_1;
  logic [1:0]      read_ram_2;

  assign write_ram = {write_buffer, write_index[8]};
  assign read_ram = {read_buffer, read_index[8]};

  always_ff @(posedge clk) begin
    if (checked && !reset) begin
      assert (!(write && read_valid && (write_ram == read_ram)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ram_ce[i] <= (write && (write_ram == 2'(i))) || (read_valid && (read_ram == 2'(i)));
        ram_we[i] <= write && (write_ram == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      ram_addr[i] <= (write && (write_ram == 2'(i))) ? write_index[7:0] : read_index[7:0];
    end
    ram_wdata <= in_data;
    read_ram_1 <= read_ram;
    read_ram_2 <= read_ram_1;
  end

  // Sample SRAMs
  logic [3:0][127:0] ram_rdata;
  logic [3:0]        ram_enable;

  // Hold every macro disabled in test mode, where the port registers shift scan data.
  assign ram_enable = ram_ce & {4{!test_mode}};

  rid_sram_256x128 u_ram0 (
    .clk   (clk),
    .ce    (ram_enable[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  rid_sram_256x128 u_ram1 (
    .clk   (clk),
    .ce    (ram_enable[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  rid_sram_256x128 u_ram2 (
    .clk   (clk),
    .ce    (ram_enable[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[2])
  );

  rid_sram_256x128 u_ram3 (
    .clk   (clk),
    .ce    (ram_enable[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[3])
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= ram_rdata[read_ram_2];
  end

endmodule
