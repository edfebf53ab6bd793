// Read side of the block: AXI read port, tile fetch, fetch FIFO and tile distribution to the lanes.
module front_end #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  ofmt_pkg::frame_params_t params,
  input  logic                    frame_start,
  input  logic                    abort_drain,

  // AXI4 READ MASTER
  output logic [39:0]             m_axi_araddr,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  output logic [3:0]              m_axi_arcache,
  output logic [2:0]              m_axi_arprot,
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  input  logic [255:0]            m_axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              m_axi_rresp,      // bit 0 tells OKAY from EXOKAY only
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    m_axi_rlast,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,

  // LANES
  output logic [LANES-1:0]        tile_valid,
  input  logic [LANES-1:0]        tile_ready,
  output ofmt_pkg::tile_desc_t    tile_desc,
  output logic [LANES-1:0]        beat_valid,
  output logic [255:0]            beat_data,
  output logic [1:0]              beat_idx,
  output logic                    beat_err,

  // STATUS
  output logic                    idle,
  output logic                    err_header,
  output logic                    err_axi
);

  import ofmt_pkg::*;

  // READ ADDRESS PORT
  // A register slice without a skid register: a new address enters only while the port
  // register is empty, so ar_ready needs no registered ready of its own and abort_drain leaves
  // at most the one address already on the bus. The address is held from arvalid to arready,
  // as the AXI read channel requires. One address every two cycles is far above the one burst
  // per tile that the walk needs.
  logic        ar_valid;
  logic        ar_ready;
  logic [34:0] ar_addr;
  logic [3:0]  ar_len;
  logic [34:0] port_addr;
  logic [3:0]  port_len;

  assign ar_ready = !m_axi_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (!m_axi_arvalid || m_axi_arready) begin
      m_axi_arvalid <= ar_valid && ar_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_arvalid || m_axi_arready) begin
      port_addr <= ar_addr;
      port_len <= ar_len;
    end
  end

  assign m_axi_araddr = {port_addr, 5'd0};
  assign m_axi_arlen = {4'd0, port_len};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  always_ff @(posedge clk) begin
    m_axi_arcache <= params.arcache;
    m_axi_arprot <= params.arprot;
  end

  // READ DATA PORT
  logic         r_valid;
  logic [255:0] r_data;
  logic         r_error;
  logic         r_last;
  logic         r_header;
  logic         r_row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= m_axi_rdata;
    r_error <= m_axi_rresp[1];
    r_last <= m_axi_rlast;
  end

  // SLVERR and DECERR, with EXOKAY taken as OKAY
  always_ff @(posedge clk) begin
    if (rst) begin
      err_axi <= 1'b0;
    end else begin
      err_axi <= r_valid && r_error;
    end
  end

  // FETCH
  logic        fifo_pop;
  logic        fifo_empty;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]  fifo_head_meta;        // only the header bit decides a pop
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  fifo_pop_meta;
  logic [255:0] fifo_data;
  logic        cache_write;
  logic [7:0]  cache_write_addr;
  logic [63:0] cache_write_data;
  logic        cache_write_error;
  logic        cache_read;
  logic [7:0]  cache_read_addr;
  logic [63:0] cache_read_data;
  logic        cache_read_error;
  logic        header_row_done;
  logic        desc_valid;
  logic        desc_ready;
  tile_desc_t  desc;
  logic        fetch_idle;
  logic        distribute_idle;

  tile_fetcher u_tile_fetcher (
    .clk             (clk),
    .rst             (rst),
    .params          (params),
    .frame_start     (frame_start),
    .abort_drain     (abort_drain),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .r_valid         (r_valid),
    .r_last          (r_last),
    .r_header        (r_header),
    .r_row_end       (r_row_end),
    .fifo_pop        (fifo_pop),
    .cache_busy      (cache_write),
    .cache_read      (cache_read),
    .cache_addr      (cache_read_addr),
    .cache_data      (cache_read_data),
    .cache_error     (cache_read_error),
    .header_row_done (header_row_done),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .err_header      (err_header),
    .idle            (fetch_idle)
  );

  header_cache u_header_cache (
    .clk         (clk),
    .write       (cache_write),
    .write_addr  (cache_write_addr),
    .write_data  (cache_write_data),
    .write_error (cache_write_error),
    .read        (cache_read),
    .read_addr   (cache_read_addr),
    .read_data   (cache_read_data),
    .read_error  (cache_read_error)
  );

  // side bits of each beat: {error response, header burst, last header beat of a row}
  fetch_fifo #(.META(3)) u_fetch_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (r_valid),
    .push_data (r_data),
    .push_meta ({r_error, r_header, r_row_end}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_meta (fifo_head_meta),
    .pop_data  (fifo_data),
    .pop_meta  (fifo_pop_meta)
  );

  // DISTRIBUTION
  distributor #(.LANES(LANES)) u_distributor (
    .clk              (clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .abort_drain      (abort_drain),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .fifo_empty       (fifo_empty),
    .fifo_head_header (fifo_head_meta[1]),
    .fifo_pop         (fifo_pop),
    .fifo_data        (fifo_data),
    .fifo_error       (fifo_pop_meta[2]),
    .fifo_header      (fifo_pop_meta[1]),
    .fifo_row_end     (fifo_pop_meta[0]),
    .header_write     (cache_write),
    .header_addr      (cache_write_addr),
    .header_data      (cache_write_data),
    .header_error     (cache_write_error),
    .header_row_done  (header_row_done),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_desc        (tile_desc),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_idx         (beat_idx),
    .beat_err         (beat_err),
    .idle             (distribute_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !frame_start && fetch_idle && distribute_idle && !r_valid;
    end
  end

endmodule
