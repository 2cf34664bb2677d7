// Camera channel: input FIFO, edge extractor and ray lookup of one camera.
module cgp_channel #(
  parameter int EDGES_PER_LINE = 16,
  parameter int LINK_STAGES    = 1
) (
  // CAMERA SIDE
  input  logic        clk_cam,
  input  logic        rst_cam_wr_n,      // shared write-side reset, released on clk_cam
  input  logic [7:0]  cam_pixel,
  input  logic        cam_valid,
  input  logic        cam_line_start,

  // CORE CLOCKS AND RESETS
  input  logic        clk_core,          // always-on leaves of the channel tap
  input  logic        clk_region,        // output of the channel's regional gate
  input  logic        rst_core_n,
  input  logic        cam_clear,         // synchronous clear from the camera reset, clk_core
  input  logic        scan_en,
  input  logic        region_on,         // the regional enable as it reaches the gate

  // LINE EVENTS TO cgp_phase (always-on)
  output logic        fifo_not_empty,
  output logic        start_seen,        // one pulse per line_start at the FIFO head

  // LINE EVENTS TO cgp_phase (region)
  output logic        line_done,         // pulse: 1,024 pixels taken, list held
  output logic        line_cut,          // pulse: line_start before pixel 1,024
  output logic        busy,              // needs its clock for work that does not wait on pixels
  output logic        sending,           // converting a list or link words in flight
  output logic        cycles_valid,      // pulse with the extraction cycles of one line
  output logic [15:0] cycles,

  // ACCEPTANCE DECISION FROM cgp_phase
  input  logic        decide_valid,      // one pulse for each line_done
  input  logic        decide_send,       // 1: convert and send the held list, 0: discard it
  input  logic [15:0] decide_line,
  input  logic        lists_open,        // the matcher takes new lists

  // SETTINGS
  input  logic [9:0]  edge_threshold,

  // RAY-TABLE ACCESS FROM cgp_regs
  input  logic        ray_req,           // level, held until ray_ack
  input  logic        ray_write,
  input  logic [7:0]  ray_index,
  input  logic [31:0] ray_wdata,
  output logic        ray_ack,           // pulse
  output logic [31:0] ray_rdata,

  // LINK TO THE MATCHER
  output logic        link_valid,
  output logic        link_header,
  output logic [31:0] link_data
);

  logic                               head_valid;
  logic                               head_line_start;
  logic [7:0]                         head_pixel;
  logic                               pop;
  logic                               edge_busy;
  logic                               ray_busy;
  logic                               ray_sending;
  logic                               held_shift;
  logic [4:0]                         held_count;
  logic [3:0][24:0]                   held_head;
  logic                               ray_link_valid;
  logic                               ray_link_header;
  logic [31:0]                        ray_link_data;
  logic [LINK_STAGES:1]               stage_valid_q;
  logic [LINK_STAGES:1]               stage_header_q;
  logic [LINK_STAGES:1][31:0]         stage_data_q;

  // UNITS
  cgp_input u_input (
    .clk_cam         (clk_cam),
    .rst_cam_wr_n    (rst_cam_wr_n),
    .cam_pixel       (cam_pixel),
    .cam_valid       (cam_valid),
    .cam_line_start  (cam_line_start),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .cam_clear       (cam_clear),
    .scan_en         (scan_en),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_line_start (head_line_start),
    .head_pixel      (head_pixel),
    .start_seen      (start_seen)
  );

  cgp_edge #(
    .EDGES_PER_LINE (EDGES_PER_LINE)
  ) u_edge (
    .clk             (clk_region),
    .rst_n           (rst_core_n),
    .cam_clear       (cam_clear),
    .scan_en         (scan_en),
    .region_on       (region_on),
    .head_valid      (head_valid),
    .head_line_start (head_line_start),
    .head_pixel      (head_pixel),
    .pop             (pop),
    .edge_threshold  (edge_threshold),
    .line_done       (line_done),
    .line_cut        (line_cut),
    .cycles_valid    (cycles_valid),
    .cycles          (cycles),
    .busy            (edge_busy),
    .decide_valid    (decide_valid),
    .held_shift      (held_shift),
    .held_count      (held_count),
    .held_head       (held_head)
  );

  cgp_ray u_ray (
    .clk             (clk_region),
    .rst_n           (rst_core_n),
    .decide_valid    (decide_valid),
    .decide_send     (decide_send),
    .decide_line     (decide_line),
    .lists_open      (lists_open),
    .held_count      (held_count),
    .held_head       (held_head),
    .held_shift      (held_shift),
    .ray_req         (ray_req),
    .ray_write       (ray_write),
    .ray_index       (ray_index),
    .ray_wdata       (ray_wdata),
    .ray_ack         (ray_ack),
    .ray_rdata       (ray_rdata),
    .link_valid      (ray_link_valid),
    .link_header     (ray_link_header),
    .link_data       (ray_link_data),
    .sending         (ray_sending),
    .busy            (ray_busy)
  );

  // LINK STAGES
  // The outer channels get more stages, so no link wire crosses more than one channel.
  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid_q  <= '0;
      stage_header_q <= '0;
    end else begin
      stage_valid_q[1]  <= ray_link_valid;
      stage_header_q[1] <= ray_link_header;
      for (int stage = 2; stage <= LINK_STAGES; stage++) begin
        stage_valid_q[stage]  <= stage_valid_q[stage-1];
        stage_header_q[stage] <= stage_header_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk_region) begin
    stage_data_q[1] <= ray_link_data;
    for (int stage = 2; stage <= LINK_STAGES; stage++) begin
      stage_data_q[stage] <= stage_data_q[stage-1];
    end
  end

  assign link_valid  = stage_valid_q[LINK_STAGES];
  assign link_header = stage_header_q[LINK_STAGES];
  assign link_data   = stage_data_q[LINK_STAGES];

  // REGION STATUS
  assign fifo_not_empty = head_valid;
  assign sending        = ray_sending | (|stage_valid_q);
  assign busy           = edge_busy | ray_busy | sending;

endmodule
