LINE_BYTES = 64
PAYLOAD_BYTES = 32
BURST_BITS = 576
HALF_BITS = 288
SET_BITS = 23
TAG_BITS = 10
LNUM_BITS = 33
ADDR_BITS = 40
HASH_BITS = 17
SLICES = 4

ENC_ZERO = 0
ENC_REP8 = 1
ENC_B8D1 = 2
ENC_B4D1 = 3
ENC_B8D2 = 4
ENC_FPC = 8
ENC_RAW = 15

FMT_INVALID = 0
FMT_RAW = 1
FMT_PAIR = 2

INDEX_TSI = 0
INDEX_BAI = 1

# element size, delta size, encoded size, mask bytes
BDI_SHAPES = {
    ENC_B8D1: (8, 1, 17, 1),
    ENC_B4D1: (4, 1, 22, 2),
    ENC_B8D2: (8, 2, 25, 1),
}

FPC_DATA_BITS = [0, 4, 8, 16, 16, 16, 8, 32]
FPC_PREFIX_BITS = 48


def mask(bits):
    return (1 << bits) - 1


def field(value, high, low):
    return (value >> low) & mask(high - low + 1)


def signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def elements(line, size):
    return [int.from_bytes(line[i:i + size], "little") for i in range(0, LINE_BYTES, size)]


def from_elements(values, size):
    return b"".join(v.to_bytes(size, "little") for v in values)


# base-delta-immediate

def bdi_encode(line, enc):
    """Payload of a BDI encoding, or None when the line does not fit it."""
    size, delta, total, mask_bytes = BDI_SHAPES[enc]
    bits = 8 * size
    values = elements(line, size)

    def immediate(v):
        return fits_signed(signed(v, bits), 8 * delta)

    base = 0
    for v in values:
        if not immediate(v):
            base = v
            break

    flags = 0
    deltas = []
    for i, v in enumerate(values):
        if immediate(v):
            deltas.append(v & mask(8 * delta))
            continue
        difference = signed(v - base, bits)
        if not fits_signed(difference, 8 * delta):
            return None
        flags |= 1 << i
        deltas.append(difference & mask(8 * delta))

    payload = base.to_bytes(size, "little") + flags.to_bytes(mask_bytes, "little")
    payload += b"".join(d.to_bytes(delta, "little") for d in deltas)
    assert len(payload) == total
    return payload


def bdi_decode(payload, enc):
    size, delta, _, mask_bytes = BDI_SHAPES[enc]
    bits = 8 * size
    base = int.from_bytes(payload[:size], "little")
    flags = int.from_bytes(payload[size:size + mask_bytes], "little")
    start = size + mask_bytes
    values = []
    for i in range(LINE_BYTES // size):
        raw = int.from_bytes(payload[start + delta * i:start + delta * (i + 1)], "little")
        value = signed(raw, 8 * delta)
        if flags >> i & 1:
            value += base
        values.append(value & mask(bits))
    return from_elements(values, size)


# frequent pattern

def fpc_prefix(word):
    s = signed(word, 32)
    if word == 0:
        return 0, 0
    if fits_signed(s, 4):
        return 1, word & 0xF
    if fits_signed(s, 8):
        return 2, word & 0xFF
    if fits_signed(s, 16):
        return 3, word & 0xFFFF
    if word & 0xFFFF == 0:
        return 4, word >> 16
    low = signed(word & 0xFFFF, 16)
    high = signed(word >> 16, 16)
    if fits_signed(low, 8) and fits_signed(high, 8):
        return 5, (low & 0xFF) | (high & 0xFF) << 8
    if word == (word & 0xFF) * 0x01010101:
        return 6, word & 0xFF
    return 7, word


def fpc_bits(line):
    """Prefixes and data fields packed as one integer, with its length in bits."""
    packed = 0
    position = FPC_PREFIX_BITS
    for i, word in enumerate(elements(line, 4)):
        prefix, data = fpc_prefix(word)
        packed |= prefix << (3 * i)
        packed |= data << position
        position += FPC_DATA_BITS[prefix]
    return packed, position


def fpc_size(line):
    return (fpc_bits(line)[1] + 7) // 8


def fpc_encode(line):
    packed, length = fpc_bits(line)
    return packed.to_bytes((length + 7) // 8, "little")


def fpc_decode(payload):
    packed = int.from_bytes(payload, "little")
    position = FPC_PREFIX_BITS
    words = []
    for i in range(16):
        prefix = field(packed, 3 * i + 2, 3 * i)
        width = FPC_DATA_BITS[prefix]
        data = field(packed, position + width - 1, position) if width else 0
        position += width
        if prefix == 0:
            word = 0
        elif prefix in (1, 2, 3):
            word = signed(data, width) & mask(32)
        elif prefix == 4:
            word = data << 16
        elif prefix == 5:
            low = signed(data & 0xFF, 8) & 0xFFFF
            high = signed(data >> 8, 8) & 0xFFFF
            word = high << 16 | low
        elif prefix == 6:
            word = data * 0x01010101
        else:
            word = data
        words.append(word)
    return from_elements(words, 4)


# encoding choice

def candidates(line):
    """Every encoding that applies, as (size, enc, payload)."""
    line = bytes(line)
    assert len(line) == LINE_BYTES
    found = []
    if line == bytes(LINE_BYTES):
        found.append((0, ENC_ZERO, b""))
    words = elements(line, 8)
    if all(w == words[0] for w in words):
        found.append((8, ENC_REP8, line[:8]))
    for enc in (ENC_B8D1, ENC_B4D1, ENC_B8D2):
        payload = bdi_encode(line, enc)
        if payload is not None:
            found.append((BDI_SHAPES[enc][2], enc, payload))
    payload = fpc_encode(line)
    found.append((len(payload), ENC_FPC, payload))
    return found


def best(line):
    """Smallest applicable encoding as (size, enc, payload), the lower enc on a tie."""
    return min(candidates(line), key=lambda c: (c[0], c[1]))


def compress(line):
    """(enc, size, fits, 32-byte payload); a line that does not fit is RAW, 64 bytes, zero payload."""
    size, enc, payload = best(line)
    if size > PAYLOAD_BYTES:
        return ENC_RAW, LINE_BYTES, False, bytes(PAYLOAD_BYTES)
    return enc, size, True, payload.ljust(PAYLOAD_BYTES, b"\0")


def decompress(enc, payload):
    if enc == ENC_ZERO:
        return bytes(LINE_BYTES)
    if enc == ENC_REP8:
        return payload[:8] * 8
    if enc in BDI_SHAPES:
        return bdi_decode(payload, enc)
    if enc == ENC_FPC:
        return fpc_decode(payload)
    raise ValueError(f"encoding {enc} has no payload")


def encode(line, enc):
    """Payload of one given encoding, or None when it does not apply."""
    for size, found, payload in candidates(line):
        if found == enc:
            return payload
    return None


# addressing

def instance_of(addr):
    return field(addr, 7, 3) ^ field(addr, 19, 15)


def slice_of(addr):
    return field(addr, 2, 1) ^ field(addr, 14, 13)


def local_line(addr):
    return field(addr, 39, 8) << 1 | (addr & 1)


def tsi_set(lnum):
    return field(lnum, 22, 0)


def bai_set(lnum):
    return field(lnum, 22, 1) << 1 | field(lnum, 23, 23)


def tag_of(lnum):
    return field(lnum, 32, 23)


def half_of(lnum):
    return lnum & 1


def set_of(lnum, index):
    return bai_set(lnum) if index == INDEX_BAI else tsi_set(lnum)


def address(lnum, slice_number, instance):
    high = field(lnum, 32, 1)
    upper = high << 8 | (lnum & 1)
    bits_19_15 = field(upper, 19, 15)
    bits_14_13 = field(upper, 14, 13)
    upper |= ((instance ^ bits_19_15) & 0x1F) << 3
    upper |= ((slice_number ^ bits_14_13) & 0x3) << 1
    return upper


def raw_line_number(tag, set_index):
    return tag << 23 | set_index


def half_line_number(tag, set_index, half):
    return tag << 23 | field(set_index, 22, 1) << 1 | half


# burst format

def pack_raw(tag, dirty, line):
    header = FMT_RAW | int(dirty) << 2 | tag << 3
    return header | int.from_bytes(line, "little") << 64


def pack_half(valid, dirty=False, tag=0, enc=0, payload=bytes(PAYLOAD_BYTES)):
    if not valid:
        return FMT_PAIR
    header = FMT_PAIR | 1 << 2 | int(dirty) << 3 | tag << 4 | enc << 14
    return header | int.from_bytes(payload, "little") << 32


def pack_pair(halves):
    """halves: two dicts (valid, dirty, tag, enc, payload) or None; all invalid gives zero."""
    if all(h is None or not h["valid"] for h in halves):
        return 0
    burst = 0
    for h, half in enumerate(halves):
        word = pack_half(**half) if half else pack_half(False)
        burst |= word << (HALF_BITS * h)
    return burst


def parse_burst(burst):
    fmt = field(burst, 1, 0)
    if fmt == FMT_RAW:
        return {
            "format": FMT_RAW,
            "dirty": bool(field(burst, 2, 2)),
            "tag": field(burst, 12, 3),
            "line": field(burst, 575, 64).to_bytes(LINE_BYTES, "little"),
        }
    if fmt == FMT_PAIR:
        halves = []
        for h in range(2):
            word = field(burst, HALF_BITS * h + HALF_BITS - 1, HALF_BITS * h)
            halves.append({
                "valid": bool(field(word, 2, 2)),
                "dirty": bool(field(word, 3, 3)),
                "tag": field(word, 13, 4),
                "enc": field(word, 17, 14),
                "payload": field(word, 287, 32).to_bytes(PAYLOAD_BYTES, "little"),
            })
        return {"format": FMT_PAIR, "halves": halves}
    return {"format": FMT_INVALID}


def beats(burst):
    return field(burst, 287, 0), field(burst, 575, 288)


def find_in_slot(burst, set_index, lnum):
    """Line data and dirty flag of lnum in the slot read from set_index, or None."""
    slot = parse_burst(burst)
    tag = tag_of(lnum)
    if slot["format"] == FMT_RAW and set_index == tsi_set(lnum) and slot["tag"] == tag:
        return slot["line"], slot["dirty"]
    if slot["format"] == FMT_PAIR and set_index == bai_set(lnum):
        half = slot["halves"][half_of(lnum)]
        if half["valid"] and half["tag"] == tag:
            return decompress(half["enc"], half["payload"]), half["dirty"]
    return None


# predictor

def page_hash(addr):
    page = field(addr, 39, 6)
    return (field(page, 16, 0) ^ field(page, 33, 17)) & mask(HASH_BITS)


def hash_position(h):
    """(bank, word, bit) of a page hash."""
    return field(h, 1, 0), field(h, 16, 9), field(h, 8, 2)


class Predictor:
    def __init__(self):
        self.banks = [[0] * 256 for _ in range(4)]

    def predict(self, h):
        bank, word, bit = hash_position(h)
        return self.banks[bank][word] >> bit & 1

    def update(self, h, index):
        bank, word, bit = hash_position(h)
        self.banks[bank][word] &= ~(1 << bit)
        self.banks[bank][word] |= index << bit


# one block, functional and untimed

class Block:
    def __init__(self, instance=0):
        self.instance = instance
        self.slices = [dict() for _ in range(SLICES)]
        self.predictor = Predictor()
        self.lookups = 0
        self.second_probes = 0

    def read(self, slice_number, set_index):
        return self.slices[slice_number].get(set_index, 0)

    def write(self, slice_number, set_index, burst):
        if burst:
            self.slices[slice_number][set_index] = burst
        else:
            self.slices[slice_number].pop(set_index, None)

    def lookup(self, addr, predict=None):
        """("HIT", line) or ("MISS", None); predict defaults to the predictor."""
        s = slice_of(addr)
        lnum = local_line(addr)
        h = page_hash(addr)
        if predict is None:
            predict = self.predictor.predict(h)
        self.lookups += 1
        first = set_of(lnum, predict)
        found = find_in_slot(self.read(s, first), first, lnum)
        if found:
            return "HIT", found[0]
        other = set_of(lnum, 1 - predict)
        if other == first:
            return "MISS", None
        self.second_probes += 1
        found = find_in_slot(self.read(s, other), other, lnum)
        if found:
            self.predictor.update(h, 1 - predict)
            return "HIT", found[0]
        return "MISS", None

    def install(self, addr, line):
        return self._place(addr, bytes(line), dirty=False)

    def writeback(self, addr, line):
        return self._place(addr, bytes(line), dirty=True)

    def _victim(self, responses, s, lnum, line, dirty):
        if dirty:
            responses.append(("VICTIM", address(lnum, s, self.instance), line))

    def _displace_raw(self, responses, s, set_index, slot, lnum):
        if slot["tag"] == tag_of(lnum) and set_index == tsi_set(lnum):
            return
        self._victim(responses, s, raw_line_number(slot["tag"], set_index), slot["line"], slot["dirty"])

    def _displace_half(self, responses, s, set_index, half, h, lnum):
        if not half["valid"]:
            return
        other = half_line_number(half["tag"], set_index, h)
        if other == lnum:
            return
        line = decompress(half["enc"], half["payload"])
        self._victim(responses, s, other, line, half["dirty"])

    def _place(self, addr, line, dirty):
        s = slice_of(addr)
        lnum = local_line(addr)
        h = page_hash(addr)
        tsi = tsi_set(lnum)
        bai = bai_set(lnum)
        in_tsi = find_in_slot(self.read(s, tsi), tsi, lnum)
        in_bai = find_in_slot(self.read(s, bai), bai, lnum)

        enc, size, fits, payload = compress(line)
        self.predictor.update(h, INDEX_BAI if fits else INDEX_TSI)

        # an install never replaces a present copy, which may be newer
        if not dirty and (in_tsi or in_bai):
            return [("DONE",)]

        responses = []
        tag = tag_of(lnum)
        half = half_of(lnum)

        if fits:
            slot = parse_burst(self.read(s, bai))
            halves = [None, None]
            if slot["format"] == FMT_RAW:
                self._displace_raw(responses, s, bai, slot, lnum)
            elif slot["format"] == FMT_PAIR:
                halves = slot["halves"]
                self._displace_half(responses, s, bai, halves[half], half, lnum)
            halves[half] = {"valid": True, "dirty": dirty, "tag": tag, "enc": enc, "payload": payload}
            self.write(s, bai, pack_pair(halves))
            if in_tsi and tsi != bai:
                self.write(s, tsi, 0)
        else:
            slot = parse_burst(self.read(s, tsi))
            if slot["format"] == FMT_RAW:
                self._displace_raw(responses, s, tsi, slot, lnum)
            elif slot["format"] == FMT_PAIR:
                for k in range(2):
                    self._displace_half(responses, s, tsi, slot["halves"][k], k, lnum)
            self.write(s, tsi, pack_raw(tag, dirty, line))
            if in_bai and tsi != bai:
                old = parse_burst(self.read(s, bai))
                halves = old["halves"]
                halves[half] = None
                self.write(s, bai, pack_pair(halves))

        assert len([r for r in responses if r[0] == "VICTIM"]) <= 2
        responses.append(("DONE",))
        return responses

    def copies(self, addr):
        """Slots that hold the line, as (set, index) pairs."""
        s = slice_of(addr)
        lnum = local_line(addr)
        held = []
        for index in (INDEX_TSI, INDEX_BAI):
            set_index = set_of(lnum, index)
            if find_in_slot(self.read(s, set_index), set_index, lnum):
                if set_index not in [x for x, _ in held]:
                    held.append((set_index, index))
        return held
