`timescale 1ns/1ps

module cgp_rate_tb;

  localparam int EDGES_PER_LINE = 24;

  godetia_cgp_tb bench ();

  // The top-level bench is locked and builds the block at its default edge count, so the count is set from here.
  defparam bench.dut.EDGES_PER_LINE = EDGES_PER_LINE;

  initial
    if (bench.dut.EDGES_PER_LINE != EDGES_PER_LINE)
      $error("the block has EDGES_PER_LINE = %0d, the rate case is written for %0d", bench.dut.EDGES_PER_LINE,
             EDGES_PER_LINE);

endmodule
