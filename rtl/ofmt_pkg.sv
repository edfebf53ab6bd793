// Shared types of the output formatter.
package ofmt_pkg;

  // FRAME PARAMETERS
  typedef struct packed {
    logic        in_10bit;
    logic        out_10bit;
    logic [9:0]  alpha;
    logic [3:0]  arcache;
    logic [2:0]  arprot;
    logic [39:0] hdr_base;   // bits 4:0 zero
    logic [39:0] pay_base;   // bits 4:0 zero
    logic [9:0]  tiles_x;    // width / 16
    logic [10:0] trows;      // height / 4
    logic [10:0] crop_x0;    // left / 8
    logic [10:0] crop_x1;    // right / 8, exclusive
    logic [12:0] crop_y0;    // top line
    logic [12:0] crop_y1;    // bottom line, exclusive
  } frame_params_t;

  // TILE DESCRIPTOR
  typedef struct packed {
    logic       hdr_err;     // no payload beats follow
    logic       predicted;
    logic [3:0] k_y;
    logic [3:0] k_cb;
    logic [3:0] k_cr;
    logic [1:0] beats_m1;
    logic [5:0] tx;          // tile column within the stripe
    logic [1:0] trow;        // tile row mod 4
  } tile_desc_t;

endpackage
