// Tile-row buffer of four banks in two halves, with the output walk and the read sequencer.
module row_buffer #(
  parameter int LANES  = 8,
  parameter int CREDIT = 4,     // beats the output formatter can hold
  parameter int BEAT_W = 175
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [9:0]            tiles_x,
  input  logic [9:0]            crop_x0,
  input  logic [10:0]           crop_x1,
  input  logic [12:0]           crop_y0,
  input  logic [12:0]           crop_y1,
  input  logic                  frame_start,
  input  logic                  abort_drain,
  input  logic                  d2_edge_next,
  input  logic [3:0]            write_valid,
  input  logic [3:0][7:0]       write_addr,
  input  logic [3:0][119:0]     write_data,
  output logic [3:0]            bank_busy,
  output logic [1:0]            half_valid,
  output logic [1:0][2:0]       half_tag,
  input  logic [LANES-1:0]      done_valid,
  input  logic [LANES-1:0][2:0] done_tag,
  output logic                  launch_valid,
  output logic [BEAT_W-1:0]     launch_data,
  input  logic                  pop,           // clk_d2: the formatter takes a beat
  output logic                  quiet          // nothing issued and not yet taken, no line open
);

  localparam int CREDIT_BITS = $clog2(CREDIT + 1);

  // ROW WALK
  logic        walk_valid;
  logic [6:0]  walk_tiles;
  logic [6:0]  walk_beat_first;
  logic [6:0]  walk_beat_last;
  logic [1:0]  walk_line_first;
  logic [1:0]  walk_line_last;
  logic        walk_skip_line;
  logic        walk_frame_top;
  logic        walk_stripe_first;
  logic        walk_stripe_last;
  logic        walk_row_first;
  logic        walk_row_last;
  logic        assign_take;

  /* verilator lint_off PINCONNECTEMPTY */
  row_walker u_walk (
    .clk          (clk),
    .rst          (rst),
    .tiles_x      (tiles_x),
    .crop_x0      (crop_x0),
    .crop_x1      (crop_x1),
    .crop_y0      (crop_y0),
    .crop_y1      (crop_y1),
    .start        (frame_start),
    .advance      (assign_take),
    .valid        (walk_valid),
    .trow         (),
    .tiles        (walk_tiles),
    .beat_first   (walk_beat_first),
    .beat_last    (walk_beat_last),
    .line_first   (walk_line_first),
    .line_last    (walk_line_last),
    .skip_line    (walk_skip_line),
    .frame_top    (walk_frame_top),
    .stripe_first (walk_stripe_first),
    .stripe_last  (walk_stripe_last),
    .row_first    (walk_row_first),
    .row_last     (walk_row_last)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // HALF STATE
  // Row w of the walk fills half w mod 2, so the halves alternate across stripe boundaries too.
  typedef struct packed {
    logic [6:0]  beat_first;
    logic [6:0]  beat_last;
    logic [1:0]  line_first;
    logic [1:0]  line_last;
    logic        skip_line;
    logic        frame_top;
    logic        stripe_first;
    logic        stripe_last;
    logic        row_first;
    logic        row_last;
  } row_t;

  row_t            row [2];
  logic [1:0][6:0] tiles;
  logic [1:0][6:0] finished;
  logic [1:0]      full;
  logic            assign_half;
  logic [2:0]      assign_tag;
  logic            current;        // half being read
  logic            release_half;

  assign assign_take = walk_valid && !half_valid[assign_half];

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      assign_half <= 1'b0;
      assign_tag  <= 3'd0;
    end else if (assign_take) begin
      assign_half <= !assign_half;
      assign_tag  <= assign_tag + 3'd1;
    end
  end

  // Tile completions, counted per half
  logic [LANES-1:0] done_half;
  logic [1:0][3:0]  done_count;

  for (genvar l = 0; l < LANES; l++) begin : g_done
    assign done_half[l] = done_tag[l][0];
  end

  always_comb begin
    done_count = '0;
    for (int l = 0; l < LANES; l++) begin
      done_count[0] = done_count[0] + 4'(done_valid[l] && !done_half[l]);
      done_count[1] = done_count[1] + 4'(done_valid[l] && done_half[l]);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic loading;
    logic leaving;

    assign loading = assign_take && (assign_half == 1'(h));
    assign leaving = release_half && (current == 1'(h));

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        half_valid[h] <= 1'b0;
        full[h]       <= 1'b0;
      end else begin
        if (loading) begin
          half_valid[h] <= 1'b1;
        end else if (leaving) begin
          half_valid[h] <= 1'b0;
        end
        full[h] <= half_valid[h] && !leaving && (finished[h] == tiles[h]);
      end
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        finished[h] <= 7'd0;
      end else begin
        finished[h] <= finished[h] + 7'(done_count[h]);
      end
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        half_tag[h] <= assign_tag;
        tiles[h]    <= walk_tiles;
        row[h]      <= {walk_beat_first, walk_beat_last, walk_line_first, walk_line_last,
                        walk_skip_line, walk_frame_top, walk_stripe_first, walk_stripe_last,
                        walk_row_first, walk_row_last};
      end
    end
  end

  // READ SEQUENCER
  // One 256-bit read per clk_d2 cycle. The read register loads on a clk_mem edge midway
  // between clk_d2 edges, the banks read on the next edge, and the data reach the launch
  // register on the midway edge after that.
  row_t                   active;
  logic [1:0]             line;
  logic [6:0]             beat;
  logic                   row_open;      // line holds the line being read
  logic                   line_open;     // beat holds the next beat of an open line
  logic                   stripe_fresh;  // no beat of this stripe sent yet
  logic [CREDIT_BITS-1:0] credit;

  logic [1:0] line_now;
  logic [6:0] beat_now;
  logic       line_end;
  logic       row_end;
  logic       issue;
  logic       send;
  logic       fresh_now;

  assign active   = row[current];
  assign line_now = row_open ? line : active.line_first;
  assign beat_now = line_open ? beat : active.beat_first;
  assign line_end = beat_now == active.beat_last;
  assign row_end  = line_end && (line_now == active.line_last);

  // Under abort a line already begun is finished and no new line starts.
  assign issue = !d2_edge_next && full[current] && (credit != '0) && (line_open || !abort_drain);

  assign send      = !(active.skip_line && line_now == active.line_first);
  assign fresh_now = stripe_fresh || (!row_open && active.row_first);

  assign release_half = issue && row_end;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      current      <= 1'b0;
      row_open     <= 1'b0;
      line_open    <= 1'b0;
      stripe_fresh <= 1'b0;
    end else if (issue) begin
      current      <= current ^ row_end;
      row_open     <= !row_end;
      line_open    <= !line_end;
      stripe_fresh <= fresh_now && !send;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat <= beat_now + 7'd1;
      line <= line_now + 2'(line_end);
    end
  end

  // pop comes from clk_d2 logic and holds for two clk_mem cycles, so it is counted only in
  // the cycle before a clk_d2 edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(CREDIT);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(pop && d2_edge_next);
    end
  end

  // quiet is read on clk_d2, so like the launch registers it loads only off the clk_d2 edges.
  always_ff @(posedge clk) begin
    if (!d2_edge_next) begin
      quiet <= rst || ((credit == CREDIT_BITS'(CREDIT)) && !line_open && !issue);
    end
  end

  // Beat tags: {frame_last, frame_first, stripe_first, beat, top, odd, last, first, send}
  localparam int SIDE_W = 15;

  logic [SIDE_W-1:0] side_now;

  assign side_now = {row_end && active.row_last && active.stripe_last,
                     fresh_now && send && active.stripe_first,
                     fresh_now && send,
                     beat_now,
                     active.frame_top && (line_now == 2'd0),
                     line_now[0],
                     line_end,
                     !line_open,
                     send};

  // READ PIPELINE
  logic              read_valid;
  logic [1:0]        read_line;
  logic [7:0]        read_addr;
  logic [SIDE_W-1:0] read_side;
  logic              data_valid;
  logic [1:0]        data_line;
  logic [SIDE_W-1:0] data_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= line_now;
    read_addr <= {current, beat_now};
    read_side <= side_now;
    data_line <= read_line;
    data_side <= read_side;
  end

  // Output line y reads its own bank and the other bank of its pair at the same address.
  for (genvar b = 0; b < 4; b++) begin : g_busy
    assign bank_busy[b] = read_valid && (read_line[1] == 1'(b >> 1));
  end

  // BANKS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][127:0] bank_rdata;      // bits 127:120 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_busy[b] || write_valid[b]),
      .we    (!bank_busy[b]),
      .addr  (bank_busy[b] ? read_addr : write_addr[b]),
      .wdata ({8'd0, write_data[b]}),
      .rdata (bank_rdata[b])
    );
  end

  // LAUNCH TOWARD CLK_D2
  // These registers load only on the clk_mem edge midway between clk_d2 edges and are held
  // across the next clk_d2 edge, which captures them. The SDC hold multicycle rests on this.
  logic [79:0] beat_luma;
  logic [39:0] beat_cb;
  logic [39:0] beat_cr;
  logic        launch_load;

  always_comb begin
    case (data_line)
      2'd0:    beat_luma = bank_rdata[0][79:0];
      2'd1:    beat_luma = bank_rdata[1][79:0];
      2'd2:    beat_luma = bank_rdata[2][79:0];
      default: beat_luma = bank_rdata[3][79:0];
    endcase
  end

  assign beat_cb     = data_line[1] ? bank_rdata[2][119:80] : bank_rdata[0][119:80];
  assign beat_cr     = data_line[1] ? bank_rdata[3][119:80] : bank_rdata[1][119:80];
  assign launch_load = !d2_edge_next;

  always_ff @(posedge clk) begin
    if (launch_load) begin
      launch_valid <= data_valid && !rst;
      launch_data  <= {data_side, beat_cr, beat_cb, beat_luma};
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The launch registers hold across every clk_mem edge that is a clk_d2 edge.
  logic              edge_before;
  logic [BEAT_W:0]   launch_before;
  logic              quiet_before;

  always_ff @(posedge clk) begin
    edge_before   <= d2_edge_next;
    launch_before <= {launch_valid, launch_data};
    quiet_before  <= quiet;
    if (!rst && edge_before) begin
      assert ({launch_valid, launch_data} === launch_before)
        else $error("row_buffer: launch register loaded next to a clk_d2 edge");
      assert (quiet === quiet_before)
        else $error("row_buffer: quiet loaded on a clk_d2 edge");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && data_valid) begin
      assert (launch_load) else $error("row_buffer: read data arrived off the launch phase");
    end
    if (!rst) begin
      assert (!(issue && credit == '0)) else $error("row_buffer: read without credit");
      assert (!(pop && d2_edge_next && credit == CREDIT_BITS'(CREDIT)))
        else $error("row_buffer: credit returned twice");
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_done_check
    always_ff @(posedge clk) begin
      if (!rst && done_valid[l]) begin
        assert (done_half[l] ? (half_valid[1] && half_tag[1] == done_tag[l])
                             : (half_valid[0] && half_tag[0] == done_tag[l]))
          else $error("row_buffer: tile finished for a row that is not filling");
      end
    end
  end

  // A read reaches the launch register within 12 clk_mem cycles; reads win over writes.
  logic [11:0] issue_history;
  int unsigned issued_total;
  int unsigned launched_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_history  <= '0;
      issued_total   <= 0;
      launched_total <= 0;
    end else begin
      issue_history  <= {issue_history[10:0], issue};
      issued_total   <= issued_total + 32'(issue);
      launched_total <= launched_total + 32'(launch_load && data_valid);
      assert (launched_total + 32'($countones(issue_history)) >= issued_total)
        else $error("row_buffer: read took more than 12 clk_mem cycles to its launch register");
    end
  end
`endif

endmodule
