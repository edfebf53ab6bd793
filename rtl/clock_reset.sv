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
  output logic d4_edge_next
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
  logic [1:0] release_count;              // clk_d4 rising edges seen since the request dropped
  logic       block_reset_next;

  logic       abort_armed;
  logic [1:0] abort_left;                // clk_d4 periods of datapath reset still to run
  logic [1:0] abort_left_next;
  logic       abort_start;

  logic       clock_d2_q;
  logic       clock_d4_q;

  logic       block_run;
  logic       datapath_run;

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
  // These two hold ~divider and drive the divided trees. They are assigned
  // blocking on purpose, so in RTL simulation clk_d2 and clk_d4 rise in the same
  // step as clk_mem, before any clk_mem register updates. A nonblocking divider
  // makes every clk_mem to clk_d2/clk_d4 path shoot through in simulation.
  // Synthesis builds the same two flops either way.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_mem_root) begin
    clock_d2_q = ~divider_next[0];
    clock_d4_q = ~divider_next[1];
  end
  /* verilator lint_on BLKSEQ */

  // PHASE ENABLES
  always_ff @(posedge clk_mem_root) begin
    d2_edge_next <= divider_next[0] && (hold_count_next <= 3'd1);
    d4_edge_next <= (divider_next == 2'd3) && (hold_count_next <= 3'd1);
  end

  // BLOCK RESET
  // After the request drops the domains stay in reset over two clk_d4 rising
  // edges and are released together on the third.
  always_ff @(posedge clk_mem_root) begin
    if (reset_request) begin
      release_count <= 2'd0;
    end else if (d4_rise && release_count != 2'd3) begin
      release_count <= release_count + 2'd1;
    end
  end

  assign block_reset_next = reset_request || !(release_count == 2'd3 || (d4_rise && release_count == 2'd2));

  // ABORT RESET
  assign abort_start = d4_rise && abort_left == 2'd0 && (abort_armed || datapath_reset_request);

  always_comb begin
    if (abort_start) begin
      abort_left_next = 2'd2;
    end else if (d4_rise && abort_left != 2'd0) begin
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
  // Both change only together, and release is always on a clk_d4 rising edge.
  // They are stored inverted, so a two-state simulation starts with every
  // reset asserted instead of running the units for two cycles first.
  always_ff @(posedge clk_mem_root) begin
    block_run    <= !block_reset_next;
    datapath_run <= !(block_reset_next || abort_left_next != 2'd0);
  end

  assign rst_mem    = !block_run;
  assign rst_d4     = !block_run;
  assign dp_rst_mem = !datapath_run;
  assign dp_rst_d2  = !datapath_run;

endmodule
