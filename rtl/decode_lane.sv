// One decode lane: residual decoder followed by reconstruction.
module decode_lane (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_10bit,
  input  logic                 test_enable,       // scan_en, for the clock gates
  input  logic                 tile_valid,
  output logic                 tile_ready,
  input  ofmt_pkg::tile_desc_t tile_desc,
  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  input  logic [1:0]           beat_idx,
  input  logic                 beat_err,
  output logic                 rw_valid,
  input  logic                 rw_ready,
  output logic [1:0]           rw_line,
  output logic [7:0]           rw_addr,
  output logic [1:0]           rw_trow,
  output logic [127:0]         rw_data,
  output logic                 tile_done,
  output logic [1:0]           tile_done_trow,
  output logic                 err_payload
);

  logic               ten_bit;

  logic               res_valid;
  logic               res_ready;
  logic               res_marker;
  logic               res_bad;
  logic               res_raw;
  logic signed [13:0] res_value;
  logic               res_luma;
  logic               res_cr;
  logic               res_cb_step;
  logic               res_cr_step;
  logic               res_row0;
  logic               res_col0;
  logic               res_word_end;
  logic [1:0]         res_line;
  logic               res_half;
  logic [5:0]         res_tx;
  logic [1:0]         res_trow;

  // STORED DEPTH
  always_ff @(posedge clk) begin
    ten_bit <= in_10bit;
  end

  // DECODE
  residual_decoder u_residual_decoder (
    .clk          (clk),
    .rst          (rst),
    .ten_bit      (ten_bit),
    .test_enable  (test_enable),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_desc    (tile_desc),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_idx     (beat_idx),
    .beat_err     (beat_err),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_marker   (res_marker),
    .res_bad      (res_bad),
    .res_raw      (res_raw),
    .res_value    (res_value),
    .res_luma     (res_luma),
    .res_cr       (res_cr),
    .res_cb_step  (res_cb_step),
    .res_cr_step  (res_cr_step),
    .res_row0     (res_row0),
    .res_col0     (res_col0),
    .res_word_end (res_word_end),
    .res_line     (res_line),
    .res_half     (res_half),
    .res_tx       (res_tx),
    .res_trow     (res_trow),
    .err_payload  (err_payload)
  );

  // RECONSTRUCTION
  recon_lane u_recon_lane (
    .clk            (clk),
    .rst            (rst),
    .ten_bit        (ten_bit),
    .test_enable    (test_enable),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_marker     (res_marker),
    .res_bad        (res_bad),
    .res_raw        (res_raw),
    .res_value      (res_value),
    .res_luma       (res_luma),
    .res_cr         (res_cr),
    .res_cb_step    (res_cb_step),
    .res_cr_step    (res_cr_step),
    .res_row0       (res_row0),
    .res_col0       (res_col0),
    .res_word_end   (res_word_end),
    .res_line       (res_line),
    .res_half       (res_half),
    .res_tx         (res_tx),
    .res_trow       (res_trow),
    .rw_valid       (rw_valid),
    .rw_ready       (rw_ready),
    .rw_line        (rw_line),
    .rw_addr        (rw_addr),
    .rw_trow        (rw_trow),
    .rw_data        (rw_data),
    .tile_done      (tile_done),
    .tile_done_trow (tile_done_trow)
  );

endmodule
