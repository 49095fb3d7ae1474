// Write-back that reads a finished bank and sends its 256 words on m_axis.
module pue_stream_out (
  input  logic             clk,
  input  logic             reset,
  input  logic             drain_valid,
  input  logic [2:0]       drain_bank,
  output logic             dr_valid,
  output logic [2:0]       dr_bank,
  output logic [7:0]       dr_addr,
  input  logic [6*128-1:0] bank_rdata,
  output logic             drain_read_done,
  output logic             drain_sent,
  output logic [127:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  // A read lands three cycles after its request and a slot frees in the cycle after the beat is taken,
  // so four slots keep one beat a cycle going.
  localparam int DEPTH = 4;
  localparam logic [1:0] TOP_SLOT = 2'(DEPTH - 1);

  logic [7:0]       read_index;
  logic             read_last;       // read_index is 255
  logic             read_credit;     // a slot is free for one more read
  logic [1:0]       next_in_flight;
  logic             fetch_valid;     // request time n+1
  logic             fetch_last;
  logic [2:0]       fetch_bank;
  logic             word_valid;      // request time n+2, word on bank_rdata
  logic             word_last;
  logic [5:0]       word_select;
  logic [127:0]     word;
  logic [DEPTH-1:0] slot_valid;      // filled from slot 0 up
  logic [DEPTH-1:0] slot_last;
  logic [127:0]     slot_data [DEPTH];
  logic             take;
  logic [DEPTH-1:0] shifted;         // slot_valid after a take
  logic [DEPTH-1:0] fill_shifted;    // slot for a landing word after a take
  logic [DEPTH-1:0] fill_held;       // slot for a landing word without one
  logic [DEPTH-1:0] next_valid;

  // READ REQUESTS
  assign dr_valid = drain_valid & read_credit;
  assign dr_bank = drain_bank;
  assign dr_addr = read_index;
  assign drain_read_done = dr_valid & read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= 8'd0;
      read_last <= 1'b0;
    end else if (dr_valid) begin
      read_index <= read_index + 8'd1;
      read_last <= read_index == 8'd254;
    end
  end

  // Credit for the next cycle, from the slots and reads that will then be taken or in flight.
  assign next_in_flight = {1'b0, dr_valid} + {1'b0, fetch_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_credit <= 1'b1;
    end else begin
      read_credit <= ~next_valid[TOP_SLOT - next_in_flight];
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= dr_valid;
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= drain_read_done;
    fetch_bank <= drain_bank;
    word_last <= fetch_last;
    for (int b = 0; b < 6; b++) begin
      word_select[b] <= fetch_bank == 3'(b);
    end
  end

  // READ MUX
  always_comb begin
    word = '0;
    for (int b = 0; b < 6; b++) begin
      word = word | ({128{word_select[b]}} & bank_rdata[b*128 +: 128]);
    end
  end

  // OUTPUT SLOTS
  // Slot 0 is the m_axis register. A taken beat shifts the slots down and a landing word fills the
  // lowest free slot. Both outcomes are formed ahead, so m_axis_tready only picks one at the end.
  assign take = m_axis_tvalid & m_axis_tready;
  assign shifted = {1'b0, slot_valid[DEPTH-1:1]};
  assign fill_shifted = {DEPTH{word_valid}} & ~shifted & {shifted[DEPTH-2:0], 1'b1};
  assign fill_held = {DEPTH{word_valid}} & ~slot_valid & {slot_valid[DEPTH-2:0], 1'b1};
  assign next_valid = take ? shifted | fill_shifted : slot_valid | fill_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  for (genvar i = 0; i < DEPTH - 1; i++) begin : lower
    logic         shifted_last;
    logic         held_last;
    logic [127:0] shifted_data;
    logic [127:0] held_data;

    assign shifted_last = fill_shifted[i] ? word_last : slot_last[i + 1];
    assign shifted_data = fill_shifted[i] ? word : slot_data[i + 1];
    assign held_last = fill_held[i] ? word_last : slot_last[i];
    assign held_data = fill_held[i] ? word : slot_data[i];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_last[i] <= 1'b0;
      end else begin
        slot_last[i] <= take ? shifted_last : held_last;
      end
    end

    always_ff @(posedge clk) begin
      slot_data[i] <= take ? shifted_data : held_data;
    end
  end

  // No word lands while all slots are full, so the top slot fills only as if nothing was taken.
  // After a take it is empty and its contents are free.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_last[TOP_SLOT] <= 1'b0;
    end else if (fill_held[TOP_SLOT]) begin
      slot_last[TOP_SLOT] <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_held[TOP_SLOT]) begin
      slot_data[TOP_SLOT] <= word;
    end
  end

  assign m_axis_tvalid = slot_valid[0] & ~reset;
  assign m_axis_tdata = slot_data[0];
  assign m_axis_tlast = slot_last[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_sent <= 1'b0;
    end else begin
      drain_sent <= take & slot_last[0];
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (reset) word_valid |-> (take ? ~&shifted : ~&slot_valid));

endmodule
