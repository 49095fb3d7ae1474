`timescale 1ns / 1ps

module pue_seq_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic        clear = 1'b0;
  logic [8:0]  req_first_batch = 9'd0;
  logic [9:0]  req_batch_count = 10'd4;
  logic [3:0]  req_line_count = 4'd15;
  logic        req_source = 1'b0;
  logic [59:0] req_lines = '0;
  logic        busy;
  logic        done;
  logic        error;
  logic [2:0]  error_code;
  logic        small_seen;
  logic [9:0]  progress;
  logic [15:0] small_count;
  logic [31:0] small_first;
  logic        load_valid;
  logic [2:0]  load_bank;
  logic        load_done = 1'b0;
  logic        framing_error = 1'b0;
  logic        drain_valid;
  logic [2:0]  drain_bank;
  logic        drain_read_done = 1'b0;
  logic        drain_sent = 1'b0;
  logic        ur_valid;
  logic [2:0]  ur_bank;
  logic [7:0]  ur_addr;
  logic        col_valid;
  logic [2:0]  col_bank;
  logic [7:0]  col_addr;
  logic [1:0]  col_word;
  logic        col_first;
  logic        col_last;
  logic [3:0]  col_k;
  logic        col_set;
  logic        kw_valid;
  logic [2:0]  kw_bank;
  logic [7:0]  kw_addr;
  logic        kw_set;
  logic [1:0]  kw_word;
  logic        sel_valid;
  logic        sel_set;
  logic [1:0]  sel_word;
  logic        sel_half;
  logic        sel_first;
  logic        pack_load;
  logic        uw_valid;
  logic [2:0]  uw_bank;
  logic [7:0]  uw_addr;
  logic        scaled_valid = 1'b0;
  logic        scaled_small = 1'b0;

  pue_seq #(.LANES(4)) dut (.*);

  always #0.5 clk = ~clk;

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("ERROR: %s", what);
      end
    end
  endfunction

  // KNOBS
  int clear_percent = 0;
  int small_percent = 0;           // chance of a scaled column in a cycle
  int clear_with_small = 0;        // chance that a small-pivot count also gets a CLEAR
  int clear_with_last = 0;         // chance that a request's last beat also gets a CLEAR
  int clear_with_framing = 0;      // chance that a framing error also gets a CLEAR
  int framing_percent = 0;
  int start_percent = 0;
  int load_time = 20;
  int drain_time = 20;

  // MEETINGS SEEN
  int met_small = 0;
  int met_last = 0;
  int met_framing = 0;
  int met_refused = 0;

  // MODEL
  // Status registers as the interface defines them: a CLEAR acts first, then every other update of the cycle.
  bit        m_busy;
  bit        m_done;
  bit        m_error;
  bit [2:0]  m_code;
  bit        m_seen;
  bit [9:0]  m_progress;
  bit [15:0] m_count;
  bit [31:0] m_first;
  bit [9:0]  m_batches;

  always @(posedge clk) begin
    bit was_busy;
    bit accept;
    bit last;

    was_busy = m_busy;
    if (reset) begin
      m_busy = 0;
      m_done = 0;
      m_error = 0;
      m_code = 0;
      m_seen = 0;
      m_progress = 0;
      m_count = 0;
      m_first = 0;
    end else begin
      accept = start && !was_busy;
      last = was_busy && drain_sent && m_progress + 10'd1 == m_batches;
      if (clear) begin
        m_done = 0;
        m_error = 0;
        m_code = 0;
        m_seen = 0;
        m_count = 0;
        m_first = 0;
      end
      if (accept) begin
        m_busy = 1;
        m_done = 0;
        m_progress = 0;
        m_seen = 0;
        m_count = 0;
        m_first = 0;
        m_batches = req_batch_count;
      end else if (start) begin
        m_error = 1;
        m_code = 3'd1;
      end
      if (was_busy && framing_error) begin
        m_error = 1;
        m_code = 3'd4;
      end
      if (was_busy && drain_sent) begin
        m_progress = m_progress + 10'd1;
        if (last) begin
          m_busy = 0;
          m_done = 1;
        end
      end
      if (was_busy && scaled_valid && scaled_small) begin
        m_seen = 1;
        m_count = m_count + 16'd1;
        if (!m_first[31]) begin
          m_first = {1'b1, 11'd0, dut.pending_line, dut.pending_downdate, dut.pending_tone, 1'b0, dut.pending_batch};
        end
      end
      if (clear && was_busy && scaled_valid && scaled_small) begin
        met_small++;
      end
      if (clear && last) begin
        met_last++;
      end
      if (clear && was_busy && framing_error) begin
        met_framing++;
      end
      if (clear && start && was_busy) begin
        met_refused++;
      end
    end
  end

  // CHECK AFTER EVERY EDGE
  always @(negedge clk) begin
    if (!reset) begin
      check(busy == m_busy, $sformatf("%0t: busy %0d, expected %0d", $time, busy, m_busy));
      check(done == m_done, $sformatf("%0t: done %0d, expected %0d", $time, done, m_done));
      check(error == m_error && error_code == m_code,
            $sformatf("%0t: error %0d code %0d, expected %0d code %0d", $time, error, error_code, m_error, m_code));
      check(small_seen == m_seen, $sformatf("%0t: small pivot seen %0d, expected %0d", $time, small_seen, m_seen));
      check(progress == m_progress, $sformatf("%0t: PROGRESS %0d, expected %0d", $time, progress, m_progress));
      check(small_count == m_count, $sformatf("%0t: SMALL_COUNT %0d, expected %0d", $time, small_count, m_count));
      check(small_first == m_first, $sformatf("%0t: SMALL_FIRST %h, expected %h", $time, small_first, m_first));
    end
  end

  // LOADER AND WRITE-BACK
  // Each batch is taken load_time cycles after its bank is assigned and sent drain_time cycles after its
  // write-back starts.
  int load_timer = 0;
  int drain_timer = 0;

  task automatic drive_cycle();
    bit small_now;

    load_done = load_valid && load_timer == load_time;
    load_timer = load_valid && !load_done ? load_timer + 1 : 0;
    drain_read_done = drain_valid && drain_timer == drain_time;
    drain_sent = drain_read_done;
    drain_timer = drain_valid && !drain_read_done ? drain_timer + 1 : 0;

    small_now = $urandom_range(99) < small_percent;
    scaled_valid = small_now || $urandom_range(99) < small_percent;
    scaled_small = small_now;
    framing_error = load_valid && $urandom_range(999) < framing_percent;
    start = $urandom_range(999) < start_percent;
    clear = $urandom_range(999) < clear_percent;
    if (busy && small_now && $urandom_range(99) < clear_with_small) begin
      clear = 1'b1;
    end
    if (busy && drain_sent && progress + 10'd1 == m_batches && $urandom_range(99) < clear_with_last) begin
      clear = 1'b1;
    end
    if (busy && framing_error && $urandom_range(99) < clear_with_framing) begin
      clear = 1'b1;
    end
  endtask

  task automatic idle_inputs();
    start = 1'b0;
    clear = 1'b0;
    load_done = 1'b0;
    drain_read_done = 1'b0;
    drain_sent = 1'b0;
    framing_error = 1'b0;
    scaled_valid = 1'b0;
    scaled_small = 1'b0;
    load_timer = 0;
    drain_timer = 0;
  endtask

  // One request from reset, with random traffic on the status inputs for the given number of cycles.
  task automatic trial(int cycles, int batches);
    @(negedge clk);
    idle_inputs();
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    req_first_batch = 9'($urandom_range(511 - batches));
    req_batch_count = 10'(batches);
    req_line_count = 4'($urandom_range(15, 1));
    req_lines = {$urandom, $urandom};
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (cycles) begin
      drive_cycle();
      @(negedge clk);
    end
    idle_inputs();
  endtask

  // DIRECTED: CLEAR IN THE CYCLE OF A SMALL-PIVOT COUNT
  task automatic clear_on_count(int counted);
    @(negedge clk);
    idle_inputs();
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    req_first_batch = 9'd20;
    req_batch_count = 10'd4;
    req_line_count = 4'd15;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (counted) begin
      scaled_valid = 1'b1;
      scaled_small = 1'b1;
      @(negedge clk);
      scaled_valid = 1'b0;
      scaled_small = 1'b0;
      repeat (5) @(negedge clk);
    end
    scaled_valid = 1'b1;
    scaled_small = 1'b1;
    clear = 1'b1;
    @(negedge clk);
    idle_inputs();
    check(small_count == 16'd1, $sformatf("CLEAR with the count after %0d cases: SMALL_COUNT %0d, expected 1",
                                          counted, small_count));
    check(small_first[31], $sformatf("CLEAR with the count after %0d cases: SMALL_FIRST not valid", counted));
    check(small_seen && busy && !done && !error,
          $sformatf("CLEAR with the count after %0d cases: STATUS busy %0d done %0d error %0d small %0d",
                    counted, busy, done, error, small_seen));
    repeat (3) @(negedge clk);
  endtask

  initial begin
    int trials;

    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 200;
    end

    for (int counted = 0; counted < 8; counted++) begin
      clear_on_count(counted);
    end
    clear_on_count(12);

    for (int index = 0; index < trials; index++) begin
      small_percent = 10;
      clear_percent = 5;
      clear_with_small = 30;
      clear_with_last = 50;
      clear_with_framing = 50;
      framing_percent = 5;
      start_percent = 2;
      load_time = $urandom_range(30, 2);
      drain_time = $urandom_range(30, 2);
      trial(4000, $urandom_range(4, 1));
    end

    check(met_small > 0, "no CLEAR met a small-pivot count");
    check(met_last > 0, "no CLEAR met a request's last beat");
    check(met_framing > 0, "no CLEAR met a framing error");
    check(met_refused > 0, "no CLEAR met a refused START");
    $display("CLEAR met a small-pivot count %0d times, a last beat %0d, a framing error %0d, a refused START %0d",
             met_small, met_last, met_framing, met_refused);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
