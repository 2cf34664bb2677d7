// Record feeder: reads the last finished line's records from the store and offers them in slot order.
module cgp_tracker_feed (
  input  logic        clk,
  input  logic        rst_n,

  // RECORDS OF A FINISHED LINE
  input  logic        start,
  input  logic [63:0] start_mask,
  input  logic [6:0]  start_count,
  input  logic [15:0] start_line,
  input  logic        bank,              // record bank written by that line

  // STORE PORT
  input  logic        port_free,
  output logic        read_req,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data,

  // RECORDS TO THE OUTPUT FIFO
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,

  // STATUS
  output logic        records_dropped,
  output logic        busy
);

  typedef enum logic [2:0] {
    SCAN,
    READ_POSITION,
    READ_FLAGS,
    WAIT,
    OFFER
  } phase_t;

  phase_t      phase_q;
  logic [63:0] pending_q;
  logic [15:0] line_q;
  logic [6:0]  count_q;
  logic [6:0]  left_q;                   // records of the line not yet accepted
  logic [6:0]  drop_q;                   // records of the previous line still to count
  logic [5:0]  slot_q;
  logic [2:0]  position_fetch_q;         // read of word A in flight
  logic [2:0]  flags_fetch_q;            // read of word B in flight
  logic        record_valid_q;
  logic        dropped_q;
  logic [34:0] record_q;                 // {X, H, flags}

  logic        accepted;
  logic        read_position;
  logic        read_flags;

  assign accepted      = record_valid_q & record_ready;
  assign read_position = (phase_q == READ_POSITION) & port_free;
  assign read_flags    = (phase_q == READ_FLAGS) & port_free;

  // PORT REQUEST
  assign read_req  = read_position | read_flags;
  assign read_addr = {slot_q, 1'b1, bank, read_flags};

  // SEQUENCE
  // A new line takes over at once: a record still on offer or in flight is dropped.
  // The previous drop count has always run out by then, because an update lasts
  // more than 128 cycles and a line has at most 64 records.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q          <= SCAN;
      pending_q        <= '0;
      line_q           <= '0;
      count_q          <= '0;
      left_q           <= '0;
      drop_q           <= '0;
      slot_q           <= '0;
      position_fetch_q <= '0;
      flags_fetch_q    <= '0;
      record_valid_q   <= 1'b0;
      dropped_q        <= 1'b0;
    end else begin
      dropped_q <= drop_q != '0;

      if (start) begin
        phase_q          <= SCAN;
        pending_q        <= start_mask;
        line_q           <= start_line;
        count_q          <= start_count;
        left_q           <= start_count;
        drop_q           <= left_q - 7'(accepted);
        slot_q           <= '0;
        position_fetch_q <= '0;
        flags_fetch_q    <= '0;
        record_valid_q   <= 1'b0;
      end else begin
        if (drop_q != '0) begin
          drop_q <= drop_q - 1'b1;
        end

        position_fetch_q <= {position_fetch_q[1:0], read_position};
        flags_fetch_q    <= {flags_fetch_q[1:0], read_flags};

        case (phase_q)
          SCAN: begin
            if (left_q != '0) begin
              if (pending_q[slot_q]) begin
                phase_q <= READ_POSITION;
              end else begin
                slot_q <= slot_q + 1'b1;
              end
            end
          end
          READ_POSITION: begin
            if (port_free) begin
              phase_q <= READ_FLAGS;
            end
          end
          READ_FLAGS: begin
            if (port_free) begin
              phase_q <= WAIT;
            end
          end
          WAIT: begin
            if (flags_fetch_q[2]) begin
              phase_q        <= OFFER;
              record_valid_q <= 1'b1;
            end
          end
          OFFER: begin
            if (record_ready) begin
              phase_q        <= SCAN;
              record_valid_q <= 1'b0;
              left_q         <= left_q - 1'b1;
              slot_q         <= slot_q + 1'b1;
            end
          end
          default: begin
            phase_q <= SCAN;
          end
        endcase
      end
    end
  end

  // RECORD ASSEMBLY
  // Line, slot and count come straight from their registers, which change only while no record is offered.
  always_ff @(posedge clk) begin
    if (position_fetch_q[2]) begin
      record_q[34:3] <= read_data;
    end
    if (flags_fetch_q[2]) begin
      record_q[2:0] <= read_data[2:0];
    end
  end

  assign record_valid    = record_valid_q;
  assign record_data     = {line_q, slot_q, count_q, record_q};
  assign records_dropped = dropped_q;
  assign busy            = (left_q != '0) | (drop_q != '0) | dropped_q;

endmodule
