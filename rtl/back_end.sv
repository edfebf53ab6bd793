// Back end: row-word crossbar, tile-row buffer, output formatter and stream port.
module back_end #(
  parameter int LANES = 8
) (
  input  logic                    clk_mem,
  input  logic                    clk_d2,
  input  logic                    rst_mem,
  input  logic                    rst_d2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ofmt_pkg::frame_params_t params,     // fetch fields unused here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    frame_start,
  input  logic                    abort_drain,
  input  logic                    d2_edge_next,
  input  logic [LANES-1:0]        rw_valid,
  output logic [LANES-1:0]        rw_ready,
  input  logic [LANES-1:0][1:0]   rw_line,
  input  logic [LANES-1:0][7:0]   rw_addr,
  input  logic [LANES-1:0][1:0]   rw_trow,
  input  logic [LANES-1:0][127:0] rw_data,
  input  logic [LANES-1:0]        tile_done,
  input  logic [LANES-1:0][1:0]   tile_done_trow,
  output logic [255:0]            m_axis_tdata,
  output logic [1:0]              m_axis_tuser,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    frame_done,
  output logic                    line_idle
);

  localparam int CREDIT = 4;
  localparam int BEAT_W = 175;

  // LANE WORDS
  // The row-buffer half comes from the walk row of each lane's tile, so bit 7 of rw_addr and
  // the row tags from the lanes are only checked. Bits 127:120 of a row word are zero.
  logic [LANES-1:0][6:0]   rw_column;
  logic [LANES-1:0][119:0] rw_payload;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign rw_column[l]  = rw_addr[l][6:0];
    assign rw_payload[l] = rw_data[l][119:0];
  end

  // TILE ORDER
  logic [1:0]            half_valid;
  logic [1:0][2:0]       half_tag;
  logic [LANES-1:0]      lane_open;
  logic [LANES-1:0]      lane_half;
  logic [LANES-1:0][1:0] lane_trow;
  logic [LANES-1:0][1:0] head_trow;
  logic [LANES-1:0]      done_valid;
  logic [LANES-1:0][2:0] done_tag;

  tile_order #(.LANES(LANES)) u_order (
    .clk         (clk_mem),
    .rst         (rst_mem),
    .tiles_x     (params.tiles_x),
    .crop_x0     (params.crop_x0[9:0]),
    .crop_x1     (params.crop_x1),
    .crop_y0     (params.crop_y0),
    .crop_y1     (params.crop_y1),
    .frame_start (frame_start),
    .tile_done   (tile_done),
    .half_valid  (half_valid),
    .half_tag    (half_tag),
    .lane_open   (lane_open),
    .lane_half   (lane_half),
    .lane_trow   (lane_trow),
    .head_trow   (head_trow),
    .done_valid  (done_valid),
    .done_tag    (done_tag)
  );

  // CROSSBAR
  logic [3:0]          bank_busy;
  logic [3:0]          write_valid;
  logic [3:0][7:0]     write_addr;
  logic [3:0][119:0]   write_data;

  bank_crossbar #(.LANES(LANES)) u_crossbar (
    .clk         (clk_mem),
    .rst         (rst_mem),
    .rw_valid    (rw_valid),
    .rw_ready    (rw_ready),
    .rw_line     (rw_line),
    .rw_column   (rw_column),
    .rw_data     (rw_payload),
    .lane_open   (lane_open),
    .lane_half   (lane_half),
    .bank_busy   (bank_busy),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // ROW BUFFER
  logic               launch_valid;
  logic [BEAT_W-1:0]  launch_data;
  logic               pop;
  logic               buffer_quiet;

  row_buffer #(.LANES(LANES), .CREDIT(CREDIT), .BEAT_W(BEAT_W)) u_buffer (
    .clk          (clk_mem),
    .rst          (rst_mem),
    .tiles_x      (params.tiles_x),
    .crop_x0      (params.crop_x0[9:0]),
    .crop_x1      (params.crop_x1),
    .crop_y0      (params.crop_y0),
    .crop_y1      (params.crop_y1),
    .frame_start  (frame_start),
    .abort_drain  (abort_drain),
    .d2_edge_next (d2_edge_next),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .bank_busy    (bank_busy),
    .half_valid   (half_valid),
    .half_tag     (half_tag),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .launch_valid (launch_valid),
    .launch_data  (launch_data),
    .pop          (pop),
    .quiet        (buffer_quiet)
  );

  // OUTPUT FORMATTER
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_tdata;
  logic [1:0]   out_tuser;
  logic         out_tlast;
  logic         out_frame_last;
  logic         formatter_quiet;

  output_formatter #(.DEPTH(CREDIT), .BEAT_W(BEAT_W)) u_formatter (
    .clk            (clk_d2),
    .rst            (rst_d2),
    .in_10bit       (params.in_10bit),
    .out_10bit      (params.out_10bit),
    .alpha          (params.alpha[9:2]),
    .beat_valid     (launch_valid),
    .beat_data      (launch_data),
    .pop            (pop),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_frame_last (out_frame_last),
    .quiet          (formatter_quiet)
  );

  // STREAM PORT REGISTERS
  logic port_frame_last;

  // The markers are forced low without a beat, so they are never unknown at the port after reset.
  logic [3:0] out_markers;

  assign out_markers = {out_frame_last, out_tuser, out_tlast} & {4{out_valid}};

  skid_buffer #(.WIDTH(260)) u_port (
    .clk       (clk_d2),
    .rst       (rst_d2),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   ({out_markers, out_tdata}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({port_frame_last, m_axis_tuser, m_axis_tlast, m_axis_tdata})
  );

  // STATUS
  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      frame_done <= 1'b0;
      line_idle  <= 1'b1;
    end else begin
      frame_done <= m_axis_tvalid && m_axis_tready && port_frame_last;
      line_idle  <= buffer_quiet && formatter_quiet && out_ready && !m_axis_tvalid;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk_mem) begin
    if (!rst_mem) begin
      for (int l = 0; l < LANES; l++) begin
        if (rw_valid[l] && lane_open[l]) begin
          assert (rw_trow[l] == lane_trow[l])
            else $error("back_end: lane %0d word tagged for tile row %0d, tile order gives %0d",
                        l, rw_trow[l], lane_trow[l]);
        end
        if (tile_done[l]) begin
          assert (tile_done_trow[l] == head_trow[l])
            else $error("back_end: lane %0d finished a tile of an unexpected row", l);
        end
      end
    end
  end
`endif

endmodule
