// Single-port 512x32 store on port 0 of the kit macro, with registered pins.
module cgp_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // PIN REGISTERS
  logic        select_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_pending_q;
  logic [31:0] dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      select_q <= req;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  // Port 1 is never used: deselected, with its clock tied low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select_q),
    .web0   (~write_q),
    .wmask0 (4'hf),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // READ CAPTURE
  // dout is valid after the falling edge of the access cycle and is captured on the next rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= select_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      rdata <= dout;
    end
  end

endmodule
