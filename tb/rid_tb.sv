// Belfort-RID top-level testbench

// The design under test: rid, or a derivative such as rid16, which its design file names by a define.
// The bench reads the column count from the CONFIG register, so one bench serves every derivative.
`ifndef RID_TOP
`define RID_TOP rid
`endif

`timescale 1ns/1ps

module rid_tb;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONFIG  = 12'h004;
  localparam logic [11:0] ADDR_CTRL    = 12'h008;
  localparam logic [11:0] ADDR_COMMIT  = 12'h00C;
  localparam logic [11:0] ADDR_CLEAR   = 12'h010;
  localparam logic [11:0] ADDR_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_WINDOWS = 12'h018;
  localparam logic [11:0] ADDR_MISSED  = 12'h01C;
  localparam logic [11:0] ADDR_DROPPED = 12'h020;
  localparam logic [11:0] ADDR_DRIFT   = 12'h024;
  localparam logic [11:0] ADDR_THRESH  = 12'h028;
  localparam logic [11:0] ADDR_SEED0   = 12'h040;
  localparam logic [11:0] ADDR_W00     = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5249_4401;

  // STATUS fields
  localparam int COMMIT_BUSY = 0;
  localparam int CLEAR_BUSY  = 1;
  localparam int CORE_RESET  = 2;
  localparam int CFG_VALID   = 3;
  localparam int PWR_ERROR   = 7;
  localparam int RIM_READY   = 8;

  localparam int STATE_OFF      = 0;
  localparam int STATE_WAIT_ON  = 1;
  localparam int STATE_RUN      = 3;
  localparam int STATE_WAIT_OFF = 4;

  // Interface figures
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam int HOLDOFF_CYCLES    = 1024;
  localparam int RIM_RESET_CYCLES  = 16;
  localparam int SWEEP_CYCLES      = 256;
  localparam int FIFO_DEPTH        = 8;
  localparam int WINDOW_SAMPLES    = 512;
  localparam int CONFIG_WORDS      = 20;

  // Bench limits
  localparam int SNAPSHOT_HCLK  = 64;
  localparam int MAX_WINDOWS    = 8;
  localparam int MAX_CONFIGS    = 8;
  localparam int MAX_REPORTS    = 8192;
  localparam int MAX_ERRORS     = 5;
  localparam int START_MARGIN   = 1000;

  // Switched-domain schedule in clk_core cycles, with offsets from the first broadcast cycle of a pass
  localparam int LAST_SAMPLE_TO_START = 3;
  localparam int START_TO_BROADCAST   = 6;
  localparam int PEAK_FIRST_OFFSET    = 14;
  localparam int PEAK_LAST_OFFSET     = 3;
  localparam int PUSH_OFFSET          = 35;
  localparam int PUSH_TO_VALID        = 4;

  // Clocks
  real core_period = 1.176;
  real hclk_period = 2.5;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  longint core_cycles = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 2.5;
    #0.41;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // Design under test
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_strobe = 1'b0;
  logic         smp_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         pwr_req;
  logic         pwr_ack;
  logic [7:0]   scan_out;

  `RID_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_strobe    (smp_strobe),
    .smp_ready     (smp_ready),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run status
  int errors = 0;
  bit checks_on = 1'b0;
  string test_name = "basic";

  function automatic void fail(string what);
    errors++;
    $display("[%0t ps] ERROR %s", $time, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Watchdog
  longint watchdog_limit = 400000;

  initial begin
    forever begin
      @(negedge clk_core);
      if (core_cycles > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, core_cycles));
        finish_run();
      end
    end
  end

  task automatic arm_watchdog(longint cycles);
    watchdog_limit = core_cycles + cycles;
  endtask

  // Board power switch
  logic board_ack = 1'b0;
  logic ack_dropped = 1'b0;
  int   board_on_min = 8;
  int   board_on_max = 300;
  int   board_off_min = 8;
  int   board_off_max = 300;

  assign pwr_ack = board_ack & ~ack_dropped;

  initial begin
    forever begin
      wait (pwr_req === 1'b1);
      repeat (random_between(board_on_min, board_on_max))
        @(posedge clk_core);
      #(core_period * 0.37);
      board_ack = 1'b1;
      wait (pwr_req === 1'b0);
      repeat (random_between(board_off_min, board_off_max))
        @(posedge clk_core);
      #(core_period * 0.61);
      board_ack = 1'b0;
    end
  end

  task automatic board_delays(int on_min, int on_max, int off_min, int off_max);
    board_on_min = on_min;
    board_on_max = on_max;
    board_off_min = off_min;
    board_off_max = off_max;
  endtask

  // Port rules of the power handshake and resets
  longint req_fall_cycle = -100000;
  longint core_release_cycle = -100000;
  longint ack_rise_cycle = -100000;
  int     ack_low_cycles = 0;
  int     core_reset_edges = 0;
  logic   last_req = 1'b0;
  logic   last_ack = 1'b0;
  logic   last_ready = 1'b0;
  int     ready_rises = 0;

  always @(posedge clk_core)
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;

  always @(posedge rst_core_n)
    core_release_cycle = core_cycles;

  always @(negedge clk_core) begin
    if (checks_on) begin
      if (pwr_req && !last_req) begin
        if (core_cycles - req_fall_cycle < HOLDOFF_CYCLES)
          fail($sformatf("pwr_req rose %0d cycles after it fell", core_cycles - req_fall_cycle));
        if (core_cycles - core_release_cycle < HOLDOFF_CYCLES)
          fail($sformatf("pwr_req rose %0d cycles after rst_core_n was released", core_cycles - core_release_cycle));
        if (ack_low_cycles < 2)
          fail("pwr_req rose before pwr_ack had been low for two cycles");
      end
      if (!pwr_req && last_req)
        req_fall_cycle = core_cycles;
      if (pwr_ack && !last_ack)
        ack_rise_cycle = core_cycles;
      if (smp_ready && !last_ready) begin
        ready_rises++;
        if (core_cycles - ack_rise_cycle < RIM_RESET_CYCLES + SWEEP_CYCLES)
          fail($sformatf("smp_ready rose %0d cycles after pwr_ack, before the reset and the sweep were over", core_cycles - ack_rise_cycle));
      end
    end
    last_req = pwr_req;
    last_ack = pwr_ack;
    last_ready = smp_ready;
    ack_low_cycles = pwr_ack ? 0 : ack_low_cycles + 1;
  end

  // Ports closed in a core reset
  // Counting the clk_core edges with rst_core_n low, smp_ready is low from just after the third and stays low until
  // the switched domain next powers up. rpt_valid and pwr_req are low from just after the fourth.
  bit ready_barred = 1'b0;

  always @(negedge clk_core) begin
    if (core_reset_edges == 3) begin
      $display("[%0t ps] core reset: smp_ready checked from edge 3", $time);
      ready_barred = 1'b1;
    end
    if (ready_barred && rst_core_n && pwr_req === 1'b1 && pwr_ack === 1'b1)
      ready_barred = 1'b0;
    if (ready_barred && smp_ready !== 1'b0)
      fail($sformatf("smp_ready is %b after edge %0d of a core reset, before the domain powered up again", smp_ready,
                     core_reset_edges));
    if (core_reset_edges >= 4) begin
      if (rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is %b after edge %0d of a core reset", rpt_valid, core_reset_edges));
      if (pwr_req !== 1'b0)
        fail($sformatf("pwr_req is %b after edge %0d of a core reset", pwr_req, core_reset_edges));
    end
  end

  // Idle report port
  always @(negedge clk_core) begin
    if (checks_on && !rpt_valid && rpt_data !== 64'h0)
      fail($sformatf("rpt_data is 0x%016h while rpt_valid is low", rpt_data));
  end

  // AHB-Lite outputs in hclk reset
  logic hresetn_sampled = 1'b1;

  always @(posedge hclk)
    hresetn_sampled <= hresetn;

  always @(negedge hclk) begin
    if (checks_on && !hresetn_sampled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
      fail("AHB-Lite outputs are not idle and zero in hclk reset");
  end

  // Clamp closes with pwr_ack
  always @(negedge pwr_ack) begin
    if (checks_on) begin
      #0.01;
      if (smp_ready)
        fail("smp_ready still high 10 ps after pwr_ack fell");
    end
  end

  a_ready_needs_rail: assert property (@(negedge clk_core) disable iff (!checks_on)
    smp_ready |-> (pwr_req && pwr_ack))
    else fail("smp_ready is high without pwr_req and pwr_ack");

  // Idle bus between transfers
  always @(negedge hclk) begin
    if (checks_on && hresetn && !ahb_lock) begin
      #0.05;
      if (!ahb_hreadyout || ahb_hresp)
        fail("hreadyout low or hresp high on an idle bus");
    end
  end

  // AHB-Lite master
  localparam int AHB_MAX_OPS = 48;

  bit          op_write [AHB_MAX_OPS];
  logic [11:0] op_addr  [AHB_MAX_OPS];
  logic [31:0] op_wdata [AHB_MAX_OPS];
  logic [2:0]  op_size  [AHB_MAX_OPS];
  logic [1:0]  op_trans [AHB_MAX_OPS];
  bit          op_sel   [AHB_MAX_OPS];
  logic [31:0] op_rdata [AHB_MAX_OPS];
  bit          op_error [AHB_MAX_OPS];
  int          op_count = 0;
  bit          ahb_lock = 1'b0;
  bit          ahb_aborted = 1'b0;
  realtime     ahb_end_time = 0.0;

  task automatic ahb_acquire();
    while (ahb_lock)
      @(negedge hclk);
    ahb_lock = 1'b1;
    op_count = 0;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  function automatic void ahb_add(bit write, logic [11:0] addr, logic [31:0] wdata = 32'h0,
                                  logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, bit sel = 1'b1);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_wdata[op_count] = wdata;
    op_size[op_count] = size;
    op_trans[op_count] = trans;
    op_sel[op_count] = sel;
    op_rdata[op_count] = 32'h0;
    op_error[op_count] = 1'b0;
    op_count++;
  endfunction

  // Runs the queued transfers back to back. With now set, the first address phase starts at this falling edge.
  task automatic ahb_run(bit now = 1'b0);
    int  address_index;
    int  data_index;
    bit  error_first;
    bit  ready;
    address_index = 0;
    data_index = -1;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    if (!now)
      @(negedge hclk);
    while (address_index < op_count || data_index >= 0) begin
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        break;
      end

      // drive address and data phases
      if (address_index < op_count) begin
        ahb_hsel = op_sel[address_index];
        ahb_htrans = op_trans[address_index];
        ahb_haddr = op_addr[address_index];
        ahb_hwrite = op_write[address_index];
        ahb_hsize = op_size[address_index];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'($urandom);
        ahb_hwrite = 1'($urandom);
      end
      if (data_index >= 0)
        ahb_hwdata = op_write[data_index] ? op_wdata[data_index] : $urandom;

      // sample the response
      #0.05;
      ready = ahb_hreadyout;
      if (data_index >= 0) begin
        if (ready) begin
          if (op_write[data_index] && ahb_hrdata !== 32'h0)
            fail($sformatf("hrdata is 0x%08h in the data phase of a write to 0x%03h", ahb_hrdata, op_addr[data_index]));
          op_rdata[data_index] = ahb_hrdata;
          op_error[data_index] = ahb_hresp;
          if (ahb_hresp && !error_first)
            fail($sformatf("ERROR response to 0x%03h without its first cycle", op_addr[data_index]));
          error_first = 1'b0;
        end else begin
          if (!ahb_hresp)
            fail($sformatf("wait state on 0x%03h from a slave without wait states", op_addr[data_index]));
          if (error_first)
            fail($sformatf("first ERROR cycle on 0x%03h repeated", op_addr[data_index]));
          error_first = 1'b1;
        end
      end else if (!ready || ahb_hresp) begin
        fail("hreadyout low or hresp high with no transfer in its data phase");
      end else if (ahb_hrdata !== 32'h0) begin
        fail($sformatf("hrdata is 0x%08h with no transfer in its data phase", ahb_hrdata));
      end
      if (ready) begin
        data_index = address_index < op_count ? address_index : -1;
        if (address_index < op_count)
          address_index++;
      end
      @(negedge hclk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_end_time = $realtime;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit want_error = 1'b0);
    ahb_acquire();
    ahb_add(1'b1, addr, data);
    ahb_run();
    if (!ahb_aborted && op_error[0] != want_error)
      fail($sformatf("write 0x%08h to 0x%03h: response %s, expected %s", data, addr,
                     op_error[0] ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
    ahb_release();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    ahb_add(1'b0, addr);
    ahb_run();
    if (!ahb_aborted && op_error[0])
      fail($sformatf("read of 0x%03h got ERROR", addr));
    data = op_rdata[0];
    ahb_release();
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, value, mask));
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles)
      @(negedge hclk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  // Waits for a fresh status snapshot
  task automatic settle();
    hclk_wait(SNAPSHOT_HCLK);
  endtask

  logic [31:0] last_status = 32'h0;

  task automatic wait_status_bit(int index, bit value, int timeout_hclk, string what);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + timeout_hclk * hclk_period;
    forever begin
      reg_read(ADDR_STATUS, status);
      last_status = status;
      if (status[index] == value)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS bit %0d did not become %0d within %0d hclk cycles", what, index, value, timeout_hclk));
        return;
      end
      hclk_wait(2);
    end
  endtask

  task automatic expect_status(logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, status, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  function automatic logic [31:0] state_field(int state);
    return 32'(state) << 4;
  endfunction

  // Staging registers in the order of a configuration record
  function automatic logic [11:0] staging_address(int index);
    if (index < 8)
      return ADDR_SEED0 + 12'(4 * index);
    if (index < 18)
      return ADDR_W00 + 12'(4 * (index - 8));
    if (index == 18)
      return ADDR_DRIFT;
    return ADDR_THRESH;
  endfunction

  function automatic logic [31:0] staging_mask(int index);
    if (index < 8)
      return 32'h03FF_03FF;
    if (index < 12)
      return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  logic [31:0] staging_model [CONFIG_WORDS];

  task automatic staging_expect(string what);
    ahb_acquire();
    for (int index = 0; index < CONFIG_WORDS; index++)
      ahb_add(1'b0, staging_address(index));
    ahb_run();
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      if (op_error[index])
        fail($sformatf("%s: read of staging 0x%03h got ERROR", what, staging_address(index)));
      else if (op_rdata[index] !== staging_model[index])
        fail($sformatf("%s: staging 0x%03h reads 0x%08h, expected 0x%08h", what, staging_address(index),
                       op_rdata[index], staging_model[index]));
    end
    ahb_release();
  endtask

  // Status poller
  bit      poll_on = 1'b0;
  int      windows_seen = 0;
  int      windows_base = 0;
  realtime window_time [0:63];

  initial begin
    forever begin
      @(negedge hclk);
      if (poll_on && checks_on && hresetn) begin
        ahb_acquire();
        ahb_add(1'b0, ADDR_STATUS);
        ahb_add(1'b0, ADDR_WINDOWS);
        ahb_run();
        if (!ahb_aborted) begin
          if (op_error[0] || op_error[1])
            fail("status poll got ERROR");
          if (int'(op_rdata[1]) > windows_seen) begin
            for (int count = windows_seen + 1; count <= int'(op_rdata[1]) && count < 64; count++)
              window_time[count] = $realtime;
          end
          windows_seen = int'(op_rdata[1]);
        end
        ahb_release();
        hclk_wait(3);
      end
    end
  end

  function automatic int windows_done();
    return windows_seen - windows_base;
  endfunction

  task automatic wait_windows(int count, longint timeout_cycles, string what);
    longint deadline;
    deadline = core_cycles + timeout_cycles;
    while (windows_done() < count) begin
      if (core_cycles > deadline) begin
        fail($sformatf("%s: %0d of %0d windows done after %0d cycles", what, windows_done(), count, timeout_cycles));
        return;
      end
      core_wait(32);
    end
  endtask

  // Starts a new count of windows from the current WINDOWS value
  task automatic rebase_windows();
    logic [31:0] value;
    settle();
    reg_read(ADDR_WINDOWS, value);
    windows_base = int'(value);
    windows_seen = int'(value);
  endtask

  // Test case data
  logic [31:0]  cfg_words    [0:MAX_CONFIGS * CONFIG_WORDS];
  logic [127:0] sample_words [0:MAX_WINDOWS * WINDOW_SAMPLES];
  logic [31:0]  plan_words   [0:MAX_WINDOWS];
  logic [63:0]  expect_words [0:MAX_REPORTS];
  int configs = 0;
  int case_windows = 0;
  int case_reports = 0;
  int columns = 16;
  int lags = 2;
  int passes = 128;
  int pass_cycles = 257;
  longint window_cycles = 32896;
  string case_name = "";

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int index = 0; index <= MAX_CONFIGS * CONFIG_WORDS; index++)
      cfg_words[index] = 32'h0;
    for (int index = 0; index <= MAX_WINDOWS; index++)
      plan_words[index] = 32'h0;
    sample_words[0] = '0;
    expect_words[0] = '0;
    $readmemh({folder, "cfg.hex"}, cfg_words);
    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "plan.hex"}, plan_words);
    $readmemh({folder, $sformatf("expect_c%0d.hex", columns)}, expect_words);
    configs = int'(cfg_words[0]);
    case_windows = int'(sample_words[0]);
    case_reports = int'(expect_words[0]);
    if (configs < 1 || configs > MAX_CONFIGS || case_windows < 1 || case_windows > MAX_WINDOWS
        || int'(plan_words[0]) != case_windows || case_reports > MAX_REPORTS)
      fail($sformatf("case %s is missing or malformed (%0d configurations, %0d windows, %0d reports)",
                     name, configs, case_windows, case_reports));
    for (int window = 0; window < case_windows; window++)
      if (int'(plan_words[1 + window]) >= configs)
        fail($sformatf("case %s: window %0d names configuration %0d", name, window, plan_words[1 + window]));
    $display("case %s: %0d windows, %0d configurations, %0d reports at %0d columns",
             name, case_windows, configs, case_reports, columns);
  endtask

  function automatic int plan_of(int window);
    return int'(plan_words[1 + window]);
  endfunction

  // Configuration
  int committed = -1;

  task automatic write_config(int index);
    ahb_acquire();
    for (int word = 0; word < CONFIG_WORDS; word++)
      ahb_add(1'b1, staging_address(word), cfg_words[1 + CONFIG_WORDS * index + word]);
    ahb_run();
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      if (op_error[word])
        fail($sformatf("staging write to 0x%03h got ERROR", staging_address(word)));
      staging_model[word] = cfg_words[1 + CONFIG_WORDS * index + word] & staging_mask(word);
    end
    ahb_release();
  endtask

  task automatic commit_config(int index);
    wait_status_bit(COMMIT_BUSY, 1'b0, 400, "commit not busy");
    write_config(index);
    reg_write(ADDR_COMMIT, 32'h1);
    wait_status_bit(COMMIT_BUSY, 1'b0, 400, "commit");
    if (!last_status[CFG_VALID])
      fail("CFG_VALID not set in the read that shows COMMIT_BUSY low");
    committed = index;
    $display("[%0t ps] configuration %0d committed", $time, index);
  endtask

  // Clears the counters and checks them in the reads that follow CLEAR_BUSY low
  task automatic clear_counters(string what);
    reg_write(ADDR_CLEAR, 32'h1);
    wait_status_bit(CLEAR_BUSY, 1'b0, 200, what);
    if (last_status[PWR_ERROR])
      fail($sformatf("%s: PWR_ERROR still set when CLEAR_BUSY fell", what));
    reg_expect(ADDR_WINDOWS, 32'h0);
    reg_expect(ADDR_MISSED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0);
  endtask

  // Power control
  task automatic power_up(string what);
    longint deadline;
    reg_write(ADDR_CTRL, 32'h1);
    deadline = core_cycles + 4 * HOLDOFF_CYCLES + 2 * board_on_max + 2000;
    while (!smp_ready) begin
      if (core_cycles > deadline) begin
        fail($sformatf("%s: smp_ready did not rise after ENABLE", what));
        return;
      end
      @(negedge clk_core);
    end
    $display("[%0t ps] %s: switched domain running", $time, what);
  endtask

  task automatic power_down(string what);
    longint deadline;
    reg_write(ADDR_CTRL, 32'h0);
    deadline = core_cycles + 2 * board_off_max + 200;
    while (pwr_req || pwr_ack) begin
      if (core_cycles > deadline) begin
        fail($sformatf("%s: power-down did not finish", what));
        return;
      end
      @(negedge clk_core);
    end
    if (smp_ready)
      fail($sformatf("%s: smp_ready high with the rail off", what));
    $display("[%0t ps] %s: switched domain off", $time, what);
  endtask

  function automatic logic port_value(string name);
    case (name)
      "smp_ready": return smp_ready;
      "pwr_req":   return pwr_req;
      "pwr_ack":   return pwr_ack;
      default:     return rpt_valid;
    endcase
  endfunction

  task automatic wait_low(string name, int cycles, string what);
    for (int count = 0; count < cycles; count++) begin
      if (!port_value(name))
        return;
      @(negedge clk_core);
    end
    if (port_value(name))
      fail($sformatf("%s: %s did not fall within %0d cycles", what, name, cycles));
  endtask

  task automatic expect_req_low(int cycles, string what);
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk_core);
      if (pwr_req) begin
        fail($sformatf("%s: pwr_req rose", what));
        return;
      end
    end
  endtask

  // Report port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;
  localparam int READY_PLANNED = 3;

  int          ready_mode = READY_RANDOM;
  int          expect_index = 0;
  longint      report_stop_cycle = -1;
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS: rpt_ready = 1'b1;
      READY_NEVER:  rpt_ready = 1'b0;
      READY_PLANNED: rpt_ready = next_planned_ready();
      default:      rpt_ready = $urandom_range(3) != 0;
    endcase
    if (checks_on) begin
      if (held_valid && rst_core_n && core_reset_edges == 0
          && (rpt_valid !== 1'b1 || rpt_data !== held_data))
        fail($sformatf("report 0x%016h changed or was withdrawn while rpt_ready was low", held_data));
      if (rpt_valid && rpt_ready)
        take_report(rpt_data);
    end
    held_valid = rpt_valid && !rpt_ready && rst_core_n;
    held_data = rpt_data;
  end

  longint report_cycle [0:MAX_REPORTS];

  // Planned report writes of a window that starts from idle
  longint planned_edge [0:MAX_REPORTS];
  int     planned_position [0:MAX_REPORTS];
  int     planned_depth [0:MAX_REPORTS];
  int     planned_next = 0;
  bit     plan_built = 1'b0;

  // Edge at which a report enters the queue. With rpt_ready high it is taken in that cycle.
  function automatic longint report_edge(int index);
    logic [63:0] word;
    int          pass;
    int          column;
    word = expect_words[1 + index];
    pass = int'(word[39:32]) / lags;
    column = int'(word[42:40]) * lags + int'(word[39:32]) % lags;
    return last_sample_cycle[0] + LAST_SAMPLE_TO_START + START_TO_BROADCAST + longint'(word[63:48]) * window_cycles
           + (pass + 1) * pass_cycles + PUSH_OFFSET + 10 * column + PUSH_TO_VALID;
  endfunction

  // Groups the reports by pass. Each group queues the next of the depths 1 to 7 that it can hold before a write
  // meets a pop.
  function automatic void build_plan();
    int first;
    int target;
    int depth;
    target = 1;
    first = 0;
    for (int index = 0; index <= case_reports; index++) begin
      if (index == case_reports || (index > first
          && (expect_words[1 + index][63:48] != expect_words[1 + first][63:48]
              || int'(expect_words[1 + index][39:32]) / lags != int'(expect_words[1 + first][39:32]) / lags))) begin
        depth = index - first - 1;
        if (depth >= target) begin
          depth = target;
          target = target % (FIFO_DEPTH - 1) + 1;
        end
        for (int member = first; member < index; member++) begin
          planned_position[member] = member - first;
          planned_depth[member] = depth;
        end
        first = index;
      end
      if (index < case_reports)
        planned_edge[index] = report_edge(index);
    end
    planned_next = 0;
    plan_built = 1'b1;
  endfunction

  function automatic logic next_planned_ready();
    longint next_edge;
    next_edge = core_cycles + 1;
    if (!plan_built)
      return 1'b1;
    while (planned_next < case_reports && planned_edge[planned_next] < next_edge)
      planned_next++;

    // drain ahead of each group, queue its first writes, then meet the planned write with a pop
    if (planned_next >= case_reports || planned_position[planned_next] == 0)
      return 1'b1;
    if (planned_position[planned_next] < planned_depth[planned_next])
      return 1'b0;
    if (planned_position[planned_next] == planned_depth[planned_next])
      return planned_edge[planned_next] == next_edge;
    return 1'b1;
  endfunction

  function automatic void take_report(logic [63:0] word);
    if (expect_index < MAX_REPORTS)
      report_cycle[expect_index] = core_cycles;
    if (report_stop_cycle >= 0 && core_cycles > report_stop_cycle)
      fail($sformatf("report 0x%016h delivered %0d cycles after the rail dropped", word, core_cycles - report_stop_cycle + 6));
    if (expect_index >= case_reports)
      fail($sformatf("report %0d (0x%016h) is more than the %0d expected", expect_index, word, case_reports));
    else if (word !== expect_words[1 + expect_index])
      fail($sformatf("report %0d is 0x%016h, expected 0x%016h", expect_index, word, expect_words[1 + expect_index]));
    expect_index++;
  endfunction

  task automatic wait_reports(int count, longint timeout_cycles, string what);
    longint deadline;
    deadline = core_cycles + timeout_cycles;
    while (expect_index < count) begin
      if (core_cycles > deadline) begin
        fail($sformatf("%s: %0d of %0d reports after %0d cycles", what, expect_index, count, timeout_cycles));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  // Empties the report queue with rpt_ready held high
  task automatic drain_reports(string what);
    int quiet;
    int saved_mode;
    saved_mode = ready_mode;
    ready_mode = READY_ALWAYS;
    quiet = 0;
    for (int count = 0; count < 4000 && quiet < 64; count++) begin
      @(negedge clk_core);
      quiet = rpt_valid ? 0 : quiet + 1;
    end
    if (quiet < 64)
      fail($sformatf("%s: the report queue did not empty", what));
    ready_mode = saved_mode;
  endtask

  // Sample port
  int      gap_percent = 0;
  bit      feed_abort = 1'b0;
  bit      feed_running = 1'b0;
  int      windows_fed = 0;
  int      samples_sent = 0;
  realtime capture_time [0:MAX_WINDOWS];
  longint  capture_cycle [0:MAX_WINDOWS];
  longint  last_sample_cycle [0:MAX_WINDOWS];
  realtime slot_end_time = 0.0;
  longint  slot_end_cycle = 0;

  task automatic idle_sample();
    smp_valid = 1'b0;
    smp_data = {$urandom, $urandom, $urandom, $urandom};
    smp_strobe = 1'($urandom);
  endtask

  // Sends one slot of 512 samples, random words for a negative window
  task automatic send_slot(int window, int extra_strobe = -1, bit idle_after = 1'b1);
    int sample;
    sample = 0;
    while (sample < WINDOW_SAMPLES) begin
      @(negedge clk_core);
      if (feed_abort) begin
        idle_sample();
        smp_strobe = 1'b0;
        return;
      end
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        idle_sample();
        continue;
      end
      smp_valid = 1'b1;
      smp_strobe = sample == 0 || sample == extra_strobe;
      if (window >= 0)
        smp_data = sample_words[1 + WINDOW_SAMPLES * window + sample];
      else
        smp_data = {$urandom, $urandom, $urandom, $urandom};
      if (smp_ready) begin
        sample++;
        samples_sent++;
      end
    end
    slot_end_time = $realtime + core_period / 2.0;
    slot_end_cycle = core_cycles;
    if (idle_after) begin
      @(negedge clk_core);
      idle_sample();
      smp_strobe = 1'b0;
    end
  endtask

  // Sends transfers without a strobe, with unqualified strobes between them
  task automatic send_loose(int count);
    int sent;
    sent = 0;
    while (sent < count && !feed_abort) begin
      @(negedge clk_core);
      if ($urandom_range(3) == 0) begin
        idle_sample();
        smp_strobe = 1'b1;
        continue;
      end
      smp_valid = 1'b1;
      smp_strobe = 1'b0;
      smp_data = {$urandom, $urandom, $urandom, $urandom};
      if (smp_ready)
        sent++;
    end
    @(negedge clk_core);
    idle_sample();
    smp_strobe = 1'b0;
  endtask

  // Feeds the case's windows, each as soon as a buffer is free. Windows 0 and 1 follow without a gap.
  task automatic feed_windows(int count, int stray_after = -1, int strobe_100_window = -1, int strobe_511_window = -1,
                              int idle_window = -1);
    int extra;
    feed_running = 1'b1;
    windows_fed = 0;
    for (int window = 0; window < count && !feed_abort; window++) begin
      if (window == idle_window)
        wait_windows(window, 3 * window_cycles, "feed");
      else if (window >= 2)
        wait_windows(window - 1, 3 * window_cycles, "feed");
      if (feed_abort)
        break;
      extra = window == strobe_100_window ? 100 : window == strobe_511_window ? WINDOW_SAMPLES - 1 : -1;
      send_slot(window, extra, window != 0 || count == 1 || stray_after == 0);
      if (feed_abort)
        break;
      capture_time[window] = slot_end_time;
      capture_cycle[window] = core_cycles;
      last_sample_cycle[window] = slot_end_cycle;
      if (window == 0 && ready_mode == READY_PLANNED)
        build_plan();
      windows_fed = window + 1;
      $display("[%0t ps] window %0d captured", $time, window);
      if (window == stray_after) begin
        $display("[%0t ps] slot with both buffers full", $time);
        send_slot(-1);
      end
    end
    feed_running = 1'b0;
  endtask

  // Commits each window's configuration after the previous window has started
  task automatic follow_plan(int count);
    for (int window = 1; window < count && !feed_abort; window++) begin
      if (plan_of(window) == committed)
        continue;
      while (windows_fed < window && !feed_abort)
        core_wait(16);
      while (core_cycles < capture_cycle[window - 1] + START_MARGIN && !feed_abort)
        core_wait(16);
      if (window >= 2)
        wait_windows(window - 1, 3 * window_cycles, "plan");
      if (feed_abort)
        break;
      commit_config(plan_of(window));
    end
  endtask

  task automatic stop_feed();
    feed_abort = 1'b1;
    while (feed_running)
      @(negedge clk_core);
    feed_abort = 1'b0;
  endtask

  // Runs a whole epoch from power-up and checks every report and counter
  task automatic run_epoch(int count, string what, int stray_after = -1, int strobe_100_window = -1, int strobe_511_window = -1);
    int wanted;
    expect_index = 0;
    rebase_windows();
    fork
      feed_windows(count, stray_after, strobe_100_window, strobe_511_window);
      follow_plan(count);
    join
    wait_windows(count, 3 * window_cycles, what);
    wanted = count == case_windows ? case_reports : count_reports_below(count);
    wait_reports(wanted, 4000, what);
    core_wait(400);
    if (expect_index != wanted)
      fail($sformatf("%s: %0d reports, expected %0d", what, expect_index, wanted));
    reg_expect(ADDR_WINDOWS, 32'(windows_base + count));
    $display("[%0t ps] %s: %0d windows, %0d reports checked", $time, what, count, expect_index);
  endtask

  function automatic int count_reports_below(int window);
    int count;
    count = 0;
    for (int index = 0; index < case_reports; index++)
      if (int'(expect_words[1 + index][63:48]) < window)
        count++;
    return count;
  endfunction

  task automatic set_geometry();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    columns = int'(value[7:0]);
    if (columns != 8 && columns != 16 && columns != 24) begin
      fail($sformatf("CONFIG reads 0x%08h, COLUMNS is not 8, 16 or 24", value));
      columns = 16;
    end
    lags = columns / 8;
    passes = (256 + lags - 1) / lags;
    pass_cycles = 256 + lags - 1;
    window_cycles = longint'(passes) * pass_cycles;
    $display("COLUMNS %0d: %0d passes of %0d cycles, %0d cycles a window", columns, passes, pass_cycles, window_cycles);
  endtask

  // Both resets from the start state at their minimum length
  task automatic start_run();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (HCLK_RESET_CYCLES)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
      end
    join
    core_wait(8);
    checks_on = 1'b1;
    $display("[%0t ps] resets released", $time);
  endtask

  realtime core_reset_fall = 0.0;

  task automatic pulse_core_reset(int cycles);
    #(core_period * $urandom_range(99) / 100.0);
    rst_core_n = 1'b0;
    core_reset_fall = $realtime;
    repeat (cycles)
      @(posedge clk_core);
    #(core_period * (0.1 + $urandom_range(80) / 100.0));
    rst_core_n = 1'b1;
  endtask

  // Pulses hresetn, then writes and reads DRIFT in the first cycles after it. With zero_status the counters and
  // STATUS are read first, from the first cycle, and must show the reset value of the snapshot copies. That holds
  // at any time only while the core's status is all zero.
  task automatic pulse_hclk_reset(logic [31:0] drift, bit zero_status = 1'b0);
    ahb_acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES)
      @(posedge hclk);
    @(negedge hclk);
    op_count = 0;
    if (zero_status) begin
      ahb_add(1'b0, ADDR_MISSED);
      ahb_add(1'b0, ADDR_WINDOWS);
      ahb_add(1'b0, ADDR_DROPPED);
      ahb_add(1'b0, ADDR_STATUS);
    end
    ahb_add(1'b1, ADDR_DRIFT, drift);
    ahb_add(1'b0, ADDR_DRIFT);
    hresetn = 1'b1;
    ahb_run(1'b1);
    if (op_error[op_count - 2] || op_error[op_count - 1] || op_rdata[op_count - 1] !== drift)
      fail($sformatf("first accesses after hresetn: DRIFT reads 0x%08h, expected 0x%08h", op_rdata[op_count - 1], drift));
    for (int index = 0; index < op_count - 2; index++)
      if (op_error[index] || op_rdata[index] !== 32'h0)
        fail($sformatf("register 0x%03h reads 0x%08h right after hresetn", op_addr[index], op_rdata[index]));
    ahb_release();
    for (int index = 0; index < CONFIG_WORDS; index++)
      staging_model[index] = 32'h0;
    staging_model[18] = drift;
  endtask

  // Writes and reads THRESH in the first hclk cycle after a core reset ends
  task automatic access_after_core_reset();
    logic [31:0] value;
    value = staging_model[19];
    ahb_acquire();
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    ahb_add(1'b1, ADDR_THRESH, value);
    ahb_add(1'b0, ADDR_THRESH);
    ahb_run();
    if (op_error[0] || op_error[1] || op_rdata[1] !== value)
      fail($sformatf("first access after rst_core_n: THRESH reads 0x%08h, expected 0x%08h", op_rdata[1], value));
    ahb_release();
  endtask

  // Register test
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] expected_config;
    logic [31:0] pattern;

    set_geometry();
    arm_watchdog(60000);

    $display("regs: reset values");
    settle();
    reg_expect(ADDR_ID, ID_VALUE);
    expected_config = {16'h0, 4'd3, 4'd8, 8'(columns)};
    reg_expect(ADDR_CONFIG, expected_config);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_CLEAR, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_WINDOWS, 32'h0);
    reg_expect(ADDR_MISSED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0);
    for (int index = 0; index < CONFIG_WORDS; index++)
      staging_model[index] = 32'h0;
    staging_expect("reset");

    $display("regs: hresetn with the core status at zero");
    pulse_hclk_reset(32'h0, 1'b1);

    $display("regs: staging read and write");
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      reg_write(staging_address(index), 32'hFFFF_FFFF);
      reg_expect(staging_address(index), staging_mask(index));
      reg_write(staging_address(index), 32'h0);
      reg_expect(staging_address(index), 32'h0);
    end
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      pattern = 32'h9E37_79B9 * (index + 1) ^ 32'h5A00_00A5;
      reg_write(staging_address(index), pattern);
      staging_model[index] = pattern & staging_mask(index);
    end
    staging_expect("distinct patterns");

    $display("regs: CTRL, read-only and write-only registers");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1);
    expect_req_low(HOLDOFF_CYCLES + 600, "ENABLE without a committed configuration");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_CONFIG, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_WINDOWS, 32'hFFFF_FFFF);
    reg_write(ADDR_MISSED, 32'hFFFF_FFFF);
    reg_write(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONFIG, expected_config);
    settle();
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_WINDOWS, 32'h0);
    reg_expect(ADDR_MISSED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0);
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    reg_expect(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_CLEAR, 32'h0);
    expect_status(32'h0, 32'h3, "COMMIT and CLEAR written with bit 0 low");
    reg_write(ADDR_DRIFT, staging_model[18]);
    settle();
    expect_status(32'h0, 32'hFFFF_FFFF, "no commit yet");

    $display("regs: ERROR responses");
    test_errors();
    staging_expect("after ERROR responses");

    $display("regs: transfers that are not for this slave");
    ahb_acquire();
    ahb_add(1'b1, ADDR_DRIFT, 32'h0BAD_0001, 3'b010, 2'b00);
    ahb_add(1'b1, ADDR_DRIFT, 32'h0BAD_0002, 3'b010, 2'b01);
    ahb_add(1'b1, ADDR_DRIFT, 32'h0BAD_0003, 3'b010, 2'b10, 1'b0);
    ahb_add(1'b1, ADDR_COMMIT, 32'h1, 3'b010, 2'b10, 1'b0);
    ahb_add(1'b0, ADDR_DRIFT);
    ahb_run();
    for (int index = 0; index < 5; index++)
      if (op_error[index])
        fail($sformatf("idle, busy or unselected transfer %0d got ERROR", index));
    if (op_rdata[4] !== staging_model[18])
      fail($sformatf("DRIFT changed by an idle, busy or unselected write: 0x%08h", op_rdata[4]));
    ahb_release();
    ahb_acquire();
    ahb_add(1'b1, ADDR_THRESH, 32'h1357_9BDF, 3'b010, 2'b11);
    ahb_add(1'b0, ADDR_THRESH, 32'h0, 3'b010, 2'b11);
    ahb_run();
    if (op_error[0] || op_rdata[1] !== 32'h1357_9BDF)
      fail("sequential transfer was not taken");
    staging_model[19] = 32'h1357_9BDF;
    ahb_release();
    settle();
    expect_status(32'h0, 32'h0000_0009, "unselected COMMIT");

    $display("regs: COMMIT and CLEAR held by a core reset");
    test_held_handshakes();

    $display("regs: hresetn alone");
    reg_write(ADDR_CTRL, 32'h1);
    pulse_hclk_reset(32'h2468_ACE0);
    reg_expect(ADDR_CTRL, 32'h0);
    staging_expect("after hresetn");
    wait (pwr_req === 1'b0 && pwr_ack === 1'b0);
    core_wait(16);
    settle();
    expect_status(32'h0, 32'h0000_01FF, "after hresetn");
    expect_req_low(HOLDOFF_CYCLES + 200, "ENABLE cleared by hresetn");

    $display("regs: sequencer states");
    test_states();

    $display("regs: COMMIT_BUSY and CLEAR_BUSY times");
    test_busy_times(24);
  endtask

  // Busy times of COMMIT and CLEAR
  int BUSY_MIN_HCLK;
  int BUSY_MAX_HCLK;
  localparam int BUSY_READS    = 40;

  // One leg of a handshake in hclk cycles, from the time to the next clk_core edge
  function automatic longint busy_leg_end(longint from, longint theta, longint core, longint hclk);
    longint phase;
    phase = (theta - from * hclk) % core;
    if (phase < 0)
      phase += core;
    return from + 3 + (phase + 2 * core) / hclk;
  endfunction

  // Derives both bounds from the two periods, as the interface document does, over every phase of clk_core.
  // Times are in half ps, so that the odd phases stand for the open intervals between breakpoints.
  task automatic busy_bounds(real core_ns, real hclk_ns, output int shortest, output int longest);
    longint core;
    longint hclk;
    longint last;
    longint rise;
    longint start;
    longint loop_next;
    core = 2 * longint'($rtoi(core_ns * 1000.0 + 0.5));
    hclk = 2 * longint'($rtoi(hclk_ns * 1000.0 + 0.5));
    shortest = BUSY_READS;
    longest = 0;
    for (longint theta = 1; theta < core; theta += 2) begin
      last = 0;
      repeat (5)
        last = busy_leg_end(last, theta, core, hclk);
      longest = int'(1 + last) > longest ? int'(1 + last) : longest;

      rise = busy_leg_end(busy_leg_end(0, theta, core, hclk), theta, core, hclk);
      loop_next = busy_leg_end(busy_leg_end(rise, theta, core, hclk), theta, core, hclk);
      start = rise - 1;
      while (busy_leg_end(busy_leg_end(start, theta, core, hclk), theta, core, hclk) >= loop_next)
        start--;
      last = busy_leg_end(loop_next, theta, core, hclk);
      shortest = int'(1 + last - start) < shortest ? int'(1 + last - start) : shortest;
    end
  endtask

  initial begin
    @(posedge hclk);
    busy_bounds(core_period, hclk_period, BUSY_MIN_HCLK, BUSY_MAX_HCLK);
    $display("bench: COMMIT_BUSY and CLEAR_BUSY bounds %0d to %0d hclk cycles at clk_core %.3f ns and hclk %.3f ns",
             BUSY_MIN_HCLK, BUSY_MAX_HCLK, core_period, hclk_period);
  end

  // Writes 1 to COMMIT or CLEAR with a STATUS read in every cycle behind it, and counts the cycles from the data
  // phase of the write in which the busy bit still reads 1
  task automatic busy_time(logic [11:0] addr, int index, output int cycles);
    ahb_acquire();
    ahb_add(1'b1, addr, 32'h1);
    for (int read = 0; read < BUSY_READS; read++)
      ahb_add(1'b0, ADDR_STATUS);
    ahb_run();
    if (op_error[0])
      fail($sformatf("write to 0x%03h got ERROR", addr));
    cycles = BUSY_READS;
    for (int read = BUSY_READS; read >= 1; read--)
      if (!op_rdata[read][index])
        cycles = read - 1;
    ahb_release();
  endtask

  // Starts each handshake at several phases of the snapshot loop
  task automatic test_busy_times(int trials);
    int    cycles;
    int    shortest [2];
    int    longest [2];
    string names [2];
    names = '{"COMMIT_BUSY", "CLEAR_BUSY"};
    shortest = '{BUSY_READS, BUSY_READS};
    longest = '{0, 0};
    for (int trial = 0; trial < trials; trial++) begin
      for (int kind = 0; kind < 2; kind++) begin
        hclk_wait(1 + trial % (kind == 0 ? 9 : 7));
        busy_time(kind == 0 ? ADDR_COMMIT : ADDR_CLEAR, kind == 0 ? COMMIT_BUSY : CLEAR_BUSY, cycles);
        if (cycles < BUSY_MIN_HCLK || cycles > BUSY_MAX_HCLK)
          fail($sformatf("%s stayed 1 for %0d hclk cycles, outside %0d to %0d", names[kind], cycles,
                         BUSY_MIN_HCLK, BUSY_MAX_HCLK));
        shortest[kind] = cycles < shortest[kind] ? cycles : shortest[kind];
        longest[kind] = cycles > longest[kind] ? cycles : longest[kind];
      end
    end
    $display("regs: COMMIT_BUSY for %0d to %0d and CLEAR_BUSY for %0d to %0d hclk cycles in %0d trials",
             shortest[0], longest[0], shortest[1], longest[1], trials);
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [12];
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h0A8, 12'h0FC, 12'h100, 12'h424, 12'h824, 12'hC08, 12'hFFC};

    // bad sizes, misaligned and unmapped
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_acquire();
      ahb_add(1'b1, ADDR_DRIFT, 32'hDEAD_0000 | size, 3'(size));
      ahb_add(1'b0, ADDR_DRIFT, 32'h0, 3'(size));
      ahb_add(1'b1, ADDR_COMMIT, 32'h1, 3'(size));
      ahb_run();
      if (!op_error[0] || !op_error[1] || !op_error[2])
        fail($sformatf("transfer with HSIZE %0d did not get ERROR", size));
      ahb_release();
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_acquire();
      ahb_add(1'b1, ADDR_DRIFT + 12'(offset), 32'hDEAD_0010 | offset);
      ahb_add(1'b0, ADDR_DRIFT + 12'(offset));
      ahb_add(1'b1, ADDR_CTRL + 12'(offset), 32'h1);
      ahb_add(1'b1, ADDR_COMMIT + 12'(offset), 32'h1);
      ahb_run();
      if (!op_error[0] || !op_error[1] || !op_error[2] || !op_error[3])
        fail($sformatf("misaligned transfer at offset %0d did not get ERROR", offset));
      ahb_release();
    end
    foreach (unmapped[index]) begin
      ahb_acquire();
      ahb_add(1'b1, unmapped[index], 32'hFFFF_FFFF);
      ahb_add(1'b0, unmapped[index]);
      ahb_add(1'b0, ADDR_ID);
      ahb_run();
      if (!op_error[0] || !op_error[1])
        fail($sformatf("unmapped address 0x%03h did not get ERROR", unmapped[index]));
      if (op_error[2] || op_rdata[2] !== ID_VALUE)
        fail($sformatf("ID read after an ERROR at 0x%03h reads 0x%08h", unmapped[index], op_rdata[2]));
      ahb_release();
    end
    reg_expect(ADDR_CTRL, 32'h0);
    settle();
    expect_status(32'h0, 32'h0000_01FF, "after ERROR responses");
  endtask

  // Holds the core in reset so that COMMIT and CLEAR stay busy
  task automatic test_held_handshakes();
    logic [31:0] saved;
    rst_core_n = 1'b0;
    core_wait(40);
    expect_status(32'h4, 32'h0000_01FF, "core held in reset");
    reg_write(ADDR_COMMIT, 32'h1);
    reg_write(ADDR_CLEAR, 32'h1);
    expect_status(32'h7, 32'h0000_01FF, "COMMIT and CLEAR waiting for the core");
    reg_expect(ADDR_WINDOWS, 32'h0);
    reg_expect(ADDR_MISSED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0);
    saved = staging_model[0];
    for (int index = 0; index < CONFIG_WORDS; index++)
      reg_write(staging_address(index), ~staging_model[index], 1'b1);
    reg_write(ADDR_COMMIT, 32'h1, 1'b1);
    reg_write(ADDR_CLEAR, 32'h1);
    staging_expect("staging writes while COMMIT_BUSY");
    expect_status(32'h7, 32'h7, "still waiting for the core");
    core_wait(200);
    rst_core_n = 1'b1;
    wait_status_bit(COMMIT_BUSY, 1'b0, 200, "COMMIT after the core reset");
    if (!last_status[CFG_VALID])
      fail("CFG_VALID not set in the read that shows COMMIT_BUSY low after a core reset");
    wait_status_bit(CLEAR_BUSY, 1'b0, 200, "CLEAR after the core reset");
    settle();
    expect_status(32'h8, 32'h0000_01FF, "commit completed after the core reset");
    if (saved !== staging_model[0])
      fail("staging model changed");
  endtask

  // Reads the sequencer state as each part of the handshake is stretched
  task automatic test_states();
    write_config(0);
    reg_write(ADDR_COMMIT, 32'h1);
    wait_status_bit(COMMIT_BUSY, 1'b0, 400, "commit");
    board_delays(900, 900, 900, 900);
    reg_write(ADDR_CTRL, 32'h1);
    wait (pwr_req === 1'b1);
    core_wait(100);
    settle();
    expect_status(32'h8 | state_field(STATE_WAIT_ON), 32'h0000_01FF, "waiting for pwr_ack");
    wait (smp_ready === 1'b1);
    settle();
    expect_status(32'h108 | state_field(STATE_RUN), 32'h0000_01FF, "running");
    reg_write(ADDR_CTRL, 32'h0);
    wait_low("smp_ready", 16, "smp_ready after ENABLE cleared");
    wait_low("pwr_req", 16, "pwr_req after ENABLE cleared");
    core_wait(100);
    settle();
    expect_status(32'h8 | state_field(STATE_WAIT_OFF), 32'h0000_01FF, "waiting for pwr_ack to fall");
    wait (pwr_ack === 1'b0);
    core_wait(16);
    settle();
    expect_status(32'h8 | state_field(STATE_OFF), 32'h0000_01FF, "off again");
    board_delays(8, 300, 8, 300);
  endtask

  // Accumulators at a rounding step. The case puts one real accumulation of sequence 6 on port 2 just below a step of
  // the rounding into the correlation vector in window 0 and just above one in window 1, so its reported CUSUM values
  // depend on every bit of u = xi + xq that the correlator adds.
  task automatic test_rounding();
    set_geometry();
    load_case("rounding");
    arm_watchdog(4 * HOLDOFF_CYCLES + (case_windows + 2) * window_cycles);
    poll_on = 1'b1;
    commit_config(plan_of(0));
    power_up("rounding");
    $display("rounding: %0d windows, the accumulator below and then above a rounding step", case_windows);
    run_epoch(case_windows, "rounding");
    settle();
    reg_expect(ADDR_MISSED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0);
  endtask

  // Basic detection
  task automatic test_basic();
    set_geometry();
    load_case("basic");
    arm_watchdog(4 * HOLDOFF_CYCLES + (case_windows + 2) * window_cycles);
    poll_on = 1'b1;
    gap_percent = 10;
    commit_config(plan_of(0));
    power_up("basic");
    $display("basic: loose transfers and unqualified strobes ahead of the first slot");
    send_loose(37);
    run_epoch(case_windows, "basic");
    settle();
    reg_expect(ADDR_MISSED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0);
    power_down("basic");
  endtask

  // Falling states, buffer reuse and missed slots
  task automatic test_falling();
    set_geometry();
    load_case("falling");
    arm_watchdog(4 * HOLDOFF_CYCLES + (case_windows + 2) * window_cycles);
    poll_on = 1'b1;
    commit_config(plan_of(0));
    power_up("falling");
    $display("falling: %0d windows, a slot with no free buffer, strobes on samples 100 and 511", case_windows);
    run_epoch(case_windows, "falling", 1, 2, 3);
    settle();
    reg_expect(ADDR_MISSED, 32'h3);
    reg_expect(ADDR_DROPPED, 32'h0);
    $display("falling: CLEAR");
    clear_counters("falling");
    settle();
    reg_expect(ADDR_WINDOWS, 32'h0);
    reg_expect(ADDR_MISSED, 32'h0);
    expect_status(32'h108 | state_field(STATE_RUN), 32'h0000_01FF, "running after CLEAR");
  endtask

  // Configuration changes during a window and before ENABLE
  task automatic test_commit();
    int next;
    set_geometry();
    load_case("commit");
    arm_watchdog(8 * HOLDOFF_CYCLES + (case_windows + 3) * window_cycles);
    poll_on = 1'b1;
    next = plan_of(1);

    $display("commit: run once on configuration %0d, then commit %0d while off", next, plan_of(0));
    commit_config(next);
    power_up("commit first power-up");
    core_wait(200);
    power_down("commit first power-down");
    commit_config(plan_of(0));
    power_up("commit");

    $display("commit: decoy and real commits during window 0, the last window from idle");
    expect_index = 0;
    rebase_windows();
    fork
      feed_windows(case_windows, -1, -1, -1, case_windows - 1);
      begin
        while (windows_fed < 1)
          core_wait(16);
        core_wait(START_MARGIN);
        commit_decoy(next);
        commit_during_window(next);
      end
    join
    wait_windows(case_windows - 1, 3 * window_cycles, "commit");
    while (windows_fed < case_windows)
      core_wait(16);
    $display("[%0t ps] commit: CLEAR during the last window", $time);
    clear_counters("commit");
    windows_base = 0;
    windows_seen = 0;
    wait_windows(1, 2 * window_cycles, "commit");
    wait_reports(case_reports, 4000, "commit");
    core_wait(400);
    if (expect_index != case_reports)
      fail($sformatf("commit: %0d reports, expected %0d", expect_index, case_reports));
    reg_expect(ADDR_WINDOWS, 32'h1);
    $display("[%0t ps] commit: %0d windows, %0d reports checked", $time, case_windows, expect_index);
  endtask

  // Commits configuration index with THRESH at 0, which would report every hypothesis
  task automatic commit_decoy(int index);
    write_config(index);
    reg_write(ADDR_THRESH, 32'h0);
    staging_model[19] = 32'h0;
    reg_write(ADDR_COMMIT, 32'h1);
    wait_status_bit(COMMIT_BUSY, 1'b0, 400, "decoy commit");
    $display("[%0t ps] decoy configuration committed", $time);
  endtask

  // Commits and writes at once, which must be refused while the commit is busy
  task automatic commit_during_window(int index);
    write_config(index);
    ahb_acquire();
    ahb_add(1'b1, ADDR_COMMIT, 32'h1);
    ahb_add(1'b1, ADDR_W00, ~staging_model[8]);
    ahb_add(1'b1, ADDR_COMMIT, 32'h1);
    ahb_run();
    if (op_error[0])
      fail("COMMIT got ERROR");
    if (!op_error[1])
      fail("staging write right after COMMIT was not refused");
    ahb_release();
    wait_status_bit(COMMIT_BUSY, 1'b0, 400, "commit during window 0");
    staging_expect("after a commit with refused writes");
    committed = index;
    $display("[%0t ps] configuration %0d committed during window 0", $time, index);
  endtask

  // Report queue overflow and reports kept through a power-down
  task automatic test_overflow();
    logic [31:0] value;
    int kept;
    set_geometry();
    load_case("overflow");
    arm_watchdog(8 * HOLDOFF_CYCLES + (case_windows + 3) * window_cycles);
    poll_on = 1'b1;
    if (case_reports <= FIFO_DEPTH)
      fail($sformatf("overflow: the case has %0d reports, too few to overflow", case_reports));
    commit_config(plan_of(0));
    power_up("overflow");
    ready_mode = READY_NEVER;
    expect_index = 0;
    rebase_windows();
    $display("overflow: rpt_ready held low for a whole window");
    fork
      feed_windows(case_windows);
      follow_plan(case_windows);
    join
    wait_windows(case_windows, 3 * window_cycles, "overflow");
    settle();
    kept = case_reports < FIFO_DEPTH ? case_reports : FIFO_DEPTH;
    reg_expect(ADDR_DROPPED, 32'(case_reports - kept));
    if (!rpt_valid)
      fail("overflow: rpt_valid low with reports queued");

    $display("overflow: power-down with %0d reports queued", kept);
    power_down("overflow");
    core_wait(200);
    ready_mode = READY_ALWAYS;
    core_wait(100);
    if (expect_index != kept)
      fail($sformatf("overflow: %0d reports delivered after the power-down, expected %0d", expect_index, kept));
    reg_read(ADDR_DROPPED, value);
    if (value != 32'(case_reports - kept))
      fail($sformatf("overflow: DROPPED reads %0d after the power-down", value));
    clear_counters("overflow");

    $display("overflow: window 0 again, with writes that meet a pop at every queue depth");
    plan_built = 1'b0;
    ready_mode = READY_PLANNED;
    power_up("overflow bursts");
    run_epoch(1, "overflow bursts");
    reg_expect(ADDR_DROPPED, 32'h0);
  endtask

  // Resets alone and together in mid-traffic
  task automatic test_resets();
    set_geometry();
    load_case("basic");
    arm_watchdog(20 * HOLDOFF_CYCLES + (case_windows + 5) * window_cycles);
    poll_on = 1'b1;

    $display("resets: hresetn alone while window 1 is captured");
    commit_config(plan_of(0));
    power_up("resets epoch 1");
    expect_index = 0;
    rebase_windows();
    fork
      feed_windows(case_windows);
      begin
        while (windows_fed < 1 || samples_sent < WINDOW_SAMPLES + 200)
          core_wait(1);
        pulse_hclk_reset(32'h0F0F_1234);
        stop_feed();
      end
    join
    wait_low("smp_ready", 32, "smp_ready after hresetn");
    wait_low("pwr_req", 32, "pwr_req after hresetn");
    reg_expect(ADDR_CTRL, 32'h0);
    staging_expect("after hresetn");
    drain_reports("hresetn");
    settle();
    expect_status(32'h0, 32'h0000_000F, "after hresetn");
    $display("resets: ENABLE without a new commit after hresetn");
    reg_write(ADDR_CTRL, 32'h1);
    expect_req_low(HOLDOFF_CYCLES + 800, "ENABLE after hresetn");

    $display("resets: rst_core_n alone while reports flow");
    commit_config(plan_of(0));
    wait (smp_ready === 1'b1);
    expect_index = 0;
    samples_sent = 0;
    rebase_windows();
    fork
      feed_windows(case_windows);
      begin
        while (expect_index < 2 && windows_done() < case_windows - 1)
          core_wait(1);
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          access_after_core_reset();
        join
        stop_feed();
      end
    join
    wait_status_bit(CORE_RESET, 1'b0, 100, "core reset over");
    reg_expect(ADDR_CTRL, 32'h0);
    staging_expect("after rst_core_n");
    settle();
    expect_status(32'h0, 32'h0000_01FF, "after rst_core_n");
    reg_expect(ADDR_WINDOWS, 32'h0);
    $display("resets: ENABLE without a new commit after rst_core_n");
    reg_write(ADDR_CTRL, 32'h1);
    expect_req_low(HOLDOFF_CYCLES + 800, "ENABLE after rst_core_n");

    $display("resets: both resets while window 1 is captured");
    reg_write(ADDR_COMMIT, 32'h1);
    wait_status_bit(COMMIT_BUSY, 1'b0, 400, "commit");
    wait (smp_ready === 1'b1);
    expect_index = 0;
    samples_sent = 0;
    rebase_windows();
    fork
      feed_windows(case_windows);
      begin
        while (windows_fed < 1 || samples_sent < WINDOW_SAMPLES + 300)
          core_wait(1);
        fork
          pulse_hclk_reset(32'h0);
          pulse_core_reset(CORE_RESET_CYCLES);
        join
        stop_feed();
      end
    join
    wait_status_bit(CORE_RESET, 1'b0, 100, "core reset over");
    reg_expect(ADDR_CTRL, 32'h0);
    staging_expect("after both resets");
    settle();
    expect_status(32'h0, 32'h0000_01FF, "after both resets");

    $display("resets: a whole epoch after the resets");
    commit_config(plan_of(0));
    power_up("resets epoch 4");
    run_epoch(case_windows, "resets epoch 4");
  endtask

  // Sequencer states, ENABLE toggles and a dropped rail
  task automatic test_power();
    set_geometry();
    load_case("basic");
    arm_watchdog(40 * HOLDOFF_CYCLES + 4 * window_cycles);
    poll_on = 1'b1;
    commit_config(plan_of(0));

    $display("power: ENABLE toggled in consecutive writes while waiting for pwr_ack");
    board_delays(700, 700, 8, 300);
    reg_write(ADDR_CTRL, 32'h1);
    wait (pwr_req === 1'b1);
    core_wait(100);
    settle();
    expect_status(state_field(STATE_WAIT_ON), 32'h70, "waiting for pwr_ack");
    toggle_enable();
    wait_low("pwr_req", 32, "pwr_req after the toggle");
    board_delays(8, 300, 8, 300);
    wait (smp_ready === 1'b1);
    $display("[%0t ps] power: running after the toggle", $time);

    $display("power: ENABLE toggled in consecutive writes while running");
    toggle_enable();
    wait_low("smp_ready", 16, "smp_ready after the toggle");
    wait_low("pwr_req", 32, "pwr_req after the toggle");
    wait (smp_ready === 1'b1);

    $display("power: ENABLE set again while waiting for pwr_ack to fall");
    board_delays(8, 300, 700, 700);
    reg_write(ADDR_CTRL, 32'h0);
    wait_low("pwr_req", 32, "pwr_req after ENABLE cleared");
    core_wait(100);
    settle();
    expect_status(state_field(STATE_WAIT_OFF), 32'h70, "waiting for pwr_ack to fall");
    reg_write(ADDR_CTRL, 32'h1);
    board_delays(8, 300, 8, 300);
    wait (smp_ready === 1'b1);

    $display("power: ENABLE set again during the holdoff");
    reg_write(ADDR_CTRL, 32'h0);
    wait (pwr_ack === 1'b0);
    reg_write(ADDR_CTRL, 32'h1);
    wait (smp_ready === 1'b1);

    $display("power: ENABLE set and cleared in consecutive writes");
    power_down("power");
    core_wait(HOLDOFF_CYCLES);
    begin
      int first_rises;
      first_rises = ready_rises;
      ahb_acquire();
      ahb_add(1'b1, ADDR_CTRL, 32'h1);
      ahb_add(1'b1, ADDR_CTRL, 32'h0);
      ahb_run();
      ahb_release();
      core_wait(HOLDOFF_CYCLES + 2 * board_on_max + 2 * board_off_max);
      if (pwr_req || smp_ready || ready_rises != first_rises)
        fail("the domain did not stay off after ENABLE was set and cleared");
    end

    $display("power: pwr_ack dropped in RESET");
    reg_write(ADDR_CTRL, 32'h1);
    wait (pwr_ack === 1'b1);
    core_wait(8);
    #(core_period * 0.2);
    drop_ack("drop in RESET");
    report_stop_cycle = -1;
    wait (board_ack === 1'b0);
    core_wait(20);
    ack_dropped = 1'b0;
    settle();
    expect_status(32'h88, 32'h88, "after the rail dropped in RESET");
    wait (smp_ready === 1'b1);
    clear_counters("power");

    $display("power: ENABLE cleared around the rail coming up");
    power_down("power");
    board_delays(100, 100, 8, 300);
    for (int step = 0; step < 10; step++) begin
      int first_rises;
      first_rises = ready_rises;
      reg_write(ADDR_CTRL, 32'h1);
      wait (pwr_req === 1'b1);
      core_wait(100 - 10 + 3 * step);
      reg_write(ADDR_CTRL, 32'h0);
      wait_low("pwr_req", 300, "pwr_req after ENABLE cleared");
      wait (pwr_ack === 1'b0);
      if (ready_rises != first_rises)
        fail($sformatf("smp_ready rose in step %0d, with ENABLE cleared during power-up", step));
    end
    board_delays(8, 300, 8, 300);
    settle();
    expect_status(32'h8 | state_field(STATE_OFF), 32'h0000_01FF, "off after the power-up steps");

    $display("power: pwr_ack dropped while reports are pushed");
    reg_write(ADDR_CTRL, 32'h1);
    wait (smp_ready === 1'b1);
    ready_mode = READY_ALWAYS;
    for (int drop = 0; drop < 2; drop++)
      drop_rail(3 + 5 * drop);
    clear_counters("power");
    settle();
    expect_status(32'h108 | state_field(STATE_RUN), 32'h0000_01FF, "running after CLEAR");

    $display("power: window 0 after the drops");
    ready_mode = READY_RANDOM;
    run_epoch(1, "power");
  endtask

  // Drops the rail now. pwr_req must fall at the third clk_core edge, after the two synchronizer flops and the
  // sequencer's entry into WAIT_OFF.
  task automatic drop_ack(string what);
    ack_dropped = 1'b1;
    report_stop_cycle = core_cycles + 6;
    @(posedge clk_core);
    @(negedge clk_core);
    @(negedge clk_core);
    if (!pwr_req)
      fail($sformatf("%s: pwr_req fell before the third clk_core edge after pwr_ack", what));
    @(negedge clk_core);
    if (pwr_req)
      fail($sformatf("%s: pwr_req still high after the third clk_core edge after pwr_ack", what));
  endtask

  task automatic toggle_enable();
    ahb_acquire();
    ahb_add(1'b1, ADDR_CTRL, 32'h0);
    ahb_add(1'b1, ADDR_CTRL, 32'h1);
    ahb_run();
    ahb_release();
  endtask

  // Drops the rail a few cycles after a report, then waits for the sequencer to bring it back
  task automatic drop_rail(int delay);
    expect_index = 0;
    samples_sent = 0;
    rebase_windows();
    fork
      feed_windows(case_windows);
      begin
        while (expect_index < 1 && windows_done() < case_windows)
          core_wait(1);
        core_wait(delay);
        #(core_period * $urandom_range(99) / 100.0);
        $display("[%0t ps] power: rail dropped after %0d reports", $time, expect_index);
        drop_ack("drop during a window");
        stop_feed();
      end
    join
    wait_low("pwr_req", 32, "pwr_req after the rail dropped");
    wait (board_ack === 1'b0);
    core_wait(50);
    ack_dropped = 1'b0;
    report_stop_cycle = -1;
    settle();
    expect_status(32'h88, 32'h88, "after the rail dropped");
    wait (smp_ready === 1'b1);
    $display("[%0t ps] power: running again", $time);
  endtask

  // Late core resets in a commit: STATUS reads per commit, and commits busy or complete when the reset showed
  localparam int LATE_READS = 48;
  int late_pending = 0;
  int late_complete = 0;

  // Resets in each cycle of the clock-crossing handshakes
  task automatic test_handshakes();
    logic [31:0] status;
    set_geometry();
    load_case("basic");
    arm_watchdog(60 * HOLDOFF_CYCLES + 2 * window_cycles);
    write_config(plan_of(0));

    for (int kind = 0; kind < 3; kind++) begin
      int repeated;
      repeated = 0;
      $display("handshakes: %s reset across a commit", kind == 0 ? "core" : kind == 1 ? "hclk" : "both");
      for (int step = 0; step < 48; step++) begin
        int again;
        reset_in_commit(kind, step * 0.55, again);
        repeated += again;
      end
      if (kind == 0)
        $display("handshakes: %0d of 48 core resets were followed by a repeated commit", repeated);
    end

    $display("handshakes: resets across a CLEAR");
    for (int step = 0; step < 24; step++)
      reset_in_clear(step % 3, step * 1.1);

    $display("handshakes: core reset late in a commit, STATUS read in every cycle");
    late_pending = 0;
    late_complete = 0;
    for (int step = 0; step < 64; step++)
      core_reset_late_in_commit(8.0 + step * 0.2);
    $display("handshakes: %0d commits still busy when CORE_RESET rose, %0d complete before it", late_pending, late_complete);
    if (late_pending == 0 || late_complete == 0)
      fail("handshakes: the late core resets did not reach both sides of the commit's end");

    $display("handshakes: core reset in a commit, then window 0");
    poll_on = 1'b1;
    write_config(plan_of(0));
    fork
      reg_write(ADDR_COMMIT, 32'h1);
      begin
        #1.0;
        pulse_core_reset(CORE_RESET_CYCLES);
      end
    join
    wait_status_bit(CORE_RESET, 1'b0, 100, "core reset over");
    wait_status_bit(COMMIT_BUSY, 1'b0, 200, "commit after a core reset");
    settle();
    read_status(status);
    if (!status[CFG_VALID])
      fail("a COMMIT written during a core reset was not completed after it");
    power_up("handshakes");
    run_epoch(1, "handshakes");
  endtask

  task automatic reset_pulses(int kind);
    if (kind == 0) begin
      pulse_core_reset(CORE_RESET_CYCLES);
    end else if (kind == 1) begin
      pulse_hclk_reset(32'h0);
    end else begin
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        pulse_hclk_reset(32'h0);
      join
    end
  endtask

  // Starts a reset offset ns after the COMMIT write is issued. Returns 1 when the commit completed after the reset.
  task automatic reset_in_commit(int kind, real offset, output int repeated);
    logic [31:0] status;
    realtime     commit_edge;
    repeated = 0;
    reg_write(ADDR_DRIFT, 32'hC0DE_0000 | $urandom_range(65535));
    fork
      begin
        reg_write(ADDR_COMMIT, 32'h1);
        commit_edge = ahb_end_time - hclk_period / 2.0;
      end
      begin
        #(offset);
        reset_pulses(kind);
      end
    join
    wait_status_bit(CORE_RESET, 1'b0, 100, "core reset over");
    wait_status_bit(COMMIT_BUSY, 1'b0, 200, "commit after a reset");
    settle();
    reg_read(ADDR_STATUS, status);
    if (kind != 0 && status[CFG_VALID])
      fail($sformatf("CFG_VALID set after hresetn %0.2f ns into a commit", offset));
    if (kind == 0 && core_reset_fall < commit_edge && !status[CFG_VALID])
      fail($sformatf("COMMIT written %0.2f ns into a core reset was lost", commit_edge - core_reset_fall));
    repeated = status[CFG_VALID];
    reg_write(ADDR_COMMIT, 32'h1);
    wait_status_bit(COMMIT_BUSY, 1'b0, 200, "commit after a reset");
    settle();
    expect_status(32'h8, 32'h0000_01FF, "commit after a reset");
  endtask

  // Starts a core reset offset hclk cycles after the COMMIT write and reads STATUS in every cycle from the write on.
  // COMMIT_BUSY falls only in a read that shows CFG_VALID set, and a commit whose busy bit is still 1 in the last
  // read before CORE_RESET reads 1 completes after the reset.
  task automatic core_reset_late_in_commit(real offset);
    logic [31:0] status;
    int          first_reset;
    int          first_low;
    bit          busy_at_reset;
    ahb_acquire();
    ahb_add(1'b1, ADDR_COMMIT, 32'h1);
    for (int index = 0; index < LATE_READS; index++)
      ahb_add(1'b0, ADDR_STATUS);
    fork
      ahb_run();
      begin
        #(hclk_period * offset);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
    join
    if (op_error[0])
      fail("COMMIT got ERROR with no commit pending");

    // find the reads at which CORE_RESET rose and COMMIT_BUSY fell
    first_reset = -1;
    first_low = -1;
    for (int index = 1; index <= LATE_READS; index++) begin
      if (first_reset < 0 && op_rdata[index][CORE_RESET])
        first_reset = index;
      if (first_low < 0 && !op_rdata[index][COMMIT_BUSY])
        first_low = index;
    end
    if (first_low > 0 && !op_rdata[first_low][CFG_VALID])
      fail($sformatf("COMMIT_BUSY fell with CFG_VALID clear (STATUS 0x%03h, read %0d), core reset %0.2f hclk cycles after the COMMIT",
                     op_rdata[first_low], first_low, offset));
    if (first_reset < 0)
      fail($sformatf("CORE_RESET did not read 1 in %0d reads after the COMMIT", LATE_READS));
    busy_at_reset = first_reset <= 1 || op_rdata[first_reset - 1][COMMIT_BUSY];
    ahb_release();

    // the commit completes after the reset if it was still busy when the reset showed
    wait_status_bit(CORE_RESET, 1'b0, 100, "core reset over");
    wait_status_bit(COMMIT_BUSY, 1'b0, 200, "commit across a core reset");
    settle();
    read_status(status);
    if (busy_at_reset) begin
      late_pending++;
      if (!status[CFG_VALID])
        fail($sformatf("COMMIT still busy when CORE_RESET rose was lost, core reset %0.2f hclk cycles after it", offset));
    end else begin
      late_complete++;
    end
    if (!status[CFG_VALID]) begin
      reg_write(ADDR_COMMIT, 32'h1);
      wait_status_bit(COMMIT_BUSY, 1'b0, 200, "commit after a core reset");
    end
  endtask

  task automatic reset_in_clear(int kind, real offset);
    reg_write(ADDR_CLEAR, 32'h1);
    #(offset);
    reset_pulses(kind);
    wait_status_bit(CORE_RESET, 1'b0, 100, "core reset over");
    wait_status_bit(CLEAR_BUSY, 1'b0, 200, "CLEAR after a reset");
    reg_write(ADDR_CLEAR, 32'h1);
    wait_status_bit(CLEAR_BUSY, 1'b0, 200, "CLEAR after a reset");
  endtask

  // Peak workload
  // Window time from two reports of the same pass in different windows, taken with rpt_ready high, so each
  // left the detector a fixed time before it was taken and vectors of one pass are 10 cycles apart.
  function automatic longint window_from_reports();
    longint found;
    int     span;
    found = 0;
    span = 0;
    for (int first = 0; first < case_reports; first++) begin
      for (int second = first + 1; second < case_reports; second++) begin
        logic [63:0] a;
        logic [63:0] b;
        int          windows;
        int          columns_apart;
        longint      value;
        a = expect_words[1 + first];
        b = expect_words[1 + second];
        windows = int'(b[63:48]) - int'(a[63:48]);
        if (windows <= 0 || int'(a[39:32]) / lags != int'(b[39:32]) / lags)
          continue;
        columns_apart = (int'(b[42:40]) * lags + int'(b[39:32]) % lags) - (int'(a[42:40]) * lags + int'(a[39:32]) % lags);
        value = (report_cycle[second] - report_cycle[first] - 10 * columns_apart) / windows;
        if ((report_cycle[second] - report_cycle[first] - 10 * columns_apart) % windows != 0 || (found > 0 && value != found))
          fail($sformatf("sustained: reports %0d and %0d do not fit one window time", first, second));
        if (windows > span) begin
          span = windows;
          found = value;
        end
      end
    end
    if (found > 0)
      $display("sustained: %0d cycles a window from reports %0d windows apart", found, span);
    return found;
  endfunction

  // Each report of back-to-back windows is taken a fixed time after the first broadcast cycle of the pass that
  // follows its own, 10 cycles later for each column.
  function automatic void check_schedule();
    int late;
    late = 0;
    for (int index = 0; index < case_reports; index++) begin
      logic [63:0] word;
      int          pass;
      int          column;
      longint      predicted;
      word = expect_words[1 + index];
      pass = int'(word[39:32]) / lags;
      column = int'(word[42:40]) * lags + int'(word[39:32]) % lags;
      predicted = last_sample_cycle[0] + LAST_SAMPLE_TO_START + START_TO_BROADCAST + longint'(word[63:48]) * window_cycles
                  + (pass + 1) * pass_cycles + PUSH_OFFSET + 10 * column + PUSH_TO_VALID;
      if (report_cycle[index] != predicted) begin
        late++;
        if (late == 1)
          fail($sformatf("sustained: report %0d taken in cycle %0d, the schedule gives %0d", index,
                         report_cycle[index] - last_sample_cycle[0], predicted - last_sample_cycle[0]));
      end
    end
    if (late == 0)
      $display("sustained: all %0d reports taken in the cycle that the schedule gives", case_reports);
  endfunction

  task automatic test_sustained();
    realtime window_span;
    longint  exact;
    longint  measured;
    realtime peak_from;
    realtime peak_to;
    int      peak_pass;
    set_geometry();
    load_case("sustained");
    arm_watchdog(4 * HOLDOFF_CYCLES + (case_windows + 2) * window_cycles);
    poll_on = 1'b1;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    commit_config(plan_of(0));
    power_up("sustained");
    $display("sustained: %0d windows back to back on full-scale samples", case_windows);
    run_epoch(case_windows, "sustained");
    settle();
    reg_expect(ADDR_MISSED, 32'h0);

    // measure the steady-state window
    window_span = window_time[windows_base + case_windows] - window_time[windows_base + 1];
    measured = longint'(window_span / core_period / (case_windows - 1) + 0.5);
    $display("sustained: %0d cycles a window from the WINDOWS register", measured);
    exact = window_from_reports();
    if (exact > 0)
      measured = exact;
    $display("FIGURE window_cycles %0d", measured);
    $display("FIGURE columns %0d", columns);
    if (measured > window_cycles + 64 || measured < window_cycles - 64)
      fail($sformatf("sustained: %0d cycles a window, expected %0d", measured, window_cycles));

    // hold every report to the schedule on which the peak interval rests
    check_schedule();

    // Place the peak interval in the middle pass of window 1. The edge that ends the last transfer of window 0
    // opens cycle 1 of this count.
    peak_pass = passes / 2;
    peak_from = capture_time[0] + core_period * (LAST_SAMPLE_TO_START + START_TO_BROADCAST
                + window_cycles + peak_pass * pass_cycles + PEAK_FIRST_OFFSET - 1);
    peak_to = capture_time[0] + core_period * (LAST_SAMPLE_TO_START + START_TO_BROADCAST
                + window_cycles + peak_pass * pass_cycles + 10 * columns + PEAK_LAST_OFFSET);
    $display("FIGURE peak_from_ns %0.3f", peak_from);
    $display("FIGURE peak_to_ns %0.3f", peak_to);
  endtask

  // Test selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, clk_core %0.3f ns, hclk %0.3f ns", test_name, core_period, hclk_period);
    start_run();
    case (test_name)
      "regs":       test_regs();
      "basic":      test_basic();
      "falling":    test_falling();
      "commit":     test_commit();
      "overflow":   test_overflow();
      "rounding":   test_rounding();
      "resets":     test_resets();
      "power":      test_power();
      "handshakes": test_handshakes();
      "sustained":  test_sustained();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0t ps] test %s done, %0d errors", $time, test_name, errors);
    finish_run();
  end

endmodule
