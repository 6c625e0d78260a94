module ibp_verify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [3:0]   in_tag,
  input  logic [255:0] in_data,
  input  logic         in_start,
  input  logic [4:0]   in_entry,
  input  logic         kill,
  input  logic         pred_mask_used,
  input  logic [31:0]  pred_mask,
  input  logic         pred_straddle_used,
  input  logic [3:0]   pred_carry,
  input  logic         pred_entry_used,
  input  logic [4:0]   pred_entry,
  output logic         ver_valid,
  output logic [3:0]   ver_tag,
  output logic [31:0]  ver_mask,
  output logic [4:0]   ver_entry,
  output logic         ver_sequential,
  output logic         ver_straddle,
  output logic [4:0]   ver_last_start,
  output logic         s3_sequential,
  output logic [3:0]   s3_tag,
  output logic [3:0]   s3_entry,
  output logic         mismatch_self,
  output logic         mismatch_prev
);

  localparam int TAIL = 14;
  localparam int STREAM = 46;
  localparam int PADDED = 52;
  localparam int SCAN = STREAM + 15;

  localparam logic [1:0] KIND_FIXED = 2'd0;
  localparam logic [1:0] KIND_IZ = 2'd1;
  localparam logic [1:0] KIND_IV = 2'd2;
  localparam logic [1:0] KIND_MOFFS = 2'd3;

  typedef struct packed {
    logic       prefix;
    logic       operand_size;
    logic       address_size;
    logic       rex_w;
    logic       one_modrm;
    logic [3:0] one_immediate;
    logic [1:0] one_kind;
    logic       one_group3;
    logic       two_modrm;
    logic       two_register;
    logic [2:0] two_immediate;
    logic       vector_immediate;
    logic       vector_no_modrm;
    logic       sib;
    logic [2:0] displacement;
    logic       sib_displacement;
    logic       reg_test;
    logic       base_displacement;
  } byte_class_t;

  function automatic byte_class_t classify(input logic [7:0] b);
    byte_class_t c;
    c = '0;

    // prefixes
    casez (b)
      8'h26, 8'h2e, 8'h36, 8'h3e, 8'h4?, 8'h64, 8'h65, 8'h66, 8'h67, 8'hf0, 8'hf2, 8'hf3: c.prefix = 1'b1;
      default: c.prefix = 1'b0;
    endcase
    c.operand_size = b == 8'h66;
    c.address_size = b == 8'h67;
    c.rex_w = b[7:3] == 5'b01001;

    // one-byte map
    c.one_kind = KIND_FIXED;
    casez (b)
      8'b00??_?0??, 8'h63, 8'b1000_01??, 8'b1000_1???, 8'b1101_00??, 8'b1101_1???, 8'hfe, 8'hff: begin
        c.one_modrm = 1'b1;
      end
      8'b00??_?100, 8'h6a, 8'h7?, 8'ha8, 8'b1011_0???, 8'hcd, 8'b1110_0???, 8'heb: begin
        c.one_immediate = 4'd1;
      end
      8'h6b, 8'h80, 8'h83, 8'hc0, 8'hc1, 8'hc6: begin
        c.one_modrm = 1'b1;
        c.one_immediate = 4'd1;
      end
      8'hf6: begin
        c.one_modrm = 1'b1;
        c.one_immediate = 4'd1;
        c.one_group3 = 1'b1;
      end
      8'b00??_?101, 8'h68, 8'ha9: begin
        c.one_immediate = 4'd4;
        c.one_kind = KIND_IZ;
      end
      8'h69, 8'h81, 8'hc7: begin
        c.one_modrm = 1'b1;
        c.one_immediate = 4'd4;
        c.one_kind = KIND_IZ;
      end
      8'hf7: begin
        c.one_modrm = 1'b1;
        c.one_immediate = 4'd4;
        c.one_kind = KIND_IZ;
        c.one_group3 = 1'b1;
      end
      8'b1011_1???: begin
        c.one_immediate = 4'd4;
        c.one_kind = KIND_IV;
      end
      8'b1010_00??: begin
        c.one_immediate = 4'd8;
        c.one_kind = KIND_MOFFS;
      end
      8'hc2, 8'hca: c.one_immediate = 4'd2;
      8'hc8: c.one_immediate = 4'd3;
      8'he8, 8'he9: c.one_immediate = 4'd4;
      default: ;
    endcase

    // two-byte map
    casez (b)
      8'h0f, 8'b0111_00??, 8'ha4, 8'hac, 8'hba, 8'hc2, 8'hc4, 8'hc5, 8'hc6: begin
        c.two_modrm = 1'b1;
        c.two_immediate = 3'd1;
      end
      8'b0010_00??: begin
        c.two_modrm = 1'b1;
        c.two_register = 1'b1;
      end
      8'h8?: c.two_immediate = 3'd4;
      8'b0000_00??, 8'h0d, 8'h1?, 8'b0010_1???, 8'h4?, 8'h5?, 8'h6?, 8'h74, 8'h75, 8'h76, 8'h78, 8'h79, 8'b0111_11??,
      8'h9?, 8'ha3, 8'ha5, 8'hab, 8'had, 8'hae, 8'haf, 8'b1011_0???, 8'hb8, 8'hb9,
      8'hbb, 8'hbc, 8'hbd, 8'hbe, 8'hbf, 8'hc0, 8'hc1, 8'hc3, 8'hc7, 8'hd?, 8'he?, 8'hf?: begin
        c.two_modrm = 1'b1;
      end
      default: ;
    endcase

    // vex and evex map 1
    casez (b)
      8'b0111_00??, 8'hc2, 8'hc4, 8'hc5, 8'hc6: c.vector_immediate = 1'b1;
      default: ;
    endcase
    c.vector_no_modrm = b == 8'h77;

    // as modrm
    c.sib = b[7:6] != 2'b11 && b[2:0] == 3'b100;
    c.displacement = (b[7:6] == 2'b01) ? 3'd1
                   : (b[7:6] == 2'b10 || (b[7:6] == 2'b00 && b[2:0] == 3'b101)) ? 3'd4
                   : 3'd0;
    c.sib_displacement = b[7:6] == 2'b00 && b[2:0] == 3'b100;
    c.reg_test = b[5:4] == 2'b00;

    // as sib
    c.base_displacement = b[2:0] == 3'b101;
    return c;
  endfunction

  logic              valid_1;
  logic              valid_2;
  logic              valid_3;
  logic [3:0]        tag_1;
  logic [3:0]        tag_2;
  logic [3:0]        tag_3;
  logic              start_1;
  logic              start_2;
  logic              start_3;
  logic [4:0]        entry_1;
  logic [4:0]        entry_2;
  logic [4:0]        entry_3;

  // pipeline occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      ver_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid & ~kill;
      valid_2 <= valid_1 & ~kill;
      valid_3 <= valid_2 & ~kill;
      ver_valid <= valid_3 & ~kill;
    end
  end

  // stage payload
  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    start_1 <= in_start;
    start_2 <= start_1;
    start_3 <= start_2;
    entry_1 <= in_entry;
    entry_2 <= entry_1;
    entry_3 <= entry_2;
  end

  // stage 0: tail of the previous block
  logic [TAIL*8-1:0] tail;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tail <= in_data[255:144];
    end
  end

  // stage 0: byte classes over the tail and the block
  logic [7:0]  stream [PADDED];
  byte_class_t [PADDED-1:0] byte_class;
  logic [2:0]  modrm_length [PADDED-1];

  always_comb begin
    for (int i = 0; i < PADDED; i++) begin
      if (i < TAIL) begin
        stream[i] = tail[8*i +: 8];
      end else if (i < STREAM) begin
        stream[i] = in_data[8*(i-TAIL) +: 8];
      end else begin
        stream[i] = 8'h00;
      end
      byte_class[i] = classify(stream[i]);
    end

    for (int i = 0; i < PADDED - 1; i++) begin
      modrm_length[i] = 3'd1 + 3'(byte_class[i].sib) + byte_class[i].displacement;
      if (byte_class[i].sib_displacement && byte_class[i+1].base_displacement) begin
        modrm_length[i] = 3'd6;
      end
    end
  end

  // stage 0: body from each byte taken as an opcode
  logic [2:0] opcode_bytes [STREAM];
  logic       has_modrm [STREAM];
  logic       register_form [STREAM];
  logic [3:0] immediate [STREAM];
  logic [1:0] kind [STREAM];
  logic [3:0] body_length [STREAM];

  always_comb begin
    for (int p = 0; p < STREAM; p++) begin
      opcode_bytes[p] = 3'd1;
      has_modrm[p] = 1'b1;
      register_form[p] = 1'b0;
      immediate[p] = 4'd0;
      kind[p] = KIND_FIXED;

      if (stream[p] == 8'h0f && stream[p+1] == 8'h38) begin
        opcode_bytes[p] = 3'd3;
      end else if (stream[p] == 8'h0f && stream[p+1] == 8'h3a) begin
        opcode_bytes[p] = 3'd3;
        immediate[p] = 4'd1;
      end else if (stream[p] == 8'h0f) begin
        opcode_bytes[p] = 3'd2;
        has_modrm[p] = byte_class[p+1].two_modrm;
        register_form[p] = byte_class[p+1].two_register;
        immediate[p] = 4'(byte_class[p+1].two_immediate);
      end else if (stream[p] == 8'hc5) begin
        opcode_bytes[p] = 3'd3;
        has_modrm[p] = ~byte_class[p+2].vector_no_modrm;
        immediate[p] = 4'(byte_class[p+2].vector_immediate);
      end else if (stream[p] == 8'hc4) begin
        opcode_bytes[p] = 3'd4;
        if (stream[p+1][4:0] == 5'd1) begin
          has_modrm[p] = ~byte_class[p+3].vector_no_modrm;
          immediate[p] = 4'(byte_class[p+3].vector_immediate);
        end
        if (stream[p+1][4:0] == 5'd3) begin
          immediate[p] = 4'd1;
        end
      end else if (stream[p] == 8'h62) begin
        opcode_bytes[p] = 3'd5;
        if (stream[p+1][2:0] == 3'd1) begin
          immediate[p] = 4'(byte_class[p+4].vector_immediate);
        end
        if (stream[p+1][2:0] == 3'd3) begin
          immediate[p] = 4'd1;
        end
      end else begin
        has_modrm[p] = byte_class[p].one_modrm;
        immediate[p] = byte_class[p].one_immediate;
        kind[p] = byte_class[p].one_kind;
        if (byte_class[p].one_group3 && !byte_class[p+1].reg_test) begin
          immediate[p] = 4'd0;
          kind[p] = KIND_FIXED;
        end
      end

      body_length[p] = 4'(opcode_bytes[p]) + immediate[p];
      if (has_modrm[p] && register_form[p]) begin
        body_length[p] = body_length[p] + 4'd1;
      end else if (has_modrm[p]) begin
        body_length[p] = body_length[p] + 4'(modrm_length[p + 32'(opcode_bytes[p])]);
      end
    end
  end

  // edge 1: classified stream
  logic [STREAM-1:0]      prefix_1;
  logic [STREAM-1:0]      operand_size_1;
  logic [STREAM-1:0]      address_size_1;
  logic [STREAM-1:0]      rex_w_last_1;
  logic [STREAM-1:0][3:0] body_length_1;
  logic [STREAM-1:0][1:0] kind_1;

  always_ff @(posedge clk) begin
    for (int p = 0; p < STREAM; p++) begin
      prefix_1[p] <= byte_class[p].prefix;
      operand_size_1[p] <= byte_class[p].operand_size;
      address_size_1[p] <= byte_class[p].address_size;
      rex_w_last_1[p] <= byte_class[p].rex_w & ~byte_class[p+1].prefix;
      body_length_1[p] <= body_length[p];
      kind_1[p] <= kind[p];
    end
  end

  // stage 1: body after the prefixes of every start, by doubling over prefix runs
  // bytes past the block read as zero (an ADD with ModRM 00), which changes only lanes that straddle anyway
  logic       run [5][SCAN];
  logic [3:0] count [5][SCAN];
  logic       operand_size [5][SCAN];
  logic       address_size [5][SCAN];
  logic       rex_w [5][SCAN];
  logic [3:0] body [5][SCAN];
  logic [1:0] body_kind [5][SCAN];

  always_comb begin
    for (int t = 0; t < SCAN; t++) begin
      run[0][t] = (t < STREAM) ? prefix_1[t] : 1'b0;
      count[0][t] = '0;
      operand_size[0][t] = (t < STREAM) ? operand_size_1[t] : 1'b0;
      address_size[0][t] = (t < STREAM) ? address_size_1[t] : 1'b0;
      rex_w[0][t] = (t < STREAM) ? rex_w_last_1[t] : 1'b0;
      body[0][t] = (t < STREAM) ? body_length_1[t] : 4'd2;
      body_kind[0][t] = (t < STREAM) ? kind_1[t] : KIND_FIXED;
    end

    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < SCAN; t++) begin
        run[k+1][t] = run[k][t];
        count[k+1][t] = count[k][t];
        operand_size[k+1][t] = operand_size[k][t];
        address_size[k+1][t] = address_size[k][t];
        rex_w[k+1][t] = rex_w[k][t];
        body[k+1][t] = body[k][t];
        body_kind[k+1][t] = body_kind[k][t];
        if (t + (1 << k) < SCAN && run[k][t]) begin
          run[k+1][t] = run[k][t + (1 << k)];
          count[k+1][t] = 4'(1 << k) + count[k][t + (1 << k)];
          operand_size[k+1][t] = operand_size[k][t] | operand_size[k][t + (1 << k)];
          address_size[k+1][t] = address_size[k][t] | address_size[k][t + (1 << k)];
          rex_w[k+1][t] = rex_w[k][t] | rex_w[k][t + (1 << k)];
          body[k+1][t] = body[k][t + (1 << k)];
          body_kind[k+1][t] = body_kind[k][t + (1 << k)];
        end
      end
    end
  end

  // stage 1: lengths at every start
  logic [3:0] lane_length [STREAM];

  for (genvar t = 0; t < STREAM; t++) begin : lane
    ibp_length_lane u_lane (
      .all_prefix   (run[4][t]),
      .prefix_count (count[4][t]),
      .operand_size (operand_size[4][t]),
      .address_size (address_size[4][t]),
      .rex_w        (rex_w[4][t]),
      .body_length  (body[4][t]),
      .body_kind    (body_kind[4][t]),
      .length       (lane_length[t])
    );
  end

  // edge 2: block lengths, straddle flags and carry lengths
  logic [3:0] block_length_2 [32];
  logic [31:18] straddle_2;
  logic [3:0] carry_length_2 [TAIL];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      block_length_2[s] <= lane_length[TAIL + s];
    end
    for (int s = 18; s < 32; s++) begin
      straddle_2[s] <= 6'(s) + 6'(lane_length[TAIL + s]) > 6'd32;
    end
    for (int j = 0; j < TAIL; j++) begin
      carry_length_2[j] <= lane_length[j];
    end
  end

  // stage 2: chain inside each group of eight, from every entry offset
  logic [4:0] reach [4][8];
  logic       stays [4][8];
  logic [7:0] chain_mask [4][8];
  logic [2:0] chain_last [4][8];
  logic [3:0] chain_exit [4][8];
  logic       chain_straddle [4][8];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 7; k >= 0; k--) begin
        reach[g][k] = 5'(k) + 5'(block_length_2[8*g + k]);
        stays[g][k] = reach[g][k] < 5'd8;
        if (8*g + k >= 18) begin
          stays[g][k] = stays[g][k] && !straddle_2[8*g + k];
        end

        chain_mask[g][k] = 8'd1 << k;
        chain_last[g][k] = 3'(k);
        chain_exit[g][k] = 4'(reach[g][k] - 5'd8);
        chain_straddle[g][k] = (8*g + k >= 18) ? straddle_2[8*g + k] : 1'b0;
        for (int j = k + 1; j < 8; j++) begin
          if (stays[g][k] && reach[g][k] == 5'(j)) begin
            chain_mask[g][k] = chain_mask[g][j] | (8'd1 << k);
            chain_last[g][k] = chain_last[g][j];
            chain_exit[g][k] = chain_exit[g][j];
            chain_straddle[g][k] = chain_straddle[g][j];
          end
        end
      end
    end
  end

  // stage 2: entry of the next block for each carry lane
  // the add is done here, a stage early, so the carry loop in stage 3 holds only selects
  logic [3:0] carry_entry [TAIL];

  always_comb begin
    for (int j = 0; j < TAIL; j++) begin
      carry_entry[j] = 4'(5'(j) + 5'(carry_length_2[j]) - 5'd14);
    end
  end

  // edge 3
  logic [7:0] chain_mask_3 [4][8];
  logic [2:0] chain_last_3 [4][8];
  logic [3:0] chain_exit_3 [4][8];
  logic       chain_straddle_3 [4][8];
  logic [3:0] carry_entry_3 [TAIL];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 8; k++) begin
        chain_mask_3[g][k] <= chain_mask[g][k];
        chain_last_3[g][k] <= chain_last[g][k];
        chain_exit_3[g][k] <= chain_exit[g][k];
        chain_straddle_3[g][k] <= chain_straddle[g][k];
      end
    end
    for (int j = 0; j < TAIL; j++) begin
      carry_entry_3[j] <= carry_entry[j];
    end
  end

  // stage 3: bytes 0 to 15 from every entry, leaving at a start in 16 to 30
  logic [7:0]  low_next [8];
  logic [14:0] low_exit [16];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      low_exit[e] = '0;
      if (e < 8) begin
        low_next[e] = '0;
        if (chain_exit_3[0][e] < 4'd8) begin
          for (int x = 0; x < 8; x++) begin
            if (chain_exit_3[0][e] == 4'(x)) begin
              low_next[e][x] = 1'b1;
              low_exit[e][chain_exit_3[1][x]] = 1'b1;
            end
          end
        end else begin
          low_exit[e][chain_exit_3[0][e] - 4'd8] = 1'b1;
        end
      end else begin
        low_exit[e][chain_exit_3[1][e-8]] = 1'b1;
      end
    end
  end

  // stage 3: bytes 16 to 31 from every entry, ending in the last start
  logic [7:0]  high_next [8];
  logic [3:0]  high_last [16];
  logic        high_straddle [16];
  logic [13:0] high_carry [16];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (q < 8) begin
        high_next[q] = '0;
        high_last[q] = {1'b0, chain_last_3[2][q]};
        high_straddle[q] = chain_straddle_3[2][q];
        if (!chain_straddle_3[2][q]) begin
          for (int x = 0; x < 8; x++) begin
            if (chain_exit_3[2][q] == 4'(x)) begin
              high_next[q][x] = 1'b1;
              high_last[q] = {1'b1, chain_last_3[3][x]};
              high_straddle[q] = chain_straddle_3[3][x];
            end
          end
        end
      end else begin
        high_last[q] = {1'b1, chain_last_3[3][q-8]};
        high_straddle[q] = chain_straddle_3[3][q-8];
      end

      high_carry[q] = '0;
      for (int j = 0; j < TAIL; j++) begin
        high_carry[q][j] = high_straddle[q] && high_last[q] == 4'(j + 2);
      end
    end
  end

  // stage 3: carry-in select
  logic [13:0] carry_select;
  logic [14:0] sequential_entry;
  logic [31:0] entry;

  always_comb begin
    sequential_entry = '0;
    sequential_entry[0] = carry_select == '0;
    for (int j = 0; j < TAIL; j++) begin
      for (int e = 1; e < 15; e++) begin
        sequential_entry[e] = sequential_entry[e] | (carry_select[j] & carry_entry_3[j] == 4'(e));
      end
    end

    entry = start_3 ? (32'd1 << entry_3) : {17'd0, sequential_entry};
  end

  // stage 3: group composition
  logic [15:0] high_entry;
  logic [3:0]  last;
  logic        straddle;
  logic [13:0] carry_next;

  always_comb begin
    high_entry = entry[31:16];
    for (int e = 0; e < 16; e++) begin
      high_entry[14:0] = high_entry[14:0] | ({15{entry[e]}} & low_exit[e]);
    end

    last = '0;
    straddle = 1'b0;
    carry_next = '0;
    for (int q = 0; q < 16; q++) begin
      last = last | ({4{high_entry[q]}} & high_last[q]);
      straddle = straddle | (high_entry[q] & high_straddle[q]);
      carry_next = carry_next | ({14{high_entry[q]}} & high_carry[q]);
    end
  end

  // stage 3: verified mask, off the carry loop
  logic [7:0]  group_entry [4];
  logic [31:0] mask;
  logic [31:0] from_entry;
  logic [4:0]  entry_offset;

  always_comb begin
    group_entry[0] = entry[7:0];
    group_entry[1] = entry[15:8];
    group_entry[2] = high_entry[7:0];
    group_entry[3] = high_entry[15:8];
    for (int i = 0; i < 8; i++) begin
      group_entry[1] = group_entry[1] | ({8{entry[i]}} & low_next[i]);
      group_entry[3] = group_entry[3] | ({8{high_entry[i]}} & high_next[i]);
    end

    mask = '0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 8; i++) begin
        mask[8*g +: 8] = mask[8*g +: 8] | ({8{group_entry[g][i]}} & chain_mask_3[g][i]);
      end
    end

    from_entry = '0;
    for (int i = 0; i < 32; i++) begin
      for (int e = 0; e <= i; e++) begin
        from_entry[i] = from_entry[i] | entry[e];
      end
    end

    entry_offset = entry_3;
    if (!start_3) begin
      entry_offset = '0;
      for (int e = 1; e < 15; e++) begin
        entry_offset = entry_offset | ({5{sequential_entry[e]}} & 5'(e));
      end
    end
  end

  // stage 3: entry of a sequential block, which is its predecessor's carry, to the pick
  assign s3_sequential = valid_3 && !start_3;
  assign s3_tag = tag_3;
  assign s3_entry = entry_offset[3:0];

  // edge 4: carry state for the next sequential block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_select <= '0;
    end else if (valid_3 && !kill) begin
      carry_select <= carry_next;
    end
  end

  // edge 4: results
  logic [31:0] ver_from_entry;

  always_ff @(posedge clk) begin
    ver_tag <= tag_3;
    ver_mask <= mask;
    ver_entry <= entry_offset;
    ver_sequential <= ~start_3;
    ver_straddle <= straddle;
    ver_last_start <= {1'b1, last};
    ver_from_entry <= from_entry;
  end

  // stage 4: compare with the used prediction
  logic mask_wrong;
  logic carry_wrong;
  logic entry_wrong;

  assign mask_wrong = pred_mask_used & (|((pred_mask ^ ver_mask) & ver_from_entry));
  assign carry_wrong = pred_straddle_used & ((pred_carry != 4'd0) != ver_straddle);
  assign entry_wrong = pred_entry_used & (pred_entry != ver_entry);

  assign mismatch_self = ver_valid & (mask_wrong | carry_wrong);
  assign mismatch_prev = ver_valid & entry_wrong;

endmodule
