`timescale 1ns/1ps

package ibp_model;

  typedef enum int {
    K_M, K_M_IB, K_M_IZ, K_M_G3B, K_M_G3Z, K_MR,
    K_IB, K_IW, K_IZ, K_IV, K_MO, K_IW_IB, K_REL32,
    K_NONE, K_INV, K_PFX, K_REX, K_ESC, K_VEX2, K_VEX3, K_EVEX
  } kind_t;

  // opcode tables, one row per high digit, as in the length rules
  function automatic string map0_row(int high);
    case (high)
      0: return "m m m m ib iz inv inv m m m m ib iz inv esc";
      1: return "m m m m ib iz inv inv m m m m ib iz inv inv";
      2: return "m m m m ib iz pfx inv m m m m ib iz pfx inv";
      3: return "m m m m ib iz pfx inv m m m m ib iz pfx inv";
      4: return "rex rex rex rex rex rex rex rex rex rex rex rex rex rex rex rex";
      5: return "- - - - - - - - - - - - - - - -";
      6: return "inv inv evex m pfx pfx pfx pfx iz m_iz ib m_ib - - - -";
      7: return "ib ib ib ib ib ib ib ib ib ib ib ib ib ib ib ib";
      8: return "m_ib m_iz inv m_ib m m m m m m m m m m m m";
      9: return "- - - - - - - - - - inv - - - - -";
      10: return "mo mo mo mo - - - - ib iz - - - - - -";
      11: return "ib ib ib ib ib ib ib ib iv iv iv iv iv iv iv iv";
      12: return "m_ib m_ib iw - vex3 vex2 m_ib m_iz iw_ib - iw - - ib inv -";
      13: return "m m m m inv inv inv - m m m m m m m m";
      14: return "ib ib ib ib ib ib ib ib rel32 rel32 inv ib - - - -";
      15: return "pfx - pfx pfx - - m_g3b m_g3z - - - - - - m m";
      default: return "";
    endcase
  endfunction

  function automatic string map0f_row(int high);
    case (high)
      0: return "m m m m inv - - - - - inv - inv m - m_ib";
      1: return "m m m m m m m m m m m m m m m m";
      2: return "mr mr mr mr inv inv inv inv m m m m m m m m";
      3: return "- - - - - - inv - esc inv esc inv inv inv inv inv";
      4: return "m m m m m m m m m m m m m m m m";
      5: return "m m m m m m m m m m m m m m m m";
      6: return "m m m m m m m m m m m m m m m m";
      7: return "m_ib m_ib m_ib m_ib m m m - m m inv inv m m m m";
      8: return "rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32 rel32";
      9: return "m m m m m m m m m m m m m m m m";
      10: return "- - - m m_ib m inv inv - - - m m_ib m m m";
      11: return "m m m m m m m m m m m_ib m m m m m";
      12: return "m m m_ib m m_ib m_ib m_ib m - - - - - - - -";
      13: return "m m m m m m m m m m m m m m m m";
      14: return "m m m m m m m m m m m m m m m m";
      15: return "m m m m m m m m m m m m m m m m";
      default: return "";
    endcase
  endfunction

  kind_t map0 [256];
  kind_t map0f [256];
  bit tables_loaded = 0;

  function automatic kind_t kind_of(string token);
    case (token)
      "m": return K_M;
      "m_ib": return K_M_IB;
      "m_iz": return K_M_IZ;
      "m_g3b": return K_M_G3B;
      "m_g3z": return K_M_G3Z;
      "mr": return K_MR;
      "ib": return K_IB;
      "iw": return K_IW;
      "iz": return K_IZ;
      "iv": return K_IV;
      "mo": return K_MO;
      "iw_ib": return K_IW_IB;
      "rel32": return K_REL32;
      "-": return K_NONE;
      "inv": return K_INV;
      "pfx": return K_PFX;
      "rex": return K_REX;
      "esc": return K_ESC;
      "vex2": return K_VEX2;
      "vex3": return K_VEX3;
      "evex": return K_EVEX;
      default: begin
        $error("length table token %s unknown", token);
        return K_INV;
      end
    endcase
  endfunction

  function automatic void parse_row(string row, int high, bit second);
    int column = 0;
    string token = "";
    for (int i = 0; i <= row.len(); i++) begin
      if (i == row.len() || row[i] == " ") begin
        if (token.len() > 0) begin
          if (second) map0f[high * 16 + column] = kind_of(token);
          else map0[high * 16 + column] = kind_of(token);
          column++;
          token = "";
        end
      end else begin
        token = {token, row.substr(i, i)};
      end
    end
    if (column != 16) $error("length table row %0d of map %0d has %0d entries", high, second, column);
  endfunction

  function automatic void load_tables();
    if (tables_loaded) return;
    for (int r = 0; r < 16; r++) begin
      parse_row(map0_row(r), r, 0);
      parse_row(map0f_row(r), r, 1);
    end
    tables_loaded = 1;
  endfunction

  function automatic bit is_legacy_prefix(logic [7:0] b);
    case (b)
      8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit vex_map1_ib(logic [7:0] op);
    case (op)
      8'h70, 8'h71, 8'h72, 8'h73, 8'hC2, 8'hC4, 8'hC5, 8'hC6: return 1;
      default: return 0;
    endcase
  endfunction

  // length of the instruction whose first 15 bytes are window (byte j in bits 8j+7:8j)
  function automatic int instr_length(logic [119:0] window);
    int p;
    int n;
    bit opsize;
    bit adsize;
    bit rexw;
    logic [7:0] b;
    logic [7:0] op;
    logic [7:0] modrm;
    logic [7:0] sib;
    kind_t kind;
    bit has_modrm;
    bit register_form;
    int immediate;
    int displacement;
    load_tables();

    p = 0;
    opsize = 0;
    adsize = 0;
    rexw = 0;
    while (p < 15) begin
      b = window[8*p +: 8];
      if (is_legacy_prefix(b)) begin
        if (b == 8'h66) opsize = 1;
        if (b == 8'h67) adsize = 1;
        rexw = 0;
        p++;
      end else if (b[7:4] == 4'h4) begin
        rexw = b[3];
        p++;
      end else begin
        break;
      end
    end
    if (p >= 15) return 15;

    // opcode and its map
    b = window[8*p +: 8];
    has_modrm = 0;
    register_form = 0;
    immediate = 0;
    kind = K_NONE;
    if (b == 8'h0F) begin
      if (p + 1 >= 15) return 15;
      if (window[8*(p+1) +: 8] == 8'h38) begin
        if (p + 2 >= 15) return 15;
        op = window[8*(p+2) +: 8];
        n = p + 3;
        kind = K_M;
      end else if (window[8*(p+1) +: 8] == 8'h3A) begin
        if (p + 2 >= 15) return 15;
        op = window[8*(p+2) +: 8];
        n = p + 3;
        kind = K_M_IB;
      end else begin
        op = window[8*(p+1) +: 8];
        n = p + 2;
        kind = map0f[op];
      end
    end else if (b == 8'hC5 || b == 8'hC4 || b == 8'h62) begin
      int payload;
      int map;
      bit evex;
      evex = (b == 8'h62);
      payload = (b == 8'hC5) ? 1 : (b == 8'hC4) ? 2 : 3;
      if (p + payload + 1 >= 15) return 15;
      map = (b == 8'hC5) ? 1 : evex ? int'(window[8*(p+1) +: 3]) : int'(window[8*(p+1) +: 5]);
      op = window[8*(p+payload+1) +: 8];
      n = p + payload + 2;
      has_modrm = !(!evex && map == 1 && op == 8'h77);
      if (map == 3) immediate = 1;
      else if (map == 1 && vex_map1_ib(op)) immediate = 1;
      kind = has_modrm ? K_M : K_NONE;
    end else begin
      op = b;
      n = p + 1;
      kind = map0[op];
    end
    if (n > 15) return 15;

    // modrm and immediate by kind
    case (kind)
      K_M, K_MR: has_modrm = 1;
      K_M_IB: begin has_modrm = 1; immediate = 1; end
      K_M_IZ: begin has_modrm = 1; immediate = (opsize && !rexw) ? 2 : 4; end
      K_M_G3B, K_M_G3Z: has_modrm = 1;
      K_IB: immediate = 1;
      K_IW: immediate = 2;
      K_IW_IB: immediate = 3;
      K_IZ: immediate = (opsize && !rexw) ? 2 : 4;
      K_IV: immediate = rexw ? 8 : opsize ? 2 : 4;
      K_MO: immediate = adsize ? 4 : 8;
      K_REL32: immediate = 4;
      K_INV: return n;
      K_PFX, K_REX, K_ESC, K_VEX2, K_VEX3, K_EVEX: $error("opcode kind %0d cannot follow the prefixes", kind);
      default: ;
    endcase
    register_form = (kind == K_MR);

    displacement = 0;
    if (has_modrm) begin
      if (n >= 15) return 15;
      modrm = window[8*n +: 8];
      n++;
      if (!register_form && modrm[7:6] != 2'b11) begin
        if (modrm[2:0] == 3'b100) begin
          if (n >= 15) return 15;
          sib = window[8*n +: 8];
          n++;
          if (modrm[7:6] == 2'b00 && sib[2:0] == 3'b101) displacement = 4;
        end else if (modrm[7:6] == 2'b00 && modrm[2:0] == 3'b101) begin
          displacement = 4;
        end
        if (modrm[7:6] == 2'b01) displacement = 1;
        if (modrm[7:6] == 2'b10) displacement = 4;
      end
      if (kind == K_M_G3B) immediate = (modrm[5:4] == 2'b00) ? 1 : 0;
      if (kind == K_M_G3Z) immediate = (modrm[5:4] == 2'b00) ? ((opsize && !rexw) ? 2 : 4) : 0;
    end
    n = n + displacement + immediate;
    return (n > 15) ? 15 : n;
  endfunction

  // hand-encoded cases from the length rules
  function automatic logic [119:0] bytes_of(string text);
    logic [119:0] window;
    int j;
    window = '0;
    j = 0;
    for (int i = 0; i + 1 < text.len() + 1 && j < 15; i++) begin
      if (text[i] == " ") continue;
      window[8*j +: 8] = text.substr(i, i + 1).atohex();
      j++;
      i++;
    end
    return window;
  endfunction

  function automatic int rules_self_check();
    string cases [$] = '{
      "1 90", "1 C3", "3 48 89 E5", "2 0F 05", "4 66 B8 34 12", "10 48 B8 11 22 33 44 55 66 77 88",
      "5 B8 11 22 33 44", "5 48 66 B8 34 12", "11 66 48 B8 11 22 33 44 55 66 77 88", "9 A1 11 22 33 44 55 66 77 88",
      "6 67 A1 11 22 33 44", "5 E8 11 22 33 44", "6 66 E8 11 22 33 44", "3 F6 C0 01", "2 F6 D0",
      "6 F7 C0 11 22 33 44", "5 66 F7 C8 11 22", "2 F7 D8", "4 C8 11 22 33", "3 0F 20 C0", "3 0F 20 05",
      "6 8B 05 11 22 33 44", "7 8B 04 25 11 22 33 44", "4 8B 44 24 08", "7 8B 84 24 11 22 33 44", "2 8B 00",
      "4 0F 38 00 C0", "5 0F 3A 0F C0 08", "3 C5 F8 77", "4 C5 F9 6F C1", "5 C5 F9 70 C1 05",
      "6 C4 E3 79 0F C1 08", "5 C4 E2 79 00 C1", "4 C4 E1 78 77", "6 62 F1 7C 48 10 C1",
      "7 62 F3 7D 48 0F C1 08", "6 62 F1 7C 48 77 C1", "4 0F 0F C1 9E", "1 D4", "2 0F 04", "2 66 D6",
      "2 8F C0", "2 63 ED", "6 81 C0 11 22 33 44", "5 66 81 C0 11 22", "7 48 81 C0 11 22 33 44",
      "3 83 C0 01", "8 C7 44 24 08 11 22 33 44", "3 C2 11 22", "2 EB FE", "6 0F 84 11 22 33 44",
      "7 66 0F 84 11 22 33 44", "4 0F BA E0 05", "4 0F A4 C0 05", "3 6B C0 05", "6 69 C0 11 22 33 44",
      "6 40 66 C7 C0", "15 66 66 66 66 66 66 66 66 66 66 66 66 66 66 66",
      "15 F0 F0 F0 F0 F0 F0 F0 F0 F0 F0 F0 F0 F0 0F 05", "15 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 2E 90",
      "15 26 26 26 26 26 26 26 26 26 26 26 C7 84 24 11", "13 26 26 26 48 B8 11 22 33 44 55 66 77 88",
      "12 40 41 F3 0F 38 F1 84 24 00", "2 FF D0", "6 FF 15 11 22 33 44", "2 FE C0", "2 D0 E0", "2 D8 C1",
      "3 C6 00 05", "3 C0 E0 05", "2 A8 05", "5 A9 11 22 33 44", "2 6A 05", "5 68 11 22 33 44", "2 04 05",
      "5 05 11 22 33 44", "5 0F 1F 44 00 00", "4 0F C2 C1 05", "4 0F AC C0 05", "4 0F 71 D0 05", "2 0F 77",
      "2 0F C8", "2 0F A2", "2 0F 0B", "3 0F 0D 08", "3 0F 78 C0", "2 0F 7A", "2 0F 36", "2 0F 3F", "2 E4 05",
      "2 CD 80", "1 9A", "1 EA", "1 CE", "1 82", "1 06", "1 27", "1 61", "1 60", "1 50 50", "1 F4", "3 66 6A 05",
      "4 66 68 11 22", "4 66 A9 11 22", "3 0F 01 D0", "3 0F 01 00", "7 0F 01 80 11 22 33 44", "3 0F B6 C0"
    };
    int failures;
    failures = 0;
    foreach (cases[i]) begin
      int expected;
      int space;
      int got;
      space = 0;
      while (cases[i][space] != " ") space++;
      expected = cases[i].substr(0, space - 1).atoi();
      got = instr_length(bytes_of(cases[i].substr(space + 1, cases[i].len() - 1)));
      if (got != expected) begin
        failures++;
        $display("BENCH FAIL model: %s gives length %0d, expected %0d", cases[i].substr(space + 1, cases[i].len() - 1),
                 got, expected);
      end
    end
    return failures;
  endfunction

  // 15-byte window at byte start of a block followed by the next block's first 14 bytes
  function automatic logic [119:0] window_at(logic [255:0] data, logic [111:0] next_head, int start);
    logic [367:0] source;
    source = {next_head, data};
    return source[8*start +: 120];
  endfunction

  function automatic logic [119:0] trim_window(logic [119:0] window, int length);
    logic [119:0] keep;
    keep = '0;
    for (int j = 0; j < 15; j++) if (j < length) keep[8*j +: 8] = 8'hFF;
    return window & keep;
  endfunction

  // starts of a block from its entry; the last one may straddle, and its length then needs next_head
  class block_chain;
    int starts [$];
    int lengths [$];
    int carry;

    function new(logic [255:0] data, logic [111:0] next_head, int entry);
      int s;
      int length;
      carry = 0;
      s = entry;
      while (s < 32) begin
        length = instr_length(window_at(data, next_head, s));
        starts.push_back(s);
        lengths.push_back(length);
        if (s + length > 32) carry = s + length - 32;
        s = s + length;
      end
    endfunction

    function logic [31:0] mask();
      logic [31:0] m;
      m = '0;
      foreach (starts[i]) m[starts[i]] = 1;
      return m;
    endfunction
  endclass

  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned word();
      longint unsigned v;
      v = next();
      return v[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] byte_value();
      return word() & 8'hFF;
    endfunction
  endclass

  // random instructions built field by field from the same tables
  class instr_generator;
    prng random;
    int inv_percent = 1;
    int limit_percent = 2;
    logic [7:0] bytes [$];
    int full_length;

    function new(prng source);
      random = source;
      load_tables();
    endfunction

    function logic [7:0] legacy_prefix();
      logic [7:0] choices [11] = '{8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67};
      return choices[random.range(0, 10)];
    endfunction

    function logic [7:0] opcode_of_map(bit second, bit allow_invalid);
      logic [7:0] op;
      kind_t kind;
      for (int tries = 0; tries < 1000; tries++) begin
        op = random.byte_value();
        kind = second ? map0f[op] : map0[op];
        if (kind inside {K_PFX, K_REX, K_ESC, K_VEX2, K_VEX3, K_EVEX}) continue;
        if (kind == K_INV && !allow_invalid) continue;
        return op;
      end
      return 8'h90;
    endfunction

    function void push_modrm_tail(bit register_form, ref int immediate_for_group, input int group_size);
      logic [7:0] modrm;
      logic [7:0] sib;
      int displacement;
      modrm = random.byte_value();
      bytes.push_back(modrm);
      displacement = 0;
      if (!register_form && modrm[7:6] != 2'b11) begin
        if (modrm[2:0] == 3'b100) begin
          sib = random.byte_value();
          bytes.push_back(sib);
          if (modrm[7:6] == 2'b00 && sib[2:0] == 3'b101) displacement = 4;
        end else if (modrm[7:6] == 2'b00 && modrm[2:0] == 3'b101) begin
          displacement = 4;
        end
        if (modrm[7:6] == 2'b01) displacement = 1;
        if (modrm[7:6] == 2'b10) displacement = 4;
      end
      for (int i = 0; i < displacement; i++) bytes.push_back(random.byte_value());
      if (group_size >= 0) immediate_for_group = (modrm[5:4] == 2'b00) ? group_size : 0;
    endfunction

    // one instruction; its first min(full_length, 15) bytes are what the image holds
    function void draw();
      int form;
      int prefixes;
      bit opsize;
      bit adsize;
      bit rexw;
      bit rex_last;
      logic [7:0] op;
      kind_t kind;
      int immediate;
      int iz;
      bytes.delete();
      opsize = 0;
      adsize = 0;
      rexw = 0;
      rex_last = 0;

      // prefixes
      prefixes = random.chance(limit_percent) ? random.range(8, 15) : random.chance(35) ? random.range(1, 3) : 0;
      for (int i = 0; i < prefixes; i++) begin
        logic [7:0] p;
        if (random.chance(30)) begin
          p = 8'h40 | random.range(0, 15);
          rexw = p[3];
          rex_last = 1;
        end else begin
          p = legacy_prefix();
          if (p == 8'h66) opsize = 1;
          if (p == 8'h67) adsize = 1;
          rexw = 0;
          rex_last = 0;
        end
        bytes.push_back(p);
      end
      if (!rex_last && random.chance(25)) begin
        logic [7:0] p;
        p = 8'h40 | random.range(0, 15);
        rexw = p[3];
        bytes.push_back(p);
      end

      // opcode map
      form = random.range(0, 99);
      immediate = 0;
      iz = (opsize && !rexw) ? 2 : 4;
      if (form < 50) begin
        op = opcode_of_map(0, random.chance(inv_percent));
        kind = map0[op];
        bytes.push_back(op);
        case (kind)
          K_M, K_MR: push_modrm_tail(0, immediate, -1);
          K_M_IB: begin push_modrm_tail(0, immediate, -1); immediate = 1; end
          K_M_IZ: begin push_modrm_tail(0, immediate, -1); immediate = iz; end
          K_M_G3B: push_modrm_tail(0, immediate, 1);
          K_M_G3Z: push_modrm_tail(0, immediate, iz);
          K_IB: immediate = 1;
          K_IW: immediate = 2;
          K_IW_IB: immediate = 3;
          K_IZ: immediate = iz;
          K_IV: immediate = rexw ? 8 : opsize ? 2 : 4;
          K_MO: immediate = adsize ? 4 : 8;
          K_REL32: immediate = 4;
          default: ;
        endcase
      end else if (form < 70) begin
        op = opcode_of_map(1, random.chance(inv_percent));
        kind = map0f[op];
        bytes.push_back(8'h0F);
        bytes.push_back(op);
        case (kind)
          K_M: push_modrm_tail(0, immediate, -1);
          K_MR: push_modrm_tail(1, immediate, -1);
          K_M_IB: begin push_modrm_tail(0, immediate, -1); immediate = 1; end
          K_REL32: immediate = 4;
          default: ;
        endcase
      end else if (form < 78) begin
        bytes.push_back(8'h0F);
        bytes.push_back(8'h38);
        bytes.push_back(random.byte_value());
        push_modrm_tail(0, immediate, -1);
      end else if (form < 84) begin
        bytes.push_back(8'h0F);
        bytes.push_back(8'h3A);
        bytes.push_back(random.byte_value());
        push_modrm_tail(0, immediate, -1);
        immediate = 1;
      end else begin
        int map;
        bit evex;
        bit vex2;
        logic [7:0] first;
        evex = (form >= 94);
        vex2 = (form < 88);
        op = random.chance(10) ? 8'h77 : random.chance(15) ? (8'h70 + random.range(0, 3)) : random.byte_value();
        if (vex2) begin
          map = 1;
          bytes.push_back(8'hC5);
          bytes.push_back(random.byte_value());
        end else if (!evex) begin
          first = random.byte_value();
          if (random.chance(80)) first[4:0] = random.range(1, 3);
          map = first[4:0];
          bytes.push_back(8'hC4);
          bytes.push_back(first);
          bytes.push_back(random.byte_value());
        end else begin
          first = random.byte_value();
          if (random.chance(80)) first[2:0] = random.range(1, 3);
          map = first[2:0];
          bytes.push_back(8'h62);
          bytes.push_back(first);
          bytes.push_back(random.byte_value());
          bytes.push_back(random.byte_value());
        end
        bytes.push_back(op);
        if (evex || !(map == 1 && op == 8'h77)) push_modrm_tail(0, immediate, -1);
        if (map == 3 || (map == 1 && vex_map1_ib(op))) immediate = 1;
      end
      for (int i = 0; i < immediate; i++) bytes.push_back(random.byte_value());
      full_length = bytes.size();
      while (bytes.size() > 15) void'(bytes.pop_back());
    endfunction

    function int length();
      return bytes.size();
    endfunction

    // an instruction of exactly the given length, padded with segment prefixes when the draw does not find one
    function void draw_exact(int wanted);
      logic [7:0] segments [6] = '{8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65};
      logic [7:0] plain [8] = '{8'h50, 8'h53, 8'h90, 8'h9C, 8'hC3, 8'hF4, 8'hCC, 8'h5D};
      for (int tries = 0; tries < 60; tries++) begin
        draw();
        if (bytes.size() == wanted) return;
      end
      bytes.delete();
      for (int i = 1; i < wanted; i++) bytes.push_back(segments[random.range(0, 5)]);
      bytes.push_back(plain[random.range(0, 7)]);
      full_length = wanted;
    endfunction

    function void draw_range(int low, int high);
      for (int tries = 0; tries < 200; tries++) begin
        draw();
        if (bytes.size() >= low && bytes.size() <= high) return;
      end
      draw_exact(random.range(low, high));
    endfunction
  endclass

  // code image: instruction starts are known, and every start is checked against instr_length
  class code_image;
    int size;
    logic [47:0] base;
    logic [7:0] bytes [];
    bit starts [];
    instr_generator generator;
    int errors;

    function new(logic [47:0] base_address, int image_size, instr_generator source);
      base = base_address;
      size = image_size;
      bytes = new[image_size];
      starts = new[image_size];
      generator = source;
      errors = 0;
      for (int i = 0; i < size; i++) begin
        bytes[i] = 8'h90;
        starts[i] = 1;
      end
    endfunction

    function void place(int offset);
      for (int i = 0; i < generator.bytes.size(); i++) begin
        bytes[offset + i] = generator.bytes[i];
        starts[offset + i] = (i == 0);
      end
    endfunction

    // styles: 0 mixed, 1 short (dense blocks), 2 long (at most four starts a block)
    function void fill(int from, int to, int style);
      int at;
      int room;
      at = from;
      while (at < to) begin
        room = to - at;
        case (style)
          1: generator.draw_range(1, (room < 4) ? room : 4);
          2: if (room >= 23) generator.draw_range(8, 15);
             else if (room >= 16) generator.draw_range(8, room - 8);
             else generator.draw_exact(room);
          default: generator.draw_range(1, (room < 15) ? room : 15);
        endcase
        place(at);
        at = at + generator.bytes.size();
      end
    endfunction

    function void put(int offset, int length);
      generator.draw_exact(length);
      place(offset);
    endfunction

    function logic [255:0] block_data(logic [47:0] address);
      logic [255:0] data;
      int offset;
      offset = int'(address - base) & ~31;
      for (int i = 0; i < 32; i++) data[8*i +: 8] = bytes[offset + i];
      return data;
    endfunction

    function logic [119:0] window(int offset);
      logic [119:0] w;
      for (int j = 0; j < 15; j++) w[8*j +: 8] = (offset + j < size) ? bytes[offset + j] : 8'h90;
      return w;
    endfunction

    function int next_start(int offset);
      int i;
      for (i = offset; i < size && !starts[i]; i++) ;
      return i;
    endfunction

    // walk the recorded starts and compare every length with the rules
    function int check(int from, int to);
      int at;
      int length;
      int expected;
      at = from;
      while (at < to) begin
        length = instr_length(window(at));
        expected = next_start(at + 1) - at;
        if (length != expected) begin
          errors++;
          if (errors < 10)
            $display("BENCH FAIL model: image offset %0d: rules give length %0d, generator placed %0d (bytes %h)",
                     at, length, expected, window(at));
        end
        at = at + length;
      end
      return errors;
    endfunction
  endclass

  // one accepted block and the instructions that belong to it
  class block_record;
    int seq;
    int tag;
    logic [47:0] address;
    logic [255:0] data;
    logic [63:0] history;
    bit start_pin;
    bit start;
    bit after_kill;
    int entry;
    int path_index;
    longint accepted;
    bit killed;
    bit has_next;
    longint next_accepted;
    bit next_is_start;
    logic [111:0] next_head;
    int starts [$];
    int lengths [$];
    int carry;
    int straddle_start;
    bit straddle_kept;
    bit straddler_cut;
    bit final_list;
    int taken;
    bit bad;
    string bad_reason;
    longint first_offer;
    longint last_take;
    longint freeze_edge;
    bit refetch;
    int refetch_kind;
    bit risky;

    function new();
      starts = {};
      lengths = {};
      taken = 0;
      bad = 0;
      killed = 0;
      has_next = 0;
      straddler_cut = 0;
      next_accepted = -1;
      final_list = 0;
      first_offer = -1;
      last_take = -1;
      freeze_edge = -1;
      refetch = 0;
      refetch_kind = 0;
      risky = 0;
      bad_reason = "";
    endfunction

    function logic [47:0] entry_address();
      return {address[47:5], entry[4:0]};
    endfunction

    // instructions of this block known so far: all but a straddler whose next block has not come
    function void evaluate();
      block_chain chain;
      logic [255:0] block_bytes;
      logic [111:0] head;
      block_bytes = data;
      head = has_next ? next_head : '0;
      chain = new(block_bytes, head, entry);
      starts = chain.starts;
      lengths = chain.lengths;
      carry = chain.carry;
      straddle_start = chain.starts.size() > 0 ? chain.starts[chain.starts.size() - 1] : 0;
      final_list = has_next || carry == 0 || straddler_cut;
      straddle_kept = (carry != 0) && has_next && !next_is_start && !straddler_cut;
      if (carry != 0 && !straddle_kept) begin
        void'(starts.pop_back());
        void'(lengths.pop_back());
      end
    endfunction

    function int count();
      return starts.size();
    endfunction

    // address of the instruction that straddles into the next block (valid when carry is not 0)
    function logic [47:0] straddle_address();
      return {address[47:5], 5'd0} + straddle_start;
    endfunction

    // a wrong carried-in length removes the straddling instruction alone; returns 1 when decode had taken it, which
    // it then drops
    function bit cut_straddler();
      bit was_taken;
      was_taken = straddle_kept && taken == count();
      straddler_cut = 1;
      evaluate();
      if (taken > count()) taken = count();
      return was_taken;
    endfunction

    function logic [47:0] instr_address(int i);
      return {address[47:5], 5'd0} + starts[i];
    endfunction

    function logic [119:0] instr_bytes(int i);
      return trim_window(window_at(data, next_head, starts[i]), lengths[i]);
    endfunction
  endclass

  // expected instruction stream of a sequence of accepted blocks, with kills and flushes
  class stream_model;
    block_record blocks [$];
    int next_seq;

    function new();
      blocks = {};
      next_seq = 0;
    endfunction

    function block_record youngest();
      for (int i = blocks.size() - 1; i >= 0; i--) if (!blocks[i].killed) return blocks[i];
      return null;
    endfunction

    // a block that comes first after a reset, a flush or a kill is a start block whatever its pin says
    function block_record accept(logic [47:0] address, logic [255:0] data, logic [63:0] history, bit start_pin,
                                 bit forced_start, bit after_kill, int tag, longint edge_count, int path_index);
      block_record b;
      block_record previous;
      b = new();
      b.seq = next_seq++;
      b.tag = tag;
      b.address = {address[47:5], 5'd0};
      b.data = data;
      b.history = history;
      b.start_pin = start_pin;
      b.start = start_pin || forced_start;
      b.after_kill = after_kill;
      b.accepted = edge_count;
      b.path_index = path_index;
      previous = null;
      if (!forced_start || after_kill) previous = youngest();
      b.entry = address[4:0];
      if (previous != null) begin
        if (!previous.has_next) begin
          previous.has_next = 1;
          previous.next_accepted = edge_count;
          previous.next_head = data[111:0];
          previous.next_is_start = start_pin && !after_kill;
          previous.evaluate();
        end else if (after_kill) begin
          // the next block was removed by the kill and this one replaces it
          previous.next_accepted = edge_count;
        end
        if (!b.start) b.entry = previous.carry;
      end
      b.evaluate();
      blocks.push_back(b);
      return b;
    endfunction

    // drop a block and every younger one; the block before it waits for its next block again
    function void kill_from(int seq);
      foreach (blocks[i]) if (blocks[i].seq >= seq) blocks[i].killed = 1;
      while (blocks.size() > 0 && blocks[blocks.size() - 1].killed) void'(blocks.pop_back());
    endfunction

    // a kill with dec_kill_straddle: every block after seq is dropped, and block seq keeps all but its straddling
    // instruction, which the block fetched from its address delivers again
    function bit kill_straddler(int seq);
      block_record b;
      kill_from(seq + 1);
      b = by_seq(seq);
      if (b == null) return 0;
      return b.cut_straddler();
    endfunction

    function void drop_all();
      foreach (blocks[i]) blocks[i].killed = 1;
      blocks.delete();
    endfunction

    function block_record by_seq(int seq);
      foreach (blocks[i]) if (blocks[i].seq == seq) return blocks[i];
      return null;
    endfunction

    // keep the record small: blocks that are complete and can no longer change
    function void retire(int keep);
      while (blocks.size() > keep) void'(blocks.pop_front());
    endfunction
  endclass

endpackage
