// Survivor testbench

`ifndef RID_TOP
`define RID_TOP rid
`endif

`timescale 1ns/1ps

module survivors_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real RAIL_RAMP_NS = 200.0;
  localparam real ACK_DELAY_NS = 40.0;
  localparam int STATE_OFF = 0;
  localparam int STATE_RUN = 3;
  localparam int DRAINS = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] COMMIT = 12'h00C;
  localparam logic [11:0] CLEAR = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] WINDOWS = 12'h018;
  localparam logic [11:0] MISSED = 12'h01C;
  localparam logic [11:0] DROPPED = 12'h020;
  localparam logic [11:0] DRIFT = 12'h024;
  localparam logic [11:0] THRESH = 12'h028;
  localparam logic [11:0] SEED0 = 12'h040;
  localparam logic [11:0] W00 = 12'h080;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_strobe = 1'b0;
  logic         smp_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         pwr_req;
  logic         pwr_ack = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  `RID_TOP dut (.*);

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(HCLK_HALF_NS) hclk = !hclk;

  string phase = "reset";
  bit checking = 1'b0;
  bit drop_rail = 1'b0;
  bit rail_good = 1'b0;
  int errors = 0;
  int checks = 0;
  int reads = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("survivors: error at %0.1f ns in %s: %s", $realtime, phase, what);
    end
  endfunction

  // Unpowered switched domain
  // Every output of the switched domain takes a new random value each cycle while pwr_ack is low, as unpowered
  // or unreset logic may. Test mode keeps both rails up.
  logic        noise_smp_ready;
  logic        noise_rpt_push;
  logic [63:0] noise_rpt_word;
  logic        noise_win_start;
  logic        noise_win_tag;
  logic        noise_qf_tag;
  logic        noise_win_done;
  logic        noise_slot_missed;
  logic [5:0]  noise_scan_out;
  bit          noisy = 1'b0;

  always @(posedge clk_core) begin
    {noise_smp_ready, noise_rpt_push, noise_win_start, noise_win_tag} <= 4'($urandom);
    {noise_qf_tag, noise_win_done, noise_slot_missed, noise_scan_out} <= 9'($urandom);
    noise_rpt_word <= {$urandom, $urandom};
  end

  always @(pwr_ack or test_mode or rst_core_n) begin
    if (!noisy && rst_core_n === 1'b1 && pwr_ack === 1'b0 && test_mode === 1'b0) begin
      noisy = 1'b1;
      force dut.rim_smp_ready = noise_smp_ready;
      force dut.rim_rpt_push = noise_rpt_push;
      force dut.rim_rpt_word = noise_rpt_word;
      force dut.rim_win_start = noise_win_start;
      force dut.rim_win_tag = noise_win_tag;
      force dut.rim_qf_tag = noise_qf_tag;
      force dut.rim_win_done = noise_win_done;
      force dut.rim_slot_missed = noise_slot_missed;
      force dut.rim_scan_out = noise_scan_out;
    end else if (noisy && (pwr_ack === 1'b1 || test_mode === 1'b1)) begin
      noisy = 1'b0;
      release dut.rim_smp_ready;
      release dut.rim_rpt_push;
      release dut.rim_rpt_word;
      release dut.rim_win_start;
      release dut.rim_win_tag;
      release dut.rim_qf_tag;
      release dut.rim_win_done;
      release dut.rim_slot_missed;
      release dut.rim_scan_out;
    end
  end

`ifdef PLANTED_FAULT
  `include "planted.svh"
`endif

  // Board model of VDD_RIM and its handshake
  initial begin
    forever begin
      wait (pwr_req === 1'b1);
      #(RAIL_RAMP_NS);
      rail_good = 1'b1;
      #(ACK_DELAY_NS);
      pwr_ack = 1'b1;
      wait (pwr_req !== 1'b1 || drop_rail);
      if (drop_rail) begin
        pwr_ack = 1'b0;
        $display("survivors: %0.1f ns, VDD_RIM dropped without warning", $realtime);
        wait (pwr_req !== 1'b1);
        drop_rail = 1'b0;
      end else begin
        #(ACK_DELAY_NS);
        pwr_ack = 1'b0;
        $display("survivors: %0.1f ns, VDD_RIM off", $realtime);
      end
      rail_good = 1'b0;
    end
  end

  // Always-on outputs in every cycle
  // THRESH stays at its maximum, so no report may be queued.
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if (rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid is %b with no report made", rpt_valid));
      end
      if (rpt_data !== '0) begin
        fail($sformatf("rpt_data is %h while rpt_valid is low", rpt_data));
      end
      if (pwr_req === 1'bx || pwr_req === 1'bz) begin
        fail("pwr_req is unknown");
      end
      if (test_mode === 1'b1 && pwr_req !== 1'b1) begin
        fail("pwr_req is low in test mode");
      end
      if (test_mode === 1'b0 && (pwr_ack === 1'b0 || !rail_good) && smp_ready !== 1'b0) begin
        fail($sformatf("smp_ready is %b with VDD_RIM off", smp_ready));
      end
    end
  end

  // One AHB-Lite transfer with an idle cycle after it
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    error = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      error = error | (ahb_hresp !== 1'b0);
      @(negedge hclk);
    end
    error = error | (ahb_hresp !== 1'b0);
    read_data = ahb_hrdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    transfer(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("write to 0x%03h got ERROR", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'd0, data, error);
    reads++;
    if (error || $isunknown(data)) begin
      fail($sformatf("read of 0x%03h gave %h, error %b", address, data, error));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("0x%03h reads %h, %h expected under mask %h", address, data, value, mask));
    end
  endtask

  // Snapshot fields settle within two handshakes
  task automatic expect_status(input int state, input bit error, input bit ready);
    logic [31:0] data;
    repeat (40) @(negedge hclk);
    expect_register(STATUS, {23'd0, ready, error, 3'(state), 1'b1, 3'b000}, 32'h0000_01FF);
    expect_register(WINDOWS, 32'd0, '1);
    expect_register(MISSED, 32'd0, '1);
    expect_register(DROPPED, 32'd0, '1);
  endtask

  task automatic wait_state(input int state, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(STATUS, status);
      if (status[6:4] === state[2:0]) begin
        $display("survivors: %0.1f ns, PWR_STATE %0d", $realtime, state);
        return;
      end
    end
    fail($sformatf("PWR_STATE never reached %0d (STATUS %h)", state, status));
    $fatal(1, "SURVIVORS FAIL");
  endtask

  task automatic wait_ready(input int limit);
    for (int i = 0; i < limit && smp_ready !== 1'b1; i++) begin
      @(negedge clk_core);
    end
    if (smp_ready !== 1'b1) begin
      fail("smp_ready never rose");
      $fatal(1, "SURVIVORS FAIL");
    end
  endtask

  // One slot of random samples
  task automatic send_samples(input int count);
    @(negedge clk_core);
    for (int i = 0; i < count; i++) begin
      smp_valid = 1'b1;
      smp_strobe = (i == 0);
      smp_data = {$urandom, $urandom, $urandom, $urandom} & {8{16'h03FF}};
      @(negedge clk_core);
      while (smp_ready !== 1'b1) begin
        @(negedge clk_core);
      end
    end
    smp_valid = 1'b0;
    smp_strobe = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int columns;

    // Hold both resets past their minimum lengths
    repeat (40) @(posedge clk_core);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("survivors: %0.1f ns, resets released", $realtime);

    // Configure and commit
    phase = "configure";
    expect_register(ID, 32'h5249_4401, '1);
    read_register(CONFIG, value);
    columns = value[7:0];
    $display("survivors: %0d columns", columns);
    for (int q = 0; q < 8; q++) begin
      write_register(SEED0 + 4 * q, {6'd0, 10'(q * 37 + 5), 6'd0, 10'(q * 91 + 3)});
    end
    for (int i = 0; i < 10; i++) begin
      write_register(W00 + 4 * i, (i < 4) ? 32'h0000_1000 : 32'h0100_0200);
    end
    write_register(DRIFT, 32'd0);
    write_register(THRESH, 32'hFFFF_FFFF);
    write_register(COMMIT, 32'd1);
    do begin
      read_register(STATUS, value);
    end while (value[0] !== 1'b0 || value[3] !== 1'b1);
    expect_status(STATE_OFF, 1'b0, 1'b0);
    $display("survivors: %0.1f ns, configuration committed with VDD_RIM off", $realtime);

    // Power up and down by ENABLE
    phase = "power cycle";
    write_register(CTRL, 32'd1);
    wait_state(STATE_RUN, 4000);
    wait_ready(2000);
    expect_status(STATE_RUN, 1'b0, 1'b1);
    write_register(CTRL, 32'd0);
    wait_state(STATE_OFF, 4000);
    wait (pwr_ack === 1'b0);
    repeat (500) @(negedge clk_core);
    expect_status(STATE_OFF, 1'b0, 1'b0);
    $display("survivors: %0.1f ns, powered up and down by ENABLE", $realtime);

    // Rail dropped without warning while running
    phase = "rail drop";
    write_register(CTRL, 32'd1);
    wait_state(STATE_RUN, 4000);
    wait_ready(2000);
    repeat (100) @(negedge clk_core);
    drop_rail = 1'b1;
    wait_state(STATE_OFF, 4000);
    write_register(CTRL, 32'd0);
    repeat (500) @(negedge clk_core);
    expect_status(STATE_OFF, 1'b1, 1'b0);
    write_register(CLEAR, 32'd1);
    expect_status(STATE_OFF, 1'b0, 1'b0);
    $display("survivors: %0.1f ns, rail drop seen as PWR_ERROR and cleared", $realtime);

    // Drains of the passes over one window
    // The window is abandoned at power-down, so it never counts in WINDOWS.
    phase = "drain";
    write_register(CTRL, 32'd1);
    wait_state(STATE_RUN, 4000);
    wait_ready(2000);
    send_samples(512);
    for (int i = 0; i < 4000 && dut.u_rim.u_corr.u_chain_check.drains < DRAINS; i++) begin
      repeat (64) @(negedge clk_core);
    end
    if (dut.u_rim.u_corr.u_chain_check.drains < DRAINS) begin
      fail($sformatf("only %0d drains were seen", dut.u_rim.u_corr.u_chain_check.drains));
    end
    write_register(CTRL, 32'd0);
    wait_state(STATE_OFF, 4000);
    wait (pwr_ack === 1'b0);
    expect_status(STATE_OFF, 1'b0, 1'b0);
    $display("survivors: %0.1f ns, %0d drains checked", $realtime, dut.u_rim.u_corr.u_chain_check.drains);

    // Test mode with the sequencer off
    phase = "test mode";
    @(negedge clk_core);
    test_mode = 1'b1;
    wait (pwr_ack === 1'b1);
    repeat (200) @(negedge clk_core);
    test_mode = 1'b0;
    wait (pwr_ack === 1'b0);
    repeat (100) @(negedge clk_core);
    expect_status(STATE_OFF, 1'b0, 1'b0);
    $display("survivors: %0.1f ns, %0d clk_core edges in test mode", $realtime,
             dut.u_rim.u_clock_check.core_edges);

    // Report
    checking = 1'b0;
    if (dut.u_clamp_check.closed_starts == 0) begin
      fail("no window start reached a closed clamp");
    end
    if (dut.u_rim.u_clock_check.core_edges < 200) begin
      fail("test mode lasted too few cycles");
    end
    $display("survivors: %0d port checks, %0d register reads, %0d cycles with the clamps closed",
             checks, reads, dut.u_clamp_check.closed_cycles);
    $display("survivors: %0d window starts held at a closed clamp, %0d drains, %0d test-mode edges, %0d errors",
             dut.u_clamp_check.closed_starts, dut.u_rim.u_corr.u_chain_check.drains,
             dut.u_rim.u_clock_check.core_edges, errors);
    if (errors == 0) begin
      $display("SURVIVORS PASS");
    end else begin
      $display("SURVIVORS FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #400us;
    $display("survivors: time limit in %s", phase);
    $display("SURVIVORS FAIL");
    $fatal(1, "time limit");
  end

endmodule
