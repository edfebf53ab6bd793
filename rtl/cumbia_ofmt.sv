// Compressed-reference output formatter, top level.
module cumbia_ofmt #(
  parameter int LANES = 7
) (
  input  logic         clk_mem,
  input  logic         rst_n,
  output logic [1:0]   div_phase,

  // AXI4 READ
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-STREAM
  output logic [255:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // CONFIGURATION
  input  logic [31:0]  cfg_req_data,
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import ofmt_pkg::*;

  // CLOCKS AND RESETS
  logic clk_mem_root;
  logic clk_d2_root;
  logic clk_d4_root;
  logic rst_mem;
  logic rst_d4;
  logic dp_rst_mem;
  logic dp_rst_d2;
  logic d2_edge_next;
  logic d4_edge_next;
  logic datapath_reset_request;

  // Port outputs ahead of the port gates
  logic       arvalid_held;
  logic       tvalid_held;
  logic       tlast_held;
  logic [1:0] tuser_held;
  logic       req_ready_held;
  logic       rsp_valid_held;

  clock_reset u_clock_reset (
    .clk_pin                (clk_mem),
    .rst_n                  (rst_n),
    .scan_clk               (scan_clk),
    .scan_mode              (scan_mode),
    .datapath_reset_request (datapath_reset_request),
    .clk_mem_root           (clk_mem_root),
    .clk_d2_root            (clk_d2_root),
    .clk_d4_root            (clk_d4_root),
    .rst_mem                (rst_mem),
    .rst_d4                 (rst_d4),
    .dp_rst_mem             (dp_rst_mem),
    .dp_rst_d2              (dp_rst_d2),
    .d2_edge_next           (d2_edge_next),
    .d4_edge_next           (d4_edge_next),
    .div_phase              (div_phase)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL only holds the ports.
  assign scan_out = 16'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // CONFIGURATION
  frame_params_t register_params;
  logic          start_request;
  logic          abort_request;
  logic          busy;
  logic          start_pending;
  logic          abort_busy;
  logic [3:0]    error_events;
  logic [15:0]   frame_count;

  cfg_decoder u_cfg_decoder (
    .clk             (clk_d4_root),
    .rst             (rst_d4),
    .cfg_req_data    (cfg_req_data),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (req_ready_held),
    .cfg_rsp_data    (cfg_rsp_data),
    .cfg_rsp_valid   (rsp_valid_held),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .register_params (register_params),
    .start_request   (start_request),
    .abort_request   (abort_request),
    .busy            (busy),
    .start_pending   (start_pending),
    .abort_busy      (abort_busy),
    .error_events    (error_events),
    .frame_count     (frame_count)
  );

  // FRAME CONTROL
  frame_params_t params;
  logic          frame_start;
  logic          abort_drain;
  logic          front_idle;
  logic          err_header;
  logic          err_axi;
  logic          frame_done;
  logic          line_idle;
  logic [LANES-1:0] lane_err_payload;

  frame_control u_frame_control (
    .clk                    (clk_mem_root),
    .rst                    (rst_mem),
    .d2_edge_next           (d2_edge_next),
    .d4_edge_next           (d4_edge_next),
    .register_params        (register_params),
    .start_request          (start_request),
    .abort_request          (abort_request),
    .busy                   (busy),
    .start_pending          (start_pending),
    .abort_busy             (abort_busy),
    .error_events           (error_events),
    .frame_count            (frame_count),
    .params                 (params),
    .frame_start            (frame_start),
    .abort_drain            (abort_drain),
    .front_idle             (front_idle),
    .err_header             (err_header),
    .err_axi                (err_axi),
    .err_payload            (|lane_err_payload),
    .frame_done             (frame_done),
    .line_idle              (line_idle),
    .datapath_reset         (dp_rst_mem),
    .datapath_reset_request (datapath_reset_request)
  );

  // PARAMETER PIPELINE
  // The shadow is loaded two cycles before frame_start, so one more register
  // on the way to the units costs nothing and gives the long nets a full cycle.
  // The back end's clk_d2 side reads it too, so it loads only on edges that are
  // no clk_d2 rising edge. It then takes the shadow on the frame_start edge.
  frame_params_t unit_params;

  always_ff @(posedge clk_mem_root) begin
    if (!d2_edge_next) begin
      unit_params <= params;
    end
  end

`ifndef SYNTHESIS
  // PHASE CHECKS
  logic          d2_edge_before;
  frame_params_t unit_params_before;

  always_ff @(posedge clk_mem_root) begin
    d2_edge_before     <= d2_edge_next;
    unit_params_before <= unit_params;
    if (!rst_mem && d2_edge_before) begin
      assert (unit_params === unit_params_before)
        else $error("cumbia_ofmt: parameter pipeline loaded on a clk_d2 edge");
    end
  end
`endif

  // FRONT END
  logic [LANES-1:0] tile_valid;
  logic [LANES-1:0] tile_ready;
  tile_desc_t       tile_desc;
  logic [LANES-1:0] beat_valid;
  logic [255:0]     beat_data;
  logic [1:0]       beat_idx;
  logic             beat_err;

  front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk           (clk_mem_root),
    .rst           (dp_rst_mem),
    .params        (unit_params),
    .frame_start   (frame_start),
    .abort_drain   (abort_drain),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (arvalid_held),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_desc     (tile_desc),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_idx      (beat_idx),
    .beat_err      (beat_err),
    .idle          (front_idle),
    .err_header    (err_header),
    .err_axi       (err_axi)
  );

  // DECODE LANES
  logic [LANES-1:0]        rw_valid;
  logic [LANES-1:0]        rw_ready;
  logic [LANES-1:0][1:0]   rw_line;
  logic [LANES-1:0][7:0]   rw_addr;
  logic [LANES-1:0][1:0]   rw_trow;
  logic [LANES-1:0][127:0] rw_data;
  logic [LANES-1:0]        tile_done;
  logic [LANES-1:0][1:0]   tile_done_trow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    decode_lane u_decode_lane (
      .clk            (clk_mem_root),
      .rst            (dp_rst_mem),
      .in_10bit       (unit_params.in_10bit),
      .test_enable    (scan_en),
      .tile_valid     (tile_valid[lane]),
      .tile_ready     (tile_ready[lane]),
      .tile_desc      (tile_desc),
      .beat_valid     (beat_valid[lane]),
      .beat_data      (beat_data),
      .beat_idx       (beat_idx),
      .beat_err       (beat_err),
      .rw_valid       (rw_valid[lane]),
      .rw_ready       (rw_ready[lane]),
      .rw_line        (rw_line[lane]),
      .rw_addr        (rw_addr[lane]),
      .rw_trow        (rw_trow[lane]),
      .rw_data        (rw_data[lane]),
      .tile_done      (tile_done[lane]),
      .tile_done_trow (tile_done_trow[lane]),
      .err_payload    (lane_err_payload[lane])
    );
  end

  // BACK END
  back_end #(
    .LANES (LANES)
  ) u_back_end (
    .clk_mem        (clk_mem_root),
    .clk_d2         (clk_d2_root),
    .rst_mem        (dp_rst_mem),
    .rst_d2         (dp_rst_d2),
    .params         (unit_params),
    .frame_start    (frame_start),
    .abort_drain    (abort_drain),
    .d2_edge_next   (d2_edge_next),
    .rw_valid       (rw_valid),
    .rw_ready       (rw_ready),
    .rw_line        (rw_line),
    .rw_addr        (rw_addr),
    .rw_trow        (rw_trow),
    .rw_data        (rw_data),
    .tile_done      (tile_done),
    .tile_done_trow (tile_done_trow),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (tuser_held),
    .m_axis_tlast   (tlast_held),
    .m_axis_tvalid  (tvalid_held),
    .m_axis_tready  (m_axis_tready),
    .frame_done     (frame_done),
    .line_idle      (line_idle)
  );

  // PORT GATES
  // The edge that asserts the resets takes every port output that can complete a handshake low,
  // without waiting for the port registers' own clock edges. TLAST and TUSER are low with
  // TVALID. rst_mem rises only on a held edge that two more held edges follow, and falls only
  // while the registers behind these outputs are empty.
  assign m_axi_arvalid = arvalid_held && !rst_mem;
  assign m_axis_tvalid = tvalid_held && !rst_mem;
  assign m_axis_tlast  = tlast_held && m_axis_tvalid;
  assign m_axis_tuser  = tuser_held & {2{m_axis_tvalid}};
  assign cfg_req_ready = req_ready_held && !rst_mem;
  assign cfg_rsp_valid = rsp_valid_held && !rst_mem;

`ifndef SYNTHESIS
  // PORT GATE CHECK
  // Where rst_mem falls, the outputs behind the gates stay low up to the next clk_mem edge, so
  // the release reaches no port. The first edges after power-up are left out, before the
  // resets have acted.
  logic rst_mem_before;
  int   edges_seen;

  always_ff @(posedge clk_mem_root) begin
    rst_mem_before <= rst_mem;
    if (edges_seen < 3) edges_seen <= edges_seen + 1;
    if (edges_seen >= 3 && rst_mem_before === 1'b1 && rst_mem === 1'b0) begin
      assert (!arvalid_held && !tvalid_held && !req_ready_held && !rsp_valid_held)
        else $error("cumbia_ofmt: the ports opened with a port register full");
    end
  end
`endif

endmodule
