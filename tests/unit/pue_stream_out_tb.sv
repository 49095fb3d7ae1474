`timescale 1ns / 1ps

module pue_stream_out_tb;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             drain_valid = 1'b0;
  logic [2:0]       drain_bank = 3'd0;
  logic             dr_valid;
  logic [2:0]       dr_bank;
  logic [7:0]       dr_addr;
  logic [6*128-1:0] bank_rdata = 'x;
  logic             drain_read_done;
  logic             drain_sent;
  logic [127:0]     m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready = 1'b0;

  pue_stream_out dut (.*);

  always #0.5 clk = ~clk;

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

  // KNOBS
  int stall_percent = 0;         // chance that m_axis_tready is low in a cycle
  int stall_run = 0;             // cycles of a long stall still to come
  int delay_least = 0;           // wait before the next drain
  int delay_most = 0;
  bit drains_on = 1'b0;
  int reset_beat = -1;           // output beat whose handshake edge also samples reset
  int reset_read = -1;           // or read index whose request edge does
  int reset_length = 1;

  // BANK CONTENTS
  // Each drain reads a bank filled for it alone, so a word is known from the drain and the address.
  function automatic logic [127:0] content(int serial, int address);
    logic [31:0] seed;
    seed = 32'(serial) * 32'd2654435761 ^ 32'(address) * 32'd40503;
    return {seed ^ 32'h5A5A_0F0F, 32'(serial), seed * 32'd69069 + 32'd1, 24'(serial), 8'(address)};
  endfunction

  // MODEL STATE
  typedef struct {
    int serial;
    int beat;
  } expect_t;

  expect_t expected [$];
  int      cycle = 0;
  int      serial = 0;
  int      drain_serial = 0;       // serial of the drain being read
  int      read_count = 0;
  int      delay_left = 0;
  int      outstanding = 0;        // reads issued, beats not yet taken
  int      drains_read = 0;
  int      beats_taken = 0;
  bit      sent_due = 1'b0;
  logic [5:0] bank_ce = '0;        // crossbar input registers
  logic [7:0] bank_address [6];
  int      bank_serial [6];
  bit      held = 1'b0;            // tvalid was high without a handshake
  logic [127:0] held_data;
  logic    held_last;
  int      start_cycle = -1;       // drain_valid rose from idle
  int      latency = -1;
  int      first_beat_cycle = -1;
  int      last_beat_cycle = -1;
  int      resets_done = 0;
  int      most_outstanding = 0;

  // MONITOR AND DRIVERS
  always @(posedge clk) begin
    expect_t item;
    bit      take;
    bit      read_end;
    bit      reset_now;
    bit      release_now;

    cycle++;
    reset_now = 1'b0;
    take = m_axis_tvalid & m_axis_tready;
    read_end = 1'b0;

    // output stream
    if (reset) begin
      check(m_axis_tvalid === 1'b0, $sformatf("cycle %0d: m_axis_tvalid high in reset", cycle));
    end else begin
      check(!$isunknown({m_axis_tvalid, m_axis_tlast, dr_valid, drain_read_done, drain_sent}), $sformatf("cycle %0d: unknown control output", cycle));
      check(drain_sent == sent_due, $sformatf("cycle %0d: drain_sent %0d, expected %0d", cycle, drain_sent, sent_due));
      if (held) begin
        check(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last, $sformatf("cycle %0d: beat changed before it was taken", cycle));
      end
      if (m_axis_tvalid && latency < 0 && start_cycle >= 0) begin
        latency = cycle - start_cycle;
      end
    end
    sent_due = 1'b0;
    if (take && !reset) begin
      beats_taken++;
      outstanding--;
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("cycle %0d: beat sent that was never read", cycle));
      end else begin
        item = expected.pop_front();
        check(m_axis_tdata == content(item.serial, item.beat), $sformatf("cycle %0d: drain %0d beat %0d data differs", cycle, item.serial, item.beat));
        check(m_axis_tlast == (item.beat == 255), $sformatf("cycle %0d: tlast %0d on beat %0d", cycle, m_axis_tlast, item.beat));
        sent_due = item.beat == 255;
        if (item.beat == reset_beat) begin
          reset_now = 1'b1;
        end
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
    end
    held = !reset && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    // read requests
    if (!reset && dr_valid) begin
      check(drain_valid, $sformatf("cycle %0d: read with no drain", cycle));
      check(dr_bank == drain_bank, $sformatf("cycle %0d: read of bank %0d, drain of %0d", cycle, dr_bank, drain_bank));
      check(dr_addr == 8'(read_count), $sformatf("cycle %0d: read address %0d, expected %0d", cycle, dr_addr, read_count));
      check(drain_read_done == (read_count == 255), $sformatf("cycle %0d: drain_read_done %0d at read %0d", cycle, drain_read_done, read_count));
      expected.push_back('{drain_serial, read_count});
      outstanding++;
      if (outstanding > most_outstanding) begin
        most_outstanding = outstanding;
      end
      check(outstanding <= 4, $sformatf("cycle %0d: %0d reads outstanding", cycle, outstanding));
      read_end = read_count == 255;
      if (read_count == reset_read) begin
        reset_now = 1'b1;
      end
      read_count++;
    end else if (!reset) begin
      check(!drain_read_done, $sformatf("cycle %0d: drain_read_done without a read", cycle));
    end

    // memory: the crossbar registers a request, the macro reads it at the next edge
    for (int b = 0; b < 6; b++) begin
      bank_rdata[b*128 +: 128] <= bank_ce[b] ? content(bank_serial[b], int'(bank_address[b])) : 'x;
      bank_ce[b] <= !reset && dr_valid && dr_bank == 3'(b);
      bank_address[b] <= dr_addr;
      bank_serial[b] <= drain_serial;
    end

    #0.1;

    // reset, registered as the top level does
    release_now = 1'b0;
    if (reset_now) begin
      reset <= 1'b1;
      reset_beat = -1;
      reset_read = -1;
      delay_left = reset_length;
      resets_done++;
    end else if (reset && delay_left > 0) begin
      delay_left--;
    end else if (reset && drains_on) begin
      reset <= 1'b0;
      release_now = 1'b1;
    end

    if (reset_now || reset) begin
      expected.delete();
      outstanding = 0;
      drain_valid <= 1'b0;
      read_count = 0;
      held = 1'b0;
      // the sink stays ready through the reset, and a drain starts in the first cycle after it
      m_axis_tready <= 1'b1;
      if (release_now) begin
        serial++;
        drain_serial = serial;
        drain_valid <= 1'b1;
        drain_bank <= 3'($urandom_range(5));
        start_cycle = cycle + 1;
        latency = -1;
      end
    end else begin
      // drains, each held until drain_read_done
      if (read_end) begin
        drains_read++;
        drain_valid <= 1'b0;
        delay_left = $urandom_range(delay_most, delay_least);
      end
      if ((!drain_valid || read_end) && delay_left == 0 && drains_on) begin
        serial++;
        drain_serial = serial;
        drain_valid <= 1'b1;
        drain_bank <= 3'($urandom_range(5));
        read_count = 0;
        if (!drain_valid && expected.size() == 0 && !m_axis_tvalid) begin
          start_cycle = cycle + 1;
          latency = -1;
        end
      end else if ((!drain_valid || read_end) && delay_left > 0) begin
        delay_left--;
      end

      // sink
      if (stall_run > 0) begin
        stall_run--;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= $urandom_range(99) >= stall_percent;
      end
    end
  end

  // SCENARIOS
  task automatic run_drains(int count);
    int target;
    target = drains_read + count;
    while (drains_read < target) begin
      @(posedge clk);
    end
  endtask

  task automatic settle();
    drains_on = 1'b0;
    stall_percent = 0;
    while (drain_valid || expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (6) @(posedge clk);
    check(!m_axis_tvalid, "beat left after the drains");
  endtask

  task automatic full_rate(int count);
    int beats_before;
    int beats;
    stall_percent = 0;
    delay_least = 0;
    delay_most = 0;
    first_beat_cycle = -1;
    beats_before = beats_taken;
    drains_on = 1'b1;
    run_drains(count);
    settle();
    beats = beats_taken - beats_before;
    check(beats >= 256 * count && beats % 256 == 0, $sformatf("full rate: %0d beats sent", beats));
    check(last_beat_cycle - first_beat_cycle + 1 == beats, $sformatf("full rate: %0d beats took %0d cycles", beats, last_beat_cycle - first_beat_cycle + 1));
    check(latency == 3, $sformatf("drain_valid to first tvalid %0d cycles", latency));
    $display("full rate: %0d beats in %0d cycles, drain_valid to first tvalid %0d cycles", beats, last_beat_cycle - first_beat_cycle + 1, latency);
  endtask

  task automatic backpressure(int count);
    stall_percent = 40;
    delay_least = 0;
    delay_most = 10;
    drains_on = 1'b1;
    run_drains(count);
    stall_run = 50;
    run_drains(1);
    settle();
  endtask

  task automatic reset_at(int beat, int read, int length);
    int resets_before;
    resets_before = resets_done;
    stall_percent = 20;
    delay_least = 0;
    delay_most = 3;
    reset_length = length;
    reset_beat = beat;
    reset_read = read;
    drains_on = 1'b1;
    while (resets_done == resets_before) begin
      @(posedge clk);
    end
    run_drains(1);
    settle();
  endtask

  initial begin
    repeat (4) @(posedge clk);
    full_rate(4);
    backpressure(6);

    reset_at(0, -1, 1);
    reset_at(128, -1, 2);
    reset_at(255, -1, 1);
    reset_at(-1, 0, 1);
    reset_at(-1, 200, 3);
    reset_at(-1, 255, 1);
    for (int i = 0; i < 6; i++) begin
      reset_at(int'($urandom_range(255)), -1, $urandom_range(1, 6));
    end

    full_rate(3);
    check(most_outstanding == 4, $sformatf("at most %0d reads outstanding", most_outstanding));
    $display("%0d drains read, %0d beats taken, %0d resets", drains_read, beats_taken, resets_done);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
