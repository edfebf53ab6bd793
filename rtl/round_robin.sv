// Round-robin arbiter whose pick is registered one cycle ahead of the grant.
module round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,    // held until granted
  input  logic         ready,      // the grant is taken this cycle
  output logic [N-1:0] choice,     // registered, one-hot or zero
  output logic [N-1:0] grant
);

  // A request is held until its grant, so the pick made from this cycle's requests still
  // stands in the next one. The grant only checks that the chosen request is still up,
  // which keeps the arbiter out of the path from the lanes back to their ready.
  logic [N-1:0] mask;          // positions above the last grant
  logic [N-1:0] above_choice;
  logic [N-1:0] held_masked;
  logic [N-1:0] held_pick;
  logic [N-1:0] moved_masked;
  logic [N-1:0] moved_rest;
  logic [N-1:0] moved_pick;
  logic         taken;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  assign grant        = choice & request & {N{ready}};
  assign taken        = grant != '0;
  assign above_choice = ~((choice << 1) - 1'b1);

  // PICK FOR THE NEXT CYCLE
  // Both picks run in parallel and the grant selects last. After a grant the pointer moves
  // past the chosen request, which leaves this cycle and is not picked again.
  assign held_masked  = request & mask;
  assign held_pick    = (held_masked != '0) ? lowest(held_masked) : lowest(request);
  assign moved_masked = request & above_choice;
  assign moved_rest   = request & ~choice;
  assign moved_pick   = (moved_masked != '0) ? lowest(moved_masked) : lowest(moved_rest);

  always_ff @(posedge clk) begin
    if (rst) begin
      mask   <= '1;
      choice <= '0;
    end else if (taken) begin
      mask   <= above_choice;
      choice <= moved_pick;
    end else begin
      choice <= held_pick;
    end
  end

endmodule
