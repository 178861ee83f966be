#include "Vcodec_harness.h"
#include "verilated.h"

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

using Line = std::array<uint8_t, 64>;

struct Bits {
  std::vector<uint32_t> w;
  int n;
  explicit Bits(int bits = 0) : w((bits + 31) / 32, 0), n(bits) {}
  bool bit(int i) const { return (w[i / 32] >> (i % 32)) & 1; }
  void set_bit(int i, bool v) {
    if (v) w[i / 32] |= 1u << (i % 32);
    else w[i / 32] &= ~(1u << (i % 32));
  }
  uint64_t get(int lo, int width) const {
    uint64_t r = 0;
    for (int i = 0; i < width; i++) if (bit(lo + i)) r |= 1ull << i;
    return r;
  }
  void set(int lo, int width, uint64_t v) {
    for (int i = 0; i < width; i++) set_bit(lo + i, (v >> i) & 1);
  }
  Bits slice(int lo, int width) const {
    Bits r(width);
    for (int i = 0; i < width; i++) r.set_bit(i, bit(lo + i));
    return r;
  }
  void place(int lo, const Bits& b) {
    for (int i = 0; i < b.n; i++) set_bit(lo + i, b.bit(i));
  }
  bool operator==(const Bits& o) const {
    if (n != o.n) return false;
    for (int i = 0; i < n; i++) if (bit(i) != o.bit(i)) return false;
    return true;
  }
  bool operator!=(const Bits& o) const { return !(*this == o); }
  std::string hex() const {
    std::string s;
    char buf[4];
    for (int i = (n + 3) / 4 - 1; i >= 0; i--) {
      std::snprintf(buf, sizeof buf, "%x", unsigned(get(4 * i, std::min(4, n - 4 * i))));
      s += buf;
    }
    return s;
  }
};

template <std::size_t N> static void put(VlWide<N>& dst, const Bits& src) {
  for (std::size_t i = 0; i < N; i++) dst[i] = i < src.w.size() ? src.w[i] : 0;
}

template <std::size_t N> static Bits take(const VlWide<N>& src, int bits) {
  Bits b(bits);
  for (int i = 0; i < bits; i++) b.set_bit(i, (src[i / 32] >> (i % 32)) & 1);
  return b;
}

static Bits line_bits(const Line& l) {
  Bits b(512);
  for (int i = 0; i < 64; i++) b.set(8 * i, 8, l[i]);
  return b;
}

static Bits bytes_bits(const uint8_t* p, int count) {
  Bits b(8 * count);
  for (int i = 0; i < count; i++) b.set(8 * i, 8, p[i]);
  return b;
}

static int errors = 0;

static void fail(const char* what, const std::string& detail) {
  errors++;
  if (errors <= 20) std::printf("ERROR %s: %s\n", what, detail.c_str());
}

// reference encoder (Phoebe-MSC design plan, Compression)
enum { ENC_ZERO = 0, ENC_REP8 = 1, ENC_B8D1 = 2, ENC_B4D1 = 3, ENC_B8D2 = 4, ENC_FPC = 8, ENC_RAW = 15 };

struct Code {
  int enc = ENC_RAW;
  int size = 64;
  bool fits = false;
  uint8_t payload[32] = {};
};

static uint64_t element(const Line& l, int k, int i) {
  uint64_t v = 0;
  for (int b = 0; b < k; b++) v |= uint64_t(l[k * i + b]) << (8 * b);
  return v;
}

static uint64_t kmask(int k) { return k == 8 ? ~0ull : ((1ull << (8 * k)) - 1); }

static bool sext_fits(uint64_t v, int k, int d) {
  int db = 8 * d;
  uint64_t low = v & ((1ull << db) - 1);
  uint64_t s = (low ^ (1ull << (db - 1))) - (1ull << (db - 1));
  return (s & kmask(k)) == (v & kmask(k));
}

static bool bdi(const Line& l, int k, int d, uint8_t* pay) {
  int n = 64 / k;
  uint64_t base = 0;
  for (int i = 0; i < n; i++) {
    uint64_t e = element(l, k, i);
    if (!sext_fits(e, k, d)) {
      base = e;
      break;
    }
  }
  std::memset(pay, 0, 32);
  for (int b = 0; b < k; b++) pay[b] = (base >> (8 * b)) & 0xff;
  for (int i = 0; i < n; i++) {
    uint64_t e = element(l, k, i);
    uint64_t delta;
    if (sext_fits(e, k, d)) {
      delta = e;
    } else {
      delta = (e - base) & kmask(k);
      if (!sext_fits(delta, k, d)) return false;
      pay[k + i / 8] |= 1 << (i % 8);
    }
    for (int b = 0; b < d; b++) pay[k + n / 8 + d * i + b] = (delta >> (8 * b)) & 0xff;
  }
  return true;
}

static int fpc(const Line& l, uint8_t* pay) {
  Bits p(48 + 16 * 32);
  int pos = 48;
  for (int i = 0; i < 16; i++) {
    uint32_t w = uint32_t(element(l, 4, i));
    auto sx = [&](int bits) {
      int32_t s = int32_t(w << (32 - bits)) >> (32 - bits);
      return uint32_t(s) == w;
    };
    auto half_sx = [&](uint32_t h) {
      int16_t s = int16_t(int8_t(h & 0xff));
      return uint16_t(s) == h;
    };
    int prefix, bits;
    uint32_t data;
    uint8_t b0 = w & 0xff;
    if (w == 0) { prefix = 0; bits = 0; data = 0; }
    else if (sx(4)) { prefix = 1; bits = 4; data = w & 0xf; }
    else if (sx(8)) { prefix = 2; bits = 8; data = w & 0xff; }
    else if (sx(16)) { prefix = 3; bits = 16; data = w & 0xffff; }
    else if ((w & 0xffff) == 0) { prefix = 4; bits = 16; data = w >> 16; }
    else if (half_sx(w & 0xffff) && half_sx(w >> 16)) { prefix = 5; bits = 16; data = (w & 0xff) | (((w >> 16) & 0xff) << 8); }
    else if (((w >> 8) & 0xff) == b0 && ((w >> 16) & 0xff) == b0 && (w >> 24) == b0) { prefix = 6; bits = 8; data = b0; }
    else { prefix = 7; bits = 32; data = w; }
    p.set(3 * i, 3, prefix);
    p.set(pos, bits, data);
    pos += bits;
  }
  std::memset(pay, 0, 32);
  for (int b = 0; b < 32; b++) pay[b] = p.get(8 * b, 8);
  return (pos + 7) / 8;
}

static bool break_expectation = false;

static Code compress(const Line& l) {
  struct Candidate { int enc; int size; uint8_t pay[32]; bool ok; };
  std::vector<Candidate> c(6);
  bool zero = true;
  for (auto b : l) zero = zero && b == 0;
  c[0] = {ENC_ZERO, 0, {}, zero};
  bool rep = true;
  for (int i = 1; i < 8; i++) rep = rep && element(l, 8, i) == element(l, 8, 0);
  c[1] = {ENC_REP8, 8, {}, rep};
  for (int b = 0; b < 8; b++) c[1].pay[b] = l[b];
  c[2] = {ENC_B8D1, break_expectation ? 18 : 17, {}, false};
  c[2].ok = bdi(l, 8, 1, c[2].pay);
  c[3] = {ENC_B4D1, 22, {}, false};
  c[3].ok = bdi(l, 4, 1, c[3].pay);
  c[4] = {ENC_B8D2, 25, {}, false};
  c[4].ok = bdi(l, 8, 2, c[4].pay);
  c[5] = {ENC_FPC, 0, {}, true};
  c[5].size = fpc(l, c[5].pay);
  Code best;
  int best_size = 1000, best_enc = 99, pick = -1;
  for (int i = 0; i < 6; i++) {
    if (!c[i].ok) continue;
    if (c[i].size < best_size || (c[i].size == best_size && c[i].enc < best_enc)) {
      best_size = c[i].size;
      best_enc = c[i].enc;
      pick = i;
    }
  }
  if (pick >= 0 && best_size <= 32) {
    best.enc = best_enc;
    best.size = best_size;
    best.fits = true;
    std::memcpy(best.payload, c[pick].pay, 32);
  }
  return best;
}

// test lines
static std::mt19937_64 rng;

static uint64_t rnd() { return rng(); }

static void set_element(Line& l, int k, int i, uint64_t v) {
  for (int b = 0; b < k; b++) l[k * i + b] = (v >> (8 * b)) & 0xff;
}

static int64_t small(int bits) {
  int64_t range = 1ll << (bits - 1);
  return int64_t(rnd() % uint64_t(2 * range)) - range;
}

static uint32_t fpc_word(int kind) {
  switch (kind) {
    case 0: return 0;
    case 1: return uint32_t(small(4));
    case 2: return uint32_t(small(8));
    case 3: return uint32_t(small(16));
    case 4: return uint32_t(rnd()) & 0xffff0000u;
    case 5: return (uint32_t(uint16_t(small(8))) << 16) | uint16_t(small(8));
    case 6: return 0x01010101u * uint32_t(rnd() & 0xff);
    default: return uint32_t(rnd());
  }
}

static Line random_line(int kind) {
  Line l{};
  switch (kind) {
    case 0:
      for (auto& b : l) b = rnd() & 0xff;
      break;
    case 1:
      break;
    case 2: {
      uint64_t v = (rnd() & 1) ? rnd() : uint64_t(small(8));
      for (int i = 0; i < 8; i++) set_element(l, 8, i, v);
      break;
    }
    case 3:
    case 4: {
      int k = kind == 3 ? 8 : 4;
      int d = 1;
      uint64_t base = rnd() & kmask(k);
      int from = rnd() % (64 / k);
      for (int i = 0; i < 64 / k; i++) {
        uint64_t v = (i < from || (rnd() % 4 == 0)) ? uint64_t(small(8 * d)) : base + uint64_t(small(8 * d));
        set_element(l, k, i, v & kmask(k));
      }
      if (rnd() % 4 == 0) set_element(l, k, rnd() % (64 / k), (base + 128 + (rnd() % 64)) & kmask(k));
      break;
    }
    case 5: {
      uint64_t base = rnd();
      int from = rnd() % 8;
      for (int i = 0; i < 8; i++) {
        int64_t dv = (rnd() % 3 == 0) ? ((rnd() & 1) ? 32767 : -32768) : small(16);
        set_element(l, 8, i, i < from ? uint64_t(small(16)) : base + uint64_t(dv));
      }
      break;
    }
    case 6: {
      int mix = rnd() % 8;
      for (int i = 0; i < 16; i++) {
        int wk = (rnd() % 8 < unsigned(mix)) ? 7 : int(rnd() % 7);
        set_element(l, 4, i, fpc_word(wk));
      }
      break;
    }
    default: {
      for (int i = 0; i < 16; i++) set_element(l, 4, i, fpc_word(rnd() % 8));
      break;
    }
  }
  return l;
}

static std::vector<Line> directed_lines() {
  std::vector<Line> v;
  Line l{};
  v.push_back(l);
  // sign extension edges of each delta size
  for (int64_t e : {127ll, -128ll, 128ll, -129ll, 32767ll, -32768ll, 32768ll}) {
    Line a{};
    for (int i = 0; i < 8; i++) set_element(a, 8, i, 0x1122334455667788ull + uint64_t(i == 3 ? e : i));
    v.push_back(a);
    Line b{};
    for (int i = 0; i < 16; i++) set_element(b, 4, i, (0x89abcdefull + uint64_t(i == 9 ? e : i)) & 0xffffffffull);
    v.push_back(b);
  }
  // base only in the high half of the line
  Line h{};
  for (int i = 0; i < 8; i++) set_element(h, 8, i, i < 5 ? uint64_t(small(8)) : 0x7000000000000000ull + i);
  v.push_back(h);
  Line h4{};
  for (int i = 0; i < 16; i++) set_element(h4, 4, i, i < 9 ? uint64_t(uint32_t(small(8))) : 0x50000000u + i);
  v.push_back(h4);
  // repeated element, and one element off
  Line r{};
  for (int i = 0; i < 8; i++) set_element(r, 8, i, 0xdeadbeefcafef00dull);
  v.push_back(r);
  set_element(r, 8, 7, 0xdeadbeefcafef00eull);
  v.push_back(r);
  // fpc sizes around 32 bytes: 13 words of 16 bits give 6 + 26 = 32, one more nibble gives 33
  Line f{};
  for (int i = 0; i < 13; i++) set_element(f, 4, i, 0x1234u + i);
  v.push_back(f);
  set_element(f, 4, 13, 0x5u);
  v.push_back(f);
  set_element(f, 4, 13, 0x0u);
  set_element(f, 4, 14, 0x12u);
  v.push_back(f);
  // every fpc pattern once
  Line p{};
  uint32_t words[16] = {0, 5, 0xfffffff9u, 0x7f, 0xffffff80u, 0x7fff, 0xffff8000u, 0xabcd0000u,
                        0x007fff80u, 0xff800012u, 0x5a5a5a5au, 0x12345678u, 0, 0x3, 0x80, 0xc3c3c3c3u};
  for (int i = 0; i < 16; i++) set_element(p, 4, i, words[i]);
  v.push_back(p);
  Line m{};
  for (int i = 0; i < 16; i++) set_element(m, 4, i, 0xffffffffu);
  v.push_back(m);
  return v;
}

// cases worked out by hand, so that the reference itself is checked
struct Known {
  Line line;
  int enc, size;
  bool fits;
  bool payload_given;
  uint8_t payload[32];
};

static std::vector<Known> known_cases() {
  std::vector<Known> v;
  Known k{};
  k.enc = ENC_ZERO;
  k.size = 0;
  k.fits = true;
  k.payload_given = true;
  v.push_back(k);

  k = Known{};
  for (int i = 0; i < 8; i++) set_element(k.line, 8, i, 0xdeadbeefcafef00dull);
  k.enc = ENC_REP8;
  k.size = 8;
  k.fits = true;
  k.payload_given = true;
  for (int b = 0; b < 8; b++) k.payload[b] = (0xdeadbeefcafef00dull >> (8 * b)) & 0xff;
  v.push_back(k);

  // base 0x1122334455667788, deltas 0 to 7, every mask bit set
  k = Known{};
  for (int i = 0; i < 8; i++) set_element(k.line, 8, i, 0x1122334455667788ull + i);
  k.enc = ENC_B8D1;
  k.size = 17;
  k.fits = true;
  k.payload_given = true;
  const uint8_t b8d1[17] = {0x88, 0x77, 0x66, 0x55, 0x44, 0x33, 0x22, 0x11, 0xff, 0, 1, 2, 3, 4, 5, 6, 7};
  std::memcpy(k.payload, b8d1, 17);
  v.push_back(k);

  // a delta of 128 needs two bytes
  set_element(k.line, 8, 3, 0x1122334455667788ull + 128);
  k.enc = ENC_B8D2;
  k.size = 25;
  k.payload_given = false;
  v.push_back(k);

  // words 0x0100 + 0x0977 i defeat every base-delta form; 13 of them take 6 + 26 bytes
  k = Known{};
  for (int i = 0; i < 13; i++) set_element(k.line, 4, i, 0x0100u + 0x0977u * i);
  k.enc = ENC_FPC;
  k.size = 32;
  k.fits = true;
  k.payload_given = false;
  v.push_back(k);

  // one more 4-bit word makes 33 bytes
  set_element(k.line, 4, 13, 0x5u);
  k.enc = ENC_RAW;
  k.size = 64;
  k.fits = false;
  k.payload_given = true;
  v.push_back(k);

  // small words beside a 32-bit base: b4d1 with its mask
  k = Known{};
  for (int i = 0; i < 16; i++) set_element(k.line, 4, i, i < 2 ? uint32_t(i) : 0x40000000u + i);
  k.enc = ENC_B4D1;
  k.size = 22;
  k.fits = true;
  k.payload_given = true;
  const uint8_t b4d1[22] = {0x02, 0x00, 0x00, 0x40, 0xfc, 0xff, 0, 1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13};
  std::memcpy(k.payload, b4d1, 22);
  v.push_back(k);
  return v;
}

// optional vector file from the model generator
struct Vector {
  Line line;
  int enc, size;
  bool fits;
  uint8_t payload[32];
};

// a field is one hex number, most significant byte first
static bool parse_hex_bytes(const std::string& s, uint8_t* out, int count) {
  if (int(s.size()) != 2 * count) return false;
  for (int i = 0; i < count; i++) out[count - 1 - i] = uint8_t(std::stoul(s.substr(2 * i, 2), nullptr, 16));
  return true;
}

static std::vector<Vector> read_vectors(const char* path) {
  std::vector<Vector> v;
  std::ifstream in(path);
  if (!in) return v;
  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    number++;
    if (text.empty() || text[0] == '#') continue;
    std::istringstream fields(text);
    std::string line, enc, size, fits, payload;
    fields >> line >> enc >> size >> fits >> payload;
    Vector x{};
    if (!parse_hex_bytes(line, x.line.data(), 64) || enc.empty() || size.empty() || fits.empty()) {
      fail("vector file", "cannot parse line " + std::to_string(number));
      continue;
    }
    x.enc = std::stoi(enc, nullptr, 16);
    x.size = std::stoi(size, nullptr, 16);
    x.fits = std::stoi(fits, nullptr, 16) != 0;
    if (!parse_hex_bytes(payload, x.payload, 32)) {
      fail("vector file", "cannot parse payload on line " + std::to_string(number));
      continue;
    }
    v.push_back(x);
  }
  return v;
}

// clocking
static Vcodec_harness* top;
static uint64_t cycle_count = 0;

static void half_low() {
  top->clk = 0;
  top->eval();
}

static void rising() {
  top->clk = 1;
  top->eval();
  cycle_count++;
}

static void idle_inputs() {
  top->c_in_valid = 0;
  top->d_in_valid = 0;
  top->t_in_valid = 0;
  top->p_in_valid = 0;
}

static void reset() {
  idle_inputs();
  top->rst_n = 0;
  for (int i = 0; i < 4; i++) {
    half_low();
    rising();
  }
  top->rst_n = 1;
}

static std::string code_text(int enc, int size, bool fits, const Bits& pay) {
  return "enc " + std::to_string(enc) + " size " + std::to_string(size) + " fits " + std::to_string(fits) +
         " payload " + pay.hex();
}

static const int CLATENCY = 3;
static const int DLATENCY = 2;

// compressor: stream the lines, check every output and its cycle
static std::vector<Code> expected_codes;
static std::vector<bool> expected_given;
static std::vector<bool> expected_payload;

static std::vector<Code> run_compressor(const std::vector<Line>& lines, bool gaps, int& cycles_used) {
  std::vector<Code> got(lines.size());
  struct Pending { std::size_t index; uint64_t due; };
  std::deque<Pending> pending;
  std::size_t next = 0, done = 0;
  bool presenting = false;
  uint64_t first_transfer = 0, last_transfer = 0;
  int timeout = 0;
  while (done < lines.size() && timeout < 1000) {
    if (!presenting && next < lines.size()) presenting = !gaps || (rnd() % 3 != 0);
    top->c_in_valid = presenting;
    if (next < lines.size()) put(top->c_in_data, line_bits(lines[next]));
    top->c_in_side = uint16_t(next);
    half_low();
    uint64_t now = cycle_count;
    if (top->c_out_valid) {
      if (pending.empty() || pending.front().due != now) {
        fail("compressor", "out_valid in an unexpected cycle " + std::to_string(now));
      } else {
        std::size_t i = pending.front().index;
        pending.pop_front();
        Code ref = compress(lines[i]);
        Bits pay = take(top->c_out_payload, 256);
        Bits want = bytes_bits(ref.payload, 32);
        if (top->c_out_side != uint16_t(i)) fail("compressor", "side mismatch on line " + std::to_string(i));
        if (top->c_out_enc != ref.enc || top->c_out_size != ref.size || bool(top->c_out_fits) != ref.fits || pay != want)
          fail("compressor", "line " + line_bits(lines[i]).hex() + " got " +
                                 code_text(top->c_out_enc, top->c_out_size, top->c_out_fits, pay) + " want " +
                                 code_text(ref.enc, ref.size, ref.fits, want));
        if (i < expected_given.size() && expected_given[i]) {
          const Code& e = expected_codes[i];
          Bits vector_payload = bytes_bits(e.payload, 32);
          bool same = bool(top->c_out_fits) == e.fits && top->c_out_enc == e.enc && top->c_out_size == e.size &&
                      (!expected_payload[i] || pay == vector_payload);
          if (!same)
            fail("compressor against vector", "line " + line_bits(lines[i]).hex() + " got " +
                                                  code_text(top->c_out_enc, top->c_out_size, top->c_out_fits, pay) + " vector " +
                                                  code_text(e.enc, e.size, e.fits, vector_payload));
        }
        if (take(top->c_out_data, 512) != line_bits(lines[i])) fail("compressor", "out_data differs on line " + std::to_string(i));
        got[i].enc = top->c_out_enc;
        got[i].size = top->c_out_size;
        got[i].fits = top->c_out_fits;
        for (int b = 0; b < 32; b++) got[i].payload[b] = pay.get(8 * b, 8);
        done++;
        timeout = 0;
      }
    } else if (!pending.empty() && pending.front().due == now) {
      fail("compressor", "out_valid missing in cycle " + std::to_string(now));
      pending.pop_front();
      done++;
    }
    if (presenting && top->c_in_ready) {
      if (next == 0) first_transfer = now;
      last_transfer = now;
      pending.push_back({next, now + CLATENCY});
      next++;
      presenting = false;
    }
    rising();
    timeout++;
  }
  if (done < lines.size()) fail("compressor", "outputs missing");
  cycles_used = int(last_transfer - first_transfer) + 1;
  return got;
}

// decompressor: feed what the compressor made, check the lines come back
static void run_decompressor(const std::vector<Line>& lines, const std::vector<Code>& codes, bool gaps, int& cycles_used) {
  struct Pending { std::size_t index; uint64_t due; };
  std::deque<Pending> pending;
  std::size_t next = 0, done = 0;
  bool presenting = false;
  uint64_t first_transfer = 0, last_transfer = 0;
  int timeout = 0;
  Bits garbage(512);
  while (done < lines.size() && timeout < 1000) {
    if (!presenting && next < lines.size()) {
      presenting = !gaps || (rnd() % 3 != 0);
      for (auto& w : garbage.w) w = uint32_t(rnd());
    }
    top->d_in_valid = presenting;
    if (next < lines.size()) {
      const Code& c = codes[next];
      Bits bits(512);
      if (c.fits) {
        bits = garbage;
        bits.place(0, bytes_bits(c.payload, 32));
        top->d_in_raw = 0;
        top->d_in_enc = c.enc;
      } else {
        bits = line_bits(lines[next]);
        top->d_in_raw = next % 2;
        top->d_in_enc = (next % 2) ? (garbage.w[0] & 0xf) : ENC_RAW;
      }
      put(top->d_in_bits, bits);
    }
    top->d_in_side = uint16_t(next);
    half_low();
    uint64_t now = cycle_count;
    if (top->d_out_valid) {
      if (pending.empty() || pending.front().due != now) {
        fail("decompressor", "out_valid in an unexpected cycle " + std::to_string(now));
      } else {
        std::size_t i = pending.front().index;
        pending.pop_front();
        Bits out = take(top->d_out_data, 512);
        if (out != line_bits(lines[i]))
          fail("decompressor", "enc " + std::to_string(codes[i].enc) + " line " + line_bits(lines[i]).hex() + " got " + out.hex());
        if (top->d_out_side != uint16_t(i)) fail("decompressor", "side mismatch on line " + std::to_string(i));
        done++;
        timeout = 0;
      }
    } else if (!pending.empty() && pending.front().due == now) {
      fail("decompressor", "out_valid missing in cycle " + std::to_string(now));
      pending.pop_front();
      done++;
    }
    if (presenting && top->d_in_ready) {
      if (next == 0) first_transfer = now;
      last_transfer = now;
      pending.push_back({next, now + DLATENCY});
      next++;
      presenting = false;
    }
    rising();
    timeout++;
  }
  if (done < lines.size()) fail("decompressor", "outputs missing");
  cycles_used = int(last_transfer - first_transfer) + 1;
}

// slot builders (Phoebe-MSC design plan, Slot format)
static Bits raw_slot(unsigned tag, bool dirty, const Line& data) {
  Bits b(576);
  b.set(0, 2, 1);
  b.set(2, 1, dirty);
  b.set(3, 10, tag);
  b.place(64, line_bits(data));
  return b;
}

static Bits half_bits(bool valid, bool dirty, unsigned tag, unsigned enc, const Bits& payload) {
  Bits b(288);
  b.set(0, 2, 2);
  if (!valid) return b;
  b.set(2, 1, 1);
  b.set(3, 1, dirty);
  b.set(4, 10, tag);
  b.set(14, 4, enc);
  b.place(32, payload);
  return b;
}

static Bits pair_slot(const Bits& half0, const Bits& half1) {
  Bits b(576);
  b.place(0, half0);
  b.place(288, half1);
  return b;
}

static Bits random_bits(int n) {
  Bits b(n);
  for (auto& w : b.w) w = uint32_t(rnd());
  for (int i = n; i < int(b.w.size()) * 32; i++) b.set_bit(i, 0);
  return b;
}

static Line random_data() {
  Line l;
  for (auto& x : l) x = rnd() & 0xff;
  return l;
}

struct TagOut {
  bool found, raw, dirty;
  unsigned enc;
  Bits bits{512};
  unsigned format, raw_tag, raw_dirty, half_valid, half_dirty, half_tag, half_enc;
};

static TagOut ref_tag(const Bits& s, uint64_t lnum, bool tsi, bool bai) {
  TagOut t;
  unsigned fmt = s.get(0, 2);
  unsigned tag = (lnum >> 23) & 0x3ff;
  int h = lnum & 1;
  bool raw = fmt == 1, pair = fmt == 2;
  t.format = (raw || pair) ? fmt : 0;
  t.raw = raw;
  t.raw_tag = s.get(3, 10);
  t.raw_dirty = s.get(2, 1);
  t.half_valid = t.half_dirty = t.half_tag = t.half_enc = 0;
  for (int k = 0; k < 2; k++) {
    if (pair && s.get(288 * k + 2, 1)) t.half_valid |= 1u << k;
    t.half_dirty |= unsigned(s.get(288 * k + 3, 1)) << k;
    t.half_tag |= unsigned(s.get(288 * k + 4, 10)) << (10 * k);
    t.half_enc |= unsigned(s.get(288 * k + 14, 4)) << (4 * k);
  }
  bool raw_hit = raw && tsi && t.raw_tag == tag;
  bool half_hit = bai && ((t.half_valid >> h) & 1) && ((t.half_tag >> (10 * h)) & 0x3ff) == tag;
  t.found = raw_hit || half_hit;
  t.dirty = (raw_hit && t.raw_dirty) || (half_hit && ((t.half_dirty >> h) & 1));
  t.enc = pair ? (t.half_enc >> (4 * h)) & 0xf : ENC_RAW;
  t.bits = raw ? s.slice(64, 512) : Bits(512);
  if (!raw) t.bits.place(0, s.slice(288 * h + 32, 256));
  return t;
}

static void tag_case(const char* name, const Bits& slot, uint64_t lnum, bool tsi, bool bai, int want_found) {
  top->t_in_valid = 1;
  put(top->t_in_burst, slot);
  top->t_in_lnum = lnum;
  top->t_in_set_is_tsi = tsi;
  top->t_in_set_is_bai = bai;
  top->t_in_side = 0x5a5a;
  half_low();
  rising();
  top->t_in_valid = 0;
  half_low();
  TagOut r = ref_tag(slot, lnum, tsi, bai);
  std::string n = name;
  if (!top->t_out_valid || top->t_out_side != 0x5a5a) fail("tag check", n + ": out_valid or side");
  if (want_found >= 0 && bool(top->t_out_found) != bool(want_found)) fail("tag check", n + ": found " + std::to_string(top->t_out_found));
  if (bool(top->t_out_found) != r.found || bool(top->t_out_raw) != r.raw || bool(top->t_out_dirty) != r.dirty ||
      top->t_out_enc != r.enc || take(top->t_out_bits, 512) != r.bits || take(top->t_out_burst, 576) != slot ||
      top->t_out_format != r.format || top->t_out_raw_tag != r.raw_tag || top->t_out_raw_dirty != r.raw_dirty ||
      top->t_out_half_valid != r.half_valid || top->t_out_half_dirty != r.half_dirty ||
      top->t_out_half_tag != r.half_tag || top->t_out_half_enc != r.half_enc)
    fail("tag check", n + ": decoded fields differ");
  rising();
  half_low();
  if (top->t_out_valid) fail("tag check", n + ": out_valid held");
}

static uint64_t lnum_of(unsigned tag, unsigned set22_1, unsigned low) {
  return (uint64_t(tag) << 23) | (uint64_t(set22_1) << 1) | low;
}

static void run_tag_check() {
  Line data = random_data();
  Bits pay0 = random_bits(256), pay1 = random_bits(256);
  unsigned set = 0x2a5a5a;
  uint64_t x = (uint64_t(0x155) << 23) | set;
  tag_case("raw hit at tsi", raw_slot(0x155, true, data), x, true, false, 1);
  tag_case("raw line at a bai read", raw_slot(0x155, false, data), x, false, true, 0);
  tag_case("raw other tag", raw_slot(0x154, false, data), x, true, true, 0);
  tag_case("raw, coinciding sets", raw_slot(0x155, false, data), x, true, true, 1);
  Bits pr = pair_slot(half_bits(true, false, 0x155, ENC_B8D1, pay0), half_bits(true, true, 0x0aa, ENC_FPC, pay1));
  tag_case("pair half 0 hit", pr, lnum_of(0x155, 0x1234, 0), false, true, 1);
  tag_case("pair half 1 hit", pr, lnum_of(0x0aa, 0x1234, 1), false, true, 1);
  tag_case("pair tag of the other half", pr, lnum_of(0x0aa, 0x1234, 0), false, true, 0);
  tag_case("pair read as tsi", pr, lnum_of(0x155, 0x1234, 0), true, false, 0);
  Bits pi = pair_slot(half_bits(true, true, 0x155, ENC_B4D1, pay0), half_bits(false, false, 0, 0, pay1));
  tag_case("invalid half", pi, lnum_of(0x155, 0x1234, 1), false, true, 0);
  tag_case("valid half beside an invalid one", pi, lnum_of(0x155, 0x1234, 0), true, true, 1);
  tag_case("all zero slot", Bits(576), lnum_of(0, 0, 0), true, true, 0);
  Bits reserved = raw_slot(0x155, true, data);
  reserved.set(0, 2, 3);
  tag_case("reserved format", reserved, x, true, true, 0);
  for (int i = 0; i < 2000; i++) {
    Bits slot;
    int kind = rnd() % 4;
    unsigned tag = rnd() % 4;
    if (kind == 0) slot = random_bits(576);
    else if (kind == 1) slot = raw_slot(rnd() % 4, rnd() & 1, random_data());
    else slot = pair_slot(half_bits(rnd() & 1, rnd() & 1, rnd() % 4, rnd() % 16, random_bits(256)),
                          half_bits(rnd() & 1, rnd() & 1, rnd() % 4, rnd() % 16, random_bits(256)));
    tag_case("random", slot, (uint64_t(tag) << 23) | (rnd() & 0x7fffff), rnd() & 1, rnd() & 1, -1);
  }
}

// packer reference
enum { PLACE_RAW = 0, PLACE_HALF = 1, DROP_HALF = 2, CLEAR = 3 };

struct PackOut {
  Bits burst{576};
  unsigned victim_valid = 0, victim_dirty = 0, victim_raw = 0;
  uint64_t lnum[2] = {0, 0};
  unsigned enc[2] = {0, 0};
  Bits bits[2] = {Bits(512), Bits(512)};
  bool same = false, same_dirty = false;
};

struct PackIn {
  int action;
  Bits old{576};
  unsigned set;
  uint64_t lnum;
  bool dirty;
  unsigned enc;
  Bits payload{256};
  Line data;
};

static PackOut ref_pack(const PackIn& in) {
  PackOut o;
  unsigned fmt = in.old.get(0, 2);
  bool raw = fmt == 1, pair = fmt == 2;
  int h = in.lnum & 1;
  unsigned tag = (in.lnum >> 23) & 0x3ff;
  bool valid[2] = {pair && in.old.get(2, 1), pair && in.old.get(290, 1)};
  Bits half_old[2] = {in.old.slice(0, 288), in.old.slice(288, 288)};
  Bits invalid = half_bits(false, false, 0, 0, Bits(256));
  bool disp[2] = {false, false};
  switch (in.action) {
    case PLACE_RAW:
      o.burst = raw_slot(tag, in.dirty, in.data);
      disp[0] = raw || valid[0];
      disp[1] = valid[1];
      break;
    case PLACE_HALF: {
      Bits placed = half_bits(true, in.dirty, tag, in.enc, in.payload);
      Bits kept = valid[1 - h] ? half_old[1 - h] : invalid;
      o.burst = h ? pair_slot(kept, placed) : pair_slot(placed, kept);
      disp[0] = raw || (h == 0 && valid[0]);
      disp[1] = h == 1 && valid[1];
      break;
    }
    case DROP_HALF:
      if (!pair) o.burst = in.old;
      else if (!valid[1 - h]) o.burst = Bits(576);
      else o.burst = h ? pair_slot(half_old[0], invalid) : pair_slot(invalid, half_old[1]);
      disp[h] = valid[h];
      break;
    default:
      o.burst = Bits(576);
      disp[0] = raw || valid[0];
      disp[1] = valid[1];
      break;
  }
  uint64_t l[2];
  bool d[2];
  l[0] = raw ? ((uint64_t(in.old.get(3, 10)) << 23) | in.set) : lnum_of(in.old.get(4, 10), in.set >> 1, 0);
  l[1] = lnum_of(in.old.get(292, 10), in.set >> 1, 1);
  d[0] = raw ? in.old.get(2, 1) : in.old.get(3, 1);
  d[1] = in.old.get(291, 1);
  o.enc[0] = raw ? ENC_RAW : in.old.get(14, 4);
  o.enc[1] = in.old.get(302, 4);
  o.victim_raw = raw ? 1 : 0;
  o.bits[0] = raw ? in.old.slice(64, 512) : Bits(512);
  if (!raw) o.bits[0].place(0, in.old.slice(32, 256));
  o.bits[1].place(0, in.old.slice(320, 256));
  for (int v = 0; v < 2; v++) {
    o.lnum[v] = l[v];
    o.victim_dirty |= unsigned(d[v]) << v;
    bool same = disp[v] && l[v] == in.lnum;
    if (disp[v] && !same) o.victim_valid |= 1u << v;
    o.same = o.same || same;
    o.same_dirty = o.same_dirty || (same && d[v]);
  }
  return o;
}

static void pack_case(const char* name, const PackIn& in, int want_victims, int want_same) {
  top->p_in_valid = 1;
  top->p_in_action = in.action;
  put(top->p_in_burst, in.old);
  top->p_in_set = in.set;
  top->p_in_lnum = in.lnum;
  top->p_in_dirty = in.dirty;
  top->p_in_enc = in.enc;
  put(top->p_in_payload, in.payload);
  put(top->p_in_data, line_bits(in.data));
  top->p_in_side = 0xa5a5;
  half_low();
  rising();
  top->p_in_valid = 0;
  half_low();
  PackOut r = ref_pack(in);
  std::string n = name;
  if (!top->p_out_valid || top->p_out_side != 0xa5a5) fail("packer", n + ": out_valid or side");
  int victims = __builtin_popcount(top->p_out_victim_valid);
  if (want_victims >= 0 && victims != want_victims) fail("packer", n + ": " + std::to_string(victims) + " victims");
  if (want_same >= 0 && bool(top->p_out_same_valid) != bool(want_same)) fail("packer", n + ": same line flag");
  Bits got = take(top->p_out_burst, 576);
  if (got != r.burst) fail("packer", n + ": new burst " + got.hex() + " want " + r.burst.hex());
  if (take(top->p_out_old_burst, 576) != in.old) fail("packer", n + ": old burst");
  if (top->p_out_victim_valid != r.victim_valid || bool(top->p_out_same_valid) != r.same || bool(top->p_out_same_dirty) != r.same_dirty)
    fail("packer", n + ": displaced flags");
  Bits lnums = take(top->p_out_victim_lnum, 66);
  Bits bits = take(top->p_out_victim_bits, 1024);
  for (int v = 0; v < 2; v++) {
    if (!((r.victim_valid >> v) & 1)) continue;
    if (((top->p_out_victim_dirty >> v) & 1) != ((r.victim_dirty >> v) & 1) || ((top->p_out_victim_raw >> v) & 1) != ((r.victim_raw >> v) & 1) ||
        lnums.get(33 * v, 33) != r.lnum[v] || ((top->p_out_victim_enc >> (4 * v)) & 0xf) != r.enc[v] || bits.slice(512 * v, 512) != r.bits[v])
      fail("packer", n + ": victim " + std::to_string(v));
  }
  rising();
  half_low();
  if (top->p_out_valid) fail("packer", n + ": out_valid held");
}

static void run_packer() {
  unsigned set = 0x2a5a5b;
  unsigned tag = 0x2a5 | 1;
  uint64_t x_bai = lnum_of(tag, set >> 1, 0);
  uint64_t x_tsi = (uint64_t(tag) << 23) | set;
  Bits pay = random_bits(256), pay0 = random_bits(256), pay1 = random_bits(256);
  Line data = random_data(), old_data = random_data();
  PackIn in;
  in.set = set;
  in.payload = pay;
  in.data = data;
  in.enc = ENC_B8D2;
  in.dirty = true;

  in.action = PLACE_RAW;
  in.old = Bits(576);
  in.lnum = x_tsi;
  pack_case("raw into an empty slot", in, 0, 0);

  in.old = pair_slot(half_bits(true, true, 0x011, ENC_FPC, pay0), half_bits(true, false, 0x033, ENC_B4D1, pay1));
  pack_case("raw over a full pair", in, 2, 0);

  in.old = raw_slot(tag, true, old_data);
  pack_case("raw over its own older raw copy", in, 0, 1);

  in.old = raw_slot(0x100, false, old_data);
  pack_case("raw over a clean raw line", in, 1, 0);

  in.action = PLACE_HALF;
  in.lnum = x_bai;
  in.old = pair_slot(half_bits(false, false, 0, 0, pay0), half_bits(true, true, 0x033, ENC_B4D1, pay1));
  pack_case("half 0 beside a valid half 1", in, 0, 0);

  in.lnum = lnum_of(tag, set >> 1, 1);
  in.old = pair_slot(half_bits(true, false, 0x077, ENC_REP8, pay0), half_bits(true, true, 0x033, ENC_B4D1, pay1));
  pack_case("half 1 over another dirty half 1", in, 1, 0);

  in.lnum = x_bai;
  in.old = raw_slot(0x100, true, old_data);
  pack_case("half over a dirty raw line", in, 1, 0);

  in.old = pair_slot(half_bits(true, true, tag, ENC_FPC, pay0), half_bits(false, false, 0, 0, pay1));
  pack_case("half over its own older half", in, 0, 1);

  in.old = raw_slot(0x100, true, old_data);
  in.old.set(0, 2, 3);
  pack_case("half over a reserved format", in, 0, 0);

  in.action = DROP_HALF;
  in.lnum = lnum_of(tag, set >> 1, 1);
  in.old = pair_slot(half_bits(true, false, 0x077, ENC_REP8, pay0), half_bits(true, true, tag, ENC_B4D1, pay1));
  pack_case("drop half 1 beside a valid half 0", in, 0, 1);

  in.lnum = x_bai;
  in.old = pair_slot(half_bits(true, true, tag, ENC_REP8, pay0), half_bits(false, false, 0, 0, pay1));
  pack_case("drop the last valid half", in, 0, 1);

  in.old = raw_slot(0x100, true, old_data);
  pack_case("drop on a raw slot", in, 0, 0);

  in.action = CLEAR;
  in.lnum = x_tsi;
  in.old = raw_slot(tag, true, old_data);
  pack_case("clear its own raw copy", in, 0, 1);

  for (int i = 0; i < 3000; i++) {
    PackIn r;
    r.action = rnd() % 4;
    int kind = rnd() % 4;
    unsigned tags = 4;
    if (kind == 0) r.old = random_bits(576);
    else if (kind == 1) r.old = raw_slot(rnd() % tags, rnd() & 1, random_data());
    else r.old = pair_slot(half_bits(rnd() & 1, rnd() & 1, rnd() % tags, rnd() % 16, random_bits(256)),
                           half_bits(rnd() & 1, rnd() & 1, rnd() % tags, rnd() % 16, random_bits(256)));
    r.set = rnd() & 0x7ffffe;
    unsigned t = rnd() % tags;
    r.set |= t & 1;
    if (r.action == PLACE_RAW || r.action == CLEAR) r.lnum = (uint64_t(t) << 23) | r.set;
    else r.lnum = lnum_of(t, r.set >> 1, rnd() & 1);
    r.dirty = rnd() & 1;
    r.enc = rnd() % 16;
    r.payload = random_bits(256);
    r.data = random_data();
    pack_case("random", r, -1, -1);
  }
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* vectors_path = nullptr;
  unsigned seed = 1;
  int random_count = 4000;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("--vectors=", 0) == 0) vectors_path = argv[i] + 10;
    if (a.rfind("--seed=", 0) == 0) seed = std::stoul(a.substr(7));
    if (a.rfind("--random=", 0) == 0) random_count = std::stoi(a.substr(9));
    if (a == "--break-expectation") break_expectation = true;
  }
  rng.seed(seed);
  top = new Vcodec_harness;
  reset();
  int width = top->width_bytes;
  int chunks = 64 / width;

  // expectations from the model generator's vectors
  std::vector<Vector> vectors;
  if (vectors_path) {
    vectors = read_vectors(vectors_path);
    if (vectors.empty()) fail("vector file", std::string("no vectors in ") + vectors_path);
    for (std::size_t i = 0; i < vectors.size(); i++) {
      Code ref = compress(vectors[i].line);
      const Vector& v = vectors[i];
      bool same = ref.fits == v.fits && ref.enc == v.enc && ref.size == v.size && std::memcmp(ref.payload, v.payload, 32) == 0;
      if (!same)
        fail("vector", "case " + std::to_string(i) + " line " + line_bits(v.line).hex() + " vector " +
                           code_text(v.enc, v.size, v.fits, bytes_bits(v.payload, 32)) + " reference " +
                           code_text(ref.enc, ref.size, ref.fits, bytes_bits(ref.payload, 32)));
    }
  }

  std::vector<Line> lines = directed_lines();
  expected_codes.assign(lines.size(), Code());
  expected_given.assign(lines.size(), false);
  expected_payload.assign(lines.size(), false);
  for (auto& k : known_cases()) {
    Code e;
    e.enc = k.enc;
    e.size = k.size;
    e.fits = k.fits;
    std::memcpy(e.payload, k.payload, 32);
    lines.push_back(k.line);
    expected_codes.push_back(e);
    expected_given.push_back(true);
    expected_payload.push_back(k.payload_given);
  }
  for (auto& v : vectors) {
    Code e;
    e.enc = v.enc;
    e.size = v.size;
    e.fits = v.fits;
    std::memcpy(e.payload, v.payload, 32);
    lines.push_back(v.line);
    expected_codes.push_back(e);
    expected_given.push_back(true);
    expected_payload.push_back(true);
  }
  for (int i = 0; i < random_count; i++) lines.push_back(random_line(i % 8));

  int encodings[16] = {};
  for (auto& l : lines) encodings[compress(l).enc]++;

  int compressor_cycles = 0, decompressor_cycles = 0;
  std::vector<Code> codes = run_compressor(lines, false, compressor_cycles);
  run_decompressor(lines, codes, false, decompressor_cycles);
  int c_gaps = 0, d_gaps = 0;
  std::vector<Code> codes_gaps = run_compressor(lines, true, c_gaps);
  run_decompressor(lines, codes_gaps, true, d_gaps);

  // one line every 64/W cycles when the input never stalls
  int expected_cycles = int(lines.size() - 1) * chunks + 1;
  if (compressor_cycles != expected_cycles) fail("compressor rate", std::to_string(compressor_cycles) + " cycles");
  if (decompressor_cycles != expected_cycles) fail("decompressor rate", std::to_string(decompressor_cycles) + " cycles");

  run_tag_check();
  run_packer();

  std::printf("codec W=%d: %zu lines (%zu from vectors), encodings zero %d rep8 %d b8d1 %d b4d1 %d b8d2 %d fpc %d raw %d\n",
              width, lines.size(), vectors.size(), encodings[0], encodings[1], encodings[2], encodings[3], encodings[4],
              encodings[8], encodings[15]);
  std::printf("codec W=%d: compressor %d cycles, decompressor %d cycles for %zu lines\n", width, compressor_cycles,
              decompressor_cycles, lines.size());
  delete top;
  if (errors) {
    std::printf("FAIL codec W=%d: %d errors\n", width, errors);
    return 1;
  }
  std::printf("PASS codec W=%d\n", width);
  return 0;
}
