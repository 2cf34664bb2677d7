`timescale 1ns/1ps

module cgp_wake_tb;

  localparam int SETTLE_CYCLES = 32;     // last pixel to a closed gate, at most
  localparam int CLOSED_CYCLES = 64;     // a stretch without an edge that counts as closed

  godetia_cgp_tb bench ();

  wire gclk [4];
  assign gclk[0] = bench.dut.u_chan0.u_input.cam_gclk;
  assign gclk[1] = bench.dut.u_chan1.u_input.cam_gclk;
  assign gclk[2] = bench.dut.u_chan2.u_input.cam_gclk;
  assign gclk[3] = bench.dut.u_chan3.u_input.cam_gclk;

  int edges [4];
  int seen [4];
  bit taken [4];
  int idle [4];
  int quiet [4];
  bit closed [4];
  int closes [4];
  int wakes [4];
  int close_min [4];
  int close_max [4];
  int hold_off = 0;
  bit done = 1'b0;

  initial
    for (int k = 0; k < 4; k++) begin
      edges[k] = 0;
      seen[k] = 0;
      taken[k] = 1'b0;
      idle[k] = 0;
      quiet[k] = 0;
      closed[k] = 1'b0;
      closes[k] = 0;
      wakes[k] = 0;
      close_min[k] = 1 << 30;
      close_max[k] = -1;
    end

  always @(posedge gclk[0]) edges[0]++;
  always @(posedge gclk[1]) edges[1]++;
  always @(posedge gclk[2]) edges[2]++;
  always @(posedge gclk[3]) edges[3]++;

  // The camera pins change 2 ns after the rising edge, so at the falling edge they show what the next rising
  // edge takes, and the edge count shows whether the gated clock passed the last rising edge.
  always @(negedge bench.clk_cam) begin
    bit ticked;
    if (bench.rst_core_n !== 1'b1 || bench.rst_cam_n !== 1'b1 || bench.test_mode !== 1'b0)
      hold_off = 4;
    else if (hold_off > 0)
      hold_off--;
    for (int k = 0; k < 4; k++) begin
      ticked = edges[k] != seen[k];
      seen[k] = edges[k];
      if (hold_off > 0 || done) begin
        idle[k] = 0;
        quiet[k] = 0;
        closed[k] = 1'b0;
      end else if (taken[k]) begin
        if (!ticked)
          bench.fail($sformatf("channel %0d: the clk_cam edge that took a valid pixel did not reach the write side", k));
        if (closed[k]) begin
          wakes[k]++;
          if ($test$plusargs("wake_verbose"))
            $display("[%0.3f ns] channel %0d wakes at camera cycle %0d after %0d idle cycles", $realtime, k, bench.cam_cycle - bench.case_base, idle[k]);
        end
        closed[k] = 1'b0;
        idle[k] = 0;
        quiet[k] = 0;
      end else begin
        idle[k]++;
        if (ticked) begin
          quiet[k] = 0;
          if (idle[k] > SETTLE_CYCLES)
            bench.fail($sformatf("channel %0d: write-side clock ticked %0d clk_cam cycles after the last pixel", k, idle[k]));
        end else begin
          quiet[k]++;
        end
        if (quiet[k] == CLOSED_CYCLES) begin
          closes[k]++;
          closed[k] = 1'b1;
          if ($test$plusargs("wake_verbose"))
            $display("[%0.3f ns] channel %0d closed, last edge %0d cycles after the last pixel", $realtime, k, idle[k] - quiet[k]);
          if (idle[k] - quiet[k] < close_min[k])
            close_min[k] = idle[k] - quiet[k];
          if (idle[k] - quiet[k] > close_max[k])
            close_max[k] = idle[k] - quiet[k];
        end
      end
      taken[k] = bench.cam_valid[k] === 1'b1;
    end
  end

  // Counts once the case has been played, before the bench's end-of-run checks
  initial begin
    wait (bench.traffic_on);
    wait (bench.cam_cycle >= bench.case_cycle(bench.line_count) + 64);
    done = 1'b1;
    for (int k = 0; k < 4; k++) begin
      $display("channel %0d: write-side gate closed %0d times and woke %0d times, last edge %0d to %0d clk_cam cycles after the last pixel",
               k, closes[k], wakes[k], close_min[k], close_max[k]);
      $display("FIGURE wake_count_ch%0d %0d", k, wakes[k]);
      if (wakes[k] == 0)
        bench.fail($sformatf("channel %0d: the write side never woke from a closed gate", k));
    end
  end

endmodule
