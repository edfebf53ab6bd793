// Round-robin arbiter with a one-hot grant; the pointer moves past a grant that is taken.
module round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         taken,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;     // requests at or above the pointer
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  // Both lowest-bit picks run in parallel and the select comes last.
  assign masked       = request & mask;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant        = (masked != '0) ? first_masked : first_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '1;
    end else if (taken) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
