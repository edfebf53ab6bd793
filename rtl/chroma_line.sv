// Previous chroma line of the stripe, two beats per 64 x 256 entry.
module chroma_line (
  input  logic        clk,
  input  logic        step,       // a beat enters the formatter
  input  logic        store,      // odd line: keep its chroma
  input  logic        fetch,      // even line below the frame top: chroma of the line above
  input  logic [6:0]  beat,       // beat within the stripe
  input  logic        first,      // first beat of the line
  input  logic        last,       // last beat of the line
  input  logic [79:0] chroma,     // {Cr, Cb} of the beat
  output logic [79:0] previous    // valid in the cycle after step
);

  // Beat 2e sits in bits 79:0 and beat 2e+1 in bits 207:128 of entry e. The macro has no
  // write mask, so an even beat waits in a register and the entry is written with the odd
  // beat or at the line end. A half written from that register at a line start holds stale
  // data, which no other line reads, because the crop columns are the same on every line.
  logic [79:0]  even_chroma;
  logic         slot;
  logic         write;
  logic         read;
  logic [255:0] wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] rdata;        // 96 bits of each entry unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign write = step && store && (beat[0] || last);
  assign read  = step && fetch && (!beat[0] || first);
  assign wdata = beat[0] ? {48'd0, chroma, 48'd0, even_chroma} : {176'd0, chroma};

  always_ff @(posedge clk) begin
    if (step && store && !beat[0]) begin
      even_chroma <= chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      slot <= beat[0];
    end
  end

  sram_64x256 u_memory (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (beat[6:1]),
    .wdata (wdata),
    .rdata (rdata)
  );

  assign previous = slot ? rdata[207:128] : rdata[79:0];

endmodule
