module cfg_driver (
  input  logic        clk,
  input  logic        clk_mem,                       // samples the port before each own edge
  input  logic        rst_n,
  output logic [31:0] req_data,
  output logic        req_valid,
  input  logic        req_ready,
  input  logic [31:0] rsp_data,
  input  logic        rsp_valid,
  output logic        rsp_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KIND_DATA = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;

  // SETTINGS
  real drive_ns = 0.2;
  int  rsp_ready_pct = 100;
  bit  hold_responses = 0;                           // cfg_rsp_ready low while set
  bit  shares_reset = 0;                             // in reset while rst_n is low
  int  req_gap_pct = 0;
  bit  junk_header = 0;                              // fill the header bits that the block ignores
  int  ready_wait_limit = 0;                         // cycles a presented word may wait, 0 for no limit
  int  response_limit = 400;                         // cycles from an accepted read to its response
  logic [31:0] draw_state = 32'h5EED_0003;
  logic [31:0] header_state = 32'h5EED_0004;         // headers are drawn in the test's process

  // QUEUES
  logic [31:0] words [$];
  int          word_kinds [$];
  logic [31:0] response_log [$];
  longint      read_accept_cycles [$];
  int          reads_posted = 0;

  // PROGRESS
  longint cycle = 0;
  int     errors = 0;
  int     words_accepted = 0;
  int     wait_cycles = 0;
  longint first_accept_cycle = -1;                   // first word taken after the last reset

  // SAMPLED BUS
  logic        seen_rst_n = 1'b0;
  logic        seen_req_valid = 1'b0;
  logic        seen_rsp_valid = 1'b0;
  logic        seen_rsp_ready = 1'b0;
  logic [31:0] seen_rsp_data;
  int          cycles_since_reset = 0;

  // PORT AT THE EDGE
  // cfg_req_ready and cfg_rsp_valid are judged as they stand at the clk_mem falling edge before
  // each own edge. On E2 of a reset entry the block gates both low between own edges, so a value
  // sampled after the last own edge would complete a handshake that the block never made.
  logic        edge_req_ready = 1'b0;
  logic        edge_rsp_valid = 1'b0;
  logic        request_taken;

  always @(negedge clk_mem) begin
    edge_req_ready = req_ready;
    edge_rsp_valid = rsp_valid;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cfg at %0t: %s", $realtime, message);
    end
  endfunction

  // DRAWS
  function automatic logic [31:0] draw(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] header(bit write, logic [11:0] address);
    logic [31:0] word;
    word = junk_header ? draw(header_state) : 32'd0;
    word[31] = write;
    word[11:2] = address[11:2];
    return word;
  endfunction

  function automatic void post_write(logic [11:0] address, logic [31:0] data);
    words.push_back(header(1'b1, address));
    word_kinds.push_back(KIND_WRITE);
    words.push_back(data);
    word_kinds.push_back(KIND_DATA);
  endfunction

  function automatic int post_read(logic [11:0] address);
    words.push_back(header(1'b0, address));
    word_kinds.push_back(KIND_READ);
    reads_posted++;
    return reads_posted - 1;
  endfunction

  function automatic int responses();
    return response_log.size();
  endfunction

  task automatic wait_response(int number, output logic [31:0] data);
    while (response_log.size() <= number) @(posedge clk);
    data = response_log[number];
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int number;
    number = post_read(address);
    wait_response(number, data);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    post_write(address, data);
    wait_idle();
  endtask

  task automatic wait_idle();
    while (words.size() > 0) @(posedge clk);
  endtask

  // Responses of reads lost in a reset are never given, so the log skips them.
  function automatic void forget_lost_reads();
    while (response_log.size() < reads_posted - words_pending_reads()) response_log.push_back('x);
  endfunction

  function automatic int words_pending_reads();
    int count;
    count = 0;
    foreach (word_kinds[i]) if (word_kinds[i] == KIND_READ) count++;
    return count;
  endfunction

  initial begin
    req_data = '0;
    req_valid = 1'b0;
    rsp_ready = 1'b0;
  end

  always begin
    @(posedge clk);
    #(drive_ns);
    cycle++;

    if (!seen_rst_n) begin
      cycles_since_reset = 0;
      first_accept_cycle = -1;
      read_accept_cycles.delete();
      forget_lost_reads();
    end else if (cycles_since_reset < 1000) begin
      cycles_since_reset++;
    end

    // REQUEST ACCEPTED AT THE EDGE
    request_taken = seen_req_valid && edge_req_ready;
    if (request_taken) begin
      if (word_kinds[0] == KIND_READ) read_accept_cycles.push_back(cycle);
      void'(words.pop_front());
      void'(word_kinds.pop_front());
      words_accepted++;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      wait_cycles = 0;
    end else if (seen_req_valid && seen_rst_n && first_accept_cycle >= 0) begin
      wait_cycles++;
      if (ready_wait_limit > 0 && wait_cycles == ready_wait_limit) begin
        fail($sformatf("request waited %0d cycles for cfg_req_ready", wait_cycles));
      end
    end else begin
      wait_cycles = 0;
    end

    // RESPONSE TAKEN AT THE EDGE
    if (edge_rsp_valid && seen_rsp_ready) begin
      if (read_accept_cycles.size() == 0) begin
        fail($sformatf("response %08h with no read outstanding", seen_rsp_data));
      end else begin
        void'(read_accept_cycles.pop_front());
        response_log.push_back(seen_rsp_data);
      end
    end

    // RESPONSE HELD WHILE STALLED
    if (seen_rsp_valid && !seen_rsp_ready && seen_rst_n && rst_n && cycles_since_reset > 16) begin
      if (!rsp_valid) fail("cfg_rsp_valid dropped without a handshake");
      else if (rsp_data != seen_rsp_data) fail("cfg_rsp_data changed while stalled");
    end

    // RESPONSE TIME
    if (read_accept_cycles.size() > 0 && cycle - read_accept_cycles[0] == longint'(response_limit)) begin
      fail($sformatf("no response %0d cycles after a read", response_limit));
    end

    // NEXT WORDS
    if (!(req_valid && !request_taken)) begin
      if (words.size() > 0 && draw(draw_state) % 100 >= req_gap_pct) begin
        req_valid = 1'b1;
        req_data = words[0];
      end else begin
        req_valid = 1'b0;
        req_data = draw(draw_state);
      end
    end
    // Out of reset, the master keeps cfg_rsp_ready high while rst_n is low, so that it would take any
    // response that the block offered in reset. Its draws wait for the release.
    if (rst_n) rsp_ready = !hold_responses && draw(draw_state) % 100 < rsp_ready_pct;
    else rsp_ready = !shares_reset && !hold_responses;

    seen_rst_n = rst_n;
    seen_req_valid = req_valid;
    seen_rsp_valid = rsp_valid;
    seen_rsp_ready = rsp_ready;
    seen_rsp_data = rsp_data;
  end

endmodule
