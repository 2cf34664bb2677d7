`timescale 1ns/1ps

module godetia_cgp_tb;

  // SIZES

  localparam int MAX_LINES = 256;
  localparam int MAX_PIXEL_WORDS = MAX_LINES * 1024;
  localparam int MAX_EXPECTED_WORDS = 65536;
  localparam int MAX_REGISTER_WORDS = 8192;
  localparam int MAX_STATUS_WORDS = 64;
  localparam int MAX_EPOCHS = 64;
  localparam int MAX_WRITES = 64;
  localparam int LINE_CORE_CYCLES = 2048;
  localparam int LINE_CYCLES_LIMIT = 2048;
  localparam int LINE_CYCLES_BUDGET = 2040;
  localparam int STALL_CYCLES = 3000;
  localparam int STOP_CYCLES = 3072;        // clk_cam cycles between two line starts that make a camera stop
  localparam int ACK_TIMEOUT_NS = 20000;
  localparam real RESET_MIN_NS = 64.0;
  localparam real CAMERA_OUTPUT_NS = 2.0;   // camera pins change this long after a rising clk_cam edge
  localparam logic [63:0] EPOCH_MARKER = '1;

  // REGISTER MAP

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_EDGE_THRESHOLD  = 8'h01;
  localparam logic [7:0] REG_LINE_WINDOW     = 8'h02;
  localparam logic [7:0] REG_MAX_MISS        = 8'h0F;
  localparam logic [7:0] REG_RAY_ADDR        = 8'h10;
  localparam logic [7:0] REG_RAY_DATA        = 8'h11;
  localparam logic [7:0] REG_LINE_NUMBER     = 8'h20;
  localparam logic [7:0] REG_LINES_ACCEPTED  = 8'h21;
  localparam logic [7:0] REG_LINES_DROPPED   = 8'h22;
  localparam logic [7:0] REG_POINTS_DROPPED  = 8'h23;
  localparam logic [7:0] REG_TRACKER_FULL    = 8'h24;
  localparam logic [7:0] REG_RECORDS_DROPPED = 8'h25;
  localparam logic [7:0] REG_OVERRUNS        = 8'h26;
  localparam logic [7:0] REG_MAX_LINE_CYCLES = 8'h27;
  localparam logic [7:0] REG_ACTIVE_WIRES    = 8'h28;

  // ID and the reset value of EDGE_THRESHOLD, as the case's reset.hex gives them
  logic [31:0] id_value = 32'h0;
  logic [31:0] threshold_reset = 32'h0;
  logic [31:0] threshold_now = 32'h0;     // EDGE_THRESHOLD as the last reset or write left it

  function automatic bit register_listed(logic [7:0] address);
    return address <= REG_RAY_DATA || (address >= REG_LINE_NUMBER && address <= REG_ACTIVE_WIRES);
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      8'h00: return 32'hFFFF_FFFF;
      8'h01: return 32'h0000_03FF;
      8'h02: return 32'h0000_00FF;
      8'h03, 8'h04: return 32'h000F_FFFF;
      8'h06, 8'h07: return 32'h0003_FFFF;
      8'h0F: return 32'h0000_000F;
      8'h10: return 32'h0000_03FF;
      8'h11: return 32'hFFFF_FFFF;
      8'h28: return 32'h0000_007F;
      default: return register_listed(address) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      8'h00: return id_value;
      8'h01: return threshold_reset;
      8'h02: return 32'd85;
      8'h03: return 32'h0589E;
      8'h04: return 32'h18000;
      8'h05: return 32'd900;
      8'h06: return 32'h08000;
      8'h07: return 32'h18000;
      8'h08: return 32'h00200;
      8'h09, 8'h0A: return 32'd20;
      8'h0B: return 32'h0000_FD5D;
      8'h0C: return 32'd4000;
      8'h0D, 8'h0E: return 32'd60;
      8'h0F: return 32'd4;
      default: return 32'h0;
    endcase
  endfunction

  // PORTS

  logic        clk_core = 1'b0;
  logic        clk_cam = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cam_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [7:0]  cam_pixel [4];
  logic        cam_valid [4];
  logic        cam_line_start [4];
  wire  [63:0] rec_data;
  wire         rec_valid;
  logic        rec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  godetia_cgp dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cam0_pixel      (cam_pixel[0]),
    .cam0_valid      (cam_valid[0]),
    .cam0_line_start (cam_line_start[0]),
    .cam1_pixel      (cam_pixel[1]),
    .cam1_valid      (cam_valid[1]),
    .cam1_line_start (cam_line_start[1]),
    .cam2_pixel      (cam_pixel[2]),
    .cam2_valid      (cam_valid[2]),
    .cam2_line_start (cam_line_start[2]),
    .cam3_pixel      (cam_pixel[3]),
    .cam3_valid      (cam_valid[3]),
    .cam3_line_start (cam_line_start[3]),
    .clk_cam         (clk_cam),
    .rst_cam_n       (rst_cam_n),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // RUN SETTINGS

  string test_name = "workload";
  string case_name = "";
  string case_dir = "";
  string cases_root = "tests/cases/";     // +cases=DIR for a patched copy of the cases
  int unsigned seed = 1;
  real core_period_ns = 12.0;
  real cam_period_ns = 16.0;
  real cam_phase_ns = 0.0;
  real host_delay_ns = 4.0;
  bit back_pressure = 1'b0;
  bit minimum_resets = 1'b0;
  bit sweep_release = 1'b0;
  bit idle_access_wanted = 1'b0;
  bit mid_line_restarts = 1'b0;
  bit idle_window_wanted = 1'b0;
  bit staggered_restarts = 1'b0;
  bit drop_limit_wanted = 1'b0;
  bit register_tests_wanted = 1'b0;
  bit random_start = 1'b0;
  bit core_power_on = 1'b0;               // power-on reset of rst_core_n alone, at the minimum length
  bit record_holds = 1'b0;
  bit counter_sweeps = 1'b0;
  bit threshold_pulses = 1'b0;
  bit window_pulses = 1'b0;
  bit final_camera_reset = 1'b0;
  bit acceptance_sweep = 1'b0;
  bit test_clock = 1'b0;                // test_mode high, scan_clk carries both clocks
  bit clear_tests = 1'b0;
  bit reset_threshold = 1'b0;             // the case must leave EDGE_THRESHOLD at its reset value

  // RESULTS

  int error_count = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    else if (error_count == 41)
      $display("[%0.3f ns] ERROR further errors are counted but not shown", $realtime);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_delay(real max_ns);
    int unsigned steps;
    steps = $rtoi(max_ns * 4.0) + 1;
    return 0.25 * (next_random() % steps);
  endfunction

  // CASE DATA

  logic [31:0] scene_words [0:7];
  logic [31:0] line_words [0:MAX_LINES*5-1];
  logic [31:0] pixel_words [0:MAX_PIXEL_WORDS-1];
  logic [63:0] expected_words [0:MAX_EXPECTED_WORDS-1];
  logic [31:0] register_words [0:MAX_REGISTER_WORDS-1];
  logic [31:0] status_words [0:MAX_STATUS_WORDS-1];
  logic [31:0] write_words [0:4*MAX_WRITES];
  logic [31:0] count_words [0:MAX_LINES*6-1];
  logic [31:0] reset_words [0:3];

  // Model count of each status address (0x20 + index) at its last clear
  logic [31:0] clear_base [9] = '{default: 32'h0};
  int records_base = 0;

  int line_count = 0;
  int expected_count = 0;
  int register_count = 0;
  int status_count = 0;
  int write_count = 0;
  int core_reset_events = 0;
  longint line_start_cycle [0:MAX_LINES];
  longint case_base = 0;
  int record_position [0:MAX_EXPECTED_WORDS-1];
  int restart_phase [0:MAX_LINES*4-1];
  int restart_delay [0:MAX_LINES*4-1];      // clk_cam cycles added to a camera's start after a stop
  int epoch_count = 0;
  int epoch_first [0:MAX_EPOCHS-1];
  int epoch_end [0:MAX_EPOCHS-1];
  logic [31:0] ray_table [0:1023];

  function automatic logic [31:0] configured(logic [7:0] address);
    logic [31:0] value;
    value = register_reset(address);
    for (int i = 0; i < register_count; i += 2)
      if (register_words[i] == {24'h0, address})
        value = register_words[i + 1] & register_mask(address);
    return value;
  endfunction

  function automatic int line_gap(int line);
    return int'(line_words[line*5][15:0]);
  endfunction

  function automatic int camera_delay(int line, int camera);
    return int'(line_words[line*5 + 1][camera*8 +: 8]);
  endfunction

  function automatic int camera_pixels(int line, int camera);
    logic [31:0] word;
    word = line_words[line*5 + 2 + camera/2];
    return (camera % 2 == 0) ? int'(word[10:0]) : int'(word[26:16]);
  endfunction

  function automatic int reset_kind(int line);
    return int'(line_words[line*5 + 4][1:0]);
  endfunction

  function automatic int reset_pixel(int line);
    return int'(line_words[line*5 + 4][25:16]);
  endfunction

  function automatic longint case_cycle(int line);
    return case_base + line_start_cycle[line];
  endfunction

  function automatic longint camera_start(int line, int camera);
    return case_cycle(line) + camera_delay(line, camera) + restart_delay[line*4 + camera];
  endfunction

  function automatic bit line_has_pixels(int line);
    return camera_pixels(line, 0) + camera_pixels(line, 1) + camera_pixels(line, 2) + camera_pixels(line, 3) != 0;
  endfunction

  function automatic logic [7:0] pixel_of(int line, int camera, int index);
    logic [31:0] word;
    word = pixel_words[(line*4 + camera)*256 + index/4];
    return word[(index % 4)*8 +: 8];
  endfunction

  function automatic int record_line(logic [63:0] record);
    return int'(record[63:48]);
  endfunction

  function automatic int record_wire(logic [63:0] record);
    return int'(record[47:42]);
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("line %0d wire %0d count %0d X %0d H %0d matched %0d new %0d merged %0d (%016h)",
                     record[63:48], record[47:42], record[41:35], $signed(record[34:19]), record[18:3],
                     record[2], record[1], record[0], record);
  endfunction

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // Status after each line as counts.hex gives it: LINE_NUMBER, LINES_ACCEPTED to TRACKER_FULL, ACTIVE_WIRES
  function automatic logic [31:0] model_count(int line, logic [7:0] address);
    int slot;
    if (line < 0)
      return 32'h0;
    slot = address == REG_ACTIVE_WIRES ? 5 : int'(address - REG_LINE_NUMBER);
    return count_words[line*6 + slot];
  endfunction

  function automatic logic [31:0] count_base(logic [7:0] address);
    if (address >= REG_LINES_ACCEPTED && address <= REG_TRACKER_FULL)
      return clear_base[address - REG_LINE_NUMBER];
    return 32'h0;
  endfunction

  // A camera that comes back after a stopped line may resume in the middle of its own line. It then sends the
  // tail of that line without line_start, which must be ignored as pixels beyond the 1,024th of its last line.
  // After a short line the tail starts at a pixel no later than that line's count, so that its pixels would
  // make the short line whole if they were counted. The group of the short line must be dropped all the same.
  task automatic plan_restarts();
    int last_count;
    for (int camera = 0; camera < 4; camera++) begin
      last_count = 1024;
      for (int line = 0; line < line_count; line++) begin
        restart_phase[line*4 + camera] = -1;
        if (mid_line_restarts && camera_pixels(line, camera) == 0 && line + 1 < line_count &&
            camera_pixels(line + 1, camera) != 0) begin
          if (last_count == 1024)
            restart_phase[line*4 + camera] = 200 + next_random() % 800;
          else begin
            restart_phase[line*4 + camera] = last_count / 2 + next_random() % (last_count - last_count / 2 + 1);
            $display("camera %0d resumes after a line of %0d pixels with pixels %0d to 1023 of line %0d, without line_start",
                     camera, last_count, restart_phase[line*4 + camera], line + 1);
          end
        end
        if (camera_pixels(line, camera) != 0)
          last_count = camera_pixels(line, camera);
      end
    end
  endtask

  // A line from all four cameras whose start follows the previous line that any camera sent by STOP_CYCLES or
  // more. Its group opens after the pause, so the warm-up starts again.
  function automatic bit after_stop(int line);
    int previous;
    if (line == 0)
      return 1'b0;
    for (int camera = 0; camera < 4; camera++)
      if (camera_pixels(line, camera) != 1024)
        return 1'b0;
    previous = line - 1;
    while (previous > 0 && !line_has_pixels(previous))
      previous--;
    return line_has_pixels(previous) && line_start_cycle[line] - line_start_cycle[previous] >= STOP_CYCLES;
  endfunction

  // After a stop the cameras come back one after another in a random order, each 8 to 15 clk_cam cycles after
  // the one before, so that every write side wakes in a cycle of its own. With the case's skew of at most 3
  // cycles the last starts at most 48 cycles (64 core cycles) after the first, well inside LINE_WINDOW.
  task automatic plan_wakes();
    int order [4];
    int swap;
    int pick;
    int delay;
    for (int line = 0; line < line_count; line++) begin
      if (!after_stop(line))
        continue;
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        pick = next_random() % (i + 1);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      delay = 0;
      for (int i = 0; i < 4; i++) begin
        restart_delay[line*4 + order[i]] = delay;
        delay += 8 + next_random() % 8;
      end
    end
  endtask

  task automatic load_case();
    int previous_line;
    longint previous_end;
    logic [9:0] ray_address;

    case_dir = {cases_root, case_name, "/"};
    for (int i = 0; i < case_name.len(); i++)
      if (case_name[i] == "/")
        case_dir = {case_name, "/"};
    if (!file_exists({case_dir, "scene.hex"}) || !file_exists({case_dir, "lines.hex"}) ||
        !file_exists({case_dir, "pixels.hex"}) || !file_exists({case_dir, "expected.hex"}) ||
        !file_exists({case_dir, "regs.hex"}) || !file_exists({case_dir, "status.hex"}) ||
        !file_exists({case_dir, "reset.hex"})) begin
      fail($sformatf("case folder %s is missing or incomplete", case_dir));
      finish_run();
    end

    // Scene sizes
    $readmemh({case_dir, "scene.hex"}, scene_words);
    line_count = int'(scene_words[0]);
    expected_count = int'(scene_words[1]);
    register_count = int'(scene_words[2]);
    status_count = int'(scene_words[3]);
    if (line_count < 1 || line_count > MAX_LINES || expected_count > MAX_EXPECTED_WORDS ||
        register_count > MAX_REGISTER_WORDS || status_count > MAX_STATUS_WORDS ||
        register_count % 2 != 0 || status_count % 2 != 0 || scene_words[4] != line_count * 1024) begin
      fail($sformatf("case %s has sizes the bench cannot hold: %0d %0d %0d %0d %0d", case_dir,
                     scene_words[0], scene_words[1], scene_words[2], scene_words[3], scene_words[4]));
      finish_run();
    end
    $readmemh({case_dir, "lines.hex"}, line_words);
    $readmemh({case_dir, "pixels.hex"}, pixel_words);
    $readmemh({case_dir, "expected.hex"}, expected_words);
    $readmemh({case_dir, "regs.hex"}, register_words);
    $readmemh({case_dir, "status.hex"}, status_words);
    if (file_exists({case_dir, "writes.hex"})) begin
      $readmemh({case_dir, "writes.hex"}, write_words);
      write_count = int'(write_words[0]);
      if (write_count > MAX_WRITES) begin
        fail($sformatf("case %s has %0d settings writes, more than the bench holds", case_dir, write_count));
        finish_run();
      end
      for (int i = 0; i < write_count; i++)
        if (write_words[1 + 4*i] >= line_count)
          fail($sformatf("case: settings write %0d after line %0d, past the last line", i, write_words[1 + 4*i]));
    end
    if (file_exists({case_dir, "counts.hex"}))
      $readmemh({case_dir, "counts.hex"}, count_words);
    else if (counter_sweeps || clear_tests) begin
      fail($sformatf("case %s has no counts.hex, which the counter clears need", case_dir));
      finish_run();
    end

    // Reads after a core reset
    $readmemh({case_dir, "reset.hex"}, reset_words);
    if (reset_words[0] != {24'h0, REG_ID} || reset_words[2] != {24'h0, REG_EDGE_THRESHOLD}) begin
      fail($sformatf("case %s: reset.hex does not give ID and EDGE_THRESHOLD", case_dir));
      finish_run();
    end
    id_value = reset_words[1];
    threshold_reset = reset_words[3];
    if (reset_threshold)
      for (int i = 0; i < register_count; i += 2)
        if (register_words[i] == {24'h0, REG_EDGE_THRESHOLD})
          fail($sformatf("case %s writes EDGE_THRESHOLD, which this run needs at its reset value", case_dir));

    // Line timeline
    line_start_cycle[0] = 16;
    for (int line = 0; line < line_count; line++)
      line_start_cycle[line + 1] = line_start_cycle[line] + line_gap(line);
    for (int camera = 0; camera < 4; camera++)
      for (int line = 1; line < line_count; line++) begin
        previous_end = camera_start(line - 1, camera) + camera_pixels(line - 1, camera);
        if (camera_pixels(line - 1, camera) != 0 && previous_end > camera_start(line, camera))
          fail($sformatf("case: camera %0d line %0d overlaps the next line", camera, line - 1));
      end
    for (int line = 0; line < line_count; line++)
      if (reset_kind(line) == 1 || reset_kind(line) == 3)
        core_reset_events++;
    plan_restarts();
    if (staggered_restarts)
      plan_wakes();

    // Epochs and positions
    if (expected_count == 0 || expected_words[0] !== EPOCH_MARKER) begin
      fail("case: expected.hex does not begin with an epoch marker");
      finish_run();
    end
    previous_line = -1;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_words[i] === EPOCH_MARKER) begin
        if (epoch_count == MAX_EPOCHS) begin
          fail("case: too many epochs");
          finish_run();
        end
        if (epoch_count > 0)
          epoch_end[epoch_count - 1] = i;
        epoch_first[epoch_count] = i + 1;
        epoch_count++;
        previous_line = -1;
        record_position[i] = -1;
      end else begin
        if (record_line(expected_words[i]) == previous_line)
          record_position[i] = record_position[i - 1] + 1;
        else
          record_position[i] = 0;
        if (record_line(expected_words[i]) < previous_line)
          fail($sformatf("case: expected record %0d goes back in line order", i));
        previous_line = record_line(expected_words[i]);
      end
    end
    epoch_end[epoch_count - 1] = expected_count;
    if (epoch_count != core_reset_events + 1)
      fail($sformatf("case: %0d epochs in expected.hex for %0d core resets in lines.hex", epoch_count, core_reset_events));

    // Ray tables and settings as regs.hex leaves them
    ray_address = 10'd0;
    for (int i = 0; i < register_count; i += 2)
      if (register_words[i] == REG_RAY_ADDR)
        ray_address = register_words[i + 1][9:0];
      else if (register_words[i] == REG_RAY_DATA)
        ray_table[ray_address] = register_words[i + 1];

    $display("case %s: %0d lines, %0d expected records in %0d epochs, %0d register writes, %0d status values, %0d writes during the case",
             case_dir, line_count, expected_count - epoch_count, epoch_count, register_count / 2, status_count / 2,
             write_count);
  endtask

  // CLOCKS

  task automatic start_clocks();
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(cam_phase_ns);
        forever #(cam_period_ns / 2.0) clk_cam = ~clk_cam;
      end
    join_none
  endtask

  // In the testclock run the root selects pass scan_clk to both clock trees, so
  // scan_clk follows clk_core and all three run at the scan clock's 40 ns.
  always @(clk_core)
    if (test_clock)
      scan_clk = clk_core;

  // Moves a delay off any rising clk_core edge, so that a reset edge and a clock edge never share a time step.
  function automatic real clear_of_core_edge(real delay_ns);
    real target;
    real phase;
    target = $realtime + delay_ns;
    phase = target - core_period_ns / 2.0;
    phase = phase - core_period_ns * $floor(phase / core_period_ns);
    if (phase < 0.1 || phase > core_period_ns - 0.1)
      return delay_ns + 0.2;
    return delay_ns;
  endfunction

  // CAMERA STREAMS

  bit traffic_on = 1'b0;
  bit random_cameras = 1'b0;
  longint cam_cycle = 0;
  int camera_line [4];
  bit extra_on = 1'b0;
  longint extra_start = 0;
  int extra_delay [4];
  int unsigned noise = 32'h2545_F491;

  initial
    for (int camera = 0; camera < 4; camera++) begin
      cam_pixel[camera] = 8'h00;
      cam_valid[camera] = 1'b0;
      cam_line_start[camera] = 1'b0;
      camera_line[camera] = 0;
      extra_delay[camera] = 0;
    end

  // Between lines the pixel and line_start pins carry noise, which the block must ignore without valid.
  // The pins change shortly after the rising edge, as a camera's outputs do, so a write side that took the
  // falling edge would see the same pixels and only its count of edges after a reset would differ.
  always @(posedge clk_cam) begin : camera_drive
    bit sending;
    bit tail;
    longint offset;
    int line;
    logic [7:0] next_pixel [4];
    logic next_valid [4];
    logic next_line_start [4];
    noise = noise * 32'd1664525 + 32'd1013904223;
    for (int camera = 0; camera < 4; camera++) begin
      sending = 1'b0;
      tail = 1'b0;
      offset = 0;
      line = camera_line[camera];
      if (traffic_on) begin
        while (line + 1 < line_count && cam_cycle >= camera_start(line + 1, camera))
          line++;
        camera_line[camera] = line;
        offset = cam_cycle - camera_start(line, camera);
        sending = offset >= 0 && offset < camera_pixels(line, camera);
        if (!sending && line + 1 < line_count && restart_phase[line*4 + camera] >= 0) begin
          line++;
          offset = cam_cycle - camera_start(line, camera) + 1536;
          tail = offset >= restart_phase[(line - 1)*4 + camera] && offset < 1024;
          sending = tail;
        end
      end else if (extra_on) begin
        line = 0;
        offset = cam_cycle - extra_start - extra_delay[camera];
        sending = offset >= 0 && offset < 1024;
      end
      if (sending) begin
        next_valid[camera] = 1'b1;
        next_line_start[camera] = offset == 0 && !tail;
        next_pixel[camera] = pixel_of(line, camera, int'(offset));
      end else begin
        next_valid[camera] = random_cameras & noise[camera*8 + 5];
        next_line_start[camera] = noise[camera*8 + 2];
        next_pixel[camera] = noise[camera*8 +: 8];
      end
    end
    cam_cycle <= cam_cycle + 1;

    #(CAMERA_OUTPUT_NS);
    for (int camera = 0; camera < 4; camera++) begin
      cam_valid[camera] = next_valid[camera];
      cam_line_start[camera] = next_line_start[camera];
      cam_pixel[camera] = next_pixel[camera];
    end
  end

  // RECORD SCOREBOARD

  bit judging = 1'b0;
  int epoch = 0;
  int expected_next = 0;
  int records_received = 0;
  int records_dropped = 0;
  int records_lost_to_reset = 0;
  int dropped_before_last_epoch = 0;
  bit record_accepted = 1'b0;
  int accepted_position = 0;
  int accepted_count = 0;

  function automatic void check_record(logic [63:0] record);
    int line;
    int wire_number;
    int last;
    int first_of_line;
    int index;

    records_received++;
    record_accepted = 1'b0;
    line = record_line(record);
    wire_number = record_wire(record);
    if (epoch >= epoch_count) begin
      fail($sformatf("record after the last epoch: %s", describe(record)));
      return;
    end
    last = epoch_end[epoch];

    // Find the record's line, then its wire
    first_of_line = expected_next;
    while (first_of_line < last && record_line(expected_words[first_of_line]) != line)
      first_of_line++;
    if (first_of_line == last) begin
      fail($sformatf("epoch %0d: unexpected record %s; next expected %s", epoch, describe(record),
                     expected_next < last ? describe(expected_words[expected_next]) : "none"));
      return;
    end
    index = first_of_line;
    while (index < last && record_line(expected_words[index]) == line && record_wire(expected_words[index]) != wire_number)
      index++;
    if (index == last || record_line(expected_words[index]) != line) begin
      fail($sformatf("epoch %0d: record repeated or wire not expected: %s; next expected %s", epoch, describe(record),
                     describe(expected_words[first_of_line])));
      return;
    end

    // Records of earlier lines that never came were dropped
    if (first_of_line > expected_next) begin
      if (!back_pressure)
        fail($sformatf("epoch %0d: %0d records missing before line %0d, first %s", epoch,
                       first_of_line - expected_next, line, describe(expected_words[expected_next])));
      records_dropped += first_of_line - expected_next;
    end
    if (index > first_of_line)
      fail($sformatf("epoch %0d: not a prefix, %0d records of line %0d skipped before wire %0d, first %s", epoch,
                     index - first_of_line, line, wire_number, describe(expected_words[first_of_line])));
    if (record !== expected_words[index])
      fail($sformatf("epoch %0d: record differs\n    received %s\n    expected %s", epoch, describe(record),
                     describe(expected_words[index])));

    expected_next = index + 1;
    record_accepted = 1'b1;
    accepted_position = record_position[index];
    accepted_count = int'(record[41:35]);
  endfunction

  // Records of the two lines before a core reset may still be inside the pipeline, so any prefix of them is taken.
  function automatic void close_epoch(int allowed_from_line);
    int lost;
    lost = 0;
    if (epoch >= epoch_count) begin
      fail("core reset past the last epoch of expected.hex");
      return;
    end
    for (int i = expected_next; i < epoch_end[epoch]; i++)
      if (record_line(expected_words[i]) >= allowed_from_line) begin
        lost++;
      end else begin
        fail($sformatf("epoch %0d: record never arrived before the core reset: %s", epoch, describe(expected_words[i])));
      end
    $display("[%0.3f ns] core reset closes epoch %0d: %0d records of lines from %0d left in the pipeline",
             $realtime, epoch, lost, allowed_from_line);
    records_lost_to_reset += lost;
    dropped_before_last_epoch += records_dropped;
    records_dropped = 0;
    epoch++;
    expected_next = epoch < epoch_count ? epoch_first[epoch] : expected_count;
  endfunction

  function automatic bit last_epoch_complete();
    return epoch == epoch_count - 1 && expected_next >= epoch_end[epoch];
  endfunction

  // BACK-PRESSURE

  int stall_left = 0;
  int stall_cooldown = 0;
  int trigger_index = 0;
  int trigger_position [4] = '{0, 10, 16, 63};
  longint stop_begin_cycle = -1;
  longint stop_end_cycle = -1;
  bit stop_stall_seen = 1'b0;

  task automatic find_camera_stop();
    for (int line = 4; line < line_count && stop_begin_cycle < 0; line++)
      if (!line_has_pixels(line) && line_has_pixels(line - 1)) begin
        stop_begin_cycle = line_start_cycle[line];
        stop_end_cycle = line_start_cycle[line_count];
        for (int after = line + 1; after < line_count; after++)
          if (line_has_pixels(after)) begin
            stop_end_cycle = line_start_cycle[after] + 750;
            break;
          end
      end
    if (stop_begin_cycle < 0) begin
      stop_begin_cycle = line_start_cycle[line_count - 1];
      stop_end_cycle = line_start_cycle[line_count] + 3 * 1536;
    end
  endtask

  bit hold_records = 1'b0;
  bit loose_records = 1'b0;               // records past the case are logged by line, not judged
  int loose_line = -1;
  int loose_count = 0;

  always @(posedge clk_core) begin : record_side
    bit in_stop;
    record_accepted = 1'b0;
    if (judging && rst_core_n === 1'b1 && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (loose_records) begin
        records_received++;
        loose_line = record_line(rec_data);
        loose_count++;
      end else begin
        check_record(rec_data);
      end
    end

    if (back_pressure) begin
      if (stall_left > 0)
        stall_left--;
      else if (stall_cooldown > 0)
        stall_cooldown--;
      if (record_accepted && stall_left == 0 && stall_cooldown == 0 && trigger_index < 4 &&
          accepted_count == 64 && accepted_position == trigger_position[trigger_index]) begin
        $display("[%0.3f ns] rec_ready held low for %0d cycles after record %0d of line %0d",
                 $realtime, STALL_CYCLES, accepted_position, record_line(rec_data));
        stall_left = STALL_CYCLES;
        stall_cooldown = 2 * LINE_CORE_CYCLES;
        trigger_index++;
      end
      in_stop = traffic_on && stop_begin_cycle >= 0 && cam_cycle >= case_base + stop_begin_cycle &&
                cam_cycle < case_base + stop_end_cycle;
      if (in_stop)
        stop_stall_seen = 1'b1;
      rec_ready <= !(stall_left > 0 || in_stop || next_random() % 8 == 0);
    end else begin
      rec_ready <= !hold_records;
    end
  end

  // PORT CHECKS

  bit core_reset_seen = 1'b0;
  int core_reset_edges = 0;
  bit rec_stalled = 1'b0;
  logic [63:0] rec_data_before = '0;
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  logic [31:0] rdata_held = '0;
  bit rdata_armed = 1'b0;

  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  always @(posedge clk_core) begin : port_checks
    if (rst_core_n !== 1'b1)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // Outputs while the core is held in reset. From a random start an edge-triggered model may first apply
    // the reset at a clock edge, so the first reset is judged from its second edge on.
    if (core_reset_edges >= 2)
      judging = 1'b1;
    if (judging && core_reset_edges >= 1) begin
      if (rec_valid !== 1'b0)
        fail($sformatf("rec_valid is %b during core reset", rec_valid));
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during core reset", reg_ack));
    end

    // Outputs after reset
    if (judging && rst_core_n === 1'b1 && !core_reset_seen) begin
      if ($isunknown(rec_valid))
        fail("rec_valid is unknown");
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (rec_valid === 1'b1 && $isunknown(rec_data))
        fail($sformatf("rec_data is unknown while rec_valid is high: %h", rec_data));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is unknown while reg_ack is high: %h", reg_rdata));
      if (rec_stalled && (rec_valid !== 1'b1 || rec_data !== rec_data_before))
        fail($sformatf("rec_valid or rec_data moved while rec_ready was low: was %s, now valid %b %s",
                       describe(rec_data_before), rec_valid, describe(rec_data)));
      if (reg_ack === 1'b1 && reg_ack_before === 1'b0 && reg_req_before !== 1'b1)
        fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && reg_ack_before === 1'b1 && reg_req_before === 1'b1)
        fail("reg_ack fell while reg_req was high");
      if (rdata_armed && reg_rdata !== rdata_held)
        fail($sformatf("reg_rdata moved from %h to %h before the next access", rdata_held, reg_rdata));
    end

    // State for the next edge
    rec_stalled = judging && rst_core_n === 1'b1 && rec_valid === 1'b1 && rec_ready === 1'b0;
    rec_data_before = rec_data;
    if (reg_ack === 1'b1 && reg_ack_before !== 1'b1) begin
      rdata_held = reg_rdata;
      rdata_armed = 1'b1;
    end
    if (reg_req === 1'b1 && reg_ack !== 1'b1)
      rdata_armed = 1'b0;
    if (rst_core_n !== 1'b1 || core_reset_seen) begin
      rdata_armed = 1'b0;
      rec_stalled = 1'b0;
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    core_reset_seen = 1'b0;
  end

  // REGISTER HOST

  bit host_busy = 1'b0;

  task automatic host_acquire();
    while (host_busy)
      @(host_busy);
    host_busy = 1'b1;
  endtask

  task automatic host_release();
    host_busy = 1'b0;
  endtask

  task automatic host_scramble();
    reg_write = next_random() % 2;
    reg_addr = next_random();
    reg_wdata = next_random();
  endtask

  task automatic wait_for_ack(logic level, logic [7:0] address, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (reg_ack !== level) begin
      #1.0;
      waited++;
      if (waited > ACK_TIMEOUT_NS) begin
        fail($sformatf("reg_ack did not go to %b within %0d ns, address %h", level, ACK_TIMEOUT_NS, address));
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  // The four phases with the lock held. A request may already be up when this starts (raised before a reset).
  task automatic host_cycle(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit timed_out;
    if (reg_req !== 1'b1) begin
      #(random_delay(host_delay_ns));
      reg_write = write;
      reg_addr = address;
      reg_wdata = write ? data : next_random();
      #(random_delay(host_delay_ns) + 0.1);
      reg_req = 1'b1;
    end
    wait_for_ack(1'b1, address, timed_out);
    read_data = reg_rdata;
    if (!timed_out && next_random() % 2 == 1) begin
      #0.1;
      host_scramble();
    end
    #(random_delay(host_delay_ns));
    reg_req = 1'b0;
    wait_for_ack(1'b0, address, timed_out);
    host_scramble();
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    host_acquire();
    host_cycle(1'b1, address, data, ignored);
    host_release();
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    host_acquire();
    host_cycle(1'b0, address, 32'h0, data);
    host_release();
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic apply_registers(bit configuration_only);
    for (int i = 0; i < register_count; i += 2)
      if (!configuration_only || register_words[i] < 32'h10)
        register_write(register_words[i][7:0], register_words[i + 1]);
  endtask

  // RESETS

  int epoch_start_line = 0;
  bit resets_finished = 1'b0;

  task automatic pulse_resets(bit core, bit camera, real hold_ns);
    if (core)
      rst_core_n = 1'b0;
    if (camera)
      rst_cam_n = 1'b0;
    #(hold_ns);
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;
  endtask

  // Group number of a camera line within its epoch, counting every line that any camera sends.
  function automatic int group_of(int line);
    int groups;
    groups = 0;
    for (int earlier = epoch_start_line; earlier < line; earlier++)
      if (line_has_pixels(earlier))
        groups++;
    return groups;
  endfunction

  // Waits for a camera cycle and an offset into it. With a lead, a read request is raised that long before,
  // so that the reset meets it in the synchronizer, while it is served or after it was acknowledged. The host
  // holds it through the reset, and first_access completes it.
  task automatic wait_to_assert(longint cycle, real offset_ns, real lead_ns, logic [7:0] address, output bit early);
    real target;
    early = 1'b0;
    wait (cam_cycle >= cycle - 4);
    target = $realtime + 4.0 * cam_period_ns + offset_ns;
    target = $realtime + clear_of_core_edge(target - $realtime);
    if (lead_ns >= 0.0 && !host_busy) begin
      #(target - lead_ns - 0.2 - $realtime);
      host_acquire();
      reg_write = 1'b0;
      reg_addr = address;
      #0.2;
      reg_req = 1'b1;
      early = 1'b1;
    end
    #(target - $realtime);
  endtask

  // Without a request held through the reset, reg_req rises in the first clk_core cycle after the release.
  task automatic first_access(logic [7:0] address, logic [31:0] expected, bit early);
    logic [31:0] data;
    if (!early) begin
      host_acquire();
      #0.3;
      reg_write = 1'b0;
      reg_addr = address;
      reg_req = 1'b1;
    end
    host_cycle(1'b0, address, 32'h0, data);
    host_release();
    if (data !== expected)
      fail($sformatf("first access after reset: register %h reads %h, expected %h", address, data, expected));
  endtask

  // Record port across a case reset. rec_ready is held low from before the records of the line ahead of the
  // reset, so that they wait in the output FIFO when the reset asserts, and rises at the release. The
  // scoreboard and the port checks judge what follows: a camera reset must leave the records queued and the
  // head record is taken on the second clk_core edge after the release, while a core reset loses them.
  task automatic record_hold_begin(int line);
    if (line == 0 || !line_has_pixels(line - 1))
      return;
    wait (cam_cycle >= case_cycle(line - 1) + 1200);
    hold_records = 1'b1;
  endtask

  task automatic record_hold_end(bit core, int line, bit queued);
    if (!hold_records)
      return;
    hold_records = 1'b0;
    if (!queued)
      fail($sformatf("line %0d: no record was waiting in the output FIFO when the reset asserted", line));
    if (core && rec_valid !== 1'b0)
      fail($sformatf("line %0d: rec_valid is %b as the core reset ends", line, rec_valid));
  endtask

  // RESET VALUES
  // EDGE_THRESHOLD is written with a value other than its reset value before a reset. A core reset, alone or
  // with the camera reset, must restore it, and a camera reset alone must leave it.

  function automatic logic [31:0] other_threshold();
    logic [31:0] value;
    value = next_random() & 32'h3FF;
    return value == threshold_reset ? value ^ 32'h1 : value;
  endfunction

  task automatic reset_reads(bit core, logic [31:0] written, string what);
    register_expect(REG_ID, id_value, what);
    register_expect(REG_EDGE_THRESHOLD, core ? threshold_reset : written, what);
  endtask

  // Written at pixel 300 of the line before a core reset in mid-traffic. Each extractor copied its threshold
  // at the first pixel of that line, and the line of the reset is lost, so no record depends on the value.
  task automatic threshold_before_line(int line);
    logic [31:0] written;
    written = other_threshold();
    if (line == 0 || cam_cycle > case_cycle(line - 1) + 300) begin
      fail($sformatf("reset plan: line %0d leaves no time to write EDGE_THRESHOLD before its reset", line));
      return;
    end
    wait (cam_cycle >= case_cycle(line - 1) + 300);
    register_write(REG_EDGE_THRESHOLD, written);
    threshold_now = written;
    register_expect(REG_EDGE_THRESHOLD, written, $sformatf("line %0d, EDGE_THRESHOLD before the core reset", line - 1));
  endtask

  task automatic case_reset(int line, int index);
    bit core;
    bit camera;
    bit early;
    bit queued;
    longint assert_cycle;
    real offset_ns;
    real lead_ns;
    string kind_name;

    core = reset_kind(line) % 2 == 1;
    camera = reset_kind(line) >= 2;
    early = 1'b0;
    if (core)
      threshold_before_line(line);
    if (record_holds)
      record_hold_begin(line);

    // Assertion time
    assert_cycle = camera_start(line, 0) + reset_pixel(line);
    lead_ns = -1.0;
    if (minimum_resets) begin
      assert_cycle += index % 3;
      offset_ns = 0.25 + (index * 7) % 16;
      if (index % 2 == 0)
        lead_ns = 0.5 + 15.0 * ((index / 2) % 4);
    end else begin
      offset_ns = 0.25 + next_random() % 15;
    end
    wait_to_assert(assert_cycle, offset_ns, lead_ns, REG_ID, early);

    kind_name = core && camera ? "core and camera" : core ? "core" : "camera";
    $display("[%0.3f ns] line %0d: %s reset at pixel %0d", $realtime, line, kind_name, reset_pixel(line));
    queued = rec_valid === 1'b1;
    if (core)
      close_epoch(group_of(line) - 2);
    if (core)
      rst_core_n = 1'b0;
    if (camera)
      rst_cam_n = 1'b0;

    // Release time
    if (minimum_resets)
      #(RESET_MIN_NS);
    else
      #(RESET_MIN_NS + random_delay(100.0));
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;

    record_hold_end(core, line, queued);
    if (minimum_resets)
      first_access(core && index % 4 == 3 ? REG_LINE_NUMBER : REG_ID, core && index % 4 == 3 ? 32'h0 : id_value,
                   early);
    reset_reads(core, threshold_now, $sformatf("line %0d, after the %s reset", line, kind_name));
    if (core) begin
      apply_registers(1'b1);
      threshold_now = configured(REG_EDGE_THRESHOLD);
      epoch_start_line = line + 1;
    end
  endtask

  task automatic run_case_resets();
    int index;
    index = 0;
    for (int line = 0; line < line_count; line++)
      if (reset_kind(line) != 0) begin
        case_reset(line, index);
        index++;
      end
    resets_finished = 1'b1;
  endtask

  // SETTINGS WRITES DURING THE CASE
  // Each write is requested a fixed time after the last pixel of its line, once the matcher has started that line
  // and while most of its candidate scan is still ahead. The model applies it from the next line.

  bit writes_finished = 1'b0;

  task automatic run_case_writes();
    int line;
    logic [7:0] address;
    logic [31:0] data;
    for (int i = 0; i < write_count; i++) begin
      line = int'(write_words[1 + 4*i]);
      address = write_words[3 + 4*i][7:0];
      data = write_words[4 + 4*i];
      wait (cam_cycle >= case_cycle(line) + longint'(write_words[2 + 4*i]));
      $display("[%0.3f ns] line %0d: register %h written with %h while the matcher works on the line",
               $realtime, line, address, data);
      register_write(address, data);
      if (address == REG_EDGE_THRESHOLD)
        threshold_now = data & register_mask(REG_EDGE_THRESHOLD);
    end
    writes_finished = 1'b1;
  endtask

  // EXTRA LINES BEFORE THE CASE
  // These lines carry the pixels of the case's first line. Each comes within two lines of a reset, so no
  // extractor leaves its warm-up and no record may come from them.

  task automatic extra_line(longint start, output int earliest);
    earliest = 3;
    for (int camera = 0; camera < 4; camera++) begin
      extra_delay[camera] = next_random() % 4;
      if (extra_delay[camera] < earliest)
        earliest = extra_delay[camera];
    end
    extra_start = start;
    extra_on = 1'b1;
  endtask

  task automatic read_line_counters(output logic [31:0] number, output logic [31:0] accepted,
                                    output logic [31:0] dropped);
    register_read(REG_LINE_NUMBER, number);
    register_read(REG_LINES_ACCEPTED, accepted);
    register_read(REG_LINES_DROPPED, dropped);
    register_expect(REG_OVERRUNS, 32'h0, "OVERRUNS after a reset");
  endtask

  // Release rst_core_n while the earliest line_start is on the pins, in 1 ns steps across the camera period.
  // The earliest line_start is taken on the second edge after the release and is ignored, and a camera one cycle
  // or more later is taken. Such a line opens a group that the first camera never joins, so it is dropped. At
  // 0.5 and 15.5 ns the release is too close to an edge for the rule, and either outcome is accepted. In every
  // case no channel may pair the first line with the next, and that next line must be accepted.
  task automatic release_sweep();
    longint start;
    int earliest;
    bit late;
    real offset_ns;
    logic [31:0] number;
    logic [31:0] accepted;
    logic [31:0] dropped;
    for (int step = 0; step < 16; step++) begin
      #(clear_of_core_edge(1.0));
      rst_core_n = 1'b0;
      start = cam_cycle + 32;
      extra_line(start, earliest);
      late = 1'b0;
      for (int camera = 0; camera < 4; camera++)
        if (extra_delay[camera] > earliest)
          late = 1'b1;
      wait (cam_cycle >= start + earliest);
      offset_ns = 0.5 + step;
      #(clear_of_core_edge(offset_ns));
      rst_core_n = 1'b1;
      wait (cam_cycle >= start + 1100);
      extra_line(start + 1536, earliest);
      wait (cam_cycle >= start + 1536 + 1027 + 100);
      read_line_counters(number, accepted, dropped);
      $display("[%0.3f ns] release %0.1f ns after a clk_cam edge%s: LINE_NUMBER %0d, accepted %0d, dropped %0d",
               $realtime, offset_ns, late ? ", cameras skewed" : "", number, accepted, dropped);
      if (accepted < 1 || dropped > 1 || accepted + dropped != number + 1)
        fail($sformatf("release %0.1f ns after a clk_cam edge: LINE_NUMBER %0d, LINES_ACCEPTED %0d, LINES_DROPPED %0d",
                       offset_ns, number, accepted, dropped));
      else if (step > 0 && step < 15 && dropped != late)
        fail($sformatf("release %0.1f ns after a clk_cam edge%s: LINES_DROPPED %0d, expected %0d",
                       offset_ns, late ? " with cameras skewed" : "", dropped, late));
    end
    extra_on = 1'b0;
  endtask

  // RELEASE TRIALS
  // Releases in the second half of the camera period are needed to catch a write side on the falling edge,
  // which there counts one edge fewer.

  int trial_groups = 0;                    // line groups opened since the last core reset
  int trial_accepted = 0;

  task automatic release_trial(bit core, bit camera, int start_edge, real offset_ns);
    string kind_name;
    logic [31:0] number;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] number_expected;

    // Reset and release. The line is set up before the edge that precedes the release, because that edge
    // drives the pins that the first edge after the release takes.
    #(clear_of_core_edge(1.0));
    if (core)
      rst_core_n = 1'b0;
    if (camera)
      rst_cam_n = 1'b0;
    #(RESET_MIN_NS);
    extra_delay = '{0, 0, 0, 0};
    extra_start = cam_cycle + start_edge - 1;
    extra_on = 1'b1;
    @(posedge clk_cam);
    #(clear_of_core_edge(offset_ns));
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;

    // Counts
    if (core) begin
      trial_groups = 0;
      trial_accepted = 0;
    end
    if (start_edge >= 3) begin
      trial_groups++;
      trial_accepted++;
    end
    wait (cam_cycle >= extra_start + 1024 + 100);
    extra_on = 1'b0;

    // Counters
    kind_name = core && camera ? "core and camera" : core ? "core" : "camera";
    read_line_counters(number, accepted, dropped);
    number_expected = trial_groups > 0 ? trial_groups - 1 : 0;
    $display("[%0.3f ns] %s reset released %0.1f ns after a clk_cam edge, line_start on edge %0d: LINE_NUMBER %0d, accepted %0d, dropped %0d",
             $realtime, kind_name, offset_ns, start_edge, number, accepted, dropped);
    if (number != number_expected || accepted != trial_accepted || dropped != 0)
      fail($sformatf("%s reset released %0.1f ns after a clk_cam edge, line_start on edge %0d: LINE_NUMBER %0d, LINES_ACCEPTED %0d, LINES_DROPPED %0d, expected %0d, %0d, 0",
                     kind_name, offset_ns, start_edge, number, accepted, dropped, number_expected, trial_accepted));
  endtask

  // The last trial's line must be ignored just before the case, so a line taken by mistake would also shift
  // the line number of every record.
  task automatic release_trials();
    real offsets [6] = '{1.5, 4.0, 6.5, 9.5, 12.0, 14.5};
    int kind;
    for (int point = 0; point < 6; point++)
      for (int k = 0; k < 3; k++) begin
        kind = (point + k) % 3;           // core alone, camera alone, both
        for (int start_edge = 1; start_edge <= 3; start_edge++)
          release_trial(kind != 1, kind != 0, start_edge, offsets[point]);
      end
    release_trial(1'b1, 1'b1, 2, 1.5 + random_delay(13.0));
  endtask

  // Resets at the minimum length while a line streams through the FIFOs. Each kind is asserted at six points
  // 8.25 ns apart, which meet every clk_cam and clk_core cycle of a pixel's crossing, and each meets a read
  // request. Core reset: the line is lost and the next is line 0. Camera reset: the line is dropped and
  // counted, and the next is accepted.
  task automatic reset_steps();
    longint start;
    int earliest;
    int core_steps;
    int camera_steps;
    bit core;
    bit camera;
    bit early;
    real lead_ns;
    logic [7:0] address;
    logic [31:0] expected;
    logic [9:0] entry;
    logic [31:0] number;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] accepted_before;
    logic [31:0] dropped_before;
    logic [31:0] threshold;
    core_steps = 0;
    camera_steps = 0;
    for (int step = 0; step < 18; step++) begin
      core = step % 3 != 1;
      camera = step % 3 != 0;
      read_line_counters(number, accepted_before, dropped_before);
      threshold = other_threshold();
      register_write(REG_EDGE_THRESHOLD, threshold);

      // Request that meets the reset
      if (core) begin
        lead_ns = core_steps % 2 == 0 ? 0.5 + 12.0 * (core_steps / 2) : -1.0;
        address = core_steps % 4 == 1 ? REG_LINE_NUMBER : REG_ID;
        expected = register_reset(address);
        core_steps++;
      end else begin
        entry = next_random() % 1024;
        register_write(REG_RAY_ADDR, {22'h0, entry});
        lead_ns = 0.5 + 12.0 * camera_steps;
        address = REG_RAY_DATA;
        expected = ray_table[entry];
        camera_steps++;
      end

      // Reset
      start = cam_cycle + 32;
      extra_line(start, earliest);
      wait_to_assert(start + 500, 0.25 + 2.75 * step, lead_ns, address, early);
      if (core)
        rst_core_n = 1'b0;
      if (camera)
        rst_cam_n = 1'b0;
      #(RESET_MIN_NS);
      rst_core_n = 1'b1;
      rst_cam_n = 1'b1;
      first_access(address, expected, early);
      reset_reads(core, threshold, $sformatf("reset step %0d", step));

      // Next line
      wait (cam_cycle >= start + 1100);
      extra_line(start + 1536, earliest);
      wait (cam_cycle >= start + 1536 + 1027 + 100);
      read_line_counters(number, accepted, dropped);
      if (core && (number != 0 || accepted != 1 || dropped != 0))
        fail($sformatf("reset step %0d (core%s): LINE_NUMBER %0d, LINES_ACCEPTED %0d, LINES_DROPPED %0d, expected 0, 1, 0",
                       step, camera ? " and camera" : "", number, accepted, dropped));
      if (!core && (accepted != accepted_before + 1 || dropped != dropped_before + 1))
        fail($sformatf("reset step %0d (camera): LINES_ACCEPTED %0d to %0d, LINES_DROPPED %0d to %0d, expected one more of each",
                       step, accepted_before, accepted, dropped_before, dropped));
    end
    extra_on = 1'b0;
  endtask

  // ACCESSES DURING THE CASE

  function automatic longint line_end(int line);
    longint last;
    last = 0;
    for (int camera = 0; camera < 4; camera++)
      if (camera_start(line, camera) + camera_pixels(line, camera) > last)
        last = camera_start(line, camera) + camera_pixels(line, camera);
    return last;
  endfunction

  bit sweeps_finished = 1'b0;

  // A read raised at once, without the host's random delays, so that its access cycle is known to within one
  // clk_core cycle: the second edge after reg_req rises makes the access and the third latches the data.
  task automatic counter_read(logic [7:0] address, inout logic [31:0] previous, input string what);
    logic [31:0] data;
    host_acquire();
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    host_cycle(1'b0, address, 32'h0, data);
    host_release();
    if (data !== previous && data !== previous + 1)
      fail($sformatf("%s: register %h reads %h after %h", what, address, data, previous));
    previous = data;
  endtask

  function automatic longint line_first(int line);
    longint first;
    first = camera_start(line, 0);
    for (int camera = 1; camera < 4; camera++)
      if (camera_start(line, camera) < first)
        first = camera_start(line, camera);
    return first;
  endfunction

  // LINE_NUMBER changes about 100 ns after the edge before a line's first line_start, and LINES_ACCEPTED about
  // 276 ns after the edge before its last pixel. One read of each is stepped by 6 ns from line to line across
  // that time, so that some fall in the cycle of the update.
  task automatic counter_sweep();
    logic [31:0] number;
    logic [31:0] accepted;
    logic [31:0] data;
    logic [9:0] entry;
    for (int line = 0; line < line_count; line++) begin
      if (!line_has_pixels(line))
        continue;

      // Opening
      wait (cam_cycle >= line_first(line) - 16);
      register_read(REG_LINE_NUMBER, number);
      wait (cam_cycle >= line_first(line));
      #(40.0 + 6.0 * (line % 12));
      counter_read(REG_LINE_NUMBER, number, $sformatf("line %0d opens", line));

      // Acceptance
      entry = 10'(line * 97 + 13);
      wait (cam_cycle >= line_end(line) - 40);
      register_write(REG_RAY_ADDR, {22'h0, entry});
      register_read(REG_LINES_ACCEPTED, accepted);
      wait (cam_cycle >= line_end(line));
      #(216.0 + 6.0 * (line % 15));
      counter_read(REG_LINES_ACCEPTED, accepted, $sformatf("line %0d is decided", line));

      // Conversion
      register_read(REG_RAY_DATA, data);
      if (data !== ray_table[entry])
        fail($sformatf("line %0d: ray table %0d entry %0d reads %h during the conversion, expected %h", line,
                       entry[9:8], entry[7:0], data, ray_table[entry]));
      register_write(REG_RAY_DATA, ray_table[entry]);
      register_write(REG_LINES_ACCEPTED, next_random());
      clear_base[1] = model_count(line, REG_LINES_ACCEPTED);
      accepted = 32'h0;
      register_expect(REG_LINES_ACCEPTED, accepted, $sformatf("line %0d, LINES_ACCEPTED cleared", line));
    end
    sweeps_finished = 1'b1;
  endtask

  // EDGE_THRESHOLD is set to its highest value in the middle of some lines and restored before their end.
  // The extractors copy it at the first pixel, so the records must not change.
  task automatic threshold_pulse_run();
    logic [31:0] threshold;
    threshold = configured(REG_EDGE_THRESHOLD);
    for (int line = 3; line < line_count; line += 5) begin
      if (!line_has_pixels(line))
        continue;
      wait (cam_cycle >= case_cycle(line) + 300);
      register_write(REG_EDGE_THRESHOLD, 32'h3FF);
      wait (cam_cycle >= case_cycle(line) + 700);
      register_write(REG_EDGE_THRESHOLD, threshold);
    end
    sweeps_finished = 1'b1;
  endtask

  // LINE_WINDOW is set to 1 just after a group opens whose last camera joins about 80 core cycles later, and
  // restored once the line is under way. The window was copied at the opening, so the late camera must still
  // join and the records must not change.
  task automatic window_pulse_run();
    logic [31:0] window;
    int skew;
    window = configured(REG_LINE_WINDOW);
    for (int line = 0; line < line_count; line++) begin
      skew = 0;
      for (int camera = 0; camera < 4; camera++)
        if (camera_start(line, camera) - line_first(line) > skew)
          skew = int'(camera_start(line, camera) - line_first(line));
      if (skew < 20 || (skew * 4 + 2) / 3 > int'(window) - 4)
        continue;
      wait (cam_cycle >= line_first(line) + 8);
      $display("[%0.3f ns] line %0d: LINE_WINDOW written with 1 while a camera %0d cycles late has still to join",
               $realtime, line, skew);
      register_write(REG_LINE_WINDOW, 32'h1);
      wait (cam_cycle >= line_first(line) + 200);
      register_write(REG_LINE_WINDOW, window);
    end
    sweeps_finished = 1'b1;
  endtask

  // A camera reset after the last line of the case has been taken, while its list is converted. The line was
  // accepted, so its records must still arrive, and no line is dropped.
  task automatic last_line_camera_reset();
    wait (cam_cycle >= line_end(line_count - 1) + 24);
    #(clear_of_core_edge(1.0));
    $display("[%0.3f ns] camera reset 24 clk_cam cycles after the last pixel of the case", $realtime);
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
  endtask

  // CAMERA RESET AGAINST A LINE'S ACCEPTANCE
  // Steps of three whole lines: two warm-up lines and a third that is sent if accepted. A camera reset
  // follows the third line's last pixel by 11 ns more at each step, so that it reaches the core before the
  // line is complete, in each cycle around the acceptance, and after the decision has left. The third line
  // is either dropped and counted, or accepted, and then its records must arrive.
  localparam int SWEEP_STEPS = 8;
  localparam int SWEEP_LINE_GAP = 1040;
  localparam real SWEEP_FIRST_NS = 180.0;

  task automatic acceptance_sweep_run();
    longint start;
    int groups;
    int records_before;
    real delay_ns;
    logic [31:0] number;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] accepted_before;
    logic [31:0] dropped_before;
    groups = 0;
    loose_records = 1'b1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      read_line_counters(number, accepted_before, dropped_before);
      records_before = loose_count;

      // Three lines from all cameras without skew
      start = cam_cycle + 32;
      extra_delay = '{0, 0, 0, 0};
      for (int line = 0; line < 3; line++) begin
        extra_start = start + line * SWEEP_LINE_GAP;
        extra_on = 1'b1;
        wait (cam_cycle >= extra_start + 1025);
      end
      groups += 3;

      // Camera reset after the last pixel
      delay_ns = SWEEP_FIRST_NS + 11.0 * step;
      #(clear_of_core_edge(delay_ns));
      pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
      extra_on = 1'b0;

      // Outcome
      wait (cam_cycle >= start + 2 * SWEEP_LINE_GAP + 1024 + 700);
      read_line_counters(number, accepted, dropped);
      $display("[%0.3f ns] camera reset %0.0f ns after the last pixel: LINE_NUMBER %0d, accepted %0d to %0d, dropped %0d to %0d, %0d records",
               $realtime, delay_ns, number, accepted_before, accepted, dropped_before, dropped,
               loose_count - records_before);
      if (number != groups - 1 || accepted + dropped != accepted_before + dropped_before + 3 ||
          accepted < accepted_before + 2)
        fail($sformatf("camera reset %0.0f ns after the last pixel: LINE_NUMBER %0d, LINES_ACCEPTED %0d to %0d, LINES_DROPPED %0d to %0d",
                       delay_ns, number, accepted_before, accepted, dropped_before, dropped));
      else if (accepted == accepted_before + 3 && (loose_count == records_before || loose_line != int'(number)))
        fail($sformatf("camera reset %0.0f ns after the last pixel: line %0d was accepted but its records never came",
                       delay_ns, number));
      else if (accepted == accepted_before + 2 && loose_count != records_before)
        fail($sformatf("camera reset %0.0f ns after the last pixel: line %0d was dropped but gave records",
                       delay_ns, number));
    end
    loose_records = 1'b0;
  endtask

  // IDLE ACCESSES AND WINDOWS

  bit idle_access_done = 1'b0;

  task automatic idle_access();
    int line;
    longint target;
    logic [31:0] data;
    line = -1;
    for (int candidate = 2; candidate < line_count && line < 0; candidate++)
      if (!line_has_pixels(candidate) && !line_has_pixels(candidate - 1) && !line_has_pixels(candidate - 2))
        line = candidate;
    if (line < 0) begin
      fail("the case has no stop of three lines, so no access from the idle state was made");
      return;
    end
    target = case_cycle(line) + 16;
    wait (cam_cycle >= target);
    $display("[%0.3f ns] register access with the cameras stopped since line %0d", $realtime, line - 2);
    register_read(REG_ID, data);
    if (data !== id_value)
      fail($sformatf("access from idle: ID reads %h", data));
    register_read(REG_LINES_ACCEPTED, data);
    $display("[%0.3f ns] LINES_ACCEPTED reads %0d while idle", $realtime, data);
    idle_access_done = 1'b1;
  endtask

  // RESTARTS AFTER A STOP
  // The group of the first line after a stop restarts the warm-up, so the first records that rest on its pixels
  // are those of the group two later. The scoreboard compares them with the model as they come, and here they
  // must all have come within a line period of that group's last pixel.

  bit restarts_finished = 1'b0;

  task automatic restart_checks();
    int checked;
    int group;
    int first;
    int last;
    int later;
    logic [31:0] accepted_before;
    logic [31:0] accepted;
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    logic [31:0] number;
    checked = 0;
    for (int line = 0; line < line_count; line++) begin
      if (!after_stop(line))
        continue;
      checked++;

      // Counters while stopped
      group = group_of(line);
      wait (cam_cycle >= line_first(line) - 200);
      register_read(REG_LINES_ACCEPTED, accepted_before);
      register_read(REG_LINES_DROPPED, dropped_before);
      $display("[%0.3f ns] line %0d after a stop: cameras 0 to 3 start %0d, %0d, %0d and %0d clk_cam cycles into the line",
               $realtime, line, camera_start(line, 0) - case_cycle(line), camera_start(line, 1) - case_cycle(line),
               camera_start(line, 2) - case_cycle(line), camera_start(line, 3) - case_cycle(line));

      // Acceptance. A short line before the stop was dropped one line period after its group opened, long
      // before this line, so LINES_DROPPED must not move here.
      wait (cam_cycle >= line_end(line) + 64);
      register_read(REG_LINE_NUMBER, number);
      register_read(REG_LINES_ACCEPTED, accepted);
      register_read(REG_LINES_DROPPED, dropped);
      if (number != group || accepted != accepted_before + 1)
        fail($sformatf("line %0d after a stop: LINE_NUMBER %0d, LINES_ACCEPTED %0d to %0d, expected %0d and one more accepted",
                       line, number, accepted_before, accepted, group));
      if (dropped != dropped_before)
        fail($sformatf("line %0d after a stop: LINES_DROPPED %0d to %0d, expected no drop after the stop",
                       line, dropped_before, dropped));

      // First records from its pixels
      first = epoch_first[epoch];
      while (first < epoch_end[epoch] && record_line(expected_words[first]) < group + 2)
        first++;
      last = first;
      while (last < epoch_end[epoch] && record_line(expected_words[last]) == group + 2)
        last++;
      later = line;
      while (later < line_count && !(line_has_pixels(later) && group_of(later) == group + 2))
        later++;
      if (last == first || later == line_count) begin
        fail($sformatf("case: no record of line number %0d, two groups after the stop at line %0d", group + 2, line));
        continue;
      end
      wait (cam_cycle >= line_end(later) + 1536);
      if (expected_next < last)
        fail($sformatf("line %0d after a stop: %0d of the %0d records of line number %0d missing a line period after its last pixel",
                       line, expected_next > first ? last - expected_next : last - first, last - first, group + 2));
      else
        $display("[%0.3f ns] line %0d after a stop was accepted, and the %0d records of line number %0d have arrived",
                 $realtime, line, last - first, group + 2);
    end
    if (checked == 0)
      fail("the case has no line from all cameras after a stop, so no restart was judged");
    restarts_finished = 1'b1;
  endtask

  // DROP AT THE LINE LIMIT
  // A group still incomplete 2,048 core cycles after it opened is dropped. Where a camera stops part-way through
  // a line and no camera starts another before the limit has passed, LINES_DROPPED is read back to back across
  // the limit with the register host held throughout. The last read of the old count and the first read of the
  // new one must both fall inside a window around the limit, counted from the first line_start on the pins.
  //
  // The line_start reaches its FIFO head 4.5 to 5.5 core cycles after the pins, because the input register and
  // the row write take two clk_cam edges (30 ns, as the pins change 2 ns after an edge) and the write pointer
  // crosses three synchronizer stages. The line-start detector, the group register, the drop pulse and the
  // counter add up to four cycles, so the count moves 4.5 to 9.5 cycles after the limit. A read returns the count
  // from before the edge that raises reg_ack, and reg_ack rises and falls three cycles after reg_req (two
  // synchronizer stages and the acknowledge register). The host's own delays are at most 9.1 ns on each side,
  // under one cycle, so the reads are exactly six cycles apart. The last read of the old count then comes at
  // most 0.5 cycles before the limit, and the first read of the new count at most 15.5 cycles after it.
  localparam int DROP_READ_CYCLES = 6;
  localparam int DROP_EARLY_CYCLES = 1;
  localparam int DROP_LATE_CYCLES = 16;

  bit drop_checks_finished = 1'b0;
  real ack_rise_ns = 0.0;

  always @(posedge reg_ack)
    ack_rise_ns = $realtime;

  task automatic drop_limit_checks();
    int checked;
    int next;
    bit stops;
    real start_ns;
    real limit_ns;
    real old_ns;
    real new_ns;
    real old_cycles;
    real new_cycles;
    logic [31:0] number;
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    checked = 0;
    for (int line = 0; line < line_count; line++) begin
      stops = 1'b0;
      for (int camera = 0; camera < 4; camera++)
        if (camera_pixels(line, camera) > 0 && camera_pixels(line, camera) < 1024)
          stops = 1'b1;
      next = line + 1;
      while (next < line_count && !line_has_pixels(next))
        next++;
      if (!stops || reset_kind(line) != 0 ||
          (next < line_count && (line_first(next) - line_first(line)) * cam_period_ns <
           (LINE_CORE_CYCLES + DROP_LATE_CYCLES + DROP_READ_CYCLES) * core_period_ns))
        continue;
      checked++;

      // Opening. The first line_start is driven on the edge that takes cam_cycle past line_first.
      wait (cam_cycle > line_first(line));
      start_ns = $realtime + CAMERA_OUTPUT_NS;
      limit_ns = start_ns + LINE_CORE_CYCLES * core_period_ns;
      wait (cam_cycle > line_first(line) + 100);
      register_read(REG_LINE_NUMBER, number);
      register_read(REG_LINES_DROPPED, dropped_before);
      if (number != group_of(line))
        fail($sformatf("line %0d stops part-way: LINE_NUMBER %0d after the opening, expected %0d",
                       line, number, group_of(line)));

      // Reads across the limit
      if ($realtime < limit_ns - (DROP_EARLY_CYCLES + 4 * DROP_READ_CYCLES) * core_period_ns)
        #(limit_ns - (DROP_EARLY_CYCLES + 4 * DROP_READ_CYCLES) * core_period_ns - $realtime);
      host_acquire();
      old_ns = ack_rise_ns;
      dropped = dropped_before;
      while (dropped == dropped_before && old_ns < limit_ns + DROP_LATE_CYCLES * core_period_ns) begin
        host_cycle(1'b0, REG_LINES_DROPPED, 32'h0, dropped);
        if (dropped == dropped_before)
          old_ns = ack_rise_ns;
      end
      new_ns = ack_rise_ns;
      host_release();

      // Outcome
      old_cycles = (old_ns - start_ns) / core_period_ns;
      new_cycles = (new_ns - start_ns) / core_period_ns;
      if (dropped == dropped_before)
        fail($sformatf("line %0d stops part-way: LINES_DROPPED still %0d %0.1f core cycles after its first line_start, expected a drop by %0d",
                       line, dropped_before, old_cycles, LINE_CORE_CYCLES + DROP_LATE_CYCLES));
      else if (dropped != dropped_before + 1 || old_cycles < LINE_CORE_CYCLES - DROP_EARLY_CYCLES ||
               new_cycles > LINE_CORE_CYCLES + DROP_LATE_CYCLES)
        fail($sformatf("line %0d stops part-way: LINES_DROPPED %0d to %0d between %0.1f and %0.1f core cycles after its first line_start, expected one drop between %0d and %0d",
                       line, dropped_before, dropped, old_cycles, new_cycles, LINE_CORE_CYCLES - DROP_EARLY_CYCLES,
                       LINE_CORE_CYCLES + DROP_LATE_CYCLES));
      else
        $display("[%0.3f ns] line %0d stops part-way: line number %0d dropped between %0.1f and %0.1f core cycles after its first line_start",
                 $realtime, line, number, old_cycles, new_cycles);
    end
    if (checked == 0)
      fail("the case has no line that stops part-way before a pause, so the line limit was not judged");
    drop_checks_finished = 1'b1;
  endtask

  task automatic drain();
    int quiet;
    int last_count;
    quiet = 0;
    last_count = records_received;
    while (quiet < 3 * LINE_CORE_CYCLES && !last_epoch_complete()) begin
      @(posedge clk_core);
      if (records_received != last_count) begin
        quiet = 0;
        last_count = records_received;
      end else if (rec_ready === 1'b1) begin
        quiet++;
      end
    end
    repeat (256) @(posedge clk_core);
  endtask

  // COUNTER CLEARS
  // A read expects the model's count after the line less the count at the counter's last clear. In wires64
  // every count of line n has settled by pixel 500 of line n+1, before any count of line n+1, so the reads and
  // the plain clears are placed there. The sweeps follow the updates that we measured in this case: each
  // acceptance 17 to 20 clk_cam cycles after the line's last pixel, dropped points 1,365 to 1,404 cycles into
  // the line, a full tracker from 1,437 into the next line's first two cycles, and the channels' cycle figures
  // 1,041 to 1,047 cycles in. Records are dropped 360 to 460 cycles into a line while rec_ready is held low.
  localparam int QUIET_OFFSET = 520;
  localparam int CLEAR_OFFSET = 760;
  localparam int RECORD_CLEAR_LINE = 43;

  bit clears_finished = 1'b0;
  int sweep_line [9] = '{default: -1};     // line of a sweep whose outcome is still to be read
  int sweep_count [9] = '{default: 0};
  int sweep_kept [9] = '{default: 0};      // sweeps that left some of the line's updates counted
  int sweep_cleared [9] = '{default: 0};   // sweeps that cleared at least one of them
  int records_before_sweep = 0;
  int records_checks = 0;                  // reads of RECORDS_DROPPED against the scoreboard
  logic [31:0] max_floor = 32'h0;          // MAX_LINE_CYCLES only grows between clears
  bit max_line_seen = 1'b0;
  bit records_known = 1'b1;

  // Raised at once, so that the access is made on the second or third clk_core edge after the call.
  task automatic quick_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    host_acquire();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    host_cycle(write, address, data, read_data);
    host_release();
  endtask

  task automatic quick_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    quick_access(1'b0, address, 32'h0, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic at_offset(int line, int offset, real extra_ns);
    if (cam_cycle > case_cycle(line) + offset)
      fail($sformatf("clear plan: line %0d is %0d clk_cam cycles past offset %0d", line,
                     cam_cycle - case_cycle(line) - offset, offset));
    wait (cam_cycle >= case_cycle(line) + offset);
    #(extra_ns);
  endtask

  // Writes back to back, one every six or seven clk_core cycles, until end_ns.
  task automatic write_train(logic [7:0] address, real end_ns);
    logic [31:0] ignored;
    while ($realtime < end_ns)
      quick_access(1'b1, address, next_random(), ignored);
  endtask

  function automatic bit records_settled();
    return stall_left == 0 && stall_cooldown < LINE_CORE_CYCLES && cam_cycle < case_base + stop_begin_cycle;
  endfunction

  // Every status register at the quiet point of a line. The outcome of a sweep on the line before is bounded
  // by that line's updates, and becomes the base for what follows.
  task automatic quiet_checks(int line);
    logic [31:0] data;
    logic [31:0] updates;
    logic [7:0] address;
    string what;
    at_offset(line, QUIET_OFFSET, 0.0);
    what = $sformatf("line %0d after the clears", line);
    for (int a = 0; a < 9; a++) begin
      address = REG_LINE_NUMBER + a;
      quick_access(1'b0, address, 32'h0, data);
      if (address == REG_LINE_NUMBER || address == REG_ACTIVE_WIRES) begin
        if (data !== model_count(address == REG_LINE_NUMBER ? line : line - 1, address))
          fail($sformatf("%s: register %h reads %h, expected %h", what, address, data,
                         model_count(address == REG_LINE_NUMBER ? line : line - 1, address)));
      end else if (address == REG_OVERRUNS) begin
        if (data !== 32'h0)
          fail($sformatf("%s: OVERRUNS reads %h", what, data));
      end else if (address == REG_MAX_LINE_CYCLES) begin
        if (data > LINE_CYCLES_LIMIT || (sweep_line[a] < 0 && data < max_floor) || (max_line_seen && data == 0))
          fail($sformatf("%s: MAX_LINE_CYCLES reads %0d, at least %0d before", what, data, max_floor));
        if (sweep_line[a] >= 0) begin
          sweep_count[a]++;
          if (data != 0)
            sweep_kept[a]++;
          if (data < max_floor)
            sweep_cleared[a]++;
        end
        sweep_line[a] = -1;
        max_floor = data;
        max_line_seen = 1'b1;
      end else if (address == REG_RECORDS_DROPPED) begin
        if (sweep_line[a] >= 0) begin
          sweep_count[a]++;
          if (data != 0)
            sweep_kept[a]++;
          if (data < records_before_sweep)
            sweep_cleared[a]++;
          sweep_line[a] = -1;
        end else if (records_known && records_settled()) begin
          records_checks++;
          if (data !== records_dropped - records_base)
            fail($sformatf("%s: RECORDS_DROPPED reads %0d, but %0d records are missing since its last clear", what,
                           data, records_dropped - records_base));
        end
      end else if (sweep_line[a] >= 0) begin
        updates = model_count(line - 1, address) - model_count(sweep_line[a] - 1, address);
        if (data > updates)
          fail($sformatf("%s: register %h reads %0d after a clear swept across %0d updates", what, address, data,
                         updates));
        sweep_count[a]++;
        if (data != 0)
          sweep_kept[a]++;
        if (data < updates)
          sweep_cleared[a]++;
        clear_base[a] = model_count(line - 1, address) - data;
        sweep_line[a] = -1;
      end else if (data !== model_count(line - 1, address) - clear_base[a]) begin
        fail($sformatf("%s: register %h reads %0d, expected %0d (model %0d less %0d at its last clear)", what,
                       address, data, model_count(line - 1, address) - clear_base[a], model_count(line - 1, address),
                       clear_base[a]));
      end
    end
  endtask

  // A clear with no update near, read back at once
  task automatic quiet_clear(int line, logic [7:0] address);
    logic [31:0] data;
    at_offset(line, CLEAR_OFFSET, 0.0);
    if (address == REG_RECORDS_DROPPED && !records_settled())
      fail($sformatf("clear plan: records dropped are not settled at line %0d", line));
    quick_access(1'b1, address, next_random(), data);
    quick_expect(address, 32'h0, $sformatf("line %0d, cleared with no update near", line));
    if (address == REG_RECORDS_DROPPED) begin
      records_base = records_dropped;
      records_known = 1'b1;
    end else if (address == REG_MAX_LINE_CYCLES) begin
      max_floor = 32'h0;
      max_line_seen = 1'b0;
    end else if (address != REG_OVERRUNS) begin
      clear_base[address - REG_LINE_NUMBER] = model_count(line - 1, address);
    end
  endtask

  // Writes to the status registers that do not clear, each read back at once
  task automatic status_writes(int line);
    logic [31:0] ignored;
    at_offset(line, CLEAR_OFFSET, 0.0);
    quick_access(1'b1, REG_ID, next_random(), ignored);
    quick_access(1'b1, REG_LINE_NUMBER, next_random(), ignored);
    quick_access(1'b1, REG_ACTIVE_WIRES, next_random(), ignored);
    quick_expect(REG_ID, id_value, $sformatf("line %0d, ID written", line));
    quick_expect(REG_LINE_NUMBER, model_count(line, REG_LINE_NUMBER), $sformatf("line %0d, LINE_NUMBER written", line));
    quick_expect(REG_ACTIVE_WIRES, model_count(line - 1, REG_ACTIVE_WIRES),
                 $sformatf("line %0d, ACTIVE_WIRES written", line));
  endtask

  // A train of clears from first_offset, its start stepped by 2.5 ns and its end by 23 clk_cam cycles from one
  // sweep to the next, so that the last clear lands in every cycle of the update window over the run.
  task automatic sweep(int line, logic [7:0] address, int first_offset, int span);
    int step;
    step = sweep_count[address - REG_LINE_NUMBER] + (sweep_line[address - REG_LINE_NUMBER] >= 0);
    at_offset(line, first_offset, 2.5 * (step % 5));
    if (address == REG_RECORDS_DROPPED)
      quick_access(1'b0, address, 32'h0, records_before_sweep);
    write_train(address, $realtime + cam_period_ns * (8 + (step * 23) % span));
    sweep_line[address - REG_LINE_NUMBER] = line;
    if (address == REG_RECORDS_DROPPED)
      records_known = 1'b0;
  endtask

  // One clear stepped by 3 ns from line to line across the acceptance
  task automatic accept_clear(int line);
    logic [31:0] ignored;
    int step;
    step = sweep_count[1];
    wait (cam_cycle >= line_end(line));
    #(228.0 + 3.0 * (step % 20));
    quick_access(1'b1, REG_LINES_ACCEPTED, next_random(), ignored);
    sweep_line[1] = line;
  endtask

  function automatic bit updates_in(int line, logic [7:0] address);
    return model_count(line, address) != model_count(line - 1, address);
  endfunction

  task automatic clear_run();
    for (int line = 1; line < line_count; line++) begin
      // Records are dropped before the quiet point, so their sweep comes first. The read before its train
      // holds the drops of earlier lines, which the train must clear.
      if (stall_left > 0 && line >= 30 && line < RECORD_CLEAR_LINE && sweep_count[5] < 2 && updates_in(line, REG_LINES_ACCEPTED))
        sweep(line, REG_RECORDS_DROPPED, 340, 60);
      quiet_checks(line);
      if (line == line_count - 1)
        break;

      // Plain clears of each counter, then the writes that do not clear
      if (line >= 2 && line <= 8) begin
        quiet_clear(line, REG_LINES_ACCEPTED + 8'(line - 2));
        continue;
      end
      if (line == 9) begin
        status_writes(line);
        continue;
      end
      if (line == RECORD_CLEAR_LINE)
        quiet_clear(line, REG_RECORDS_DROPPED);
      if (line == RECORD_CLEAR_LINE - 1)
        quiet_clear(line, REG_MAX_LINE_CYCLES);

      // Sweeps across this line's updates
      if (updates_in(line, REG_POINTS_DROPPED))
        sweep(line, REG_POINTS_DROPPED, 1340, 60);
      if (updates_in(line, REG_TRACKER_FULL))
        sweep(line, REG_TRACKER_FULL, 1410, 120);
      if (updates_in(line, REG_POINTS_DROPPED) || updates_in(line, REG_TRACKER_FULL) || line == RECORD_CLEAR_LINE)
        continue;
      case (line % 4)
        0, 2: accept_clear(line);
        1: sweep(line, REG_MAX_LINE_CYCLES, 1000, 50);
        3: begin
          // Writes that do not clear, across an update of their own register
          if (line % 8 == 3) begin
            at_offset(line, 1500, 2.5 * (line % 5));
            write_train(REG_LINE_NUMBER, $realtime + cam_period_ns * 60);
          end else begin
            at_offset(line, 1380, 2.5 * (line % 5));
            write_train(REG_ACTIVE_WIRES, $realtime + cam_period_ns * 140);
          end
        end
      endcase
    end

    $display("RECORDS_DROPPED read against the scoreboard on %0d lines, %0d records missing by then", records_checks,
             records_dropped);
    if (records_checks == 0 || records_dropped == 0)
      fail("RECORDS_DROPPED was never read against dropped records during the case");

    // Each sweep must have landed on both sides of its updates
    for (int a = 1; a < 8; a++)
      if (a != REG_LINES_DROPPED - REG_LINE_NUMBER && a != REG_OVERRUNS - REG_LINE_NUMBER) begin
        $display("sweeps of register %h: %0d, %0d leaving updates counted, %0d clearing some", REG_LINE_NUMBER + a,
                 sweep_count[a], sweep_kept[a], sweep_cleared[a]);
        if (sweep_kept[a] == 0 || sweep_cleared[a] == 0)
          fail($sformatf("the clears of register %h never fell on both sides of its updates", REG_LINE_NUMBER + a));
      end
    clears_finished = 1'b1;
  endtask

  // CLEARS ACROSS A CORE RESET
  // The request is raised 0.5 ns before the reset asserts, or 20 ns into it, and held through the release.
  // reg_ack must stay low during the reset, and the write is then served as a new access. Inside the block the
  // reset ends on the second clk_core edge after the pin rises, and the request synchronizer and the acknowledge
  // register add three more, so reg_ack must be high after the fifth edge.
  task automatic clear_across_reset(logic [7:0] address, bit before_reset);
    logic [31:0] ignored;
    int edges;
    bit timed_out;
    host_acquire();
    #(clear_of_core_edge(1.0));
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = next_random();
    if (before_reset) begin
      reg_req = 1'b1;
      #0.5;
    end
    rst_core_n = 1'b0;
    if (!before_reset) begin
      #20.0;
      reg_req = 1'b1;
    end
    edges = 0;
    repeat (6) begin
      @(posedge clk_core);
      edges++;
      if (edges >= 2 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during the core reset with a clear of %h requested", reg_ack, address));
    end
    #(clear_of_core_edge(1.0));
    rst_core_n = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 40) begin
      @(posedge clk_core);
      #0.1;
      edges++;
    end
    $display("[%0.3f ns] clear of %h requested %s the core reset: served on clk_core edge %0d after the release",
             $realtime, address, before_reset ? "before" : "during", edges);
    if (edges > 5)
      fail($sformatf("clear of %h held through a core reset: reg_ack rose %0d clk_core edges after the release",
                     address, edges));
    host_cycle(1'b1, address, 32'h0, ignored);
    host_release();
    quick_expect(address, 32'h0, "counter cleared just after a core reset");
  endtask

  // LINES_DROPPED AFTER THE CASE
  // wires64 drops no line, so after a core reset we play eight lines with the pixels of its first line. In
  // every second line camera 3 starts 70 clk_cam cycles (93 core cycles) late and never joins the group, which
  // costs two drops: the first group's window ends about 66 cycles into the line and the late camera's own
  // group about 140 cycles in.
  task automatic drop_clears();
    longint start;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] data;
    logic [31:0] ignored;
    int expected_accepted;
    int expected_dropped;
    int dropped_base;
    int sweeps;
    int kept;
    int cleared;
    bit swept;
    real end_ns;
    apply_registers(1'b1);
    traffic_on = 1'b0;
    loose_records = 1'b1;
    expected_accepted = 0;
    expected_dropped = 0;
    dropped_base = 0;
    sweeps = 0;
    kept = 0;
    cleared = 0;
    start = cam_cycle + 32;
    for (int line = 0; line < 8; line++) begin
      swept = 1'b0;
      extra_delay = '{0, 0, 0, line % 2 == 1 ? 70 : 0};
      extra_start = start + line * 1536;
      extra_on = 1'b1;
      if (line % 2 == 1) begin
        wait (cam_cycle >= extra_start + 40);
        #(2.5 * (line % 5));
        end_ns = $realtime + cam_period_ns * (10 + 37 * (line / 2));
        write_train(REG_LINES_DROPPED, end_ns);
        swept = 1'b1;
        expected_dropped += 2;
      end else begin
        expected_accepted++;
      end
      wait (cam_cycle >= extra_start + 1024 + 200);
      quick_access(1'b0, REG_LINES_ACCEPTED, 32'h0, accepted);
      quick_access(1'b0, REG_LINES_DROPPED, 32'h0, dropped);
      if (accepted !== expected_accepted)
        fail($sformatf("extra line %0d: LINES_ACCEPTED %0d, expected %0d", line, accepted, expected_accepted));
      if (swept) begin
        sweeps++;
        if (dropped > 2)
          fail($sformatf("extra line %0d: LINES_DROPPED %0d after a clear swept across two drops", line, dropped));
        if (dropped != 0)
          kept++;
        if (dropped < 2)
          cleared++;
        dropped_base = expected_dropped - dropped;
      end else if (dropped !== expected_dropped - dropped_base) begin
        fail($sformatf("extra line %0d: LINES_DROPPED %0d, expected %0d", line, dropped, expected_dropped - dropped_base));
      end
      if (line == 4) begin
        quick_access(1'b1, REG_LINES_DROPPED, next_random(), ignored);
        quick_expect(REG_LINES_DROPPED, 32'h0, "LINES_DROPPED cleared between the extra lines");
        dropped_base = expected_dropped;
      end
    end
    wait (cam_cycle >= start + 8 * 1536);
    extra_on = 1'b0;
    $display("sweeps of register 22: %0d, %0d leaving updates counted, %0d clearing some", sweeps, kept, cleared);
    if (kept == 0 || cleared == 0)
      fail("the clears of register 22 never fell on both sides of its updates");
    quick_expect(REG_OVERRUNS, 32'h0, "OVERRUNS after the extra lines");
  endtask

  task automatic clears_after_case();
    logic [31:0] ignored;

    // Idle: every counter clears, and the other status registers keep their value
    for (int a = 0; a < 9; a++) begin
      quick_access(1'b1, REG_LINE_NUMBER + 8'(a), next_random(), ignored);
      quick_expect(REG_LINE_NUMBER + 8'(a),
                   a == 0 ? model_count(line_count - 1, REG_LINE_NUMBER) :
                   a == 8 ? model_count(line_count - 1, REG_ACTIVE_WIRES) : 32'h0, "idle, after a write");
    end
    quick_access(1'b1, REG_ID, next_random(), ignored);
    quick_expect(REG_ID, id_value, "idle, ID after a write");

    clear_across_reset(REG_MAX_LINE_CYCLES, 1'b1);
    clear_across_reset(REG_LINES_ACCEPTED, 1'b0);
    drop_clears();
  endtask

  // REGISTER PORT TEST

  task automatic register_tests();
    logic [7:0] address;
    logic [31:0] pattern;
    logic [31:0] ray_pattern [4][3];
    logic [7:0] ray_entry [3];

    host_delay_ns = 20.0;

    // Reset values and unlisted addresses
    for (int a = 0; a < 256; a++) begin
      address = a;
      if (address != REG_RAY_DATA)
        register_expect(address, register_reset(address), "reset value");
    end

    // Read and write registers
    for (int a = REG_EDGE_THRESHOLD; a <= REG_RAY_ADDR; a++) begin
      address = a;
      register_write(address, 32'hFFFF_FFFF);
      register_expect(address, register_mask(address), "all ones written");
      register_write(address, 32'h0);
      register_expect(address, 32'h0, "zero written");
      pattern = next_random();
      register_write(address, pattern);
      register_expect(address, pattern & register_mask(address), "pattern written");
    end
    for (int a = REG_EDGE_THRESHOLD; a <= REG_MAX_MISS; a++) begin
      address = a;
      register_write(address, register_reset(address));
    end

    // Read-only and unlisted addresses
    register_write(REG_ID, next_random());
    register_expect(REG_ID, id_value, "ID after a write");
    for (int a = REG_LINE_NUMBER; a <= REG_ACTIVE_WIRES; a++) begin
      address = a;
      register_write(address, next_random());
      register_expect(address, 32'h0, "counter after a write");
    end
    for (int i = 0; i < 8; i++) begin
      address = i < 4 ? (i == 0 ? 8'h12 : i == 1 ? 8'h1F : i == 2 ? 8'h29 : 8'hFF) : 8'h29 + next_random() % 8'hD6;
      register_write(address, next_random());
      register_expect(address, 32'h0, "unlisted address after a write");
    end

    // Ray tables, one entry pattern per camera
    ray_entry[0] = 8'h00;
    ray_entry[1] = 8'hFF;
    ray_entry[2] = 8'h01 + next_random() % 8'hFE;
    for (int camera = 0; camera < 4; camera++)
      for (int e = 0; e < 3; e++) begin
        ray_pattern[camera][e] = next_random();
        register_write(REG_RAY_ADDR, {22'h0, 2'(camera), ray_entry[e]});
        register_write(REG_RAY_DATA, ray_pattern[camera][e]);
      end
    for (int e = 0; e < 3; e++)
      for (int camera = 3; camera >= 0; camera--) begin
        register_write(REG_RAY_ADDR, {22'h0, 2'(camera), ray_entry[e]});
        register_expect(REG_RAY_ADDR, {22'h0, 2'(camera), ray_entry[e]}, "RAY_ADDR");
        register_expect(REG_RAY_DATA, ray_pattern[camera][e], $sformatf("ray table %0d entry %0d", camera, ray_entry[e]));
      end

    // Core reset restores the configuration and keeps the tables. EDGE_THRESHOLD holds the complement of its
    // reset value, so that every bit must return.
    register_write(REG_EDGE_THRESHOLD, ~threshold_reset);
    register_expect(REG_EDGE_THRESHOLD, ~threshold_reset & register_mask(REG_EDGE_THRESHOLD), "before core reset");
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    for (int a = REG_ID; a <= REG_RAY_ADDR; a++) begin
      address = a;
      register_expect(address, register_reset(address), "after core reset");
    end
    for (int camera = 0; camera < 4; camera++) begin
      register_write(REG_RAY_ADDR, {22'h0, 2'(camera), ray_entry[2]});
      register_expect(REG_RAY_DATA, ray_pattern[camera][2], $sformatf("ray table %0d kept through core reset", camera));
    end

    host_delay_ns = 4.0;
  endtask

  task automatic counter_tests();
    logic [7:0] address;
    logic [31:0] saved [9];
    for (int a = 0; a < 9; a++) begin
      address = REG_LINE_NUMBER + a;
      register_read(address, saved[a]);
      register_write(address, ~saved[a]);
      if (address == REG_LINE_NUMBER || address == REG_ACTIVE_WIRES)
        register_expect(address, saved[a], "status register after a write");
      else
        register_expect(address, 32'h0, "counter after a write");
    end
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    for (int a = 0; a < 9; a++) begin
      address = REG_LINE_NUMBER + a;
      register_expect(address, 32'h0, "counter after core reset");
    end
  endtask

  // END OF RUN

  task automatic final_checks();
    logic [31:0] data;
    int remaining;

    // Status against the model
    for (int i = 0; i < status_count; i += 2)
      register_expect(status_words[i][7:0], status_words[i + 1] - count_base(status_words[i][7:0]),
                      "status after the run");

    // Records
    if (epoch != epoch_count - 1)
      fail($sformatf("the run ended in epoch %0d of %0d", epoch, epoch_count));
    remaining = epoch < epoch_count ? epoch_end[epoch] - expected_next : 0;
    if (remaining > 0) begin
      if (!back_pressure)
        fail($sformatf("%0d expected records never arrived, first %s", remaining, describe(expected_words[expected_next])));
      records_dropped += remaining;
    end
    register_read(REG_RECORDS_DROPPED, data);
    if (data != records_dropped - records_base)
      fail($sformatf("RECORDS_DROPPED reads %0d, but %0d records are missing in the last epoch since its last clear",
                     data, records_dropped - records_base));

    // Line budget
    register_expect(REG_OVERRUNS, 32'h0, "OVERRUNS");
    register_read(REG_MAX_LINE_CYCLES, data);
    if (clear_tests)
      $display("MAX_LINE_CYCLES since its last clear %0d", data);
    else
      $display("FIGURE line_cycles %0d", data);
    if (data > LINE_CYCLES_LIMIT)
      fail($sformatf("MAX_LINE_CYCLES %0d is over %0d", data, LINE_CYCLES_LIMIT));
    else if (data > LINE_CYCLES_BUDGET)
      $display("note: MAX_LINE_CYCLES %0d is over the budget of %0d cycles", data, LINE_CYCLES_BUDGET);

    // Run-specific conditions
    if (back_pressure) begin
      if (trigger_index < 4)
        fail($sformatf("only %0d of the 4 back-pressure stalls were applied", trigger_index));
      if (!stop_stall_seen)
        fail("rec_ready was never held low across a camera stop");
    end
    if (idle_access_wanted && !idle_access_done)
      fail("no register access was made from the idle state");
  endtask

  task automatic finish_run();
    $display("records: %0d received, %0d dropped by back-pressure in the last epoch (%0d before it), %0d left in the pipeline by core resets",
             records_received, records_dropped, dropped_before_last_epoch, records_lost_to_reset);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // MAIN

  initial begin : main
    real watchdog_ns;
    int idle_records;
    longint traffic_end;

    // Settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    cam_phase_ns = 0.001 * (next_random() % 16000);
    case (test_name)
      "workload": case_name = "workload";
      "dense": case_name = "dense";
      "backpressure": begin
        case_name = "wires64";
        back_pressure = 1'b1;
        clear_tests = 1'b1;
      end
      "fastcam": begin
        case_name = "workload";
        cam_period_ns = 15.968;
        cam_phase_ns = 0.001 * (next_random() % 15968);
      end
      "stop": begin
        case_name = "stop";
        idle_access_wanted = 1'b1;
        mid_line_restarts = 1'b1;
        staggered_restarts = 1'b1;
        drop_limit_wanted = 1'b1;
        idle_window_wanted = 1'b1;
      end
      "skew": begin
        case_name = "skew";
        sweep_release = 1'b1;
        window_pulses = 1'b1;
      end
      "crossing": begin
        case_name = "crossing";
        threshold_pulses = 1'b1;
        final_camera_reset = 1'b1;
      end
      "resets": begin
        case_name = "resets";
        minimum_resets = 1'b1;
        random_start = 1'b1;
        record_holds = 1'b1;
        reset_threshold = 1'b1;
      end
      "regs": begin
        case_name = "crossing";
        register_tests_wanted = 1'b1;
        core_power_on = 1'b1;
        counter_sweeps = 1'b1;
      end
      "acceptance": begin
        case_name = "workload";
        acceptance_sweep = 1'b1;
      end
      "testclock": begin
        case_name = "crossing";
        test_clock = 1'b1;
        test_mode = 1'b1;
        core_period_ns = 40.0;
        cam_period_ns = 40.0;
        cam_phase_ns = 0.0;
      end
      "idle": begin
        case_name = "stop";
        idle_window_wanted = 1'b1;
      end
      "boundary": case_name = "boundary";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("cases=%s", cases_root))
      cases_root = {cases_root, "/"};
    $display("test %s, case %s, seed %0d, clk_core %0.3f ns, clk_cam %0.3f ns from %0.3f ns",
             test_name, case_name, seed, core_period_ns, cam_period_ns, cam_phase_ns);
    load_case();
    expected_next = epoch_first[0];
    if (back_pressure)
      find_camera_stop();

    // Watchdog
    watchdog_ns = 200000.0 + 400.0 * (register_count / 2 + 600) + 16.0 * 3000.0 * cam_period_ns +
                  1.5 * (cam_period_ns * line_start_cycle[line_count] + 12.0 * core_period_ns * LINE_CORE_CYCLES);
    if (sweep_release)
      watchdog_ns += 40.0 * 1200.0 * cam_period_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // Start state and power-on reset
    start_clocks();
    if (random_start) begin
      random_cameras = 1'b1;
      #(500.0 + random_delay(500.0));
      #(clear_of_core_edge(0.0));
      pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
      random_cameras = 1'b0;
    end else if (core_power_on) begin
      #1.0;
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    end else begin
      #1.0;
      pulse_resets(1'b1, 1'b1, 200.0);
    end
    repeat (16) @(posedge clk_core);

    // Set-up
    if (register_tests_wanted)
      register_tests();
    apply_registers(1'b0);

    // Reset sweeps before the case, then a clean start
    if (sweep_release) begin
      release_sweep();
      release_trials();
      apply_registers(1'b1);
    end
    if (minimum_resets) begin
      reset_steps();
      repeat (64) @(posedge clk_core);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      apply_registers(1'b1);
    end

    // Camera reset sweep in place of the case
    if (acceptance_sweep) begin
      acceptance_sweep_run();
      register_expect(REG_OVERRUNS, 32'h0, "OVERRUNS");
      finish_run();
    end

    // Traffic
    threshold_now = configured(REG_EDGE_THRESHOLD);
    @(negedge clk_cam);
    case_base = cam_cycle;
    traffic_on = 1'b1;
    fork
      run_case_resets();
      run_case_writes();
    join_none
    if (idle_access_wanted)
      fork
        idle_access();
      join_none
    if (staggered_restarts)
      fork
        restart_checks();
      join_none
    if (drop_limit_wanted)
      fork
        drop_limit_checks();
      join_none
    if (counter_sweeps)
      fork
        counter_sweep();
      join_none
    if (threshold_pulses)
      fork
        threshold_pulse_run();
      join_none
    if (window_pulses)
      fork
        window_pulse_run();
      join_none
    if (final_camera_reset)
      fork
        last_line_camera_reset();
      join_none
    if (clear_tests)
      fork
        clear_run();
      join_none
    traffic_end = case_cycle(line_count);
    wait (cam_cycle >= traffic_end);
    wait (resets_finished);
    wait (writes_finished);
    wait (sweeps_finished || !(counter_sweeps || threshold_pulses || window_pulses));
    wait (restarts_finished || !staggered_restarts);
    wait (drop_checks_finished || !drop_limit_wanted);
    wait (clears_finished || !clear_tests);
    drain();

    // Idle window
    if (idle_window_wanted) begin
      idle_records = records_received;
      $display("FIGURE idle_start_ns %0.0f", $realtime);
      repeat (4 * LINE_CORE_CYCLES) @(posedge clk_core);
      $display("FIGURE idle_end_ns %0.0f", $realtime);
      if (records_received != idle_records)
        fail("records arrived in the idle window");
    end

    final_checks();
    if (register_tests_wanted)
      counter_tests();
    if (clear_tests)
      clears_after_case();
    finish_run();
  end

endmodule
