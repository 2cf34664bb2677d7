// Multi-stage synchronizer for signals from another clock or from outside.
module cgp_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]              stage1_q;
  logic [STAGES-2:0][WIDTH-1:0]  later_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      later_q  <= {(STAGES-1){RESET_VALUE}};
    end else begin
      stage1_q   <= d;
      later_q[0] <= stage1_q;
      for (int i = 1; i < STAGES - 1; i++) begin
        later_q[i] <= later_q[i-1];
      end
    end
  end

  assign q = later_q[STAGES-2];

endmodule
