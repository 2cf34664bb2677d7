// Record FIFO towards the DMA.
module cgp_output (
  input  logic        clk,               // always-on centre tap
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_ready,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready
);

  // The output register holds the oldest record, so 15 storage rows make a 16-record FIFO.
  localparam int ROWS = 15;

  // FIFO STATE
  logic [3:0]  write_row_q;
  logic [3:0]  read_row_q;
  logic [3:0]  stored_q;                 // records in the storage rows
  logic        rec_valid_q;
  logic [63:0] rec_data_q;
  logic [ROWS-1:0][63:0] row_data;
  logic [ROWS-1:0] row_clk;
  logic        output_clk;

  // FLOW
  // Writes into the rows and the row gates depend on flops only, never on rec_ready: a record
  // goes straight to the output register only when the FIFO is empty.
  logic take;
  logic direct;
  logic store;
  logic unload;
  logic [63:0] head_data;

  assign record_ready = (stored_q != 4'(ROWS));
  assign take         = record_valid & record_ready;
  assign direct       = ~rec_valid_q & (stored_q == 4'd0);
  assign store        = take & ~direct;
  assign unload       = (~rec_valid_q | rec_ready) & (stored_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_q <= 4'd0;
      read_row_q  <= 4'd0;
      stored_q    <= 4'd0;
      rec_valid_q <= 1'b0;
    end else begin
      if (store) begin
        write_row_q <= (write_row_q == 4'(ROWS - 1)) ? 4'd0 : write_row_q + 4'd1;
      end

      if (unload) begin
        read_row_q <= (read_row_q == 4'(ROWS - 1)) ? 4'd0 : read_row_q + 4'd1;
      end

      if (store & ~unload) begin
        stored_q <= stored_q + 4'd1;
      end else if (unload & ~store) begin
        stored_q <= stored_q - 4'd1;
      end

      rec_valid_q <= unload | (take & direct) | (rec_valid_q & ~rec_ready);
    end
  end

  // STORAGE ROWS
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [63:0] row_q;

    cgp_clock_gate u_gate_row (
      .clk     (clk),
      .enable  (store & (write_row_q == 4'(row))),
      .scan_en (scan_en),
      .gclk    (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      row_q <= record_data;
    end

    assign row_data[row] = row_q;
  end

  // OUTPUT REGISTER
  always_comb begin
    head_data = 64'd0;
    for (int row = 0; row < ROWS; row++) begin
      head_data = head_data | ({64{read_row_q == 4'(row)}} & row_data[row]);
    end
  end

  cgp_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (rec_valid_q | (stored_q != 4'd0) | record_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (unload) begin
      rec_data_q <= head_data;
    end else if (take & direct) begin
      rec_data_q <= record_data;
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_data  = rec_data_q;

endmodule
