// Hands tiles to the lanes in turn and moves payload and header beats out of the fetch FIFO.
module distributor #(
  parameter int LANES = 8,
  parameter int QUEUE = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 frame_start,
  input  logic                 abort_drain,

  // TILES IN WALK ORDER
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  ofmt_pkg::tile_desc_t desc,

  // FETCH FIFO
  input  logic                 fifo_empty,
  input  logic                 fifo_head_header,
  output logic                 fifo_pop,
  input  logic [255:0]         fifo_data,
  input  logic                 fifo_error,
  input  logic                 fifo_header,
  input  logic                 fifo_row_end,

  // HEADER CACHE WRITES
  output logic                 header_write,
  output logic [7:0]           header_addr,
  output logic [63:0]          header_data,
  output logic                 header_error,
  output logic                 header_row_done,

  // LANES
  output logic [LANES-1:0]     tile_valid,
  input  logic [LANES-1:0]     tile_ready,
  output ofmt_pkg::tile_desc_t tile_desc,
  output logic [LANES-1:0]     beat_valid,
  output logic [255:0]         beat_data,
  output logic [1:0]           beat_idx,
  output logic                 beat_err,

  output logic                 idle
);

  import ofmt_pkg::*;

  localparam int PTR = $clog2(QUEUE);

  // TILE QUEUE
  // Descriptors pass an input register before the queue, and the ready is registered with room
  // for the one in that register, so the fetcher's issue logic never drives the queue's write
  // enables directly.
  tile_desc_t   queue [QUEUE];
  logic [PTR:0] queue_write;
  logic [PTR:0] queue_read;
  logic [PTR:0] queue_used;
  logic         queue_empty;
  logic         room;
  logic         incoming_valid;
  tile_desc_t   incoming;
  logic         load;

  assign queue_empty = queue_write == queue_read;
  assign queue_used = queue_write - queue_read;
  assign desc_ready = room && !abort_drain;

  // One-hot copies of the pointers select the entries, to keep the queue read shallow.
  logic [QUEUE-1:0] write_select;
  logic [QUEUE-1:0] read_select;
  tile_desc_t       head;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      head |= queue[entry] & {$bits(tile_desc_t){read_select[entry]}};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) incoming <= desc;
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (incoming_valid && write_select[entry]) queue[entry] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= QUEUE'(1);
      read_select <= QUEUE'(1);
    end else begin
      if (incoming_valid) write_select <= {write_select[QUEUE-2:0], write_select[QUEUE-1]};
      if (abort_drain) begin
        read_select <= incoming_valid ? {write_select[QUEUE-2:0], write_select[QUEUE-1]}
                                      : write_select;
      end else if (load) begin
        read_select <= {read_select[QUEUE-2:0], read_select[QUEUE-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
      room <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      incoming_valid <= desc_valid && desc_ready;
      room <= queue_used + {{PTR{1'b0}}, incoming_valid} <= (PTR + 1)'(QUEUE - 2);
      if (incoming_valid) queue_write <= queue_write + 1'b1;
      if (abort_drain) begin
        queue_read <= queue_write + {{PTR{1'b0}}, incoming_valid};
      end else if (load) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // DESCRIPTOR HAND-OFF
  // A descriptor is offered only after the previous tile's last beat has left the read stage, so
  // every beat of a tile reaches its lane before the next descriptor appears at any lane.
  logic [LANES-1:0] next_lane;        // one-hot
  logic [LANES-1:0] beat_lane;
  logic [2:0]       beats_to_pop;
  logic [1:0]       beat_count;
  logic             offered;
  logic             handshake;
  logic             read_valid;       // popped beat on the register file outputs

  assign offered = |tile_valid;
  assign handshake = |(tile_valid & tile_ready);
  assign load = !offered && beats_to_pop == 3'd0 && !(read_valid && !fifo_header) && !queue_empty
                && !abort_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= '0;
      next_lane <= LANES'(1);
      beats_to_pop <= '0;
    end else begin
      if (frame_start) next_lane <= LANES'(1);

      if (abort_drain) begin
        tile_valid <= '0;
      end else if (load) begin
        tile_valid <= next_lane;
      end else if (handshake) begin
        tile_valid <= '0;
        next_lane <= {next_lane[LANES-2:0], next_lane[LANES-1]};
      end

      if (abort_drain) begin
        beats_to_pop <= '0;
      end else if (handshake && !tile_desc.hdr_err) begin
        beats_to_pop <= {1'b0, tile_desc.beats_m1} + 3'd1;
      end else if (fifo_pop && !fifo_head_header) begin
        beats_to_pop <= beats_to_pop - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!offered) tile_desc <= head;
    if (handshake) beat_lane <= tile_valid;
  end

  // FIFO READ
  // A beat is popped only when the beat register can take it on the cycle after, because the
  // read data of the register files are used in that cycle alone. A header beat occupies the
  // beat register for four cycles while it is written to the header cache.
  logic       header_hold;            // beat register holds a header beat
  logic [1:0] header_part;
  logic       header_row_end;
  logic       slot_free;

  assign slot_free = !(read_valid && fifo_header) && !(header_hold && !header_part[1]);
  assign fifo_pop = !fifo_empty &&
                    (abort_drain || (slot_free && (fifo_head_header || beats_to_pop != 3'd0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fifo_pop;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
      header_hold <= 1'b0;
    end else begin
      beat_valid <= '0;
      if (header_hold && header_part == 2'd3) header_hold <= 1'b0;
      if (abort_drain) begin
        header_hold <= 1'b0;
      end else if (read_valid && fifo_header) begin
        header_hold <= 1'b1;
      end else if (read_valid) begin
        beat_valid <= beat_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      beat_data <= fifo_data;
      beat_err <= fifo_error;
      header_row_end <= fifo_row_end;
    end
    if (handshake) begin
      beat_count <= '0;
    end else if (read_valid && !fifo_header) begin
      beat_count <= beat_count + 2'd1;
    end
    if (read_valid && fifo_header) begin
      header_part <= '0;
    end else if (header_hold) begin
      header_part <= header_part + 2'd1;
    end
    if (read_valid && !fifo_header) beat_idx <= beat_count;
  end

  // HEADER UNPACKING
  logic [1:0] header_slot;            // tile row of the walk, mod 4
  logic [3:0] header_quad;            // beat within the row

  assign header_write = header_hold;
  assign header_addr = {header_slot, header_quad, header_part};
  assign header_data = beat_data[64*header_part +: 64];
  assign header_error = beat_err;
  assign header_row_done = header_hold && header_part == 2'd3 && header_row_end;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      header_slot <= '0;
      header_quad <= '0;
    end else if (header_hold && header_part == 2'd3) begin
      if (header_row_end) begin
        header_slot <= header_slot + 2'd1;
        header_quad <= '0;
      end else begin
        header_quad <= header_quad + 4'd1;
      end
    end
  end

  assign idle = !incoming_valid && queue_empty && !offered && beats_to_pop == 3'd0 && !read_valid &&
                !header_hold && fifo_empty;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(tile_valid)) else $error("descriptor offered to two lanes");
      assert (!(read_valid && !fifo_header && !abort_drain && beat_lane == '0))
        else $error("payload beat without a lane");
    end
  end
`endif

endmodule
