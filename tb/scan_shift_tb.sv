// Shift test of the stitched scan chains in the layout netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int PATTERN = 192;          // bits checked at every scan_out
  localparam int SHOWN   = 4;            // mismatches printed per chain

  logic        scan_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int longest;

  cumbia_ofmt dut (
    .clk_mem       (1'b0),
    .rst_n         (1'b0),
    .div_phase     (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (256'b0),
    .m_axi_rresp   (2'b0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .cfg_req_data  (32'b0),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (),
    .cfg_rsp_data  (),
    .cfg_rsp_valid (),
    .cfg_rsp_ready (1'b0),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Runs of 1, 2 or 4, then a single one and a single zero at a cycle that
  // differs by chain, so a short between chains or a wrong length shows.
  function automatic logic pattern_bit(int chain, int index);
    int phase;
    phase = index % PATTERN;
    if (phase < 64) begin
      return logic'((phase >> (chain % 3)) & 1);
    end else if (phase < 128) begin
      return logic'(phase == 64 + 2 * chain + 7);
    end else begin
      return logic'(phase != 128 + 3 * chain + 5);
    end
  endfunction

  // CHAIN TABLE
  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;
    int    lockups;
    int    count;
    bit    seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d\n", chain, chain_length, chain_parity, lockups) == 4) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || chain_length < 1) begin
        $display("SCAN FAIL: bad table line for chain %0d", chain);
        $finish;
      end
      seen[chain] = 1;
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      count++;
    end
    if (!$feof(file) || count != CHAINS) begin
      $display("SCAN FAIL: %s holds %0d readable chains, %0d expected", path, count, CHAINS);
      $finish;
    end
    $fclose(file);
  endtask

  // SHIFT
  // scan_in changes in the low phase, and scan_out is read at the end of the
  // low phase, after any lockup latch at the chain's end has opened.
  initial begin
    read_table();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + PATTERN;

    scan_clk = 1'b0;
    scan_in = '0;
    #5;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_count - 1);
      end
      #2.5 scan_clk = 1'b1;
      #5   scan_clk = 1'b0;
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = pattern_bit(chain, edge_count - length[chain]) ^ logic'(parity[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < SHOWN) begin
              $display("SCAN mismatch chain %0d shift %0d: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d parity %0d checked %0d mismatches %0d",
               chain, length[chain], parity[chain], checked[chain], mismatches[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < PATTERN) begin
        $display("SCAN FAIL: chain %0d", chain);
        $finish;
      end
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
