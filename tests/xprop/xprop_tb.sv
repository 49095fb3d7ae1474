// Four-state check that no control output of pue is unknown once the resets have acted.
module xprop_tb #(
  parameter int LANES = 4,
  parameter bit NETLIST = 1'b0               // the netlist takes no parameters
);

  localparam realtime CLK_PERIOD = 1ns;
  localparam realtime CFG_PERIOD = 5ns;
  localparam int RESET_CYCLES = 4;            // cfg_clk cycles with both resets low
  localparam int SETTLE_CYCLES = 4;           // cfg_clk cycles from the release to the first access
  localparam int ACCESS_LIMIT = 100;          // cfg_clk cycles
  localparam int OUTPUTS = 7;
  localparam logic [5:0] FIRST_BATCH = 6'h01;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] IDENT = 6'h0F;
  localparam logic [23:0] IDENT_TAG = 24'h505545;
  localparam logic [31:0] BATCH_VALUE = 32'h0000_0155;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3ns;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // DESIGN
  // Inputs that no valid or request qualifies are held unknown, so the control outputs must not follow them.
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'bx;
  logic [5:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [511:0] pt_out_data;
  logic [15:0]  pt_out_side;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         status_busy;
  logic         status_done;
  logic         status_small_pivot;
  logic [15:0]  scan_out;

  if (NETLIST) begin : g_netlist
    pue dut (.*, .s_axis_tdata('x), .s_axis_tlast(1'bx), .pt_in_data('x), .pt_in_side('x), .scan_en(1'b0),
             .scan_in('x));
  end else begin : g_rtl
    pue #(.LANES(LANES)) dut (.*, .s_axis_tdata('x), .s_axis_tlast(1'bx), .pt_in_data('x), .pt_in_side('x),
                              .scan_en(1'b0), .scan_in('x));
  end

  // CONTROL OUTPUTS
  // Checked at every falling edge of their clock from the given edge of reset on. The outputs that the
  // registered reset forces low count from the first edge, the flops that it clears from the second.
  // scan_out is not among them, since with scan_en low it shows the last flop of a chain, which may hold
  // data and have no reset.
  logic [OUTPUTS-1:0] control;
  string              name [OUTPUTS];
  logic               on_cfg_clk [OUTPUTS];
  int                 first_edge [OUTPUTS];
  int                 samples [OUTPUTS];
  int                 unknown [OUTPUTS];
  realtime            first_unknown [OUTPUTS];
  int                 reset_edges [2];

  assign control = {status_small_pivot, status_done, status_busy, cfg_ack, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  initial begin
    name = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "cfg_ack", "status_busy", "status_done",
             "status_small_pivot"};
    on_cfg_clk = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
    first_edge = '{1, 1, 2, 1, 2, 2, 2};
    samples = '{default: 0};
    unknown = '{default: 0};
    reset_edges = '{0, 0};
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges[0] <= reset_edges[0] + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      reset_edges[1] <= reset_edges[1] + 1;
    end
  end

  function automatic void sample(input logic domain);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (on_cfg_clk[i] == domain && reset_edges[domain] >= first_edge[i]) begin
        samples[i]++;
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    sample(1'b0);
  end

  // cfg_rdata is data, but it must be known whenever cfg_ack says it is valid.
  int rdata_samples = 0;
  int rdata_unknown = 0;

  always @(negedge cfg_clk) begin
    sample(1'b1);
    if (cfg_ack === 1'b1) begin
      rdata_samples++;
      if ($isunknown(cfg_rdata)) begin
        rdata_unknown++;
      end
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic we, input logic [5:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                        output bit completed);
    completed = 1'b0;
    rdata = 'x;
    @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        completed = 1'b1;
        break;
      end
    end
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    if (completed) begin
      completed = 1'b0;
      for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
        @(negedge cfg_clk);
        if (cfg_ack === 1'b0) begin
          completed = 1'b1;
          break;
        end
      end
    end
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void result(input bit pass, input string text);
    $display("%s %s", pass ? "PASS" : "FAIL", text);
    if (pass) begin
      passed++;
    end else begin
      failed++;
    end
  endfunction

  function automatic void check_read(input string what, input bit completed, input logic [31:0] value,
                                     input logic [31:0] expected);
    if (!completed) begin
      result(1'b0, $sformatf("%s: the access did not complete within %0d cfg_clk cycles", what, ACCESS_LIMIT));
    end else begin
      result(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
    end
  endfunction

  // RUN
  initial begin
    logic [31:0] value;
    bit completed;

    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge cfg_clk);

    access(1'b0, IDENT, 'x, value, completed);
    check_read("IDENT", completed, value, {IDENT_TAG, 8'(LANES)});
    access(1'b1, FIRST_BATCH, BATCH_VALUE, value, completed);
    result(completed, "FIRST_BATCH write completes");
    access(1'b0, FIRST_BATCH, 'x, value, completed);
    check_read("FIRST_BATCH read back", completed, value, BATCH_VALUE);
    access(1'b0, STATUS, 'x, value, completed);
    check_read("STATUS after reset", completed, value, 32'd0);
    repeat (SETTLE_CYCLES) @(negedge cfg_clk);

    result(rdata_samples > 0 && rdata_unknown == 0,
           $sformatf("cfg_rdata known while cfg_ack is high: %0d unknown of %0d samples", rdata_unknown,
                     rdata_samples));
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        result(samples[i] > 0, $sformatf("%s known at all %0d samples from %s edge %0d of reset on", name[i],
                                         samples[i], on_cfg_clk[i] ? "cfg_clk" : "clk", first_edge[i]));
      end else begin
        result(1'b0, $sformatf("%s unknown at %0d of %0d samples from %s edge %0d of reset on, first at %0.1f ns",
                               name[i], unknown[i], samples[i], on_cfg_clk[i] ? "cfg_clk" : "clk", first_edge[i],
                               first_unknown[i] / 1ns));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
