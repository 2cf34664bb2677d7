// Gate and least-cost search of one predicted wire position over every point of the line.
module cgp_tracker_search #(
  parameter int POINTS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // PREDICTION
  input  logic                     predict_valid,
  input  logic [5:0]               predict_slot,
  input  logic [15:0]              predict_x,
  input  logic [15:0]              predict_h,

  // POINTS AND SETTINGS
  input  logic [POINTS-1:0][31:0]  points,           // {X, H}
  input  logic [4:0]               point_count,
  input  logic [15:0]              gate_x,
  input  logic [15:0]              gate_h,

  // BEST POINT
  output logic                     best_valid,
  output logic [5:0]               best_slot,
  output logic                     best_found,
  output logic [16:0]              best_cost,
  output logic [4:0]               best_index
);

  localparam int LEVELS = $clog2(POINTS);

  function automatic int level_width(int level);
    int width;
    width = POINTS;
    for (int i = 0; i < level; i++) begin
      width = (width + 1) / 2;
    end
    return width;
  endfunction

  function automatic logic [15:0] distance(logic [16:0] a, logic [16:0] b);
    logic [16:0] forward;
    logic [15:0] backward;
    forward  = a - b;
    backward = 16'(b - a);
    return forward[16] ? backward[15:0] : forward[15:0];
  endfunction

  // VALID AND SLOT PIPELINE
  // Stage 0 holds the distances, stage 1 the gated costs, stage 1 + l tree level l.
  logic [LEVELS+1:0]       stage_valid_q;
  logic [LEVELS+1:0][5:0]  stage_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[LEVELS:0], predict_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot_q <= {stage_slot_q[LEVELS:0], predict_slot};
  end

  // DISTANCES
  logic [POINTS-1:0][15:0] distance_x_q;
  logic [POINTS-1:0][15:0] distance_h_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < POINTS; k++) begin
      distance_x_q[k] <= distance({points[k][31], points[k][31:16]}, {predict_x[15], predict_x});
      distance_h_q[k] <= distance({1'b0, points[k][15:0]}, {1'b0, predict_h});
    end
  end

  // GATE AND COST
  logic [POINTS-1:0]       gated_q;
  logic [POINTS-1:0][16:0] cost_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < POINTS; k++) begin
      gated_q[k] <= (5'(k) < point_count) && (distance_x_q[k] <= gate_x) && (distance_h_q[k] <= gate_h);
      cost_q[k]  <= {1'b0, distance_x_q[k]} + {1'b0, distance_h_q[k]};
    end
  end

  // LEAST-COST TREE
  // Node j of level l covers points j*2^l to (j+1)*2^l - 1 and holds the low l bits
  // of its winner. The left child wins a tie, so equal costs go to the lower index.
  logic [POINTS-1:0]       node_found [LEVELS+1];
  logic [POINTS-1:0][16:0] node_cost  [LEVELS+1];
  logic [POINTS-1:0][4:0]  node_index [LEVELS+1];

  assign node_found[0] = gated_q;
  assign node_cost[0]  = cost_q;
  assign node_index[0] = '0;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int WIDTH = level_width(level);
    localparam int BELOW = level_width(level - 1);

    logic [WIDTH-1:0]             found_q;
    logic [WIDTH-1:0][16:0]       cost_level_q;
    logic [WIDTH-1:0][level-1:0]  index_q;

    for (genvar node = 0; node < POINTS; node++) begin : g_node
      if (node < WIDTH) begin : g_used
        if (2 * node + 1 < BELOW) begin : g_pair
          logic             take_right;
          logic [level-1:0] winner;

          assign take_right = node_found[level-1][2*node+1]
                            & (~node_found[level-1][2*node]
                               | (node_cost[level-1][2*node+1] < node_cost[level-1][2*node]));
          assign winner = take_right ? level'(node_index[level-1][2*node+1] | 5'(1 << (level - 1)))
                                     : level'(node_index[level-1][2*node]);

          always_ff @(posedge clk) begin
            found_q[node]      <= node_found[level-1][2*node] | node_found[level-1][2*node+1];
            cost_level_q[node] <= take_right ? node_cost[level-1][2*node+1] : node_cost[level-1][2*node];
            index_q[node]      <= winner;
          end
        end else begin : g_single
          always_ff @(posedge clk) begin
            found_q[node]      <= node_found[level-1][2*node];
            cost_level_q[node] <= node_cost[level-1][2*node];
            index_q[node]      <= level'(node_index[level-1][2*node]);
          end
        end

        assign node_found[level][node] = found_q[node];
        assign node_cost[level][node]  = cost_level_q[node];
        assign node_index[level][node] = 5'(index_q[node]);
      end else begin : g_unused
        assign node_found[level][node] = 1'b0;
        assign node_cost[level][node]  = '0;
        assign node_index[level][node] = '0;
      end
    end
  end

  // RESULT
  assign best_valid = stage_valid_q[LEVELS+1];
  assign best_slot  = stage_slot_q[LEVELS+1];
  assign best_found = node_found[LEVELS][0];
  assign best_cost  = node_cost[LEVELS][0];
  assign best_index = node_index[LEVELS][0];

endmodule
