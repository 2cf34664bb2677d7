// Pair A triangulation with confirmation by cameras 1 and 3.
module cgp_matcher #(
  parameter int EDGES_PER_LINE = 16
) (
  input  logic        clk,               // matcher regional clock
  input  logic        rst_n,

  // LINKS, ONE PER CAMERA
  input  logic [3:0]  link_valid,
  input  logic [3:0]  link_header,
  input  logic [3:0][31:0] link_data,
  output logic        lists_open,        // idle and taking new lists; the channels hold theirs until then

  // SETTINGS
  input  logic [19:0] disp_min,
  input  logic [19:0] disp_max,
  input  logic [15:0] baseline_a,
  input  logic [17:0] ratio_1,
  input  logic [17:0] ratio_3,
  input  logic [15:0] slope_tol,
  input  logic [15:0] merge_width,
  input  logic [15:0] merge_height,
  input  logic [15:0] x_offset,
  input  logic [15:0] h_offset,

  // POINTS TO THE TRACKER
  input  logic        tracker_idle,
  output logic        point_valid,
  output logic [32:0] point_data,
  output logic        points_end,        // pulse after the last point of a line
  output logic [15:0] points_line,       // valid with points_end

  // STATUS
  output logic        busy,
  output logic        points_dropped,    // pulse for each dropped candidate or point
  output logic        overrun,           // pulse for each line lost to a busy matcher or a line mismatch
  output logic        cycles_valid,
  output logic [15:0] cycles
);

  localparam int EDGES      = EDGES_PER_LINE;
  localparam int POINTS     = 2 * EDGES_PER_LINE;    // candidates kept, points before the merge
  localparam int LIST_BITS  = $clog2(EDGES);
  localparam int STORE_BITS = $clog2(POINTS);
  localparam int KEPT_BITS  = $clog2(POINTS + 1);
  localparam int SENT_BITS  = $clog2(EDGES + 1);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    TRIANGULATE,
    MERGE
  } phase_t;

  phase_t phase_q;

  // LINK LISTS
  logic [3:0]                        list_filling;
  logic [3:0]                        list_complete;
  logic [3:0][4:0]                   list_count;
  logic [3:0][15:0]                  list_line;
  logic [3:0][EDGES-1:0]             list_polarity;
  logic [3:0][EDGES-1:0][20:0]       list_slope;
  logic [3:0]                        accept_header;
  logic                              release_lists;

  for (genvar k = 0; k < 4; k++) begin : g_list
    cgp_matcher_list #(
      .EDGES_PER_LINE (EDGES)
    ) u_list (
      .clk           (clk),
      .rst_n         (rst_n),
      .link_valid    (link_valid[k]),
      .link_header   (link_header[k]),
      .link_data     (link_data[k]),
      .accept_header (accept_header[k]),
      .release_list  (release_lists),
      .filling       (list_filling[k]),
      .complete      (list_complete[k]),
      .count         (list_count[k]),
      .line          (list_line[k]),
      .polarity      (list_polarity[k]),
      .slope         (list_slope[k])
    );
  end

  // LINE START AND MISMATCH
  logic all_complete;
  logic lines_agree;
  logic line_begin;
  logic line_mismatch;
  logic matching;

  assign all_complete  = &list_complete & (phase_q == IDLE);
  assign lines_agree   = (list_line[1] == list_line[0]) & (list_line[2] == list_line[0]) & (list_line[3] == list_line[0]);
  assign line_begin    = all_complete & lines_agree;
  assign line_mismatch = all_complete & ~lines_agree;
  assign matching      = (phase_q != IDLE) | line_begin;
  assign release_lists = all_complete;

  // A channel sends an accepted list only while the matcher is idle, so that
  // no header of the next line meets a busy matcher.
  logic lists_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lists_open_q <= 1'b1;
    end else begin
      lists_open_q <= ~matching;
    end
  end

  assign lists_open = lists_open_q;

  // OVERRUN
  // The line number of the first late header is kept, so that the other
  // headers of that line are dropped without a second pulse, also when they
  // come after the matcher has gone idle.
  logic        overrun_held_q;
  logic [15:0] overrun_line_q;
  logic [3:0]  header;
  logic [3:0]  repeated;
  logic [3:0]  late;
  logic [15:0] late_line;

  always_comb begin
    late_line = '0;
    for (int k = 3; k >= 0; k--) begin
      header[k]        = link_valid[k] & link_header[k];
      repeated[k]      = overrun_held_q & (link_data[k][31:16] == overrun_line_q);
      accept_header[k] = ~matching & ~repeated[k];
      late[k]          = header[k] & matching & ~repeated[k];
      if (late[k]) begin
        late_line = link_data[k][31:16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun        <= 1'b0;
      overrun_held_q <= 1'b0;
      overrun_line_q <= '0;
    end else begin
      overrun <= line_mismatch | (|late);
      if (|late) begin
        overrun_held_q <= 1'b1;
        overrun_line_q <= late_line;
      end else if (line_begin) begin
        overrun_held_q <= 1'b0;
      end
    end
  end

  // SETTINGS COPY
  logic        [19:0] disp_low_q;
  logic        [19:0] disp_high_q;
  logic        [15:0] baseline_q;
  logic signed [17:0] ratio_1_q;
  logic signed [17:0] ratio_3_q;
  logic        [15:0] slope_tol_q;
  logic        [15:0] merge_width_q;
  logic        [15:0] merge_height_q;
  logic signed [15:0] x_offset_q;
  logic        [15:0] h_offset_q;

  always_ff @(posedge clk) begin
    if (line_begin) begin
      disp_low_q     <= (disp_min == 20'd0) ? 20'd1 : disp_min;
      disp_high_q    <= disp_max;
      baseline_q     <= baseline_a;
      ratio_1_q      <= ratio_1;
      ratio_3_q      <= ratio_3;
      slope_tol_q    <= slope_tol;
      merge_width_q  <= merge_width;
      merge_height_q <= merge_height;
      x_offset_q     <= x_offset;
      h_offset_q     <= h_offset;
    end
  end

  // STORE OF CANDIDATES, THEN OF POINTS
  // A kept candidate is held as its two list indices and is overwritten by
  // its point {polarity, X, H} once triangulated.
  logic [POINTS-1:0][32:0]  store_q;
  logic                     store_write;
  logic [STORE_BITS-1:0]    store_write_index;
  logic [32:0]              store_write_data;
  logic [KEPT_BITS-1:0]     kept_q;
  logic [KEPT_BITS-1:0]     fetch_index_q;
  logic [32:0]              fetch_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < POINTS; e++) begin
      if (store_write && store_write_index == STORE_BITS'(e)) begin
        store_q[e] <= store_write_data;
      end
    end
  end

  assign fetch_entry = store_q[fetch_index_q[STORE_BITS-1:0]];

  // PAIR SELECT
  logic                  scan_q;
  logic [LIST_BITS-1:0]  scan_i_q;
  logic [LIST_BITS-1:0]  scan_j_q;
  logic                  pairs_exist;
  logic                  last_row;
  logic                  last_column;
  logic                  fetch_select;

  assign pairs_exist = (list_count[0] != 5'd0) & (list_count[2] != 5'd0);
  assign last_row    = 5'(scan_i_q) + 5'd1 == list_count[0];
  assign last_column = 5'(scan_j_q) + 5'd1 == list_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q   <= 1'b0;
      scan_i_q <= '0;
      scan_j_q <= '0;
    end else if (line_begin) begin
      scan_q   <= pairs_exist;
      scan_i_q <= '0;
      scan_j_q <= '0;
    end else if (scan_q) begin
      scan_q   <= ~(last_row & last_column);
      scan_j_q <= last_column ? '0 : scan_j_q + 1'b1;
      scan_i_q <= last_column ? scan_i_q + 1'b1 : scan_i_q;
    end else if (fetch_select) begin
      scan_i_q <= fetch_entry[2*LIST_BITS-1:LIST_BITS];
      scan_j_q <= fetch_entry[LIST_BITS-1:0];
    end
  end

  // DISPARITY
  // The first three stages also serve the triangulation, which reads a kept
  // candidate back through them to recover its slope and disparity.
  logic                     pair_valid_q;
  logic signed [20:0]       pair_slope_0_q;
  logic signed [20:0]       pair_slope_2_q;
  logic                     pair_polarity_q;
  logic                     pair_same_q;
  logic [LIST_BITS-1:0]     pair_i_q;
  logic [LIST_BITS-1:0]     pair_j_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= scan_q;
    end
  end

  always_ff @(posedge clk) begin
    pair_slope_0_q  <= list_slope[0][scan_i_q];
    pair_slope_2_q  <= list_slope[2][scan_j_q];
    pair_polarity_q <= list_polarity[0][scan_i_q];
    pair_same_q     <= list_polarity[0][scan_i_q] == list_polarity[2][scan_j_q];
    pair_i_q        <= scan_i_q;
    pair_j_q        <= scan_j_q;
  end

  logic                     diff_valid_q;
  logic signed [21:0]       disparity_q;
  logic signed [20:0]       diff_slope_0_q;
  logic                     diff_polarity_q;
  logic                     diff_same_q;
  logic [LIST_BITS-1:0]     diff_i_q;
  logic [LIST_BITS-1:0]     diff_j_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid_q <= 1'b0;
    end else begin
      diff_valid_q <= pair_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    disparity_q     <= pair_slope_0_q - pair_slope_2_q;
    diff_slope_0_q  <= pair_slope_0_q;
    diff_polarity_q <= pair_polarity_q;
    diff_same_q     <= pair_same_q;
    diff_i_q        <= pair_i_q;
    diff_j_q        <= pair_j_q;
  end

  // DISPARITY WINDOW
  // A disparity inside the window is positive and below 2^20, so only its
  // low 20 bits go on to the projections.
  logic in_window;
  logic candidate;

  assign in_window = (disparity_q[21:20] == 2'b00) & (disparity_q[19:0] >= disp_low_q) & (disparity_q[19:0] <= disp_high_q);
  assign candidate = diff_valid_q & diff_same_q & in_window;

  // PROJECTIONS INTO CAMERAS 1 AND 3
  logic signed [21:0] projection_1;
  logic signed [21:0] projection_3;

  cgp_matcher_ratio u_ratio_1 (
    .clk        (clk),
    .ratio      (ratio_1_q),
    .disparity  (disparity_q[19:0]),
    .projection (projection_1)
  );

  cgp_matcher_ratio u_ratio_3 (
    .clk        (clk),
    .ratio      (ratio_3_q),
    .disparity  (disparity_q[19:0]),
    .projection (projection_3)
  );

  // CANDIDATE CARRY, STAGES 3 TO 7
  logic [7:3]                       cand_q;
  logic [6:3]                       cand_polarity_q;
  logic [7:3][LIST_BITS-1:0]        cand_i_q;
  logic [7:3][LIST_BITS-1:0]        cand_j_q;
  logic [4:3][20:0]                 cand_slope_0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_q <= '0;
    end else begin
      cand_q <= {cand_q[6:3], candidate};
    end
  end

  always_ff @(posedge clk) begin
    cand_polarity_q <= {cand_polarity_q[5:3], diff_polarity_q};
    cand_i_q        <= {cand_i_q[6:3], diff_i_q};
    cand_j_q        <= {cand_j_q[6:3], diff_j_q};
    cand_slope_0_q  <= {cand_slope_0_q[3], diff_slope_0_q};
  end

  // TOLERANCE WINDOWS
  // The two ends of a window differ by an even amount, so they share bit 0
  // and only the low end keeps it.
  logic signed [21:0] slope_low_q;
  logic        [21:1] slope_high_q;
  logic signed [21:0] slope_high;
  logic signed [22:0] camera_1_low_q;
  logic signed [22:0] camera_1_high_q;
  logic signed [22:0] camera_3_low_q;
  logic signed [22:0] camera_3_high_q;

  assign slope_high = {slope_high_q, slope_low_q[0]};

  always_ff @(posedge clk) begin
    slope_low_q     <= $signed(cand_slope_0_q[4]) - $signed({6'b0, slope_tol_q});
    slope_high_q    <= 21'(($signed(cand_slope_0_q[4]) + $signed({6'b0, slope_tol_q})) >>> 1);
    camera_1_low_q  <= slope_low_q - projection_1;
    camera_1_high_q <= slope_high - projection_1;
    camera_3_low_q  <= slope_low_q - projection_3;
    camera_3_high_q <= slope_high - projection_3;
  end

  // CONFIRMATION, ONE COMPARATOR PAIR PER ENTRY
  logic               [EDGES-1:0] hit_1;
  logic               [EDGES-1:0] hit_3;
  logic               [EDGES-1:0] hit_1_q;
  logic               [EDGES-1:0] hit_3_q;
  logic signed [22:0] slope_1;
  logic signed [22:0] slope_3;

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      slope_1  = 23'($signed(list_slope[1][e]));
      slope_3  = 23'($signed(list_slope[3][e]));
      hit_1[e] = (5'(e) < list_count[1]) & (list_polarity[1][e] == cand_polarity_q[6]) & (slope_1 >= camera_1_low_q) & (slope_1 <= camera_1_high_q);
      hit_3[e] = (5'(e) < list_count[3]) & (list_polarity[3][e] == cand_polarity_q[6]) & (slope_3 >= camera_3_low_q) & (slope_3 <= camera_3_high_q);
    end
  end

  always_ff @(posedge clk) begin
    hit_1_q <= hit_1;
    hit_3_q <= hit_3;
  end

  logic confirmed;
  logic candidate_dropped;

  assign confirmed         = cand_q[7] & (|hit_1_q) & (|hit_3_q);
  assign candidate_dropped = confirmed & (kept_q == KEPT_BITS'(POINTS));

  logic confirm_busy;

  assign confirm_busy = pair_valid_q | diff_valid_q | (|cand_q);

  // TRIANGULATION
  logic        fetch_held_q;
  logic [1:0]  fetch_age_q;
  logic        triangulate_ready;
  logic        triangulate_load;
  logic        point_ready;
  logic [32:0] point_raw;
  logic [KEPT_BITS-1:0] written_q;

  assign fetch_select     = (phase_q == TRIANGULATE) & ~fetch_held_q & (fetch_index_q != kept_q);
  assign triangulate_load = fetch_held_q & (fetch_age_q == 2'd2) & triangulate_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_held_q <= 1'b0;
      fetch_age_q  <= '0;
    end else if (fetch_select) begin
      fetch_held_q <= 1'b1;
      fetch_age_q  <= '0;
    end else if (triangulate_load) begin
      fetch_held_q <= 1'b0;
    end else if (fetch_held_q && fetch_age_q != 2'd2) begin
      fetch_age_q <= fetch_age_q + 2'd1;
    end
  end

  cgp_matcher_triangulate u_triangulate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (triangulate_load),
    .ready       (triangulate_ready),
    .disparity   (disparity_q[19:0]),
    .slope       (diff_slope_0_q),
    .polarity    (diff_polarity_q),
    .baseline    (baseline_q),
    .x_offset    (x_offset_q),
    .h_offset    (h_offset_q),
    .point_valid (point_ready),
    .point       (point_raw)
  );

  // STORE WRITE
  always_comb begin
    if (phase_q == TRIANGULATE) begin
      store_write       = point_ready;
      store_write_index = written_q[STORE_BITS-1:0];
      store_write_data  = point_raw;
    end else begin
      store_write       = confirmed & ~candidate_dropped;
      store_write_index = kept_q[STORE_BITS-1:0];
      store_write_data  = 33'({cand_i_q[7], cand_j_q[7]});
    end
  end

  // MERGE ROWS
  // Each point is compared with the later points eight at a time, one block
  // of store entries per cycle, and its row of near flags is put together
  // before the consume step takes it.
  localparam int LANES      = 8;
  localparam int BLOCKS     = (POINTS + LANES - 1) / LANES;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int ENTRY_BITS = KEPT_BITS + 1;

  logic                  merge_issue;
  logic                  merge_busy;
  logic                  merge_done;
  logic                  row_start_q;
  logic [BLOCK_BITS-1:0] block_q;
  logic [KEPT_BITS-1:0]  last_entry;
  logic [BLOCK_BITS-1:0] last_block;
  logic [KEPT_BITS-1:0]  next_row_entry;
  logic [BLOCK_BITS-1:0] next_row_block;
  logic                  row_end;

  assign merge_issue    = (phase_q == MERGE) & (fetch_index_q != kept_q);
  assign last_entry     = kept_q - 1'b1;
  assign last_block     = BLOCK_BITS'(last_entry >> LANE_BITS);
  assign next_row_entry = fetch_index_q + KEPT_BITS'(2);
  assign next_row_block = (next_row_entry >> LANE_BITS) < KEPT_BITS'(last_block) ? BLOCK_BITS'(next_row_entry >> LANE_BITS) : last_block;
  assign row_end        = block_q == last_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_q <= 1'b0;
      block_q     <= '0;
    end else if (phase_q != MERGE) begin
      row_start_q <= 1'b1;
      block_q     <= '0;
    end else if (merge_issue) begin
      row_start_q <= row_end;
      block_q     <= row_end ? next_row_block : block_q + 1'b1;
    end
  end

  // MERGE WINDOWS
  logic                    merge_1_valid_q;
  logic                    merge_1_start_q;
  logic                    merge_1_end_q;
  logic [BLOCK_BITS-1:0]   merge_1_block_q;
  logic [STORE_BITS-1:0]   merge_1_index_q;
  logic [32:0]             merge_1_point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_1_valid_q <= 1'b0;
    end else begin
      merge_1_valid_q <= merge_issue;
    end
  end

  always_ff @(posedge clk) begin
    merge_1_start_q <= row_start_q;
    merge_1_end_q   <= row_end;
    merge_1_block_q <= block_q;
    merge_1_index_q <= fetch_index_q[STORE_BITS-1:0];
    merge_1_point_q <= fetch_entry;
  end

  logic                    merge_2_valid_q;
  logic                    merge_2_start_q;
  logic                    merge_2_end_q;
  logic [BLOCK_BITS-1:0]   merge_2_block_q;
  logic [STORE_BITS-1:0]   merge_2_index_q;
  logic [32:0]             merge_2_point_q;
  logic signed [17:0]      x_low_q;
  logic        [17:1]      x_high_q;         // bit 0 is x_low_q[0]
  logic signed [16:0]      h_low_q;
  logic        [16:1]      h_high_q;         // bit 0 is h_low_q[0]
  logic signed [17:0]      x_high;
  logic        [16:0]      h_high;

  assign x_high = {x_high_q, x_low_q[0]};
  assign h_high = {h_high_q, h_low_q[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_2_valid_q <= 1'b0;
    end else begin
      merge_2_valid_q <= merge_1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_2_start_q <= merge_1_start_q;
    merge_2_end_q   <= merge_1_end_q;
    merge_2_block_q <= merge_1_block_q;
    merge_2_index_q <= merge_1_index_q;
    merge_2_point_q <= merge_1_point_q;
    x_low_q         <= 18'($signed(merge_1_point_q[31:16])) - $signed({2'b0, merge_width_q});
    x_high_q        <= 17'((18'($signed(merge_1_point_q[31:16])) + $signed({2'b0, merge_width_q})) >>> 1);
    h_low_q         <= $signed({1'b0, merge_1_point_q[15:0]}) - $signed({1'b0, merge_height_q});
    h_high_q        <= 16'(({1'b0, merge_1_point_q[15:0]} + {1'b0, merge_height_q}) >> 1);
  end

  // NEAR FLAGS OF ONE BLOCK
  logic [LANES-1:0]   lane_near;
  logic [POINTS-1:0]  block_near;
  logic [32:0]        lane_point;
  logic [ENTRY_BITS-1:0] lane_entry;
  logic signed [17:0] x_other;
  logic        [16:0] h_other;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_point = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        if (b * LANES + l < POINTS && merge_2_block_q == BLOCK_BITS'(b)) begin
          lane_point = store_q[b * LANES + l];
        end
      end
      lane_entry   = ENTRY_BITS'({merge_2_block_q, LANE_BITS'(l)});
      x_other      = 18'($signed(lane_point[31:16]));
      h_other      = {1'b0, lane_point[15:0]};
      lane_near[l] = (lane_entry > ENTRY_BITS'(merge_2_index_q)) & (lane_entry < ENTRY_BITS'(kept_q)) & (lane_point[32] != merge_2_point_q[32]) & (x_other >= x_low_q) & (x_other <= x_high) & ($signed(h_other) >= h_low_q) & (h_other <= h_high);
    end
    for (int e = 0; e < POINTS; e++) begin
      block_near[e] = (merge_2_block_q == BLOCK_BITS'(e / LANES)) & lane_near[e % LANES];
    end
  end

  // ROW OF NEAR FLAGS
  logic                    row_ready_q;
  logic [STORE_BITS-1:0]   row_index_q;
  logic [31:0]             row_point_q;
  logic [POINTS-1:1]       near_q;           // the first entry is never a later point

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready_q <= 1'b0;
    end else begin
      row_ready_q <= merge_2_valid_q & merge_2_end_q;
    end
  end

  always_ff @(posedge clk) begin
    row_index_q <= merge_2_index_q;
    row_point_q <= merge_2_point_q[31:0];
    if (merge_2_valid_q) begin
      near_q <= merge_2_start_q ? block_near[POINTS-1:1] : near_q | block_near[POINTS-1:1];
    end
  end

  // CONSUME
  logic [POINTS-1:1] consumed_q;
  logic [POINTS-1:0] consumed;
  logic [POINTS-1:1] open_partners;
  logic [POINTS-1:1] partner;
  logic              emit;

  assign consumed      = {consumed_q, 1'b0};
  assign open_partners = near_q & ~consumed_q;
  assign emit          = row_ready_q & ~consumed[row_index_q];

  always_comb begin
    partner = '0;
    for (int e = POINTS - 1; e >= 1; e--) begin
      if (open_partners[e]) begin
        partner = '0;
        partner[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed_q <= '0;
    end else if (line_begin) begin
      consumed_q <= '0;
    end else if (emit) begin
      consumed_q <= consumed_q | partner;
    end
  end

  logic                    emit_valid_q;
  logic                    emit_merged_q;
  logic [POINTS-1:1]       emit_partner_q;
  logic [31:0]             emit_point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid_q <= 1'b0;
    end else begin
      emit_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    emit_merged_q  <= |open_partners;
    emit_partner_q <= partner;
    emit_point_q   <= row_point_q;
  end

  // PARTNER POINT
  logic [31:0] partner_point;

  always_comb begin
    partner_point = '0;
    for (int e = 1; e < POINTS; e++) begin
      partner_point = partner_point | ({32{emit_partner_q[e]}} & store_q[e][31:0]);
    end
  end

  logic                    mean_valid_q;
  logic                    mean_merged_q;
  logic [31:0]             mean_point_q;
  logic [31:0]             mean_partner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid_q <= 1'b0;
    end else begin
      mean_valid_q <= emit_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mean_merged_q  <= emit_merged_q;
    mean_point_q   <= emit_point_q;
    mean_partner_q <= partner_point;
  end

  // MERGED POINT
  logic signed [16:0] x_sum;
  logic        [16:0] h_sum;
  logic        [31:0] merged_point;

  assign x_sum        = $signed(mean_point_q[31:16]) + $signed(mean_partner_q[31:16]);
  assign h_sum        = mean_point_q[15:0] + mean_partner_q[15:0];
  assign merged_point = mean_merged_q ? {x_sum[16:1], h_sum[16:1]} : mean_point_q;

  assign merge_busy = merge_1_valid_q | merge_2_valid_q | row_ready_q | emit_valid_q | mean_valid_q;
  assign merge_done = (fetch_index_q == kept_q) & ~merge_busy;

  // OUTPUT POINTS
  logic [SENT_BITS-1:0] sent_q;
  logic                 sent_all;
  logic                 point_dropped;

  assign sent_all      = sent_q == SENT_BITS'(EDGES);
  assign point_dropped = mean_valid_q & sent_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q      <= '0;
      point_valid <= 1'b0;
      point_data  <= '0;
    end else begin
      point_valid <= mean_valid_q & ~sent_all;
      if (line_begin) begin
        sent_q <= '0;
      end else if (mean_valid_q && !sent_all) begin
        sent_q     <= sent_q + 1'b1;
        point_data <= {mean_merged_q, merged_point};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_dropped <= 1'b0;
    end else begin
      points_dropped <= candidate_dropped | point_dropped;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= IDLE;
      kept_q        <= '0;
      fetch_index_q <= '0;
      written_q     <= '0;
      points_end    <= 1'b0;
      points_line   <= '0;
    end else begin
      points_end <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (line_begin) begin
            phase_q       <= SCAN;
            kept_q        <= '0;
            fetch_index_q <= '0;
            written_q     <= '0;
            points_line   <= list_line[0];
          end
        end
        SCAN: begin
          if (store_write) begin
            kept_q <= kept_q + 1'b1;
          end
          if (!scan_q && !confirm_busy) begin
            phase_q <= TRIANGULATE;
          end
        end
        TRIANGULATE: begin
          if (triangulate_load) begin
            fetch_index_q <= fetch_index_q + 1'b1;
          end
          if (point_ready) begin
            written_q <= written_q + 1'b1;
          end
          // The tracker takes a point list only while idle, so the merge waits for it to finish the last line.
          if (written_q == kept_q && tracker_idle) begin
            phase_q       <= MERGE;
            fetch_index_q <= '0;
          end
        end
        MERGE: begin
          if (merge_issue && row_end) begin
            fetch_index_q <= fetch_index_q + 1'b1;
          end
          if (points_end) begin
            phase_q <= IDLE;
          end else begin
            points_end <= merge_done;
          end
        end
      endcase
    end
  end

  // CYCLE COUNT
  // Counted from the cycle in which all four lists are complete, so the
  // value given with points_end is the number of cycles since that one.
  logic [10:0] cycle_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= '0;
    end else if (line_begin) begin
      cycle_count_q <= 11'd1;
    end else if (phase_q != IDLE && !points_end) begin
      cycle_count_q <= cycle_count_q + 11'd1;
    end
  end

  assign cycles       = {5'b0, cycle_count_q};
  assign cycles_valid = points_end;

  // BUSY
  assign busy = (phase_q != IDLE) | (|list_filling) | (|list_complete) | overrun;

endmodule
