module pue_colscale_tb #(
  parameter int LANES = 2
);

  localparam int CHAIN_LIMIT = 34;
  localparam int MINIMUM_COLUMNS = 2000;
  localparam int RESET_INTERVAL = 250;
  localparam int SPACING = LANES == 2 ? 2 : 1;  // cycles between the words of a column read
  localparam int HALVES = LANES == 2 ? 2 : 1;

  typedef struct packed {
    logic [3:0]        k;
    logic              is_small;
    logic [3:0][127:0] raw;
    logic [3:0][127:0] scaled;
  } column_t;

  // CLOCK AND DUT
  logic clk;
  logic reset = 1'b1;
  logic [6*128-1:0] bank_rdata = 'x;
  logic col_valid = 1'b0;
  logic [2:0] col_bank = '0;
  logic [1:0] col_word = '0;
  logic col_first = 1'b0;
  logic col_last = 1'b0;
  logic [3:0] col_k = '0;
  logic col_set = 1'b0;
  logic sel_valid = 1'b0;
  logic sel_set = 1'b0;
  logic [1:0] sel_word = '0;
  logic sel_half = 1'b0;
  logic sel_first = 1'b0;
  logic [127:0] upd_word = '0;
  logic [LANES*32-1:0] lane_c;
  logic [LANES-1:0] lane_zero;
  logic [31:0] lane_p;
  logic kw_valid = 1'b0;
  logic [2:0] kw_bank = '0;
  logic [7:0] kw_addr = '0;
  logic kw_set = 1'b0;
  logic [1:0] kw_word = '0;
  logic colk_valid;
  logic [2:0] colk_bank;
  logic [7:0] colk_addr;
  logic [127:0] colk_data;
  logic scaled_valid;
  logic scaled_set;
  logic scaled_small;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pue_colscale #(.LANES(LANES)) dut (
    .clk          (clk),
    .reset        (reset),
    .bank_rdata   (bank_rdata),
    .col_valid    (col_valid),
    .col_bank     (col_bank),
    .col_word     (col_word),
    .col_first    (col_first),
    .col_last     (col_last),
    .col_k        (col_k),
    .col_set      (col_set),
    .sel_valid    (sel_valid),
    .sel_set      (sel_set),
    .sel_word     (sel_word),
    .sel_half     (sel_half),
    .sel_first    (sel_first),
    .upd_word     (upd_word),
    .lane_c       (lane_c),
    .lane_zero    (lane_zero),
    .lane_p       (lane_p),
    .kw_valid     (kw_valid),
    .kw_bank      (kw_bank),
    .kw_addr      (kw_addr),
    .kw_set       (kw_set),
    .kw_word      (kw_word),
    .colk_valid   (colk_valid),
    .colk_bank    (colk_bank),
    .colk_addr    (colk_addr),
    .colk_data    (colk_data),
    .scaled_valid (scaled_valid),
    .scaled_set   (scaled_set),
    .scaled_small (scaled_small)
  );

  column_t columns[$];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int chain = -1;
  int resets = 0;
  int sets_checked = 0;
  int set_column[2] = '{-1, -1};  // column held by each set, -1 when unknown

  // Report a failure, printing the first few in full.
  task automatic fail(input string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at %0t: %s", $time, message);
      reported++;
    end
  endtask

  // A data check counts as passed or failed, a protocol check only when it fails.
  task automatic check(input logic good, input string message);
    if (good) begin
      passed++;
    end else begin
      fail(message);
    end
  endtask

  task automatic expect_true(input logic good, input string message);
    if (!good) begin
      fail(message);
    end
  endtask

  // cycle is the number of rising edges so far, steady at the falling edges where stimulus changes
  initial forever @(posedge clk) begin
    cycle++;
  end

  // SRAM MODEL
  // A read presented at n gives its word on rd_out in cycle n+2; the other banks show x or noise.
  logic [127:0] sram_words[4];
  logic         read_valid[3];
  logic [2:0]   read_bank[3];
  logic [127:0] read_data[3];
  logic         noise = 1'b0;

  initial forever @(posedge clk) begin
    read_valid[2] = read_valid[1];
    read_bank[2] = read_bank[1];
    read_data[2] = read_data[1];
    read_valid[1] = col_valid;
    read_bank[1] = col_bank;
    read_data[1] = sram_words[col_word];
  end

  initial forever @(negedge clk) begin
    for (int bank = 0; bank < 6; bank++) begin
      if (read_valid[2] === 1'b1 && read_bank[2] == 3'(bank)) begin
        bank_rdata[128*bank +: 128] = read_data[2];
      end else if (noise) begin
        bank_rdata[128*bank +: 128] = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        bank_rdata[128*bank +: 128] = 'x;
      end
    end
  end

  // The word holding row k first, then the others ascending.
  task automatic word_order(input logic [3:0] k, output logic [1:0] order[4]);
    int n;
    order[0] = k[3:2];
    n = 1;
    for (int w = 0; w < 4; w++) begin
      if (2'(w) != k[3:2]) begin
        order[n] = 2'(w);
        n++;
      end
    end
  endtask

  // COLUMN READS
  // Drives the reads of one column from the current falling edge on and waits for its set. A column with
  // reset_at >= 0 meets a core reset that many cycles after its first read and is dropped.
  task automatic run_column(input int index, input logic set, input int reset_at);
    logic [1:0] order[4];
    int first_cycle;
    logic seen;
    logic [2:0] bank;

    word_order(columns[index].k, order);
    bank = 3'($urandom_range(5));
    for (int w = 0; w < 4; w++) begin
      sram_words[w] = columns[index].raw[w];
    end
    noise = 1'($urandom_range(1));
    first_cycle = cycle;

    for (int i = 0; i < 4 * SPACING; i++) begin
      if (reset_at == i) begin
        break;
      end
      col_valid = i % SPACING == 0;
      col_bank = col_valid ? bank : 3'($urandom);
      col_word = col_valid ? order[i / SPACING] : 2'($urandom);
      col_first = col_valid ? i == 0 : 1'($urandom);
      col_last = col_valid ? i == 3 * SPACING : 1'($urandom);
      col_k = col_valid ? columns[index].k : 4'($urandom);
      col_set = col_valid ? set : 1'($urandom);
      @(negedge clk);
    end
    col_valid = 1'b0;

    // CORE RESET
    if (reset_at >= 0) begin
      while (cycle - first_cycle < reset_at) begin
        expect_true(scaled_valid === 1'b0, "scaled_valid for a column that a reset meets");
        @(negedge clk);
      end
      reset = 1'b1;
      resets++;
      repeat ($urandom_range(3, 1)) @(negedge clk);
      reset = 1'b0;
      set_column[set] = -1;
      return;
    end

    // SCALED-COLUMN SET
    seen = 1'b0;
    while (!seen && cycle - first_cycle <= CHAIN_LIMIT + 2) begin
      if (scaled_valid === 1'b1) begin
        seen = 1'b1;
      end else begin
        expect_true(scaled_valid === 1'b0, $sformatf("scaled_valid %b", scaled_valid));
        @(negedge clk);
      end
    end
    if (!seen) begin
      fail($sformatf("column %0d: no scaled_valid within %0d cycles", index, CHAIN_LIMIT));
      set_column[set] = -1;
      return;
    end
    if (chain < 0) begin
      chain = cycle - first_cycle - 2;
    end
    check(cycle - first_cycle - 2 == chain, $sformatf("column %0d: chain of %0d cycles, others %0d", index,
                                                      cycle - first_cycle - 2, chain));
    check(scaled_set === set && scaled_small === columns[index].is_small,
          $sformatf("column %0d: scaled set %b small %b, expected %b %b", index, scaled_set, scaled_small, set,
                    columns[index].is_small));
    set_column[set] = index;
    @(negedge clk);
    expect_true(scaled_valid === 1'b0, "scaled_valid longer than one cycle");
  endtask

  // OPERAND SELECT
  // Walks the words of a set as update reads do: the word holding row k first, then the others ascending.
  task automatic check_operands(input logic set);
    int index;
    logic [1:0] order[4];
    logic [31:0] pivot_row;
    logic [31:0] value;
    int row;

    index = set_column[set];
    word_order(columns[index].k, order);

    // At two lanes the first word's second half may carry sel_first too, with the update word held.
    for (int j = 0; j < 2; j++) begin
      logic first_twice;
      first_twice = LANES == 2 && $urandom_range(1) == 0;
      for (int i = 0; i < 4 * HALVES; i++) begin
        // idle cycles between operand loads carry noise that must not reach the pivot row
        while (!(first_twice && i == 1) && $urandom_range(3) == 0) begin
          sel_valid = 1'b0;
          sel_set = 1'($urandom);
          sel_word = 2'($urandom);
          sel_half = LANES == 2 ? 1'($urandom) : 1'b0;
          sel_first = 1'($urandom);
          upd_word = {$urandom, $urandom, $urandom, $urandom};
          @(negedge clk);
        end
        sel_valid = 1'b1;
        sel_set = set;
        sel_word = order[i / HALVES];
        sel_half = LANES == 2 ? 1'(i % HALVES) : 1'b0;
        sel_first = i == 0 || (first_twice && i == 1);
        if (!(first_twice && i == 1)) begin
          upd_word = {$urandom, $urandom, $urandom, $urandom};
        end
        if (sel_first) begin
          pivot_row = upd_word[32*columns[index].k[1:0] +: 32];
        end
        #1;
        check(lane_p === pivot_row, $sformatf("column %0d: lane_p %h, expected %h", index, lane_p, pivot_row));
        for (int lane = 0; lane < LANES; lane++) begin
          row = 4 * sel_word + (LANES == 2 ? 2 * sel_half : 0) + lane;
          value = columns[index].is_small ? 32'd0 : columns[index].scaled[row / 4][32*(row % 4) +: 32];
          check(lane_c[32*lane +: 32] === value, $sformatf("column %0d row %0d: c %h, expected %h", index, row,
                                                           lane_c[32*lane +: 32], value));
          check(lane_zero[lane] === (!columns[index].is_small && row == int'(columns[index].k)),
                $sformatf("column %0d row %0d: zero %b", index, row, lane_zero[lane]));
        end
        @(negedge clk);
      end
    end
    sel_valid = 1'b0;
  endtask

  // COLUMN K WRITES
  task automatic check_writes(input logic set);
    int index;
    logic [2:0] bank;
    logic [7:0] address;
    logic [127:0] expected;

    index = set_column[set];
    for (int w = 0; w < 4; w++) begin
      if ($urandom_range(2) == 0) begin
        kw_valid = 1'b0;
        kw_set = 1'($urandom);
        kw_word = 2'($urandom);
        @(negedge clk);
        expect_true(colk_valid === 1'b0, "colk_valid without a write");
      end
      bank = 3'($urandom_range(5));
      address = 8'($urandom);
      kw_valid = 1'b1;
      kw_bank = bank;
      kw_addr = address;
      kw_set = set;
      kw_word = 2'(w);
      expected = columns[index].is_small ? columns[index].raw[w] : 128'd0;
      @(negedge clk);
      kw_valid = 1'b0;
      kw_set = 1'($urandom);
      kw_word = 2'($urandom);
      check(colk_valid === 1'b1 && colk_bank === bank && colk_addr === address && colk_data === expected,
            $sformatf("column %0d word %0d: write %b %0d %h %h, expected %0d %h %h", index, w, colk_valid, colk_bank,
                      colk_addr, colk_data, bank, address, expected));
    end
  endtask

  task automatic check_set(input logic set);
    if (set_column[set] < 0) begin
      return;
    end
    check_operands(set);
    check_writes(set);
    sets_checked++;
  endtask

  // STIMULUS
  initial begin
    string path;
    int file;
    int count;
    column_t column;
    logic [31:0] field_k;
    logic [31:0] field_small;
    logic [127:0] field_raw[4];
    logic [127:0] field_scaled[4];
    int next;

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
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", field_k, field_small, field_raw[0], field_raw[1],
                      field_raw[2], field_raw[3], field_scaled[0], field_scaled[1], field_scaled[2], field_scaled[3]);
      if (count == 10 && field_k < 16 && field_small <= 1) begin
        column.k = field_k[3:0];
        column.is_small = field_small[0];
        for (int w = 0; w < 4; w++) begin
          column.raw[w] = field_raw[w];
          column.scaled[w] = field_scaled[w];
        end
        columns.push_back(column);
      end else if (count > 0) begin
        fail($sformatf("unreadable line after column %0d", columns.size()));
        break;
      end else begin
        break;
      end
    end
    $fclose(file);
    if (columns.size() < MINIMUM_COLUMNS) begin
      fail($sformatf("%0d columns, at least %0d needed", columns.size(), MINIMUM_COLUMNS));
    end

    // RESET
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // TRAFFIC
    // Each column is read and scaled while the set of the one before is read by the lanes and written back.
    // Every RESET_INTERVAL columns a core reset meets a column in flight; the next column's first read
    // comes in the first cycle after the reset.
    next = 0;
    for (int index = 0; index < columns.size(); index++) begin
      if (index % RESET_INTERVAL == RESET_INTERVAL / 2) begin
        run_column(index, 1'(next), $urandom_range(chain + 1, 1));
      end else begin
        fork
          run_column(index, 1'(next), -1);
          check_set(1'(next + 1));
        join
      end
      next++;
    end
    check_set(1'(next + 1));

    // SUMMARY
    if (chain < 0 || chain > CHAIN_LIMIT) begin
      fail($sformatf("pivot chain of %0d cycles, limit %0d", chain, CHAIN_LIMIT));
    end
    if (resets < 3) begin
      fail($sformatf("only %0d resets", resets));
    end
    if (sets_checked < columns.size() - 2 * resets - 1) begin
      fail($sformatf("only %0d of %0d sets checked", sets_checked, columns.size()));
    end
    $display("LANES=%0d: %0d columns, %0d sets checked, pivot chain %0d cycles, %0d resets", LANES, columns.size(),
             sets_checked, chain, resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("column scaler bench failed");
    end
    $finish;
  end

endmodule
