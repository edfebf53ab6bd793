import ofmt_format as fmt


# SOURCE FRAME
class Frame:
    def __init__(self, width, height, depth):
        self.width = width
        self.height = height
        self.depth = depth
        self.y = [[0] * width for _ in range(height)]
        self.cb = [[0] * (width // 2) for _ in range(height // 2)]
        self.cr = [[0] * (width // 2) for _ in range(height // 2)]

    def plane(self, name):
        return getattr(self, name)

    def tiles_x(self):
        return self.width // fmt.TILE_WIDTH

    def tile_rows(self):
        return self.height // fmt.TILE_HEIGHT


def tile_samples(frame, tx, ty):
    samples = {}
    for name in fmt.COMPONENTS:
        width, height = fmt.COMPONENT_SHAPE[name]
        plane = frame.plane(name)
        rows = range(height * ty, height * ty + height)
        columns = range(width * tx, width * tx + width)
        samples[name] = [plane[r][c] for r in rows for c in columns]
    return samples


# BIT STREAM
class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, data, width):
        self.value |= (data & ((1 << width) - 1)) << self.count
        self.count += width


# RICE CODING
def zigzag(residual):
    if residual >= 0:
        return 2 * residual
    return -2 * residual - 1


def predict(samples, width, x, y):
    if y == 0:
        return samples[x - 1]
    if x == 0:
        return samples[(y - 1) * width]
    left = samples[y * width + x - 1]
    top = samples[(y - 1) * width + x]
    return (left + top + 1) >> 1


def residual_codes(samples, width, height):
    codes = []
    for y in range(height):
        for x in range(width):
            if x == 0 and y == 0:
                continue
            prediction = predict(samples, width, x, y)
            codes.append(zigzag(samples[y * width + x] - prediction))
    return codes


def rice_bits(u, k, depth):
    if (u >> k) >= fmt.ESCAPE_PREFIX:
        return fmt.ESCAPE_PREFIX + depth + 1
    return (u >> k) + 1 + k


def put_rice(writer, u, k, depth):
    quotient = u >> k
    if quotient >= fmt.ESCAPE_PREFIX:
        assert u < (1 << (depth + 1))
        writer.put(0, fmt.ESCAPE_PREFIX)
        writer.put(u, depth + 1)
        return 1
    writer.put(1 << quotient, quotient + 1)
    writer.put(u, k)
    return 0


def best_k(codes, depth):
    costs = [sum(rice_bits(u, k, depth) for u in codes) for k in range(depth)]
    return costs.index(min(costs))


def best_ks(samples, depth):
    ks = {}
    for name in fmt.COMPONENTS:
        width, height = fmt.COMPONENT_SHAPE[name]
        ks[name] = best_k(residual_codes(samples[name], width, height), depth)
    return ks


# TILE CODES
class TileCode:
    def __init__(self, mode, ks, writer, escapes):
        self.mode = mode
        self.ks = ks
        self.writer = writer
        self.escapes = escapes

    def bits(self):
        return self.writer.count

    def beats(self):
        return (self.writer.count + fmt.BEAT_BITS - 1) // fmt.BEAT_BITS


def encode_raw(samples, depth, ks=None):
    writer = BitWriter()
    for name in fmt.COMPONENTS:
        for value in samples[name]:
            writer.put(value, depth)
    if ks is None:
        ks = {"y": 0, "cb": 0, "cr": 0}
    return TileCode(fmt.MODE_RAW, ks, writer, 0)


def encode_predicted(samples, depth, ks):
    writer = BitWriter()
    escapes = 0
    for name in fmt.COMPONENTS:
        width, height = fmt.COMPONENT_SHAPE[name]
        writer.put(samples[name][0], depth)
        for u in residual_codes(samples[name], width, height):
            escapes += put_rice(writer, u, ks[name], depth)
    return TileCode(fmt.MODE_PREDICTED, ks, writer, escapes)


def choose_code(samples, depth, mode, ks):
    if mode == "raw":
        return encode_raw(samples, depth, ks)
    if ks is None:
        ks = best_ks(samples, depth)
    predicted = encode_predicted(samples, depth, ks)
    if mode == "predicted":
        return predicted
    if predicted.bits() <= depth * 96:
        return predicted
    return encode_raw(samples, depth)


# MEMORY IMAGE
class MemoryImage:
    def __init__(self, window):
        self.window = window
        self.words = {}
        self.payload_words = set()

    def check(self, address):
        assert address % fmt.BEAT_BYTES == 0
        assert fmt.window_of(address) == self.window, hex(address)

    def write_word(self, address, value):
        self.check(address)
        index = fmt.word_index(address)
        assert index not in self.words, hex(address)
        self.words[index] = value
        self.payload_words.add(index)

    def write_header(self, address, header):
        self.check(address & ~(fmt.BEAT_BYTES - 1))
        index = fmt.word_index(address)
        assert index not in self.payload_words, hex(address)
        slot = (address >> 3) & 3
        word = self.words.get(index, 0)
        word &= ~(((1 << 64) - 1) << (64 * slot))
        word |= header << (64 * slot)
        self.words[index] = word


# PAYLOAD PLACEMENT
class PayloadAllocator:
    def __init__(self, start):
        assert start % fmt.BEAT_BYTES == 0
        self.cursor = start

    def place(self, beats, straddle=None):
        address = self.cursor
        if straddle is not None:
            assert 0 < straddle < beats
            boundary = (self.cursor // fmt.PAGE_BYTES + 1) * fmt.PAGE_BYTES
            address = boundary - straddle * fmt.BEAT_BYTES
            if address < self.cursor:
                address += fmt.PAGE_BYTES
        self.cursor = address + beats * fmt.BEAT_BYTES
        return address


# TILE PLAN
class TilePlan:
    """The corrupt field is None or a tuple that names the fault and its value."""

    def __init__(self, mode="auto", ks=None, corrupt=None, straddle=None):
        self.mode = mode
        self.ks = ks
        self.corrupt = corrupt
        self.straddle = straddle


class TileRecord:
    def __init__(self, tx, ty, code, header, header_address, payload_address, stored_beats, plan):
        self.tx = tx
        self.ty = ty
        self.code = code
        self.header = header
        self.header_address = header_address
        self.payload_address = payload_address
        self.stored_beats = stored_beats
        self.plan = plan

    def length(self):
        return fmt.get_field(self.header, fmt.FIELD_LENGTH)

    def payload_beat_address(self, beat):
        return (self.payload_address + beat * fmt.BEAT_BYTES) & fmt.ADDRESS_MASK


def plan_mode(plan):
    kind = plan.corrupt[0] if plan.corrupt else None
    if kind in ("raw_length", "raw_k"):
        return "raw"
    if kind in ("k_range", "overrun_short", "overrun_zero"):
        return "predicted"
    return plan.mode


def pack_header(offset, length, code):
    header = fmt.set_field(0, fmt.FIELD_OFFSET, offset)
    header = fmt.set_field(header, fmt.FIELD_LENGTH, length)
    header = fmt.set_field(header, fmt.FIELD_MODE, code.mode)
    header = fmt.set_field(header, fmt.FIELD_K_Y, code.ks["y"])
    header = fmt.set_field(header, fmt.FIELD_K_CB, code.ks["cb"])
    return fmt.set_field(header, fmt.FIELD_K_CR, code.ks["cr"])


def corrupt_header(header, corrupt):
    kind = corrupt[0]
    if kind == "reserved_bit":
        return header | (1 << corrupt[1])
    if kind == "raw_length":
        return fmt.set_field(header, fmt.FIELD_LENGTH, corrupt[1])
    if kind == "k_range":
        field = {"y": fmt.FIELD_K_Y, "cb": fmt.FIELD_K_CB, "cr": fmt.FIELD_K_CR}[corrupt[1]]
        return fmt.set_field(header, field, corrupt[2])
    if kind == "raw_k":
        header = fmt.set_field(header, fmt.FIELD_K_Y, corrupt[1])
        header = fmt.set_field(header, fmt.FIELD_K_CB, corrupt[1])
        return fmt.set_field(header, fmt.FIELD_K_CR, corrupt[1])
    if kind == "overrun_short":
        length = fmt.get_field(header, fmt.FIELD_LENGTH)
        assert length >= 1, "overrun_short needs a tile of two or more beats"
        return fmt.set_field(header, fmt.FIELD_LENGTH, length - 1)
    if kind == "overrun_zero":
        return fmt.set_field(header, fmt.FIELD_LENGTH, 0)
    raise ValueError(kind)


def payload_value(code, plan, rng):
    if plan.corrupt and plan.corrupt[0] == "overrun_zero":
        return 0, 1
    beats = code.beats()
    assert 1 <= beats <= fmt.MAX_PAYLOAD_BEATS, "tile does not fit in four beats"
    padding = beats * fmt.BEAT_BITS - code.bits()
    value = code.writer.value
    if padding:
        value |= rng.getrandbits(padding) << code.bits()
    return value, beats


def write_payload(memory, address, value, beats):
    for beat in range(beats):
        word = (value >> (beat * fmt.BEAT_BITS)) & ((1 << fmt.BEAT_BITS) - 1)
        memory.write_word((address + beat * fmt.BEAT_BYTES) & fmt.ADDRESS_MASK, word)


# FRAME ENCODER
def encode_tile(frame, tx, ty, plan, memory, allocator, pay_base, rng):
    samples = tile_samples(frame, tx, ty)
    code = choose_code(samples, frame.depth, plan_mode(plan), plan.ks)
    value, beats = payload_value(code, plan, rng)
    address = allocator.place(beats, plan.straddle)
    write_payload(memory, address, value, beats)
    offset_bytes = (address - pay_base) & fmt.ADDRESS_MASK
    assert offset_bytes % fmt.BEAT_BYTES == 0
    offset = offset_bytes // fmt.BEAT_BYTES
    assert offset < (1 << 32)
    header = pack_header(offset, beats - 1, code)
    if plan.corrupt:
        header = corrupt_header(header, plan.corrupt)
    return code, header, address, beats


def encode_frame(frame, memory, hdr_base, pay_base, allocator, plan_for, rng):
    records = {}
    for ty in range(frame.tile_rows()):
        for tx in range(frame.tiles_x()):
            plan = plan_for(tx, ty)
            code, header, address, beats = encode_tile(frame, tx, ty, plan, memory, allocator, pay_base, rng)
            header_address = hdr_base + fmt.HEADER_BYTES * (ty * frame.tiles_x() + tx)
            memory.write_header(header_address, header)
            records[(tx, ty)] = TileRecord(tx, ty, code, header, header_address, address, beats, plan)
    return records


# REGISTER WRITES
def frame_registers(frame, hdr_base, pay_base, out_10bit, alpha, crop=None, arcache=0, arprot=0):
    if crop is None:
        crop = (0, frame.width, 0, frame.height)
    left, right, top, bottom = crop
    in_10bit = 1 if frame.depth == 10 else 0
    format_value = in_10bit | (out_10bit << 1) | (arcache << 4) | (arprot << 8) | (alpha << 16)
    return [
        (fmt.REG_FRAME_SIZE, frame.width | (frame.height << 16)),
        (fmt.REG_FORMAT, format_value),
        (fmt.REG_HDR_BASE_LO, hdr_base & 0xFFFFFFE0),
        (fmt.REG_HDR_BASE_HI, hdr_base >> 32),
        (fmt.REG_PAY_BASE_LO, pay_base & 0xFFFFFFE0),
        (fmt.REG_PAY_BASE_HI, pay_base >> 32),
        (fmt.REG_CROP_X, left | (right << 16)),
        (fmt.REG_CROP_Y, top | (bottom << 16)),
    ]
