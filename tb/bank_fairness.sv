module bank_fairness;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 7;                          // cumbia_ofmt's default, which the bench keeps

  // WAITS ON EACH BANK
  // A wait runs from the cycle a lane's request rises to its grant. A request that falls
  // first, or a reset of the arbiter, ends the wait with nothing judged.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    wire             clk     = cumbia_ofmt_tb.dut.u_back_end.u_crossbar.g_bank[b].u_arbiter.clk;
    wire             rst     = cumbia_ofmt_tb.dut.u_back_end.u_crossbar.g_bank[b].u_arbiter.rst;
    wire [LANES-1:0] request = cumbia_ofmt_tb.dut.u_back_end.u_crossbar.g_bank[b].u_arbiter.request;
    wire [LANES-1:0] grant   = cumbia_ofmt_tb.dut.u_back_end.u_crossbar.g_bank[b].u_arbiter.grant;

    bit reset_seen = 0;                              // nothing is judged before the first reset
    int waited [LANES];                              // cycles, the rise cycle included
    int given [LANES][LANES];                        // grants to another lane in the wait

    always @(posedge clk) begin
      if (rst) reset_seen = 1;
      for (int l = 0; l < LANES; l++) begin
        if (!reset_seen || rst || !request[l] || grant[l]) begin
          waited[l] = 0;
          foreach (given[l][o]) given[l][o] = 0;
        end else begin
          waited[l]++;
          for (int o = 0; o < LANES; o++) begin
            if (o != l && grant[o]) begin
              given[l][o]++;

              // The rise cycle's grant counts toward the bound of one. It was picked before this
              // request rose, but the pointer then moves past it and reaches this lane first.
              if (given[l][o] == 2) begin
                cumbia_ofmt_tb.fail($sformatf("bank %0d granted lane %0d a second time while lane %0d waited %0d cycles for it",
                                              b, o, l, waited[l]));
              end
            end
          end
        end
      end
    end
  end

endmodule

bind cumbia_ofmt_tb bank_fairness u_fairness ();
