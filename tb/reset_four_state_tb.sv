// Four-state reset test of the synthesized netlist from an all-X start.
`timescale 1ns/1ps

module reset_four_state_tb;

  localparam realtime HALF_PERIOD = 0.469;
  localparam int      RESETS      = 4;
  localparam int      EDGE_LIMIT  = 24;  // clk_mem edges watched after each release

  logic         clk_mem;
  logic         rst_n;
  wire  [1:0]   div_phase;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          cfg_req_ready;
  wire          cfg_rsp_valid;

  cumbia_ofmt dut (
    .clk_mem       (clk_mem),
    .rst_n         (rst_n),
    .div_phase     (div_phase),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (256'b0),
    .m_axi_rresp   (2'b0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axis_tdata  (),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .cfg_req_data  (32'b0),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (1'b0),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      ()
  );

  // CLOCK ROOTS
  // The three clock mux outputs are the roots of the clk_mem, clk_d2 and
  // clk_d4 trees.
  wire clk_mem_root = dut.\u_clock_reset.u_clk_mem_mux.u_select .Y;
  wire clk_d2_root  = dut.\u_clock_reset.u_clk_d2_mux.u_select .Y;
  wire clk_d4_root  = dut.\u_clock_reset.u_clk_d4_mux.u_select .Y;

  initial begin
    clk_mem = 1'b0;
    forever #HALF_PERIOD clk_mem = ~clk_mem;
  end

  // CONTROL OUTPUTS
  // Judged from the first release of the block resets to the end. Checked bit
  // by bit, because $isunknown on a concatenation is wrong in this Icarus.
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast",
                             "m_axis_tuser[0]", "m_axis_tuser[1]", "cfg_req_ready", "cfg_rsp_valid",
                             "div_phase[0]", "div_phase[1]"};
  realtime known_since [OUTPUTS];
  int      unknown_count [OUTPUTS];
  bit      window_open;
  int      failures;

  function automatic logic [OUTPUTS-1:0] unknown_bits();
    logic [OUTPUTS-1:0] bits;
    bits[0] = (^m_axi_arvalid) === 1'bx;
    bits[1] = (^m_axi_rready) === 1'bx;
    bits[2] = (^m_axis_tvalid) === 1'bx;
    bits[3] = (^m_axis_tlast) === 1'bx;
    bits[4] = (^m_axis_tuser[0]) === 1'bx;
    bits[5] = (^m_axis_tuser[1]) === 1'bx;
    bits[6] = (^cfg_req_ready) === 1'bx;
    bits[7] = (^cfg_rsp_valid) === 1'bx;
    bits[8] = (^div_phase[0]) === 1'bx;
    bits[9] = (^div_phase[1]) === 1'bx;
    return bits;
  endfunction

  task automatic sample();
    logic [OUTPUTS-1:0] bits;
    bits = unknown_bits();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bits[index]) begin
        known_since[index] = -1;
        if (window_open) begin
          if (unknown_count[index] < 3) begin
            $display("RESET FAIL: %s unknown at %.3f ns", names[index], $realtime);
          end
          unknown_count[index]++;
        end
      end else if (known_since[index] < 0) begin
        known_since[index] = $realtime;
      end
    end
  endtask

  always @(negedge clk_mem) begin
    sample();
  end

  always @(posedge clk_mem) begin
    #(HALF_PERIOD / 2) sample();
  end

  // CLOCK EDGES
  // A rising edge is a clean change from 0 to 1, so X to 1 at power-up does
  // not count. Every watch records its last rise and its first rise after the
  // latest reset release.
  localparam int CLOCKS = 3;
  string   clock_names [CLOCKS] = '{"clk_mem", "clk_d2", "clk_d4"};
  wire     [CLOCKS-1:0] clocks = {clk_d4_root, clk_d2_root, clk_mem_root};
  logic    [CLOCKS-1:0] clocks_last;
  realtime last_rise [CLOCKS];
  realtime first_rise [CLOCKS];
  bit      rise_at_release [CLOCKS];
  realtime release_time;
  string   phases;
  logic [1:0] expected;

  always @(clocks) begin
    for (int index = 0; index < CLOCKS; index++) begin
      if (clocks_last[index] === 1'b0 && clocks[index] === 1'b1) begin
        last_rise[index] = $realtime;
        if (release_time >= 0 && $realtime == release_time) begin
          rise_at_release[index] = 1'b1;
        end else if (release_time >= 0 && first_rise[index] < 0) begin
          first_rise[index] = $realtime;
        end
      end
    end
    clocks_last = clocks;
  end

  // RESET RELEASE
  // The reset registers of clock_reset are stored as run flags. They are read
  // at their flops, since synthesis may name their output nets after an alias.
  // The flop names carry the cell type that synthesis chose, so the script
  // writes these two wires from the netlist.
  `include "run_flags.vh"
  realtime block_release;
  realtime datapath_release;

  always @(posedge block_run) begin
    if (block_release < 0) begin
      block_release = $realtime;
      window_open = 1'b1;
      release_time = $realtime;
      for (int index = 0; index < CLOCKS; index++) begin
        rise_at_release[index] = (last_rise[index] == $realtime);
      end
    end
  end

  always @(posedge datapath_run) begin
    if (datapath_release < 0) datapath_release = $realtime;
  end

  // RESETS
  // rst_n changes just after a clk_mem edge, as from a register of the SoC.
  // Lengths of 16 to 19 cycles release it at every divider phase.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known_since[index] = -1;
      unknown_count[index] = 0;
    end
    for (int index = 0; index < CLOCKS; index++) begin
      last_rise[index] = -1;
    end
    window_open = 1'b0;
    failures = 0;
    release_time = -1;
    rst_n = 1'b0;

    for (int round = 0; round < RESETS; round++) begin
      if (round > 0) begin
        repeat (29 + 3 * round) @(posedge clk_mem);
        #0.1 rst_n = 1'b0;
        repeat (2) @(posedge clk_mem);
        #0.1;
        if (block_run !== 1'b0 || datapath_run !== 1'b0) begin
          $display("RESET FAIL: reset %0d: the block does not enter reset", round);
          failures++;
        end
      end
      block_release = -1;
      datapath_release = -1;
      release_time = -1;
      for (int index = 0; index < CLOCKS; index++) begin
        first_rise[index] = -1;
        rise_at_release[index] = 1'b0;
      end
      repeat (16 + round - (round > 0 ? 2 : 0)) @(posedge clk_mem);
      #0.1 rst_n = 1'b1;

      // PHASE AFTER THE RELEASE
      // The edge after the release samples rst_n high. div_phase reads one less than the phase
      // of the coming edge. The next three edges step on toward phase 3 from wherever the
      // divider was, so div_phase is compared from the third edge on, when the fourth edge is
      // known to take phase 3: 2 there, 3 after the fourth, and counting up from 0 after the fifth.
      @(posedge clk_mem);
      phases = "";
      for (int edge_count = 1; edge_count <= EDGE_LIMIT; edge_count++) begin
        @(posedge clk_mem);
        #(HALF_PERIOD / 2);
        expected = 2'(edge_count - 1);
        phases = {phases, $sformatf("%0d", div_phase)};
        if (edge_count >= 3 && div_phase !== expected) begin
          $display("RESET FAIL: release %0d: div_phase %b after edge %0d of the release, expected %0d",
                   round, div_phase, edge_count, expected);
          failures++;
        end
      end
      $display("RESET release %0d: div_phase after edges 1 to %0d: %s", round, EDGE_LIMIT, phases);

      $display("RESET release %0d after %0d cycles: resets leave at %.3f ns (datapath %.3f ns), first rises %.3f %.3f %.3f ns",
               round, 16 + round, block_release, datapath_release, first_rise[0], first_rise[1], first_rise[2]);
      if (block_release < 0 || datapath_release != block_release) begin
        $display("RESET FAIL: release %0d: block and datapath resets do not leave together within %0d cycles", round, EDGE_LIMIT);
        failures++;
      end else if (first_rise[1] < 0 || first_rise[2] < 0) begin
        $display("RESET FAIL: release %0d: no clk_d2 or clk_d4 rise within %0d cycles", round, EDGE_LIMIT);
        failures++;
      end else begin
        for (int index = 0; index < CLOCKS; index++) begin
          if (rise_at_release[index] && index != 0) begin
            $display("RESET FAIL: release %0d: %s rises on the edge that releases the resets", round, clock_names[index]);
            failures++;
          end
          if (first_rise[index] != first_rise[0]) begin
            $display("RESET FAIL: release %0d: the first %s rise is not on the first clk_mem edge after reset", round, clock_names[index]);
            failures++;
          end
        end
      end
    end

    repeat (40) @(posedge clk_mem);

    // REPORT
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known_since[index] < 0) begin
        $display("RESET %s unknown at the end, unknown %0d times after the first reset",
                 names[index], unknown_count[index]);
      end else begin
        $display("RESET %s known since %.3f ns, unknown %0d times after the first reset",
                 names[index], known_since[index], unknown_count[index]);
      end
      failures += unknown_count[index];
    end
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
