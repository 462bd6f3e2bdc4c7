// Scan shift testbench

// The design under test: rid, or a derivative such as rid16 (-D RID_TOP=rid16)
`ifndef RID_TOP
`define RID_TOP rid
`endif

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_CYCLES = 256;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_strobe = 1'b0;
  logic         smp_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         pwr_req;
  logic         pwr_ack = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  `RID_TOP dut (.*);

  // Both shift clocks run in phase at 100 MHz
  always #(HALF_PERIOD_NS) clk_core = !clk_core;
  always #(HALF_PERIOD_NS) hclk = !hclk;

  int length [CHAINS];
  int longest;
  int checked [CHAINS];
  int errors [CHAINS];
  int request_errors;
  bit passed;
  bit sent [CHAINS][$];

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      checked[k] = 0;
      errors[k] = 0;
    end
    request_errors = 0;
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, longest + EXTRA_CYCLES);

    // Shift a random pattern through every chain at once
    // The output after posedge u carries the bit sent at posedge u - length + 1, inverted once per flop.
    for (int u = 0; u < longest + EXTRA_CYCLES; u++) begin
      @(negedge clk_core);
      if (u > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          int first;
          first = u - length[k];
          if (first >= 0) begin
            logic expected;
            expected = sent[k][first] ^ length[k][0];
            checked[k]++;
            if (scan_out[k] !== expected) begin
              errors[k]++;
              if (errors[k] <= 4) begin
                $display("scan: chain %0d cycle %0d scan_out %b, expected %b", k, u, scan_out[k], expected);
              end
            end
          end
        end
        if (pwr_req !== 1'b1) begin
          request_errors++;
          if (request_errors <= 4) begin
            $display("scan: cycle %0d pwr_req %b during shift", u, pwr_req);
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = $urandom_range(1);
        scan_in[k] = value;
        sent[k].push_back(value);
      end
      if (u % 500 == 499) begin
        $display("scan: %0d cycles shifted", u + 1);
      end
    end

    // Report each chain
    passed = (request_errors == 0);
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d errors", k, length[k], checked[k], errors[k]);
      passed = passed && (errors[k] == 0) && (checked[k] > 0);
    end
    $display("scan: pwr_req low in %0d cycles", request_errors);
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
