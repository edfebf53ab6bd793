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

  logic [1:0] divider;                   // phase counter, 0 on the clk_d4 rising edge
  logic [1:0] divider_next;
  logic       divider_hold;
  logic [2:0] hold_count;
  logic [2:0] hold_count_next;
  logic       d4_rise;                   // the coming clk_mem edge is a clk_d4 rising edge

  logic       reset_request;
  logic       reset_request_last;
  logic       request_change;
  logic       reset_load;                // the coming clk_mem edge takes the divider to phase 3
  logic [1:0] release_count;             // clk_d4 rising edges seen since the request dropped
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
  logic       datapath_run_next;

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
  always_ff @(posedge clk_mem_root) begin
    reset_request      <= !rst_n;
    reset_request_last <= reset_request;
  end

  assign request_change = reset_request ^ reset_request_last;

  // DIVIDER
  // Every change of the reset request parks the divider at phase 3 for 4 cycles.
  // The hold at release is what gives the divider a known phase when the block
  // powers up with rst_n already low, because no assertion is ever seen then.
  always_comb begin
    if (request_change) begin
      hold_count_next = 3'd4;
    end else if (hold_count != 3'd0) begin
      hold_count_next = hold_count - 3'd1;
    end else begin
      hold_count_next = 3'd0;
    end
  end

  assign divider_hold = request_change || (hold_count > 3'd1);
  assign divider_next = divider_hold ? 2'd3 : divider + 2'd1;
  assign d4_rise      = !divider_hold && (divider == 2'd3);

  always_ff @(posedge clk_mem_root) begin
    hold_count <= hold_count_next;
    divider    <= divider_next;
  end

  // CLOCK REGISTERS
  always_ff @(posedge clk_mem_root) begin
    clock_d2_q <= ~divider_next[0];
    clock_d4_q <= ~divider_next[1];
  end

  // PHASE OUTPUT
  // A copy of the divider, so the port register and its load stay off the divider loop.
  always_ff @(posedge clk_mem_root) begin
    div_phase <= divider_next;
  end

  // PHASE ENABLES
  always_ff @(posedge clk_mem_root) begin
    d2_edge_next <= divider_next[0] && (hold_count_next <= 3'd1);
    d4_edge_next <= (divider_next == 2'd3) && (hold_count_next <= 3'd1);
  end

  // RESET PHASE
  // The reset registers load only on edges into phase 3, which raise neither divided clock,
  // because a zero-delay netlist lets a divided-clock register see a clk_mem register that
  // changes on its own edge. The clk_d4 rising edge after a release is then the first active
  // edge of all three domains. Held edges are edges into phase 3 as well.
  assign reset_load = (divider_next == 2'd3);

  // BLOCK RESET
  // After the request drops the domains stay in reset over two clk_d4 rising edges and
  // come out on the third.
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
  // held at power-up.
  assign block_run_next    = !block_reset_next;
  assign datapath_run_next = !(block_reset_next || abort_left_next != 2'd0);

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
  // Reset registers hold across every clk_d2 rising edge, clk_d4 edges included.
  logic       d2_rise_before;
  logic [1:0] run_before;

  always_ff @(posedge clk_mem_root) begin
    d2_rise_before <= !divider_hold && divider[0];
    run_before     <= {block_run, datapath_run};
    if (d2_rise_before && !reset_request) begin
      assert ({block_run, datapath_run} === run_before)
        else $error("clock_reset: a reset changed on a clk_d2 rising edge");
    end
  end
`endif

endmodule
