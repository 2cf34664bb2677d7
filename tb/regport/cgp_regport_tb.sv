`timescale 1ns/1ps

module cgp_regport_tb;

  localparam int SHOWN_MISSES = 20;

  godetia_cgp_tb bench ();

  // READ DATA AHEAD OF THE ACKNOWLEDGE
  // The host samples reg_rdata through its own synchronizer once it sees reg_ack, so reg_rdata must already hold
  // the read value when reg_ack rises. We sample at the falling clk_core edge, where every register of the block
  // has settled, so the check does not rest on the order of events at the rising edge. The host holds reg_write
  // and reg_addr until it sees reg_ack, so the values of the sample before the rise belong to the access.
  logic        ack_before = 1'b0;
  logic        write_before = 1'b0;
  logic [7:0]  address_before = '0;
  logic [31:0] rdata_before = '0;
  int reads_checked = 0;
  int misses = 0;

  always @(negedge bench.clk_core) begin
    if (bench.rst_core_n === 1'b1 && bench.reg_ack === 1'b1 && ack_before === 1'b0 && write_before === 1'b0) begin
      reads_checked++;
      if (bench.reg_rdata !== rdata_before) begin
        misses++;
        if (misses <= SHOWN_MISSES)
          $error("reg_rdata changed from %h to %h on the clk_core edge that raised reg_ack, read of %h", rdata_before,
                 bench.reg_rdata, address_before);
      end
    end

    ack_before = bench.rst_core_n === 1'b1 ? bench.reg_ack : 1'b0;
    write_before = bench.reg_write;
    address_before = bench.reg_addr;
    rdata_before = bench.reg_rdata;
  end

  final
    $display("REGPORT %0d reads checked, %0d with reg_rdata changing as reg_ack rose", reads_checked, misses);

endmodule
