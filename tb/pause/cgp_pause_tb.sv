`timescale 1ns/1ps

// Paused camera lines at EDGES_PER_LINE = 24. The locked top-level bench plays the case and checks every
// record and the status registers; this module takes over the pins of a camera for each line listed in the
// case's pauses.hex, holds its valid low for the given clk_cam cycles before the given pixel, and then sends
// the rest of the line's pixels without a line_start. The pins change when the bench's own drive does.
module cgp_pause_tb;

  localparam int EDGES_PER_LINE = 24;
  localparam int MAX_PAUSES = 16;
  localparam int LINE_PIXELS = 1024;

  godetia_cgp_tb bench ();

  // The top-level bench is locked and builds the block at its default edge count, so the count is set from here.
  defparam bench.dut.EDGES_PER_LINE = EDGES_PER_LINE;

  logic [31:0] pause_words [0:4*MAX_PAUSES];
  int          pause_count = 0;
  int          pause_line [MAX_PAUSES];
  int          pause_camera [MAX_PAUSES];
  int          pause_pixel [MAX_PAUSES];
  int          pause_cycles [MAX_PAUSES];
  bit          pause_played [MAX_PAUSES];
  int          gap_seen [MAX_PAUSES];         // clk_cam cycles without valid between the two parts
  longint      last_offset [MAX_PAUSES];      // offset of the last pixel sent, from the camera's line_start

  logic        own [4];                       // this module drives the camera's pins
  logic        own_valid [4];
  logic        own_line_start [4];
  logic [7:0]  own_pixel [4];

  initial begin
    string cases_root;
    string case_name;
    int file;
    if (bench.dut.EDGES_PER_LINE != EDGES_PER_LINE)
      $error("the block has EDGES_PER_LINE = %0d, the pause case is written for %0d", bench.dut.EDGES_PER_LINE,
             EDGES_PER_LINE);
    cases_root = "tests/cases";
    case_name = "";
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("case=%s", case_name));
    file = $fopen({cases_root, "/", case_name, "/pauses.hex"}, "r");
    if (file == 0) begin
      $error("PAUSE no %s/%s/pauses.hex", cases_root, case_name);
    end else begin
      $fclose(file);
      $readmemh({cases_root, "/", case_name, "/pauses.hex"}, pause_words);
      pause_count = int'(pause_words[0]);
      if (pause_count < 1 || pause_count > MAX_PAUSES)
        $error("PAUSE %0d pauses in pauses.hex", pause_count);
      for (int p = 0; p < pause_count && p < MAX_PAUSES; p++) begin
        pause_line[p]   = int'(pause_words[1 + 4*p]);
        pause_camera[p] = int'(pause_words[2 + 4*p]);
        pause_pixel[p]  = int'(pause_words[3 + 4*p]);
        pause_cycles[p] = int'(pause_words[4 + 4*p]);
        if ($isunknown(pause_words[4 + 4*p]) || pause_camera[p] > 3 || pause_pixel[p] < 1 ||
            pause_pixel[p] >= LINE_PIXELS || pause_cycles[p] < 1)
          $error("PAUSE entry %0d of pauses.hex is not a pause", p);
      end
    end
    for (int camera = 0; camera < 4; camera++) begin
      own[camera] = 1'b0;
      own_valid[camera] = 1'b0;
      own_line_start[camera] = 1'b0;
      own_pixel[camera] = 8'h00;
    end
  end

  // The block's camera pins follow the bench except where a pause owns them.
  initial begin
    force bench.dut.cam0_valid      = own[0] ? own_valid[0]      : bench.cam_valid[0];
    force bench.dut.cam0_line_start = own[0] ? own_line_start[0] : bench.cam_line_start[0];
    force bench.dut.cam0_pixel      = own[0] ? own_pixel[0]      : bench.cam_pixel[0];
    force bench.dut.cam1_valid      = own[1] ? own_valid[1]      : bench.cam_valid[1];
    force bench.dut.cam1_line_start = own[1] ? own_line_start[1] : bench.cam_line_start[1];
    force bench.dut.cam1_pixel      = own[1] ? own_pixel[1]      : bench.cam_pixel[1];
    force bench.dut.cam2_valid      = own[2] ? own_valid[2]      : bench.cam_valid[2];
    force bench.dut.cam2_line_start = own[2] ? own_line_start[2] : bench.cam_line_start[2];
    force bench.dut.cam2_pixel      = own[2] ? own_pixel[2]      : bench.cam_pixel[2];
    force bench.dut.cam3_valid      = own[3] ? own_valid[3]      : bench.cam_valid[3];
    force bench.dut.cam3_line_start = own[3] ? own_line_start[3] : bench.cam_line_start[3];
    force bench.dut.cam3_pixel      = own[3] ? own_pixel[3]      : bench.cam_pixel[3];
  end

  // From the pause's pixel on, a camera's pins belong to this module until the line's last pixel has been sent:
  // first the pause with valid low, then the remaining pixels one per clk_cam cycle.
  always @(posedge bench.clk_cam) begin : pause_drive
    longint offset;
    bit next_own [4];
    logic next_valid [4];
    logic [7:0] next_pixel [4];
    for (int camera = 0; camera < 4; camera++) begin
      next_own[camera] = 1'b0;
      next_valid[camera] = 1'b0;
      next_pixel[camera] = 8'h00;
    end
    if (bench.traffic_on)
      for (int p = 0; p < pause_count; p++) begin
        offset = bench.cam_cycle - bench.camera_start(pause_line[p], pause_camera[p]);
        if (offset >= pause_pixel[p] && offset < LINE_PIXELS + pause_cycles[p]) begin
          next_own[pause_camera[p]] = 1'b1;
          if (offset >= pause_pixel[p] + pause_cycles[p]) begin
            next_valid[pause_camera[p]] = 1'b1;
            next_pixel[pause_camera[p]] = bench.pixel_of(pause_line[p], pause_camera[p],
                                                         int'(offset) - pause_cycles[p]);
            last_offset[p] = offset;
            if (offset == LINE_PIXELS + pause_cycles[p] - 1)
              pause_played[p] = 1'b1;
          end else begin
            gap_seen[p]++;
          end
        end
      end
    #(bench.CAMERA_OUTPUT_NS);
    for (int camera = 0; camera < 4; camera++) begin
      own[camera] = next_own[camera];
      own_valid[camera] = next_valid[camera];
      own_line_start[camera] = 1'b0;
      own_pixel[camera] = next_pixel[camera];
    end
  end

  // The longest time any channel held an accepted list for the matcher, for the record; it is not checked.
  int wait_now [4];
  int wait_longest = 0;

  always @(posedge bench.clk_core) begin : wait_watch
    logic [3:0] waiting;
    waiting = {bench.dut.u_chan3.u_ray.send_wait_q, bench.dut.u_chan2.u_ray.send_wait_q,
               bench.dut.u_chan1.u_ray.send_wait_q, bench.dut.u_chan0.u_ray.send_wait_q};
    for (int k = 0; k < 4; k++) begin
      wait_now[k] = waiting[k] === 1'b1 ? wait_now[k] + 1 : 0;
      if (wait_now[k] > wait_longest)
        wait_longest = wait_now[k];
    end
  end

  // A pause that was not played, or not in full, leaves the case without its test.
  final begin
    int played;
    played = 0;
    for (int p = 0; p < pause_count; p++) begin
      if (pause_played[p] && gap_seen[p] == pause_cycles[p]) begin
        played++;
        $display("PAUSE line %0d camera %0d: %0d cycles without valid before pixel %0d, last pixel %0d clk_cam cycles after line_start",
                 pause_line[p], pause_camera[p], gap_seen[p], pause_pixel[p], last_offset[p]);
      end else begin
        $error("PAUSE line %0d camera %0d not played: %0d of %0d cycles, last pixel sent %0d", pause_line[p],
               pause_camera[p], gap_seen[p], pause_cycles[p], last_offset[p]);
      end
    end
    $display("PAUSE longest wait of a list for the matcher: %0d core cycles", wait_longest);
    if (pause_count > 0 && played == pause_count)
      $display("PAUSE %0d of %0d pauses played", played, pause_count);
  end

endmodule
