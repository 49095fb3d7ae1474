`timescale 1ns / 1ps

module pue_stream_in_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         load_valid = 1'b0;
  logic [2:0]   load_bank = 3'd0;
  logic         ld_valid;
  logic [2:0]   ld_bank;
  logic [7:0]   ld_addr;
  logic [127:0] ld_data;
  logic         load_done;
  logic         framing_error;

  pue_stream_in dut (.*);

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
  int  gap_percent = 0;          // chance of an idle source cycle
  int  delay_least = 0;          // shortest wait before the next bank is assigned
  int  delay_most = 0;           // longest wait
  int  error_percent = 0;        // chance that a batch carries a framing fault
  bit  source_on = 1'b0;
  int  reset_beat = -1;          // source beat whose handshake edge also samples reset
  int  reset_length = 1;

  // MODEL STATE
  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } beat_t;

  beat_t queue [$];              // beats taken, not yet written
  int    cycle = 0;
  int    source_index = 0;       // beat of the batch on the source
  int    source_fault = 0;       // 0 none, 1 tlast missing on 255, 2 tlast early too
  int    fault_beat = 0;
  int    assigned_taken = 0;     // handshakes in the current assignment
  int    write_index = 0;
  int    delay_left = 0;
  bit    handshake;
  int    batches_written = 0;
  int    framing_seen = 0;
  int    framing_sent = 0;
  int    first_take = -1;        // cycle of beat 0 of the batch in progress
  int    last_take = -1;         // cycle of beat 255 of the batch before
  int    batch_span [$];         // cycles from beat 0 to beat 255 of each batch
  int    boundary_gap [$];       // cycles from beat 255 to the next beat 0
  int    resets_done = 0;

  function automatic beat_t next_beat();
    beat_t beat;
    beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat.last = source_index == 255;
    if (source_fault == 1 && source_index == 255) begin
      beat.last = 1'b0;
    end
    if (source_fault == 2 && source_index == fault_beat) begin
      beat.last = 1'b1;
    end
    return beat;
  endfunction

  function automatic void new_batch_on_source();
    source_index = 0;
    source_fault = 0;
    if ($urandom_range(99) < error_percent) begin
      source_fault = $urandom_range(1, 2);
      fault_beat = $urandom_range(254);
      framing_sent++;
    end
  endfunction

  // MONITOR AND DRIVERS
  always @(posedge clk) begin
    beat_t beat;
    bit    reset_now;
    bit    release_now;
    bit    assignment_end;

    cycle++;
    reset_now = 1'b0;

    // no handshake in reset, and none without a bank
    handshake = s_axis_tvalid & s_axis_tready;
    if (reset) begin
      check(!s_axis_tready, $sformatf("cycle %0d: s_axis_tready high in reset", cycle));
    end else begin
      check(!$isunknown({s_axis_tready, ld_valid, load_done, framing_error}), $sformatf("cycle %0d: unknown control output", cycle));
      check(!s_axis_tready || load_valid, $sformatf("cycle %0d: s_axis_tready high with no bank assigned", cycle));
    end
    if (handshake) begin
      check(load_valid, $sformatf("cycle %0d: beat taken with no bank assigned", cycle));
      check(assigned_taken < 256, $sformatf("cycle %0d: more than 256 beats taken for one bank", cycle));
      assigned_taken++;
      queue.push_back({s_axis_tdata, s_axis_tlast});
      if (source_index == 0) begin
        first_take = cycle;
        if (last_take >= 0) begin
          boundary_gap.push_back(cycle - last_take);
        end
      end
      if (source_index == 255) begin
        batch_span.push_back(cycle - first_take);
        last_take = cycle;
      end
      if (source_index == reset_beat) begin
        reset_now = 1'b1;
      end
    end

    // bank writes
    assignment_end = !reset && load_valid && load_done;
    if (!reset && ld_valid) begin
      check(load_valid, $sformatf("cycle %0d: write with no bank assigned", cycle));
      check(ld_bank == load_bank, $sformatf("cycle %0d: write to bank %0d, assigned %0d", cycle, ld_bank, load_bank));
      check(ld_addr == 8'(write_index), $sformatf("cycle %0d: write address %0d, expected %0d", cycle, ld_addr, write_index));
      if (queue.size() == 0) begin
        check(1'b0, $sformatf("cycle %0d: write with no beat taken", cycle));
      end else begin
        beat = queue.pop_front();
        check(ld_data == beat.data, $sformatf("cycle %0d: beat %0d data differs", cycle, write_index));
        check(load_done == (write_index == 255), $sformatf("cycle %0d: load_done %0d at beat %0d", cycle, load_done, write_index));
        check(framing_error == (beat.last != (write_index == 255)), $sformatf("cycle %0d: framing_error %0d at beat %0d", cycle, framing_error, write_index));
        framing_seen += framing_error;
      end
      write_index++;
    end else if (!reset) begin
      check(!load_done && !framing_error, $sformatf("cycle %0d: pulse without a write", cycle));
    end

    #0.1;

    // reset, registered as the top level does
    release_now = 1'b0;
    if (reset_now) begin
      reset <= 1'b1;
      reset_beat = -1;
      delay_left = reset_length;
      resets_done++;
    end else if (reset && delay_left > 0) begin
      delay_left--;
    end else if (reset && source_on) begin
      reset <= 1'b0;
      release_now = 1'b1;
    end

    if (reset_now || reset) begin
      queue.delete();
      load_valid <= 1'b0;
      assigned_taken = 0;
      write_index = 0;
      last_take = -1;
      if (reset_now) begin
        // the next request starts at beat 0 and is offered through the reset
        new_batch_on_source();
        beat = next_beat();
        s_axis_tdata <= beat.data;
        s_axis_tlast <= beat.last;
        s_axis_tvalid <= 1'b1;
      end
      if (release_now) begin
        load_valid <= 1'b1;
        load_bank <= 3'($urandom_range(5));
      end
    end else begin
      // bank assignment, held until load_done
      if (assignment_end) begin
        batches_written++;
        load_valid <= 1'b0;
        delay_left = $urandom_range(delay_most, delay_least);
      end
      if ((!load_valid || assignment_end) && delay_left == 0) begin
        load_valid <= 1'b1;
        load_bank <= 3'($urandom_range(5));
        assigned_taken = 0;
        write_index = 0;
      end else if (!load_valid || assignment_end) begin
        delay_left--;
      end

      // source
      if (handshake) begin
        source_index++;
        if (source_index == 256) begin
          new_batch_on_source();
        end
      end
      if (handshake || !s_axis_tvalid) begin
        // a started batch is always finished
        if ((source_on || source_index != 0) && $urandom_range(99) >= gap_percent) begin
          beat = next_beat();
          s_axis_tdata <= beat.data;
          s_axis_tlast <= beat.last;
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= 'x;
          s_axis_tlast <= 1'bx;
        end
      end
    end
  end

  // SCENARIOS
  task automatic run_batches(int count);
    int target;
    target = batches_written + count;
    while (batches_written < target) begin
      @(posedge clk);
    end
  endtask

  task automatic settle();
    source_on = 1'b0;
    while (source_index != 0 || s_axis_tvalid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    check(queue.size() == 0, "beats left unwritten");
  endtask

  task automatic full_rate();
    int spans;
    int gaps;
    batch_span.delete();
    boundary_gap.delete();
    last_take = -1;
    gap_percent = 0;
    delay_least = 0;
    delay_most = 0;
    error_percent = 0;
    source_on = 1'b1;
    run_batches(4);
    settle();
    spans = 0;
    foreach (batch_span[i]) begin
      spans += batch_span[i] == 255;
    end
    check(batch_span.size() >= 4 && spans == batch_span.size(), "full rate: a batch took more than 256 cycles");
    foreach (boundary_gap[i]) begin
      check(boundary_gap[i] == 3, $sformatf("full rate: %0d cycles between batches", boundary_gap[i]));
    end
    $display("full rate: %0d batches of 256 beats in 256 cycles each, %0d cycles from beat 255 to the next beat 0", batch_span.size(), boundary_gap.size() > 0 ? boundary_gap[0] : 0);
  endtask

  task automatic random_traffic(int count);
    gap_percent = 30;
    delay_least = 0;
    delay_most = 12;
    error_percent = 50;
    source_on = 1'b1;
    run_batches(count);
    settle();
  endtask

  task automatic reset_at(int beat, int length);
    int resets_before;
    resets_before = resets_done;
    gap_percent = 10;
    delay_least = 0;
    delay_most = 3;
    error_percent = 0;
    reset_length = length;
    reset_beat = beat;
    source_on = 1'b1;
    while (resets_done == resets_before) begin
      @(posedge clk);
    end
    run_batches(1);
    settle();
  endtask

  task automatic no_bank();
    int held;
    // hold back the next assignment with the source offering beats
    delay_least = 10;
    delay_most = 40;
    gap_percent = 0;
    source_on = 1'b1;
    run_batches(1);
    held = 0;
    while (!load_valid) begin
      @(posedge clk);
      held++;
    end
    check(held > 0, "no cycle without a bank");
    run_batches(1);
    settle();
  endtask

  initial begin
    int watchdog;
    repeat (4) @(posedge clk);
    full_rate();
    random_traffic(10);
    check(framing_sent > 0 && framing_seen > 0, "no framing fault exercised");

    reset_at(0, 1);
    reset_at(1, 3);
    reset_at(128, 2);
    reset_at(254, 1);
    reset_at(255, 4);
    for (int i = 0; i < 6; i++) begin
      reset_at($urandom_range(255), $urandom_range(1, 6));
    end

    no_bank();
    full_rate();

    $display("%0d batches written, %0d framing faults sent, %0d resets", batches_written, framing_sent, resets_done);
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
