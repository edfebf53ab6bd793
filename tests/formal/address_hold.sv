// Front end with checks that its read address port holds an address from arvalid to arready.
module address_hold (
  input  logic                    clk,
  input  logic                    rst,
  input  ofmt_pkg::frame_params_t params,
  input  logic                    frame_start,
  input  logic                    abort_drain,
  input  logic                    m_axi_arready,
  input  logic [255:0]            m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,
  input  logic                    m_axi_rvalid,
  input  logic [6:0]              tile_ready
);

  // FRONT END
  logic [39:0]          m_axi_araddr;
  logic [7:0]           m_axi_arlen;
  logic [2:0]           m_axi_arsize;
  logic [1:0]           m_axi_arburst;
  logic [3:0]           m_axi_arcache;
  logic [2:0]           m_axi_arprot;
  logic                 m_axi_arvalid;
  logic                 m_axi_rready;
  logic [6:0]           tile_valid;
  ofmt_pkg::tile_desc_t tile_desc;
  logic [6:0]           beat_valid;
  logic [255:0]         beat_data;
  logic [1:0]           beat_idx;
  logic                 beat_err;
  logic                 idle;
  logic                 err_header;
  logic                 err_axi;

  front_end #(.LANES(7)) u_front_end (
    .clk           (clk),
    .rst           (rst),
    .params        (params),
    .frame_start   (frame_start),
    .abort_drain   (abort_drain),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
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
    .idle          (idle),
    .err_header    (err_header),
    .err_axi       (err_axi)
  );

  // RESET
  // The first edge is taken with rst asserted and the checks start after it. The front end's
  // rst is the block's datapath reset, and leaving it free from then on covers aborts as well.
  logic started  = 1'b0;
  logic compared = 1'b0;

  always_ff @(posedge clk) begin
    started  <= 1'b1;
    compared <= started;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // ADDRESS HELD UNTIL ACCEPTED
  // An address that waits for arready at a clock edge without rst is on the port, unchanged,
  // after that edge, whatever abort_drain does. rst is free from the second edge on, so the
  // proof covers datapath resets in any cycle; in the cycle after one, the port may be empty.
  logic        waited = 1'b0;
  logic [39:0] waited_addr;
  logic [7:0]  waited_len;

  always_ff @(posedge clk) begin
    waited      <= m_axi_arvalid && !m_axi_arready && !rst;
    waited_addr <= m_axi_araddr;
    waited_len  <= m_axi_arlen;
  end

  always_comb begin
    if (compared && waited) begin
      arvalid_held: assert (m_axi_arvalid);
      araddr_held:  assert (m_axi_araddr == waited_addr);
      arlen_held:   assert (m_axi_arlen == waited_len);
    end
    if (started) begin
      arsize_fixed:  assert (m_axi_arsize == 3'd5);
      arburst_fixed: assert (m_axi_arburst == 2'd1);
    end
  end

  // REACHED STATES
  always_comb begin
    if (compared && !rst) begin
      address_waits:       cover (waited && m_axi_arvalid && !m_axi_arready);
      address_waits_abort: cover (waited && m_axi_arvalid && abort_drain);
      address_accepted:    cover (waited && m_axi_arvalid && m_axi_arready);
    end
  end

endmodule
