// Busy bit length sweep

`timescale 1ps/1ps

module busy_range_tb;

  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_CLEAR  = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam int          READ_LIMIT  = 40;
  localparam int          STATES      = 5;

  // Sweep settings
  int hclk_ps = 2500;
  int core_ps = 1176;
  int step_ps = 10;
  int neighbours = 2;
  int phases = 200;
  int writes = 64;
  int busy_min = -1;
  int busy_max = -1;
  bit core_reset = 1'b0;

  // Clocks
  logic   hclk = 1'b0;
  logic   clk_core = 1'b0;
  int     period_ps;
  int     theta_ps;
  bit     realign = 1'b1;
  longint core_origin = 0;

  task automatic drive_hclk();
    forever begin
      #(hclk_ps - hclk_ps / 2) hclk = 1'b1;
      #(hclk_ps / 2) hclk = 1'b0;
    end
  endtask

  // A realignment holds clk_core low until theta_ps after the next hclk rise, so that the sweep sets the phase
  // exactly. The long low phase is harmless in a zero-delay simulation.
  task automatic drive_core_clock();
    forever begin
      if (realign) begin
        @(posedge hclk);
        #(theta_ps);
        core_origin = $time;
        realign = 1'b0;
      end else begin
        #(period_ps - period_ps / 2);
      end
      clk_core = 1'b1;
      #(period_ps / 2) clk_core = 1'b0;
    end
  endtask

  // Design under test
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         pwr_req;
  logic [1:0]   scan_out;
  logic         iso_open;
  logic         rim_clk_en;
  logic         rim_rst;
  logic [255:0] cfg_seed;
  logic [255:0] cfg_w;
  logic [31:0]  cfg_drift;
  logic [31:0]  cfg_thresh;

  rid_ao dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b0),
    .pwr_req(pwr_req),
    .pwr_ack(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .smp_ready(1'b0),
    .rpt_push(1'b0),
    .rpt_word(64'd0),
    .win_start(1'b0),
    .win_tag(1'b0),
    .qf_tag(1'b0),
    .win_done(1'b0),
    .slot_missed(1'b0),
    .iso_open(iso_open),
    .rim_clk_en(rim_clk_en),
    .rim_rst(rim_rst),
    .cfg_seed(cfg_seed),
    .cfg_w(cfg_w),
    .cfg_drift(cfg_drift),
    .cfg_thresh(cfg_thresh)
  );

  // Count the handshake states per hclk cycle
  int state_cycles [2][STATES];

  always @(posedge hclk) begin
    state_cycles[0][int'(dut.u_regs.u_commit.state)]++;
    state_cycles[1][int'(dut.u_regs.u_clear.state)]++;
  end

  // Results
  int    errors = 0;
  string names [2] = '{"COMMIT_BUSY", "CLEAR_BUSY"};

  function automatic void fail(string what);
    errors++;
    $display("busy: error: %s", what);
  endfunction

  // Write 1 to COMMIT or CLEAR and count the STATUS reads behind it with the busy bit at 1
  // Delta runs from the hclk edge that ends the data phase to the next clk_core edge. A clk_core edge at the same
  // time samples the old request, so delta is then a whole period.
  task automatic busy_length(int kind, output int cycles, output int delta, output int segments [STATES]);
    bit done;

    // address phase of the write
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = kind == 0 ? ADDR_COMMIT : ADDR_CLEAR;

    // data phase of the write with the first read behind it
    @(negedge hclk);
    ahb_hwdata = 32'h1;
    ahb_hwrite = 1'b0;
    ahb_haddr = ADDR_STATUS;
    @(posedge hclk);
    delta = period_ps - int'(($time - core_origin) % period_ps);
    state_cycles[kind] = '{default: 0};

    // count the reads up to the first 0
    cycles = 0;
    done = 1'b0;
    for (int read = 1; read <= READ_LIMIT && !done; read++) begin
      @(negedge hclk);
      if (ahb_hresp)
        fail($sformatf("ERROR response to a STATUS read behind a write of %s", names[kind]));
      if (ahb_hrdata[kind])
        cycles++;
      else
        done = 1'b1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!done)
      fail($sformatf("%s still 1 after %0d reads", names[kind], READ_LIMIT));
    segments = state_cycles[kind];
    segments[0] = 0;
  endtask

  // Describe an extreme
  function automatic string describe(int theta, int segments [STATES]);
    return $sformatf("first at phase %0d ps with REQUEST %0d, RELEASE %0d, REFRESH %0d and CONFIRM %0d cycles",
                     theta, segments[1], segments[2], segments[3], segments[4]);
  endfunction

  // Sweep the phase at one clk_core period
  task automatic sweep(int period, output int shortest [2], output int longest [2]);
    int    cycles;
    int    delta;
    int    segments [STATES];
    int    gap;
    string shortest_at [2];
    string longest_at [2];
    int    shortest_delta [2][2];
    int    longest_delta [2][2];
    int    counts [2][READ_LIMIT + 1];
    string histogram;

    counts = '{default: '{default: 0}};
    shortest = '{READ_LIMIT + 1, READ_LIMIT + 1};
    longest = '{0, 0};
    period_ps = period;
    for (int phase = 0; phase < phases; phase++) begin
      theta_ps = phase * period / phases;
      realign = 1'b1;
      wait (!realign);

      // vary the start against the snapshot loop, or against the end of a core reset of 12 hclk cycles
      for (int write = 0; write < writes; write++) begin
        for (int kind = 0; kind < 2; kind++) begin
          if (core_reset) begin
            @(negedge hclk);
            rst_core_n = 1'b0;
            repeat (12) @(negedge hclk);
            rst_core_n = 1'b1;
            gap = (write + 7 * kind) % 14;
          end else begin
            gap = (3 * write + 5 * kind + phase) % 9;
          end
          repeat (gap) @(negedge hclk);
          busy_length(kind, cycles, delta, segments);
          if (segments[1] + segments[2] + segments[3] + segments[4] != cycles)
            fail($sformatf("%s read 1 for %0d cycles but its handshake took %0d", names[kind], cycles,
                           segments[1] + segments[2] + segments[3] + segments[4]));
          counts[kind][cycles]++;

          // keep the edge times of the extremes
          if (cycles < shortest[kind]) begin
            shortest[kind] = cycles;
            shortest_at[kind] = describe(theta_ps, segments);
            shortest_delta[kind] = '{delta, delta};
          end
          if (cycles == shortest[kind]) begin
            shortest_delta[kind][0] = delta < shortest_delta[kind][0] ? delta : shortest_delta[kind][0];
            shortest_delta[kind][1] = delta > shortest_delta[kind][1] ? delta : shortest_delta[kind][1];
          end
          if (cycles > longest[kind]) begin
            longest[kind] = cycles;
            longest_at[kind] = describe(theta_ps, segments);
            longest_delta[kind] = '{delta, delta};
          end
          if (cycles == longest[kind]) begin
            longest_delta[kind][0] = delta < longest_delta[kind][0] ? delta : longest_delta[kind][0];
            longest_delta[kind][1] = delta > longest_delta[kind][1] ? delta : longest_delta[kind][1];
          end
        end
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      $display("busy: clk_core %0d ps: %s %0d to %0d hclk cycles over %0d phases and %0d writes", period,
               names[kind], shortest[kind], longest[kind], phases, phases * writes);
      histogram = "";
      for (int length = shortest[kind]; length <= longest[kind]; length++)
        histogram = {histogram, $sformatf(" %0d:%0d", length, counts[kind][length])};
      $display("busy:   writes by length%s", histogram);
      $display("busy:   shortest with the clk_core edge %0d to %0d ps after the data phase, %s",
               shortest_delta[kind][0], shortest_delta[kind][1], shortest_at[kind]);
      $display("busy:   longest with the clk_core edge %0d to %0d ps after the data phase, %s",
               longest_delta[kind][0], longest_delta[kind][1], longest_at[kind]);
    end
  endtask

  // Sweep
  initial begin
    int shortest [2];
    int longest [2];
    int period;

    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("neighbours=%d", neighbours));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("writes=%d", writes));
    void'($value$plusargs("busy_min=%d", busy_min));
    void'($value$plusargs("busy_max=%d", busy_max));
    core_reset = $test$plusargs("core_reset");
    period_ps = core_ps;
    theta_ps = 0;
    fork
      drive_hclk();
      drive_core_clock();
    join_none

    // A missing bound fails the run rather than leaving it unchecked.
    if (busy_min < 0 || busy_max < busy_min) begin
      fail($sformatf("bounds %0d to %0d are not a range, give +busy_min and +busy_max", busy_min, busy_max));
      $display("BUSY RANGE FAIL");
      $fatal(1, "no bounds");
    end
    $display("busy: hclk %0d ps, clk_core %0d ps and %0d neighbours %0d ps apart, %0d phases, bounds %0d to %0d%s",
             hclk_ps, core_ps, 2 * neighbours, step_ps, phases, busy_min, busy_max,
             core_reset ? ", each write after a core reset" : "");

    // reset both sides
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) @(negedge hclk);

    // sweep each period
    for (int offset = -neighbours; offset <= neighbours; offset++) begin
      period = core_ps + step_ps * offset;
      sweep(period, shortest, longest);
      for (int kind = 0; kind < 2; kind++) begin
        if (shortest[kind] < busy_min || longest[kind] > busy_max)
          fail($sformatf("clk_core %0d ps: %s stayed 1 for %0d to %0d hclk cycles, outside %0d to %0d", period,
                         names[kind], shortest[kind], longest[kind], busy_min, busy_max));
        else if (!core_reset && period == core_ps && (shortest[kind] != busy_min || longest[kind] != busy_max))
          fail($sformatf("clk_core %0d ps: %s stayed 1 for %0d to %0d hclk cycles, inside %0d to %0d without reaching both",
                         period, names[kind], shortest[kind], longest[kind], busy_min, busy_max));
      end
    end

    if (errors != 0) begin
      $display("BUSY RANGE FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BUSY RANGE PASS");
    $finish;
  end

endmodule
