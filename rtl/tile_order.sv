// Row-buffer half and tile-row barrier of the tile that each lane is writing.
module tile_order #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [9:0]            tiles_x,
  input  logic [9:0]            crop_x0,
  input  logic [10:0]           crop_x1,
  input  logic [12:0]           crop_y0,
  input  logic [12:0]           crop_y1,
  input  logic                  frame_start,
  input  logic [LANES-1:0]      tile_done,
  input  logic [1:0]            half_valid,
  input  logic [1:0][2:0]       half_tag,     // walk row mod 8 filling each half
  output logic [LANES-1:0]      lane_open,    // lane's tile may write its half
  output logic [LANES-1:0]      lane_half,
  output logic [LANES-1:0][1:0] lane_trow,    // tile row mod 4, for checks
  output logic [LANES-1:0][1:0] head_trow,    // of the oldest unfinished tile, for checks
  output logic [LANES-1:0]      done_valid,
  output logic [LANES-1:0][2:0] done_tag
);

  // Tile n of the walk goes to lane n mod LANES, and each lane finishes its tiles in order.
  // The row tag carried by the lanes is the tile row mod 4, which repeats across a stripe
  // boundary, so the walk row of each lane's tile is tracked here and the lane tag is not used.

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DEPTH     = 4;

  // ROW WALK
  logic        row_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] row_trow;       // low bits only, for checks
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  row_tiles;
  logic        row_advance;

  /* verilator lint_off PINCONNECTEMPTY */
  row_walker u_walk (
    .clk          (clk),
    .rst          (rst),
    .tiles_x      (tiles_x),
    .crop_x0      (crop_x0),
    .crop_x1      (crop_x1),
    .crop_y0      (crop_y0),
    .crop_y1      (crop_y1),
    .start        (frame_start),
    .advance      (row_advance),
    .valid        (row_valid),
    .trow         (row_trow),
    .tiles        (row_tiles),
    .beat_first   (),
    .beat_last    (),
    .line_first   (),
    .line_last    (),
    .skip_line    (),
    .frame_top    (),
    .stripe_first (),
    .stripe_last  (),
    .row_first    (),
    .row_last     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TILE ENUMERATION
  logic [5:0]           column;
  logic [LANE_BITS-1:0] lane;
  logic [2:0]           walk_tag;
  logic [LANES-1:0]     lane_full;
  logic                 push;
  logic [4:0]           new_entry;   // {trow[1:0], tag}

  assign push        = row_valid && !lane_full[lane];
  assign new_entry   = {row_trow[1:0], walk_tag};
  assign row_advance = push && (column == 6'(row_tiles - 7'd1));

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      column   <= 6'd0;
      lane     <= '0;
      walk_tag <= 3'd0;
    end else if (push) begin
      lane <= (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;
      if (row_advance) begin
        column   <= 6'd0;
        walk_tag <= walk_tag + 3'd1;
      end else begin
        column   <= column + 6'd1;
      end
    end
  end

  // LANE QUEUES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] entry [DEPTH];    // {trow[1:0], tag}
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] count;
    logic       lane_push;
    logic       lane_pop;
    logic [1:0] head_next;
    logic [2:0] count_next;
    logic [4:0] first_next;

    assign lane_push    = push && (lane == LANE_BITS'(l));
    assign lane_pop     = tile_done[l] && (count != 3'd0);
    assign lane_full[l] = count == 3'(DEPTH);

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        head  <= 2'd0;
        tail  <= 2'd0;
        count <= 3'd0;
      end else begin
        if (lane_push) begin
          tail <= tail + 2'd1;
        end
        if (lane_pop) begin
          head <= head + 2'd1;
        end
        count <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_push) begin
        entry[tail] <= new_entry;
      end
    end

    // BARRIER
    // The decision for the oldest tile is registered a cycle ahead, so the crossbar sees
    // registers only. A half state one cycle old is safe: a row closes only when its half is
    // released, after every tile of that row has finished. The lane offers no word in the
    // cycle of its tile_done, so the state of the finishing tile is harmless then.
    assign head_next  = head + 2'(lane_pop);
    assign count_next = count + 3'(lane_push) - 3'(lane_pop);
    assign first_next = (lane_push && tail == head_next) ? new_entry : entry[head_next];

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        lane_open[l] <= 1'b0;
      end else begin
        lane_open[l] <= (count_next != 3'd0) && half_valid[first_next[0]]
                        && (half_tag[first_next[0]] == first_next[2:0]);
      end
    end

    always_ff @(posedge clk) begin
      lane_half[l] <= first_next[0];
      lane_trow[l] <= first_next[4:3];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        done_valid[l] <= 1'b0;
      end else begin
        done_valid[l] <= lane_pop;
      end
    end

    always_ff @(posedge clk) begin
      done_tag[l] <= entry[head][2:0];
    end

    assign head_trow[l] = entry[head][4:3];

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst && tile_done[l]) begin
        assert (count != 3'd0)
          else $error("tile_order: lane %0d finished a tile that was never handed out", l);
      end
    end
`endif
  end

endmodule
