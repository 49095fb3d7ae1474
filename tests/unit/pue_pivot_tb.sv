module pue_pivot_tb;

  localparam int LATENCY = 9;
  localparam int MINIMUM_VECTORS = 20000;
  localparam int RESET_INTERVAL = 5000;

  typedef struct packed {
    logic [31:0] diag;
    logic        is_small;
    logic [17:0] r_re;
    logic [17:0] r_im;
  } vector_t;

  // CLOCK AND DUT
  logic clk;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [31:0] in_diag = '0;
  logic out_valid;
  logic [17:0] r_re;
  logic [17:0] r_im;
  logic out_small;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pue_pivot dut (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_diag   (in_diag),
    .out_valid (out_valid),
    .r_re      (r_re),
    .r_im      (r_im),
    .out_small (out_small)
  );

  vector_t vectors[$];
  int pending[$];
  int checked[];
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int resets = 0;
  int dropped = 0;
  int held_checks = 0;

  // Report a failure, printing the first few in full.
  task automatic fail(input string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at %0t: %s", $time, message);
      reported++;
    end
  endtask

  // REFERENCE PIPELINE
  // stage[s] mirrors the DUT's valid pipeline: the vector index loaded s edges ago, -1 for none.
  int stage[LATENCY+1];
  int driven = -1;
  int last_result = -1;

  task automatic advance_reference();
    for (int s = LATENCY; s > 1; s--) begin
      stage[s] = stage[s-1];
    end
    stage[1] = driven;
  endtask

  task automatic flush_reference();
    advance_reference();
    for (int s = 1; s <= LATENCY; s++) begin
      if (stage[s] >= 0) begin
        pending.push_back(stage[s]);
        dropped++;
      end
      stage[s] = -1;
    end
    last_result = -1;
  endtask

  function automatic logic busy();
    for (int s = 1; s <= LATENCY; s++) begin
      if (stage[s] >= 0) begin
        return 1'b1;
      end
    end
    return driven >= 0;
  endfunction

  // RESULT CHECK
  // A result holds until the next input, so each cycle up to then checks it again.
  task automatic check_result();
    int index;
    index = stage[LATENCY];
    if (out_valid !== (index >= 0)) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, index >= 0));
      return;
    end
    if (index >= 0) begin
      last_result = index;
    end
    if (last_result < 0) begin
      return;
    end
    if (out_small !== vectors[last_result].is_small || r_re !== vectors[last_result].r_re
        || r_im !== vectors[last_result].r_im) begin
      fail($sformatf("diagonal %h (vector %0d): small %b r %h %h, expected %b %h %h", vectors[last_result].diag,
                     last_result, out_small, r_re, r_im, vectors[last_result].is_small, vectors[last_result].r_re,
                     vectors[last_result].r_im));
    end else if (index >= 0) begin
      passed++;
      checked[index]++;
    end else begin
      held_checks++;
    end
  endtask

  // STIMULUS
  initial begin
    string path;
    int file;
    int count;
    vector_t vector;
    logic [31:0] field_diag;
    logic [31:0] field_small;
    logic [31:0] field_re;
    logic [31:0] field_im;
    int cycle;
    int gap;
    int reset_left;

    // READ VECTORS
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("no vector file given (+vectors=FILE)");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open vector file %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h\n", field_diag, field_small, field_re, field_im);
      if (count == 4 && field_small <= 1) begin
        vector.diag = field_diag;
        vector.is_small = field_small[0];
        vector.r_re = field_re[17:0];
        vector.r_im = field_im[17:0];
        vectors.push_back(vector);
      end else if (count > 0) begin
        fail($sformatf("unreadable line after vector %0d", vectors.size()));
        break;
      end else begin
        break;
      end
    end
    $fclose(file);
    if (vectors.size() < MINIMUM_VECTORS) begin
      fail($sformatf("%0d vectors, at least %0d needed", vectors.size(), MINIMUM_VECTORS));
    end
    checked = new[vectors.size()];
    for (int i = 0; i < vectors.size(); i++) begin
      pending.push_back(i);
    end
    for (int s = 0; s <= LATENCY; s++) begin
      stage[s] = -1;
    end

    // RESET
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // TRAFFIC
    // Inputs come LATENCY to LATENCY + 3 cycles apart. Core resets land in mid-traffic, and
    // the first cycle after each one carries an input.
    cycle = 0;
    gap = LATENCY;
    reset_left = 0;
    while (pending.size() > 0 || busy()) begin
      @(negedge clk);
      if (reset) begin
        flush_reference();
      end else begin
        advance_reference();
        check_result();
      end
      driven = -1;
      cycle++;
      gap++;
      in_valid = 1'b0;
      in_diag = $urandom;
      if (reset_left > 0) begin
        reset_left--;
        reset = reset_left > 0;
        if (!reset) begin
          gap = LATENCY + 3;
        end
      end else if (cycle % RESET_INTERVAL == RESET_INTERVAL / 2) begin
        reset_left = $urandom_range(3, 1) + 1;
        reset = 1'b1;
        resets++;
      end
      if (!reset && pending.size() > 0 && (gap >= LATENCY + 3 || (gap >= LATENCY && $urandom_range(1) == 0))) begin
        driven = pending.pop_front();
        in_valid = 1'b1;
        in_diag = vectors[driven].diag;
        gap = 0;
        last_result = -1;
      end
    end

    // SUMMARY
    for (int i = 0; i < vectors.size(); i++) begin
      if (checked[i] != 1) begin
        fail($sformatf("vector %0d checked %0d times", i, checked[i]));
      end
    end
    if (resets < 3 || dropped == 0) begin
      fail($sformatf("%0d resets dropped %0d inputs", resets, dropped));
    end
    $display("%0d cycles, %0d held results rechecked, %0d resets dropping %0d inputs", cycle, held_checks, resets,
             dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("pivot bench failed");
    end
    $finish;
  end

endmodule
