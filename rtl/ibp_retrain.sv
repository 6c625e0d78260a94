module ibp_retrain (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 predict_enable,
  input  logic                 train_enable,
  input  logic                 clear_request,
  output logic                 sweep_busy,

  input  logic                 fetch_flush,
  input  logic                 flush_all,

  input  logic                 s0_valid,
  input  logic [3:0]           s0_tag,
  input  logic [47:0]          s0_addr,
  input  logic                 s0_start,
  input  logic [9:0]           tagged_read_index,
  input  logic [11:0]          tagged_read_tag,
  input  logic                 lookup_pending,

  input  logic [63:0]          base_read_word,
  input  logic [63:0]          tagged_read_word,
  input  logic                 tagged_read_hit,

  output logic                 pred2_valid,
  output logic [3:0]           pred2_tag,
  output logic                 pred2_mask_used,
  output logic [31:0]          pred2_mask,
  output logic [4:0]           pred2_entry,
  output logic                 pred2_entry_known,
  output logic                 pred2_carry_used,
  output logic                 pred2_straddle_used,
  output logic [3:0]           pred2_carry,

  output logic                 pred_mask_used,
  output logic [31:0]          pred_mask,
  output logic                 pred_straddle_used,
  output logic [3:0]           pred_carry,
  output logic                 pred_entry_used,
  output logic [4:0]           pred_entry,

  input  logic [31:0]          ver_mask,
  input  logic [4:0]           ver_entry,
  input  logic                 ver_straddle,
  input  logic [4:0]           ver_last_start,
  input  logic                 mismatch_self,
  input  logic                 mismatch_prev,

  output logic                 kill,
  output logic [3:0]           kill_tag,
  output logic                 kill_straddle,
  output logic                 redirect_valid,
  output logic [47:0]          redirect_addr,

  output logic                 base_write_valid,
  output logic                 base_write_all,
  output logic [8:0]           base_write_index,
  output logic [63:0]          base_write_word,
  output logic [63:0]          base_write_mask,
  output logic                 tagged_write_valid,
  output logic                 tagged_write_all,
  output logic [9:0]           tagged_write_index,
  output logic [63:0]          tagged_write_word,
  output logic [63:0]          tagged_write_mask,

  output logic [6:0]           pending_valid,
  output logic [6:0]           pending_tagged,
  output logic [69:0]          pending_index,

  output logic                 ev_used,
  output logic                 ev_mismatch,
  output logic                 ev_redirect,
  output logic [1:0]           ev_update,
  output logic [1:0]           ev_drop
);

  // table word fields
  typedef struct packed {
    logic [1:0]  carry_count;
    logic [1:0]  mask_count;
    logic [11:0] tag;
    logic [3:0]  carry;
    logic [31:0] mask;
  } entry_t;

  // parts enable the carry counter, carry, mask counter, and the mask with tag and reserved bits
  typedef struct packed {
    logic       tagged_table;
    logic [9:0] index;
    entry_t data;
    logic [3:0] parts;
  } write_t;

  localparam logic [3:0] CARRY_UNKNOWN = 4'd15;
  localparam int PART_MASK = 0;
  localparam int PART_MASK_COUNT = 1;
  localparam int PART_CARRY = 2;
  localparam int PART_CARRY_COUNT = 3;

  function automatic logic [31:0] from_entry(input logic [4:0] entry);
    for (int i = 0; i < 32; i++) begin
      from_entry[i] = 5'(i) >= entry;
    end
  endfunction

  function automatic logic [63:0] word_mask(input logic [3:0] parts);
    word_mask = {{12{parts[PART_MASK]}}, {2{parts[PART_CARRY_COUNT]}}, {2{parts[PART_MASK_COUNT]}},
                 {12{parts[PART_MASK]}}, {4{parts[PART_CARRY]}}, {32{parts[PART_MASK]}}};
  endfunction

  // sweep
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (clear_request) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // stage 1 registers
  logic        s1_valid;
  logic [3:0]  s1_tag;
  logic [47:0] s1_addr;
  logic        s1_start;
  logic [9:0]  s1_tagged_index;
  logic [11:0] s1_tagged_tag;
  logic        s1_pending;
  logic        s1_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid && !kill && !flush_all;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= s0_tag;
    s1_addr <= s0_addr;
    s1_start <= s0_start;
    s1_tagged_index <= tagged_read_index;
    s1_tagged_tag <= tagged_read_tag;
    s1_pending <= lookup_pending;
    s1_sweep <= sweep_busy;
  end

  // stage 1: provider
  entry_t base_entry;
  entry_t tagged_entry;
  entry_t provider_entry;
  logic [31:0] provider_mask;

  assign base_entry = entry_t'(base_read_word[51:0]);
  assign tagged_entry = entry_t'(tagged_read_word[51:0]);
  assign provider_entry = tagged_read_hit ? tagged_entry : base_entry;
  assign provider_mask = provider_entry.mask;

  // stage 1: entry offset
  logic       last_carry_used;
  logic [3:0] last_carry;
  logic [4:0] s1_entry;
  logic       s1_entry_known;

  assign s1_entry_known = s1_start || last_carry_used;

  always_comb begin
    s1_entry = '0;
    if (s1_start) begin
      s1_entry = s1_addr[4:0];
    end else if (last_carry_used) begin
      s1_entry = {1'b0, last_carry};
    end
  end

  // stage 1: writes loaded into the request register at edge 1
  write_t [2:0] request;
  logic [2:0] request_valid;
  logic [2:0] request_prio;
  logic [2:0] request_match;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (request[i].tagged_table) begin
        request_match[i] = request_valid[i] && request[i].index == s1_tagged_index;
      end else begin
        request_match[i] = request_valid[i] && request[i].index == {1'b0, s1_addr[13:5]};
      end
    end
  end

  // stage 1: confidence
  logic s1_no_update;
  logic s1_confident;
  logic s1_mask_used;
  logic s1_carry_used;
  logic s1_straddle_used;
  logic s1_flag_checked;

  assign s1_no_update = s1_pending || (|request_match) || s1_sweep || sweep_busy;
  assign s1_confident = predict_enable && !s1_no_update;
  assign s1_mask_used = s1_confident && s1_entry_known && provider_entry.mask_count == 2'd3 &&
                        provider_mask[s1_entry];
  // carry 15 records a straddle whose length has not been seen yet, so only the straddle flag can be used
  assign s1_carry_used = s1_confident && provider_entry.carry_count == 2'd3 && provider_entry.carry != CARRY_UNKNOWN;
  assign s1_straddle_used = s1_mask_used || s1_carry_used;
  assign s1_flag_checked = s1_mask_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_carry_used <= 1'b0;
    end else if (s1_valid) begin
      last_carry_used <= s1_carry_used;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      last_carry <= provider_entry.carry;
    end
  end

  // stages 2 to 4
  typedef struct packed {
    logic [3:0]  tag;
    logic [47:5] addr;
    logic        start;
    logic [4:0]  entry;
    logic        entry_known;
    logic        mask_used;
    logic        carry_used;
    logic        straddle_used;
    logic        flag_checked;
    logic        tagged_hit;
    logic        no_update;
    entry_t      provider;
    logic [1:0]  victim_mask_count;
    logic [1:0]  victim_carry_count;
    logic [9:0]  tagged_index;
    logic [11:0] tagged_tag;
  } block_t;

  block_t s1_block;
  block_t s2_block;
  block_t s3_block;
  block_t s4_block;
  logic   s2_valid;
  logic   s3_valid;
  logic   s4_valid;

  always_comb begin
    s1_block.tag = s1_tag;
    s1_block.addr = s1_addr[47:5];
    s1_block.start = s1_start;
    s1_block.entry = s1_entry;
    s1_block.entry_known = s1_entry_known;
    s1_block.mask_used = s1_mask_used;
    s1_block.carry_used = s1_carry_used;
    s1_block.straddle_used = s1_straddle_used;
    s1_block.flag_checked = s1_flag_checked;
    s1_block.tagged_hit = tagged_read_hit;
    s1_block.no_update = s1_no_update;
    s1_block.provider = provider_entry;
    s1_block.victim_mask_count = tagged_entry.mask_count;
    s1_block.victim_carry_count = tagged_entry.carry_count;
    s1_block.tagged_index = s1_tagged_index;
    s1_block.tagged_tag = s1_tagged_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !kill && !flush_all;
      s3_valid <= s2_valid && !kill && !flush_all;
      s4_valid <= s3_valid && !kill && !flush_all;
    end
  end

  always_ff @(posedge clk) begin
    s2_block <= s1_block;
    s3_block <= s2_block;
    s4_block <= s3_block;
  end

  // prediction to steering
  assign pred2_valid = s2_valid;
  assign pred2_tag = s2_block.tag;
  assign pred2_mask_used = s2_block.mask_used;
  assign pred2_mask = s2_block.provider.mask;
  assign pred2_entry = s2_block.entry;
  assign pred2_entry_known = s2_block.entry_known;
  assign pred2_carry_used = s2_block.carry_used;
  assign pred2_straddle_used = s2_block.straddle_used;
  assign pred2_carry = s2_block.provider.carry;

  // prediction to the verifier
  assign pred_mask_used = s4_block.mask_used;
  assign pred_mask = s4_block.provider.mask;
  // a flag from the carry alone steers nothing before the verifier, and its carry is checked by the next block
  assign pred_straddle_used = s4_block.flag_checked;
  assign pred_carry = s4_block.provider.carry;
  assign pred_entry_used = !s4_block.start && s4_block.entry_known;
  assign pred_entry = s4_block.entry;

  // previous verified block
  logic        previous_valid;
  logic        previous_straddle;
  logic [47:0] previous_straddle_addr;
  logic        previous_carry_open;
  logic        previous_tagged;
  logic [9:0]  previous_index;
  logic [3:0]  previous_carry;
  logic [1:0]  previous_carry_count;
  logic [1:0]  previous_mask_count;

  // kill and redirect
  logic mismatch;

  assign mismatch = mismatch_self || mismatch_prev;
  assign kill = mismatch && s4_valid && !flush_all;
  assign kill_tag = s4_block.tag;

  // a wrong carried-in length removes only the straddling instruction of the previous block, whose older
  // instructions decode may have taken long before this block came
  assign kill_straddle = mismatch_prev && previous_straddle;

  // the redirect register is placed at the west pins, so the flush pin reaches it directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
    end else begin
      redirect_valid <= kill && !fetch_flush;
    end
  end

  always_ff @(posedge clk) begin
    redirect_addr <= kill_straddle ? previous_straddle_addr : {s4_block.addr, ver_entry};
  end

  // stage 4: mask compare
  logic [31:0] verified_from_entry;
  logic [31:0] verified_mask;
  logic        mask_agree;
  logic        update_enable;

  assign verified_from_entry = from_entry(ver_entry);
  assign verified_mask = ver_mask & verified_from_entry;
  assign mask_agree = ((s4_block.provider.mask ^ ver_mask) & verified_from_entry) == '0 &&
                      (s4_block.provider.carry != 4'd0) == ver_straddle;
  // a mismatch lowers its counter even with training off, or the refetched block would repeat it
  assign update_enable = s4_valid && !s4_block.no_update && (train_enable || mismatch_self) && !sweep_busy;

  // stage 4: own word of the providing entry
  entry_t own_old;
  write_t own_write;
  logic   own_valid;
  logic   carry_known;
  logic   carry_agree;
  logic   carry_lower_now;

  assign own_old = s4_block.provider;
  assign carry_known = !ver_straddle;
  assign carry_agree = own_old.carry == 4'd0;
  assign carry_lower_now = ver_straddle && own_old.carry == 4'd0 && own_old.carry_count != 2'd0;

  always_comb begin
    own_write.tagged_table = s4_block.tagged_hit;
    own_write.index = s4_block.tagged_hit ? s4_block.tagged_index : {1'b0, s4_block.addr[13:5]};
    own_write.data = own_old;
    own_write.data.mask = verified_mask;
    own_write.data.tag = s4_block.tagged_hit ? s4_block.tagged_tag : s4_block.addr[25:14];
    own_write.parts = '0;

    // a mismatch of any kind lowers the mask counter too, so that the refetched block waits for the verifier
    if (mask_agree && !mismatch_self) begin
      if (own_old.mask_count != 2'd3) begin
        own_write.data.mask_count = own_old.mask_count + 2'd1;
        own_write.parts[PART_MASK_COUNT] = 1'b1;
      end
    end else if (own_old.mask_count != 2'd0) begin
      own_write.data.mask_count = own_old.mask_count - 2'd1;
      own_write.parts[PART_MASK_COUNT] = 1'b1;
    end else if (!mask_agree) begin
      own_write.parts[PART_MASK] = 1'b1;
      if ((own_old.carry != 4'd0) != ver_straddle) begin
        own_write.data.carry = ver_straddle ? CARRY_UNKNOWN : 4'd0;
        own_write.data.carry_count = 2'd0;
        own_write.parts[PART_CARRY] = 1'b1;
        own_write.parts[PART_CARRY_COUNT] = 1'b1;
      end
    end

    // a carry replaced together with the mask is left as written
    if (!own_write.parts[PART_CARRY]) begin
      if (carry_known) begin
        if (carry_agree) begin
          if (own_old.carry_count != 2'd3) begin
            own_write.data.carry_count = own_old.carry_count + 2'd1;
            own_write.parts[PART_CARRY_COUNT] = 1'b1;
          end
        end else if (own_old.carry_count != 2'd0) begin
          own_write.data.carry_count = own_old.carry_count - 2'd1;
          own_write.parts[PART_CARRY_COUNT] = 1'b1;
        end else begin
          own_write.data.carry = 4'd0;
          own_write.parts[PART_CARRY] = 1'b1;
        end
      end else if (carry_lower_now) begin
        own_write.data.carry_count = own_old.carry_count - 2'd1;
        own_write.parts[PART_CARRY_COUNT] = 1'b1;
      end else if (ver_straddle && own_old.carry == 4'd0) begin
        own_write.data.carry = CARRY_UNKNOWN;
        own_write.parts[PART_CARRY] = 1'b1;
      end
    end

    // a block charged with a mismatch has both counters lowered, so its refetch uses neither its mask nor its carry
    if (mismatch_self && !own_write.parts[PART_CARRY] && own_old.carry_count != 2'd0) begin
      own_write.data.carry_count = own_old.carry_count - 2'd1;
      own_write.parts[PART_CARRY_COUNT] = 1'b1;
    end
  end

  assign own_valid = update_enable && own_write.parts != '0;

  // stage 4: allocation in the tagged table
  write_t alloc_write;
  logic   alloc_valid;
  logic   victim_saturated;

  // a block always followed by a taken branch never trains its carry, so the mask counter alone protects it
  assign victim_saturated = s4_block.victim_mask_count == 2'd3;
  assign alloc_valid = update_enable && train_enable && !s4_block.tagged_hit && !mask_agree;

  always_comb begin
    alloc_write.tagged_table = 1'b1;
    alloc_write.index = s4_block.tagged_index;
    alloc_write.data.mask = verified_mask;
    alloc_write.data.carry = ver_straddle ? CARRY_UNKNOWN : 4'd0;
    alloc_write.data.tag = s4_block.tagged_tag;
    if (victim_saturated) begin
      alloc_write.data.mask_count = 2'd2;
      alloc_write.data.carry_count = 2'd2;
      alloc_write.parts = {s4_block.victim_carry_count == 2'd3, 3'b010};
    end else begin
      alloc_write.data.mask_count = 2'd0;
      alloc_write.data.carry_count = 2'd0;
      alloc_write.parts = 4'b1111;
    end
  end

  // stage 4: carry of the previous block, now known from this block's entry
  write_t carry_write;
  logic   carry_valid;
  logic   previous_agree;

  // a wrong entry byte always lowers the previous block's entry, also when its own check closed the carry, or with
  // training off the refetched straddler would use the same carry and the kill would repeat
  assign previous_agree = previous_carry == ver_entry[3:0];
  assign carry_valid = s4_valid && !s4_block.start && previous_valid && (previous_carry_open || mismatch_prev) &&
                       (train_enable || mismatch_prev) && !sweep_busy && carry_write.parts != '0;

  always_comb begin
    carry_write.tagged_table = previous_tagged;
    carry_write.index = previous_index;
    carry_write.data = '0;
    carry_write.data.carry = ver_entry[3:0];
    carry_write.parts = '0;
    if (previous_agree) begin
      if (previous_carry_count != 2'd3) begin
        carry_write.data.carry_count = previous_carry_count + 2'd1;
        carry_write.parts[PART_CARRY_COUNT] = 1'b1;
      end
    end else if (previous_carry_count != 2'd0) begin
      carry_write.data.carry_count = previous_carry_count - 2'd1;
      carry_write.parts[PART_CARRY_COUNT] = 1'b1;
    end else begin
      carry_write.parts[PART_CARRY] = 1'b1;
    end
    if (mismatch_prev && previous_mask_count != 2'd0) begin
      carry_write.data.mask_count = previous_mask_count - 2'd1;
      carry_write.parts[PART_MASK_COUNT] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (kill || flush_all) begin
      previous_valid <= 1'b0;
    end else if (s4_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      previous_straddle <= ver_straddle;
      previous_straddle_addr <= {s4_block.addr, ver_last_start};
      previous_carry_open <= !s4_block.no_update && ver_straddle && !carry_lower_now;
      previous_tagged <= own_write.tagged_table;
      previous_index <= own_write.index;
      previous_carry <= own_old.carry;
      previous_carry_count <= own_old.carry_count;
      previous_mask_count <= own_valid ? own_write.data.mask_count : own_old.mask_count;
    end
  end

  // request register, edge 5
  // the older block's carry goes first, so that writes to one entry keep their order
  write_t [2:0] new_write;
  logic   new_valid [3];
  logic   new_prio [3];

  assign new_write[0] = carry_write;
  assign new_valid[0] = carry_valid;
  assign new_prio[0] = mismatch;
  assign new_write[1] = own_write;
  assign new_valid[1] = own_valid;
  assign new_prio[1] = mismatch;
  assign new_write[2] = alloc_write;
  assign new_valid[2] = alloc_valid;
  assign new_prio[2] = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      request_valid <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        request_valid[i] <= new_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      request[i] <= new_write[i];
      request_prio[i] <= new_prio[i];
    end
  end

  // write queue
  write_t [3:0] queue;
  logic [1:0] head;
  logic [2:0] count;
  logic [1:0] head_next;
  write_t     first;
  write_t     second;
  logic       write_first;
  logic       write_second;

  assign head_next = head + 2'd1;
  assign first = queue[head];
  assign second = queue[head_next];
  assign write_first = count != 3'd0 && !sweep_busy;
  assign write_second = count >= 3'd2 && second.tagged_table != first.tagged_table && !sweep_busy;

  // one place is kept for mismatch updates
  // the room counts only the head write, so that acceptance depends on registers alone
  logic [2:0] room [4];
  logic [2:0] accept;
  logic [1:0] accept_count;
  logic [1:0] ahead [3];

  always_comb begin
    room[0] = count == 3'd0 ? 3'd4 : 3'd5 - count;
    for (int i = 0; i < 3; i++) begin
      if (request_prio[i]) begin
        accept[i] = request_valid[i] && room[i] >= 3'd1;
      end else begin
        accept[i] = request_valid[i] && room[i] >= 3'd2;
      end
      room[i + 1] = room[i] - 3'(accept[i]);
    end
  end

  assign ahead[0] = 2'd0;
  assign ahead[1] = 2'(accept[0]);
  assign ahead[2] = 2'(accept[0]) + 2'(accept[1]);
  assign accept_count = ahead[2] + 2'(accept[2]);

  // accepted requests fill the places after the tail in order
  logic [1:0] tail;
  logic [2:0] take [4];
  write_t [3:0] fill;

  assign tail = head + count[1:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fill[i] = '0;
      for (int r = 0; r < 3; r++) begin
        take[i][r] = accept[r] && ahead[r] == 2'(i) - tail;
        fill[i] = fill[i] | ({$bits(write_t){take[i][r]}} & request[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (take[i] != '0) begin
        queue[i] <= fill[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_request) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(write_first) + 2'(write_second);
      count <= count - 3'(write_first) - 3'(write_second) + 3'(accept_count);
    end
  end

  // table write ports
  logic   base_from_queue;
  logic   tagged_from_queue;
  write_t base_pick;
  write_t tagged_pick;

  assign base_from_queue = first.tagged_table ? write_second : write_first;
  assign tagged_from_queue = first.tagged_table ? write_first : write_second;
  assign base_pick = first.tagged_table ? second : first;
  assign tagged_pick = first.tagged_table ? first : second;

  assign base_write_valid = sweep_busy || base_from_queue;
  assign base_write_all = sweep_busy;
  assign base_write_index = sweep_busy ? {2'd0, sweep_row} : base_pick.index[8:0];
  assign base_write_word = sweep_busy ? '0 : {12'd0, base_pick.data};
  assign base_write_mask = sweep_busy ? '1 : word_mask(base_pick.parts);

  assign tagged_write_valid = sweep_busy || tagged_from_queue;
  assign tagged_write_all = sweep_busy;
  assign tagged_write_index = sweep_busy ? {3'd0, sweep_row} : tagged_pick.index;
  assign tagged_write_word = sweep_busy ? '0 : {12'd0, tagged_pick.data};
  assign tagged_write_mask = sweep_busy ? '1 : word_mask(tagged_pick.parts);

  // pending writes for the lookup search
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] age;
      age = 2'(i) - head;
      pending_valid[i] = 3'(age) < count;
      pending_tagged[i] = queue[i].tagged_table;
      pending_index[10*i +: 10] = queue[i].index;
    end
    for (int i = 0; i < 3; i++) begin
      pending_valid[4 + i] = request_valid[i];
      pending_tagged[4 + i] = request[i].tagged_table;
      pending_index[10*(4 + i) +: 10] = request[i].index;
    end
  end

  // events
  assign ev_used = pred2_valid && pred2_mask_used;
  assign ev_redirect = redirect_valid;
  assign ev_update = 2'(write_first) + 2'(write_second);
  assign ev_drop = clear_request ? 2'd0 : 2'(request_valid[0] && !accept[0]) + 2'(request_valid[1] && !accept[1]) +
                   2'(request_valid[2] && !accept[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_mismatch <= 1'b0;
    end else begin
      ev_mismatch <= s4_valid && mismatch;
    end
  end

endmodule
