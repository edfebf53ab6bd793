import struct
import sys
import zlib

import numpy

SUPPLY = 0.63
LIMIT = 0.02 * SUPPLY
DIE = (247.32, 166.32)
ZOOM = 4  # pixels per um bin


def drop_map(path, net):
    data = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    drop = SUPPLY - data[:, 2] if net == "VDD" else data[:, 2]
    width, height = int(DIE[0]) + 1, int(DIE[1]) + 1
    column = numpy.clip(data[:, 0].astype(int), 0, width - 1)
    row = numpy.clip((DIE[1] - data[:, 1]).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (row, column), drop)
    return worst


# COLOURS
# Blue at no drop through green and yellow to red at the limit, white above
# it, grey where no cell pin lies.
def colour(worst):
    level = numpy.clip(worst / LIMIT, 0.0, 1.0)
    red = numpy.clip(2.0 * level, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * level, 0.0, 1.0) * numpy.clip(2.0 * level + 0.3, 0.0, 1.0)
    blue = numpy.clip(1.0 - 2.0 * level, 0.0, 1.0)
    image = numpy.stack([red, green, blue], axis=-1)
    image[worst > LIMIT] = 1.0
    image[worst < 0] = 0.55
    image = image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    return (255 * image).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


# VDD AND VSS SIDE BY SIDE
vdd = colour(drop_map(sys.argv[1], "VDD"))
vss = colour(drop_map(sys.argv[2], "VSS"))
gap = numpy.full((vdd.shape[0], 8, 3), 255, numpy.uint8)
write_png(sys.argv[3], numpy.concatenate([vdd, gap, vss], axis=1))
