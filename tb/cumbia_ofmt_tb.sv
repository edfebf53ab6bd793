module cumbia_ofmt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FRAME_SIZE = 12'h008;
  localparam logic [11:0] FORMAT = 12'h00C;
  localparam logic [11:0] HDR_BASE_LO = 12'h010;
  localparam logic [11:0] HDR_BASE_HI = 12'h014;
  localparam logic [11:0] PAY_BASE_LO = 12'h018;
  localparam logic [11:0] PAY_BASE_HI = 12'h01C;
  localparam logic [11:0] CROP_X = 12'h020;
  localparam logic [11:0] CROP_Y = 12'h024;
  localparam logic [11:0] FRAME_COUNT = 12'h028;
  localparam logic [11:0] ID = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4F46_4D54;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam int BUSY_BIT = 0;
  localparam int PENDING_BIT = 1;
  localparam int ABORT_BIT = 2;
  localparam int ERR_START_BIT = 11;

  // CLOCKS AND RESET
  real  period_ns = 0.938;
  real  drive_ns = 0.2;                              // models change their outputs this long after an edge
  real  reset_ns = 0.1;                              // rst_n changes before the models look at it
  logic clk_mem = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_d2 = 1'b0;                               // own divided clocks, from div_phase
  logic clk_d4 = 1'b0;
  longint run_cycle = -1;                            // clk_mem edges since the first release of rst_n

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    reset_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk_mem = ~clk_mem;
  end

  always #5.0 scan_clk = ~scan_clk;

  always @(posedge clk_mem) begin
    if (run_cycle >= 0 || rst_n) run_cycle++;
  end

  // DUT
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [1:0]   div_phase;
  logic [255:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [31:0]  cfg_req_data;
  logic         cfg_req_valid;
  logic         cfg_req_ready;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready;
  logic [15:0]  scan_out;

  cumbia_ofmt dut (
    .clk_mem        (clk_mem),
    .rst_n          (rst_n),
    .div_phase      (div_phase),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .cfg_req_data   (cfg_req_data),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_ready  (cfg_rsp_ready),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // MODELS
  axi_memory u_memory (
    .clk      (clk_mem),
    .rst_n    (rst_n),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  stream_checker u_stream (
    .clk     (clk_d2),
    .clk_mem (clk_mem),
    .rst_n   (rst_n),
    .tdata   (m_axis_tdata),
    .tuser   (m_axis_tuser),
    .tlast   (m_axis_tlast),
    .tvalid  (m_axis_tvalid),
    .tready  (m_axis_tready),
    .run_cycle (run_cycle)
  );

  cfg_driver u_cfg (
    .clk        (clk_d4),
    .clk_mem    (clk_mem),
    .rst_n      (rst_n),
    .req_data   (master_req_data),
    .req_valid  (master_req_valid),
    .req_ready  (cfg_req_ready),
    .rsp_data   (cfg_rsp_data),
    .rsp_valid  (cfg_rsp_valid),
    .rsp_ready  (cfg_rsp_ready)
  );

  // POWER-UP REQUEST
  // While rst_n is low at power-up, the master offers a read of ID that the block must not take. The
  // offer ends at the release, before the master's own first word, and leaves the traffic after it alone.
  bit          powerup_offer = 1;
  logic        master_req_valid;
  logic [31:0] master_req_data;

  assign cfg_req_valid = powerup_offer || master_req_valid;
  assign cfg_req_data = powerup_offer ? 32'(ID) : master_req_data;

  initial begin
    u_memory.drive_ns = period_ns / 4.0;
    u_stream.drive_ns = period_ns / 4.0;
    u_cfg.drive_ns = period_ns / 4.0;
  end

  // FAILURES
  int  bench_errors = 0;
  bit  finishing = 0;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 20) $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + u_memory.errors + u_stream.errors + u_cfg.errors;
  endfunction

  task automatic finish_run();
    finishing = 1;
    $display("end at %0t: frames %0d, beats %0d, lines %0d, bursts %0d, AXI beats %0d (%0d with error response), peak beats in flight %0d",
             $realtime, u_stream.frames_done, u_stream.beats_total, u_stream.lines_done, u_memory.bursts_accepted,
             u_memory.beats_sent, u_memory.error_beats, u_memory.peak_beats_outstanding);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", total_errors());
    end
    $finish;
  endtask

  // Stop soon after the first failure, so that one fault does not flood the log.
  initial begin
    while (total_errors() == 0) @(posedge clk_mem);
    repeat (400) @(posedge clk_mem);
    if (!finishing) finish_run();
  end

  // WATCHDOG
  initial begin
    int watchdog_us;
    watchdog_us = 500;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
    finish_run();
  end

  // DIVIDER MODEL
  // The block's phase counter, rebuilt from rst_n as the pin register samples it. E1 is the first
  // edge that samples rst_n low and E1' the first that samples it high again. A fall that finds the
  // block running holds E2 to E4. The release steps on toward phase 3 from E2' to E4' and takes
  // phase 3 on E5'. The phase before the first release follows the state that the block starts in,
  // and E4' takes any phase to 3, so the model knows the phase from there.
  logic       model_rst_n = 1'b0;                  // rst_n as the coming edge samples it
  logic       model_low = 1'b1;                    // the last edge sampled rst_n low
  bit         model_running = 0;                   // a fall sampled on the coming edge finds the block running
  int         model_release = 0;                   // 1 on E1', counting up to 13
  int         model_hold = 0;                      // held edges still to come
  logic [1:0] model_phase = 2'd0;                  // phase after the last edge
  logic [1:0] model_next = 2'd0;                   // phase on the coming edge
  bit         model_known = 0;                     // model_phase is the block's
  bit         next_known = 0;                      // model_next is the block's
  int         model_entries = 0;                   // falls of rst_n while the block ran
  int         model_releases = 0;
  int         held_edges = 0;

  function automatic void step_model();
    if (next_known && model_next == model_phase) held_edges++;
    model_phase = model_next;
    model_known = next_known;

    // sequences from this edge's sample
    if (!model_rst_n && !model_low && model_running) begin
      model_hold = 3;
      model_entries++;
    end
    if (model_rst_n && model_low) begin
      model_release = 1;
      model_hold = 0;
      model_releases++;
    end else if (model_release != 0 && model_release < 13) begin
      model_release++;
    end
    // The block runs from E14', so a fall sampled there or later finds it running.
    if (!model_rst_n) model_running = 0;
    else if (model_release == 13) model_running = 1;
    model_low = !model_rst_n;
    model_rst_n = rst_n;

    // move of the coming edge
    if (model_release >= 1 && model_release <= 3) begin
      model_next = model_phase == 2'd3 ? 2'd3 : model_phase + 2'd1;
    end else if (model_release == 4) begin
      model_next = 2'd3;
    end else if (model_hold > 0) begin
      model_next = model_phase;
      model_hold--;
    end else begin
      model_next = model_phase + 2'd1;
    end

    // phase 3 on E4' from any phase
    if (model_release == 3) begin
      model_next = 2'd3;
      next_known = 1;
    end
  endfunction

  // OWN DIVIDED CLOCKS
  // The bench divides its own clk_mem as a neighbour of the block does, taking div_phase + 1 on each
  // edge. div_phase is read a quarter period after each edge, so the counter never depends on the
  // order of events at the edge, where a netlist's clock trees are still settling. Until E4' of the
  // first release the counter runs on its own from zero, because div_phase before it follows the
  // state that the block starts in, which gate-level runs vary. E4' takes phase 3, into which no
  // divided clock rises.
  logic [1:0] phase_seen = 2'd0;                   // div_phase after the last clk_mem edge
  logic [1:0] phase = 2'd0;
  bit         following = 0;                       // the last edge took div_phase + 1

  always @(posedge clk_mem) begin
    following = next_known;
    phase = following ? phase_seen + 2'd1 : phase + 2'd1;
    clk_d2 = !phase[0];
    clk_d4 = !phase[1];
  end

  // PHASE AND CLOCK CHECKS
  // Own and block clocks have the same edges where the own counter equals the model on two
  // edges in a row. There the stream outputs change only on clk_d2 rising edges and the
  // configuration outputs only on clk_d4 rising edges. Once the own counter follows div_phase, no
  // own clk_d2 period is shorter than 2 clk_mem cycles and no clk_d4 period shorter than 4, in reset too.
  bit           agree = 0;
  bit           agree_before = 0;
  logic         clk_d2_before = 1'b0;
  logic         clk_d4_before = 1'b0;
  logic         d2_rise = 1'b0;                    // own clk_d2 rose on the last edge
  logic         d4_rise = 1'b0;
  bit           d2_timed = 0;                      // the last own clk_d2 rise came from div_phase
  bit           d4_timed = 0;
  logic [259:0] stream_before = '0;
  logic [33:0]  cfg_before = '0;
  int           phase_checks = 0;
  int           stream_changes = 0;
  int           cfg_changes = 0;
  int           stream_clock_cycles = 0;
  int           cfg_clock_cycles = 0;
  int           high_cycles = 0;

  task automatic check_phase();
    logic [259:0] stream_now;
    logic [33:0]  cfg_now;
    logic [1:0]   announced;
    bit           stream_closing;
    bit           cfg_closing;
    phase_seen = div_phase;

    // div_phase against the model
    if (next_known) begin
      phase_checks++;
      announced = div_phase + 2'd1;
      if (announced !== model_next) begin
        fail($sformatf("div_phase %0d after %s announces phase %0d for the next edge, the divider model takes %0d",
                       div_phase, edge_name(), announced, model_next));
      end
    end

    // own counter against the model
    agree_before = agree;
    agree = model_known && phase == model_phase;
    if (model_known && following && !agree) begin
      fail($sformatf("own divider at phase %0d after %s, the block's at %0d", phase, edge_name(), model_phase));
    end

    // output changes on own clock edges
    // On E2 the port gates take tvalid, tlast, tuser, cfg_req_ready and cfg_rsp_valid low off the
    // own edges, and nothing else may change there.
    d2_rise = clk_d2 && !clk_d2_before;
    d4_rise = clk_d4 && !clk_d4_before;
    stream_now = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    cfg_now = {cfg_req_ready, cfg_rsp_valid, cfg_rsp_data};
    stream_closing = reset_edges == 2 && stream_now == {4'b0000, stream_before[255:0]};
    cfg_closing = reset_edges == 2 && cfg_now == {2'b00, cfg_before[31:0]};
    if (agree && agree_before) begin
      if (d4_rise && !d2_rise) fail("own clk_d4 rose without clk_d2");
      if (stream_now != stream_before && !stream_closing) begin
        if (d2_rise) stream_changes++;
        else fail($sformatf("stream outputs changed on %s, which is no own clk_d2 rising edge", edge_name()));
      end
      if (cfg_now != cfg_before && !cfg_closing) begin
        if (d4_rise) cfg_changes++;
        else fail($sformatf("configuration outputs changed on %s, which is no own clk_d4 rising edge", edge_name()));
      end
    end

    // periods
    stream_clock_cycles++;
    cfg_clock_cycles++;
    high_cycles = rst_n ? high_cycles + 1 : 0;
    if (d2_rise) begin
      if (d2_timed && stream_clock_cycles < 2) begin
        fail($sformatf("own clk_d2 rose on %s, %0d clk_mem cycles after its last rise", edge_name(), stream_clock_cycles));
      end else if (high_cycles > 16 && stream_clock_cycles != 2) begin
        fail($sformatf("clk_d2 rose after %0d cycles", stream_clock_cycles));
      end
      stream_clock_cycles = 0;
      d2_timed = following;
    end
    if (d4_rise) begin
      if (d4_timed && cfg_clock_cycles < 4) begin
        fail($sformatf("own clk_d4 rose on %s, %0d clk_mem cycles after its last rise", edge_name(), cfg_clock_cycles));
      end else if (high_cycles > 16 && cfg_clock_cycles != 4) begin
        fail($sformatf("clk_d4 rose after %0d cycles", cfg_clock_cycles));
      end
      cfg_clock_cycles = 0;
      d4_timed = following;
    end
    if (high_cycles > 16 && (stream_clock_cycles > 2 || cfg_clock_cycles > 4)) begin
      fail("a divided clock stopped");
      finish_run();
    end

    clk_d2_before = clk_d2;
    clk_d4_before = clk_d4;
    stream_before = stream_now;
    cfg_before = cfg_now;
  endtask

  // PORTS QUIET IN RESET
  // E1 is the first clk_mem edge that samples rst_n low, at power-up the first edge of the run. From
  // E2 on the four port outputs are low until the block leaves reset, so a neighbour sees them low on
  // E3 and every later edge until cfg_req_ready rises after E14'. No handshake may complete on those
  // edges. Each is taken at the falling edge before the edge and judged where its neighbour takes it:
  // the address on every clk_mem edge, the configuration words on own clk_d4 and the beats on own
  // clk_d2 rising edges.
  logic       prev_rst_n = 1'b0;
  int         reset_edges = 0;
  bit         releasing = 0;
  int         release_cycles = 0;
  int         resets_released = 0;
  bit         ports_closed = 0;                    // the coming edge must find the ports low
  logic [3:0] handshakes = '0;                     // {address, request, response, beat} on the coming edge
  logic [3:0] offers = '0;                         // the neighbours' halves of the same handshakes
  int         ready_edges [4];                     // judged edges in reset with each neighbour's half high
  int         closed_edges = 0;

  always @(negedge clk_mem) begin
    handshakes = {m_axi_arvalid && m_axi_arready, cfg_req_valid && cfg_req_ready, cfg_rsp_valid && cfg_rsp_ready,
                  m_axis_tvalid && m_axis_tready};
    offers = {m_axi_arready, cfg_req_valid, cfg_rsp_ready, m_axis_tready};
  end

  function automatic string edge_name();
    if (reset_edges != 0) return $sformatf("E%0d", reset_edges);
    if (releasing) return $sformatf("E%0d'", release_cycles);
    return $sformatf("cycle %0d", run_cycle);
  endfunction

  function automatic void count_edges();
    if (!prev_rst_n) begin
      reset_edges++;
      releasing = 1;
      release_cycles = 0;
    end else begin
      reset_edges = 0;
      if (releasing) release_cycles++;
    end
  endfunction

  // A neighbour out of reset must offer its half on some judged edge in reset, or its check did not run there.
  function automatic void check_ready_edges();
    string names [4];
    bit    out_of_reset [4];
    names = '{"the compositor's tready", "the master's cfg_rsp_ready", "the master's cfg_req_valid",
              "the memory's arready"};
    out_of_reset = '{!u_stream.shares_reset, !u_cfg.shares_reset, !u_cfg.shares_reset, 1'b1};
    for (int i = 0; i < 4; i++) begin
      if (out_of_reset[i] && ready_edges[i] == 0) begin
        fail($sformatf("%s was never high on an edge in the reset released on %s, so its handshake was not judged",
                       names[i], edge_name()));
      end
    end
  endfunction

  function automatic void check_ports();
    // handshakes on this edge
    if (ports_closed) begin
      closed_edges++;
      if (reset_edges != 0) begin
        if (offers[3]) ready_edges[3]++;
        if (d4_rise && offers[2]) ready_edges[2]++;
        if (d4_rise && offers[1]) ready_edges[1]++;
        if (d2_rise && offers[0]) ready_edges[0]++;
      end
      if (handshakes[3]) fail($sformatf("a read address was taken on %s with the ports closed", edge_name()));
      if (d4_rise && handshakes[2]) begin
        fail($sformatf("a configuration request was taken on the master's clk_d4 edge %s with the ports closed",
                       edge_name()));
      end
      if (d4_rise && handshakes[1]) begin
        fail($sformatf("a configuration response was taken on the master's clk_d4 edge %s with the ports closed",
                       edge_name()));
      end
      if (d2_rise && handshakes[0]) begin
        fail($sformatf("a beat was taken on the compositor's clk_d2 edge %s with the ports closed", edge_name()));
      end
    end

    // ports after this edge
    if (!prev_rst_n) begin
      if (reset_edges >= 2) begin
        if (!ports_closed) ready_edges = '{0, 0, 0, 0};
        ports_closed = 1;
        if ({m_axi_arvalid, m_axis_tvalid, cfg_req_ready, cfg_rsp_valid} !== 4'b0000) begin
          fail($sformatf("port active in reset after %s: arvalid %0b tvalid %0b cfg_req_ready %0b cfg_rsp_valid %0b",
                         edge_name(), m_axi_arvalid, m_axis_tvalid, cfg_req_ready, cfg_rsp_valid));
        end
      end
    end else if (releasing) begin
      if ({m_axi_arvalid, m_axis_tvalid, cfg_rsp_valid} !== 3'b000) begin
        fail($sformatf("arvalid, tvalid or cfg_rsp_valid after %s, before the block left reset", edge_name()));
      end
      if (cfg_req_ready === 1'b1) begin
        if (release_cycles != 14) fail($sformatf("cfg_req_ready rose after %s, the release raises it after E14'", edge_name()));
        check_ready_edges();
        releasing = 0;
        ports_closed = 0;
        resets_released++;
      end else if (release_cycles == 64) begin
        fail("cfg_req_ready still low 64 cycles after rst_n rose");
      end
    end
    prev_rst_n = rst_n;
  endfunction

  // TLAST AND TUSER WITHOUT TVALID
  function automatic void check_stream_marks();
    if (m_axis_tvalid !== 1'b1 && {m_axis_tlast, m_axis_tuser} !== 3'b000) begin
      fail($sformatf("m_axis_tlast %0b and m_axis_tuser %0d with m_axis_tvalid low after %s", m_axis_tlast, m_axis_tuser,
                     edge_name()));
    end
  endfunction

  // EDGE CHECKS
  // One process runs the checks a quarter period after each clk_mem edge, in this order.
  event edge_checked;

  always begin
    @(posedge clk_mem);
    #(drive_ns);
    step_model();
    count_edges();
    check_phase();
    check_ports();
    check_stream_marks();
    -> edge_checked;
  end

  // PHASE HELD BETWEEN EDGES
  // div_phase comes from a register on the rising edge, so it must not move in mid-cycle.
  always begin
    logic [1:0] held;
    @(posedge clk_mem);
    #(drive_ns);
    held = div_phase;
    #(period_ns / 2.0);
    if (next_known && div_phase != held) fail($sformatf("div_phase moved from %0d to %0d between clk_mem rising edges", held, div_phase));
  end

  // CASE FILES
  string        case_dir = "tests/cases";
  string        case_name = "";
  logic [17:0]  case_window;
  logic [11:0]  case_addr [$];
  logic [31:0]  case_data [$];
  logic [31:0]  case_regs [16];
  logic [258:0] case_expect [$];
  logic [3:0]   case_status;

  task automatic open_or_stop(string path, output int fd);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
  endtask

  function automatic bit comment_or_blank(string line);
    string first;
    if ($sscanf(line, "%s", first) != 1) return 1;
    return first.len() >= 2 && first.substr(0, 1) == "//";
  endfunction

  task automatic read_cfg(string path);
    int fd;
    string line;
    string slashes;
    string word;
    string number;
    logic [31:0] address;
    logic [31:0] data;
    bit have_window;
    open_or_stop(path, fd);
    case_addr.delete();
    case_data.delete();
    foreach (case_regs[i]) case_regs[i] = '0;
    have_window = 0;
    while ($fgets(line, fd) != 0) begin
      if (comment_or_blank(line)) begin
        if ($sscanf(line, "%s %s %s", slashes, word, number) == 3 && word == "window") begin
          if (number.len() > 2 && (number.substr(0, 1) == "0x" || number.substr(0, 1) == "0X")) begin
            number = number.substr(2, number.len() - 1);
          end
          case_window = 18'(number.atohex());
          have_window = 1;
        end
      end else if ($sscanf(line, "%h %h", address, data) == 2) begin
        case_addr.push_back(address[11:0]);
        case_data.push_back(data);
        case_regs[address[5:2]] = data;
      end
    end
    $fclose(fd);
    if (!have_window) begin
      fail({path, " has no window line"});
      finish_run();
    end
  endtask

  task automatic read_expect(string path);
    int fd;
    string line;
    logic [259:0] entry;
    open_or_stop(path, fd);
    case_expect.delete();
    while ($fgets(line, fd) != 0) begin
      if (!comment_or_blank(line) && $sscanf(line, "%h", entry) == 1) case_expect.push_back(entry[258:0]);
    end
    $fclose(fd);
  endtask

  task automatic read_axi_errors(string path);
    int fd;
    string line;
    logic [31:0] index;
    open_or_stop(path, fd);
    while ($fgets(line, fd) != 0) begin
      if (!comment_or_blank(line) && $sscanf(line, "%h", index) == 1) u_memory.slave_error[index[16:0]] = 1'b1;
    end
    $fclose(fd);
  endtask

  task automatic read_status(string path);
    int fd;
    string line;
    logic [31:0] value;
    bit found;
    open_or_stop(path, fd);
    found = 0;
    while (!found && $fgets(line, fd) != 0) begin
      if (!comment_or_blank(line) && $sscanf(line, "%h", value) == 1) begin
        case_status = value[3:0];
        found = 1;
      end
    end
    $fclose(fd);
    if (!found) begin
      fail({path, " holds no value"});
      finish_run();
    end
  endtask

  task automatic load_case(string name);
    string path;
    int fd;
    path = {case_dir, "/", name};
    case_name = name;
    read_cfg({path, "/cfg.hex"});
    open_or_stop({path, "/mem.hex"}, fd);
    $fclose(fd);
    u_memory.clear();
    u_memory.load({path, "/mem.hex"});
    u_memory.window = case_window;
    read_axi_errors({path, "/axierr.hex"});
    read_expect({path, "/expect.hex"});
    read_status({path, "/status.hex"});
    $display("case %s: %0dx%0d, format %08h, %0d beats, errors %01h", name, case_regs[2][13:0], case_regs[2][29:16],
             case_regs[3], case_expect.size(), case_status);
  endtask

  // EXPECTED FRAMES
  logic [258:0] frame_beats [$];

  function automatic int field(logic [31:0] value, int low, int width);
    return int'((value >> low) & ((32'd1 << width) - 1));
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // Builds the expected beats of the case frame under another crop. The case must be a full frame:
  // cropping applies after upsampling, so every sent pixel keeps the value it has in the full frame.
  task automatic derive_frame(int left, int right, int top, int bottom);
    int width;
    int height;
    int stripe_base;
    bit first_frame;
    bit first_stripe;
    width = field(case_regs[2], 0, 14);
    height = field(case_regs[2], 16, 14);
    frame_beats.delete();

    if (case_regs[8] == {16'(right), 16'(left)} && case_regs[9] == {16'(bottom), 16'(top)}) begin
      foreach (case_expect[i]) begin
        frame_beats.push_back(case_expect[i]);
      end
      return;
    end

    if (case_regs[8] != {16'(width), 16'd0} || case_regs[9] != {16'(height), 16'd0} ||
        case_expect.size() != width * height / 8) begin
      fail({"case ", case_name, " is not a full frame, so no crop can be derived from it"});
      finish_run();
    end
    stripe_base = 0;
    first_frame = 1;
    for (int x0 = 0; x0 < width; x0 += 1024) begin
      int x1;
      int stripe_beats;
      int b0;
      int b1;
      x1 = min_int(x0 + 1024, width);
      stripe_beats = (x1 - x0) / 8;
      b0 = max_int(x0, left) / 8;
      b1 = min_int(x1, right) / 8;
      first_stripe = 1;
      if (b0 < b1) begin
        for (int y = top; y < bottom; y++) begin
          for (int b = b0; b < b1; b++) begin
            frame_beats.push_back({first_stripe, first_frame, b == b1 - 1,
                                   case_expect[stripe_base + y * stripe_beats + b - x0 / 8][255:0]});
            first_stripe = 0;
            first_frame = 0;
          end
        end
      end
      stripe_base += height * stripe_beats;
    end
  endtask

  task automatic case_frame();
    derive_frame(field(case_regs[8], 0, 14), field(case_regs[8], 16, 14), field(case_regs[9], 0, 14),
                 field(case_regs[9], 16, 14));
  endtask

  function automatic void queue_frame();
    u_stream.add_frame(frame_beats);
  endfunction

  function automatic void expect_attributes(logic [31:0] format);
    u_memory.check_attributes = 1;
    u_memory.expected_cache = format[7:4];
    u_memory.expected_prot = format[10:8];
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    u_cfg.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_cfg.read(address, data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, want));
  endtask

  task automatic write_case_registers();
    foreach (case_addr[i]) u_cfg.post_write(case_addr[i], case_data[i]);
  endtask

  task automatic start_frame();
    u_cfg.post_write(CTRL, START);
    u_cfg.wait_idle();
  endtask

  task automatic read_status_word(output logic [31:0] value);
    reg_read(STATUS, value);
    if ((value & ~32'h0000_0F07) != 0) fail($sformatf("STATUS %08h has reserved bits set", value));
  endtask

  // Checks STATUS after a frame and clears its error bits.
  task automatic check_status_after(logic [3:0] errors_expected);
    logic [31:0] value;
    repeat (8) @(posedge clk_mem);
    read_status_word(value);
    if (value[2:0] != 3'b000) fail($sformatf("STATUS %08h: BUSY, START_PENDING or ABORT_BUSY after the frame", value));
    if (value[11:8] != errors_expected) begin
      fail($sformatf("STATUS error bits %01h, expected %01h (case %s)", value[11:8], errors_expected, case_name));
    end
    reg_write(STATUS, 32'h0000_0F00);
    read_status_word(value);
    if (value[11:8] != 4'h0) fail($sformatf("STATUS error bits %01h after writing ones to clear them", value[11:8]));
  endtask

  task automatic check_frame_count(int count);
    expect_read(FRAME_COUNT, 32'(count & 16'hFFFF), "FRAME_COUNT");
  endtask

  // WAITS
  task automatic wait_frames(int target);
    longint start;
    longint budget;
    start = u_stream.cycle;
    budget = 20000 + 16 * longint'(u_stream.expected.size());
    while (u_stream.frames_done < target) begin
      @(posedge clk_mem);
      if (u_stream.cycle - start > budget) begin
        fail($sformatf("frame %0d not finished after %0d stream cycles: %0d beats of it seen, %0d bursts taken",
                       target, budget, u_stream.beats_in_frame, u_memory.bursts_accepted));
        finish_run();
      end
    end
  endtask

  task automatic wait_frame_beats(int count);
    longint start;
    start = u_stream.cycle;
    while (u_stream.beats_in_frame < count) begin
      @(posedge clk_mem);
      if (u_stream.cycle - start > 50000) begin
        fail($sformatf("only %0d beats of the frame after %0d stream cycles", u_stream.beats_in_frame,
                       u_stream.cycle - start));
        finish_run();
      end
    end
  endtask

  task automatic wait_mem_cycles(int count);
    repeat (count) begin
      @(posedge clk_mem);
    end
    #(drive_ns);
  endtask

  // Reads STATUS back to back until ABORT_BUSY falls, then a few more times; returns the first value
  // with ABORT_BUSY low and the last value read. When ABORT_BUSY is first seen low, the stream
  // checker closes the aborted frame and, with queue_on_clear, takes the next frame.
  int  drained_beats = 0;
  int  drained_lines = 0;
  bit  queue_on_clear = 0;

  task automatic poll_abort_end(output logic [31:0] first_clear, output logic [31:0] last_value);
    int number;
    int taken;
    int posted;
    int after;
    bit cleared;
    logic [31:0] value;
    number = u_cfg.reads_posted;
    taken = 0;
    posted = 0;
    after = 0;
    cleared = 0;
    first_clear = '0;
    last_value = '0;
    while (after < 8) begin
      if (u_cfg.words.size() < 2) begin
        void'(u_cfg.post_read(STATUS));
        posted++;
      end
      @(posedge clk_d4);
      while (u_cfg.responses() > number + taken) begin
        value = u_cfg.response_log[number + taken];
        taken++;
        last_value = value;
        if (cleared) begin
          after++;
          if (value[ABORT_BIT]) fail($sformatf("ABORT_BUSY rose again: STATUS %08h", value));
        end else if (!value[ABORT_BIT]) begin
          cleared = 1;
          first_clear = value;
          drained_beats = u_stream.drain_beats;
          drained_lines = u_stream.drain_lines;
          if (u_stream.draining) u_stream.end_drain();
          if (queue_on_clear) queue_frame();
          queue_on_clear = 0;
        end
      end
      if (posted > 4000 && !cleared) begin
        fail($sformatf("ABORT_BUSY still set after %0d reads, STATUS %08h", posted, value));
        finish_run();
      end
    end
    u_cfg.wait_idle();
    while (u_cfg.responses() < u_cfg.reads_posted) @(posedge clk_d4);
  endtask

  // SETTINGS
  task automatic apply_plusargs();
    int value;
    if ($value$plusargs("latency=%d", value)) u_memory.latency = value;
    if ($value$plusargs("ar_gap=%d", value)) u_memory.ar_gap_pct = value;
    if ($value$plusargs("r_gap=%d", value)) u_memory.r_gap_pct = value;
    if ($value$plusargs("max_bursts=%d", value)) u_memory.max_bursts = value;
    if ($value$plusargs("ready=%d", value)) begin
      u_stream.ready_mode = value >= 100 ? 0 : 1;
      u_stream.ready_pct = value;
    end
    if ($value$plusargs("ready_on=%d", value)) begin
      u_stream.ready_mode = 2;
      u_stream.ready_on = value;
    end
    if ($value$plusargs("ready_off=%d", value)) u_stream.ready_off = value;
    if ($value$plusargs("stall_every=%d", value)) u_stream.stall_every = value;
    if ($value$plusargs("rsp_ready=%d", value)) u_cfg.rsp_ready_pct = value;
    if ($value$plusargs("req_gap=%d", value)) u_cfg.req_gap_pct = value;
    if ($test$plusargs("junk_header")) u_cfg.junk_header = 1;
    if ($test$plusargs("shared_reset")) begin
      u_cfg.shares_reset = 1;
      u_stream.shares_reset = 1;
      powerup_offer = 0;
    end
  endtask

  task automatic set_memory(int latency, int ar_gap, int r_gap);
    u_memory.latency = latency;
    u_memory.ar_gap_pct = ar_gap;
    u_memory.r_gap_pct = r_gap;
  endtask

  task automatic set_ready_random(int percent);
    u_stream.ready_mode = percent >= 100 ? 0 : 1;
    u_stream.ready_pct = percent;
  endtask

  task automatic set_ready_pattern(int on, int off, int stall_every);
    u_stream.ready_mode = 2;
    u_stream.ready_on = on;
    u_stream.ready_off = off;
    u_stream.stall_every = stall_every;
  endtask

  // The models draw from generators of their own, seeded here, in place of $urandom. The
  // simulator's seed, which gate-level runs change, then moves no stimulus.
  function automatic logic [31:0] draw_seed(int seed, int stream);
    return (32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B) | 32'h1;
  endfunction

  function automatic void seed_draws(int seed);
    u_memory.draw_state = draw_seed(seed, 1);
    u_stream.draw_state = draw_seed(seed, 2);
    u_cfg.draw_state = draw_seed(seed, 3);
    u_cfg.header_state = draw_seed(seed, 4);
  endfunction

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload(string name);
    longint cycles;
    longint pixels;
    load_case(name);
    write_case_registers();
    case_frame();
    queue_frame();
    expect_attributes(case_regs[3]);
    start_frame();
    wait_frames(1);
    pixels = 8 * longint'(frame_beats.size());
    cycles = u_stream.frame_last_cycle - u_stream.frame_first_cycle + 1;
    $display("workload: %0d pixels in %0d clk_d2 cycles, read latency %0d", pixels, cycles, u_memory.latency);
    $display("FIGURE d2_pixels_per_kcycle %0d", pixels * 1000 / cycles);
    check_status_after(case_status);
    check_frame_count(1);
  endtask

  // TEST: CASES IN SEQUENCE, WITH REGISTER CHECKS
  task automatic check_registers();
    expect_read(ID, ID_VALUE, "ID");
    expect_read(CTRL, 32'h0, "CTRL");
    expect_read(STATUS, 32'h0, "STATUS after reset");
    for (int address = 'h08; address <= 'h28; address += 4) begin
      expect_read(12'(address), 32'h0, "reset value");
    end
    expect_read(12'h030, 32'h0, "unmapped");
    expect_read(12'hFFC, 32'h0, "unmapped");
    reg_write(12'h030, 32'hFFFF_FFFF);
    expect_read(12'h030, 32'h0, "unmapped after a write");
    reg_write(ID, 32'h0);
    expect_read(ID, ID_VALUE, "ID after a write");
    reg_write(FRAME_COUNT, 32'hFFFF);
    expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    reg_write(FRAME_SIZE, 32'hFFFF_FFFF);
    expect_read(FRAME_SIZE, 32'h3FFF_3FFF, "FRAME_SIZE fields");
    reg_write(FORMAT, 32'hFFFF_FFFF);
    expect_read(FORMAT, 32'h03FF_07F3, "FORMAT fields");
    reg_write(HDR_BASE_LO, 32'hFFFF_FFFF);
    expect_read(HDR_BASE_LO, 32'hFFFF_FFE0, "HDR_BASE_LO fields");
    reg_write(HDR_BASE_HI, 32'hFFFF_FFFF);
    expect_read(HDR_BASE_HI, 32'h0000_00FF, "HDR_BASE_HI fields");
    reg_write(PAY_BASE_LO, 32'hFFFF_FFFF);
    expect_read(PAY_BASE_LO, 32'hFFFF_FFE0, "PAY_BASE_LO fields");
    reg_write(PAY_BASE_HI, 32'hFFFF_FFFF);
    expect_read(PAY_BASE_HI, 32'h0000_00FF, "PAY_BASE_HI fields");
    reg_write(CROP_X, 32'hFFFF_FFFF);
    expect_read(CROP_X, 32'h3FF8_3FF8, "CROP_X fields");
    reg_write(CROP_Y, 32'hFFFF_FFFF);
    expect_read(CROP_Y, 32'h3FFF_3FFF, "CROP_Y fields");
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0, "STATUS after a write of ones");
    check_reads_in_flight();
    for (int address = 'h08; address <= 'h24; address += 4) u_cfg.post_write(12'(address), 32'h0);
    u_cfg.wait_idle();
  endtask

  // Reads are posted back to back while cfg_rsp_ready is held low, so the response path fills
  // up before the port pushes back. Neighbouring reads name registers of different values.
  task automatic check_reads_in_flight();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int numbers [$];
    logic [31:0] value;
    addresses = '{ID, FRAME_SIZE, FORMAT, HDR_BASE_LO, HDR_BASE_HI, CROP_X, ID, CROP_Y, CTRL, PAY_BASE_LO};
    values = '{ID_VALUE, 32'h3FFF_3FFF, 32'h03FF_07F3, 32'hFFFF_FFE0, 32'h0000_00FF, 32'h3FF8_3FF8, ID_VALUE,
               32'h3FFF_3FFF, 32'h0, 32'hFFFF_FFE0};
    u_cfg.hold_responses = 1;
    foreach (addresses[i]) numbers.push_back(u_cfg.post_read(addresses[i]));
    repeat (24) @(posedge clk_d4);
    if (u_cfg.words.size() == 0) fail("every read was taken while cfg_rsp_ready was low");
    if (u_cfg.responses() > numbers[0]) fail("a response was taken while cfg_rsp_ready was low");
    u_cfg.hold_responses = 0;
    foreach (numbers[i]) begin
      u_cfg.wait_response(numbers[i], value);
      if (value !== values[i]) begin
        fail($sformatf("read %0d of %0d in flight: register %03h reads %08h, expected %08h", i + 1,
                       numbers.size(), addresses[i], value, values[i]));
      end
    end
  endtask

  string name_list [$];

  function automatic void split_names(string names);
    int start;
    name_list.delete();
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) name_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic test_cases(string names);
    int frames;
    if ($test$plusargs("registers")) check_registers();
    split_names(names);
    if (name_list.size() == 0) fail("no case named for the run");
    frames = u_stream.frames_done;
    foreach (name_list[i]) begin
      load_case(name_list[i]);
      write_case_registers();
      case_frame();
      queue_frame();
      expect_attributes(case_regs[3]);
      start_frame();
      frames++;
      wait_frames(frames);
      check_status_after(case_status);
      check_frame_count(frames);
    end
  endtask

  // TEST: DECODE ERRORS ON EVERY READ
  // The memory window is moved off the case, so every header beat returns DECERR. Every tile is then
  // mid-grey (2^(D-1), requantized), only ERR_AXI is set, and no payload is read.
  task automatic test_decerr(string name);
    int depth;
    int out_depth;
    int grey;
    int header_beats;
    int beats_before;
    logic [31:0] pixel;
    load_case(name);
    depth = case_regs[3][0] ? 10 : 8;
    out_depth = case_regs[3][1] ? 10 : 8;
    grey = 1 << (depth - 1);
    if (depth == 10 && out_depth == 8) grey = (grey + 2) >> 2;
    if (depth == 8 && out_depth == 10) grey = grey << 2;
    if (out_depth == 10) pixel = {case_regs[3][25:24], 10'(grey), 10'(grey), 10'(grey)};
    else pixel = {case_regs[3][25:18], 8'(grey), 8'(grey), 8'(grey)};
    if (case_regs[8] != {2'b00, case_regs[2][13:0], 16'd0} || case_regs[9] != {2'b00, case_regs[2][29:16], 16'd0}) begin
      fail({"case ", name, " is not a full frame, so its header reads are not known"});
      finish_run();
    end
    header_beats = field(case_regs[2], 0, 14) / 16 * field(case_regs[2], 16, 14) / 4 / 4;
    u_memory.window = case_window ^ 18'h20000;
    write_case_registers();
    case_frame();
    foreach (frame_beats[i]) frame_beats[i][255:0] = {8{pixel}};
    queue_frame();
    expect_attributes(case_regs[3]);
    beats_before = u_memory.beats_sent;
    start_frame();
    wait_frames(u_stream.frames_done + 1);
    $display("decode errors: %0d beats read, grey pixel %08h", u_memory.beats_sent - beats_before, pixel);
    if (u_memory.beats_sent - beats_before != header_beats) begin
      fail($sformatf("%0d beats read with every header failing, expected only the %0d header beats",
                     u_memory.beats_sent - beats_before, header_beats));
    end
    check_status_after(4'b0100);
  endtask

  // TEST: BACK-TO-BACK FRAMES
  // The second frame's registers and START are written while the first frame runs, then a second
  // START is dropped. Frame 2 also gets its own ARCACHE and ARPROT, which do not change its pixels.
  task automatic test_b2b(string names);
    logic [11:0]  second_addr [$];
    logic [31:0]  second_data [$];
    logic [258:0] second_beats [$];
    logic [3:0]   second_status;
    logic [31:0]  format;
    logic [31:0]  value;
    int           reads;
    realtime      first_end;
    split_names(names);
    if (name_list.size() != 2) begin
      fail("the back-to-back run needs two cases");
      finish_run();
    end
    load_case(name_list[1]);
    second_addr = case_addr;
    second_data = case_data;
    case_frame();
    second_beats = frame_beats;
    second_status = case_status;
    format = case_regs[3];
    format[7:4] = ~format[7:4];
    format[10:8] = ~format[10:8];
    load_case(name_list[0]);
    if (format[10:4] == case_regs[3][10:4]) begin
      format[7:4] = format[7:4] ^ 4'h5;
    end

    write_case_registers();
    case_frame();
    queue_frame();
    expect_attributes(case_regs[3]);
    start_frame();
    reads = 0;
    do begin
      read_status_word(value);
      reads++;
    end while (value[PENDING_BIT] && reads < 16);
    if (!value[BUSY_BIT] || value[PENDING_BIT]) begin
      fail($sformatf("STATUS %08h after the first START, expected BUSY only", value));
    end

    foreach (second_addr[i]) u_cfg.post_write(second_addr[i], second_data[i]);
    u_cfg.post_write(FORMAT, format);
    u_stream.add_frame(second_beats);
    u_memory.expect_next_attributes(format[7:4], format[10:8]);
    reg_write(CTRL, START);
    read_status_word(value);
    if (!value[BUSY_BIT] || !value[PENDING_BIT] || value[ERR_START_BIT]) begin
      fail($sformatf("STATUS %08h after a START in a frame, expected BUSY and START_PENDING", value));
    end
    reg_write(CTRL, START);
    read_status_word(value);
    if (!value[PENDING_BIT] || !value[ERR_START_BIT]) begin
      fail($sformatf("STATUS %08h after a second START, expected START_PENDING and ERR_START", value));
    end
    expect_read(FORMAT, format, "FORMAT written in frame 1");
    if (u_stream.frames_done != 0) begin
      fail("frame 1 ended before the second START was written, so the test did not happen");
    end

    wait_frames(1);
    first_end = u_stream.frame_end_time;
    wait_frames(2);
    if (u_memory.have_next || u_memory.switch_time < first_end) begin
      fail("frame 2 did not read with its own ARCACHE and ARPROT after frame 1 ended");
    end
    check_status_after(case_status | second_status | 4'b1000);
    check_frame_count(2);
    wait_mem_cycles(2000);
    expect_read(STATUS, 32'h0, "STATUS after the dropped START");
  endtask

  // TEST: CROPS
  // Tops 4t to 4t+3, crops that end inside a stripe and crops that skip a stripe, from one full frame.
  task automatic test_crop(string name);
    int frames;
    int width;
    int height;
    int lefts [5];
    int rights [5];
    int tops [5];
    int bottoms [5];
    load_case(name);
    width = field(case_regs[2], 0, 14);
    height = field(case_regs[2], 16, 14);
    if (height < 12 || case_status != 4'h0) begin
      fail({"case ", name, " needs 12 lines or more and no error for the crop test"});
      finish_run();
    end
    tops = '{4, 5, 6, 7, 2};
    bottoms = '{height, height - 2, height - 3, height - 1, 3};
    lefts = '{0, 64, width > 1024 ? 1032 : 24, 8, 0};
    rights = '{width, width - 8, width, width > 1024 ? 520 : width / 2 + 8, width};
    write_case_registers();
    expect_attributes(case_regs[3]);
    frames = u_stream.frames_done;
    for (int i = 0; i < 5; i++) begin
      reg_write(CROP_X, {16'(rights[i]), 16'(lefts[i])});
      reg_write(CROP_Y, {16'(bottoms[i]), 16'(tops[i])});
      derive_frame(lefts[i], rights[i], tops[i], bottoms[i]);
      $display("crop x %0d..%0d y %0d..%0d: %0d beats", lefts[i], rights[i], tops[i], bottoms[i], frame_beats.size());
      queue_frame();
      start_frame();
      frames++;
      wait_frames(frames);
      check_status_after(4'h0);
    end
    check_frame_count(frames);
  endtask

  // TEST: FULL-SCALE 10-BIT SAMPLES SENT AS 8-BIT
  // A 64x4 frame of raw 10-bit tiles is built here, and its 8-bit pixels are typed from the rule
  // min((v + 2) >> 2, 255) with the chroma rules of the frame walk. ALPHA is 0x2B4, so ALPHA[9:2] is 0xAD.
  localparam logic [17:0] TYPED_WINDOW = 18'h00123;
  localparam logic [39:0] TYPED_HEADERS = {TYPED_WINDOW, 22'h000800};
  localparam logic [39:0] TYPED_PAYLOAD = {TYPED_WINDOW, 22'h002000};

  task automatic build_typed_frame();
    int cb [2][8];
    int cr [2][8];
    int y [4][16];
    logic [1023:0] bits;
    logic [63:0] header;
    int sample;
    u_memory.clear();
    u_memory.window = TYPED_WINDOW;
    for (int tile = 0; tile < 4; tile++) begin
      if (tile == 0) begin
        cb = '{'{1023, 1022, 1021, 1018, 1017, 2, 1, 0}, '{1021, 1023, 1021, 1019, 1016, 3, 0, 1}};
        cr = '{'{1000, 1019, 1020, 1014, 3, 4, 5, 6}, '{1023, 1019, 1020, 1014, 3, 4, 5, 6}};
        y[0] = '{1023, 1022, 1021, 1020, 1019, 1018, 1017, 1016, 0, 1, 2, 3, 512, 513, 514, 515};
        for (int x = 0; x < 16; x++) begin
          y[1][x] = 1021;
          y[2][x] = 1017;
          y[3][x] = 514;
        end
      end else begin
        for (int r = 0; r < 2; r++) for (int x = 0; x < 8; x++) begin
          cb[r][x] = 1023;
          cr[r][x] = 1023;
        end
        for (int r = 0; r < 4; r++) for (int x = 0; x < 16; x++) y[r][x] = 1023;
      end
      bits = '0;
      sample = 0;
      for (int r = 0; r < 2; r++) for (int x = 0; x < 8; x++) bits[10*sample++ +: 10] = 10'(cb[r][x]);
      for (int r = 0; r < 2; r++) for (int x = 0; x < 8; x++) bits[10*sample++ +: 10] = 10'(cr[r][x]);
      for (int r = 0; r < 4; r++) for (int x = 0; x < 16; x++) bits[10*sample++ +: 10] = 10'(y[r][x]);
      for (int beat = 0; beat < 4; beat++) begin
        u_memory.mem[17'(int'(TYPED_PAYLOAD[21:5]) + 4 * tile + beat)] = bits[256*beat +: 256];
      end
      header = '0;
      header[31:0] = 32'(4 * tile);
      header[33:32] = 2'd3;
      u_memory.mem[TYPED_HEADERS[21:5]][64*tile +: 64] = header;
    end
  endtask

  task automatic queue_typed_frame();
    logic [31:0] tile0 [4][16];
    logic [255:0] data;
    tile0[0] = '{32'hADFAFFFF, 32'hADFAFFFF, 32'hADFFFFFF, 32'hADFFFFFF, 32'hADFFFFFF, 32'hADFFFFFF,
                 32'hADFEFEFF, 32'hADFEFEFF, 32'hAD0100FE, 32'hAD0100FE, 32'hAD010101, 32'hAD010101,
                 32'hAD018000, 32'hAD018000, 32'hAD028100, 32'hAD028100};
    tile0[1] = '{32'hADFAFFFF, 32'hADFAFFFF, 32'hADFFFFFF, 32'hADFFFFFF, 32'hADFFFFFF, 32'hADFFFFFF,
                 32'hADFEFFFF, 32'hADFEFFFF, 32'hAD01FFFE, 32'hAD01FFFE, 32'hAD01FF01, 32'hAD01FF01,
                 32'hAD01FF00, 32'hAD01FF00, 32'hAD02FF00, 32'hAD02FF00};
    tile0[2] = '{32'hADFDFEFF, 32'hADFDFEFF, 32'hADFFFEFF, 32'hADFFFEFF, 32'hADFFFEFF, 32'hADFFFEFF,
                 32'hADFEFEFF, 32'hADFEFEFF, 32'hAD01FEFE, 32'hAD01FEFE, 32'hAD01FE01, 32'hAD01FE01,
                 32'hAD01FE00, 32'hAD01FE00, 32'hAD02FE00, 32'hAD02FE00};
    tile0[3] = '{32'hADFF81FF, 32'hADFF81FF, 32'hADFF81FF, 32'hADFF81FF, 32'hADFF81FF, 32'hADFF81FF,
                 32'hADFE81FF, 32'hADFE81FF, 32'hAD0181FE, 32'hAD0181FE, 32'hAD018101, 32'hAD018101,
                 32'hAD018100, 32'hAD018100, 32'hAD028100, 32'hAD028100};
    frame_beats.delete();
    for (int line = 0; line < 4; line++) begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int i = 0; i < 8; i++) begin
          data[32*i +: 32] = beat < 2 ? tile0[line][8*beat + i] : 32'hADFFFFFF;
        end
        frame_beats.push_back({line == 0 && beat == 0, line == 0 && beat == 0, beat == 7, data});
      end
    end
    queue_frame();
  endtask

  // TEST: FOUR STRIPES
  // A 4096x4 frame of raw 8-bit tiles built here, so that the walk crosses three stripe boundaries.
  // Chroma is flat within each tile and differs between tiles four apart, which share a header beat
  // position, so a header read from the wrong beat shows in the pixels.
  localparam int WIDE_TILES = 256;
  localparam logic [39:0] WIDE_HEADERS = {TYPED_WINDOW, 22'h004000};
  localparam logic [39:0] WIDE_PAYLOAD = {TYPED_WINDOW, 22'h010000};
  localparam logic [7:0] WIDE_ALPHA = 8'h55;

  function automatic logic [7:0] wide_cb(int tile);
    return 8'(tile);
  endfunction

  function automatic logic [7:0] wide_cr(int tile);
    return 8'(3 * tile + 17);
  endfunction

  function automatic logic [7:0] wide_luma(int tile, int line, int column);
    return 8'(tile + 5 * line + 7 * column);
  endfunction

  task automatic build_wide_frame();
    logic [767:0] bits;
    logic [63:0] header;
    int sample;
    u_memory.clear();
    u_memory.window = TYPED_WINDOW;
    for (int tile = 0; tile < WIDE_TILES; tile++) begin
      bits = '0;
      sample = 0;
      repeat (16) bits[8*sample++ +: 8] = wide_cb(tile);
      repeat (16) bits[8*sample++ +: 8] = wide_cr(tile);
      for (int line = 0; line < 4; line++) for (int x = 0; x < 16; x++) bits[8*sample++ +: 8] = wide_luma(tile, line, x);
      for (int beat = 0; beat < 3; beat++) begin
        u_memory.mem[17'(int'(WIDE_PAYLOAD[21:5]) + 3 * tile + beat)] = bits[256*beat +: 256];
      end
      header = '0;
      header[31:0] = 32'(3 * tile);
      header[33:32] = 2'd2;
      u_memory.mem[17'(int'(WIDE_HEADERS[21:5]) + tile / 4)][64*(tile % 4) +: 64] = header;
    end
  endtask

  task automatic queue_wide_frame();
    logic [255:0] data;
    int x;
    frame_beats.delete();
    for (int stripe = 0; stripe < 4; stripe++) begin
      for (int line = 0; line < 4; line++) begin
        for (int beat = 0; beat < 128; beat++) begin
          for (int i = 0; i < 8; i++) begin
            x = 1024 * stripe + 8 * beat + i;
            data[32*i +: 32] = {WIDE_ALPHA, wide_cr(x / 16), wide_luma(x / 16, line, x % 16), wide_cb(x / 16)};
          end
          frame_beats.push_back({line == 0 && beat == 0, stripe == 0 && line == 0 && beat == 0, beat == 127, data});
        end
      end
    end
    queue_frame();
  endtask

  task automatic run_wide_frame(int frames);
    logic [31:0] format;
    build_wide_frame();
    format = {6'd0, WIDE_ALPHA, 2'd0, 16'h0000};
    u_cfg.post_write(FRAME_SIZE, {16'd4, 16'd4096});
    u_cfg.post_write(FORMAT, format);
    u_cfg.post_write(HDR_BASE_LO, WIDE_HEADERS[31:0]);
    u_cfg.post_write(HDR_BASE_HI, {24'h0, WIDE_HEADERS[39:32]});
    u_cfg.post_write(PAY_BASE_LO, WIDE_PAYLOAD[31:0]);
    u_cfg.post_write(PAY_BASE_HI, {24'h0, WIDE_PAYLOAD[39:32]});
    u_cfg.post_write(CROP_X, {16'd4096, 16'd0});
    u_cfg.post_write(CROP_Y, {16'd4, 16'd0});
    queue_wide_frame();
    expect_attributes(format);
    start_frame();
    wait_frames(frames);
    case_name = "four-stripe frame";
    check_status_after(4'h0);
    check_frame_count(frames);
  endtask

  task automatic test_fullscale(string name);
    logic [31:0] format;
    build_typed_frame();
    format = 32'h02B4_0000 | 32'h0000_0001 | 32'h0000_00B0 | 32'h0000_0200;
    u_cfg.post_write(FRAME_SIZE, {16'd4, 16'd64});
    u_cfg.post_write(FORMAT, format);
    u_cfg.post_write(HDR_BASE_LO, TYPED_HEADERS[31:0]);
    u_cfg.post_write(HDR_BASE_HI, {24'h0, TYPED_HEADERS[39:32]});
    u_cfg.post_write(PAY_BASE_LO, TYPED_PAYLOAD[31:0]);
    u_cfg.post_write(PAY_BASE_HI, {24'h0, TYPED_PAYLOAD[39:32]});
    u_cfg.post_write(CROP_X, {16'd64, 16'd0});
    u_cfg.post_write(CROP_Y, {16'd4, 16'd0});
    queue_typed_frame();
    expect_attributes(format);
    start_frame();
    wait_frames(1);
    case_name = "typed full-scale frame";
    check_status_after(4'h0);
    check_frame_count(1);
    run_wide_frame(2);
    test_cases(name);
  endtask

  // TEST: RST_N IN MID-FRAME
  // Frame 1 runs to its end, frame 2 is cut by rst_n while bursts are in flight, and the accesses of
  // frame 3 wait on the port from inside the reset, so the first is taken in the first cycle after it.
  task automatic test_reset(string name);
    int reads [3];
    int accepted;
    int entries;
    int releases;
    logic [31:0] value;
    load_case(name);
    write_case_registers();
    case_frame();
    queue_frame();
    expect_attributes(case_regs[3]);
    start_frame();
    wait_frames(1);
    check_status_after(case_status);
    check_frame_count(1);

    queue_frame();
    start_frame();
    wait_frame_beats(frame_beats.size() / 3);
    while (u_memory.outstanding_bursts() == 0) begin
      @(posedge clk_mem);
      if (u_stream.frames_done == 2) begin
        fail("no burst in flight before frame 2 ended, so the reset could not be placed in traffic");
        finish_run();
      end
    end
    $display("reset: rst_n falls after %0d beats of frame 2, %0d bursts and %0d beats owed by the memory",
             u_stream.beats_in_frame, u_memory.outstanding_bursts(), u_memory.outstanding_beats());
    entries = model_entries;
    releases = model_releases;
    @(posedge clk_mem);
    #(reset_ns);
    rst_n = 1'b0;
    u_stream.drop_all();
    wait_mem_cycles(16);

    accepted = u_cfg.words_accepted;
    reads[0] = u_cfg.post_read(STATUS);
    reads[1] = u_cfg.post_read(FRAME_COUNT);
    reads[2] = u_cfg.post_read(FRAME_SIZE);
    write_case_registers();
    u_cfg.post_write(CTRL, START);
    queue_frame();
    wait_mem_cycles(20);
    if (u_cfg.words_accepted != accepted) fail("a request was taken while rst_n was low");
    @(posedge clk_mem);
    #(reset_ns);
    rst_n = 1'b1;

    u_cfg.wait_response(reads[0], value);
    if (value != 32'h0) fail($sformatf("STATUS %08h in the first access after reset", value));
    u_cfg.wait_response(reads[1], value);
    if (value != 32'h0) fail($sformatf("FRAME_COUNT %08h after reset", value));
    u_cfg.wait_response(reads[2], value);
    if (value != 32'h0) fail($sformatf("FRAME_SIZE %08h after reset", value));
    u_cfg.wait_idle();
    if (model_entries != entries + 1 || model_releases != releases + 1) begin
      fail($sformatf("the divider model saw %0d entries and %0d releases at the reset, expected one of each",
                     model_entries - entries, model_releases - releases));
    end
    wait_frames(2);
    check_status_after(case_status);
    check_frame_count(1);
  endtask

  // TEST: RESET ENTRY AT EACH DIVIDER PHASE
  // rst_n falls once after an edge into each divider phase, while the master holds a read of ID with
  // cfg_rsp_ready high and a response waiting, beats flow with tready high and an address is offered.
  // The master and the compositor stay out of reset and take their clocks from div_phase throughout.
  task automatic test_reset_entry();
    int first_read;
    int before_fall;
    int after_release;
    int waited;
    set_ready_random(100);
    u_cfg.rsp_ready_pct = 100;
    for (int target = 0; target < 4; target++) begin
      write_case_registers();
      case_frame();
      queue_frame();
      start_frame();
      wait_frame_beats(frame_beats.size() / 4);

      // traffic at the fall
      first_read = u_cfg.reads_posted;
      waited = 0;
      do begin
        while (u_cfg.words.size() < 4) void'(u_cfg.post_read(ID));
        @(posedge clk_mem);
        #(reset_ns);
        if (++waited == 4000) begin
          fail($sformatf("no edge into divider phase %0d found a read held, a response waiting, a beat and an address offered",
                         target));
          finish_run();
        end
      end while (!(next_known && model_next == 2'(target) && cfg_req_valid && cfg_rsp_valid && cfg_rsp_ready &&
                   m_axis_tvalid && m_axis_tready && m_axi_arvalid));
      before_fall = u_cfg.responses();
      rst_n = 1'b0;
      u_stream.drop_all();
      $display("reset entry: rst_n falls at divider phase %0d with %0d reads queued, %0d bursts owed by the memory",
               target, u_cfg.words.size(), u_memory.outstanding_bursts());
      wait_mem_cycles(20);
      @(posedge clk_mem);
      #(reset_ns);
      rst_n = 1'b1;

      // held reads answered after the release
      while (releasing) @(posedge clk_mem);
      after_release = u_cfg.responses();
      u_cfg.wait_idle();
      while (u_cfg.responses() < u_cfg.reads_posted) @(posedge clk_d4);
      for (int i = first_read; i < u_cfg.responses(); i++) begin
        if ((i < before_fall || i >= after_release) && u_cfg.response_log[i] !== ID_VALUE) begin
          fail($sformatf("read %0d of ID around the reset at phase %0d returned %08h", i, target, u_cfg.response_log[i]));
        end
      end
    end
  endtask

  // TEST: RESET AS A START OR AN ABORT TAKES EFFECT
  // T is the own clk_d4 edge that takes the data word of a CTRL write, and rst_n falls so that
  // T + offset is the first edge to sample it low, for offsets 1 to 8: after a START with the block
  // idle, and after an ABORT with a frame streaming and tready high. The block acts on the request
  // within the two clk_d4 cycles after T, so the offsets meet each clk_mem edge of that time. Each
  // reset is checked, and a last frame must run clean.
  task automatic reset_after_control(bit abort, int offset, output bit reached);
    string       request;
    logic [31:0] data;
    logic [1:0]  fall_phase;
    int          accepted;
    int          entries;
    int          releases;
    int          waited;
    int          status_read;
    logic [31:0] value;
    request = abort ? "ABORT" : "START";
    data = abort ? ABORT : START;
    reached = 0;

    // block state before the write
    write_case_registers();
    u_cfg.wait_idle();
    if (abort) begin
      case_frame();
      queue_frame();
      start_frame();
      wait_frame_beats(frame_beats.size() / 4);
      u_stream.begin_drain();
    end

    // The data word is seen waiting with valid and ready high on the edge before T. Both change only
    // on own clk_d4 edges while rst_n is high, so the coming own clk_d4 edge takes it.
    u_cfg.post_write(CTRL, data);
    waited = 0;
    do begin
      @(edge_checked);
      if (++waited == 4000) begin
        fail($sformatf("the data word of CTRL.%s was not seen waiting on an own clk_d4 edge", request));
        finish_run();
      end
    end while (!(next_known && model_phase == 2'd3 && model_next == 2'd0 && u_cfg.words.size() == 1 &&
                 cfg_req_valid && cfg_req_ready && cfg_req_data == data));
    accepted = u_cfg.words_accepted;
    entries = model_entries;
    releases = model_releases;

    // fall after T + offset - 1
    for (int e = 0; e < offset; e++) begin
      @(posedge clk_mem);
      #(reset_ns);
      if (e == offset - 1) begin
        rst_n = 1'b0;
        fall_phase = model_next;
        u_stream.drop_all();
      end
      if (e == 0) begin
        @(edge_checked);
        if (u_cfg.words_accepted != accepted + 1 || u_cfg.words.size() != 0) begin
          fail($sformatf("the data word of CTRL.%s was not taken on the own clk_d4 edge foreseen for it", request));
        end
      end
    end
    @(posedge clk_mem);
    @(edge_checked);
    if (model_entries != entries + 1 || reset_edges != 1) begin
      fail($sformatf("CTRL.%s, T+%0d: the reset entry did not start on the edge after the fall", request, offset));
    end else begin
      reached = 1;
    end
    $display("reset sweep: CTRL.%s, rst_n first low on T+%0d, divider phase %0d at the fall", request, offset,
             fall_phase);

    // reset and release, with a read waiting on the closed port
    status_read = u_cfg.post_read(STATUS);
    wait_mem_cycles(20);
    @(posedge clk_mem);
    #(reset_ns);
    rst_n = 1'b1;
    while (releasing) @(edge_checked);
    if (model_entries != entries + 1 || model_releases != releases + 1) begin
      fail($sformatf("the divider model saw %0d entries and %0d releases at the reset, expected one of each",
                     model_entries - entries, model_releases - releases));
    end

    // reset values
    u_cfg.wait_response(status_read, value);
    if (value !== 32'h0) fail($sformatf("STATUS %08h in the first access after the reset at T+%0d", value, offset));
    expect_read(ID, ID_VALUE, "ID after reset");
    expect_read(CTRL, 32'h0, "CTRL after reset");
    expect_read(STATUS, 32'h0, "STATUS after reset");
    for (int address = 'h08; address <= 'h28; address += 4) begin
      expect_read(12'(address), 32'h0, $sformatf("reset value after CTRL.%s, T+%0d", request, offset));
    end
  endtask

  task automatic test_reset_sweep();
    bit reached [2][1:8];
    int count;
    set_ready_random(100);
    u_cfg.rsp_ready_pct = 100;
    count = 0;
    for (int abort = 0; abort < 2; abort++) begin
      for (int offset = 1; offset <= 8; offset++) begin
        reset_after_control(abort[0], offset, reached[abort][offset]);
        count += reached[abort][offset];
      end
    end
    if (count != 16) fail($sformatf("the reset sweep reached %0d of its 16 positions", count));

    // last frame
    write_case_registers();
    case_frame();
    queue_frame();
    start_frame();
    wait_frames(u_stream.frames_done + 1);
    check_status_after(case_status);
    check_frame_count(1);
  endtask

  // TEST: ABORT IN A TREADY STALL
  task automatic test_abort_stall(string name);
    logic [31:0] value;
    logic [31:0] first_clear;
    int remaining;
    int waited;
    load_case(name);
    u_cfg.ready_wait_limit = 4;

    // abort while idle
    reg_write(CTRL, ABORT);
    poll_abort_end(first_clear, value);
    if (value != 32'h0) fail($sformatf("STATUS %08h after an abort while idle", value));

    write_case_registers();
    case_frame();
    queue_frame();
    expect_attributes(case_regs[3]);
    start_frame();
    wait_frame_beats(frame_beats.size() / 3);
    while (!(u_stream.line_beats >= 1 && u_stream.beats_to_line_end() >= 3)) begin
      @(posedge clk_mem);
      #(drive_ns);
    end
    u_stream.hold_low = 1;
    wait_mem_cycles(8);
    waited = 0;
    while (!m_axis_tvalid) begin
      wait_mem_cycles(1);
      if (++waited == 4000) fail("no beat offered in the stall");
    end
    remaining = u_stream.beats_to_line_end();
    $display("abort: tready held low after %0d beats of a line, %0d beats to its end", u_stream.line_beats,
             remaining);

    u_stream.begin_drain();
    u_cfg.post_write(CTRL, ABORT);
    u_cfg.wait_idle();
    repeat (6) begin
      read_status_word(value);
      if (!value[ABORT_BIT]) fail($sformatf("STATUS %08h in the stall, expected ABORT_BUSY", value));
    end
    expect_read(FRAME_SIZE, case_regs[2], "FRAME_SIZE during the abort");
    reg_write(CTRL, START);
    read_status_word(value);
    if (!value[ABORT_BIT] || !value[PENDING_BIT]) begin
      fail($sformatf("STATUS %08h after a START in the abort, expected ABORT_BUSY and START_PENDING", value));
    end
    if (u_stream.drain_beats != 0) fail("beats were sent while tready was low");

    u_stream.hold_low = 0;
    queue_on_clear = 1;
    poll_abort_end(first_clear, value);
    if (!first_clear[BUSY_BIT] && !first_clear[PENDING_BIT]) begin
      fail($sformatf("STATUS %08h as the abort ended, the START written in it is lost", first_clear));
    end
    if (drained_beats != remaining || drained_lines != 1) begin
      fail($sformatf("abort sent %0d beats and %0d lines after the stall, expected %0d beats ending one line",
                     drained_beats, drained_lines, remaining));
    end
    if (!value[BUSY_BIT] || value[PENDING_BIT]) begin
      fail($sformatf("STATUS %08h after the abort, expected the held START to run", value));
    end
    wait_frames(1);
    check_status_after(case_status);
    check_frame_count(1);
  endtask

  // TEST: ABORT WITH AN ADDRESS WAITING ON ARREADY
  task automatic test_abort_address(string name);
    logic [31:0] value;
    logic [31:0] first_clear;
    int bursts_before;
    int waited;
    load_case(name);
    u_cfg.ready_wait_limit = 4;
    write_case_registers();
    case_frame();
    queue_frame();
    expect_attributes(case_regs[3]);
    start_frame();
    wait_frame_beats(frame_beats.size() / 4);

    u_memory.hold_arready = 1;
    waited = 0;
    while (!(m_axi_arvalid && waited > 4)) begin
      @(posedge clk_mem);
      #(drive_ns);
      waited++;
      if (waited > 20000 || u_stream.frames_done > 0) begin
        fail("no address offered while arready was held low");
        finish_run();
      end
    end
    $display("abort: address 0x%010h waits on arready", m_axi_araddr);

    reg_write(CTRL, START);
    read_status_word(value);
    if (!value[PENDING_BIT]) fail($sformatf("STATUS %08h after a START in the frame, expected START_PENDING", value));
    u_stream.begin_drain();
    u_cfg.post_write(CTRL, ABORT);
    u_cfg.wait_idle();
    repeat (4) begin
      read_status_word(value);
      if (!value[ABORT_BIT] || value[PENDING_BIT]) begin
        fail($sformatf("STATUS %08h in the abort, expected ABORT_BUSY and the pending START cancelled", value));
      end
    end
    wait_mem_cycles(200);
    if (!m_axi_arvalid) fail("the waiting address was withdrawn");
    read_status_word(value);
    if (!value[ABORT_BIT]) fail($sformatf("STATUS %08h with the address still waiting, expected ABORT_BUSY", value));

    bursts_before = u_memory.bursts_accepted;
    u_memory.hold_arready = 0;
    poll_abort_end(first_clear, value);
    if (first_clear[2:0] != 3'b000) fail($sformatf("STATUS %08h as the abort ended, expected idle", first_clear));
    if (u_memory.outstanding_bursts() != 0) fail("bursts still owed after the abort ended");
    if (u_memory.bursts_accepted != bursts_before + 1) begin
      fail($sformatf("%0d bursts taken after arready returned, expected only the waiting one",
                     u_memory.bursts_accepted - bursts_before));
    end
    if (value[2:0] != 3'b000) fail($sformatf("STATUS %08h after the abort, expected idle", value));

    reg_write(STATUS, 32'h0000_0F00);
    check_frame_count(0);
    queue_frame();
    start_frame();
    wait_frames(1);
    check_status_after(case_status);
    check_frame_count(1);
  endtask

  // FRAME TIMING
  // The first and last beat of every frame, and the end of the run, must fall on the clk_mem cycles
  // (counted from the first release of rst_n) that the frozen RTL gave. The check is exact because
  // the RTL's timing is part of the release and every netlist is cycle-equivalent to it. The table
  // is written by scripts/frame_timing.sh, which runs the bench with +frame_timing=record.
  string timing_table = "tests/timing/frames.txt";
  string run_key = "";

  task automatic check_frame_timing();
    int fd;
    int number;
    string line;
    string word;
    string key;
    bit found;
    bit in_run;
    bit have_end;
    longint first;
    longint last;
    longint value;
    longint table_end;
    int errors_before;
    longint firsts [$];
    longint lasts [$];

    if ($test$plusargs("frame_timing=record")) begin
      $display("FRAME_TIMING run %s", run_key);
      foreach (u_stream.first_beat_cycles[i]) begin
        $display("FRAME_TIMING frame %0d %0d %0d", i + 1, u_stream.first_beat_cycles[i], u_stream.last_beat_cycles[i]);
      end
      $display("FRAME_TIMING end %0d", run_cycle);
      $display("frame timing recorded, not checked");
      return;
    end

    // rows of this run
    errors_before = bench_errors;
    fd = $fopen(timing_table, "r");
    if (fd == 0) begin
      fail({"frame timing: cannot open ", timing_table});
      return;
    end
    found = 0;
    in_run = 0;
    have_end = 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") continue;
      if (word == "run" && $sscanf(line, "%s %s", word, key) == 2) begin
        in_run = key == run_key;
        if (in_run) found = 1;
      end else if (word == "frame" && $sscanf(line, "%s %d %d %d", word, number, first, last) == 4) begin
        if (in_run) begin
          if (number != firsts.size() + 1) begin
            fail($sformatf("frame timing: frame %0d of run %s out of order in %s", number, run_key, timing_table));
          end
          firsts.push_back(first);
          lasts.push_back(last);
        end
      end else if (word == "end" && $sscanf(line, "%s %d", word, value) == 2) begin
        if (in_run) begin
          have_end = 1;
          table_end = value;
        end
      end else begin
        fail({"frame timing: unread line in ", timing_table, ": ", line});
      end
    end
    $fclose(fd);
    if (!found) begin
      fail($sformatf("frame timing: no rows of run %s in %s", run_key, timing_table));
      return;
    end

    // frames and run end against the table
    for (int i = 0; i < firsts.size() || i < u_stream.first_beat_cycles.size(); i++) begin
      if (i >= firsts.size()) begin
        fail($sformatf("frame timing: frame %0d has no row in %s", i + 1, timing_table));
      end else if (i >= u_stream.first_beat_cycles.size()) begin
        fail($sformatf("frame timing: frame %0d of the table never finished", i + 1));
      end else if (u_stream.first_beat_cycles[i] != firsts[i] || u_stream.last_beat_cycles[i] != lasts[i]) begin
        fail($sformatf("frame timing: frame %0d ran from cycle %0d to %0d, the RTL's from %0d to %0d", i + 1,
                       u_stream.first_beat_cycles[i], u_stream.last_beat_cycles[i], firsts[i], lasts[i]));
      end
    end
    if (!have_end) begin
      fail($sformatf("frame timing: no end row of run %s in %s", run_key, timing_table));
    end else if (run_cycle != table_end) begin
      fail($sformatf("frame timing: the run ended on cycle %0d, the RTL's on %0d", run_cycle, table_end));
    end
    if (bench_errors == errors_before) begin
      $display("frame timing: %0d frames and the end on the cycles of %s", firsts.size(), timing_table);
    end
  endtask

  // MAIN
  initial begin
    string test;
    string name;
    string names;
    int seed;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("casedir=%s", case_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_draws(seed);
    set_memory(40, 0, 0);
    names = "";
    name = "";
    case (test)
      "workload": begin
        name = "workload";
        set_memory(100, 0, 0);
      end
      "cases": begin
        set_memory(80, 10, 10);
        set_ready_pattern(5, 2, 300);
      end
      "backpressure": begin
        names = "chroma_edge,errors_axi";
        set_memory(200, 30, 20);
        set_ready_random(50);
        u_cfg.rsp_ready_pct = 60;
        u_cfg.req_gap_pct = 20;
      end
      "crop": begin
        names = "crop_top_4t,crop_top_4t1,crop_top_4t2,crop_top_4t3,crop_part";
        name = "workload";
        set_memory(60, 10, 10);
        set_ready_random(80);
      end
      "b2b": begin
        names = "b2b_a,b2b_b";
        set_memory(60, 10, 10);
        set_ready_pattern(6, 3, 0);
      end
      "fullscale": name = "fullscale";
      "reset": begin
        name = "chroma_edge";
        set_memory(200, 20, 10);
        set_ready_random(80);
      end
      "abort_stall": name = "errors";
      "abort_address": begin
        name = "split4k";
        set_memory(60, 0, 0);
        set_ready_random(90);
      end
      default: begin
        fail({"unknown test ", test});
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("cases=%s", names));
    apply_plusargs();
    run_key = {"test=", test};
    if (names != "") run_key = {run_key, ",cases=", names};
    if (name != "") run_key = {run_key, ",case=", name};
    $display("test %s, cases %s %s, read latency %0d, period %0.3f ns", test, names, name, u_memory.latency,
             period_ns);

    #(period_ns / 4.0);
    $display("power-up: div_phase %0d, arvalid %0b tvalid %0b cfg_req_ready %0b cfg_rsp_valid %0b before the first clk_mem edge",
             div_phase, m_axi_arvalid, m_axis_tvalid, cfg_req_ready, cfg_rsp_valid);
    repeat (24) @(posedge clk_mem);
    #(reset_ns);
    rst_n = 1'b1;
    powerup_offer = 0;

    case (test)
      "workload": test_workload(name);
      "cases", "backpressure": begin
        test_cases(names);
        if ($value$plusargs("decerr=%s", name)) test_decerr(name);
      end
      "crop": begin
        test_cases(names);
        test_crop(name);
      end
      "b2b": test_b2b(names);
      "fullscale": test_fullscale(name);
      "reset": begin
        test_reset(name);
        test_reset_entry();
        test_reset_sweep();
      end
      "abort_stall": test_abort_stall(name);
      "abort_address": test_abort_address(name);
      default: ;
    endcase

    wait_mem_cycles(200);
    if (u_stream.expected.size() != 0) fail($sformatf("%0d expected beats never came", u_stream.expected.size()));
    if (u_memory.outstanding_bursts() != 0) fail("bursts outstanding at the end");
    if (resets_released == 0) fail("the block never left reset");
    $display("phase: %0d clk_mem edges checked against the divider model, %0d held, %0d reset entries, %0d releases, %0d stream and %0d configuration output changes on own clock edges",
             phase_checks, held_edges, model_entries, model_releases, stream_changes, cfg_changes);
    $display("reset: %0d clk_mem edges with the ports closed, %0d resets released", closed_edges, resets_released);
    if (phase_checks == 0 || model_releases == 0) fail("div_phase was never checked against the divider model");
    if (stream_changes == 0 || cfg_changes == 0) fail("no output change was seen on an own divided clock edge");
    if (total_errors() == 0) check_frame_timing();
    finish_run();
  end

endmodule
