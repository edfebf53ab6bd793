module port_signature;

  // SIGNATURE
  logic [63:0] signature = '0;
  longint      edges = 0;
  logic [63:0] folded;
  logic [511:0] outputs;

  always @(posedge cumbia_ofmt_tb.clk_mem) begin
    outputs = {cumbia_ofmt_tb.m_axi_araddr, cumbia_ofmt_tb.m_axi_arlen, cumbia_ofmt_tb.m_axi_arsize,
               cumbia_ofmt_tb.m_axi_arburst, cumbia_ofmt_tb.m_axi_arcache, cumbia_ofmt_tb.m_axi_arprot,
               cumbia_ofmt_tb.m_axi_arvalid, cumbia_ofmt_tb.m_axi_rready, cumbia_ofmt_tb.div_phase,
               cumbia_ofmt_tb.m_axis_tdata, cumbia_ofmt_tb.m_axis_tuser, cumbia_ofmt_tb.m_axis_tlast,
               cumbia_ofmt_tb.m_axis_tvalid, cumbia_ofmt_tb.cfg_req_ready, cumbia_ofmt_tb.cfg_rsp_data,
               cumbia_ofmt_tb.cfg_rsp_valid, cumbia_ofmt_tb.scan_out};
    folded = '0;
    for (int i = 0; i < 8; i++) folded ^= outputs[64*i +: 64];
    signature = {signature[62:0], signature[63]} ^ folded ^ 64'(edges);
    edges++;
  end

  // BARRIER
  // Words that wait at a closed barrier, by tile line, and the same for lane 2 at bank 3.
  longint closed_waits [4] = '{0, 0, 0, 0};
  longint lane2_bank3_closed = 0;

  always @(posedge cumbia_ofmt_tb.dut.clk_mem_root) begin
    for (int l = 0; l < 7; l++) begin
      if (cumbia_ofmt_tb.dut.u_back_end.rw_valid[l] && !cumbia_ofmt_tb.dut.u_back_end.lane_open[l]) begin
        closed_waits[cumbia_ofmt_tb.dut.u_back_end.rw_line[l]]++;
      end
    end
    if (cumbia_ofmt_tb.dut.u_back_end.rw_valid[2] && !cumbia_ofmt_tb.dut.u_back_end.lane_open[2]
        && cumbia_ofmt_tb.dut.u_back_end.rw_line[2] == 2'd3) begin
      lane2_bank3_closed++;
    end
  end

  // FORMATTER IDLE
  // Cycles where a beat waits in the formatter's FIFO with its stage empty, and those of them
  // in which the row buffer also reads quiet.
  longint fifo_only = 0;
  longint fifo_only_buffer_quiet = 0;

  always @(posedge cumbia_ofmt_tb.dut.clk_d2_root) begin
    if (cumbia_ofmt_tb.dut.u_back_end.u_formatter.count != '0 && !cumbia_ofmt_tb.dut.u_back_end.u_formatter.stage_valid) begin
      fifo_only++;
      if (cumbia_ofmt_tb.dut.u_back_end.buffer_quiet) fifo_only_buffer_quiet++;
    end
  end

  // ARBITER OF BANK 1
  // Grants made while another lane also requested bank 1.
  longint bank1_contended = 0;

  always @(posedge cumbia_ofmt_tb.dut.clk_mem_root) begin
    if (cumbia_ofmt_tb.dut.u_back_end.u_crossbar.grant[1] != '0
        && $countones(cumbia_ofmt_tb.dut.u_back_end.u_crossbar.g_bank[1].request) > 1) begin
      bank1_contended++;
    end
  end

  final begin
    $display("SIGNATURE %016h over %0d clk_mem edges", signature, edges);
    $display("BARRIER closed waits by line %0d %0d %0d %0d, lane 2 on line 3 %0d", closed_waits[0], closed_waits[1],
             closed_waits[2], closed_waits[3], lane2_bank3_closed);
    $display("FORMATTER beat waiting with the stage empty %0d, with the row buffer quiet %0d", fifo_only,
             fifo_only_buffer_quiet);
    $display("ARBITER bank 1 grants under contention %0d", bank1_contended);
  end

endmodule

bind cumbia_ofmt_tb port_signature u_signature ();
