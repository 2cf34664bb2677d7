`timescale 1ns/1ps
// Scan unload after reset: every chain of the netlist against the flops' reset values.
module cgp_scan_reset_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;      // scan_clk, 25 MHz
  localparam real RESET_NS = 64.0;       // shortest reset of the specification
  localparam int REPORTED = 4;           // mismatches printed per chain

  // TEST MODE
  logic       scan_clk = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_cam_n = 1'b1;
  wire  [7:0] scan_out;

  godetia_cgp dut (
    .clk_core        (1'b0),
    .rst_core_n      (rst_core_n),
    .scan_clk        (scan_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .cam0_pixel      (8'd0),
    .cam0_valid      (1'b0),
    .cam0_line_start (1'b0),
    .cam1_pixel      (8'd0),
    .cam1_valid      (1'b0),
    .cam1_line_start (1'b0),
    .cam2_pixel      (8'd0),
    .cam2_valid      (1'b0),
    .cam2_line_start (1'b0),
    .cam3_pixel      (8'd0),
    .cam3_valid      (1'b0),
    .cam3_line_start (1'b0),
    .clk_cam         (1'b0),
    .rst_cam_n       (rst_cam_n),
    .rec_data        (),
    .rec_valid       (),
    .rec_ready       (1'b0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       ()
  );

  // EXPECTATIONS
  // Written by scripts/scan_reset.py from the layout's chains, the synthesis netlist's reset levels and
  // the register map of the interface notes. Positions count from scan_in.
  int    length   [CHAINS];
  string level    [CHAINS][];          // "0", "1", or "-" for a flop without reset
  bit    inverted [CHAINS][];          // inversions between the stored bit and scan_out
  string flop     [CHAINS][];
  logic  unloaded [CHAINS][];          // stored bit, inversions taken out

  string       register_name  [$];
  int          register_width [$];
  logic [31:0] register_reset [$];
  int          field_chain    [$][32];
  int          field_position [$][32];

  function automatic bit read_expectations(string path);
    int    file;
    string word;
    int    chain;
    int    position;
    int    bit_index;
    int    width;
    string name;
    string text;
    int    flip;
    logic [31:0] value;
    int    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      return 1'b0;
    end
    while ($fscanf(file, "%s", word) == 1) begin
      case (word)
        "chain": begin
          void'($fscanf(file, "%d %d", chain, width));
          length[chain]   = width;
          level[chain]    = new[width];
          inverted[chain] = new[width];
          flop[chain]     = new[width];
          unloaded[chain] = new[width];
        end
        "flop": begin
          void'($fscanf(file, "%d %d %s %d %s", chain, position, text, flip, name));
          level[chain][position]    = text;
          inverted[chain][position] = flip[0];
          flop[chain][position]     = name;
          seen[chain]++;
        end
        "register": begin
          void'($fscanf(file, "%s %d %h", name, width, value));
          register_name.push_back(name);
          register_width.push_back(width);
          register_reset.push_back(value);
          field_chain.push_back('{default: -1});
          field_position.push_back('{default: -1});
        end
        "field": begin
          void'($fscanf(file, "%s %d %d %d", name, bit_index, chain, position));
          field_chain[$][bit_index]    = chain;
          field_position[$][bit_index] = position;
        end
        default: begin
          $display("ERROR unknown entry %s in %s", word, path);
          $fclose(file);
          return 1'b0;
        end
      endcase
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1 || seen[index] != length[index]) begin
        $display("ERROR chain %0d: %0d flops described of %0d", index, seen[index], length[index]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RESET AND UNLOAD
  initial begin
    string path;
    if (!$value$plusargs("expected=%s", path) || !read_expectations(path)) begin
      $display("SCAN RESET FAIL (no expectations)");
      $fatal(1, "no expectations");
    end
    reset_and_unload();
    judge();
  end

  // The reset synchronizers are bypassed in test mode, so the pins reach every reset flop at once and
  // scan_clk stays low through the reset. No capture edge comes between release and unload.
  task automatic reset_and_unload();
    int longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;

    #(PERIOD_NS);
    rst_core_n = 1'b0;
    rst_cam_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cam_n  = 1'b1;
    #(PERIOD_NS / 2.0);

    // The last flop of each chain is at scan_out before the first edge.
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = length[chain] - 1 - cycle;
        if (position >= 0)
          unloaded[chain][position] = scan_out[chain] ^ inverted[chain][position];
      end
      #(PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  endtask

  // COMPARE
  function automatic string hex_value(logic [31:0] value, int width);
    string text = "";
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--)
      text = {text, $sformatf("%h", value[nibble * 4 +: 4])};
    return text;
  endfunction

  task automatic judge();
    int errors = 0;
    bit threshold_seen = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared = 0;
      int without = 0;
      int mismatches = 0;
      for (int position = 0; position < length[chain]; position++) begin
        if (level[chain][position] == "-") begin
          without++;
          continue;
        end
        compared++;
        if (unloaded[chain][position] !== (level[chain][position] == "1")) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $display("ERROR chain %0d position %0d %s: unloaded %b, reset value %s", chain, position,
                     flop[chain][position], unloaded[chain][position], level[chain][position]);
        end
      end
      $display("chain %0d: %0d flops, %0d compared, %0d without reset, %0d mismatches", chain, length[chain],
               compared, without, mismatches);
      errors += mismatches;
    end

    foreach (register_name[index]) begin
      logic [31:0] value = '0;
      for (int bit_index = 0; bit_index < register_width[index]; bit_index++) begin
        int chain = field_chain[index][bit_index];
        int position = field_position[index][bit_index];
        value[bit_index] = (chain < 0) ? 1'bx : unloaded[chain][position];
      end
      $display("register %s: unloaded 0x%s, expected 0x%s", register_name[index],
               hex_value(value, register_width[index]), hex_value(register_reset[index], register_width[index]));
      if (register_name[index] == "EDGE_THRESHOLD") begin
        threshold_seen = 1'b1;
        $display("FIGURE edge_threshold_unload 0x%s", hex_value(value, register_width[index]));
      end
      if (value !== register_reset[index]) begin
        $display("ERROR %s unloads 0x%s after reset, expected 0x%s", register_name[index],
                 hex_value(value, register_width[index]), hex_value(register_reset[index], register_width[index]));
        errors++;
      end
    end

    if (!threshold_seen) begin
      $display("ERROR no EDGE_THRESHOLD in the expectations");
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN RESET PASS");
      $finish;
    end
    $display("SCAN RESET FAIL (%0d errors)", errors);
    $fatal(1, "scan unload after reset failed");
  endtask

endmodule
