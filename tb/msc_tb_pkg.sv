package msc_tb_pkg;

  import msc_pkg::*;

  // every function here is kept out of line, because inlined at each call they made the bench build take
  // a quarter of an hour

  typedef logic [511:0] line_t;
  typedef logic [575:0] burst_t;
  typedef logic [255:0] payload_t;
  typedef logic [32:0]  lnum_t;

  typedef struct packed {
    logic [1:0]        fmt;
    logic [9:0]        raw_tag;
    logic              raw_dirty;
    line_t             raw_data;
    logic [1:0]        half_valid;
    logic [1:0]        half_dirty;
    logic [1:0][9:0]   half_tag;
    logic [1:0][3:0]   half_enc;
    logic [1:0][511:0] half_data;
  } slot_t;

  typedef struct packed {
    logic  valid;
    logic  dirty;
    lnum_t lnum;
    line_t data;
  } line_copy_t;

  // address mapping

  function automatic logic [1:0] slice_of(logic [39:0] a);
    /*verilator no_inline_task*/
    return a[2:1] ^ a[14:13];
  endfunction

  function automatic lnum_t lnum_of(logic [39:0] a);
    /*verilator no_inline_task*/
    return {a[39:8], a[0]};
  endfunction

  function automatic logic [22:0] tsi_set(lnum_t l);
    /*verilator no_inline_task*/
    return l[22:0];
  endfunction

  function automatic logic [22:0] bai_set(lnum_t l);
    /*verilator no_inline_task*/
    return {l[22:1], l[23]};
  endfunction

  function automatic logic [9:0] tag_of(lnum_t l);
    /*verilator no_inline_task*/
    return l[32:23];
  endfunction

  function automatic logic [39:0] line_addr(logic [4:0] inst, logic [1:0] slice, lnum_t l);
    /*verilator no_inline_task*/
    logic [39:0] a;
    a = '0;
    a[39:8] = l[32:1];
    a[0] = l[0];
    a[7:3] = inst ^ a[19:15];
    a[2:1] = slice ^ a[14:13];
    return a;
  endfunction

  function automatic logic [16:0] page_hash(logic [39:0] a);
    /*verilator no_inline_task*/
    logic [33:0] page;
    page = a[39:6];
    return page[16:0] ^ page[33:17];
  endfunction

  function automatic lnum_t raw_lnum(logic [9:0] tag, logic [22:0] set);
    /*verilator no_inline_task*/
    return {tag, set};
  endfunction

  function automatic lnum_t half_lnum(logic [9:0] tag, logic [22:0] set, logic h);
    /*verilator no_inline_task*/
    return {tag, set[22:1], h};
  endfunction

  // compression

  function automatic bit sext_fits(logic [63:0] v, int k, int d);
    /*verilator no_inline_task*/
    int hi;
    hi = 8 * k - 1;
    for (int b = 8 * d - 1; b <= hi; b++) begin
      if (v[b] !== v[8 * d - 1]) return 0;
    end
    return 1;
  endfunction

  function automatic logic [63:0] element(line_t d, int k, int i);
    /*verilator no_inline_task*/
    logic [63:0] e;
    e = '0;
    for (int b = 0; b < 8 * k; b++) e[b] = d[8 * k * i + b];
    return e;
  endfunction

  function automatic logic [63:0] mask_bytes(logic [63:0] v, int k);
    /*verilator no_inline_task*/
    logic [63:0] m;
    m = '0;
    for (int b = 0; b < 8 * k; b++) m[b] = v[b];
    return m;
  endfunction

  function automatic void put_bytes(inout payload_t p, input int first, input logic [63:0] v, input int count);
    /*verilator no_inline_task*/
    for (int b = 0; b < 8 * count; b++) p[8 * first + b] = v[b];
  endfunction

  function automatic logic [63:0] get_bytes(payload_t p, int first, int count);
    /*verilator no_inline_task*/
    logic [63:0] v;
    v = '0;
    for (int b = 0; b < 8 * count; b++) v[b] = p[8 * first + b];
    return v;
  endfunction

  function automatic bit bdi_encode(line_t d, int k, int dd, output payload_t p);
    /*verilator no_inline_task*/
    int n;
    int mask_len;
    bit have_base;
    logic [63:0] base;
    logic [63:0] e;
    logic [63:0] diff;
    logic [15:0] mask;
    n = 64 / k;
    mask_len = (n + 7) / 8;
    have_base = 0;
    base = '0;
    mask = '0;
    p = '0;
    for (int i = 0; i < n; i++) begin
      e = element(d, k, i);
      if (!have_base && !sext_fits(e, k, dd)) begin
        base = e;
        have_base = 1;
      end
    end
    put_bytes(p, 0, base, k);
    for (int i = 0; i < n; i++) begin
      e = element(d, k, i);
      if (sext_fits(e, k, dd)) begin
        put_bytes(p, k + mask_len + dd * i, e, dd);
      end else begin
        diff = mask_bytes(e - base, k);
        if (!sext_fits(diff, k, dd)) return 0;
        mask[i] = 1'b1;
        put_bytes(p, k + mask_len + dd * i, diff, dd);
      end
    end
    put_bytes(p, k, {48'd0, mask}, mask_len);
    return 1;
  endfunction

  function automatic logic [63:0] sext(logic [63:0] v, int bits, int k);
    /*verilator no_inline_task*/
    logic [63:0] r;
    r = '0;
    for (int b = 0; b < 8 * k; b++) r[b] = (b < bits) ? v[b] : v[bits - 1];
    return r;
  endfunction

  function automatic line_t bdi_decode(payload_t p, int k, int dd);
    /*verilator no_inline_task*/
    int n;
    int mask_len;
    logic [63:0] base;
    logic [63:0] mask;
    logic [63:0] delta;
    logic [63:0] e;
    line_t d;
    n = 64 / k;
    mask_len = (n + 7) / 8;
    base = get_bytes(p, 0, k);
    mask = get_bytes(p, k, mask_len);
    d = '0;
    for (int i = 0; i < n; i++) begin
      delta = sext(get_bytes(p, k + mask_len + dd * i, dd), 8 * dd, k);
      e = mask[i] ? mask_bytes(base + delta, k) : delta;
      for (int b = 0; b < 8 * k; b++) d[8 * k * i + b] = e[b];
    end
    return d;
  endfunction

  function automatic int fpc_word(logic [31:0] w, output logic [31:0] field);
    /*verilator no_inline_task*/
    field = w;
    if (w == 32'd0) begin
      field = '0;
      return 0;
    end
    if ((w[31:3] == '0) || (w[31:3] == '1)) begin
      field = {28'd0, w[3:0]};
      return 1;
    end
    if ((w[31:7] == '0) || (w[31:7] == '1)) begin
      field = {24'd0, w[7:0]};
      return 2;
    end
    if ((w[31:15] == '0) || (w[31:15] == '1)) begin
      field = {16'd0, w[15:0]};
      return 3;
    end
    if (w[15:0] == 16'd0) begin
      field = {16'd0, w[31:16]};
      return 4;
    end
    if (((w[15:7] == '0) || (w[15:7] == '1)) && ((w[31:23] == '0) || (w[31:23] == '1))) begin
      field = {16'd0, w[23:16], w[7:0]};
      return 5;
    end
    if ((w[7:0] == w[15:8]) && (w[7:0] == w[23:16]) && (w[7:0] == w[31:24])) begin
      field = {24'd0, w[7:0]};
      return 6;
    end
    return 7;
  endfunction

  function automatic int fpc_bits(int prefix);
    /*verilator no_inline_task*/
    case (prefix)
      0: return 0;
      1: return 4;
      2: return 8;
      3, 4, 5: return 16;
      6: return 8;
      default: return 32;
    endcase
  endfunction

  // size in bytes; payload filled only when it fits in 32 bytes
  function automatic int fpc_encode(line_t d, output payload_t p);
    /*verilator no_inline_task*/
    logic [31:0] field;
    int prefix;
    int pos;
    int width;
    logic [607:0] packed_bits;
    packed_bits = '0;
    pos = 48;
    for (int i = 0; i < 16; i++) begin
      prefix = fpc_word(d[32 * i +: 32], field);
      width = fpc_bits(prefix);
      packed_bits[3 * i +: 3] = prefix[2:0];
      for (int b = 0; b < width; b++) packed_bits[pos + b] = field[b];
      pos += width;
    end
    p = packed_bits[255:0];
    return (pos + 7) / 8;
  endfunction

  function automatic line_t fpc_decode(payload_t p);
    /*verilator no_inline_task*/
    line_t d;
    int pos;
    int prefix;
    logic [31:0] field;
    logic [31:0] w;
    d = '0;
    pos = 48;
    for (int i = 0; i < 16; i++) begin
      prefix = int'(p[3 * i +: 3]);
      field = '0;
      for (int b = 0; b < fpc_bits(prefix); b++) field[b] = p[pos + b];
      pos += fpc_bits(prefix);
      case (prefix)
        0: w = '0;
        1: w = {{28{field[3]}}, field[3:0]};
        2: w = {{24{field[7]}}, field[7:0]};
        3: w = {{16{field[15]}}, field[15:0]};
        4: w = {field[15:0], 16'd0};
        5: w = {{8{field[15]}}, field[15:8], {8{field[7]}}, field[7:0]};
        6: w = {4{field[7:0]}};
        default: w = field;
      endcase
      d[32 * i +: 32] = w;
    end
    return d;
  endfunction

  // best encoding by the install rule: the smallest that applies, the lower number on a tie
  function automatic void compress(line_t d, output logic [3:0] enc, output int size, output payload_t p);
    /*verilator no_inline_task*/
    payload_t candidate;
    int candidate_size;
    bit all_equal;
    enc = ENC_RAW;
    size = 64;
    p = '0;
    all_equal = 1;
    for (int i = 1; i < 8; i++) begin
      if (d[64 * i +: 64] != d[63:0]) all_equal = 0;
    end
    if (d == '0) begin
      enc = ENC_ZERO;
      size = 0;
    end else if (all_equal) begin
      enc = ENC_REP8;
      size = 8;
      p[63:0] = d[63:0];
    end
    if (bdi_encode(d, 8, 1, candidate) && 17 < size) begin
      enc = ENC_B8D1;
      size = 17;
      p = candidate;
    end
    if (bdi_encode(d, 4, 1, candidate) && 22 < size) begin
      enc = ENC_B4D1;
      size = 22;
      p = candidate;
    end
    if (bdi_encode(d, 8, 2, candidate) && 25 < size) begin
      enc = ENC_B8D2;
      size = 25;
      p = candidate;
    end
    candidate_size = fpc_encode(d, candidate);
    if (candidate_size < size) begin
      enc = ENC_FPC;
      size = candidate_size;
      p = candidate;
    end
    if (size > 32) begin
      enc = ENC_RAW;
      size = 64;
      p = '0;
    end
  endfunction

  function automatic line_t decompress(logic [3:0] enc, payload_t p);
    /*verilator no_inline_task*/
    line_t d;
    case (enc)
      ENC_ZERO: d = '0;
      ENC_REP8: d = {8{p[63:0]}};
      ENC_B8D1: d = bdi_decode(p, 8, 1);
      ENC_B4D1: d = bdi_decode(p, 4, 1);
      ENC_B8D2: d = bdi_decode(p, 8, 2);
      ENC_FPC:  d = fpc_decode(p);
      default:  d = 'x;
    endcase
    return d;
  endfunction

  function automatic bit fits_half(line_t d);
    /*verilator no_inline_task*/
    logic [3:0] enc;
    int size;
    payload_t p;
    compress(d, enc, size, p);
    return enc != ENC_RAW;
  endfunction

  // slot encoding, exactly as the burst format fixes it

  function automatic slot_t slot_empty();
    /*verilator no_inline_task*/
    slot_t s;
    s = '0;
    return s;
  endfunction

  function automatic slot_t slot_normalize(slot_t s);
    /*verilator no_inline_task*/
    if (s.fmt == FMT_PAIR && s.half_valid == 2'b00) return slot_empty();
    if (s.fmt == FMT_PAIR) begin
      for (int h = 0; h < 2; h++) begin
        if (!s.half_valid[h]) begin
          s.half_dirty[h] = 1'b0;
          s.half_tag[h] = '0;
          s.half_enc[h] = '0;
          s.half_data[h] = '0;
        end
      end
      s.raw_tag = '0;
      s.raw_dirty = 1'b0;
      s.raw_data = '0;
    end
    if (s.fmt == FMT_RAW) begin
      s.half_valid = '0;
      s.half_dirty = '0;
      s.half_tag = '0;
      s.half_enc = '0;
      s.half_data = '0;
    end
    return s;
  endfunction

  function automatic burst_t slot_burst(slot_t s);
    /*verilator no_inline_task*/
    burst_t b;
    logic [3:0] enc;
    int size;
    payload_t p;
    b = '0;
    if (s.fmt == FMT_RAW) begin
      b[1:0] = FMT_RAW;
      b[2] = s.raw_dirty;
      b[12:3] = s.raw_tag;
      b[575:64] = s.raw_data;
    end else if (s.fmt == FMT_PAIR) begin
      for (int h = 0; h < 2; h++) begin
        b[288 * h +: 2] = FMT_PAIR;
        if (s.half_valid[h]) begin
          compress(s.half_data[h], enc, size, p);
          b[288 * h + 2] = 1'b1;
          b[288 * h + 3] = s.half_dirty[h];
          b[288 * h + 4 +: 10] = s.half_tag[h];
          b[288 * h + 14 +: 4] = s.half_enc[h];
          b[288 * h + 32 +: 256] = p;
        end
      end
    end
    return b;
  endfunction

  function automatic string slot_text(slot_t s);
    /*verilator no_inline_task*/
    if (s.fmt == FMT_RAW) return $sformatf("raw tag %03h dirty %0d", s.raw_tag, s.raw_dirty);
    if (s.fmt == FMT_PAIR)
      return $sformatf("pair h0 v%0d d%0d tag %03h enc %0d, h1 v%0d d%0d tag %03h enc %0d",
                       s.half_valid[0], s.half_dirty[0], s.half_tag[0], s.half_enc[0],
                       s.half_valid[1], s.half_dirty[1], s.half_tag[1], s.half_enc[1]);
    return "invalid";
  endfunction

  function automatic string burst_text(burst_t b);
    /*verilator no_inline_task*/
    if (b[1:0] == FMT_RAW) return $sformatf("raw tag %03h dirty %0d", b[12:3], b[2]);
    if (b[1:0] == FMT_PAIR)
      return $sformatf("pair h0 v%0d d%0d tag %03h enc %0d, h1 v%0d d%0d tag %03h enc %0d",
                       b[2], b[3], b[13:4], b[17:14], b[290], b[291], b[301:292], b[305:302]);
    return $sformatf("format %0d", b[1:0]);
  endfunction

  // lookup of one line in its two candidate slots
  function automatic line_copy_t find_line(lnum_t l, slot_t tsi_slot, slot_t bai_slot);
    /*verilator no_inline_task*/
    line_copy_t c;
    logic h;
    c = '0;
    c.lnum = l;
    h = l[0];
    if (tsi_slot.fmt == FMT_RAW && tsi_slot.raw_tag == tag_of(l)) begin
      c.valid = 1'b1;
      c.dirty = tsi_slot.raw_dirty;
      c.data = tsi_slot.raw_data;
    end else if (bai_slot.fmt == FMT_PAIR && bai_slot.half_valid[h] && bai_slot.half_tag[h] == tag_of(l)) begin
      c.valid = 1'b1;
      c.dirty = bai_slot.half_dirty[h];
      c.data = bai_slot.half_data[h];
    end
    return c;
  endfunction

  // install and writeback rule; slots are updated in place, displaced dirty lines returned as victims
  function automatic bit apply_writer(input bit writeback, input lnum_t l, input line_t data,
                                      inout slot_t tsi_slot, inout slot_t bai_slot,
                                      output line_copy_t victim0, output line_copy_t victim1);
    /*verilator no_inline_task*/
    logic [22:0] tsi;
    logic [22:0] bai;
    logic [9:0] tag;
    logic h;
    bit same;
    line_copy_t present;
    logic [3:0] enc;
    int size;
    payload_t p;
    slot_t target;
    slot_t other;
    line_copy_t displaced[2];
    int victims;
    tsi = tsi_set(l);
    bai = bai_set(l);
    tag = tag_of(l);
    h = l[0];
    same = (tsi == bai);
    victim0 = '0;
    victim1 = '0;
    displaced[0] = '0;
    displaced[1] = '0;
    present = find_line(l, tsi_slot, bai_slot);
    if (!writeback && present.valid) return 0;
    compress(data, enc, size, p);

    if (enc != ENC_RAW) begin
      target = same ? tsi_slot : bai_slot;
      if (target.fmt == FMT_RAW) begin
        if (!(target.raw_tag == tag && same)) begin
          displaced[0].valid = 1'b1;
          displaced[0].dirty = target.raw_dirty;
          displaced[0].lnum = raw_lnum(target.raw_tag, bai);
          displaced[0].data = target.raw_data;
        end
        target = slot_empty();
      end
      if (target.fmt == FMT_PAIR && target.half_valid[h] && target.half_tag[h] != tag) begin
        displaced[0].valid = 1'b1;
        displaced[0].dirty = target.half_dirty[h];
        displaced[0].lnum = half_lnum(target.half_tag[h], bai, h);
        displaced[0].data = target.half_data[h];
      end
      target.fmt = FMT_PAIR;
      target.half_valid[h] = 1'b1;
      target.half_dirty[h] = writeback;
      target.half_tag[h] = tag;
      target.half_enc[h] = enc;
      target.half_data[h] = data;
      target = slot_normalize(target);
      if (same) begin
        tsi_slot = target;
        bai_slot = target;
      end else begin
        bai_slot = target;
        if (tsi_slot.fmt == FMT_RAW && tsi_slot.raw_tag == tag) tsi_slot = slot_empty();
      end
    end else begin
      target = tsi_slot;
      if (target.fmt == FMT_RAW && target.raw_tag != tag) begin
        displaced[0].valid = 1'b1;
        displaced[0].dirty = target.raw_dirty;
        displaced[0].lnum = raw_lnum(target.raw_tag, tsi);
        displaced[0].data = target.raw_data;
      end
      if (target.fmt == FMT_PAIR) begin
        for (int k = 0; k < 2; k++) begin
          if (target.half_valid[k] && !(same && k == h && target.half_tag[k] == tag)) begin
            displaced[k].valid = 1'b1;
            displaced[k].dirty = target.half_dirty[k];
            displaced[k].lnum = half_lnum(target.half_tag[k], tsi, k[0]);
            displaced[k].data = target.half_data[k];
          end
        end
      end
      target = slot_empty();
      target.fmt = FMT_RAW;
      target.raw_tag = tag;
      target.raw_dirty = writeback;
      target.raw_data = data;
      if (same) begin
        tsi_slot = target;
        bai_slot = target;
      end else begin
        tsi_slot = target;
        other = bai_slot;
        if (other.fmt == FMT_PAIR && other.half_valid[h] && other.half_tag[h] == tag) begin
          other.half_valid[h] = 1'b0;
          other = slot_normalize(other);
        end
        bai_slot = other;
      end
    end

    victims = 0;
    for (int k = 0; k < 2; k++) begin
      if (displaced[k].valid && displaced[k].dirty) begin
        if (victims == 0) victim0 = displaced[k];
        else victim1 = displaced[k];
        victims++;
      end
    end
    return 1;
  endfunction

  // test data

  typedef enum int {
    DATA_ZERO, DATA_REP8, DATA_B8D1, DATA_B4D1, DATA_B8D2, DATA_FPC, DATA_RAW, DATA_EDGE, DATA_FPC_EDGE, DATA_KINDS
  } data_kind_t;

  function automatic logic [63:0] random64();
    /*verilator no_inline_task*/
    return {$urandom(), $urandom()};
  endfunction

  function automatic line_t make_data(data_kind_t kind);
    /*verilator no_inline_task*/
    line_t d;
    logic [63:0] base;
    logic [31:0] base32;
    logic [31:0] w;
    int choice;
    int lead;
    d = '0;
    base = random64();
    base32 = $urandom() | 32'h4000_0000;
    case (kind)
      DATA_ZERO: d = '0;
      DATA_REP8: d = {8{base}};
      DATA_B8D1: begin
        lead = $urandom_range(3);
        for (int i = 0; i < 8; i++) begin
          if ($urandom_range(3) == 0 || i < lead) d[64 * i +: 64] = 64'(signed'(8'($urandom())));
          else d[64 * i +: 64] = base + 64'(signed'(8'($urandom())));
        end
        d[64 * lead +: 64] = base;
      end
      DATA_B4D1: begin
        lead = $urandom_range(5);
        for (int i = 0; i < 16; i++) begin
          if ($urandom_range(4) == 0 || i < lead) d[32 * i +: 32] = 32'(signed'(8'($urandom())));
          else d[32 * i +: 32] = base32 + 32'(signed'(8'($urandom())));
        end
        d[32 * lead +: 32] = base32;
      end
      DATA_B8D2: begin
        lead = $urandom_range(3);
        for (int i = 0; i < 8; i++) begin
          if (i < lead) d[64 * i +: 64] = 64'(signed'(16'($urandom())));
          else d[64 * i +: 64] = base + 64'(signed'(16'($urandom())));
        end
        d[64 * lead +: 64] = base;
        d[64 * ((lead + 1) % 8) +: 64] = base + 64'h1234;
      end
      DATA_FPC: begin
        for (int i = 0; i < 16; i++) begin
          choice = $urandom_range(7);
          case (choice)
            0: w = '0;
            1: w = 32'(signed'(4'($urandom())));
            2: w = 32'(signed'(8'($urandom())));
            3: w = {16'($urandom()), 16'd0};
            4: w = {{8{1'b0}}, 8'h35, 8'hff, 8'hf0};
            5: w = {4{8'($urandom())}};
            6: w = 32'(signed'(16'($urandom())));
            default: w = '0;
          endcase
          d[32 * i +: 32] = w;
        end
      end
      DATA_EDGE: d = edge_data();
      DATA_FPC_EDGE: begin
        for (int i = 0; i < 16; i++) d[32 * i +: 32] = fpc_edge_word();
      end
      default: begin
        for (int i = 0; i < 16; i++) d[32 * i +: 32] = $urandom();
      end
    endcase
    return d;
  endfunction

  // base-delta lines whose deltas sit on the edge of their range, one element perhaps one step beyond it
  function automatic line_t edge_data();
    /*verilator no_inline_task*/
    line_t d;
    int k;
    int dd;
    int n;
    int odd;
    int first_base;
    logic [63:0] base;
    logic [63:0] limit;
    logic [63:0] e;
    case ($urandom_range(2))
      0: begin
        k = 8;
        dd = 1;
      end
      1: begin
        k = 4;
        dd = 1;
      end
      default: begin
        k = 8;
        dd = 2;
      end
    endcase
    n = 64 / k;
    odd = $urandom_range(n - 1);
    first_base = $urandom_range(n / 2);
    base = random64() | 64'h4000_0000_4000_0000;
    limit = 64'd1 << (8 * dd - 1);
    d = '0;
    for (int i = 0; i < n; i++) begin
      case ($urandom_range(3))
        0: e = base + limit - 1;
        1: e = base - limit;
        2: e = limit - 1;
        default: e = base;
      endcase
      if (i < first_base) e = limit - 1;
      if (i == first_base) e = base;
      if (i == odd && $urandom_range(1)) e = $urandom_range(1) ? base + limit : base - limit - 1;
      for (int b = 0; b < 8 * k; b++) d[8 * k * i + b] = e[b];
    end
    return d;
  endfunction

  // words on the edges of the frequent-pattern classes
  function automatic logic [31:0] fpc_edge_word();
    /*verilator no_inline_task*/
    logic [7:0] x;
    x = 8'($urandom());
    case ($urandom_range(11))
      0: return 32'h0000_0007;
      1: return 32'hffff_fff8;
      2: return 32'h0000_0008;
      3: return 32'h0000_007f;
      4: return 32'hffff_ff80;
      5: return 32'h0000_0080;
      6: return 32'h0000_7fff;
      7: return 32'hffff_8000;
      8: return {16'($urandom()), 16'h0000};
      9: return {8'(x[7] ? 8'hff : 8'h00), x, 8'h80 ^ x, 8'h00};
      10: return {4{x}};
      default: return $urandom();
    endcase
  endfunction

  function automatic line_t make_compressible();
    /*verilator no_inline_task*/
    line_t d;
    for (int tries = 0; tries < 50; tries++) begin
      d = make_data(data_kind_t'($urandom_range(int'(DATA_FPC_EDGE))));
      if (fits_half(d)) return d;
    end
    return {8{random64()}};
  endfunction

  function automatic line_t make_incompressible();
    /*verilator no_inline_task*/
    line_t d;
    for (int tries = 0; tries < 50; tries++) begin
      d = make_data(DATA_RAW);
      if (!fits_half(d)) return d;
    end
    $fatal(1, "no incompressible line found");
    return d;
  endfunction

  function automatic line_t make_any();
    /*verilator no_inline_task*/
    case ($urandom_range(3))
      0: return make_incompressible();
      1: return make_data(DATA_EDGE);
      2: return make_data(DATA_FPC_EDGE);
      default: return make_compressible();
    endcase
  endfunction

  // line that the processor reads from main memory before any write of it
  function automatic line_t memory_data(logic [39:0] a);
    /*verilator no_inline_task*/
    line_t d;
    for (int i = 0; i < 16; i++) d[32 * i +: 32] = {a[31:0] ^ (32'h9e37_79b9 * (i + 1))};
    if (a[3]) begin
      d = '0;
      for (int i = 0; i < 8; i++) d[64 * i +: 64] = {24'd0, a} + i;
    end
    return d;
  endfunction

endpackage
