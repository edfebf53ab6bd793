// Output formatter: crop, 4:2:0 to 4:4:4 upsampling, requantizing and pixel packing.
module output_formatter #(
  parameter int DEPTH  = 4,
  parameter int BEAT_W = 175
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_10bit,
  input  logic              out_10bit,
  input  logic [7:0]        alpha,         // ALPHA[9:2]
  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,
  output logic              pop,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_tdata,
  output logic [1:0]        out_tuser,
  output logic              out_tlast,
  output logic              out_frame_last,
  output logic              quiet          // no beat held
);

  localparam int PTR_W = $clog2(DEPTH);

  // Beat fields, from the row buffer's launch register
  localparam int SEND         = 160;
  localparam int FIRST        = 161;
  localparam int LAST         = 162;
  localparam int ODD          = 163;
  localparam int TOP          = 164;
  localparam int BEAT         = 165;
  localparam int STRIPE_FIRST = 172;
  localparam int FRAME_FIRST  = 173;
  localparam int FRAME_LAST   = 174;

  // FORMAT
  logic       deep_in;
  logic       deep_out;
  logic [7:0] alpha_value;

  always_ff @(posedge clk) begin
    deep_in     <= in_10bit;
    deep_out    <= out_10bit;
    alpha_value <= alpha;
  end

  // INPUT FIFO
  logic [BEAT_W-1:0] fifo [DEPTH];
  logic [PTR_W-1:0]  head;
  logic [PTR_W-1:0]  tail;
  logic [PTR_W:0]    count;
  logic [BEAT_W-1:0] front;

  logic              stage_valid;
  logic [BEAT_W-1:0] stage;
  logic              stage_move;

  assign front      = fifo[head];
  assign stage_move = stage_valid && (!stage[SEND] || out_ready);
  assign pop        = (count != '0) && (!stage_valid || stage_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (beat_valid) begin
        tail <= (tail == PTR_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == PTR_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (PTR_W+1)'(beat_valid) - (PTR_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo[tail] <= beat_data;
    end
  end

  // CHROMA OF THE LINE ABOVE
  logic [79:0] previous;

  chroma_line u_chroma (
    .clk      (clk),
    .step     (pop),
    .store    (front[ODD]),
    .fetch    (!front[ODD] && !front[TOP]),
    .beat     (front[BEAT +: 7]),
    .first    (front[FIRST]),
    .last     (front[LAST]),
    .chroma   (front[159:80]),
    .previous (previous)
  );

  // PIXEL STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (pop) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage <= front;
    end
  end

  // Upsampling at the stored depth: even lines below the top average with the line above.
  logic [79:0] chroma;
  logic        average;

  assign average = !stage[ODD] && !stage[TOP];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [9:0] mean;
      mean = 10'(({1'b0, stage[80 + 10*j +: 10]} + {1'b0, previous[10*j +: 10]} + 11'd1) >> 1);
      chroma[10*j +: 10] = average ? mean : stage[80 + 10*j +: 10];
    end
  end

  function automatic logic [9:0] requantize(input logic [9:0] value, input logic from_10, input logic to_10);
    logic [8:0] rounded;
    rounded = 9'(({1'b0, value} + 11'd2) >> 2);
    case ({from_10, to_10})
      2'b10:   requantize = rounded[8] ? 10'd255 : {2'd0, rounded[7:0]};
      2'b01:   requantize = {value[7:0], 2'd0};
      default: requantize = value;
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [9:0] luma;
      logic [9:0] cb;
      logic [9:0] cr;
      luma = requantize(stage[10*i +: 10], deep_in, deep_out);
      cb   = requantize(chroma[10*(i/2) +: 10], deep_in, deep_out);
      cr   = requantize(chroma[40 + 10*(i/2) +: 10], deep_in, deep_out);
      if (deep_out) begin
        out_tdata[32*i +: 32] = {alpha_value[7:6], cr, luma, cb};
      end else begin
        out_tdata[32*i +: 32] = {alpha_value, cr[7:0], luma[7:0], cb[7:0]};
      end
    end
  end

  assign out_valid      = stage_valid && stage[SEND];
  assign out_tuser      = {stage[STRIPE_FIRST], stage[FRAME_FIRST]};
  assign out_tlast      = stage[LAST];
  assign out_frame_last = stage[FRAME_LAST];
  assign quiet          = (count == '0) && !stage_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && beat_valid) begin
      assert (count != (PTR_W+1)'(DEPTH)) else $error("output_formatter: input FIFO overrun");
    end
  end
`endif

endmodule
