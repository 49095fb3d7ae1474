module pue_bank_xbar_tb;

  localparam int BANKS = 6;
  localparam int WORDS = 256;
  localparam int SOURCES = 6;
  localparam int HISTORY = 8;
  localparam int RANDOM_CYCLES = 20000;
  localparam int RESET_INTERVAL = 2500;

  // Sources in the order of the crossbar's ports.
  localparam int LOAD = 0;
  localparam int DRAIN = 1;
  localparam int UPDATE_READ = 2;
  localparam int COLUMN_READ = 3;
  localparam int UPDATE_WRITE = 4;
  localparam int COLUMN_K = 5;

  typedef struct {
    logic         reset;
    logic         valid [SOURCES];
    int           bank [SOURCES];
    logic [7:0]   addr [SOURCES];
    logic [127:0] data [SOURCES];
  } cycle_t;

  // CLOCK AND DUT
  logic clk;
  logic reset;
  logic scan_en;

  logic ld_valid;
  logic [2:0] ld_bank;
  logic [7:0] ld_addr;
  logic [127:0] ld_data;
  logic dr_valid;
  logic [2:0] dr_bank;
  logic [7:0] dr_addr;
  logic ur_valid;
  logic [2:0] ur_bank;
  logic [7:0] ur_addr;
  logic cr_valid;
  logic [2:0] cr_bank;
  logic [7:0] cr_addr;
  logic uw_valid;
  logic [2:0] uw_bank;
  logic [7:0] uw_addr;
  logic [127:0] uw_data;
  logic colk_valid;
  logic [2:0] colk_bank;
  logic [7:0] colk_addr;
  logic [127:0] colk_data;
  logic [5:0] bank_ce;
  logic [5:0] bank_we;
  logic [6*8-1:0] bank_addr;
  logic [6*128-1:0] bank_wdata;
  logic [6*128-1:0] bank_rdata;
  logic [127:0] upd_word;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pue_bank_xbar dut (
    .clk        (clk),
    .reset      (reset),
    .ld_valid   (ld_valid),
    .ld_bank    (ld_bank),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .dr_valid   (dr_valid),
    .dr_bank    (dr_bank),
    .dr_addr    (dr_addr),
    .ur_valid   (ur_valid),
    .ur_bank    (ur_bank),
    .ur_addr    (ur_addr),
    .cr_valid   (cr_valid),
    .cr_bank    (cr_bank),
    .cr_addr    (cr_addr),
    .uw_valid   (uw_valid),
    .uw_bank    (uw_bank),
    .uw_addr    (uw_addr),
    .uw_data    (uw_data),
    .colk_valid (colk_valid),
    .colk_bank  (colk_bank),
    .colk_addr  (colk_addr),
    .colk_data  (colk_data),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
    .upd_word   (upd_word)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    pue_sram sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b*8 +: 8]),
      .wdata   (bank_wdata[b*128 +: 128]),
      .rdata   (bank_rdata[b*128 +: 128])
    );
  end

  // REFERENCE
  logic [127:0] memory [BANKS][WORDS];
  cycle_t history [HISTORY];
  logic [127:0] expected_read [HISTORY][SOURCES];
  logic [127:0] expected_word;
  logic expected_word_known;

  int passed;
  int failed;
  int reported;
  int reads_checked [SOURCES];
  int requests_made [SOURCES][BANKS];
  int resets;
  int dropped;
  int word_loads;
  int word_holds;

  task automatic fail(input string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at %0t: %s", $time, message);
      reported++;
    end
  endtask

  task automatic expect_equal(input logic [127:0] actual, input logic [127:0] expected, input string what);
    if (actual !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, actual, expected));
    end else begin
      passed++;
    end
  endtask

  function automatic bit is_write(input int source);
    return source == LOAD || source == UPDATE_WRITE || source == COLUMN_K;
  endfunction

  // BANK INPUT REGISTER CHECK (requests of cycle k-1)
  task automatic check_bank_registers(input int k);
    cycle_t request;
    logic expected_ce [BANKS];
    logic expected_we [BANKS];
    logic [7:0] expected_addr [BANKS];
    logic [127:0] expected_data [BANKS];
    request = history[(k - 1) % HISTORY];
    for (int b = 0; b < BANKS; b++) begin
      expected_ce[b] = 1'b0;
      expected_we[b] = 1'b0;
      expected_addr[b] = '0;
      expected_data[b] = '0;
    end
    if (!request.reset) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (request.valid[s]) begin
          expected_ce[request.bank[s]] = 1'b1;
          expected_we[request.bank[s]] = is_write(s);
          expected_addr[request.bank[s]] = request.addr[s];
          expected_data[request.bank[s]] = request.data[s];
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      expect_equal(128'(bank_ce[b]), 128'(expected_ce[b]), $sformatf("bank %0d ce", b));
      expect_equal(128'(bank_we[b]), 128'(expected_we[b]), $sformatf("bank %0d we", b));
      if (expected_ce[b]) begin
        expect_equal(128'(bank_addr[b*8 +: 8]), 128'(expected_addr[b]), $sformatf("bank %0d addr", b));
      end
      if (expected_we[b]) begin
        expect_equal(bank_wdata[b*128 +: 128], expected_data[b], $sformatf("bank %0d wdata", b));
      end
    end
  endtask

  // MACRO OUTPUT CHECK (reads of cycle k-2)
  task automatic check_macro_outputs(input int k);
    cycle_t request;
    request = history[(k - 2) % HISTORY];
    if (request.reset) begin
      return;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (request.valid[s] && !is_write(s)) begin
        expect_equal(bank_rdata[request.bank[s]*128 +: 128], expected_read[(k - 2) % HISTORY][s],
                     $sformatf("source %0d read of bank %0d word %0d", s, request.bank[s], request.addr[s]));
        reads_checked[s]++;
      end
    end
  endtask

  // UPDATE WORD CHECK (update read of cycle k-3, held until the next)
  task automatic check_update_word(input int k);
    cycle_t request;
    request = history[(k - 3) % HISTORY];
    if (request.valid[UPDATE_READ] && !request.reset && !history[(k - 2) % HISTORY].reset) begin
      expected_word = expected_read[(k - 3) % HISTORY][UPDATE_READ];
      expected_word_known = 1'b1;
      word_loads++;
    end else if (expected_word_known) begin
      word_holds++;
    end
    if (expected_word_known) begin
      expect_equal(upd_word, expected_word, "update word");
    end
  endtask

  // SCAN CLOCK CHECK
  // In scan shift the macro clock runs without ce, so an idle bank's output turns unknown. Only a
  // four-state simulator shows that.
  logic four_state;
  logic unknown_probe;
  logic scan_sampled;
  logic [5:0] ce_sampled;
  int scan_checks;

  initial forever @(posedge clk) begin
    scan_sampled = scan_en;
    ce_sampled = bank_ce;
  end

  task automatic check_scan_clock();
    if (!four_state || scan_sampled !== 1'b1) begin
      return;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (ce_sampled[b] === 1'b0) begin
        if (!$isunknown(bank_rdata[b*128 +: 128])) begin
          fail($sformatf("bank %0d output known after a scan cycle without ce", b));
        end else begin
          passed++;
          scan_checks++;
        end
      end
    end
  endtask

  // STIMULUS
  task automatic drive(input cycle_t request);
    ld_valid = request.valid[LOAD];
    ld_bank = 3'(request.bank[LOAD]);
    ld_addr = request.addr[LOAD];
    ld_data = request.data[LOAD];
    dr_valid = request.valid[DRAIN];
    dr_bank = 3'(request.bank[DRAIN]);
    dr_addr = request.addr[DRAIN];
    ur_valid = request.valid[UPDATE_READ];
    ur_bank = 3'(request.bank[UPDATE_READ]);
    ur_addr = request.addr[UPDATE_READ];
    cr_valid = request.valid[COLUMN_READ];
    cr_bank = 3'(request.bank[COLUMN_READ]);
    cr_addr = request.addr[COLUMN_READ];
    uw_valid = request.valid[UPDATE_WRITE];
    uw_bank = 3'(request.bank[UPDATE_WRITE]);
    uw_addr = request.addr[UPDATE_WRITE];
    uw_data = request.data[UPDATE_WRITE];
    colk_valid = request.valid[COLUMN_K];
    colk_bank = 3'(request.bank[COLUMN_K]);
    colk_addr = request.addr[COLUMN_K];
    colk_data = request.data[COLUMN_K];
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Record a cycle's requests, apply them to the reference memory and drive them.
  task automatic issue(input int k, input cycle_t request);
    for (int s = 0; s < SOURCES; s++) begin
      if (request.valid[s] && !is_write(s)) begin
        expected_read[k % HISTORY][s] = memory[request.bank[s]][request.addr[s]];
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (request.valid[s] && is_write(s) && !request.reset) begin
        memory[request.bank[s]][request.addr[s]] = request.data[s];
      end
      if (request.valid[s]) begin
        if (request.reset) begin
          dropped++;
        end else begin
          requests_made[s][request.bank[s]]++;
        end
      end
    end
    history[k % HISTORY] = request;
    reset = request.reset;
    drive(request);
  endtask

  function automatic cycle_t idle_cycle();
    cycle_t request;
    request.reset = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      request.valid[s] = 1'b0;
      request.bank[s] = $urandom_range(BANKS - 1);
      request.addr[s] = 8'($urandom);
      request.data[s] = random_word();
    end
    return request;
  endfunction

  // Random requests to distinct banks; each source is active about half the time.
  function automatic cycle_t random_cycle();
    cycle_t request;
    int order [BANKS];
    request = idle_cycle();
    for (int b = 0; b < BANKS; b++) begin
      order[b] = b;
    end
    order.shuffle();
    for (int s = 0; s < SOURCES; s++) begin
      request.valid[s] = 1'($urandom_range(1));
      request.bank[s] = order[s];
    end
    return request;
  endfunction

  initial begin
    cycle_t request;
    int k;
    int reset_left;

    unknown_probe = 1'bx;
    four_state = $isunknown(unknown_probe);
    scan_checks = 0;
    passed = 0;
    failed = 0;
    reported = 0;
    resets = 0;
    dropped = 0;
    word_loads = 0;
    word_holds = 0;
    expected_word_known = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      reads_checked[s] = 0;
      for (int b = 0; b < BANKS; b++) begin
        requests_made[s][b] = 0;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = idle_cycle();
      history[i].reset = 1'b1;
    end
    scan_en = 1'b0;
    reset = 1'b1;
    drive(idle_cycle());
    repeat (3) @(negedge clk);

    // FILL EVERY WORD
    // The three write sources fill three banks at a time, so every later read has known data.
    k = HISTORY;
    for (int i = 0; i < 2 * WORDS; i++) begin
      @(negedge clk);
      check_bank_registers(k);
      check_macro_outputs(k);
      check_update_word(k);
      request = idle_cycle();
      request.valid[LOAD] = 1'b1;
      request.bank[LOAD] = 3 * (i / WORDS);
      request.addr[LOAD] = 8'(i);
      request.valid[UPDATE_WRITE] = 1'b1;
      request.bank[UPDATE_WRITE] = 3 * (i / WORDS) + 1;
      request.addr[UPDATE_WRITE] = 8'(i);
      request.valid[COLUMN_K] = 1'b1;
      request.bank[COLUMN_K] = 3 * (i / WORDS) + 2;
      request.addr[COLUMN_K] = 8'(i);
      issue(k, request);
      k++;
    end

    // RANDOM TRAFFIC
    // Core resets of one to three cycles land in mid-traffic, and requests continue through them.
    reset_left = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      @(negedge clk);
      check_bank_registers(k);
      check_macro_outputs(k);
      check_update_word(k);
      check_scan_clock();
      request = random_cycle();
      if (reset_left > 0) begin
        reset_left--;
      end else if (i % RESET_INTERVAL == RESET_INTERVAL / 2) begin
        reset_left = resets % 3 + 1;
        resets++;
      end
      request.reset = (reset_left > 0);
      scan_en = ((i / 1000) % 5 == 2) ? 1'($urandom_range(1)) : 1'b0;
      issue(k, request);
      k++;
    end

    // DRAIN
    for (int i = 0; i < HISTORY; i++) begin
      @(negedge clk);
      check_bank_registers(k);
      check_macro_outputs(k);
      check_update_word(k);
      issue(k, idle_cycle());
      k++;
    end

    // SUMMARY
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (requests_made[s][b] == 0) begin
          fail($sformatf("source %0d never reached bank %0d", s, b));
        end
      end
    end
    if (reads_checked[DRAIN] == 0 || reads_checked[UPDATE_READ] == 0 || reads_checked[COLUMN_READ] == 0) begin
      fail("a read source was never checked");
    end
    if (four_state && scan_checks == 0) begin
      fail("no scan cycle checked");
    end
    if (word_loads == 0 || word_holds == 0 || resets < 3 || dropped == 0) begin
      fail($sformatf("%0d word loads, %0d holds, %0d resets, %0d dropped requests", word_loads, word_holds, resets, dropped));
    end
    $display("%0d cycles, %0d reads checked, %0d update words loaded, %0d resets dropping %0d requests",
             k, reads_checked[DRAIN] + reads_checked[UPDATE_READ] + reads_checked[COLUMN_READ], word_loads, resets, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("bank crossbar bench failed");
    end
    $finish;
  end

endmodule
