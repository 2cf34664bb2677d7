// Register port: four-phase handshake, settings, status counters, ray-table access.
module cgp_regs (
  input  logic        clk,               // always-on centre tap
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT
  input  logic        reg_req,           // raw, synchronized here
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SETTINGS
  output logic [9:0]  edge_threshold,
  output logic [7:0]  line_window,
  output logic [19:0] disp_min,
  output logic [19:0] disp_max,
  output logic [15:0] baseline_a,
  output logic [17:0] ratio_1,
  output logic [17:0] ratio_3,
  output logic [15:0] slope_tol,
  output logic [15:0] merge_width,
  output logic [15:0] merge_height,
  output logic [15:0] x_offset,
  output logic [15:0] h_offset,
  output logic [15:0] gate_x,
  output logic [15:0] gate_h,
  output logic [3:0]  max_miss,

  // RAY-TABLE ACCESS, ONE CHANNEL AT A TIME
  output logic [3:0]  ray_req,
  output logic        ray_write,
  output logic [7:0]  ray_index,
  output logic [31:0] ray_wdata,
  input  logic [3:0]  ray_ack,
  input  logic [3:0][31:0] ray_rdata,

  // STATUS FROM cgp_phase
  input  logic [15:0] line_number,
  input  logic        line_accepted,     // pulses
  input  logic        line_dropped,
  input  logic        points_dropped,
  input  logic        tracker_full,
  input  logic        records_dropped,
  input  logic [1:0]  overrun,           // matcher, tracker
  input  logic [15:0] max_line_cycles,
  input  logic [6:0]  active_wires,
  output logic        max_line_cycles_clear  // a write to MAX_LINE_CYCLES, to cgp_phase
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_EDGE_THRESHOLD  = 8'h01;
  localparam logic [7:0] ADDR_LINE_WINDOW     = 8'h02;
  localparam logic [7:0] ADDR_DISP_MIN        = 8'h03;
  localparam logic [7:0] ADDR_DISP_MAX        = 8'h04;
  localparam logic [7:0] ADDR_BASELINE_A      = 8'h05;
  localparam logic [7:0] ADDR_RATIO_1         = 8'h06;
  localparam logic [7:0] ADDR_RATIO_3         = 8'h07;
  localparam logic [7:0] ADDR_SLOPE_TOL       = 8'h08;
  localparam logic [7:0] ADDR_MERGE_WIDTH     = 8'h09;
  localparam logic [7:0] ADDR_MERGE_HEIGHT    = 8'h0A;
  localparam logic [7:0] ADDR_X_OFFSET        = 8'h0B;
  localparam logic [7:0] ADDR_H_OFFSET        = 8'h0C;
  localparam logic [7:0] ADDR_GATE_X          = 8'h0D;
  localparam logic [7:0] ADDR_GATE_H          = 8'h0E;
  localparam logic [7:0] ADDR_MAX_MISS        = 8'h0F;
  localparam logic [7:0] ADDR_RAY_ADDR        = 8'h10;
  localparam logic [7:0] ADDR_RAY_DATA        = 8'h11;
  localparam logic [7:0] ADDR_LINE_NUMBER     = 8'h20;
  localparam logic [7:0] ADDR_LINES_ACCEPTED  = 8'h21;
  localparam logic [7:0] ADDR_LINES_DROPPED   = 8'h22;
  localparam logic [7:0] ADDR_POINTS_DROPPED  = 8'h23;
  localparam logic [7:0] ADDR_TRACKER_FULL    = 8'h24;
  localparam logic [7:0] ADDR_RECORDS_DROPPED = 8'h25;
  localparam logic [7:0] ADDR_OVERRUNS        = 8'h26;
  localparam logic [7:0] ADDR_MAX_LINE_CYCLES = 8'h27;
  localparam logic [7:0] ADDR_ACTIVE_WIRES    = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h43475035;     // last byte: layout revision
  localparam logic [9:0]  EDGE_THRESHOLD_RESET = 10'd48;

  // SETTINGS AND ACCESS STATE
  logic [9:0]  edge_threshold_q;
  logic [7:0]  line_window_q;
  logic [19:0] disp_min_q;
  logic [19:0] disp_max_q;
  logic [15:0] baseline_a_q;
  logic [17:0] ratio_1_q;
  logic [17:0] ratio_3_q;
  logic [15:0] slope_tol_q;
  logic [15:0] merge_width_q;
  logic [15:0] merge_height_q;
  logic [15:0] x_offset_q;
  logic [15:0] h_offset_q;
  logic [15:0] gate_x_q;
  logic [15:0] gate_h_q;
  logic [3:0]  max_miss_q;
  logic [9:0]  ray_addr_q;
  logic        ray_write_q;
  logic [31:0] ray_wdata_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  // HANDSHAKE
  logic        req_sync;
  logic        ack_q;
  logic        read_done_q;              // reg_rdata loaded, reg_ack rises next
  logic [3:0]  ray_req_q;
  logic        access;
  logic        ray_access;
  logic        ray_done;
  logic        bank_clk;
  logic        count_clk;
  logic        clear_q;                  // high in reset and for one cycle after

  cgp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  // The address, write flag and write data are only looked at while the synchronized request is high.
  assign access     = req_sync & ~ack_q & ~read_done_q & ~(|ray_req_q);
  assign ray_access = access & (reg_addr == ADDR_RAY_DATA);
  assign ray_done   = |(ray_req_q & ray_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q     <= 1'b1;
      read_done_q <= 1'b0;
      ack_q       <= 1'b0;
      ray_req_q   <= 4'b0000;
    end else begin
      clear_q <= 1'b0;

      if (ray_access) begin
        ray_req_q <= 4'b0001 << ray_addr_q[9:8];
      end else if (ray_done) begin
        ray_req_q <= 4'b0000;
      end

      // The host samples reg_rdata once it sees reg_ack, so a read raises reg_ack one cycle after reg_rdata.
      read_done_q <= (access & ~reg_write & ~ray_access) | (ray_done & ~ray_write_q);

      if ((access & reg_write & ~ray_access) | (ray_done & ray_write_q) | read_done_q) begin
        ack_q <= 1'b1;
      end else if (~req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // SETTINGS BANK
  // Clocked while an access is open, which covers the wait for a ray-table answer, and while
  // reset is held: a simulator applies an asynchronous reset only on an edge, so the gated banks
  // need clock edges during reset to take their reset values.
  cgp_clock_gate u_gate_bank (
    .clk     (clk),
    .enable  (clear_q | (req_sync & ~ack_q)),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_threshold_q <= EDGE_THRESHOLD_RESET;
      line_window_q    <= 8'd85;
      disp_min_q       <= 20'h0589E;
      disp_max_q       <= 20'h18000;
      baseline_a_q     <= 16'd900;
      ratio_1_q        <= 18'h08000;
      ratio_3_q        <= 18'h18000;
      slope_tol_q      <= 16'h0200;
      merge_width_q    <= 16'd20;
      merge_height_q   <= 16'd20;
      x_offset_q       <= 16'hFD5D;         // -675
      h_offset_q       <= 16'd4000;
      gate_x_q         <= 16'd60;
      gate_h_q         <= 16'd60;
      max_miss_q       <= 4'd4;
      ray_addr_q       <= 10'd0;
      ray_write_q      <= 1'b0;
      rdata_q          <= 32'd0;
    end else begin
      if (access & reg_write) begin
        case (reg_addr)
          ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0];
          ADDR_LINE_WINDOW:    line_window_q    <= reg_wdata[7:0];
          ADDR_DISP_MIN:       disp_min_q       <= reg_wdata[19:0];
          ADDR_DISP_MAX:       disp_max_q       <= reg_wdata[19:0];
          ADDR_BASELINE_A:     baseline_a_q     <= reg_wdata[15:0];
          ADDR_RATIO_1:        ratio_1_q        <= reg_wdata[17:0];
          ADDR_RATIO_3:        ratio_3_q        <= reg_wdata[17:0];
          ADDR_SLOPE_TOL:      slope_tol_q      <= reg_wdata[15:0];
          ADDR_MERGE_WIDTH:    merge_width_q    <= reg_wdata[15:0];
          ADDR_MERGE_HEIGHT:   merge_height_q   <= reg_wdata[15:0];
          ADDR_X_OFFSET:       x_offset_q       <= reg_wdata[15:0];
          ADDR_H_OFFSET:       h_offset_q       <= reg_wdata[15:0];
          ADDR_GATE_X:         gate_x_q         <= reg_wdata[15:0];
          ADDR_GATE_H:         gate_h_q         <= reg_wdata[15:0];
          ADDR_MAX_MISS:       max_miss_q       <= reg_wdata[3:0];
          ADDR_RAY_ADDR:       ray_addr_q       <= reg_wdata[9:0];
          default: ;
        endcase
      end

      if (ray_access) begin
        ray_write_q <= reg_write;
      end

      if (access & ~reg_write & ~ray_access) begin
        rdata_q <= read_value;
      end else if (ray_done & ~ray_write_q) begin
        rdata_q <= ray_rdata[ray_addr_q[9:8]];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (ray_access) begin
      ray_wdata_q <= reg_wdata;
    end
  end

  // STATUS COUNTERS
  // Index 0 to 5 is LINES_ACCEPTED to OVERRUNS. Both overrun sources can pulse in one cycle.
  logic [5:0][15:0] count_q;
  logic [5:0][1:0]  increment;
  logic [5:0][16:0] count_sum;

  assign increment[0] = {1'b0, line_accepted};
  assign increment[1] = {1'b0, line_dropped};
  assign increment[2] = {1'b0, points_dropped};
  assign increment[3] = {1'b0, tracker_full};
  assign increment[4] = {1'b0, records_dropped};
  assign increment[5] = {1'b0, overrun[0]} + {1'b0, overrun[1]};

  // A write to a counter's address clears it, whatever the data. An increment in the cycle of the clear counts
  // after it, so the counter then holds that cycle's increment (up to 2 for OVERRUNS) and no event is lost.
  logic       clear_write;
  logic [5:0] count_clear;

  assign clear_write = access & reg_write;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i));
    end
  end

  assign max_line_cycles_clear = clear_write & (reg_addr == ADDR_MAX_LINE_CYCLES);

  cgp_clock_gate u_gate_counters (
    .clk     (clk),
    .enable  (clear_q | line_accepted | line_dropped | points_dropped | tracker_full | records_dropped | (|overrun) |
              (|count_clear)),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      count_sum[i] = {1'b0, count_q[i]} + {15'd0, increment[i]};
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (count_clear[i]) begin
          count_q[i] <= {14'd0, increment[i]};
        end else begin
          count_q[i] <= count_sum[i][16] ? 16'hFFFF : count_sum[i][15:0];
        end
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q;
      ADDR_LINE_WINDOW:     read_value[7:0]  = line_window_q;
      ADDR_DISP_MIN:        read_value[19:0] = disp_min_q;
      ADDR_DISP_MAX:        read_value[19:0] = disp_max_q;
      ADDR_BASELINE_A:      read_value[15:0] = baseline_a_q;
      ADDR_RATIO_1:         read_value[17:0] = ratio_1_q;
      ADDR_RATIO_3:         read_value[17:0] = ratio_3_q;
      ADDR_SLOPE_TOL:       read_value[15:0] = slope_tol_q;
      ADDR_MERGE_WIDTH:     read_value[15:0] = merge_width_q;
      ADDR_MERGE_HEIGHT:    read_value[15:0] = merge_height_q;
      ADDR_X_OFFSET:        read_value[15:0] = x_offset_q;
      ADDR_H_OFFSET:        read_value[15:0] = h_offset_q;
      ADDR_GATE_X:          read_value[15:0] = gate_x_q;
      ADDR_GATE_H:          read_value[15:0] = gate_h_q;
      ADDR_MAX_MISS:        read_value[3:0]  = max_miss_q;
      ADDR_RAY_ADDR:        read_value[9:0]  = ray_addr_q;
      ADDR_LINE_NUMBER:     read_value[15:0] = line_number;
      ADDR_LINES_ACCEPTED:  read_value[15:0] = count_q[0];
      ADDR_LINES_DROPPED:   read_value[15:0] = count_q[1];
      ADDR_POINTS_DROPPED:  read_value[15:0] = count_q[2];
      ADDR_TRACKER_FULL:    read_value[15:0] = count_q[3];
      ADDR_RECORDS_DROPPED: read_value[15:0] = count_q[4];
      ADDR_OVERRUNS:        read_value[15:0] = count_q[5];
      ADDR_MAX_LINE_CYCLES: read_value[15:0] = max_line_cycles;
      ADDR_ACTIVE_WIRES:    read_value[6:0]  = active_wires;
      default: ;
    endcase
  end

  // OUTPUTS
  assign reg_ack        = ack_q;
  assign reg_rdata      = rdata_q;
  assign edge_threshold = edge_threshold_q;
  assign line_window    = line_window_q;
  assign disp_min       = disp_min_q;
  assign disp_max       = disp_max_q;
  assign baseline_a     = baseline_a_q;
  assign ratio_1        = ratio_1_q;
  assign ratio_3        = ratio_3_q;
  assign slope_tol      = slope_tol_q;
  assign merge_width    = merge_width_q;
  assign merge_height   = merge_height_q;
  assign x_offset       = x_offset_q;
  assign h_offset       = h_offset_q;
  assign gate_x         = gate_x_q;
  assign gate_h         = gate_h_q;
  assign max_miss       = max_miss_q;
  assign ray_req        = ray_req_q;
  assign ray_write      = ray_write_q;
  assign ray_index      = ray_addr_q[7:0];
  assign ray_wdata      = ray_wdata_q;

endmodule
