// Register port on cfg_clk with a four-phase handshake into the core register file.
module pue_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_small_pivot,
  input  logic        clk,
  input  logic        reset,
  output logic        start,
  output logic        clear,
  output logic [8:0]  req_first_batch,
  output logic [9:0]  req_batch_count,
  output logic [3:0]  req_line_count,
  output logic        req_source,
  output logic [59:0] req_lines,
  input  logic        busy,
  input  logic        done,
  input  logic        error,
  input  logic [2:0]  error_code,
  input  logic        small_seen,
  input  logic [9:0]  progress,
  input  logic [15:0] small_count,
  input  logic [31:0] small_first,
  input  logic [7:0]  lanes_ident
);

  // REGISTER MAP
  localparam logic [5:0]  CONTROL = 6'h00;
  localparam logic [5:0]  FIRST_BATCH = 6'h01;
  localparam logic [5:0]  BATCH_COUNT = 6'h02;
  localparam logic [5:0]  LINE_COUNT = 6'h03;
  localparam logic [5:0]  SOURCE = 6'h04;
  localparam logic [5:0]  LINES_0 = 6'h05;
  localparam logic [5:0]  LINES_1 = 6'h06;
  localparam logic [5:0]  STATUS = 6'h08;
  localparam logic [5:0]  PROGRESS = 6'h09;
  localparam logic [5:0]  SMALL_COUNT = 6'h0A;
  localparam logic [5:0]  SMALL_FIRST = 6'h0B;
  localparam logic [5:0]  IDENT = 6'h0F;
  localparam logic [31:0] SMALL_FIRST_FIELDS = 32'h800F_FDFF;
  localparam logic [23:0] IDENT_TAG = 24'h505545;

  logic        cfg_reset;
  logic        request;           // captured access, synchronized into clk
  logic        request_we;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;          // core acknowledge in cfg_clk
  logic        acknowledged;      // access done, waiting for cfg_req to fall
  logic        capture;
  logic        complete;
  logic        retire;
  logic        request_seen;      // request in clk
  logic        core_ack;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] read_data;

  // CFG RESET
  always_ff @(posedge cfg_clk) begin
    cfg_reset <= ~cfg_rst_n;
  end

  // CFG HANDSHAKE
  // A new access is captured only once the acknowledge of the last one has fallen, so a cfg reset
  // in mid-access cannot let that acknowledge complete the next access.
  assign capture = cfg_req & ~request & ~ack_seen & ~cfg_reset;
  assign complete = request & ~acknowledged & ack_seen;
  assign retire = acknowledged & ~cfg_req;

  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (retire) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      acknowledged <= 1'b0;
    end else if (complete) begin
      acknowledged <= 1'b1;
    end else if (retire) begin
      acknowledged <= 1'b0;
    end
  end

  // The reset is registered, so it clears the acknowledge one edge late. Forcing the port low from
  // the edge that samples cfg_rst_n keeps a host that requests in the first cycle after a one-cycle
  // reset from taking the old acknowledge as its own.
  assign cfg_ack = acknowledged & ~cfg_reset;

  always_ff @(posedge cfg_clk) begin
    if (complete) begin
      cfg_rdata <= read_data;
    end
  end

  // HANDSHAKE SYNCHRONIZERS
  // Neither takes a reset: a reset of one side must not hide the other side's level, or an access
  // could run twice or complete without running.
  pue_sync request_synchronizer (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  pue_sync ack_synchronizer (
    .clk   (cfg_clk),
    .reset (1'b0),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // CORE HANDSHAKE
  // The acknowledge follows the request down even in core reset, and rises only out of reset, so an
  // access taken before a core reset completes once and one arriving during it waits.
  assign access = request_seen & ~core_ack & ~reset;
  assign write = access & request_we;

  always_ff @(posedge clk) begin
    if (~request_seen) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      req_first_batch <= '0;
      req_batch_count <= '0;
      req_line_count <= '0;
      req_source <= 1'b0;
      req_lines <= '0;
    end else if (write) begin
      case (request_addr)
        FIRST_BATCH: req_first_batch <= request_wdata[8:0];
        BATCH_COUNT: req_batch_count <= request_wdata[9:0];
        LINE_COUNT: req_line_count <= request_wdata[3:0];
        SOURCE: req_source <= request_wdata[0];
        LINES_0: req_lines[31:0] <= request_wdata;
        LINES_1: req_lines[59:32] <= request_wdata[27:0];
        default: ;
      endcase
    end
  end

  // CONTROL PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      clear <= 1'b0;
    end else begin
      start <= write & (request_addr == CONTROL) & request_wdata[0];
      clear <= write & (request_addr == CONTROL) & request_wdata[1];
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (request_addr)
      FIRST_BATCH: read_value[8:0] = req_first_batch;
      BATCH_COUNT: read_value[9:0] = req_batch_count;
      LINE_COUNT: read_value[3:0] = req_line_count;
      SOURCE: read_value[0] = req_source;
      LINES_0: read_value = req_lines[31:0];
      LINES_1: read_value[27:0] = req_lines[59:32];
      STATUS: read_value[6:0] = {error_code, small_seen, error, done, busy};
      PROGRESS: read_value[9:0] = progress;
      SMALL_COUNT: read_value[15:0] = small_count;
      SMALL_FIRST: read_value = small_first & SMALL_FIRST_FIELDS;
      IDENT: read_value = {IDENT_TAG, lanes_ident};
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access & ~request_we) begin
      read_data <= read_value;
    end
  end

  // STATUS
  pue_sync busy_synchronizer (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (busy),
    .q     (status_busy)
  );

  pue_sync done_synchronizer (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (done),
    .q     (status_done)
  );

  pue_sync small_pivot_synchronizer (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (small_seen),
    .q     (status_small_pivot)
  );

endmodule
