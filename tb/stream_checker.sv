module stream_checker (
  input  logic         clk,
  input  logic         clk_mem,                      // samples the port before each own edge
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic [1:0]   tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,
  input  longint       run_cycle                     // clk_mem edges since the first release of rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  real drive_ns = 0.2;
  int  ready_mode = 0;                               // 0 high, 1 random, 2 on/off pattern
  int  ready_pct = 100;
  int  ready_on = 6;
  int  ready_off = 3;
  int  stall_every = 0;                              // pattern mode: a long stall every N cycles
  int  stall_length = 40;
  bit  hold_low = 0;
  bit  shares_reset = 0;                             // in reset while rst_n is low
  logic [31:0] draw_state = 32'h5EED_0002;

  // EXPECTED BEATS
  logic [258:0] expected [$];                        // {tuser[1], tuser[0], tlast, tdata}
  int           frame_beats [$];

  // PROGRESS
  longint cycle = 0;
  int     errors = 0;
  int     frames_done = 0;
  int     beats_in_frame = 0;
  int     beats_total = 0;
  int     line_beats = 0;                            // beats of the current line sent so far
  int     lines_done = 0;
  longint frame_first_cycle = -1;
  longint frame_last_cycle = -1;
  realtime frame_end_time = 0;
  longint frame_first_run_cycle = -1;
  longint first_beat_cycles [$];                     // run_cycle of each finished frame's first and last beat
  longint last_beat_cycles [$];

  // ABORT DRAIN
  bit draining = 0;
  int drain_beats = 0;
  int drain_lines = 0;

  // SAMPLED BUS
  logic         seen_rst_n = 1'b0;
  logic         seen_tready = 1'b0;
  logic         stalled = 1'b0;                      // offered and not taken on the last own edge
  logic [258:0] stalled_beat;
  int           cycles_since_reset = 0;
  int           pattern_count = 0;

  // PORT AT THE EDGE
  // tvalid and the beat are judged as they stand at the clk_mem falling edge before each own edge.
  // On E2 of a reset entry the block gates tvalid low between own edges, so a value sampled after
  // the last own edge would take a beat that the block never offered.
  logic         edge_tvalid = 1'b0;
  logic [255:0] edge_tdata;
  logic [1:0]   edge_tuser;
  logic         edge_tlast;

  always @(negedge clk_mem) begin
    edge_tvalid = tvalid;
    edge_tdata = tdata;
    edge_tuser = tuser;
    edge_tlast = tlast;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL stream at %0t: %s", $realtime, message);
    end
  endfunction

  // DRAWS
  function automatic logic [31:0] draw(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void add_frame(logic [258:0] beats [$]);
    foreach (beats[i]) expected.push_back(beats[i]);
    frame_beats.push_back(beats.size());
  endfunction

  // Drop the rest of the current frame after an abort or a reset.
  function automatic void drop_frame();
    int remaining;
    if (frame_beats.size() == 0) return;
    remaining = frame_beats[0] - beats_in_frame;
    repeat (remaining) void'(expected.pop_front());
    void'(frame_beats.pop_front());
    beats_in_frame = 0;
  endfunction

  function automatic void drop_all();
    expected.delete();
    frame_beats.delete();
    beats_in_frame = 0;
    line_beats = 0;
    draining = 0;
  endfunction

  function automatic int beats_to_line_end();
    foreach (expected[i]) if (expected[i][256]) return i + 1;
    return expected.size();
  endfunction

  function automatic void begin_drain();
    draining = 1;
    drain_beats = 0;
    drain_lines = 0;
  endfunction

  function automatic void end_drain();
    if (line_beats != 0) fail($sformatf("abort left a line part-sent after %0d beats", line_beats));
    drop_frame();
    line_beats = 0;
    draining = 0;
  endfunction

  function automatic string pixel_diff(logic [255:0] got, logic [255:0] want);
    for (int i = 0; i < 8; i++) begin
      if (got[32*i +: 32] != want[32*i +: 32]) begin
        return $sformatf("pixel %0d got %08h expected %08h", i, got[32*i +: 32], want[32*i +: 32]);
      end
    end
    return "";
  endfunction

  // BEAT CHECK
  function automatic void take_beat();
    logic [258:0] want;
    beats_total++;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat (tuser %0d tlast %0d) after %0d frames", edge_tuser, edge_tlast,
                     frames_done));
    end else begin
      want = expected.pop_front();
      if (beats_in_frame == 0) begin
        frame_first_cycle = cycle;
        frame_first_run_cycle = run_cycle;
      end
      if (draining) begin
        drain_beats++;
        if (edge_tlast) drain_lines++;
      end
      if (edge_tlast != want[256] || edge_tuser != want[258:257]) begin
        fail($sformatf("frame %0d beat %0d: tuser %0d tlast %0d, expected tuser %0d tlast %0d",
                       frames_done, beats_in_frame, edge_tuser, edge_tlast, want[258:257], want[256]));
      end else if (!draining && edge_tdata != want[255:0]) begin
        fail($sformatf("frame %0d beat %0d (line beat %0d): %s", frames_done, beats_in_frame, line_beats,
                       pixel_diff(edge_tdata, want[255:0])));
      end
      beats_in_frame++;
      if (beats_in_frame == frame_beats[0]) begin
        void'(frame_beats.pop_front());
        beats_in_frame = 0;
        frames_done++;
        frame_last_cycle = cycle;
        frame_end_time = $realtime;
        first_beat_cycles.push_back(frame_first_run_cycle);
        last_beat_cycles.push_back(run_cycle);
      end
    end

    if (edge_tlast) begin
      line_beats = 0;
      lines_done++;
    end else begin
      line_beats++;
    end
  endfunction

  function automatic logic next_ready();
    if (hold_low) return 1'b0;
    case (ready_mode)
      1: return draw(draw_state) % 100 < ready_pct;
      2: begin
        pattern_count++;
        if (stall_every > 0 && (pattern_count % stall_every) < stall_length) return 1'b0;
        return (pattern_count % (ready_on + ready_off)) < ready_on;
      end
      default: return 1'b1;
    endcase
  endfunction

  initial tready = 1'b0;

  always begin
    @(posedge clk);
    #(drive_ns);
    cycle++;

    if (!seen_rst_n) begin
      cycles_since_reset = 0;
    end else if (cycles_since_reset < 1000) begin
      cycles_since_reset++;
    end

    // HANDSHAKE AT THE EDGE
    // A beat taken as rst_n falls belongs to the frame that the reset cuts, so it is not checked.
    if (edge_tvalid && seen_tready && seen_rst_n && rst_n) take_beat();

    // PAYLOAD HELD WHILE STALLED
    if (stalled && seen_rst_n && rst_n && cycles_since_reset > 16) begin
      if (!edge_tvalid) begin
        fail("tvalid dropped without a handshake");
      end else if ({edge_tuser, edge_tlast, edge_tdata} != stalled_beat) begin
        fail("tdata, tuser or tlast changed while stalled");
      end
    end
    stalled = edge_tvalid && !seen_tready;
    stalled_beat = {edge_tuser, edge_tlast, edge_tdata};

    // Out of reset, the compositor keeps tready high while rst_n is low, so that it would take any
    // beat that the block offered in reset. Its pattern waits for the release.
    if (rst_n) tready = next_ready();
    else tready = !shares_reset && !hold_low;

    seen_rst_n = rst_n;
    seen_tready = tready;
  end

endmodule
