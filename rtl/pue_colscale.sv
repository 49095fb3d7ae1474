// Column scaler: column capture, pivot, scaled-column sets and lane operand select.
module pue_colscale #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [6*128-1:0]       bank_rdata,

  // COLUMN READS
  input  logic                   col_valid,
  input  logic [2:0]             col_bank,
  input  logic [1:0]             col_word,
  input  logic                   col_first,
  input  logic                   col_last,
  input  logic [3:0]             col_k,
  input  logic                   col_set,

  // LANE OPERAND SELECT
  input  logic                   sel_valid,
  input  logic                   sel_set,
  input  logic [1:0]             sel_word,
  input  logic                   sel_half,
  input  logic                   sel_first,
  input  logic [127:0]           upd_word,
  output logic [LANES*32-1:0]    lane_c,
  output logic [LANES-1:0]       lane_zero,
  output logic [31:0]            lane_p,

  // COLUMN K WRITES
  input  logic                   kw_valid,
  input  logic [2:0]             kw_bank,
  input  logic [7:0]             kw_addr,
  input  logic                   kw_set,
  input  logic [1:0]             kw_word,
  output logic                   colk_valid,
  output logic [2:0]             colk_bank,
  output logic [7:0]             colk_addr,
  output logic [127:0]           colk_data,

  // STATUS
  output logic                   scaled_valid,
  output logic                   scaled_set,
  output logic                   scaled_small
);

  // Edges from the SRAM read of the diagonal to the last value of the set
  localparam int PIVOT_CHAIN = 20;
  // LATENCY of pue_pivot
  localparam int PIVOT_LATENCY = 9;

  // Shift right by 15 with round half to even, then clamp to 16 bits.
  function automatic logic [15:0] round_saturate(input logic signed [34:0] value);
    logic signed [19:0] quotient;
    logic round_up;
    logic signed [20:0] rounded;
    quotient = value[34:15];
    round_up = value[14] & ((|value[13:0]) | value[15]);
    rounded = {quotient[19], quotient} + {20'd0, round_up};
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // COLUMN READ TAGS
  // Request at n, bank input register at n+1, SRAM read at n+2.
  logic       issued_valid;
  logic [2:0] issued_bank;
  logic [1:0] issued_word;
  logic       issued_first;
  logic       issued_last;
  logic [3:0] issued_k;
  logic       issued_set;
  logic       access_valid;
  logic [2:0] access_bank;
  logic [1:0] access_word;
  logic       access_first;
  logic       access_last;
  logic [3:0] access_k;
  logic       access_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      issued_valid <= col_valid;
      access_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= col_bank;
    issued_word <= col_word;
    issued_first <= col_first;
    issued_last <= col_last;
    issued_k <= col_k;
    issued_set <= col_set;
    access_bank <= issued_bank;
    access_word <= issued_word;
    access_first <= issued_first;
    access_last <= issued_last;
    access_k <= issued_k;
    access_set <= issued_set;
  end

  // RAW COLUMN CAPTURE
  // The read mux output is registered straight into its word of the capture at n+3.
  logic [127:0]          read_word;
  logic [3:0][3:0][31:0] raw;
  logic                  diag_valid;
  logic [3:0]            column_k;
  logic                  column_set;

  always_comb begin
    read_word = bank_rdata[127:0];
    for (int bank = 1; bank < 6; bank++) begin
      if (access_bank == 3'(bank)) begin
        read_word = bank_rdata[128*bank +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      raw[access_word] <= read_word;
    end
    if (access_valid && access_first) begin
      column_k <= access_k;
      column_set <= access_set;
    end
  end

  // column_complete only serves the assertions
  logic column_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      diag_valid <= 1'b0;
      column_complete <= 1'b0;
    end else begin
      diag_valid <= access_valid && access_first;
      if (access_valid) begin
        column_complete <= access_last;
      end
    end
  end

  // PIVOT
  // Its outputs hold until the next diagonal, so the products read them directly.
  logic        pivot_valid;
  logic [17:0] pivot_re;
  logic [17:0] pivot_im;
  logic        pivot_small;

  pue_pivot pivot (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (diag_valid),
    .in_diag   (raw[column_k[3:2]][column_k[1:0]]),
    .out_valid (pivot_valid),
    .r_re      (pivot_re),
    .r_im      (pivot_im),
    .out_small (pivot_small)
  );

  // The pivot gives r = 0 for a small pivot. Scaling by r = 1 then passes the raw column through the products.
  logic signed [17:0] r_re;
  logic signed [17:0] r_im;

  assign r_re = pivot_re | {2'b00, pivot_small, 15'd0};
  assign r_im = pivot_im;

  // PAIR SEQUENCE
  // Rows 2*pair and 2*pair+1 are selected in the eight cycles from the pivot result on.
  logic       pair_busy;
  logic [2:0] pair;
  logic       pair_select;

  assign pair_select = pivot_valid || pair_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_busy <= 1'b0;
      pair <= 3'd0;
    end else if (pair_select) begin
      pair_busy <= pair != 3'd7;
      pair <= pair + 3'd1;
    end
  end

  // OPERAND REGISTER
  logic             operand_valid;
  logic [2:0]       operand_pair;
  logic [1:0][31:0] operand;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pair_select;
    end
  end

  always_ff @(posedge clk) begin
    operand_pair <= pair;
    operand[0] <= raw[pair[2:1]][{pair[0], 1'b0}];
    operand[1] <= raw[pair[2:1]][{pair[0], 1'b1}];
  end

  // PARTIAL PRODUCT SUMS
  // r is split on bit 9, so each part of c is the sum of a high and a low partial sum of two products.
  logic signed [9:0] r_re_low;
  logic signed [9:0] r_im_low;
  logic signed [8:0] r_re_high;
  logic signed [8:0] r_im_high;

  assign r_re_low = {1'b0, r_re[8:0]};
  assign r_im_low = {1'b0, r_im[8:0]};
  assign r_re_high = r_re[17:9];
  assign r_im_high = r_im[17:9];

  logic             product_valid;
  logic [2:0]       product_pair;
  logic [1:0][25:0] part_re_low;
  logic [1:0][25:0] part_im_low;
  logic [1:0][25:0] part_re_high;
  logic [1:0][25:0] part_im_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_product
    logic signed [15:0] p_re;
    logic signed [15:0] p_im;
    logic signed [25:0] re_re_low;
    logic signed [25:0] im_im_low;
    logic signed [25:0] re_im_low;
    logic signed [25:0] im_re_low;
    logic signed [25:0] re_re_high;
    logic signed [25:0] im_im_high;
    logic signed [25:0] re_im_high;
    logic signed [25:0] im_re_high;

    assign p_re = operand[row][15:0];
    assign p_im = operand[row][31:16];
    assign re_re_low = p_re * r_re_low;
    assign im_im_low = p_im * r_im_low;
    assign re_im_low = p_re * r_im_low;
    assign im_re_low = p_im * r_re_low;
    assign re_re_high = p_re * r_re_high;
    assign im_im_high = p_im * r_im_high;
    assign re_im_high = p_re * r_im_high;
    assign im_re_high = p_im * r_re_high;

    always_ff @(posedge clk) begin
      part_re_low[row] <= re_re_low - im_im_low;
      part_im_low[row] <= re_im_low + im_re_low;
      part_re_high[row] <= re_re_high - im_im_high;
      part_im_high[row] <= re_im_high + im_re_high;
    end
  end

  always_ff @(posedge clk) begin
    product_pair <= operand_pair;
  end

  // SCALED-COLUMN SETS
  logic [1:0][31:0]       scaled;
  logic [1:0][15:0][31:0] set_value;
  logic [1:0][3:0]        set_k;
  logic [1:0]             set_small;

  for (genvar row = 0; row < 2; row++) begin : g_round
    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;

    assign sum_re = (35'($signed(part_re_high[row])) <<< 9) + 35'($signed(part_re_low[row]));
    assign sum_im = (35'($signed(part_im_high[row])) <<< 9) + 35'($signed(part_im_low[row]));
    assign scaled[row] = {round_saturate(sum_im), round_saturate(sum_re)};
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (product_valid && entry / 2 == int'(product_pair)) begin
        set_value[column_set][entry] <= scaled[entry % 2];
      end
    end
    if (product_valid && product_pair == 3'd7) begin
      set_k[column_set] <= column_k;
      set_small[column_set] <= pivot_small;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid && product_pair == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    scaled_set <= column_set;
    scaled_small <= pivot_small;
  end

  // LANE OPERAND SELECT
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] row;

    if (LANES == 2) begin : g_half
      assign row = {sel_word, sel_half, 1'(lane)};
    end else begin : g_full
      assign row = {sel_word, 2'(lane)};
    end

    assign lane_c[32*lane +: 32] = set_small[sel_set] ? 32'd0 : set_value[sel_set][row];
    assign lane_zero[lane] = !set_small[sel_set] && row == set_k[sel_set];
  end

  // PIVOT ROW
  logic [31:0] pivot_row;
  logic [1:0]  sel_coefficient;

  assign sel_coefficient = set_k[sel_set][1:0];
  assign lane_p = sel_first ? upd_word[32*sel_coefficient +: 32] : pivot_row;

  always_ff @(posedge clk) begin
    if (sel_valid && sel_first) begin
      pivot_row <= lane_p;
    end
  end

  // COLUMN K WRITE
  // Zeros for a scaled column, the raw column for a small pivot.
  always_ff @(posedge clk) begin
    if (reset) begin
      colk_valid <= 1'b0;
    end else begin
      colk_valid <= kw_valid;
    end
  end

  always_ff @(posedge clk) begin
    colk_bank <= kw_bank;
    colk_addr <= kw_addr;
    colk_data <= set_small[kw_set] ? set_value[kw_set][4*kw_word +: 4] : 128'd0;
  end

  // ASSERTIONS
  // The chain in three steps: request to capture, pivot, products.
  assert property (@(posedge clk) disable iff (reset) diag_valid |-> $past(col_valid && col_first, 3))
    else $error("diagonal not captured 3 cycles after its request");

  assert property (@(posedge clk) disable iff (reset) pivot_valid |-> $past(diag_valid, PIVOT_LATENCY))
    else $error("pivot result not %0d cycles after the diagonal", PIVOT_LATENCY);

  assert property (@(posedge clk) disable iff (reset)
      scaled_valid |-> $past(pivot_valid, PIVOT_CHAIN - PIVOT_LATENCY - 1))
    else $error("scaled column not complete %0d cycles after the diagonal's read", PIVOT_CHAIN);

  assert property (@(posedge clk) PIVOT_CHAIN <= 34)
    else $error("pivot chain of %0d cycles is over 34", PIVOT_CHAIN);

  // The capture and the column's k and set stay in use until the set is complete.
  assert property (@(posedge clk) disable iff (reset)
      access_valid |-> !(pair_select || operand_valid || product_valid))
    else $error("column word read while the products run");

  assert property (@(posedge clk) disable iff (reset) pivot_valid |-> column_complete)
    else $error("products start before the last column word is captured");

  if (LANES == 4) begin : g_whole_words
    assert property (@(posedge clk) disable iff (reset) sel_valid |-> !sel_half)
      else $error("half select at four lanes");
  end

endmodule
