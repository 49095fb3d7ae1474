// Element update lane: y = x - c * p with rounding and saturation.
module pue_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        op_load,
  input  logic [31:0] op_x,
  input  logic [31:0] op_c,
  input  logic [31:0] op_p,
  input  logic        op_zero,
  output logic        res_valid,
  output logic [31:0] res_y
);

  // Round half to even, saturate
  function automatic logic signed [15:0] round_saturate(input logic signed [32:0] value);
    logic signed [19:0] quotient;
    logic round_up;
    logic signed [20:0] rounded;
    quotient = value[32:13];
    round_up = value[12] & ((|value[11:0]) | value[13]);
    rounded = {quotient[19], quotient} + {20'd0, round_up};
    if (rounded > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Subtract, saturate
  function automatic logic signed [15:0] subtract_saturate(input logic signed [15:0] minuend,
                                                           input logic signed [15:0] subtrahend);
    logic signed [16:0] difference;
    difference = minuend - subtrahend;
    if (difference[16] != difference[15]) begin
      return {difference[16], {15{~difference[16]}}};
    end
    return difference[15:0];
  endfunction

  // VALID PIPELINE
  // Valid flops run on the free clock, so a reset reaches them while the lane clock is gated off.
  logic valid_e2;
  logic valid_e3;
  logic valid_e4;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      valid_e2 <= op_load;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      res_valid <= valid_e4;
    end
  end

  // A load that no reset meets is valid in the result register three edges later.
  assert property (@(posedge clk) disable iff (reset)
      res_valid == ($past(op_load, 4) && !$past(reset, 4) && !$past(reset, 3) && !$past(reset, 2) && !$past(reset, 1)))
    else $error("lane %0d: result valid out of step with its load", LANE);

  // CLOCK GATE
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = op_load | valid_e2 | valid_e3 | valid_e4;

  pue_clock_gate gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // E2 OPERAND REGISTERS
  logic [31:0] x_e2;
  logic [31:0] c_e2;
  logic [31:0] p_e2;
  logic        zero_e2;

  always_ff @(posedge lane_clk) begin
    x_e2 <= op_x;
    c_e2 <= op_c;
    p_e2 <= op_p;
    zero_e2 <= op_zero;
  end

  // E3 PARTIAL PRODUCT SUMS
  // Each product is split on the byte boundary of p so that the multiply spans E3 and E4.
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;
  logic signed [8:0]  p_re_low;
  logic signed [8:0]  p_im_low;
  logic signed [7:0]  p_re_high;
  logic signed [7:0]  p_im_high;
  logic signed [25:0] part_re_low;
  logic signed [25:0] part_im_low;
  logic signed [24:0] part_re_high;
  logic signed [24:0] part_im_high;

  assign c_re = c_e2[15:0];
  assign c_im = c_e2[31:16];
  assign p_re_low = {1'b0, p_e2[7:0]};
  assign p_im_low = {1'b0, p_e2[23:16]};
  assign p_re_high = p_e2[15:8];
  assign p_im_high = p_e2[31:24];
  assign part_re_low = c_re * p_re_low - c_im * p_im_low;
  assign part_im_low = c_re * p_im_low + c_im * p_re_low;
  assign part_re_high = c_re * p_re_high - c_im * p_im_high;
  assign part_im_high = c_re * p_im_high + c_im * p_re_high;

  logic signed [25:0] part_re_low_e3;
  logic signed [25:0] part_im_low_e3;
  logic signed [24:0] part_re_high_e3;
  logic signed [24:0] part_im_high_e3;
  logic [31:0]        x_e3;
  logic               zero_e3;

  always_ff @(posedge lane_clk) begin
    part_re_low_e3 <= part_re_low;
    part_im_low_e3 <= part_im_low;
    part_re_high_e3 <= part_re_high;
    part_im_high_e3 <= part_im_high;
    x_e3 <= x_e2;
    zero_e3 <= zero_e2;
  end

  // E4 PRODUCT SUM, ROUND, SATURATE
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign sum_re = (33'(part_re_high_e3) <<< 8) + 33'(part_re_low_e3);
  assign sum_im = (33'(part_im_high_e3) <<< 8) + 33'(part_im_low_e3);

  logic signed [15:0] m_re_e4;
  logic signed [15:0] m_im_e4;
  logic [31:0]        x_e4;
  logic               zero_e4;

  always_ff @(posedge lane_clk) begin
    m_re_e4 <= round_saturate(sum_re);
    m_im_e4 <= round_saturate(sum_im);
    x_e4 <= x_e3;
    zero_e4 <= zero_e3;
  end

  // E5 RESULT REGISTER
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign y_re = subtract_saturate(x_e4[15:0], m_re_e4);
  assign y_im = subtract_saturate(x_e4[31:16], m_im_e4);

  always_ff @(posedge lane_clk) begin
    res_y <= zero_e4 ? 32'd0 : {y_im, y_re};
  end

endmodule
