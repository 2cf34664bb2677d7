`timescale 1ns/1ps

module cgp_threshold_tb;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // REGISTER BLOCK

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_EDGE_THRESHOLD = 8'h01;
  localparam logic [31:0] ID_VALUE            = 32'h43475032;
  localparam logic [9:0]  THRESHOLD_RESET     = 10'd48;
  localparam logic [9:0]  STORED_RESET        = 10'h040;   // the reset levels of the flops up to release 1.5
  localparam logic [9:0]  INVERTED            = 10'h070;   // bits 6 to 4

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [9:0]  edge_threshold;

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
    .edge_threshold        (edge_threshold),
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
    .line_number           (16'h0000),
    .line_accepted         (1'b0),
    .line_dropped          (1'b0),
    .points_dropped        (1'b0),
    .tracker_full          (1'b0),
    .records_dropped       (1'b0),
    .overrun               (2'b00),
    .max_line_cycles       (16'h0000),
    .active_wires          (7'h00),
    .max_line_cycles_clear ()
  );

  // RESULTS

  int error_count = 0;
  int checks = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  // ACCESSES

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge clk);
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    access(1'b0, address, $urandom, data);
    checks++;
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // The stored pattern is what a scan unload of these flops shows. The extractors see the register's value.
  task automatic expect_threshold(logic [9:0] value, string what);
    checks++;
    if (u_regs.edge_threshold_q !== (value ^ INVERTED))
      fail($sformatf("%s: the flops hold %h, expected %h", what, u_regs.edge_threshold_q, value ^ INVERTED));
    if (edge_threshold !== value)
      fail($sformatf("%s: the extractors see %0d, expected %0d", what, edge_threshold, value));
    expect_reg(ADDR_EDGE_THRESHOLD, {22'h0, value}, what);
  endtask

  task automatic write_threshold(logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, ADDR_EDGE_THRESHOLD, data, ignored);
    expect_threshold(data[9:0], $sformatf("written with %h", data));
  endtask

  task automatic core_reset(string what);
    @(negedge clk);
    #1.5;
    rst_n = 1'b0;
    #1.0;
    checks++;
    if (u_regs.edge_threshold_q !== STORED_RESET)
      fail($sformatf("%s: the flops hold %h during reset, expected %h", what, u_regs.edge_threshold_q, STORED_RESET));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_threshold(THRESHOLD_RESET, what);
    expect_reg(ADDR_ID, ID_VALUE, what);
  endtask

  // MAIN

  initial begin : main
    logic [31:0] ignored;

    // Power-on reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checks++;
    if (STORED_RESET !== (THRESHOLD_RESET ^ INVERTED))
      fail("the stored reset pattern and the reset value disagree");
    expect_threshold(THRESHOLD_RESET, "after power-on reset");
    expect_reg(ADDR_ID, ID_VALUE, "after power-on reset");

    // Writes: each bit set alone and cleared alone, ends, both reset values, and words with high bits set
    write_threshold(32'h0);
    write_threshold(32'h3FF);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      write_threshold(32'(1 << bit_index));
      write_threshold(32'h3FF ^ 32'(1 << bit_index));
    end
    write_threshold(32'd48);
    write_threshold(32'd64);
    repeat (16)
      write_threshold($urandom);

    // Core reset from a written value, and ID after a write
    write_threshold(32'h38F);
    core_reset("core reset from 0x38F");
    write_threshold(32'h070);
    access(1'b1, ADDR_ID, $urandom, ignored);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    core_reset("core reset from 0x070");

    // Outcome
    $display("%0d checks", checks);
    if (error_count == 0)
      $display("THRESHOLD BENCH PASS");
    else
      $display("THRESHOLD BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("THRESHOLD BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
