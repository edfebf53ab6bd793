// Sample reconstruction and row-word output of one lane.
module recon_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               ten_bit,
  input  logic               test_enable,
  input  logic               res_valid,
  output logic               res_ready,
  input  logic               res_marker,
  input  logic               res_bad,
  input  logic               res_raw,
  input  logic signed [13:0] res_value,
  input  logic               res_luma,
  input  logic               res_cr,
  input  logic               res_cb_step,
  input  logic               res_cr_step,
  input  logic               res_row0,
  input  logic               res_col0,
  input  logic               res_word_end,
  input  logic [1:0]         res_line,
  input  logic               res_half,
  input  logic [5:0]         res_tx,
  input  logic [1:0]         res_trow,
  output logic               rw_valid,
  input  logic               rw_ready,
  output logic [1:0]         rw_line,
  output logic [7:0]         rw_addr,
  output logic [1:0]         rw_trow,
  output logic [127:0]       rw_data,
  output logic               tile_done,
  output logic [1:0]         tile_done_trow
);

  logic [9:0] luma_line [16];   // last 16 luma samples, newest first
  logic [9:0] cb_store [16];    // newest first
  logic [9:0] cr_store [16];

  logic       word_pending;
  logic       grey_active;
  logic [3:0] grey_count;
  logic       out_half;
  logic [5:0] out_tx;

  logic       output_busy;
  logic       accept;
  logic       take_sample;
  logic       take_marker;
  logic       grey_load;
  logic       grey_finish;

  // INPUT HANDSHAKE
  // A sample that ends a word needs a free output register two cycles later. Every load of
  // that register is known from registers, so rw_ready does not reach the decode pipeline.
  assign output_busy = rw_valid || word_pending || grey_active;
  assign res_ready   = !((res_marker || res_word_end) && output_busy);
  assign accept      = res_valid && res_ready;
  assign take_sample = accept && !res_marker;
  assign take_marker = accept && res_marker;

  // PREDICTION, ADD AND CLAMP
  // The average (left + top + 1) >> 1 plus the residual is formed as
  // (left + top + 2 * residual + 1) >> 1 in one adder.
  logic [9:0]  left;
  logic [9:0]  top;
  logic [9:0]  operand_a;
  logic [9:0]  operand_b;
  logic        carry_in;
  logic [14:0] total;           // sum halved
  logic        too_large;
  logic [9:0]  sample;

  assign left = res_luma ? luma_line[0] : res_cr ? cr_store[0] : cb_store[0];
  assign top  = res_luma ? luma_line[15] : res_cr ? cr_store[7] : cb_store[7];

  always_comb begin
    if (res_raw) begin
      operand_a = 10'd0;
      operand_b = 10'd0;
      carry_in  = 1'b0;
    end else if (res_row0) begin
      operand_a = left;
      operand_b = left;
      carry_in  = 1'b0;
    end else if (res_col0) begin
      operand_a = top;
      operand_b = top;
      carry_in  = 1'b0;
    end else begin
      operand_a = left;
      operand_b = top;
      carry_in  = 1'b1;
    end
  end

  assign total     = 15'(({6'd0, operand_a} + {6'd0, operand_b} + {res_value[13], res_value, carry_in}) >> 1);
  assign too_large = ten_bit ? |total[13:10] : |total[13:8];

  always_comb begin
    if (total[14]) begin
      sample = 10'd0;
    end else if (too_large) begin
      sample = ten_bit ? 10'h3ff : 10'h0ff;
    end else begin
      sample = ten_bit ? total[9:0] : {2'd0, total[7:0]};
    end
  end

  // SAMPLE STORES
  logic luma_clk;
  logic cb_clk;
  logic cr_clk;

  clock_gate u_luma_gate (
    .clk         (clk),
    .enable      (take_sample && res_luma),
    .test_enable (test_enable),
    .gated_clk   (luma_clk)
  );

  clock_gate u_cb_gate (
    .clk         (clk),
    .enable      (take_sample && (res_luma ? res_cb_step : !res_cr)),
    .test_enable (test_enable),
    .gated_clk   (cb_clk)
  );

  clock_gate u_cr_gate (
    .clk         (clk),
    .enable      (take_sample && (res_luma ? res_cr_step : res_cr)),
    .test_enable (test_enable),
    .gated_clk   (cr_clk)
  );

  always_ff @(posedge luma_clk) begin
    luma_line[0] <= sample;
    for (int i = 1; i < 16; i++) begin
      luma_line[i] <= luma_line[i-1];
    end
  end

  // During luma the stores shift in don't-care samples, which are never read.
  always_ff @(posedge cb_clk) begin
    cb_store[0] <= sample;
    for (int i = 1; i < 16; i++) begin
      cb_store[i] <= cb_store[i-1];
    end
  end

  always_ff @(posedge cr_clk) begin
    cr_store[0] <= sample;
    for (int i = 1; i < 16; i++) begin
      cr_store[i] <= cr_store[i-1];
    end
  end

  // ROW WORD
  // The word is taken one cycle after its eighth luma sample, from the luma line, and its
  // four chroma samples from the oldest entries of the store of its line.
  logic [119:0] row_word;
  logic [119:0] grey_word;
  logic [9:0]   grey;

  assign grey      = ten_bit ? 10'h200 : 10'h080;
  assign grey_word = {12{grey}};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_word[10*i +: 10] = luma_line[7-i];
    end
    for (int j = 0; j < 4; j++) begin
      row_word[80 + 10*j +: 10] = rw_line[0] ? cr_store[15-j] : cb_store[15-j];
    end
  end

  // GREY REWRITE
  // A grey word is loaded only into an empty output register, at one word every two
  // cycles, so rw_ready drives rw_valid alone and never the 120-bit word enable.
  assign grey_load   = grey_active && !grey_count[3] && !rw_valid;
  assign grey_finish = grey_active && grey_count[3] && !rw_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      grey_active <= 1'b0;
    end else if (take_marker && res_bad) begin
      grey_active <= 1'b1;
    end else if (grey_finish) begin
      grey_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_marker) begin
      grey_count <= 4'd0;
    end else if (grey_load) begin
      grey_count <= grey_count + 4'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      word_pending <= 1'b0;
      rw_valid     <= 1'b0;
    end else begin
      word_pending <= take_sample && res_word_end;
      if (word_pending || grey_load) begin
        rw_valid <= 1'b1;
      end else if (rw_ready) begin
        rw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample && res_word_end) begin
      rw_line  <= res_line;
      out_half <= res_half;
      out_tx   <= res_tx;
      rw_trow  <= res_trow;
    end else if (take_marker) begin
      out_tx   <= res_tx;
      rw_trow  <= res_trow;
    end else if (grey_load) begin
      rw_line  <= grey_count[2:1];
      out_half <= grey_count[0];
    end
  end

  logic         data_clk;
  logic [119:0] word_data;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_pending || grey_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= grey_load ? grey_word : row_word;
  end

  assign rw_data = {8'd0, word_data};
  assign rw_addr = {rw_trow[0], out_tx, out_half};

  // TILE DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= (take_marker && !res_bad) || grey_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (take_marker && !res_bad) begin
      tile_done_trow <= res_trow;
    end else if (grey_finish) begin
      tile_done_trow <= rw_trow;
    end
  end

`ifndef SYNTHESIS
  // The barrier state of a lane covers its current tile only, so no word may come with tile_done.
  always_ff @(posedge clk) begin
    if (!rst && tile_done) begin
      assert (!rw_valid)
        else $error("recon_lane: row word offered in the cycle of tile_done");
    end
  end
`endif

endmodule
