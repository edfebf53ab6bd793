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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    reset_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk_mem = ~clk_mem;
  end

  always #5.0 scan_clk = ~scan_clk;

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
    .rst_n   (rst_n),
    .tdata   (m_axis_tdata),
    .tuser   (m_axis_tuser),
    .tlast   (m_axis_tlast),
    .tvalid  (m_axis_tvalid),
    .tready  (m_axis_tready)
  );

  cfg_driver u_cfg (
    .clk        (clk_d4),
    .rst_n      (rst_n),
    .req_data   (cfg_req_data),
    .req_valid  (cfg_req_valid),
    .req_ready  (cfg_req_ready),
    .rsp_data   (cfg_rsp_data),
    .rsp_valid  (cfg_rsp_valid),
    .rsp_ready  (cfg_rsp_ready)
  );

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

  // PORTS QUIET IN RESET
  // rst_n is registered at the pin and the divided domains reset on their own edges, so
  // the ports get 12 clk_mem cycles to fall quiet after rst_n is first sampled low.
  logic prev_rst_n = 1'b0;
  int   reset_edges = 0;
  bit   releasing = 0;
  int   release_cycles = 0;
  int   resets_released = 0;

  always begin
    @(posedge clk_mem);
    #(drive_ns);
    if (!prev_rst_n) begin
      reset_edges++;
      releasing = 1;
      release_cycles = 0;
      if (reset_edges > 12 && (m_axi_arvalid || m_axis_tvalid || cfg_req_ready || cfg_rsp_valid)) begin
        fail($sformatf("port active in reset: arvalid %0b tvalid %0b cfg_req_ready %0b cfg_rsp_valid %0b",
                       m_axi_arvalid, m_axis_tvalid, cfg_req_ready, cfg_rsp_valid));
      end
    end else begin
      reset_edges = 0;
      if (releasing) begin
        release_cycles++;
        if (m_axi_arvalid || m_axis_tvalid || cfg_rsp_valid) begin
          fail("arvalid, tvalid or cfg_rsp_valid before the block left reset");
        end
        if (cfg_req_ready) begin
          releasing = 0;
          resets_released++;
        end else if (release_cycles == 64) begin
          fail("cfg_req_ready still low 64 cycles after rst_n rose");
        end
      end
    end
    prev_rst_n = rst_n;
  end

  // OWN DIVIDED CLOCKS
  // The bench divides its own clk_mem as a neighbour of the block does. div_phase is read a
  // quarter period after each edge, so the counter never depends on the order of events at the
  // edge, where a netlist's clock trees are still settling.
  logic [1:0] phase_seen = 2'd0;                   // div_phase after the last clk_mem edge
  logic [1:0] phase = 2'd0;

  always @(posedge clk_mem) begin
    phase = phase_seen + 2'd1;
    clk_d2 = !phase[0];
    clk_d4 = !phase[1];
  end

  // DIVIDER MODEL
  // The block's phase counter, rebuilt from rst_n. The block's pin register has no known value
  // before rst_n is first sampled, so the model takes its phase from the first change of the
  // registered rst_n that it has seen from both sides, which is the first release.
  int         model_edges = 0;
  logic       model_rst_n = 1'b0;                  // rst_n as the coming edge samples it
  logic       model_request = 1'b0;
  logic       model_request_last = 1'b0;
  int         model_hold = 0;
  logic [1:0] model_phase = 2'd0;
  bit         model_known = 0;
  bit         model_stopped = 0;                   // the last edge was one of the four at phase 3

  // PHASE AND CLOCK CHECKS
  // Own and block clocks have the same edges where the own counter equals the model on two
  // edges in a row. There the stream outputs change only on clk_d2 rising edges and the
  // configuration outputs only on clk_d4 rising edges.
  bit           agree = 0;
  bit           agree_before = 0;
  logic         clk_d2_before = 1'b0;
  logic         clk_d4_before = 1'b0;
  logic [259:0] stream_before = '0;
  logic [33:0]  cfg_before = '0;
  int           phase_checks = 0;
  int           phase_stops = 0;
  int           stream_changes = 0;
  int           cfg_changes = 0;
  int           stream_clock_cycles = 0;
  int           cfg_clock_cycles = 0;
  int           high_cycles = 0;

  always begin
    logic         d2_rise;
    logic         d4_rise;
    logic [259:0] stream_now;
    logic [33:0]  cfg_now;
    @(posedge clk_mem);
    #(drive_ns);
    phase_seen = div_phase;

    // model step
    model_stopped = 0;
    if (model_edges == 3 && model_request != model_request_last) begin
      model_known = 1;
      model_stopped = 1;
      model_hold = 4;
      model_phase = 2'd3;
      phase_stops++;
    end else if (model_hold > 1) begin
      model_stopped = 1;
      model_hold--;
      model_phase = 2'd3;
    end else begin
      if (model_hold > 0) model_hold--;
      model_phase++;
    end
    model_request_last = model_request;
    model_request = !model_rst_n;
    model_rst_n = rst_n;
    if (model_edges < 3) model_edges++;

    // div_phase against the model
    if (model_known) begin
      phase_checks++;
      if (div_phase != model_phase) begin
        fail($sformatf("div_phase %0d after a clk_mem edge, the divider model is at %0d", div_phase, model_phase));
      end
    end

    // own counter against the model
    agree_before = agree;
    agree = model_known && phase == model_phase;
    if (model_known && !model_stopped && !agree) begin
      fail($sformatf("own divider at phase %0d outside a stop, the block's at %0d", phase, model_phase));
    end

    // output changes on own clock edges
    d2_rise = clk_d2 && !clk_d2_before;
    d4_rise = clk_d4 && !clk_d4_before;
    stream_now = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    cfg_now = {cfg_req_ready, cfg_rsp_valid, cfg_rsp_data};
    if (agree && agree_before) begin
      if (d4_rise && !d2_rise) fail("own clk_d4 rose without clk_d2");
      if (stream_now != stream_before) begin
        if (d2_rise) stream_changes++;
        else fail("stream outputs changed on a clk_mem edge that is no own clk_d2 rising edge");
      end
      if (cfg_now != cfg_before) begin
        if (d4_rise) cfg_changes++;
        else fail("configuration outputs changed on a clk_mem edge that is no own clk_d4 rising edge");
      end
    end

    // periods out of reset
    stream_clock_cycles++;
    cfg_clock_cycles++;
    high_cycles = rst_n ? high_cycles + 1 : 0;
    if (d2_rise) begin
      if (high_cycles > 16 && stream_clock_cycles != 2) fail($sformatf("clk_d2 rose after %0d cycles", stream_clock_cycles));
      stream_clock_cycles = 0;
    end
    if (d4_rise) begin
      if (high_cycles > 16 && cfg_clock_cycles != 4) fail($sformatf("clk_d4 rose after %0d cycles", cfg_clock_cycles));
      cfg_clock_cycles = 0;
    end
    if (high_cycles > 16 && (stream_clock_cycles > 2 || cfg_clock_cycles > 4)) begin
      fail("a divided clock stopped");
      finish_run();
    end

    clk_d2_before = clk_d2;
    clk_d4_before = clk_d4;
    stream_before = stream_now;
    cfg_before = cfg_now;
  end

  // PHASE HELD BETWEEN EDGES
  // div_phase comes from a register on the rising edge, so it must not move in mid-cycle.
  always begin
    logic [1:0] held;
    @(posedge clk_mem);
    #(drive_ns);
    held = div_phase;
    #(period_ns / 2.0);
    if (model_known && div_phase != held) fail($sformatf("div_phase moved from %0d to %0d between clk_mem rising edges", held, div_phase));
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
    int stops;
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
    stops = phase_stops;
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
    if (phase_stops != stops + 2) fail($sformatf("%0d divider stops at the reset, expected 2", phase_stops - stops));
    wait_frames(2);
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

  // MAIN
  initial begin
    string test;
    string name;
    string names;
    int seed;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("casedir=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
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
    $display("test %s, cases %s %s, read latency %0d, period %0.3f ns", test, names, name, u_memory.latency,
             period_ns);

    repeat (24) @(posedge clk_mem);
    #(reset_ns);
    rst_n = 1'b1;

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
      "reset": test_reset(name);
      "abort_stall": test_abort_stall(name);
      "abort_address": test_abort_address(name);
      default: ;
    endcase

    wait_mem_cycles(200);
    if (u_stream.expected.size() != 0) fail($sformatf("%0d expected beats never came", u_stream.expected.size()));
    if (u_memory.outstanding_bursts() != 0) fail("bursts outstanding at the end");
    if (resets_released == 0) fail("the block never left reset");
    $display("phase: %0d clk_mem edges checked against the divider model, %0d stops, %0d stream and %0d configuration output changes on own clock edges",
             phase_checks, phase_stops, stream_changes, cfg_changes);
    if (phase_checks == 0 || phase_stops == 0) fail("div_phase was never checked against the divider model");
    if (stream_changes == 0 || cfg_changes == 0) fail("no output change was seen on an own divided clock edge");
    finish_run();
  end

endmodule
