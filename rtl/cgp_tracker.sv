// Wire tracker: 64 hypotheses, point assignment, record hand-off.
module cgp_tracker #(
  parameter int EDGES_PER_LINE = 16
) (
  input  logic        clk,               // tracker regional clock
  input  logic        rst_n,

  // POINTS FROM THE MATCHER
  input  logic        point_valid,
  input  logic [32:0] point_data,
  input  logic        points_end,
  input  logic [15:0] points_line,
  output logic        idle,              // a point list can be taken

  // SETTINGS
  input  logic [15:0] gate_x,
  input  logic [15:0] gate_h,
  input  logic [3:0]  max_miss,

  // RECORDS TO THE OUTPUT FIFO
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,

  // STATUS
  output logic        busy,              // also high while records of the last line wait
  output logic        tracker_full,      // pulse for each new wire without a slot
  output logic        records_dropped,   // pulse for each record dropped
  output logic        overrun,
  output logic        cycles_valid,
  output logic [15:0] cycles,
  output logic [6:0]  active_wires
);

  localparam int POINTS = EDGES_PER_LINE;

  // Last search result reaches the owner registers this many cycles after the last read.
  localparam int DRAIN_CYCLES = $clog2(POINTS) + 7;

  // Choice codes above every point index.
  localparam logic [4:0] CHOICE_NONE = 5'd30;
  localparam logic [4:0] CHOICE_NEW  = 5'd31;

  // Store words of hypothesis h: 8h velocities {VX, VH}, 8h+1 to 8h+3 unused,
  // 8h+4 and 8h+5 record bank 0, 8h+6 and 8h+7 record bank 1. Record word A is
  // {X, H}, word B holds MISSES [7:4] and the record flags [2:0].
  // The last record written is also the hypothesis state, so an update reads
  // the bank of the previous update and writes the other one.

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    DRAIN,
    CREATE,
    UPDATE,
    FINISH
  } state_t;

  state_t state_q;
  logic   running;

  assign running = state_q != IDLE;
  assign idle    = ~running;

  // POINT COLLECTION
  logic [POINTS-1:0][32:0] points_q;
  logic [4:0]              point_count_q;
  logic                    collecting_q;
  logic                    discard_q;      // rest of a line lost to an overrun
  logic                    overrun_q;
  logic                    point_store;
  logic                    line_start;

  assign point_store = point_valid & ~running & ~discard_q & (point_count_q < 5'(POINTS));
  assign line_start  = points_end & ~running & ~discard_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count_q <= '0;
      collecting_q  <= 1'b0;
      discard_q     <= 1'b0;
      overrun_q     <= 1'b0;
    end else begin
      if (state_q == FINISH) begin
        point_count_q <= '0;
      end else if (point_store) begin
        point_count_q <= point_count_q + 1'b1;
      end

      if (points_end) begin
        collecting_q <= 1'b0;
      end else if (point_store) begin
        collecting_q <= 1'b1;
      end

      if (points_end) begin
        discard_q <= 1'b0;
      end else if (point_valid && running) begin
        discard_q <= 1'b1;
      end

      overrun_q <= running & ~discard_q & (point_valid | points_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POINTS; k++) begin
      if (point_store && point_count_q == 5'(k)) begin
        points_q[k] <= point_data;
      end
    end
  end

  // SETTINGS COPY
  logic [15:0] gate_x_q;
  logic [15:0] gate_h_q;
  logic [3:0]  max_miss_q;
  logic [15:0] line_q;

  always_ff @(posedge clk) begin
    if (line_start) begin
      gate_x_q   <= gate_x;
      gate_h_q   <= gate_h;
      max_miss_q <= max_miss;
      line_q     <= points_line;
    end
  end

  // HYPOTHESIS FLAGS, CHOICES AND POINT OWNERS
  logic [63:0]             active_q;
  logic [6:0]              wire_count_q;
  logic [4:0]              choice_q [64];
  logic [POINTS-1:0]       owner_found_q;
  logic [POINTS-1:0][16:0] owner_cost_q;
  logic [POINTS-1:0][5:0]  owner_slot_q;
  logic                    write_bank_q;
  logic                    read_bank;
  logic [63:0]             slot_live;
  logic [63:0]             slot_live_after;

  assign read_bank = ~write_bank_q;

  // The search visits every active slot. The update skips the wires started on this line,
  // which carry the new-wire choice code.
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      slot_live[s] = active_q[s]
                   & (((state_q != CREATE) && (state_q != UPDATE)) || (choice_q[s] != CHOICE_NEW));
    end
  end

  assign slot_live_after = {1'b0, slot_live[63:1]};

  // FREE SLOT
  // The lowest inactive slot is registered. A new wire sets its flag eight cycles before
  // the next point is looked at, so the register has always caught up.
  logic [63:0]      free_found_tree [7];
  logic [63:0][5:0] free_index_tree [7];
  logic             free_found_q;
  logic [5:0]       free_slot_q;

  always_comb begin
    for (int level = 0; level <= 6; level++) begin
      free_found_tree[level] = '0;
      free_index_tree[level] = '0;
    end
    for (int s = 0; s < 64; s++) begin
      free_found_tree[0][s] = ~active_q[s];
      free_index_tree[0][s] = 6'(s);
    end
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        free_found_tree[level][node] = free_found_tree[level-1][2*node] | free_found_tree[level-1][2*node+1];
        free_index_tree[level][node] = free_found_tree[level-1][2*node] ? free_index_tree[level-1][2*node]
                                                                          : free_index_tree[level-1][2*node+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found_q <= 1'b0;
      free_slot_q  <= '0;
    end else begin
      free_found_q <= free_found_tree[6][0];
      free_slot_q  <= free_index_tree[6][0];
    end
  end

  // SEQUENCER
  logic [5:0]  slot_q;
  logic        live_q;                   // slot_q is visited
  logic [3:0]  step_q;
  logic [4:0]  point_index_q;
  logic [3:0]  drain_q;
  logic [5:0]  new_slot_q;
  logic        advance;
  logic        create_done;
  logic        create_owned;
  logic        create_new;
  logic        create_full;
  logic        owned_q;
  logic        drop;

  assign advance = ((state_q == SEARCH) && (!live_q || step_q == 4'd1))
                || ((state_q == UPDATE) && (!live_q || step_q == 4'd8));

  always_comb begin
    create_owned = 1'b0;
    for (int k = 0; k < POINTS; k++) begin
      if (point_index_q == 5'(k)) begin
        create_owned = owner_found_q[k];
      end
    end
  end

  assign create_done = point_index_q == point_count_q;
  assign create_new  = (state_q == CREATE) && (step_q == 4'd0) && !create_done && !create_owned && free_found_q;
  assign create_full = (state_q == CREATE) && (step_q == 4'd0) && !create_done && !create_owned && !free_found_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      slot_q        <= '0;
      live_q        <= 1'b0;
      step_q        <= '0;
      point_index_q <= '0;
      drain_q       <= '0;
      new_slot_q    <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (line_start) begin
            state_q <= SEARCH;
            slot_q  <= '0;
            step_q  <= '0;
            live_q  <= slot_live[0];
          end
        end

        SEARCH,
        UPDATE: begin
          if (advance) begin
            step_q <= '0;
            if (slot_q == 6'd63) begin
              if (state_q == SEARCH) begin
                state_q <= DRAIN;
                drain_q <= 4'(DRAIN_CYCLES - 1);
              end else begin
                state_q <= FINISH;
              end
            end else begin
              slot_q <= slot_q + 1'b1;
              live_q <= slot_live_after[slot_q];
            end
          end else begin
            step_q <= step_q + 1'b1;
          end
        end

        DRAIN: begin
          if (drain_q == '0) begin
            state_q       <= CREATE;
            point_index_q <= '0;
            step_q        <= '0;
          end else begin
            drain_q <= drain_q - 1'b1;
          end
        end

        CREATE: begin
          if (step_q == 4'd0) begin
            if (create_done) begin
              state_q <= UPDATE;
              slot_q  <= '0;
              live_q  <= slot_live[0];
            end else if (create_new) begin
              step_q     <= 4'd1;
              new_slot_q <= free_slot_q;
            end else begin
              point_index_q <= point_index_q + 1'b1;
            end
          end else if (step_q == 4'd7) begin
            step_q        <= '0;
            point_index_q <= point_index_q + 1'b1;
          end else begin
            step_q <= step_q + 1'b1;
          end
        end

        FINISH: begin
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ACTIVE FLAGS AND WIRE COUNT
  logic update_drop;

  assign update_drop = (state_q == UPDATE) && live_q && (step_q == 4'd6) && drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= '0;
      wire_count_q <= '0;
      write_bank_q <= 1'b0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (create_new && free_slot_q == 6'(s)) begin
          active_q[s] <= 1'b1;
        end else if (update_drop && slot_q == 6'(s)) begin
          active_q[s] <= 1'b0;
        end
      end

      if (create_new) begin
        wire_count_q <= wire_count_q + 1'b1;
      end else if (update_drop) begin
        wire_count_q <= wire_count_q - 1'b1;
      end

      if (state_q == FINISH) begin
        write_bank_q <= ~write_bank_q;
      end
    end
  end

  // STORE READS FOR THE SEARCH
  // The search reads word A and then the velocities of each visited slot, and the slot
  // number travels with the second read.
  logic            search_position;
  logic            search_velocity;
  logic [2:0]      position_fetch_q;
  logic [2:0]      velocity_fetch_q;
  logic [2:0][5:0] velocity_slot_q;
  logic [31:0]     store_rdata;

  assign search_position = (state_q == SEARCH) && live_q && (step_q == 4'd0);
  assign search_velocity = (state_q == SEARCH) && live_q && (step_q == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_fetch_q <= '0;
      velocity_fetch_q <= '0;
    end else begin
      position_fetch_q <= {position_fetch_q[1:0], search_position};
      velocity_fetch_q <= {velocity_fetch_q[1:0], search_velocity};
    end
  end

  always_ff @(posedge clk) begin
    velocity_slot_q <= {velocity_slot_q[1:0], slot_q};
  end

  // PREDICTION
  logic        window;                   // update window of a visited slot
  logic [31:0] position_q;               // {X, H}
  logic [31:0] velocity_q;               // {VX, VH}
  logic        predict_valid_q;
  logic [5:0]  predict_slot_q;
  logic [15:0] predict_x_q;
  logic [15:0] predict_h_q;

  assign window = (state_q == UPDATE) && live_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid_q <= 1'b0;
    end else begin
      predict_valid_q <= velocity_fetch_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (position_fetch_q[2] || (window && step_q == 4'd3)) begin
      position_q <= store_rdata;
    end
    if (velocity_fetch_q[2] || (window && step_q == 4'd4)) begin
      velocity_q     <= store_rdata;
      predict_slot_q <= velocity_slot_q[2];
      predict_x_q    <= position_q[31:16] + store_rdata[31:16];
      predict_h_q    <= position_q[15:0] + store_rdata[15:0];
    end
  end

  // SEARCH
  logic [POINTS-1:0][31:0] point_positions;
  logic                    best_valid;
  logic [5:0]              best_slot;
  logic                    best_found;
  logic [16:0]             best_cost;
  logic [4:0]              best_index;

  always_comb begin
    for (int k = 0; k < POINTS; k++) begin
      point_positions[k] = points_q[k][31:0];
    end
  end

  cgp_tracker_search #(
    .POINTS (POINTS)
  ) u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .predict_valid (predict_valid_q),
    .predict_slot  (predict_slot_q),
    .predict_x     (predict_x_q),
    .predict_h     (predict_h_q),
    .points        (point_positions),
    .point_count   (point_count_q),
    .gate_x        (gate_x_q),
    .gate_h        (gate_h_q),
    .best_valid    (best_valid),
    .best_slot     (best_slot),
    .best_found    (best_found),
    .best_cost     (best_cost),
    .best_index    (best_index)
  );

  // POINT OWNERS
  // A point goes to the first hypothesis, in slot order, with the least cost.
  // Search results come at most every second cycle, so the owner read in the
  // first stage always sees the write of the previous result.
  logic                    claim_valid_q;
  logic [5:0]              claim_slot_q;
  logic                    claim_found_q;
  logic [16:0]             claim_cost_q;
  logic [4:0]              claim_index_q;
  logic                    claim_held_q;   // point already owned
  logic [16:0]             claim_held_cost_q;
  logic                    claim_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid_q <= 1'b0;
    end else begin
      claim_valid_q <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot_q      <= best_slot;
    claim_found_q     <= best_found;
    claim_cost_q      <= best_cost;
    claim_index_q     <= best_index;
    claim_held_q      <= 1'b0;
    claim_held_cost_q <= '0;
    for (int k = 0; k < POINTS; k++) begin
      if (best_index == 5'(k)) begin
        claim_held_q      <= owner_found_q[k];
        claim_held_cost_q <= owner_cost_q[k];
      end
    end
  end

  assign claim_take = claim_valid_q & claim_found_q & (~claim_held_q | (claim_cost_q < claim_held_cost_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_found_q <= '0;
    end else begin
      for (int k = 0; k < POINTS; k++) begin
        if (line_start) begin
          owner_found_q[k] <= 1'b0;
        end else if (claim_take && claim_index_q == 5'(k)) begin
          owner_found_q[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POINTS; k++) begin
      if (claim_take && claim_index_q == 5'(k)) begin
        owner_cost_q[k] <= claim_cost_q;
        owner_slot_q[k] <= claim_slot_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (claim_valid_q && claim_slot_q == 6'(s)) begin
        choice_q[s] <= claim_found_q ? claim_index_q : CHOICE_NONE;
      end else if (create_new && free_slot_q == 6'(s)) begin
        choice_q[s] <= CHOICE_NEW;
      end
    end
  end

  // UPDATE DATAPATH
  logic [4:0]  choice_sel_q;
  logic [32:0] point_q;
  logic [4:0]  point_sel;
  logic [32:0] point_mux;
  logic        point_chosen;
  logic [5:0]  owner_slot_mux;
  logic [3:0]  misses_q;
  logic [15:0] error_x_q;                // error >>> 1
  logic [15:0] error_h_q;
  logic [16:0] error_x;
  logic [16:0] error_h;

  assign point_sel = (state_q == CREATE) ? point_index_q : choice_sel_q;
  assign error_x   = {point_q[31], point_q[31:16]} - {predict_x_q[15], predict_x_q};
  assign error_h   = {1'b0, point_q[15:0]} - {1'b0, predict_h_q};

  always_comb begin
    point_mux      = '0;
    point_chosen      = 1'b0;
    owner_slot_mux = '0;
    for (int k = 0; k < POINTS; k++) begin
      if (point_sel == 5'(k)) begin
        point_mux      = points_q[k];
        point_chosen      = 1'b1;
        owner_slot_mux = owner_slot_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window && step_q == 4'd0) begin
      choice_sel_q <= choice_q[slot_q];
    end
    if ((window && step_q == 4'd1) || create_new) begin
      point_q <= point_mux;
    end
    if (window && step_q == 4'd5) begin
      misses_q  <= store_rdata[7:4];
      error_x_q <= error_x[16:1];
      error_h_q <= error_h[16:1];
    end
  end

  // Ownership is settled in the search, so the chosen point belongs to this slot only if it won.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_q <= 1'b0;
    end else if (window && step_q == 4'd1) begin
      owned_q <= point_chosen && owner_slot_mux == slot_q;
    end
  end

  logic [4:0]  misses_next;
  logic [15:0] new_x;
  logic [15:0] new_h;
  logic [15:0] new_vx;
  logic [15:0] new_vh;
  logic [31:0] update_position;
  logic [31:0] update_flags;

  assign misses_next = {1'b0, misses_q} + 5'd1;
  assign drop        = !owned_q && (misses_next > {1'b0, max_miss_q});

  assign new_x  = predict_x_q + error_x_q;
  assign new_h  = predict_h_q + error_h_q;
  assign new_vx = velocity_q[31:16] + {error_x_q[15], error_x_q[15:1]};
  assign new_vh = velocity_q[15:0] + {error_h_q[15], error_h_q[15:1]};

  assign update_position = owned_q ? {new_x, new_h} : {predict_x_q, predict_h_q};
  assign update_flags    = owned_q ? {24'h0, 4'd0, 1'b0, 1'b1, 1'b0, point_q[32]}
                                   : {24'h0, misses_next[3:0], 4'b0000};

  // STORE PORT
  // The update has the port first. The feeder reads only in cycles the update
  // leaves free, and never while new wires are written.
  logic        update_req;
  logic        update_write;
  logic [8:0]  update_addr;
  logic [31:0] update_wdata;
  logic        port_free;
  logic        feed_req;
  logic [8:0]  feed_addr;
  logic        store_req;
  logic        store_write;
  logic [8:0]  store_addr;
  logic [31:0] store_wdata;

  always_comb begin
    update_req   = 1'b0;
    update_write = 1'b0;
    update_addr  = '0;
    update_wdata = '0;
    port_free    = 1'b1;

    case (state_q)
      SEARCH: begin
        if (live_q) begin
          update_req  = 1'b1;
          update_addr = (step_q == 4'd0) ? {slot_q, 1'b1, read_bank, 1'b0} : {slot_q, 3'b000};
        end
        port_free = !update_req;
      end

      CREATE: begin
        update_req   = create_new || (step_q != 4'd0);
        update_write = 1'b1;
        update_addr  = {(step_q == 4'd0) ? free_slot_q : new_slot_q, step_q[2:0]};
        case (step_q[2:0])
          3'd4,
          3'd6:    update_wdata = point_q[31:0];
          3'd5,
          3'd7:    update_wdata = {24'h0, 4'd0, 1'b0, 1'b0, 1'b1, point_q[32]};
          default: update_wdata = '0;
        endcase
        port_free = 1'b0;
      end

      UPDATE: begin
        if (live_q) begin
          case (step_q)
            4'd0: begin
              update_req  = 1'b1;
              update_addr = {slot_q, 1'b1, read_bank, 1'b0};
            end
            4'd1: begin
              update_req  = 1'b1;
              update_addr = {slot_q, 3'b000};
            end
            4'd2: begin
              update_req  = 1'b1;
              update_addr = {slot_q, 1'b1, read_bank, 1'b1};
            end
            4'd6: begin
              update_req   = !drop;
              update_write = 1'b1;
              update_addr  = {slot_q, 1'b1, write_bank_q, 1'b0};
              update_wdata = update_position;
            end
            4'd7: begin
              update_req   = !drop;
              update_write = 1'b1;
              update_addr  = {slot_q, 1'b1, write_bank_q, 1'b1};
              update_wdata = update_flags;
            end
            4'd8: begin
              update_req   = owned_q;
              update_write = 1'b1;
              update_addr  = {slot_q, 3'b000};
              update_wdata = {new_vx, new_vh};
            end
            default: begin
            end
          endcase
        end
        port_free = !update_req;
      end

      default: begin
      end
    endcase
  end

  assign store_req   = update_req | feed_req;
  assign store_write = update_req & update_write;
  assign store_addr  = update_req ? update_addr : feed_addr;
  assign store_wdata = update_wdata;

  cgp_sram_512x32 u_store (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (store_req),
    .write (store_write),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // RECORD FEEDER
  logic feed_busy;

  cgp_tracker_feed u_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (state_q == FINISH),
    .start_mask      (active_q),
    .start_count     (wire_count_q),
    .start_line      (line_q),
    .bank            (read_bank),
    .port_free       (port_free),
    .read_req        (feed_req),
    .read_addr       (feed_addr),
    .read_data       (store_rdata),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_ready    (record_ready),
    .records_dropped (records_dropped),
    .busy            (feed_busy)
  );

  // STATUS
  logic [15:0] cycle_count_q;
  logic        tracker_full_q;
  logic        cycles_valid_q;
  logic [15:0] cycles_q;
  logic [6:0]  active_wires_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q  <= '0;
      tracker_full_q <= 1'b0;
      cycles_valid_q <= 1'b0;
      cycles_q       <= '0;
      active_wires_q <= '0;
    end else begin
      if (line_start) begin
        cycle_count_q <= 16'd1;
      end else if (running) begin
        cycle_count_q <= cycle_count_q + 1'b1;
      end

      tracker_full_q <= create_full;
      cycles_valid_q <= state_q == FINISH;

      if (state_q == FINISH) begin
        cycles_q       <= cycle_count_q + 1'b1;
        active_wires_q <= wire_count_q;
      end
    end
  end

  assign tracker_full = tracker_full_q;
  assign overrun      = overrun_q;
  assign cycles_valid = cycles_valid_q;
  assign cycles       = cycles_q;
  assign active_wires = active_wires_q;
  assign busy         = running | collecting_q | discard_q | overrun_q | tracker_full_q
                      | cycles_valid_q | feed_busy;

endmodule
