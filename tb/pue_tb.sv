`timescale 1ns/1ps

module pue_tb;

  localparam int HEADER = 16;
  localparam int RECORD = 16;
  localparam int MAX_REQUESTS = 96;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_BATCHES = MAX_BEATS / 256;
  localparam int ACCESS_LIMIT = 400;          // cfg cycles
  localparam int ERROR_LIMIT = 20;
  localparam logic [23:0] IDENT_TAG = 24'h505545;

  // REGISTER ADDRESSES
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] FIRST_BATCH = 6'h01;
  localparam logic [5:0] BATCH_COUNT = 6'h02;
  localparam logic [5:0] LINE_COUNT = 6'h03;
  localparam logic [5:0] SOURCE = 6'h04;
  localparam logic [5:0] LINES_0 = 6'h05;
  localparam logic [5:0] LINES_1 = 6'h06;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] PROGRESS = 6'h09;
  localparam logic [5:0] SMALL_COUNT = 6'h0A;
  localparam logic [5:0] SMALL_FIRST = 6'h0B;
  localparam logic [5:0] IDENT = 6'h0F;

  // HEADER FLAGS
  localparam int FLAG_WORKLOAD = 0;
  localparam int FLAG_CORE_SWEEP = 1;
  localparam int FLAG_CFG_SWEEP = 2;
  localparam int FLAG_REGISTER_MAP = 3;

  // REQUEST ACTIONS
  localparam int MODE_NORMAL = 0;
  localparam int MODE_WHILE_BUSY = 1;
  localparam int MODE_START_CLEAR = 2;
  localparam int INJECT_NONE = 0;
  localparam int INJECT_INPUT = 1;
  localparam int INJECT_OUTPUT = 2;
  localparam int INJECT_CFG = 3;

  // CLOCKS AND RESETS
  // Every input of the design changes drive_ns after the edge that launches it, so no
  // simulator can let the design see it at that same edge.
  real period_ns = 1.0;
  real drive_ns = 0.1;
  real cfg_period_ns = 5.0;
  real cfg_phase_ns = 0.237;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // PORTS
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic [15:0] pt_in_side = '0;
  logic [511:0] pt_out_data;
  logic [15:0] pt_out_side;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic status_busy;
  logic status_done;
  logic status_small_pivot;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pue dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .pt_in_data         (pt_in_data),
    .pt_in_side         (pt_in_side),
    .pt_out_data        (pt_out_data),
    .pt_out_side        (pt_out_side),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_small_pivot (status_small_pivot),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CASE FILES
  string test_name = "workload";
  logic [31:0] request_words [0:HEADER+MAX_REQUESTS*RECORD-1];
  logic [127:0] input_beats [0:MAX_BEATS-1];
  logic [127:0] output_beats [0:MAX_BEATS-1];
  int request_count;
  int header_flags;
  int default_ready_pct;
  int default_valid_pct;

  // BENCH STATE
  int errors = 0;
  longint cycle = 0;
  int lanes = 0;
  logic [63:0] scenario_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] passthru_state = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] source_state = 64'hAEF1_7502_108E_F2D9;
  logic [63:0] sink_state = 64'h6A09_E667_F3BC_C908;

  // RANDOM NUMBERS
  // xorshift64, one state for each stream so that one part's draws do not move another's
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int pick(int limit);
    return int'(next_random(scenario_state) % 64'(limit));
  endfunction

  // FAILURES
  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("too many errors");
      $finish;
    end
  endtask

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESET TRACKING
  logic reset_prev_low = 1'b0;                // rst_n was low at the previous edge
  int reset_high_edges = 0;

  always @(posedge clk) begin
    reset_prev_low <= !rst_n;
    if (!rst_n) begin
      reset_high_edges <= 0;
    end else begin
      reset_high_edges <= reset_high_edges + 1;
    end
  end

  int cfg_reset_high_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_high_edges <= 0;
    end else begin
      cfg_reset_high_edges <= cfg_reset_high_edges + 1;
    end
  end

  // PASS-THROUGH
  // pt_out must show the value sampled two edges before, in every cycle, reset or not
  logic [527:0] passthru_history [0:3];
  int passthru_edges = 0;
  int passthru_latency = 0;
  int passthru_checked = 0;

  always @(posedge clk) begin
    logic [527:0] seen;
    logic [575:0] fresh;
    int matched;

    seen = {pt_out_side, pt_out_data};
    if (passthru_edges >= 5) begin
      matched = 0;
      for (int d = 1; d <= 4; d++) begin
        if (matched == 0 && seen === passthru_history[d-1]) begin
          matched = d;
        end
      end
      if (matched != 2) begin
        fail($sformatf("pass-through: output matches the input of %0d cycles before, expected 2", matched));
      end
      if (passthru_checked == 0) begin
        passthru_latency = matched;
      end else if (matched != passthru_latency) begin
        passthru_latency = -1;
      end
      passthru_checked++;
    end

    for (int d = 3; d > 0; d--) begin
      passthru_history[d] = passthru_history[d-1];
    end
    passthru_history[0] = {pt_in_side, pt_in_data};
    passthru_edges++;

    for (int part = 0; part < 9; part++) begin
      fresh[part*64 +: 64] = next_random(passthru_state);
    end
    pt_in_data <= #(drive_ns) fresh[511:0];
    pt_in_side <= #(drive_ns) fresh[527:512];
  end

  // STREAM SOURCE
  // The coefficient memory's stream end has a registered reset: it keeps its current beat
  // for source_reset_lag - 1 edges after the first edge that samples rst_n low, then drops
  // everything, however short the reset was.
  int source_next = 0;
  int source_end = 0;
  int source_base = 0;
  int source_accepted = 0;
  int source_framing = -1;
  int source_valid_pct = 100;
  int source_reset_lag = 1;
  int source_flush_in = -1;
  int source_record = -1;
  bit source_armed = 1'b0;
  bit start_issued = 1'b0;

  task automatic arm_source(input int record, input int base, input int beats, input int framing, input int valid_pct);
    source_record = record;
    source_base = base;
    source_next = base;
    source_end = base + beats;
    source_accepted = 0;
    source_framing = framing;
    source_valid_pct = valid_pct;
    source_armed = 1'b1;
  endtask

  always @(posedge clk) begin
    bit handshake;
    int beat;

    handshake = s_axis_tvalid && s_axis_tready;
    if (reset_prev_low && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is not 0 in the cycle after an edge that sampled rst_n low");
    end
    if (reset_high_edges >= 2 && $isunknown(s_axis_tready)) begin
      fail("s_axis_tready is unknown");
    end
    if (handshake) begin
      if (reset_prev_low) begin
        fail("s_axis beat taken at an edge whose previous edge sampled rst_n low");
      end
      if (!start_issued) begin
        fail("s_axis beat taken before START was written");
      end
      source_accepted++;
    end

    if (!rst_n && !reset_prev_low) begin
      source_flush_in = source_reset_lag - 1;
    end
    if (source_flush_in == 0) begin
      s_axis_tvalid <= #(drive_ns) 1'b0;
      source_armed = 1'b0;
      source_next = source_end;
      source_flush_in = -1;
    end else if (source_flush_in > 0 || !rst_n) begin
      if (handshake) begin
        s_axis_tvalid <= #(drive_ns) 1'b0;
      end
      if (source_flush_in > 0) begin
        source_flush_in--;
      end
    end else if (!s_axis_tvalid || handshake) begin
      if (source_armed && source_next < source_end
          && (source_valid_pct >= 100 || int'(next_random(source_state) % 100) < source_valid_pct)) begin
        beat = source_next - source_base;
        s_axis_tvalid <= #(drive_ns) 1'b1;
        s_axis_tdata <= #(drive_ns) input_beats[source_next];
        s_axis_tlast <= #(drive_ns) ((beat % 256) == 255) ^ (beat == source_framing);
        source_next++;
      end else begin
        s_axis_tvalid <= #(drive_ns) 1'b0;
        s_axis_tdata <= #(drive_ns) 128'(next_random(source_state));
        s_axis_tlast <= #(drive_ns) 1'(next_random(source_state));
      end
    end
  end

  // STREAM SINK
  int sink_next = 0;
  int sink_end = 0;
  int sink_base = 0;
  int sink_received = 0;
  int sink_batches = 0;
  int sink_ready_pct = 100;
  bit sink_hold = 1'b0;
  logic [128:0] sink_held;
  longint batch_start_cycle [0:MAX_BATCHES-1];
  real batch_start_ns [0:MAX_BATCHES-1];

  task automatic arm_sink(input int base, input int beats, input int ready_pct);
    sink_base = base;
    sink_next = base;
    sink_end = base + beats;
    sink_received = 0;
    sink_batches = 0;
    sink_ready_pct = ready_pct;
  endtask

  always @(posedge clk) begin
    bit handshake;
    int beat;

    handshake = m_axis_tvalid && m_axis_tready;
    if (reset_prev_low && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid is not 0 in the cycle after an edge that sampled rst_n low");
    end
    if (reset_high_edges >= 2 && $isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
    end
    if (sink_hold && !reset_prev_low && {m_axis_tlast, m_axis_tdata} !== sink_held) begin
      fail("m_axis dropped or changed a beat before it was taken");
    end
    if (sink_hold && !reset_prev_low && m_axis_tvalid !== 1'b1) begin
      fail("m_axis_tvalid fell before the beat was taken");
    end
    sink_hold = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    sink_held = {m_axis_tlast, m_axis_tdata};

    if (handshake) begin
      if (reset_prev_low) begin
        fail("m_axis beat taken at an edge whose previous edge sampled rst_n low");
      end
      if (sink_next >= sink_end) begin
        fail($sformatf("m_axis beat with no request to expect it: %h", m_axis_tdata));
      end else begin
        beat = sink_next - sink_base;
        if (m_axis_tdata !== output_beats[sink_next]) begin
          fail($sformatf("m_axis batch %0d beat %0d: expected %h, seen %h",
                         beat / 256, beat % 256, output_beats[sink_next], m_axis_tdata));
        end
        if (m_axis_tlast !== ((beat % 256) == 255)) begin
          fail($sformatf("m_axis batch %0d beat %0d: tlast is %b", beat / 256, beat % 256, m_axis_tlast));
        end
        if (beat % 256 == 0 && beat / 256 < MAX_BATCHES) begin
          batch_start_cycle[beat / 256] = cycle;
          batch_start_ns[beat / 256] = $realtime;
        end
        if (beat % 256 == 255) begin
          sink_batches++;
        end
        sink_next++;
        sink_received++;
      end
    end

    if (!rst_n) begin
      sink_end = sink_next;
    end

    m_axis_tready <= #(drive_ns) sink_ready_pct >= 100 || int'(next_random(sink_state) % 100) < sink_ready_pct;
  end

  // REGISTER PORT HOST
  // Each access starts at a cfg_clk edge and returns at the edge that sees cfg_ack low,
  // so the next access can start in the same cycle. A cfg reset abandons the access.
  // After a quiet spell the port is surely idle, so the fields are captured at the first
  // edge of cfg_req, and the host then scrambles them to show that they are not read again.
  bit host_pending = 1'b0;
  int cfg_quiet_edges = 0;
  int scrambled_accesses = 0;

  always @(posedge cfg_clk) begin
    if (host_pending || !cfg_rst_n) begin
      cfg_quiet_edges <= 0;
    end else begin
      cfg_quiet_edges <= cfg_quiet_edges + 1;
    end
  end

  longint access_first_batches;
  longint access_last_batches;
  longint access_ack_cycle;

  task automatic cfg_access(input logic we, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit complete);
    int waited;
    bit scramble;

    complete = 1'b0;
    rdata = 'x;
    scramble = cfg_quiet_edges >= 8;
    access_first_batches = sink_batches;
    cfg_req <= #(drive_ns) 1'b1;
    cfg_we <= #(drive_ns) we;
    cfg_addr <= #(drive_ns) addr;
    cfg_wdata <= #(drive_ns) wdata;
    host_pending = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req <= #(drive_ns) 1'b0;
        host_pending = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1) begin
        break;
      end
      if (scramble && waited == 0) begin
        cfg_we <= #(drive_ns) 1'(next_random(scenario_state));
        cfg_addr <= #(drive_ns) 6'(next_random(scenario_state));
        cfg_wdata <= #(drive_ns) 32'(next_random(scenario_state));
        scrambled_accesses++;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("register access to 0x%02h not acknowledged", addr));
        cfg_req <= #(drive_ns) 1'b0;
        host_pending = 1'b0;
        return;
      end
    end

    rdata = cfg_rdata;
    access_ack_cycle = cycle;
    access_last_batches = sink_batches;
    cfg_req <= #(drive_ns) 1'b0;
    cfg_we <= #(drive_ns) 1'(next_random(scenario_state));
    cfg_addr <= #(drive_ns) 6'(next_random(scenario_state));
    cfg_wdata <= #(drive_ns) 32'(next_random(scenario_state));
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        host_pending = 1'b0;
        return;
      end
      if (cfg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("register access to 0x%02h: cfg_ack stays high", addr));
        host_pending = 1'b0;
        return;
      end
    end
    host_pending = 1'b0;
    complete = 1'b1;
  endtask

  task automatic write_register(input logic [5:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    bit complete;

    cfg_access(1'b1, addr, value, ignored, complete);
    if (!complete) begin
      fail($sformatf("write to 0x%02h did not complete", addr));
    end
  endtask

  task automatic read_register(input logic [5:0] addr, output logic [31:0] value);
    bit complete;

    cfg_access(1'b0, addr, 32'h0, value, complete);
    if (!complete) begin
      fail($sformatf("read of 0x%02h did not complete", addr));
    end
  endtask

  task automatic expect_register(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;

    read_register(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h expected %h, read %h", what, addr, expected, value));
    end
  endtask

  // ORPHAN ACKNOWLEDGE
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_reset_high_edges >= 3 && cfg_ack === 1'b1 && !host_pending) begin
      fail("cfg_ack high with no access pending");
    end
    if (cfg_reset_high_edges >= 3 && $isunknown(cfg_ack)) begin
      fail("cfg_ack is unknown");
    end
    if (cfg_reset_high_edges >= 3 && reset_high_edges >= 8
        && $isunknown({status_busy, status_done, status_small_pivot})) begin
      fail("a status port is unknown");
    end
  end

  // RESET PULSES
  // Both start at an edge of their own clock; rst_n is low for width sampling edges.
  task automatic core_reset_pulse(input int width);
    @(posedge clk);
    rst_n <= #(drive_ns) 1'b0;
    source_reset_lag = 1 + pick(3);
    repeat (width) @(posedge clk);
    rst_n <= #(drive_ns) 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int width);
    cfg_rst_n <= #(drive_ns) 1'b0;
    repeat (width) @(posedge cfg_clk);
    cfg_rst_n <= #(drive_ns) 1'b1;
  endtask

  // STATUS CHECKS
  // The status ports are synchronized copies of the core flags, so they are compared only
  // once the flags have been still for several cfg cycles.
  task automatic check_status_ports(input logic [31:0] status, input string what);
    repeat (4) @(posedge cfg_clk);
    if ({status_small_pivot, status_done, status_busy} !== {status[3], status[1], status[0]}) begin
      fail($sformatf("%s: status ports busy %b done %b small %b, STATUS %h",
                     what, status_busy, status_done, status_small_pivot, status));
    end
  endtask

  task automatic check_cleared(input string what);
    expect_register(STATUS, 32'h0, what);
    expect_register(PROGRESS, 32'h0, what);
    expect_register(SMALL_COUNT, 32'h0, what);
    expect_register(SMALL_FIRST, 32'h0, what);
    expect_register(FIRST_BATCH, 32'h0, what);
    expect_register(BATCH_COUNT, 32'h0, what);
    expect_register(LINE_COUNT, 32'h0, what);
    expect_register(SOURCE, 32'h0, what);
    expect_register(LINES_0, 32'h0, what);
    expect_register(LINES_1, 32'h0, what);
    expect_register(IDENT, {IDENT_TAG, 8'(lanes)}, what);
    check_status_ports(32'h0, what);
  endtask

  // REGISTER MAP
  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] pattern;

    for (int round = 0; round < 3; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : 32'(next_random(scenario_state));
      write_register(FIRST_BATCH, pattern);
      write_register(BATCH_COUNT, pattern);
      write_register(LINE_COUNT, pattern);
      write_register(SOURCE, pattern);
      write_register(LINES_0, pattern);
      write_register(LINES_1, pattern);
      expect_register(FIRST_BATCH, pattern & 32'h1FF, "FIRST_BATCH field");
      expect_register(BATCH_COUNT, pattern & 32'h3FF, "BATCH_COUNT field");
      expect_register(LINE_COUNT, pattern & 32'hF, "LINE_COUNT field");
      expect_register(SOURCE, pattern & 32'h1, "SOURCE field");
      expect_register(LINES_0, pattern, "LINES_0 field");
      expect_register(LINES_1, pattern & 32'h0FFF_FFFF, "LINES_1 field");
    end

    for (int addr = 7; addr < 64; addr++) begin
      write_register(6'(addr), (addr == 15) ? 32'h0 : (addr < 12) ? 32'hFFFF_FFFF : 32'(next_random(scenario_state)));
    end
    // read-only and unused addresses ignore the writes above
    for (int addr = 0; addr < 64; addr++) begin
      read_register(6'(addr), value);
      if (addr == 15 && value !== {IDENT_TAG, 8'(lanes)}) begin
        fail($sformatf("IDENT reads %h", value));
      end
      if (addr != 15 && (addr < 1 || addr > 6) && value !== 32'h0) begin
        fail($sformatf("register 0x%02h reads %h, expected 0", addr, value));
      end
    end
  endtask

  // CORE RESET ACROSS A REGISTER ACCESS
  // Access A is interrupted by a core reset offset clk cycles after cfg_req rises. A completes
  // exactly once, and the accesses right after it must be executed, not completed by a stale
  // acknowledge. Negative offsets put the whole access inside a long reset, after a quiet spell,
  // so the host also scrambles its fields while the core waits.
  task automatic core_reset_sweep();
    logic [31:0] value;
    logic [31:0] marker;
    logic [31:0] previous;
    logic [31:0] rdata;
    bit complete;
    longint ack_cycle;
    longint release_cycle;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -2; offset < 56; offset++) begin
        marker = 32'(next_random(scenario_state)) | 32'h1;
        previous = 32'(next_random(scenario_state)) & 32'h1FF;
        write_register(LINES_0, marker);
        write_register(FIRST_BATCH, previous);
        @(posedge cfg_clk);

        fork
          begin
            if (offset < 0) begin
              wait (rst_n == 1'b0);
              repeat (8 - offset) @(posedge cfg_clk);
            end
            if (kind == 0) begin
              cfg_access(1'b0, IDENT, 32'h0, rdata, complete);
            end else if (kind == 1) begin
              cfg_access(1'b0, LINES_0, 32'h0, rdata, complete);
            end else begin
              cfg_access(1'b1, FIRST_BATCH, ~previous & 32'h1FF, rdata, complete);
            end
            ack_cycle = access_ack_cycle;
          end
          begin
            if (offset >= 0) begin
              wait (cfg_req == 1'b1);
              repeat (offset) @(posedge clk);
              core_reset_pulse(1 + pick(4));
            end else begin
              core_reset_pulse(100);
            end
            release_cycle = cycle;
            @(posedge cfg_clk);
          end
        join

        if (!complete) begin
          fail($sformatf("core reset sweep kind %0d offset %0d: access did not complete", kind, offset));
        end
        if (offset < 0 && ack_cycle <= release_cycle) begin
          fail($sformatf("core reset sweep kind %0d: access acknowledged inside the reset", kind));
        end
        if (kind == 0 && rdata !== {IDENT_TAG, 8'(lanes)}) begin
          fail($sformatf("core reset sweep offset %0d: IDENT read %h", offset, rdata));
        end
        if (kind == 1 && rdata !== 32'h0 && (offset < 0 || rdata !== marker)) begin
          fail($sformatf("core reset sweep offset %0d: LINES_0 read %h, expected %h or 0", offset, rdata, marker));
        end

        // the first access after the reset
        read_register(FIRST_BATCH, value);
        if (kind == 2) begin
          if (value !== (~previous & 32'h1FF) && (offset < 0 || value !== 32'h0)) begin
            fail($sformatf("core reset sweep offset %0d: FIRST_BATCH %h after a write of %h",
                           offset, value, ~previous & 32'h1FF));
          end
        end else if (value !== 32'h0) begin
          fail($sformatf("core reset sweep kind %0d offset %0d: FIRST_BATCH %h after reset", kind, offset, value));
        end
        expect_register(LINES_0, 32'h0, "LINES_0 after a core reset");
        value = 32'(next_random(scenario_state));
        write_register(LINES_1, value);
        expect_register(LINES_1, value & 32'h0FFF_FFFF, "LINES_1 right after a core reset");
        expect_register(STATUS, 32'h0, "STATUS right after a core reset");
      end
    end
  endtask

  // CFG RESET ACROSS A REGISTER ACCESS
  task automatic cfg_reset_sweep();
    logic [31:0] value;
    logic [31:0] known;
    logic [31:0] rdata;
    bit complete;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        known = 32'(next_random(scenario_state)) & 32'h0FFF_FFFF;
        write_register(LINES_1, known);
        write_register(LINES_0, ~known);
        @(posedge cfg_clk);

        fork
          begin
            if (kind == 0) begin
              cfg_access(1'b0, IDENT, 32'h0, rdata, complete);
            end else if (kind == 1) begin
              cfg_access(1'b0, LINES_0, 32'h0, rdata, complete);
            end else begin
              cfg_access(1'b1, FIRST_BATCH, 32'h155, rdata, complete);
            end
          end
          begin
            repeat (offset) @(posedge cfg_clk);
            cfg_reset_pulse(1 + pick(3));
          end
        join

        // the host sits in the cfg reset domain: its first access starts at the first edge
        // that samples cfg_rst_n high
        @(posedge cfg_clk);
        if (complete && kind == 0 && rdata !== {IDENT_TAG, 8'(lanes)}) begin
          fail($sformatf("cfg reset sweep offset %0d: IDENT read %h", offset, rdata));
        end
        if (complete && kind == 1 && rdata !== ~known) begin
          fail($sformatf("cfg reset sweep offset %0d: LINES_0 read %h, expected %h", offset, rdata, ~known));
        end
        expect_register(LINES_1, known, $sformatf("cfg reset sweep kind %0d offset %0d, first access", kind, offset));
        value = 32'(next_random(scenario_state)) & 32'h1FF;
        write_register(FIRST_BATCH, value);
        expect_register(FIRST_BATCH, value, "FIRST_BATCH after a cfg reset");
        expect_register(IDENT, {IDENT_TAG, 8'(lanes)}, "IDENT after a cfg reset");
      end
    end
  endtask

  // REQUESTS
  // A record is 16 words: the six request registers as written, the action, the expected
  // refusal code, STATUS, PROGRESS, SMALL_COUNT and SMALL_FIRST after the request, the first
  // input and result beat, the stream rates and the beat whose tlast is wrong.
  function automatic logic [31:0] word(input int record, input int index);
    return request_words[HEADER + record * RECORD + index];
  endfunction

  function automatic int ready_pct_of(input int record);
    int value;
    value = int'(word(record, 14) & 32'hFF);
    return (value == 0) ? default_ready_pct : value;
  endfunction

  function automatic int valid_pct_of(input int record);
    int value;
    value = int'((word(record, 14) >> 8) & 32'hFF);
    return (value == 0) ? default_valid_pct : value;
  endfunction

  function automatic int framing_of(input int record);
    logic [31:0] value;
    value = word(record, 15);
    return value[31] ? int'(value & 32'hFFF) : -1;
  endfunction

  function automatic int mode_of(input int record);
    return int'(word(record, 6) & 32'hF);
  endfunction

  function automatic int before_of(input int record);
    return int'((word(record, 6) >> 4) & 32'hF);
  endfunction

  function automatic bit accepted_of(input int record);
    return word(record, 7) == 32'h0;
  endfunction

  function automatic bit from_stream_of(input int record);
    return (word(record, 3) & 32'h1) == 32'h0;
  endfunction

  function automatic int beats_of(input int record);
    return int'(word(record, 1) & 32'h3FF) * 256;
  endfunction

  task automatic program_request(input int record);
    int order [6];
    int swap;
    int other;

    for (int index = 0; index < 6; index++) begin
      order[index] = index;
    end
    for (int index = 5; index > 0; index--) begin
      other = pick(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 6; index++) begin
      write_register(6'(FIRST_BATCH + order[index]), word(record, order[index]));
    end
  endtask

  task automatic check_outcome(input int record, input logic [31:0] status_mask, input string what);
    logic [31:0] value;

    read_register(STATUS, value);
    if ((value & status_mask) !== (word(record, 8) & status_mask)) begin
      fail($sformatf("request %0d %s: STATUS expected %h, read %h", record, what, word(record, 8), value));
    end
    if (status_mask == 32'hFFFF_FFFF) begin
      expect_register(PROGRESS, word(record, 9), $sformatf("request %0d %s: PROGRESS", record, what));
      expect_register(SMALL_COUNT, word(record, 10), $sformatf("request %0d %s: SMALL_COUNT", record, what));
      expect_register(SMALL_FIRST, word(record, 11), $sformatf("request %0d %s: SMALL_FIRST", record, what));
      check_status_ports(value, $sformatf("request %0d %s", record, what));
    end
  endtask

  task automatic submit(input int record);
    start_issued = 1'b1;
    write_register(CONTROL, (mode_of(record) == MODE_START_CLEAR) ? 32'h3 : 32'h1);
  endtask

  task automatic wait_done(input int record, input longint limit);
    logic [31:0] value;
    longint started;
    int polls;
    int last_progress;

    started = cycle;
    polls = 0;
    last_progress = 0;
    forever begin
      repeat (pick(16)) @(posedge cfg_clk);
      read_register(STATUS, value);
      if (value[0] !== 1'b1) begin
        break;
      end
      polls++;
      if (polls % 4 == 0) begin
        read_register(PROGRESS, value);
        if (int'(value) < last_progress || value < access_first_batches || value > access_last_batches) begin
          fail($sformatf("request %0d: PROGRESS %0d while %0d to %0d batches were taken",
                         record, value, access_first_batches, access_last_batches));
        end
        last_progress = int'(value);
      end
      if (cycle - started > limit) begin
        fail($sformatf("request %0d: still busy after %0d cycles", record, cycle - started));
        break;
      end
    end
    if (polls == 0) begin
      fail($sformatf("request %0d: not busy after an accepted START", record));
    end
  endtask

  task automatic wait_trigger(input int inject, input int position);
    int progress;

    forever begin
      @(negedge clk);
      if (inject == INJECT_INPUT) begin
        progress = source_accepted + int'(s_axis_tvalid && s_axis_tready);
      end else begin
        progress = sink_received + int'(m_axis_tvalid && m_axis_tready);
      end
      if (progress > position) begin
        break;
      end
    end
  endtask

  task automatic run_request(input int record);
    int mode;
    int prior;
    int inject;
    int position;
    int offset;
    int width;
    int beats;
    int slowest;
    bit accepted;
    bit from_stream;
    bit complete;
    longint limit;
    logic [31:0] value;

    mode = mode_of(record);
    prior = before_of(record);
    inject = int'((word(record, 6) >> 8) & 32'h3);
    position = int'((word(record, 6) >> 10) & 32'hFFF);
    offset = int'((word(record, 6) >> 22) & 32'h3);
    width = int'((word(record, 6) >> 24) & 32'hF);
    beats = beats_of(record);
    accepted = accepted_of(record);
    from_stream = from_stream_of(record);

    if (mode == MODE_WHILE_BUSY) begin
      return;
    end
    $display("%0.1f ns request %0d: first %0d count %0d lines %0d source %0d action %h, expect code %0d",
             $realtime, record, word(record, 0), word(record, 1), word(record, 2), word(record, 3), word(record, 6),
             word(record, 7));

    // BEFORE
    if (prior[0]) begin
      write_register(CONTROL, 32'h2);
    end
    if (prior[1]) begin
      core_reset_pulse(1 + pick(8));
      @(posedge cfg_clk);
      check_cleared($sformatf("request %0d after a core reset", record));
    end
    if (prior[2]) begin
      cfg_reset_pulse(1 + pick(3));
      @(posedge cfg_clk);
    end

    // STREAMS
    if (source_record != record) begin
      start_issued = 1'b0;
    end
    if (accepted) begin
      arm_sink(int'(word(record, 13)), beats, ready_pct_of(record));
      if (from_stream && source_record != record) begin
        arm_source(record, int'(word(record, 12)), beats, framing_of(record), valid_pct_of(record));
      end
    end

    // SUBMIT
    program_request(record);
    submit(record);
    if (!accepted) begin
      check_outcome(record, 32'hFFFF_FFFF, "refused");
      return;
    end

    if (record + 1 < request_count && mode_of(record + 1) == MODE_WHILE_BUSY) begin
      program_request(record + 1);
      submit(record + 1);
      check_outcome(record + 1, 32'h0000_0077, "while busy");
    end

    // CORE RESET IN A STREAM
    // The next request's stream starts in the first cycle after the reset, before its START.
    if (inject == INJECT_INPUT || inject == INJECT_OUTPUT) begin
      wait_trigger(inject, position);
      repeat (offset) @(posedge clk);
      core_reset_pulse((width == 0) ? 1 + pick(6) : width);
      do begin
        @(negedge clk);
      end while (source_flush_in >= 0 || !rst_n);
      if (record + 1 < request_count && accepted_of(record + 1) && from_stream_of(record + 1)
          && before_of(record + 1) == 0) begin
        start_issued = 1'b0;
        arm_source(record + 1, int'(word(record + 1, 12)), beats_of(record + 1), framing_of(record + 1),
                   valid_pct_of(record + 1));
      end
      @(posedge cfg_clk);
      check_cleared($sformatf("request %0d after a core reset in its stream", record));
      return;
    end

    // CFG RESET WHILE BUSY
    if (inject == INJECT_CFG) begin
      repeat (position) @(posedge cfg_clk);
      fork
        begin
          cfg_access(1'b0, STATUS, 32'h0, value, complete);
        end
        begin
          repeat (offset + 1) @(posedge cfg_clk);
          cfg_reset_pulse(1 + pick(3));
        end
      join
      @(posedge cfg_clk);
      expect_register(IDENT, {IDENT_TAG, 8'(lanes)}, "IDENT right after a cfg reset");
    end

    // DONE
    slowest = ready_pct_of(record) < valid_pct_of(record) ? ready_pct_of(record) : valid_pct_of(record);
    limit = longint'(beats / 256) * (longint'(word(record, 2) & 32'hF) * 4 * 400 + 256 * 200 / slowest) + 20000;
    wait_done(record, limit);
    check_outcome(record, 32'hFFFF_FFFF, "done");
    if (sink_next != sink_end) begin
      fail($sformatf("request %0d: %0d of %0d result beats seen", record, sink_received, beats));
    end
    if (from_stream && source_accepted != beats) begin
      fail($sformatf("request %0d: %0d of %0d input beats taken", record, source_accepted, beats));
    end
  endtask

  // WORKLOAD FIGURES
  // Steady state leaves out the first two batches, which include the pipeline's start. Both
  // sustained requests must keep the tone slot of 272/LANES cycles.
  task automatic report_workload(input int record, input string figure);
    int batches;
    int lines;
    real interval;
    real tone_cycles;

    batches = int'(word(record, 1) & 32'h3FF);
    lines = int'(word(record, 2) & 32'hF);
    if (batches < 4 || batches > MAX_BATCHES) begin
      fail("workload request is too short to measure");
      return;
    end
    interval = real'(batch_start_cycle[batches - 1] - batch_start_cycle[2]) / real'(batches - 3);
    tone_cycles = interval / real'(4 * lines);
    $display("FIGURE %s %0.3f", figure, tone_cycles);
    if (record == 0) begin
      $display("FIGURE workload_start_ns %0.1f", batch_start_ns[2]);
      $display("FIGURE workload_end_ns %0.1f", batch_start_ns[batches - 1]);
    end
    if (tone_cycles > real'(272 / lanes)) begin
      fail($sformatf("request %0d: %0.3f cycles a tone with %0d idle lines, the slot is %0d", record,
                     tone_cycles, lines, 272 / lanes));
    end
  endtask

  // WATCHDOG
  task automatic watchdog(input int limit_us);
    #(real'(limit_us) * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $error("watchdog");
    $finish;
  endtask

  // SCENARIO
  initial begin
    logic [31:0] value;
    int seed;
    string path;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      scenario_state = scenario_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      passthru_state = passthru_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      source_state = source_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      sink_state = sink_state ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    end
    for (int index = 0; index < HEADER + MAX_REQUESTS * RECORD; index++) begin
      request_words[index] = 32'h0;
    end
    path = {"tests/cases/", test_name, "/"};
    $readmemh({path, "requests.hex"}, request_words);
    $readmemh({path, "input.hex"}, input_beats);
    $readmemh({path, "output.hex"}, output_beats);
    request_count = int'(request_words[0]);
    default_ready_pct = int'(request_words[1]);
    default_valid_pct = int'(request_words[2]);
    header_flags = int'(request_words[3]);
    fork
      watchdog(request_words[4] == 32'h0 ? 400 : int'(request_words[4]));
    join_none
    if (request_count < 1 || request_count > MAX_REQUESTS) begin
      $display("BENCH FAIL: no requests in %srequests.hex", path);
      $error("case files");
      $finish;
    end
    $display("test %s: %0d requests, clk %0.3f ns, cfg_clk %0.3f ns", test_name, request_count,
             period_ns, cfg_period_ns);

    // RESET
    repeat (12) @(posedge clk);
    rst_n <= #(drive_ns) 1'b1;
    @(posedge cfg_clk);
    cfg_rst_n <= #(drive_ns) 1'b1;
    repeat (2) @(posedge cfg_clk);

    // IDENTIFICATION
    read_register(IDENT, value);
    lanes = int'(value[7:0]);
    if (value[31:8] !== IDENT_TAG || (lanes != 2 && lanes != 4)) begin
      fail($sformatf("IDENT reads %h", value));
    end
    check_cleared("after the first reset");

    if (header_flags[FLAG_REGISTER_MAP]) begin
      check_register_map();
    end
    if (header_flags[FLAG_CORE_SWEEP]) begin
      core_reset_sweep();
    end
    if (header_flags[FLAG_CFG_SWEEP]) begin
      cfg_reset_sweep();
    end

    for (int record = 0; record < request_count; record++) begin
      run_request(record);
      if (header_flags[FLAG_WORKLOAD]) begin
        report_workload(record, (record == 0) ? "tone_cycles" : $sformatf("tone_cycles_%0d_line", word(record, 2)));
      end
    end

    repeat (20) @(posedge clk);
    if (source_armed && source_next != source_end) begin
      fail("stream source still holds beats at the end");
    end
    if (sink_next != sink_end) begin
      fail("result beats still expected at the end");
    end
    if (passthru_checked < 100) begin
      fail("pass-through checked in too few cycles");
    end
    $display("%0d register accesses changed their fields after the capture edge", scrambled_accesses);

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE passthrough_cycles %0d", passthru_latency);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("mismatches");
    end
    $finish;
  end

endmodule
