// Frame start, parameter shadow, abort sequence, error collection and frame count on clk_mem.
module frame_control (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    d2_edge_next,
  input  logic                    d4_edge_next,
  input  ofmt_pkg::frame_params_t register_params,   // clk_d4
  input  logic                    start_request,     // clk_d4
  input  logic                    abort_request,     // clk_d4
  output logic                    busy,
  output logic                    start_pending,
  output logic                    abort_busy,
  output logic [3:0]              error_events,      // {start, axi, payload, header}, read on clk_d4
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

  abort_state_t abort_state;

  // DIVIDER PHASE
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
  assign done_seen  = d2_sample && frame_done && busy && abort_state == ABORT_IDLE;

  // START
  // An abort in the same write drops the start pending before it and keeps the new one.
  assign pending_kept = start_pending && !abort_seen;
  assign pending_now  = pending_kept || start_seen;
  assign start_error  = start_seen && pending_kept;
  assign launch       = phase_zero && pending_now && !busy && !abort_busy && !abort_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (phase_zero) begin
      start_pending <= pending_now && !launch;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (done_seen) begin
      busy <= 1'b0;
    end else if (abort_state == ABORT_RESET && datapath_reset) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 16'd0;
    end else if (done_seen) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // ABORT SEQUENCE
  // Idle flags are trusted only from the second clk_d4 cycle of the drain, so
  // both units have seen abort_drain before they are read.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_state            <= ABORT_IDLE;
      abort_busy             <= 1'b0;
      abort_drain            <= 1'b0;
      datapath_reset_request <= 1'b0;
    end else begin
      datapath_reset_request <= 1'b0;
      case (abort_state)
        ABORT_IDLE: begin
          if (abort_seen) begin
            abort_state <= ABORT_ENTER;
            abort_busy  <= 1'b1;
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
            abort_state <= ABORT_IDLE;
            abort_busy  <= 1'b0;
          end
        end
        default: begin
          abort_state <= ABORT_IDLE;
        end
      endcase
    end
  end

  // ERROR COLLECTION
  // Events gather here between clk_d4 edges. The register file takes the
  // gathered set at each clk_d4 edge, and the set restarts empty on that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_events <= 4'd0;
    end else begin
      error_events <= (d4_edge_next ? 4'd0 : error_events) | {start_error, err_axi, err_payload, err_header};
    end
  end

`ifndef SYNTHESIS
  // PHASE CHECKS
  logic abort_drain_last;

  always_ff @(posedge clk) begin
    abort_drain_last <= abort_drain;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!frame_start || d4_edge_next)
        else $error("frame_start outside a d4_edge_next cycle");
      assert (abort_drain == abort_drain_last || d4_edge_next)
        else $error("abort_drain changed outside a d4_edge_next cycle");
    end
  end
`endif

endmodule
