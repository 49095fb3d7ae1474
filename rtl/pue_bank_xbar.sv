// Bank crossbar: per-bank input registers and the update read-data register.
module pue_bank_xbar (
  input  logic           clk,
  input  logic           reset,
  input  logic           ld_valid,
  input  logic [2:0]     ld_bank,
  input  logic [7:0]     ld_addr,
  input  logic [127:0]   ld_data,
  input  logic           dr_valid,
  input  logic [2:0]     dr_bank,
  input  logic [7:0]     dr_addr,
  input  logic           ur_valid,
  input  logic [2:0]     ur_bank,
  input  logic [7:0]     ur_addr,
  input  logic           cr_valid,
  input  logic [2:0]     cr_bank,
  input  logic [7:0]     cr_addr,
  input  logic           uw_valid,
  input  logic [2:0]     uw_bank,
  input  logic [7:0]     uw_addr,
  input  logic [127:0]   uw_data,
  input  logic           colk_valid,
  input  logic [2:0]     colk_bank,
  input  logic [7:0]     colk_addr,
  input  logic [127:0]   colk_data,
  output logic [5:0]     bank_ce,
  output logic [5:0]     bank_we,
  output logic [6*8-1:0] bank_addr,
  output logic [6*128-1:0] bank_wdata,
  input  logic [6*128-1:0] bank_rdata,
  output logic [127:0]   upd_word
);

  localparam int BANKS = 6;

  // REQUEST DECODE
  logic [BANKS-1:0] hit_load;
  logic [BANKS-1:0] hit_drain;
  logic [BANKS-1:0] hit_update_read;
  logic [BANKS-1:0] hit_column_read;
  logic [BANKS-1:0] hit_update_write;
  logic [BANKS-1:0] hit_column_k;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_load[b] = ld_valid & (ld_bank == 3'(b));
      hit_drain[b] = dr_valid & (dr_bank == 3'(b));
      hit_update_read[b] = ur_valid & (ur_bank == 3'(b));
      hit_column_read[b] = cr_valid & (cr_bank == 3'(b));
      hit_update_write[b] = uw_valid & (uw_bank == 3'(b));
      hit_column_k[b] = colk_valid & (colk_bank == 3'(b));
    end
  end

  // BANK INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= hit_load | hit_drain | hit_update_read | hit_column_read | hit_update_write | hit_column_k;
      bank_we <= hit_load | hit_update_write | hit_column_k;
    end
  end

  // A bank with no request takes address and data 0; its macro clock is gated off then.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b*8 +: 8] <= ({8{hit_load[b]}} & ld_addr)
                           | ({8{hit_drain[b]}} & dr_addr)
                           | ({8{hit_update_read[b]}} & ur_addr)
                           | ({8{hit_column_read[b]}} & cr_addr)
                           | ({8{hit_update_write[b]}} & uw_addr)
                           | ({8{hit_column_k[b]}} & colk_addr);
      bank_wdata[b*128 +: 128] <= ({128{hit_load[b]}} & ld_data)
                                | ({128{hit_update_write[b]}} & uw_data)
                                | ({128{hit_column_k[b]}} & colk_data);
    end
  end

  // UPDATE READ DATA
  logic [BANKS-1:0] update_select_bank;    // bank sampled at n+2
  logic [BANKS-1:0] update_select_macro;   // macro output valid in cycle n+2
  logic [127:0]     update_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_select_bank <= '0;
      update_select_macro <= '0;
    end else begin
      update_select_bank <= hit_update_read;
      update_select_macro <= update_select_bank;
    end
  end

  always_comb begin
    update_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      update_read_data = update_read_data | ({128{update_select_macro[b]}} & bank_rdata[b*128 +: 128]);
    end
  end

  // The word is held between update reads, because the second half of a word is selected a cycle later.
  always_ff @(posedge clk) begin
    if (|update_select_macro) begin
      upd_word <= update_read_data;
    end
  end

  // REQUEST CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : bank_check
    assert property (@(posedge clk) disable iff (reset)
        $onehot0({hit_load[b], hit_drain[b], hit_update_read[b], hit_column_read[b], hit_update_write[b], hit_column_k[b]}))
      else $error("bank %0d: more than one request in a cycle", b);
  end

  assert property (@(posedge clk) disable iff (reset)
      !((ld_valid && ld_bank >= 3'(BANKS)) || (dr_valid && dr_bank >= 3'(BANKS)) || (ur_valid && ur_bank >= 3'(BANKS))
        || (cr_valid && cr_bank >= 3'(BANKS)) || (uw_valid && uw_bank >= 3'(BANKS)) || (colk_valid && colk_bank >= 3'(BANKS))))
    else $error("request to a bank number that does not exist");

endmodule
