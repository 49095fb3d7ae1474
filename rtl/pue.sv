// Precoder update engine: rank-1 downdates of stored precoders for idle lines.
module pue #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // INPUT STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // OUTPUT STREAM
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // PASS-THROUGH
  input  logic [511:0] pt_in_data,
  input  logic [15:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [15:0]  pt_out_side,

  // REGISTER PORT
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // STATUS
  output logic         status_busy,
  output logic         status_done,
  output logic         status_small_pivot,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BANKS = 6;

  // CORE RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // chains are stitched in the layout flow, which drives these outputs
  assign scan_out = 16'd0;

  // PASS-THROUGH
  pue_passthru u_passthru (
    .clk      (clk),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

  // REGISTER PORT
  logic        start;
  logic        clear;
  logic [8:0]  req_first_batch;
  logic [9:0]  req_batch_count;
  logic [3:0]  req_line_count;
  logic        req_source;
  logic [59:0] req_lines;
  logic        busy;
  logic        done;
  logic        error;
  logic [2:0]  error_code;
  logic        small_seen;
  logic [9:0]  progress;
  logic [15:0] small_count;
  logic [31:0] small_first;

  pue_regs u_regs (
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
    .clk                (clk),
    .reset              (reset),
    .start              (start),
    .clear              (clear),
    .req_first_batch    (req_first_batch),
    .req_batch_count    (req_batch_count),
    .req_line_count     (req_line_count),
    .req_source         (req_source),
    .req_lines          (req_lines),
    .busy               (busy),
    .done               (done),
    .error              (error),
    .error_code         (error_code),
    .small_seen         (small_seen),
    .progress           (progress),
    .small_count        (small_count),
    .small_first        (small_first),
    .lanes_ident        (8'(LANES))
  );

  // SEQUENCER
  logic         load_valid;
  logic [2:0]   load_bank;
  logic         load_done;
  logic         framing_error;
  logic         drain_valid;
  logic [2:0]   drain_bank;
  logic         drain_read_done;
  logic         drain_sent;
  logic         ur_valid;
  logic [2:0]   ur_bank;
  logic [7:0]   ur_addr;
  logic         col_valid;
  logic [2:0]   col_bank;
  logic [7:0]   col_addr;
  logic [1:0]   col_word;
  logic         col_first;
  logic         col_last;
  logic [3:0]   col_k;
  logic         col_set;
  logic         kw_valid;
  logic [2:0]   kw_bank;
  logic [7:0]   kw_addr;
  logic         kw_set;
  logic [1:0]   kw_word;
  logic         sel_valid;
  logic         sel_set;
  logic [1:0]   sel_word;
  logic         sel_half;
  logic         sel_first;
  logic         pack_load;
  logic         uw_valid;
  logic [2:0]   uw_bank;
  logic [7:0]   uw_addr;
  logic         scaled_valid;
  logic         scaled_set;
  logic         scaled_small;

  pue_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .reset           (reset),
    .start           (start),
    .clear           (clear),
    .req_first_batch (req_first_batch),
    .req_batch_count (req_batch_count),
    .req_line_count  (req_line_count),
    .req_source      (req_source),
    .req_lines       (req_lines),
    .busy            (busy),
    .done            (done),
    .error           (error),
    .error_code      (error_code),
    .small_seen      (small_seen),
    .progress        (progress),
    .small_count     (small_count),
    .small_first     (small_first),
    .load_valid      (load_valid),
    .load_bank       (load_bank),
    .load_done       (load_done),
    .framing_error   (framing_error),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_read_done (drain_read_done),
    .drain_sent      (drain_sent),
    .ur_valid        (ur_valid),
    .ur_bank         (ur_bank),
    .ur_addr         (ur_addr),
    .col_valid       (col_valid),
    .col_bank        (col_bank),
    .col_addr        (col_addr),
    .col_word        (col_word),
    .col_first       (col_first),
    .col_last        (col_last),
    .col_k           (col_k),
    .col_set         (col_set),
    .kw_valid        (kw_valid),
    .kw_bank         (kw_bank),
    .kw_addr         (kw_addr),
    .kw_set          (kw_set),
    .kw_word         (kw_word),
    .sel_valid       (sel_valid),
    .sel_set         (sel_set),
    .sel_word        (sel_word),
    .sel_half        (sel_half),
    .sel_first       (sel_first),
    .pack_load       (pack_load),
    .uw_valid        (uw_valid),
    .uw_bank         (uw_bank),
    .uw_addr         (uw_addr),
    .scaled_valid    (scaled_valid),
    .scaled_small    (scaled_small)
  );

  // STREAMS
  logic               ld_valid;
  logic [2:0]         ld_bank;
  logic [7:0]         ld_addr;
  logic [127:0]       ld_data;
  logic               dr_valid;
  logic [2:0]         dr_bank;
  logic [7:0]         dr_addr;
  logic [BANKS*128-1:0] bank_rdata;

  pue_stream_in u_stream_in (
    .clk           (clk),
    .reset         (reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .load_valid    (load_valid),
    .load_bank     (load_bank),
    .ld_valid      (ld_valid),
    .ld_bank       (ld_bank),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .load_done     (load_done),
    .framing_error (framing_error)
  );

  pue_stream_out u_stream_out (
    .clk             (clk),
    .reset           (reset),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .dr_valid        (dr_valid),
    .dr_bank         (dr_bank),
    .dr_addr         (dr_addr),
    .bank_rdata      (bank_rdata),
    .drain_read_done (drain_read_done),
    .drain_sent      (drain_sent),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // COLUMN SCALER
  logic [LANES*32-1:0] lane_c;
  logic [LANES-1:0]    lane_zero;
  logic [31:0]         lane_p;
  logic [127:0]        upd_word;
  logic                colk_valid;
  logic [2:0]          colk_bank;
  logic [7:0]          colk_addr;
  logic [127:0]        colk_data;

  pue_colscale #(
    .LANES (LANES)
  ) u_colscale (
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

  // UPDATE LANES
  logic [LANES*32-1:0] lane_y;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  row;
    logic [31:0] lane_x;
    logic        lane_valid;

    assign row = LANES == 2 ? 2'({sel_half, 1'b0}) + 2'(lane) : 2'(lane);
    assign lane_x = upd_word[row*32 +: 32];

    pue_lane #(
      .LANE (lane)
    ) u_lane (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .op_load   (sel_valid),
      .op_x      (lane_x),
      .op_c      (lane_c[lane*32 +: 32]),
      .op_p      (lane_p),
      .op_zero   (lane_zero[lane]),
      .res_valid (lane_valid),
      .res_y     (lane_y[lane*32 +: 32])
    );
  end

  // WORD PACK
  // At two lanes the first half waits here and the second half goes straight to the bank input register.
  logic [LANES*32-1:0] pack;
  logic [127:0]        uw_data;

  always_ff @(posedge clk) begin
    if (pack_load) begin
      pack <= lane_y;
    end
  end

  if (LANES == 2) begin : g_pack_two
    assign uw_data = {lane_y, pack};
  end else begin : g_pack_four
    assign uw_data = pack;
  end

  // BANK CROSSBAR AND SRAMS
  logic [BANKS-1:0]     bank_ce;
  logic [BANKS-1:0]     bank_we;
  logic [BANKS*8-1:0]   bank_addr;
  logic [BANKS*128-1:0] bank_wdata;

  pue_bank_xbar u_bank_xbar (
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
    .cr_valid   (col_valid),
    .cr_bank    (col_bank),
    .cr_addr    (col_addr),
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

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pue_sram u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank*8 +: 8]),
      .wdata   (bank_wdata[bank*128 +: 128]),
      .rdata   (bank_rdata[bank*128 +: 128])
    );
  end

endmodule
