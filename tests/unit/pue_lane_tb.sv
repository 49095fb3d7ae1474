module pue_lane_tb;

  localparam int LATENCY = 3;
  localparam int MINIMUM_VECTORS = 20000;
  localparam int RESET_INTERVAL = 4000;

  typedef struct packed {
    logic [31:0] x;
    logic [31:0] c;
    logic [31:0] p;
    logic        zero;
    logic [31:0] y;
  } vector_t;

  typedef struct packed {
    logic valid;
    int   index;
  } stage_t;

  // CLOCK AND DUT
  logic clk;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic op_load = 1'b0;
  logic [31:0] op_x = '0;
  logic [31:0] op_c = '0;
  logic [31:0] op_p = '0;
  logic op_zero = 1'b0;
  logic res_valid;
  logic [31:0] res_y;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pue_lane #(.LANE(0)) dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .op_load   (op_load),
    .op_x      (op_x),
    .op_c      (op_c),
    .op_p      (op_p),
    .op_zero   (op_zero),
    .res_valid (res_valid),
    .res_y     (res_y)
  );

  vector_t vectors[$];
  int pending[$];
  int issued_index;
  int checked[];
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int gated_cycles;
  int dropped;
  int resets = 0;
  logic checking = 1'b0;

  task automatic fail(input string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at %0t: %s", $time, message);
      reported++;
    end
  endtask

  // REFERENCE PIPELINE
  stage_t pipe[LATENCY+1];
  logic gate_expected;

  initial forever @(posedge clk) begin
    gate_expected = op_load | pipe[0].valid | pipe[1].valid | pipe[2].valid | scan_en;
    if (reset) begin
      for (int s = 0; s < LATENCY; s++) begin
        if (pipe[s].valid) begin
          pending.push_back(pipe[s].index);
          dropped++;
        end
      end
      if (op_load) begin
        pending.push_back(issued_index);
        dropped++;
      end
      for (int s = 0; s <= LATENCY; s++) begin
        pipe[s] = '0;
      end
    end else begin
      for (int s = LATENCY; s > 0; s--) begin
        pipe[s] = pipe[s-1];
      end
      pipe[0] = '{valid: op_load, index: issued_index};
    end
  end

  // GATED CLOCK CHECK
  initial forever @(posedge clk) begin
    #1;
    if (checking) begin
      if (dut.lane_clk !== gate_expected) begin
        fail($sformatf("lane clock %b, expected %b", dut.lane_clk, gate_expected));
      end
      if (!gate_expected) begin
        gated_cycles++;
      end
    end
  end

  // RESULT CHECK
  task automatic check_result();
    if (res_valid !== pipe[LATENCY].valid) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, pipe[LATENCY].valid));
      return;
    end
    if (!pipe[LATENCY].valid) begin
      return;
    end
    if (res_y !== vectors[pipe[LATENCY].index].y) begin
      fail($sformatf("vector %0d: x %h c %h p %h zero %b: y %h, expected %h", pipe[LATENCY].index,
                     vectors[pipe[LATENCY].index].x, vectors[pipe[LATENCY].index].c,
                     vectors[pipe[LATENCY].index].p, vectors[pipe[LATENCY].index].zero,
                     res_y, vectors[pipe[LATENCY].index].y));
    end else begin
      passed++;
    end
    checked[pipe[LATENCY].index]++;
  endtask

  // STIMULUS
  task automatic drive_idle();
    op_load = 1'b0;
    op_x = $urandom;
    op_c = $urandom;
    op_p = $urandom;
    op_zero = 1'($urandom_range(1));
    issued_index = -1;
  endtask

  task automatic drive_vector();
    issued_index = pending.pop_front();
    op_load = 1'b1;
    op_x = vectors[issued_index].x;
    op_c = vectors[issued_index].c;
    op_p = vectors[issued_index].p;
    op_zero = vectors[issued_index].zero;
  endtask

  // Load rate in percent
  function automatic int load_rate(input int cycle);
    case ((cycle / 1000) % 4)
      0: return 100;
      1: return 60;
      2: return 20;
      default: return 90;
    endcase
  endfunction

  initial begin
    string path;
    int file;
    int count;
    vector_t vector;
    logic [31:0] field_x;
    logic [31:0] field_c;
    logic [31:0] field_p;
    logic [31:0] field_zero;
    logic [31:0] field_y;
    int cycle;
    int reset_left;
    logic reset_ended;

    gated_cycles = 0;
    dropped = 0;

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
      count = $fscanf(file, "%h %h %h %h %h\n", field_x, field_c, field_p, field_zero, field_y);
      if (count == 5 && field_zero <= 1) begin
        vector.x = field_x;
        vector.c = field_c;
        vector.p = field_p;
        vector.zero = field_zero[0];
        vector.y = field_y;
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

    // RESET
    for (int s = 0; s <= LATENCY; s++) begin
      pipe[s] = '0;
    end
    drive_idle();
    repeat (3) @(negedge clk);
    reset = 1'b0;
    checking = 1'b1;

    // TRAFFIC
    // Core resets land in mid-traffic, and the first cycle after each one carries a load.
    cycle = 0;
    reset_left = 0;
    while (pending.size() > 0 || pipe[0].valid || pipe[1].valid || pipe[2].valid || pipe[3].valid) begin
      @(negedge clk);
      check_result();
      cycle++;
      reset_ended = 1'b0;
      if (reset_left > 0) begin
        reset_left--;
        reset = (reset_left > 0);
        reset_ended = !reset;
      end else if (cycle % RESET_INTERVAL == RESET_INTERVAL / 2) begin
        reset_left = resets % 3 + 1;
        reset = 1'b1;
        resets++;
      end
      scan_en = ((cycle / 500) % 7 == 3) ? 1'($urandom_range(1)) : 1'b0;
      if (pending.size() > 0 && (reset || reset_ended || $urandom_range(99) < load_rate(cycle))) begin
        drive_vector();
      end else begin
        drive_idle();
      end
    end
    @(negedge clk);
    check_result();

    // SUMMARY
    for (int i = 0; i < vectors.size(); i++) begin
      if (checked[i] != 1) begin
        fail($sformatf("vector %0d checked %0d times", i, checked[i]));
      end
    end
    if (gated_cycles < 1000) begin
      fail($sformatf("only %0d cycles with the lane clock gated", gated_cycles));
    end
    if (resets < 3 || dropped == 0) begin
      fail($sformatf("%0d resets dropped %0d loads", resets, dropped));
    end
    $display("%0d cycles, %0d with the lane clock gated, %0d resets dropping %0d loads", cycle, gated_cycles, resets, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("update lane bench failed");
    end
    $finish;
  end

endmodule
