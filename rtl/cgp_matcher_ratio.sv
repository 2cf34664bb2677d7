// Signed ratio times unsigned disparity, shifted down by 16, in three stages.
module cgp_matcher_ratio (
  input  logic               clk,
  input  logic signed [17:0] ratio,
  input  logic        [19:0] disparity,
  output logic signed [21:0] projection  // three cycles after its operands
);

  // PARTIAL PRODUCTS, FIVE DISPARITY BITS EACH
  // Bits that can no longer reach bit 16 of the product are shifted out as
  // soon as they are formed. Each shift floors, and floors taken in turn give
  // the floor of the whole quotient.
  logic signed [22:0] product_0;
  logic signed [17:0] partial_0_q;       // ratio * disparity[4:0] >>> 5
  logic signed [22:0] partial_1_q;
  logic signed [22:0] partial_2_q;
  logic signed [22:0] partial_3_q;

  assign product_0 = ratio * $signed({1'b0, disparity[4:0]});

  always_ff @(posedge clk) begin
    partial_0_q <= product_0[22:5];
    partial_1_q <= ratio * $signed({1'b0, disparity[9:5]});
    partial_2_q <= ratio * $signed({1'b0, disparity[14:10]});
    partial_3_q <= ratio * $signed({1'b0, disparity[19:15]});
  end

  // HALF PRODUCTS
  logic signed [22:0] low;
  logic signed [17:0] low_q;             // ratio * disparity[9:0] >>> 10
  logic signed [27:0] high_q;            // ratio * disparity[19:10]

  assign low = 23'(partial_0_q) + partial_1_q;

  always_ff @(posedge clk) begin
    low_q  <= low[22:5];
    high_q <= 28'(partial_2_q) + (28'(partial_3_q) <<< 5);
  end

  // FULL PRODUCT
  logic signed [27:0] product;

  assign product = 28'(low_q) + high_q;

  always_ff @(posedge clk) begin
    projection <= product[27:6];
  end

endmodule
