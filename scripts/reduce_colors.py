# Reduce layout pictures to 256 colors

import argparse
import os
import struct
import zlib

import klayout.lay
import numpy


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def colors(keys):
    # Take the middle of each 5-bit step
    return numpy.stack([keys >> 10, (keys >> 5) & 31, keys & 31], axis=-1).astype(numpy.int32) * 8 + 4


def reduce(path):
    buffer = klayout.lay.PixelBuffer.read_png(path)
    width = buffer.width()
    height = buffer.height()

    # Skip the buffer's width and height, then read ARGB words
    pixels = numpy.frombuffer(buffer.to_bytes()[8:], dtype=numpy.uint32).reshape(height, width)

    # Key each pixel by 5 bits per channel
    key = ((pixels >> 9) & 0x7C00) | ((pixels >> 6) & 0x3E0) | ((pixels >> 3) & 0x1F)
    counts = numpy.bincount(key.ravel(), minlength=32768)

    # Take the 256 most frequent keys as the palette
    palette_keys = numpy.argsort(counts)[::-1][:256]
    palette_keys = palette_keys[counts[palette_keys] > 0]
    palette = colors(palette_keys)

    # Map every key in use to its nearest palette color
    used = numpy.nonzero(counts)[0]
    distance = ((colors(used)[:, None, :] - palette[None, :, :]) ** 2).sum(axis=-1)
    lookup = numpy.zeros(32768, dtype=numpy.uint8)
    lookup[used] = numpy.argmin(distance, axis=1)

    # Write an indexed PNG, each row with filter type 0
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = lookup[key]
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    before = os.path.getsize(path)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        picture.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        picture.write(chunk(b"IEND", b""))
    print(f"{path}: {width} x {height}, {len(used)} colors to {len(palette_keys)}, "
          f"{before} to {os.path.getsize(path)} bytes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pictures", nargs="+")
    for path in parser.parse_args().pictures:
        reduce(path)


if __name__ == "__main__":
    main()
