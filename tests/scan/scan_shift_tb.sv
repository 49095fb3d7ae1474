// Scan shift through every chain of the layout netlist, from scan_in to scan_out.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4000;
  localparam int MARGIN = 100;                // pattern bits compared once a chain has filled
  localparam int MAX_CYCLES = MAX_LENGTH + MARGIN;
  localparam realtime PERIOD = 10ns;          // shift at 100 MHz on both clocks

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [127:0]      m_axis_tdata;
  wire               m_axis_tvalid;
  wire               m_axis_tlast;
  wire               s_axis_tready;
  wire  [511:0]      pt_out_data;
  wire  [15:0]       pt_out_side;
  wire               cfg_ack;
  wire  [31:0]       cfg_rdata;
  wire               status_busy;
  wire               status_done;
  wire               status_small_pivot;

  pue dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .s_axis_tdata       (128'd0),
    .s_axis_tvalid      (1'b0),
    .s_axis_tlast       (1'b0),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (1'b0),
    .pt_in_data         (512'd0),
    .pt_in_side         (16'd0),
    .pt_out_data        (pt_out_data),
    .pt_out_side        (pt_out_side),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (1'b1),
    .cfg_req            (1'b0),
    .cfg_we             (1'b0),
    .cfg_addr           (6'd0),
    .cfg_wdata          (32'd0),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_small_pivot (status_small_pivot),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CHAINS
  int                length [CHAINS];
  logic [CHAINS-1:0] on_cfg_clk;
  int                cycles [CHAINS];
  logic              pattern [CHAINS][MAX_CYCLES];
  logic              seen [CHAINS][MAX_CYCLES];

  function automatic void read_chains();
    int longest [2];

    if (!$value$plusargs("cfg_chains=%h", on_cfg_clk)) begin
      $fatal(1, "no +cfg_chains given");
    end
    longest = '{0, 0};
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $fatal(1, "no +length%0d given", i);
      end
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d is outside 1 to %0d", i, length[i], MAX_LENGTH);
      end
      longest[on_cfg_clk[i]] = length[i] > longest[on_cfg_clk[i]] ? length[i] : longest[on_cfg_clk[i]];
    end
    for (int i = 0; i < CHAINS; i++) begin
      cycles[i] = longest[on_cfg_clk[i]] + MARGIN;
    end
  endfunction

  // An xorshift sequence of its own for each chain.
  function automatic void make_patterns();
    logic [31:0] state;

    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h2545_F491 ^ (32'(i + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[i][cycle] = state[0];
      end
    end
  endfunction

  // SHIFT
  // Each cycle, at the falling edge, scan_out is recorded and the next pattern bit goes onto scan_in.
  task automatic shift(input logic domain);
    int count;

    count = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (on_cfg_clk[i] == domain && cycles[i] > count) begin
        count = cycles[i];
      end
    end
    for (int cycle = 0; cycle < count; cycle++) begin
      if (domain) begin
        @(negedge cfg_clk);
      end else begin
        @(negedge clk);
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (on_cfg_clk[i] == domain) begin
          seen[i][cycle] = scan_out[i];
          scan_in[i] = pattern[i][cycle];
        end
      end
    end
  endtask

  // COMPARE
  // A bit shifted in at cycle c leaves the last flop at cycle c + length, inverted once by each flop.
  function automatic int wrong_bits(input int i, input int delay, input logic invert);
    int count;

    count = 0;
    for (int cycle = delay; cycle < cycles[i]; cycle++) begin
      if (seen[i][cycle] !== (pattern[i][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string diagnosis(input int i);
    int unknown;

    for (int delay = 1; delay <= cycles[i] - MARGIN / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (wrong_bits(i, delay, 1'(invert)) == 0) begin
          return $sformatf("the pattern comes out after %0d shifts, %s", delay, invert ? "inverted" : "not inverted");
        end
      end
    end
    unknown = 0;
    for (int cycle = length[i]; cycle < cycles[i]; cycle++) begin
      if ($isunknown(seen[i][cycle])) begin
        unknown++;
      end
    end
    return $sformatf("no shift count gives the pattern, %0d bits unknown", unknown);
  endfunction

  // RUN
  initial begin
    int passed;
    int failed;
    int wrong;
    logic invert;

    read_chains();
    make_patterns();
    fork
      shift(1'b0);
      shift(1'b1);
    join

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      invert = length[i] % 2;
      wrong = wrong_bits(i, length[i], invert);
      if (wrong == 0) begin
        $display("PASS chain %0d on %s, %0d flops: %0d bits out after %0d shifts, %s", i,
                 on_cfg_clk[i] ? "cfg_clk" : "clk", length[i], cycles[i] - length[i], length[i],
                 invert ? "inverted" : "not inverted");
        passed++;
      end else begin
        $display("FAIL chain %0d on %s, %0d flops: %0d of %0d bits wrong; %s", i, on_cfg_clk[i] ? "cfg_clk" : "clk",
                 length[i], wrong, cycles[i] - length[i], diagnosis(i));
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
