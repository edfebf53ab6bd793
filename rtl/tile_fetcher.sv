// Frame walk with header prefetch into the header cache and payload reads for every tile.
module tile_fetcher #(
  parameter int TAGS = 32
) (
  input  logic                    clk,
  input  logic                    rst,
  // verilator lint_off UNUSEDSIGNAL
  input  ofmt_pkg::frame_params_t params,   // output settings are not used here
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    frame_start,
  input  logic                    abort_drain,

  // READ ADDRESS
  output logic                    ar_valid,
  input  logic                    ar_ready,
  output logic [34:0]             ar_addr,          // byte address bits 39:5
  output logic [3:0]              ar_len,

  // READ DATA AT THE PORT REGISTER
  input  logic                    r_valid,
  input  logic                    r_last,
  output logic                    r_header,         // beat belongs to a header burst
  output logic                    r_row_end,        // last beat of a tile row of headers

  // FETCH FIFO SPACE
  input  logic                    fifo_pop,

  // HEADER CACHE
  input  logic                    cache_busy,
  output logic                    cache_read,
  output logic [7:0]              cache_addr,
  input  logic [63:0]             cache_data,
  input  logic                    cache_error,
  input  logic                    header_row_done,

  // TILES IN WALK ORDER
  output logic                    desc_valid,
  input  logic                    desc_ready,
  output ofmt_pkg::tile_desc_t    desc,

  output logic                    err_header,
  output logic                    idle
);

  import ofmt_pkg::*;

  localparam int TAG_PTR = $clog2(TAGS);

  typedef struct packed {
    logic [1:0] trow;
    logic [3:0] quads_m1;             // header beats of the row, less one
    logic       last;                 // last tile row of the frame
  } row_info_t;

  typedef enum logic [3:0] {
    HEADER_IDLE, HEADER_SETUP, HEADER_MULTIPLY, HEADER_STRIPE, HEADER_WAIT, HEADER_ADD,
    HEADER_FIRST, HEADER_PAGE, HEADER_SECOND, HEADER_NEXT
  } header_state_t;

  // Row slots of the header cache are taken in walk order: slot = walk row mod 4. A header row
  // may be fetched while the payload reads are at most three rows behind it.
  row_info_t row_info [4];
  logic [2:0] header_rows;            // rows whose header reads have started
  logic [2:0] header_rows_done;       // rows written to the header cache
  logic [2:0] payload_rows;           // rows whose headers the payload walk has read

  // ISSUE ARBITRATION
  logic       header_pending;
  logic       header_request;
  logic       first_request;
  logic       second_request;
  logic       grant_header;
  logic       grant_first;
  logic       grant_second;
  logic       tag_room;
  logic [6:0] space;                  // fetch FIFO beats not yet claimed
  logic [3:0] header_len;
  logic [4:0] header_beats;

  // HEADER WALK
  header_state_t header_state;
  logic [2:0]    stripe;
  logic [2:0]    stripe_last;
  logic [10:0]   row;
  logic [10:0]   row_first;
  logic [10:0]   row_last;
  logic [20:0]   row_index;           // ty * tiles_x + first tile column of the stripe
  logic [20:0]   stripe_index;        // row_index at row_first
  logic [20:0]   multiplicand;
  logic [10:0]   multiplier;
  logic [3:0]    quads_m1;
  logic [11:0]   header_low;          // address bits 16:5
  logic [22:0]   header_high;         // address bits 39:17
  logic          header_carry;
  logic          header_split;
  logic [3:0]    header_first_m1;
  logic [3:0]    header_second_m1;

  // frame setup
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] top_minus_one;
  logic [12:0] bottom_minus_one;
  logic [10:0] crop_x1_minus_one;
  logic [7:0]  split_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] setup_row_first;
  logic [7:0]  stripe_quads;
  logic        header_start;

  assign top_minus_one = params.crop_y0 - 13'd1;
  assign bottom_minus_one = params.crop_y1 - 13'd1;
  assign crop_x1_minus_one = params.crop_x1 - 11'd1;
  assign setup_row_first = (params.crop_y0 == 13'd0) ? 11'd0 : top_minus_one[12:2];
  assign stripe_quads = params.tiles_x[9:2] - {1'b0, stripe, 4'd0};
  assign split_sum = {1'b0, header_low[6:0]} + {4'd0, quads_m1};
  assign header_start = header_state == HEADER_WAIT && header_rows - payload_rows < 3'd4 &&
                        !abort_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_state <= HEADER_IDLE;
      header_rows <= '0;
    end else if (frame_start) begin
      header_state <= HEADER_SETUP;
      header_rows <= '0;
    end else begin
      case (header_state)
        HEADER_SETUP:    header_state <= HEADER_MULTIPLY;
        HEADER_MULTIPLY: if (multiplier == 11'd0) header_state <= HEADER_STRIPE;
        HEADER_STRIPE:   header_state <= HEADER_WAIT;
        HEADER_WAIT:     if (header_start) header_state <= HEADER_ADD;
        HEADER_ADD:      header_state <= HEADER_FIRST;
        HEADER_FIRST: begin
          if (grant_header && header_split) begin
            header_state <= HEADER_PAGE;
          end else if (grant_header) begin
            header_state <= HEADER_NEXT;
          end
        end
        HEADER_PAGE:     header_state <= HEADER_SECOND;
        HEADER_SECOND:   if (grant_header) header_state <= HEADER_NEXT;
        HEADER_NEXT: begin
          header_rows <= header_rows + 3'd1;
          if (row != row_last) begin
            header_state <= HEADER_WAIT;
          end else if (stripe != stripe_last) begin
            header_state <= HEADER_STRIPE;
          end else begin
            header_state <= HEADER_IDLE;
          end
        end
        default:         header_state <= HEADER_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (header_state)
      HEADER_SETUP: begin
        row_first <= setup_row_first;
        row_last <= bottom_minus_one[12:2];
        row <= setup_row_first;
        stripe <= params.crop_x0[9:7];
        stripe_last <= crop_x1_minus_one[9:7];
        multiplier <= setup_row_first;
        multiplicand <= {11'd0, params.tiles_x};
        row_index <= {12'd0, params.crop_x0[9:7], 6'd0};
      end
      // row_first * tiles_x, one bit of the row a cycle
      HEADER_MULTIPLY: begin
        if (multiplier[0]) row_index <= row_index + multiplicand;
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
        stripe_index <= row_index;
      end
      HEADER_STRIPE: begin
        quads_m1 <= (stripe_quads >= 8'd16) ? 4'd15 : stripe_quads[3:0] - 4'd1;
      end
      HEADER_WAIT: if (header_start) begin
        {header_carry, header_low} <= {1'b0, params.hdr_base[16:5]} + {1'b0, row_index[13:2]};
        row_info[header_rows[1:0]] <= {row[1:0], quads_m1,
                                       row == row_last && stripe == stripe_last};
      end
      // a run of headers is split where it reaches a 4 KB boundary
      HEADER_ADD: begin
        header_high <= params.hdr_base[39:17] + {16'd0, row_index[20:14]} + {22'd0, header_carry};
        header_split <= split_sum[7];
        header_first_m1 <= split_sum[7] ? ~header_low[3:0] : quads_m1;
        header_second_m1 <= split_sum[3:0];
      end
      HEADER_PAGE: begin
        {header_high, header_low[11:7]} <= {header_high, header_low[11:7]} + 28'd1;
        header_low[6:0] <= '0;
      end
      HEADER_NEXT: begin
        if (row != row_last) begin
          row <= row + 11'd1;
          row_index <= row_index + {11'd0, params.tiles_x};
        end else begin
          row <= row_first;
          stripe <= stripe + 3'd1;
          stripe_index <= stripe_index + 21'd64;
          row_index <= stripe_index + 21'd64;
        end
      end
      default: ;
    endcase
  end

  assign header_pending = (header_state == HEADER_FIRST || header_state == HEADER_SECOND) &&
                          !abort_drain;
  assign header_request = header_pending && tag_room && space >= {2'd0, header_beats};

  // PAYLOAD WALK
  logic      walking;
  logic [5:0] column;
  logic      read_pending;
  logic [5:0] pending_column;
  logic [1:0] pending_trow;
  row_info_t current;
  logic      last_column;
  logic      fire;
  logic      p1_valid;
  logic      p2_valid;
  logic      p3_valid;

  assign current = row_info[payload_rows[1:0]];
  assign last_column = column == {current.quads_m1, 2'b11};
  assign fire = walking && header_rows_done != payload_rows && !cache_busy && !read_pending &&
                !p1_valid && !abort_drain;
  assign cache_read = fire;
  assign cache_addr = {payload_rows[1:0], column};

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      read_pending <= 1'b0;
      payload_rows <= '0;
      header_rows_done <= '0;
    end else if (frame_start) begin
      walking <= 1'b1;
      read_pending <= 1'b0;
      payload_rows <= '0;
      header_rows_done <= '0;
    end else begin
      read_pending <= fire;
      if (header_row_done) header_rows_done <= header_rows_done + 3'd1;
      if (fire && last_column) begin
        payload_rows <= payload_rows + 3'd1;
        if (current.last) walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      column <= '0;
    end else if (fire) begin
      column <= last_column ? 6'd0 : column + 6'd1;
    end
    if (fire) begin
      pending_column <= column;
      pending_trow <= current.trow;
    end
  end

  // P1: header fields and checks
  logic        p1_bad;
  logic        p1_axi_error;
  logic [31:0] p1_offset;
  logic [1:0]  p1_beats_m1;
  logic        p1_predicted;
  logic [3:0]  p1_k_y;
  logic [3:0]  p1_k_cb;
  logic [3:0]  p1_k_cr;
  logic [5:0]  p1_column;
  logic [1:0]  p1_trow;
  logic        reserved_set;
  logic        wrong_length;
  logic        k_too_large;
  logic        p2_take;
  logic        p3_take;
  logic        p3_done;

  function automatic logic k_over(input logic [3:0] k, input logic ten_bit);
    return k > (ten_bit ? 4'd9 : 4'd7);
  endfunction

  assign reserved_set = cache_data[35] || |cache_data[63:48];
  assign wrong_length = !cache_data[34] &&
                        cache_data[33:32] != (params.in_10bit ? 2'd3 : 2'd2);
  assign k_too_large = cache_data[34] && (k_over(cache_data[39:36], params.in_10bit) ||
                                          k_over(cache_data[43:40], params.in_10bit) ||
                                          k_over(cache_data[47:44], params.in_10bit));

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      p1_valid <= 1'b0;
    end else if (read_pending) begin
      p1_valid <= 1'b1;
    end else if (p2_take) begin
      p1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      p1_bad <= reserved_set || wrong_length || k_too_large;
      p1_axi_error <= cache_error;
      p1_offset <= cache_data[31:0];
      p1_beats_m1 <= cache_data[33:32];
      p1_predicted <= cache_data[34];
      p1_k_y <= cache_data[39:36];
      p1_k_cb <= cache_data[43:40];
      p1_k_cr <= cache_data[47:44];
      p1_column <= pending_column;
      p1_trow <= pending_trow;
    end
  end

  // P2: low half of the payload address
  logic [17:0] p2_low;                // address bits 22:5
  logic        p2_carry;
  logic [13:0] p2_offset_high;
  logic        p2_hdr_err;
  logic        p2_bad;
  logic [1:0]  p2_beats_m1;
  logic        p2_predicted;
  logic [3:0]  p2_k_y;
  logic [3:0]  p2_k_cb;
  logic [3:0]  p2_k_cr;
  logic [5:0]  p2_column;
  logic [1:0]  p2_trow;

  assign p2_take = p1_valid && (!p2_valid || p3_take);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      p2_valid <= 1'b0;
    end else if (p2_take) begin
      p2_valid <= 1'b1;
    end else if (p3_take) begin
      p2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_take) begin
      {p2_carry, p2_low} <= {1'b0, params.pay_base[22:5]} + {1'b0, p1_offset[17:0]};
      p2_offset_high <= p1_offset[31:18];
      p2_hdr_err <= p1_bad || p1_axi_error;
      p2_bad <= p1_bad && !p1_axi_error;
      p2_beats_m1 <= p1_beats_m1;
      p2_predicted <= p1_predicted;
      p2_k_y <= p1_k_y;
      p2_k_cb <= p1_k_cb;
      p2_k_cr <= p1_k_cr;
      p2_column <= p1_column;
      p2_trow <= p1_trow;
    end
  end

  // P3: high half of the address, 4 KB split, issue
  logic [34:0] p3_address;
  logic        p3_split;
  logic        p3_second;             // first part issued, second part due
  logic [1:0]  p3_first_m1;
  logic [1:0]  p3_second_m1;
  logic        p3_hdr_err;
  logic        p3_bad;
  logic [1:0]  p3_beats_m1;
  logic        p3_predicted;
  logic [3:0]  p3_k_y;
  logic [3:0]  p3_k_cb;
  logic [3:0]  p3_k_cr;
  logic [5:0]  p3_column;
  logic [1:0]  p3_trow;
  logic [27:0] second_page;           // address bits 39:12 of the second part
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  page_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign page_sum = {1'b0, p2_low[6:0]} + {6'd0, p2_beats_m1};
  assign p3_done = p3_hdr_err ? (desc_valid && desc_ready)
                              : (grant_second || (grant_first && !p3_split));
  assign p3_take = p2_valid && (!p3_valid || p3_done);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      p3_valid <= 1'b0;
      p3_second <= 1'b0;
    end else begin
      if (p3_take) begin
        p3_valid <= 1'b1;
      end else if (p3_done) begin
        p3_valid <= 1'b0;
      end
      if (p3_done) begin
        p3_second <= 1'b0;
      end else if (grant_first) begin
        p3_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p3_take) begin
      p3_address <= {params.pay_base[39:23] + {3'd0, p2_offset_high} + {16'd0, p2_carry}, p2_low};
      p3_split <= page_sum[7];
      p3_first_m1 <= page_sum[7] ? ~p2_low[1:0] : p2_beats_m1;
      p3_second_m1 <= page_sum[1:0];
      p3_hdr_err <= p2_hdr_err;
      p3_bad <= p2_bad;
      p3_beats_m1 <= p2_beats_m1;
      p3_predicted <= p2_predicted;
      p3_k_y <= p2_k_y;
      p3_k_cb <= p2_k_cb;
      p3_k_cr <= p2_k_cr;
      p3_column <= p2_column;
      p3_trow <= p2_trow;
    end
    second_page <= p3_address[34:7] + 28'd1;
  end

  assign first_request = p3_valid && !p3_hdr_err && !p3_second && !abort_drain && desc_ready &&
                         tag_room && space >= {5'd0, p3_beats_m1} + 7'd1;
  assign second_request = p3_valid && p3_second && !abort_drain;

  // descriptor goes to the queue with the first read of its tile
  assign desc_valid = p3_valid && !abort_drain && (p3_hdr_err || grant_first);
  assign desc = {p3_hdr_err, p3_predicted, p3_k_y, p3_k_cb, p3_k_cr, p3_beats_m1, p3_column,
                 p3_trow};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_header <= 1'b0;
    end else begin
      err_header <= desc_valid && desc_ready && p3_bad;
    end
  end

  // READ ADDRESS CHANNEL
  // The second part of a split payload goes first, so the space claimed for the whole tile with
  // its first part is still there. A header run waiting for space holds back new tiles, so that
  // small payload reads cannot keep it waiting.
  logic       header_select;
  logic [6:0] claimed;

  assign grant_second = second_request && ar_ready;
  assign grant_header = header_request && !second_request && ar_ready;
  assign grant_first = first_request && !second_request && !header_pending && ar_ready;
  assign header_select = header_pending && !second_request;
  assign header_len = (header_state == HEADER_FIRST) ? header_first_m1 : header_second_m1;
  assign header_beats = {1'b0, header_len} + 5'd1;

  assign ar_valid = second_request || (header_pending ? header_request : first_request);
  assign ar_addr = header_select ? {header_high, header_low}
                 : p3_second ? {second_page, 7'd0} : p3_address;
  assign ar_len = header_select ? header_len : {2'd0, p3_second ? p3_second_m1 : p3_first_m1};

  // FETCH FIFO SPACE
  // Claims and pops reach the counter a cycle late. That is exact for claims, because the port
  // register takes a new address at most every other cycle, and safe for pops.
  logic [6:0] claimed_late;
  logic       popped_late;

  assign claimed = grant_header ? {2'd0, header_beats}
                 : grant_first ? {5'd0, p3_beats_m1} + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 7'd64;
      claimed_late <= '0;
      popped_late <= 1'b0;
    end else begin
      claimed_late <= claimed;
      popped_late <= fifo_pop;
      space <= space + {6'd0, popped_late} - claimed_late;
    end
  end

  // TAG QUEUE
  // One AXI ID, so bursts return in issue order and a queue of burst kinds names every beat.
  logic [1:0]       tag [TAGS];       // {header, row end}
  logic [TAG_PTR:0] tag_write;
  logic [TAG_PTR:0] tag_read;
  logic [TAG_PTR:0] tag_count;
  logic             tag_push;

  assign tag_push = grant_header || grant_first || grant_second;
  assign tag_count = tag_write - tag_read;
  assign r_header = tag[tag_read[TAG_PTR-1:0]][1];
  assign r_row_end = tag[tag_read[TAG_PTR-1:0]][0] && r_last;

  // The entry at the write pointer is written every cycle and kept by the push. tag_room is
  // registered and leaves space for one read issued in the same cycle and the second part of a
  // split payload, so the queue never fills and that entry is never the head.
  always_ff @(posedge clk) begin
    tag[tag_write[TAG_PTR-1:0]] <=
        {header_select, header_select && (header_state == HEADER_SECOND || !header_split)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_room <= 1'b0;
    end else begin
      tag_room <= tag_count <= (TAG_PTR + 1)'(TAGS - 4);
      if (tag_push) tag_write <= tag_write + 1'b1;
      if (r_valid && r_last) tag_read <= tag_read + 1'b1;
    end
  end

  // STATUS
  assign idle = tag_count == '0 &&
                (abort_drain || (!walking && header_state == HEADER_IDLE && !read_pending &&
                                 !p1_valid && !p2_valid && !p3_valid));

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(r_valid && tag_count == '0)) else $error("read data with no burst outstanding");
      assert (space <= 7'd64) else $error("fetch FIFO space out of range");
      assert (tag_count < (TAG_PTR + 1)'(TAGS)) else $error("tag queue full");
      assert (!(claimed_late != '0 && ar_valid && ar_ready)) else $error("two claims in a row");
      assert (!(ar_valid && ar_ready && {1'b0, ar_addr[6:0]} + {4'd0, ar_len} > 8'd127))
        else $error("read burst crosses 4 KB");
      assert (header_rows - header_rows_done <= 3'd4 && header_rows - payload_rows <= 3'd4)
        else $error("header rows out of step");
    end
  end
`endif

endmodule
