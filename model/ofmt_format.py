# REGISTERS
REG_CTRL = 0x00
REG_STATUS = 0x04
REG_FRAME_SIZE = 0x08
REG_FORMAT = 0x0C
REG_HDR_BASE_LO = 0x10
REG_HDR_BASE_HI = 0x14
REG_PAY_BASE_LO = 0x18
REG_PAY_BASE_HI = 0x1C
REG_CROP_X = 0x20
REG_CROP_Y = 0x24
REG_FRAME_COUNT = 0x28
REG_ID = 0x2C

ID_VALUE = 0x4F464D54

# STATUS ERROR BITS, AS THE DIGIT OF STATUS[11:8]
ERR_HEADER = 1
ERR_PAYLOAD = 2
ERR_AXI = 4
ERR_START = 8

# GEOMETRY
TILE_WIDTH = 16
TILE_HEIGHT = 4
STRIPE_WIDTH = 1024
PIXELS_PER_BEAT = 8
BEAT_BYTES = 32
BEAT_BITS = 256
PAGE_BYTES = 4096
HEADER_BYTES = 8

# ADDRESSES
ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
WINDOW_SHIFT = 22
WINDOW_WORDS = 1 << (WINDOW_SHIFT - 5)

# TILE CODING
MODE_RAW = 0
MODE_PREDICTED = 1
ESCAPE_PREFIX = 16
MAX_PAYLOAD_BEATS = 4

# Payload order of the components, with their tile shapes (width, height).
COMPONENTS = ("cb", "cr", "y")
COMPONENT_SHAPE = {"cb": (8, 2), "cr": (8, 2), "y": (16, 4)}

# HEADER FIELDS (lsb, width)
FIELD_OFFSET = (0, 32)
FIELD_LENGTH = (32, 2)
FIELD_MODE = (34, 1)
FIELD_RESERVED_LOW = (35, 1)
FIELD_K_Y = (36, 4)
FIELD_K_CB = (40, 4)
FIELD_K_CR = (44, 4)
FIELD_RESERVED_HIGH = (48, 16)


def get_field(value, field):
    lsb, width = field
    return (value >> lsb) & ((1 << width) - 1)


def set_field(value, field, data):
    lsb, width = field
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((data << lsb) & mask)


def raw_beats(depth):
    return 3 if depth == 8 else 4


def mid_grey(depth):
    return 1 << (depth - 1)


def window_of(address):
    return (address & ADDRESS_MASK) >> WINDOW_SHIFT


def word_index(address):
    return (address >> 5) & (WINDOW_WORDS - 1)
