// Frame start, parameter shadow, abort sequence, error collection and frame count on clk_mem.
module frame_control (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    d2_edge_next,
  input  logic                    d4_edge_next,
  input  ofmt_pkg::frame_params_t register_params,   // clk_d4
  input  logic                    start_request,     // clk_d4
  input  logic                    abort_request,     // clk_d4
  output logic                    busy,              // STATUS fields toward clk_d4
  output logic                    start_pending,
  output logic                    abort_busy,
  output logic [3:0]              error_events,      // {start, axi, payload, header}
  output logic [15:0]             frame_count,
  output ofmt_pkg::frame_params_t params,
  output logic                    frame_start,
  output logic                    abort_drain,
  input  logic                    front_idle,
  input  logic                    err_header,
  input  logic                    err_axi,
  input  logic                    err_payload,
  input  logic                    frame_done,        // clk_d2
  input  logic                    line_idle,         // clk_d2
  input  logic                    datapath_reset,
  output logic                    datapath_reset_request
);

  typedef enum logic [2:0] {
    ABORT_IDLE,
    ABORT_ENTER,
    ABORT_SETTLE,
    ABORT_DRAIN,
    ABORT_RESET,
    ABORT_RELEASE
  } abort_state_t;

  logic         d4_edge_last;
  logic         phase_zero;                // first clk_mem cycle of a clk_d4 cycle
  logic         phase_two;                 // the cycle before d4_edge_next
  logic         d2_sample;                 // first clk_mem cycle of a clk_d2 cycle

  logic         start_seen;
  logic         abort_seen;
  logic         done_seen;
  logic         pending_kept;
  logic         pending_now;
  logic         launch;
  logic         launch_armed;
  logic         start_error;

  logic         start_held;                // state behind the STATUS fields
  logic         frame_busy;
  logic         frame_busy_next;
  logic         abort_active;
  logic [15:0]  frame_total;
  logic [15:0]  frame_total_next;
  logic [3:0]   error_now;
  logic [3:0]   error_gather;

  abort_state_t abort_state;

  // DIVIDER PHASE
  // phase_zero is exact. phase_two and d2_sample read d2_edge_next as if the divider stepped on
  // every edge, and are wrong only in the clk_mem cycle after a reset entry's first edge (E1)
  // into phase 1 or 3, which a held edge (E2) follows. What loads on E2 is cleared on E3 by the
  // resets that E2 asserts, and no divided clock rises on E2, E3 or E4.
  always_ff @(posedge clk) begin
    d4_edge_last <= d4_edge_next;
  end

  assign phase_zero = d4_edge_last;
  assign phase_two  = !d2_edge_next && !d4_edge_last;
  assign d2_sample  = !d2_edge_next;

  // CROSSING FROM CLK_D4 AND CLK_D2
  // Slower-domain signals are read only in the first clk_mem cycle after their
  // own edge, so a one-cycle pulse there is seen exactly once here.
  assign start_seen = phase_zero && start_request;
  assign abort_seen = phase_zero && abort_request;
  assign done_seen  = d2_sample && frame_done && frame_busy && abort_state == ABORT_IDLE;

  // START
  // An abort in the same write drops the start pending before it and keeps the new one.
  assign pending_kept = start_held && !abort_seen;
  assign pending_now  = pending_kept || start_seen;
  assign start_error  = start_seen && pending_kept;
  assign launch       = phase_zero && pending_now && !frame_busy && !abort_active && !abort_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_held <= 1'b0;
    end else if (phase_zero) begin
      start_held <= pending_now && !launch;
    end
  end

  // PARAMETER SHADOW
  always_ff @(posedge clk) begin
    if (rst) begin
      params <= '0;
    end else if (launch) begin
      params <= register_params;
    end
  end

  // FRAME START
  // The pulse sits in the cycle with d4_edge_next high, two cycles after the shadow load.
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_armed <= 1'b0;
      frame_start  <= 1'b0;
    end else begin
      launch_armed <= launch || (launch_armed && !phase_two);
      frame_start  <= launch_armed && phase_two;
    end
  end

  // BUSY AND FRAME COUNT
  always_comb begin
    if (launch) begin
      frame_busy_next = 1'b1;
    end else if (done_seen || (abort_state == ABORT_RESET && datapath_reset)) begin
      frame_busy_next = 1'b0;
    end else begin
      frame_busy_next = frame_busy;
    end
  end

  assign frame_total_next = frame_total + 16'(done_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_busy  <= 1'b0;
      frame_total <= 16'd0;
    end else begin
      frame_busy  <= frame_busy_next;
      frame_total <= frame_total_next;
    end
  end

  // ABORT SEQUENCE
  // Idle flags are trusted only from the second clk_d4 cycle of the drain, so
  // both units have seen abort_drain before they are read.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_state            <= ABORT_IDLE;
      abort_active           <= 1'b0;
      abort_drain            <= 1'b0;
      datapath_reset_request <= 1'b0;
    end else begin
      datapath_reset_request <= 1'b0;
      case (abort_state)
        ABORT_IDLE: begin
          if (abort_seen) begin
            abort_state  <= ABORT_ENTER;
            abort_active <= 1'b1;
          end
        end
        ABORT_ENTER: begin
          if (phase_two) begin
            abort_state <= ABORT_SETTLE;
            abort_drain <= 1'b1;
          end
        end
        ABORT_SETTLE: begin
          if (phase_zero) begin
            abort_state <= ABORT_DRAIN;
          end
        end
        ABORT_DRAIN: begin
          if (phase_zero && front_idle && line_idle) begin
            abort_state            <= ABORT_RESET;
            datapath_reset_request <= 1'b1;
          end
        end
        ABORT_RESET: begin
          if (datapath_reset) begin
            abort_state <= ABORT_RELEASE;
          end
        end
        ABORT_RELEASE: begin
          if (phase_two && abort_drain) begin
            abort_drain <= 1'b0;
          end
          if (phase_zero && !datapath_reset) begin
            abort_state  <= ABORT_IDLE;
            abort_active <= 1'b0;
          end
        end
        default: begin
          abort_state <= ABORT_IDLE;
        end
      endcase
    end
  end

  // ERROR COLLECTION
  // Events gather here until the status registers load, and an event in the cycle of that
  // load still joins the set it carries.
  assign error_now = {start_error, err_axi, err_payload, err_header};

  always_ff @(posedge clk) begin
    if (rst || phase_two) begin
      error_gather <= 4'd0;
    end else begin
      error_gather <= error_gather | error_now;
    end
  end

  // STATUS TOWARD CLK_D4
  // These load only on the edge into divider phase 3 and hold across the clk_d4 edge that
  // reads them. A register that changed on a clk_d4 edge would race that capture, in a
  // zero-delay netlist and at the fast corner, where the clk_d4 sinks sit later than the
  // clk_mem sinks. Each loads the value its source takes on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      start_pending <= 1'b0;
      abort_busy    <= 1'b0;
      error_events  <= 4'd0;
      frame_count   <= 16'd0;
    end else if (phase_two) begin
      busy          <= frame_busy_next;
      start_pending <= start_held;
      abort_busy    <= abort_active;
      error_events  <= error_gather | error_now;
      frame_count   <= frame_total_next;
    end
  end

`ifndef SYNTHESIS
  // PHASE CHECKS
  // frame_start may be high, and abort_drain may change, only after an edge into divider phase 3.
  // Such an edge raises no divided clock, and the first divided-clock rising edge after it raises
  // clk_d4. Between the two come no edge while the divider steps, or the held edges of a reset
  // entry. d2_edge_next and d4_edge_next tell exactly whether the coming edge raises a divided
  // clock, held edges included, so the checks judge each edge from them and nothing else.
  logic abort_drain_last;
  logic d2_edge_last;                      // the edge just taken raised clk_d2
  /* verilator lint_off PROCASSINIT */
  logic start_open = 1'b0;                 // frame_start was high, and no divided clock has risen
  logic drain_open = 1'b0;                 // abort_drain changed, and no divided clock has risen
  /* verilator lint_on PROCASSINIT */
  logic start_wait;
  logic drain_wait;

  always_ff @(posedge clk) begin
    abort_drain_last <= abort_drain;
    d2_edge_last     <= d2_edge_next;
  end

  assign start_wait = start_open || (!rst && frame_start);
  assign drain_wait = drain_open || (!rst && abort_drain != abort_drain_last);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!frame_start || !d2_edge_last)
        else $error("frame_start high after a divided clock edge");
      assert (abort_drain == abort_drain_last || !d2_edge_last)
        else $error("abort_drain changed on a divided clock edge");
    end
    if (start_wait && d2_edge_next) begin
      assert (d4_edge_next)
        else $error("frame_start high after an edge into a phase other than 3");
    end
    if (drain_wait && d2_edge_next) begin
      assert (d4_edge_next)
        else $error("abort_drain changed on an edge into a phase other than 3");
    end
    start_open <= start_wait && !d2_edge_next;
    drain_open <= drain_wait && !d2_edge_next;
  end

  // The status registers hold across every clk_d4 rising edge.
  logic        capture_before;
  logic [22:0] status_before;

  always_ff @(posedge clk) begin
    capture_before <= d4_edge_next;
    status_before  <= {busy, start_pending, abort_busy, error_events, frame_count};
    if (!rst && capture_before) begin
      assert ({busy, start_pending, abort_busy, error_events, frame_count} === status_before)
        else $error("frame_control: status register loaded on a clk_d4 edge");
    end
  end
`endif

endmodule
