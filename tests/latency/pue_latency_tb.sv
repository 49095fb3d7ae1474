// Latency of the element update and the pivot chain, measured at the SRAM pins.
module pue_latency_tb #(
  parameter int LANES = 2
);

  localparam int UPDATE_LIMIT = 8;
  localparam int PIVOT_LIMIT = 34;
  localparam int BANKS = 6;
  localparam int MAX_BEATS = 2048;
  localparam int QUEUE = 8;                   // per bank, requests not yet at the pins
  localparam int MAX_COLUMNS = 1024;
  localparam int WATCHDOG = 60000;            // clk cycles
  localparam int ACCESS_LIMIT = 200;          // cfg cycles
  localparam int REPORT_LIMIT = 10;

  // REGISTER ADDRESSES
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] FIRST_BATCH = 6'h01;
  localparam logic [5:0] BATCH_COUNT = 6'h02;
  localparam logic [5:0] LINE_COUNT = 6'h03;
  localparam logic [5:0] SOURCE = 6'h04;
  localparam logic [5:0] LINES_0 = 6'h05;
  localparam logic [5:0] LINES_1 = 6'h06;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] SMALL_COUNT = 6'h0A;
  localparam logic [5:0] IDENT = 6'h0F;

  // REQUEST KINDS
  localparam int KIND_LOAD = 0;
  localparam int KIND_DRAIN = 1;
  localparam int KIND_UPDATE_READ = 2;
  localparam int KIND_COLUMN_READ = 3;
  localparam int KIND_UPDATE_WRITE = 4;
  localparam int KIND_COLUMN_K_WRITE = 5;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // PORTS
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [511:0] pt_out_data;
  logic [15:0]  pt_out_side;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         status_busy;
  logic         status_done;
  logic         status_small_pivot;
  logic [15:0]  scan_out;

  pue #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .pt_in_data         (512'd0),
    .pt_in_side         (16'd0),
    .pt_out_data        (pt_out_data),
    .pt_out_side        (pt_out_side),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_small_pivot (status_small_pivot),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // STIMULUS
  logic [31:0]  request [8];
  logic [127:0] input_beats [MAX_BEATS];
  logic [127:0] expected_beats [MAX_BEATS];
  int           total_beats;
  int           expected_small;
  int           expected_columns;
  int           expected_updates;

  // BENCH STATE
  int     edge_count = 0;                     // number of the next rising clk edge
  logic   watching = 1'b0;
  int     passed = 0;
  int     failed = 0;
  int     access_errors = 0;

  always @(negedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic report_access(input string message);
    access_errors++;
    if (access_errors <= REPORT_LIMIT) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic check(input bit ok, input string name, input string figures);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, figures);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, figures);
    end
  endtask

  // INPUT STREAM
  int in_index = 0;
  logic streaming = 1'b0;

  assign s_axis_tvalid = streaming && in_index < total_beats;
  assign s_axis_tdata = input_beats[in_index % MAX_BEATS];
  assign s_axis_tlast = in_index % 256 == 255;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      in_index <= in_index + 1;
    end
  end

  // OUTPUT STREAM
  int out_index = 0;
  int out_mismatches = 0;

  always @(posedge clk) begin
    if (watching && m_axis_tvalid && m_axis_tready) begin
      if (out_index >= total_beats || m_axis_tdata !== expected_beats[out_index]) begin
        out_mismatches++;
        if (out_mismatches <= REPORT_LIMIT) begin
          $display("edge %0d: output beat %0d differs from the model", edge_count, out_index);
        end
      end
      out_index <= out_index + 1;
    end
  end

  // BANK REQUESTS
  // Every request the crossbar takes is queued on its bank, so each access at the pins knows its source.
  // The bank input register puts a request sampled at edge e on the pins at edge e+1.
  int          queue_kind [BANKS][QUEUE];
  logic [7:0]  queue_addr [BANKS][QUEUE];
  int          queue_edge [BANKS][QUEUE];
  int          queue_head [BANKS];
  int          queue_tail [BANKS];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      queue_head[b] = 0;
      queue_tail[b] = 0;
    end
  end

  task automatic push_request(input logic valid, input logic [2:0] bank, input logic [7:0] addr, input int kind);
    if (valid) begin
      if (int'(bank) >= BANKS) begin
        report_access($sformatf("request to bank %0d", bank));
      end else if (queue_tail[bank] - queue_head[bank] == QUEUE) begin
        report_access($sformatf("bank %0d: requests pile up without accesses", bank));
      end else begin
        queue_kind[bank][queue_tail[bank] % QUEUE] = kind;
        queue_addr[bank][queue_tail[bank] % QUEUE] = addr;
        queue_edge[bank][queue_tail[bank] % QUEUE] = edge_count;
        queue_tail[bank]++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      push_request(dut.u_bank_xbar.ld_valid, dut.u_bank_xbar.ld_bank, dut.u_bank_xbar.ld_addr, KIND_LOAD);
      push_request(dut.u_bank_xbar.dr_valid, dut.u_bank_xbar.dr_bank, dut.u_bank_xbar.dr_addr, KIND_DRAIN);
      push_request(dut.u_bank_xbar.ur_valid, dut.u_bank_xbar.ur_bank, dut.u_bank_xbar.ur_addr, KIND_UPDATE_READ);
      push_request(dut.u_bank_xbar.cr_valid, dut.u_bank_xbar.cr_bank, dut.u_bank_xbar.cr_addr, KIND_COLUMN_READ);
      push_request(dut.u_bank_xbar.uw_valid, dut.u_bank_xbar.uw_bank, dut.u_bank_xbar.uw_addr, KIND_UPDATE_WRITE);
      push_request(dut.u_bank_xbar.colk_valid, dut.u_bank_xbar.colk_bank, dut.u_bank_xbar.colk_addr,
                   KIND_COLUMN_K_WRITE);
    end
  end

  // UPDATE PAIRS
  logic       read_open [256];
  int         read_edge [256];
  int         read_bank [256];
  logic [3:0] tone_k [4];
  int         update_count = 0;
  int         update_min = 0;
  int         update_max = 0;

  initial begin
    for (int a = 0; a < 256; a++) begin
      read_open[a] = 1'b0;
    end
  end

  // PIVOT CHAIN
  int     diagonal_edge [MAX_COLUMNS];
  int     diagonal_count = 0;
  int     pivot_count = 0;
  int     pivot_min = 0;
  int     pivot_max = 0;

  // SRAM PINS
  // Runs at a rising edge of a macro's gated clock with ce high. The pins then hold what the macro samples.
  task automatic pin_access(input int bank, input logic we, input logic [7:0] addr);
    int         kind;
    int         slot;
    int         latency;
    logic [1:0] tone;
    logic [3:0] column;

    tone = addr[7:6];
    column = addr[5:2];
    while (queue_head[bank] != queue_tail[bank] && queue_edge[bank][queue_head[bank] % QUEUE] < edge_count - 1) begin
      report_access($sformatf("bank %0d: request to %02x never reached the pins", bank,
                              queue_addr[bank][queue_head[bank] % QUEUE]));
      queue_head[bank]++;
    end
    if (queue_head[bank] == queue_tail[bank] || queue_edge[bank][queue_head[bank] % QUEUE] != edge_count - 1) begin
      report_access($sformatf("bank %0d: access to %02x without a request", bank, addr));
      return;
    end
    slot = queue_head[bank] % QUEUE;
    kind = queue_kind[bank][slot];
    queue_head[bank]++;
    if (queue_addr[bank][slot] != addr || we != (kind == KIND_LOAD || kind == KIND_UPDATE_WRITE
                                                 || kind == KIND_COLUMN_K_WRITE)) begin
      report_access($sformatf("bank %0d: access to %02x (we %0d) is not its request", bank, addr, we));
      return;
    end

    case (kind)
      KIND_COLUMN_READ: begin
        // the diagonal is in word k/4 of column k
        if (addr[1:0] == column[3:2]) begin
          tone_k[tone] = column;
          if (diagonal_count < MAX_COLUMNS) begin
            diagonal_edge[diagonal_count] = edge_count;
          end
          diagonal_count++;
        end
      end
      KIND_UPDATE_READ: begin
        if (read_open[addr]) begin
          report_access($sformatf("bank %0d: word %02x read again before its update was written", bank, addr));
        end
        read_open[addr] = 1'b1;
        read_edge[addr] = edge_count;
        read_bank[addr] = bank;
      end
      KIND_UPDATE_WRITE: begin
        if (column == tone_k[tone]) begin
          report_access($sformatf("bank %0d: update write into column k at %02x", bank, addr));
        end else if (!read_open[addr] || read_bank[addr] == bank) begin
          report_access($sformatf("bank %0d: update write to %02x without its read in another bank", bank, addr));
        end else begin
          latency = edge_count - read_edge[addr];
          if (update_count == 0 || latency < update_min) begin
            update_min = latency;
          end
          if (update_count == 0 || latency > update_max) begin
            update_max = latency;
          end
          update_count++;
        end
        read_open[addr] = 1'b0;
      end
      KIND_COLUMN_K_WRITE: begin
        if (column != tone_k[tone]) begin
          report_access($sformatf("bank %0d: column k write outside column k at %02x", bank, addr));
        end
      end
      default: ;
    endcase
  endtask

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    always @(posedge dut.g_bank[b].u_sram.macro_clk) begin
      if (watching && dut.g_bank[b].u_sram.macro.ce_in) begin
        pin_access(b, dut.g_bank[b].u_sram.macro.we_in, dut.g_bank[b].u_sram.macro.addr_in);
      end
    end
  end

  // SCALED SET
  // The set's last value is written at the edge that samples product_valid with product_pair 7,
  // which is also the edge that raises scaled_valid.
  logic last_set_write;
  logic last_set_write_seen = 1'b0;
  int   status_errors = 0;

  assign last_set_write = dut.u_colscale.product_valid && dut.u_colscale.product_pair == 3'd7;

  always @(posedge clk) begin
    if (watching) begin
      if (dut.u_colscale.scaled_valid != last_set_write_seen) begin
        status_errors++;
        if (status_errors <= REPORT_LIMIT) begin
          $display("edge %0d: scaled_valid does not follow the last set write", edge_count);
        end
      end
      last_set_write_seen <= last_set_write;
      if (last_set_write) begin
        if (pivot_count >= diagonal_count || pivot_count >= MAX_COLUMNS) begin
          report_access("scaled set without a diagonal read");
        end else begin
          int chain;
          chain = edge_count - diagonal_edge[pivot_count];
          if (pivot_count == 0 || chain < pivot_min) begin
            pivot_min = chain;
          end
          if (pivot_count == 0 || chain > pivot_max) begin
            pivot_max = chain;
          end
        end
        pivot_count++;
      end
    end
  end

  // REGISTER PORT
  task automatic cfg_access(input logic we, input logic [5:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int cycles;

    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    cycles = 0;
    while (!cfg_ack) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        $fatal(1, "register access to %02x not acknowledged", addr);
      end
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic cfg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_read(input logic [5:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog: %0d cycles, %0d of %0d output beats", WATCHDOG, out_index, total_beats);
    $fatal(1, "time-out");
  end

  // SEQUENCE
  initial begin
    string folder;
    logic [31:0] ident;
    logic [31:0] status;
    logic [31:0] small_count;
    bit pending;

    if (!$value$plusargs("stimulus=%s", folder)) begin
      $fatal(1, "no +stimulus=FOLDER");
    end
    for (int n = 0; n < 8; n++) begin
      request[n] = 'x;
    end
    $readmemh({folder, "/request.hex"}, request);
    $readmemh({folder, "/input.hex"}, input_beats);
    $readmemh({folder, "/expected.hex"}, expected_beats);
    if ($isunknown(request[7])) begin
      $fatal(1, "request.hex in %s is incomplete", folder);
    end
    total_beats = 256 * int'(request[1]);
    expected_small = int'(request[5]);
    expected_columns = int'(request[6]);
    expected_updates = int'(request[7]);
    if (total_beats > MAX_BEATS || expected_columns > MAX_COLUMNS) begin
      $fatal(1, "workload larger than the bench");
    end

    // RESET
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    watching = 1'b1;

    // REQUEST
    cfg_read(IDENT, ident);
    cfg_write(FIRST_BATCH, request[0]);
    cfg_write(BATCH_COUNT, request[1]);
    cfg_write(LINE_COUNT, request[2]);
    cfg_write(SOURCE, 32'd0);
    cfg_write(LINES_0, request[3]);
    cfg_write(LINES_1, request[4]);
    streaming = 1'b1;
    cfg_write(CONTROL, 32'd1);

    // RUN
    wait (out_index == total_beats);
    pending = 1'b1;
    while (pending) begin
      cfg_read(STATUS, status);
      pending = status[0];
    end
    cfg_read(SMALL_COUNT, small_count);
    repeat (20) @(posedge clk);
    watching = 1'b0;

    for (int b = 0; b < BANKS; b++) begin
      if (queue_head[b] != queue_tail[b]) begin
        report_access($sformatf("bank %0d: %0d requests never reached the pins", b, queue_tail[b] - queue_head[b]));
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (read_open[a]) begin
        report_access($sformatf("word %02x: update read without its write", a));
      end
    end

    // RESULTS
    $display("LANES %0d, %0d batches, %0d columns, %0d update writes", LANES, request[1], diagonal_count,
             update_count);
    check(ident[7:0] == 8'(LANES), "ident", $sformatf("IDENT %08x", ident));
    check(access_errors == 0, "sram accesses", $sformatf("%0d accesses unlike their requests", access_errors));
    check(update_count == expected_updates && update_max <= UPDATE_LIMIT, "update latency",
          $sformatf("%0d of %0d writes, min %0d, max %0d cycles, limit %0d", update_count, expected_updates,
                    update_min, update_max, UPDATE_LIMIT));
    check(pivot_count == expected_columns && diagonal_count == expected_columns && status_errors == 0
          && pivot_max <= PIVOT_LIMIT, "pivot chain",
          $sformatf("%0d of %0d columns, min %0d, max %0d cycles, limit %0d", pivot_count, expected_columns,
                    pivot_min, pivot_max, PIVOT_LIMIT));
    check(out_mismatches == 0 && status[2:1] == 2'b01, "results",
          $sformatf("%0d of %0d beats differ, STATUS %02x", out_mismatches, total_beats, status));
    check(int'(small_count) == expected_small && status[3] == (expected_small != 0), "small pivot",
          $sformatf("SMALL_COUNT %0d, expected %0d", small_count, expected_small));

    if (update_count > 0) begin
      $display("FIGURE update_latency %0d", update_max);
    end
    if (pivot_count > 0) begin
      $display("FIGURE pivot_chain %0d", pivot_max);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "latency check failed");
    end
    $finish;
  end

endmodule
