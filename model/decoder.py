import os
import sys

import ofmt_format as fmt


class PayloadOverrun(Exception):
    pass


# MEMORY
class Memory:
    def __init__(self, words, window, error_indices=()):
        self.words = words
        self.window = window
        self.error_indices = set(error_indices)
        self.touched = set()

    def read(self, address):
        address &= fmt.ADDRESS_MASK
        if fmt.window_of(address) != self.window:
            return 0, True
        index = fmt.word_index(address)
        self.touched.add(index)
        return self.words.get(index, 0), index in self.error_indices


# FRAME PARAMETERS
class FrameParams:
    def __init__(self, registers):
        size = registers.get(fmt.REG_FRAME_SIZE, 0)
        self.width = size & 0x3FFF
        self.height = (size >> 16) & 0x3FFF

        format_value = registers.get(fmt.REG_FORMAT, 0)
        self.in_depth = 10 if format_value & 1 else 8
        self.out_depth = 10 if format_value & 2 else 8
        self.alpha = (format_value >> 16) & 0x3FF

        self.hdr_base = base_address(registers, fmt.REG_HDR_BASE_LO, fmt.REG_HDR_BASE_HI)
        self.pay_base = base_address(registers, fmt.REG_PAY_BASE_LO, fmt.REG_PAY_BASE_HI)

        crop_x = registers.get(fmt.REG_CROP_X, 0)
        crop_y = registers.get(fmt.REG_CROP_Y, 0)
        self.left = crop_x & 0x3FF8
        self.right = (crop_x >> 16) & 0x3FF8
        self.top = crop_y & 0x3FFF
        self.bottom = (crop_y >> 16) & 0x3FFF

    def tiles_x(self):
        return self.width // fmt.TILE_WIDTH

    def check(self):
        assert self.width % 64 == 0 and 64 <= self.width <= 8192
        assert self.height % 4 == 0 and 4 <= self.height <= 4352
        assert 0 <= self.left < self.right <= self.width
        assert 0 <= self.top < self.bottom <= self.height


def base_address(registers, low, high):
    low_value = registers.get(low, 0) & 0xFFFFFFE0
    high_value = registers.get(high, 0) & 0xFF
    return (high_value << 32) | low_value


# BIT READER
class BitReader:
    def __init__(self, value, limit):
        self.value = value
        self.limit = limit
        self.position = 0

    def bit(self):
        if self.position >= self.limit:
            raise PayloadOverrun()
        value = (self.value >> self.position) & 1
        self.position += 1
        return value

    def bits(self, width):
        value = 0
        for i in range(width):
            value |= self.bit() << i
        return value


# TILE DECODING
def read_rice(reader, k, depth):
    zeros = 0
    while zeros < fmt.ESCAPE_PREFIX:
        if reader.bit():
            return (zeros << k) | reader.bits(k)
        zeros += 1
    return reader.bits(depth + 1)


def unzigzag(u):
    if u % 2 == 0:
        return u // 2
    return -(u + 1) // 2


def prediction(samples, width, x, y):
    if y == 0:
        return samples[x - 1]
    if x == 0:
        return samples[(y - 1) * width]
    left = samples[y * width + x - 1]
    top = samples[(y - 1) * width + x]
    return (left + top + 1) >> 1


def decode_component(reader, name, k, depth):
    width, height = fmt.COMPONENT_SHAPE[name]
    largest = (1 << depth) - 1
    samples = [reader.bits(depth)]
    for index in range(1, width * height):
        x = index % width
        y = index // width
        residual = unzigzag(read_rice(reader, k, depth))
        value = prediction(samples, width, x, y) + residual
        samples.append(min(max(value, 0), largest))
    return samples


def decode_raw(reader, depth):
    samples = {}
    for name in fmt.COMPONENTS:
        width, height = fmt.COMPONENT_SHAPE[name]
        samples[name] = [reader.bits(depth) for _ in range(width * height)]
    return samples


def header_ks(header):
    return {
        "y": fmt.get_field(header, fmt.FIELD_K_Y),
        "cb": fmt.get_field(header, fmt.FIELD_K_CB),
        "cr": fmt.get_field(header, fmt.FIELD_K_CR),
    }


def header_fault(header, depth):
    if fmt.get_field(header, fmt.FIELD_RESERVED_LOW) or fmt.get_field(header, fmt.FIELD_RESERVED_HIGH):
        return "reserved"
    mode = fmt.get_field(header, fmt.FIELD_MODE)
    length = fmt.get_field(header, fmt.FIELD_LENGTH)
    if mode == fmt.MODE_RAW and length + 1 != fmt.raw_beats(depth):
        return "raw_length"
    if mode == fmt.MODE_PREDICTED and max(header_ks(header).values()) > depth - 1:
        return "k_range"
    return None


def decode_payload(header, payload, depth):
    limit = (fmt.get_field(header, fmt.FIELD_LENGTH) + 1) * fmt.BEAT_BITS
    reader = BitReader(payload, limit)
    if fmt.get_field(header, fmt.FIELD_MODE) == fmt.MODE_RAW:
        return decode_raw(reader, depth)
    ks = header_ks(header)
    samples = {}
    for name in fmt.COMPONENTS:
        samples[name] = decode_component(reader, name, ks[name], depth)
    return samples


def grey_tile(depth):
    samples = {}
    for name in fmt.COMPONENTS:
        width, height = fmt.COMPONENT_SHAPE[name]
        samples[name] = [fmt.mid_grey(depth)] * (width * height)
    return samples


def read_payload(memory, params, header):
    offset = fmt.get_field(header, fmt.FIELD_OFFSET)
    beats = fmt.get_field(header, fmt.FIELD_LENGTH) + 1
    payload = 0
    failed = False
    for beat in range(beats):
        address = params.pay_base + fmt.BEAT_BYTES * (offset + beat)
        word, error = memory.read(address)
        payload |= word << (beat * fmt.BEAT_BITS)
        failed = failed or error
    return payload, failed


def fetch_tile(memory, params, header, header_error):
    """Returns the tile's samples and its error kind (None, "header", "payload" or "axi")."""
    depth = params.in_depth
    if header_error:
        return grey_tile(depth), "axi"
    if header_fault(header, depth):
        return grey_tile(depth), "header"
    payload, failed = read_payload(memory, params, header)
    if failed:
        return grey_tile(depth), "axi"
    try:
        return decode_payload(header, payload, depth), None
    except PayloadOverrun:
        return grey_tile(depth), "payload"


# FRAME WALK
def walked_stripes(params):
    stripes = []
    for x0 in range(0, params.width, fmt.STRIPE_WIDTH):
        x1 = min(x0 + fmt.STRIPE_WIDTH, params.width)
        if x1 > params.left and x0 < params.right:
            stripes.append((x0, x1))
    return stripes


def fetched_rows(params):
    first = 0 if params.top == 0 else (params.top - 1) >> 2
    last = (params.bottom - 1) >> 2
    return range(first, last + 1)


class Planes:
    def __init__(self, width, height):
        self.y = [[None] * width for _ in range(height)]
        self.cb = [[None] * (width // 2) for _ in range(height // 2)]
        self.cr = [[None] * (width // 2) for _ in range(height // 2)]

    def store(self, tx, ty, samples):
        for name in fmt.COMPONENTS:
            width, height = fmt.COMPONENT_SHAPE[name]
            plane = getattr(self, name)
            for index, value in enumerate(samples[name]):
                plane[height * ty + index // width][width * tx + index % width] = value


def read_headers(memory, params, ty, first_tx, last_tx):
    headers = {}
    for tx in range(first_tx, last_tx, 4):
        address = params.hdr_base + fmt.HEADER_BYTES * (ty * params.tiles_x() + tx)
        assert address % fmt.BEAT_BYTES == 0
        word, error = memory.read(address)
        for slot in range(4):
            headers[tx + slot] = ((word >> (64 * slot)) & ((1 << 64) - 1), error)
    return headers


def decode_stripe(memory, params, stripe, planes, outcomes):
    first_tx = stripe[0] // fmt.TILE_WIDTH
    last_tx = stripe[1] // fmt.TILE_WIDTH
    for ty in fetched_rows(params):
        headers = read_headers(memory, params, ty, first_tx, last_tx)
        for tx in range(first_tx, last_tx):
            header, header_error = headers[tx]
            samples, error = fetch_tile(memory, params, header, header_error)
            planes.store(tx, ty, samples)
            outcomes[(tx, ty)] = error


# OUTPUT
def chroma_sample(plane, c, cx):
    value = plane[c][cx]
    assert value is not None, "chroma line %d was not fetched" % c
    return value


def chroma_at(plane, x, y):
    c = y >> 1
    cx = x >> 1
    if y & 1 or y == 0:
        return chroma_sample(plane, c, cx)
    return (chroma_sample(plane, c - 1, cx) + chroma_sample(plane, c, cx) + 1) >> 1


def requantize(value, in_depth, out_depth):
    if in_depth == out_depth:
        return value
    if in_depth == 10:
        return min((value + 2) >> 2, 255)
    return value << 2


def pack_pixel(params, luma, cb, cr):
    if params.out_depth == 10:
        return ((params.alpha >> 8) << 30) | (cr << 20) | (luma << 10) | cb
    return (((params.alpha >> 2) & 0xFF) << 24) | (cr << 16) | (luma << 8) | cb


def pixel_word(params, planes, x, y):
    luma = planes.y[y][x]
    assert luma is not None
    cb = chroma_at(planes.cb, x, y)
    cr = chroma_at(planes.cr, x, y)
    depth_in = params.in_depth
    depth_out = params.out_depth
    return pack_pixel(params, requantize(luma, depth_in, depth_out),
                      requantize(cb, depth_in, depth_out), requantize(cr, depth_in, depth_out))


def beat_data(params, planes, x, y):
    data = 0
    for i in range(fmt.PIXELS_PER_BEAT):
        data |= pixel_word(params, planes, x + i, y) << (32 * i)
    return data


def stripe_beats(params, planes, stripe, first_of_frame):
    beats = []
    x0 = max(stripe[0], params.left)
    x1 = min(stripe[1], params.right)
    for y in range(params.top, params.bottom):
        for x in range(x0, x1, fmt.PIXELS_PER_BEAT):
            last = 1 if x + fmt.PIXELS_PER_BEAT == x1 else 0
            stripe_start = 1 if not beats else 0
            frame_start = 1 if stripe_start and first_of_frame else 0
            flags = (stripe_start << 2) | (frame_start << 1) | last
            beats.append((flags, beat_data(params, planes, x, y)))
    return beats


def status_digit(outcomes):
    digit = 0
    kinds = set(outcomes.values())
    if "header" in kinds:
        digit |= fmt.ERR_HEADER
    if "payload" in kinds:
        digit |= fmt.ERR_PAYLOAD
    if "axi" in kinds:
        digit |= fmt.ERR_AXI
    return digit


class FrameResult:
    def __init__(self, beats, status, outcomes, planes):
        self.beats = beats
        self.status = status
        self.outcomes = outcomes
        self.planes = planes


def decode_frame(memory, registers):
    params = FrameParams(registers)
    params.check()
    planes = Planes(params.width, params.height)
    outcomes = {}
    beats = []
    for stripe in walked_stripes(params):
        decode_stripe(memory, params, stripe, planes, outcomes)
        beats += stripe_beats(params, planes, stripe, not beats)
    return FrameResult(beats, status_digit(outcomes), outcomes, planes)


# CASE FILES
def hex_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0]
            tokens += text.split()
    return tokens


def read_mem_hex(path):
    words = {}
    index = 0
    for token in hex_tokens(path):
        if token.startswith("@"):
            index = int(token[1:], 16)
            continue
        words[index] = int(token.replace("_", ""), 16)
        index += 1
    return words


def read_cfg_hex(path):
    window = None
    registers = {}
    writes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("// window"):
                window = int(fields[2], 16)
                continue
            if not fields or fields[0].startswith("//"):
                continue
            writes.append((int(fields[0], 16), int(fields[1], 16)))
    assert window is not None, "%s has no window line" % path
    for address, data in writes:
        registers[address] = data
    return window, registers


def read_expect_hex(path):
    beats = []
    for token in hex_tokens(path):
        value = int(token, 16)
        beats.append((value >> 256, value & ((1 << 256) - 1)))
    return beats


def load_case(folder):
    window, registers = read_cfg_hex(os.path.join(folder, "cfg.hex"))
    errors = [int(token, 16) for token in hex_tokens(os.path.join(folder, "axierr.hex"))]
    words = read_mem_hex(os.path.join(folder, "mem.hex"))
    return Memory(words, window, errors), registers


def check_case(folder):
    memory, registers = load_case(folder)
    result = decode_frame(memory, registers)
    expected = read_expect_hex(os.path.join(folder, "expect.hex"))
    status = int(hex_tokens(os.path.join(folder, "status.hex"))[0], 16)
    problems = []
    if result.beats != expected:
        problems.append("beats differ (%d decoded, %d expected)" % (len(result.beats), len(expected)))
    if result.status != status:
        problems.append("status %x, expected %x" % (result.status, status))
    return result, problems


def main(folders):
    failed = 0
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        if not os.path.isdir(folder):
            failed += 1
            print("FAIL %s: not a case folder" % name)
            continue
        result, problems = check_case(folder)
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            print("PASS %s: %d beats, status %x" % (name, len(result.beats), result.status))
    return 1 if failed or not folders else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
