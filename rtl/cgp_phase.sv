// Line-phase controller: line groups, acceptance, region enables, cycle figures.
module cgp_phase (
  input  logic        clk,               // always-on centre tap
  input  logic        rst_n,
  input  logic        cam_clear,
  input  logic        scan_en,

  // CHANNEL EVENTS
  input  logic [3:0]  fifo_not_empty,
  input  logic [3:0]  start_seen,
  input  logic [3:0]  line_done,
  input  logic [3:0]  line_cut,
  input  logic [3:0]  channel_busy,
  input  logic [3:0]  channel_sending,
  input  logic [3:0]  ray_req,

  // DECISIONS TO THE CHANNELS
  output logic [3:0]  decide_valid,
  output logic        decide_send,
  output logic [15:0] decide_line,

  // UNIT STATUS
  input  logic        matcher_busy,
  input  logic        tracker_busy,

  // SETTINGS
  input  logic [7:0]  line_window,

  // REGION ENABLES: channels 0 to 3, matcher, tracker; each flop sits beside its gate
  output logic [5:0]  region_enable,

  // CYCLE FIGURES
  input  logic [5:0]  cycles_valid,      // channels 0 to 3, matcher, tracker
  input  logic [5:0][15:0] cycles,
  output logic [15:0] max_line_cycles,
  input  logic        max_line_cycles_clear, // a register write to MAX_LINE_CYCLES

  // STATUS
  output logic [15:0] line_number,
  output logic        line_accepted,
  output logic        line_dropped
);

  // GROUP STATE
  logic        group_open_q;
  logic [7:0]  window_q;                 // join cycles left
  logic [3:0]  joined_q;
  logic [3:0]  done_q;
  logic [3:0]  stale_q;                  // line of a dropped group, its done or cut still to come
  logic [3:0]  discard_q;                // discard decisions owed
  logic        numbered_q;               // a group was opened since reset
  logic [15:0] line_number_q;
  logic [1:0]  warm_q;                   // accepted groups in a row, saturating at 2
  logic [11:0] since_open_q;             // cycles since the last group opened, stops past 3,072
  logic        accept_pending_q;

  // DECISION OUTPUTS
  logic [3:0]  decide_valid_q;
  logic        decide_send_q;
  logic [15:0] decide_line_q;
  logic        line_accepted_q;
  logic        line_dropped_q;
  logic [5:0]  region_enable_q;

  // CYCLE FIGURES
  logic [5:0][15:0] figure_q;
  logic [5:0]  figure_pending_q;
  logic [5:0]  figure_pick;
  logic [15:0] candidate;
  logic [15:0] candidate_q;
  logic        candidate_valid_q;
  logic [15:0] max_line_cycles_q;
  logic [5:0]  figure_gclk;
  logic        candidate_enable;
  logic        candidate_gclk;
  logic        maximum_enable;
  logic        maximum_gclk;
  logic        number_enable;
  logic        number_gclk;
  logic        decide_enable;
  logic        decide_gclk;

  // EVENTS AGAINST THE OPEN GROUP
  // Done and cut pulses of a channel are matched to its oldest outstanding line: a line of a
  // dropped group first, then its line in the open group. A cut may reach us a cycle after the
  // start that caused it, by which time that start has already put the channel in a new group.
  logic [3:0]  live;
  logic [3:0]  done_now;
  logic [3:0]  cut_now;
  logic [3:0]  done_all;
  logic        complete;
  logic        window_open;
  logic        ends;
  logic [3:0]  joins;
  logic [3:0]  joined_all;
  logic        window_short;
  logic        accept;
  logic        drop;
  logic        opening;
  logic        send_now;
  logic        paused;
  logic        overdue;
  logic [3:0]  stale_new;
  logic [3:0]  discard_new;
  logic [3:0]  discard_issue;
  logic        matcher_on;

  assign live     = joined_q & ~done_q;
  assign done_now = line_done & live & ~stale_q;
  assign cut_now  = line_cut & live & ~stale_q;
  assign done_all = done_q | done_now;
  assign complete = group_open_q & (&joined_q) & (&done_all);

  // A start from a member, or any start once the window has run out, closes the group.
  assign window_open  = (window_q != 8'd0);
  assign ends         = group_open_q & (|start_seen) & ((|(start_seen & joined_q)) | ~window_open);
  assign joins        = (group_open_q & ~ends) ? start_seen : 4'b0000;
  assign joined_all   = joined_q | joins;
  assign window_short = (window_q[7:1] == 7'd0) & ~(&joined_all);

  // A group still incomplete one line period after it opened is dropped, so that a camera that stops in
  // the middle of a line and resumes with the tail of another cannot complete it with that tail.
  assign overdue = (since_open_q == 12'd2048);

  assign accept  = ~cam_clear & complete;
  assign drop    = ~cam_clear & group_open_q & ~complete & (ends | (|cut_now) | window_short | overdue);
  assign opening = ~cam_clear & (|start_seen) & (~group_open_q | ends);
  assign send_now = accept & warm_q[1];

  // A group opening after a pause restarts the warm-up, because the line stores still hold the
  // lines from before the pause.
  assign paused = numbered_q & (since_open_q > 12'd3072);

  assign stale_new     = drop ? (joined_all & ~done_all & ~cut_now) : 4'b0000;
  assign discard_new   = (line_done & ~done_now) | (drop ? done_all : 4'b0000);
  assign discard_issue = (accept | accept_pending_q) ? 4'b0000 : discard_q;

  // GROUPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open_q <= 1'b0;
      window_q     <= 8'd0;
      joined_q     <= 4'b0000;
      done_q       <= 4'b0000;
      numbered_q   <= 1'b0;
    end else if (cam_clear) begin
      group_open_q <= 1'b0;
      joined_q     <= 4'b0000;
      done_q       <= 4'b0000;
    end else begin
      if (opening) begin
        group_open_q  <= 1'b1;
        joined_q      <= start_seen;
        done_q        <= 4'b0000;
        numbered_q    <= 1'b1;
      end else if (accept | drop) begin
        group_open_q <= 1'b0;
        joined_q     <= 4'b0000;
        done_q       <= 4'b0000;
      end else begin
        joined_q <= joined_all;
        done_q   <= done_all;
      end

      if (opening) begin
        window_q <= line_window;
      end else if (window_open) begin
        window_q <= window_q - 8'd1;
      end
    end
  end

  // Registers that change only on an event sit behind leaf gates of their own, since this
  // controller runs with the cameras stopped. A gate in front of a reset flop is open while
  // reset is held, so that the flop sees the reset in simulation too.
  assign number_enable = opening | ~rst_n;

  cgp_clock_gate u_number_gate (
    .clk     (clk),
    .enable  (number_enable),
    .scan_en (scan_en),
    .gclk    (number_gclk)
  );

  always_ff @(posedge number_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_number_q <= 16'd0;
    end else begin
      line_number_q <= numbered_q ? line_number_q + 16'd1 : 16'd0;
    end
  end

  // The camera reset does not stop this count: a group opened before it still counts as the previous one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_open_q <= 12'd0;
    end else if (opening) begin
      since_open_q <= 12'd1;
    end else if (since_open_q <= 12'd3072) begin
      since_open_q <= since_open_q + 12'd1;
    end
  end

  // DECISIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q          <= 4'b0000;
      discard_q        <= 4'b0000;
      warm_q           <= 2'd0;
      accept_pending_q <= 1'b0;
      decide_valid_q   <= 4'b0000;
      decide_send_q    <= 1'b0;
      line_accepted_q  <= 1'b0;
      line_dropped_q   <= 1'b0;
    end else if (cam_clear) begin
      stale_q          <= 4'b0000;
      discard_q        <= 4'b0000;
      warm_q           <= 2'd0;
      accept_pending_q <= 1'b0;
      line_accepted_q  <= 1'b0;
      line_dropped_q   <= group_open_q;

      // A group accepted in the cycle before the camera reset reaches the core
      // is still issued, so that the accepted line is converted and sent.
      decide_valid_q <= accept_pending_q ? 4'b1111 : 4'b0000;
      if (~accept_pending_q) begin
        decide_send_q <= 1'b0;
      end
    end else begin
      stale_q          <= (stale_q & ~(line_done | line_cut)) | stale_new;
      discard_q        <= (discard_q & ~discard_issue) | discard_new;
      accept_pending_q <= accept;
      line_accepted_q  <= accept;
      line_dropped_q   <= drop;

      if (drop | (opening & paused)) begin
        warm_q <= 2'd0;
      end else if (accept & ~warm_q[1]) begin
        warm_q <= warm_q + 2'd1;
      end

      // An accepted group goes to all four channels one cycle after it is decided, so the
      // matcher region is on for two cycles before the first link word can reach it.
      decide_valid_q <= accept_pending_q ? 4'b1111 : discard_issue;
      if (accept) begin
        decide_send_q <= warm_q[1];
      end else if (~accept_pending_q) begin
        decide_send_q <= 1'b0;
      end
    end
  end

  assign decide_enable = accept | ~rst_n;

  cgp_clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (decide_enable),
    .scan_en (scan_en),
    .gclk    (decide_gclk)
  );

  always_ff @(posedge decide_gclk or negedge rst_n) begin
    if (!rst_n) begin
      decide_line_q <= 16'd0;
    end else begin
      decide_line_q <= line_number_q;
    end
  end

  // REGION ENABLES
  assign matcher_on = send_now | decide_send_q | (|channel_sending) | matcher_busy;

  // All regions run while reset is held, so their flops see the reset in simulation too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_enable_q <= 6'b111111;
    end else begin
      region_enable_q[3:0] <= fifo_not_empty | channel_busy | channel_sending | ray_req | {4{cam_clear}};
      region_enable_q[4]   <= matcher_on;
      region_enable_q[5]   <= matcher_on | tracker_busy;
    end
  end

  // CYCLE FIGURES
  // Reports are held per source and merged into the maximum one at a time, lowest source first.
  assign figure_pick = figure_pending_q & (~figure_pending_q + 6'd1);

  always_comb begin
    candidate = 16'd0;
    for (int i = 0; i < 6; i++) begin
      candidate = candidate | ({16{figure_pick[i]}} & figure_q[i]);
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_figure
    cgp_clock_gate u_gate (
      .clk     (clk),
      .enable  (cycles_valid[i]),
      .scan_en (scan_en),
      .gclk    (figure_gclk[i])
    );

    always_ff @(posedge figure_gclk[i]) begin
      figure_q[i] <= cycles[i];
    end
  end

  assign candidate_enable = |figure_pending_q;

  cgp_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (candidate_enable),
    .scan_en (scan_en),
    .gclk    (candidate_gclk)
  );

  always_ff @(posedge candidate_gclk) begin
    candidate_q <= candidate;
  end

  // A register write clears the maximum. A line figure presented in the cycle of the clear counts after it,
  // so the maximum then holds that figure, whether or not it passed the old maximum.
  assign maximum_enable = (candidate_valid_q & (candidate_q > max_line_cycles_q)) | max_line_cycles_clear | ~rst_n;

  cgp_clock_gate u_maximum_gate (
    .clk     (clk),
    .enable  (maximum_enable),
    .scan_en (scan_en),
    .gclk    (maximum_gclk)
  );

  always_ff @(posedge maximum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      max_line_cycles_q <= 16'd0;
    end else begin
      max_line_cycles_q <= (max_line_cycles_clear & ~candidate_valid_q) ? 16'd0 : candidate_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      figure_pending_q  <= 6'b000000;
      candidate_valid_q <= 1'b0;
    end else begin
      figure_pending_q  <= (figure_pending_q & ~figure_pick) | cycles_valid;
      candidate_valid_q <= |figure_pending_q;
    end
  end

  // OUTPUTS
  assign decide_valid    = decide_valid_q;
  assign decide_send     = decide_send_q;
  assign decide_line     = decide_line_q;
  assign region_enable   = region_enable_q;
  assign max_line_cycles = max_line_cycles_q;
  assign line_number     = line_number_q;
  assign line_accepted   = line_accepted_q;
  assign line_dropped    = line_dropped_q;

endmodule
