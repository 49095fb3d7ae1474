// Sequencer: request decode, bank roles, tone slots and SRAM addresses.
module pue_seq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,

  // REQUEST AND STATUS
  input  logic        start,
  input  logic        clear,
  input  logic [8:0]  req_first_batch,
  input  logic [9:0]  req_batch_count,
  input  logic [3:0]  req_line_count,
  input  logic        req_source,
  input  logic [59:0] req_lines,
  output logic        busy,
  output logic        done,
  output logic        error,
  output logic [2:0]  error_code,
  output logic        small_seen,
  output logic [9:0]  progress,
  output logic [15:0] small_count,
  output logic [31:0] small_first,

  // LOADER
  output logic        load_valid,
  output logic [2:0]  load_bank,
  input  logic        load_done,
  input  logic        framing_error,

  // WRITE-BACK
  output logic        drain_valid,
  output logic [2:0]  drain_bank,
  input  logic        drain_read_done,
  input  logic        drain_sent,

  // UPDATE READS
  output logic        ur_valid,
  output logic [2:0]  ur_bank,
  output logic [7:0]  ur_addr,

  // COLUMN READS
  output logic        col_valid,
  output logic [2:0]  col_bank,
  output logic [7:0]  col_addr,
  output logic [1:0]  col_word,
  output logic        col_first,
  output logic        col_last,
  output logic [3:0]  col_k,
  output logic        col_set,

  // COLUMN K WRITES
  output logic        kw_valid,
  output logic [2:0]  kw_bank,
  output logic [7:0]  kw_addr,
  output logic        kw_set,
  output logic [1:0]  kw_word,

  // OPERAND SELECT
  output logic        sel_valid,
  output logic        sel_set,
  output logic [1:0]  sel_word,
  output logic        sel_half,
  output logic        sel_first,

  // PACK AND UPDATE WRITES
  output logic        pack_load,
  output logic        uw_valid,
  output logic [2:0]  uw_bank,
  output logic [7:0]  uw_addr,

  // PIVOT STATUS
  input  logic        scaled_valid,
  input  logic        scaled_small
);

  localparam int SLOT = 272 / LANES;
  localparam int UPDATE_LATENCY = 8;
  localparam int BANKS = 6;

  localparam logic [2:0] ROLE_FREE     = 3'd0;
  localparam logic [2:0] ROLE_LOADING  = 3'd1;
  localparam logic [2:0] ROLE_STAGED   = 3'd2;
  localparam logic [2:0] ROLE_WORKING  = 3'd3;
  localparam logic [2:0] ROLE_FINISHED = 3'd4;

  localparam logic [2:0] CODE_BUSY     = 3'd1;
  localparam logic [2:0] CODE_FIELD    = 3'd2;
  localparam logic [2:0] CODE_NOT_HELD = 3'd3;
  localparam logic [2:0] CODE_FRAMING  = 3'd4;

  // ROLE TABLE
  logic [2:0] role [BANKS];
  logic [8:0] tag [BANKS];
  logic       held [BANKS];                  // valid finished result
  logic       drained [BANKS];
  logic [2:0] age [BANKS];                   // finished banks, larger is older

  // REQUEST COPY
  logic [8:0]  first_batch;
  logic [9:0]  batch_count;
  logic [3:0]  line_count;
  logic [59:0] lines;

  // LOADER, STAGED QUEUE, WRITE-BACK
  logic       load_active;
  logic [9:0] load_next;
  logic [2:0] staged_bank [2];
  logic [1:0] staged_count;
  logic       drain_active;

  // ENGINE POINTERS (batch, downdate, tone)
  logic [9:0] upd_batch;
  logic [3:0] upd_downdate;
  logic [1:0] upd_tone;
  logic [9:0] col_batch;
  logic [3:0] col_downdate;
  logic [1:0] col_tone;
  logic       col_ahead;                     // next tone's column already read
  logic [2:0] cur_bank_a;                    // read bank of even downdates
  logic [2:0] cur_bank_b;
  logic [2:0] next_bank_a;                   // staged bank taken by a column read

  // SLOT STATE
  logic       slot_active;
  logic [7:0] slot_cycle;
  logic       slot_update;
  logic       slot_column;
  logic [1:0] slot_type;
  logic       slot_release;                  // last tone of a batch
  logic [2:0] slot_bank_r;
  logic [2:0] slot_bank_w;
  logic [1:0] slot_tone;
  logic [3:0] slot_k;
  logic [2:0] slot_col_bank;
  logic [1:0] slot_col_tone;
  logic [3:0] slot_col_k;

  // UPDATE WALK
  logic [3:0] walk_column;
  logic [1:0] walk_count;
  logic [1:0] col_count;

  // PIVOT STATUS ITEM
  logic [8:0] pending_batch;
  logic [3:0] pending_downdate;
  logic [1:0] pending_tone;
  logic [3:0] pending_line;

  // TAG PIPELINE
  logic       tag_valid [1:UPDATE_LATENCY];
  logic [2:0] tag_bank [1:UPDATE_LATENCY];
  logic [7:0] tag_addr [1:UPDATE_LATENCY];
  logic       tag_set [1:UPDATE_LATENCY];
  logic [1:0] tag_word [1:UPDATE_LATENCY];
  logic       tag_first [1:UPDATE_LATENCY];
  logic       tag_last [1:UPDATE_LATENCY];
  logic       ur_set;
  logic [1:0] ur_word;
  logic       ur_first;
  logic       ur_last;
  logic [2:0] ur_write_bank;

  function automatic logic [3:0] line_at(input logic [59:0] list, input logic [3:0] index);
    logic [63:0] padded;
    padded = {4'd0, list};
    line_at = padded[index*4 +: 4];
  endfunction

  // word order within a column: the word holding row k first
  function automatic logic [1:0] word_at(input logic [1:0] count, input logic [3:0] k);
    logic [1:0] home;
    home = k[3:2];
    if (count == 2'd0) begin
      word_at = home;
    end else if (count - 2'd1 < home) begin
      word_at = count - 2'd1;
    end else begin
      word_at = count;
    end
  endfunction

  // SLOT PROGRAMS
  function automatic logic update_window(input logic [7:0] cycle, input logic [1:0] slot_kind);
    if (LANES == 2) begin
      update_window = !cycle[0] && cycle <= 8'd118;
    end else if (slot_kind == 2'd0) begin
      update_window = (cycle >= 8'd4 && cycle <= 8'd23) || (cycle >= 8'd28 && cycle <= 8'd67);
    end else begin
      update_window = cycle <= 8'd19 || (cycle >= 8'd24 && cycle <= 8'd63);
    end
  endfunction

  function automatic logic column_window(input logic [7:0] cycle, input logic [1:0] slot_kind);
    if (LANES == 2) begin
      column_window = cycle[0] && cycle >= 8'd9 && cycle <= 8'd15;
    end else if (slot_kind == 2'd0) begin
      column_window = cycle >= 8'd24 && cycle <= 8'd27;
    end else if (slot_kind == 2'd3) begin
      column_window = cycle >= 8'd28 && cycle <= 8'd31;
    end else begin
      column_window = cycle >= 8'd20 && cycle <= 8'd23;
    end
  endfunction

  // issued one cycle ahead of the program, the column scaler registers it once more
  function automatic logic colk_window(input logic [7:0] cycle, input logic [1:0] slot_kind);
    if (LANES == 2) begin
      colk_window = !cycle[0] && cycle <= 8'd6;
    end else if (slot_kind == 2'd1) begin
      colk_window = cycle >= 8'd27 && cycle <= 8'd30;
    end else begin
      colk_window = cycle >= 8'd3 && cycle <= 8'd6;
    end
  endfunction

  // ALLOCATION
  logic       alloc_ok;
  logic [2:0] alloc_bank;
  logic       free_found;
  logic [2:0] free_bank;
  logic       reuse_found;
  logic [2:0] reuse_bank;
  logic [2:0] reuse_age;
  logic       undrained_found;
  logic [2:0] undrained_bank;
  logic [2:0] undrained_age;

  always_comb begin
    free_found = 1'b0;
    free_bank = 3'd0;
    reuse_found = 1'b0;
    reuse_bank = 3'd0;
    reuse_age = 3'd0;
    undrained_found = 1'b0;
    undrained_bank = 3'd0;
    undrained_age = 3'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (role[bank] == ROLE_FREE) begin
        free_found = 1'b1;
        free_bank = 3'(bank);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (role[bank] == ROLE_FINISHED && drained[bank] && (!reuse_found || age[bank] > reuse_age)) begin
        reuse_found = 1'b1;
        reuse_bank = 3'(bank);
        reuse_age = age[bank];
      end
      if (role[bank] == ROLE_FINISHED && !drained[bank] && (!undrained_found || age[bank] > undrained_age)) begin
        undrained_found = 1'b1;
        undrained_bank = 3'(bank);
        undrained_age = age[bank];
      end
    end
    alloc_ok = free_found || reuse_found;
    alloc_bank = free_found ? free_bank : reuse_bank;
  end

  // REQUEST CHECK
  logic [5:0] held_first;
  logic [5:0] held_second;
  logic [8:0] second_batch;
  logic [10:0] batch_end;
  logic       fields_bad;
  logic       not_held;
  logic [2:0] held_first_bank;
  logic [2:0] held_second_bank;

  always_comb begin
    second_batch = req_first_batch + 9'd1;
    batch_end = {2'b00, req_first_batch} + {1'b0, req_batch_count};
    fields_bad = req_batch_count == 10'd0 || req_line_count == 4'd0 || batch_end > 11'd512;
    held_first_bank = 3'd0;
    held_second_bank = 3'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      held_first[bank] = held[bank] && role[bank] == ROLE_FINISHED && tag[bank] == req_first_batch;
      held_second[bank] = held[bank] && role[bank] == ROLE_FINISHED && tag[bank] == second_batch;
      if (held_first[bank]) begin
        held_first_bank = 3'(bank);
      end
      if (held_second[bank]) begin
        held_second_bank = 3'(bank);
      end
    end
    not_held = req_batch_count > 10'd2 || held_first == 6'd0 || (req_batch_count == 10'd2 && held_second == 6'd0);
  end

  logic accept;
  logic refuse;
  logic [2:0] refuse_code;

  always_comb begin
    accept = 1'b0;
    refuse = 1'b0;
    refuse_code = 3'd0;
    if (start) begin
      if (busy) begin
        refuse = 1'b1;
        refuse_code = CODE_BUSY;
      end else if (fields_bad) begin
        refuse = 1'b1;
        refuse_code = CODE_FIELD;
      end else if (req_source && not_held) begin
        refuse = 1'b1;
        refuse_code = CODE_NOT_HELD;
      end else begin
        accept = 1'b1;
      end
    end
  end

  // SLOT DECISION
  logic [3:0] last_downdate;
  logic       upd_first;
  logic       upd_end;
  logic       upd_last_tone;
  logic       col_first_item;
  logic       col_end;
  logic       upd_can;
  logic       col_can;
  logic       slot_free;
  logic       slot_start;
  logic       engine_alloc;
  logic [2:0] eff_bank_a;
  logic [2:0] eff_bank_b;
  logic [2:0] decide_col_bank;

  always_comb begin
    last_downdate = line_count - 4'd1;
    upd_first = upd_downdate == 4'd0 && upd_tone == 2'd0;
    upd_end = upd_batch == batch_count;
    upd_last_tone = upd_tone == 2'd3 && upd_downdate == last_downdate;
    col_first_item = col_downdate == 4'd0 && col_tone == 2'd0;
    col_end = col_batch == batch_count;
    slot_free = !slot_active || slot_cycle == 8'(SLOT - 1);
    upd_can = busy && col_ahead && !upd_end && (!upd_first || alloc_ok);
    col_can = busy && !col_end && (upd_can == col_ahead) && (!col_first_item || staged_count != 2'd0);
    slot_start = slot_free && (upd_can || col_can);
    engine_alloc = slot_start && upd_can && upd_first;
    eff_bank_a = upd_first ? next_bank_a : cur_bank_a;
    eff_bank_b = upd_first ? alloc_bank : cur_bank_b;
    if (col_first_item) begin
      decide_col_bank = staged_bank[0];
    end else if (col_downdate[0]) begin
      decide_col_bank = eff_bank_b;
    end else begin
      decide_col_bank = eff_bank_a;
    end
  end

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_active <= 1'b0;
      slot_cycle <= 8'd0;
      slot_update <= 1'b0;
      slot_column <= 1'b0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      slot_cycle <= 8'd0;
      slot_update <= upd_can;
      slot_column <= col_can;
    end else if (slot_active && slot_cycle == 8'(SLOT - 1)) begin
      slot_active <= 1'b0;
      slot_cycle <= 8'd0;
      slot_update <= 1'b0;
      slot_column <= 1'b0;
    end else if (slot_active) begin
      slot_cycle <= slot_cycle + 8'd1;
    end
  end

  // SLOT PARAMETERS
  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_type <= upd_can ? upd_tone : 2'd3;
      slot_release <= upd_last_tone;
      slot_tone <= upd_tone;
      slot_k <= line_at(lines, upd_downdate);
      slot_bank_r <= upd_downdate[0] ? eff_bank_b : eff_bank_a;
      slot_bank_w <= upd_downdate[0] ? eff_bank_a : eff_bank_b;
      slot_col_bank <= decide_col_bank;
      slot_col_tone <= col_tone;
      slot_col_k <= line_at(lines, col_downdate);
    end
  end

  // ENGINE POINTERS
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      upd_batch <= 10'd0;
      upd_downdate <= 4'd0;
      upd_tone <= 2'd0;
      col_batch <= 10'd0;
      col_downdate <= 4'd0;
      col_tone <= 2'd0;
      col_ahead <= 1'b0;
      cur_bank_a <= 3'd0;
      cur_bank_b <= 3'd0;
      next_bank_a <= 3'd0;
    end else if (slot_start) begin
      col_ahead <= col_can;
      if (upd_can) begin
        cur_bank_a <= eff_bank_a;
        cur_bank_b <= eff_bank_b;
        upd_tone <= upd_tone + 2'd1;
        if (upd_tone == 2'd3) begin
          if (upd_downdate == last_downdate) begin
            upd_downdate <= 4'd0;
            upd_batch <= upd_batch + 10'd1;
          end else begin
            upd_downdate <= upd_downdate + 4'd1;
          end
        end
      end
      if (col_can) begin
        if (col_first_item) begin
          next_bank_a <= staged_bank[0];
        end
        col_tone <= col_tone + 2'd1;
        if (col_tone == 2'd3) begin
          if (col_downdate == last_downdate) begin
            col_downdate <= 4'd0;
            col_batch <= col_batch + 10'd1;
          end else begin
            col_downdate <= col_downdate + 4'd1;
          end
        end
      end
    end
  end

  // SLOT ACTIONS
  logic       do_update;
  logic       do_column;
  logic       do_colk;
  logic [3:0] walk_next_column;
  logic       walk_done_column;

  always_comb begin
    do_update = slot_active && slot_update && update_window(slot_cycle, slot_type);
    do_column = slot_active && slot_column && column_window(slot_cycle, slot_type);
    do_colk = slot_active && slot_update && colk_window(slot_cycle, slot_type);
    walk_done_column = walk_count == 2'd3;
    walk_next_column = walk_column + 4'd1;
    if (walk_next_column == slot_k) begin
      walk_next_column = walk_column + 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      walk_column <= line_at(lines, upd_downdate) == 4'd0 ? 4'd1 : 4'd0;
      walk_count <= 2'd0;
      col_count <= 2'd0;
    end else begin
      if (do_update) begin
        walk_count <= walk_count + 2'd1;
        if (walk_done_column) begin
          walk_column <= walk_next_column;
        end
      end
      if (do_column) begin
        col_count <= col_count + 2'd1;
      end
    end
  end

  // PIVOT STATUS ITEM
  logic [8:0] slot_col_batch;
  logic [3:0] slot_col_downdate;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_col_batch <= first_batch + col_batch[8:0];
      slot_col_downdate <= col_downdate;
    end
    if (do_column && col_count == 2'd0) begin
      pending_batch <= slot_col_batch;
      pending_downdate <= slot_col_downdate;
      pending_tone <= slot_col_tone;
      pending_line <= slot_col_k;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (accept) begin
      first_batch <= req_first_batch;
      batch_count <= req_batch_count;
      line_count <= req_line_count;
      lines <= req_lines;
    end
  end

  // READ AND WRITE REQUESTS
  logic [1:0] walk_word;
  logic [1:0] column_word;
  logic       walk_last_column;
  logic [7:0] colk_offset;
  logic [1:0] colk_word;

  always_comb begin
    colk_offset = slot_cycle - 8'd3;
    colk_word = LANES == 2 ? slot_cycle[2:1] : colk_offset[1:0];
    walk_word = word_at(walk_count, slot_k);
    column_word = word_at(col_count, slot_col_k);
    walk_last_column = walk_column == (slot_k == 4'd15 ? 4'd14 : 4'd15);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ur_valid <= 1'b0;
      col_valid <= 1'b0;
      kw_valid <= 1'b0;
    end else begin
      ur_valid <= do_update;
      col_valid <= do_column;
      kw_valid <= do_colk;
    end
  end

  always_ff @(posedge clk) begin
    ur_bank <= slot_bank_r;
    ur_addr <= {slot_tone, walk_column, walk_word};
    ur_write_bank <= slot_bank_w;
    ur_set <= slot_tone[0];
    ur_word <= walk_word;
    ur_first <= walk_count == 2'd0;
    ur_last <= slot_release && walk_last_column && walk_done_column;
    col_bank <= slot_col_bank;
    col_addr <= {slot_col_tone, slot_col_k, column_word};
    col_word <= column_word;
    col_first <= col_count == 2'd0;
    col_last <= col_count == 2'd3;
    col_k <= slot_col_k;
    col_set <= slot_col_tone[0];
    kw_bank <= slot_bank_w;
    kw_addr <= {slot_tone, slot_k, colk_word};
    kw_set <= slot_tone[0];
    kw_word <= colk_word;
  end

  // TAG PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= UPDATE_LATENCY; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= ur_valid;
      for (int stage = 2; stage <= UPDATE_LATENCY; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_bank[1] <= ur_write_bank;
    tag_addr[1] <= ur_addr;
    tag_set[1] <= ur_set;
    tag_word[1] <= ur_word;
    tag_first[1] <= ur_first;
    tag_last[1] <= ur_last;
    for (int stage = 2; stage <= UPDATE_LATENCY; stage++) begin
      tag_bank[stage] <= tag_bank[stage - 1];
      tag_addr[stage] <= tag_addr[stage - 1];
      tag_set[stage] <= tag_set[stage - 1];
      tag_word[stage] <= tag_word[stage - 1];
      tag_first[stage] <= tag_first[stage - 1];
      tag_last[stage] <= tag_last[stage - 1];
    end
  end

  // operands load at request time n+4; at two lanes the second half follows one cycle later
  always_comb begin
    if (LANES == 2 && tag_valid[4]) begin
      sel_valid = 1'b1;
      sel_half = 1'b1;
      sel_set = tag_set[4];
      sel_word = tag_word[4];
      sel_first = tag_first[4];
    end else begin
      sel_valid = tag_valid[3];
      sel_half = 1'b0;
      sel_set = tag_set[3];
      sel_word = tag_word[3];
      sel_first = tag_first[3];
    end
    pack_load = tag_valid[7];
    uw_valid = tag_valid[UPDATE_LATENCY];
    uw_bank = tag_bank[UPDATE_LATENCY];
    uw_addr = tag_addr[UPDATE_LATENCY];
  end

  logic       finish_write;
  logic [8:0] finish_tag;

  always_comb begin
    finish_write = tag_valid[UPDATE_LATENCY] && tag_last[UPDATE_LATENCY];
    finish_tag = 9'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (tag_bank[UPDATE_LATENCY] == 3'(bank)) begin
        finish_tag = tag[bank];
      end
    end
  end

  // LOADER AND WRITE-BACK CONTROL
  logic loader_alloc;
  logic release_read_bank;
  logic staged_pop;
  logic [1:0] push_position;
  logic push_slot;

  always_comb begin
    staged_pop = slot_start && col_can && col_first_item;
    push_position = staged_count - 2'(staged_pop);
    push_slot = push_position[0];
    loader_alloc = busy && !load_active && load_next < batch_count && staged_count < 2'd2 && alloc_ok && !engine_alloc && !accept;
    release_read_bank = slot_active && slot_update && slot_release && slot_cycle == 8'(SLOT - 3);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_next <= 10'd0;
      load_bank <= 3'd0;
      staged_count <= 2'd0;
      drain_active <= 1'b0;
      drain_bank <= 3'd0;
    end else begin
      if (accept) begin
        load_next <= req_source ? req_batch_count : 10'd0;
        staged_count <= req_source ? 2'(req_batch_count) : 2'd0;
        staged_bank[0] <= held_first_bank;
        staged_bank[1] <= held_second_bank;
      end else begin
        if (loader_alloc) begin
          load_active <= 1'b1;
          load_bank <= alloc_bank;
        end else if (load_active && load_done) begin
          load_active <= 1'b0;
          load_next <= load_next + 10'd1;
        end
        if (staged_pop) begin
          staged_bank[0] <= staged_bank[1];
        end
        if (load_active && load_done) begin
          staged_bank[push_slot] <= load_bank;
        end
        staged_count <= staged_count + 2'(load_active && load_done) - 2'(staged_pop);
      end
      if (!drain_active && undrained_found) begin
        drain_active <= 1'b1;
        drain_bank <= undrained_bank;
      end else if (drain_active && drain_read_done) begin
        drain_active <= 1'b0;
      end
    end
  end

  assign load_valid = load_active;
  assign drain_valid = drain_active;

  // ROLE TABLE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        role[bank] <= ROLE_FREE;
        tag[bank] <= 9'd0;
        held[bank] <= 1'b0;
        drained[bank] <= 1'b0;
        age[bank] <= 3'd0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (accept && req_source && (held_first[bank] || (req_batch_count == 10'd2 && held_second[bank]))) begin
          role[bank] <= ROLE_STAGED;
          held[bank] <= 1'b0;
        end
        if (loader_alloc && alloc_bank == 3'(bank)) begin
          role[bank] <= ROLE_LOADING;
          tag[bank] <= first_batch + load_next[8:0];
          held[bank] <= 1'b0;
        end
        if (load_active && load_done && load_bank == 3'(bank)) begin
          role[bank] <= ROLE_STAGED;
        end
        if (staged_pop && staged_bank[0] == 3'(bank)) begin
          role[bank] <= ROLE_WORKING;
        end
        if (engine_alloc && alloc_bank == 3'(bank)) begin
          role[bank] <= ROLE_WORKING;
          tag[bank] <= first_batch + upd_batch[8:0];
          held[bank] <= 1'b0;
        end
        if (release_read_bank && slot_bank_r == 3'(bank)) begin
          role[bank] <= ROLE_FREE;
          held[bank] <= 1'b0;
        end
        if (finish_write) begin
          if (tag_bank[UPDATE_LATENCY] == 3'(bank)) begin
            role[bank] <= ROLE_FINISHED;
            held[bank] <= 1'b1;
            drained[bank] <= 1'b0;
            age[bank] <= 3'd0;
          end else begin
            if (role[bank] == ROLE_FINISHED && age[bank] != 3'd7) begin
              age[bank] <= age[bank] + 3'd1;
            end
            if (tag[bank] == finish_tag) begin
              held[bank] <= 1'b0;
            end
          end
        end
        if (drain_active && drain_read_done && drain_bank == 3'(bank)) begin
          drained[bank] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  // A CLEAR acts before any other update in its cycle, so a small pivot counted in the CLEAR's own cycle is
  // the first case after it.
  logic [15:0] small_count_base;
  logic        small_first_free;

  assign small_count_base = clear ? 16'd0 : small_count;
  assign small_first_free = clear || !small_first[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= 3'd0;
      small_seen <= 1'b0;
      progress <= 10'd0;
      small_count <= 16'd0;
      small_first <= 32'd0;
    end else begin
      if (clear) begin
        done <= 1'b0;
        error <= 1'b0;
        error_code <= 3'd0;
        small_seen <= 1'b0;
        small_count <= 16'd0;
        small_first <= 32'd0;
      end
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        progress <= 10'd0;
        small_seen <= 1'b0;
        small_count <= 16'd0;
        small_first <= 32'd0;
      end else if (refuse) begin
        error <= 1'b1;
        error_code <= refuse_code;
      end
      if (busy && framing_error) begin
        error <= 1'b1;
        error_code <= CODE_FRAMING;
      end
      if (busy && drain_sent) begin
        progress <= progress + 10'd1;
        if (progress + 10'd1 == batch_count) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
      if (busy && scaled_valid && scaled_small) begin
        small_seen <= 1'b1;
        small_count <= small_count_base + 16'd1;
        if (small_first_free) begin
          small_first <= {1'b1, 11'd0, pending_line, pending_downdate, pending_tone, 1'b0, pending_batch};
        end
      end
    end
  end

  // ASSERTIONS
  // every update write is presented exactly UPDATE_LATENCY cycles after its read
  logic [UPDATE_LATENCY:1] read_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[UPDATE_LATENCY-1:1], ur_valid};
    end
  end

  assert property (@(posedge clk) disable iff (reset) uw_valid == read_history[UPDATE_LATENCY]);

  // a started slot runs its full length; the antecedent samples reset too, because a one-cycle reset
  // has already fallen when the attempt that it cut short is evaluated
  assert property (@(posedge clk) disable iff (reset) (!reset && slot_active && slot_cycle != 8'(SLOT - 1)) |=> (slot_active && slot_cycle == $past(slot_cycle) + 8'd1));

endmodule
