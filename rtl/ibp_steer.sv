module ibp_steer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           s0_valid,
  input  logic [3:0]     s0_tag,
  input  logic [255:0]   s0_data,
  input  logic [47:0]    s0_addr,
  input  logic           s0_start,

  input  logic           pred2_valid,
  input  logic [3:0]     pred2_tag,
  input  logic           pred2_mask_used,
  input  logic [31:0]    pred2_mask,
  input  logic [4:0]     pred2_entry,
  input  logic           pred2_entry_known,
  input  logic           pred2_carry_used,
  input  logic           pred2_straddle_used,
  input  logic [3:0]     pred2_carry,

  input  logic           ver_valid,
  input  logic [3:0]     ver_tag,
  input  logic [31:0]    ver_mask,
  input  logic [4:0]     ver_entry,
  input  logic           ver_sequential,
  input  logic           ver_straddle,
  input  logic [4:0]     ver_last_start,

  input  logic           s3_sequential,
  input  logic [3:0]     s3_tag,
  input  logic [3:0]     s3_entry,

  input  logic           kill,
  input  logic [3:0]     kill_tag,
  input  logic           kill_straddle,
  input  logic           flush_all,

  input  logic           dec_ready,
  output logic [3:0]     buffer_used,
  output logic           dec_valid,
  output logic [3:0]     dec_slot_valid,
  output logic [495:0]   dec_slot,
  output logic [47:0]    dec_addr,
  output logic [3:0]     dec_tag,
  output logic           dec_kill,
  output logic [3:0]     dec_kill_tag,
  output logic           dec_kill_straddle,
  output logic [2:0]     instr_count,
  output logic           ev_wait
);

  // straddle state of a block: {straddle known, straddles, carry known, carry}
  function automatic logic [6:0] learn_carry(
    input logic [6:0] held,
    input logic       predicted,
    input logic       predicted_carry_known,
    input logic [3:0] predicted_carry,
    input logic       verified,
    input logic       verified_straddle,
    input logic       next_verified,
    input logic [3:0] next_entry
  );
    logic [6:0] result;

    result = held;
    if (predicted) begin
      result = {1'b1, predicted_carry != 4'd0, predicted_carry_known, predicted_carry};
    end

    // a predicted carry survives the block's own check only when it also straddles
    if (verified) begin
      if (!verified_straddle) begin
        result = 7'b101_0000;
      end else if (!(result[5] && result[4])) begin
        result = {3'b110, result[3:0]};
      end
    end

    if (next_verified) begin
      result = {1'b1, next_entry != 4'd0, 1'b1, next_entry};
    end
    return result;
  endfunction

  // thermometer sum of two start counts, saturating at six
  function automatic logic [5:0] add_counts(
    input logic [5:0] low,
    input logic [5:0] high
  );
    logic [6:0] a;
    logic [6:0] b;
    logic [5:0] sum;

    a = {low, 1'b1};
    b = {high, 1'b1};
    for (int k = 1; k <= 6; k++) begin
      sum[k-1] = 1'b0;
      for (int j = 0; j <= k; j++) begin
        sum[k-1] = sum[k-1] | (a[j] & b[k-j]);
      end
    end
    return sum;
  endfunction

  logic [7:0]   entry_valid;
  logic [7:0]   entry_predicted;
  logic [7:0]   entry_mask_known;
  logic [7:0]   entry_straddle_known;
  logic [7:0]   entry_straddle;
  logic [7:0]   entry_carry_known;
  logic [3:0]   entry_carry [8];
  logic [31:0]  entry_mask [8];
  logic [255:0] entry_data [8];
  logic [47:5]  entry_addr [8];
  logic [7:0]   entry_start;

  logic [3:0]   cur;
  logic         cur_unset;
  logic         cur_fresh;
  logic [31:0]  remaining;
  logic         keep_sequential;
  logic [3:0]   keep_tag;

  logic         pick_valid;
  logic [3:0]   pick_tag;
  logic [47:5]  pick_addr;
  logic [367:0] pick_source;
  logic [3:0]   pick_slot_valid;
  logic         pick_straddler;
  logic [19:0]  pick_start;
  logic [23:0]  pick_end;

  logic         out_valid;
  logic         skid_valid;
  logic [3:0]   out_slot_valid;
  logic [495:0] out_slot;
  logic [47:0]  out_addr;
  logic [3:0]   out_tag;
  logic         out_straddler;
  logic [3:0]   skid_slot_valid;
  logic         skid_straddler;
  logic [495:0] skid_slot;
  logic [47:0]  skid_addr;
  logic [3:0]   skid_tag;

  // kill ages, counted from the current block
  logic [3:0] kill_ahead;
  logic [3:0] kill_behind;
  logic       kill_live;
  logic       kill_reaches_cur;
  logic       pick_killed;
  logic       out_killed;
  logic       skid_killed;
  logic [7:0] entry_killed;

  assign kill_ahead = kill_tag - cur;
  assign kill_behind = cur - kill_tag;
  assign kill_live = kill && !cur_unset;
  assign kill_reaches_cur = kill_live && (kill_ahead == 4'd0 || kill_ahead[3]);
  assign pick_killed = kill_reaches_cur && (cur - pick_tag) <= kill_behind;
  assign out_killed = kill_reaches_cur && (cur - out_tag) <= kill_behind;
  assign skid_killed = kill_reaches_cur && (cur - skid_tag) <= kill_behind;

  // a straddle kill also takes the straddling instruction out of the block before kill_tag, which is always the
  // last slot of its group
  logic       cut;
  logic [3:0] cut_tag;
  logic       pick_cut;
  logic       out_cut;
  logic       skid_cut;
  logic [3:0] pick_slot_kept;
  logic [3:0] out_slot_kept;
  logic [3:0] skid_slot_kept;
  logic       pick_gone;
  logic       out_gone;
  logic       skid_gone;

  assign cut = kill && kill_straddle;
  assign cut_tag = kill_tag - 4'd1;
  assign pick_cut = cut && pick_straddler && pick_tag == cut_tag;
  assign out_cut = cut && out_straddler && out_tag == cut_tag;
  assign skid_cut = cut && skid_straddler && skid_tag == cut_tag;
  assign pick_slot_kept = pick_cut ? {1'b0, pick_slot_valid[3:1]} : pick_slot_valid;
  assign out_slot_kept = out_cut ? {1'b0, out_slot_valid[3:1]} : out_slot_valid;
  assign skid_slot_kept = skid_cut ? {1'b0, skid_slot_valid[3:1]} : skid_slot_valid;
  assign pick_gone = pick_killed || !pick_slot_kept[0];
  assign out_gone = out_killed || !out_slot_kept[0];
  assign skid_gone = skid_killed || !skid_slot_kept[0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_killed[i] = kill_live && (kill_ahead[3] || 3'(i - 32'(cur[2:0])) >= kill_ahead[2:0]);
    end
  end

  // buffer write from the fetch port registers
  logic       s0_write;
  logic [7:0] entry_write;
  logic       s0_start_kept;

  assign s0_write = s0_valid && !kill && !flush_all;
  assign s0_start_kept = s0_start && !(keep_sequential && s0_tag == keep_tag);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_write[i] = s0_write && s0_tag[2:0] == 3'(i);
    end
  end

  // predicted masks carry bits below the entry, which are no starts
  logic [31:0] pred2_from_entry;
  logic [31:0] pred2_starts;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pred2_from_entry[i] = 5'(i) >= pred2_entry;
    end
  end

  assign pred2_starts = pred2_mask & pred2_from_entry;

  // learning of starts and straddles
  logic [7:0] mask_write;
  logic [7:0] mask_from_pred;
  logic [7:0] carry_from_pred;
  logic [7:0] carry_from_ver;
  logic [7:0] carry_from_next;
  logic [6:0] entry_learned [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask_from_pred[i] = pred2_valid && pred2_mask_used && pred2_tag[2:0] == 3'(i);
      carry_from_pred[i] = pred2_valid && pred2_straddle_used && pred2_tag[2:0] == 3'(i);
      carry_from_ver[i] = ver_valid && ver_tag[2:0] == 3'(i);
      carry_from_next[i] = ver_valid && ver_sequential && ver_tag[2:0] == 3'(i + 1);
      mask_write[i] = mask_from_pred[i] || carry_from_ver[i];
      entry_learned[i] = learn_carry({entry_straddle_known[i], entry_straddle[i], entry_carry_known[i], entry_carry[i]},
                                     carry_from_pred[i], pred2_carry_used, pred2_carry,
                                     carry_from_ver[i], ver_straddle,
                                     carry_from_next[i], ver_entry[3:0]);
    end
  end

  // current block
  logic [2:0]  cur_index;
  logic [2:0]  next_index;
  logic [3:0]  cur_next;
  logic        cur_live;
  logic        pred2_hit;
  logic        pred2_carry_hit;
  logic        ver_hit;
  logic        ver_next_hit;
  logic        mask_available;
  logic [31:0] fresh_mask;
  logic [31:0] mask;
  logic [6:0]  cur_carry_state;
  logic        straddle_known;
  logic        straddle;
  logic        carry_known;
  logic [3:0]  carry;
  logic        carry_forward;
  logic        next_valid;
  logic        next_start;
  logic        last_send;
  logic        last_drop;

  assign cur_index = cur[2:0];
  assign next_index = cur[2:0] + 3'd1;
  assign cur_next = cur + 4'd1;
  assign cur_live = !cur_unset && entry_valid[cur_index];
  assign pred2_hit = pred2_valid && pred2_mask_used && pred2_tag == cur;
  assign pred2_carry_hit = pred2_valid && pred2_straddle_used && pred2_tag == cur;
  assign ver_hit = ver_valid && ver_tag == cur;
  assign ver_next_hit = ver_valid && ver_sequential && ver_tag == cur_next;

  always_comb begin
    if (pred2_hit) begin
      fresh_mask = pred2_starts;
    end else if (entry_mask_known[cur_index]) begin
      fresh_mask = entry_mask[cur_index];
    end else begin
      fresh_mask = ver_mask;
    end
  end

  assign mask = cur_fresh ? fresh_mask : remaining;
  assign mask_available = cur_live && (!cur_fresh || pred2_hit || entry_mask_known[cur_index] || ver_hit);

  assign cur_carry_state = learn_carry({entry_straddle_known[cur_index], entry_straddle[cur_index],
                                        entry_carry_known[cur_index], entry_carry[cur_index]},
                                       pred2_carry_hit, pred2_carry_used, pred2_carry,
                                       ver_hit, ver_straddle,
                                       ver_next_hit, ver_entry[3:0]);
  // the next block's carry-in select in its stage 3 gives the length a cycle before its compare, so that a block
  // that waited for the verifier sends its straddling instruction with its last group
  assign carry_forward = s3_sequential && s3_tag == cur_next;
  assign straddle_known = cur_carry_state[6];
  assign straddle = cur_carry_state[5];
  assign carry_known = cur_carry_state[4] || carry_forward;
  assign carry = cur_carry_state[4] ? cur_carry_state[3:0] : s3_entry;

  // the straddling instruction needs the next block's bytes, and a start block drops it
  assign next_valid = entry_valid[next_index];
  assign next_start = entry_start[next_index];
  assign last_send = straddle_known && (!straddle || (carry_known && next_valid && !next_start));
  assign last_drop = straddle_known && straddle && next_valid && next_start;

  // start counts below each byte
  logic [5:0] count_through [32];
  logic [5:0] count_below [32];
  logic [5:0] total;

  always_comb begin
    logic [5:0] level [32];

    for (int i = 0; i < 32; i++) begin
      level[i] = {5'd0, mask[i]};
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i++) begin
        if ((i & span) != 0) begin
          level[i] = add_counts(level[(i & ~(2 * span - 1)) + span - 1], level[i]);
        end
      end
    end

    count_below[0] = 6'd0;
    for (int i = 0; i < 32; i++) begin
      count_through[i] = level[i];
      if (i > 0) begin
        count_below[i] = level[i-1];
      end
    end
  end

  assign total = count_through[31];

  // first five starts
  logic [31:0] hit [5];
  logic [4:0]  position [5];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      position[s] = 5'd0;
      for (int i = 0; i < 32; i++) begin
        if (s == 0) begin
          hit[s][i] = mask[i] && !count_below[i][0];
        end else begin
          hit[s][i] = mask[i] && count_below[i][s-1] && !count_below[i][s];
        end
        position[s] = position[s] | ({5{hit[s][i]}} & 5'(i));
      end
    end
  end

  // group composition
  logic [3:0]  is_last;
  logic [3:0]  send;
  logic [3:0]  keep;
  logic        cut_cur;
  logic [5:0]  end_byte [4];
  logic [5:0]  block_end;
  logic [31:0] taken;
  logic        done;
  logic        pick_go;
  logic        pick_act;
  logic        group_valid;

  assign block_end = 6'd32 + (straddle ? {2'b00, carry} : 6'd0);
  assign cut_cur = cut && kill_tag == cur_next;

  always_comb begin
    taken = '0;
    for (int s = 0; s < 4; s++) begin
      is_last[s] = total[s] && !total[s+1];
      send[s] = total[s] && (!is_last[s] || last_send);
      keep[s] = send[s] && !(cut_cur && is_last[s] && straddle);
      end_byte[s] = is_last[s] ? block_end : {1'b0, position[s+1]};
      taken = taken | ({32{send[s]}} & hit[s]);
    end
  end

  // a dropped fifth start ends the block with the first four
  assign done = !total[0] || (!total[4] && (last_send || last_drop)) || (!total[5] && last_drop);
  assign pick_go = !skid_valid || !pick_valid;
  assign pick_act = pick_go && mask_available;
  assign group_valid = pick_act && keep[0];

  // pick state
  logic free_cur;

  assign free_cur = pick_act && done && !kill_reaches_cur;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur <= 4'd0;
      cur_unset <= 1'b1;
      cur_fresh <= 1'b1;
    end else if (flush_all) begin
      cur_unset <= 1'b1;
      cur_fresh <= 1'b1;
    end else if (cur_unset) begin
      if (s0_write) begin
        cur <= s0_tag;
        cur_unset <= 1'b0;
        cur_fresh <= 1'b1;
      end
    end else if (kill_reaches_cur) begin
      cur <= kill_tag;
      cur_fresh <= 1'b1;
    end else if (pick_act) begin
      if (done) begin
        cur <= cur + 4'd1;
        cur_fresh <= 1'b1;
      end else begin
        cur_fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_act && !done) begin
      remaining <= mask & ~taken;
    end
  end

  // a sequential block that is killed comes back as a start block, yet its predecessor's straddler still belongs
  logic kill_sequential;

  assign kill_sequential = kill_live && !kill_straddle && kill_ahead != 4'd0 && !kill_ahead[3] &&
                           entry_valid[kill_tag[2:0]] && !entry_start[kill_tag[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_sequential <= 1'b0;
    end else if (flush_all) begin
      keep_sequential <= 1'b0;
    end else if (kill) begin
      keep_sequential <= kill_sequential;
    end else if (s0_write && s0_tag == keep_tag) begin
      keep_sequential <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kill) begin
      keep_tag <= kill_tag;
    end
  end

  // buffer state
  logic [7:0] entry_valid_next;
  logic [7:0] entry_kept;
  logic [3:0] kept_count;

  always_comb begin
    entry_kept = entry_valid & ~entry_killed;
    if (flush_all) begin
      entry_kept = '0;
    end
    entry_kept = entry_kept | entry_write;

    entry_valid_next = entry_kept;
    if (free_cur) begin
      entry_valid_next[cur_index] = 1'b0;
    end

    kept_count = '0;
    for (int i = 0; i < 8; i++) begin
      kept_count = kept_count + 4'(entry_kept[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      buffer_used <= '0;
      entry_predicted <= '0;
      entry_mask_known <= '0;
      entry_straddle_known <= '0;
      entry_straddle <= '0;
      entry_carry_known <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      buffer_used <= kept_count - 4'(free_cur && !flush_all);
      for (int i = 0; i < 8; i++) begin
        if (entry_write[i]) begin
          entry_predicted[i] <= 1'b0;
          entry_mask_known[i] <= 1'b0;
          entry_straddle_known[i] <= 1'b0;
          entry_straddle[i] <= 1'b0;
          entry_carry_known[i] <= 1'b0;
        end else begin
          entry_predicted[i] <= entry_predicted[i] || mask_from_pred[i];
          entry_mask_known[i] <= entry_mask_known[i] || mask_write[i];
          entry_straddle_known[i] <= entry_learned[i][6];
          entry_straddle[i] <= entry_learned[i][5];
          entry_carry_known[i] <= entry_learned[i][4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      entry_carry[i] <= entry_learned[i][3:0];
    end
  end

  // buffer payload
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         data_clk;
    logic         mask_clk;
    logic [255:0] data;
    logic [47:5]  addr;
    logic         start;
    logic [31:0]  starts;

    ibp_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (s0_valid && s0_tag[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= s0_data;
      addr <= s0_addr[47:5];
      start <= s0_start_kept;
    end

    ibp_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_write[i]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      starts <= mask_from_pred[i] ? pred2_starts : ver_mask;
    end

    assign entry_data[i] = data;
    assign entry_addr[i] = addr;
    assign entry_start[i] = start;
    assign entry_mask[i] = starts;
  end

  // pick register
  logic pick_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (flush_all) begin
      pick_valid <= 1'b0;
    end else if (pick_go) begin
      pick_valid <= group_valid && !kill_reaches_cur;
    end else begin
      pick_valid <= pick_valid && !pick_gone;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_slot_valid <= '0;
      pick_straddler <= 1'b0;
    end else if (pick_go) begin
      pick_slot_valid <= keep & {4{pick_act}};
      pick_straddler <= |(keep & is_last) && straddle;
    end else begin
      pick_slot_valid <= pick_slot_kept;
    end
  end

  ibp_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_go && cur_live),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_tag <= cur;
    pick_addr <= entry_addr[cur_index];
    pick_source <= {entry_data[next_index][111:0], entry_data[cur_index]};
    for (int s = 0; s < 4; s++) begin
      pick_start[5*s +: 5] <= position[s];
      pick_end[6*s +: 6] <= end_byte[s];
    end
  end

  // crossbar
  logic [495:0] cross_slot;
  logic [47:0]  cross_addr;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    ibp_steer_slot u_slot (
      .source     (pick_source),
      .valid      (pick_slot_valid[s]),
      .start_byte (pick_start[5*s +: 5]),
      .end_byte   (pick_end[6*s +: 6]),
      .slot       (cross_slot[124*s +: 124])
    );
  end

  assign cross_addr = {pick_addr, pick_start[4:0]};

  // output stage
  logic out_hold;
  logic out_load;
  logic skid_load;
  logic arrive;
  logic out_clk;
  logic skid_clk;

  assign out_hold = out_valid && !dec_ready;
  assign arrive = pick_valid && !skid_valid && !pick_gone;
  assign out_load = !out_hold && (skid_valid || pick_valid);
  assign skid_load = out_hold && !skid_valid && pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_slot_valid <= '0;
    end else if (flush_all) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_slot_valid <= '0;
    end else if (out_hold) begin
      out_valid <= !out_gone;
      out_slot_valid <= out_gone ? 4'd0 : out_slot_kept;
      if (skid_valid) begin
        skid_valid <= !skid_gone;
      end else begin
        skid_valid <= arrive;
      end
    end else begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        out_valid <= !skid_gone;
        out_slot_valid <= skid_gone ? 4'd0 : skid_slot_kept;
      end else begin
        out_valid <= arrive;
        out_slot_valid <= arrive ? pick_slot_kept : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_slot_valid <= '0;
    end else if (skid_load) begin
      skid_slot_valid <= pick_slot_kept;
    end else begin
      skid_slot_valid <= skid_slot_kept;
    end
  end

  ibp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot <= skid_valid ? skid_slot : cross_slot;
    out_addr <= skid_valid ? skid_addr : cross_addr;
    out_tag <= skid_valid ? skid_tag : pick_tag;
    out_straddler <= skid_valid ? skid_straddler : pick_straddler;
  end

  ibp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_straddler <= pick_straddler;
    skid_slot <= cross_slot;
    skid_addr <= cross_addr;
    skid_tag <= pick_tag;
  end

  assign dec_valid = out_valid;
  assign dec_slot_valid = out_slot_valid;

  // a slot emptied by a straddle kill keeps its bytes in the register, so empty slots are zeroed at the port
  // slot 0 needs no gate, because a group whose only slot is cut is removed
  assign dec_slot[123:0] = out_slot[123:0];

  for (genvar s = 1; s < 4; s++) begin : g_port
    assign dec_slot[124*s +: 124] = out_slot[124*s +: 124] & {124{out_slot_valid[s]}};
  end

  assign dec_addr = out_addr;
  assign dec_tag = out_tag;

  // kill to decode and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_kill <= 1'b0;
      instr_count <= '0;
      ev_wait <= 1'b0;
    end else begin
      dec_kill <= kill && !flush_all;
      if (out_valid && dec_ready && !flush_all) begin
        instr_count <= 3'(out_slot_valid[0]) + 3'(out_slot_valid[1]) + 3'(out_slot_valid[2]) + 3'(out_slot_valid[3]);
      end else begin
        instr_count <= '0;
      end
      ev_wait <= pick_act && cur_fresh && !pred2_hit && !entry_predicted[cur_index] && !flush_all;
    end
  end

  always_ff @(posedge clk) begin
    if (kill) begin
      dec_kill_tag <= kill_straddle ? cut_tag : kill_tag;
      dec_kill_straddle <= kill_straddle;
    end
  end

endmodule
