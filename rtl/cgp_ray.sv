// Ray lookup: ray-table reads and interpolation for a held edge list, link sender.
module cgp_ray (
  input  logic        clk,               // channel region clock
  input  logic        rst_n,

  // ACCEPTANCE DECISION
  input  logic        decide_valid,
  input  logic        decide_send,
  input  logic [15:0] decide_line,

  // MATCHER
  input  logic        lists_open,        // the matcher takes new lists

  // HELD LIST
  input  logic [4:0]  held_count,
  input  logic [3:0][24:0] held_head,
  output logic        held_shift,

  // RAY-TABLE ACCESS
  input  logic        ray_req,
  input  logic        ray_write,
  input  logic [7:0]  ray_index,
  input  logic [31:0] ray_wdata,
  output logic        ray_ack,
  output logic [31:0] ray_rdata,

  // LINK, FIRST STAGE
  output logic        link_valid,
  output logic        link_header,
  output logic [31:0] link_data,
  output logic        sending,
  output logic        busy
);

  logic               accepted;
  logic               open_q;
  logic               send_wait_q;
  logic               send_now;
  logic               convert_pending_q;
  logic               converting;
  logic               start_convert;
  logic [4:0]         lookups_left_q;
  logic [1:0]         slot_q;            // held slot of the next lookup
  logic [2:0]         lookup_token_q;
  logic               access_busy;
  logic               start_access;
  logic [2:0]         access_token_q;
  logic               table_req;
  logic [7:0]         lookup_index;
  logic [7:0]         table_addr;
  logic [31:0]        table_rdata;
  logic               ray_valid_q;
  logic               ray_polarity_q;
  logic [9:0]         ray_strength_q;
  logic signed [19:0] ray_base_q;
  logic signed [17:0] ray_product_q;
  logic signed [20:0] slope;
  logic               link_valid_q;
  logic               link_header_q;
  logic [31:0]        link_data_q;

  // SEND
  // An accepted list waits until the matcher takes new lists, then its header
  // leaves and its conversion starts. The matcher leaves its idle state only
  // with all four lists of a line, so it is still idle when the header
  // arrives. The list and its line number stay until the next line's decision,
  // which comes at least 1,366 cycles after this one, far beyond any wait.
  assign accepted = decide_valid & decide_send;
  assign send_now = (send_wait_q | accepted) & open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      send_wait_q <= 1'b0;
    end else begin
      open_q      <= lists_open;
      send_wait_q <= (send_wait_q | accepted) & ~open_q;
    end
  end

  // ARBITRATION
  // A register access waits for the lookups of a running conversion, and a
  // waiting access goes ahead of the next one, so a line sees one table.
  assign converting    = (lookups_left_q != 5'd0);
  assign access_busy   = access_token_q[0] | access_token_q[1];
  assign start_access  = ray_req & ~ray_ack & ~access_busy & ~converting;
  assign start_convert = (convert_pending_q | send_now) & ~access_busy & ~converting & ~start_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_pending_q <= 1'b0;
      lookups_left_q    <= '0;
      slot_q            <= '0;
      lookup_token_q    <= '0;
      access_token_q    <= '0;
    end else begin
      convert_pending_q <= (convert_pending_q | send_now) & ~start_convert;
      access_token_q    <= {access_token_q[1:0], start_access};
      lookup_token_q    <= {lookup_token_q[1:0], converting};
      if (start_convert) begin
        lookups_left_q <= held_count;
        slot_q         <= '0;
      end else if (converting) begin
        lookups_left_q <= lookups_left_q - 5'd1;
        if (slot_q != 2'd3) begin
          slot_q <= slot_q + 2'd1;
        end
      end
    end
  end

  // RAY TABLE
  always_comb begin
    case (slot_q)
      2'd0:    lookup_index = held_head[0][13:6];
      2'd1:    lookup_index = held_head[1][13:6];
      2'd2:    lookup_index = held_head[2][13:6];
      default: lookup_index = held_head[3][13:6];
    endcase
  end

  // Slot 0 leaves the held list when its word returns, three cycles after its
  // read, so from the fourth read on the next entry to read sits in slot 3.
  assign table_req  = converting | start_access;
  assign table_addr = start_access ? ray_index : lookup_index;
  assign held_shift = lookup_token_q[2];

  cgp_sram_256x32 u_ray_table (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (table_req),
    .write (start_access & ray_write),
    .addr  (table_addr),
    .wdata (ray_wdata),
    .rdata (table_rdata)
  );

  assign ray_ack   = access_token_q[2];
  assign ray_rdata = table_rdata;

  // INTERPOLATION
  // The product is floored by the shift before the base is added, as in the model.
  assign slope = 21'(ray_base_q) + 21'(ray_product_q >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_valid_q <= 1'b0;
    end else begin
      ray_valid_q <= lookup_token_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_token_q[2]) begin
      ray_polarity_q <= held_head[0][24];
      ray_strength_q <= held_head[0][23:14];
      ray_base_q     <= table_rdata[31:12];
      ray_product_q  <= $signed(table_rdata[11:0]) * $signed({1'b0, held_head[0][5:0]});
    end
  end

  // LINK STAGE
  // The header leaves when the list is sent; the rays follow once the lookups
  // have run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q  <= 1'b0;
      link_header_q <= 1'b0;
    end else begin
      link_valid_q  <= send_now | ray_valid_q;
      link_header_q <= send_now;
    end
  end

  always_ff @(posedge clk) begin
    if (send_now) begin
      link_data_q <= {decide_line, 11'd0, held_count};
    end else if (ray_valid_q) begin
      link_data_q <= {ray_polarity_q, ray_strength_q, slope};
    end
  end

  assign link_valid  = link_valid_q;
  assign link_header = link_header_q;
  assign link_data   = link_data_q;

  assign sending = send_wait_q | convert_pending_q | converting | (|lookup_token_q) | ray_valid_q | link_valid_q;
  assign busy    = (|access_token_q);

endmodule
