// Payload store of one lane: four beat slots that shift toward the head slot.
module payload_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         shift,
  input  logic [255:0] write_data,
  input  logic [3:0]   read_index,    // word of the head slot, 8 = first word of the next slot
  output logic [31:0]  read_data
);

  logic [255:0] slots [4];
  logic         gated_clk;

  // SLOTS
  // Beats enter at the tail, so every flop has a single source and the gate replaces the hold mux.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    slots[3] <= write_data;
    for (int i = 0; i < 3; i++) begin
      slots[i] <= slots[i+1];
    end
  end

  // WORD SELECT
  assign read_data = read_index[3] ? slots[1][31:0] : slots[0][32*read_index[2:0] +: 32];

endmodule
