// Godetia-CGP contact-wire stagger and height processor.
module godetia_cgp #(
  parameter int EDGES_PER_LINE = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [7:0]  cam0_pixel,
  input  logic        cam0_valid,
  input  logic        cam0_line_start,
  input  logic [7:0]  cam1_pixel,
  input  logic        cam1_valid,
  input  logic        cam1_line_start,
  input  logic [7:0]  cam2_pixel,
  input  logic        cam2_valid,
  input  logic        cam2_line_start,
  input  logic [7:0]  cam3_pixel,
  input  logic        cam3_valid,
  input  logic        cam3_line_start,
  input  logic        clk_cam,
  input  logic        rst_cam_n,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // CLOCK ROOTS
  logic core_clk;
  logic cam_clk;

  cgp_clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  cgp_clock_mux u_clk_cam_mux (
    .clk_func  (clk_cam),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cam_clk)
  );

  // RESETS
  // Either reset holds all four FIFO write sides, which leave reset together on one clk_cam edge.
  logic core_rst_n;
  logic cam_write_rst_n;
  logic cam_released;
  logic cam_clear;

  cgp_reset_sync u_rst_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cgp_reset_sync u_rst_cam_sync (
    .clk       (cam_clk),
    .rst_in_n  (rst_cam_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (cam_write_rst_n)
  );

  // The camera reset reaches the core side synchronized on both edges and clears it synchronously.
  cgp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_cam_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rst_cam_n),
    .q     (cam_released)
  );

  assign cam_clear = ~cam_released;

  // REGIONAL CLOCK GATES
  logic [5:0] region_enable;             // channels 0 to 3, matcher, tracker
  logic [3:0] channel_clk;
  logic       matcher_clk;
  logic       tracker_clk;

  cgp_clock_gate u_gate_chan0 (
    .clk     (core_clk),
    .enable  (region_enable[0]),
    .scan_en (scan_en),
    .gclk    (channel_clk[0])
  );

  cgp_clock_gate u_gate_chan1 (
    .clk     (core_clk),
    .enable  (region_enable[1]),
    .scan_en (scan_en),
    .gclk    (channel_clk[1])
  );

  cgp_clock_gate u_gate_chan2 (
    .clk     (core_clk),
    .enable  (region_enable[2]),
    .scan_en (scan_en),
    .gclk    (channel_clk[2])
  );

  cgp_clock_gate u_gate_chan3 (
    .clk     (core_clk),
    .enable  (region_enable[3]),
    .scan_en (scan_en),
    .gclk    (channel_clk[3])
  );

  cgp_clock_gate u_gate_matcher (
    .clk     (core_clk),
    .enable  (region_enable[4]),
    .scan_en (scan_en),
    .gclk    (matcher_clk)
  );

  cgp_clock_gate u_gate_tracker (
    .clk     (core_clk),
    .enable  (region_enable[5]),
    .scan_en (scan_en),
    .gclk    (tracker_clk)
  );

  // CHANNEL SIGNALS
  logic [3:0]       fifo_not_empty;
  logic [3:0]       start_seen;
  logic [3:0]       line_done;
  logic [3:0]       line_cut;
  logic [3:0]       channel_busy;
  logic [3:0]       channel_sending;
  logic [5:0]       cycles_valid;        // channels 0 to 3, matcher, tracker
  logic [5:0][15:0] cycles;
  logic [3:0]       decide_valid;
  logic             decide_send;
  logic [15:0]      decide_line;
  logic [3:0]       ray_req;
  logic             ray_write;
  logic [7:0]       ray_index;
  logic [31:0]      ray_wdata;
  logic [3:0]       ray_ack;
  logic [3:0][31:0] ray_rdata;
  logic [3:0]       link_valid;
  logic [3:0]       link_header;
  logic [3:0][31:0] link_data;
  logic             lists_open;

  // SETTINGS
  logic [9:0]  edge_threshold;
  logic [7:0]  line_window;
  logic [19:0] disp_min;
  logic [19:0] disp_max;
  logic [15:0] baseline_a;
  logic [17:0] ratio_1;
  logic [17:0] ratio_3;
  logic [15:0] slope_tol;
  logic [15:0] merge_width;
  logic [15:0] merge_height;
  logic [15:0] x_offset;
  logic [15:0] h_offset;
  logic [15:0] gate_x;
  logic [15:0] gate_h;
  logic [3:0]  max_miss;

  // CAMERA CHANNELS
  cgp_channel #(
    .EDGES_PER_LINE (EDGES_PER_LINE),
    .LINK_STAGES    (2)
  ) u_chan0 (
    .clk_cam        (cam_clk),
    .rst_cam_wr_n   (cam_write_rst_n),
    .cam_pixel      (cam0_pixel),
    .cam_valid      (cam0_valid),
    .cam_line_start (cam0_line_start),
    .clk_core       (core_clk),
    .clk_region     (channel_clk[0]),
    .rst_core_n     (core_rst_n),
    .cam_clear      (cam_clear),
    .scan_en        (scan_en),
    .region_on      (region_enable[0]),
    .fifo_not_empty (fifo_not_empty[0]),
    .start_seen     (start_seen[0]),
    .line_done      (line_done[0]),
    .line_cut       (line_cut[0]),
    .busy           (channel_busy[0]),
    .sending        (channel_sending[0]),
    .cycles_valid   (cycles_valid[0]),
    .cycles         (cycles[0]),
    .decide_valid   (decide_valid[0]),
    .decide_send    (decide_send),
    .decide_line    (decide_line),
    .lists_open     (lists_open),
    .edge_threshold (edge_threshold),
    .ray_req        (ray_req[0]),
    .ray_write      (ray_write),
    .ray_index      (ray_index),
    .ray_wdata      (ray_wdata),
    .ray_ack        (ray_ack[0]),
    .ray_rdata      (ray_rdata[0]),
    .link_valid     (link_valid[0]),
    .link_header    (link_header[0]),
    .link_data      (link_data[0])
  );

  cgp_channel #(
    .EDGES_PER_LINE (EDGES_PER_LINE),
    .LINK_STAGES    (1)
  ) u_chan1 (
    .clk_cam        (cam_clk),
    .rst_cam_wr_n   (cam_write_rst_n),
    .cam_pixel      (cam1_pixel),
    .cam_valid      (cam1_valid),
    .cam_line_start (cam1_line_start),
    .clk_core       (core_clk),
    .clk_region     (channel_clk[1]),
    .rst_core_n     (core_rst_n),
    .cam_clear      (cam_clear),
    .scan_en        (scan_en),
    .region_on      (region_enable[1]),
    .fifo_not_empty (fifo_not_empty[1]),
    .start_seen     (start_seen[1]),
    .line_done      (line_done[1]),
    .line_cut       (line_cut[1]),
    .busy           (channel_busy[1]),
    .sending        (channel_sending[1]),
    .cycles_valid   (cycles_valid[1]),
    .cycles         (cycles[1]),
    .decide_valid   (decide_valid[1]),
    .decide_send    (decide_send),
    .decide_line    (decide_line),
    .lists_open     (lists_open),
    .edge_threshold (edge_threshold),
    .ray_req        (ray_req[1]),
    .ray_write      (ray_write),
    .ray_index      (ray_index),
    .ray_wdata      (ray_wdata),
    .ray_ack        (ray_ack[1]),
    .ray_rdata      (ray_rdata[1]),
    .link_valid     (link_valid[1]),
    .link_header    (link_header[1]),
    .link_data      (link_data[1])
  );

  cgp_channel #(
    .EDGES_PER_LINE (EDGES_PER_LINE),
    .LINK_STAGES    (1)
  ) u_chan2 (
    .clk_cam        (cam_clk),
    .rst_cam_wr_n   (cam_write_rst_n),
    .cam_pixel      (cam2_pixel),
    .cam_valid      (cam2_valid),
    .cam_line_start (cam2_line_start),
    .clk_core       (core_clk),
    .clk_region     (channel_clk[2]),
    .rst_core_n     (core_rst_n),
    .cam_clear      (cam_clear),
    .scan_en        (scan_en),
    .region_on      (region_enable[2]),
    .fifo_not_empty (fifo_not_empty[2]),
    .start_seen     (start_seen[2]),
    .line_done      (line_done[2]),
    .line_cut       (line_cut[2]),
    .busy           (channel_busy[2]),
    .sending        (channel_sending[2]),
    .cycles_valid   (cycles_valid[2]),
    .cycles         (cycles[2]),
    .decide_valid   (decide_valid[2]),
    .decide_send    (decide_send),
    .decide_line    (decide_line),
    .lists_open     (lists_open),
    .edge_threshold (edge_threshold),
    .ray_req        (ray_req[2]),
    .ray_write      (ray_write),
    .ray_index      (ray_index),
    .ray_wdata      (ray_wdata),
    .ray_ack        (ray_ack[2]),
    .ray_rdata      (ray_rdata[2]),
    .link_valid     (link_valid[2]),
    .link_header    (link_header[2]),
    .link_data      (link_data[2])
  );

  cgp_channel #(
    .EDGES_PER_LINE (EDGES_PER_LINE),
    .LINK_STAGES    (2)
  ) u_chan3 (
    .clk_cam        (cam_clk),
    .rst_cam_wr_n   (cam_write_rst_n),
    .cam_pixel      (cam3_pixel),
    .cam_valid      (cam3_valid),
    .cam_line_start (cam3_line_start),
    .clk_core       (core_clk),
    .clk_region     (channel_clk[3]),
    .rst_core_n     (core_rst_n),
    .cam_clear      (cam_clear),
    .scan_en        (scan_en),
    .region_on      (region_enable[3]),
    .fifo_not_empty (fifo_not_empty[3]),
    .start_seen     (start_seen[3]),
    .line_done      (line_done[3]),
    .line_cut       (line_cut[3]),
    .busy           (channel_busy[3]),
    .sending        (channel_sending[3]),
    .cycles_valid   (cycles_valid[3]),
    .cycles         (cycles[3]),
    .decide_valid   (decide_valid[3]),
    .decide_send    (decide_send),
    .decide_line    (decide_line),
    .lists_open     (lists_open),
    .edge_threshold (edge_threshold),
    .ray_req        (ray_req[3]),
    .ray_write      (ray_write),
    .ray_index      (ray_index),
    .ray_wdata      (ray_wdata),
    .ray_ack        (ray_ack[3]),
    .ray_rdata      (ray_rdata[3]),
    .link_valid     (link_valid[3]),
    .link_header    (link_header[3]),
    .link_data      (link_data[3])
  );

  // MATCHER
  logic        point_valid;
  logic [32:0] point_data;
  logic        points_end;
  logic [15:0] points_line;
  logic        tracker_idle;
  logic        matcher_busy;
  logic        points_dropped;
  logic [1:0]  overrun;                  // matcher, tracker

  cgp_matcher #(
    .EDGES_PER_LINE (EDGES_PER_LINE)
  ) u_matcher (
    .clk            (matcher_clk),
    .rst_n          (core_rst_n),
    .link_valid     (link_valid),
    .link_header    (link_header),
    .link_data      (link_data),
    .lists_open     (lists_open),
    .disp_min       (disp_min),
    .disp_max       (disp_max),
    .baseline_a     (baseline_a),
    .ratio_1        (ratio_1),
    .ratio_3        (ratio_3),
    .slope_tol      (slope_tol),
    .merge_width    (merge_width),
    .merge_height   (merge_height),
    .x_offset       (x_offset),
    .h_offset       (h_offset),
    .tracker_idle   (tracker_idle),
    .point_valid    (point_valid),
    .point_data     (point_data),
    .points_end     (points_end),
    .points_line    (points_line),
    .busy           (matcher_busy),
    .points_dropped (points_dropped),
    .overrun        (overrun[0]),
    .cycles_valid   (cycles_valid[4]),
    .cycles         (cycles[4])
  );

  // TRACKER
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_ready;
  logic        tracker_busy;
  logic        tracker_full;
  logic        records_dropped;
  logic [6:0]  active_wires;

  cgp_tracker #(
    .EDGES_PER_LINE (EDGES_PER_LINE)
  ) u_tracker (
    .clk             (tracker_clk),
    .rst_n           (core_rst_n),
    .point_valid     (point_valid),
    .point_data      (point_data),
    .points_end      (points_end),
    .points_line     (points_line),
    .idle            (tracker_idle),
    .gate_x          (gate_x),
    .gate_h          (gate_h),
    .max_miss        (max_miss),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_ready    (record_ready),
    .busy            (tracker_busy),
    .tracker_full    (tracker_full),
    .records_dropped (records_dropped),
    .overrun         (overrun[1]),
    .cycles_valid    (cycles_valid[5]),
    .cycles          (cycles[5]),
    .active_wires    (active_wires)
  );

  // OUTPUT UNIT
  cgp_output u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready)
  );

  // REGISTER BLOCK
  logic [15:0] line_number;
  logic        line_accepted;
  logic        line_dropped;
  logic [15:0] max_line_cycles;
  logic        max_line_cycles_clear;

  cgp_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .edge_threshold  (edge_threshold),
    .line_window     (line_window),
    .disp_min        (disp_min),
    .disp_max        (disp_max),
    .baseline_a      (baseline_a),
    .ratio_1         (ratio_1),
    .ratio_3         (ratio_3),
    .slope_tol       (slope_tol),
    .merge_width     (merge_width),
    .merge_height    (merge_height),
    .x_offset        (x_offset),
    .h_offset        (h_offset),
    .gate_x          (gate_x),
    .gate_h          (gate_h),
    .max_miss        (max_miss),
    .ray_req         (ray_req),
    .ray_write       (ray_write),
    .ray_index       (ray_index),
    .ray_wdata       (ray_wdata),
    .ray_ack         (ray_ack),
    .ray_rdata       (ray_rdata),
    .line_number     (line_number),
    .line_accepted   (line_accepted),
    .line_dropped    (line_dropped),
    .points_dropped  (points_dropped),
    .tracker_full    (tracker_full),
    .records_dropped (records_dropped),
    .overrun         (overrun),
    .max_line_cycles (max_line_cycles),
    .active_wires    (active_wires),
    .max_line_cycles_clear (max_line_cycles_clear)
  );

  // LINE-PHASE CONTROLLER
  cgp_phase u_phase (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cam_clear       (cam_clear),
    .scan_en         (scan_en),
    .fifo_not_empty  (fifo_not_empty),
    .start_seen      (start_seen),
    .line_done       (line_done),
    .line_cut        (line_cut),
    .channel_busy    (channel_busy),
    .channel_sending (channel_sending),
    .ray_req         (ray_req),
    .decide_valid    (decide_valid),
    .decide_send     (decide_send),
    .decide_line     (decide_line),
    .matcher_busy    (matcher_busy),
    .tracker_busy    (tracker_busy),
    .line_window     (line_window),
    .region_enable   (region_enable),
    .cycles_valid    (cycles_valid),
    .cycles          (cycles),
    .max_line_cycles (max_line_cycles),
    .max_line_cycles_clear (max_line_cycles_clear),
    .line_number     (line_number),
    .line_accepted   (line_accepted),
    .line_dropped    (line_dropped)
  );

  // SCAN
  // The chains are stitched after placement; until then scan_in is unread and scan_out is low.
  assign scan_out = 8'h00;

endmodule
