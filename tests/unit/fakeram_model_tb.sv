module fakeram_model_tb;

  localparam int WORDS = 256;
  localparam int RANDOM_CYCLES = 5000;

  logic clk;
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [127:0] wdata;
  logic [127:0] rdata;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  fakeram_256x128 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  logic [127:0] memory [WORDS];
  int passed;
  int failed;
  int reported;
  logic four_state;
  logic unknown_probe;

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

  // One clocked cycle; inputs change at the falling edge.
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic write_word(input logic [7:0] address, input logic [127:0] data);
    access(1'b1, 1'b1, address, data);
    memory[address] = data;
  endtask

  task automatic read_word(input logic [7:0] address, input string what);
    access(1'b1, 1'b0, address, {4{32'hdead_beef}});
    expect_equal(rdata, memory[address], what);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    logic [127:0] old_word;
    logic [127:0] new_word;

    passed = 0;
    failed = 0;
    reported = 0;
    unknown_probe = 1'bx;
    four_state = $isunknown(unknown_probe);
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;

    // FILL
    for (int a = 0; a < WORDS; a++) begin
      write_word(8'(a), random_word());
    end

    // WRITE OVER A NON-ZERO WORD
    // The new word clears bits that the old one had set, so a write that ORs into the old word fails.
    old_word = {4{32'hf0f0_a5a5}};
    new_word = {4{32'h0f0f_5a5a}} ^ {4{32'h0000_8001}};
    write_word(8'd77, old_word);
    read_word(8'd77, "old word read back");
    access(1'b1, 1'b1, 8'd77, new_word);
    expect_equal(rdata, old_word, "read data on the write cycle");
    memory[77] = new_word;
    read_word(8'd77, "new word replaces the old one");
    read_word(8'd76, "neighbour below unchanged");
    read_word(8'd78, "neighbour above unchanged");

    // IDLE CYCLES
    access(1'b0, 1'b1, 8'd77, '0);
    if (four_state) begin
      expect_equal(128'($isunknown(rdata)), 128'd1, "output unknown after a cycle without ce");
    end
    read_word(8'd77, "word kept through a write without ce");

    // RANDOM ACCESSES
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      logic [7:0] address;
      address = 8'($urandom);
      case ($urandom_range(2))
        0: write_word(address, random_word());
        1: read_word(address, $sformatf("random read of word %0d", address));
        default: access(1'b0, 1'($urandom_range(1)), address, random_word());
      endcase
    end
    for (int a = 0; a < WORDS; a++) begin
      read_word(8'(a), $sformatf("final read of word %0d", a));
    end

    // UNKNOWN ADDRESS
    if (four_state) begin
      access(1'b1, 1'b1, 8'bxxxx_0000, random_word());
      access(1'b1, 1'b0, 8'd3, '0);
      expect_equal(128'($isunknown(rdata)), 128'd1, "memory unknown after a write to an unknown address");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("macro model bench failed");
    end
    $finish;
  end

endmodule
