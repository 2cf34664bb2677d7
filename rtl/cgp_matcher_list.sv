// Ray list of one camera as it arrives on its link.
module cgp_matcher_list #(
  parameter int EDGES_PER_LINE = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // LINK
  input  logic        link_valid,
  input  logic        link_header,
  input  logic [31:0] link_data,

  // CONTROL
  input  logic        accept_header,     // a header now starts a new list, otherwise it is discarded
  input  logic        release_list,      // the complete list was taken or discarded

  // LIST
  output logic        filling,
  output logic        complete,
  output logic [4:0]  count,
  output logic [15:0] line,
  output logic [EDGES_PER_LINE-1:0]       polarity,
  output logic [EDGES_PER_LINE-1:0][20:0] slope
);

  logic       header;
  logic       word;
  logic [4:0] received_q;
  logic [4:0] received_next;

  assign header        = link_valid & link_header;
  assign word          = link_valid & ~link_header & filling;
  assign received_next = received_q + 5'd1;

  // LIST STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling    <= 1'b0;
      complete   <= 1'b0;
      count      <= '0;
      line       <= '0;
      received_q <= '0;
    end else if (header) begin
      if (accept_header) begin
        filling    <= link_data[4:0] != 5'd0;
        complete   <= link_data[4:0] == 5'd0;
        count      <= link_data[4:0];
        line       <= link_data[31:16];
        received_q <= '0;
      end else begin
        filling  <= 1'b0;
        complete <= 1'b0;
      end
    end else if (release_list) begin
      complete <= 1'b0;
    end else if (word) begin
      received_q <= received_next;
      if (received_next == count) begin
        filling  <= 1'b0;
        complete <= 1'b1;
      end
    end
  end

  // ENTRIES
  // The strength field is not used by the matcher and is not stored.
  always_ff @(posedge clk) begin
    for (int e = 0; e < EDGES_PER_LINE; e++) begin
      if (word && received_q == 5'(e)) begin
        polarity[e] <= link_data[31];
        slope[e]    <= link_data[20:0];
      end
    end
  end

endmodule
