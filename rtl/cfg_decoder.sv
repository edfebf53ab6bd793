// Configuration packet decoder and register file on clk_d4.
module cfg_decoder (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [31:0]             cfg_req_data,
  input  logic                    cfg_req_valid,
  output logic                    cfg_req_ready,
  output logic [31:0]             cfg_rsp_data,
  output logic                    cfg_rsp_valid,
  input  logic                    cfg_rsp_ready,
  output ofmt_pkg::frame_params_t register_params,
  output logic                    start_request,     // one clk_d4 cycle
  output logic                    abort_request,     // one clk_d4 cycle
  input  logic                    busy,
  input  logic                    start_pending,
  input  logic                    abort_busy,
  input  logic [3:0]              error_events,      // {start, axi, payload, header}
  input  logic [15:0]             frame_count
);

  localparam logic [9:0] INDEX_CTRL        = 10'd0;
  localparam logic [9:0] INDEX_STATUS      = 10'd1;
  localparam logic [9:0] INDEX_FRAME_SIZE  = 10'd2;
  localparam logic [9:0] INDEX_FORMAT      = 10'd3;
  localparam logic [9:0] INDEX_HDR_BASE_LO = 10'd4;
  localparam logic [9:0] INDEX_HDR_BASE_HI = 10'd5;
  localparam logic [9:0] INDEX_PAY_BASE_LO = 10'd6;
  localparam logic [9:0] INDEX_PAY_BASE_HI = 10'd7;
  localparam logic [9:0] INDEX_CROP_X      = 10'd8;
  localparam logic [9:0] INDEX_CROP_Y      = 10'd9;
  localparam logic [9:0] INDEX_FRAME_COUNT = 10'd10;
  localparam logic [9:0] INDEX_ID          = 10'd11;

  localparam logic [31:0] BLOCK_ID = 32'h4F46_4D54;

  logic        port_open;

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        expect_data;
  logic [9:0]  write_index;
  logic        header_write;
  logic [9:0]  header_index;
  logic        write_strobe;

  logic        response_valid;
  logic        response_ready;
  logic [31:0] response_data;

  logic [13:0] frame_width;
  logic [13:0] frame_height;
  logic        in_10bit;
  logic        out_10bit;
  logic [3:0]  arcache;
  logic [2:0]  arprot;
  logic [9:0]  alpha;
  logic [26:0] hdr_base_low;              // address bits 31:5
  logic [7:0]  hdr_base_high;
  logic [26:0] pay_base_low;              // address bits 31:5
  logic [7:0]  pay_base_high;
  logic [10:0] crop_left;                 // pixel bits 13:3
  logic [10:0] crop_right;                // pixel bits 13:3
  logic [13:0] crop_top;
  logic [13:0] crop_bottom;
  logic [3:0]  error_flags;
  logic [3:0]  error_clear;
  logic [3:0]  error_view;

  // REQUEST PORT
  // The skid buffer offers ready during reset, so the port is closed by a
  // register of its own until the first clk_d4 edge out of reset.
  always_ff @(posedge clk) begin
    port_open <= !rst;
  end

  logic request_ready;

  skid_buffer #(
    .WIDTH (32)
  ) u_request (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cfg_req_valid && port_open),
    .in_ready  (request_ready),
    .in_data   (cfg_req_data),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data)
  );

  assign cfg_req_ready = request_ready && port_open;

  // PACKET DECODE
  assign header_write = word_data[31];
  assign header_index = word_data[11:2];
  assign write_strobe = word_valid && expect_data;

  always_comb begin
    if (expect_data || header_write) begin
      word_ready = 1'b1;
    end else begin
      word_ready = response_ready;
    end
  end

  assign response_valid = word_valid && !expect_data && !header_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
    end else if (word_valid && word_ready) begin
      expect_data <= !expect_data && header_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && !expect_data && header_write) begin
      write_index <= header_index;
    end
  end

  // CONTROL REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      start_request <= write_strobe && write_index == INDEX_CTRL && word_data[0];
      abort_request <= write_strobe && write_index == INDEX_CTRL && word_data[1];
    end
  end

  // ERROR FLAGS
  // A clear and an event in the same cycle leave the flag set.
  assign error_clear = (write_strobe && write_index == INDEX_STATUS) ? word_data[11:8] : 4'd0;
  assign error_view  = error_flags | error_events;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 4'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  // PARAMETER REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_width   <= '0;
      frame_height  <= '0;
      in_10bit      <= 1'b0;
      out_10bit     <= 1'b0;
      arcache       <= '0;
      arprot        <= '0;
      alpha         <= '0;
      hdr_base_low  <= '0;
      hdr_base_high <= '0;
      pay_base_low  <= '0;
      pay_base_high <= '0;
      crop_left     <= '0;
      crop_right    <= '0;
      crop_top      <= '0;
      crop_bottom   <= '0;
    end else if (write_strobe) begin
      case (write_index)
        INDEX_FRAME_SIZE: begin
          frame_width  <= word_data[13:0];
          frame_height <= word_data[29:16];
        end
        INDEX_FORMAT: begin
          in_10bit  <= word_data[0];
          out_10bit <= word_data[1];
          arcache   <= word_data[7:4];
          arprot    <= word_data[10:8];
          alpha     <= word_data[25:16];
        end
        INDEX_HDR_BASE_LO: hdr_base_low  <= word_data[31:5];
        INDEX_HDR_BASE_HI: hdr_base_high <= word_data[7:0];
        INDEX_PAY_BASE_LO: pay_base_low  <= word_data[31:5];
        INDEX_PAY_BASE_HI: pay_base_high <= word_data[7:0];
        INDEX_CROP_X: begin
          crop_left  <= word_data[13:3];
          crop_right <= word_data[29:19];
        end
        INDEX_CROP_Y: begin
          crop_top    <= word_data[13:0];
          crop_bottom <= word_data[29:16];
        end
        default: ;
      endcase
    end
  end

  // READ DATA
  always_comb begin
    response_data = 32'd0;
    case (header_index)
      INDEX_STATUS: begin
        response_data[0]    = busy;
        response_data[1]    = start_pending;
        response_data[2]    = abort_busy;
        response_data[11:8] = error_view;
      end
      INDEX_FRAME_SIZE: begin
        response_data[13:0]  = frame_width;
        response_data[29:16] = frame_height;
      end
      INDEX_FORMAT: begin
        response_data[0]     = in_10bit;
        response_data[1]     = out_10bit;
        response_data[7:4]   = arcache;
        response_data[10:8]  = arprot;
        response_data[25:16] = alpha;
      end
      INDEX_HDR_BASE_LO: response_data[31:5] = hdr_base_low;
      INDEX_HDR_BASE_HI: response_data[7:0]  = hdr_base_high;
      INDEX_PAY_BASE_LO: response_data[31:5] = pay_base_low;
      INDEX_PAY_BASE_HI: response_data[7:0]  = pay_base_high;
      INDEX_CROP_X: begin
        response_data[13:3]  = crop_left;
        response_data[29:19] = crop_right;
      end
      INDEX_CROP_Y: begin
        response_data[13:0]  = crop_top;
        response_data[29:16] = crop_bottom;
      end
      INDEX_FRAME_COUNT: response_data[15:0] = frame_count;
      INDEX_ID:          response_data       = BLOCK_ID;
      default: ;
    endcase
  end

  // RESPONSE PORT
  skid_buffer #(
    .WIDTH (32)
  ) u_response (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   (response_data),
    .out_valid (cfg_rsp_valid),
    .out_ready (cfg_rsp_ready),
    .out_data  (cfg_rsp_data)
  );

  // FRAME PARAMETERS
  // Field legality is the software's job, so sizes are cut to the widths the datapath counts in.
  always_comb begin
    register_params           = '0;
    register_params.in_10bit  = in_10bit;
    register_params.out_10bit = out_10bit;
    register_params.alpha     = alpha;
    register_params.arcache   = arcache;
    register_params.arprot    = arprot;
    register_params.hdr_base  = {hdr_base_high, hdr_base_low, 5'd0};
    register_params.pay_base  = {pay_base_high, pay_base_low, 5'd0};
    register_params.tiles_x   = frame_width[13:4];
    register_params.trows     = frame_height[12:2];
    register_params.crop_x0   = crop_left;
    register_params.crop_x1   = crop_right;
    register_params.crop_y0   = crop_top[12:0];
    register_params.crop_y1   = crop_bottom[12:0];
  end

endmodule
