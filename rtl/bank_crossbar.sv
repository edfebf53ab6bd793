// Lane row words to the four bank write buses, one word per bank and cycle.
module bank_crossbar #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        rw_valid,
  output logic [LANES-1:0]        rw_ready,
  input  logic [LANES-1:0][1:0]   rw_line,
  input  logic [LANES-1:0][6:0]   rw_column,    // x/8 within the stripe
  input  logic [LANES-1:0][119:0] rw_data,
  input  logic [LANES-1:0]        lane_open,    // tile-row barrier passed
  input  logic [LANES-1:0]        lane_half,    // row-buffer half of the lane's tile
  input  logic [3:0]              bank_busy,    // bank reads this cycle
  output logic [3:0]              write_valid,
  output logic [3:0][7:0]         write_addr,
  output logic [3:0][119:0]       write_data
);

  // PER-BANK ARBITRATION AND WRITE REGISTER
  // A held word leaves in the first cycle without a read of its bank, and a new word is
  // taken only into an empty register, so the bank reads stay out of the lane ready. The
  // register loads whenever it is empty, and write_valid tells whether a word was taken.
  logic [3:0][LANES-1:0] grant;
  logic [3:0]            load;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] choice;
    logic [7:0]       addr_mux;
    logic [119:0]     data_mux;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = rw_valid[l] && lane_open[l] && (rw_line[l] == 2'(b));
    end

    assign load[b] = !write_valid[b];

    round_robin #(.N(LANES)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request),
      .ready   (load[b]),
      .choice  (choice),
      .grant   (grant[b])
    );

    always_comb begin
      addr_mux = 8'd0;
      data_mux = 120'd0;
      for (int l = 0; l < LANES; l++) begin
        addr_mux = addr_mux | ({8{choice[l]}} & {lane_half[l], rw_column[l]});
        data_mux = data_mux | ({120{choice[l]}} & rw_data[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid[b] <= 1'b0;
      end else if (load[b]) begin
        write_valid[b] <= grant[b] != '0;
      end else begin
        write_valid[b] <= bank_busy[b];
      end
    end

    always_ff @(posedge clk) begin
      if (load[b]) begin
        write_addr[b] <= addr_mux;
        write_data[b] <= data_mux;
      end
    end
  end

  // LANE READY
  // A grant implies rw_valid, so rw_ready stays known while an idle lane's rw_line is not.
  always_comb begin
    rw_ready = '0;
    for (int b = 0; b < 4; b++) begin
      rw_ready = rw_ready | grant[b];
    end
  end

endmodule
