module pue_passthru_tb;

  localparam int CYCLES = 4000;
  localparam int DEPTH = 2;

  logic clk;
  logic [511:0] in_data;
  logic [15:0] in_side;
  logic [511:0] out_data;
  logic [15:0] out_side;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pue_passthru dut (
    .clk      (clk),
    .in_data  (in_data),
    .in_side  (in_side),
    .out_data (out_data),
    .out_side (out_side)
  );

  logic [527:0] sent [CYCLES];
  int passed;
  int failed;
  int reported;

  task automatic fail(input string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at %0t: %s", $time, message);
      reported++;
    end
  endtask

  function automatic logic [527:0] random_beat();
    logic [527:0] beat;
    for (int i = 0; i < 17; i++) begin
      beat[i*32 +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Every output equals the input of exactly two edges before; the inputs change each cycle, so
  // a path of one or three stages fails.
  initial begin
    passed = 0;
    failed = 0;
    reported = 0;
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      if (k >= DEPTH) begin
        if ({out_side, out_data} !== sent[k - DEPTH]) begin
          fail($sformatf("cycle %0d: output differs from the input of cycle %0d", k, k - DEPTH));
        end else begin
          passed++;
        end
      end
      sent[k] = random_beat();
      if (k % 500 == 250) begin
        sent[k] = '1;
      end
      if (k % 500 == 251) begin
        sent[k] = '0;
      end
      {in_side, in_data} = sent[k];
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("pass-through bench failed");
    end
    $finish;
  end

endmodule
