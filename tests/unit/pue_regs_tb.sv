`timescale 1ns / 1ps

module pue_regs_tb;

  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        status_busy;
  logic        status_done;
  logic        status_small_pivot;
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start;
  logic        clear;
  logic [8:0]  req_first_batch;
  logic [9:0]  req_batch_count;
  logic [3:0]  req_line_count;
  logic        req_source;
  logic [59:0] req_lines;
  logic        busy = 1'b0;
  logic        done = 1'b0;
  logic        error = 1'b0;
  logic [2:0]  error_code = '0;
  logic        small_seen = 1'b0;
  logic [9:0]  progress = '0;
  logic [15:0] small_count = '0;
  logic [31:0] small_first = '0;
  logic [7:0]  lanes_ident = 8'd2;

  pue_regs dut (.*);

  // CLOCKS
  realtime clk_half = 0.5;
  realtime cfg_half = 2.5;

  always begin
    #(clk_half);
    clk = ~clk;
  end

  always begin
    #(cfg_half);
    cfg_clk = ~cfg_clk;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endfunction

  // REGISTER MAP
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] LINES_0 = 6'h05;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] SMALL_COUNT = 6'h0A;
  localparam logic [5:0] SMALL_FIRST = 6'h0B;
  localparam logic [5:0] IDENT = 6'h0F;

  function automatic logic [31:0] field_mask(logic [5:0] address);
    case (address)
      6'h01: return 32'h0000_01FF;
      6'h02: return 32'h0000_03FF;
      6'h03: return 32'h0000_000F;
      6'h04: return 32'h0000_0001;
      6'h05: return 32'hFFFF_FFFF;
      6'h06: return 32'h0FFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // ACCESSES
  typedef struct {
    bit          we;
    logic [5:0]  addr;
    logic [31:0] wdata;
    logic [31:0] expect_read;  // for reads, when known
    bit          read_known;
    bit          completed;
    bit          abandoned;
    logic [31:0] rdata;
  } access_t;

  access_t accesses [int];
  int      id_of_wdata [logic [31:0]];
  int      exec_count [int];
  int      next_id = 0;
  int      host_queue [$];
  int      current_id = -1;
  int      next_wdata = 0;

  function automatic logic [31:0] unique_wdata(logic [1:0] low);
    logic [31:0] value;
    next_wdata++;
    value = {2'b01, next_wdata[19:0], 8'($urandom_range(255)), low};
    return value;
  endfunction

  function automatic int add_access(bit we, logic [5:0] address, logic [31:0] wdata);
    access_t item;
    item.we = we;
    item.addr = address;
    item.wdata = wdata;
    item.read_known = 1'b0;
    item.completed = 1'b0;
    item.abandoned = 1'b0;
    accesses[next_id] = item;
    id_of_wdata[wdata] = next_id;
    exec_count[next_id] = 0;
    host_queue.push_back(next_id);
    next_id++;
    return next_id - 1;
  endfunction

  // HOST
  // Four-phase master on cfg_clk. A cfg reset abandons its access, and the next one is offered in the
  // first cycle after the reset.
  int  host_state = 0;            // 0 idle, 1 waiting for ack, 2 waiting for ack to fall
  bit  cfg_reset_due = 1'b0;
  int  cfg_reset_cycles = 1;
  bit  hold_request = 1'b0;       // keep cfg_req high through the reset
  bit  reset_at_offer = 1'b0;     // the reset starts in the cycle that offers the next access
  bit  drop_request = 1'b0;
  bit  fast_host = 1'b0;          // request again in the cycle after cfg_ack falls
  int  cfg_reset_left = 0;
  int  cfg_resets = 0;
  int  cfg_cycle = 0;

  task automatic offer(int id);
    cfg_req <= 1'b1;
    cfg_we <= accesses[id].we;
    cfg_addr <= accesses[id].addr;
    cfg_wdata <= accesses[id].wdata;
    if (!accesses[id].we && accesses[id].addr == SMALL_COUNT) begin
      small_count <= accesses[id].wdata[17:2];
      accesses[id].expect_read = {16'd0, accesses[id].wdata[17:2]};
      accesses[id].read_known = 1'b1;
    end
    current_id = id;
    host_state = 1;
  endtask

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (host_state == 1 && cfg_ack && cfg_rst_n) begin
      accesses[current_id].completed = 1'b1;
      accesses[current_id].rdata = cfg_rdata;
      check(exec_count[current_id] == 1, $sformatf("access %0d acknowledged after %0d executions", current_id, exec_count[current_id]));
      if (!accesses[current_id].we && accesses[current_id].read_known) begin
        check(cfg_rdata == accesses[current_id].expect_read, $sformatf("access %0d read 0x%08x, expected 0x%08x", current_id, cfg_rdata, accesses[current_id].expect_read));
      end
      cfg_req <= 1'b0;
      host_state = 2;
    end else if (host_state == 2 && !cfg_ack) begin
      host_state = 0;
    end

    if (cfg_reset_due && !reset_at_offer) begin
      cfg_reset_due = 1'b0;
      cfg_rst_n <= 1'b0;
      cfg_reset_left = cfg_reset_cycles;
      cfg_resets++;
      if (host_state == 1 || (host_state == 2 && !accesses[current_id].completed)) begin
        accesses[current_id].abandoned = 1'b1;
      end
      host_state = 0;
      if (!hold_request) begin
        cfg_req <= 1'b0;
      end
    end else if (cfg_reset_left > 1) begin
      cfg_reset_left--;
      if (drop_request) begin
        cfg_req <= 1'b0;
        drop_request = 1'b0;
      end
    end else if (cfg_reset_left == 1) begin
      cfg_reset_left = 0;
      drop_request = 1'b0;
      cfg_rst_n <= 1'b1;
      cfg_req <= 1'b0;
      if (host_queue.size() != 0) begin
        offer(host_queue.pop_front());
      end
    end else if (host_state == 0 && cfg_rst_n && host_queue.size() != 0) begin
      offer(host_queue.pop_front());
      if (cfg_reset_due) begin
        cfg_reset_due = 1'b0;
        reset_at_offer = 1'b0;
        cfg_rst_n <= 1'b0;
        cfg_reset_left = cfg_reset_cycles;
        cfg_resets++;
        accesses[current_id].abandoned = 1'b1;
        host_state = 0;
        drop_request = !hold_request;
      end
    end
  end

  // A fast host offers its next access just after the edge at which cfg_ack falls.
  always @(posedge cfg_clk) begin
    #0.01;
    if (fast_host && host_state == 2 && !cfg_ack && cfg_rst_n && cfg_reset_left == 0 && !cfg_reset_due && host_queue.size() != 0) begin
      offer(host_queue.pop_front());
    end
  end

  // CORE RESET
  bit core_reset_due = 1'b0;
  int core_reset_cycles = 1;
  int core_reset_left = 0;
  int core_resets = 0;

  always @(posedge clk) begin
    if (core_reset_due) begin
      core_reset_due = 1'b0;
      reset <= 1'b1;
      core_reset_left = core_reset_cycles;
      core_resets++;
    end else if (core_reset_left > 1) begin
      core_reset_left--;
    end else if (core_reset_left == 1) begin
      core_reset_left = 0;
      reset <= 1'b0;
    end
  end

  // PHASE COVERAGE
  // Where the handshake stood when each reset began.
  int core_phase_hits [7];
  int cfg_phase_hits [7];

  function automatic int phase();
    if (dut.acknowledged) begin
      return 5;
    end
    if (dut.request && dut.ack_seen) begin
      return 4;
    end
    if (dut.request && dut.core_ack) begin
      return 3;
    end
    if (dut.request && dut.request_seen) begin
      return 2;
    end
    if (dut.request) begin
      return 1;
    end
    if (dut.request_seen || dut.core_ack || dut.ack_seen) begin
      return 6;
    end
    return 0;
  endfunction

  // CORE MONITOR
  logic [31:0] lines_low_before = '0;
  bit          reset_before = 1'b0;
  int          start_pulses = 0;
  int          clear_pulses = 0;
  int          last_control = -1;

  int          first_cycle_accesses = 0;  // executed in the first cycle after a core reset
  int          waited_accesses = 0;       // arrived during a core reset
  bit          waiting = 1'b0;

  always @(posedge clk) begin
    if (reset && dut.request_seen === 1'b1 && !dut.core_ack) begin
      waiting = 1'b1;
    end
    if (dut.access === 1'b1) begin
      first_cycle_accesses += reset_before;
      waited_accesses += waiting;
      waiting = 1'b0;
      if (!id_of_wdata.exists(dut.request_wdata)) begin
        check(1'b0, $sformatf("access executed with unknown data 0x%08x", dut.request_wdata));
      end else begin
        exec_count[id_of_wdata[dut.request_wdata]]++;
        check(dut.request_we == accesses[id_of_wdata[dut.request_wdata]].we && dut.request_addr == accesses[id_of_wdata[dut.request_wdata]].addr, "executed fields differ from the access");
        if (dut.request_we && dut.request_addr == CONTROL) begin
          last_control = id_of_wdata[dut.request_wdata];
        end
      end
      check(!reset, "access executed in core reset");
    end

    if (start || clear) begin
      check(!reset_before, "control pulse from an access in core reset");
      check(last_control >= 0 && accesses[last_control].wdata[0] == start && accesses[last_control].wdata[1] == clear, "control pulse differs from the write");
      start_pulses += start;
      clear_pulses += clear;
    end

    if (!reset) begin
      check(!$isunknown({start, clear, req_first_batch, req_batch_count, req_line_count, req_source, req_lines}), "unknown core output");
    end
    if (reset_before) begin
      check(req_first_batch == 0 && req_batch_count == 0 && req_line_count == 0 && req_source == 0 && req_lines == 0, "register file not cleared by core reset");
      check(!start && !clear, "control pulse after core reset");
    end else if (req_lines[31:0] != lines_low_before) begin
      check(dut.core_ack && id_of_wdata.exists(req_lines[31:0]), "LINES_0 changed without its write");
    end

    // where the handshake stood when a core reset began
    if (reset && !reset_before) begin
      core_phase_hits[phase()]++;
    end

    lines_low_before = req_lines[31:0];
    reset_before = reset;
  end

  // STATUS AND CFG RESET
  int   stable_busy = 0;
  int   stable_done = 0;
  int   stable_small = 0;
  logic busy_before = 1'b0;
  logic done_before = 1'b0;
  logic small_before = 1'b0;
  logic [3:0] pin_low_history = '1;  // cfg_rst_n low at the last four edges
  int   status_edges = 0;
  bit   cfg_reset_before = 1'b0;

  always @(posedge cfg_clk) begin
    stable_busy = busy == busy_before ? stable_busy + 1 : 0;
    stable_done = done == done_before ? stable_done + 1 : 0;
    stable_small = small_seen == small_before ? stable_small + 1 : 0;
    busy_before = busy;
    done_before = done;
    small_before = small_seen;

    // cfg_ack is low from the edge that samples the pin low, status from the edge after
    status_edges++;
    if (status_edges > 2) begin
      if (pin_low_history[0]) begin
        check(!cfg_ack, "cfg_ack high in cfg reset");
      end
      if (pin_low_history[1]) begin
        check(!status_busy && !status_done && !status_small_pivot, "status not cleared by cfg reset");
      end else if (pin_low_history == 4'b0000) begin
        check(!$isunknown({cfg_ack, status_busy, status_done, status_small_pivot}), "unknown cfg output");
        if (stable_busy >= 3) begin
          check(status_busy == busy, "status_busy does not follow busy");
        end
        if (stable_done >= 3) begin
          check(status_done == done, "status_done does not follow done");
        end
        if (stable_small >= 3) begin
          check(status_small_pivot == small_seen, "status_small_pivot does not follow small_seen");
        end
      end
    end
    pin_low_history = {pin_low_history[2:0], !cfg_rst_n};
  end

  // where the handshake stood when a cfg reset began, just after the edge
  always @(posedge cfg_clk) begin
    #0.001;
    if (dut.cfg_reset && !cfg_reset_before) begin
      cfg_phase_hits[phase()]++;
    end
    cfg_reset_before = dut.cfg_reset;
  end

  // SCENARIO HELPERS
  task automatic wait_host_idle();
    while (host_queue.size() != 0 || host_state != 0 || cfg_reset_left != 0 || cfg_reset_due) begin
      @(posedge cfg_clk);
    end
    repeat (3) @(posedge cfg_clk);
  endtask

  task automatic access(bit we, logic [5:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int id;
    id = add_access(we, address, wdata);
    wait_host_idle();
    check(accesses[id].completed, $sformatf("access %0d did not complete", id));
    rdata = accesses[id].rdata;
  endtask

  task automatic pick_clocks(realtime clk_low, realtime clk_high, realtime cfg_low, realtime cfg_high);
    clk_half = (clk_low + (clk_high - clk_low) * $urandom_range(1000) / 1000.0) / 2.0;
    cfg_half = (cfg_low + (cfg_high - cfg_low) * $urandom_range(1000) / 1000.0) / 2.0;
  endtask

  function automatic int random_kind();
    return $urandom_range(2);
  endfunction

  // 0 LINES_0 write, 1 CONTROL write, 2 SMALL_COUNT read
  function automatic int queue_kind(int kind);
    if (kind == 0) begin
      return add_access(1'b1, LINES_0, unique_wdata(2'b00));
    end
    if (kind == 1) begin
      return add_access(1'b1, CONTROL, unique_wdata(2'($urandom_range(1, 3))));
    end
    return add_access(1'b0, SMALL_COUNT, unique_wdata(2'($urandom_range(3))));
  endfunction

  // REGISTER MAP TEST
  logic [31:0] model [64];

  task automatic register_map(int rounds);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [5:0]  address;
    int          starts;
    int          clears;

    for (int a = 0; a < 64; a++) begin
      model[a] = 0;
    end
    for (int round = 0; round < rounds; round++) begin
      pick_clocks(0.5, 10.0, 2.0, 12.0);
      fast_host = 1'(round % 2);

      // writes everywhere, read-only and unused addresses ignore them
      for (int a = 1; a < 16; a++) begin
        value = unique_wdata(2'($urandom_range(3)));
        access(1'b1, 6'(a), value, rdata);
        model[a] = value & field_mask(6'(a));
      end
      address = 6'($urandom_range(16, 63));
      access(1'b1, address, unique_wdata(2'b11), rdata);

      // status inputs
      busy = 1'($urandom_range(1));
      done = 1'($urandom_range(1));
      error = 1'($urandom_range(1));
      error_code = 3'($urandom_range(7));
      small_seen = 1'($urandom_range(1));
      progress = 10'($urandom());
      small_count = 16'($urandom());
      small_first = $urandom();
      lanes_ident = $urandom_range(1) ? 8'd2 : 8'd4;

      // read back every address
      for (int a = 0; a < 64; a++) begin
        access(1'b0, 6'(a), unique_wdata(2'($urandom_range(3))), rdata);
        case (a)
          8: value = {25'd0, error_code, small_seen, error, done, busy};
          9: value = {22'd0, progress};
          10: value = {16'd0, small_count};
          11: value = small_first & 32'h800F_FDFF;
          15: value = {24'h505545, lanes_ident};
          default: value = model[a];
        endcase
        check(rdata == value, $sformatf("read of 0x%02x gave 0x%08x, expected 0x%08x", a, rdata, value));
      end
      check(req_first_batch == model[1][8:0] && req_batch_count == model[2][9:0] && req_line_count == model[3][3:0] && req_source == model[4][0] && req_lines == {model[6][27:0], model[5]}, "request outputs differ from the registers");

      // control pulses, one per write
      starts = start_pulses;
      clears = clear_pulses;
      access(1'b1, CONTROL, unique_wdata(2'b01), rdata);
      access(1'b1, CONTROL, unique_wdata(2'b10), rdata);
      access(1'b1, CONTROL, unique_wdata(2'b11), rdata);
      access(1'b1, CONTROL, unique_wdata(2'b00), rdata);
      access(1'b0, CONTROL, unique_wdata(2'b11), rdata);
      check(rdata == 0, "CONTROL does not read 0");
      check(start_pulses - starts == 2 && clear_pulses - clears == 2, "control pulses differ from the writes");
    end
  endtask

  // CORE RESET TEST
  task automatic core_reset_sweep(int rounds);
    int          first;
    int          second;
    realtime     offset;
    logic [31:0] rdata;

    for (int round = 0; round < rounds; round++) begin
      pick_clocks(0.8, 1.25, 4.0, 6.25);
      wait_host_idle();
      fast_host = 1'($urandom_range(1));
      offset = $urandom_range(0, 45000) / 1000.0 - 12.0;
      core_reset_cycles = $urandom_range(1, 12);
      if (offset < 0) begin
        // reset first, the access arrives during it or just after
        core_reset_due = 1'b1;
        #(-offset);
        first = queue_kind(random_kind());
      end else begin
        first = queue_kind(random_kind());
        #(offset);
        core_reset_due = 1'b1;
      end

      // the next access is offered in the first cfg cycle after the reset ends
      second = -1;
      if ($urandom_range(1)) begin
        while (core_reset_left != 0 || core_reset_due || reset) begin
          @(posedge clk);
        end
        second = queue_kind(random_kind());
      end
      wait_host_idle();
      while (core_reset_left != 0 || core_reset_due) begin
        @(posedge clk);
      end
      repeat (4) @(posedge cfg_clk);

      check(exec_count[first] == 1 && accesses[first].completed, $sformatf("core reset round %0d: access executed %0d times", round, exec_count[first]));
      if (second >= 0) begin
        check(exec_count[second] == 1 && accesses[second].completed, $sformatf("core reset round %0d: next access executed %0d times", round, exec_count[second]));
      end
      access(1'b0, LINES_0, unique_wdata(2'b00), rdata);
      check(rdata == req_lines[31:0], "LINES_0 reads differently from its output");
    end
  endtask

  // CFG RESET TEST
  task automatic cfg_reset_sweep(int rounds);
    int      first;
    int      second;
    realtime offset;

    for (int round = 0; round < rounds; round++) begin
      pick_clocks(0.8, 1.25, 4.0, 6.25);
      wait_host_idle();
      fast_host = 1'($urandom_range(1));
      offset = $urandom_range(0, 40000) / 1000.0;
      cfg_reset_cycles = $urandom_range(1, 4);
      hold_request = 1'($urandom_range(1));
      if ($urandom_range(3) == 0) begin
        // the access is captured at the edge that samples the reset
        reset_at_offer = 1'b1;
        cfg_reset_due = 1'b1;
        first = queue_kind(random_kind());
        second = queue_kind($urandom_range(1) ? 0 : 2);
      end else begin
        first = queue_kind(random_kind());
        #(offset);
        @(posedge cfg_clk);
        second = queue_kind($urandom_range(1) ? 0 : 2);
        cfg_reset_due = 1'b1;
      end
      wait_host_idle();
      repeat (4) @(posedge cfg_clk);

      if (accesses[first].abandoned) begin
        check(exec_count[first] <= 1, $sformatf("cfg reset round %0d: abandoned access executed %0d times", round, exec_count[first]));
      end else begin
        check(exec_count[first] == 1 && accesses[first].completed, $sformatf("cfg reset round %0d: access executed %0d times", round, exec_count[first]));
      end
      check(exec_count[second] == 1 && accesses[second].completed, $sformatf("cfg reset round %0d: next access executed %0d times", round, exec_count[second]));
    end
  endtask

  // STATUS TOGGLES
  bit status_on = 1'b0;

  always @(posedge clk) begin
    if (status_on && $urandom_range(99) < 3) begin
      busy <= ~busy;
    end
    if (status_on && $urandom_range(99) < 2) begin
      done <= ~done;
    end
    if (status_on && $urandom_range(99) < 2) begin
      small_seen <= ~small_seen;
    end
  end

  initial begin
    int covered;

    // both resets, as at power-up
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    reset <= 1'b0;
    repeat (4) @(posedge cfg_clk);

    register_map(6);
    status_on = 1'b1;
    core_reset_sweep(300);
    cfg_reset_sweep(300);
    status_on = 1'b0;
    register_map(2);

    // a core access is due for one clk cycle, which a cfg reset cannot begin in at these ratios
    covered = 0;
    for (int p = 1; p < 7; p++) begin
      covered += core_phase_hits[p] > 0 && (cfg_phase_hits[p] > 0 || p == 2);
    end
    check(covered == 6, "a handshake phase was never hit by a reset");
    check(first_cycle_accesses > 0 && waited_accesses > 0, "no access in the first cycle after a core reset, or none during one");
    $display("phase            idle  request  due  ack  ack seen  cfg_ack  release");
    $display("core reset     %5d  %7d  %3d  %3d  %8d  %7d  %7d", core_phase_hits[0], core_phase_hits[1], core_phase_hits[2], core_phase_hits[3], core_phase_hits[4], core_phase_hits[5], core_phase_hits[6]);
    $display("cfg reset      %5d  %7d  %3d  %3d  %8d  %7d  %7d", cfg_phase_hits[0], cfg_phase_hits[1], cfg_phase_hits[2], cfg_phase_hits[3], cfg_phase_hits[4], cfg_phase_hits[5], cfg_phase_hits[6]);
    $display("%0d accesses executed in the first cycle after a core reset, %0d waited through one", first_cycle_accesses, waited_accesses);
    $display("%0d accesses, %0d core resets, %0d cfg resets", next_id, core_resets, cfg_resets);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
