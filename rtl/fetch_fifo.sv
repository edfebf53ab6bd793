// Read data queue of 64 beats in four register file macros, each holding one 64-bit slice.
module fetch_fifo #(
  parameter int META = 3
) (
  input  logic            clk,
  input  logic            rst,

  // WRITE SIDE
  input  logic            push,
  input  logic [255:0]    push_data,
  input  logic [META-1:0] push_meta,

  // READ SIDE
  input  logic            pop,
  output logic            empty,
  output logic [META-1:0] head_meta,  // beat at the head, before the pop
  output logic [255:0]    pop_data,   // cycle after pop
  output logic [META-1:0] pop_meta    // cycle after pop
);

  logic [6:0]      write_pointer;
  logic [6:0]      read_pointer;
  logic [5:0]      read_next;        // read_pointer + 1, kept as a register
  logic [63:0][META-1:0] meta;       // packed, so synthesis keeps head_meta as a register


  // POINTERS
  // empty is a register of its own, so the pop decision starts from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_next <= 6'd1;
      empty <= 1'b1;
    end else begin
      if (push) write_pointer <= write_pointer + 7'd1;
      if (pop) read_pointer <= read_pointer + 7'd1;
      if (pop) read_next <= read_next + 6'd1;
      if (push) begin
        empty <= 1'b0;
      end else if (pop) begin
        empty <= write_pointer - read_pointer == 7'd1;
      end
    end
  end

  // SIDE BITS
  // The head's side bits are kept in a register, so the pop decision does not wait for a 64-way
  // read. A beat pushed into an empty queue is taken straight into that register.
  logic [META-1:0] at_read;
  logic [META-1:0] at_read_next;

  assign at_read = meta[read_pointer[5:0]];
  assign at_read_next = meta[read_next];

  always_ff @(posedge clk) begin
    if (push) meta[write_pointer[5:0]] <= push_meta;
    if (pop) pop_meta <= head_meta;
    if (push && write_pointer[5:0] == (pop ? read_next : read_pointer[5:0])) begin
      head_meta <= push_meta;
    end else begin
      head_meta <= pop ? at_read_next : at_read;
    end
  end

  // DATA SLICES
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    regfile_64x64 u_regfile (
      .wclk  (clk),
      .wen   (push),
      .waddr (write_pointer[5:0]),
      .wdata (push_data[64*slice +: 64]),
      .rclk  (clk),
      .ren   (pop),
      .raddr (read_pointer[5:0]),
      .rdata (pop_data[64*slice +: 64])
    );
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && write_pointer == {~read_pointer[6], read_pointer[5:0]}))
        else $error("fetch FIFO overflow");
      assert (!(pop && empty)) else $error("fetch FIFO underflow");
      assert (empty == (write_pointer == read_pointer)) else $error("fetch FIFO empty flag wrong");
      assert (read_next == read_pointer[5:0] + 6'd1) else $error("fetch FIFO read_next wrong");
    end
  end
`endif

endmodule
