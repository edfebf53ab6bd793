// Tile control, bit reader and Rice decoder of one lane, one sample a clock.
module residual_decoder (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ten_bit,
  input  logic                 test_enable,
  input  logic                 tile_valid,
  output logic                 tile_ready,
  input  ofmt_pkg::tile_desc_t tile_desc,
  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  input  logic [1:0]           beat_idx,
  input  logic                 beat_err,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 res_marker,     // end of tile, carries no sample
  output logic                 res_bad,
  output logic                 res_raw,
  output logic signed [13:0]   res_value,      // raw sample or residual
  output logic                 res_luma,
  output logic                 res_cr,         // Cr sample
  output logic                 res_cb_step,    // luma sample that advances the Cb store
  output logic                 res_cr_step,    // luma sample that advances the Cr store
  output logic                 res_row0,
  output logic                 res_col0,
  output logic                 res_word_end,
  output logic [1:0]           res_line,
  output logic                 res_half,
  output logic [5:0]           res_tx,
  output logic [1:0]           res_trow,
  output logic                 err_payload
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    FINISH
  } state_t;

  state_t      state;

  logic        predicted;
  logic        header_bad;
  logic [3:0]  k_y;
  logic [3:0]  k_cb;
  logic [3:0]  k_cr;
  logic [1:0]  beats_m1;
  logic [5:0]  tile_x;
  logic [1:0]  tile_row;

  logic [2:0]  beats_in;
  logic        axi_bad;
  logic        overrun;
  logic [6:0]  sample;

  logic [63:0] window;
  logic [5:0]  offset;       // bit of the window where the next code starts
  logic [5:0]  window_base;
  logic [31:0] refill;
  logic        refill_valid;
  logic [3:0]  fetch_index;
  logic [2:0]  shift_count;
  logic [31:0] fetch_word;

  logic        sym_valid;
  logic        sym_marker;
  logic        sym_bad;
  logic        sym_escape;
  logic [3:0]  sym_zeros;
  logic [26:0] sym_bits;
  logic [6:0]  sym_sample;
  logic [5:0]  sym_tx;
  logic [1:0]  sym_trow;

  logic        accept;
  logic        start;
  logic        all_beats;
  logic        overrun_now;
  logic        sym_free;
  logic        issue;
  logic        mark;

  // TILE ACCEPT
  assign tile_ready = state == IDLE;
  assign accept     = tile_valid && tile_ready;
  assign start      = state == WAIT && beat_valid && beat_idx == 2'd0;

  always_ff @(posedge clk) begin
    if (accept) begin
      predicted  <= tile_desc.predicted;
      header_bad <= tile_desc.hdr_err;
      k_y        <= tile_desc.k_y;
      k_cb       <= tile_desc.k_cb;
      k_cr       <= tile_desc.k_cr;
      beats_m1   <= tile_desc.beats_m1;
      tile_x     <= tile_desc.tx;
      tile_row   <= tile_desc.trow;
    end
  end

  // PAYLOAD BEATS
  // Beat 0 reaches the head slot after four shifts. Tiles of fewer than four beats take the
  // missing shifts after their last beat, and then every shift drops a consumed beat.
  logic aligned;
  logic align_shift;
  logic consume_shift;
  logic buffer_shift;

  assign aligned       = shift_count == 3'd4;
  assign align_shift   = state != IDLE && !header_bad && all_beats && !aligned;
  assign consume_shift = state == RUN && aligned && fetch_index[3];
  assign buffer_shift  = beat_valid || align_shift || consume_shift;

  payload_buffer u_payload_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .shift       (buffer_shift),
    .write_data  (beat_data),
    .read_index  (fetch_index),
    .read_data   (fetch_word)
  );

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      shift_count <= 3'd0;
    end else if ((beat_valid || align_shift) && !aligned) begin
      shift_count <= shift_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      beats_in <= 3'd0;
      axi_bad  <= 1'b0;
    end else if (beat_valid) begin
      beats_in <= beats_in + 3'd1;
      axi_bad  <= axi_bad || beat_err;
    end
  end

  assign all_beats = header_bad || beats_in == {1'b0, beats_m1} + 3'd1;

  // SAMPLE KIND
  logic       luma_now;
  logic       raw_now;
  logic [3:0] k_now;

  assign luma_now = sample >= 7'd32;
  assign raw_now  = !predicted || sample == 7'd0 || sample == 7'd16 || sample == 7'd32;
  assign k_now    = luma_now ? k_y : sample[4] ? k_cr : k_cb;

  // BIT READER LOOP
  // The loop holds only the offset into the refill word and window. The window steps
  // by a word whenever the registered offset has reached the refill word, so the step and its
  // wide fanout stay out of the loop, and a code never ends past bit 58.
  logic [89:0] stream;
  logic [26:0] view;
  logic        escape;
  logic [3:0]  zeros;
  logic        window_step;
  logic [5:0]  offset_base;

  assign stream = {refill[25:0], window};

  // Shifter stages trimmed to the bits a code can reach (offset at most 58, code at most 27).
  logic [57:0] shift_32;
  logic [41:0] shift_16;
  logic [33:0] shift_8;
  logic [29:0] shift_4;
  logic [27:0] shift_2;

  assign shift_32 = offset[5] ? stream[89:32] : stream[57:0];
  assign shift_16 = offset[4] ? shift_32[57:16] : shift_32[41:0];
  assign shift_8  = offset[3] ? shift_16[41:8] : shift_16[33:0];
  assign shift_4  = offset[2] ? shift_8[33:4] : shift_8[29:0];
  assign shift_2  = offset[1] ? shift_4[29:2] : shift_4[27:0];
  assign view     = offset[0] ? shift_2[27:1] : shift_2[26:0];
  assign escape   = view[15:0] == 16'd0;

  always_comb begin
    zeros = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (view[i]) begin
        zeros = 4'(i);
      end
    end
  end

  // The ends of raw, escape and Rice codes before the prefix count are formed beside the shifter,
  // so only one short add follows the prefix count.
  logic [5:0] raw_end;
  logic [5:0] escape_end;
  logic [5:0] rice_base;
  logic [5:0] rice_end;
  logic [5:0] next_offset;

  assign window_step = state == RUN && offset[5] && refill_valid;
  assign offset_base = {offset[5] && !window_step, offset[4:0]};
  assign raw_end     = offset_base + (ten_bit ? 6'd10 : 6'd8);
  assign escape_end  = offset_base + (ten_bit ? 6'd27 : 6'd25);
  assign rice_base   = offset_base + {2'd0, k_now} + 6'd1;
  assign rice_end    = rice_base + {2'd0, zeros};

  always_comb begin
    if (!issue) begin
      next_offset = offset_base;
    end else if (raw_now) begin
      next_offset = raw_end;
    end else if (escape) begin
      next_offset = escape_end;
    end else begin
      next_offset = rice_end;
    end
  end

  // OVERRUN
  // The pointer after the last code read, against 256 bits per stated beat.
  logic [10:0] bit_pointer;
  logic [10:0] bit_limit;

  assign bit_pointer = {window_base + {5'd0, offset[5]}, offset[4:0]};
  assign bit_limit   = {{1'b0, beats_m1} + 3'd1, 8'd0};
  assign overrun_now = (state == RUN || state == FINISH) && predicted && !header_bad
                       && bit_pointer > bit_limit;

  assign issue = state == RUN && (!offset[5] || refill_valid) && sym_free && !overrun_now && !axi_bad;
  assign mark  = state == FINISH && all_beats && sym_free;

  always_ff @(posedge clk) begin
    if (start) begin
      window      <= beat_data[63:0];
      window_base <= 6'd0;
    end else if (window_step) begin
      window      <= {refill, window[63:32]};
      window_base <= window_base + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset <= 6'd0;
    end else begin
      offset <= next_offset;
    end
  end

  // REFILL WORD
  // The next word is read from the buffer on a registered index, outside the loop. Words past
  // the stated length are garbage, which is harmless because any code that reads them overruns.
  logic refill_load;
  logic fetch_take;

  assign refill_load = state == RUN && (window_step || !refill_valid);
  assign fetch_take  = refill_load && aligned;

  always_ff @(posedge clk) begin
    if (start) begin
      refill <= beat_data[95:64];
    end else if (fetch_take) begin
      refill <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_index <= 4'd3;
    end else if (consume_shift) begin
      fetch_index <= {3'd0, fetch_take};
    end else if (fetch_take) begin
      fetch_index <= fetch_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_valid <= 1'b0;
    end else if (start) begin
      refill_valid <= 1'b1;
    end else if (refill_load) begin
      refill_valid <= aligned;
    end
  end

  // TILE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept && tile_desc.hdr_err) begin
            state <= FINISH;
          end else if (accept) begin
            state <= WAIT;
          end
        end
        WAIT:    if (start) state <= RUN;
        RUN:     if ((issue && sample == 7'd95) || overrun_now || axi_bad) state <= FINISH;
        FINISH:  if (mark) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      sample  <= 7'd0;
      overrun <= 1'b0;
    end else begin
      if (issue) begin
        sample <= sample + 7'd1;
      end
      if (overrun_now) begin
        overrun <= 1'b1;
      end
    end
  end

  // An overrun in a tile that also had an AXI error is not reported, so the flag never
  // depends on how far decoding got before the error beat arrived.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_payload <= 1'b0;
    end else begin
      err_payload <= mark && (overrun || overrun_now) && !axi_bad;
    end
  end

  // SYMBOL REGISTER
  logic value_advance;

  assign value_advance = !res_valid || res_ready;
  assign sym_free      = !sym_valid || value_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
    end else if (sym_free) begin
      sym_valid <= issue || mark;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || mark) begin
      sym_marker <= mark;
      sym_bad    <= header_bad || axi_bad || overrun || overrun_now;
      sym_escape <= escape;
      sym_zeros  <= zeros;
      sym_bits   <= view;
      sym_sample <= sample;
      sym_tx     <= tile_x;
      sym_trow   <= tile_row;
    end
  end

  // SAMPLE POSITION
  // Each chroma store advances four samples after every row word that used it, on luma samples
  // at x 8..11 of the same line or x 0..3 of the next line.
  logic       sym_luma;
  logic [5:0] luma_index;
  logic       sym_raw;
  logic [3:0] sym_k;

  assign sym_luma   = sym_sample >= 7'd32;
  assign luma_index = 6'(sym_sample - 7'd32);
  assign sym_raw    = !predicted || sym_sample == 7'd0 || sym_sample == 7'd16 || sym_sample == 7'd32;
  assign sym_k      = sym_luma ? k_y : sym_sample[4] ? k_cr : k_cb;

  // RESIDUAL VALUE
  logic [9:0]  raw_value;
  logic [10:0] escape_value;
  logic [15:0] remainder_8;
  logic [11:0] remainder_4;
  logic [9:0]  remainder_2;
  logic [8:0]  remainder_1;
  logic [8:0]  remainder;
  logic [12:0] rice_value;
  logic [12:0] code_value;
  logic [12:0] residual;

  assign remainder_8     = sym_zeros[3] ? sym_bits[24:9] : sym_bits[16:1];
  assign remainder_4     = sym_zeros[2] ? remainder_8[15:4] : remainder_8[11:0];
  assign remainder_2     = sym_zeros[1] ? remainder_4[11:2] : remainder_4[9:0];
  assign remainder_1     = sym_zeros[0] ? remainder_2[9:1] : remainder_2[8:0];
  assign raw_value       = ten_bit ? sym_bits[9:0] : {2'd0, sym_bits[7:0]};
  assign escape_value    = ten_bit ? sym_bits[26:16] : {2'd0, sym_bits[24:16]};
  assign remainder       = remainder_1 & ~(9'h1ff << sym_k);
  assign rice_value      = (13'(sym_zeros) << sym_k) | {4'd0, remainder};
  assign code_value      = sym_escape ? {2'd0, escape_value} : rice_value;
  assign residual        = {1'b0, code_value[12:1]} ^ {13{code_value[0]}};

  // RESIDUAL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (value_advance) begin
      res_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (value_advance && sym_valid) begin
      res_marker   <= sym_marker;
      res_bad      <= sym_bad;
      res_raw      <= sym_raw;
      res_value    <= sym_raw ? {4'd0, raw_value} : {residual[12], residual};
      res_luma     <= sym_luma;
      res_cr       <= !sym_luma && sym_sample[4];
      res_cb_step  <= sym_luma && luma_index[3:2] == {!luma_index[4], 1'b0};
      res_cr_step  <= sym_luma && (luma_index[3:2] == 2'd2 && luma_index[4]
                                   || luma_index[3:2] == 2'd0 && luma_index[5:4] == 2'd2);
      res_row0     <= sym_luma ? luma_index[5:4] == 2'd0 : !sym_sample[3];
      res_col0     <= sym_luma ? luma_index[3:0] == 4'd0 : sym_sample[2:0] == 3'd0;
      res_word_end <= sym_luma && luma_index[2:0] == 3'd7;
      res_line     <= luma_index[5:4];
      res_half     <= luma_index[3];
      res_tx       <= sym_tx;
      res_trow     <= sym_trow;
    end
  end

endmodule
