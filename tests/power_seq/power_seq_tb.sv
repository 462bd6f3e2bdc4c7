// Power sequencing testbench

// The design under test: rid, or a derivative such as rid16 (-D RID_TOP=rid16)
`ifndef RID_TOP
`define RID_TOP rid
`endif

// Half the clk_core period in ns: rid's 850 MHz unless the design runs faster (-D RID_CORE_HALF_NS=0.526)
`ifndef RID_CORE_HALF_NS
`define RID_CORE_HALF_NS 0.588
`endif

`timescale 1ns/1ps

module power_seq_tb;

  localparam real CORE_HALF_NS = `RID_CORE_HALF_NS;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real RAIL_RAMP_NS = 200.0;
  localparam real ACK_DELAY_NS = 40.0;
  localparam real DROP_DELAY_NS = 2.0;
  localparam int STATE_OFF = 0;
  localparam int STATE_RUN = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] COMMIT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] WINDOWS = 12'h018;
  localparam logic [11:0] MISSED = 12'h01C;
  localparam logic [11:0] DROPPED = 12'h020;
  localparam logic [11:0] DRIFT = 12'h024;
  localparam logic [11:0] THRESH = 12'h028;
  localparam logic [11:0] SEED0 = 12'h040;
  localparam logic [11:0] W00 = 12'h080;

  // Every wait ends after a bounded number of cycles, with a message that names its phase. A clean run takes about
  // 6 us of simulated time, and the time limit stops any run that outlives every bound.
  localparam int READY_CYCLES = 2000;
  localparam int RAIL_CYCLES = 2000;
  localparam int COMMIT_READS = 200;
  localparam int WAIT_STATES = 64;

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
  rim_supply supply ();

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(HCLK_HALF_NS) hclk = !hclk;

  string phase = "reset";
  bit checking = 1'b0;
  int unknowns = 0;
  int checks = 0;
  int reads = 0;
  int reports = 0;
  bit traffic = 1'b0;
  bit drop_rail = 1'b0;
  bit rail_good = 1'b0;

  task automatic expect_known(input string name, input logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      $display("power_seq: %0.1f ns, %s: %s is unknown (%h)", $realtime, phase, name, value);
      $display("power_seq: %0d checks, %0d register reads, %0d reports, %0d unknown", checks, reads, reports,
               unknowns);
      $display("POWER SEQ FAIL");
      $fatal(1, "unknown value reached an always-on output in %s", phase);
    end
  endtask

  // Wait for smp_ready high, at most a number of clk_core cycles
  task automatic wait_ready(input int limit);
    fork
      wait (smp_ready === 1'b1);
      repeat (limit) @(negedge clk_core);
    join_any
    disable fork;
    if (smp_ready !== 1'b1) begin
      $fatal(1, "POWER SEQ FAIL: smp_ready not high within %0d cycles in %s (smp_ready %b)", limit, phase, smp_ready);
    end
  endtask

  // Wait for the board's rail to go down, at most a number of clk_core cycles
  task automatic wait_rail_down(input int limit);
    fork
      wait (rail_good == 1'b0);
      repeat (limit) @(negedge clk_core);
    join_any
    disable fork;
    if (rail_good != 1'b0) begin
      $fatal(1, "POWER SEQ FAIL: VDD_RIM still good after %0d cycles in %s", limit, phase);
    end
  endtask

  // Check the always-on outputs every cycle
  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("rpt_valid", rpt_valid);
      expect_known("rpt_data", rpt_data);
      expect_known("pwr_req", pwr_req);
      expect_known("smp_ready", smp_ready);
      if (rpt_valid === 1'b1 && rpt_ready) begin
        reports++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // Board model of VDD_RIM and its handshake
  // On its own drop the board lowers pwr_ack first and cuts the rail before the synchronizer has seen it.
  initial begin
    supply.off();
    forever begin
      wait (pwr_req === 1'b1);
      #(RAIL_RAMP_NS);
      supply.on();
      rail_good = 1'b1;
      $display("power_seq: %0.1f ns, VDD_RIM good", $realtime);
      #(ACK_DELAY_NS);
      pwr_ack = 1'b1;
      wait (pwr_req !== 1'b1 || drop_rail);
      if (drop_rail) begin
        pwr_ack = 1'b0;
        #(DROP_DELAY_NS);
        supply.off();
        rail_good = 1'b0;
        $display("power_seq: %0.1f ns, VDD_RIM dropped without warning", $realtime);
        wait (pwr_req !== 1'b1);
        drop_rail = 1'b0;
      end else begin
        #(ACK_DELAY_NS);
        pwr_ack = 1'b0;
        #(ACK_DELAY_NS);
        supply.off();
        rail_good = 1'b0;
        $display("power_seq: %0.1f ns, VDD_RIM off", $realtime);
      end
    end
  end

  // Sample source with one slot strobe at the start of each traffic period
  always @(negedge clk_core) begin
    if (traffic) begin
      smp_strobe = (smp_valid === 1'b1 && smp_ready === 1'b1) ? 1'b0 : 1'b1;
      smp_valid = 1'b1;
      smp_data = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      smp_valid = 1'b0;
      smp_strobe = 1'b0;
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
    for (int i = 0; ahb_hreadyout !== 1'b1; i++) begin
      if (i == WAIT_STATES) begin
        $fatal(1, "POWER SEQ FAIL: %s at 0x%03h not done after %0d wait states in %s (HREADYOUT %b)",
               write ? "write" : "read", address, WAIT_STATES, phase, ahb_hreadyout);
      end
      error = error | (ahb_hresp !== 1'b0);
      @(negedge hclk);
    end
    error = error | (ahb_hresp !== 1'b0);
    read_data = ahb_hrdata;
    if (!write) begin
      reads++;
      expect_known($sformatf("ahb_hrdata of a read at 0x%03h", address), read_data);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    transfer(1'b1, address, data, ignored, error);
    if (error) begin
      $fatal(1, "POWER SEQ FAIL: write to 0x%03h got ERROR", address);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      $fatal(1, "POWER SEQ FAIL: read of 0x%03h got ERROR", address);
    end
  endtask

  task automatic read_counters();
    logic [11:0] addresses [4] = '{STATUS, WINDOWS, MISSED, DROPPED};
    logic [31:0] value;
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
    end
  endtask

  // Poll STATUS until PWR_STATE reaches a state
  task automatic wait_state(input int state, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(STATUS, status);
      if (status[6:4] === state[2:0]) begin
        $display("power_seq: %0.1f ns, PWR_STATE %0d, STATUS %h", $realtime, state, status);
        return;
      end
    end
    $fatal(1, "POWER SEQ FAIL: PWR_STATE never reached %0d in %s (STATUS %h)", state, phase, status);
  endtask

  task automatic wait_reports(input int count, input int limit);
    int start;
    start = reports;
    for (int i = 0; i < limit && reports < start + count; i++) begin
      read_counters();
    end
    if (reports < start + count) begin
      $fatal(1, "POWER SEQ FAIL: %0d reports in %s, %0d expected", reports - start, phase, count);
    end
  endtask

  initial begin
    logic [31:0] value;

    // Hold both resets past their minimum lengths
    repeat (40) @(posedge clk_core);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("power_seq: %0.1f ns, resets released", $realtime);

    // Configure and commit
    phase = "configure";
    read_register(ID, value);
    for (int q = 0; q < 8; q++) begin
      write_register(SEED0 + 4 * q, {6'd0, 10'(q * 37 + 5), 6'd0, 10'(q * 91 + 3)});
    end
    for (int i = 0; i < 10; i++) begin
      write_register(W00 + 4 * i, (i < 4) ? 32'h0000_1000 : 32'h0100_0200);
    end
    write_register(DRIFT, 32'd0);
    write_register(THRESH, 32'd0);
    write_register(COMMIT, 32'd1);
    for (int i = 0; ; i++) begin
      if (i == COMMIT_READS) begin
        $fatal(1, "POWER SEQ FAIL: the commit not done after %0d reads in %s (STATUS %h)", i, phase, value);
      end
      read_register(STATUS, value);
      if (value[0] === 1'b0 && value[3] === 1'b1) begin
        break;
      end
    end
    $display("power_seq: %0.1f ns, configuration committed", $realtime);

    // First power-up and reports
    phase = "first power-up";
    write_register(CTRL, 32'd1);
    wait_state(STATE_RUN, 2000);
    wait_ready(READY_CYCLES);
    traffic = 1'b1;
    phase = "first run";
    wait_reports(3, 600);
    $display("power_seq: %0.1f ns, %0d reports taken", $realtime, reports);

    // Power-down by ENABLE
    phase = "power-down";
    traffic = 1'b0;
    write_register(CTRL, 32'd0);
    wait_state(STATE_OFF, 2000);
    wait_rail_down(RAIL_CYCLES);
    read_counters();

    // Second power-up, then a rail drop without warning
    phase = "second power-up";
    write_register(CTRL, 32'd1);
    wait_state(STATE_RUN, 4000);
    wait_ready(READY_CYCLES);
    traffic = 1'b1;
    phase = "second run";
    wait_reports(1, 600);
    phase = "rail drop";
    drop_rail = 1'b1;
    wait_rail_down(RAIL_CYCLES);
    traffic = 1'b0;
    wait_state(STATE_OFF, 2000);
    read_register(STATUS, value);
    if (value[7] !== 1'b1) begin
      $fatal(1, "POWER SEQ FAIL: PWR_ERROR not set after the rail drop (STATUS %h)", value);
    end
    write_register(CTRL, 32'd0);
    read_counters();
    repeat (200) @(posedge clk_core);

    // Report
    checking = 1'b0;
    $display("power_seq: %0d checks, %0d register reads, %0d reports, %0d unknown", checks, reads, reports, unknowns);
    if (unknowns == 0) begin
      $display("POWER SEQ PASS");
    end else begin
      $display("POWER SEQ FAIL");
      $fatal(1, "unknown values reached always-on outputs");
    end
    $finish;
  end

  // Stop a run that outlives every bound
  initial begin
    #20us;
    $fatal(1, "POWER SEQ FAIL: time limit of 20 us in %s", phase);
  end

endmodule
