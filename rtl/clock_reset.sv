// Clock divider, scan clock muxes, reset sequencer and the datapath reset for an abort.
module clock_reset (
  input  logic clk_pin,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic datapath_reset_request,   // clk_mem pulse
  output logic clk_mem_root,
  output logic clk_d2_root,
  output logic clk_d4_root,
  output logic rst_mem,
  output logic rst_d4,
  output logic dp_rst_mem,
  output logic dp_rst_d2,
  output logic d2_edge_next,
  output logic d4_edge_next,
  output logic [1:0] div_phase
);

  localparam logic [1:0] STEP  = 2'd0;  // one phase on
  localparam logic [1:0] HOLD  = 2'd1;  // the phase stays
  localparam logic [1:0] TO_3  = 2'd2;  // one phase on, or stay at phase 3
  localparam logic [1:0] AT_3  = 2'd3;  // phase 3, reached from phase 2 or 3

  logic [1:0] divider;                   // phase counter, 0 on the clk_d4 rising edge
  logic [1:0] divider_next;
  logic [1:0] move;                      // what the coming clk_mem edge does to the divider
  logic [1:0] move_next;
  logic [1:0] phase_after;               // the phase after the edge that follows the coming one
  logic [2:0] release_left;              // edges of the release sequence still to come
  logic [2:0] release_left_next;
  logic [1:0] freeze_left;               // held edges still to come after a request
  logic [1:0] freeze_left_next;
  logic       d4_rise;                   // the coming clk_mem edge is a clk_d4 rising edge

  logic       request_in;
  logic       reset_request;
  logic       release_start;             // the coming edge samples the release of rst_n
  logic       freeze_start;              // the coming edge samples rst_n low, and block_run is high after it
  logic       reset_load;                // the coming clk_mem edge takes the divider to phase 3
  logic [1:0] release_count;             // clk_d4 rising edges seen since the release sequence
  logic       block_reset_next;

  logic       abort_armed;
  logic [1:0] abort_left;                // clk_d4 periods of datapath reset still to run
  logic [1:0] abort_left_next;
  logic       abort_start;

  logic       clock_d2_q;
  logic       clock_d4_q;

  logic       block_run;
  logic       datapath_run;
  logic       block_run_next;
  logic       block_run_after;           // block_run after the coming edge
  logic       datapath_run_next;

  function automatic logic [1:0] moved(input logic [1:0] how, input logic [1:0] phase);
    case (how)
      STEP:    moved = phase + 2'd1;
      HOLD:    moved = phase;
      TO_3:    moved = (phase == 2'd3) ? 2'd3 : phase + 2'd1;
      default: moved = 2'd3;
    endcase
  endfunction

  // CLOCK TREES
  clock_mux u_clk_mem_mux (
    .clk_func  (clk_pin),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_mem_root)
  );

  clock_mux u_clk_d2_mux (
    .clk_func  (clock_d2_q),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_d2_root)
  );

  clock_mux u_clk_d4_mux (
    .clk_func  (clock_d4_q),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_d4_root)
  );

  // PIN REGISTER
  assign request_in = !rst_n;

  always_ff @(posedge clk_mem_root) begin
    reset_request <= request_in;
  end

  // DIVIDER
  // The divider only steps on by one phase or holds, so no divided clock period is ever cut
  // short. Both sequences are planned one edge ahead, from rst_n as the pin register samples it,
  // so that div_phase can tell the neighbours each move before it happens.
  // Request: the three edges after the one that samples rst_n low while the block runs hold
  // the divider where it is. The block runs after that edge also when it is the edge that
  // releases the resets. The first of them asserts the resets and closes the ports, and the
  // other two give the closed ports three clk_mem periods before any divided clock rises again.
  // Release: after the edge that samples rst_n high, three edges step on toward phase 3 and stay
  // there, and a fourth takes phase 3. The divider is at phase 3 after the three, so the fourth
  // holds it. The fourth is also what gives the divider a known phase when the block powers up
  // with rst_n already low, since nothing else loads a value.
  assign release_start = reset_request && !request_in;
  assign freeze_start  = request_in && block_run_after;

  always_comb begin
    if (release_start) begin
      release_left_next = 3'd4;
    end else if (release_left != 3'd0) begin
      release_left_next = release_left - 3'd1;
    end else begin
      release_left_next = 3'd0;
    end

    if (release_start) begin
      freeze_left_next = 2'd0;
    end else if (freeze_start) begin
      freeze_left_next = 2'd3;
    end else if (freeze_left != 2'd0) begin
      freeze_left_next = freeze_left - 2'd1;
    end else begin
      freeze_left_next = 2'd0;
    end

    if (release_left_next >= 3'd2) begin
      move_next = TO_3;
    end else if (release_left_next == 3'd1) begin
      move_next = AT_3;
    end else if (freeze_left_next != 2'd0) begin
      move_next = HOLD;
    end else begin
      move_next = STEP;
    end
  end

  assign divider_next = moved(move, divider);
  assign phase_after  = moved(move_next, divider_next);
  assign d4_rise      = (move == STEP) && (divider == 2'd3);

  always_ff @(posedge clk_mem_root) begin
    release_left <= release_left_next;
    freeze_left  <= freeze_left_next;
    move         <= move_next;
    divider      <= divider_next;
  end

  // CLOCK REGISTERS
  always_ff @(posedge clk_mem_root) begin
    clock_d2_q <= ~divider_next[0];
    clock_d4_q <= ~divider_next[1];
  end

  // PHASE OUTPUT
  // div_phase + 1 is the phase that the divider takes on the next clk_mem edge, so a neighbour
  // that takes div_phase + 1 on each edge has the block's divided clocks edge for edge, holds
  // and sequences included. In a free-running divider it equals the phase.
  always_ff @(posedge clk_mem_root) begin
    div_phase <= phase_after - 2'd1;
  end

  // PHASE ENABLES
  // High in the clk_mem cycle before each clk_d2 (clk_d4) rising edge.
  always_ff @(posedge clk_mem_root) begin
    d2_edge_next <= !phase_after[0] && (phase_after != divider_next);
    d4_edge_next <= (phase_after == 2'd0) && (phase_after != divider_next);
  end

  // RESET PHASE
  // The reset registers change only on edges into phase 3 and on held edges, which raise neither
  // divided clock, because a zero-delay netlist lets a divided-clock register see a clk_mem
  // register that changes on its own edge. The clk_d4 rising edge after a release is then the
  // first active edge of all three domains. The steps toward phase 3 load nothing, so a divider
  // that is still unknown there leaves the reset registers known.
  assign reset_load = (move == STEP) ? (divider == 2'd2) : (move == AT_3);

  // BLOCK RESET
  // After the request drops the domains stay in reset over two clk_d4 rising edges and
  // come out on the third. The release sequence raises no clk_d4 edge.
  always_ff @(posedge clk_mem_root) begin
    if (reset_request) begin
      release_count <= 2'd0;
    end else if (d4_rise && release_count != 2'd2) begin
      release_count <= release_count + 2'd1;
    end
  end

  assign block_reset_next = reset_request || (release_count != 2'd2);

  // ABORT RESET
  assign abort_start = reset_load && abort_left == 2'd0 && (abort_armed || datapath_reset_request);

  always_comb begin
    if (abort_start) begin
      abort_left_next = 2'd2;
    end else if (reset_load && abort_left != 2'd0) begin
      abort_left_next = abort_left - 2'd1;
    end else begin
      abort_left_next = abort_left;
    end
  end

  always_ff @(posedge clk_mem_root) begin
    if (reset_request) begin
      abort_armed <= 1'b0;
      abort_left  <= 2'd0;
    end else begin
      abort_armed <= (abort_armed || datapath_reset_request) && !abort_start;
      abort_left  <= abort_left_next;
    end
  end

  // RESET REGISTERS
  // They are stored inverted, so a two-state simulation starts with every reset asserted
  // instead of running the units for two cycles first. The request itself also loads
  // them, so the edge after rst_n is sampled low asserts the resets whatever the divider
  // held at power-up. In a running block that edge is a held edge. rst_mem also closes
  // the ports at the top level.
  assign block_run_next    = !block_reset_next;
  assign datapath_run_next = !(block_reset_next || abort_left_next != 2'd0);

  assign block_run_after = (reset_load || reset_request) ? block_run_next : block_run;

  always_ff @(posedge clk_mem_root) begin
    if (reset_load || reset_request) begin
      block_run    <= block_run_next;
      datapath_run <= datapath_run_next;
    end
  end

  assign rst_mem    = !block_run;
  assign rst_d4     = !block_run;
  assign dp_rst_mem = !datapath_run;
  assign dp_rst_d2  = !datapath_run;

`ifndef SYNTHESIS
  // PHASE CHECKS
  // Reset registers hold across every clk_d2 rising edge, clk_d4 edges included. A fall of
  // block_run, which closes the ports, is followed by two more clk_mem edges that raise no
  // divided clock. The first two edges after power-up are left out, before the pin register
  // and the sequences hold values of their own.
  logic       d2_rise_before;
  logic [1:0] run_before;
  logic       quiet_left;
  int         edges_seen;

  always_ff @(posedge clk_mem_root) begin
    d2_rise_before <= (divider_next != divider) && !divider_next[0];
    run_before     <= {block_run, datapath_run};
    if (edges_seen < 3) edges_seen <= edges_seen + 1;
    if (edges_seen >= 3 && d2_rise_before) begin
      assert ({block_run, datapath_run} === run_before)
        else $error("clock_reset: a reset changed on a clk_d2 rising edge");
    end
    // block_run fell on the last edge: this edge and the next are held.
    quiet_left <= 1'b0;
    if (edges_seen >= 3 && run_before[1] === 1'b1 && block_run === 1'b0) begin
      quiet_left <= 1'b1;
      assert (divider_next === divider)
        else $error("clock_reset: a divided clock rose within three clk_mem edges of the ports closing");
    end else if (edges_seen >= 3 && quiet_left) begin
      assert (divider_next === divider)
        else $error("clock_reset: a divided clock rose within three clk_mem edges of the ports closing");
    end
  end

`endif

endmodule
