// Edge extractor: 3x3 gradient over three lines, subpixel edges, list of the strongest.
module cgp_edge #(
  parameter int EDGES_PER_LINE = 16
) (
  input  logic        clk,               // channel region clock
  input  logic        rst_n,
  input  logic        cam_clear,
  input  logic        scan_en,
  input  logic        region_on,

  // FIFO HEAD
  input  logic        head_valid,
  input  logic        head_line_start,
  input  logic [7:0]  head_pixel,
  output logic        pop,

  // SETTINGS
  input  logic [9:0]  edge_threshold,

  // LINE EVENTS
  output logic        line_done,
  output logic        line_cut,
  output logic        cycles_valid,
  output logic [15:0] cycles,
  output logic        busy,

  // HELD LIST
  input  logic        decide_valid,
  input  logic        held_shift,
  output logic [4:0]  held_count,
  output logic [3:0][24:0] held_head   // first held entries {polarity, strength, position}
);

  localparam int E         = EDGES_PER_LINE;
  localparam int RANK_BITS = $clog2(E);
  localparam int LATENCY   = 16;       // from taking pixel 1023 to line_done

  // PIXEL STAGES 0 TO 4
  logic            accept;
  logic [9:0]      index_next;
  logic [9:0]      index_q;            // pixel index of stage 0
  logic            line_open_q;        // a line has started and is not yet complete
  logic            row_q;              // line-store row of the current line
  logic            line_cut_q;
  logic [15:0]     cycle_count_q;
  logic [15:0]     cycles_q;
  logic [4:0]      pix_valid_q;
  logic [4:0]      pix_start_q;
  logic [4:0]      pix_last_q;
  logic [4:0][7:0] pix_value_q;
  logic [4:1][1:0] pix_offset_q;

  // LINE STORE
  logic            read_a;
  logic            read_b;
  logic            write_c;
  logic            read_b_pending_q;
  logic [2:0]      read_a_token_q;
  logic [2:0]      read_b_token_q;
  logic            store_req;
  logic [8:0]      store_addr;
  logic [31:0]     store_rdata;
  logic [23:0]     word_bytes_q;
  logic            word_a_gclk;
  logic            word_b_gclk;
  logic [31:0]     word_a_q;           // line n-2
  logic [31:0]     word_b_q;           // line n-1

  // COLUMN SUM AND GRADIENT
  logic            sum_valid_q;
  logic            sum_start_q;
  logic            sum_last_q;
  logic [1:0]      sum_offset_q;
  logic [8:0]      sum_value_q;
  logic [9:0]      col_next;
  logic            col_valid_q;
  logic            col_start_q;
  logic            col_last_q;
  logic [9:0]      col_value_q;
  logic [9:0]      col_prev1_q;
  logic [9:0]      col_prev2_q;
  logic            col_seen2_q;        // col[x-2] belongs to this line
  logic            grad_ok;
  logic            grad_valid_q;
  logic            grad_start_q;
  logic            grad_last_q;
  logic [9:0]      grad_mag_q;
  logic            grad_pol_q;

  // CANDIDATE TEST
  logic [9:0]      threshold_q;
  logic [9:0]      mag_prev1_q;        // M[y], the centre
  logic [9:0]      mag_prev2_q;        // M[y-1]
  logic            pol_prev1_q;
  logic [9:0]      centre_index_q;     // y
  logic            candidate;
  logic            num_negative;
  logic [9:0]      num_abs;
  logic [10:0]     den_half;

  // SUBPIXEL DIVIDER, STAGE 0 IS THE CANDIDATE REGISTER
  logic [4:0]       div_valid_q;
  logic [4:0]       div_start_q;
  logic [4:0]       div_last_q;
  logic [4:0]       div_pol_q;
  logic [4:0][9:0]  div_strength_q;
  logic [4:0][9:0]  div_index_q;
  logic [4:0]       div_negative_q;
  logic [9:0]       div_num_q;         // |num|
  logic [9:0]       div_rem1_q;        // partial remainders, below den
  logic [10:0]      div_rem2_q;
  logic [10:0]      div_rem3_q;
  logic             fits1;
  logic [11:0]      partial2;
  logic [11:0]      partial3;
  logic [11:0]      partial4;
  logic [11:0]      trial2;
  logic [11:0]      trial3;
  logic [3:0][10:0] div_den_q;
  logic [9:0]       div_quot_q;        // 1, 2, 3 and 4 bits after stages 1 to 4
  logic [3:0]       quotient;

  // LIST INSERTION
  logic [13:0]                   position;
  logic [E-1:0]                  entry_valid;
  logic [E-1:0]                  weaker;
  logic [E-1:0]                  weakest;
  logic [E-1:0]                  shift_from;
  logic                          list_full;
  logic                          enter;
  logic                          ins_valid_q;
  logic                          ins_start_q;
  logic                          ins_last_q;
  logic                          ins_full_q;
  logic [E-1:0]                  ins_weaker_q;
  logic [E-1:0]                  ins_shift_q;
  logic [24:0]                   ins_entry_q;
  logic [RANK_BITS-1:0]          ins_rank;
  logic [E-1:0][RANK_BITS-1:0]   rank_next;
  logic [E-1:0]                  not_weaker;
  logic                          list_gclk;
  logic [4:0]                    list_count_q;
  logic [E-1:0][24:0]            list_entry_q;
  logic [E-1:0][RANK_BITS-1:0]   list_rank_q;   // entries weaker than this one

  // HELD LIST
  logic                          copy_q;
  logic                          awaiting_q;
  logic                          line_done_q;
  logic                          held_gclk;
  logic [4:0]                    held_count_q;
  logic [E-1:0][24:0]            held_entry_q;

  // PIXEL INTAKE
  // The region clock only ticks after a cycle with region_on high, so a pop
  // without it would advance the FIFO and lose the pixel.
  assign pop        = head_valid & region_on & ~cam_clear;
  assign accept     = pop & (head_line_start | line_open_q);
  assign index_next = head_line_start ? 10'd0 : index_q + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q[0] <= 1'b0;
      pix_start_q[0] <= 1'b0;
      pix_last_q[0]  <= 1'b0;
      line_open_q    <= 1'b0;
      line_cut_q     <= 1'b0;
      index_q        <= '0;
      row_q          <= 1'b0;
    end else if (cam_clear) begin
      pix_valid_q[0] <= 1'b0;
      pix_start_q[0] <= 1'b0;
      pix_last_q[0]  <= 1'b0;
      line_open_q    <= 1'b0;
      line_cut_q     <= 1'b0;
    end else begin
      pix_valid_q[0] <= accept;
      pix_start_q[0] <= accept & head_line_start;
      pix_last_q[0]  <= accept & (index_next == 10'd1023);
      line_cut_q     <= accept & head_line_start & line_open_q;
      if (accept) begin
        index_q     <= index_next;
        line_open_q <= (index_next != 10'd1023);
        if (head_line_start) begin
          row_q <= ~row_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pix_value_q[0] <= head_pixel;
  end

  // LINE CYCLES
  // The count runs from the cycle the first pixel is taken. It is latched
  // with the fixed drain latency at pixel 1023, because the next line may
  // start before line_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= '0;
      cycles_q      <= '0;
    end else begin
      if (accept & head_line_start) begin
        cycle_count_q <= 16'd1;
      end else if (cycle_count_q != 16'hffff) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end
      if (accept & (index_next == 10'd1023)) begin
        cycles_q <= cycle_count_q + 16'(LATENCY);
      end
    end
  end

  // LINE STORE ACCESSES
  // Per word: read line n-2 with pixel 0, read line n-1 in the next cycle,
  // write line n over line n-2 with pixel 3. A line_start right after pixel 0
  // is the only clash; it wins, and the cut line loses its line n-1 word.
  assign read_a     = pix_valid_q[0] & (index_q[1:0] == 2'd0);
  assign write_c    = pix_valid_q[0] & (index_q[1:0] == 2'd3);
  assign read_b     = read_b_pending_q & ~read_a;
  assign store_req  = read_a | read_b | write_c;
  assign store_addr = {row_q ^ read_b, index_q[9:2]};

  cgp_sram_512x32 u_line_store (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (store_req),
    .write (write_c),
    .addr  (store_addr),
    .wdata ({pix_value_q[0], word_bytes_q}),
    .rdata (store_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_b_pending_q <= 1'b0;
      read_a_token_q   <= '0;
      read_b_token_q   <= '0;
    end else if (cam_clear) begin
      read_b_pending_q <= 1'b0;
      read_a_token_q   <= '0;
      read_b_token_q   <= '0;
    end else begin
      read_b_pending_q <= read_a;
      read_a_token_q   <= {read_a_token_q[1:0], read_a};
      read_b_token_q   <= {read_b_token_q[1:0], read_b};
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid_q[0] & (index_q[1:0] == 2'd0)) begin
      word_bytes_q[7:0] <= pix_value_q[0];
    end
    if (pix_valid_q[0] & (index_q[1:0] == 2'd1)) begin
      word_bytes_q[15:8] <= pix_value_q[0];
    end
    if (pix_valid_q[0] & (index_q[1:0] == 2'd2)) begin
      word_bytes_q[23:16] <= pix_value_q[0];
    end
  end

  // Words of lines n-2 and n-1, held until the next word's read returns
  cgp_clock_gate u_word_a_gate (
    .clk     (clk),
    .enable  (read_a_token_q[2]),
    .scan_en (scan_en),
    .gclk    (word_a_gclk)
  );

  cgp_clock_gate u_word_b_gate (
    .clk     (clk),
    .enable  (read_b_token_q[2]),
    .scan_en (scan_en),
    .gclk    (word_b_gclk)
  );

  always_ff @(posedge word_a_gclk) begin
    word_a_q <= store_rdata;
  end

  always_ff @(posedge word_b_gclk) begin
    word_b_q <= store_rdata;
  end

  // PIXEL DELAY
  // Stage 4 meets the line n-2 word and stage 5 the line n-1 word, each
  // valid from the cycle after its read returns until the next word's does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q[4:1] <= '0;
      pix_start_q[4:1] <= '0;
      pix_last_q[4:1]  <= '0;
    end else if (cam_clear) begin
      pix_valid_q[4:1] <= '0;
      pix_start_q[4:1] <= '0;
      pix_last_q[4:1]  <= '0;
    end else begin
      pix_valid_q[4:1] <= pix_valid_q[3:0];
      pix_start_q[4:1] <= pix_start_q[3:0];
      pix_last_q[4:1]  <= pix_last_q[3:0];
    end
  end

  always_ff @(posedge clk) begin
    pix_value_q[4:1]  <= pix_value_q[3:0];
    pix_offset_q[1]   <= index_q[1:0];
    pix_offset_q[4:2] <= pix_offset_q[3:1];
  end

  // COLUMN SUM
  assign col_next = sum_value_q + {word_b_q[8*sum_offset_q +: 8], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_start_q <= 1'b0;
      sum_last_q  <= 1'b0;
      col_valid_q <= 1'b0;
      col_start_q <= 1'b0;
      col_last_q  <= 1'b0;
    end else if (cam_clear) begin
      sum_valid_q <= 1'b0;
      sum_start_q <= 1'b0;
      sum_last_q  <= 1'b0;
      col_valid_q <= 1'b0;
      col_start_q <= 1'b0;
      col_last_q  <= 1'b0;
    end else begin
      sum_valid_q <= pix_valid_q[4];
      sum_start_q <= pix_start_q[4];
      sum_last_q  <= pix_last_q[4];
      col_valid_q <= sum_valid_q;
      col_start_q <= sum_start_q;
      col_last_q  <= sum_last_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_value_q  <= {1'b0, pix_value_q[4]} + {1'b0, word_a_q[8*pix_offset_q[4] +: 8]};
    sum_offset_q <= pix_offset_q[4];
    col_value_q  <= col_next;
  end

  // GRADIENT
  // col_value_q is col[x]; G[x-1] = col[x] - col[x-2] exists from x = 2.
  assign grad_ok = col_valid_q & ~col_start_q & col_seen2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_seen2_q  <= 1'b0;
      grad_valid_q <= 1'b0;
      grad_start_q <= 1'b0;
      grad_last_q  <= 1'b0;
    end else if (cam_clear) begin
      col_seen2_q  <= 1'b0;
      grad_valid_q <= 1'b0;
      grad_start_q <= 1'b0;
      grad_last_q  <= 1'b0;
    end else begin
      if (col_valid_q) begin
        col_seen2_q <= ~col_start_q;
      end
      grad_valid_q <= grad_ok;
      grad_start_q <= col_start_q;
      grad_last_q  <= col_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid_q) begin
      col_prev1_q <= col_value_q;
      col_prev2_q <= col_prev1_q;
    end
    grad_pol_q <= (col_value_q > col_prev2_q);
    grad_mag_q <= (col_value_q > col_prev2_q) ? col_value_q - col_prev2_q : col_prev2_q - col_value_q;
  end

  // CANDIDATE TEST
  // grad_mag_q is M[y+1]; the centre y and its left neighbour are in the history.
  assign candidate = grad_valid_q & (centre_index_q >= 10'd2)
                   & (mag_prev1_q >= threshold_q)
                   & (mag_prev1_q > mag_prev2_q)
                   & (mag_prev1_q >= grad_mag_q);
  assign num_negative = (grad_mag_q < mag_prev2_q);
  assign num_abs      = num_negative ? mag_prev2_q - grad_mag_q : grad_mag_q - mag_prev2_q;
  assign den_half     = {mag_prev1_q, 1'b0} - {1'b0, mag_prev2_q} - {1'b0, grad_mag_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_index_q <= '0;
      div_valid_q[0] <= 1'b0;
      div_start_q[0] <= 1'b0;
      div_last_q[0]  <= 1'b0;
    end else if (cam_clear) begin
      centre_index_q <= '0;
      div_valid_q[0] <= 1'b0;
      div_start_q[0] <= 1'b0;
      div_last_q[0]  <= 1'b0;
    end else begin
      if (grad_start_q) begin
        centre_index_q <= '0;
      end else if (grad_valid_q) begin
        centre_index_q <= centre_index_q + 10'd1;
      end
      div_valid_q[0] <= candidate;
      div_start_q[0] <= grad_start_q;
      div_last_q[0]  <= grad_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grad_start_q) begin
      threshold_q <= edge_threshold;
    end
    if (grad_valid_q) begin
      mag_prev1_q <= grad_mag_q;
      mag_prev2_q <= mag_prev1_q;
      pol_prev1_q <= grad_pol_q;
    end
    div_pol_q[0]      <= pol_prev1_q;
    div_strength_q[0] <= mag_prev1_q;
    div_index_q[0]    <= centre_index_q;
    div_negative_q[0] <= num_negative;
    div_num_q         <= num_abs;
    div_den_q[0]      <= den_half;
  end

  // SUBPIXEL DIVIDER
  // q = 8*|num| / den_half by long division, one quotient bit per stage.
  // The dividend's top bits (|num| >> 1) are already below den_half because
  // q is at most 8, so the first stage brings down |num|[0] and the others 0.
  // The first remainder is then at most |num| and fits 10 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_valid_q[4:1] <= '0;
      div_start_q[4:1] <= '0;
      div_last_q[4:1]  <= '0;
    end else if (cam_clear) begin
      div_valid_q[4:1] <= '0;
      div_start_q[4:1] <= '0;
      div_last_q[4:1]  <= '0;
    end else begin
      div_valid_q[4:1] <= div_valid_q[3:0];
      div_start_q[4:1] <= div_start_q[3:0];
      div_last_q[4:1]  <= div_last_q[3:0];
    end
  end

  assign fits1    = ({1'b0, div_num_q} >= div_den_q[0]);
  assign partial2 = {1'b0, div_rem1_q, 1'b0};
  assign trial2   = partial2 - {1'b0, div_den_q[1]};
  assign partial3 = {div_rem2_q, 1'b0};
  assign trial3   = partial3 - {1'b0, div_den_q[2]};
  assign partial4 = {div_rem3_q, 1'b0};

  always_ff @(posedge clk) begin
    div_rem1_q          <= fits1 ? div_num_q - div_den_q[0][9:0] : div_num_q;
    div_rem2_q          <= trial2[11] ? partial2[10:0] : trial2[10:0];
    div_rem3_q          <= trial3[11] ? partial3[10:0] : trial3[10:0];
    div_den_q[3:1]      <= div_den_q[2:0];
    div_quot_q[0]       <= fits1;
    div_quot_q[2:1]     <= {div_quot_q[0], ~trial2[11]};
    div_quot_q[5:3]     <= {div_quot_q[2:1], ~trial3[11]};
    div_quot_q[9:6]     <= {div_quot_q[5:3], (partial4 >= {1'b0, div_den_q[3]})};
    div_pol_q[4:1]      <= div_pol_q[3:0];
    div_strength_q[4:1] <= div_strength_q[3:0];
    div_index_q[4:1]    <= div_index_q[3:0];
    div_negative_q[4:1] <= div_negative_q[3:0];
  end

  assign quotient = div_quot_q[9:6];

  // LIST COMPARISON
  // The list is in position order and every candidate has the highest
  // position so far, so an entry is weaker than it only on strength.
  assign position  = {div_index_q[4], 4'b0000} + (div_negative_q[4] ? -{10'd0, quotient} : {10'd0, quotient});
  assign list_full = (list_count_q == 5'(E));

  for (genvar i = 0; i < E; i++) begin : g_compare
    logic [9:0] strength;

    assign strength       = list_entry_q[i][23:14];
    assign entry_valid[i] = (5'(i) < list_count_q);
    assign weaker[i]      = entry_valid[i] & (strength < div_strength_q[4]);
    assign weakest[i]     = list_full & (list_rank_q[i] == '0);
  end

  // Entries from the weakest one up move down by one
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < E; i++) begin
      below         = below | weakest[i];
      shift_from[i] = below;
    end
  end

  assign enter = div_valid_q[4] & (~list_full | (|weaker));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_valid_q <= 1'b0;
      ins_start_q <= 1'b0;
      ins_last_q  <= 1'b0;
    end else if (cam_clear) begin
      ins_valid_q <= 1'b0;
      ins_start_q <= 1'b0;
      ins_last_q  <= 1'b0;
    end else begin
      ins_valid_q <= enter;
      ins_start_q <= div_start_q[4];
      ins_last_q  <= div_last_q[4];
    end
  end

  always_ff @(posedge clk) begin
    ins_full_q   <= list_full;
    ins_weaker_q <= weaker;
    ins_shift_q  <= shift_from;
    ins_entry_q  <= {div_pol_q[4], div_strength_q[4], position};
  end

  // LIST UPDATE
  // A full list drops its rank-0 entry, closes the gap and takes the
  // candidate at the end. Ranks count the entries weaker than each one.
  assign not_weaker = ~ins_weaker_q;

  always_comb begin
    ins_rank = '0;
    for (int i = 0; i < E; i++) begin
      ins_rank     = ins_rank + RANK_BITS'(ins_weaker_q[i]);
      rank_next[i] = list_rank_q[i] + RANK_BITS'(not_weaker[i]) - RANK_BITS'(ins_full_q);
    end
    ins_rank = ins_rank - RANK_BITS'(ins_full_q);
  end

  cgp_clock_gate u_list_gate (
    .clk     (clk),
    .enable  (ins_valid_q),
    .scan_en (scan_en),
    .gclk    (list_gclk)
  );

  always_ff @(posedge list_gclk) begin
    for (int i = 0; i < E; i++) begin
      if (ins_full_q) begin
        if (i == E - 1) begin
          list_entry_q[i] <= ins_entry_q;
          list_rank_q[i]  <= ins_rank;
        end else if (ins_shift_q[i]) begin
          list_entry_q[i] <= list_entry_q[i+1];
          list_rank_q[i]  <= rank_next[i+1];
        end else begin
          list_rank_q[i]  <= rank_next[i];
        end
      end else if (5'(i) == list_count_q) begin
        list_entry_q[i] <= ins_entry_q;
        list_rank_q[i]  <= ins_rank;
      end else begin
        list_rank_q[i]  <= rank_next[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count_q <= '0;
    end else if (cam_clear | ins_start_q) begin
      list_count_q <= '0;
    end else if (ins_valid_q & ~ins_full_q) begin
      list_count_q <= list_count_q + 5'd1;
    end
  end

  // HELD LIST
  // The list is copied the cycle after the last pixel's candidate test has
  // left the insertion stage; the ray unit shifts it out entry by entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_q       <= 1'b0;
      awaiting_q   <= 1'b0;
      line_done_q  <= 1'b0;
      held_count_q <= '0;
    end else if (cam_clear) begin
      copy_q       <= 1'b0;
      awaiting_q   <= 1'b0;
      line_done_q  <= 1'b0;
    end else begin
      copy_q      <= ins_last_q;
      line_done_q <= copy_q;
      if (copy_q) begin
        awaiting_q   <= 1'b1;
        held_count_q <= list_count_q;
      end else if (decide_valid) begin
        awaiting_q   <= 1'b0;
      end
    end
  end

  cgp_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (copy_q | held_shift),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    if (copy_q) begin
      held_entry_q <= list_entry_q;
    end else begin
      held_entry_q[E-2:0] <= held_entry_q[E-1:1];
    end
  end

  // OUTPUTS
  assign line_done    = line_done_q;
  assign line_cut     = line_cut_q;
  assign cycles_valid = line_done_q;
  assign cycles       = cycles_q;
  assign held_count   = held_count_q;
  assign held_head    = held_entry_q[3:0];

  assign busy = (|pix_valid_q) | sum_valid_q | col_valid_q
              | grad_valid_q | grad_start_q
              | (|div_valid_q) | (|div_start_q) | (|div_last_q)
              | ins_valid_q | ins_start_q | ins_last_q
              | read_b_pending_q | (|read_a_token_q) | (|read_b_token_q)
              | copy_q | awaiting_q;

endmodule
