`timescale 1ns/1ps
// Scan shift bench: a random pattern through every chain of the netlist.
module cgp_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;        // bits checked on the longest chain
  localparam real PERIOD_NS = 40.0;      // scan_clk, 25 MHz

  // SHIFT MODE
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  godetia_cgp dut (
    .clk_core        (1'b0),
    .rst_core_n      (1'b1),
    .scan_clk        (scan_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cam0_pixel      (8'd0),
    .cam0_valid      (1'b0),
    .cam0_line_start (1'b0),
    .cam1_pixel      (8'd0),
    .cam1_valid      (1'b0),
    .cam1_line_start (1'b0),
    .cam2_pixel      (8'd0),
    .cam2_valid      (1'b0),
    .cam2_line_start (1'b0),
    .cam3_pixel      (8'd0),
    .cam3_valid      (1'b0),
    .cam3_line_start (1'b0),
    .clk_cam         (1'b0),
    .rst_cam_n       (1'b1),
    .rec_data        (),
    .rec_valid       (),
    .rec_ready       (1'b0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       ()
  );

  // CHAIN DESCRIPTION
  int length   [CHAINS];
  bit inverted [CHAINS];
  int seed = 1;
  int errors = 0;

  initial begin
    bit missing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for chain %0d", chain);
        missing = 1'b1;
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    if (missing) begin
      $display("SCAN FAIL (chain lengths missing)");
      $fatal(1, "chain lengths missing");
    end
    shift();
  end

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge. After rising edge n the last flop of
  // a chain of length L holds the bit sent before edge n - L + 1, which the
  // next falling edge reads at scan_out.
  task automatic shift();
    bit sent [CHAINS][$];
    int checked [CHAINS];
    int mismatches [CHAINS];
    int longest = 0;
    int cycles;
    void'($urandom(seed));

    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = longest + EXTRA_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value = 1'($urandom_range(1, 0));
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

      #(PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(PERIOD_NS / 2.0) scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle + 1 - length[chain];
        if (index >= 0) begin
          logic expected = sent[chain][index] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain],
               mismatches[chain]);
      errors += mismatches[chain];
    end
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL (%0d mismatches)", errors);
    $fatal(1, "scan shift failed");
  endtask

endmodule
