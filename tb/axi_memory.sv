module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1 << 17;                  // 4 MB of 32-byte words

  // SETTINGS
  real         drive_ns = 0.2;                      // inputs change this long after the edge
  int          latency = 20;                        // cycles from address to first data beat
  int          ar_gap_pct = 0;
  int          r_gap_pct = 0;
  int          max_bursts = 32;
  bit          hold_arready = 0;
  bit          check_attributes = 0;
  logic [3:0]  expected_cache = '0;
  logic [2:0]  expected_prot = '0;
  bit          have_next = 0;                       // attributes of the next frame, taken at its first burst
  logic [3:0]  next_cache = '0;
  logic [2:0]  next_prot = '0;
  realtime     switch_time = 0;
  logic [17:0] window = '0;                         // address bits 39:22
  logic [31:0] draw_state = 32'h5EED_0001;

  // STORAGE
  logic [255:0] mem [WORDS];
  bit           slave_error [WORDS];

  // OUTSTANDING BURSTS
  logic [39:0] burst_addr [$];
  int          burst_beats [$];
  longint      burst_due [$];
  int          beat_index = 0;

  // STATISTICS
  longint cycle = 0;
  int     errors = 0;
  int     bursts_accepted = 0;
  int     beats_sent = 0;
  int     error_beats = 0;
  int     peak_beats_outstanding = 0;
  int     cycles_since_reset = 0;

  // SAMPLED BUS
  logic        seen_rst_n = 1'b0;
  logic        seen_arvalid = 1'b0;
  logic        seen_arready = 1'b0;
  logic [39:0] seen_araddr;
  logic [7:0]  seen_arlen;
  logic [2:0]  seen_arsize;
  logic [1:0]  seen_arburst;
  logic [3:0]  seen_arcache;
  logic [2:0]  seen_arprot;
  logic        seen_rvalid = 1'b0;
  logic        seen_rready = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL axi_memory at %0t: %s", $realtime, message);
    end
  endfunction

  // DRAWS
  function automatic logic [31:0] draw(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void clear();
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = '0;
      slave_error[i] = 1'b0;
    end
  endfunction

  function automatic void load(string path);
    $readmemh(path, mem);
  endfunction

  function automatic void expect_next_attributes(logic [3:0] cache, logic [2:0] prot);
    have_next = 1;
    next_cache = cache;
    next_prot = prot;
  endfunction

  function automatic int outstanding_bursts();
    return burst_addr.size();
  endfunction

  function automatic int outstanding_beats();
    int total;
    total = 0;
    foreach (burst_beats[i]) total += burst_beats[i];
    return total - beat_index;
  endfunction

  function automatic void drop_all();
    burst_addr.delete();
    burst_beats.delete();
    burst_due.delete();
    beat_index = 0;
  endfunction

  // ADDRESS CHECKS
  function automatic void accept_address();
    int beats;
    beats = int'(seen_arlen) + 1;
    if (seen_arsize != 3'd5) fail($sformatf("arsize %0d at 0x%010h", seen_arsize, seen_araddr));
    if (seen_arburst != 2'd1) fail($sformatf("arburst %0d at 0x%010h", seen_arburst, seen_araddr));
    if (seen_arlen > 8'd15) fail($sformatf("arlen %0d at 0x%010h", seen_arlen, seen_araddr));
    if (seen_araddr[4:0] != 5'd0) fail($sformatf("unaligned araddr 0x%010h", seen_araddr));
    if (int'(seen_araddr[11:0]) + 32 * beats > 4096) begin
      fail($sformatf("burst at 0x%010h of %0d beats crosses 4 KB", seen_araddr, beats));
    end
    if (check_attributes && have_next && seen_arcache == next_cache && seen_arprot == next_prot) begin
      expected_cache = next_cache;
      expected_prot = next_prot;
      have_next = 0;
      switch_time = $realtime;
    end
    if (check_attributes && (seen_arcache != expected_cache || seen_arprot != expected_prot)) begin
      fail($sformatf("arcache %0h arprot %0h, expected %0h %0h", seen_arcache, seen_arprot,
                     expected_cache, expected_prot));
    end
    burst_addr.push_back(seen_araddr);
    burst_beats.push_back(beats);
    burst_due.push_back(cycle + longint'(latency));
    bursts_accepted++;
    if (outstanding_beats() > peak_beats_outstanding) peak_beats_outstanding = outstanding_beats();
  endfunction

  // DATA BEAT
  task automatic present_beat();
    logic [39:0] address;
    logic [16:0] index;
    address = burst_addr[0] + 40'(32 * beat_index);
    index = address[21:5];
    rvalid = 1'b1;
    rlast = (beat_index == burst_beats[0] - 1);
    if (address[39:22] != window) begin
      rresp = 2'd3;
      rdata = {8{draw(draw_state)}};
    end else if (slave_error[index]) begin
      rresp = 2'd2;
      rdata = {8{draw(draw_state)}};
    end else begin
      rresp = 2'd0;
      rdata = mem[index];
    end
  endtask

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  always begin
    @(posedge clk);
    #(drive_ns);
    cycle++;

    // RESET
    // The fabric side is reset with the block, so every burst in flight is lost. ARESETn leaves ARREADY
    // free, and it stays high, so that an address offered in reset would be taken.
    if (!seen_rst_n) begin
      drop_all();
      cycles_since_reset = 0;
      arready = !hold_arready;
      rvalid = 1'b0;
      rlast = 1'b0;
    end else begin
      if (cycles_since_reset < 1000) cycles_since_reset++;

      // HANDSHAKES AT THE EDGE
      if (seen_arvalid && seen_arready) accept_address();
      if (seen_rvalid && seen_rready) begin
        beats_sent++;
        if (rresp != 2'd0) error_beats++;
        beat_index++;
        if (beat_index == burst_beats[0]) begin
          void'(burst_addr.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_due.pop_front());
          beat_index = 0;
        end
      end

      // ADDRESS HELD UNTIL ACCEPTED
      if (seen_arvalid && !seen_arready && cycles_since_reset > 16) begin
        if (!arvalid) begin
          fail($sformatf("arvalid dropped before arready, araddr 0x%010h", seen_araddr));
        end else if (araddr != seen_araddr || arlen != seen_arlen || arsize != seen_arsize ||
                     arburst != seen_arburst || arcache != seen_arcache || arprot != seen_arprot) begin
          fail($sformatf("address changed before arready: 0x%010h len %0d to 0x%010h len %0d",
                         seen_araddr, seen_arlen, araddr, arlen));
        end
      end

      // RREADY WHILE DATA ARE OWED
      if (burst_addr.size() > 0 && cycles_since_reset > 16 && !rready) begin
        fail("rready low with a burst outstanding");
      end

      // READ DATA
      if (!(rvalid && !(seen_rvalid && seen_rready))) begin
        if (burst_addr.size() > 0 && burst_due[0] <= cycle && draw(draw_state) % 100 >= r_gap_pct) begin
          present_beat();
        end else begin
          rvalid = 1'b0;
          rlast = 1'b0;
        end
      end

      // ADDRESS READY
      arready = !hold_arready && burst_addr.size() < max_bursts && draw(draw_state) % 100 >= ar_gap_pct;
    end

    seen_rst_n = rst_n;
    seen_arvalid = arvalid;
    seen_arready = arready;
    seen_araddr = araddr;
    seen_arlen = arlen;
    seen_arsize = arsize;
    seen_arburst = arburst;
    seen_arcache = arcache;
    seen_arprot = arprot;
    seen_rvalid = rvalid;
    seen_rready = rready;
  end

endmodule
