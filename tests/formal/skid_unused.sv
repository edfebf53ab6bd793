// Front end with checks that its read address slice never loads the skid register.
module skid_unused (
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

  // SKID REGISTER
  logic        skid_load;
  logic [38:0] skid_data_last;

  assign skid_load = u_front_end.u_address_slice.in_valid && u_front_end.u_address_slice.in_ready
                  && u_front_end.u_address_slice.out_valid && !u_front_end.u_address_slice.out_ready;

  always_ff @(posedge clk) begin
    skid_data_last <= u_front_end.u_address_slice.skid_data;
  end

  always_comb begin
    if (started) begin
      skid_never_loads: assert (!skid_load);
    end
    if (compared) begin
      skid_data_held: assert (u_front_end.u_address_slice.skid_data == skid_data_last);
    end
  end

  // REACHED STATES
  always_comb begin
    if (started && !rst) begin
      address_taken: cover (u_front_end.u_address_slice.in_valid);
      address_waits: cover (u_front_end.ar_valid && m_axi_arvalid && !m_axi_arready);
    end
  end

endmodule
