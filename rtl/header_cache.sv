// Tile header store for four tile rows of a stripe, with an AXI error flag per header beat.
module header_cache (
  input  logic        clk,

  // WRITE PORT
  input  logic        write,
  input  logic [7:0]  write_addr,     // {slot, column}
  input  logic [63:0] write_data,
  input  logic        write_error,    // the header beat came back with an error response

  // READ PORT
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,      // cycle after read
  output logic        read_error
);

  logic error_flag [64];              // one per header beat of four tiles

  // SRAM
  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  // ERROR FLAGS
  always_ff @(posedge clk) begin
    if (write) begin
      error_flag[write_addr[7:2]] <= write_error;
    end
    if (read) begin
      read_error <= error_flag[read_addr[7:2]];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(write && read)) else $error("header cache read and write in one cycle");
  end
`endif

endmodule
