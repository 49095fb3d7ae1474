// Pivot unit: reciprocal of the diagonal by seed table and one Newton-Raphson step.
module pue_pivot (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] in_diag,
  output logic        out_valid,
  output logic [17:0] r_re,
  output logic [17:0] r_im,
  output logic        out_small
);

  localparam int LATENCY = 9;

  // Shift right by 12 - s with round half to even, negate if asked, then clamp to 18 bits.
  // Bits below the value's own LSB are summed up in sticky_low.
  function automatic logic [17:0] denormalize(input logic signed [25:0] value, input logic sticky_low,
                                              input logic [2:0] s, input logic negate);
    logic [4:0] amount;
    logic signed [20:0] quotient;
    logic [25:0] below_half;
    logic round_up;
    logic signed [21:0] rounded;
    amount = 5'd12 - 5'(s);
    quotient = 21'(value >>> amount);
    below_half = value & ((26'd1 << (amount - 5'd1)) - 26'd1);
    round_up = value[amount - 5'd1] & (sticky_low | (below_half != 26'd0) | quotient[0]);
    // -(q + u) = ~q + ~u in two's complement
    if (negate) begin
      rounded = ~22'(quotient) + 22'(!round_up);
    end else begin
      rounded = 22'(quotient) + 22'(round_up);
    end
    if (rounded > 22'sd131071) begin
      return 18'h1ffff;
    end
    if (rounded < -22'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  // VALID PIPELINE
  logic [LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

  assert property (@(posedge clk) disable iff (reset) out_valid |-> $past(in_valid, LATENCY))
    else $error("pivot result not %0d cycles after its input", LATENCY);

  // Only the input register has an enable. Every later stage is a function of it alone, so each stage holds
  // its value until the next input, and a stage may read any earlier one. Inputs must be LATENCY cycles apart.
  assert property (@(posedge clk) disable iff (reset) in_valid |-> valid[LATENCY-1:1] == '0)
    else $error("pivot input within %0d cycles of the previous one", LATENCY);

  // STAGE 1: INPUT REGISTER
  logic signed [15:0] a;
  logic signed [15:0] b;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a <= in_diag[15:0];
      b <= in_diag[31:16];
    end
  end

  // STAGE 2: SQUARES
  logic [30:0] a_square;
  logic [30:0] b_square;

  always_ff @(posedge clk) begin
    a_square <= a * a;
    b_square <= b * b;
  end

  // STAGE 3: MAGNITUDE, THRESHOLD, NORMALIZE
  // For a small pivot x and s are left as found, because its result is zeroed at the output.
  logic [31:0] m;
  logic [2:0]  s_found;
  logic [16:0] x_found;
  logic [16:0] x_fraction;
  logic [2:0]  s;
  logic        small_found;
  logic        small_flag;

  assign m = {1'b0, a_square} + {1'b0, b_square};
  assign small_found = m[31:24] == 8'd0;

  always_comb begin
    casez (m[31:24])
      8'b1???????: s_found = 3'd0;
      8'b01??????: s_found = 3'd1;
      8'b001?????: s_found = 3'd2;
      8'b0001????: s_found = 3'd3;
      8'b00001???: s_found = 3'd4;
      8'b000001??: s_found = 3'd5;
      8'b0000001?: s_found = 3'd6;
      default:     s_found = 3'd7;
    endcase
  end

  assign x_found = 17'((m << s_found) >> 14);

  always_ff @(posedge clk) begin
    x_fraction <= x_found;
    s <= s_found;
    small_flag <= small_found;
  end

  // STAGE 4: SEED
  logic [11:0] seed;
  logic [11:0] y0;

  pue_seed_table seed_table (
    .index (x_fraction[16:9]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    y0 <= seed;
  end

  // STAGE 5: T = X * Y0
  // x = mn[31:14] has its leading one at bit 17.
  // ef = (2^30 - t) >> 11 is kept as ~t[29:11] plus one if t[10:0] is zero.
  logic [29:0] t;
  logic [18:0] t_high_inverted;
  logic        t_low_zero;

  assign t = {1'b1, x_fraction} * y0;

  always_ff @(posedge clk) begin
    t_high_inverted <= ~t[29:11];
    t_low_zero <= t[10:0] == 11'd0;
  end

  // STAGE 6: Y1 = (Y0 * EF) >> 10
  logic [30:0] y_inverted_product;
  logic [30:0] y_product;
  logic [20:0] y1;

  assign y_inverted_product = y0 * t_high_inverted;
  assign y_product = y_inverted_product + (t_low_zero ? 31'(y0) : 31'd0);

  always_ff @(posedge clk) begin
    y1 <= 21'(y_product >> 10);
  end

  // STAGE 7: PARTIAL PRODUCTS OF A * Y1 AND B * Y1
  // Split on bit 11 of y1. Bits 10:0 of the low product lie below the rounding point, so only their OR is kept.
  logic signed [11:0] y1_low;
  logic signed [10:0] y1_high;
  logic signed [26:0] a_low_product;
  logic signed [26:0] b_low_product;
  logic signed [25:0] a_high_product;
  logic signed [25:0] b_high_product;
  logic signed [15:0] a_low;
  logic signed [15:0] b_low;
  logic signed [25:0] a_high;
  logic signed [25:0] b_high;
  logic               a_sticky;
  logic               b_sticky;

  assign y1_low = {1'b0, y1[10:0]};
  assign y1_high = {1'b0, y1[20:11]};
  assign a_low_product = a * y1_low;
  assign b_low_product = b * y1_low;
  assign a_high_product = a * y1_high;
  assign b_high_product = b * y1_high;

  always_ff @(posedge clk) begin
    a_low <= a_low_product[26:11];
    b_low <= b_low_product[26:11];
    a_high <= a_high_product;
    b_high <= b_high_product;
    a_sticky <= a_low_product[10:0] != 11'd0;
    b_sticky <= b_low_product[10:0] != 11'd0;
  end

  // STAGE 8: PRODUCT SUMS
  // a_scaled = (a * y1) >>> 11
  logic signed [25:0] a_scaled;
  logic signed [25:0] b_scaled;

  always_ff @(posedge clk) begin
    a_scaled <= a_high + 26'(a_low);
    b_scaled <= b_high + 26'(b_low);
  end

  // STAGE 9: DENORMALIZE, ROUND, SATURATE
  always_ff @(posedge clk) begin
    r_re <= small_flag ? 18'd0 : denormalize(a_scaled, a_sticky, s, 1'b0);
    r_im <= small_flag ? 18'd0 : denormalize(b_scaled, b_sticky, s, 1'b1);
    out_small <= small_flag;
  end

endmodule
