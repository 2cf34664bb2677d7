`timescale 1ns/1ps

module cgp_clear_tb;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // REGISTER BLOCK AND LINE-PHASE CONTROLLER

  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_EDGE_THRESHOLD  = 8'h01;
  localparam logic [7:0] ADDR_LINE_NUMBER     = 8'h20;
  localparam logic [7:0] ADDR_LINES_ACCEPTED  = 8'h21;
  localparam logic [7:0] ADDR_OVERRUNS        = 8'h26;
  localparam logic [7:0] ADDR_MAX_LINE_CYCLES = 8'h27;
  localparam logic [7:0] ADDR_ACTIVE_WIRES    = 8'h28;
  localparam logic [31:0] ID_VALUE            = 32'h43475035;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic [6:0]  events = 7'h00;             // accepted, dropped, points, full, records, overrun 0 and 1
  logic [5:0]  cycles_valid = 6'h00;
  logic [5:0][15:0] cycles = '0;
  wire  [15:0] max_line_cycles;
  wire         max_line_cycles_clear;

  cgp_regs u_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .edge_threshold        (),
    .line_window           (),
    .disp_min              (),
    .disp_max              (),
    .baseline_a            (),
    .ratio_1               (),
    .ratio_3               (),
    .slope_tol             (),
    .merge_width           (),
    .merge_height          (),
    .x_offset              (),
    .h_offset              (),
    .gate_x                (),
    .gate_h                (),
    .max_miss              (),
    .ray_req               (),
    .ray_write             (),
    .ray_index             (),
    .ray_wdata             (),
    .ray_ack               (4'b0000),
    .ray_rdata             ('0),
    .line_number           (16'h0123),
    .line_accepted         (events[0]),
    .line_dropped          (events[1]),
    .points_dropped        (events[2]),
    .tracker_full          (events[3]),
    .records_dropped       (events[4]),
    .overrun               (events[6:5]),
    .max_line_cycles       (max_line_cycles),
    .active_wires          (7'h2A),
    .max_line_cycles_clear (max_line_cycles_clear)
  );

  cgp_phase u_phase (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cam_clear             (1'b0),
    .scan_en               (1'b0),
    .fifo_not_empty        (4'b0000),
    .start_seen            (4'b0000),
    .line_done             (4'b0000),
    .line_cut              (4'b0000),
    .channel_busy          (4'b0000),
    .channel_sending       (4'b0000),
    .ray_req               (4'b0000),
    .decide_valid          (),
    .decide_send           (),
    .decide_line           (),
    .matcher_busy          (1'b0),
    .tracker_busy          (1'b0),
    .line_window           (8'd85),
    .region_enable         (),
    .cycles_valid          (cycles_valid),
    .cycles                (cycles),
    .max_line_cycles       (max_line_cycles),
    .max_line_cycles_clear (max_line_cycles_clear),
    .line_number           (),
    .line_accepted         (),
    .line_dropped          ()
  );

  // RESULTS

  int error_count = 0;
  int checks = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  // Cases hit in the exact cycle of a clear, seen inside the blocks
  int hit_count [6] = '{default: 0};
  int hit_double = 0;
  int hit_figure_above = 0;
  int hit_figure_below = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 6; i++)
      if (u_regs.count_clear[i] && u_regs.increment[i] != 2'd0)
        hit_count[i]++;
    if (u_regs.count_clear[5] && u_regs.increment[5] == 2'd2)
      hit_double++;
    if (u_phase.max_line_cycles_clear && u_phase.candidate_valid_q) begin
      if (u_phase.candidate_q > u_phase.max_line_cycles_q)
        hit_figure_above++;
      else
        hit_figure_below++;
    end
  end

  // ACCESSES
  // The request rises just after an edge, so the two synchronizer stages put the access in the second cycle
  // after it. Events are pulsed for one cycle at a given distance from that cycle (0: the same cycle), and a
  // line figure two cycles earlier, because the controller takes two cycles to present it to the maximum.

  task automatic access(bit write, logic [7:0] address, logic [6:0] pulse, int offset, bit figure,
                        logic [15:0] value, output logic [31:0] read_data);
    fork
      begin
        @(negedge clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = $urandom;
        reg_req = 1'b1;
      end
      begin
        if (pulse != 0) begin
          repeat (3 + offset) @(negedge clk);
          events = pulse;
          @(negedge clk);
          events = 7'h00;
        end
      end
      begin
        if (figure) begin
          repeat (1 + offset) @(negedge clk);
          cycles_valid = 6'b000001;
          cycles[0] = value;
          @(negedge clk);
          cycles_valid = 6'h00;
        end
      end
    join
    while (reg_ack !== 1'b1)
      @(negedge clk);
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic write_with(logic [7:0] address, logic [6:0] pulse, int offset);
    logic [31:0] ignored;
    access(1'b1, address, pulse, offset, 1'b0, 16'h0, ignored);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    access(1'b0, address, 7'h00, 0, 1'b0, 16'h0, data);
    checks++;
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic pulse_events(logic [6:0] pulse, int count);
    @(negedge clk);
    repeat (count) begin
      events = pulse;
      @(negedge clk);
      events = 7'h00;
      @(negedge clk);
    end
  endtask

  task automatic present_figure(logic [15:0] value);
    @(negedge clk);
    cycles_valid = 6'b000010;
    cycles[1] = value;
    @(negedge clk);
    cycles_valid = 6'h00;
    repeat (4) @(negedge clk);
  endtask

  // Counters as the specification has them
  logic [15:0] expected [6] = '{default: 16'h0};

  function automatic logic [15:0] add(logic [15:0] count, int step);
    return count + step > 16'hFFFF ? 16'hFFFF : count + 16'(step);
  endfunction

  function automatic int step_of(int index, logic [6:0] pulse);
    return index < 5 ? int'(pulse[index]) : int'(pulse[5]) + int'(pulse[6]);
  endfunction

  task automatic count_events(logic [6:0] pulse, int count);
    for (int i = 0; i < 6; i++)
      for (int n = 0; n < count; n++)
        expected[i] = add(expected[i], step_of(i, pulse));
  endtask

  task automatic expect_all(string what);
    for (int i = 0; i < 6; i++)
      expect_reg(ADDR_LINES_ACCEPTED + 8'(i), {16'h0, expected[i]}, what);
  endtask

  function automatic logic [6:0] source(int index);
    return index < 6 ? 7'(1 << index) : 7'h40;
  endfunction

  // MAIN

  initial begin : main
    logic [31:0] data;
    logic [6:0] pulse;
    int index;
    logic [7:0] other [6] = '{ADDR_ID, ADDR_EDGE_THRESHOLD, ADDR_LINE_NUMBER, ADDR_ACTIVE_WIRES, 8'h29, 8'hA1};

    #15.0;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Each counter and each overrun source, cleared with its event one cycle before, in and after the clear
    for (int s = 0; s < 7; s++) begin
      pulse = source(s);
      index = s < 6 ? s : 5;
      for (int offset = -1; offset <= 1; offset++) begin
        pulse_events(pulse | 7'h1F, 3);
        count_events(pulse | 7'h1F, 3);
        write_with(ADDR_LINES_ACCEPTED + 8'(index), pulse, offset);
        count_events(pulse, 1);
        expected[index] = offset < 0 ? 16'h0 : 16'(step_of(index, pulse));
        expect_all($sformatf("source %0d cleared with its event %0d cycles from the clear", s, offset));
      end
    end

    // Both overrun sources in the cycle of the clear
    pulse_events(7'h60, 2);
    count_events(7'h60, 2);
    write_with(ADDR_OVERRUNS, 7'h7F, 0);
    count_events(7'h7F, 1);
    expected[5] = 16'd2;
    expect_all("both overruns in the cycle of the clear");

    // Clears with no event, and reads and non-clearing writes in the cycle of every event
    for (int i = 0; i < 6; i++) begin
      write_with(ADDR_LINES_ACCEPTED + 8'(i), 7'h00, 0);
      expected[i] = 16'h0;
      expect_all($sformatf("counter %0d cleared", i));
    end
    pulse_events(7'h7F, 2);
    count_events(7'h7F, 2);
    foreach (expected[i]) begin
      access(1'b0, ADDR_LINES_ACCEPTED + 8'(i), 7'h7F, 0, 1'b0, 16'h0, data);
      count_events(7'h7F, 1);
    end
    foreach (other[i]) begin
      write_with(other[i], 7'h7F, 0);
      count_events(7'h7F, 1);
    end
    expect_all("reads and writes that do not clear, in the cycle of every event");
    expect_reg(ADDR_LINE_NUMBER, 32'h0123, "LINE_NUMBER after a write");
    expect_reg(ADDR_ACTIVE_WIRES, 32'h2A, "ACTIVE_WIRES after a write");
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");

    // Saturation, then a clear from 65,535 with and without an event
    @(negedge clk);
    events = 7'h7F;
    repeat (65540) @(negedge clk);
    events = 7'h00;
    count_events(7'h7F, 65540);
    expect_all("held events");
    for (int i = 0; i < 6; i++) begin
      write_with(ADDR_LINES_ACCEPTED + 8'(i), i % 2 == 0 ? 7'h7F : 7'h00, 0);
      count_events(i % 2 == 0 ? 7'h7F : 7'h00, 1);
      expected[i] = i % 2 == 0 ? 16'(step_of(i, 7'h7F)) : 16'h0;
      expect_all($sformatf("counter %0d cleared from 65,535", i));
    end

    // MAX_LINE_CYCLES: a figure in the cycle of the clear is kept, above or below the old maximum
    present_figure(16'd700);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd700, "first figure");
    present_figure(16'd300);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd700, "smaller figure");
    access(1'b1, ADDR_MAX_LINE_CYCLES, 7'h00, 0, 1'b1, 16'd250, data);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd250, "figure below the maximum in the cycle of the clear");
    access(1'b1, ADDR_MAX_LINE_CYCLES, 7'h00, 0, 1'b1, 16'd1900, data);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd1900, "figure above the maximum in the cycle of the clear");
    access(1'b1, ADDR_MAX_LINE_CYCLES, 7'h00, -1, 1'b1, 16'd2000, data);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd0, "figure one cycle before the clear");
    access(1'b1, ADDR_MAX_LINE_CYCLES, 7'h00, 1, 1'b1, 16'd40, data);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd40, "figure one cycle after the clear");
    present_figure(16'd30);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd40, "smaller figure after the clear");
    access(1'b1, ADDR_MAX_LINE_CYCLES, 7'h00, 0, 1'b0, 16'h0, data);
    expect_reg(ADDR_MAX_LINE_CYCLES, 32'd0, "clear with no figure");

    // A clear of one status register leaves the others alone, figures included
    present_figure(16'd1234);
    pulse_events(7'h7F, 3);
    count_events(7'h7F, 3);
    for (int i = 0; i < 6; i++) begin
      access(1'b1, ADDR_LINES_ACCEPTED + 8'(i), 7'h00, 0, 1'b1, 16'd99, data);
      expected[i] = 16'h0;
      expect_all($sformatf("counter %0d cleared beside a figure", i));
      expect_reg(ADDR_MAX_LINE_CYCLES, 32'd1234, $sformatf("MAX_LINE_CYCLES after a clear of counter %0d", i));
    end
    pulse_events(7'h7F, 2);
    count_events(7'h7F, 2);
    access(1'b1, ADDR_MAX_LINE_CYCLES, 7'h00, 0, 1'b0, 16'h0, data);
    expect_all("counters after a clear of MAX_LINE_CYCLES");

    // Outcome
    for (int i = 0; i < 6; i++)
      if (hit_count[i] == 0)
        fail($sformatf("counter %0d never met its event in the cycle of a clear", i));
    if (hit_double == 0)
      fail("OVERRUNS never met both sources in the cycle of a clear");
    if (hit_figure_above == 0 || hit_figure_below == 0)
      fail("MAX_LINE_CYCLES never met a figure above and one below its maximum in the cycle of a clear");
    $display("%0d reads checked; same-cycle hits: counters %0d %0d %0d %0d %0d %0d, both overruns %0d, figures %0d above and %0d below",
             checks, hit_count[0], hit_count[1], hit_count[2], hit_count[3], hit_count[4], hit_count[5], hit_double,
             hit_figure_above, hit_figure_below);
    if (error_count == 0)
      $display("CLEAR BENCH PASS");
    else
      $display("CLEAR BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("CLEAR BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
