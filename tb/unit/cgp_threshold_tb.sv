`timescale 1ns/1ps

module cgp_threshold_tb;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // REGISTER BLOCK

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_EDGE_THRESHOLD = 8'h01;
  localparam logic [7:0]  ADDR_RAY_DATA       = 8'h11;
  localparam logic [31:0] ID_VALUE            = 32'h43475035;
  localparam logic [9:0]  THRESHOLD_RESET     = 10'd48;
  localparam logic [15:0] LINE_NUMBER         = 16'h0123;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [9:0]  edge_threshold;
  wire  [3:0]  ray_req;
  logic [3:0]  ray_ack = 4'b0000;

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
    .ray_req               (ray_req),
    .ray_write             (),
    .ray_index             (),
    .ray_wdata             (),
    .ray_ack               (ray_ack),
    .ray_rdata             ({4{32'h5A5A_0C3C}}),
    .line_number           (LINE_NUMBER),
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

  // Ray tables answer one cycle after a request, so that accesses to RAY_DATA complete.
  always @(posedge clk)
    ray_ack <= ray_req & ~ray_ack;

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

  // The flops hold the register's value as it reads, which is also what a scan unload shows.
  task automatic expect_threshold(logic [9:0] value, string what);
    checks++;
    if (u_regs.edge_threshold_q !== value)
      fail($sformatf("%s: the flops hold %h, expected %h", what, u_regs.edge_threshold_q, value));
    if (edge_threshold !== value)
      fail($sformatf("%s: the extractors see %h, expected %h", what, edge_threshold, value));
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
    if (u_regs.edge_threshold_q !== THRESHOLD_RESET)
      fail($sformatf("%s: the flops hold %h during reset, expected %h", what, u_regs.edge_threshold_q,
                     THRESHOLD_RESET));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_threshold(THRESHOLD_RESET, what);
    expect_reg(ADDR_ID, ID_VALUE, what);
  endtask

  // NEIGHBOURS
  // Every address one bit away from ID or EDGE_THRESHOLD, with its reset value (unlisted ones read 0).
  // RAY_DATA is only written, since its read returns the ray table and not the register bank.

  localparam int NEIGHBOURS = 14;

  logic [7:0]  neighbour [NEIGHBOURS] = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h10, 8'h20, 8'h21,
                                          8'h40, 8'h41, 8'h80, 8'h81, 8'h11};
  logic [31:0] neighbour_reset [NEIGHBOURS] = '{32'd85, 32'h0589E, 32'h18000, 32'd900, 32'h0200, 32'd20, 32'h0,
                                                {16'h0, LINE_NUMBER}, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  task automatic expect_neighbours(string what);
    for (int i = 0; i < NEIGHBOURS; i++)
      if (neighbour[i] != ADDR_RAY_DATA)
        expect_reg(neighbour[i], neighbour_reset[i], what);
  endtask

  // Each neighbour is written with the complement of the threshold, which must stay as it was.
  task automatic write_neighbours(logic [9:0] value);
    logic [31:0] ignored;
    for (int i = 0; i < NEIGHBOURS; i++) begin
      access(1'b1, neighbour[i], (32'($urandom) & 32'hFFFF_FC00) | {22'h0, ~value}, ignored);
      expect_threshold(value, $sformatf("after a write to %h", neighbour[i]));
    end
    access(1'b1, ADDR_ID, (32'($urandom) & 32'hFFFF_FC00) | {22'h0, ~value}, ignored);
    expect_threshold(value, "after a write to ID");
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
  endtask

  // MAIN

  initial begin : main
    logic [31:0] ignored;

    // Power-on reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_threshold(THRESHOLD_RESET, "after power-on reset");
    expect_reg(ADDR_ID, ID_VALUE, "after power-on reset");
    expect_neighbours("after power-on reset");

    // Writes: each bit set alone and cleared alone, ends, the reset values of every release, high bits set
    write_threshold(32'h0);
    write_threshold(32'h3FF);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      write_threshold(32'(1 << bit_index));
      write_threshold(32'h3FF ^ 32'(1 << bit_index));
    end
    write_threshold(32'd48);
    write_threshold(32'd64);
    write_threshold(32'hFFFF_FC00 | 32'd48);
    repeat (16)
      write_threshold($urandom);

    // Writes elsewhere leave the threshold alone
    write_threshold(32'h155);
    write_neighbours(10'h155);
    write_threshold(32'h2AA);
    write_neighbours(10'h2AA);

    // Core reset from the complement of the reset value and from all ones
    write_threshold(32'h3CF);
    core_reset("core reset from 0x3CF");
    expect_neighbours("after core reset from 0x3CF");
    write_threshold(32'h3FF);
    access(1'b1, ADDR_ID, $urandom, ignored);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    core_reset("core reset from 0x3FF");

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
