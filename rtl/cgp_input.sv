// Camera input FIFO: 16 flop rows written on clk_cam, read on the always-on core clock.
module cgp_input (
  // CAMERA SIDE
  input  logic       clk_cam,
  input  logic       rst_cam_wr_n,
  input  logic [7:0] cam_pixel,
  input  logic       cam_valid,
  input  logic       cam_line_start,

  // CORE SIDE
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       cam_clear,
  input  logic       scan_en,
  input  logic       pop,
  output logic       head_valid,
  output logic       head_line_start,
  output logic [7:0] head_pixel,
  output logic       start_seen
);

  localparam int DEPTH = 16;

  wire  [8:0]            row_value [DEPTH]; // {line_start, pixel}
  logic                  in_valid_q;
  logic                  in_line_start_q;
  logic [7:0]            in_pixel_q;
  logic                  started_q;       // a line_start was seen since reset
  logic                  full;
  logic                  write;
  logic [4:0]            wr_bin_q;
  logic [4:0]            wr_gray_q;
  logic [4:0]            wr_bin_next;
  logic [4:0]            wr_gray_core;
  logic [4:0]            rd_bin_q;
  logic [4:0]            rd_gray_q;
  logic [4:0]            rd_bin_next;
  logic [4:0]            rd_gray_cam;
  logic                  start_reported_q;
  logic                  start_seen_q;
  logic                  start_next;
  logic                  cam_enable;
  logic                  cam_gclk;
  logic                  awake_q;         // the write side still has work
  logic                  read_enable;
  logic                  read_gclk;

  // CAMERA GATE
  // The write side stops while its camera sends nothing. A valid pixel opens the
  // gate in the cycle that it arrives, and the gate stays open until the
  // synchronized read pointer equals the write pointer. The read side can then
  // not move on, so the read pointer held behind the closed gate stays true.
  // Both gates here are open while their reset is held, so that their flops
  // see the reset in simulation too.
  assign cam_enable = cam_valid | awake_q | ~rst_cam_wr_n;

  cgp_clock_gate u_cam_gate (
    .clk     (clk_cam),
    .enable  (cam_enable),
    .scan_en (scan_en),
    .gclk    (cam_gclk)
  );

  always_ff @(posedge cam_gclk or negedge rst_cam_wr_n) begin
    if (!rst_cam_wr_n) begin
      awake_q <= 1'b1;
    end else begin
      awake_q <= cam_valid | in_valid_q | (rd_gray_cam != wr_gray_q);
    end
  end

  // INPUT REGISTER, CLK_CAM
  always_ff @(posedge cam_gclk or negedge rst_cam_wr_n) begin
    if (!rst_cam_wr_n) begin
      in_valid_q      <= 1'b0;
      in_line_start_q <= 1'b0;
    end else begin
      in_valid_q      <= cam_valid;
      in_line_start_q <= cam_valid & cam_line_start;
    end
  end

  always_ff @(posedge cam_gclk) begin
    in_pixel_q <= cam_pixel;
  end

  // WRITE POINTER
  cgp_sync #(.WIDTH(5)) u_rd_sync (
    .clk   (cam_gclk),
    .rst_n (rst_cam_wr_n),
    .d     (rd_gray_q),
    .q     (rd_gray_cam)
  );

  assign full        = (wr_gray_q == {~rd_gray_cam[4:3], rd_gray_cam[2:0]});
  assign write       = in_valid_q & (started_q | in_line_start_q) & ~full;
  assign wr_bin_next = wr_bin_q + 5'd1;

  always_ff @(posedge cam_gclk or negedge rst_cam_wr_n) begin
    if (!rst_cam_wr_n) begin
      started_q <= 1'b0;
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      if (in_line_start_q) begin
        started_q <= 1'b1;
      end
      if (write) begin
        wr_bin_q  <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // STORAGE ROWS
  // Each row has its own leaf gate, so a row toggles only in the cycle it is written.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic       enable;
    logic       gclk;
    logic [8:0] value_q;

    assign enable = write & (wr_bin_q[3:0] == 4'(row));

    cgp_clock_gate u_gate (
      .clk     (cam_gclk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= {in_line_start_q, in_pixel_q};
    end

    assign row_value[row] = value_q;
  end

  // READ POINTER, ALWAYS-ON CLK_CORE
  // Three stages, so a camera reset reaches the read side through cam_clear no
  // later than the cleared write pointer does, and no stale entry is popped.
  cgp_sync #(.WIDTH(5), .STAGES(3)) u_wr_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wr_gray_q),
    .q     (wr_gray_core)
  );

  assign rd_bin_next = rd_bin_q + 5'd1;
  assign read_enable = cam_clear | pop | ~rst_core_n;

  cgp_clock_gate u_read_gate (
    .clk     (clk_core),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (cam_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // HEAD ENTRY
  // The row is read across the clock boundary; it is stable because the
  // synchronized write pointer only shows it after it was written.
  assign head_valid      = (rd_gray_q != wr_gray_core);
  assign head_line_start = row_value[rd_bin_q[3:0]][8];
  assign head_pixel      = row_value[rd_bin_q[3:0]][7:0];

  // LINE-START DETECTOR
  assign start_next = head_valid & head_line_start & ~start_reported_q & ~cam_clear;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_reported_q <= 1'b0;
      start_seen_q     <= 1'b0;
    end else begin
      start_seen_q <= start_next;
      if (cam_clear | pop) begin
        start_reported_q <= 1'b0;
      end else if (start_next) begin
        start_reported_q <= 1'b1;
      end
    end
  end

  assign start_seen = start_seen_q;

endmodule
