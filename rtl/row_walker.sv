// Walk of the fetched tile rows of a frame, stripe by stripe, one row at a time.
module row_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  tiles_x,
  input  logic [9:0]  crop_x0,
  input  logic [10:0] crop_x1,
  input  logic [12:0] crop_y0,
  input  logic [12:0] crop_y1,
  input  logic        start,
  input  logic        advance,        // current row taken
  output logic        valid,
  output logic [10:0] trow,           // absolute tile row
  output logic [6:0]  tiles,          // tiles across the stripe
  output logic [6:0]  beat_first,     // within the stripe
  output logic [6:0]  beat_last,
  output logic [1:0]  line_first,
  output logic [1:0]  line_last,
  output logic        skip_line,      // line_first is not sent
  output logic        frame_top,      // trow == 0
  output logic        stripe_first,   // first walked stripe
  output logic        stripe_last,
  output logic        row_first,      // first row of its stripe
  output logic        row_last
);

  typedef enum logic [1:0] {IDLE, LOAD, CALC, READY} state_t;

  state_t      state;
  logic [2:0]  stripe;
  logic [10:0] row;

  // FRAME LIMITS
  logic [2:0]  stripe_start;
  logic [2:0]  stripe_end;
  logic [6:0]  crop_beat_first;
  logic [6:0]  crop_beat_last;
  logic [10:0] row_start;
  logic [10:0] row_end;
  logic [1:0]  top_line;
  logic [1:0]  bottom_line;
  logic        top_skip;
  logic [9:0]  frame_tiles;

  logic [9:0]  beat_end;
  logic [12:0] line_start;
  logic [12:0] line_end;

  // The line above an even crop top carries the chroma of that top line. An odd top needs none.
  assign beat_end   = 10'(crop_x1 - 11'd1);
  assign line_end   = crop_y1 - 13'd1;
  assign line_start = (crop_y0 == 13'd0 || crop_y0[0]) ? crop_y0 : crop_y0 - 13'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      stripe_start    <= crop_x0[9:7];
      stripe_end      <= beat_end[9:7];
      crop_beat_first <= crop_x0[6:0];
      crop_beat_last  <= beat_end[6:0];
      row_start       <= line_start[12:2];
      row_end         <= line_end[12:2];
      top_line        <= line_start[1:0];
      bottom_line     <= line_end[1:0];
      top_skip        <= line_start != crop_y0;
      frame_tiles     <= tiles_x;
    end
  end

  // WALK
  logic [9:0] tiles_left;
  logic       at_row_end;
  logic       at_stripe_end;

  assign tiles_left    = frame_tiles - {1'b0, stripe, 6'd0};
  assign at_row_end    = row == row_end;
  assign at_stripe_end = stripe == stripe_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      valid <= 1'b0;
    end else if (start) begin
      state <= LOAD;
      valid <= 1'b0;
    end else begin
      case (state)
        LOAD: begin
          state <= CALC;
        end
        CALC: begin
          state <= READY;
          valid <= 1'b1;
        end
        READY: begin
          if (advance) begin
            valid <= 1'b0;
            if (at_row_end && at_stripe_end) begin
              state <= IDLE;
            end else begin
              state <= CALC;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      stripe <= stripe_start;
      row    <= row_start;
    end else if (state == READY && advance) begin
      if (at_row_end) begin
        stripe <= stripe + 3'd1;
        row    <= row_start;
      end else begin
        row    <= row + 11'd1;
      end
    end
  end

  // ROW DESCRIPTOR
  logic [6:0] row_tiles;

  assign row_tiles = (tiles_left > 10'd64) ? 7'd64 : tiles_left[6:0];

  always_ff @(posedge clk) begin
    if (state == CALC) begin
      trow         <= row;
      tiles        <= row_tiles;
      beat_first   <= (stripe == stripe_start) ? crop_beat_first : 7'd0;
      beat_last    <= at_stripe_end ? crop_beat_last : 7'({row_tiles, 1'b1} - 8'd2);
      line_first   <= (row == row_start) ? top_line : 2'd0;
      line_last    <= at_row_end ? bottom_line : 2'd3;
      skip_line    <= (row == row_start) && top_skip;
      frame_top    <= row == 11'd0;
      stripe_first <= stripe == stripe_start;
      stripe_last  <= at_stripe_end;
      row_first    <= row == row_start;
      row_last     <= at_row_end;
    end
  end

endmodule
