// Batch loader from s_axis into the loading bank, one beat a cycle.
module pue_stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         load_valid,
  input  logic [2:0]   load_bank,
  output logic         ld_valid,
  output logic [2:0]   ld_bank,
  output logic [7:0]   ld_addr,
  output logic [127:0] ld_data,
  output logic         load_done,
  output logic         framing_error
);

  logic         ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [7:0]   beat_index;    // address of the beat in the input register
  logic         last_index;
  logic         batch_full;    // no room for another beat of this batch

  // INPUT REGISTER
  assign s_axis_tready = ready & ~reset;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // READY
  // Ready is registered, so it drops one beat early: the beat that may be taken now already counts.
  // A taken beat is written in the next cycle and never waits, so the input register is the only storage.
  assign last_index = beat_index == 8'd255;
  assign batch_full = (last_index & (beat_valid | s_axis_tready)) | (beat_index == 8'd254 & beat_valid & s_axis_tready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= load_valid & ~batch_full;
    end
  end

  // BANK WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 8'd0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 8'd1;
    end
  end

  assign ld_valid = beat_valid;
  assign ld_bank = load_bank;
  assign ld_addr = beat_index;
  assign ld_data = beat_data;
  assign load_done = beat_valid & last_index;
  assign framing_error = beat_valid & (beat_last ^ last_index);

  // CHECKS
  beat_has_bank: assert property (@(posedge clk) disable iff (reset) beat_valid |-> load_valid);

endmodule
